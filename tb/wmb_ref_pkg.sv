// Merge engine reference model

package wmb_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [287:0] sector_t;
  typedef logic [71:0]  word_t;
  typedef logic [28:0]  sector_addr_t;

  localparam logic [7:0] POISON = 8'h03;

  // Code tables
  logic [7:0]  column_table [72];
  logic [63:0] check_mask [8];
  int          syndrome_position [256];

  // Images and bench state shared with the data-array models
  sector_t      array_image [sector_addr_t];
  sector_t      ref_image [sector_addr_t];
  sector_t      history [sector_addr_t][$];
  int           history_written [sector_addr_t];
  int unsigned  array_writes_out_of_order;
  int unsigned  error_count;
  int unsigned  array_latency [4];
  int unsigned  array_credit_delay [4];
  longint       array_credit_hold [4];
  bit           array_credit_on_take [4];
  longint       array_answer_hold [4];
  longint       array_answer_cycle [4];
  int unsigned  array_reads [4];
  int unsigned  array_writes [4];
  longint       array_last_request [4];
  int unsigned  array_pending [4];
  int unsigned  array_starved [4];
  int unsigned  array_hot_writebacks [4];
  longint       last_store_cycle [sector_addr_t];
  longint       first_fill_return [sector_addr_t];
  int unsigned  sector_writebacks [sector_addr_t];
  longint       first_writeback_cycle [sector_addr_t];
  string        section_label;
  longint       array_first_write [4];
  longint       core_cycle;
  real          drive_skew_ns;

  // Request log for failure reports
  typedef struct {
    longint      cycle;
    byte         kind;
    logic [11:0] tag;
    logic [31:0] mask;
  } log_entry_t;

  log_entry_t request_log [sector_addr_t][$];

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d [%s]: %s", core_cycle, section_label, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // Build the parity-check matrix of the Hsiao (72,64) code
  function automatic void build_tables();
    int count;
    logic [7:0] weight_five [8];
    weight_five = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3 && count < 56) begin
        column_table[count] = 8'(value);
        count++;
      end
    end
    for (int j = 0; j < 8; j++) begin
      column_table[56 + j] = weight_five[j];
      column_table[64 + j] = 8'(1 << j);
    end
    for (int i = 0; i < 8; i++) begin
      check_mask[i] = '0;
      for (int j = 0; j < 64; j++) begin
        check_mask[i][j] = column_table[j][i];
      end
    end
    for (int s = 0; s < 256; s++) begin
      syndrome_position[s] = -1;
    end
    for (int position = 0; position < 72; position++) begin
      syndrome_position[column_table[position]] = position;
    end
    error_count = 0;
    core_cycle = 0;
    drive_skew_ns = 0.1;
    for (int bank = 0; bank < 4; bank++) begin
      array_latency[bank] = 8;
      array_credit_delay[bank] = 0;
      array_credit_hold[bank] = 0;
      array_credit_on_take[bank] = 1'b0;
      array_answer_hold[bank] = 0;
      array_answer_cycle[bank] = 0;
      array_reads[bank] = 0;
      array_writes[bank] = 0;
      array_last_request[bank] = 0;
      array_pending[bank] = 0;
      array_starved[bank] = 0;
      array_hot_writebacks[bank] = 0;
      array_first_write[bank] = 0;
    end
    array_image.delete();
    ref_image.delete();
    history.delete();
    history_written.delete();
    array_writes_out_of_order = 0;
    request_log.delete();
    last_store_cycle.delete();
    first_fill_return.delete();
    sector_writebacks.delete();
    first_writeback_cycle.delete();
    section_label = "start";
  endfunction

  function automatic logic [7:0] code(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & check_mask[i]);
    end
    return check;
  endfunction

  function automatic word_t encode(logic [63:0] data);
    return {code(data), data};
  endfunction

  // Decode one word as a read returns it
  function automatic void decode(input word_t word, output logic [63:0] data, output logic [1:0] status);
    logic [7:0] syndrome;
    int position;
    data = word[63:0];
    syndrome = word[71:64] ^ code(word[63:0]);
    status = 2'b00;
    if (syndrome != 8'h00) begin
      position = syndrome_position[syndrome];
      if (position < 0) begin
        status = 2'b10;
      end else begin
        status = 2'b01;
        if (position < 64) begin
          data[position] = ~data[position];
        end
      end
    end
  endfunction

  // Apply one store to one word
  function automatic word_t store_word(word_t old, logic [63:0] new_data, logic [7:0] byte_mask);
    logic [63:0] data;
    logic [1:0]  status;
    logic [7:0]  check;
    if (byte_mask == 8'hFF) begin
      return encode(new_data);
    end
    decode(old, data, status);
    for (int b = 0; b < 8; b++) begin
      if (byte_mask[b]) begin
        data[8*b +: 8] = new_data[8*b +: 8];
      end
    end
    check = code(data);
    if (status == 2'b10) begin
      check = check ^ POISON;
    end
    return {check, data};
  endfunction

  function automatic sector_t store_sector(sector_t old, logic [255:0] data, logic [31:0] mask);
    sector_t result;
    for (int w = 0; w < 4; w++) begin
      result[72*w +: 72] = store_word(old[72*w +: 72], data[64*w +: 64], mask[8*w +: 8]);
    end
    return result;
  endfunction

  function automatic void read_sector(input sector_t sector, output logic [255:0] data, output logic [7:0] status);
    logic [63:0] word_data;
    logic [1:0]  word_status;
    for (int w = 0; w < 4; w++) begin
      decode(sector[72*w +: 72], word_data, word_status);
      data[64*w +: 64] = word_data;
      status[2*w +: 2] = word_status;
    end
  endfunction

  // Bank of a sector: even and odd address bits folded by XOR
  function automatic logic [1:0] bank_of(sector_addr_t sector);
    return {^(sector & 29'h0AAAAAAA), ^(sector & 29'h15555555)};
  endfunction

  // Move a sector address into a bank by its two lowest bits
  function automatic sector_addr_t sector_in_bank(sector_addr_t sector, int bank);
    sector_addr_t result;
    logic [1:0] current;
    result = sector;
    current = bank_of(result);
    result[0] = result[0] ^ (current[0] ^ 1'(bank));
    result[1] = result[1] ^ (current[1] ^ 1'(bank >> 1));
    return result;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Data array contents before any write
  function automatic sector_t initial_sector(sector_addr_t sector);
    sector_t result;
    for (int w = 0; w < 4; w++) begin
      result[72*w +: 72] = encode(mix64({33'd0, sector, 2'(w)}));
    end
    return result;
  endfunction

  function automatic sector_t array_peek(sector_addr_t sector);
    if (array_image.exists(sector)) begin
      return array_image[sector];
    end
    return initial_sector(sector);
  endfunction

  // Flip bits of a stored word in the data array
  function automatic void array_inject(sector_addr_t sector, int word, logic [71:0] flips);
    sector_t value;
    value = array_peek(sector);
    value[72*word +: 72] = value[72*word +: 72] ^ flips;
    array_image[sector] = value;
  endfunction

  function automatic sector_t ref_peek(sector_addr_t sector);
    if (!ref_image.exists(sector)) begin
      ref_image[sector] = array_peek(sector);
      history[sector] = {};
      history[sector].push_back(ref_image[sector]);
      history_written[sector] = 0;
    end
    return ref_image[sector];
  endfunction

  // Apply a store accepted at the NoC port
  function automatic void ref_store(sector_addr_t sector, logic [31:0] mask, logic [255:0] data);
    sector_t value;
    value = store_sector(ref_peek(sector), data, mask);
    ref_image[sector] = value;
    history[sector].push_back(value);
    last_store_cycle[sector] = core_cycle;
  endfunction

  function automatic void ref_read(input sector_addr_t sector, output logic [255:0] data, output logic [7:0] status);
    read_sector(ref_peek(sector), data, status);
  endfunction

  // Forget everything buffered: the image is taken again from the data array
  function automatic void ref_resync();
    ref_image.delete();
    history.delete();
    history_written.delete();
  endfunction

  // A write-back must carry one state of the sector, never older than the last one written.
  // Returns the state's number (0 before any store), -1 for no state, and -2 - k for state k
  // older than the last write-back, which is a write-back out of order.
  function automatic int history_accept(sector_addr_t sector, sector_t data);
    void'(ref_peek(sector));
    for (int k = history_written[sector]; k < history[sector].size(); k++) begin
      if (history[sector][k] == data) begin
        history_written[sector] = k;
        return k;
      end
    end
    for (int k = history_written[sector] - 1; k >= 0; k--) begin
      if (history[sector][k] == data) begin
        return -2 - k;
      end
    end
    return -1;
  endfunction

  function automatic void log_event(sector_addr_t sector, byte kind, logic [11:0] tag, logic [31:0] mask);
    log_entry_t entry;
    entry.cycle = core_cycle;
    entry.kind = kind;
    entry.tag = tag;
    entry.mask = mask;
    request_log[sector].push_back(entry);
    if (request_log[sector].size() > 24) begin
      void'(request_log[sector].pop_front());
    end
  endfunction

  // Events of one sector, oldest first
  function automatic string log_text(sector_addr_t sector);
    string text;
    string name;
    log_entry_t events [$];
    text = $sformatf("\n  events of sector %h (bank %0d):", sector, bank_of(sector));
    if (!request_log.exists(sector)) begin
      return text;
    end
    events = request_log[sector];
    foreach (events[k]) begin
      case (events[k].kind)
        "S": name = $sformatf("store accepted, mask %h", events[k].mask);
        "R": name = $sformatf("read accepted, tag %h", events[k].tag);
        "F": name = "data-array read sent";
        "W": name = "write-back sent";
        "D": name = "data-array read data returned";
        "A": name = $sformatf("read answered, tag %h", events[k].tag);
        default: name = "core reset";
      endcase
      text = {text, $sformatf("\n    cycle %0d: %s", events[k].cycle, name)};
    end
    return text;
  endfunction

  // Check the model against hand-worked values
  function automatic void self_check();
    logic [63:0]  data;
    logic [1:0]   status;
    word_t        word;
    sector_t      sector;
    logic [255:0] read_data;
    logic [7:0]   read_status;

    // Columns
    if (column_table[0] != 8'h07 || column_table[1] != 8'h0B || column_table[2] != 8'h0D ||
        column_table[4] != 8'h13 || column_table[55] != 8'hE0 || column_table[56] != 8'h1F ||
        column_table[63] != 8'h57 || column_table[64] != 8'h01 || column_table[71] != 8'h80) begin
      fail("reference model: parity-check columns differ from the code definition");
    end

    // Check bits: all ones has 28, 28, 28, 27, 27, 26, 23 and 21 ones under check bits 0 to 7
    if (code(64'h1) != 8'h07 || code(64'h3) != 8'h0C || code(64'h1 << 63) != 8'h57 || code('1) != 8'hD8) begin
      fail("reference model: check bits differ from hand-worked values");
    end

    // Decode: one flipped data bit, one flipped check bit, the poison pattern
    word = encode(64'h0123_4567_89AB_CDEF);
    decode(word ^ (72'h1 << 5), data, status);
    if (status != 2'b01 || data != 64'h0123_4567_89AB_CDEF) fail("reference model: data bit not corrected");
    decode(word ^ (72'h1 << 67), data, status);
    if (status != 2'b01 || data != 64'h0123_4567_89AB_CDEF) fail("reference model: check bit not corrected");
    decode(word ^ (72'h3 << 64), data, status);
    if (status != 2'b10) fail("reference model: poison pattern not uncorrectable");

    // Partial store over a double error keeps the poison, a full-word store clears it
    word = store_word(word ^ (72'h3 << 64), 64'h0000_0000_0000_00AA, 8'h01);
    if (word != {code(64'h0123_4567_89AB_CDAA) ^ POISON, 64'h0123_4567_89AB_CDAA}) begin
      fail("reference model: partial store over a double error not poisoned");
    end
    word = store_word(word, 64'h1111_2222_3333_4444, 8'hFF);
    if (word != encode(64'h1111_2222_3333_4444)) fail("reference model: full-word store did not clear poison");

    // Partial store over a single error stores the corrected word
    word = store_word(encode(64'hFFFF_0000_FFFF_0000) ^ (72'h1 << 40), 64'h0000_0000_0000_5500, 8'h02);
    if (word != encode(64'hFFFF_0000_FFFF_5500)) fail("reference model: single error not corrected by a store");

    // Two folds into one sector
    sector = '0;
    for (int w = 0; w < 4; w++) sector[72*w +: 72] = encode(64'h0);
    sector = store_sector(sector, {8{32'h11111111}}, 32'h0000_000F);
    sector = store_sector(sector, {8{32'h22222222}}, 32'h0000_003C);
    read_sector(sector, read_data, read_status);
    if (read_data[63:0] != 64'h0000_2222_2222_1111 || read_status != 8'h00 || read_data[255:64] != '0) begin
      fail("reference model: folds give the wrong bytes");
    end

    // Bank hash
    if (bank_of(29'd0) != 2'd0 || bank_of(29'd1) != 2'd1 || bank_of(29'd2) != 2'd2 || bank_of(29'd3) != 2'd3 ||
        bank_of(29'h1000_0000) != 2'd1 || bank_of(29'h0800_0000) != 2'd2 || bank_of(29'h5) != 2'd0) begin
      fail("reference model: bank hash differs");
    end
  endfunction

  function automatic string sector_text(sector_t value);
    return $sformatf("%072h", value);
  endfunction

endpackage

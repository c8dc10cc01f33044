// Merge engine testbench

module wmb_tb;

  import wmb_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_SKEW_NS   = 1.0;
  localparam int  RING_LATENCY   = 6;

  // Bound on the time from taking a new age limit to the first write-back it causes; the interface gives none
  localparam int  AGE_RESPONSE_CYCLES = 100;

  // Shift run: start time fixed so that the power window can begin after it
  localparam real SHIFT_START_NS = 200.0;
  localparam int  SHIFT_CYCLES   = 6000;

  // Fills of each kind a bank takes in the ecc run's high count, four counted words each
  localparam int  HIGH_COUNT_SECTORS = 1040;

  // Run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          entries;
  longint      cycle_limit;
  longint      stall_limit;
  real         shift_period_ns;
  bit          shift_on;
  bit          drain_without_queue;

  // Ports of the design
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [86:0]  scan_in;
  wire  [86:0]  scan_out;
  wire  [3:0]   scan_clk_out;
  logic         noc_req_valid;
  wire          noc_req_ready;
  logic         noc_req_write;
  logic [33:0]  noc_req_addr;
  logic [11:0]  noc_req_tag;
  logic [31:0]  noc_req_mask;
  logic [255:0] noc_req_data;
  wire          noc_rsp_valid;
  logic         noc_rsp_ready;
  wire  [11:0]  noc_rsp_tag;
  wire  [255:0] noc_rsp_data;
  wire  [7:0]   noc_rsp_status;
  wire  [3:0]   da_req_valid;
  wire  [3:0]   da_req_write;
  wire  [28:0]  da_req_addr [4];
  wire  [287:0] da_req_data [4];
  wire  [3:0]   da_req_credit;
  wire  [3:0]   da_rsp_valid;
  wire  [287:0] da_rsp_data [4];
  wire  [3:0]   da_rsp_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;

  wmb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_clk_out   (scan_clk_out),
    .noc_req_valid  (noc_req_valid),
    .noc_req_ready  (noc_req_ready),
    .noc_req_write  (noc_req_write),
    .noc_req_addr   (noc_req_addr),
    .noc_req_tag    (noc_req_tag),
    .noc_req_mask   (noc_req_mask),
    .noc_req_data   (noc_req_data),
    .noc_rsp_valid  (noc_rsp_valid),
    .noc_rsp_ready  (noc_rsp_ready),
    .noc_rsp_tag    (noc_rsp_tag),
    .noc_rsp_data   (noc_rsp_data),
    .noc_rsp_status (noc_rsp_status),
    .da0_req_valid  (da_req_valid[0]),
    .da0_req_write  (da_req_write[0]),
    .da0_req_addr   (da_req_addr[0]),
    .da0_req_data   (da_req_data[0]),
    .da0_req_credit (da_req_credit[0]),
    .da0_rsp_valid  (da_rsp_valid[0]),
    .da0_rsp_data   (da_rsp_data[0]),
    .da0_rsp_credit (da_rsp_credit[0]),
    .da1_req_valid  (da_req_valid[1]),
    .da1_req_write  (da_req_write[1]),
    .da1_req_addr   (da_req_addr[1]),
    .da1_req_data   (da_req_data[1]),
    .da1_req_credit (da_req_credit[1]),
    .da1_rsp_valid  (da_rsp_valid[1]),
    .da1_rsp_data   (da_rsp_data[1]),
    .da1_rsp_credit (da_rsp_credit[1]),
    .da2_req_valid  (da_req_valid[2]),
    .da2_req_write  (da_req_write[2]),
    .da2_req_addr   (da_req_addr[2]),
    .da2_req_data   (da_req_data[2]),
    .da2_req_credit (da_req_credit[2]),
    .da2_rsp_valid  (da_rsp_valid[2]),
    .da2_rsp_data   (da_rsp_data[2]),
    .da2_rsp_credit (da_rsp_credit[2]),
    .da3_req_valid  (da_req_valid[3]),
    .da3_req_write  (da_req_write[3]),
    .da3_req_addr   (da_req_addr[3]),
    .da3_req_data   (da_req_data[3]),
    .da3_req_credit (da_req_credit[3]),
    .da3_rsp_valid  (da_rsp_valid[3]),
    .da3_rsp_data   (da_rsp_data[3]),
    .da3_rsp_credit (da_rsp_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Data arrays
  for (genvar b = 0; b < 4; b++) begin : g_array
    wmb_array_model #(.BANK(b)) u_array (
      .clk           (clk),
      .rst_n         (rst_n && !shift_on),
      .da_req_valid  (da_req_valid[b]),
      .da_req_write  (da_req_write[b]),
      .da_req_addr   (da_req_addr[b]),
      .da_req_data   (da_req_data[b]),
      .da_req_credit (da_req_credit[b]),
      .da_rsp_valid  (da_rsp_valid[b]),
      .da_rsp_data   (da_rsp_data[b]),
      .da_rsp_credit (da_rsp_credit[b])
    );
  end

  // ------------------------------------------------------------------
  // NoC requests and responses

  typedef struct {
    bit           request;
    bit           write;
    logic [33:0]  addr;
    logic [11:0]  tag;
    logic [31:0]  mask;
    logic [255:0] data;
    bit           probe;
    bit           marked;
  } item_t;

  item_t        request_queue [$];
  item_t        current;
  bit           current_valid;
  bit           current_done;

  bit           tag_busy [4096];
  bit           expect_pending [4096];
  logic [255:0] expect_data [4096];
  logic [7:0]   expect_status [4096];
  longint       expect_accept [4096];
  bit           expect_probe [4096];
  sector_addr_t expect_sector [4096];
  int           next_tag;
  int           outstanding;

  // Traffic generator
  bit           generator_on;
  int unsigned  gen_read_percent;
  int unsigned  gen_idle_percent;
  sector_addr_t gen_pool [$];
  bit           gen_fresh;

  // Response backpressure
  int unsigned  rsp_ready_percent;
  longint       rsp_block_until;

  // Core reset tracking
  bit           core_in_reset;
  int           core_release_edges;
  bit           core_window;
  bit           judge;
  int           core_resets;

  // Response hold check
  bit           rsp_hold;
  logic [11:0]  hold_tag;
  logic [255:0] hold_data;
  logic [7:0]   hold_status;
  longint       rsp_first_cycle;

  // Counts
  longint       accepted_stores;
  longint       accepted_reads;
  longint       responses;
  longint       last_progress;
  bit           measure_on;
  longint       measured_accepts;
  longint       window_stalls;
  longint       window_first_stall;
  longint       stall_cycles;
  longint       reset_edge;
  longint       probe_latency [$];
  longint       marked_cycle;
  bit           sector_used [sector_addr_t];
  bit           run_ended;

  logic [3:0]   shift_samples [40];

  // Ring settings as written, for the final drain
  int           age_setting [4];

  // Loop counts of the tests and their helpers. The compiler of a two-state simulator copies out a
  // loop whose count is a constant, pass by pass, with every task that the loop calls; the tests'
  // loops so made one process of 384,000 lines of C++ and a compile of 4 to 35 minutes. A count
  // that adds a variable, which is always 0, keeps each loop whole and changes nothing else.
  int           count_offset = 0;

  function automatic int times(int count);
    return count + count_offset;
  endfunction

  function automatic void begin_section(string label, string message);
    section_label = label;
    $display("[%0d] %s: %s: %s", core_cycle, test_name, label, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", core_cycle, test_name, message);
  endfunction

  // Count a failure and carry on, so that the later cases of the run are still measured.
  // end_run then prints BENCH FAIL.
  function automatic void miss(string message);
    error_count++;
    $display("ERROR cycle %0d [%s]: %s", core_cycle, section_label, message);
  endfunction

  // Evidence that a section reached the condition it is after
  function automatic void note_pressure();
    note($sformatf("NoC request port stalled %0d cycles; data arrays out of credits %0d %0d %0d %0d cycles; write-backs within 12 cycles of a store to their sector %0d",
                   stall_cycles, array_starved[0], array_starved[1], array_starved[2], array_starved[3],
                   array_hot_writebacks[0] + array_hot_writebacks[1] + array_hot_writebacks[2] + array_hot_writebacks[3]));
    stall_cycles = 0;
    for (int b = 0; b < times(4); b++) begin
      array_starved[b] = 0;
      array_hot_writebacks[b] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Random values

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < times(8); i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [31:0] random_mask();
    int unsigned kind;
    logic [31:0] mask;
    kind = $urandom_range(99);
    if (kind < 8) begin
      mask = '1;
    end else if (kind < 22) begin
      for (int w = 0; w < times(4); w++) begin
        mask[8*w +: 8] = $urandom_range(1) ? 8'hFF : 8'h00;
      end
    end else if (kind < 32) begin
      mask = 32'(1) << $urandom_range(31);
    end else if (kind < 35) begin
      mask = '0;
    end else begin
      mask = $urandom;
    end
    return mask;
  endfunction

  // Partial mask that leaves every word with at least one byte unwritten
  function automatic logic [31:0] partial_mask();
    logic [31:0] mask;
    mask = $urandom;
    for (int w = 0; w < times(4); w++) begin
      if (mask[8*w +: 8] == 8'hFF) begin
        mask[8*w + $urandom_range(7)] = 1'b0;
      end
    end
    return mask;
  endfunction

  function automatic sector_addr_t random_sector();
    return sector_addr_t'($urandom);
  endfunction

  // A sector that no earlier request of this run has touched
  function automatic sector_addr_t fresh_sector(int bank);
    sector_addr_t sector;
    do begin
      sector = random_sector();
      if (bank >= 0) begin
        sector = sector_in_bank(sector, bank);
      end
    end while (sector_used.exists(sector) || ref_image.exists(sector) || array_image.exists(sector));
    sector_used[sector] = 1'b1;
    return sector;
  endfunction

  function automatic void make_pool(int count, int bank);
    gen_pool.delete();
    for (int i = 0; i < count; i++) begin
      gen_pool.push_back(fresh_sector(bank < 0 ? -1 : bank));
    end
  endfunction

  // ------------------------------------------------------------------
  // Request items

  function automatic int allocate_tag();
    for (int tries = 0; tries < times(4096); tries++) begin
      next_tag = (next_tag + 1) % 4096;
      if (!tag_busy[next_tag]) begin
        tag_busy[next_tag] = 1'b1;
        return next_tag;
      end
    end
    fail("no free read tag");
    return 0;
  endfunction

  function automatic item_t make_store(sector_addr_t sector, logic [31:0] mask, logic [255:0] data);
    item_t item;
    item.request = 1'b1;
    item.write = 1'b1;
    item.addr = {sector, 5'($urandom)};
    item.tag = 12'($urandom);
    item.mask = mask;
    item.data = data;
    item.probe = 1'b0;
    item.marked = 1'b0;
    sector_used[sector] = 1'b1;
    return item;
  endfunction

  function automatic item_t make_read(sector_addr_t sector, bit probe);
    item_t item;
    item.request = 1'b1;
    item.write = 1'b0;
    item.addr = {sector, 5'($urandom)};
    item.tag = 12'(allocate_tag());
    item.mask = $urandom;
    item.data = random_data();
    item.probe = probe;
    item.marked = 1'b0;
    sector_used[sector] = 1'b1;
    return item;
  endfunction

  function automatic item_t make_idle();
    item_t item;
    item.request = 1'b0;
    item.write = 1'b0;
    item.addr = '0;
    item.tag = '0;
    item.mask = '0;
    item.data = '0;
    item.probe = 1'b0;
    item.marked = 1'b0;
    return item;
  endfunction

  function automatic item_t generate_item();
    sector_addr_t sector;

    // Send every request to a new sector, every store partial
    if (gen_fresh) begin
      sector = fresh_sector(-1);
      if ($urandom_range(99) < gen_read_percent) begin
        return make_read(sector, 1'b0);
      end
      return make_store(sector, partial_mask(), random_data());
    end

    if (gen_pool.size() == 0 || $urandom_range(99) < gen_idle_percent) begin
      return make_idle();
    end
    sector = gen_pool[$urandom_range(gen_pool.size() - 1)];
    if ($urandom_range(99) < gen_read_percent) begin
      return make_read(sector, 1'b0);
    end
    return make_store(sector, random_mask(), random_data());
  endfunction

  function automatic void push_store(sector_addr_t sector, logic [31:0] mask, logic [255:0] data);
    request_queue.push_back(make_store(sector, mask, data));
  endfunction

  function automatic void push_read(sector_addr_t sector, bit probe = 1'b0);
    request_queue.push_back(make_read(sector, probe));
  endfunction

  // A store whose acceptance cycle the test reads back from marked_cycle
  function automatic void push_marked_store(sector_addr_t sector, logic [31:0] mask, logic [255:0] data);
    item_t item;
    item = make_store(sector, mask, data);
    item.marked = 1'b1;
    request_queue.push_back(item);
  endfunction

  // Drop requests not yet presented, freeing their tags
  function automatic void flush_requests();
    foreach (request_queue[i]) begin
      if (request_queue[i].request && !request_queue[i].write) begin
        tag_busy[request_queue[i].tag] = 1'b0;
      end
    end
    request_queue.delete();
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++) begin
      request_queue.push_back(make_idle());
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference model at the NoC port

  function automatic void accept(item_t item);
    sector_addr_t sector;
    logic [255:0] data;
    logic [7:0]   status;
    sector = item.addr[33:5];
    last_progress = core_cycle;
    if (item.marked) begin
      marked_cycle = core_cycle;
    end
    if (measure_on) begin
      measured_accepts++;
    end
    if (item.write) begin
      accepted_stores++;
      ref_store(sector, item.mask, item.data);
      log_event(sector, "S", item.tag, item.mask);
    end else begin
      accepted_reads++;
      ref_read(sector, data, status);
      expect_pending[item.tag] = 1'b1;
      expect_data[item.tag] = data;
      expect_status[item.tag] = status;
      expect_accept[item.tag] = core_cycle;
      expect_probe[item.tag] = item.probe;
      expect_sector[item.tag] = sector;
      outstanding++;
      log_event(sector, "R", item.tag, '0);
    end
  endfunction

  function automatic void take_response();
    logic [11:0] tag;
    string       detail;
    tag = noc_rsp_tag;
    last_progress = core_cycle;
    if ($isunknown(tag)) begin
      fail("noc_rsp_tag is unknown");
      return;
    end
    if (!expect_pending[tag]) begin
      fail($sformatf("response with tag %h, which has no read outstanding", tag));
      return;
    end
    if (noc_rsp_data !== expect_data[tag] || noc_rsp_status !== expect_status[tag]) begin
      detail = $sformatf("read of sector %h (tag %h, accepted at cycle %0d) answered wrongly", expect_sector[tag],
                         tag, expect_accept[tag]);
      for (int w = 0; w < times(4); w++) begin
        detail = {detail, $sformatf("\n    word %0d: got %h status %b, expected %h status %b", w,
                  noc_rsp_data[64*w +: 64], noc_rsp_status[2*w +: 2], expect_data[tag][64*w +: 64],
                  expect_status[tag][2*w +: 2])};
      end
      fail({detail, log_text(expect_sector[tag])});
    end
    if (expect_probe[tag]) begin
      probe_latency.push_back(rsp_first_cycle - expect_accept[tag]);
    end
    log_event(expect_sector[tag], "A", tag, '0);
    expect_pending[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    outstanding--;
    responses++;
  endfunction

  // Reads in flight are dropped and the image is taken again from the data arrays
  function automatic void on_core_reset();
    int dropped;
    dropped = 0;
    for (int t = 0; t < times(4096); t++) begin
      if (expect_pending[t]) begin
        expect_pending[t] = 1'b0;
        tag_busy[t] = 1'b0;
        dropped++;
      end
    end
    outstanding = 0;
    rsp_hold = 1'b0;
    ref_resync();
    core_resets++;
    note($sformatf("core reset asserted, %0d reads dropped, data-array requests held: %0d %0d %0d %0d", dropped,
                   array_pending[0], array_pending[1], array_pending[2], array_pending[3]));
  endfunction

  function automatic void check_quiet_in_reset();
    string when;
    if (!rst_n) begin
      when = $sformatf("edge %0d after rst_n fell", core_cycle - reset_edge + 1);
    end else begin
      when = $sformatf("synchronizer cycle %0d after rst_n rose", core_release_edges);
    end
    if (noc_req_ready !== 1'b0) begin
      fail($sformatf("noc_req_ready is %b in the core reset (%s)", noc_req_ready, when));
    end
    for (int b = 0; b < times(4); b++) begin
      if (da_req_valid[b] !== 1'b0) begin
        fail($sformatf("da%0d_req_valid is %b in the core reset (%s)", b, da_req_valid[b], when));
      end
      if (da_rsp_credit[b] !== 1'b0) begin
        fail($sformatf("da%0d_rsp_credit is %b in the core reset (%s)", b, da_rsp_credit[b], when));
      end
    end
  endfunction

  function automatic void check_known();
    if ($isunknown(noc_req_ready)) fail("noc_req_ready is unknown");
    if ($isunknown(noc_rsp_valid)) fail("noc_rsp_valid is unknown");
    if ($isunknown(da_req_valid)) fail("a da_req_valid is unknown");
    if ($isunknown(da_rsp_credit)) fail("a da_rsp_credit is unknown");
    if (scan_clk_out !== 4'b0000) fail("scan_clk_out is not 0 in functional mode");
  endfunction

  function automatic void check_response();
    if (!judge || core_window) begin
      rsp_hold = 1'b0;
      return;
    end
    if (rsp_hold) begin
      if (noc_rsp_valid !== 1'b1 || noc_rsp_tag !== hold_tag || noc_rsp_data !== hold_data ||
          noc_rsp_status !== hold_status) begin
        fail($sformatf("response with tag %h changed before it was accepted", hold_tag));
      end
    end
    if (noc_rsp_valid === 1'b1) begin
      if (!rsp_hold) begin
        rsp_first_cycle = core_cycle;
      end
      if (noc_rsp_ready) begin
        take_response();
        rsp_hold = 1'b0;
      end else begin
        rsp_hold = 1'b1;
        hold_tag = noc_rsp_tag;
        hold_data = noc_rsp_data;
        hold_status = noc_rsp_status;
      end
    end else begin
      rsp_hold = 1'b0;
    end
  endfunction

  function automatic void drive_request();
    if (!current_valid || current_done) begin
      current_done = 1'b0;
      if (request_queue.size() > 0) begin
        current = request_queue.pop_front();
        current_valid = 1'b1;
      end else if (generator_on) begin
        current = generate_item();
        current_valid = 1'b1;
      end else begin
        current_valid = 1'b0;
      end
    end
    if (shift_on) begin
      noc_req_valid = 1'b0;
      noc_req_write = 1'b0;
      noc_req_addr = '0;
      noc_req_tag = '0;
      noc_req_mask = '0;
      noc_req_data = '0;
    end else if (current_valid && current.request) begin
      noc_req_valid = 1'b1;
      noc_req_write = current.write;
      noc_req_addr = current.addr;
      noc_req_tag = current.tag;
      noc_req_mask = current.mask;
      noc_req_data = current.data;
    end else begin
      noc_req_valid = 1'b0;
      noc_req_write = 1'($urandom);
      noc_req_addr = {2'($urandom), 32'($urandom)};
      noc_req_tag = 12'($urandom);
      noc_req_mask = $urandom;
      noc_req_data = {8{32'($urandom)}};
    end
  endfunction

  function automatic void drive_response_ready();
    if (shift_on || !rst_n || core_release_edges < 2 || core_cycle < rsp_block_until) begin
      noc_rsp_ready = 1'b0;
    end else begin
      noc_rsp_ready = ($urandom_range(99) < rsp_ready_percent);
    end
  endfunction

  // Sample at the edge, drive just after it
  always @(posedge clk) begin : core_port
    logic valid_before;
    logic ready_before;
    core_cycle++;
    if (!rst_n) begin
      if (!core_in_reset) begin
        reset_edge = core_cycle;
        if (core_cycle > 2) begin
          on_core_reset();
        end
      end
      core_in_reset = 1'b1;
      core_release_edges = 0;
    end else begin
      core_in_reset = 1'b0;
      if (core_release_edges < 3) begin
        core_release_edges++;
      end
    end
    core_window = !rst_n || core_release_edges < 3;
    judge = core_cycle > 2 && !shift_on;

    if (judge) begin
      if (core_window) begin
        check_quiet_in_reset();
      end else begin
        check_known();
      end
    end

    if (judge && !core_window && noc_req_valid && noc_req_ready === 1'b0) begin
      stall_cycles++;
    end
    if (measure_on && noc_req_ready !== 1'b1) begin
      if (window_stalls == 0) begin
        window_first_stall = core_cycle;
      end
      window_stalls++;
    end

    // Request handshake
    if (current_valid && !current_done) begin
      if (!current.request) begin
        current_done = 1'b1;
      end else if (judge && noc_req_ready === 1'b1) begin
        if (!core_window) begin
          accept(current);
          current_done = 1'b1;
        end
      end
    end

    check_response();

    #(drive_skew_ns);
    valid_before = noc_req_valid;
    ready_before = noc_req_ready;
    drive_request();
    drive_response_ready();

    // noc_req_ready must not follow noc_req_valid within the cycle
    if (judge && !core_window && rst_n && noc_req_valid !== valid_before) begin
      #(drive_skew_ns / 10.0);
      if (noc_req_ready !== ready_before) begin
        fail($sformatf("noc_req_ready changed from %b to %b when noc_req_valid changed within the cycle", ready_before,
                       noc_req_ready));
      end
    end
  end

  // ------------------------------------------------------------------
  // Register ring

  typedef struct {
    logic [7:0]  header;
    logic [15:0] data;
    longint      first_edge;
  } frame_t;

  logic [9:0] ring_tx [$];
  longint     ring_tx_edges [$];
  frame_t     ring_rx [$];
  int         ring_expected;
  longint     ring_cycle;
  int         ring_release_edges;
  int         ring_rx_bytes;
  frame_t     ring_partial;
  int         ring_resets;
  longint     last_sent_edge;
  longint     ring_edge_cycle [256];

  always @(posedge ring_clk) begin : ring_port
    logic [9:0] next;
    ring_cycle++;
    ring_edge_cycle[ring_cycle % 256] = core_cycle;
    if (!ring_rst_n) begin
      if (ring_release_edges >= 3 && ring_cycle > 2) begin
        ring_resets++;
        note("ring reset asserted");
      end
      ring_release_edges = 0;
      ring_rx_bytes = 0;
      ring_expected = 0;
      ring_tx_edges.delete();
    end else if (ring_release_edges < 3) begin
      ring_release_edges++;
    end

    // Collect frames at ring_out, except in shift mode, where the ring's flops carry chain data
    if (ring_cycle > 2 && !shift_on) begin
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid is not 0 while ring_rst_n is asserted");
        end
      end else if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid) begin
        case (ring_rx_bytes)
          0: begin
            ring_partial.header = ring_out_data;
            ring_partial.first_edge = ring_cycle;
          end
          1: ring_partial.data[7:0] = ring_out_data;
          default: ring_partial.data[15:8] = ring_out_data;
        endcase
        ring_rx_bytes++;
        if (ring_rx_bytes == 3) begin
          ring_rx_bytes = 0;
          if (ring_expected == 0) begin
            fail($sformatf("ring_out carried a frame that was not sent or was dropped: header %h data %h",
                           ring_partial.header, ring_partial.data));
          end else begin
            ring_expected--;
            ring_rx.push_back(ring_partial);
          end
        end
      end else if (ring_rx_bytes != 0) begin
        fail("ring_out frame shorter than three bytes");
        ring_rx_bytes = 0;
      end
    end

    #(RING_SKEW_NS);
    if (shift_on) begin
      next = '0;
    end else if (ring_tx.size() > 0) begin
      next = ring_tx.pop_front();
    end else begin
      next = {2'b00, 8'($urandom)};
    end
    if (next[9]) begin
      ring_tx_edges.push_back(ring_cycle + 1);
    end
    ring_in_valid = next[8];
    ring_in_data = next[7:0];
  end

  function automatic logic [7:0] ring_header(bit write, int node, int register);
    return {1'b0, write, 3'(node), 3'(register)};
  endfunction

  // Queue one frame; record asks for its arrival to be timed
  function automatic void ring_send(logic [7:0] header, logic [15:0] data, bit record);
    ring_tx.push_back({record, 1'b1, header});
    ring_tx.push_back({2'b01, data[7:0]});
    ring_tx.push_back({2'b01, data[15:8]});
    ring_tx.push_back({2'b00, 8'($urandom)});
    if (record) begin
      ring_expected++;
    end
  endfunction

  task automatic ring_collect(output frame_t result, output bit received);
    longint sent_edge;
    received = 1'b0;
    while (ring_tx_edges.size() == 0) begin
      @(posedge ring_clk);
    end
    sent_edge = ring_tx_edges.pop_front();
    last_sent_edge = sent_edge;
    for (int i = 0; i < 40 && !received; i++) begin
      if (ring_rx.size() > 0) begin
        result = ring_rx.pop_front();
        received = 1'b1;
      end else begin
        @(posedge ring_clk);
      end
    end
    if (!received) begin
      fail($sformatf("ring frame sent at ring cycle %0d never left ring_out", sent_edge));
    end else if (result.first_edge != sent_edge + RING_LATENCY) begin
      fail($sformatf("ring frame took %0d ring cycles from ring_in to ring_out, expected %0d",
                     result.first_edge - sent_edge, RING_LATENCY));
    end
  endtask

  task automatic ring_transfer(input logic [7:0] header, input logic [15:0] data, output frame_t result);
    bit received;
    ring_send(header, data, 1'b1);
    ring_collect(result, received);
    if (!received) begin
      result.header = 8'h00;
      result.data = 16'h0000;
    end
  endtask

  task automatic ring_read(input int node, input int register, output logic [15:0] value);
    frame_t result;
    logic [7:0] header;
    header = ring_header(1'b0, node, register);
    ring_transfer(header, 16'($urandom), result);
    if (result.header !== (header | 8'h80)) begin
      fail($sformatf("ring read of node %0d register %0d not claimed: header out %h", node, register, result.header));
    end
    value = result.data;
  endtask

  task automatic ring_write(input int node, input int register, input logic [15:0] value);
    frame_t result;
    logic [7:0] header;
    header = ring_header(1'b1, node, register);
    ring_transfer(header, value, result);
    if (result.header !== (header | 8'h80) || result.data !== value) begin
      fail($sformatf("ring write of node %0d register %0d not claimed: frame out %h %h", node, register,
                     result.header, result.data));
    end
    if (node >= 1 && node <= 4 && register == 1) begin
      age_setting[node - 1] = value;
    end
  endtask

  // Write one register of every bank with frames back to back
  task automatic ring_write_banks(input int register, input logic [15:0] value);
    frame_t result;
    bit     received;
    for (int b = 0; b < times(4); b++) begin
      ring_send(ring_header(1'b1, b + 1, register), value, 1'b1);
    end
    for (int b = 0; b < times(4); b++) begin
      ring_collect(result, received);
      if (received && (result.header !== (ring_header(1'b1, b + 1, register) | 8'h80) || result.data !== value)) begin
        fail($sformatf("ring write of node %0d register %0d not claimed: frame out %h %h", b + 1, register,
                       result.header, result.data));
      end
      if (register == 1) begin
        age_setting[b] = value;
      end
    end
  endtask

  task automatic ring_expect(input int node, input int register, input logic [15:0] expected, input string name);
    logic [15:0] value;
    ring_read(node, register, value);
    if (value !== expected) begin
      fail($sformatf("ring register %s of node %0d reads %h, expected %h", name, node, value, expected));
    end
  endtask

  // A frame that no node may claim leaves exactly as it entered
  task automatic ring_expect_unchanged(input logic [7:0] header, input logic [15:0] data, input string reason);
    frame_t result;
    ring_transfer(header, data, result);
    if (result.header !== header || result.data !== data) begin
      fail($sformatf("ring frame %h %h changed to %h %h (%s)", header, data, result.header, result.data, reason));
    end
  endtask

  // ------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 || (current_valid && !current_done)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_answered();
    wait_sent();
    while (outstanding > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic set_latency(int latency, int credit_delay);
    for (int b = 0; b < times(4); b++) begin
      array_latency[b] = latency;
      array_credit_delay[b] = credit_delay;
      array_credit_on_take[b] = 1'b0;
    end
  endtask

  // Return the request credit in the cycle after each request, and read data in the cycle after that
  task automatic set_fastest_arrays();
    for (int b = 0; b < times(4); b++) begin
      array_latency[b] = 1;
      array_credit_delay[b] = 0;
      array_credit_on_take[b] = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b0;
  endtask

  // Release mid-cycle and return at the edge after which the first cycle out of reset begins
  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    note("core reset ends, next cycle is the first out of reset");
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.4);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    for (int b = 0; b < times(4); b++) begin
      age_setting[b] = 8;
    end
  endtask

  // ------------------------------------------------------------------
  // End of a run

  function automatic void end_run();
    if (run_ended) begin
      return;
    end
    run_ended = 1'b1;
    $display("[%0d] %s: stores %0d, reads %0d, responses %0d, fills %0d, write-backs %0d, core resets %0d, ring resets %0d",
             core_cycle, test_name, accepted_stores, accepted_reads, responses,
             array_reads[0] + array_reads[1] + array_reads[2] + array_reads[3],
             array_writes[0] + array_writes[1] + array_writes[2] + array_writes[3], core_resets, ring_resets);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Wait until the age limits have written back every entry and the data arrays are idle
  task automatic wait_arrays_quiet();
    longint start;
    longint quiet;
    longint last_request;
    int     max_age;
    max_age = 0;
    for (int b = 0; b < times(4); b++) begin
      if (age_setting[b] > max_age) max_age = age_setting[b];
    end
    quiet = 16 * max_age + 300;
    start = core_cycle;
    forever begin
      @(posedge clk);
      last_request = 0;
      for (int b = 0; b < times(4); b++) begin
        if (array_last_request[b] > last_request) last_request = array_last_request[b];
      end
      if (array_pending[0] + array_pending[1] + array_pending[2] + array_pending[3] == 0 &&
          core_cycle - last_request > quiet && core_cycle - start > quiet) begin
        break;
      end
      if (core_cycle - start > 60000) begin
        fail("data-array traffic did not stop after the last request");
        break;
      end
    end
  endtask

  // Compare sectors of the data arrays with the reference image
  function automatic int compare_sectors(input sector_addr_t sectors [$], input string label);
    int mismatches;
    mismatches = 0;
    foreach (sectors[i]) begin
      if (array_peek(sectors[i]) !== ref_peek(sectors[i])) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail({$sformatf("%s: data array holds sector %h as %s, reference %s", label, sectors[i],
                          sector_text(array_peek(sectors[i])), sector_text(ref_peek(sectors[i]))),
                log_text(sectors[i])});
        end
      end
    end
    note($sformatf("%s: compared %0d sectors of the data arrays with the reference image, %0d differ", label,
                   sectors.size(), mismatches));
    return mismatches;
  endfunction

  // Let a section's stores reach the data arrays, then compare its sectors
  task automatic settle_and_compare(input sector_addr_t sectors [$], input string label);
    wait_answered();
    wait_arrays_quiet();
    void'(compare_sectors(sectors, label));
  endtask

  task automatic finish_run();
    sector_addr_t touched [$];
    logic [15:0] value;

    section_label = "final";
    note("draining");
    generator_on = 1'b0;
    rsp_block_until = 0;
    rsp_ready_percent = 100;
    wait_answered();

    // Age limits back to a short value so that every entry is written back
    for (int b = 0; b < times(4); b++) begin
      if (age_setting[b] > 16) begin
        ring_write(b + 1, 1, 16'd8);
      end
    end
    wait_arrays_quiet();

    // Compare every touched sector with the reference image
    touched.delete();
    foreach (ref_image[sector]) begin
      touched.push_back(sector);
    end
    void'(compare_sectors(touched, "final"));
    if (array_writes_out_of_order != 0) begin
      fail($sformatf("%0d write-backs reached the data arrays out of order", array_writes_out_of_order));
    end

    // Every entry written back
    for (int b = 0; b < times(4); b++) begin
      ring_read(b + 1, 4, value);
      if (value !== 16'd0) begin
        fail($sformatf("bank %0d OCCUPANCY reads %0d after every entry aged out", b, value));
      end
    end

    if (outstanding != 0) begin
      fail($sformatf("%0d reads never answered", outstanding));
    end
    end_run();
  endtask

  // Watchdog
  always @(posedge clk) begin : watchdog
    if (!run_ended) begin
      if (core_cycle > cycle_limit) begin
        fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
        end_run();
      end
      if (core_window || !((current_valid && current.request) || outstanding > 0)) begin
        last_progress = core_cycle;
      end else if (core_cycle - last_progress > stall_limit) begin
        fail($sformatf("no request accepted and no response for %0d cycles, %0d reads outstanding", stall_limit,
                       outstanding));
        end_run();
      end
    end
  end

  // ------------------------------------------------------------------
  // Tests

  // Count the requests accepted in a window after a warm-up. noc_req_valid stays high, so every
  // cycle of the window must accept one.
  task automatic measure_window(input string figure, input int warmup, input int window);
    real throughput;
    wait_cycles(warmup);
    measured_accepts = 0;
    window_stalls = 0;
    window_first_stall = 0;
    measure_on = 1'b1;
    wait_cycles(window);
    measure_on = 1'b0;
    throughput = 32.0 * real'(measured_accepts) / (real'(window) * period_ns);
    note($sformatf("%0d requests accepted in %0d cycles after %0d cycles of warm-up, %0.5f a cycle",
                   measured_accepts, window, warmup, real'(measured_accepts) / real'(window)));
    $display("FIGURE %s %0.2f", figure, throughput);
    if (window_stalls != 0) begin
      miss($sformatf("noc_req_ready was 0 in %0d of the %0d cycles of the window, first at cycle %0d; %0.2f GB/s, not 38.40",
                     window_stalls, window, window_first_stall, throughput));
    end
  endtask

  // Throughput under sustained masked stores
  task automatic test_workload();
    set_latency(6, 0);
    make_pool(2048, -1);
    gen_read_percent = 10;
    gen_idle_percent = 0;
    begin_section("R6", "sustained stores with some reads, valid held high");
    generator_on = 1'b1;
    measure_window("throughput_gbps", 4000, 30000);
    note_pressure();
    generator_on = 1'b0;
  endtask

  // Full-rate streams of requests to sectors that no merge buffer holds
  task automatic test_stream();
    gen_fresh = 1'b1;
    gen_idle_percent = 0;

    begin_section("store rate", "partial stores to new sectors at full rate, fastest data arrays");
    set_fastest_arrays();
    gen_read_percent = 0;
    generator_on = 1'b1;
    measure_window("store_throughput_gbps", 4000, 30000);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();

    begin_section("read rate", "reads of new sectors at full rate, data arrays of the workload");
    set_latency(6, 0);
    gen_read_percent = 100;
    generator_on = 1'b1;
    measure_window("read_throughput_gbps", 4000, 30000);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();

    begin_section("fast read rate", "reads of new sectors at full rate, fastest data arrays");
    set_fastest_arrays();
    generator_on = 1'b1;
    measure_window("fast_read_throughput_gbps", 2000, 10000);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();

    gen_fresh = 1'b0;
    set_latency(8, 0);
  endtask

  // Latency of a buffer read hit, folds, reads behind stores, reads across a fill merge
  task automatic test_read_hit();
    sector_addr_t x;
    sector_addr_t y;
    sector_addr_t other;
    longint worst;

    begin_section("latency", "read-hit latency");
    set_latency(8, 0);
    probe_latency.delete();
    for (int b = 0; b < times(4); b++) begin
      x = fresh_sector(b);
      push_store(x, '1, random_data());
      wait_answered();
      wait_cycles(30);
      push_read(x, 1'b1);
      wait_answered();
      wait_cycles(10);
      y = fresh_sector(b);
      push_store(y, partial_mask(), random_data());
      wait_answered();
      wait_cycles(60);
      push_read(y, 1'b1);
      wait_answered();
      wait_cycles(10);
    end
    worst = 0;
    foreach (probe_latency[i]) begin
      note($sformatf("read hit %0d answered %0d cycles after acceptance", i, probe_latency[i]));
      if (probe_latency[i] > worst) worst = probe_latency[i];
    end
    if (probe_latency.size() != 8) begin
      fail("a read-hit probe was not answered");
    end
    $display("FIGURE read_hit_cycles %0d", worst);
    if (worst > 12) begin
      fail($sformatf("read hit took %0d cycles, the interface allows 12", worst));
    end

    begin_section("R1", "back-to-back folds into one sector");
    for (int rep = 0; rep < times(8); rep++) begin
      x = fresh_sector(rep % 4);
      if (rep % 2 == 1) begin
        push_store(x, '1, random_data());
        wait_answered();
        wait_cycles(20);
      end
      for (int k = 0; k < 2 + rep; k++) begin
        push_store(x, random_mask(), random_data());
      end
      push_read(x);
      y = fresh_sector(rep % 4);
      other = fresh_sector(rep % 4);
      for (int k = 0; k < times(5); k++) begin
        push_store(y, random_mask(), random_data());
        push_store(other, random_mask(), random_data());
      end
      push_read(y);
      push_read(other);
      for (int k = 0; k < times(4); k++) begin
        push_store(x, random_mask(), random_data());
        push_read(x);
      end
      wait_answered();
      wait_cycles(20);
    end

    begin_section("R1", "reads one to three cycles behind stores");
    for (int state = 0; state < times(3); state++) begin
      set_latency(state == 1 ? 30 : 8, 0);
      for (int gap = 1; gap <= times(3); gap++) begin
        for (int filler = 0; filler < times(4); filler++) begin
          int bank;
          bank = (gap + filler) % 4;
          x = fresh_sector(bank);
          y = fresh_sector(bank);
          other = fresh_sector((bank + 1) % 4);
          // state 0: entry absent, 1: entry waiting for its fill, 2: entry filled
          if (state == 1) begin
            push_store(x, partial_mask(), random_data());
          end else if (state == 2) begin
            push_store(x, '1, random_data());
            push_store(y, '1, random_data());
            wait_answered();
            wait_cycles(20);
          end
          push_store(x, random_mask(), random_data());
          for (int g = 1; g < gap; g++) begin
            case (filler)
              0: push_idle(1);
              1: push_store(y, random_mask(), random_data());
              2: push_read(y);
              default: push_store(other, random_mask(), random_data());
            endcase
          end
          push_read(x);
          push_store(x, random_mask(), random_data());
          push_read(x);
          wait_answered();
          wait_cycles(5);
        end
      end
    end

    begin_section("R4", "reads timed across a fill merge");
    set_latency(16, 0);
    for (int d = 1; d <= times(48); d++) begin
      x = fresh_sector(d % 4);
      push_store(x, partial_mask(), random_data());
      push_idle(d - 1);
      push_read(x);
      if (d % 2 == 1) begin
        push_store(x, random_mask(), random_data());
        push_read(x);
      end
      wait_answered();
      wait_cycles(4);
    end
  endtask

  // Write-backs at the high-water mark, store-read-store, several reads on one fill
  task automatic test_ordering();
    sector_addr_t x;
    sector_addr_t y;
    sector_addr_t review_sectors [$];
    int           near;
    int           early;
    int           twice;

    begin_section("R2", "store stream to sectors at a high-water mark of 3");
    set_latency(8, 0);
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'd3);
    end
    gen_pool.delete();
    for (int b = 0; b < times(4); b++) begin
      for (int i = 0; i < times(6); i++) begin
        gen_pool.push_back(fresh_sector(b));
      end
    end
    gen_read_percent = 15;
    gen_idle_percent = 0;
    generator_on = 1'b1;
    wait_cycles(2500);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'(entries - 8));
    end

    begin_section("R2", "store stream to one bank at the default high-water mark");
    make_pool(90, 0);
    gen_read_percent = 10;
    generator_on = 1'b1;
    wait_cycles(2500);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();

    begin_section("R3", "store, read, store with a slow fill");
    set_latency(60, 0);
    for (int pattern = 0; pattern < times(8); pattern++) begin
      x = fresh_sector(pattern % 4);
      y = fresh_sector((pattern + 1) % 4);
      case (pattern)
        0: begin
          push_store(x, partial_mask(), random_data());
          push_read(x);
          push_store(x, partial_mask(), random_data());
        end
        1: begin
          push_store(x, partial_mask(), random_data());
          push_idle(1);
          push_read(x);
          push_idle(2);
          push_store(x, partial_mask(), random_data());
        end
        2: begin
          for (int k = 0; k < times(4); k++) begin
            push_store(x, partial_mask(), random_data());
            push_read(x);
          end
        end
        3: begin
          push_store(x, partial_mask(), random_data());
          push_read(x);
          push_store(x, '1, random_data());
          push_read(x);
        end
        4: begin
          push_store(x, partial_mask(), random_data());
          push_read(x);
          push_store(y, partial_mask(), random_data());
          push_store(x, partial_mask(), random_data());
          push_read(y);
          push_read(x);
        end
        5: begin
          push_store(x, 32'h00FF00FF, random_data());
          push_read(x);
          push_store(x, 32'hFF00FF00, random_data());
        end
        6: begin
          push_store(x, partial_mask(), random_data());
          push_read(x);
          push_read(x);
          push_store(x, partial_mask(), random_data());
          push_read(x);
          push_store(x, partial_mask(), random_data());
        end
        default: begin
          push_store(x, 32'h0000_0001, random_data());
          push_read(x);
          push_store(x, 32'h0000_0001, random_data());
          push_idle(20);
          push_store(x, 32'h0000_0003, random_data());
          push_read(x);
        end
      endcase
      wait_answered();
      wait_cycles(150);
      push_read(x);
      push_read(y);
      wait_answered();
    end

    begin_section("R13", "three reads waiting on one unfilled entry, store swept across the fill");
    set_latency(40, 0);
    near = 0;
    for (int d = 0; d <= times(64); d++) begin
      x = fresh_sector(d % 4);
      push_store(x, partial_mask(), random_data());
      push_read(x);
      push_read(x);
      push_read(x);
      push_idle(d);
      push_marked_store(x, partial_mask(), random_data());
      push_read(x);
      push_store(x, partial_mask(), random_data());
      wait_answered();
      if (!first_fill_return.exists(x)) begin
        fail($sformatf("R13: the fill of sector %h never returned", x));
      end else if (marked_cycle - first_fill_return[x] >= -8 && marked_cycle - first_fill_return[x] <= 8) begin
        near++;
      end
      wait_cycles(4);
    end
    note($sformatf("R13: %0d of 65 stores accepted within 8 cycles of the fill data that three reads waited on", near));
    if (near < 8) begin
      fail($sformatf("R13: only %0d stores met the fill merge; the sweep no longer reaches the race", near));
    end

    begin_section("R13", "each waiting read needs exactly the stores before it");
    for (int rep = 0; rep < times(4); rep++) begin
      x = fresh_sector(rep);
      push_store(x, partial_mask(), random_data());
      for (int k = 0; k < times(5); k++) begin
        push_read(x);
        push_store(x, partial_mask(), random_data());
      end
      push_read(x);
      wait_answered();
      x = fresh_sector(rep);
      push_store(x, partial_mask(), random_data());
      for (int k = 0; k < times(11); k++) begin
        push_read(x);
      end
      push_store(x, partial_mask(), random_data());
      push_read(x);
      wait_answered();
    end

    // Store S1 opens entry E, a read waits on E's fill, store S2 closes E and opens E2,
    // and a whole-sector store completes E2. E2 must reach the data array after E.
    begin_section("R17", "store, read, store, whole-sector store into the reopened entry, slow fills");
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'd1);
      ring_write(b + 1, 1, 16'd1);
    end
    review_sectors.delete();
    early = 0;
    for (int pattern = 0; pattern < times(24); pattern++) begin
      int gap;
      int kind;
      gap = pattern % 4;
      kind = pattern / 4;
      set_latency(60 + 20 * (pattern % 3), kind >= 4 ? 40 : 0);
      x = fresh_sector(pattern % 4);
      review_sectors.push_back(x);
      push_store(x, partial_mask(), random_data());
      push_read(x);
      if (kind == 1) begin
        push_read(x);
      end
      push_store(x, kind == 2 ? '1 : partial_mask(), random_data());
      push_idle(gap);
      if (kind == 5) begin
        y = fresh_sector(pattern % 4);
        review_sectors.push_back(y);
        push_store(y, '1, random_data());
      end
      push_marked_store(x, '1, random_data());
      if (kind == 3) begin
        push_read(x);
        push_store(x, partial_mask(), random_data());
      end
      wait_answered();
      if (first_fill_return.exists(x) && marked_cycle < first_fill_return[x]) begin
        early++;
      end
    end
    settle_and_compare(review_sectors, "R17");
    twice = 0;
    foreach (review_sectors[i]) begin
      if (sector_writebacks.exists(review_sectors[i]) && sector_writebacks[review_sectors[i]] >= 2) begin
        twice++;
      end
    end
    note($sformatf("R17: %0d of 24 whole-sector stores accepted before the closed entry's fill returned, %0d sectors written back twice or more",
                   early, twice));
    if (early < 12 || twice < 12) begin
      fail("R17: the section no longer completes the new entry while the closed one waits for its fill");
    end

    // Four entries of one bank closed at once, so four fills are held behind write-backs
    begin_section("R3", "four sectors of one bank reopened at once, slow fills and credits");
    review_sectors.delete();
    for (int rep = 0; rep < times(16); rep++) begin
      sector_addr_t group [$];
      set_latency(40 + 5 * rep, 3 * rep);
      group.delete();
      for (int k = 0; k < times(4); k++) begin
        group.push_back(fresh_sector(rep % 4));
        review_sectors.push_back(group[k]);
        push_store(group[k], partial_mask(), random_data());
      end
      foreach (group[k]) push_read(group[k]);
      foreach (group[k]) push_store(group[k], (rep % 4 == 3) ? '1 : partial_mask(), random_data());
      foreach (group[k]) push_read(group[k]);
      foreach (group[k]) push_store(group[k], '1, random_data());
      for (int k = 0; k < times(6); k++) push_store(fresh_sector(rep % 4), partial_mask(), random_data());
      wait_answered();
    end
    settle_and_compare(review_sectors, "R3");
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'(entries - 8));
      ring_write(b + 1, 1, 16'd8);
    end
    set_latency(8, 0);
  endtask

  // Full buffer, full pending table, response backpressure, slow data-array credits
  task automatic test_resources();
    sector_addr_t sectors [$];
    sector_addr_t x;
    logic [15:0]  value;
    longint       starved;
    longint       stalled;

    for (int bank = 0; bank < times(4); bank++) begin
      begin_section("R5", $sformatf("pending-read table full behind slow fills in bank %0d", bank));
      set_latency(8, 0);
      array_latency[bank] = 100;
      sectors.delete();
      for (int i = 0; i < times(12); i++) begin
        sectors.push_back(fresh_sector(bank));
        push_store(sectors[i], partial_mask(), random_data());
      end
      for (int i = 0; i < times(12); i++) begin
        push_read(sectors[i]);
        push_read(sectors[11 - i]);
      end
      x = fresh_sector(bank);
      push_store(x, partial_mask(), random_data());
      for (int i = 0; i < times(10); i++) begin
        push_read(x);
      end
      for (int b = 1; b < times(4); b++) begin
        push_read(fresh_sector((bank + b) % 4));
        push_store(fresh_sector((bank + b) % 4), random_mask(), random_data());
      end
      wait_answered();
      note_pressure();
    end

    begin_section("R5", "buffer full in bank 1, data array returning request credits slowly");
    set_latency(8, 0);
    array_latency[1] = 20;
    array_credit_delay[1] = 60;
    sectors.delete();
    for (int i = 0; i < times(150); i++) begin
      sectors.push_back(fresh_sector(1));
      push_store(sectors[i], partial_mask(), random_data());
      if (i % 10 == 9) begin
        push_read(sectors[i - 5]);
      end
    end
    for (int i = 0; i < times(20); i++) begin
      push_read(sectors[$urandom_range(149)]);
      push_store(fresh_sector(i % 4), random_mask(), random_data());
    end
    wait_cycles(300);
    ring_read(2, 4, value);
    note($sformatf("bank 1 OCCUPANCY reads %0d while its stores wait", value));
    if (value > 16'(entries)) begin
      fail($sformatf("bank 1 OCCUPANCY reads %0d, more than its %0d entries", value, entries));
    end
    wait_answered();
    note_pressure();

    begin_section("R5", "NoC response port held off");
    set_latency(8, 0);
    make_pool(64, -1);
    rsp_block_until = core_cycle + 600;
    gen_read_percent = 50;
    gen_idle_percent = 10;
    generator_on = 1'b1;
    wait_cycles(1000);
    rsp_ready_percent = 25;
    wait_cycles(1000);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();
    rsp_ready_percent = 100;

    begin_section("R14", "no data-array credits for long stretches, high-water mark 4");
    set_latency(10, 150);
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'd4);
    end
    sectors.delete();
    for (int i = 0; i < times(120); i++) begin
      sectors.push_back(fresh_sector(i % 4));
      push_store(sectors[i], partial_mask(), random_data());
      if (i % 4 == 3) begin
        push_read(sectors[$urandom_range(i)]);
        x = fresh_sector(i % 4);
        sectors.push_back(x);
        push_read(x);
      end
    end
    wait_answered();

    // Every bank's array keeps all eight request credits for 900 cycles. Whole-sector
    // stores need no fill, so they take the occupancy past the high-water mark.
    set_latency(10, 0);
    for (int b = 0; b < times(4); b++) begin
      array_credit_hold[b] = core_cycle + 900;
    end
    for (int i = 0; i < times(80); i++) begin
      x = fresh_sector(i % 4);
      sectors.push_back(x);
      push_store(x, (i % 5 == 4) ? partial_mask() : '1, random_data());
      if (i % 8 == 7) begin
        push_read(x);
        push_read(sectors[$urandom_range(sectors.size() - 1)]);
      end
    end
    wait_cycles(500);
    ring_read(1, 4, value);
    note($sformatf("R14: bank 0 OCCUPANCY reads %0d with its request credits withheld", value));
    stalled = stall_cycles;
    wait_answered();
    starved = array_starved[0] + array_starved[1] + array_starved[2] + array_starved[3];
    note_pressure();
    if (starved == 0 || stalled == 0) begin
      fail("R14: the data arrays never held all eight request credits long enough to stop the NoC port");
    end
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'(entries - 8));
    end
    settle_and_compare(sectors, "R14");

    begin_section("resources", "random latencies, credit delays and response backpressure");
    for (int b = 0; b < times(4); b++) begin
      array_latency[b] = $urandom_range(50, 1);
      array_credit_delay[b] = $urandom_range(40);
    end
    make_pool(64, -1);
    gen_read_percent = 35;
    gen_idle_percent = 5;
    rsp_ready_percent = 40;
    generator_on = 1'b1;
    wait_cycles(3000);
    generator_on = 1'b0;
    wait_answered();
    note_pressure();
    rsp_ready_percent = 100;
    set_latency(8, 0);
  endtask

  // Error injection, poison, and the error counters
  task automatic test_ecc();
    int          pair_first [$];
    int          pair_second [$];
    sector_addr_t x;
    sector_addr_t poisoned [$];
    int          poisoned_word [$];
    int          word;
    int          a;
    int          b2;
    int          corrected_count [4];
    int          poisoned_count [4];
    logic [15:0] value;
    logic [31:0] mask;
    logic [71:0] flips;

    // Every double error whose syndrome is the poison pattern
    for (int i = 0; i < times(72); i++) begin
      for (int j = i + 1; j < times(72); j++) begin
        if ((column_table[i] ^ column_table[j]) == POISON) begin
          pair_first.push_back(i);
          pair_second.push_back(j);
        end
      end
    end
    note($sformatf("%0d double errors have syndrome %h", pair_first.size(), POISON));
    if (pair_first.size() != 29) begin
      fail($sformatf("expected 29 bit pairs with syndrome %h, found %0d", POISON, pair_first.size()));
    end

    begin_section("R7", "read misses of single, double and poison-syndrome errors");
    set_latency(8, 0);
    for (int w = 0; w < times(4); w++) begin
      for (int position = 0; position < times(72); position++) begin
        for (int bank = 0; bank < times(4); bank++) begin
          x = fresh_sector(bank);
          array_inject(x, w, 72'(1) << position);
          push_read(x);
        end
      end
      foreach (pair_first[k]) begin
        for (int bank = 0; bank < times(4); bank++) begin
          x = fresh_sector(bank);
          array_inject(x, w, (72'(1) << pair_first[k]) | (72'(1) << pair_second[k]));
          push_read(x);
        end
      end
    end
    for (int k = 0; k < times(16); k++) begin
      a = $urandom_range(71);
      do b2 = $urandom_range(71); while (b2 == a);
      x = fresh_sector(k % 4);
      array_inject(x, k % 4, (72'(1) << a) | (72'(1) << b2));
      push_read(x);
    end
    wait_answered();

    begin_section("counters", "error counters after fills");
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 2, 16'h0000);
      ring_write(b + 1, 3, 16'h0000);
      corrected_count[b] = 0;
      poisoned_count[b] = 0;
    end
    for (int k = 0; k < times(40); k++) begin
      int bank;
      bank = k % 4;
      x = fresh_sector(bank);
      for (int w = 0; w < times(4); w++) begin
        case ($urandom_range(3))
          0: begin
            array_inject(x, w, 72'(1) << $urandom_range(71));
            corrected_count[bank]++;
          end
          1: begin
            a = $urandom_range(71);
            do b2 = $urandom_range(71); while (b2 == a);
            array_inject(x, w, (72'(1) << a) | (72'(1) << b2));
            poisoned_count[bank]++;
          end
          2: begin
            a = $urandom_range(pair_first.size() - 1);
            array_inject(x, w, (72'(1) << pair_first[a]) | (72'(1) << pair_second[a]));
            poisoned_count[bank]++;
          end
          default: ;
        endcase
      end
      push_store(x, partial_mask(), random_data());
      push_read(x);
    end
    wait_answered();
    wait_cycles(100);
    wait_ring_cycles(20);
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 2, 16'(corrected_count[b]), "CORRECTED");
      ring_expect(b + 1, 3, 16'(poisoned_count[b]), "POISONED");
      ring_write(b + 1, 2, 16'h1234);
      ring_write(b + 1, 3, 16'h1234);
    end
    wait_ring_cycles(20);
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 2, 16'h0000, "CORRECTED after a write");
      ring_expect(b + 1, 3, 16'h0000, "POISONED after a write");
    end

    // Poisoned words held in 28 entries of every bank at once, so most entries carry poison flags
    begin_section("R7", "full-word store over a poisoned word before its write-back");
    poisoned.delete();
    poisoned_word.delete();
    for (int k = 0; k < times(28); k++) begin
      for (int bank = 0; bank < times(4); bank++) begin
        x = fresh_sector(bank);
        word = (k + bank) % 4;
        array_inject(x, word, (72'(1) << pair_first[k]) | (72'(1) << pair_second[k]));
        push_store(x, partial_mask(), random_data());
        poisoned.push_back(x);
        poisoned_word.push_back(word);
      end
    end
    foreach (poisoned[k]) begin
      push_read(poisoned[k]);
      push_store(poisoned[k], partial_mask(), random_data());
    end
    foreach (poisoned[k]) begin
      push_read(poisoned[k]);
      mask = '0;
      mask[8*poisoned_word[k] +: 8] = 8'hFF;
      push_store(poisoned[k], mask, random_data());
      push_read(poisoned[k]);
    end
    wait_answered();

    // A word stored whole into an unfilled entry sheds the uncorrectable error that its fill
    // brings. Fills are slow, so 28 entries of every bank wait at once.
    begin_section("R7", "full-word stores into 28 unfilled entries a bank over uncorrectable words");
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 1, 16'd100);
    end
    wait_arrays_quiet();
    set_latency(150, 0);
    poisoned.delete();
    for (int k = 0; k < times(28); k++) begin
      for (int bank = 0; bank < times(4); bank++) begin
        x = fresh_sector(bank);
        word = (k + bank) % 4;
        array_inject(x, word, (72'(1) << pair_first[k]) | (72'(1) << pair_second[k]));
        array_inject(x, (word + 1) % 4, (72'(1) << pair_first[28 - k]) | (72'(1) << pair_second[28 - k]));
        mask = partial_mask();
        mask[8*word +: 8] = 8'hFF;
        push_store(x, mask, random_data());
        poisoned.push_back(x);
      end
    end
    foreach (poisoned[k]) begin
      push_read(poisoned[k]);
    end
    wait_answered();
    set_latency(8, 0);
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 1, 16'd8);
    end

    begin_section("R7", "poisoned words written back, then a full-word store over each");
    poisoned.delete();
    poisoned_word.delete();
    foreach (pair_first[k]) begin
      x = fresh_sector(k % 4);
      word = (k + 1) % 4;
      array_inject(x, word, (72'(1) << pair_first[k]) | (72'(1) << pair_second[k]));
      mask = partial_mask();
      push_store(x, mask, random_data());
      poisoned.push_back(x);
      poisoned_word.push_back(word);
    end
    wait_answered();
    wait_cycles(16 * age_setting[0] + 300);
    foreach (poisoned[k]) begin
      if (array_peek(poisoned[k]) !== ref_peek(poisoned[k])) begin
        fail($sformatf("poisoned sector %h written back as %s, reference %s", poisoned[k],
                       sector_text(array_peek(poisoned[k])), sector_text(ref_peek(poisoned[k]))));
      end
    end
    foreach (poisoned[k]) begin
      push_read(poisoned[k]);
      mask = '0;
      mask[8*poisoned_word[k] +: 8] = 8'hFF;
      push_store(poisoned[k], mask, random_data());
      push_read(poisoned[k]);
    end
    wait_answered();

    begin_section("counters", "read misses of single errors and the CORRECTED counter");
    wait_ring_cycles(20);
    ring_write(1, 2, 16'h0000);
    for (int k = 0; k < times(6); k++) begin
      x = fresh_sector(0);
      array_inject(x, k % 4, 72'(1) << $urandom_range(71));
      push_read(x);
    end
    wait_answered();
    wait_ring_cycles(20);
    ring_read(1, 2, value);
    note($sformatf("bank 0 CORRECTED reads %0d after 6 corrected read misses (not judged)", value));

    // Fills whose four words all carry single errors or all double errors, to take both
    // counters past bit 12
    begin_section("counters", "CORRECTED and POISONED past 4,096 words in every bank");
    ring_write_banks(2, 16'h0000);
    ring_write_banks(3, 16'h0000);
    wait_ring_cycles(20);
    set_fastest_arrays();
    for (int k = 0; k < times(8 * HIGH_COUNT_SECTORS); k++) begin
      x = fresh_sector(k % 4);
      for (int w = 0; w < times(4); w++) begin
        a = $urandom_range(71);
        if (k % 8 < 4) begin
          array_inject(x, w, 72'(1) << a);
        end else begin
          do b2 = $urandom_range(71); while (b2 == a);
          array_inject(x, w, (72'(1) << a) | (72'(1) << b2));
        end
      end
      push_store(x, partial_mask(), random_data());
    end
    wait_answered();
    wait_cycles(100);
    wait_ring_cycles(20);
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 2, 16'(4 * HIGH_COUNT_SECTORS), "CORRECTED after 4,160 corrected fill words");
      ring_expect(b + 1, 3, 16'(4 * HIGH_COUNT_SECTORS), "POISONED after 4,160 poisoned fill words");
    end
    set_latency(8, 0);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    sector_addr_t error_sectors [$];
    sector_addr_t resident [$];
    logic [15:0] value;
    frame_t      result;
    bit          received;

    begin_section("R8", "configuration before the core reset");
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'(20 + b));
      ring_write(b + 1, 1, 16'(3 + b));
    end
    ring_write(0, 0, 16'hBEEF);

    // Counters made nonzero by fills of sectors never touched again
    set_latency(8, 0);
    for (int k = 0; k < times(8); k++) begin
      error_sectors.push_back(fresh_sector(k % 4));
      array_inject(error_sectors[k], k % 4, 72'(1) << $urandom_range(71));
      push_store(error_sectors[k], partial_mask(), random_data());
    end
    wait_answered();
    wait_cycles(50);
    wait_ring_cycles(20);
    for (int b = 0; b < times(4); b++) begin
      ring_read(b + 1, 2, value);
      if (value == 16'd0) begin
        fail($sformatf("bank %0d CORRECTED reads 0 after two corrected fills", b));
      end
    end

    begin_section("R9", "traffic with fills and write-backs in flight, core reset alone");
    set_latency(30, 5);
    make_pool(200, -1);
    gen_read_percent = 25;
    gen_idle_percent = 0;
    generator_on = 1'b1;
    wait_cycles(700);
    core_reset_assert();
    note("core reset asserted in mid-traffic");

    // Frames pass unchanged while the core domain is in reset
    wait_ring_cycles(3);
    ring_expect_unchanged(ring_header(1'b0, 1, 0), 16'h5A5A, "node 1 with its core domain in reset");
    ring_expect_unchanged(ring_header(1'b1, 0, 0), 16'h1357, "node 0 with its core domain in reset");
    wait_ring_cycles(2);

    // The NoC port keeps its request waiting through the reset
    resident = gen_pool;
    core_reset_release();
    for (int i = 0; i < times(6); i++) begin
      request_queue.push_front(make_read(resident[i], 1'b0));
      request_queue.push_front(make_store(resident[i + 6], random_mask(), random_data()));
    end
    wait_cycles(500);
    generator_on = 1'b0;
    wait_answered();

    note("configuration and counters after the core reset");
    wait_ring_cycles(20);
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 0, 16'(20 + b), "HIGH_WATER kept through a core reset");
      ring_expect(b + 1, 1, 16'(3 + b), "AGE_LIMIT kept through a core reset");
      ring_expect(b + 1, 2, 16'h0000, "CORRECTED after a core reset");
      ring_expect(b + 1, 3, 16'h0000, "POISONED after a core reset");
    end
    ring_expect(0, 0, 16'hBEEF, "SCRATCH kept through a core reset");

    begin_section("R9", "second core reset with responses held off and a burst of reads");
    set_latency(25, 10);
    rsp_block_until = core_cycle + 100000;
    for (int i = 0; i < times(40); i++) begin
      push_store(resident[i], partial_mask(), random_data());
      push_read(resident[i + 40]);
    end
    wait_cycles(150);
    core_reset_assert();
    wait_cycles(40);
    rsp_block_until = 0;
    core_reset_release();
    flush_requests();
    push_read(resident[0]);
    push_store(resident[0], partial_mask(), random_data());
    push_read(resident[0]);
    for (int i = 1; i < times(60); i++) begin
      push_read(resident[i]);
    end
    wait_answered();
    generator_on = 1'b1;
    wait_cycles(400);
    generator_on = 1'b0;
    wait_answered();

    // Shift clocks at scan_clk_out, with both domains held in reset so that no state is shifted
    begin_section("scan", "shift clocks forwarded in scan mode, both resets asserted");
    set_latency(8, 0);
    fork
      core_reset_assert();
      ring_reset_assert();
    join
    wait_cycles(4);
    @(posedge clk);
    #(drive_skew_ns);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int n = 0; n < times(40); n++) begin
      @(negedge clk);
      shift_samples[n] = scan_clk_out;
    end
    @(posedge clk);
    #(drive_skew_ns);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    @(negedge clk);
    if (scan_clk_out !== 4'b0000) begin
      fail($sformatf("scan_clk_out is %b after scan_mode fell", scan_clk_out));
    end
    check_shift_clocks();
    fork
      core_reset_release();
      ring_reset_release();
    join
    note("scan mode left and both resets released");
    make_pool(64, -1);
    gen_read_percent = 30;
    generator_on = 1'b1;
    wait_cycles(300);
    generator_on = 1'b0;
    set_latency(8, 0);
    wait_answered();

    // The core domain is held in reset over one ring edge, and a read of CORRECTED or
    // POISONED reaches its node at the fifth ring edge after the one before rst_n falls,
    // more than three ring cycles after the core domain leaves reset. The counters must
    // read 0 there, though the bank counted an error just before the reset. Each counter
    // of each bank takes three resets, at ring edges of each residue modulo 3.
    begin_section("R9", "CORRECTED and POISONED read just after 24 core resets of 11 cycles");
    for (int trial = 0; trial < times(24); trial++) begin
      int           node;
      int           register;
      int           first;
      sector_addr_t sector;
      string        counter_name;
      node = 1 + (trial / 3) % 4;
      register = 2 + trial / 12;
      counter_name = (register == 2) ? "CORRECTED" : "POISONED";

      // Count one corrected and one poisoned word in the bank
      sector = fresh_sector(node - 1);
      array_inject(sector, 0, 72'(1) << $urandom_range(71));
      first = $urandom_range(71);
      array_inject(sector, 1, (72'(1) << first) | (72'(1) << ((first + 1 + $urandom_range(70)) % 72)));
      push_store(sector, partial_mask(), random_data());
      wait_sent();
      wait_cycles(60 + $urandom_range(11));

      // Queue the read so that its header reaches the node at edge e + 5
      do begin
        @(posedge ring_clk);
        #(2.0);
      end while ((ring_cycle + 1) % 3 != trial % 3);
      for (int pad = 0; pad < 4 - node; pad++) begin
        ring_tx.push_back({2'b00, 8'($urandom)});
      end
      ring_send(ring_header(1'b0, node, register), 16'($urandom), 1'b1);

      // Hold rst_n low from 5.5 ns after edge e for 9.5 ns
      @(posedge ring_clk);
      #(5.5);
      rst_n = 1'b0;
      #(9.5);
      rst_n = 1'b1;
      ring_collect(result, received);
      if (!received) begin
        continue;
      end
      if (result.header !== (ring_header(1'b0, node, register) | 8'h80)) begin
        miss($sformatf("node %0d passed a read of register %0d more than three ring cycles after its core domain left reset",
                       node, register));
      end else if (result.data !== 16'h0000) begin
        miss($sformatf("bank %0d %s reads %0d just after a core reset, expected 0", node - 1, counter_name,
                       result.data));
      end
    end
    note($sformatf("%0d core resets in all", core_resets));
  endtask

  // Each forwarded shift clock has a period of four clk cycles, half of it high, and
  // phase i rises one clk cycle after phase i - 1. The first four cycles are skipped
  // while the divider starts.
  function automatic void check_shift_clocks();
    int ones;
    int bad;
    bad = 0;
    ones = 0;
    for (int n = 4; n < times(40); n++) begin
      if ($isunknown(shift_samples[n])) begin
        bad++;
        continue;
      end
      if (n < 8) ones += shift_samples[n][0];
      for (int i = 0; i < times(4); i++) begin
        if (shift_samples[n][i] !== shift_samples[n - 4][i] || shift_samples[n][i] !== shift_samples[n - i][0]) begin
          bad++;
        end
      end
    end
    if (bad != 0 || ones != 2) begin
      fail($sformatf("scan_clk_out does not carry four shift clocks a clk cycle apart (%0d faults), first samples %b %b %b %b %b %b %b %b",
                     bad, shift_samples[4], shift_samples[5], shift_samples[6], shift_samples[7], shift_samples[8],
                     shift_samples[9], shift_samples[10], shift_samples[11]));
    end else begin
      note($sformatf("scan_clk_out carries four shift clocks, phase i one clk cycle after phase i - 1: %b %b %b %b",
                     shift_samples[4], shift_samples[5], shift_samples[6], shift_samples[7]));
    end
  endfunction

  // Shift random data through every chain at the shift clock rate, with the
  // NoC and ring inputs idle. The RTL has no chains and the netlists do, so
  // nothing that the chains carry is judged: the port checks and the data
  // array models stand down, and only the forwarded shift clocks are checked.
  // The core reset stays asserted, because in a gate-level run one level's
  // chains drive random transfers into the next level's RTL, whose own
  // assertions would take them for traffic. Chain flops have no reset pin, so
  // the reset does not change what is shifted.
  task automatic test_shift();
    logic [3:0] history [4];
    longint     rises [4];
    longint     faults;
    longint     high_cycles;

    // Release the ring reset
    while (ring_cycle < 5) @(posedge ring_clk);
    ring_reset_release();
    note("ring reset released, core reset held");

    // Enter shift mode
    while ($realtime < SHIFT_START_NS) @(posedge clk);
    #(drive_skew_ns);
    begin_section("shift", $sformatf("random data into every scan_in bit for %0d clk cycles of %0.3f ns", SHIFT_CYCLES,
                                     period_ns));
    shift_on = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < times(4); i++) begin
      history[i] = 4'b0000;
      rises[i] = 0;
    end
    faults = 0;
    high_cycles = 0;

    // Shift, and follow the four phases at scan_clk_out
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(negedge clk);
      if (n >= 8) begin
        if ($isunknown(scan_clk_out)) begin
          faults++;
        end else begin
          for (int i = 0; i < times(4); i++) begin
            if (scan_clk_out[i] !== history[3][i]) faults++;
            if (i > 0 && scan_clk_out[i] !== history[i - 1][0]) faults++;
            if (scan_clk_out[i] && !history[0][i]) rises[i]++;
          end
          high_cycles += scan_clk_out[0];
        end
      end
      history[3] = history[2];
      history[2] = history[1];
      history[1] = history[0];
      history[0] = scan_clk_out;
      @(posedge clk);
      #(drive_skew_ns);
      scan_in = 87'({32'($urandom), 32'($urandom), 32'($urandom)});
    end

    // Each phase rises once in four clk cycles, a clk cycle after the one before it
    note($sformatf("scan_clk_out rises %0d %0d %0d %0d times, phase 0 high %0d of %0d cycles, %0d faults",
                   rises[0], rises[1], rises[2], rises[3], high_cycles, SHIFT_CYCLES - 8, faults));
    if (faults != 0 || high_cycles != (SHIFT_CYCLES - 8) / 2) begin
      fail($sformatf("scan_clk_out does not carry four shift clocks a clk cycle apart: %0d faults, phase 0 high %0d cycles",
                     faults, high_cycles));
    end
    for (int i = 0; i < times(4); i++) begin
      if (rises[i] < (SHIFT_CYCLES - 8) / 4 - 1) begin
        fail($sformatf("scan_clk_out[%0d] rose %0d times in %0d clk cycles", i, rises[i], SHIFT_CYCLES - 8));
      end
    end
  endtask

  // Ring registers and a ring reset alone in mid-traffic
  task automatic test_ring();
    logic [15:0] value;
    frame_t      result;
    frame_t      results [$];
    logic [7:0]  headers [$];
    bit          received;
    sector_addr_t sectors [$];
    int          writes_before;
    longint      update_cycle;
    int          occupancy_before;
    int          distinct;
    int          early;
    int          late;
    int unsigned writes_by_bank [4];

    begin_section("ring", "registers of node 0");
    ring_expect(0, 1, 16'h574D, "ID");
    ring_write(0, 1, 16'h1234);
    ring_expect(0, 1, 16'h574D, "ID after a write");
    ring_expect(0, 0, 16'h0000, "SCRATCH at reset");
    ring_write(0, 0, 16'hA5C3);
    ring_expect(0, 0, 16'hA5C3, "SCRATCH");
    ring_expect(0, 2, 16'h0000, "QUEUE when idle");

    note("registers of nodes 1 to 4");
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 5, 16'(entries), "ENTRIES");
      ring_expect(b + 1, 0, 16'(entries - 8), "HIGH_WATER at reset");
      ring_expect(b + 1, 1, 16'd8, "AGE_LIMIT at reset");
      ring_expect(b + 1, 2, 16'd0, "CORRECTED at reset");
      ring_expect(b + 1, 3, 16'd0, "POISONED at reset");
      ring_expect(b + 1, 4, 16'd0, "OCCUPANCY at reset");
      ring_write(b + 1, 5, 16'h0003);
      ring_expect(b + 1, 5, 16'(entries), "ENTRIES after a write");
      ring_write(b + 1, 4, 16'h0007);
      ring_expect(b + 1, 4, 16'd0, "OCCUPANCY after a write");
    end
    note("every bit of the writable registers in both polarities");
    for (int node = 0; node < times(5); node++) begin
      for (int polarity = 0; polarity < times(2); polarity++) begin
        if (node == 0) begin
          ring_write(0, 0, polarity ? 16'h5AA5 : 16'hA55A);
          ring_expect(0, 0, polarity ? 16'h5AA5 : 16'hA55A, "SCRATCH pattern");
        end else begin
          ring_write(node, 0, polarity ? 16'hA55A : 16'h5AA5);
          ring_write(node, 1, polarity ? 16'h5AA5 : 16'hA55A);
          ring_expect(node, 0, polarity ? 16'hA55A : 16'h5AA5, "HIGH_WATER pattern");
          ring_expect(node, 1, polarity ? 16'h5AA5 : 16'hA55A, "AGE_LIMIT pattern");
        end
      end
    end
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'(10 + b));
      ring_write(b + 1, 1, 16'(200 + b));
    end
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 0, 16'(10 + b), "HIGH_WATER");
      ring_expect(b + 1, 1, 16'(200 + b), "AGE_LIMIT");
    end

    note("frames no node claims");
    for (int node = 5; node < times(8); node++) begin
      ring_expect_unchanged(ring_header(1'b0, node, 0), 16'(node * 4097), "no such node");
      ring_expect_unchanged(ring_header(1'b1, node, 1), 16'(node * 257), "no such node");
    end
    ring_expect_unchanged(8'h80 | ring_header(1'b0, 1, 0), 16'hC0DE, "done already set");
    ring_expect_unchanged(8'h80 | ring_header(1'b1, 2, 0), 16'h0001, "done already set");
    ring_expect(2, 0, 16'd11, "HIGH_WATER after a frame marked done");

    // Registers the interface does not list are claimed; their data is not judged
    for (int node = 0; node < times(5); node++) begin
      for (int register = (node == 0) ? 3 : 6; register < times(8); register++) begin
        ring_read(node, register, value);
      end
    end

    note("frames back to back with one idle cycle");
    headers.delete();
    for (int b = 0; b < times(4); b++) begin
      headers.push_back(ring_header(1'b0, b + 1, 0));
      ring_send(headers[b], 16'hFFFF, 1'b1);
    end
    headers.push_back(ring_header(1'b0, 0, 1));
    ring_send(headers[4], 16'hFFFF, 1'b1);
    for (int k = 0; k < times(5); k++) begin
      ring_collect(result, received);
      if (received && (result.header !== (headers[k] | 8'h80) ||
                       result.data !== ((k == 4) ? 16'h574D : 16'(10 + k)))) begin
        fail($sformatf("pipelined ring frame %0d came out as %h %h", k, result.header, result.data));
      end
    end

    begin_section("ring", "high-water mark 10 with write-backs by age held off");
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 1, 16'hFFFF);
    end
    ring_write(3, 0, 16'd10);
    set_latency(8, 0);
    wait_cycles(20);
    ring_read(3, 4, value);
    occupancy_before = value;
    writes_before = array_writes[2];
    sectors.delete();
    for (int i = 0; i < times(30); i++) begin
      sectors.push_back(fresh_sector(2));
      push_store(sectors[i], partial_mask(), random_data());
    end
    wait_answered();
    wait_cycles(400);
    wait_ring_cycles(20);
    ring_read(3, 4, value);
    distinct = occupancy_before + 30 - (array_writes[2] - writes_before);
    note($sformatf("bank 2 OCCUPANCY %0d, stored sectors 30, write-backs %0d", value, array_writes[2] - writes_before));
    if (value !== 16'(distinct)) begin
      fail($sformatf("bank 2 OCCUPANCY reads %0d, but it held %0d entries, 30 sectors were stored and %0d written back",
                     value, occupancy_before, array_writes[2] - writes_before));
    end
    if (value >= 16'd10) begin
      fail($sformatf("bank 2 OCCUPANCY stays at %0d, at or above its high-water mark of 10", value));
    end
    if (value == 16'd0) begin
      fail("bank 2 wrote back every entry below its high-water mark with an age limit of 0xFFFF");
    end

    // A mark of one high bit over a small value (0x2004, say) is far above what a bank
    // holds, and the small value alone far below it, so a mark bit lost on its way to
    // the core shows as write-backs
    note("high-water marks of one high bit and 4, with 12 or more filled entries a bank");
    ring_write_banks(0, 16'hFFFF);
    sectors.delete();
    for (int i = 0; i < times(48); i++) begin
      sectors.push_back(fresh_sector(i % 4));
      push_store(sectors[i], partial_mask(), random_data());
    end
    wait_answered();
    wait_cycles(200);
    for (int b = 0; b < times(4); b++) begin
      writes_by_bank[b] = array_writes[b];
    end
    for (int bit_index = 5; bit_index < times(16); bit_index++) begin
      ring_write_banks(0, 16'((1 << bit_index) | 4));
      wait_cycles(60);
      for (int b = 0; b < times(4); b++) begin
        if (array_writes[b] != writes_by_bank[b]) begin
          miss($sformatf("bank %0d wrote back %0d entries at HIGH_WATER 0x%04h with AGE_LIMIT 0xFFFF", b,
                         array_writes[b] - writes_by_bank[b], (1 << bit_index) | 4));
          writes_by_bank[b] = array_writes[b];
        end
      end
    end

    // The entries have been idle far longer than 16 cycles, so an age limit of 1 starts write-backs
    note("age limit lowered under idle entries");
    array_first_write[2] = 0;
    ring_write(3, 1, 16'd1);
    update_cycle = ring_edge_cycle[(last_sent_edge + 5) % 256];
    wait_cycles(200);
    if (array_first_write[2] == 0) begin
      fail("no write-back after the age limit of bank 2 was lowered to 1 under idle entries");
    end else begin
      note($sformatf("first write-back %0d core cycles after AGE_LIMIT reached node 3",
                     array_first_write[2] - update_cycle));
      if (array_first_write[2] < update_cycle || array_first_write[2] - update_cycle > 8 + AGE_RESPONSE_CYCLES) begin
        fail($sformatf("bank 2 began its write-backs %0d core cycles after its age limit was lowered, expected %0d at most",
                       array_first_write[2] - update_cycle, 8 + AGE_RESPONSE_CYCLES));
      end
    end

    // Below the high-water mark an entry leaves only by age: never before it has been
    // idle for AGE_LIMIT x 16 cycles. Every entry of every bank takes part, twice. The
    // second round stores to each first-round sector with bits 0 to 27 inverted, which
    // keeps its bank, so each entry holds both values of those address bits.
    for (int round = 0; round < times(2); round++) begin
      note($sformatf("write-backs by age of every entry, age limit 16, round %0d", round + 1));
      for (int b = 0; b < times(4); b++) begin
        ring_write(b + 1, 1, 16'd1);
      end
      wait_arrays_quiet();
      for (int b = 0; b < times(4); b++) begin
        ring_write(b + 1, 0, 16'd100);
        ring_write(b + 1, 1, 16'd16);
      end
      if (round == 0) begin
        sectors.delete();
        for (int i = 0; i < 4 * entries; i++) begin
          sectors.push_back(fresh_sector(i % 4));
        end
      end else begin
        foreach (sectors[i]) begin
          sectors[i] = sectors[i] ^ 29'h0FFF_FFFF;
        end
      end
      foreach (sectors[i]) begin
        push_store(sectors[i], (i % 3 == 0) ? partial_mask() : '1, random_data());
      end
      wait_answered();
      wait_cycles(2 * 16 * 16 + 200);
      early = 0;
      late = 0;
      foreach (sectors[i]) begin
        if (!first_writeback_cycle.exists(sectors[i])) begin
          late++;
        end else if (first_writeback_cycle[sectors[i]] - last_store_cycle[sectors[i]] < 16 * 16) begin
          early++;
          if (early <= 4) begin
            fail($sformatf("sector %h written back %0d cycles after its store, before the age limit of 256 cycles",
                           sectors[i], first_writeback_cycle[sectors[i]] - last_store_cycle[sectors[i]]));
          end
        end else if (first_writeback_cycle[sectors[i]] - last_store_cycle[sectors[i]] > 2 * 16 * 16 + 100) begin
          late++;
        end
      end
      note($sformatf("%0d sectors in %0d entries a bank: %0d written back before the age limit, %0d not within twice it",
                     sectors.size(), entries, early, late));
      if (late != 0) begin
        fail($sformatf("%0d sectors not written back within twice the age limit", late));
      end
    end
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'(entries - 8));
      ring_write(b + 1, 1, 16'd8);
    end

    note("QUEUE while a bank is stalled");
    array_latency[3] = 400;
    for (int i = 0; i < times(40); i++) begin
      push_read(fresh_sector(3));
    end
    wait_cycles(200);
    ring_read(0, 2, value);
    note($sformatf("QUEUE reads %0d with bank 3 stalled", value));
    if (value == 16'd0 || value > 16'd64) begin
      fail($sformatf("QUEUE reads %0d while requests wait for a stalled bank", value));
    end
    wait_answered();
    array_latency[3] = 8;

    begin_section("R8", "ring reset alone in mid-traffic");
    make_pool(160, -1);
    gen_read_percent = 20;
    gen_idle_percent = 0;
    generator_on = 1'b1;
    wait_cycles(300);
    for (int b = 0; b < times(4); b++) begin
      ring_write(b + 1, 0, 16'd6);
    end
    wait_cycles(200);
    ring_send(ring_header(1'b0, 2, 4), 16'h0000, 1'b1);
    wait_ring_cycles(2);
    ring_reset_assert();
    ring_send(ring_header(1'b1, 0, 0), 16'h5A5A, 1'b0);
    wait_ring_cycles(5);
    ring_reset_release();
    note("ring reset ends, next ring cycle is the first out of reset");
    ring_expect(1, 0, 16'(entries - 8), "HIGH_WATER right after a ring reset");
    for (int b = 0; b < times(4); b++) begin
      ring_expect(b + 1, 0, 16'(entries - 8), "HIGH_WATER after a ring reset");
      ring_expect(b + 1, 1, 16'd8, "AGE_LIMIT after a ring reset");
    end
    ring_expect(0, 0, 16'h0000, "SCRATCH after a ring reset");
    wait_cycles(300);
    generator_on = 1'b0;
    wait_answered();
  endtask

  // Drain as the integration notes ask, then reset the core. QUEUE is read until it reads 0, and
  // OCCUPANCY of every bank from 20 ring cycles later until each has read 0, because a sample can
  // be 16 ring cycles old and one taken before the top's queue emptied misses the requests in it.
  task automatic drain_and_reset(input sector_addr_t sectors [$], input int banks [$], output logic [15:0] first_queue);
    sector_t      expected [$];
    bit           zero_seen [4];
    int           stored [4];
    int           waiting;
    int           lost;
    longint       start;
    logic [15:0]  value;

    start = core_cycle;
    first_queue = 16'd0;
    for (int b = 0; b < times(4); b++) begin
      zero_seen[b] = 1'b0;
      stored[b] = 0;
    end
    foreach (banks[i]) begin
      stored[banks[i]]++;
    end

    // Wait for the top's queue to empty
    if (drain_without_queue) begin
      note("drain without reading QUEUE (+drain_without_queue)");
    end else begin
      ring_read(0, 2, value);
      first_queue = value;
      while (value != 16'd0 && core_cycle - start < 15000) begin
        ring_read(0, 2, value);
      end
      if (value != 16'd0) begin
        fail($sformatf("QUEUE never read 0 in %0d cycles of the drain", core_cycle - start));
      end
      note($sformatf("QUEUE reads 0 %0d cycles after the drain began, %0d at its first read", core_cycle - start,
                     first_queue));
    end
    wait_ring_cycles(20);

    // Read OCCUPANCY of every bank until it reads 0. A bank that reads 0 must have written every
    // sector stored to it to its data array.
    while (!(zero_seen[0] && zero_seen[1] && zero_seen[2] && zero_seen[3]) && core_cycle - start < 15000) begin
      for (int b = 0; b < times(4); b++) begin
        if (!zero_seen[b]) begin
          ring_read(b + 1, 4, value);
          if (value == 16'd0) begin
            zero_seen[b] = 1'b1;
            waiting = 0;
            foreach (sectors[i]) begin
              if (banks[i] == b && array_peek(sectors[i]) !== ref_peek(sectors[i])) begin
                waiting++;
              end
            end
            note($sformatf("bank %0d OCCUPANCY reads 0 %0d cycles after the drain began, %0d of its %0d stored sectors not yet written",
                           b, core_cycle - start, waiting, stored[b]));
            if (waiting != 0) begin
              miss($sformatf("bank %0d OCCUPANCY reads 0 while %0d of its stored sectors have not been written on da%0d_req",
                             b, waiting, b));
            end
          end
        end
      end
    end
    for (int b = 0; b < times(4); b++) begin
      if (!zero_seen[b]) begin
        fail($sformatf("bank %0d OCCUPANCY never read 0 in %0d cycles", b, core_cycle - start));
      end
    end

    // Reset the core and look for every store in the data arrays
    foreach (sectors[i]) begin
      expected.push_back(ref_peek(sectors[i]));
    end
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    lost = 0;
    foreach (sectors[i]) begin
      if (array_peek(sectors[i]) !== expected[i]) begin
        lost++;
      end
    end
    note($sformatf("%0d of %0d sectors lost by the core reset", lost, sectors.size()));
    if (lost != 0) begin
      miss($sformatf("%0d stored sectors lost by a core reset taken once QUEUE and the OCCUPANCY of every bank had read 0",
                     lost));
    end
  endtask

  // A write-back still waiting for a data-array credit holds the only copy of its stores, so its
  // bank must not read 0 until it has been sent
  task automatic drain_round(input int stores [4]);
    sector_addr_t x;
    sector_addr_t sectors [$];
    int           banks [$];
    logic [15:0]  first_queue;
    frame_t       result;
    bit           received;

    // Partial stores to new sectors, with fills answered at once
    set_fastest_arrays();
    for (int i = 0; i < times(22); i++) begin
      for (int b = 0; b < times(4); b++) begin
        if (i < stores[b]) begin
          x = fresh_sector(b);
          push_store(x, partial_mask(), random_data());
          sectors.push_back(x);
          banks.push_back(b);
        end
      end
    end
    wait_sent();
    wait_cycles(60);

    // Return request credits 3,000 cycles after each request, and let entries age out at once
    for (int b = 0; b < times(4); b++) begin
      array_credit_delay[b] = 3000;
    end
    for (int b = 0; b < times(4); b++) begin
      if (stores[b] != 0) begin
        ring_send(ring_header(1'b1, b + 1, 1), 16'd1, 1'b1);
        age_setting[b] = 1;
      end
    end
    for (int b = 0; b < times(4); b++) begin
      if (stores[b] != 0) begin
        ring_collect(result, received);
      end
    end
    note($sformatf("%0d, %0d, %0d and %0d partial stores in banks 0 to 3, age limit 1, request credits 3,000 cycles late",
                   stores[0], stores[1], stores[2], stores[3]));

    drain_and_reset(sectors, banks, first_queue);
    set_latency(8, 0);
    for (int b = 0; b < times(4); b++) begin
      if (stores[b] != 0) begin
        ring_write(b + 1, 1, 16'd8);
      end
    end
  endtask

  // Hold whole-sector stores to new sectors of bank 0 behind its reads. Its data array answers at
  // once but returns each request credit 3,000 cycles after the request, so eight reads hold every
  // credit and four more fill the bank's four-slot data-array request queue. B1 needs a slot there,
  // so the stores wait in the bank's request FIFO, and those past its eight slots wait in the top's
  // queue, where a store for bank 1 can wait behind them.
  task automatic drain_behind_reads(input int stores, input bit other_bank);
    sector_addr_t x;
    sector_addr_t sectors [$];
    int           banks [$];
    int           reads_before;
    int           held;
    logic [15:0]  first_queue;

    // Twelve reads of new sectors, then the stores
    set_fastest_arrays();
    array_credit_delay[0] = 3000;
    reads_before = array_reads[0];
    for (int i = 0; i < times(12); i++) begin
      push_read(fresh_sector(0));
    end
    wait_sent();
    wait_cycles(20);
    for (int i = 0; i < stores; i++) begin
      x = fresh_sector(0);
      push_store(x, '1, random_data());
      sectors.push_back(x);
      banks.push_back(0);
    end
    if (other_bank) begin
      x = fresh_sector(1);
      push_store(x, '1, random_data());
      sectors.push_back(x);
      banks.push_back(1);
    end
    wait_sent();
    wait_cycles(20);

    // Check that the stall holds every store
    held = 0;
    foreach (sectors[i]) begin
      if (array_peek(sectors[i]) !== ref_peek(sectors[i])) begin
        held++;
      end
    end
    note($sformatf("behind 12 reads, %0d sent on da0_req: %0d whole-sector stores to bank 0 and %0d to bank 1, %0d of them not yet written",
                   array_reads[0] - reads_before, stores, other_bank, held));
    if (array_reads[0] - reads_before != 8 || held != sectors.size()) begin
      fail("the reads no longer stall bank 0 with its stores held");
    end

    drain_and_reset(sectors, banks, first_queue);
    if (other_bank && !drain_without_queue && first_queue == 16'd0) begin
      fail($sformatf("QUEUE read 0 at the start of the drain, with %0d stores for bank 0 held where its request FIFO has 8 slots",
                     stores));
    end
    set_latency(8, 0);
  endtask

  // Clear a counter while the data array holds a fill with an error. The fill returns d core
  // cycles after the bank's node samples the frame's last data byte, and the counter must read 1
  // for every d above 24.
  task automatic test_clear_drain();
    sector_addr_t sectors [4];
    int           fills_before [4];
    int           delay [4];
    longint       sample_cycle [4];
    longint       sample_edge;
    longint       last_answer;
    longint       start;
    int           first_bit;
    int           second_bit;
    int           misses;
    int           held;
    logic [71:0]  flips;
    frame_t       result;
    bit           received;
    string        name;
    string        values;
    string        missed;
    int           drain_stores [4];

    begin_section("counter clear", "clear written while a fill with an error is held, fill returned 25 to 40 cycles after the write");
    set_latency(8, 0);
    for (int counter = 2; counter <= times(3); counter++) begin
      name = (counter == 2) ? "CORRECTED" : "POISONED";
      misses = 0;
      missed = "";
      for (int group = 0; group < times(16); group++) begin

        // Hold a fill with an error in word 0 in every bank, under a store of bytes 0 to 3
        for (int b = 0; b < times(4); b++) begin
          sectors[b] = fresh_sector(b);
          first_bit = $urandom_range(71);
          flips = 72'(1) << first_bit;
          if (counter == 3) begin
            do second_bit = $urandom_range(71); while (second_bit == first_bit);
            flips = flips | (72'(1) << second_bit);
          end
          array_inject(sectors[b], 0, flips);
          fills_before[b] = array_reads[b];
          array_answer_hold[b] = 64'h7FFF_FFFF_FFFF_FFFF;
          push_store(sectors[b], 32'h0000_000F, random_data());
        end
        wait_sent();
        start = core_cycle;
        do begin
          @(posedge clk);
          held = 0;
          for (int b = 0; b < times(4); b++) begin
            if (array_reads[b] != fills_before[b]) held++;
          end
        end while (held < 4 && core_cycle - start < 200);
        if (held < 4) begin
          fail("a fill of the counter clear never reached its data array");
        end

        // Write the counter of every bank, the first 0 to 3 ring cycles after the fills were requested,
        // and release each fill d cycles after its node sampled the frame's last data byte
        wait_ring_cycles(group / 4);
        for (int b = 0; b < times(4); b++) begin
          ring_send(ring_header(1'b1, b + 1, counter), 16'($urandom), 1'b1);
        end
        last_answer = 0;
        for (int b = 0; b < times(4); b++) begin
          delay[b] = 25 + (group + 4 * b) % 16;
          while (ring_tx_edges.size() <= b) @(posedge clk);
          sample_edge = ring_tx_edges[b] + b + 3;
          while (ring_cycle < sample_edge) @(posedge clk);
          sample_cycle[b] = ring_edge_cycle[sample_edge % 256];
          array_answer_hold[b] = sample_cycle[b] + delay[b] - 1;
          if (sample_cycle[b] + delay[b] > last_answer) last_answer = sample_cycle[b] + delay[b];
        end
        for (int b = 0; b < times(4); b++) begin
          ring_collect(result, received);
          if (received && result.header !== (ring_header(1'b1, b + 1, counter) | 8'h80)) begin
            fail($sformatf("ring write of %s of node %0d not claimed: header out %h", name, b + 1, result.header));
          end
        end
        while (core_cycle < last_answer + 2) @(posedge clk);
        for (int b = 0; b < times(4); b++) begin
          array_answer_hold[b] = 0;
          if (array_answer_cycle[b] != sample_cycle[b] + delay[b] - 1) begin
            fail($sformatf("fill of sector %h reached bank %0d at cycle %0d, the test asked for cycle %0d", sectors[b], b,
                           array_answer_cycle[b] + 1, sample_cycle[b] + delay[b]));
          end
        end

        // Read the four counters 20 ring cycles later
        wait_ring_cycles(20);
        for (int b = 0; b < times(4); b++) begin
          ring_send(ring_header(1'b0, b + 1, counter), 16'($urandom), 1'b1);
        end
        values = "";
        for (int b = 0; b < times(4); b++) begin
          ring_collect(result, received);
          if (received && result.header !== (ring_header(1'b0, b + 1, counter) | 8'h80)) begin
            fail($sformatf("ring read of %s of node %0d not claimed: header out %h", name, b + 1, result.header));
          end
          values = {values, $sformatf(" bank %0d d %0d: %0d,", b, delay[b], result.data)};
          if (result.data !== 16'd1) begin
            misses++;
            missed = {missed, $sformatf(" %0d", delay[b])};
          end
        end
        note($sformatf("%s written %0d ring cycles after the fill requests:%s", name, group / 4,
                       values.substr(0, values.len() - 2)));
      end
      if (misses != 0) begin
        miss($sformatf("%s read other than 1 in %0d of 64 cases with the fill returned more than 24 cycles after the write, at d =%s",
                       name, misses, missed));
      end
    end

    begin_section("drain", "OCCUPANCY while write-backs wait for data-array credits, then a core reset");
    drain_stores = '{0, 12, 0, 0};
    drain_round(drain_stores);
    drain_stores = '{10, 14, 18, 22};
    drain_round(drain_stores);

    begin_section("drain", "stores held in the request FIFO and the top's queue behind reads, then a core reset");
    drain_behind_reads(1, 1'b0);
    drain_behind_reads(12, 1'b1);
  endtask

  // Random traffic over a small set of sectors
  task automatic test_random();
    int rounds;
    set_latency(8, 0);
    for (int b = 0; b < times(4); b++) begin
      array_latency[b] = $urandom_range(40, 1);
      array_credit_delay[b] = $urandom_range(3) == 0 ? $urandom_range(30) : 0;
      ring_write(b + 1, 0, 16'($urandom_range(entries, 2)));
      ring_write(b + 1, 1, 16'($urandom_range(8, 1)));
    end
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      make_pool(8 << (round % 4), $urandom_range(1) ? -1 : $urandom_range(3));
      for (int k = 0; k < times(4); k++) begin
        array_inject(gen_pool[$urandom_range(gen_pool.size() - 1)], $urandom_range(3), 72'(1) << $urandom_range(71));
      end
      gen_read_percent = $urandom_range(60, 10);
      gen_idle_percent = $urandom_range(40);
      rsp_ready_percent = ($urandom_range(2) == 0) ? $urandom_range(100, 20) : 100;
      note($sformatf("round %0d: %0d sectors, reads %0d%%, idle %0d%%, response ready %0d%%", round,
                     gen_pool.size(), gen_read_percent, gen_idle_percent, rsp_ready_percent));
      generator_on = 1'b1;
      wait_cycles(1500);
      generator_on = 1'b0;
      for (int b = 0; b < times(4); b++) begin
        array_latency[b] = $urandom_range(40, 1);
      end
    end
    wait_answered();
    rsp_ready_percent = 100;
  endtask

  // ------------------------------------------------------------------
  // Run

  task automatic run_core_clock();
    real high_ns;
    real low_ns;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  // The ring clock starts off the core clock's edges, as the two are asynchronous
  task automatic run_ring_clock();
    #(3.7);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  endtask

  initial begin : run
    logic [15:0] value;
    sector_addr_t first;

    // Settings
    build_tables();
    self_check();
    period_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    drain_without_queue = $test$plusargs("drain_without_queue");
    begin
      real requested;
      requested = 0.8333;
      void'($value$plusargs("period_ns=%f", requested));

      // Run the shift test at the shift mode's clk period, which +period_ns does not give
      if (test_name == "shift") begin
        shift_period_ns = 1.0;
        void'($value$plusargs("shift_period_ns=%f", shift_period_ns));
        requested = shift_period_ns;
      end
      drive_skew_ns = requested * 0.15;
      period_ns = requested;
    end
    void'($urandom(seed));
    cycle_limit = (test_name == "stream") ? 120000 : 60000;
    stall_limit = 8000;

    // Bench state
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    shift_on = 1'b0;
    noc_req_valid = 1'b0;
    noc_req_write = 1'b0;
    noc_req_addr = '0;
    noc_req_tag = '0;
    noc_req_mask = '0;
    noc_req_data = '0;
    noc_rsp_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    request_queue.delete();
    current_valid = 1'b0;
    current_done = 1'b0;
    for (int t = 0; t < times(4096); t++) begin
      tag_busy[t] = 1'b0;
      expect_pending[t] = 1'b0;
      expect_probe[t] = 1'b0;
    end
    next_tag = 0;
    outstanding = 0;
    generator_on = 1'b0;
    gen_read_percent = 10;
    gen_idle_percent = 0;
    gen_pool.delete();
    gen_fresh = 1'b0;
    rsp_ready_percent = 100;
    rsp_block_until = 0;
    core_in_reset = 1'b1;
    core_release_edges = 0;
    core_window = 1'b1;
    judge = 1'b0;
    core_resets = 0;
    rsp_hold = 1'b0;
    rsp_first_cycle = 0;
    accepted_stores = 0;
    accepted_reads = 0;
    responses = 0;
    last_progress = 0;
    measure_on = 1'b0;
    measured_accepts = 0;
    window_stalls = 0;
    window_first_stall = 0;
    stall_cycles = 0;
    reset_edge = 0;
    probe_latency.delete();
    sector_used.delete();
    run_ended = 1'b0;
    ring_tx.delete();
    ring_tx_edges.delete();
    ring_rx.delete();
    ring_expected = 0;
    ring_cycle = 0;
    ring_release_edges = 0;
    ring_rx_bytes = 0;
    ring_resets = 0;
    last_sent_edge = 0;
    for (int i = 0; i < times(256); i++) begin
      ring_edge_cycle[i] = 0;
    end
    for (int b = 0; b < times(4); b++) begin
      age_setting[b] = 8;
    end
    entries = 64;
    clk = 1'b0;
    ring_clk = 1'b0;

    // Assert both resets with a falling edge before the first clock edge. From a
    // random start state the synchronizers then clear at once, and no assertion
    // judges that state at the first edge.
    #(period_ns * 0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("[0] %s: seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    fork
      run_core_clock();
      run_ring_clock();
    join_none

    // Shift mode needs only the resets, without the ring's setup
    if (test_name == "shift") begin
      test_shift();
      end_run();
    end else begin
      // Requests wait at the NoC port through the reset
      first = fresh_sector(-1);
      push_store(first, random_mask(), random_data());
      push_read(first);
      repeat (24) @(posedge clk);
      #(period_ns * 0.45);
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
      while (ring_cycle < 5) @(posedge ring_clk);
      ring_reset_release();
      wait_ring_cycles(4);
      ring_expect(0, 1, 16'h574D, "ID");
      ring_read(1, 5, value);
      entries = value;
      note($sformatf("%0d merge entries a bank", entries));
      if (entries < 40 || entries > 64) begin
        fail($sformatf("ENTRIES reads %0d, outside 40 to 64", entries));
        entries = 64;
      end
      wait_answered();
      note_pressure();

      section_label = test_name;
      case (test_name)
        "workload":   test_workload();
        "read_hit":   test_read_hit();
        "ordering":   test_ordering();
        "resources":  test_resources();
        "ecc":        test_ecc();
        "core_reset": test_core_reset();
        "ring":       test_ring();
        "random":     test_random();
        "stream":     test_stream();
        "clear_drain": test_clear_drain();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    end
  end

endmodule

// Fold unit with the entry bypass

module wmb_bank_fold
  import wmb_ecc_pkg::*;
  import wmb_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,
  input  logic                   scan_en,

  // store data read from the request slot in B2
  input  logic                   store_load,
  input  logic [255:0]           store_data_in,
  input  logic [31:0]            store_mask_in,

  // bypass choice made in B2, applied in B3
  input  logic                   stage3_store,
  input  logic                   stage3_uses_old,
  input  logic                   stage3_match_1,
  input  logic                   stage3_match_2,
  input  logic                   stage3_match_3,
  input  logic [3:0]             stage3_poison,

  // operation in B4
  input  logic                   stage4_fill,
  input  logic                   stage4_unfilled,
  input  logic                   stage4_writeback,
  input  logic                   stage4_writes,
  input  logic [INDEX_WIDTH-1:0] stage4_index,

  // merge buffer output registers
  input  logic [255:0]           memory_data,
  input  logic [31:0]            memory_check,
  input  logic [31:0]            memory_mask,

  // corrected sector of a fill
  input  logic [255:0]           fill_data,
  input  logic [31:0]            fill_check,
  input  logic [3:0]             fill_uncorrectable,

  // entry as the operation in B4 sees it, and the merge result
  output logic [255:0]           old_data,
  output logic [3:0]             old_poison,
  output logic [255:0]           new_data,
  output logic [3:0]             new_poison,
  output logic [3:0]             poisoned_words,

  // fold output register, written to the merge buffer the next cycle
  output logic                   fold_valid,
  output logic [INDEX_WIDTH-1:0] fold_index,
  output logic [255:0]           fold_data,
  output logic [31:0]            fold_check,
  output logic [31:0]            fold_mask,
  output logic [3:0]             fold_poison,

  // copy of the write enable and entry for the merge buffer's pins
  output logic                   memory_write,
  output logic [INDEX_WIDTH-1:0] memory_index
);

  // Store data through B3 and B4
  logic [255:0] stage3_data;
  logic [31:0]  stage3_mask;
  logic [255:0] stage4_data;
  logic [31:0]  stage4_mask;
  logic         stage3_clk;
  logic         stage4_clk;

  wmb_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (store_load),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (stage3_clk)
  );

  wmb_clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (stage3_store),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (stage4_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_data <= store_data_in;
    stage3_mask <= store_mask_in;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_data <= stage3_data;
    stage4_mask <= stage3_mask;
  end

  // Keep the fold output of the cycle before for distance three
  logic [255:0] history_data;
  logic [31:0]  history_check;
  logic [31:0]  history_mask;
  logic [3:0]   history_poison;
  logic         history_clk;

  wmb_clock_gate u_history_gate (
    .clk        (clk),
    .enable     (fold_valid),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_data   <= fold_data;
    history_check  <= fold_check;
    history_mask   <= fold_mask;
    history_poison <= fold_poison;
  end

  // Capture the newer of distance two and three in B3
  logic [255:0] bypass_data;
  logic [31:0]  bypass_check;
  logic [31:0]  bypass_mask;
  logic [3:0]   bypass_poison;
  logic         bypass_clk;

  wmb_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (stage3_match_2 | stage3_match_3),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (stage3_match_2) begin
      bypass_data   <= fold_data;
      bypass_check  <= fold_check;
      bypass_mask   <= fold_mask;
      bypass_poison <= fold_poison;
    end else begin
      bypass_data   <= history_data;
      bypass_check  <= history_check;
      bypass_mask   <= history_mask;
      bypass_poison <= history_poison;
    end
  end

  // Register the source choice and the memory's poison flags for B4. The choice is
  // held in eight copies, one for each 32 data bits, to keep the fold loop short.
  localparam int COPIES = 8;

  logic [COPIES-1:0] select_fold;
  logic [COPIES-1:0] select_bypass;
  logic [COPIES-1:0] select_memory;
  logic [3:0]        memory_poison;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      select_fold[copy]   <= stage3_uses_old & stage3_match_1;
      select_bypass[copy] <= stage3_uses_old & ~stage3_match_1 & (stage3_match_2 | stage3_match_3);
      select_memory[copy] <= stage3_uses_old & ~stage3_match_1 & ~stage3_match_2 & ~stage3_match_3;
    end
    memory_poison <= stage3_poison;
  end

  // Read the entry newest first; an entry just allocated reads as zero
  logic [31:0] old_check;
  logic [31:0] old_mask;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      old_data[32*copy +: 32] = ({32{select_fold[copy]}} & fold_data[32*copy +: 32])
                              | ({32{select_bypass[copy]}} & bypass_data[32*copy +: 32])
                              | ({32{select_memory[copy]}} & memory_data[32*copy +: 32]);
      old_check[4*copy +: 4]  = ({4{select_fold[copy]}} & fold_check[4*copy +: 4])
                              | ({4{select_bypass[copy]}} & bypass_check[4*copy +: 4])
                              | ({4{select_memory[copy]}} & memory_check[4*copy +: 4]);
      old_mask[4*copy +: 4]   = ({4{select_fold[copy]}} & fold_mask[4*copy +: 4])
                              | ({4{select_bypass[copy]}} & bypass_mask[4*copy +: 4])
                              | ({4{select_memory[copy]}} & memory_mask[4*copy +: 4]);
    end
    for (int word = 0; word < 4; word++) begin
      old_poison[word] = (select_fold[2*word] & fold_poison[word])
                       | (select_bypass[2*word] & bypass_poison[word])
                       | (select_memory[2*word] & memory_poison[word]);
    end
  end

  // A store folds its bytes into the entry; a fill merge keeps the written bytes over the fill
  logic [255:0] incoming;
  logic [31:0]  merge_mask;
  logic [255:0] merge_bits;
  logic [255:0] take_incoming;
  logic [255:0] delta;
  logic [31:0]  new_check;
  logic [31:0]  new_mask;

  // A write-back folds an empty mask, so its fold output is the entry as it stands
  logic [31:0] store_mask;

  assign store_mask = stage4_mask & {32{~stage4_writeback}};
  assign incoming   = stage4_fill ? fill_data : stage4_data;
  assign merge_mask = stage4_fill ? old_mask : store_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      merge_bits[8*byte_index +: 8] = {8{merge_mask[byte_index]}};
    end
  end

  assign take_incoming = merge_bits ^ {256{stage4_fill}};
  assign delta         = (old_data ^ incoming) & merge_bits;
  assign new_data      = (take_incoming & incoming) | (~take_incoming & old_data);
  assign new_mask      = stage4_fill ? old_mask : (old_mask | store_mask);

  // Update the check bits by the code of the changed bits. Until its fill merges, an
  // entry's poison flags mark the words that one store wrote whole: only those shed
  // the poison of an uncorrectable fill word, since a word written by several
  // partial stores was poisoned by the first of them.
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      logic       full_word;
      logic       unpoison;
      logic [7:0] base;
      full_word = &merge_mask[8*word +: 8];
      base      = stage4_fill ? fill_check[8*word +: 8] : old_check[8*word +: 8];
      if (stage4_fill) begin
        unpoison         = fill_uncorrectable[word] & old_poison[word];
        new_poison[word] = fill_uncorrectable[word] & ~old_poison[word];
      end else if (stage4_unfilled) begin
        unpoison         = 1'b0;
        new_poison[word] = old_poison[word] | full_word;
      end else begin
        unpoison         = old_poison[word] & full_word;
        new_poison[word] = old_poison[word] & ~full_word;
      end
      new_check[8*word +: 8] = base ^ (POISON & {8{unpoison}}) ^ code(delta[64*word +: 64]);
      poisoned_words[word]   = stage4_fill & fill_uncorrectable[word] & ~old_poison[word];
    end
  end

  // Fold output register
  logic fold_clk;

  wmb_clock_gate u_fold_gate (
    .clk        (clk),
    .enable     (stage4_writes),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (fold_clk)
  );

  // Drive the memory pins from copies of the valid and entry registers, to keep
  // their load off the bypass compares and the CAM's poison write
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fold_valid   <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      fold_valid   <= stage4_writes;
      memory_write <= stage4_writes;
    end
  end

  always_ff @(posedge fold_clk) begin
    fold_index   <= stage4_index;
    memory_index <= stage4_index;
    fold_data    <= new_data;
    fold_check   <= new_check;
    fold_mask    <= new_mask;
    fold_poison  <= new_poison;
  end

endmodule

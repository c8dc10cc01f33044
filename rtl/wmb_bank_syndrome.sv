// Syndrome, correction and poison of data-array sectors

module wmb_bank_syndrome
  import wmb_ecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // first stage, in B2
  input  logic         syndrome_enable,
  input  logic [287:0] syndrome_data,

  // second stage, in B3, from the same slot
  input  logic         correct_enable,
  input  logic [287:0] correct_data,

  // corrected sector for B4
  output logic [255:0] fill_data,
  output logic [31:0]  fill_check,
  output logic [3:0]   fill_uncorrectable,
  output logic [3:0]   fill_corrected
);

  logic [3:0][7:0] syndrome;

  // Compute each word's syndrome
  always_ff @(posedge clk) begin
    if (syndrome_enable) begin
      for (int word = 0; word < 4; word++) begin
        syndrome[word] <= syndrome_data[72*word+64 +: 8] ^ code(syndrome_data[72*word +: 64]);
      end
    end
  end

  // Correct single errors and poison the rest
  logic [255:0] corrected_data;
  logic [31:0]  corrected_check;
  logic [3:0]   uncorrectable;
  logic [3:0]   single;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      logic [63:0] data_hit;
      logic [7:0]  check_hit;
      logic        check_error;
      logic [7:0]  received_check;
      received_check = correct_data[72*word+64 +: 8];
      for (int position = 0; position < 64; position++) begin
        data_hit[position] = syndrome[word] == COLUMN[position];
      end
      for (int position = 0; position < 8; position++) begin
        check_hit[position] = syndrome[word] == (8'd1 << position);
      end
      check_error                  = |check_hit;
      single[word]                 = (|data_hit) | check_error;
      uncorrectable[word]          = (syndrome[word] != 8'd0) & ~single[word];
      corrected_data[64*word +: 64] = correct_data[72*word +: 64] ^ data_hit;
      corrected_check[8*word +: 8]  = received_check
                                    ^ (syndrome[word] & {8{check_error | uncorrectable[word]}})
                                    ^ (POISON & {8{uncorrectable[word]}});
    end
  end

  // Register the corrected sector on a gated clock
  logic correct_clk;

  wmb_clock_gate u_gate (
    .clk        (clk),
    .enable     (correct_enable),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    fill_data          <= corrected_data;
    fill_check         <= corrected_check;
    fill_uncorrectable <= uncorrectable;
    fill_corrected     <= single;
  end

endmodule

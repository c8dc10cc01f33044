// Merge buffer memories and their ports

module wmb_bank_merge_buffer
  import wmb_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,
  input  logic                   scan_en,
  input  logic                   scan_mode,

  // read issued from B1, memory read in B2
  input  logic                   read_enable_next,
  input  logic [INDEX_WIDTH-1:0] read_index_next,

  // output registers, loaded in B3 for B4
  output logic [255:0]           read_data,
  output logic [31:0]            read_check,
  output logic [31:0]            read_mask,

  // write from the fold output register
  input  logic                   write_enable,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [255:0]           write_data,
  input  logic [31:0]            write_check,
  input  logic [31:0]            write_mask
);

  logic                   read_enable;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_landed;
  logic                   memory_read_enable;
  logic                   memory_write_enable;
  logic [4:0][63:0]       memory_read_data;
  logic [4:0][63:0]       memory_write_data;

  // Register the read address and enable
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_enable <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_enable <= read_enable_next;
      read_landed <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= read_index_next;
  end

  // Hold the memories idle in shift mode
  assign memory_read_enable  = read_enable & ~scan_mode;
  assign memory_write_enable = write_enable & ~scan_mode;

  assign memory_write_data[0] = write_data[63:0];
  assign memory_write_data[1] = write_data[127:64];
  assign memory_write_data[2] = write_data[191:128];
  assign memory_write_data[3] = write_data[255:192];
  assign memory_write_data[4] = {write_mask, write_check};

  // Four data words and one word of check bits and written-byte mask
  for (genvar memory = 0; memory < 5; memory++) begin : g_memory
    wmb_sram_64x64 u_sram (
      .clk          (clk),
      .read_enable  (memory_read_enable),
      .read_addr    (read_index),
      .read_data    (memory_read_data[memory]),
      .write_enable (memory_write_enable),
      .write_addr   (write_index),
      .write_data   (memory_write_data[memory]),
      .write_mask   ({64{1'b1}})
    );
  end

  // Take the memory outputs straight into registers
  logic output_clk;

  wmb_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (read_landed),
    .scan_en    (scan_en),
    .rst_n_sync (rst_n_sync),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data  <= {memory_read_data[3], memory_read_data[2], memory_read_data[1], memory_read_data[0]};
    read_check <= memory_read_data[4][31:0];
    read_mask  <= memory_read_data[4][63:32];
  end

endmodule

// Request queue

module wmb_top_queue (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_mode,

  // room for the next request at the NoC port
  output logic         room_if_idle,
  output logic         room_if_accept,

  // accepted request, written at the tail
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [28:0]  request_sector,
  input  logic [11:0]  request_tag,
  input  logic [31:0]  request_mask,
  input  logic [255:0] request_data,
  input  logic [3:0]   request_bank,

  // queue head, held at the memory outputs until taken
  output logic         head_valid,
  output logic         head_write,
  output logic [28:0]  head_sector,
  output logic [11:0]  head_tag,
  output logic [31:0]  head_mask,
  output logic [255:0] head_data,
  output logic [3:0]   head_bank,
  input  logic         head_taken,
  input  logic         dispatch_free_next,

  // requests held in the top, for the ring
  input  logic         dispatched,
  output logic [6:0]   level_gray
);

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  occupancy;
  logic [6:0]  held;
  logic        count_up;
  logic        count_down;
  logic [6:0]  remaining;
  logic        read_enable;
  logic        memory_read;
  logic        memory_write;
  logic        head_valid_next;
  logic        read_next;
  logic [6:0]  level;
  logic        level_up;
  logic        level_down;
  logic [63:0] control_write;
  logic [63:0] sector_write;

  // The upper bits of the control and sector rows are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] control_read;
  logic [63:0] sector_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hold the memories idle in shift mode
  assign memory_read = read_enable & ~scan_mode;
  assign memory_write = request_valid & ~scan_mode;

  // Pack the control and address rows
  assign control_write = {15'd0, request_bank, request_write, request_tag, request_mask};
  assign sector_write = {35'd0, request_sector};

  // Store data words, control and sector address in six memories
  wmb_sram_64x64 u_data0 (
    .clk          (clk),
    .read_enable  (memory_read),
    .read_addr    (read_pointer),
    .read_data    (head_data[63:0]),
    .write_enable (memory_write),
    .write_addr   (write_pointer),
    .write_data   (request_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  wmb_sram_64x64 u_data1 (
    .clk          (clk),
    .read_enable  (memory_read),
    .read_addr    (read_pointer),
    .read_data    (head_data[127:64]),
    .write_enable (memory_write),
    .write_addr   (write_pointer),
    .write_data   (request_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  wmb_sram_64x64 u_data2 (
    .clk          (clk),
    .read_enable  (memory_read),
    .read_addr    (read_pointer),
    .read_data    (head_data[191:128]),
    .write_enable (memory_write),
    .write_addr   (write_pointer),
    .write_data   (request_data[191:128]),
    .write_mask   ({64{1'b1}})
  );

  wmb_sram_64x64 u_data3 (
    .clk          (clk),
    .read_enable  (memory_read),
    .read_addr    (read_pointer),
    .read_data    (head_data[255:192]),
    .write_enable (memory_write),
    .write_addr   (write_pointer),
    .write_data   (request_data[255:192]),
    .write_mask   ({64{1'b1}})
  );

  wmb_sram_64x64 u_control (
    .clk          (clk),
    .read_enable  (memory_read),
    .read_addr    (read_pointer),
    .read_data    (control_read),
    .write_enable (memory_write),
    .write_addr   (write_pointer),
    .write_data   (control_write),
    .write_mask   ({64{1'b1}})
  );

  wmb_sram_64x64 u_sector (
    .clk          (clk),
    .read_enable  (memory_read),
    .read_addr    (read_pointer),
    .read_data    (sector_read),
    .write_enable (memory_write),
    .write_addr   (write_pointer),
    .write_data   (sector_write),
    .write_mask   ({64{1'b1}})
  );

  // Unpack the head
  assign head_mask = control_read[31:0];
  assign head_tag = control_read[43:32];
  assign head_write = control_read[44];
  assign head_bank = control_read[48:45];
  assign head_sector = sector_read[28:0];

  // Advance the tail with each write
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= 6'd0;
    end else if (request_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // Advance the head with each read
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_pointer <= 6'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // Count requests accepted and not yet read. The register takes in a
  // request a cycle after its acceptance, and held adds the one at the
  // ingress register. An entry is free again only after its read, so a
  // write never meets a read of the same row.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      occupancy <= 7'd0;
    end else begin
      occupancy <= remaining;
    end
  end

  assign count_up = request_valid & ~read_enable;
  assign count_down = read_enable & ~request_valid;
  assign held = occupancy + {6'd0, request_valid};
  assign remaining = occupancy + {{6{count_down}}, count_up | count_down};

  // Compare the count after this cycle with the last entries directly from
  // the register, without waiting for the sum
  assign room_if_idle = count_down | (count_up ? (occupancy < 7'd63) : (occupancy < 7'd64));
  assign room_if_accept = count_down ? (occupancy < 7'd64) : (count_up ? (occupancy < 7'd62) : (occupancy < 7'd63));

  // The memory outputs hold a read row until dispatch takes it
  assign head_valid_next = read_enable | (head_valid & ~head_taken);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  // Read the next row once it is written, and only when the row now at the
  // outputs will have moved into the bus register by the end of the read
  assign read_next = (held > {6'd0, read_enable}) & (~head_valid_next | dispatch_free_next);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_next;
    end
  end

  // Count requests held in the top, from the ingress register to dispatch.
  // The count only feeds the ring, so its step is registered first.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      level_up   <= 1'b0;
      level_down <= 1'b0;
    end else begin
      level_up   <= request_valid & ~dispatched;
      level_down <= dispatched & ~request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      level <= 7'd0;
    end else begin
      level <= level + {{6{level_down}}, level_up | level_down};
    end
  end

  // The level moves by at most one a cycle, so its Gray code changes one bit
  // at a time and can be sampled in the ring domain
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      level_gray <= 7'd0;
    end else begin
      level_gray <= level ^ (level >> 1);
    end
  end

  // Check that no row is overwritten before it is read
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (held <= 7'd64);
      assert (!(read_enable && held == 7'd0));
    end
  end

endmodule

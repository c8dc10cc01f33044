// Scan head and tail registers of one partition

module wmb_top_scan_link (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic [16:0] chain_in,
  output logic [16:0] head,
  input  logic [16:0] tail,
  output logic [16:0] chain_out
);

  logic [15:0] head_core;
  logic [15:0] tail_core;
  logic        head_ring;
  logic        tail_ring;

  // Chains 0 to 15 hold core flops, chain 16 ring flops. Each end register
  // runs on the clock pin of its chain, so the partition's chain ports see no
  // skew between its two clock trees. These are plain flops without reset.
  always_ff @(posedge core_clk) begin
    head_core <= chain_in[15:0];
    tail_core <= tail[15:0];
  end

  always_ff @(posedge ring_clk) begin
    head_ring <= chain_in[16];
    tail_ring <= tail[16];
  end

  assign head = {head_ring, head_core};
  assign chain_out = {tail_ring, tail_core};

endmodule

// Bank of a sector

module wmb_top_bank_hash (
  input  logic [28:0] sector,
  output logic [3:0]  bank_select
);

  logic [14:0] even_bits;
  logic [13:0] odd_bits;
  logic [1:0]  bank;

  // Split the sector address into even and odd bits
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      even_bits[i] = sector[2 * i];
    end
    for (int i = 0; i < 14; i++) begin
      odd_bits[i] = sector[2 * i + 1];
    end
  end

  assign bank[0] = ^even_bits;
  assign bank[1] = ^odd_bits;

  // Decode to one bit per partition
  assign bank_select[0] = (bank == 2'd0);
  assign bank_select[1] = (bank == 2'd1);
  assign bank_select[2] = (bank == 2'd2);
  assign bank_select[3] = (bank == 2'd3);

endmodule

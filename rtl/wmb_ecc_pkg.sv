// Sector code definitions

package wmb_ecc_pkg;

  // Check pattern of a poisoned word; its syndrome always decodes as uncorrectable
  localparam logic [7:0] POISON = 8'h03;

  // Build the parity-check columns of the 64 data bits
  function automatic logic [63:0][7:0] column_table();
    logic [63:0][7:0] table_value;
    int unsigned      next;
    int unsigned      weight;
    next = 0;
    table_value = '0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if (weight == 3 && next < 56) begin
        table_value[next] = value[7:0];
        next = next + 1;
      end
    end
    table_value[56] = 8'h1F;
    table_value[57] = 8'h2F;
    table_value[58] = 8'h37;
    table_value[59] = 8'h3B;
    table_value[60] = 8'h3D;
    table_value[61] = 8'h3E;
    table_value[62] = 8'h4F;
    table_value[63] = 8'h57;
    return table_value;
  endfunction

  localparam logic [63:0][7:0] COLUMN = column_table();

  // Check bits of one data word
  function automatic logic [7:0] code(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int position = 0; position < 64; position++) begin
      check = check ^ (COLUMN[position] & {8{data[position]}});
    end
    return check;
  endfunction

endpackage

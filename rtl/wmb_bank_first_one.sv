// Lowest set bit of a request vector

module wmb_bank_first_one
  import wmb_bank_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = bits_for(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = request;

  // Form the inclusive prefix OR in log steps
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= (1 << (level - 1))) begin : g_join
        assign prefix[level][position] = prefix[level-1][position] | prefix[level-1][position - (1 << (level - 1))];
      end else begin : g_pass
        assign prefix[level][position] = prefix[level-1][position];
      end
    end
  end

  // Grant the request with nothing set below it
  assign grant[0] = request[0];

  for (genvar position = 1; position < WIDTH; position++) begin : g_grant
    assign grant[position] = request[position] & ~prefix[LEVELS][position-1];
  end

  assign any = prefix[LEVELS][WIDTH-1];

endmodule

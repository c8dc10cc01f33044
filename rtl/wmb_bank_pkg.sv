// Bank partition helpers

package wmb_bank_pkg;

  // Merge buffer rows and entry index width
  localparam int ROWS = 64;
  localparam int INDEX_WIDTH = 6;

  // Data-array request queue entries
  localparam int QUEUE_DEPTH = 4;

  // Number of bits that count to a value
  function automatic int bits_for(input int value);
    int width;
    width = 1;
    while ((1 << width) < value) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Index of the set bit of a one-hot vector
  function automatic logic [INDEX_WIDTH-1:0] encode(input logic [ROWS-1:0] one_hot);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int position = 0; position < ROWS; position++) begin
      index = index | ({INDEX_WIDTH{one_hot[position]}} & INDEX_WIDTH'(position));
    end
    return index;
  endfunction

  // One-hot vector of an index
  function automatic logic [ROWS-1:0] decode(input logic [INDEX_WIDTH-1:0] index);
    logic [ROWS-1:0] one_hot;
    one_hot = '0;
    one_hot[index] = 1'b1;
    return one_hot;
  endfunction

endpackage

// Leading-zero count by a binary tree; an all-zero input counts WIDTH.
module tcu_lzc #(
  parameter int WIDTH = 53,
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;
  localparam int NODES  = 2 * PADDED - 1;

  // Nodes form a heap: node n has children 2n+1 (upper bits) and 2n+2.
  logic [NODES-1:0]                  empty;
  logic [NODES-1:0][COUNT_WIDTH-1:0] zeros;
  logic [PADDED-1:0]                 padded;

  // Ones below the input keep a zero input from running past WIDTH.
  if (PADDED > WIDTH) begin : g_pad
    assign padded = {value, {(PADDED - WIDTH) {1'b1}}};
  end else begin : g_exact
    assign padded = value;
  end

  for (genvar leaf = 0; leaf < PADDED; leaf++) begin : g_leaf
    assign empty[PADDED-1+leaf] = ~padded[PADDED-1-leaf];
    assign zeros[PADDED-1+leaf] = '0;
  end

  for (genvar node = 0; node < PADDED - 1; node++) begin : g_node
    localparam int DEPTH = $clog2(node + 2) - 1;
    localparam int HALF  = PADDED >> (DEPTH + 1);
    assign empty[node] = empty[2*node+1] & empty[2*node+2];
    assign zeros[node] = empty[2*node+1]
      ? (zeros[2*node+2] | COUNT_WIDTH'(HALF))
      : zeros[2*node+1];
  end

  assign count = empty[0] ? COUNT_WIDTH'(WIDTH) : zeros[0];

endmodule

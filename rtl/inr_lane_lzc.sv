module inr_lane_lzc #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] value,
  output logic zero,
  output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] padded;
  assign padded = PADDED'({value, {(PADDED - WIDTH){1'b0}}});

  // node n of a level covers 2^level bits from n * 2^level up
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [(PADDED >> level)-1:0] empty;
    logic [LEVELS-1:0] partial [PADDED >> level];

    if (level == 0) begin : g_leaf
      for (genvar n = 0; n < PADDED; n++) begin : g_node
        assign empty[n] = ~padded[n];
        assign partial[n] = '0;
      end
    end else begin : g_tree
      for (genvar n = 0; n < (PADDED >> level); n++) begin : g_node
        logic upper_empty;
        assign upper_empty = g_level[level-1].empty[2*n+1];
        assign empty[n] = upper_empty & g_level[level-1].empty[2*n];
        assign partial[n] = upper_empty ? (g_level[level-1].partial[2*n] | LEVELS'(1 << (level - 1))) : g_level[level-1].partial[2*n+1];
      end
    end
  end

  assign zero = g_level[LEVELS].empty[0];
  assign count = g_level[LEVELS].partial[0];

endmodule

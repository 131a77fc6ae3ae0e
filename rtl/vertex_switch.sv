module vertex_switch #(
  parameter int WIDTH = 48
) (
  input  logic [2:0]             cell_parity,
  input  logic [7:0][WIDTH-1:0]  bank_data,
  output logic [7:0][WIDTH-1:0]  corner_data
);

  logic [7:0][WIDTH-1:0] red_level;
  logic [7:0][WIDTH-1:0] green_level;

  // corner c is read from bank c xor cell_parity
  for (genvar c = 0; c < 8; c++) begin : g_corner
    assign red_level[c]   = cell_parity[0] ? bank_data[c ^ 1]   : bank_data[c];
    assign green_level[c] = cell_parity[1] ? red_level[c ^ 2]   : red_level[c];
    assign corner_data[c] = cell_parity[2] ? green_level[c ^ 4] : green_level[c];
  end

endmodule

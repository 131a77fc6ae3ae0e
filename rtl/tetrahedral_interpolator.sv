module tetrahedral_interpolator #(
  parameter int WEIGHT_BITS = 9
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         s7_valid,
  input  logic [7:0][47:0]             s7_cube,
  input  logic [2:0][WEIGHT_BITS-1:0]  s7_frac,
  input  logic [5:0]                   s7_order,
  input  logic [7:0]                   s7_u,
  input  logic [7:0]                   s7_v,
  input  logic [1:0]                   s7_pos,
  input  logic [15:0]                  s7_tag,

  output logic                         s10_valid,
  output logic [2:0][15:0]             s10_rgb,
  output logic [7:0]                   s10_u,
  output logic [7:0]                   s10_v,
  output logic [1:0]                   s10_pos,
  output logic [15:0]                  s10_tag
);

  localparam int W = WEIGHT_BITS;
  localparam int N = 16 + W;
  localparam int ROWS = 1 + 3 * W;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int i = 0; i < levels; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // the tree stops at three rows, the last carry-save level is in s10
  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 3) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // valid pipe
  logic s8_valid;
  logic s9_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid  <= 1'b0;
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
    end else begin
      s8_valid  <= s7_valid;
      s9_valid  <= s8_valid;
      s10_valid <= s9_valid;
    end
  end

  // vertex and weight selection
  logic [2:0]        first_axis;
  logic [2:0]        last_axis;
  logic [2:0]        middle_axis;
  logic [47:0]       vertex_a;
  logic [47:0]       vertex_b;
  logic [2:0][W-1:0] weight;

  assign first_axis  = s7_order[2:0];
  assign last_axis   = s7_order[5:3];
  assign middle_axis = ~(first_axis | last_axis);

  assign vertex_a = ({48{first_axis[0]}} & s7_cube[1])
                  | ({48{first_axis[1]}} & s7_cube[2])
                  | ({48{first_axis[2]}} & s7_cube[4]);
  assign vertex_b = ({48{last_axis[0]}} & s7_cube[6])
                  | ({48{last_axis[1]}} & s7_cube[5])
                  | ({48{last_axis[2]}} & s7_cube[3]);

  assign weight[0] = ({W{first_axis[0]}} & s7_frac[0])
                   | ({W{first_axis[1]}} & s7_frac[1])
                   | ({W{first_axis[2]}} & s7_frac[2]);
  assign weight[1] = ({W{middle_axis[0]}} & s7_frac[0])
                   | ({W{middle_axis[1]}} & s7_frac[1])
                   | ({W{middle_axis[2]}} & s7_frac[2]);
  assign weight[2] = ({W{last_axis[0]}} & s7_frac[0])
                   | ({W{last_axis[1]}} & s7_frac[1])
                   | ({W{last_axis[2]}} & s7_frac[2]);

  // edge differences
  logic [2:0][2:0][16:0] difference;

  for (genvar k = 0; k < 3; k++) begin : g_difference
    assign difference[k][0] = {1'b0, vertex_a[16*k +: 16]} - {1'b0, s7_cube[0][16*k +: 16]};
    assign difference[k][1] = {1'b0, vertex_b[16*k +: 16]} - {1'b0, vertex_a[16*k +: 16]};
    assign difference[k][2] = {1'b0, s7_cube[7][16*k +: 16]} - {1'b0, vertex_b[16*k +: 16]};
  end

  // s8 registers
  logic                  s8_diff_clk;
  logic                  s8_side_clk;
  logic [2:0][2:0][16:0] s8_difference;
  logic [2:0][15:0]      s8_base;
  logic [2:0][W-1:0]     s8_weight;
  logic [7:0]            s8_u;
  logic [7:0]            s8_v;
  logic [1:0]            s8_pos;
  logic [15:0]           s8_tag;

  clock_gate u_gate_s8_diff (
    .clk       (clk),
    .enable    (s7_valid),
    .scan_en   (scan_en),
    .gated_clk (s8_diff_clk)
  );

  clock_gate u_gate_s8_side (
    .clk       (clk),
    .enable    (s7_valid),
    .scan_en   (scan_en),
    .gated_clk (s8_side_clk)
  );

  always_ff @(posedge s8_diff_clk) begin
    s8_difference <= difference;
  end

  always_ff @(posedge s8_side_clk) begin
    s8_base   <= s7_cube[0];
    s8_weight <= weight;
    s8_u      <= s7_u;
    s8_v      <= s7_v;
    s8_pos    <= s7_pos;
    s8_tag    <= s7_tag;
  end

  // products and carry-save tree
  // the sum is taken modulo 2^N, which is exact because the rounded result is
  // known to lie in [0, 2^N)
  logic [2:0][2:0][N-1:0] tree_rows;

  for (genvar k = 0; k < 3; k++) begin : g_component
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int COUNT = rows_after(l);

      logic [N-1:0] row [COUNT];

      if (l == 0) begin : g_products
        // base with the rounding bit below it
        assign row[0] = {s8_base[k], 1'b1, {(W - 1){1'b0}}};

        for (genvar p = 0; p < 3; p++) begin : g_edge
          logic [N-1:0] extended;

          assign extended = N'(signed'(s8_difference[k][p]));

          for (genvar j = 0; j < W; j++) begin : g_bit
            assign row[1 + W * p + j] = {N{s8_weight[p][j]}} & (extended << j);
          end
        end
      end else begin : g_adders
        localparam int PREVIOUS = rows_after(l - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_full_adder
          logic [N-1:0] a;
          logic [N-1:0] b;
          logic [N-1:0] c;

          assign a = g_level[l - 1].row[3 * g];
          assign b = g_level[l - 1].row[3 * g + 1];
          assign c = g_level[l - 1].row[3 * g + 2];
          assign row[2 * g]     = a ^ b ^ c;
          assign row[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
          assign row[2 * GROUPS + r] = g_level[l - 1].row[3 * GROUPS + r];
        end
      end
    end

    assign tree_rows[k][0] = g_level[LEVELS].row[0];
    assign tree_rows[k][1] = g_level[LEVELS].row[1];
    assign tree_rows[k][2] = g_level[LEVELS].row[2];
  end

  // s9 registers
  logic                  s9_tree_clk;
  logic                  s9_side_clk;
  logic [2:0][2:0][N-1:0] s9_rows;
  logic [7:0]            s9_u;
  logic [7:0]            s9_v;
  logic [1:0]            s9_pos;
  logic [15:0]           s9_tag;

  clock_gate u_gate_s9_tree (
    .clk       (clk),
    .enable    (s8_valid),
    .scan_en   (scan_en),
    .gated_clk (s9_tree_clk)
  );

  clock_gate u_gate_s9_side (
    .clk       (clk),
    .enable    (s8_valid),
    .scan_en   (scan_en),
    .gated_clk (s9_side_clk)
  );

  always_ff @(posedge s9_tree_clk) begin
    s9_rows <= tree_rows;
  end

  always_ff @(posedge s9_side_clk) begin
    s9_u   <= s8_u;
    s9_v   <= s8_v;
    s9_pos <= s8_pos;
    s9_tag <= s8_tag;
  end

  // last carry-save level, final addition and rounding shift
  logic [2:0][N-1:0] last_sum;
  logic [2:0][N-1:0] last_carry;
  logic [2:0][N-1:0] total;

  for (genvar k = 0; k < 3; k++) begin : g_total
    assign last_sum[k]   = s9_rows[k][0] ^ s9_rows[k][1] ^ s9_rows[k][2];
    assign last_carry[k] = ((s9_rows[k][0] & s9_rows[k][1])
                         | (s9_rows[k][0] & s9_rows[k][2])
                         | (s9_rows[k][1] & s9_rows[k][2])) << 1;
    assign total[k]      = last_sum[k] + last_carry[k];
  end

  // s10 registers
  logic s10_clk;

  clock_gate u_gate_s10 (
    .clk       (clk),
    .enable    (s9_valid),
    .scan_en   (scan_en),
    .gated_clk (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_rgb[0] <= total[0][N-1:W];
    s10_rgb[1] <= total[1][N-1:W];
    s10_rgb[2] <= total[2][N-1:W];
    s10_u   <= s9_u;
    s10_v   <= s9_v;
    s10_pos <= s9_pos;
    s10_tag <= s9_tag;
  end

endmodule

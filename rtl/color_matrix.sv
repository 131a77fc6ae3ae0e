module color_matrix (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              s2_valid,
  input  logic              s2_slot,
  input  logic [11:0]       s2_y12,
  input  logic [11:0]       s2_cb12,
  input  logic [11:0]       s2_cr12,
  input  logic [7:0]        s2_u,
  input  logic [7:0]        s2_v,
  input  logic [1:0]        s2_pos,
  input  logic [15:0]       s2_tag,

  input  logic [8:0][15:0]  coef,
  input  logic [2:0][11:0]  ioff,
  input  logic [2:0][12:0]  ooff_set0,
  input  logic [2:0][12:0]  ooff_set1,
  input  logic              matrix_set,
  input  logic              lattice_sel,

  output logic              s3_slot,
  output logic              s4_slot,
  output logic              s5_valid,
  output logic              s5_slot,
  output logic [2:0][11:0]  s5_rgb,
  output logic              s5_lattice,
  output logic [7:0]        s5_u,
  output logic [7:0]        s5_v,
  output logic [1:0]        s5_pos,
  output logic [15:0]       s5_tag
);

  localparam int WIDTH = 31;
  localparam int ROWS = 40;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = ROWS;
    depth = 0;
    while (count > 2) begin
      count = count - count / 3;
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = tree_depth();

  logic                    s3_valid;
  logic                    s4_valid;
  logic [2:0][12:0]        s3_x;
  logic [8:0][15:0]        s3_coef;
  logic                    s3_set;
  logic [7:0]              s3_u;
  logic [7:0]              s3_v;
  logic [1:0]              s3_pos;
  logic [15:0]             s3_tag;
  logic [2:0][WIDTH-1:0]   s4_sum;
  logic [2:0][WIDTH-1:0]   s4_carry;
  logic [2:0][12:0]        s4_offset;
  logic [7:0]              s4_u;
  logic [7:0]              s4_v;
  logic [1:0]              s4_pos;
  logic [15:0]             s4_tag;

  logic [2:0][11:0]        source;
  logic [2:0][12:0]        offset_input;
  logic [2:0][WIDTH-1:0]   tree_sum;
  logic [2:0][WIDTH-1:0]   tree_carry;
  logic [2:0][11:0]        clamped;

  logic s3_matrix_clk;
  logic s3_side_clk;
  logic s4_matrix_clk;
  logic s4_side_clk;
  logic s5_color_clk;
  logic s5_side_clk;

  // stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_slot <= 1'b0;
      s4_valid <= 1'b0;
      s4_slot <= 1'b0;
      s5_valid <= 1'b0;
      s5_slot <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_slot <= s2_slot;
      s4_valid <= s3_valid;
      s4_slot <= s3_slot;
      s5_valid <= s4_valid;
      s5_slot <= s4_slot;
    end
  end

  // s3 input offsets
  assign source[0] = s2_y12;
  assign source[1] = s2_cb12;
  assign source[2] = s2_cr12;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      offset_input[j] = {1'b0, source[j]} - {1'b0, ioff[j]};
    end
  end

  clock_gate u_s3_matrix_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_matrix_clk)
  );

  always_ff @(posedge s3_matrix_clk) begin
    s3_x <= offset_input;
    s3_coef <= coef;
    s3_set <= matrix_set;
  end

  clock_gate u_s3_side_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_side_clk)
  );

  always_ff @(posedge s3_side_clk) begin
    s3_u <= s2_u;
    s3_v <= s2_v;
    s3_pos <= s2_pos;
    s3_tag <= s2_tag;
  end

  // s4 products and sums of three, left in carry-save form
  for (genvar i = 0; i < 3; i++) begin : g_output
    logic [WIDTH-1:0] leaves [ROWS];
    logic [1:0]       sign_count;

    // the top bit of x weighs -4096, so its row is the inverted multiplicand and the +1 that completes the
    // negation goes into the constant row with the rounding half.
    for (genvar j = 0; j < 3; j++) begin : g_term
      for (genvar b = 0; b < 12; b++) begin : g_row
        assign leaves[13*j+b] = s3_x[j][b] ? WIDTH'(signed'(s3_coef[3*i+j])) << b : '0;
      end
      assign leaves[13*j+12] = s3_x[j][12] ? ~(WIDTH'(signed'(s3_coef[3*i+j])) << 12) : '0;
    end

    assign sign_count = 2'(s3_x[0][12]) + 2'(s3_x[1][12]) + 2'(s3_x[2][12]);
    assign leaves[39] = WIDTH'(2048) | WIDTH'(sign_count);

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = rows_at(l);
      localparam int GROUPS = COUNT / 3;

      logic [WIDTH-1:0] current [COUNT];
      logic [WIDTH-1:0] next [rows_at(l + 1)];

      if (l == 0) begin : g_first
        assign current = leaves;
      end else begin : g_inner
        assign current = g_level[l-1].next;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = current[3*g];
        assign b = current[3*g+1];
        assign c = current[3*g+2];
        assign next[2*g] = a ^ b ^ c;
        assign next[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
        assign next[2*GROUPS+r] = current[3*GROUPS+r];
      end
    end

    assign tree_sum[i] = g_level[LEVELS-1].next[0];
    assign tree_carry[i] = g_level[LEVELS-1].next[1];
  end

  clock_gate u_s4_matrix_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_matrix_clk)
  );

  always_ff @(posedge s4_matrix_clk) begin
    s4_sum <= tree_sum;
    s4_carry <= tree_carry;
    s4_offset <= s3_set ? ooff_set1 : ooff_set0;
  end

  clock_gate u_s4_side_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_side_clk)
  );

  always_ff @(posedge s4_side_clk) begin
    s4_u <= s3_u;
    s4_v <= s3_v;
    s4_pos <= s3_pos;
    s4_tag <= s3_tag;
  end

  // s5 output offset, rounding shift and clamp
  // the offset is added at 4096 times its weight before the shift, which is exact because floor((s + 4096k) / 4096)
  // equals floor(s / 4096) + k.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [WIDTH-1:0] offset;
      logic [WIDTH-13:0] shifted;

      offset = WIDTH'(signed'(s4_offset[i])) << 12;
      shifted = (WIDTH-12)'((s4_sum[i] + s4_carry[i] + offset) >> 12);
      if (shifted[WIDTH-13]) begin
        clamped[i] = '0;
      end else if (shifted[WIDTH-14:12] != '0) begin
        clamped[i] = '1;
      end else begin
        clamped[i] = shifted[11:0];
      end
    end
  end

  clock_gate u_s5_color_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_color_clk)
  );

  always_ff @(posedge s5_color_clk) begin
    s5_rgb <= clamped;
    s5_lattice <= lattice_sel;
  end

  clock_gate u_s5_side_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_side_clk)
  );

  always_ff @(posedge s5_side_clk) begin
    s5_u <= s4_u;
    s5_v <= s4_v;
    s5_pos <= s4_pos;
    s5_tag <= s4_tag;
  end

endmodule

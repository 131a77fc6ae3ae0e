module bilinear_filter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              s10_valid,
  input  logic [2:0][15:0]  s10_rgb,
  input  logic [7:0]        s10_u,
  input  logic [7:0]        s10_v,
  input  logic [1:0]        s10_pos,
  input  logic [15:0]       s10_tag,

  output logic              s13_valid,
  output logic              s13_close,
  output logic [2:0][15:0]  s13_sample,
  output logic [15:0]       s13_tag
);

  localparam int WIDTH = 34;
  localparam int ROWS = 17;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS + 2;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int depth;
    count = ROWS + 2;
    depth = 0;
    while (count > 2) begin
      count = count - count / 3;
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = tree_depth();

  logic                   s11_valid;
  logic                   s11_close;
  logic [16:0]            s11_weight;
  logic [2:0][15:0]       s11_rgb;
  logic [15:0]            s11_tag;
  logic                   fresh;
  logic [2:0][WIDTH-1:0]  s12_sum;
  logic [2:0][WIDTH-1:0]  s12_carry;
  logic [2:0]             s12_sticky;
  logic [15:0]            s12_tag;
  logic                   s12_valid;
  logic                   s12_close;
  logic [2:0][15:0]       s12_sample;
  logic [2:0]             overflow;

  logic [8:0]             across;
  logic [8:0]             down;
  logic [2:0][WIDTH-1:0]  next_sum;
  logic [2:0][WIDTH-1:0]  next_carry;
  logic [2:0]             next_sticky;
  logic [2:0]             next_overflow;

  logic s11_weight_clk;
  logic s11_side_clk;
  logic s12_sum_clk;
  logic s12_side_clk;
  logic s13_clk;

  // stage control
  // the fresh flag stands in for a reset of the gated accumulator, so the first texel after a close or after rst
  // adds to zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
      fresh <= 1'b1;
    end else begin
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
      if (s11_valid) begin
        fresh <= s11_close;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_close <= 1'b0;
      s12_close <= 1'b0;
      s13_close <= 1'b0;
    end else begin
      s11_close <= s10_valid && s10_pos == 2'd3;
      s12_close <= s11_valid && s11_close;
      s13_close <= s12_valid && s12_close;
    end
  end

  // s11 texel weight
  assign across = s10_pos[0] ? {1'b0, s10_u} : 9'd256 - 9'(s10_u);
  assign down = s10_pos[1] ? {1'b0, s10_v} : 9'd256 - 9'(s10_v);

  clock_gate u_s11_weight_gate (
    .clk       (clk),
    .enable    (s10_valid),
    .scan_en   (scan_en),
    .gated_clk (s11_weight_clk)
  );

  always_ff @(posedge s11_weight_clk) begin
    s11_weight <= across * down;
    s11_rgb <= s10_rgb;
  end

  clock_gate u_s11_side_gate (
    .clk       (clk),
    .enable    (s10_valid),
    .scan_en   (scan_en),
    .gated_clk (s11_side_clk)
  );

  always_ff @(posedge s11_side_clk) begin
    s11_tag <= s10_tag;
  end

  // s12 products and accumulation
  // the accumulator stays in carry-save form. Its overflow past 2^32 is registered in the cycle after the pair
  // changes, so the pair can pass 2^32 by up to two texels before it is folded into the sticky bit and cleared.
  // The pair never reaches 3 * 2^32, so 34 bits hold it exactly and any number of texels saturates instead of
  // wrapping. The result only grows within a quad, so folding late loses nothing.
  for (genvar k = 0; k < 3; k++) begin : g_component
    logic [WIDTH-1:0] leaves [ROWS+2];
    logic [1:0]       held_top;
    logic             keep;

    assign keep = !fresh && !overflow[k];

    for (genvar b = 0; b < ROWS; b++) begin : g_row
      assign leaves[b] = s11_weight[b] ? WIDTH'(s11_rgb[k]) << b : '0;
    end

    assign leaves[ROWS] = keep ? s12_sum[k] : '0;
    assign leaves[ROWS+1] = keep ? s12_carry[k] : '0;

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

    assign next_sum[k] = g_level[LEVELS-1].next[0];
    assign next_carry[k] = g_level[LEVELS-1].next[1];
    assign next_sticky[k] = !fresh && (s12_sticky[k] || overflow[k]);

    // overflow of the held pair
    assign held_top = 2'((s12_sum[k] + s12_carry[k]) >> 32);
    assign next_overflow[k] = !(s11_valid && fresh) && held_top != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= '0;
    end else begin
      overflow <= next_overflow;
    end
  end

  clock_gate u_s12_sum_gate (
    .clk       (clk),
    .enable    (s11_valid),
    .scan_en   (scan_en),
    .gated_clk (s12_sum_clk)
  );

  always_ff @(posedge s12_sum_clk) begin
    s12_sum <= next_sum;
    s12_carry <= next_carry;
    s12_sticky <= next_sticky;
  end

  clock_gate u_s12_side_gate (
    .clk       (clk),
    .enable    (s11_valid),
    .scan_en   (scan_en),
    .gated_clk (s12_side_clk)
  );

  always_ff @(posedge s12_side_clk) begin
    s12_tag <= s11_tag;
  end

  // s12 rounding and saturation
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [WIDTH-17:0] rounded;

      rounded = (WIDTH-16)'((s12_sum[k] + s12_carry[k] + WIDTH'(32768)) >> 16);
      if (s12_sticky[k] || rounded[WIDTH-17:16] != '0) begin
        s12_sample[k] = '1;
      end else begin
        s12_sample[k] = rounded[15:0];
      end
    end
  end

  // s13 sample register
  clock_gate u_s13_gate (
    .clk       (clk),
    .enable    (s12_valid && s12_close),
    .scan_en   (scan_en),
    .gated_clk (s13_clk)
  );

  always_ff @(posedge s13_clk) begin
    s13_sample <= s12_sample;
    s13_tag <= s12_tag;
  end

endmodule

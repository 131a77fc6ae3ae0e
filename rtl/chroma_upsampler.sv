module chroma_upsampler (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             s0_valid,
  input  logic             s0_slot,
  input  logic [9:0]       s0_y,
  input  logic [39:0]      s0_cb,
  input  logic [39:0]      s0_cr,
  input  logic [3:0][4:0]  s0_weights,
  input  logic [7:0]       s0_u,
  input  logic [7:0]       s0_v,
  input  logic [1:0]       s0_pos,
  input  logic [15:0]      s0_tag,

  output logic             s2_valid,
  output logic             s2_slot,
  output logic [11:0]      s2_y12,
  output logic [11:0]      s2_cb12,
  output logic [11:0]      s2_cr12,
  output logic [7:0]       s2_u,
  output logic [7:0]       s2_v,
  output logic [1:0]       s2_pos,
  output logic [15:0]      s2_tag
);

  // a weight is (4 - h) * (4 - v) or a permutation of it, so it never has more than two bits set and each
  // product is the sum of two shifted copies of the sample.
  function automatic logic [13:0] weigh(input logic [4:0] weight, input logic [9:0] sample);
    logic [13:0] high;
    logic [13:0] low;
    case (weight)
      5'd1:    begin high = {4'd0, sample};       low = '0; end
      5'd2:    begin high = {3'd0, sample, 1'b0}; low = '0; end
      5'd3:    begin high = {3'd0, sample, 1'b0}; low = {4'd0, sample}; end
      5'd4:    begin high = {2'd0, sample, 2'b0}; low = '0; end
      5'd6:    begin high = {2'd0, sample, 2'b0}; low = {3'd0, sample, 1'b0}; end
      5'd8:    begin high = {1'd0, sample, 3'b0}; low = '0; end
      5'd9:    begin high = {1'd0, sample, 3'b0}; low = {4'd0, sample}; end
      5'd12:   begin high = {1'd0, sample, 3'b0}; low = {2'd0, sample, 2'b0}; end
      5'd16:   begin high = {sample, 4'b0};       low = '0; end
      default: begin high = '0;                   low = '0; end
    endcase
    return high + low;
  endfunction

  logic        s1_valid;
  logic        s1_slot;
  logic [13:0] s1_cb_top;
  logic [13:0] s1_cb_bottom;
  logic [13:0] s1_cr_top;
  logic [13:0] s1_cr_bottom;
  logic [9:0]  s1_y;
  logic [7:0]  s1_u;
  logic [7:0]  s1_v;
  logic [1:0]  s1_pos;
  logic [15:0] s1_tag;
  logic        s1_chroma_clk;
  logic        s1_side_clk;
  logic        s2_chroma_clk;
  logic        s2_side_clk;

  // stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_slot <= 1'b0;
      s2_valid <= 1'b0;
      s2_slot <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_slot <= s0_slot;
      s2_valid <= s1_valid;
      s2_slot <= s1_slot;
    end
  end

  // s1 row sums
  clock_gate u_s1_chroma_gate (
    .clk       (clk),
    .enable    (s0_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_chroma_clk)
  );

  always_ff @(posedge s1_chroma_clk) begin
    s1_cb_top <= weigh(s0_weights[0], s0_cb[9:0]) + weigh(s0_weights[1], s0_cb[19:10]);
    s1_cb_bottom <= weigh(s0_weights[2], s0_cb[29:20]) + weigh(s0_weights[3], s0_cb[39:30]);
    s1_cr_top <= weigh(s0_weights[0], s0_cr[9:0]) + weigh(s0_weights[1], s0_cr[19:10]);
    s1_cr_bottom <= weigh(s0_weights[2], s0_cr[29:20]) + weigh(s0_weights[3], s0_cr[39:30]);
  end

  clock_gate u_s1_side_gate (
    .clk       (clk),
    .enable    (s0_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_side_clk)
  );

  always_ff @(posedge s1_side_clk) begin
    s1_y <= s0_y;
    s1_u <= s0_u;
    s1_v <= s0_v;
    s1_pos <= s0_pos;
    s1_tag <= s0_tag;
  end

  // s2 sum and rounding
  clock_gate u_s2_chroma_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_chroma_clk)
  );

  always_ff @(posedge s2_chroma_clk) begin
    s2_y12 <= {s1_y, 2'b00};
    s2_cb12 <= 12'((15'(s1_cb_top) + 15'(s1_cb_bottom) + 15'd2) >> 2);
    s2_cr12 <= 12'((15'(s1_cr_top) + 15'(s1_cr_bottom) + 15'd2) >> 2);
  end

  clock_gate u_s2_side_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_side_clk)
  );

  always_ff @(posedge s2_side_clk) begin
    s2_u <= s1_u;
    s2_v <= s1_v;
    s2_pos <= s1_pos;
    s2_tag <= s1_tag;
  end

endmodule

module texel_input (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             accept,
  input  logic             slot_in,
  input  logic [127:0]     tex_data,

  output logic             s0_valid,
  output logic             s0_slot,
  output logic [9:0]       s0_y,
  output logic [39:0]      s0_cb,
  output logic [39:0]      s0_cr,
  output logic [3:0][4:0]  s0_weights,
  output logic [7:0]       s0_u,
  output logic [7:0]       s0_v,
  output logic [1:0]       s0_pos,
  output logic [15:0]      s0_tag
);

  logic [2:0]      phase_h;
  logic [2:0]      phase_v;
  logic [2:0]      left;
  logic [2:0]      top;
  logic [3:0][4:0] weights;
  logic            pixel_clk;
  logic            side_clk;

  // siting phase to chroma weights
  assign phase_h = {1'b0, tex_data[91:90]};
  assign phase_v = {1'b0, tex_data[93:92]};
  assign left = 3'd4 - phase_h;
  assign top = 3'd4 - phase_v;

  always_comb begin
    weights[0] = 5'(left * top);
    weights[1] = 5'(phase_h * top);
    weights[2] = 5'(left * phase_v);
    weights[3] = 5'(phase_h * phase_v);
  end

  // stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_slot <= 1'b0;
    end else begin
      s0_valid <= accept;
      s0_slot <= slot_in;
    end
  end

  // pixel data
  clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    s0_y <= tex_data[9:0];
    s0_cb <= tex_data[49:10];
    s0_cr <= tex_data[89:50];
    s0_weights <= weights;
  end

  // sideband
  clock_gate u_side_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (side_clk)
  );

  always_ff @(posedge side_clk) begin
    s0_u <= tex_data[101:94];
    s0_v <= tex_data[109:102];
    s0_pos <= tex_data[111:110];
    s0_tag <= tex_data[127:112];
  end

endmodule

module mamey_tex #(
  parameter int WEIGHT_BITS = 9
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          tex_valid,
  input  logic [127:0]  tex_data,
  output logic          tex_ready,

  output logic          smp_valid,
  output logic [63:0]   smp_data,
  input  logic          smp_ready,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [63:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [63:0]   ring_out_data,
  input  logic [3:0]    ring_node_id,

  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  // resets
  logic core_active_n;
  logic core_reset;
  logic ring_active_n;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .active_n  (core_active_n),
    .reset     (core_reset)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .active_n  (ring_active_n),
    .reset     (ring_reset)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ring node and crossing
  logic        request;
  logic        request_read;
  logic [9:0]  request_reg;
  logic [47:0] request_data;
  logic        ack;
  logic [47:0] ack_data;
  logic        ack_busy;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_reset),
    .ring_active_n  (ring_active_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .request        (request),
    .request_read   (request_read),
    .request_reg    (request_reg),
    .request_data   (request_data),
    .ack            (ack),
    .ack_data       (ack_data),
    .ack_busy       (ack_busy)
  );

  // register block
  logic             slot_request;
  logic             slot_take;
  logic [8:0][15:0] coef;
  logic [2:0][11:0] ioff;
  logic [2:0][12:0] ooff_set0;
  logic [2:0][12:0] ooff_set1;
  logic             matrix_set;
  logic             lattice_sel;
  logic             ring_access;
  logic             ring_write;
  logic [2:0]       ring_bank;
  logic [7:0]       ring_addr;
  logic [47:0]      ring_wdata;
  logic             ring_rdata_valid;
  logic [47:0]      ring_rdata;
  logic             s2_slot;
  logic             s3_slot;
  logic             s4_slot;
  logic             s5_slot;

  core_registers u_core_registers (
    .clk              (core_clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .ring_rst_n       (ring_rst_n),
    .request          (request),
    .request_read     (request_read),
    .request_reg      (request_reg),
    .request_data     (request_data),
    .ack              (ack),
    .ack_data         (ack_data),
    .ack_busy         (ack_busy),
    .slot_request     (slot_request),
    .slot_take        (slot_take),
    .s2_slot          (s2_slot),
    .s3_slot          (s3_slot),
    .s4_slot          (s4_slot),
    .s5_slot          (s5_slot),
    .coef             (coef),
    .ioff             (ioff),
    .ooff_set0        (ooff_set0),
    .ooff_set1        (ooff_set1),
    .matrix_set       (matrix_set),
    .lattice_sel      (lattice_sel),
    .ring_access      (ring_access),
    .ring_write       (ring_write),
    .ring_bank        (ring_bank),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .ring_rdata_valid (ring_rdata_valid),
    .ring_rdata       (ring_rdata)
  );

  // s0 input
  logic            texel_accept;
  logic            s0_valid;
  logic            s0_slot;
  logic [9:0]      s0_y;
  logic [39:0]     s0_cb;
  logic [39:0]     s0_cr;
  logic [3:0][4:0] s0_weights;
  logic [7:0]      s0_u;
  logic [7:0]      s0_v;
  logic [1:0]      s0_pos;
  logic [15:0]     s0_tag;

  assign texel_accept = tex_valid & tex_ready;

  texel_input u_texel_input (
    .clk        (core_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .accept     (texel_accept),
    .slot_in    (slot_take),
    .tex_data   (tex_data),
    .s0_valid   (s0_valid),
    .s0_slot    (s0_slot),
    .s0_y       (s0_y),
    .s0_cb      (s0_cb),
    .s0_cr      (s0_cr),
    .s0_weights (s0_weights),
    .s0_u       (s0_u),
    .s0_v       (s0_v),
    .s0_pos     (s0_pos),
    .s0_tag     (s0_tag)
  );

  // s1 to s2 chroma
  logic        s2_valid;
  logic [11:0] s2_y12;
  logic [11:0] s2_cb12;
  logic [11:0] s2_cr12;
  logic [7:0]  s2_u;
  logic [7:0]  s2_v;
  logic [1:0]  s2_pos;
  logic [15:0] s2_tag;

  chroma_upsampler u_chroma_upsampler (
    .clk        (core_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .s0_valid   (s0_valid),
    .s0_slot    (s0_slot),
    .s0_y       (s0_y),
    .s0_cb      (s0_cb),
    .s0_cr      (s0_cr),
    .s0_weights (s0_weights),
    .s0_u       (s0_u),
    .s0_v       (s0_v),
    .s0_pos     (s0_pos),
    .s0_tag     (s0_tag),
    .s2_valid   (s2_valid),
    .s2_slot    (s2_slot),
    .s2_y12     (s2_y12),
    .s2_cb12    (s2_cb12),
    .s2_cr12    (s2_cr12),
    .s2_u       (s2_u),
    .s2_v       (s2_v),
    .s2_pos     (s2_pos),
    .s2_tag     (s2_tag)
  );

  // s3 to s5 matrix
  logic             s5_valid;
  logic [2:0][11:0] s5_rgb;
  logic             s5_lattice;
  logic [7:0]       s5_u;
  logic [7:0]       s5_v;
  logic [1:0]       s5_pos;
  logic [15:0]      s5_tag;

  color_matrix u_color_matrix (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .s2_valid    (s2_valid),
    .s2_slot     (s2_slot),
    .s2_y12      (s2_y12),
    .s2_cb12     (s2_cb12),
    .s2_cr12     (s2_cr12),
    .s2_u        (s2_u),
    .s2_v        (s2_v),
    .s2_pos      (s2_pos),
    .s2_tag      (s2_tag),
    .coef        (coef),
    .ioff        (ioff),
    .ooff_set0   (ooff_set0),
    .ooff_set1   (ooff_set1),
    .matrix_set  (matrix_set),
    .lattice_sel (lattice_sel),
    .s3_slot     (s3_slot),
    .s4_slot     (s4_slot),
    .s5_valid    (s5_valid),
    .s5_slot     (s5_slot),
    .s5_rgb      (s5_rgb),
    .s5_lattice  (s5_lattice),
    .s5_u        (s5_u),
    .s5_v        (s5_v),
    .s5_pos      (s5_pos),
    .s5_tag      (s5_tag)
  );

  // s6 to s7 gather
  logic                        s7_valid;
  logic [7:0][47:0]            s7_cube;
  logic [2:0][WEIGHT_BITS-1:0] s7_frac;
  logic [5:0]                  s7_order;
  logic [7:0]                  s7_u;
  logic [7:0]                  s7_v;
  logic [1:0]                  s7_pos;
  logic [15:0]                 s7_tag;

  lattice_gather #(
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_lattice_gather (
    .clk              (core_clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .s5_valid         (s5_valid),
    .s5_slot          (s5_slot),
    .s5_rgb           (s5_rgb),
    .s5_lattice       (s5_lattice),
    .s5_u             (s5_u),
    .s5_v             (s5_v),
    .s5_pos           (s5_pos),
    .s5_tag           (s5_tag),
    .ring_access      (ring_access),
    .ring_write       (ring_write),
    .ring_bank        (ring_bank),
    .ring_addr        (ring_addr),
    .ring_wdata       (ring_wdata),
    .s7_valid         (s7_valid),
    .s7_cube          (s7_cube),
    .s7_frac          (s7_frac),
    .s7_order         (s7_order),
    .s7_u             (s7_u),
    .s7_v             (s7_v),
    .s7_pos           (s7_pos),
    .s7_tag           (s7_tag),
    .ring_rdata_valid (ring_rdata_valid),
    .ring_rdata       (ring_rdata)
  );

  // s8 to s10 interpolation
  logic             s10_valid;
  logic [2:0][15:0] s10_rgb;
  logic [7:0]       s10_u;
  logic [7:0]       s10_v;
  logic [1:0]       s10_pos;
  logic [15:0]      s10_tag;

  tetrahedral_interpolator #(
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_tetrahedral_interpolator (
    .clk       (core_clk),
    .rst       (core_reset),
    .scan_en   (scan_en),
    .s7_valid  (s7_valid),
    .s7_cube   (s7_cube),
    .s7_frac   (s7_frac),
    .s7_order  (s7_order),
    .s7_u      (s7_u),
    .s7_v      (s7_v),
    .s7_pos    (s7_pos),
    .s7_tag    (s7_tag),
    .s10_valid (s10_valid),
    .s10_rgb   (s10_rgb),
    .s10_u     (s10_u),
    .s10_v     (s10_v),
    .s10_pos   (s10_pos),
    .s10_tag   (s10_tag)
  );

  // s11 to s13 quad filter
  logic             s13_valid;
  logic             s13_close;
  logic [2:0][15:0] s13_sample;
  logic [15:0]      s13_tag;

  bilinear_filter u_bilinear_filter (
    .clk        (core_clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .s10_valid  (s10_valid),
    .s10_rgb    (s10_rgb),
    .s10_u      (s10_u),
    .s10_v      (s10_v),
    .s10_pos    (s10_pos),
    .s10_tag    (s10_tag),
    .s13_valid  (s13_valid),
    .s13_close  (s13_close),
    .s13_sample (s13_sample),
    .s13_tag    (s13_tag)
  );

  // s14 sample queue and bus handshakes
  sample_output u_sample_output (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .core_active_n (core_active_n),
    .s0_valid      (s0_valid),
    .s0_pos        (s0_pos),
    .s13_valid     (s13_valid),
    .s13_close     (s13_close),
    .s13_sample    (s13_sample),
    .s13_tag       (s13_tag),
    .texel_accept  (texel_accept),
    .slot_request  (slot_request),
    .smp_ready     (smp_ready),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .tex_ready     (tex_ready),
    .slot_take     (slot_take)
  );

endmodule

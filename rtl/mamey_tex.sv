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
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

endmodule

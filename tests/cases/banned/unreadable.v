// the clean case with a behavioural line, which the counter must refuse
module stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk;
  wire d;
  wire q;
  wire n1;

  BUFx2_ASAP7_75t_R u_buffer (
    .A(d),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(n1),
    .QN(q)
  );
endmodule

module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire clk;
  wire a;
  wire b;
  wire y;
  wire q0;
  wire q1;
  wire n2;
  always @(posedge clk) hold <= a;

  stage u_stage0 (
    .clk(clk),
    .d(a),
    .q(q0)
  );
  stage u_stage1 (
    .clk(clk),
    .d(b),
    .q(q1)
  );
  NAND2xp5_ASAP7_75t_R u_nand (
    .A(q0),
    .B(q1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R u_out (
    .A(n2),
    .Y(y)
  );
endmodule

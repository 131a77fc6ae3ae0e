module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic active_n,
  output logic reset
);

  logic released;
  logic reset_q;

  // both edges are sampled, so entry to and exit from reset fall on timed edges
  sync_2ff u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (released)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~released;
  end

  // test mode bypass
  assign active_n = test_mode ? rst_n : released;
  assign reset = test_mode ? ~rst_n : reset_q;

endmodule

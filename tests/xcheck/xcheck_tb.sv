module xcheck_tb;

  localparam int RESET_RING_CYCLES = 6;
  localparam int NODE = 3;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          tex_valid = 1'b0;
  logic [127:0]  tex_data = '0;
  logic          smp_ready = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data = '0;
  wire           tex_ready;
  wire           smp_valid;
  wire  [63:0]   smp_data;
  wire           ring_out_valid;
  wire  [63:0]   ring_out_data;
  wire  [8:0]    scan_out;

  always #0.4545 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  mamey_tex dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tex_valid      (tex_valid),
    .tex_data       (tex_data),
    .tex_ready      (tex_ready),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'(NODE)),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // checks after every edge once reset has acted
  bit checking = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int texels = 0;
  int samples = 0;
  int answers = 0;
  bit judge_scan_out = 1;

  // a stitched netlist drives scan_out from the last flop of each chain
  initial if ($test$plusargs("chain_tails")) judge_scan_out = 0;

  always @(posedge core_clk) begin
    #0.1;
    if (checking) begin
      core_checks++;
      // Icarus gets $isunknown of a concatenation wrong, so the parity is tested instead
      if ((^{tex_ready, smp_valid, judge_scan_out ? scan_out : 9'd0}) === 1'bx) begin
        if (unknowns < 10)
          $display("xcheck: at %0.3f ns tex_ready %b, smp_valid %b, scan_out %b", $realtime, tex_ready, smp_valid, scan_out);
        unknowns++;
      end
      if (tex_valid && tex_ready === 1'b1) texels++;
      if (smp_ready && smp_valid === 1'b1) samples++;
    end
  end

  always @(posedge ring_clk) begin
    #0.1;
    if (checking) begin
      ring_checks++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        if (unknowns < 10) $display("xcheck: at %0.3f ns ring_out_valid %b", $realtime, ring_out_valid);
        unknowns++;
      end
      if (ring_out_valid === 1'b1 && ring_out_data[61:58] == 4'(NODE) && ring_out_data[63]) answers++;
    end
  end

  // ring word: op, node, register, data
  task automatic ring_send(input logic [1:0] op, input int node, input int number, input logic [47:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = {op, 4'(node), 10'(number), data};
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic texel_traffic(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge core_clk);
      #0.2;
      if (!tex_valid || tex_ready === 1'b1) begin
        tex_valid = $urandom_range(0, 9) < 7;
        tex_data = {$urandom, $urandom, $urandom, $urandom};
        tex_data[111:110] = 2'(n);
      end
      smp_ready = $urandom_range(0, 9) < 7;
    end
    @(posedge core_clk);
    #0.2;
    tex_valid = 1'b0;
    smp_ready = 1'b1;
  endtask

  initial begin
    int seed = 7;
    void'($urandom(seed));

    // both resets low while the clocks run
    // Both resets have reached every register by the fourth ring_clk edge, so the checks start after the fifth.
    repeat (RESET_RING_CYCLES - 1) @(posedge ring_clk);
    #1;
    checking = 1;
    @(posedge ring_clk);
    #1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // idle
    repeat (100) @(posedge core_clk);

    // texels, with ring requests alongside
    fork
      texel_traffic(300);
      begin
        ring_send(2'd0, NODE + 2, 'h020, 48'h1);
        ring_send(2'd0, NODE, 'h020, 48'h1);
        ring_send(2'd1, NODE, 'h000, 48'h0);
        ring_send(2'd0, NODE, 'h021, 48'h0);
        ring_send(2'd0, NODE, 'h022, 48'h0001_0002_0003);
        ring_send(2'd1, NODE, 'h022, 48'h0);
      end
    join

    // idle again
    repeat (100) @(posedge core_clk);
    $display("xcheck: %0d core and %0d ring edges checked, %0d texels, %0d samples, %0d ring answers",
             core_checks, ring_checks, texels, samples, answers);
    if (unknowns == 0 && texels > 0 && samples > 0 && answers > 0) $display("xcheck: passed");
    else $display("xcheck: failed, %0d unknown control outputs", unknowns);
    $finish;
  end

  initial begin
    #20us;
    $display("xcheck: watchdog expired");
    $finish;
  end

endmodule

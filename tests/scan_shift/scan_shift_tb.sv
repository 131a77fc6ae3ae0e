module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 64;
  localparam int RING_CHAIN = 8;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic [8:0] scan_in = 'x;
  wire [8:0] scan_out;
  wire tex_ready;
  wire smp_valid;
  wire [63:0] smp_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  mamey_tex dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .tex_valid      (1'b0),
    .tex_data       (128'd0),
    .tex_ready      (tex_ready),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (4'd0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];

  // The pattern enters on scan_in before edge n and leaves on scan_out after edge n + length - 1.
  // Every flop starts unknown, so scan_out must also be unknown after edge length - 2.
  task automatic shift(input int chain);
    int cycles;
    logic expected;
    string polarity;
    cycles = length[chain] + PATTERN_BITS - 1;
    for (int n = 0; n < cycles; n++) begin
      scan_in[chain] = n < PATTERN_BITS ? pattern[chain][n] : 1'b0;
      if (chain == RING_CHAIN) @(posedge ring_clk);
      else @(posedge core_clk);
      #1;
      if (n == length[chain] - 2 && scan_out[chain] !== 1'bx) begin
        $display("scan shift: chain %0d, scan_out is %b after %0d edges, before the first bit can arrive",
                 chain, scan_out[chain], n + 1);
        errors[chain]++;
      end
      if (n >= length[chain] - 1) begin
        expected = pattern[chain][n - length[chain] + 1] ^ invert[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4)
            $display("scan shift: chain %0d, bit %0d is %b after %0d edges, expected %b",
                     chain, n - length[chain] + 1, scan_out[chain], n + 1, expected);
          errors[chain]++;
        end
      end
      #3;
    end
    polarity = invert[chain] ? "inverted" : "true";
    if (errors[chain] == 0)
      $display("scan shift: chain %0d, %0d bits out after exactly %0d edges with %s polarity",
               chain, PATTERN_BITS, length[chain], polarity);
    else
      $display("scan shift: chain %0d, %0d mismatches", chain, errors[chain]);
  endtask

  initial begin
    int failed;
    int found_length;
    int found_invert;
    logic [31:0] state;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), found_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), found_invert) || found_length < 2) begin
        $display("scan shift: no length or polarity for chain %0d", chain);
        $finish;
      end
      length[chain] = found_length;
      invert[chain] = found_invert;
      state = 32'h1234_5679 * (chain + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
      errors[chain] = 0;
    end

    // The clock gates' latches open at the first falling edge, so the count starts after it.
    // scan_in stays unknown until then, and the free flops take nothing known at the first rising edge.
    @(negedge core_clk);
    fork
      shift(0);
      shift(1);
      shift(2);
      shift(3);
      shift(4);
      shift(5);
      shift(6);
      shift(7);
      shift(8);
    join

    foreach (errors[chain]) failed += errors[chain];
    if (failed == 0) $display("scan shift: simulation passed");
    else $display("scan shift: simulation failed");
    $finish;
  end

  initial begin
    #100us;
    $display("scan shift: watchdog expired");
    $finish;
  end

endmodule

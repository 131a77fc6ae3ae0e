module lattice_gather #(
  parameter int WEIGHT_BITS = 9
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  input  logic                              s5_valid,
  input  logic                              s5_slot,
  input  logic [2:0][11:0]                  s5_rgb,
  input  logic                              s5_lattice,
  input  logic [7:0]                        s5_u,
  input  logic [7:0]                        s5_v,
  input  logic [1:0]                        s5_pos,
  input  logic [15:0]                       s5_tag,

  input  logic                              ring_access,
  input  logic                              ring_write,
  input  logic [2:0]                        ring_bank,
  input  logic [7:0]                        ring_addr,
  input  logic [47:0]                       ring_wdata,

  output logic                              s7_valid,
  output logic [7:0][47:0]                  s7_cube,
  output logic [2:0][WEIGHT_BITS-1:0]       s7_frac,
  output logic [5:0]                        s7_order,
  output logic [7:0]                        s7_u,
  output logic [7:0]                        s7_v,
  output logic [1:0]                        s7_pos,
  output logic [15:0]                       s7_tag,

  output logic                              ring_rdata_valid,
  output logic [47:0]                       ring_rdata
);

  localparam int W = WEIGHT_BITS;

  logic [2:0] cell_red;
  logic [2:0] cell_green;
  logic [2:0] cell_blue;
  logic       ring_hit;
  logic       ring_read;

  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [7:0][47:0] bank_data;

  assign cell_red   = s5_rgb[0][11:9];
  assign cell_green = s5_rgb[1][11:9];
  assign cell_blue  = s5_rgb[2][11:9];

  assign ring_hit  = s5_slot & ring_access;
  assign ring_read = ring_hit & ~ring_write;

  // bank addresses and ring access
  for (genvar k = 0; k < 8; k++) begin : g_bank
    localparam bit RED_ODD   = (k % 2) == 1;
    localparam bit GREEN_ODD = ((k / 2) % 2) == 1;
    localparam logic [6:0] GREEN_STEP = RED_ODD ? 7'd4 : 7'd5;
    localparam logic [6:0] BLUE_STEP  = GREEN_STEP * (GREEN_ODD ? 7'd4 : 7'd5);
    localparam logic [2:0] BANK = 3'(k);

    logic [2:0] red_half;
    logic [2:0] green_half;
    logic [2:0] blue_half;
    logic [6:0] vertex_address;
    logic       selected;

    // a bank of even parity one step past an odd cell index holds the next vertex
    assign red_half   = {1'b0, cell_red[2:1]}   + {2'b0, cell_red[0]   & ~BANK[0]};
    assign green_half = {1'b0, cell_green[2:1]} + {2'b0, cell_green[0] & ~BANK[1]};
    assign blue_half  = {1'b0, cell_blue[2:1]}  + {2'b0, cell_blue[0]  & ~BANK[2]};

    assign vertex_address = 7'(red_half) + GREEN_STEP * 7'(green_half) + BLUE_STEP * 7'(blue_half);

    assign selected        = ring_hit & (ring_bank == BANK);
    assign bank_enable[k]  = s5_valid | selected;
    assign bank_write[k]   = selected & ring_write;
    assign bank_address[k] = ring_hit ? ring_addr : {s5_lattice, vertex_address};

    lattice_bank u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[k]),
      .write_enable (bank_write[k]),
      .address      (bank_address[k]),
      .write_data   (ring_wdata),
      .read_data    (bank_data[k])
    );
  end

  // s6 control
  logic s6_valid;
  logic s6_ring_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid     <= 1'b0;
      s6_ring_read <= 1'b0;
    end else begin
      s6_valid     <= s5_valid;
      s6_ring_read <= ring_read;
    end
  end

  // s6 sideband
  logic                        s6_clk;
  logic [2:0]                  s6_parity;
  logic [2:0][W-1:0]           s6_frac;
  logic [7:0]                  s6_u;
  logic [7:0]                  s6_v;
  logic [1:0]                  s6_pos;
  logic [15:0]                 s6_tag;

  clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (s5_valid | ring_read),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  // a ring read steers its bank to corner 0 of the switch
  always_ff @(posedge s6_clk) begin
    s6_parity  <= ring_read ? ring_bank : {cell_blue[0], cell_green[0], cell_red[0]};
    s6_frac[0] <= s5_rgb[0][8 -: W];
    s6_frac[1] <= s5_rgb[1][8 -: W];
    s6_frac[2] <= s5_rgb[2][8 -: W];
    s6_u       <= s5_u;
    s6_v       <= s5_v;
    s6_pos     <= s5_pos;
    s6_tag     <= s5_tag;
  end

  // vertex switch
  logic [7:0][47:0] corner_data;

  vertex_switch #(
    .WIDTH (48)
  ) u_switch (
    .cell_parity (s6_parity),
    .bank_data   (bank_data),
    .corner_data (corner_data)
  );

  // fraction order, ties r then g then b
  logic       red_ge_green;
  logic       red_ge_blue;
  logic       green_ge_blue;
  logic [2:0] first_axis;
  logic [2:0] last_axis;

  assign red_ge_green  = s6_frac[0] >= s6_frac[1];
  assign red_ge_blue   = s6_frac[0] >= s6_frac[2];
  assign green_ge_blue = s6_frac[1] >= s6_frac[2];

  assign first_axis[0] = red_ge_green & red_ge_blue;
  assign first_axis[1] = ~red_ge_green & green_ge_blue;
  assign first_axis[2] = ~red_ge_blue & ~green_ge_blue;
  assign last_axis[0]  = ~red_ge_green & ~red_ge_blue;
  assign last_axis[1]  = red_ge_green & ~green_ge_blue;
  assign last_axis[2]  = red_ge_blue & green_ge_blue;

  // s7 control
  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid         <= 1'b0;
      ring_rdata_valid <= 1'b0;
    end else begin
      s7_valid         <= s6_valid;
      ring_rdata_valid <= s6_ring_read;
    end
  end

  // cube register
  logic s7_corner0_clk;
  logic s7_low_clk;
  logic s7_high_clk;
  logic s7_side_clk;

  // corner 0 also takes ring read data, the other corners load only for texels
  // because banks that were not read drive unknown data
  clock_gate u_gate_s7_corner0 (
    .clk       (clk),
    .enable    (s6_valid | s6_ring_read),
    .scan_en   (scan_en),
    .gated_clk (s7_corner0_clk)
  );

  clock_gate u_gate_s7_low (
    .clk       (clk),
    .enable    (s6_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_low_clk)
  );

  clock_gate u_gate_s7_high (
    .clk       (clk),
    .enable    (s6_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_high_clk)
  );

  clock_gate u_gate_s7_side (
    .clk       (clk),
    .enable    (s6_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_side_clk)
  );

  logic [47:0]      s7_corner0;
  logic [2:0][47:0] s7_corner_low;
  logic [3:0][47:0] s7_corner_high;

  always_ff @(posedge s7_corner0_clk) begin
    s7_corner0 <= corner_data[0];
  end

  always_ff @(posedge s7_low_clk) begin
    s7_corner_low <= corner_data[3:1];
  end

  always_ff @(posedge s7_high_clk) begin
    s7_corner_high <= corner_data[7:4];
  end

  always_ff @(posedge s7_side_clk) begin
    s7_frac  <= s6_frac;
    s7_order <= {last_axis, first_axis};
    s7_u     <= s6_u;
    s7_v     <= s6_v;
    s7_pos   <= s6_pos;
    s7_tag   <= s6_tag;
  end

  assign s7_cube    = {s7_corner_high, s7_corner_low, s7_corner0};
  assign ring_rdata = s7_corner0;

endmodule

module core_registers (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ring_rst_n,

  input  logic             request,
  input  logic             request_read,
  input  logic [9:0]       request_reg,
  input  logic [47:0]      request_data,
  output logic             ack,
  output logic [47:0]      ack_data,
  output logic             ack_busy,

  output logic             slot_request,
  input  logic             slot_take,
  input  logic             s2_slot,
  input  logic             s3_slot,
  input  logic             s4_slot,
  input  logic             s5_slot,

  output logic [8:0][15:0] coef,
  output logic [2:0][11:0] ioff,
  output logic [2:0][12:0] ooff_set0,
  output logic [2:0][12:0] ooff_set1,
  output logic             matrix_set,
  output logic             lattice_sel,

  output logic             ring_access,
  output logic             ring_write,
  output logic [2:0]       ring_bank,
  output logic [7:0]       ring_addr,
  output logic [47:0]      ring_wdata,
  input  logic             ring_rdata_valid,
  input  logic [47:0]      ring_rdata
);

  localparam logic [9:0] REG_CONTROL = 10'h020;
  localparam logic [9:0] REG_INDEX   = 10'h021;
  localparam logic [9:0] REG_DATA    = 10'h022;

  // reset values, 10-bit narrow range to 12-bit full range
  localparam logic [143:0] COEF_BT709 = {
    16'sd0,    16'sd8684,  16'sd4787,
    -16'sd2191, -16'sd877, 16'sd4787,
    16'sd7370, 16'sd0,     16'sd4787
  };
  localparam logic [143:0] COEF_BT2020 = {
    16'sd0,    16'sd8805,  16'sd4787,
    -16'sd2674, -16'sd770, 16'sd4787,
    16'sd6901, 16'sd0,     16'sd4787
  };
  localparam logic [35:0]  IOFF_NARROW = {12'd2048, 12'd2048, 12'd256};

  // request crossing
  logic request_sync;

  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ring reset crossing: the core side's copy of the ring reset input
  logic ring_released;

  sync_2ff u_ring_reset_sync (
    .clk      (clk),
    .async_in (ring_rst_n),
    .sync_out (ring_released)
  );

  // command sequence
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLOT,
    FLIGHT,
    READ
  } state_t;

  state_t state;
  logic   armed;
  logic   dropped;
  logic   take;
  logic   refuse;
  logic   locked;
  logic   index_written;
  logic   finish;
  logic   answer;

  logic        command_write;
  logic [9:0]  command_reg;
  logic [47:0] command_data;
  logic        command_data_reg;
  logic        index_in_range;
  logic        immediate_read;
  logic        data_read;
  logic [47:0] read_value;
  logic [47:0] finish_value;

  assign take   = (state == IDLE) & ~ack & request_sync & armed;
  assign refuse = (state == IDLE) & ~ack & request_sync & ~armed;

  // a data access before the index is written after reset would use the cleared index
  assign locked = (state == DECODE) & command_data_reg & ~index_written;

  assign immediate_read = ~command_write & ~command_data_reg;
  assign data_read      = ~command_write & command_data_reg;

  always_comb begin
    finish       = 1'b0;
    finish_value = command_data;
    case (state)
      DECODE: begin
        finish       = immediate_read | locked;
        finish_value = read_value;
      end
      FLIGHT: begin
        finish = s5_slot & ~(data_read & index_in_range);
        if (data_read) begin
          finish_value = '0;
        end
      end
      READ: begin
        finish       = ring_rdata_valid;
        finish_value = ring_rdata;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // a command withdrawn by a ring reset completes here without an acknowledge
  assign answer = refuse | (finish & request_sync & ~dropped);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (immediate_read | locked) begin
            state <= IDLE;
          end else begin
            state <= SLOT;
          end
        end
        SLOT: begin
          if (slot_take) begin
            state <= FLIGHT;
          end
        end
        FLIGHT: begin
          if (s5_slot & data_read & index_in_range) begin
            state <= READ;
          end else if (s5_slot) begin
            state <= IDLE;
          end
        end
        READ: begin
          if (ring_rdata_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // only a request level that rises after both resets is executed: until the ring node has
  // sampled its own reset it runs from its power-up state, so a request is taken only once it
  // has been seen low after the ring reset has ended
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= (armed | ~request_sync) & ring_released;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | take) begin
      dropped <= 1'b0;
    end else begin
      dropped <= dropped | ((state != IDLE) & ~request_sync);
    end
  end

  // the acknowledge is kept through a core reset while the request is still high,
  // because the ring side may already be sampling the response held beside it
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= ack & request_sync;
    end else begin
      ack <= (ack & request_sync) | answer;
    end
  end

  assign slot_request = (state == SLOT);

  // command capture
  logic [3:0] index_red;
  logic [3:0] index_green;
  logic [3:0] index_blue;
  logic       index_lattice;
  logic       command_clk;
  logic [2:0] bank_next;
  logic [7:0] address_next;

  clock_gate u_gate_command (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // vertex address in its bank
  logic [2:0] red_half;
  logic [2:0] green_half;
  logic [2:0] blue_half;
  logic [6:0] green_step;
  logic [6:0] blue_step;

  assign red_half   = index_red[3:1];
  assign green_half = index_green[3:1];
  assign blue_half  = index_blue[3:1];
  assign green_step = index_red[0] ? 7'd4 : 7'd5;
  assign blue_step  = green_step * (index_green[0] ? 7'd4 : 7'd5);

  assign bank_next    = {index_blue[0], index_green[0], index_red[0]};
  assign address_next = {index_lattice, 7'(red_half) + green_step * 7'(green_half) + blue_step * 7'(blue_half)};

  always_ff @(posedge command_clk) begin
    command_write    <= ~request_read;
    command_reg      <= request_reg;
    command_data     <= request_data;
    command_data_reg <= request_reg == REG_DATA;
    index_in_range   <= (index_red <= 4'd8) & (index_green <= 4'd8) & (index_blue <= 4'd8);
    ring_bank        <= bank_next;
    ring_addr        <= address_next;
  end

  // no bank is written at an edge at which the core side is reset, since that edge also drops the answer
  assign ring_access = (state == FLIGHT) & command_data_reg & index_in_range & ~rst;
  assign ring_write  = command_write;
  assign ring_wdata  = command_data;

  // response held beside the acknowledge
  logic response_clk;

  clock_gate u_gate_response (
    .clk       (clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_busy <= refuse | locked;
    ack_data <= finish_value;
  end

  // write strobes by stage
  logic write_s2;
  logic write_s3;
  logic write_s4;
  logic write_s5;
  logic matrix_reg;
  logic matrix_bank;
  logic [3:0] matrix_field;

  assign write_s2 = (state == FLIGHT) & command_write & s2_slot;
  assign write_s3 = (state == FLIGHT) & command_write & s3_slot;
  assign write_s4 = (state == FLIGHT) & command_write & s4_slot;
  assign write_s5 = (state == FLIGHT) & command_write & s5_slot;

  assign matrix_reg   = (command_reg[9:5] == 5'd0) & (command_reg[3:0] != 4'd15);
  assign matrix_bank  = command_reg[4];
  assign matrix_field = command_reg[3:0];

  // matrix sets
  logic [1:0][8:0][15:0] coef_set;
  logic [1:0][2:0][11:0] ioff_set;
  logic [1:0][2:0][12:0] ooff_set;
  logic [1:0][47:0]      set_value;

  for (genvar s = 0; s < 2; s++) begin : g_set
    localparam logic [143:0] COEF_RESET = (s == 0) ? COEF_BT709 : COEF_BT2020;

    logic             input_clk;
    logic             output_clk;
    logic             input_write;
    logic             output_write;
    logic [8:0][15:0] coef_value;
    logic [2:0][11:0] ioff_value;
    logic [2:0][12:0] ooff_value;
    logic [47:0]      field_value;

    assign input_write  = write_s2 & matrix_reg & (matrix_bank == 1'(s)) & (matrix_field < 4'd12);
    assign output_write = write_s3 & matrix_reg & (matrix_bank == 1'(s)) & (matrix_field >= 4'd12);

    clock_gate u_gate_input (
      .clk       (clk),
      .enable    (input_write | rst),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    clock_gate u_gate_output (
      .clk       (clk),
      .enable    (output_write | rst),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge input_clk) begin
      if (rst) begin
        coef_value <= COEF_RESET;
        ioff_value <= IOFF_NARROW;
      end else begin
        for (int k = 0; k < 9; k++) begin
          if (matrix_field == 4'(k)) begin
            coef_value[k] <= command_data[15:0];
          end
        end
        for (int j = 0; j < 3; j++) begin
          if (matrix_field == 4'(9 + j)) begin
            ioff_value[j] <= command_data[11:0];
          end
        end
      end
    end

    always_ff @(posedge output_clk) begin
      if (rst) begin
        ooff_value <= '0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (matrix_field == 4'(12 + i)) begin
            ooff_value[i] <= command_data[12:0];
          end
        end
      end
    end

    assign coef_set[s] = coef_value;
    assign ioff_set[s] = ioff_value;
    assign ooff_set[s] = ooff_value;

    always_comb begin
      field_value = '0;
      for (int k = 0; k < 9; k++) begin
        if (matrix_field == 4'(k)) begin
          field_value[15:0] = coef_value[k];
        end
      end
      for (int j = 0; j < 3; j++) begin
        if (matrix_field == 4'(9 + j)) begin
          field_value[11:0] = ioff_value[j];
        end
        if (matrix_field == 4'(12 + j)) begin
          field_value[12:0] = ooff_value[j];
        end
      end
    end

    assign set_value[s] = field_value;
  end

  // control
  logic control_write_s2;
  logic control_write_s4;

  // a field is written as the slot leaves the stage whose logic samples it, so the swap falls at the slot
  assign control_write_s2 = write_s2 & (command_reg == REG_CONTROL);
  assign control_write_s4 = write_s4 & (command_reg == REG_CONTROL);

  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_set <= 1'b0;
    end else if (control_write_s2) begin
      matrix_set <= command_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lattice_sel <= 1'b0;
    end else if (control_write_s4) begin
      lattice_sel <= command_data[1];
    end
  end

  // lattice index, stepped after every data access
  logic       index_write;
  logic       index_step;
  logic [4:0] red_next;
  logic [4:0] green_next;
  logic [4:0] blue_next;
  logic       red_wrap;
  logic       green_wrap;
  logic       blue_wrap;

  assign index_write = write_s5 & (command_reg == REG_INDEX);

  always_ff @(posedge clk) begin
    if (rst) begin
      index_written <= 1'b0;
    end else if (index_write) begin
      index_written <= 1'b1;
    end
  end
  assign index_step  = (state == FLIGHT) & s5_slot & command_data_reg;

  assign red_next   = {1'b0, index_red} + 5'd1;
  assign green_next = {1'b0, index_green} + 5'd1;
  assign blue_next  = {1'b0, index_blue} + 5'd1;
  assign red_wrap   = red_next >= 5'd9;
  assign green_wrap = green_next >= 5'd9;
  assign blue_wrap  = blue_next >= 5'd9;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_red     <= '0;
      index_green   <= '0;
      index_blue    <= '0;
      index_lattice <= 1'b0;
    end else if (index_write) begin
      index_red     <= command_data[3:0];
      index_green   <= command_data[7:4];
      index_blue    <= command_data[11:8];
      index_lattice <= command_data[12];
    end else if (index_step) begin
      index_red <= red_wrap ? 4'd0 : red_next[3:0];
      if (red_wrap) begin
        index_green <= green_wrap ? 4'd0 : green_next[3:0];
        if (green_wrap) begin
          index_blue <= blue_wrap ? 4'd0 : blue_next[3:0];
        end
      end
    end
  end

  // active set
  assign coef = matrix_set ? coef_set[1] : coef_set[0];
  assign ioff = matrix_set ? ioff_set[1] : ioff_set[0];
  assign ooff_set0 = ooff_set[0];
  assign ooff_set1 = ooff_set[1];

  // read back
  always_comb begin
    read_value = '0;
    if (matrix_reg) begin
      read_value = matrix_bank ? set_value[1] : set_value[0];
    end else if (command_reg == REG_CONTROL) begin
      read_value[1:0] = {lattice_sel, matrix_set};
    end else if (command_reg == REG_INDEX) begin
      read_value[12:0] = {index_lattice, index_blue, index_green, index_red};
    end
  end

endmodule

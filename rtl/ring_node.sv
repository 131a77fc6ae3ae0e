module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_active_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [3:0]  ring_node_id,

  output logic        request,
  output logic        request_read,
  output logic [9:0]  request_reg,
  output logic [47:0] request_data,
  input  logic        ack,
  input  logic [47:0] ack_data,
  input  logic        ack_busy
);

  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_BUSY     = 2'd3;

  // words are dropped from the synchronizer edge on, one edge ahead of the registered reset
  logic halted;

  assign halted = rst | ~ring_active_n;

  // acknowledge crossing
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // input word decode
  logic in_word;
  logic in_request;

  assign in_word    = ring_in_valid & ~halted;
  assign in_request = in_word & ~ring_in_data[63] & (ring_in_data[61:58] == ring_node_id);

  // node state
  logic        command_held;
  logic        response_waiting;
  logic [63:0] held_word;
  logic        answer_seen;
  logic        take_request;
  logic        send_response;

  assign answer_seen   = command_held & request & ack_sync;
  assign take_request  = in_request & ~command_held;
  assign send_response = response_waiting & (~in_word | take_request);

  // a new request is raised only with the acknowledge low, which also absorbs the
  // acknowledge of a command that a ring reset dropped
  always_ff @(posedge clk) begin
    if (halted) begin
      command_held     <= 1'b0;
      response_waiting <= 1'b0;
      request          <= 1'b0;
    end else begin
      command_held     <= take_request | (command_held & ~answer_seen);
      response_waiting <= answer_seen | (response_waiting & ~send_response);
      request          <= command_held & ~answer_seen & (request | ~ack_sync);
    end
  end

  // held word, a command or its answer
  logic        held_clk;
  logic        held_load;
  logic [63:0] answer_word;

  assign held_load = take_request | answer_seen;

  assign answer_word = ack_busy ? {OP_BUSY, held_word[61:0]}
                                : {OP_RESPONSE, ring_node_id, held_word[57:48], ack_data};

  clock_gate u_gate_held (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= take_request ? ring_in_data : answer_word;
  end

  assign request_read = held_word[62];
  assign request_reg  = held_word[57:48];
  assign request_data = held_word[47:0];

  // output slot
  logic        out_valid;
  logic [63:0] out_data;
  logic [63:0] next_data;

  always_comb begin
    next_data = ring_in_data;
    if (send_response) begin
      next_data = held_word;
    end else if (in_request & command_held) begin
      next_data[63:62] = OP_BUSY;
    end
  end

  always_ff @(posedge clk) begin
    if (halted) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_response | (in_word & ~in_request) | (in_request & command_held);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

  // valid falls with the synchronizer output, ahead of the registered reset
  assign ring_out_valid = out_valid & ring_active_n;
  assign ring_out_data  = out_data;

endmodule

module sample_output (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              core_active_n,

  input  logic              s0_valid,
  input  logic [1:0]        s0_pos,
  input  logic              s13_valid,
  input  logic              s13_close,
  input  logic [2:0][15:0]  s13_sample,
  input  logic [15:0]       s13_tag,

  input  logic              texel_accept,
  input  logic              slot_request,
  input  logic              smp_ready,

  output logic              smp_valid,
  output logic [63:0]       smp_data,
  output logic              tex_ready,
  output logic              slot_take
);

  localparam int DEPTH = 16;
  localparam int CAPACITY = DEPTH + 1;

  logic [DEPTH*64-1:0]     queue;
  logic [DEPTH-1:0]        entry_write;
  logic [3:0]              write_index;
  logic [3:0]              read_index;
  logic [4:0]              queued;
  logic                    out_valid;
  logic                    ready_q;
  logic [3:0]              closers;

  logic [63:0]             incoming;
  logic                    arrive;
  logic                    pop;
  logic                    out_free;
  logic                    out_load;
  logic                    queue_read;
  logic                    queue_write;
  logic                    entering;
  logic [5:0]              committed;
  logic                    credit;
  logic                    slot_next;
  logic                    out_clk;

  assign incoming = {s13_tag, s13_sample};
  assign arrive = s13_valid && s13_close;
  assign pop = smp_valid && smp_ready;

  // queue and output register
  assign out_free = !out_valid || pop;
  assign queue_read = out_free && queued != '0;
  assign out_load = out_free && (queued != '0 || arrive);
  assign queue_write = arrive && !(out_free && queued == '0);

  assign entry_write = queue_write ? DEPTH'(1) << write_index : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= incoming;
    end

    assign queue[entry*64 +: 64] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queued <= '0;
      out_valid <= 1'b0;
    end else begin
      write_index <= write_index + 4'(queue_write);
      read_index <= read_index + 4'(queue_read);
      queued <= queued + 5'(queue_write) - 5'(queue_read);
      out_valid <= out_load || (out_valid && !pop);
    end
  end

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    smp_data <= queued != '0 ? queue[read_index*64 +: 64] : incoming;
  end

  assign smp_valid = out_valid && core_active_n;

  // closing texels in s1 to s13
  assign entering = s0_valid && s0_pos == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      closers <= '0;
    end else begin
      closers <= closers + 4'(entering) - 4'(arrive);
    end
  end

  // input credit
  // a texel accepted in this cycle is counted as a sample whatever its position, and one more place is kept for
  // the texel that can be accepted in the next cycle before this count sees it.
  assign committed = 6'(queued) + 6'(out_valid) + 6'(closers) + 6'(entering);
  assign credit = texel_accept ? committed <= 6'(CAPACITY - 2) : committed <= 6'(CAPACITY - 1);
  assign slot_next = slot_request && !slot_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      slot_take <= 1'b0;
    end else begin
      ready_q <= credit && !slot_next;
      slot_take <= slot_next;
    end
  end

  assign tex_ready = ready_q && core_active_n;

endmodule

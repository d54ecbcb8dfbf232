// Event counters and status on clk. Every event is registered once before
// it is counted, so the counters and tags trail the ports by one cycle.
module sutri_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        fan_taken,
  input  logic        stencil_block,
  input  logic        pix_valid,
  input  logic        pix_ready,
  input  logic        pass_start,
  input  logic [7:0]  start_tag,
  input  logic        pass_done,
  input  logic [7:0]  done_tag,
  input  logic        empty_pass,
  input  logic [7:0]  empty_tag,
  input  logic        idle,
  input  logic        clearing,

  output logic [31:0] status,
  output logic [31:0] pass_started_count,
  output logic [31:0] pass_done_count,
  output logic [31:0] fan_count,
  output logic [31:0] block_count,
  output logic [31:0] beat_count,
  output logic [31:0] stall_count
);

  localparam int STARTED = 0;
  localparam int DONE = 1;
  localparam int FAN = 2;
  localparam int BLOCK = 3;
  localparam int BEAT = 4;
  localparam int STALL = 5;

  // event register
  // An empty pass starts and finishes in the same cycle. It never meets a
  // pass_start or pass_done, because it waits until no pass is open.
  logic [5:0]  events;
  logic [7:0]  event_start_tag;
  logic [7:0]  event_done_tag;
  logic [31:0] count [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[STARTED] <= pass_start | empty_pass;
      events[DONE] <= pass_done | empty_pass;
      events[FAN] <= fan_taken;
      events[BLOCK] <= stencil_block;
      events[BEAT] <= pix_valid & pix_ready;
      events[STALL] <= pix_valid & ~pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    event_start_tag <= empty_pass ? empty_tag : start_tag;
    event_done_tag <= empty_pass ? empty_tag : done_tag;
  end

  // counters
  for (genvar c = 0; c < 6; c++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    sutri_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (events[c]),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[c] = value;
  end

  assign pass_started_count = count[STARTED];
  assign pass_done_count = count[DONE];
  assign fan_count = count[FAN];
  assign block_count = count[BLOCK];
  assign beat_count = count[BEAT];
  assign stall_count = count[STALL];

  // status
  logic       status_idle;
  logic       status_clearing;
  logic [7:0] last_started;
  logic [7:0] last_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_idle <= 1'b0;
      status_clearing <= 1'b0;
      last_started <= '0;
      last_done <= '0;
    end else begin
      status_idle <= idle;
      status_clearing <= clearing;
      if (events[STARTED]) begin
        last_started <= event_start_tag;
      end
      if (events[DONE]) begin
        last_done <= event_done_tag;
      end
    end
  end

  assign status = {8'b0, last_done, last_started, 6'b0, status_clearing, status_idle};

endmodule

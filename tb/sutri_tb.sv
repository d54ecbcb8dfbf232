// Self-checking top-level testbench of Sutri-PFU, one test per +test= run
`timescale 1ns/1ps
module sutri_tb;
  import sutri_model_pkg::*;
  import sutri_tb_pkg::*;

  localparam int CHAINS = sutri_pkg::SCAN_CHAINS;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PASS_STARTED = 12'h008;
  localparam logic [11:0] REG_PASS_DONE = 12'h00C;
  localparam logic [11:0] REG_FAN_COUNT = 12'h010;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h014;
  localparam logic [11:0] REG_BEAT_COUNT = 12'h018;
  localparam logic [11:0] REG_STALL_COUNT = 12'h01C;
  localparam logic [11:0] REG_COMMIT = 12'h020;
  localparam logic [11:0] REG_SLOT = 12'h100;
  localparam logic [11:0] REG_LIVE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5350_4655;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef sutri_fan fan_list [$];

  // cfg_clk toggles on every rising edge of clk, so their rising edges coincide
  logic clk = 0;
  logic cfg_clk = 0;
  real half_period = 0.5;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = 1;
      cfg_clk = ~cfg_clk;
      #(half_period);
      clk = 0;
    end
  end

  // design ports
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic fan_valid;
  logic fan_ready;
  logic [127:0] fan_data;
  logic [511:0] cmp_in_data = '0;
  logic [31:0] cmp_in_side = '0;
  logic [511:0] cmp_out_data;
  logic [31:0] cmp_out_side;
  logic pix_valid;
  logic pix_ready;
  logic [255:0] pix_data;
  logic [11:0] pix_x;
  logic [11:0] pix_y;
  logic [7:0] pix_mask;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sutri_pfu dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .fan_valid     (fan_valid),
    .fan_ready     (fan_ready),
    .fan_data      (fan_data),
    .cmp_in_data   (cmp_in_data),
    .cmp_in_side   (cmp_in_side),
    .cmp_out_data  (cmp_out_data),
    .cmp_out_side  (cmp_out_side),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_mask      (pix_mask),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sutri_tb_axi u_axi (
    .clk     (cfg_clk),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .awprot  (s_axi_awprot),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .arprot  (s_axi_arprot),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  sutri_tb_fan u_fan (
    .clk       (clk),
    .fan_valid (fan_valid),
    .fan_ready (fan_ready),
    .fan_data  (fan_data)
  );

  sutri_tb_pix u_pix (
    .clk       (clk),
    .pix_ready (pix_ready)
  );

  // bench state
  string test_name = "";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  sutri_random random;
  sutri_model model;
  sutri_scoreboard board;
  sutri_paint staging [4];
  bit [7:0] next_tag = 8'h01;

  // traffic seen since the last core reset
  longint fans_taken = 0;
  longint beats_taken = 0;
  longint stalls = 0;
  longint accept_cycle [$];
  realtime accept_time [$];
  realtime last_beat_time = 0;
  longint last_progress = 0;
  int stall_after_pass = 0;

  // reset tracking
  bit core_quiet = 1;
  longint core_low_edges = 0;
  longint core_high_edges = 0;
  bit core_ready_seen = 0;
  bit first_ready_offered = 0;
  bit check_clear_time = 1;
  longint cfg_low_edges = 0;
  longint cfg_high_edges = 0;
  bit lost_response = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (u_axi.timeouts > 0)
      errors++;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Core domain monitor

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_bench();
    end
  end

  // A core reset flushes the model at the first edge where the pin is seen
  // low. Fans and beats taken before the reset acts belong to the lost traffic.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!core_quiet) begin
        model.reset();
        board.flush();
        fans_taken = 0;
        beats_taken = 0;
        stalls = 0;
        accept_cycle.delete();
        accept_time.delete();
      end
      core_quiet = 1;
      core_low_edges++;
      core_high_edges = 0;
      core_ready_seen = 0;
      if (core_low_edges > 4 && (fan_ready !== 1'b0 || pix_valid !== 1'b0))
        fail("fan_ready or pix_valid not 0 during core reset");
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      core_quiet = 0;
      if (!core_ready_seen) begin
        if (pix_valid !== 1'b0)
          fail("pix_valid not 0 before clearing ended");
        if (fan_ready === 1'b1) begin
          core_ready_seen = 1;
          first_ready_offered = fan_valid;
          if (check_clear_time && core_high_edges <= 128)
            fail($sformatf("fan_ready up %0d cycles after reset, before the counts can be clear",
                           core_high_edges));
        end else if (core_high_edges == 145) begin
          fail("fan_ready still 0 145 cycles after core reset");
        end
      end
    end

    if (!core_quiet && core_ready_seen) begin
      if ($isunknown({fan_ready, pix_valid}))
        fail("fan_ready or pix_valid unknown");
      if (fan_valid && fan_ready) begin
        model.push_word(fan_data);
        fans_taken++;
        accept_cycle.push_back(cycle);
        accept_time.push_back($realtime);
        last_progress = cycle;
        while (model.passes.size() > 0)
          board.add_pass(model.passes.pop_front());
      end
      if (pix_valid && pix_ready) begin
        bit finished;
        string message;
        if ($isunknown({pix_data, pix_x, pix_y, pix_mask}))
          fail("unknown bits on a pixel beat");
        message = board.check_beat(pix_x, pix_y, pix_mask, pix_data, finished);
        if (message != "")
          fail(message);
        beats_taken++;
        last_beat_time = $realtime;
        last_progress = cycle;
        if (finished && stall_after_pass > 0)
          u_pix.stall(random.range(stall_after_pass / 4, stall_after_pass));
      end
      if (pix_valid && !pix_ready)
        stalls++;
    end
  end

  // Configuration domain monitor

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if ((cfg_low_edges > 3 || (cfg_low_edges == 0 && cfg_high_edges <= 2 && cfg_high_edges > 0 && cycle > 8)) &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail("AXI ready or valid not 0 during configuration reset");
    if (cfg_rst_n && cfg_high_edges > 2 && s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (lost_response && s_axi_bvalid === 1'b1)
      fail("write response from before the configuration reset was sent");
  end

  // Compositor bus, three cycles through both resets

  logic [543:0] cmp_history [$];

  always @(posedge clk) begin
    cmp_history.push_back({cmp_in_side, cmp_in_data});
    if (cmp_history.size() > 4)
      void'(cmp_history.pop_front());
    if (cmp_history.size() == 4 && {cmp_out_side, cmp_out_data} !== cmp_history[0])
      fail("compositor bus out is not in of three cycles earlier");
    cmp_in_data <= {16{random.next()}};
    cmp_in_side <= random.next();
  end

  // Register access

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] want = OKAY);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (response !== want)
      fail($sformatf("write %03h answered %b, want %b", address, response, want));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] want = OKAY);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== want)
      fail($sformatf("read %03h answered %b, want %b", address, response, want));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%s (%03h) reads %08h, want %08h", name, address, data, want));
  endtask

  // Paint slots

  function automatic logic [31:0] slot_word(sutri_paint paint, int index);
    case (index)
      0: return {31'b0, paint.gradient};
      1: return paint.color0;
      2: return paint.color1;
      3: return paint.dx;
      4: return paint.dy;
      default: return paint.base;
    endcase
  endfunction

  function automatic sutri_paint make_paint(bit gradient, bit [31:0] color0, bit [31:0] color1 = 0,
                                            int dx = 0, int dy = 0, int base = 0);
    sutri_paint paint = new();
    paint.gradient = gradient;
    paint.color0 = color0;
    paint.color1 = color1;
    paint.dx = dx;
    paint.dy = dy;
    paint.base = base;
    return paint;
  endfunction

  task automatic stage_slot(input int slot, input sutri_paint paint);
    for (int index = 0; index < 6; index++)
      reg_write(REG_SLOT + 12'(32 * slot + 4 * index), slot_word(paint, index));
    staging[slot] = paint.copy();
  endtask

  task automatic commit_slot(input int slot);
    board.commit_issued(slot, staging[slot]);
    reg_write(REG_COMMIT, {random.next()} & 32'hFFFF_FFFC | 32'(slot));
    board.commit_done(slot);
  endtask

  task automatic program_slot(input int slot, input sutri_paint paint);
    stage_slot(slot, paint);
    commit_slot(slot);
  endtask

  task automatic check_slot_registers(input int slot);
    for (int index = 0; index < 6; index++) begin
      reg_expect(REG_SLOT + 12'(32 * slot + 4 * index), slot_word(staging[slot], index),
                 $sformatf("staging slot %0d word %0d", slot, index));
      reg_expect(REG_LIVE + 12'(32 * slot + 4 * index), slot_word(board.live(slot), index),
                 $sformatf("live slot %0d word %0d", slot, index));
    end
  endtask

  function automatic sutri_paint random_paint();
    sutri_paint paint = new();
    paint.gradient = random.chance(50);
    paint.color0 = random.next();
    paint.color1 = random.next();
    if (random.chance(30))
      paint.color0[31:24] = 8'hFF;
    // a step that crosses 0 to 255 within some tens to thousands of pixels
    paint.dx = random.range(-300000, 300000);
    paint.dy = random.range(-300000, 300000);
    paint.base = random.range(-40000000, 60000000);
    return paint;
  endfunction

  // Fan generation

  function automatic bit [15:0] coord(longint value);
    if (value < 0)
      return 16'h0000;
    if (value > 65535)
      return 16'hFFFF;
    return 16'(value);
  endfunction

  function automatic sutri_fan make_fan(longint x0, longint y0, longint x1, longint y1,
                                        longint x2, longint y2, bit sign);
    // Fields are set one by one: Verilator passed zeros for function-call
    // arguments of this constructor.
    sutri_fan fan = new();
    fan.vx[0] = coord(x0);
    fan.vy[0] = coord(y0);
    fan.vx[1] = coord(x1);
    fan.vy[1] = coord(y1);
    fan.vx[2] = coord(x2);
    fan.vy[2] = coord(y2);
    fan.sign = sign;
    return fan;
  endfunction

  // fills in the path fields: the end fan carries the fill rule and slot,
  // the others carry random values there to show that they are ignored
  function automatic void close_path(fan_list fans, int tile_x, int tile_y, bit even_odd,
                                     int slot, bit [7:0] tag);
    foreach (fans[i]) begin
      fans[i].tile_x = 6'(tile_x);
      fans[i].tile_y = 6'(tile_y);
      fans[i].tag = tag;
      fans[i].last = (i == fans.size() - 1);
      fans[i].even_odd = fans[i].last ? even_odd : random.chance(50);
      fans[i].slot = fans[i].last ? 2'(slot) : 2'(random.next());
    end
  endfunction

  // random polygon around a point, fanned from its first corner
  function automatic fan_list polygon(int tile_x, int tile_y, int corners, longint center_x,
                                      longint center_y, int radius, int sign_mode);
    fan_list fans;
    longint xs [$];
    longint ys [$];
    for (int i = 0; i < corners; i++) begin
      xs.push_back(center_x + random.range(-radius, radius));
      ys.push_back(center_y + random.range(-radius, radius));
    end
    for (int i = 1; i + 1 < corners; i++) begin
      bit sign = sign_mode == 2 ? random.chance(50) : 1'(sign_mode);
      fans.push_back(make_fan(xs[0], ys[0], xs[i], ys[i], xs[i + 1], ys[i + 1], sign));
    end
    return fans;
  endfunction

  function automatic fan_list random_path(int tile_x, int tile_y);
    int radius;
    int pick = random.range(0, 9);
    longint center_x;
    longint center_y;
    if (pick < 3)
      radius = random.range(4, 48);
    else if (pick < 7)
      radius = random.range(48, 320);
    else
      radius = random.range(320, 1400);
    center_x = 1024 * tile_x + random.range(-160, 1184);
    center_y = 1024 * tile_y + random.range(-160, 1184);
    return polygon(tile_x, tile_y, random.range(3, 9), center_x, center_y, radius, 2);
  endfunction

  task automatic send_path(input fan_list fans, input int tile_x, input int tile_y,
                           input bit even_odd, input int slot, input bit [7:0] tag);
    close_path(fans, tile_x, tile_y, even_odd, slot, tag);
    foreach (fans[i]) begin
      bit [127:0] word = fans[i].word();
      word[127:121] = 7'(random.next());
      u_fan.push(word);
    end
  endtask

  task automatic send_random_path(input int slot);
    int tile_x = random.range(0, 63);
    int tile_y = random.range(0, 63);
    send_path(random_path(tile_x, tile_y), tile_x, tile_y, random.chance(40), slot, next_tag);
    next_tag++;
  endtask

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fans_taken();
    int waited = 0;
    while ((u_fan.backlog() > 0 || fan_valid) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 40000)
      fail($sformatf("%0d fans never taken", u_fan.backlog()));
  endtask

  task automatic drain();
    logic [31:0] status;
    int polls = 0;
    last_progress = cycle;
    while ((u_fan.backlog() > 0 || fan_valid || board.remaining_beats() > 0) &&
           cycle - last_progress < 6000)
      @(posedge clk);
    if (cycle - last_progress >= 6000) begin
      fail($sformatf("no progress for 6000 cycles: %0d fans and %0d beats outstanding",
                     u_fan.backlog(), board.remaining_beats()));
      finish_bench();
    end
    wait_cycles(24);
    status = 0;
    while (status[0] !== 1'b1 && polls < 40) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %08h never idle after the traffic drained", status));
    if (model.live_counts() != 0)
      fail("model left counts set after its passes");
  endtask

  task automatic check_counters();
    logic [31:0] status;
    reg_expect(REG_FAN_COUNT, 32'(model.fan_count), "FAN_COUNT");
    reg_expect(REG_BLOCK_COUNT, 32'(model.block_count), "BLOCK_COUNT");
    reg_expect(REG_BEAT_COUNT, 32'(model.beat_count), "BEAT_COUNT");
    reg_expect(REG_STALL_COUNT, 32'(stalls), "STALL_COUNT");
    reg_expect(REG_PASS_STARTED, 32'(model.pass_count), "PASS_STARTED");
    reg_expect(REG_PASS_DONE, 32'(model.pass_count), "PASS_DONE");
    if (beats_taken != model.beat_count)
      fail($sformatf("%0d beats taken, model sent %0d", beats_taken, model.beat_count));
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("STATUS %08h: want idle and not clearing", status));
    if (board.tags.size() > 0 && (status[15:8] !== board.tags[$] || status[23:16] !== board.tags[$]))
      fail($sformatf("STATUS %08h: last_started and last_done should be %02h", status, board.tags[$]));
    $display("counters: %0d fans, %0d blocks, %0d beats, %0d stall cycles, %0d passes",
             model.fan_count, model.block_count, model.beat_count, stalls, model.pass_count);
  endtask

  // The poller checks that PASS_DONE and last_done never run ahead of the
  // beats seen and that pass counts grow in path order.

  bit poll_on = 0;
  int poll_rounds = 0;

  task automatic poll_status();
    logic [31:0] done;
    logic [31:0] started;
    logic [31:0] status;
    int last_done_position = 0;
    while (poll_on) begin
      reg_read(REG_PASS_DONE, done);
      board.retire_empty();
      if (done > 32'(board.retired))
        fail($sformatf("PASS_DONE %0d with only %0d passes complete", done, board.retired));
      repeat (2) @(posedge cfg_clk);
      reg_read(REG_PASS_STARTED, started);
      if (started < done)
        fail($sformatf("PASS_STARTED %0d below PASS_DONE %0d", started, done));
      if (started > 32'(board.passes_added))
        fail($sformatf("PASS_STARTED %0d with only %0d end fans taken", started, board.passes_added));
      board.mark_started(int'(started));
      repeat (2) @(posedge cfg_clk);
      reg_read(REG_STATUS, status);
      board.retire_empty();
      if (board.tags.size() > 0 && board.retired > 0) begin
        int position = 0;
        for (int i = 0; i < board.tags.size(); i++)
          if (board.tags[i] == status[23:16] && i < board.retired)
            position = i + 1;
        if (position == 0 && done != 0)
          fail($sformatf("last_done %02h is not a finished pass", status[23:16]));
        if (position != 0 && position < last_done_position)
          fail($sformatf("last_done went back to %02h", status[23:16]));
        if (position != 0)
          last_done_position = position;
      end
      poll_rounds++;
      // leave the read channel free for the test itself
      repeat (4) @(posedge cfg_clk);
    end
  endtask

  // Workload: the stencil burst gives the throughput figure

  task automatic test_workload();
    int burst_fans = sutri_pkg::BANK_LANES == 16 ? 220 : 320;
    int first;
    int window_start;
    int window_end;
    longint blocks = 0;
    longint figure;
    longint expected;
    fan_list fans;
    int cover_paths = 12;
    longint cover_first_beat;
    longint cover_beats;
    realtime cover_start;
    realtime cover_end;
    int cover_rate;
    int cover_floor;

    program_slot(0, make_paint(0, 32'hFF20_80C0));
    program_slot(1, make_paint(1, 32'hFF00_00FF, 32'h80FF_0000, 32'sd1100, 32'sd900, -32'sd65536 * 20));
    program_slot(2, make_paint(0, 32'h8040_C020));
    program_slot(3, make_paint(1, 32'h00FF_FFFF, 32'hFF10_2030, -32'sd4000, 32'sd6000, 32'sd65536 * 90));
    u_pix.ready_percent = 100;
    u_fan.gap_percent = 0;

    // one path of fans that walk exactly 5 x 5 blocks each, kept queued
    first = accept_cycle.size();
    for (int i = 0; i < burst_fans; i++) begin
      longint origin_x = 1024 * 5 + 128 * random.range(0, 3);
      longint origin_y = 1024 * 7 + 64 * random.range(0, 11);
      fans.push_back(make_fan(origin_x + random.range(0, 127), origin_y + random.range(0, 63),
                              origin_x + random.range(512, 639), origin_y + random.range(0, 63),
                              origin_x + random.range(0, 639), origin_y + random.range(256, 319),
                              random.chance(30)));
    end
    send_path(fans, 5, 7, 0, 1, next_tag);
    next_tag++;
    wait_fans_taken();

    // window of steady acceptance, after the queue has filled
    window_start = first + 100;
    window_end = first + burst_fans - 1;
    for (int i = window_start + 1; i <= window_end; i++)
      blocks += model.fan_blocks[i];
    figure = blocks * 1000 / (accept_cycle[window_end] - accept_cycle[window_start]);
    expected = 1000 * sutri_pkg::BANK_LANES / 32;
    $display("stencil burst: %0d blocks of %0d fans in %0d cycles", blocks,
             window_end - window_start, accept_cycle[window_end] - accept_cycle[window_start]);
    if (figure * 10 < expected * 9)
      fail($sformatf("stencil throughput %0d blocks per kcycle, want at least 90%% of %0d",
                     figure, expected));

    // cover of the burst, then ordinary paths
    drain();
    for (int i = 0; i < 6; i++)
      send_random_path(i % 4);
    drain();

    // Cover section: each path is one fan whose triangle holds the whole
    // tile, so a pass of 512 beats follows 128 stencil blocks, and the cover
    // works at its full rate for most of the section. The two gradients run
    // across the tile in opposite directions, from a faint colour to an
    // opaque one, so every pixel of a beat differs from its neighbour.
    program_slot(1, make_paint(1, 32'h1000_FF00, 32'hFFFF_00FF, 3 * 65536, 65536,
                               -(3 * 640 + 768) * 65536));
    program_slot(3, make_paint(1, 32'hFF55_AA33, 32'h08AA_55CC, -3 * 65536, -65536,
                               (3 * 703 + 831) * 65536));
    cover_first_beat = beats_taken;
    for (int i = 0; i < cover_paths; i++) begin
      fans.delete();
      fans.push_back(make_fan(10 * 1024 - 16, 12 * 1024 - 16, 10 * 1024 + 2100, 12 * 1024 - 16,
                              10 * 1024 - 16, 12 * 1024 + 2100, random.chance(50)));
      send_path(fans, 10, 12, random.chance(50), i % 2 == 0 ? 1 : 3, next_tag);
      next_tag++;
    end
    while (beats_taken == cover_first_beat)
      @(posedge clk);
    cover_start = $realtime;
    drain();
    cover_end = last_beat_time;
    cover_beats = beats_taken - cover_first_beat;
    $display("cover section: %0d beats in %0d ns", cover_beats, $rtoi(cover_end - cover_start));
    if (cover_beats != 512 * cover_paths)
      fail($sformatf("cover section sent %0d beats, want %0d", cover_beats, 512 * cover_paths));
    cover_rate = $rtoi(1000.0 * cover_beats * half_period * 2.0 / (cover_end - cover_start));

    // Each path's 128 stencil blocks are walked before its cover pass. The
    // floor is the rate with no overlap between the two, 512 beats in 640
    // cycles at 32 lanes and in 768 at 16, where a block takes two cycles.
    cover_floor = 512 * 1000 / (512 + 128 * 32 / sutri_pkg::BANK_LANES);
    if (cover_rate < cover_floor)
      fail($sformatf("cover section at %0d beats per kcycle, want at least %0d",
                     cover_rate, cover_floor));

    check_counters();
    $display("FIGURE stencil_start_ns %0d", $rtoi(accept_time[window_start]));
    $display("FIGURE stencil_end_ns %0d", $rtoi(accept_time[window_end]));
    $display("FIGURE cover_start_ns %0d", $rtoi(cover_start));
    $display("FIGURE cover_end_ns %0d", $rtoi(cover_end));
    $display("FIGURE cover_beats_per_kcycle %0d", cover_rate);
    $display("FIGURE stencil_blocks_per_kcycle %0d", figure);
    $display("FIGURE bank_lanes %0d", sutri_pkg::BANK_LANES);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Random fans against the model

  task automatic test_random();
    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    for (int round = 0; round < 8; round++) begin
      u_pix.ready_percent = random.range(35, 100);
      u_fan.gap_percent = random.range(0, 60);
      for (int i = 0; i < 7; i++)
        send_random_path(random.range(0, 3));
      drain();
      program_slot(random.range(0, 3), random_paint());
      check_slot_registers(random.range(0, 3));
    end
    check_counters();
  endtask

  // Shared edges through each bank's samples, and the canvas limits

  int quad_corners = 4;

  // coverage of a convex quad against the samples strictly inside it, with
  // samples on its outline allowed either way
  task automatic check_quad(input fan_list fans, input longint qx [4], input longint qy [4],
                            input int tile_x, input int tile_y, input string name);
    sutri_model alone = new();
    sutri_pass pass;
    int n_of [int];
    longint orientation = 0;
    int bad = 0;
    int on_shared = 0;
    foreach (fans[i])
      alone.push_word(fans[i].word());
    pass = alone.passes[0];
    foreach (pass.beats[i])
      for (int k = 0; k < column_count; k++)
        n_of[(int'(pass.beats[i].y) << 12) | (int'(pass.beats[i].x) + k)] = pass.beats[i].n[k];
    for (int i = 0; i < quad_corners; i++) begin
      int j = (i + 1) % 4;
      int m = (i + 2) % 4;
      orientation += (qx[j] - qx[i]) * (qy[m] - qy[i]) - (qy[j] - qy[i]) * (qx[m] - qx[i]);
    end
    for (int py = 0; py < tile_pixels; py++) begin
      for (int px = 0; px < tile_pixels; px++) begin
        int low = 0;
        int high = 0;
        int x = 64 * tile_x + px;
        int y = 64 * tile_y + py;
        int n = n_of.exists((y << 12) | x) ? n_of[(y << 12) | x] : 0;
        for (int bank = 0; bank < bank_count; bank++) begin
          longint sx = 16 * longint'(x) + SAMPLE_X[bank];
          longint sy = 16 * longint'(y) + SAMPLE_Y[bank];
          bit outside = 0;
          bit boundary = 0;
          for (int i = 0; i < quad_corners; i++) begin
            int j = (i + 1) % 4;
            longint side = (qx[j] - qx[i]) * (sy - qy[i]) - (qy[j] - qy[i]) * (sx - qx[i]);
            if (orientation < 0)
              side = -side;
            if (side < 0)
              outside = 1;
            else if (side == 0)
              boundary = 1;
          end
          if (!outside && !boundary)
            low++;
          if (!outside)
            high++;
          // on the shared diagonal from corner 0 to corner 2
          if (!outside && !boundary &&
              (qx[2] - qx[0]) * (sy - qy[0]) == (qy[2] - qy[0]) * (sx - qx[0]))
            on_shared++;
        end
        if (n < low || n > high) begin
          bad++;
          if (bad <= 3)
            fail($sformatf("%s: pixel (%0d, %0d) has %0d samples, geometry says %0d to %0d",
                           name, x, y, n, low, high));
        end
      end
    end
    if (on_shared == 0)
      fail($sformatf("%s: no sample lies on the shared edge", name));
  endtask

  task automatic shared_quad(input int bank, input int shape, input bit even_odd, input bit reverse);
    int tile_x = random.range(0, 63);
    int tile_y = random.range(0, 63);
    int px = random.range(12, 40);
    int py = random.range(12, 40);
    int size = random.range(6, 18);
    longint x0 = 1024 * tile_x + 16 * px + SAMPLE_X[bank];
    longint y0 = 1024 * tile_y + 16 * py + SAMPLE_Y[bank];
    longint qx [4];
    longint qy [4];
    fan_list fans;
    string name;
    qx[0] = x0;
    qy[0] = y0;
    case (shape)
      0: begin
        // vertical shared edge
        qx[1] = x0 + 16 * size + 5;  qy[1] = y0 + 8 * size + 3;
        qx[2] = x0;                  qy[2] = y0 + 16 * size;
        qx[3] = x0 - 16 * size + 7;  qy[3] = y0 + 8 * size - 9;
      end
      1: begin
        // horizontal shared edge
        qx[1] = x0 + 8 * size - 3;   qy[1] = y0 + 16 * size - 4;
        qx[2] = x0 + 16 * size;      qy[2] = y0;
        qx[3] = x0 + 8 * size + 11;  qy[3] = y0 - 16 * size + 6;
      end
      2: begin
        // diagonal through a sample of every pixel on it
        qx[1] = x0 + 16 * size + 5;  qy[1] = y0 - 3;
        qx[2] = x0 + 16 * size;      qy[2] = y0 + 16 * size;
        qx[3] = x0 - 7;              qy[3] = y0 + 16 * size + 2;
      end
      default: begin
        // the other diagonal
        qx[1] = x0 + 16 * size + 9;  qy[1] = y0 + 4;
        qx[2] = x0 + 16 * size;      qy[2] = y0 - 16 * size;
        qx[3] = x0 - 2;              qy[3] = y0 - 16 * size - 5;
      end
    endcase
    if (reverse) begin
      fans.push_back(make_fan(qx[0], qy[0], qx[3], qy[3], qx[2], qy[2], 0));
      fans.push_back(make_fan(qx[0], qy[0], qx[2], qy[2], qx[1], qy[1], 0));
    end else begin
      fans.push_back(make_fan(qx[0], qy[0], qx[1], qy[1], qx[2], qy[2], 0));
      fans.push_back(make_fan(qx[0], qy[0], qx[2], qy[2], qx[3], qy[3], 0));
    end
    close_path(fans, tile_x, tile_y, even_odd, bank, next_tag);
    name = $sformatf("bank %0d shape %0d even_odd %0d reverse %0d", bank, shape, even_odd, reverse);
    check_quad(fans, qx, qy, tile_x, tile_y, name);
    send_path(fans, tile_x, tile_y, even_odd, bank, next_tag);
    next_tag++;
  endtask

  task automatic full_tile(input int tile_x, input int tile_y, input longint x0, input longint y0,
                           input longint x1, input longint y1, input int slot, input bit even_odd);
    fan_list fans;
    fans.push_back(make_fan(x0, y0, x1, y0, x1, y1, 0));
    fans.push_back(make_fan(x0, y0, x1, y1, x0, y1, 0));
    send_path(fans, tile_x, tile_y, even_odd, slot, next_tag);
    next_tag++;
  endtask

  task automatic test_shared_edge();
    fan_list fans;
    int beats_before;
    program_slot(0, make_paint(0, 32'hFFFF_FFFF));
    program_slot(1, make_paint(0, 32'hFF00_FF00));
    program_slot(2, make_paint(1, 32'hFF00_0000, 32'hFFFF_FFFF, 32'sd65536, 32'sd0, 32'sd0));
    program_slot(3, make_paint(0, 32'h80FF_0000));
    u_pix.ready_percent = 85;
    for (int bank = 0; bank < 4; bank++)
      for (int shape = 0; shape < 4; shape++) begin
        shared_quad(bank, shape, 1, shape[0]);
        shared_quad(bank, shape, shape[1], !shape[0]);
      end
    drain();

    // canvas limits: full tiles whose corners sit on 0 and 4095.9375
    beats_before = int'(model.beat_count);
    full_tile(0, 0, 0, 0, 1024, 1024, 0, 1);
    full_tile(63, 63, 64512, 64512, 65535, 65535, 1, 0);
    full_tile(63, 0, 64512, 0, 65535, 1024, 2, 1);
    full_tile(0, 63, 0, 64512, 1024, 65535, 3, 0);
    drain();
    if (model.beat_count - beats_before != 4 * 512)
      fail($sformatf("full tiles at the canvas limits gave %0d beats, want 2048",
                     model.beat_count - beats_before));

    // canvas-wide triangles, clipped to a tile at each corner
    for (int corner = 0; corner < 4; corner++) begin
      int tile_x = corner[0] ? 63 : 0;
      int tile_y = corner[1] ? 63 : 0;
      fans.delete();
      fans.push_back(make_fan(0, 0, 65535, 0, 0, 65535, 0));
      fans.push_back(make_fan(65535, 65535, 65535, 0, 0, 65535, 1));
      send_path(fans, tile_x, tile_y, corner[0], corner, next_tag);
      next_tag++;
    end
    drain();
    check_counters();
  endtask

  // Blocks meeting in the bank pipeline

  function automatic sutri_fan fan_in_blocks(int tile_x, int tile_y, int bx, int by, int width);
    longint left = 1024 * tile_x + 128 * bx;
    longint top = 1024 * tile_y + 64 * by;
    longint span = 128 * width - 1;
    return make_fan(left + random.range(0, span), top + random.range(0, 63),
                    left + random.range(0, span), top + random.range(0, 63),
                    left + random.range(0, span), top + random.range(0, 63),
                    random.chance(40));
  endfunction

  task automatic test_forward();
    int tile_x = random.range(0, 63);
    int tile_y = random.range(0, 63);
    int bx = random.range(1, 4);
    int by = random.range(1, 12);
    fan_list fans;
    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    u_pix.ready_percent = 100;
    u_fan.gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      // one block again and again
      fans.delete();
      for (int i = 0; i < 40; i++)
        fans.push_back(fan_in_blocks(tile_x, tile_y, bx, by, 1));
      send_path(fans, tile_x, tile_y, round[0], 0, next_tag);
      next_tag++;

      // two and three blocks in turn
      for (int distance = 2; distance <= 3; distance++) begin
        fans.delete();
        for (int i = 0; i < 36; i++)
          fans.push_back(fan_in_blocks(tile_x, tile_y, bx + i % distance, by, 1));
        send_path(fans, tile_x, tile_y, random.chance(50), distance, next_tag);
        next_tag++;
      end

      // fans of one to three blocks, and blocks of the row below
      fans.delete();
      for (int i = 0; i < 40; i++)
        fans.push_back(fan_in_blocks(tile_x, tile_y, bx + random.range(0, 1), by + random.range(0, 1),
                                     random.range(1, 3)));
      send_path(fans, tile_x, tile_y, random.chance(50), 1, next_tag);
      next_tag++;

      // short paths back to back on the blocks just cleared
      for (int path = 0; path < 6; path++) begin
        fans.delete();
        for (int i = 0; i < random.range(1, 4); i++)
          fans.push_back(fan_in_blocks(tile_x, tile_y, bx, by, random.range(1, 2)));
        send_path(fans, tile_x, tile_y, random.chance(50), path % 4, next_tag);
        next_tag++;
      end
      u_pix.ready_percent = round == 0 ? 100 : 50;
      drain();
    end
    check_counters();
  endtask

  // Back-to-back passes under long stalls at pass boundaries

  task automatic test_backpressure();
    fan_list fans;
    program_slot(0, make_paint(0, 32'hFF11_2233));
    program_slot(1, make_paint(0, 32'h7F80_4020));
    program_slot(2, make_paint(1, 32'hFF00_00FF, 32'hFFFF_0000, 32'sd20000, -32'sd7000, 32'sd65536 * 40));
    program_slot(3, make_paint(1, 32'h40FF_FFFF, 32'hC000_8000, -32'sd9000, 32'sd12000, 32'sd65536 * 200));
    u_fan.gap_percent = 0;
    u_pix.ready_percent = 70;
    u_pix.force_low = 1;
    stall_after_pass = 240;

    // passes of one or two beats and larger ones, every path on its own tile and slot
    for (int i = 0; i < 20; i++) begin
      int tile_x = random.range(0, 63);
      int tile_y = random.range(0, 63);
      fans.delete();
      if (i % 3 == 0) begin
        fans.push_back(make_fan(1024 * tile_x + 16 * i + 3, 1024 * tile_y + 40,
                                1024 * tile_x + 16 * i + 90, 1024 * tile_y + 44,
                                1024 * tile_x + 16 * i + 20, 1024 * tile_y + 60, 0));
        send_path(fans, tile_x, tile_y, 0, i % 4, next_tag);
      end else begin
        send_path(random_path(tile_x, tile_y), tile_x, tile_y, random.chance(30), i % 4, next_tag);
      end
      next_tag++;
    end
    wait_cycles(800);
    u_pix.force_low = 0;
    drain();
    stall_after_pass = 0;
    check_counters();
    if (stalls < 1000)
      fail($sformatf("only %0d stall cycles: the stalls did not reach the link", stalls));
  endtask

  // Slot commits against queued and running passes, and the register map

  task automatic test_register_map();
    logic [31:0] data;
    logic [31:0] original;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unlisted [$];
    logic [11:0] read_only [$];

    reg_expect(REG_ID, ID_VALUE, "ID");

    // read-only registers refuse writes and keep their values
    read_only = '{REG_ID, REG_STATUS, REG_PASS_STARTED, REG_PASS_DONE, REG_FAN_COUNT,
                  REG_BLOCK_COUNT, REG_BEAT_COUNT, REG_STALL_COUNT};
    foreach (read_only[i]) begin
      reg_read(read_only[i], original);
      reg_write(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      reg_expect(read_only[i], original, "read-only register after a write");
    end
    for (int s = 0; s < 4; s++)
      for (int index = 0; index < 6; index++) begin
        reg_write(REG_LIVE + 12'(32 * s + 4 * index), random.next(), 4'hF, SLVERR);
        reg_expect(REG_LIVE + 12'(32 * s + 4 * index), slot_word(board.live(s), index),
                   "live word after a refused write");
      end

    // addresses not listed
    unlisted = '{12'h024, 12'h028, 12'h0FC, 12'h118, 12'h11C, 12'h13C, 12'h180, 12'h1FC,
                 12'h218, 12'h27C, 12'h280, 12'h300, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], data, SLVERR);
      if (data !== 0)
        fail($sformatf("unlisted %03h reads %08h, want 0", unlisted[i], data));
      reg_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    for (int s = 0; s < 4; s++)
      check_slot_registers(s);

    // byte strobes
    reg_write(REG_SLOT + 12'h044, 32'h1122_3344);
    reg_write(REG_SLOT + 12'h044, 32'hAABB_CCDD, 4'b0101);
    reg_expect(REG_SLOT + 12'h044, 32'h11BB_33DD, "COLOR0 after strobes 0101");
    reg_write(REG_SLOT + 12'h044, 32'h5566_7788, 4'b1000);
    reg_expect(REG_SLOT + 12'h044, 32'h55BB_33DD, "COLOR0 after strobe 1000");
    reg_write(REG_SLOT + 12'h044, 32'h0000_0000, 4'b0000);
    reg_expect(REG_SLOT + 12'h044, 32'h55BB_33DD, "COLOR0 after no strobe");
    staging[2].color0 = 32'h55BB_33DD;

    // a read and a write to one address at once
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [31:0] old_value = staging[1].color1;
      logic [31:0] new_value = random.next();
      longint write_edge;
      longint read_edge;
      @(posedge cfg_clk);
      fork
        u_axi.write(REG_SLOT + 12'h028, new_value, 4'hF, write_response);
        u_axi.read(REG_SLOT + 12'h028, data, read_response);
      join
      write_edge = u_axi.write_taken_edge;
      read_edge = u_axi.read_taken_edge;
      staging[1].color1 = new_value;
      if (write_response !== OKAY || read_response !== OKAY)
        fail("simultaneous read and write not answered OKAY");
      if (read_edge <= write_edge && data !== old_value)
        fail($sformatf("read taken %0d edges before or with the write returned %08h, want old %08h",
                       write_edge - read_edge, data, old_value));
      if (read_edge >= write_edge + 2 && data !== new_value)
        fail($sformatf("read taken %0d edges after the write returned %08h, want new %08h",
                       read_edge - write_edge, data, new_value));
      if (attempt == 0)
        $display("read and write to one address: taken %0d edges apart", read_edge - write_edge);
    end
    check_slot_registers(1);
  endtask

  task automatic test_commit();
    fan_list fans;
    sutri_paint first_paint = new(0, 32'hFF00_40FF);
    sutri_paint second_paint = new(1, 32'hFFFF_0000, 32'h8000_FF00, 32'sd30000, 32'sd20000, -32'sd65536 * 300);
    logic [31:0] started;
    int pass_c;

    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    test_register_map();
    program_slot(0, make_paint(0, 32'hFF80_8080));
    program_slot(1, first_paint);

    // A holds the cover with pix_ready low, and B and C use slot 1 behind it
    u_pix.force_low = 1;
    full_tile(1, 1, 1024, 1024, 2048, 2048, 0, 0);
    send_path(polygon(2, 1, 5, 2048 + 300, 1024 + 300, 200, 0), 2, 1, 0, 1, next_tag);
    next_tag++;
    send_path(polygon(3, 1, 5, 3072 + 500, 1024 + 500, 200, 0), 3, 1, 1, 1, next_tag);
    next_tag++;
    wait_fans_taken();
    pass_c = model.pass_count;
    wait_cycles(300);
    reg_read(REG_PASS_STARTED, started);
    board.mark_started(int'(started));
    $display("with pix_ready low, %0d of %0d passes started", started, pass_c);
    if (started >= 32'(pass_c))
      fail("the third pass started while the first could send no beat");

    // rewrite slot 1 word by word with gaps, then commit
    for (int index = 0; index < 6; index++) begin
      reg_write(REG_SLOT + 12'(32 + 4 * index), slot_word(second_paint, index));
      wait_cycles(random.range(0, 20));
    end
    staging[1] = second_paint.copy();
    commit_slot(1);
    board.require_newest(pass_c);
    check_slot_registers(1);

    // while A runs, rewrite its slot and commit, and queue E behind it
    u_pix.ready_percent = 60;
    u_pix.force_low = 0;
    while (beats_taken < 40)
      @(posedge clk);
    program_slot(0, make_paint(1, 32'h00FF_FFFF, 32'hFFFF_00FF, -32'sd20000, 32'sd50000, 32'sd65536 * 100));
    full_tile(4, 2, 4096, 2048, 5120, 3072, 0, 1);
    stage_slot(0, make_paint(0, 32'hFF12_3456));
    wait_fans_taken();
    commit_slot(0);
    drain();
    for (int s = 0; s < 4; s++)
      check_slot_registers(s);
    check_counters();
  endtask

  // Core reset in mid-traffic

  bit background_on = 0;

  task automatic background_axi();
    logic [31:0] data;
    while (background_on) begin
      int index = random.range(1, 5);
      logic [31:0] value = random.next();
      reg_write(REG_SLOT + 12'(96 + 4 * index), value);
      reg_read(REG_SLOT + 12'(96 + 4 * index), data);
      if (data !== value)
        fail($sformatf("staging slot 3 word %0d reads %08h after writing %08h", index, data, value));
      case (index)
        1: staging[3].color0 = value;
        2: staging[3].color1 = value;
        3: staging[3].dx = value;
        4: staging[3].dy = value;
        default: staging[3].base = value;
      endcase
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [11:0] counters [$];
    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    u_pix.ready_percent = 60;
    u_fan.gap_percent = 10;
    for (int i = 0; i < 12; i++)
      send_random_path(random.range(0, 2));
    while (beats_taken < 60)
      @(posedge clk);

    background_on = 1;
    fork
      background_axi();
    join_none

    // reset pulse with fans, blocks and beats in flight, and more paths
    // waiting on the link through it
    @(posedge clk);
    rst_n <= 0;
    for (int i = 0; i < 3; i++)
      send_random_path(3);
    wait_cycles(10);
    counters = '{REG_FAN_COUNT, REG_BLOCK_COUNT, REG_BEAT_COUNT, REG_STALL_COUNT,
                 REG_PASS_STARTED, REG_PASS_DONE};
    foreach (counters[i])
      reg_expect(counters[i], 0, "counter during core reset");
    program_slot(2, random_paint());
    check_slot_registers(2);
    wait_cycles(6);
    @(posedge clk);
    rst_n <= 1;
    wait_cycles(24);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS %08h shortly after core reset: clearing should be 1", status));
    background_on = 0;

    // the fan held on the link is taken in the first ready cycle
    while (!core_ready_seen)
      @(posedge clk);
    wait_cycles(1);
    if (!first_ready_offered || fans_taken == 0)
      fail("no fan was taken in the first cycle with fan_ready up");

    wait_fans_taken();
    drain();
    for (int s = 0; s < 4; s++)
      check_slot_registers(s);
    for (int i = 0; i < 6; i++)
      send_random_path(random.range(0, 3));
    drain();
    check_counters();

    // Every path covers all rows of one block. After a dozen of them, every
    // block that the cover holds or has queued ends a pass, and none of those
    // passes may be reported done after the reset.
    for (int i = 0; i < 12; i++)
      send_block_path(i % 4);
    drain();
    u_pix.force_low = 1;
    for (int i = 0; i < 10; i++)
      send_block_path(i % 4);
    wait_fans_taken();
    wait_cycles(200);
    if (pix_valid !== 1'b1)
      fail("no beat waiting on the stalled link before the core reset");

    @(posedge clk);
    rst_n <= 0;
    wait_cycles(random.range(10, 20));
    @(posedge clk);
    rst_n <= 1;
    while (!core_ready_seen)
      @(posedge clk);

    // nothing of the lost passes shows after the reset
    wait_cycles(random.range(0, 30));
    foreach (counters[i])
      reg_expect(counters[i], 0, "counter after core reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after core reset");
    if (pix_valid !== 1'b0)
      fail("pix_valid up after core reset with no fan sent");

    // fresh paths, with the link still stalled at first
    for (int i = 0; i < 3; i++)
      send_block_path(random.range(0, 3));
    send_random_path(random.range(0, 3));
    wait_cycles(random.range(20, 120));
    u_pix.force_low = 0;
    drain();
    check_counters();
  endtask

  task automatic send_block_path(input int slot);
    int tile_x = random.range(0, 63);
    int tile_y = random.range(0, 63);
    longint left = 1024 * tile_x + 128 * random.range(0, 7) + 1;
    longint top = 1024 * tile_y + 64 * random.range(0, 15) + 1;
    full_tile(tile_x, tile_y, left, top, left + 126, top + 62, slot, random.chance(50));
  endtask

  // Configuration reset in mid-traffic

  task automatic cfg_reset_pulse(input int length);
    @(posedge cfg_clk);
    cfg_rst_n <= 0;
    for (int s = 0; s < 4; s++) begin
      sutri_paint blank = new();
      board.commit_issued(s, blank);
      staging[s] = blank;
    end
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1;
    for (int s = 0; s < 4; s++)
      board.commit_done(s);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    u_pix.ready_percent = 50;
    u_fan.gap_percent = 5;
    for (int i = 0; i < 10; i++)
      send_random_path(random.range(0, 3));
    while (beats_taken < 30)
      @(posedge clk);
    board.mark_started(board.head_number());

    // a write response left waiting is lost in the reset
    u_axi.write_unanswered(REG_SLOT + 12'h008, 32'h1234_5678);
    fork
      cfg_reset_pulse(14);
      begin
        repeat (5) @(posedge cfg_clk);
        lost_response = 1;
        u_axi.read_offer(REG_ID);
      end
    join
    u_axi.release_bready();
    u_axi.read_finish(data, response, cycles);
    if (data !== ID_VALUE || response !== OKAY)
      fail($sformatf("read held through the configuration reset gave %08h %b", data, response));
    if (cycles > 10)
      fail($sformatf("read held through the configuration reset answered after %0d cycles", cycles));
    lost_response = 0;
    for (int s = 0; s < 4; s++)
      check_slot_registers(s);

    // second pulse: a write offered in the first cycle after the reset ends
    cfg_reset_pulse(6);
    repeat (3) @(posedge cfg_clk);
    reg_write(REG_SLOT + 12'h004, 32'hC0FF_EE01);
    staging[0].color0 = 32'hC0FF_EE01;
    check_slot_registers(0);

    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    for (int i = 0; i < 4; i++)
      send_random_path(i);
    drain();
    check_counters();
  endtask

  // Paths with no block, and a path sent for several tiles

  task automatic test_empty_path();
    fan_list fans;
    logic [31:0] started;
    int last_pass;
    sutri_paint first_paint = new(1, 32'hFF00_FF00, 32'hFF00_00FF, 32'sd3000, 32'sd2000, -32'sd65536 * 10);
    for (int s = 0; s < 4; s++)
      program_slot(s, random_paint());
    u_pix.ready_percent = 80;
    poll_on = 1;
    fork
      poll_status();
    join_none

    for (int i = 0; i < 12; i++) begin
      int kind = i % 4;
      int tile_x = random.range(1, 62);
      int tile_y = random.range(1, 62);
      longint ox = 1024 * tile_x;
      longint oy = 1024 * tile_y;
      fans.delete();
      case (kind)
        0: begin
          // zero area: a point, and three points on a line
          fans.push_back(make_fan(ox + 100, oy + 100, ox + 100, oy + 100, ox + 100, oy + 100, 0));
          fans.push_back(make_fan(ox + 10, oy + 20, ox + 110, oy + 220, ox + 60, oy + 120, 1));
        end
        1: begin
          // boxes beside the tile on every side
          fans.push_back(make_fan(ox + 1030, oy + 10, ox + 1500, oy + 400, ox + 1100, oy + 900, 0));
          fans.push_back(make_fan(ox - 300, oy + 10, ox - 17, oy + 400, ox - 100, oy + 900, 0));
          fans.push_back(make_fan(ox + 10, oy - 500, ox + 900, oy - 17, ox + 400, oy - 100, 1));
          fans.push_back(make_fan(ox + 10, oy + 1024, ox + 900, oy + 1300, ox + 400, oy + 1100, 0));
        end
        2:
          fans = random_path(tile_x, tile_y);
        default: begin
          // a normal fan between fans that walk nothing
          fans.push_back(make_fan(ox + 10, oy + 20, ox + 110, oy + 220, ox + 60, oy + 120, 1));
          fans.push_back(make_fan(ox + 200, oy + 200, ox + 380, oy + 230, ox + 260, oy + 330, 0));
          fans.push_back(make_fan(ox - 300, oy + 10, ox - 17, oy + 400, ox - 100, oy + 900, 0));
        end
      endcase
      send_path(fans, tile_x, tile_y, random.chance(50), random.range(0, 3), next_tag);
      next_tag++;
      if (i == 5)
        drain();
    end
    drain();

    // one path in three tiles with one tag and slot, where software waits for
    // PASS_STARTED to reach the second before it rewrites the slot
    program_slot(2, first_paint);
    u_pix.force_low = 1;
    fans = polygon(10, 20, 6, 1024 * 11, 1024 * 20 + 500, 700, 0);
    for (int tile = 0; tile < 2; tile++)
      send_path(fans, 10 + tile, 20, 0, 2, 8'hE7);
    wait_fans_taken();
    last_pass = model.pass_count;
    fork
      begin
        wait_cycles(400);
        u_pix.force_low = 0;
      end
    join_none
    started = 0;
    for (int polls = 0; polls < 400 && started < 32'(last_pass); polls++) begin
      reg_read(REG_PASS_STARTED, started);
      board.mark_started(int'(started));
    end
    if (started < 32'(last_pass))
      fail($sformatf("PASS_STARTED stays at %0d, want %0d", started, last_pass));
    program_slot(2, make_paint(0, 32'hFFC0_4010));
    fans = polygon(12, 20, 6, 1024 * 11 + 900, 1024 * 20 + 500, 700, 0);
    send_path(fans, 12, 20, 0, 2, 8'hE7);
    drain();
    poll_on = 0;
    wait_cycles(40);
    check_counters();
    if (poll_rounds < 5)
      fail("status poller hardly ran");
  endtask

  // Gradients that clamp at both ends, and colour corners

  task automatic test_gradient();
    int tiles_x [4] = '{0, 31, 63, 9};
    int tiles_y [4] = '{0, 17, 63, 50};
    u_pix.ready_percent = 75;
    for (int round = 0; round < 3; round++) begin
      case (round)
        0: begin
          program_slot(0, make_paint(1, 32'h00FF_FFFF, 32'hFF00_0000, 32'sd65536 * 4, 32'sd0, -32'sd65536 * 100));
          program_slot(1, make_paint(1, 32'hFFFF_FFFF, 32'h0000_0000, -32'sd65536 * 3, 32'sd65536 * 5 / 2, 32'h7FFF_FFFF));
          program_slot(2, make_paint(1, 32'hFF80_4020, 32'h00FF_FF00, 32'h7FFF_FFFF, 32'h8000_0000, 32'sd0));
          program_slot(3, make_paint(1, 32'h1234_5678, 32'hFEDC_BA98, 32'sd1, 32'sd0, 32'sd65536 * 255 - 32'sd2000));
        end
        1: begin
          program_slot(0, make_paint(0, 32'h00FF_FFFF));
          program_slot(1, make_paint(0, 32'hFFFF_FFFF));
          program_slot(2, make_paint(1, 32'h0000_0000, 32'hFFFF_FFFF, -32'sd700, -32'sd900, 32'sd65536 * 255 + 32'sd1));
          program_slot(3, make_paint(1, 32'hFF00_00FF, 32'h00FF_0000, 32'sd65536 / 3, 32'sd65536 / 5, -32'sd65536 * 8));
        end
        default:
          for (int s = 0; s < 4; s++) begin
            sutri_paint paint = random_paint();
            paint.gradient = 1;
            program_slot(s, paint);
          end
      endcase
      for (int i = 0; i < 8; i++) begin
        int tile_x = tiles_x[i % 4];
        int tile_y = tiles_y[i % 4];
        send_path(polygon(tile_x, tile_y, 4, 1024 * tile_x + 512, 1024 * tile_y + 512, 700, 0),
                  tile_x, tile_y, i[0], (i + round) % 4, next_tag);
        next_tag++;
      end
      drain();
    end
    check_counters();
  endtask

  // Start-up and test selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    model = new();
    board = new();
    for (int s = 0; s < 4; s++)
      staging[s] = new();
    case (test_name)
      "workload": watchdog_cycles = 40000;
      default: watchdog_cycles = 30000;
    endcase
    $display("test %s seed %0d, %0d lanes", test_name, seed, sutri_pkg::BANK_LANES);

    // both resets from time 0, released together
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (12) @(posedge cfg_clk);
    rst_n <= 1;
    cfg_rst_n <= 1;
    while (!core_ready_seen)
      @(posedge clk);
    wait_cycles(2);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "shared_edge": test_shared_edge();
      "forward": test_forward();
      "backpressure": test_backpressure();
      "commit": test_commit();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "empty_path": test_empty_path();
      "gradient": test_gradient();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s finished at cycle %0d", test_name, cycle);
    finish_bench();
  end

endmodule

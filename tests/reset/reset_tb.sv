// Four-state reset check: with every input known, no control output of the
// top or of a partition, and no register file clock, is X or Z once the
// reset of its domain has acted
`timescale 1ns / 1ps

module reset_tb;

  `include "pfu_ports.svh"

  sutri_pfu dut (.*);

  // Both domains have acted on their resets by this rising edge of clk: two
  // to three edges through the synchronizer, one more for the partitions'
  // registered reset and one for their output registers, at cfg_clk's half rate.
  localparam int ACTED = 12;

  logic core_controls_known;
  logic config_controls_known;
  logic partition_controls_known;

  assign core_controls_known = !$isunknown({fan_ready, pix_valid});
  assign config_controls_known = !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready,
                                              s_axi_bvalid, s_axi_rvalid});
  assign partition_controls_known = !$isunknown({
      dut.u_bank0.cov_valid, dut.u_bank0.cov_pass_start, dut.u_bank0.cov_pass_end, dut.u_bank0.cov_clearing,
      dut.u_bank1.cov_valid, dut.u_bank1.cov_pass_start, dut.u_bank1.cov_pass_end, dut.u_bank1.cov_clearing,
      dut.u_bank2.cov_valid, dut.u_bank2.cov_pass_start, dut.u_bank2.cov_pass_end, dut.u_bank2.cov_clearing,
      dut.u_bank3.cov_valid, dut.u_bank3.cov_pass_start, dut.u_bank3.cov_pass_end, dut.u_bank3.cov_clearing,
      dut.u_cover.crd_return, dut.u_cover.crd_next_free, dut.u_cover.crd_pass_done, dut.u_cover.pix_valid});

  // Clocks of the register file macros, gated from release 2.1 on. The
  // netlist runs name the macro instances as escaped identifiers of the
  // level that holds them, so their file lists define BANK_NETLIST (bank
  // netlists) and TOP_NETLIST (top netlist).
`ifdef BANK_NETLIST
  `define BANK_MACRO_CLOCKS(bank) \
    dut.u_bank``bank.\g_macro[0].u_sram.u_macro .rclk, dut.u_bank``bank.\g_macro[0].u_sram.u_macro .wclk, \
    dut.u_bank``bank.\g_macro[1].u_sram.u_macro .rclk, dut.u_bank``bank.\g_macro[1].u_sram.u_macro .wclk, \
    dut.u_bank``bank.\g_macro[2].u_sram.u_macro .rclk, dut.u_bank``bank.\g_macro[2].u_sram.u_macro .wclk, \
    dut.u_bank``bank.\g_macro[3].u_sram.u_macro .rclk, dut.u_bank``bank.\g_macro[3].u_sram.u_macro .wclk
`else
  `define BANK_MACRO_CLOCKS(bank) \
    dut.u_bank``bank.g_macro[0].u_sram.u_macro.rclk, dut.u_bank``bank.g_macro[0].u_sram.u_macro.wclk, \
    dut.u_bank``bank.g_macro[1].u_sram.u_macro.rclk, dut.u_bank``bank.g_macro[1].u_sram.u_macro.wclk, \
    dut.u_bank``bank.g_macro[2].u_sram.u_macro.rclk, dut.u_bank``bank.g_macro[2].u_sram.u_macro.wclk, \
    dut.u_bank``bank.g_macro[3].u_sram.u_macro.rclk, dut.u_bank``bank.g_macro[3].u_sram.u_macro.wclk
`endif
`ifdef TOP_NETLIST
  `define QUEUE_MACRO_CLOCKS \
    dut.\u_fan_queue.u_low.u_macro .rclk, dut.\u_fan_queue.u_low.u_macro .wclk, \
    dut.\u_fan_queue.u_high.u_macro .rclk, dut.\u_fan_queue.u_high.u_macro .wclk
`else
  `define QUEUE_MACRO_CLOCKS \
    dut.u_fan_queue.u_low.u_macro.rclk, dut.u_fan_queue.u_low.u_macro.wclk, \
    dut.u_fan_queue.u_high.u_macro.rclk, dut.u_fan_queue.u_high.u_macro.wclk
`endif

  // bank 0 macro 0 rclk and wclk in the top bits, the queue's in the last four
  logic [35:0] macro_clocks;

  assign macro_clocks = {`BANK_MACRO_CLOCKS(0), `BANK_MACRO_CLOCKS(1), `BANK_MACRO_CLOCKS(2),
                         `BANK_MACRO_CLOCKS(3), `QUEUE_MACRO_CLOCKS};

  int edge_count = 0;
  int checked = 0;
  int errors = 0;
  int beats = 0;
  int clock_errors = 0;
  string phase = "power-up reset";

  // A gated clock is read while clk is high, where an unknown enable shows.
  always @(posedge clk) begin
    #0.25;
    if (edge_count > ACTED && $isunknown(macro_clocks)) begin
      clock_errors++;
      if (clock_errors <= 10)
        $display("edge %0d (%s): unknown macro clock: %b", edge_count, phase, macro_clocks);
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (pix_valid === 1'b1 && pix_ready === 1'b1) beats++;
    if (edge_count >= ACTED) begin
      checked++;
      if (!(core_controls_known && config_controls_known && partition_controls_known)) begin
        errors++;
        if (errors <= 10) begin
          $display("edge %0d (%s): unknown control: fan_ready %b pix_valid %b awready %b wready %b arready %b bvalid %b rvalid %b, partitions %s",
                   edge_count, phase, fan_ready, pix_valid, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, partition_controls_known ? "known" : "unknown");
        end
      end
    end
  end

  // At a falling edge of clk where cfg_clk is low, the next rising edge of clk
  // is also one of cfg_clk.
  task automatic before_config_edge();
    do @(negedge clk); while (cfg_clk !== 1'b0);
  endtask

  function automatic logic config_signal(input string what);
    case (what)
      "awready": return s_axi_awready;
      "bvalid": return s_axi_bvalid;
      "arready": return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_config(input string what);
    for (int cycle = 0; cycle < 64; cycle++) begin
      before_config_edge();
      if (config_signal(what) === 1'b1) return;
    end
    $display("%s: no %s within 64 cfg_clk cycles", phase, what);
    errors++;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    before_config_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_config("awready");
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_config("bvalid");
  endtask

  task automatic axi_read(input logic [11:0] address);
    before_config_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_config("arready");
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    wait_config("rvalid");
  endtask

  task automatic wait_fan_ready();
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      if (fan_ready === 1'b1) return;
    end
    $display("%s: fan_ready not 1 within 400 cycles", phase);
    errors++;
  endtask

  // One fan that ends its path in tile (1, 0), so that it is walked, then
  // covered, and its pixels leave on the pixel link.
  task automatic send_fan();
    fan_data = '0;
    fan_data[15:0] = 16'd1096;
    fan_data[31:16] = 16'd36;
    fan_data[47:32] = 16'd1152;
    fan_data[63:48] = 16'd124;
    fan_data[79:64] = 16'd1228;
    fan_data[95:80] = 16'd104;
    fan_data[97] = 1'b1;
    fan_data[114:109] = 6'd1;
    fan_valid = 1'b1;
    wait_fan_ready();
    @(negedge clk);
    fan_valid = 1'b0;
  endtask

  initial begin
    // power-up: both resets held
    repeat (24) @(negedge clk);
    phase = "after power-up reset";
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_fan_ready();
    axi_write(12'h104, 32'hFF20_80C0);
    axi_write(12'h020, 32'h0);
    send_fan();
    axi_read(12'h008);
    repeat (60) @(negedge clk);

    // core reset alone, in the middle of a pass
    send_fan();
    repeat (6) @(negedge clk);
    phase = "core reset";
    rst_n = 1'b0;
    fork
      axi_read(12'h000);
      repeat (20) @(negedge clk);
    join
    rst_n = 1'b1;
    phase = "after core reset";
    wait_fan_ready();
    send_fan();

    // configuration reset alone, with a write waiting for its response
    phase = "configuration reset";
    before_config_edge();
    s_axi_awaddr = 12'h108;
    s_axi_wdata = 32'h1234_5678;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    repeat (6) @(negedge clk);
    cfg_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (20) @(negedge clk);
    s_axi_bready = 1'b1;
    cfg_rst_n = 1'b1;
    phase = "after configuration reset";
    axi_read(12'h000);
    repeat (80) @(negedge clk);

    errors += clock_errors;
    $display("reset check: %0d edges checked, %0d pixel beats, %0d errors", checked, beats, errors);
    if (beats == 0) begin
      $display("no pixel beat was sent, so the pixel link was never exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL");
    end
    $finish;
  end

endmodule

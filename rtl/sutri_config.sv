// Configuration registers on cfg_clk: the AXI4-Lite slave, four paint slots
// of staging and live registers, and the read side of the status and
// counters. A COMMIT write copies a slot's staging registers to its live
// registers at the edge that raises bvalid. The walker selects a live slot
// on clk, which is a timed path because cfg_clk is clk divided by two with
// aligned rising edges. The counters are read across the same way.
module sutri_config (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic [31:0] status,
  input  logic [31:0] pass_started,
  input  logic [31:0] pass_done,
  input  logic [31:0] fan_count,
  input  logic [31:0] block_count,
  input  logic [31:0] beat_count,
  input  logic [31:0] stall_count,

  input  logic [1:0]  paint_slot,
  output logic        paint_gradient,
  output logic [31:0] paint_color0,
  output logic [31:0] paint_color1,
  output logic [31:0] paint_dx,
  output logic [31:0] paint_dy,
  output logic [31:0] paint_base
);

  localparam logic [31:0] ID_VALUE = 32'h53504655;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Slot words 1 to 5 are COLOR0, COLOR1, DX, DY and BASE. Word 0 is KIND,
  // of which only bit 0 is kept.
  logic        stage_kind [4];
  logic [31:0] stage_word [4][1:5];
  logic        live_kind [4];
  logic [31:0] live_word [4][1:5];

  // write channel
  logic write_take;
  logic write_slot_area;
  logic write_commit;
  logic write_ok;

  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  assign write_slot_area = (s_axi_awaddr[11:8] == 4'h1) & ~s_axi_awaddr[7] & (s_axi_awaddr[4:2] <= 3'd5) & (s_axi_awaddr[1:0] == 2'b00);
  assign write_commit = s_axi_awaddr == 12'h020;
  assign write_ok = write_slot_area | write_commit;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      s_axi_awready <= ~s_axi_awready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid;
      s_axi_wready <= ~s_axi_awready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid;
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // staging and live slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_hit;
    logic commit_hit;
    logic live_clk;
    logic kind_clk;
    logic kind_value;
    logic live_kind_value;

    assign slot_hit = write_take & write_slot_area & (s_axi_awaddr[6:5] == 2'(s));
    assign commit_hit = write_take & write_commit & s_axi_wstrb[0] & (s_axi_wdata[1:0] == 2'(s));

    sutri_clock_gate u_live_gate (
      .clk       (cfg_clk),
      .rst_n     (rst_n),
      .enable    (commit_hit),
      .test_mode (test_mode),
      .gated_clk (live_clk)
    );

    sutri_clock_gate u_kind_gate (
      .clk       (cfg_clk),
      .rst_n     (rst_n),
      .enable    (slot_hit & (s_axi_awaddr[4:2] == 3'd0) & s_axi_wstrb[0]),
      .test_mode (test_mode),
      .gated_clk (kind_clk)
    );

    always_ff @(posedge kind_clk) begin
      if (!rst_n) begin
        kind_value <= 1'b0;
      end else begin
        kind_value <= s_axi_wdata[0];
      end
    end

    assign stage_kind[s] = kind_value;

    always_ff @(posedge live_clk) begin
      if (!rst_n) begin
        live_kind_value <= 1'b0;
      end else begin
        live_kind_value <= kind_value;
      end
    end

    assign live_kind[s] = live_kind_value;

    for (genvar w = 1; w <= 5; w++) begin : g_word
      logic [31:0] word_value;
      logic [31:0] live_value;

      // One gate per byte lane carries the write strobe.
      for (genvar b = 0; b < 4; b++) begin : g_byte
        logic       byte_clk;
        logic [7:0] byte_value;

        sutri_clock_gate u_byte_gate (
          .clk       (cfg_clk),
          .rst_n     (rst_n),
          .enable    (slot_hit & (s_axi_awaddr[4:2] == 3'(w)) & s_axi_wstrb[b]),
          .test_mode (test_mode),
          .gated_clk (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          if (!rst_n) begin
            byte_value <= '0;
          end else begin
            byte_value <= s_axi_wdata[8*b +: 8];
          end
        end

        assign word_value[8*b +: 8] = byte_value;
      end

      always_ff @(posedge live_clk) begin
        if (!rst_n) begin
          live_value <= '0;
        end else begin
          live_value <= word_value;
        end
      end

      assign stage_word[s][w] = word_value;
      assign live_word[s][w] = live_value;
    end
  end

  // read channel
  // The read data is taken at the edge of the address handshake, so a write
  // taken at the same edge is seen by the next read only.
  logic        read_take;
  logic        read_ok;
  logic [31:0] read_value;
  logic [1:0]  read_slot;
  logic        read_slot_area;
  logic [31:0] read_stage;
  logic [31:0] read_live;

  assign read_take = s_axi_arready & s_axi_arvalid;
  assign read_slot = s_axi_araddr[6:5];
  assign read_slot_area = ~s_axi_araddr[7] & (s_axi_araddr[4:2] <= 3'd5) & (s_axi_araddr[1:0] == 2'b00);

  always_comb begin
    case (s_axi_araddr[4:2])
      3'd0: read_stage = {31'b0, stage_kind[read_slot]};
      3'd1: read_stage = stage_word[read_slot][1];
      3'd2: read_stage = stage_word[read_slot][2];
      3'd3: read_stage = stage_word[read_slot][3];
      3'd4: read_stage = stage_word[read_slot][4];
      3'd5: read_stage = stage_word[read_slot][5];
      default: read_stage = '0;
    endcase
  end

  always_comb begin
    case (s_axi_araddr[4:2])
      3'd0: read_live = {31'b0, live_kind[read_slot]};
      3'd1: read_live = live_word[read_slot][1];
      3'd2: read_live = live_word[read_slot][2];
      3'd3: read_live = live_word[read_slot][3];
      3'd4: read_live = live_word[read_slot][4];
      3'd5: read_live = live_word[read_slot][5];
      default: read_live = '0;
    endcase
  end

  always_comb begin
    read_ok = 1'b1;
    read_value = '0;
    case (s_axi_araddr[11:8])
      4'h0: begin
        case (s_axi_araddr[7:0])
          8'h00: read_value = ID_VALUE;
          8'h04: read_value = status;
          8'h08: read_value = pass_started;
          8'h0c: read_value = pass_done;
          8'h10: read_value = fan_count;
          8'h14: read_value = block_count;
          8'h18: read_value = beat_count;
          8'h1c: read_value = stall_count;
          8'h20: read_value = '0;
          default: read_ok = 1'b0;
        endcase
      end
      4'h1: begin
        read_ok = read_slot_area;
        read_value = read_slot_area ? read_stage : '0;
      end
      4'h2: begin
        read_ok = read_slot_area;
        read_value = read_slot_area ? read_live : '0;
      end
      default: read_ok = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_arready <= ~s_axi_arready & s_axi_arvalid & ~s_axi_rvalid;
      if (read_take) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  logic read_data_clk;

  sutri_clock_gate u_read_data_gate (
    .clk       (cfg_clk),
    .rst_n     (rst_n),
    .enable    (read_take),
    .test_mode (test_mode),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_value;
    end
  end

  // paint of the live slot named by the walker
  assign paint_gradient = live_kind[paint_slot];
  assign paint_color0 = live_word[paint_slot][1];
  assign paint_color1 = live_word[paint_slot][2];
  assign paint_dx = live_word[paint_slot][3];
  assign paint_dy = live_word[paint_slot][4];
  assign paint_base = live_word[paint_slot][5];

endmodule

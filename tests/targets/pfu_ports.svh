// Signals of every sutri_pfu port, for an instance connected with .*

logic         clk = 1'b0;
logic         cfg_clk = 1'b0;
logic         rst_n = 1'b0;
logic         cfg_rst_n = 1'b0;
logic         fan_valid = 1'b0;
logic         fan_ready;
logic [127:0] fan_data = '0;
logic [511:0] cmp_in_data = '0;
logic [31:0]  cmp_in_side = '0;
logic [511:0] cmp_out_data;
logic [31:0]  cmp_out_side;
logic         pix_valid;
logic         pix_ready = 1'b1;
logic [255:0] pix_data;
logic [11:0]  pix_x;
logic [11:0]  pix_y;
logic [7:0]   pix_mask;
logic         s_axi_awvalid = 1'b0;
logic         s_axi_awready;
logic [11:0]  s_axi_awaddr = '0;
logic [2:0]   s_axi_awprot = '0;
logic         s_axi_wvalid = 1'b0;
logic         s_axi_wready;
logic [31:0]  s_axi_wdata = '0;
logic [3:0]   s_axi_wstrb = '0;
logic         s_axi_bvalid;
logic         s_axi_bready = 1'b1;
logic [1:0]   s_axi_bresp;
logic         s_axi_arvalid = 1'b0;
logic         s_axi_arready;
logic [11:0]  s_axi_araddr = '0;
logic [2:0]   s_axi_arprot = '0;
logic         s_axi_rvalid;
logic         s_axi_rready = 1'b1;
logic [31:0]  s_axi_rdata;
logic [1:0]   s_axi_rresp;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [51:0]  scan_in = '0;
logic [51:0]  scan_out;

// cfg_clk is clk divided by two, rising edges aligned
initial begin
  forever begin
    #0.5;
    clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.5;
    clk = 1'b0;
  end
end

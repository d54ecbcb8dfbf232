// Reset synchronizers, the partitions' registered reset and the wait for the
// banks' post-reset clear
module sutri_top_reset (
  input  logic       clk,
  input  logic       cfg_clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic [3:0] bank_clearing,
  output logic       core_rst_n,
  output logic       partition_rst_n,
  output logic       config_rst_n,
  output logic       banks_cleared
);

  sutri_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  sutri_sync u_config_sync (
    .clk      (cfg_clk),
    .async_in (cfg_rst_n),
    .sync_out (config_rst_n)
  );

  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // The banks leave reset a cycle after us and show cov_clearing through
  // their output registers, so their first outputs after our reset can
  // still be stale zeros. We wait to see the clear start, then end.
  logic clear_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_seen <= 1'b0;
      banks_cleared <= 1'b0;
    end else begin
      clear_seen <= clear_seen | (bank_clearing != 4'b0);
      banks_cleared <= banks_cleared | (clear_seen & (bank_clearing == 4'b0));
    end
  end

endmodule

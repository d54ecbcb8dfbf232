// Coverage FIFO in flip-flops, one clock gate per entry
module sutri_cover_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write,
  input  logic [136:0] write_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [136:0] head_data
);

  localparam int DEPTH = sutri_pkg::COV_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [136:0]     entries [DEPTH];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (write && !pop)
        count <= count + 1'b1;
      else if (pop && !write)
        count <= count - 1'b1;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_ptr];

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [136:0] stored;

    sutri_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write && (write_ptr == PTR_W'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[i] = stored;
  end

endmodule

// Fan queue: the link's input register, then 64 entries held across two
// 64x64 macros (fan bits 63:0 in one, 127:64 in the other). fan_ready comes
// from the count of words taken and not yet read, so a word taken at the
// last edge always finds an entry. A word written at one edge is read from
// the next edge on, because a read at the write edge returns the old word.
module sutri_fan_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         accept_enable,

  input  logic         fan_valid,
  output logic         fan_ready,
  input  logic [127:0] fan_data,

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [127:0] entry_data,

  output logic         empty
);

  localparam int ADDR_W = $clog2(sutri_pkg::FANQ_DEPTH);
  localparam int COUNT_W = ADDR_W + 1;

  logic               fan_taken;
  logic               input_valid;
  logic [127:0]       input_data;
  logic               input_clk;
  logic [ADDR_W-1:0]  write_pointer;
  logic [ADDR_W-1:0]  read_pointer;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] occupancy;
  logic [COUNT_W-1:0] occupancy_next;
  logic               read_go;

  assign fan_taken = fan_valid & fan_ready;

  // input register
  sutri_clock_gate u_input_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fan_taken),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= fan_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fan_taken;
    end
  end

  // storage
  sutri_sram_64x64 u_low (
    .clk        (clk),
    .read_en    (read_go),
    .read_addr  (read_pointer),
    .read_data  (entry_data[63:0]),
    .write_en   (input_valid),
    .write_addr (write_pointer),
    .write_data (input_data[63:0])
  );

  sutri_sram_64x64 u_high (
    .clk        (clk),
    .read_en    (read_go),
    .read_addr  (read_pointer),
    .read_data  (entry_data[127:64]),
    .write_en   (input_valid),
    .write_addr (write_pointer),
    .write_data (input_data[127:64])
  );

  // pointers and counts
  // The macro output holds its word while read_en is low, so it acts as the
  // output register of the queue and stalls in place.
  assign read_go = (stored != '0) & (~entry_valid | entry_ready);

  assign occupancy_next = occupancy + COUNT_W'(fan_taken) - COUNT_W'(read_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      occupancy <= '0;
      entry_valid <= 1'b0;
      fan_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + ADDR_W'(input_valid);
      read_pointer <= read_pointer + ADDR_W'(read_go);
      stored <= stored + COUNT_W'(input_valid) - COUNT_W'(read_go);
      occupancy <= occupancy_next;
      entry_valid <= read_go | (entry_valid & ~entry_ready);
      fan_ready <= accept_enable & (occupancy_next < COUNT_W'(sutri_pkg::FANQ_DEPTH));
    end
  end

  assign empty = (occupancy == '0) & ~entry_valid;

endmodule

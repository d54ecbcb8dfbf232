// Compositor layer bus, three register stages west to east
module sutri_layer_pipe (
  input  logic         clk,
  input  logic [511:0] cmp_in_data,
  input  logic [31:0]  cmp_in_side,
  output logic [511:0] cmp_out_data,
  output logic [31:0]  cmp_out_side
);

  // Bits 0..271 run along the north strip and 272..543 along the south one.
  // The stages carry no reset, enable or clock gate because the bus belongs
  // to the display and must pass through our resets.
  logic [543:0] bus_in;
  logic [271:0] north_stage1;
  logic [271:0] north_stage2;
  logic [271:0] north_stage3;
  logic [271:0] south_stage1;
  logic [271:0] south_stage2;
  logic [271:0] south_stage3;

  assign bus_in = {cmp_in_side, cmp_in_data};

  always_ff @(posedge clk) begin
    north_stage1 <= bus_in[271:0];
    north_stage2 <= north_stage1;
    north_stage3 <= north_stage2;
  end

  always_ff @(posedge clk) begin
    south_stage1 <= bus_in[543:272];
    south_stage2 <= south_stage1;
    south_stage3 <= south_stage2;
  end

  assign {cmp_out_side, cmp_out_data} = {south_stage3, north_stage3};

endmodule

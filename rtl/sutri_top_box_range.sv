// Smallest and largest of three box keys
module sutri_top_box_range #(
  parameter int WIDTH = 6
) (
  input  logic [WIDTH-1:0] key0,
  input  logic [WIDTH-1:0] key1,
  input  logic [WIDTH-1:0] key2,
  output logic [WIDTH-1:0] key_min,
  output logic [WIDTH-1:0] key_max
);

  // The three compares run side by side to keep the select shallow.
  logic le01;
  logic le12;
  logic le02;

  assign le01 = key0 <= key1;
  assign le12 = key1 <= key2;
  assign le02 = key0 <= key2;

  always_comb begin
    if (le01 & le02) begin
      key_min = key0;
    end else if (!le01 & le12) begin
      key_min = key1;
    end else begin
      key_min = key2;
    end
  end

  always_comb begin
    if (!le01 & !le02) begin
      key_max = key0;
    end else if (le01 & !le12) begin
      key_max = key1;
    end else begin
      key_max = key2;
    end
  end

endmodule

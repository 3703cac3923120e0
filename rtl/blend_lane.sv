// One channel of the accumulator update, from keep factor digits prepared ahead of the loop
module blend_lane (
  input  logic [7:0]  acc,
  input  logic [3:0]  pick_one,
  input  logic [2:0]  pick_two,
  input  logic [2:0]  negate,
  input  logic [14:0] source,
  output logic [7:0]  result
);

  // Radix-4 digit rows of acc * keep. A negative row is the ones' complement of its magnitude,
  // and the prep stage has already folded the missing +1 and the sign extension into source.
  logic [3:0][8:0] row;

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [8:0] magnitude;

    assign magnitude = ({9{pick_one[i]}} & {1'b0, acc}) | ({9{pick_two[i]}} & {acc, 1'b0});
    assign row[i] = magnitude ^ {9{negate[i]}};
  end

  assign row[3] = {9{pick_one[3]}} & {1'b0, acc};

  // Only bits 13:6 of the sum are kept, and the true sum never exceeds 255 * 64 + 32
  assign result = 8'((15'(row[0]) + (15'(row[1]) << 2) + (15'(row[2]) << 4) + (15'(row[3]) << 6) + source) >> 6);

endmodule

// 25x25 signed multiplier, registered in, three registered partial products, registered out
module mul25 (
  input  logic               clk,
  input  logic               en,
  input  logic signed [24:0] a,
  input  logic signed [24:0] b,
  output logic signed [49:0] p
);

  logic signed [24:0] a_q;
  logic signed [24:0] b_q;
  logic               stage1_en;
  logic               stage2_en;
  logic signed [33:0] low_q;
  logic signed [33:0] middle_q;
  logic signed [33:0] high_q;

  // Operand registers
  always_ff @(posedge clk) begin
    stage1_en <= en;
    stage2_en <= stage1_en;
    if (en) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Partial products over bits 7:0, 15:8 and 24:16 of b; a 25x13 split missed 700 ps at SS
  always_ff @(posedge clk) begin
    if (stage1_en) begin
      low_q <= 34'(a_q * $signed({1'b0, b_q[7:0]}));
      middle_q <= 34'(a_q * $signed({1'b0, b_q[15:8]}));
      high_q <= 34'(a_q * $signed(b_q[24:16]));
    end
  end

  // Sum
  always_ff @(posedge clk) begin
    if (stage2_en) begin
      p <= (50'(high_q) <<< 16) + (50'(middle_q) <<< 8) + 50'(low_q);
    end
  end

endmodule

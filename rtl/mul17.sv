// 17x17 signed multiplier, registered in, two registered partial products, registered out
module mul17 (
  input  logic               clk,
  input  logic               en,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] p
);

  logic signed [16:0] a_q;
  logic signed [16:0] b_q;
  logic               stage1_en;
  logic               stage2_en;
  logic signed [25:0] low_q;
  logic signed [25:0] high_q;

  // Operand registers
  always_ff @(posedge clk) begin
    stage1_en <= en;
    stage2_en <= stage1_en;
    if (en) begin
      a_q <= a;
      b_q <= b;
    end
  end

  // Partial products over the low 8 and high 9 bits of b
  always_ff @(posedge clk) begin
    if (stage1_en) begin
      low_q <= 26'(a_q * $signed({1'b0, b_q[7:0]}));
      high_q <= 26'(a_q * $signed(b_q[16:8]));
    end
  end

  // Sum
  always_ff @(posedge clk) begin
    if (stage2_en) begin
      p <= (34'(high_q) <<< 8) + 34'(low_q);
    end
  end

endmodule

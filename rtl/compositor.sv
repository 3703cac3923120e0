// Span compositor
// Every pixel and channel has its own blend lane, and a span's primitives arrive back to back, so the
// accumulator update must close in one cycle. We therefore compute the effective alpha, the radix-4
// digits of the keep factor 64 - a and the rounded source term src * a + 32 in the two stages ahead of
// the loop, leaving four digit rows and the source to add in the loop. On the first primitive of a span
// the keep factor is forced to zero, which starts the span from an empty accumulator without a mux or
// reset in the loop. The finished span leaves in the following cycle, with its pixel count.
module compositor
  import olc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic                    in_strip_last,
  input  logic [SPAN_COUNT_W-1:0] in_pixels,
  input  logic [31:0]             in_colour,
  input  logic [SPAN_PX-1:0][3:0] in_coverage,

  output logic                    span_valid,
  output logic                    span_strip_last,
  output logic [SPAN_COUNT_W-1:0] span_pixels,
  output logic [32*SPAN_PX-1:0]   span_data
);

  logic gclk;
  logic prep_valid_q;
  logic blend_valid_q;

  // Datapath clock, running while any beat is in flight
  clock_gate u_gate (
    .clk(clk),
    .enable(in_valid || prep_valid_q || blend_valid_q),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Effective alpha
  logic [SPAN_PX-1:0][6:0] alpha_d;

  for (genvar p = 0; p < SPAN_PX; p++) begin : g_alpha
    assign alpha_d[p] = 7'((12'(in_colour[31:24]) * 12'(in_coverage[p]) + 12'd16) >> 5);
  end

  logic [SPAN_PX-1:0][6:0] alpha_q;
  logic [23:0]             colour_q;
  logic                    prep_first_q;
  logic                    prep_last_q;
  logic                    prep_strip_last_q;
  logic [SPAN_COUNT_W-1:0] prep_pixels_q;

  always_ff @(posedge gclk) begin
    alpha_q <= alpha_d;
    colour_q <= in_colour[23:0];
    prep_first_q <= in_first;
    prep_last_q <= in_last;
    prep_strip_last_q <= in_strip_last;
    prep_pixels_q <= in_pixels;
  end

  // Keep factor digits and source term
  logic [SPAN_PX-1:0][3:0]       pick_one_d;
  logic [SPAN_PX-1:0][2:0]       pick_two_d;
  logic [SPAN_PX-1:0][2:0]       negate_d;
  logic [SPAN_PX-1:0][3:0][14:0] source_d;

  for (genvar p = 0; p < SPAN_PX; p++) begin : g_prep
    logic [14:0] fold;

    // Radix-4 digits of keep = 64 - a are the negated digits of a plus one in the top place, so no
    // subtraction is needed. The top digit is 0 or 1 because a never exceeds 64. The first primitive
    // of a span gets keep = 0.
    for (genvar i = 0; i < 3; i++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high = alpha_q[p][2*i+1];
      assign middle = alpha_q[p][2*i];
      if (i == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = alpha_q[p][2*i-1];
      end
      assign pick_one_d[p][i] = !prep_first_q && (middle ^ low);
      assign pick_two_d[p][i] = !prep_first_q && ((high && !middle && !low) || (!high && middle && low));
      assign negate_d[p][i] = !prep_first_q && !high && (middle || low);
    end

    assign pick_one_d[p][3] = !prep_first_q && !alpha_q[p][6] && !alpha_q[p][5];

    // Each negative row needs +1 at its weight and loses its sign above bit 8 of the row
    always_comb begin
      fold = '0;
      for (int i = 0; i < 3; i++) begin
        if (negate_d[p][i]) begin
          fold = fold + (15'd1 << (2 * i)) - (15'd1 << (9 + 2 * i));
        end
      end
    end

    for (genvar ch = 0; ch < 4; ch++) begin : g_channel
      logic [7:0] colour;

      if (ch == 3) begin : g_alpha_channel
        assign colour = 8'd255;
      end else begin : g_colour_channel
        assign colour = colour_q[8*ch +: 8];
      end

      assign source_d[p][ch] = 15'(colour) * 15'(alpha_q[p]) + 15'd32 + fold;
    end
  end

  // Digit selects are registered once per lane to keep their fan-out inside the loop small
  logic [SPAN_PX-1:0][3:0][3:0]  pick_one_q;
  logic [SPAN_PX-1:0][3:0][2:0]  pick_two_q;
  logic [SPAN_PX-1:0][3:0][2:0]  negate_q;
  logic [SPAN_PX-1:0][3:0][14:0] source_q;
  logic                          blend_last_q;
  logic                          blend_strip_last_q;
  logic [SPAN_COUNT_W-1:0]       blend_pixels_q;

  always_ff @(posedge gclk) begin
    for (int p = 0; p < SPAN_PX; p++) begin
      for (int ch = 0; ch < 4; ch++) begin
        pick_one_q[p][ch] <= pick_one_d[p];
        pick_two_q[p][ch] <= pick_two_d[p];
        negate_q[p][ch] <= negate_d[p];
      end
    end
    source_q <= source_d;
    blend_last_q <= prep_last_q;
    blend_strip_last_q <= prep_strip_last_q;
    blend_pixels_q <= prep_pixels_q;
  end

  // Accumulator loop
  logic [32*SPAN_PX-1:0] acc_q;
  logic [32*SPAN_PX-1:0] acc_d;

  for (genvar p = 0; p < SPAN_PX; p++) begin : g_pixel
    for (genvar ch = 0; ch < 4; ch++) begin : g_lane
      blend_lane u_lane (
        .acc(acc_q[32*p + 8*ch +: 8]),
        .pick_one(pick_one_q[p][ch]),
        .pick_two(pick_two_q[p][ch]),
        .negate(negate_q[p][ch]),
        .source(source_q[p][ch]),
        .result(acc_d[32*p + 8*ch +: 8])
      );
    end
  end

  always_ff @(posedge gclk) begin
    acc_q <= acc_d;
  end

  // Valid chain and finished span out
  logic                    out_valid_q;
  logic                    out_strip_last_q;
  logic [SPAN_COUNT_W-1:0] out_pixels_q;

  always_ff @(posedge gclk) begin
    out_pixels_q <= blend_pixels_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid_q <= 1'b0;
      blend_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_strip_last_q <= 1'b0;
    end else begin
      prep_valid_q <= in_valid;
      blend_valid_q <= prep_valid_q;
      out_valid_q <= blend_valid_q && blend_last_q;
      out_strip_last_q <= blend_valid_q && blend_last_q && blend_strip_last_q;
    end
  end

  assign span_valid = out_valid_q;
  assign span_strip_last = out_strip_last_q;
  assign span_pixels = out_pixels_q;
  assign span_data = acc_q;

endmodule

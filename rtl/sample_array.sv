// Sample tests and coverage
// Each beat tests the SPAN_PX pixels of its span at 8 samples against the 4 edges of its primitive. We
// form the edge value at the span origin (16 x first pixel, 16 x line) and clamp it to 25 bits, then step
// it to each pixel column and clamp again to 22 bits. Neither clamp can change a sample's sign, because
// the pixel steps stay below 2^22 (for spans of up to 8 pixels) and the sample offsets |A*dx + B*dy|
// below 2^20. Each sample test then needs one 23-bit sign, and the AND over the edges gives the pixel
// coverage. Pixels past the end of a narrow span get zero coverage.
module sample_array
  import olc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic                    beat_valid,
  input  logic                    beat_prim,
  input  logic                    beat_first,
  input  logic                    beat_last,
  input  logic                    beat_strip_last,
  input  logic                    beat_line,
  input  logic [10:0]             beat_first_px,
  input  logic [SPAN_COUNT_W-1:0] beat_pixels,
  input  logic [255:0]            edge_data,
  input  logic [31:0]             colour,

  output logic                    cov_valid,
  output logic                    cov_first,
  output logic                    cov_last,
  output logic                    cov_strip_last,
  output logic [SPAN_COUNT_W-1:0] cov_pixels,
  output logic [31:0]             cov_colour,
  output logic [SPAN_PX-1:0][3:0] coverage
);

  localparam int ODD_STEPS = (SPAN_PX - 2) / 2;

  // Odd factor of a pixel index, 1 for zero
  function automatic int odd_part(int value);
    int result;
    result = (value == 0) ? 1 : value;
    while (result % 2 == 0) begin
      result = result / 2;
    end
    return result;
  endfunction

  logic gclk;
  logic [5:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], beat_valid};
    end
  end

  // Datapath clock, running while any beat is in flight
  clock_gate u_gate (
    .clk(clk),
    .enable(beat_valid || (|valid_q[4:1])),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Tag and colour travel beside the datapath; a beat without a primitive gets zero colour and coverage
  localparam int FLAGS_W = 4 + SPAN_COUNT_W;

  logic [4:1][FLAGS_W-1:0] flags_q;
  logic [4:1][31:0]        colour_q;

  always_ff @(posedge gclk) begin
    flags_q[1] <= {beat_prim, beat_first, beat_last, beat_strip_last, beat_pixels};
    colour_q[1] <= beat_prim ? colour : 32'd0;
    flags_q[2] <= flags_q[1];
    colour_q[2] <= colour_q[1];
    flags_q[3] <= flags_q[2];
    colour_q[3] <= colour_q[2];
    flags_q[4] <= flags_q[3];
    colour_q[4] <= colour_q[3];
  end

  // Edge word register, the fan-out point of the edge coefficients
  logic [255:0] edge_q;
  logic         line_q;
  logic [10:0]  first_px_q;

  always_ff @(posedge gclk) begin
    edge_q <= edge_data;
    line_q <= beat_line;
    first_px_q <= beat_first_px;
  end

  // Origin products, split into column and pixel in column, and edge base values
  logic [3:0][21:0] span_low_d;
  logic [3:0][20:0] span_high_d;
  logic [3:0][31:0] base_d;

  for (genvar i = 0; i < 4; i++) begin : g_span
    logic signed [15:0] coef_a;
    logic signed [15:0] coef_b;
    logic signed [30:0] coef_c;
    logic signed [6:0]  span_low;
    logic signed [5:0]  span_high;
    logic signed [21:0] product_low;
    logic signed [20:0] product_high;
    logic signed [31:0] line_term;
    logic signed [31:0] base;

    assign coef_a = edge_q[63*i +: 16];
    assign coef_b = edge_q[63*i+16 +: 16];
    assign coef_c = edge_q[63*i+32 +: 31];
    assign span_low = {1'b0, first_px_q[5:0]};
    assign span_high = {1'b0, first_px_q[10:6]};
    assign product_low = coef_a * span_low;
    assign product_high = coef_a * span_high;
    assign line_term = line_q ? (32'(coef_b) <<< 4) : 32'sd0;
    assign base = 32'(coef_c) + line_term;

    assign span_low_d[i] = product_low;
    assign span_high_d[i] = product_high;
    assign base_d[i] = base;
  end

  logic [3:0][21:0] span_low_q;
  logic [3:0][20:0] span_high_q;
  logic [3:0][31:0] base_q;
  logic [3:0][15:0] coef_a_q;
  logic [3:0][15:0] coef_b_q;

  always_ff @(posedge gclk) begin
    span_low_q <= span_low_d;
    span_high_q <= span_high_d;
    base_q <= base_d;
    for (int i = 0; i < 4; i++) begin
      coef_a_q[i] <= edge_q[63*i +: 16];
      coef_b_q[i] <= edge_q[63*i+16 +: 16];
    end
  end

  // Span origin value, clamped to 25 bits, and odd multiples of A (3A, 5A, ...) for the pixel steps
  logic [3:0][24:0]                origin_d;
  logic [3:0][ODD_STEPS-1:0][18:0] multiple_d;

  for (genvar i = 0; i < 4; i++) begin : g_origin
    logic signed [33:0] full;
    logic               in_range;
    logic signed [18:0] a_wide;

    assign full = (34'($signed(span_high_q[i])) <<< 10) + (34'($signed(span_low_q[i])) <<< 4)
                + 34'($signed(base_q[i]));
    assign in_range = (&full[33:24]) || !(|full[33:24]);
    assign origin_d[i] = in_range ? full[24:0] : {full[33], {24{!full[33]}}};

    assign a_wide = 19'($signed(coef_a_q[i]));
    for (genvar m = 0; m < ODD_STEPS; m++) begin : g_multiple
      assign multiple_d[i][m] = 19'(a_wide * (2 * m + 3));
    end
  end

  logic [3:0][24:0]                origin_q;
  logic [3:0][15:0]                step_a_q;
  logic [3:0][15:0]                step_b_q;
  logic [3:0][ODD_STEPS-1:0][18:0] multiple_q;

  always_ff @(posedge gclk) begin
    origin_q <= origin_d;
    step_a_q <= coef_a_q;
    step_b_q <= coef_b_q;
    multiple_q <= multiple_d;
  end

  // Pixel column values, clamped to 22 bits, and sample offsets
  logic [3:0][SPAN_PX-1:0][21:0] column_d;
  logic [3:0][7:0][20:0]         offset_d;

  for (genvar i = 0; i < 4; i++) begin : g_column
    logic signed [18:0] a_wide;

    assign a_wide = 19'($signed(step_a_q[i]));

    for (genvar p = 0; p < SPAN_PX; p++) begin : g_pixel
      localparam int ODD = odd_part(p);
      localparam int SHIFT = $clog2(p / ODD);
      logic signed [18:0] pixel_step;
      logic signed [25:0] full;
      logic               in_range;

      if (p == 0) begin : g_origin_pixel
        assign pixel_step = '0;
      end else if (ODD == 1) begin : g_power_of_two
        assign pixel_step = a_wide <<< SHIFT;
      end else begin : g_odd_multiple
        assign pixel_step = $signed(multiple_q[i][(ODD - 3) / 2]) <<< SHIFT;
      end

      assign full = 26'($signed(origin_q[i])) + (26'(pixel_step) <<< 4);
      assign in_range = (&full[25:21]) || !(|full[25:21]);
      assign column_d[i][p] = in_range ? full[21:0] : {full[25], {21{!full[25]}}};
    end

    for (genvar k = 0; k < 8; k++) begin : g_sample
      localparam logic signed [5:0] DX = 6'(8 + SAMPLE_X[k]);
      localparam logic signed [5:0] DY = 6'(8 + SAMPLE_Y[k]);
      logic signed [20:0] offset;

      assign offset = 21'($signed(step_a_q[i])) * 21'(DX) + 21'($signed(step_b_q[i])) * 21'(DY);
      assign offset_d[i][k] = offset;
    end
  end

  logic [3:0][SPAN_PX-1:0][21:0] column_q;
  logic [3:0][7:0][20:0]         offset_q;

  always_ff @(posedge gclk) begin
    column_q <= column_d;
    offset_q <= offset_d;
  end

  // Sample tests and popcount
  logic [SPAN_PX-1:0][3:0] coverage_d;

  for (genvar p = 0; p < SPAN_PX; p++) begin : g_test
    logic [7:0] hit;

    for (genvar k = 0; k < 8; k++) begin : g_hit
      logic [3:0] pass;

      for (genvar i = 0; i < 4; i++) begin : g_edge
        assign pass[i] = (23'($signed(column_q[i][p])) + 23'($signed(offset_q[i][k]))) >= 23'sd0;
      end

      assign hit[k] = &pass;
    end

    always_comb begin
      coverage_d[p] = '0;
      for (int k = 0; k < 8; k++) begin
        coverage_d[p] = coverage_d[p] + 4'(hit[k]);
      end
    end
  end

  logic [SPAN_PX-1:0][3:0] coverage_q;
  logic [FLAGS_W-2:0]      flags_out_q;
  logic [31:0]             colour_out_q;
  logic                    prim;
  logic [SPAN_COUNT_W-1:0] pixels;

  assign {prim, pixels} = {flags_q[4][FLAGS_W-1], flags_q[4][SPAN_COUNT_W-1:0]};

  always_ff @(posedge gclk) begin
    for (int p = 0; p < SPAN_PX; p++) begin
      coverage_q[p] <= (prim && p < int'(pixels)) ? coverage_d[p] : '0;
    end
    flags_out_q <= flags_q[4][FLAGS_W-2:0];
    colour_out_q <= colour_q[4];
  end

  assign cov_valid = valid_q[5];
  assign {cov_first, cov_last, cov_strip_last, cov_pixels} = flags_out_q;
  assign cov_colour = colour_out_q;
  assign coverage = coverage_q;

endmodule

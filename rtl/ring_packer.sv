// Ring word packer
// Finished spans arrive in pixel order and we gather them into 8-pixel ring words, writing a word as
// soon as its last pixel is in. We work in pixel pairs because every span and every column holds an
// even number of pixels. A span is never wider than a word, so it completes at most one word and the
// ring sees at most one write a cycle. Column and display ends fall on word boundaries, so nothing is
// left over at the end of a line.
module ring_packer
  import olc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    span_valid,
  input  logic                    span_strip_last,
  input  logic [SPAN_COUNT_W-1:0] span_pixels,
  input  logic [32*SPAN_PX-1:0]   span_data,

  output logic                    wr_valid,
  output logic                    wr_strip_last,
  output logic [255:0]            wr_data
);

  localparam int SPAN_PAIRS = SPAN_PX / 2;
  localparam int WORD_PAIRS = WORD_PX / 2;
  localparam int HELD_PAIRS = WORD_PAIRS - 1;
  localparam int MERGED_PAIRS = WORD_PAIRS + HELD_PAIRS;

  // Span capture. The accumulator then drives a single load, as it did when it fed the ring directly.
  logic                        in_valid_q;
  logic                        in_strip_last_q;
  logic [2:0]                  in_pairs_q;
  logic [SPAN_PAIRS-1:0][63:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (span_valid) begin
      in_strip_last_q <= span_strip_last;
      in_pairs_q <= 3'(span_pixels >> 1);
      in_data_q <= span_data;
    end
  end

  // Held pair count. Whether the captured span completes a word is decided while it is captured,
  // so that the ring write enable and its wide fan-out start at a flop.
  logic [1:0] fill_q;
  logic [2:0] total;
  logic [1:0] fill_d;
  logic       complete_q;

  assign total = 3'(fill_q) + in_pairs_q;

  always_comb begin
    fill_d = fill_q;
    if (in_valid_q) begin
      fill_d = complete_q ? 2'(total - 3'(WORD_PAIRS)) : 2'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
      complete_q <= 1'b0;
    end else begin
      fill_q <= fill_d;
      complete_q <= span_valid && (3'(fill_d) + 3'(span_pixels >> 1) >= 3'(WORD_PAIRS));
    end
  end

  // Held pairs followed by the new span. Each merged pair has its own copy of the fill count to keep
  // the select fan-out small.
  logic [HELD_PAIRS-1:0][63:0]   held_q;
  logic [MERGED_PAIRS-1:0][1:0]  select_q;
  logic [MERGED_PAIRS-1:0][63:0] merged;

  always_ff @(posedge clk) begin
    for (int k = 0; k < MERGED_PAIRS; k++) begin
      select_q[k] <= fill_d;
    end
  end

  for (genvar k = 0; k < MERGED_PAIRS; k++) begin : g_merge
    logic [HELD_PAIRS:0][63:0] choice;

    for (genvar f = 0; f <= HELD_PAIRS; f++) begin : g_fill
      if (k < f) begin : g_held
        assign choice[f] = held_q[k];
      end else if (k - f < SPAN_PAIRS) begin : g_span
        assign choice[f] = in_data_q[k-f];
      end else begin : g_empty
        assign choice[f] = '0;
      end
    end

    assign merged[k] = choice[select_q[k]];
  end

  // Word out and carry
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      for (int k = 0; k < HELD_PAIRS; k++) begin
        held_q[k] <= complete_q ? merged[k+WORD_PAIRS] : merged[k];
      end
    end
  end

  assign wr_valid = complete_q;
  assign wr_strip_last = complete_q && in_strip_last_q;
  assign wr_data = merged[WORD_PAIRS-1:0];

  word_decision : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    complete_q == (in_valid_q && total >= 3'(WORD_PAIRS)));
  strip_end_aligned : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid_q && in_strip_last_q |-> total == 3'(WORD_PAIRS));

endmodule

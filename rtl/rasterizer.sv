// Strip walker
// We visit line 0 and then line 1 column by column, cutting each column into spans of SPAN_PX pixels
// from its left edge, and for each span issue the active primitives of its column lowest index first,
// one per cycle. The last span of a column is narrower when SPAN_PX does not divide the column's pixels.
// A span with no primitive still takes one cycle and yields an empty beat. The next span's mask is
// fetched one span ahead so that spans follow without a bubble. Each beat reads its edge word and colour
// and leaves this module in the cycle both reads return.
module rasterizer
  import olc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_en,

  input  logic                    rs_start,
  output logic                    rs_ready,
  input  logic                    rs_edge_bank,
  input  logic                    rs_frame_bank,
  input  logic [7:0]              rs_width_words,
  output logic                    rs_done,
  input  logic                    slot_free,

  output logic                    tbl_bank,
  output logic [4:0]              tbl_col,
  input  logic [63:0]             tbl_mask,
  input  logic [63:0]             tbl_line0,
  input  logic [63:0]             tbl_line1,
  output logic [5:0]              tbl_idx,
  input  logic [7:0]              tbl_frame_index,

  output logic                    edge_req,
  output logic                    edge_bank,
  output logic [5:0]              edge_addr,
  output logic                    attr_req,
  output logic                    attr_bank,
  output logic [7:0]              attr_addr,

  output logic                    beat_valid,
  output logic                    beat_prim,
  output logic                    beat_first,
  output logic                    beat_last,
  output logic                    beat_strip_last,
  output logic                    beat_line,
  output logic [10:0]             beat_first_px,
  output logic [SPAN_COUNT_W-1:0] beat_pixels
);

  // Beat tag {prim, first, last, strip_last, line, first pixel, pixels}
  localparam int TAG_W = 16 + SPAN_COUNT_W;
  localparam int TAG_PRIM = TAG_W - 1;
  localparam int TAG_STRIP_LAST = TAG_W - 4;
  localparam int STAGES = 5;

  logic gclk;
  logic busy_q;
  logic busy_d;

  logic       edge_bank_q;
  logic       frame_bank_q;
  logic [4:0] last_column_q;
  logic [6:0] last_column_px_q;

  logic       fetch_valid_q;
  logic       fetch_line_q;
  logic [4:0] fetch_column_q;
  logic [5:0] fetch_offset_q;

  logic                    next_valid_q;
  logic [63:0]             next_mask_q;
  logic                    next_line_q;
  logic [10:0]             next_first_px_q;
  logic [SPAN_COUNT_W-1:0] next_pixels_q;
  logic                    next_last_q;

  logic        next_single_q;

  logic                    cur_valid_q;
  logic [63:0]             cur_mask_q;
  logic                    cur_end_q;
  logic                    cur_first_q;
  logic                    cur_line_q;
  logic [10:0]             cur_first_px_q;
  logic [SPAN_COUNT_W-1:0] cur_pixels_q;
  logic                    cur_last_q;

  logic [STAGES:1]            valid_q;
  logic [STAGES:1][TAG_W-1:0] tag_q;
  logic [5:0]                 index_q;
  logic [5:0]                 issue_index_q;
  logic [7:0]                 frame_index_q;
  logic                       read_q;
  logic                       done_q;
  logic                       ready_q;

  // Datapath clock, running from strip start to the last read return
  clock_gate u_gate (
    .clk(clk),
    .enable(rs_start || busy_q),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Bits of a mask that have a set bit below them
  function automatic logic [63:0] above_lowest(logic [63:0] mask);
    logic [63:0] lower_set;
    lower_set = mask;
    for (int step = 1; step < 64; step = step * 2) begin
      lower_set = lower_set | (lower_set << step);
    end
    return mask & (lower_set << 1);
  endfunction

  // Lowest active primitive of the current span. Whether the span ends with this beat is kept in
  // a flop one beat ahead, so the wide mask and fetch enables hang off a register.
  logic [63:0] lowest;
  logic [63:0] remaining;
  logic        remaining_single;
  logic [5:0]  lowest_index;
  logic        span_end;
  logic        cur_take;
  logic        next_take;

  assign remaining = above_lowest(cur_mask_q);
  assign lowest = cur_mask_q & ~remaining;
  assign remaining_single = ~|above_lowest(remaining);
  assign span_end = cur_end_q;

  always_comb begin
    lowest_index = '0;
    for (int i = 0; i < 64; i++) begin
      if (lowest[i]) begin
        lowest_index = lowest_index | 6'(i);
      end
    end
  end

  assign cur_take = !cur_valid_q || span_end;
  assign next_take = !next_valid_q || cur_take;

  // Mask fetch, one span ahead
  logic [63:0] fetch_mask;

  assign tbl_bank = edge_bank_q;
  assign tbl_col = fetch_column_q;
  assign fetch_mask = tbl_mask & (fetch_line_q ? tbl_line1 : tbl_line0);

  // Span position. Every column holds 64 pixels except the display's last, which holds 8 to 64.
  logic                    fetch_last_column;
  logic [6:0]              fetch_column_px;
  logic [6:0]              fetch_left;
  logic                    fetch_column_end;
  logic                    fetch_line_end;
  logic [SPAN_COUNT_W-1:0] fetch_pixels;

  assign fetch_last_column = (fetch_column_q == last_column_q);
  assign fetch_column_px = fetch_last_column ? last_column_px_q : 7'(COL_PX);
  assign fetch_left = fetch_column_px - 7'(fetch_offset_q);
  assign fetch_column_end = (fetch_left <= 7'(SPAN_PX));
  assign fetch_line_end = fetch_column_end && fetch_last_column;
  assign fetch_pixels = fetch_column_end ? SPAN_COUNT_W'(fetch_left) : SPAN_COUNT_W'(SPAN_PX);

  // Walk control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      cur_valid_q <= 1'b0;
    end else begin
      busy_q <= busy_d;
      if (rs_start) begin
        fetch_valid_q <= 1'b1;
      end else if (next_take && fetch_valid_q && fetch_line_q && fetch_line_end) begin
        fetch_valid_q <= 1'b0;
      end
      if (next_take) begin
        next_valid_q <= fetch_valid_q;
      end
      if (cur_take) begin
        cur_valid_q <= next_valid_q;
      end
    end
  end

  // Walk datapath
  always_ff @(posedge gclk) begin
    if (rs_start) begin
      edge_bank_q <= rs_edge_bank;
      frame_bank_q <= rs_frame_bank;
      last_column_q <= 5'((rs_width_words - 8'd1) >> 3);
      last_column_px_q <= {rs_width_words[2:0] - 3'd1, 3'd0} + 7'd8;
      fetch_line_q <= 1'b0;
      fetch_column_q <= '0;
      fetch_offset_q <= '0;
    end else if (next_take && fetch_valid_q) begin
      if (fetch_line_end) begin
        fetch_line_q <= 1'b1;
        fetch_column_q <= '0;
        fetch_offset_q <= '0;
      end else if (fetch_column_end) begin
        fetch_column_q <= fetch_column_q + 5'd1;
        fetch_offset_q <= '0;
      end else begin
        fetch_offset_q <= fetch_offset_q + 6'(SPAN_PX);
      end
    end

    if (next_take) begin
      next_mask_q <= fetch_mask;
      next_single_q <= ~|above_lowest(fetch_mask);
      next_line_q <= fetch_line_q;
      next_first_px_q <= {fetch_column_q, fetch_offset_q};
      next_pixels_q <= fetch_pixels;
      next_last_q <= fetch_line_q && fetch_line_end;
    end

    if (cur_take) begin
      cur_mask_q <= next_mask_q;
      cur_end_q <= next_single_q;
      cur_first_q <= 1'b1;
      cur_line_q <= next_line_q;
      cur_first_px_q <= next_first_px_q;
      cur_pixels_q <= next_pixels_q;
      cur_last_q <= next_last_q;
    end else begin
      cur_mask_q <= remaining;
      cur_end_q <= remaining_single;
      cur_first_q <= 1'b0;
    end
  end

  // Beat pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      read_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], cur_valid_q};
      read_q <= valid_q[1] && tag_q[1][TAG_PRIM];
    end
  end

  always_ff @(posedge gclk) begin
    tag_q[1] <= {|cur_mask_q, cur_first_q, span_end, span_end && cur_last_q, cur_line_q, cur_first_px_q,
                 cur_pixels_q};
    for (int s = 2; s <= STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
    index_q <= lowest_index;
    issue_index_q <= index_q;
    frame_index_q <= tbl_frame_index;
  end

  // Edge and colour reads, issued together one cycle after the table lookup
  assign tbl_idx = index_q;
  assign edge_req = read_q;
  assign edge_bank = edge_bank_q;
  assign edge_addr = issue_index_q;
  assign attr_req = read_q;
  assign attr_bank = frame_bank_q;
  assign attr_addr = frame_index_q;

  assign beat_valid = valid_q[STAGES];
  assign {beat_prim, beat_first, beat_last, beat_strip_last, beat_line, beat_first_px, beat_pixels} = tag_q[STAGES];

  // Strip handshake
  logic strip_returned;

  assign strip_returned = valid_q[STAGES] && tag_q[STAGES][TAG_STRIP_LAST];
  assign busy_d = rs_start || (busy_q && !strip_returned);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      done_q <= strip_returned;
      ready_q <= !busy_d && slot_free;
    end
  end

  assign rs_done = done_q;
  assign rs_ready = ready_q;

endmodule

// Raster back end: walker, sample tests, compositor, word packer, strip ring and pixel output
module raster_back
  import olc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // Strip start
  input  logic         rs_start,
  output logic         rs_ready,
  input  logic         rs_edge_bank,
  input  logic         rs_frame_bank,
  input  logic [7:0]   rs_width_words,
  input  logic [8:0]   rs_strip,
  input  logic [8:0]   rs_culled,
  input  logic         rs_overflow,
  output logic         rs_done,

  // Attribute memory
  output logic         attr_req,
  output logic         attr_bank,
  output logic [7:0]   attr_addr,
  input  logic [63:0]  attr_data,

  // Edge memory and tables
  output logic         edge_req,
  output logic         edge_bank,
  output logic [5:0]   edge_addr,
  input  logic [255:0] edge_data,
  output logic         tbl_bank,
  output logic [4:0]   tbl_col,
  input  logic [63:0]  tbl_mask,
  input  logic [63:0]  tbl_line0,
  input  logic [63:0]  tbl_line1,
  output logic [5:0]   tbl_idx,
  input  logic [7:0]   tbl_frame_index,

  // Pixel stream
  output logic [255:0] pix_data,
  output logic         pix_valid,
  output logic         pix_first,
  output logic         pix_last,
  input  logic         pix_ready,
  output logic [8:0]   pix_strip,
  output logic         pix_overflow,
  output logic [8:0]   pix_culled
);

  // Colour words carry 32 stored bits that the raster never uses
  logic unused_attr;

  assign unused_attr = ^attr_data[63:32];

  // Walker
  logic                    slot_free;
  logic                    beat_valid;
  logic                    beat_prim;
  logic                    beat_first;
  logic                    beat_last;
  logic                    beat_strip_last;
  logic                    beat_line;
  logic [10:0]             beat_first_px;
  logic [SPAN_COUNT_W-1:0] beat_pixels;

  rasterizer u_rasterizer (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .rs_start(rs_start),
    .rs_ready(rs_ready),
    .rs_edge_bank(rs_edge_bank),
    .rs_frame_bank(rs_frame_bank),
    .rs_width_words(rs_width_words),
    .rs_done(rs_done),
    .slot_free(slot_free),
    .tbl_bank(tbl_bank),
    .tbl_col(tbl_col),
    .tbl_mask(tbl_mask),
    .tbl_line0(tbl_line0),
    .tbl_line1(tbl_line1),
    .tbl_idx(tbl_idx),
    .tbl_frame_index(tbl_frame_index),
    .edge_req(edge_req),
    .edge_bank(edge_bank),
    .edge_addr(edge_addr),
    .attr_req(attr_req),
    .attr_bank(attr_bank),
    .attr_addr(attr_addr),
    .beat_valid(beat_valid),
    .beat_prim(beat_prim),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_strip_last(beat_strip_last),
    .beat_line(beat_line),
    .beat_first_px(beat_first_px),
    .beat_pixels(beat_pixels)
  );

  // Sample tests
  logic                    cov_valid;
  logic                    cov_first;
  logic                    cov_last;
  logic                    cov_strip_last;
  logic [SPAN_COUNT_W-1:0] cov_pixels;
  logic [31:0]             cov_colour;
  logic [SPAN_PX-1:0][3:0] coverage;

  sample_array u_samples (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .beat_valid(beat_valid),
    .beat_prim(beat_prim),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_strip_last(beat_strip_last),
    .beat_line(beat_line),
    .beat_first_px(beat_first_px),
    .beat_pixels(beat_pixels),
    .edge_data(edge_data),
    .colour(attr_data[31:0]),
    .cov_valid(cov_valid),
    .cov_first(cov_first),
    .cov_last(cov_last),
    .cov_strip_last(cov_strip_last),
    .cov_pixels(cov_pixels),
    .cov_colour(cov_colour),
    .coverage(coverage)
  );

  // Blend
  logic                    span_valid;
  logic                    span_strip_last;
  logic [SPAN_COUNT_W-1:0] span_pixels;
  logic [32*SPAN_PX-1:0]   span_data;

  compositor u_compositor (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(cov_valid),
    .in_first(cov_first),
    .in_last(cov_last),
    .in_strip_last(cov_strip_last),
    .in_pixels(cov_pixels),
    .in_colour(cov_colour),
    .in_coverage(coverage),
    .span_valid(span_valid),
    .span_strip_last(span_strip_last),
    .span_pixels(span_pixels),
    .span_data(span_data)
  );

  // Ring words
  logic         wr_valid;
  logic         wr_strip_last;
  logic [255:0] wr_data;

  ring_packer u_packer (
    .clk(clk),
    .rst(rst),
    .span_valid(span_valid),
    .span_strip_last(span_strip_last),
    .span_pixels(span_pixels),
    .span_data(span_data),
    .wr_valid(wr_valid),
    .wr_strip_last(wr_strip_last),
    .wr_data(wr_data)
  );

  // Ring
  logic              rd_allow;
  logic              rd_issue;
  logic [1:0]        rd_bank;
  logic              rd_first;
  logic              rd_last;
  logic [8:0]        rd_strip;
  logic              rd_overflow;
  logic [8:0]        rd_culled;
  logic [2:0][255:0] rd_data;

  strip_ring u_ring (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .alloc(rs_start),
    .alloc_width_words(rs_width_words),
    .alloc_strip(rs_strip),
    .alloc_overflow(rs_overflow),
    .alloc_culled(rs_culled),
    .slot_free(slot_free),
    .wr_valid(wr_valid),
    .wr_strip_last(wr_strip_last),
    .wr_data(wr_data),
    .rd_allow(rd_allow),
    .rd_issue(rd_issue),
    .rd_bank(rd_bank),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_strip(rd_strip),
    .rd_overflow(rd_overflow),
    .rd_culled(rd_culled),
    .rd_data(rd_data)
  );

  // Scanout
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_first;
  logic         out_last;
  logic [8:0]   out_strip;
  logic         out_overflow;
  logic [8:0]   out_culled;

  scanout u_scanout (
    .clk(clk),
    .rst(rst),
    .rd_issue(rd_issue),
    .rd_bank(rd_bank),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_strip(rd_strip),
    .rd_overflow(rd_overflow),
    .rd_culled(rd_culled),
    .rd_data(rd_data),
    .rd_allow(rd_allow),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_strip(out_strip),
    .out_overflow(out_overflow),
    .out_culled(out_culled)
  );

  pix_skid u_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data(out_data),
    .in_first(out_first),
    .in_last(out_last),
    .in_strip(out_strip),
    .in_overflow(out_overflow),
    .in_culled(out_culled),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_strip(pix_strip),
    .pix_overflow(pix_overflow),
    .pix_culled(pix_culled),
    .pix_ready(pix_ready)
  );

endmodule

// Geometry front of the strip pipeline: transform, setup and binning, edge memories and strip tables
module geometry #(
  parameter int READ_LATENCY = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  xf_start,
  input  logic [2:0][2:0][23:0] xf_h,
  input  logic [15:0]           xf_cos,
  input  logic [15:0]           xf_sin,
  input  logic [15:0]           xf_ox,
  input  logic [15:0]           xf_oy,
  input  logic [15:0]           xf_pitch,
  input  logic [8:0]            xf_count,
  input  logic                  xf_frame_bank,
  input  logic [8:0]            xf_strip,
  input  logic [7:0]            xf_width_words,
  input  logic                  xf_edge_bank,
  output logic                  xf_done,
  output logic [6:0]            xf_active,
  output logic                  xf_overflow,
  output logic [8:0]            xf_culled,
  output logic                  vtx_req,
  output logic                  vtx_bank,
  output logic [7:0]            vtx_addr,
  input  logic [127:0]          vtx_data,
  input  logic                  edge_req,
  input  logic                  edge_bank,
  input  logic [5:0]            edge_addr,
  output logic [255:0]          edge_data,
  input  logic                  tbl_bank,
  input  logic [4:0]            tbl_col,
  output logic [63:0]           tbl_mask,
  output logic [63:0]           tbl_line0,
  output logic [63:0]           tbl_line1,
  input  logic [5:0]            tbl_idx,
  output logic [7:0]            tbl_frame_index
);

  logic               vert_valid;
  logic signed [15:0] vert_x;
  logic signed [15:0] vert_y;
  logic               vert_ok;

  transform #(
    .READ_LATENCY(READ_LATENCY)
  ) u_transform (
    .clk(clk),
    .rst(rst),
    .start(xf_start),
    .homography(xf_h),
    .pose_cos(xf_cos),
    .pose_sin(xf_sin),
    .pose_ox(xf_ox),
    .pose_oy(xf_oy),
    .pose_pitch(xf_pitch),
    .count(xf_count),
    .frame_bank(xf_frame_bank),
    .vtx_req(vtx_req),
    .vtx_bank(vtx_bank),
    .vtx_addr(vtx_addr),
    .vtx_data(vtx_data),
    .vert_valid(vert_valid),
    .vert_x(vert_x),
    .vert_y(vert_y),
    .vert_ok(vert_ok)
  );

  logic         edge_write;
  logic         write_bank;
  logic [5:0]   write_index;
  logic [251:0] write_edges;
  logic [4:0]   write_first;
  logic [4:0]   write_last;
  logic [1:0]   write_lines;
  logic [7:0]   write_frame_index;
  logic         table_clear;

  setup_bin u_setup (
    .clk(clk),
    .rst(rst),
    .start(xf_start),
    .count(xf_count),
    .strip(xf_strip),
    .width_words(xf_width_words),
    .edge_bank(xf_edge_bank),
    .vert_valid(vert_valid),
    .vert_x(vert_x),
    .vert_y(vert_y),
    .vert_ok(vert_ok),
    .edge_write(edge_write),
    .write_bank(write_bank),
    .write_index(write_index),
    .write_edges(write_edges),
    .write_first(write_first),
    .write_last(write_last),
    .write_lines(write_lines),
    .write_frame_index(write_frame_index),
    .table_clear(table_clear),
    .done(xf_done),
    .active(xf_active),
    .overflow(xf_overflow),
    .culled(xf_culled)
  );

  edge_store u_edges (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .write(edge_write),
    .write_bank(write_bank),
    .write_index(write_index),
    .write_edges(write_edges),
    .edge_req(edge_req),
    .edge_bank(edge_bank),
    .edge_addr(edge_addr),
    .edge_data(edge_data)
  );

  setup_tables u_tables (
    .clk(clk),
    .test_en(test_en),
    .clear(table_clear),
    .write(edge_write),
    .write_bank(write_bank),
    .write_index(write_index),
    .write_first(write_first),
    .write_last(write_last),
    .write_lines(write_lines),
    .write_frame_index(write_frame_index),
    .tbl_bank(tbl_bank),
    .tbl_col(tbl_col),
    .tbl_idx(tbl_idx),
    .tbl_mask(tbl_mask),
    .tbl_line0(tbl_line0),
    .tbl_line1(tbl_line1),
    .tbl_frame_index(tbl_frame_index)
  );

endmodule

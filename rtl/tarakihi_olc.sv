// Overlay reprojector top: resets, ingress, frame store, strip control, geometry and raster back end
module tarakihi_olc (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         pose_valid,
  input  logic [15:0]  pose_yaw_cos,
  input  logic [15:0]  pose_yaw_sin,
  input  logic [15:0]  pose_offset_x,
  input  logic [15:0]  pose_offset_y,
  input  logic [15:0]  pose_pitch,

  input  logic         strip_req,
  input  logic [8:0]   strip_index,
  output logic         strip_ready,

  output logic [255:0] pix_data,
  output logic         pix_valid,
  output logic         pix_first,
  output logic         pix_last,
  input  logic         pix_ready,
  output logic [8:0]   pix_strip,
  output logic         pix_overflow,
  output logic [8:0]   pix_culled,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic rst_core;
  logic rst_core_early;
  logic rst_fab;
  logic rst_fab_early;
  logic rst_read;
  logic rst_parser;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_pin(rst_core_n),
    .rst(rst_core),
    .rst_early(rst_core_early)
  );

  reset_sync u_fab_reset (
    .clk(clk_fab),
    .rst_n_pin(rst_fab_n),
    .rst(rst_fab),
    .rst_early(rst_fab_early)
  );

  reset_sync u_fab_reset_core (
    .clk(clk_core),
    .rst_n_pin(rst_fab_n),
    .rst(rst_read),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_early()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Either reset restarts the parser. The combined reset is registered to keep the OR off the
  // pop path, which costs one cycle after release.
  always_ff @(posedge clk_core) begin
    rst_parser <= rst_core || rst_read;
  end

  // Ingress
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic         fifo_pop;

  ingress_fifo u_fifo (
    .clk_fab(clk_fab),
    .rst_fab(rst_fab),
    .rst_fab_early(rst_fab_early),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .clk_core(clk_core),
    .rst_read(rst_read),
    .out_valid(fifo_valid),
    .out_data(fifo_data),
    .out_last(fifo_last),
    .out_pop(fifo_pop)
  );

  // Parser
  logic [1:0]            bank_free;
  logic                  frame_claim;
  logic                  frame_done;
  logic                  frame_drop;
  logic                  frame_bank;
  logic [8:0]            frame_count;
  logic [7:0]            config_width_words;
  logic [8:0]            config_strips;
  logic [2:0][2:0][23:0] config_h;
  logic                  vtx_write;
  logic                  attr_write;
  logic                  write_bank;
  logic [7:0]            write_addr;
  logic [127:0]          write_data;

  packet_parser u_parser (
    .clk(clk_core),
    .rst(rst_parser),
    .test_en(scan_en),
    .in_valid(fifo_valid),
    .in_data(fifo_data),
    .in_last(fifo_last),
    .in_pop(fifo_pop),
    .bank_free(bank_free),
    .frame_claim(frame_claim),
    .frame_done(frame_done),
    .frame_drop(frame_drop),
    .frame_bank(frame_bank),
    .frame_count(frame_count),
    .config_width_words(config_width_words),
    .config_strips(config_strips),
    .config_h(config_h),
    .vtx_write(vtx_write),
    .attr_write(attr_write),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // Frame store
  logic [1:0]                       bank_in_use;
  logic                             swap;
  logic                             front_valid;
  logic                             front_bank;
  logic                             waiting_valid;
  logic                             waiting_bank;
  logic [1:0][7:0]                  bank_width_words;
  logic [1:0][8:0]                  bank_strips;
  logic [1:0][8:0]                  bank_count;
  logic [1:0][2:0][2:0][23:0]       bank_h;
  logic                             vtx_req;
  logic                             vtx_bank;
  logic [7:0]                       vtx_addr;
  logic [127:0]                     vtx_data;
  logic                             attr_req;
  logic                             attr_bank;
  logic [7:0]                       attr_addr;
  logic [63:0]                      attr_data;

  frame_store u_frames (
    .clk(clk_core),
    .rst(rst_core),
    .parser_rst(rst_read),
    .test_en(scan_en),
    .frame_claim(frame_claim),
    .frame_done(frame_done),
    .frame_drop(frame_drop),
    .frame_bank(frame_bank),
    .frame_count(frame_count),
    .config_width_words(config_width_words),
    .config_strips(config_strips),
    .config_h(config_h),
    .vtx_write(vtx_write),
    .attr_write(attr_write),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_data(write_data),
    .bank_free(bank_free),
    .bank_in_use(bank_in_use),
    .swap(swap),
    .front_valid(front_valid),
    .front_bank(front_bank),
    .waiting_valid(waiting_valid),
    .waiting_bank(waiting_bank),
    .bank_width_words(bank_width_words),
    .bank_strips(bank_strips),
    .bank_count(bank_count),
    .bank_h(bank_h),
    .vtx_req(vtx_req),
    .vtx_bank(vtx_bank),
    .vtx_addr(vtx_addr),
    .vtx_data(vtx_data),
    .attr_req(attr_req),
    .attr_bank(attr_bank),
    .attr_addr(attr_addr),
    .attr_data(attr_data)
  );

  // Pose
  logic [15:0] latched_cos;
  logic [15:0] latched_sin;
  logic [15:0] latched_ox;
  logic [15:0] latched_oy;
  logic [15:0] latched_pitch;

  pose_latch u_pose (
    .clk(clk_core),
    .rst(rst_core),
    .pose_valid(pose_valid),
    .pose_yaw_cos(pose_yaw_cos),
    .pose_yaw_sin(pose_yaw_sin),
    .pose_offset_x(pose_offset_x),
    .pose_offset_y(pose_offset_y),
    .pose_pitch(pose_pitch),
    .latched_cos(latched_cos),
    .latched_sin(latched_sin),
    .latched_ox(latched_ox),
    .latched_oy(latched_oy),
    .latched_pitch(latched_pitch)
  );

  // Strip control
  logic                  xf_start;
  logic [2:0][2:0][23:0] xf_h;
  logic [15:0]           xf_cos;
  logic [15:0]           xf_sin;
  logic [15:0]           xf_ox;
  logic [15:0]           xf_oy;
  logic [15:0]           xf_pitch;
  logic [8:0]            xf_count;
  logic                  xf_frame_bank;
  logic [8:0]            xf_strip;
  logic [7:0]            xf_width_words;
  logic                  xf_edge_bank;
  logic                  xf_done;
  // The raster stage reads the active count from the tables, so it is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]            xf_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  xf_overflow;
  logic [8:0]            xf_culled;
  logic                  rs_start;
  logic                  rs_ready;
  logic                  rs_edge_bank;
  logic                  rs_frame_bank;
  logic [7:0]            rs_width_words;
  logic [8:0]            rs_strip;
  logic [8:0]            rs_culled;
  logic                  rs_overflow;
  logic                  rs_done;

  strip_control u_ctrl (
    .clk(clk_core),
    .rst(rst_core),
    .rst_early(rst_core_early),
    .test_en(scan_en),
    .strip_req(strip_req),
    .strip_index(strip_index),
    .strip_ready(strip_ready),
    .pose_cos(latched_cos),
    .pose_sin(latched_sin),
    .pose_ox(latched_ox),
    .pose_oy(latched_oy),
    .pose_pitch(latched_pitch),
    .front_valid(front_valid),
    .front_bank(front_bank),
    .waiting_valid(waiting_valid),
    .waiting_bank(waiting_bank),
    .bank_width_words(bank_width_words),
    .bank_strips(bank_strips),
    .bank_count(bank_count),
    .bank_h(bank_h),
    .swap(swap),
    .bank_in_use(bank_in_use),
    .xf_start(xf_start),
    .xf_h(xf_h),
    .xf_cos(xf_cos),
    .xf_sin(xf_sin),
    .xf_ox(xf_ox),
    .xf_oy(xf_oy),
    .xf_pitch(xf_pitch),
    .xf_count(xf_count),
    .xf_frame_bank(xf_frame_bank),
    .xf_strip(xf_strip),
    .xf_width_words(xf_width_words),
    .xf_edge_bank(xf_edge_bank),
    .xf_done(xf_done),
    .xf_overflow(xf_overflow),
    .xf_culled(xf_culled),
    .rs_start(rs_start),
    .rs_ready(rs_ready),
    .rs_edge_bank(rs_edge_bank),
    .rs_frame_bank(rs_frame_bank),
    .rs_width_words(rs_width_words),
    .rs_strip(rs_strip),
    .rs_culled(rs_culled),
    .rs_overflow(rs_overflow),
    .rs_done(rs_done)
  );

  // Transform and setup
  logic         edge_req;
  logic         edge_bank;
  logic [5:0]   edge_addr;
  logic [255:0] edge_data;
  logic         tbl_bank;
  logic [4:0]   tbl_col;
  logic [63:0]  tbl_mask;
  logic [63:0]  tbl_line0;
  logic [63:0]  tbl_line1;
  logic [5:0]   tbl_idx;
  logic [7:0]   tbl_frame_index;

  geometry u_geometry (
    .clk(clk_core),
    .rst(rst_core),
    .test_en(scan_en),
    .xf_start(xf_start),
    .xf_h(xf_h),
    .xf_cos(xf_cos),
    .xf_sin(xf_sin),
    .xf_ox(xf_ox),
    .xf_oy(xf_oy),
    .xf_pitch(xf_pitch),
    .xf_count(xf_count),
    .xf_frame_bank(xf_frame_bank),
    .xf_strip(xf_strip),
    .xf_width_words(xf_width_words),
    .xf_edge_bank(xf_edge_bank),
    .xf_done(xf_done),
    .xf_active(xf_active),
    .xf_overflow(xf_overflow),
    .xf_culled(xf_culled),
    .vtx_req(vtx_req),
    .vtx_bank(vtx_bank),
    .vtx_addr(vtx_addr),
    .vtx_data(vtx_data),
    .edge_req(edge_req),
    .edge_bank(edge_bank),
    .edge_addr(edge_addr),
    .edge_data(edge_data),
    .tbl_bank(tbl_bank),
    .tbl_col(tbl_col),
    .tbl_mask(tbl_mask),
    .tbl_line0(tbl_line0),
    .tbl_line1(tbl_line1),
    .tbl_idx(tbl_idx),
    .tbl_frame_index(tbl_frame_index)
  );

  // Raster, compositor, ring and scanout
  raster_back u_back (
    .clk(clk_core),
    .rst(rst_core),
    .test_en(scan_en),
    .rs_start(rs_start),
    .rs_ready(rs_ready),
    .rs_edge_bank(rs_edge_bank),
    .rs_frame_bank(rs_frame_bank),
    .rs_width_words(rs_width_words),
    .rs_strip(rs_strip),
    .rs_culled(rs_culled),
    .rs_overflow(rs_overflow),
    .rs_done(rs_done),
    .attr_req(attr_req),
    .attr_bank(attr_bank),
    .attr_addr(attr_addr),
    .attr_data(attr_data),
    .edge_req(edge_req),
    .edge_bank(edge_bank),
    .edge_addr(edge_addr),
    .edge_data(edge_data),
    .tbl_bank(tbl_bank),
    .tbl_col(tbl_col),
    .tbl_mask(tbl_mask),
    .tbl_line0(tbl_line0),
    .tbl_line1(tbl_line1),
    .tbl_idx(tbl_idx),
    .tbl_frame_index(tbl_frame_index),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .pix_strip(pix_strip),
    .pix_overflow(pix_overflow),
    .pix_culled(pix_culled)
  );

endmodule

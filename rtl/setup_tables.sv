// Per-strip tables, double-buffered by edge bank. Each active primitive keeps the first and last
// column of its bounding box, its two line bits and its frame index, and a count per bank marks
// which entries hold the current strip. The column mask is formed on read by comparing tbl_col
// against every entry's column run, and entries at or above the count read as zero.
module setup_tables (
  input  logic        clk,
  input  logic        test_en,
  input  logic        clear,
  input  logic        write,
  input  logic        write_bank,
  input  logic [5:0]  write_index,
  input  logic [4:0]  write_first,
  input  logic [4:0]  write_last,
  input  logic [1:0]  write_lines,
  input  logic [7:0]  write_frame_index,
  input  logic        tbl_bank,
  input  logic [4:0]  tbl_col,
  input  logic [5:0]  tbl_idx,
  output logic [63:0] tbl_mask,
  output logic [63:0] tbl_line0,
  output logic [63:0] tbl_line1,
  output logic [7:0]  tbl_frame_index
);

  logic [6:0]       count [2];
  logic [63:0][4:0] first [2];
  logic [63:0][4:0] last [2];
  logic [63:0][1:0] lines [2];
  logic [63:0][7:0] frame_index [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    setup_table_bank u_bank (
      .clk(clk),
      .test_en(test_en),
      .clear(clear && write_bank == 1'(b)),
      .write(write && write_bank == 1'(b)),
      .write_index(write_index),
      .write_first(write_first),
      .write_last(write_last),
      .write_lines(write_lines),
      .write_frame_index(write_frame_index),
      .count(count[b]),
      .first(first[b]),
      .last(last[b]),
      .lines(lines[b]),
      .frame_index(frame_index[b])
    );
  end

  // Read side
  logic [6:0] read_count;

  assign read_count = count[tbl_bank];

  // Both banks compare tbl_col against their runs and tbl_bank picks a result late, because a
  // select ahead of the compares would fan out to all 640 run bits. A column of 24 or more fails
  // every compare since no run ends above 23.
  for (genvar i = 0; i < 64; i++) begin : g_read
    logic [1:0] hit;

    for (genvar b = 0; b < 2; b++) begin : g_hit
      assign hit[b] = count[b] > 7'(i) && tbl_col >= first[b][i] && tbl_col <= last[b][i];
    end

    assign tbl_mask[i] = hit[tbl_bank];
    assign tbl_line0[i] = read_count > 7'(i) && lines[tbl_bank][i][0];
    assign tbl_line1[i] = read_count > 7'(i) && lines[tbl_bank][i][1];
  end

  assign tbl_frame_index = 7'(tbl_idx) < read_count ? frame_index[tbl_bank][tbl_idx] : '0;

endmodule

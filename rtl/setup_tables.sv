// Per-strip tables, double-buffered by edge bank: column masks, line bits and frame indices
module setup_tables (
  input  logic        clk,
  input  logic        test_en,
  input  logic        clear,
  input  logic        write,
  input  logic        write_bank,
  input  logic [5:0]  write_index,
  input  logic [23:0] write_cols,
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

  logic [63:0][23:0] cols [2];
  logic [63:0][1:0]  lines [2];
  logic [63:0][7:0]  frame_index [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    setup_table_bank u_bank (
      .clk(clk),
      .test_en(test_en),
      .clear(clear && write_bank == 1'(b)),
      .write(write && write_bank == 1'(b)),
      .write_index(write_index),
      .write_cols(write_cols),
      .write_lines(write_lines),
      .write_frame_index(write_frame_index),
      .cols(cols[b]),
      .lines(lines[b]),
      .frame_index(frame_index[b])
    );
  end

  // Read side
  for (genvar i = 0; i < 64; i++) begin : g_read
    assign tbl_mask[i] = tbl_col < 5'd24 ? cols[tbl_bank][i][tbl_col] : 1'b0;
    assign tbl_line0[i] = lines[tbl_bank][i][0];
    assign tbl_line1[i] = lines[tbl_bank][i][1];
  end

  assign tbl_frame_index = frame_index[tbl_bank][tbl_idx];

endmodule

// One copy of the strip tables, each entry on its own gated clock
module setup_table_bank (
  input  logic                 clk,
  input  logic                 test_en,
  input  logic                 clear,
  input  logic                 write,
  input  logic [5:0]           write_index,
  input  logic [4:0]           write_first,
  input  logic [4:0]           write_last,
  input  logic [1:0]           write_lines,
  input  logic [7:0]           write_frame_index,
  output logic [6:0]           count,
  output logic [63:0][4:0]     first,
  output logic [63:0][4:0]     last,
  output logic [63:0][1:0]     lines,
  output logic [63:0][7:0]     frame_index
);

  // Active count, one past the last entry written since setup fills entries in index order
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else if (write) begin
      count <= 7'(write_index) + 7'd1;
    end
  end

  // Entries are never cleared because the count masks everything above it on read
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic       entry_clk;
    logic [4:0] entry_first;
    logic [4:0] entry_last;
    logic [1:0] entry_lines;
    logic [7:0] entry_frame_index;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_index == 6'(i)),
      .test_enable(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_first <= write_first;
      entry_last <= write_last;
      entry_lines <= write_lines;
      entry_frame_index <= write_frame_index;
    end

    assign first[i] = entry_first;
    assign last[i] = entry_last;
    assign lines[i] = entry_lines;
    assign frame_index[i] = entry_frame_index;
  end

endmodule

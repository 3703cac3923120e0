// One bank of the strip tables, on its own gated clock
module setup_table_bank (
  input  logic            clk,
  input  logic            test_en,
  input  logic            clear,
  input  logic            write,
  input  logic [5:0]      write_index,
  input  logic [23:0]     write_cols,
  input  logic [1:0]      write_lines,
  input  logic [7:0]      write_frame_index,
  output logic [63:0][23:0] cols,
  output logic [63:0][1:0]  lines,
  output logic [63:0][7:0]  frame_index
);

  logic bank_clk;

  // The clock runs only while setup clears or writes this bank
  clock_gate u_gate (
    .clk(clk),
    .enable(clear || write),
    .test_enable(test_en),
    .gclk(bank_clk)
  );

  for (genvar i = 0; i < 64; i++) begin : g_entry
    always_ff @(posedge bank_clk) begin
      if (clear) begin
        cols[i] <= '0;
        lines[i] <= '0;
        frame_index[i] <= '0;
      end else if (write && write_index == 6'(i)) begin
        cols[i] <= write_cols;
        lines[i] <= write_lines;
        frame_index[i] <= write_frame_index;
      end
    end
  end

endmodule

// Single-port 64x256 SRAM with registered inputs and a registered read port
module sram_64x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         req,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rd_data
);

  logic         req_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;
  logic         read_q;
  logic [255:0] macro_out;
  logic         macro_clk;

  // Macro inputs straight from flops
  always_ff @(posedge clk) begin
    req_q <= req;
    we_q <= we;
    read_q <= req_q && !we_q;
    if (req) begin
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // The macro's clock runs only in cycles that carry a request
  clock_gate u_macro_gate (
    .clk(clk),
    .enable(req_q),
    .test_enable(test_en),
    .gclk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(req_q),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(macro_out)
  );

  // Macro output straight into flops
  always_ff @(posedge clk) begin
    if (read_q) begin
      rd_data <= macro_out;
    end
  end

endmodule

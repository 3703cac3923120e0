// Edge coefficient memories, one per edge bank; setup writes one bank while the rasterizer reads the other
module edge_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         write,
  input  logic         write_bank,
  input  logic [5:0]   write_index,
  input  logic [251:0] write_edges,
  input  logic         edge_req,
  input  logic         edge_bank,
  input  logic [5:0]   edge_addr,
  output logic [255:0] edge_data
);

  // The wrapper registers its inputs and its output around the macro's own read register
  localparam int READ_LATENCY = 3;

  logic [255:0]            read_data [2];
  logic [READ_LATENCY-1:1] read_pending;
  logic [READ_LATENCY-1:1] read_bank_d;
  logic                    read_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic writing;

    assign writing = write && write_bank == 1'(b);

    sram_64x256 u_sram (
      .clk(clk),
      .test_en(test_en),
      .req(writing || (edge_req && edge_bank == 1'(b))),
      .we(writing),
      .addr(writing ? write_index : edge_addr),
      .wdata({4'h0, write_edges}),
      .rd_data(read_data[b])
    );
  end

  // Output select follows each read and holds until the next one returns
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= (READ_LATENCY - 1)'({read_pending, edge_req});
    end
  end

  always_ff @(posedge clk) begin
    read_bank_d <= (READ_LATENCY - 1)'({read_bank_d, edge_bank});
    if (read_pending[READ_LATENCY - 1]) begin
      read_bank <= read_bank_d[READ_LATENCY - 1];
    end
  end

  assign edge_data = read_data[read_bank];

  bank_conflict : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && edge_req && write_bank == edge_bank));

endmodule

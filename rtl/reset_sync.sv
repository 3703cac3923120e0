// Reset synchronizer: an active-low pin in, an active-high synchronous reset out
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic rst_n_sync;

  sync_bit #(.STAGES(2)) u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(rst_n_sync)
  );

  // Output flop keeps the synchronizer's last stage free of other loads
  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

endmodule

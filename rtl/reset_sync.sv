// Reset synchronizer: an active-low pin in, an active-high synchronous reset out
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic rst_early
);

  logic rst_n_sync;

  sync_bit #(.STAGES(2)) u_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(rst_n_sync)
  );

  // One edge ahead of rst, so that a port's ready flop can be low by the first edge at which
  // the logic behind it samples rst
  assign rst_early = !rst_n_sync;

  // Output flop
  always_ff @(posedge clk) begin
    rst <= !rst_n_sync;
  end

endmodule

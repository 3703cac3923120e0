// Ingress FIFO from clk_fab into clk_core. Beats are written into an 8-entry flop array on
// clk_fab and read on clk_core into an output register, with Gray pointers crossing through
// two-flop synchronizers. Both pointers belong to the fab reset. The read pointer takes it
// through its clk_core copy (rst_read), and s_axis_tready stays low until that copy is seen
// released, so no beat is taken while either side of the FIFO is in reset. rst_fab_early, the
// fab synchronizer's last stage, clears s_axis_tready one edge before rst_fab, so that it is low
// at the first edge where the write side samples its reset.
module ingress_fifo (
  input  logic         clk_fab,
  input  logic         rst_fab,
  input  logic         rst_fab_early,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         clk_core,
  input  logic         rst_read,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         out_pop
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [128:0] entry_q [DEPTH];

  logic [3:0] wr_bin_q;
  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_fab;
  logic [3:0] used;
  logic       write;
  logic       read_reset_fab;
  logic       space_next;
  logic [3:0] rd_bin_q;
  logic [3:0] rd_gray_core;
  logic [3:0] wr_gray_core;
  logic       empty;
  logic       load;

  // Write side

  for (genvar i = 0; i < 4; i++) begin : g_rd_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk(clk_fab),
      .d(rd_gray_core[i]),
      .q(rd_gray_fab[i])
    );
  end

  sync_bit #(.STAGES(2)) u_read_reset_sync (
    .clk(clk_fab),
    .d(rst_read),
    .q(read_reset_fab)
  );

  assign write = s_axis_tvalid && s_axis_tready;
  assign used = wr_bin_q - from_gray(rd_gray_fab);

  // A write in this cycle counts against the space, because tready is one cycle behind
  assign space_next = (used < 4'd7) || (used == 4'd7 && !write);

  always_ff @(posedge clk_fab) begin
    if (rst_fab) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (write) begin
        wr_bin_q <= wr_bin_q + 4'd1;
        wr_gray_q <= to_gray(wr_bin_q + 4'd1);
      end
      s_axis_tready <= space_next && !read_reset_fab && !rst_fab_early;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (write) begin
      entry_q[wr_bin_q[2:0]] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // Read side

  for (genvar i = 0; i < 4; i++) begin : g_wr_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk(clk_core),
      .d(wr_gray_q[i]),
      .q(wr_gray_core[i])
    );
  end

  assign empty = (rd_gray_core == wr_gray_core);
  assign load = !empty && (!out_valid || out_pop);

  always_ff @(posedge clk_core) begin
    if (rst_read) begin
      rd_bin_q <= '0;
      rd_gray_core <= '0;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin_q <= rd_bin_q + 4'd1;
        rd_gray_core <= to_gray(rd_bin_q + 4'd1);
        out_valid <= 1'b1;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Only entries below the synchronized write pointer are read, so they have settled
  always_ff @(posedge clk_core) begin
    if (load) begin
      {out_last, out_data} <= entry_q[rd_bin_q[2:0]];
    end
  end

endmodule

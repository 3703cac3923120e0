// Control outputs from an all-X start, through reset and an idle window after it
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS = 0.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;

  // Data inputs stay unknown, so that only the valid, request and ready pins
  // carry known values into the block.
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'bx;
  logic         pose_valid = 1'b0;
  logic [15:0]  pose_field = 'x;
  logic         strip_req = 1'b0;
  logic [8:0]   strip_index = 'x;
  logic         pix_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = 'x;

  logic         s_axis_tready;
  logic         strip_ready;
  logic [255:0] pix_data;
  logic         pix_valid;
  logic         pix_first;
  logic         pix_last;
  logic [8:0]   pix_strip;
  logic         pix_overflow;
  logic [8:0]   pix_culled;
  logic [31:0]  scan_out;

  tarakihi_olc dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pose_valid(pose_valid),
    .pose_yaw_cos(pose_field),
    .pose_yaw_sin(pose_field),
    .pose_offset_x(pose_field),
    .pose_offset_y(pose_field),
    .pose_pitch(pose_field),
    .strip_req(strip_req),
    .strip_index(strip_index),
    .strip_ready(strip_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .pix_strip(pix_strip),
    .pix_overflow(pix_overflow),
    .pix_culled(pix_culled),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2) clk_fab = ~clk_fab;
  end

  // Checked outputs
  localparam int OUTPUTS = 8;
  string name [OUTPUTS] = '{"s_axis_tready", "strip_ready", "pix_valid", "pix_first", "pix_last",
                            "pix_overflow", "pix_strip", "pix_culled"};
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  int window = 200;
  bit checking = 1'b0;
  bit sideband_when_valid = 1'b0;
  int core_cycle = 0;

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(s_axis_tready);
      1: return $isunknown(strip_ready);
      2: return $isunknown(pix_valid);
      3: return $isunknown(pix_first);
      4: return $isunknown(pix_last);
      5: return $isunknown(pix_overflow);
      6: return $isunknown(pix_strip);
      default: return $isunknown(pix_culled);
    endcase
  endfunction

  function automatic string pad(string text);
    while (text.len() < 14) text = {text, " "};
    return text;
  endfunction

  function automatic void note(int index, int cycle);
    if (!is_unknown(index)) return;
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = cycle;
      $display("%s is unknown %0d clk_core cycles after release", name[index], cycle);
    end
    unknown_cycles[index]++;
  endfunction

  // Outputs are read at the falling edge, half a period after their flops load.
  // With +sideband_when_valid the sideband counts only while pix_valid is high.
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycle++;
      for (int index = 1; index < OUTPUTS; index++) begin
        if (index < 3 || !sideband_when_valid || pix_valid !== 1'b0) note(index, core_cycle);
      end
    end
  end

  always @(negedge clk_fab) begin
    if (checking) note(0, core_cycle);
  end

  initial begin
    int failed;

    void'($value$plusargs("window=%d", window));
    sideband_when_valid = $test$plusargs("sideband_when_valid");
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // Resets for their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        @(negedge clk_fab) rst_fab_n = 1'b1;
      end
    join

    checking = 1'b1;
    repeat (window) @(negedge clk_core);
    #(FAB_PERIOD_NS);
    checking = 1'b0;

    // Results
    $display("output          unknown cycles  first unknown");
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s  %14d  %13d", pad(name[index]), unknown_cycles[index], first_unknown[index]);
      if (unknown_cycles[index] > 0) failed++;
    end
    if (failed > 0) begin
      $error("four-state: %0d control outputs unknown within %0d clk_core cycles after reset", failed, window);
    end else begin
      $display("four-state: every control output known for %0d clk_core cycles after reset", window);
    end
    $finish;
  end

endmodule

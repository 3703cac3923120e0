// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int CORE_CHAINS = 30;
  localparam int MAX_LENGTH = 600;
  localparam int PATTERN_BITS = MAX_LENGTH + 64;
  localparam real PERIOD_NS = 10.0;
  // clk_fab is offset from clk_core so that the two domains never share an edge
  localparam real FAB_PHASE_NS = 3.7;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic         s_axis_tready;
  logic         strip_ready;
  logic [255:0] pix_data;
  logic         pix_valid;
  logic         pix_first;
  logic         pix_last;
  logic [8:0]   pix_strip;
  logic         pix_overflow;
  logic [8:0]   pix_culled;

  tarakihi_olc dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .pose_valid(1'b0),
    .pose_yaw_cos(16'd0),
    .pose_yaw_sin(16'd0),
    .pose_offset_x(16'd0),
    .pose_offset_y(16'd0),
    .pose_pitch(16'd0),
    .strip_req(1'b0),
    .strip_index(9'd0),
    .strip_ready(strip_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_ready(1'b0),
    .pix_strip(pix_strip),
    .pix_overflow(pix_overflow),
    .pix_culled(pix_culled),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(FAB_PHASE_NS);
    forever #(PERIOD_NS / 2) clk_fab = ~clk_fab;
  end

  // Chain lengths and patterns
  int length [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  // A 16-bit LFSR for each chain, seeded by its index, so that no two chains
  // carry the same bits and a pattern shifted by a cycle does not match itself.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // Shift one domain's chains. The scan inputs change at the falling edge, and
  // the scan outputs are read there too, half a period after the rising edge.
  // After rising edge n, scan_out[k] holds the bit that entered at edge
  // n - length + 1, inverted once for every flop of the chain.
  task automatic shift(input int first, input int last, input bit fab);
    int edges = MAX_LENGTH + PATTERN_BITS;
    for (int chain = first; chain <= last; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (fab) @(negedge clk_fab);
      else @(negedge clk_core);

      for (int chain = first; chain <= last; chain++) begin
        int bit_index = edge_index - length[chain] + 1;
        logic expected;
        if (bit_index < 0) begin
          if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
            first_known[chain] = edge_index + 1;
          end
        end else if (bit_index < PATTERN_BITS) begin
          if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
            first_known[chain] = edge_index + 1;
          end
          expected = pattern[chain][bit_index] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: bit %0d read %b after edge %0d, expected %b",
                       chain, bit_index, scan_out[chain], edge_index + 1, expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = edge_index + 1 < PATTERN_BITS ? pattern[chain][edge_index + 1] : 1'b0;
      end
    end
  endtask

  initial begin
    string lengths_file;
    int failed;
    bit pass;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_shift_tb: give +lengths=FILE, one hex chain length a line");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      first_known[chain] = -1;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    $readmemh(lengths_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: chain %0d has length %0d in %s", chain, length[chain], lengths_file);
      end
    end
    make_patterns();

    fork
      shift(0, CORE_CHAINS - 1, 1'b0);
      shift(CORE_CHAINS, CHAINS - 1, 1'b1);
    join

    // Results
    $display("chain  clock     length  first known  bits read  mismatches  result");
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = mismatches[chain] == 0 && checked[chain] == PATTERN_BITS && first_known[chain] == length[chain];
      $display("%5d  %s  %6d  %11d  %9d  %10d  %s", chain, chain < CORE_CHAINS ? "clk_core" : "clk_fab ",
               length[chain], first_known[chain], checked[chain], mismatches[chain], pass ? "pass" : "FAIL");
      if (!pass) failed++;
    end

    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule

// Strip control. A request is accepted on strip_req && strip_ready. In the next cycle we swap
// frame banks for strip 0, pick the strip's frame bank and take the newest pose, and in the cycle
// after that we load the rest of its descriptor from that bank. The strip then goes through
// setup (xf_start to xf_done), waits as pending, and enters the raster stage on rs_ready. Every
// stage records the frame bank it holds, so the parser never gets a bank that a strip still reads.
module strip_control
  import olc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,
  input  logic                        test_en,

  // Request pins
  input  logic                        strip_req,
  input  logic [8:0]                  strip_index,
  output logic                        strip_ready,

  // Newest pose
  input  logic [15:0]                 pose_cos,
  input  logic [15:0]                 pose_sin,
  input  logic [15:0]                 pose_ox,
  input  logic [15:0]                 pose_oy,
  input  logic [15:0]                 pose_pitch,

  // Frame banks
  input  logic                        front_valid,
  input  logic                        front_bank,
  input  logic                        waiting_valid,
  input  logic                        waiting_bank,
  input  logic [1:0][7:0]             bank_width_words,
  input  logic [1:0][8:0]             bank_strips,
  input  logic [1:0][8:0]             bank_count,
  input  logic [1:0][2:0][2:0][23:0]  bank_h,
  output logic                        swap,
  output logic [1:0]                  bank_in_use,

  // Setup stage
  output logic                        xf_start,
  output logic [2:0][2:0][23:0]       xf_h,
  output logic [15:0]                 xf_cos,
  output logic [15:0]                 xf_sin,
  output logic [15:0]                 xf_ox,
  output logic [15:0]                 xf_oy,
  output logic [15:0]                 xf_pitch,
  output logic [8:0]                  xf_count,
  output logic                        xf_frame_bank,
  output logic [8:0]                  xf_strip,
  output logic [7:0]                  xf_width_words,
  output logic                        xf_edge_bank,
  input  logic                        xf_done,
  input  logic                        xf_overflow,
  input  logic [8:0]                  xf_culled,

  // Raster stage
  output logic                        rs_start,
  input  logic                        rs_ready,
  output logic                        rs_edge_bank,
  output logic                        rs_frame_bank,
  output logic [7:0]                  rs_width_words,
  output logic [8:0]                  rs_strip,
  output logic [8:0]                  rs_culled,
  output logic                        rs_overflow,
  input  logic                        rs_done
);

  // Acceptance
  logic       accept;
  logic       accept_q;
  logic [8:0] index_q;

  assign accept = strip_req && strip_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      index_q <= strip_index;
    end
  end

  // Frame selection and swap, one cycle after acceptance
  logic select_q;
  logic use_frame_q;
  logic use_bank_q;

  assign swap = accept_q && (index_q == 9'd0) && waiting_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
    end else begin
      select_q <= accept_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_q) begin
      use_frame_q <= swap || front_valid;
      use_bank_q <= swap ? waiting_bank : front_bank;
    end
  end

  // Descriptor, loaded one cycle after the selection
  logic       in_range;
  logic [8:0] count;
  logic       setup_clk;
  logic       setup_busy_q;
  logic       setup_frame_q;
  logic       next_edge_bank_q;

  assign in_range = index_q < bank_strips[use_bank_q];
  assign count = (use_frame_q && in_range) ? bank_count[use_bank_q] : 9'd0;

  clock_gate u_setup_gate (
    .clk(clk),
    .enable(select_q),
    .test_enable(test_en),
    .gclk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    xf_frame_bank <= use_frame_q && use_bank_q;
    xf_h <= use_frame_q ? bank_h[use_bank_q] : '0;
    xf_width_words <= use_frame_q ? bank_width_words[use_bank_q] : DEFAULT_WIDTH_WORDS;
    xf_count <= count;
    xf_strip <= index_q;
    xf_edge_bank <= next_edge_bank_q;
  end

  // The pose is taken one cycle after acceptance, when the latch holds the acceptance-cycle pose
  logic pose_clk;

  clock_gate u_pose_gate (
    .clk(clk),
    .enable(accept_q),
    .test_enable(test_en),
    .gclk(pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    xf_cos <= pose_cos;
    xf_sin <= pose_sin;
    xf_ox <= pose_ox;
    xf_oy <= pose_oy;
    xf_pitch <= pose_pitch;
  end

  // Setup stage
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_busy_q <= 1'b0;
      setup_frame_q <= 1'b0;
      xf_start <= 1'b0;
      next_edge_bank_q <= 1'b0;
    end else begin
      xf_start <= select_q;
      if (accept) begin
        setup_busy_q <= 1'b1;
      end else if (xf_done) begin
        setup_busy_q <= 1'b0;
      end
      if (select_q) begin
        setup_frame_q <= use_frame_q;
        next_edge_bank_q <= !next_edge_bank_q;
      end else if (xf_done) begin
        setup_frame_q <= 1'b0;
      end
    end
  end

  // Pending
  logic pending_q;
  logic pending_frame_q;
  logic pending_load;
  logic pending_clk;

  assign pending_load = setup_busy_q && xf_done;
  assign rs_start = pending_q && rs_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      pending_frame_q <= 1'b0;
    end else if (pending_load) begin
      pending_q <= 1'b1;
      pending_frame_q <= setup_frame_q;
    end else if (rs_start) begin
      pending_q <= 1'b0;
      pending_frame_q <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(test_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    rs_frame_bank <= xf_frame_bank;
    rs_edge_bank <= xf_edge_bank;
    rs_width_words <= xf_width_words;
    rs_strip <= xf_strip;
    rs_culled <= xf_culled;
    rs_overflow <= xf_overflow;
  end

  // Raster stage, oldest strip in entry 0
  logic [1:0] raster_valid_q;
  logic [1:0] raster_frame_q;
  logic [1:0] raster_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      raster_valid_q <= '0;
    end else begin
      case ({rs_start, rs_done})
        2'b10: begin
          raster_valid_q <= {raster_valid_q[0], 1'b1};
        end
        2'b01: begin
          raster_valid_q <= {1'b0, raster_valid_q[1]};
        end
        default: begin
          raster_valid_q <= raster_valid_q;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rs_done) begin
      raster_frame_q[0] <= raster_frame_q[1];
      raster_bank_q[0] <= raster_bank_q[1];
    end
    if (rs_start) begin
      if (!raster_valid_q[0] || (rs_done && !raster_valid_q[1])) begin
        raster_frame_q[0] <= pending_frame_q;
        raster_bank_q[0] <= rs_frame_bank;
      end else begin
        raster_frame_q[1] <= pending_frame_q;
        raster_bank_q[1] <= rs_frame_bank;
      end
    end
  end

  // Banks held by strips in flight
  for (genvar k = 0; k < 2; k++) begin : g_in_use
    assign bank_in_use[k] = (setup_frame_q && xf_frame_bank == k)
                         || (pending_frame_q && rs_frame_bank == k)
                         || (raster_valid_q[0] && raster_frame_q[0] && raster_bank_q[0] == k)
                         || (raster_valid_q[1] && raster_frame_q[1] && raster_bank_q[1] == k);
  end

  // Ready for the next request. A second strip still in the raster stage keeps us waiting,
  // because the next setup would write its edge bank. rst_early clears it one edge before rst,
  // so it is low at the first edge where this logic is in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      strip_ready <= 1'b0;
    end else begin
      strip_ready <= !rst_early && !accept && !setup_busy_q && !pending_q && !raster_valid_q[1];
    end
  end

  // Pipeline checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(xf_done && (!setup_busy_q || accept_q || select_q || xf_start)))
        else $error("xf_done without a strip in setup");
      assert (!(pending_load && pending_q))
        else $error("setup finished while a strip is pending");
      assert (!(rs_done && !raster_valid_q[0]))
        else $error("rs_done without a strip in the raster stage");
      assert (!(rs_start && raster_valid_q[1] && !rs_done))
        else $error("third strip started in the raster stage");
    end
  end

endmodule

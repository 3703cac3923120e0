// Vertex transform. On start we compose the strip's matrix from the frame homography and the
// pose, then stream the frame's primitives from the vertex memory and re-project one vertex
// every four cycles. Four shared 25x25 multipliers run a static modulo-4 schedule (one vertex
// uses each multiplier at most once per slot), and 1/w comes from a seed table refined by two
// Newton-Raphson steps, bit-exact to the reference model.
module transform
  import olc_pkg::*;
#(
  parameter int READ_LATENCY = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [2:0][2:0][23:0] homography,
  input  logic [15:0]           pose_cos,
  input  logic [15:0]           pose_sin,
  input  logic [15:0]           pose_ox,
  input  logic [15:0]           pose_oy,
  input  logic [15:0]           pose_pitch,
  input  logic [8:0]            count,
  input  logic                  frame_bank,
  output logic                  vtx_req,
  output logic                  vtx_bank,
  output logic [7:0]            vtx_addr,
  input  logic [127:0]          vtx_data,
  output logic                  vert_valid,
  output logic signed [15:0]    vert_x,
  output logic signed [15:0]    vert_y,
  output logic                  vert_ok
);

  // Operand folding into the 25-bit signed multiplier inputs
  function automatic logic signed [24:0] signed24(input logic [23:0] v);
    return {v[23], v};
  endfunction

  function automatic logic signed [24:0] unsigned24(input logic [23:0] v);
    return {1'b0, v};
  endfunction

  function automatic logic signed [24:0] signed16(input logic [15:0] v);
    return {{9{v[15]}}, v};
  endfunction

  function automatic logic signed [24:0] pick(input logic sel, input logic signed [24:0] v);
    return sel ? v : '0;
  endfunction

  // Saturate a 41-bit value shifted right by 14, 8 or 4 to 24 bits
  function automatic logic signed [23:0] sat24(input logic signed [40:0] v, input int shift);
    logic signed [40:0] s;
    s = v >>> shift;
    if (s > 41'sd8388607) begin
      return 24'sh7fffff;
    end
    if (s < -41'sd8388608) begin
      return 24'sh800000;
    end
    return s[23:0];
  endfunction

  // Newton-Raphson correction d = sat((wn * r >> 23) - 2^24, 24)
  function automatic logic signed [23:0] newton_d(input logic [24:0] t);
    if (t[24] && t[23]) begin
      return 24'sh7fffff;
    end
    if (!t[24] && !t[23]) begin
      return 24'sh800000;
    end
    return t[23:0];
  endfunction

  // Newton-Raphson update r - (r * d >> 24), clamped to 0 .. 2^24 - 1
  function automatic logic [23:0] newton_r(input logic [23:0] r, input logic signed [49:0] product);
    logic signed [26:0] next;
    next = $signed({3'b000, r}) - 27'(product >>> 24);
    if (next < 0) begin
      return 24'h000000;
    end
    if (next > 27'sd16777215) begin
      return 24'hffffff;
    end
    return next[23:0];
  endfunction

  // Leading zeros of a 41-bit value
  function automatic logic [5:0] lead_zeros(input logic [40:0] v);
    logic [5:0] n;
    n = 6'd41;
    for (int i = 0; i <= 40; i++) begin
      if (v[i]) begin
        n = 6'(40 - i);
      end
    end
    return n;
  endfunction

  // Round the 12.4 screen position, (a * r + 2^30) >> 31
  function automatic logic signed [18:0] round_screen(input logic [19:0] high);
    return high[19:1] + 19'(high[0]);
  endfunction

  // Strip parameters
  logic signed [23:0] h_q [3][3];
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;
  logic signed [15:0] ox_q;
  logic signed [15:0] oy_q;
  logic signed [15:0] pitch_q;
  logic [8:0]         count_q;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          h_q[i][j] <= homography[i][j];
        end
      end
      cos_q <= pose_cos;
      sin_q <= pose_sin;
      ox_q <= pose_ox;
      oy_q <= pose_oy;
      pitch_q <= pose_pitch;
      count_q <= count;
      vtx_bank <= frame_bank;
    end
  end

  // Compose sequencer
  logic       composing;
  logic [3:0] compose_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      composing <= 1'b0;
    end else if (start) begin
      composing <= count != 9'd0;
    end else if (composing && compose_step == 4'd11) begin
      composing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      compose_step <= 4'd0;
    end else if (composing) begin
      compose_step <= compose_step + 4'd1;
    end
  end

  // Rows are composed in the order 2, 0, 1, so that row 2 is ready for the pitch products.
  // Steps 0, 2, 4 issue the rotation products of a row and steps 1, 3, 5 its offset products.
  logic       issue_rotate;
  logic       issue_offset;
  logic       issue_pitch;
  logic [1:0] issue_row;

  assign issue_rotate = composing && compose_step < 4'd6 && !compose_step[0];
  assign issue_offset = composing && compose_step < 4'd6 && compose_step[0];
  assign issue_pitch = composing && compose_step == 4'd7;
  assign issue_row = compose_step[2:1] == 2'd0 ? 2'd2 : compose_step[2:1] == 2'd1 ? 2'd0 : 2'd1;

  logic signed [23:0] row_h0;
  logic signed [23:0] row_h1;
  logic signed [23:0] row_h2;

  assign row_h0 = h_q[issue_row][0];
  assign row_h1 = h_q[issue_row][1];

  // Stream sequencer
  logic       streaming;
  logic [3:0] stream_step;
  logic [8:0] prim;
  logic       launch;
  logic [1:0] launch_vertex;

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
    end else if (composing && compose_step == 4'd3) begin
      streaming <= 1'b1;
    end else if (streaming && stream_step == 4'd15 && prim == count_q - 9'd1) begin
      streaming <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (composing && compose_step == 4'd3) begin
      stream_step <= 4'd0;
      prim <= 9'd0;
    end else if (streaming) begin
      stream_step <= stream_step + 4'd1;
      if (stream_step == 4'd15) begin
        prim <= prim + 9'd1;
      end
    end
  end

  assign vtx_req = streaming && stream_step == 4'd0;
  assign vtx_addr = prim[7:0];

  // Vertex word, captured READ_LATENCY cycles after the request; its four vertices start one,
  // five, nine and thirteen cycles later
  logic [READ_LATENCY:1] request_d;
  logic [13:1]           capture_d;
  logic [127:0]          vertex_word;
  logic signed [15:0]    vx [5];
  logic signed [15:0]    vy [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_d <= '0;
      capture_d <= '0;
    end else begin
      request_d <= READ_LATENCY'({request_d, vtx_req});
      capture_d <= {capture_d[12:1], request_d[READ_LATENCY]};
    end
  end

  always_ff @(posedge clk) begin
    if (request_d[READ_LATENCY]) begin
      vertex_word <= vtx_data;
    end
  end

  assign launch = capture_d[1] || capture_d[5] || capture_d[9] || capture_d[13];
  assign launch_vertex = capture_d[1] ? 2'd0 : capture_d[5] ? 2'd1 : capture_d[9] ? 2'd2 : 2'd3;

  // Vertex pipeline, vld[k] marks the cycle k after the vertex starts
  logic [27:0] vld;

  always_ff @(posedge clk) begin
    if (rst) begin
      vld <= '0;
    end else begin
      vld <= {vld[26:0], launch};
    end
  end

  // Vertex position, kept until the u and v products at cycle 18
  always_ff @(posedge clk) begin
    if (launch) begin
      vx[0] <= vertex_word[32 * launch_vertex +: 16];
      vy[0] <= vertex_word[32 * launch_vertex + 16 +: 16];
    end
    for (int i = 1; i < 5; i++) begin
      if (vld[4 * i - 1]) begin
        vx[i] <= vx[i - 1];
        vy[i] <= vy[i - 1];
      end
    end
  end

  // Composed matrix
  logic signed [23:0] m [3][3];

  // Per-vertex stage registers
  logic signed [40:0] w_sum;
  logic [5:0]         zeros [5];
  logic               w_low [5];
  logic [23:0]        wn [3];
  logic [23:0]        r0 [2];
  logic signed [23:0] d1;
  logic [23:0]        r1 [2];
  logic signed [23:0] d2;
  logic [23:0]        r2;
  logic signed [40:0] u_sum;
  logic signed [40:0] v_sum;
  logic signed [23:0] a_scaled;
  logic signed [23:0] b_scaled;
  logic               scaled_ok [2];
  logic [23:0]        seed;

  recip_seed u_seed (
    .index(wn[0][22:16]),
    .seed(seed)
  );

  // Multipliers
  logic signed [24:0] mul_a [4];
  logic signed [24:0] mul_b [4];
  logic [3:0]         mul_en;
  logic signed [49:0] mul_p [4];

  for (genvar i = 0; i < 4; i++) begin : g_mul
    mul25 u_mul (
      .clk(clk),
      .en(mul_en[i]),
      .a(mul_a[i]),
      .b(mul_b[i]),
      .p(mul_p[i])
    );
  end

  // Modulo schedule, slot = cycle mod 4:
  //   slot 0: w = m20 X, m21 Y on 0 and 1, final a r, b r on 2 and 3
  //   slot 2: u, v = m00 X, m01 Y, m10 X, m11 Y
  //   slot 3: wn r0, r0 d1, wn r1, r1 d2 on 0 to 3
  logic [5:0] select0;
  logic [5:0] select1;
  logic [4:0] select2;
  logic [3:0] select3;

  assign select0 = {issue_rotate, issue_offset, issue_pitch, vld[0], vld[18], vld[7]};
  assign select1 = {issue_rotate, issue_offset, issue_pitch, vld[0], vld[18], vld[11]};
  assign select2 = {issue_rotate, issue_pitch, vld[24], vld[18], vld[15]};
  assign select3 = {issue_rotate, vld[24], vld[18], vld[19]};

  assign mul_en = {|select3, |select2, |select1, |select0};

  always_comb begin
    mul_a[0] = pick(issue_rotate || issue_offset, signed24(row_h0))
             | pick(issue_pitch || vld[0], signed24(m[2][0]))
             | pick(vld[18], signed24(m[0][0]))
             | pick(vld[7], unsigned24(wn[0]));
    mul_b[0] = pick(issue_rotate, signed16(cos_q))
             | pick(issue_offset, signed16(ox_q))
             | pick(issue_pitch, signed16(pitch_q))
             | pick(vld[0], signed16(vx[0]))
             | pick(vld[18], signed16(vx[4]))
             | pick(vld[7], unsigned24(r0[0]));

    mul_a[1] = pick(issue_rotate || issue_offset, signed24(row_h1))
             | pick(issue_pitch || vld[0], signed24(m[2][1]))
             | pick(vld[18], signed24(m[0][1]))
             | pick(vld[11], unsigned24(r0[1]));
    mul_b[1] = pick(issue_rotate, signed16(sin_q))
             | pick(issue_offset, signed16(oy_q))
             | pick(issue_pitch, signed16(pitch_q))
             | pick(vld[0], signed16(vy[0]))
             | pick(vld[18], signed16(vy[4]))
             | pick(vld[11], signed24(d1));

    mul_a[2] = pick(issue_rotate, signed24(row_h1))
             | pick(issue_pitch, signed24(m[2][2]))
             | pick(vld[24], signed24(a_scaled))
             | pick(vld[18], signed24(m[1][0]))
             | pick(vld[15], unsigned24(wn[2]));
    mul_b[2] = pick(issue_rotate, signed16(cos_q))
             | pick(issue_pitch, signed16(pitch_q))
             | pick(vld[24], unsigned24(r2))
             | pick(vld[18], signed16(vx[4]))
             | pick(vld[15], unsigned24(r1[0]));

    mul_a[3] = pick(issue_rotate, signed24(row_h0))
             | pick(vld[24], signed24(b_scaled))
             | pick(vld[18], signed24(m[1][1]))
             | pick(vld[19], unsigned24(r1[1]));
    mul_b[3] = pick(issue_rotate, signed16(sin_q))
             | pick(vld[24], unsigned24(r2))
             | pick(vld[18], signed16(vy[4]))
             | pick(vld[19], signed24(d2));
  end

  // Compose sums, three cycles after each issue
  logic signed [40:0] compose_sum [3];
  logic [2:0]         sum_step;
  logic [2:0]         final_step;
  logic [1:0]         sum_row;
  logic [1:0]         final_row;

  assign sum_step = 3'(compose_step - 4'd3);
  assign final_step = 3'(compose_step - 4'd4);
  assign sum_row = sum_step[2:1] == 2'd0 ? 2'd2 : sum_step[2:1] == 2'd1 ? 2'd0 : 2'd1;
  assign final_row = final_step[2:1] == 2'd0 ? 2'd2 : final_step[2:1] == 2'd1 ? 2'd0 : 2'd1;
  assign row_h2 = h_q[sum_row][2];

  // The offset h2 and the pitch term m1j enter the sum already scaled by the later right shift,
  // which keeps the final step to one shift and one saturation.
  always_ff @(posedge clk) begin
    if (composing && compose_step >= 4'd3 && compose_step <= 4'd8) begin
      compose_sum[0] <= 41'(mul_p[0]) + 41'(mul_p[1]) + (sum_step[0] ? 41'(row_h2) <<< 8 : 41'sd0);
      compose_sum[1] <= 41'(mul_p[2]) - 41'(mul_p[3]);
    end else if (composing && compose_step == 4'd10) begin
      compose_sum[0] <= 41'(mul_p[0]) + (41'(m[1][0]) <<< 4);
      compose_sum[1] <= 41'(mul_p[1]) + (41'(m[1][1]) <<< 4);
      compose_sum[2] <= 41'(mul_p[2]) + (41'(m[1][2]) <<< 4);
    end
  end

  always_ff @(posedge clk) begin
    if (composing && compose_step >= 4'd4 && compose_step <= 4'd9) begin
      if (!final_step[0]) begin
        m[final_row][0] <= sat24(compose_sum[0], 14);
        m[final_row][1] <= sat24(compose_sum[1], 14);
      end else begin
        m[final_row][2] <= sat24(compose_sum[0], 8);
      end
    end else if (composing && compose_step == 4'd11) begin
      for (int j = 0; j < 3; j++) begin
        m[1][j] <= sat24(compose_sum[j], 4);
      end
    end
  end

  // w, its normalisation and the seed
  always_ff @(posedge clk) begin
    if (vld[3]) begin
      w_sum <= 41'(mul_p[0]) + 41'(mul_p[1]) + (41'(m[2][2]) <<< 8);
    end
    if (vld[4]) begin
      zeros[0] <= lead_zeros(w_sum);
      w_low[0] <= w_sum < 41'(W_MIN);
    end
    if (vld[5]) begin
      wn[0] <= 24'((w_sum << zeros[0]) >> 17);
    end
    if (vld[6]) begin
      r0[0] <= seed;
    end
    for (int i = 1; i < 5; i++) begin
      if (vld[4 * i + 4]) begin
        zeros[i] <= zeros[i - 1];
        w_low[i] <= w_low[i - 1];
      end
    end
    if (vld[9]) begin
      wn[1] <= wn[0];
    end
    if (vld[13]) begin
      wn[2] <= wn[1];
    end
  end

  // Newton-Raphson steps
  always_ff @(posedge clk) begin
    if (vld[10]) begin
      d1 <= newton_d(mul_p[0][47:23]);
      r0[1] <= r0[0];
    end
    if (vld[14]) begin
      r1[0] <= newton_r(r0[1], mul_p[1]);
    end
    if (vld[18]) begin
      d2 <= newton_d(mul_p[2][47:23]);
      r1[1] <= r1[0];
    end
    if (vld[22]) begin
      r2 <= newton_r(r1[1], mul_p[3]);
    end
  end

  // u and v, scaled by 2^-(k + 12); we shift (u << 3) right by k + 15 = 32 - zeros
  logic [4:0]         scale_shift;
  logic signed [43:0] a_wide;
  logic signed [43:0] b_wide;

  assign scale_shift = 5'(6'd32 - zeros[4]);
  assign a_wide = $signed({u_sum, 3'b000}) >>> scale_shift;
  assign b_wide = $signed({v_sum, 3'b000}) >>> scale_shift;

  always_ff @(posedge clk) begin
    if (vld[21]) begin
      u_sum <= 41'(mul_p[0]) + 41'(mul_p[1]) + (41'(m[0][2]) <<< 8);
      v_sum <= 41'(mul_p[2]) + 41'(mul_p[3]) + (41'(m[1][2]) <<< 8);
    end
    if (vld[22]) begin
      a_scaled <= a_wide[23:0];
      b_scaled <= b_wide[23:0];
      scaled_ok[0] <= !w_low[4]
                   && (a_wide[43:23] == '0 || a_wide[43:23] == '1)
                   && (b_wide[43:23] == '0 || b_wide[43:23] == '1);
    end
    if (vld[26]) begin
      scaled_ok[1] <= scaled_ok[0];
    end
  end

  // Screen position
  logic signed [18:0] x_round;
  logic signed [18:0] y_round;

  assign x_round = round_screen(mul_p[2][49:30]);
  assign y_round = round_screen(mul_p[3][49:30]);

  always_ff @(posedge clk) begin
    if (rst) begin
      vert_valid <= 1'b0;
    end else begin
      vert_valid <= vld[27];
    end
  end

  always_ff @(posedge clk) begin
    if (vld[27]) begin
      vert_x <= x_round[15:0];
      vert_y <= y_round[15:0];
      vert_ok <= scaled_ok[1]
              && (x_round[18:15] == '0 || x_round[18:15] == '1)
              && (y_round[18:15] == '0 || y_round[18:15] == '1);
    end
  end

  // Each multiplier serves at most one product per cycle
  schedule_conflict0 : assert property (@(posedge clk) disable iff (rst !== 1'b0) (select0 & (select0 - 6'd1)) == '0);
  schedule_conflict1 : assert property (@(posedge clk) disable iff (rst !== 1'b0) (select1 & (select1 - 6'd1)) == '0);
  schedule_conflict2 : assert property (@(posedge clk) disable iff (rst !== 1'b0) (select2 & (select2 - 5'd1)) == '0);
  schedule_conflict3 : assert property (@(posedge clk) disable iff (rst !== 1'b0) (select3 & (select3 - 4'd1)) == '0);

endmodule

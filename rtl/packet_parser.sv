// Packet parser. We take one beat a cycle from the ingress FIFO, collect CONFIG packets into a
// staging copy that is committed to the pending configuration only on a correct third beat, and
// write FRAME payload into a free frame bank at the primitive index. After reset we discard
// through the next tlast. A FRAME header waits in the FIFO (not popped) while no bank is free.
module packet_parser
  import olc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // FIFO read side
  input  logic                  in_valid,
  input  logic [127:0]          in_data,
  input  logic                  in_last,
  output logic                  in_pop,

  // Bank handshake
  input  logic [1:0]            bank_free,
  output logic                  frame_claim,
  output logic                  frame_done,
  output logic                  frame_drop,
  output logic                  frame_bank,
  output logic [8:0]            frame_count,

  // Pending configuration
  output logic [7:0]            config_width_words,
  output logic [8:0]            config_strips,
  output logic [2:0][2:0][23:0] config_h,

  // Memory writes
  output logic                  vtx_write,
  output logic                  attr_write,
  output logic                  write_bank,
  output logic [7:0]            write_addr,
  output logic [127:0]          write_data
);

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    CONFIG1,
    CONFIG2,
    VERTEX,
    ATTRIBUTE
  } state_t;

  state_t      state_q;
  logic        config_valid;
  logic [7:0]  prim_q;
  logic [7:0]  prim_last_q;
  logic        bank_q;
  logic [7:0]  stage_width_q;
  logic [8:0]  stage_strips_q;
  logic        stage_ok_q;
  logic [4:0][23:0] stage_h_q;

  // Header decode
  logic [3:0] kind;
  logic [8:0] count;
  logic       is_config;
  logic       is_frame;
  logic       frame_ok;
  logic       stall;
  logic       free_pick;

  assign kind = in_data[3:0];
  assign count = in_data[24:16];
  assign is_config = (kind == PKT_CONFIG);
  assign is_frame = (kind == PKT_FRAME);
  assign frame_ok = config_valid && (count <= 9'd256);
  assign free_pick = !bank_free[0];

  assign stall = (state_q == HEADER) && is_frame && frame_ok && (bank_free == 2'b00);
  assign in_pop = in_valid && !stall && !rst;

  // Bank and memory strobes
  logic header_pop;
  logic last_prim;

  assign header_pop = in_pop && (state_q == HEADER);
  assign last_prim = (prim_q == prim_last_q);

  always_comb begin
    frame_claim = header_pop && is_frame && frame_ok;
    frame_done = 1'b0;
    frame_drop = 1'b0;
    if (frame_claim) begin
      frame_done = (count == 9'd0) && in_last;
      frame_drop = (count == 9'd0) != in_last;
    end else if (in_pop && state_q == VERTEX) begin
      frame_drop = in_last;
    end else if (in_pop && state_q == ATTRIBUTE) begin
      frame_done = last_prim && in_last;
      frame_drop = last_prim != in_last;
    end
  end

  assign frame_bank = frame_claim ? free_pick : bank_q;
  assign frame_count = count;
  assign vtx_write = in_pop && (state_q == VERTEX);
  assign attr_write = in_pop && (state_q == ATTRIBUTE);
  assign write_bank = bank_q;
  assign write_addr = prim_q;
  assign write_data = in_data;

  // Packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= DISCARD;
    end else if (in_pop) begin
      case (state_q)
        DISCARD: begin
          if (in_last) state_q <= HEADER;
        end
        HEADER: begin
          if (in_last) state_q <= HEADER;
          else if (is_config) state_q <= CONFIG1;
          else if (is_frame && frame_ok && count != 9'd0) state_q <= VERTEX;
          else state_q <= DISCARD;
        end
        CONFIG1: begin
          state_q <= in_last ? HEADER : CONFIG2;
        end
        CONFIG2: begin
          state_q <= in_last ? HEADER : DISCARD;
        end
        VERTEX: begin
          state_q <= in_last ? HEADER : ATTRIBUTE;
        end
        ATTRIBUTE: begin
          if (in_last) state_q <= HEADER;
          else if (last_prim) state_q <= DISCARD;
          else state_q <= VERTEX;
        end
        default: state_q <= DISCARD;
      endcase
    end
  end

  // Frame counters. They follow the header beat while we wait in HEADER, which keeps the pop
  // decision off their enables.
  always_ff @(posedge clk) begin
    if (state_q == HEADER) begin
      bank_q <= free_pick;
      prim_q <= '0;
      prim_last_q <= count[7:0] - 8'd1;
    end else if (in_pop && state_q == ATTRIBUTE) begin
      prim_q <= prim_q + 8'd1;
    end
  end

  // Configuration staging
  logic stage_load;
  logic commit;
  logic stage_clk;
  logic pending_clk;

  assign stage_load = in_pop && (state_q == CONFIG1);
  assign commit = in_pop && (state_q == CONFIG2) && in_last && stage_ok_q;

  always_ff @(posedge clk) begin
    if (state_q == HEADER) begin
      stage_width_q <= in_data[23:16];
      stage_strips_q <= in_data[40:32];
      stage_ok_q <= (in_data[23:16] != 8'd0) && (in_data[23:16] <= 8'(MAX_WIDTH_WORDS)) && (in_data[40:32] != 9'd0);
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(test_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int i = 0; i < 5; i++) begin
      stage_h_q[i] <= in_data[24 * i +: 24];
    end
  end

  // Pending configuration
  clock_gate u_pending_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(test_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    config_width_words <= stage_width_q;
    config_strips <= stage_strips_q;
    config_h[0][0] <= stage_h_q[0];
    config_h[0][1] <= stage_h_q[1];
    config_h[0][2] <= stage_h_q[2];
    config_h[1][0] <= stage_h_q[3];
    config_h[1][1] <= stage_h_q[4];
    config_h[1][2] <= in_data[23:0];
    config_h[2][0] <= in_data[47:24];
    config_h[2][1] <= in_data[71:48];
    config_h[2][2] <= in_data[95:72];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
    end else if (commit) begin
      config_valid <= 1'b1;
    end
  end

endmodule

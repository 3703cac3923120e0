// Frame store: two frame banks, each a vertex memory, an attribute memory, a state and a copy of
// the configuration taken at the frame header. A bank in LOADING belongs to the parser and any
// other bank to its readers, so each memory port is a plain ownership mux. A strip-0 swap turns
// the oldest waiting bank into FRONT and the old front bank into EMPTY. Strip control keeps an
// emptied bank from the parser until no strip in flight uses it.
module frame_store (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        parser_rst,
  input  logic                        test_en,

  // Parser side
  input  logic                        frame_claim,
  input  logic                        frame_done,
  input  logic                        frame_drop,
  input  logic                        frame_bank,
  input  logic [8:0]                  frame_count,
  input  logic [7:0]                  config_width_words,
  input  logic [8:0]                  config_strips,
  input  logic [2:0][2:0][23:0]       config_h,
  input  logic                        vtx_write,
  input  logic                        attr_write,
  input  logic                        write_bank,
  input  logic [7:0]                  write_addr,
  input  logic [127:0]                write_data,
  output logic [1:0]                  bank_free,

  // Strip control side
  input  logic [1:0]                  bank_in_use,
  input  logic                        swap,
  output logic                        front_valid,
  output logic                        front_bank,
  output logic                        waiting_valid,
  output logic                        waiting_bank,
  output logic [1:0][7:0]             bank_width_words,
  output logic [1:0][8:0]             bank_strips,
  output logic [1:0][8:0]             bank_count,
  output logic [1:0][2:0][2:0][23:0]  bank_h,

  // Vertex read port (geometry)
  input  logic                        vtx_req,
  input  logic                        vtx_bank,
  input  logic [7:0]                  vtx_addr,
  output logic [127:0]                vtx_data,

  // Attribute read port (raster)
  input  logic                        attr_req,
  input  logic                        attr_bank,
  input  logic [7:0]                  attr_addr,
  output logic [63:0]                 attr_data
);

  typedef enum logic [1:0] {
    EMPTY,
    LOADING,
    WAITING,
    FRONT
  } bank_state_t;

  bank_state_t state_q [2];
  logic        older_q;

  // Bank states
  logic [1:0] is_waiting;
  logic [1:0] is_front;
  logic [1:0] is_loading;

  for (genvar k = 0; k < 2; k++) begin : g_flags
    assign is_waiting[k] = (state_q[k] == WAITING);
    assign is_front[k] = (state_q[k] == FRONT);
    assign is_loading[k] = (state_q[k] == LOADING);
  end

  // Free flags are registered to keep the strip bookkeeping off the FIFO pop path. A bank
  // only stops being free through a claim, so masking the claim keeps the flag safe.
  for (genvar k = 0; k < 2; k++) begin : g_free
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_free[k] <= 1'b0;
      end else begin
        bank_free[k] <= (state_q[k] == EMPTY) && !bank_in_use[k] && !(frame_claim && frame_bank == k);
      end
    end
  end

  assign front_valid = |is_front;
  assign front_bank = is_front[1];
  assign waiting_valid = |is_waiting;
  assign waiting_bank = (is_waiting == 2'b11) ? older_q : is_waiting[1];

  for (genvar k = 0; k < 2; k++) begin : g_state
    logic claim;
    logic ends;

    assign claim = frame_claim && (frame_bank == k);
    assign ends = (frame_done || frame_drop) && (frame_bank == k);

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[k] <= EMPTY;
      end else if (swap && waiting_valid && waiting_bank == k) begin
        state_q[k] <= FRONT;
      end else if (swap && waiting_valid && is_front[k]) begin
        state_q[k] <= EMPTY;
      end else if (parser_rst && is_loading[k]) begin
        state_q[k] <= EMPTY;
      end else if (ends && (claim || is_loading[k])) begin
        state_q[k] <= frame_done ? WAITING : EMPTY;
      end else if (claim) begin
        state_q[k] <= LOADING;
      end
    end
  end

  // Age of the two waiting banks, for a swap after reset with both complete
  always_ff @(posedge clk) begin
    if (rst) begin
      older_q <= 1'b0;
    end else if (frame_done) begin
      older_q <= is_waiting[!frame_bank] ? !frame_bank : frame_bank;
    end
  end

  // Bank configuration
  for (genvar k = 0; k < 2; k++) begin : g_config
    logic                  config_clk;
    logic [7:0]            width_q;
    logic [8:0]            strips_q;
    logic [8:0]            count_q;
    logic [2:0][2:0][23:0] h_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(frame_claim && frame_bank == k),
      .test_enable(test_en),
      .gclk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      width_q <= config_width_words;
      strips_q <= config_strips;
      count_q <= frame_count;
      h_q <= config_h;
    end

    assign bank_width_words[k] = width_q;
    assign bank_strips[k] = strips_q;
    assign bank_count[k] = count_q;
    assign bank_h[k] = h_q;
  end

  // Memories
  logic [1:0][127:0] vtx_rd_data;
  logic [1:0][63:0]  attr_rd_data;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic       vtx_mem_req;
    logic       vtx_mem_we;
    logic [7:0] vtx_mem_addr;
    logic       attr_mem_req;
    logic       attr_mem_we;
    logic [7:0] attr_mem_addr;

    always_comb begin
      if (is_loading[k]) begin
        vtx_mem_req = vtx_write && (write_bank == k);
        vtx_mem_we = 1'b1;
        vtx_mem_addr = write_addr;
        attr_mem_req = attr_write && (write_bank == k);
        attr_mem_we = 1'b1;
        attr_mem_addr = write_addr;
      end else begin
        vtx_mem_req = vtx_req && (vtx_bank == k);
        vtx_mem_we = 1'b0;
        vtx_mem_addr = vtx_addr;
        attr_mem_req = attr_req && (attr_bank == k);
        attr_mem_we = 1'b0;
        attr_mem_addr = attr_addr;
      end
    end

    sram_256x128 u_vtx (
      .clk(clk),
      .test_en(test_en),
      .req(vtx_mem_req),
      .we(vtx_mem_we),
      .addr(vtx_mem_addr),
      .wdata(write_data),
      .rd_data(vtx_rd_data[k])
    );

    sram_256x64 u_attr (
      .clk(clk),
      .test_en(test_en),
      .req(attr_mem_req),
      .we(attr_mem_we),
      .addr(attr_mem_addr),
      .wdata(write_data[63:0]),
      .rd_data(attr_rd_data[k])
    );

    // Ownership checks
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(is_loading[k] && vtx_req && vtx_bank == k))
          else $error("vertex read of bank %0d while it is loading", k);
        assert (!(is_loading[k] && attr_req && attr_bank == k))
          else $error("attribute read of bank %0d while it is loading", k);
        assert (!((vtx_write || attr_write) && write_bank == k && !is_loading[k]))
          else $error("parser write to bank %0d, which it does not own", k);
      end
    end
  end

  // Read data select. It follows the wrapper's input, read and output stages, so it
  // changes with rd_data and holds with it until the next read.
  logic vtx_req_d1;
  logic vtx_req_d2;
  logic vtx_bank_d1;
  logic vtx_bank_d2;
  logic vtx_bank_d3;
  logic attr_req_d1;
  logic attr_req_d2;
  logic attr_bank_d1;
  logic attr_bank_d2;
  logic attr_bank_d3;

  always_ff @(posedge clk) begin
    vtx_req_d1 <= vtx_req;
    vtx_req_d2 <= vtx_req_d1;
    vtx_bank_d1 <= vtx_bank;
    vtx_bank_d2 <= vtx_bank_d1;
    attr_req_d1 <= attr_req;
    attr_req_d2 <= attr_req_d1;
    attr_bank_d1 <= attr_bank;
    attr_bank_d2 <= attr_bank_d1;
    if (vtx_req_d2) begin
      vtx_bank_d3 <= vtx_bank_d2;
    end
    if (attr_req_d2) begin
      attr_bank_d3 <= attr_bank_d2;
    end
  end

  assign vtx_data = vtx_rd_data[vtx_bank_d3];
  assign attr_data = attr_rd_data[attr_bank_d3];

endmodule

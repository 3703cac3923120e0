// Strip ring
// Two slots of 384 words are spread over three single-port banks, word w of slot q at bank w mod 3,
// address 128q + w/3. Slots are allocated, written and read in turn. The compositor writes at most
// one word a cycle and always wins its bank, and a read that meets the write waits for the next cycle.
// A slot keeps the strip's sideband until its last word has been read, and is then free again.
module strip_ring (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic                alloc,
  input  logic [7:0]          alloc_width_words,
  input  logic [8:0]          alloc_strip,
  input  logic                alloc_overflow,
  input  logic [8:0]          alloc_culled,
  output logic                slot_free,

  input  logic                wr_valid,
  input  logic                wr_strip_last,
  input  logic [255:0]        wr_data,

  input  logic                rd_allow,
  output logic                rd_issue,
  output logic [1:0]          rd_bank,
  output logic                rd_first,
  output logic                rd_last,
  output logic [8:0]          rd_strip,
  output logic                rd_overflow,
  output logic [8:0]          rd_culled,
  output logic [2:0][255:0]   rd_data
);

  logic [1:0] allocated_q;
  logic [1:0] full_q;
  logic       alloc_slot_q;

  // Slot sideband, loaded only at allocation
  logic       desc_clk;
  logic [1:0][8:0] last_word_q;
  logic [1:0][8:0] strip_q;
  logic [1:0]      overflow_q;
  logic [1:0][8:0] culled_q;

  clock_gate u_gate (
    .clk(clk),
    .enable(alloc),
    .test_enable(test_en),
    .gclk(desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    for (int q = 0; q < 2; q++) begin
      if (alloc_slot_q == q[0]) begin
        last_word_q[q] <= {alloc_width_words, 1'b0} - 9'd1;
        strip_q[q] <= alloc_strip;
        overflow_q[q] <= alloc_overflow;
        culled_q[q] <= alloc_culled;
      end
    end
  end

  assign slot_free = !allocated_q[alloc_slot_q];

  // Write pointer
  logic       wr_slot_q;
  logic [1:0] wr_bank_q;
  logic [6:0] wr_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_slot_q <= 1'b0;
      wr_bank_q <= '0;
      wr_row_q <= '0;
    end else if (wr_valid) begin
      if (wr_strip_last) begin
        wr_slot_q <= !wr_slot_q;
        wr_bank_q <= '0;
        wr_row_q <= '0;
      end else if (wr_bank_q == 2'd2) begin
        wr_bank_q <= '0;
        wr_row_q <= wr_row_q + 7'd1;
      end else begin
        wr_bank_q <= wr_bank_q + 2'd1;
      end
    end
  end

  // Read pointer
  logic       rd_slot_q;
  logic [1:0] rd_bank_q;
  logic [6:0] rd_row_q;
  logic [8:0] rd_word_q;
  logic       conflict;
  logic       rd_final;

  assign conflict = wr_valid && (wr_bank_q == rd_bank_q);
  assign rd_issue = rd_allow && full_q[rd_slot_q] && !conflict;
  assign rd_final = (rd_word_q == last_word_q[rd_slot_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_slot_q <= 1'b0;
      rd_bank_q <= '0;
      rd_row_q <= '0;
      rd_word_q <= '0;
    end else if (rd_issue) begin
      if (rd_final) begin
        rd_slot_q <= !rd_slot_q;
        rd_bank_q <= '0;
        rd_row_q <= '0;
        rd_word_q <= '0;
      end else begin
        rd_word_q <= rd_word_q + 9'd1;
        if (rd_bank_q == 2'd2) begin
          rd_bank_q <= '0;
          rd_row_q <= rd_row_q + 7'd1;
        end else begin
          rd_bank_q <= rd_bank_q + 2'd1;
        end
      end
    end
  end

  assign rd_bank = rd_bank_q;
  assign rd_first = (rd_word_q == '0);
  assign rd_last = rd_final;
  assign rd_strip = strip_q[rd_slot_q];
  assign rd_overflow = overflow_q[rd_slot_q];
  assign rd_culled = culled_q[rd_slot_q];

  // Slot states
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_q <= '0;
      full_q <= '0;
      alloc_slot_q <= 1'b0;
    end else begin
      if (alloc) begin
        alloc_slot_q <= !alloc_slot_q;
      end
      for (int q = 0; q < 2; q++) begin
        if (alloc && alloc_slot_q == q[0]) begin
          allocated_q[q] <= 1'b1;
        end else if (rd_issue && rd_final && rd_slot_q == q[0]) begin
          allocated_q[q] <= 1'b0;
        end
        if (wr_valid && wr_strip_last && wr_slot_q == q[0]) begin
          full_q[q] <= 1'b1;
        end else if (rd_issue && rd_final && rd_slot_q == q[0]) begin
          full_q[q] <= 1'b0;
        end
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic       write;
    logic       read;

    assign write = wr_valid && (wr_bank_q == 2'(b));
    assign read = rd_issue && (rd_bank_q == 2'(b));

    sram_256x256 u_sram (
      .clk(clk),
      .test_en(test_en),
      .req(write || read),
      .we(write),
      .addr(write ? {wr_slot_q, wr_row_q} : {rd_slot_q, rd_row_q}),
      .wdata(wr_data),
      .rd_data(rd_data[b])
    );
  end

endmodule

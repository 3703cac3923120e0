// Ring read return and prefetch FIFO
// Reads are issued only while the FIFO has room for every word in flight, so a returning word is
// never dropped. Four entries cover the three-cycle read return and keep one word a cycle flowing.
module scanout (
  input  logic              clk,
  input  logic              rst,

  input  logic              rd_issue,
  input  logic [1:0]        rd_bank,
  input  logic              rd_first,
  input  logic              rd_last,
  input  logic [8:0]        rd_strip,
  input  logic              rd_overflow,
  input  logic [8:0]        rd_culled,
  input  logic [2:0][255:0] rd_data,
  output logic              rd_allow,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [255:0]      out_data,
  output logic              out_first,
  output logic              out_last,
  output logic [8:0]        out_strip,
  output logic              out_overflow,
  output logic [8:0]        out_culled
);

  localparam int DEPTH = 4;
  localparam int RETURN = 3;

  // Sideband {first, last, strip, overflow, culled}
  localparam int SIDE_W = 21;

  // Reads in flight
  logic [RETURN-1:0]             tag_valid_q;
  logic [RETURN-1:0][1:0]        tag_bank_q;
  logic [RETURN-1:0][SIDE_W-1:0] tag_side_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[RETURN-2:0], rd_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      tag_bank_q[0] <= rd_bank;
      tag_side_q[0] <= {rd_first, rd_last, rd_strip, rd_overflow, rd_culled};
    end
    for (int s = 1; s < RETURN; s++) begin
      if (tag_valid_q[s-1]) begin
        tag_bank_q[s] <= tag_bank_q[s-1];
        tag_side_q[s] <= tag_side_q[s-1];
      end
    end
  end

  // FIFO
  logic [DEPTH-1:0][255:0]      data_q;
  logic [DEPTH-1:0][SIDE_W-1:0] side_q;
  logic [1:0]                   head_q;
  logic [1:0]                   tail_q;
  logic [2:0]                   count_q;
  logic                         push;
  logic                         pop;

  assign push = tag_valid_q[RETURN-1];
  assign pop = out_valid && out_ready;

  // Returning bank word; bank code 3 never occurs
  logic [255:0] return_data;

  always_comb begin
    case (tag_bank_q[RETURN-1])
      2'd0: return_data = rd_data[0];
      2'd1: return_data = rd_data[1];
      default: return_data = rd_data[2];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && tail_q == e[1:0]) begin
        data_q[e] <= return_data;
        side_q[e] <= tag_side_q[RETURN-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // Credit for a new read
  logic [2:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < RETURN; s++) begin
      in_flight = in_flight + 3'(tag_valid_q[s]);
    end
  end

  assign rd_allow = (4'(count_q) + 4'(in_flight)) < 4'(DEPTH) + 4'(pop);

  assign out_valid = (count_q != '0);
  assign out_data = data_q[head_q];
  assign {out_first, out_last, out_strip, out_overflow, out_culled} = side_q[head_q];

endmodule

// Strip setup and binning. Projected vertices arrive one every four cycles or more; each edge
// is built as soon as both of its vertices are in, with its two cross products on one shared
// 17x17 multiplier, so a primitive is complete six cycles after its last edge is issued.
// Culled primitives are counted, surviving ones take the next active index in frame order and
// are written to the edge memory and the strip tables in that same cycle.
module setup_bin
  import olc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [8:0]         count,
  input  logic [8:0]         strip,
  input  logic [7:0]         width_words,
  input  logic               edge_bank,
  input  logic               vert_valid,
  input  logic signed [15:0] vert_x,
  input  logic signed [15:0] vert_y,
  input  logic               vert_ok,
  output logic               edge_write,
  output logic               write_bank,
  output logic [5:0]         write_index,
  output logic [251:0]       write_edges,
  output logic [4:0]         write_first,
  output logic [4:0]         write_last,
  output logic [1:0]         write_lines,
  output logic [7:0]         write_frame_index,
  output logic               table_clear,
  output logic               done,
  output logic [6:0]         active,
  output logic               overflow,
  output logic [8:0]         culled
);

  // Strip parameters
  logic [8:0]  count_q;
  logic [13:0] origin_y;
  logic [5:0]  columns;
  logic        started;

  always_ff @(posedge clk) begin
    if (start) begin
      count_q <= count;
      origin_y <= {strip, 5'd0};
      // At most 24 columns, so widths past 192 words clip
      columns <= width_words > 8'd184 ? 6'd24 : 6'((9'(width_words) + 9'd7) >> 3);
      write_bank <= edge_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  assign table_clear = started;

  // Vertex input, y relative to the strip origin
  logic [1:0]         vertex_index;
  logic signed [16:0] rel_y;
  logic signed [15:0] cur_x;
  logic signed [16:0] cur_y;
  logic signed [15:0] prev_x;
  logic signed [16:0] prev_y;
  logic signed [15:0] first_x;
  logic signed [16:0] first_y;
  logic signed [15:0] min_x;
  logic signed [15:0] max_x;
  logic signed [16:0] min_y;
  logic signed [16:0] max_y;
  logic               invalid;

  assign rel_y = 17'(vert_y) - $signed({3'b000, origin_y});

  always_ff @(posedge clk) begin
    if (start) begin
      vertex_index <= 2'd0;
    end else if (vert_valid) begin
      vertex_index <= vertex_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vert_valid) begin
      cur_x <= vert_x;
      cur_y <= rel_y;
      prev_x <= cur_x;
      prev_y <= cur_y;
      if (vertex_index == 2'd0) begin
        first_x <= vert_x;
        first_y <= rel_y;
        min_x <= vert_x;
        max_x <= vert_x;
        min_y <= rel_y;
        max_y <= rel_y;
        invalid <= !vert_ok;
      end else begin
        min_x <= vert_x < min_x ? vert_x : min_x;
        max_x <= vert_x > max_x ? vert_x : max_x;
        min_y <= rel_y < min_y ? rel_y : min_y;
        max_y <= rel_y > max_y ? rel_y : max_y;
        invalid <= invalid || !vert_ok;
      end
    end
  end

  // Edge events: edge j-1 one cycle after vertex j arrives, the closing edge two cycles later
  logic       event1;
  logic       event2;
  logic       event3;
  logic       event4;
  logic [1:0] event1_vertex;
  logic [1:0] event2_vertex;

  always_ff @(posedge clk) begin
    if (rst) begin
      event1 <= 1'b0;
      event2 <= 1'b0;
      event3 <= 1'b0;
      event4 <= 1'b0;
    end else begin
      event1 <= vert_valid;
      event2 <= event1;
      event3 <= event2 && event2_vertex == 2'd3;
      event4 <= event3;
    end
  end

  always_ff @(posedge clk) begin
    if (vert_valid) begin
      event1_vertex <= vertex_index;
    end
    if (event1) begin
      event2_vertex <= event1_vertex;
    end
  end

  logic       issue_first;
  logic       issue_second;
  logic [1:0] issue_edge;

  assign issue_first = (event1 && event1_vertex != 2'd0) || event3;
  assign issue_second = (event2 && event2_vertex != 2'd0) || event4;
  assign issue_edge = event3 ? 2'd3 : event1_vertex - 2'd1;

  // Edge from vertex i to vertex j: A = yi - yj, B = xj - xi, C = xi yj - xj yi
  logic signed [15:0] edge_xi;
  logic signed [16:0] edge_yi;
  logic signed [15:0] edge_xj;
  logic signed [16:0] edge_yj;
  logic signed [17:0] edge_a;
  logic signed [16:0] edge_b;
  logic               edge_long;

  logic closing;

  assign closing = event3 || event4;
  assign edge_xi = closing ? cur_x : prev_x;
  assign edge_yi = closing ? cur_y : prev_y;
  assign edge_xj = closing ? first_x : cur_x;
  assign edge_yj = closing ? first_y : cur_y;
  assign edge_a = 18'(edge_yi) - 18'(edge_yj);
  assign edge_b = 17'(edge_xj) - 17'(edge_xi);
  assign edge_long = edge_a > 18'sd32767 || edge_a < -18'sd32767
                  || edge_b > 17'sd32767 || edge_b < -17'sd32767;

  // Per-edge slots
  logic signed [15:0] slot_a [4];
  logic signed [15:0] slot_b [4];
  logic               slot_long [4];
  logic               slot_bias [4];
  logic               slot_zero [4];
  logic signed [30:0] slot_c [4];

  always_ff @(posedge clk) begin
    if (issue_first) begin
      slot_a[issue_edge] <= edge_a[15:0];
      slot_b[issue_edge] <= edge_b[15:0];
      slot_long[issue_edge] <= edge_long;
      slot_zero[issue_edge] <= edge_a == 18'sd0 && edge_b == 17'sd0;
      // Top-left rule: edges that are neither top nor left lose the samples exactly on them
      slot_bias[issue_edge] <= !(edge_a > 18'sd0 || (edge_a == 18'sd0 && edge_b > 17'sd0));
    end
  end

  // Cross products
  logic signed [16:0] mul_a;
  logic signed [16:0] mul_b;
  logic signed [33:0] mul_p;

  assign mul_a = issue_first ? 17'(edge_xi) : 17'(edge_xj);
  assign mul_b = issue_first ? edge_yj : edge_yi;

  mul17 u_mul (
    .clk(clk),
    .en(issue_first || issue_second),
    .a(mul_a),
    .b(mul_b),
    .p(mul_p)
  );

  // Product tracking: the first product leaves the multiplier three cycles after its issue
  logic [5:0] product_valid;
  logic [1:0] product_edge [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[4:0], issue_first};
    end
  end

  always_ff @(posedge clk) begin
    product_edge[0] <= issue_edge;
    for (int i = 1; i < 6; i++) begin
      product_edge[i] <= product_edge[i - 1];
    end
  end

  logic signed [33:0] first_product;
  logic signed [34:0] c_raw;
  logic signed [34:0] c_biased;
  logic [1:0]         sum_edge;
  logic signed [35:0] area;

  assign sum_edge = product_edge[3];

  always_ff @(posedge clk) begin
    if (product_valid[2]) begin
      first_product <= mul_p;
    end
    if (product_valid[3]) begin
      c_raw <= 35'(first_product) - 35'(mul_p);
      c_biased <= 35'(first_product) + 35'(~mul_p) + 35'(!slot_bias[sum_edge]);
    end
  end

  // C clamp and area
  localparam logic signed [34:0] C_MAX = 35'(C_LIMIT);

  logic [1:0] clamp_edge;

  assign clamp_edge = product_edge[4];

  always_ff @(posedge clk) begin
    if (product_valid[4]) begin
      if (slot_zero[clamp_edge]) begin
        slot_c[clamp_edge] <= '0;
      end else if (c_biased > C_MAX) begin
        slot_c[clamp_edge] <= 31'(C_MAX);
      end else if (c_biased < -C_MAX) begin
        slot_c[clamp_edge] <= 31'(-C_MAX);
      end else begin
        slot_c[clamp_edge] <= c_biased[30:0];
      end
      area <= (clamp_edge == 2'd0 ? 36'sd0 : area) + 36'(c_raw);
    end
  end

  // Bins, from the bounding box once the last vertex is in
  logic [1:0]        lines_hold;
  logic [4:0]        first_hold;
  logic [4:0]        last_hold;
  logic              column_hit_hold;
  logic              invalid_hold;
  logic signed [5:0] col_low;
  logic signed [5:0] col_high;
  logic signed [5:0] col_end;

  assign col_low = 6'(min_x >>> 10);
  assign col_high = 6'(max_x >>> 10);
  assign col_end = $signed(columns);

  // The run of columns is clipped to the strip, and we keep only its two ends
  always_ff @(posedge clk) begin
    if (event1 && event1_vertex == 2'd3) begin
      lines_hold[0] <= max_y >= 17'sd0 && min_y < 17'sd16;
      lines_hold[1] <= max_y >= 17'sd16 && min_y < 17'sd32;
      first_hold <= col_low < 6'sd0 ? 5'd0 : col_low[4:0];
      last_hold <= col_high < col_end ? col_high[4:0] : 5'(columns - 6'd1);
      column_hit_hold <= col_high >= 6'sd0 && col_low < col_end && columns != 6'd0;
      invalid_hold <= invalid;
    end
  end

  // Decision and write, six cycles after the closing edge is issued
  logic       decide;
  logic       area_positive;
  logic       prim_culled;
  logic       prim_on;
  logic [8:0] prim;
  logic       finish;
  logic       finish_d;

  assign decide = product_valid[5] && product_edge[5] == 2'd3;
  assign area_positive = !area[35] && area != '0;
  assign prim_culled = invalid_hold || slot_long[0] || slot_long[1] || slot_long[2] || slot_long[3] || !area_positive;
  assign prim_on = !prim_culled && lines_hold != 2'b00 && column_hit_hold;

  assign edge_write = decide && prim_on && !active[6];
  assign write_index = active[5:0];
  assign write_first = first_hold;
  assign write_last = last_hold;
  assign write_lines = lines_hold;
  assign write_frame_index = prim[7:0];

  for (genvar e = 0; e < 4; e++) begin : g_word
    assign write_edges[63 * e +: 63] = {slot_c[e], slot_b[e], slot_a[e]};
  end

  always_ff @(posedge clk) begin
    if (rst || started) begin
      prim <= '0;
      active <= '0;
      overflow <= 1'b0;
      culled <= '0;
    end else if (decide) begin
      prim <= prim + 9'd1;
      active <= active + 7'(edge_write);
      overflow <= overflow || (prim_on && active[6]);
      culled <= culled + 9'(prim_culled);
    end
  end

  // Done two cycles after the last write, once the macro holds it
  assign finish = (decide && prim == count_q - 9'd1) || (started && count_q == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_d <= 1'b0;
      done <= 1'b0;
    end else begin
      finish_d <= finish;
      done <= finish_d;
    end
  end

  // One multiplier issue per cycle
  product_conflict : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(issue_first && issue_second));

  // The tables read a column as set only inside a written run that ends below 24
  column_run : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    edge_write |-> write_first <= write_last && write_last < 5'd24);

endmodule

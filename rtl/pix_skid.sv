// Two-entry skid buffer driving the pixel stream from flops
module pix_skid (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [8:0]   in_strip,
  input  logic         in_overflow,
  input  logic [8:0]   in_culled,

  output logic [255:0] pix_data,
  output logic         pix_valid,
  output logic         pix_first,
  output logic         pix_last,
  output logic [8:0]   pix_strip,
  output logic         pix_overflow,
  output logic [8:0]   pix_culled,
  input  logic         pix_ready
);

  localparam int W = 256 + 21;

  logic         out_valid_q;
  logic         spare_valid_q;
  logic [255:0] out_data_q;
  logic [20:0]  out_side_q;
  logic [W-1:0] spare_q;
  logic [W-1:0] in_word;
  logic         take;
  logic         advance;

  assign in_word = {in_data, in_first, in_last, in_strip, in_overflow, in_culled};
  assign in_ready = !spare_valid_q;
  assign take = in_valid && !spare_valid_q;

  // pix_ready reaches only the valid next states and the output load enable
  assign advance = pix_ready || !out_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (advance) begin
      out_valid_q <= spare_valid_q || take;
      spare_valid_q <= 1'b0;
    end else if (take) begin
      spare_valid_q <= 1'b1;
    end
  end

  // The spare register loads on every accepted word and only counts when the output stalls
  logic [W-1:0] next_word;
  logic         load;

  assign next_word = spare_valid_q ? spare_q : in_word;
  assign load = advance && (spare_valid_q || in_valid);

  always_ff @(posedge clk) begin
    if (take) begin
      spare_q <= in_word;
    end
    if (load) begin
      out_data_q <= next_word[W-1:21];
    end
  end

  // Sideband is reset so that no control output is unknown before the first word
  always_ff @(posedge clk) begin
    if (rst) begin
      out_side_q <= '0;
    end else if (load) begin
      out_side_q <= next_word[20:0];
    end
  end

  assign pix_valid = out_valid_q;
  assign pix_data = out_data_q;
  assign {pix_first, pix_last, pix_strip, pix_overflow, pix_culled} = out_side_q;

endmodule

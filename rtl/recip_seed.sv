// Reciprocal seed table, entry i = floor(2^47 / (2^23 + i * 2^16 + 2^15))
module recip_seed (
  input  logic [6:0]  index,
  output logic [23:0] seed
);

  function automatic logic [23:0] seed_entry(input int i);
    logic [47:0] divisor;
    divisor = 48'h80_0000 + 48'(i) * 48'h1_0000 + 48'h8000;
    return 24'(48'h8000_0000_0000 / divisor);
  endfunction

  logic [23:0] entries [128];

  for (genvar i = 0; i < 128; i++) begin : g_entry
    localparam logic [23:0] VALUE = seed_entry(i);
    assign entries[i] = VALUE;
  end

  assign seed = entries[index];

endmodule

// Accumulator rescale lane
module opstage_rescale (
  input  logic [14:0] entry,
  input  logic [8:0]  column_offset,
  output logic        sign,
  output logic        zero,
  output logic [7:0]  exponent,
  output logic [4:0]  mantissa
);

  logic [8:0]  key;
  logic        infinite;
  logic        not_a_number;
  logic signed [10:0] biased;
  logic        underflow;
  logic        overflow;

  assign key = entry[13:5];
  assign infinite = (key == 9'd511);
  assign not_a_number = (key == 9'd510);

  // add column reference to row-adjusted exponent
  assign biased = signed'({2'b00, key}) + signed'({{2{column_offset[8]}}, column_offset});
  assign underflow = biased[10] || (biased == 11'sd0);
  assign overflow = !biased[10] && ((biased[9:8] != 2'b00) || (biased[7:0] == 8'hFF));

  // clamp to signed zero or largest finite
  assign sign = entry[14];
  assign zero = (key == 9'd0) || (underflow && !infinite && !not_a_number);
  always_comb begin
    if (infinite || not_a_number || overflow) begin
      exponent = 8'd254;
      mantissa = 5'b11111;
    end else begin
      exponent = biased[7:0];
      mantissa = entry[4:0];
    end
  end

endmodule

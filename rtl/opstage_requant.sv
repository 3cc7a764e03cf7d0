// FP32 to E4M3 converter lane
module opstage_requant (
  input  logic       clk,
  input  logic       sign,
  input  logic       zero,
  input  logic [7:0] exponent,
  input  logic [4:0] mantissa,
  input  logic [7:0] shared_scale,
  input  logic       column_nan,
  output logic [7:0] element
);

  logic              sub_sign;
  logic              sub_zero;
  logic              sub_nan;
  logic signed [9:0] sub_exponent;
  logic [4:0]        sub_mantissa;

  logic              round_sign;
  logic              round_zero;
  logic              round_nan;
  logic              round_overflow;
  logic [3:0]        round_exponent;
  logic [2:0]        round_fraction;
  logic              round_guard;
  logic              round_sticky;

  // subtract the shared scale, rebias to 7
  always_ff @(posedge clk) begin
    sub_sign <= sign;
    sub_zero <= zero;
    sub_nan <= column_nan;
    sub_exponent <= signed'({2'b00, exponent}) - signed'({2'b00, shared_scale}) + 10'sd7;
    sub_mantissa <= mantissa;
  end

  // align subnormals and collect sticky bits
  logic [7:0]  aligned;
  logic [3:0]  shift;
  logic [15:0] extended;
  logic [15:0] shifted;
  logic [15:0] sticky_mask;

  assign aligned = {1'b1, sub_mantissa[4:1], 3'b000};
  always_comb begin
    if (sub_exponent > 10'sd0) begin
      shift = 4'd0;
    end else if (sub_exponent < -10'sd6) begin
      shift = 4'd8;
    end else begin
      shift = 4'd1 - sub_exponent[3:0];
    end
  end
  assign extended = {aligned, 8'h00};
  assign shifted = extended >> shift;
  assign sticky_mask = 16'h07FF;

  always_ff @(posedge clk) begin
    round_sign <= sub_sign;
    round_zero <= sub_zero;
    round_nan <= sub_nan;
    round_overflow <= (sub_exponent > 10'sd15);
    round_exponent <= (sub_exponent > 10'sd0) ? sub_exponent[3:0] : 4'd0;
    round_fraction <= shifted[14:12];
    round_guard <= shifted[11];
    round_sticky <= sub_mantissa[0] || ((shifted & sticky_mask) != 16'h0000);
  end

  // round to nearest even, saturate at 448
  logic       increment;
  logic [7:0] magnitude;

  assign increment = round_guard && (round_sticky || round_fraction[0]);
  assign magnitude = {1'b0, round_exponent, round_fraction} + {7'd0, increment};

  always_comb begin
    if (round_nan) begin
      element = 8'h7F;
    end else if (round_zero) begin
      element = {round_sign, 7'h00};
    end else if (round_overflow || (magnitude >= 8'h7F)) begin
      element = {round_sign, 7'h7E};
    end else begin
      element = {round_sign, magnitude[6:0]};
    end
  end

endmodule

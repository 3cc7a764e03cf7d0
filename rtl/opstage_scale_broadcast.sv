// Scale word broadcast

module opstage_scale_broadcast (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,
  // pins at the middle of the west edge, with the port's ready and the
  // registered transfer
  input  logic            ready,
  input  logic            taken,
  input  logic [63:0]     scale,
  // one word per slice, byte 0 is the slice's own
  output logic [7:0]      slice_valid,
  output logic [7:0][63:0] slice_scale
);

  logic        pin_clk;
  logic [63:0] pin_scale;
  logic        north_clk;
  logic        south_clk;
  logic        north_valid;
  logic        south_valid;
  logic [63:0] north_scale;
  logic [63:0] south_scale;

  // Capture the pins in every cycle of ready, whose register is the enable,
  // so no pin reaches a clock gate.
  opstage_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_scale <= scale;
  end

  // first stage toward each half, the part queues are the second
  opstage_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (test_enable),
    .gated_clk   (north_clk)
  );

  opstage_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_scale <= pin_scale;
  end

  always_ff @(posedge south_clk) begin
    south_scale <= pin_scale;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= taken;
      south_valid <= taken;
    end
  end

  // rotate right by eight bits a slice
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [63:0] word;

    if (s < 4) begin : g_north
      assign word = north_scale;
      assign slice_valid[s] = north_valid;
    end else begin : g_south
      assign word = south_scale;
      assign slice_valid[s] = south_valid;
    end

    if (s == 0) begin : g_unrotated
      assign slice_scale[s] = word;
    end else begin : g_rotated
      assign slice_scale[s] = {word[8*s-1:0], word[63:8*s]};
    end
  end

endmodule

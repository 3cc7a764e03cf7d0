// Relay stage across the unit's height

module opstage_relay #(
  parameter int OUT_WIDTH = 1,
  parameter int BACK_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset_in,
  output logic                  reset_out,
  input  logic [OUT_WIDTH-1:0]  out_in,
  output logic [OUT_WIDTH-1:0]  out_q,
  input  logic [BACK_WIDTH-1:0] back_in,
  output logic [BACK_WIDTH-1:0] back_q
);

  // reset tree stage, which also clears this relay
  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

  // one stage each way
  always_ff @(posedge clk) begin
    if (reset_out) begin
      out_q <= '0;
      back_q <= '0;
    end else begin
      out_q <= out_in;
      back_q <= back_in;
    end
  end

endmodule

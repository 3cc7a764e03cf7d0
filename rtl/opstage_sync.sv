// Two-flop synchronizer

module opstage_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_meta;
  logic [WIDTH-1:0] stage2_sync;

  // first stage may go metastable
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_meta <= '0;
    end else begin
      stage1_meta <= d;
    end
  end

  // second stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_sync <= '0;
    end else begin
      stage2_sync <= stage1_meta;
    end
  end

  assign q = stage2_sync;

endmodule

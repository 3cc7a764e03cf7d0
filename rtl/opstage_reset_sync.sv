// Reset synchronizer

module opstage_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // pass the pin's assertion through both stages, so the flops need no reset
  opstage_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (rst)
  );

endmodule

// BIST stage beside a slice

module opstage_bist_local (
  input  logic       clk,
  input  logic       rst_tree_n,
  // from and to the half relay
  input  logic       block_in,
  input  logic       start_in,
  input  logic [3:0] sel_in,
  output logic       block,
  output logic       busy,
  output logic       refused,
  output logic       done,
  output logic       fail,
  output logic [6:0] fail_addr,
  // both station parts of this slice
  input  logic       station_idle,
  // slice pins
  output logic       slice_start,
  output logic [3:0] slice_sel,
  input  logic       slice_busy,
  input  logic       slice_refused,
  input  logic       slice_done,
  input  logic       slice_fail,
  input  logic [6:0] slice_fail_addr
);

  logic veto;

  // Start the slice only if both its stations are idle too. The flags are
  // local, so the check is exact in the cycle the slice sees the start, and a
  // vetoed start answers as a refusal.
  always_ff @(posedge clk) begin
    if (!rst_tree_n) begin
      block <= 1'b0;
      slice_start <= 1'b0;
      veto <= 1'b0;
      busy <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
    end else begin
      block <= block_in;
      slice_start <= start_in && station_idle;
      veto <= start_in && !station_idle;
      busy <= slice_busy;
      refused <= slice_refused || veto;
      done <= slice_done;
    end
  end

  // results, read only after the run
  always_ff @(posedge clk) begin
    slice_sel <= sel_in;
    fail <= slice_fail;
    fail_addr <= slice_fail_addr;
  end

endmodule

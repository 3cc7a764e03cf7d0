// Egress buffer and pin register

module opstage_egress_buffer #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  // slice side, push
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             hold,
  // pin side
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             idle
);

  // Size the buffer for the hold loop. Hold is set at an edge and the slice
  // registers it at the next, so a hold left low at edge e still lets the slice
  // present six beats: one in the cycle after e, one in the first cycle of a
  // hold set at e+1, and the four it may add after that. The beat in the pin
  // register may never leave, so full rate with hold low at one taken place
  // needs seven places (the pin register and six entries), and hold rises
  // once two are taken.
  localparam int Depth = 6;
  localparam int InFlight = 6;
  localparam int HoldLevel = Depth + 1 - InFlight + 1;

  // Keep these nets, so synthesis leaves the pin's ready one gate before
  // the clock gate and the flops that see it.
  (* keep *) logic              available;
  (* keep *) logic              fill_empty;
  (* keep *) logic              taken_left;
  (* keep *) logic              taken_kept;
  logic                         load;
  logic                         out_clk;
  logic [WIDTH-1:0]             next_data;
  logic                         queue_empty;
  logic [$clog2(Depth + 1)-1:0] queue_count;
  logic [WIDTH-1:0]             queue_head;

  // Write every slice beat into the queue and pop one entry at each load of the
  // pin register. A beat that goes straight to the pin register is written and
  // popped at the same edge, so the queue stays empty and its write side never
  // sees the pin.
  assign available = in_valid || !queue_empty;
  assign fill_empty = available && !out_valid;
  assign load = fill_empty || (available && out_ready);

  opstage_queue #(
    .WIDTH (WIDTH),
    .DEPTH (Depth)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_valid  (in_valid),
    .push_ready  (1'b1),
    .push_data   (in_data),
    .pop         (load),
    .head_data   (queue_head),
    .count       (queue_count),
    .empty       (queue_empty)
  );

  // Load the pin register while the pin's ready frees it, and in reset, which
  // clears the bits of RESET_MASK so that side fields on the pins are never unknown.
  opstage_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  assign next_data = queue_empty ? in_data : queue_head;

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= next_data & ~RESET_MASK;
    end else begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= available || (out_valid && !out_ready);
    end
  end

  // Set hold from the places taken after this edge. A beat leaves only from a
  // full pin register with ready high, so the pin enters at the last gate.
  assign taken_left = (4'(queue_count) + 4'(in_valid)) >= 4'(HoldLevel);
  assign taken_kept = out_valid && ((4'(queue_count) + 4'(in_valid) + 4'd1) >= 4'(HoldLevel));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= taken_left || (taken_kept && !out_ready);
    end
  end

  assign idle = queue_empty && !out_valid;

endmodule

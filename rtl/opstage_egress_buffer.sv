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
  // pin side, permit is the pin's ready from two cycles back
  input  logic             permit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             idle
);

  // Size the buffer for the hold loop. Hold is set at an edge and the slice
  // registers it at the next, so a hold left low at edge e still lets the slice
  // present six beats. Every beat presented at the pins is taken, so the pin
  // register is no place. Seven entries with hold raised once two are taken
  // keep one entry for a cycle without permit, and hold needs no permit.
  localparam int Depth = 7;
  localparam int InFlight = 6;
  localparam int HoldLevel = Depth - InFlight + 1;

  logic                         available;
  logic                         load;
  logic                         out_clk;
  logic [WIDTH-1:0]             next_data;
  logic                         queue_empty;
  logic [$clog2(Depth + 1)-1:0] queue_count;
  logic [WIDTH-1:0]             queue_head;

  // Write every slice beat into the queue and pop one entry at each load of the
  // pin register. A beat that goes straight to the pin register is written and
  // popped at the same edge, so the queue stays empty.
  assign available = in_valid || !queue_empty;
  assign load = permit && available;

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

  // Load the pin register on each permitted beat, and in reset, which clears
  // the bits of RESET_MASK so that side fields on the pins are never unknown.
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

  // present each loaded beat for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

  // Raise hold from the places that can be taken after this edge, counting no
  // beat as leaving.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= (4'(queue_count) + 4'(in_valid)) >= 4'(HoldLevel);
    end
  end

  assign idle = queue_empty && !out_valid;

endmodule

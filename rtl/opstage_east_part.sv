// East station part

module opstage_east_part #(
  parameter bit SIDE_FIELDS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_tree_n,
  input  logic         test_enable,
  input  logic         block,
  // accumulator in, data from the pins, valid and controls from the pin registers
  output logic         acc_in_ready,
  input  logic [255:0] acc_in_data,
  input  logic         pin_taken,
  input  logic [6:0]   pin_control,
  // slice accumulator input
  output logic         acc_valid,
  output logic [255:0] acc_data,
  output logic [1:0]   acc_aref,
  output logic [1:0]   acc_bref,
  output logic         acc_afree,
  output logic         acc_bfree,
  output logic         acc_release,
  input  logic         acc_hold,
  // slice egress
  input  logic         el_valid,
  input  logic [127:0] el_data,
  input  logic [31:0]  el_scale,
  input  logic         el_operand,
  input  logic         el_format,
  input  logic         el_last,
  input  logic [1:0]   el_ref,
  output logic         el_hold,
  // element out, pins, permit is the pin's ready from two cycles back
  input  logic         el_out_permit,
  output logic         el_out_valid,
  output logic [127:0] el_out_data,
  output logic [31:0]  el_out_scale,
  output logic         el_out_operand,
  output logic         el_out_format,
  output logic         el_out_last,
  output logic [1:0]   el_out_ref,
  // reference error from the slice
  input  logic         acc_error,
  output logic         error,
  // station state for BIST
  output logic         idle_now,
  output logic         idle
);

  // Size the accumulator queue. A beat taken at edge e waits in the pin
  // registers, is written at e+1 and can leave at e+2, so at full rate one
  // entry is held at each edge. Ready counts the pin register and a beat for
  // each cycle of ready, so full rate needs three entries; two would pass two
  // beats in three.
  localparam int AccumDepth = 3;

  localparam int AccumWidth = 262;
  localparam int ElementWidth = SIDE_FIELDS ? 165 : 160;
  localparam logic [ElementWidth-1:0] ElementReset = SIDE_FIELDS ? {5'h1F, 160'd0} : '0;

  logic                              rst;
  logic                              pin_clk;
  logic [255:0]                      pin_data;
  logic                              ready_last;
  logic [AccumWidth-1:0]             accum_head;
  logic                              pin_release;
  logic                              release_valid;
  logic [5:0]                        release_fields;
  logic                              accum_pop;
  logic [$clog2(AccumDepth + 1)-1:0] accum_count;
  logic                              accum_empty;
  logic [3:0]                        accum_places;
  logic [ElementWidth-1:0]           element_in;
  logic [ElementWidth-1:0]           element_out;
  logic                              element_idle;

  // last stage of the reset tree
  always_ff @(posedge clk) begin
    rst <= !rst_tree_n;
  end

  // Capture the data pins in every cycle of ready. The enable is this part's
  // own ready register, so no pin reaches a clock gate.
  opstage_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (acc_in_ready),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= acc_in_data;
  end

  // Release-only beats pass the queue. Each is presented to the slice in the cycle after its
  // pin register, ahead of any data beat and whatever the slice's hold, so it frees its sets a
  // fixed four edges after it is taken, before any op_in tile taken later takes a set. A release
  // taken at every edge still finds the port free, since each one leaves in its own cycle.
  assign pin_release = pin_control[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pin_taken && pin_release;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_taken && pin_release) begin
      release_fields <= pin_control[5:0];
    end
  end

  // accumulator queue of data beats, written from the pin registers
  opstage_queue #(
    .WIDTH (AccumWidth),
    .DEPTH (AccumDepth)
  ) u_accum_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_valid  (pin_taken && !pin_release),
    .push_ready  (1'b1),
    .push_data   ({pin_control[5:0], pin_data}),
    .pop         (accum_pop),
    .head_data   (accum_head),
    .count       (accum_count),
    .empty       (accum_empty)
  );

  // present a release, or else the head unless the slice holds
  assign accum_pop = !accum_empty && !acc_hold && !release_valid;
  assign acc_valid = release_valid || accum_pop;
  assign acc_data = accum_head[255:0];
  assign acc_aref = release_valid ? release_fields[1:0] : accum_head[257:256];
  assign acc_bref = release_valid ? release_fields[3:2] : accum_head[259:258];
  assign acc_afree = release_valid ? release_fields[4] : accum_head[260];
  assign acc_bfree = release_valid ? release_fields[5] : accum_head[261];
  assign acc_release = release_valid;

  // Set ready when a beat taken next cycle is sure to find an entry. The
  // places count the queue after this edge, the beat in the pin register and
  // the beat taken in this cycle, each counted whenever ready was high, so no
  // pin and no pin register enters the rule.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= acc_in_ready;
    end
  end

  assign accum_places = 4'(accum_count) + 4'(ready_last) + 4'(acc_in_ready) - 4'(accum_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_in_ready <= 1'b0;
    end else begin
      acc_in_ready <= !block && (accum_places < 4'(AccumDepth));
    end
  end

  // element beats to the pins
  if (SIDE_FIELDS) begin : g_side
    assign element_in = {el_ref, el_last, el_format, el_operand, el_scale, el_data};
    assign el_out_operand = element_out[160];
    assign el_out_format = element_out[161];
    assign el_out_last = element_out[162];
    assign el_out_ref = element_out[164:163];
  end else begin : g_no_side
    assign element_in = {el_scale, el_data};
    assign el_out_operand = 1'b0;
    assign el_out_format = 1'b0;
    assign el_out_last = 1'b0;
    assign el_out_ref = 2'b00;
  end

  opstage_egress_buffer #(
    .WIDTH      (ElementWidth),
    .RESET_MASK (ElementReset)
  ) u_element (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (el_valid),
    .in_data     (element_in),
    .hold        (el_hold),
    .permit      (el_out_permit),
    .out_valid   (el_out_valid),
    .out_data    (element_out),
    .idle        (element_idle)
  );

  assign el_out_data = element_out[127:0];
  assign el_out_scale = element_out[159:128];

  // idle when no beat is held, waits in the pin registers or arrives from the slice
  assign idle_now = !rst && accum_empty && !pin_taken && !release_valid && element_idle && !el_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
      error <= 1'b0;
    end else begin
      idle <= idle_now;
      error <= acc_error;
    end
  end

endmodule

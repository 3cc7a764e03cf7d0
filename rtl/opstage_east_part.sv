// East station part

module opstage_east_part #(
  parameter bit SIDE_FIELDS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_tree_n,
  input  logic         test_enable,
  input  logic         block,
  // accumulator in, pins
  input  logic         acc_in_valid,
  output logic         acc_in_ready,
  input  logic [255:0] acc_in_data,
  input  logic [1:0]   acc_in_aref,
  input  logic [1:0]   acc_in_bref,
  input  logic         acc_in_afree,
  input  logic         acc_in_bfree,
  input  logic         acc_in_release,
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
  // element out, pins
  input  logic         el_out_ready,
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

  // Size the accumulator queue. A beat can leave in the cycle after the edge
  // that takes it, but ready is set one edge ahead without knowing whether the
  // head will leave, so full rate needs two entries.
  localparam int AccumDepth = 2;

  localparam int AccumWidth = 263;
  localparam int ElementWidth = SIDE_FIELDS ? 165 : 160;
  localparam logic [ElementWidth-1:0] ElementReset = SIDE_FIELDS ? {5'h1F, 160'd0} : '0;

  logic                              rst;
  logic [AccumWidth-1:0]             accum_head;
  logic [$clog2(AccumDepth + 1)-1:0] accum_count;
  logic                              accum_empty;
  logic [2:0]                        accum_count_next;
  logic [ElementWidth-1:0]           element_in;
  logic [ElementWidth-1:0]           element_out;
  logic                              element_idle;

  // last stage of the reset tree
  always_ff @(posedge clk) begin
    rst <= !rst_tree_n;
  end

  // accumulator pin registers and queue
  opstage_queue #(
    .WIDTH (AccumWidth),
    .DEPTH (AccumDepth)
  ) u_accum_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_valid  (acc_in_valid),
    .push_ready  (acc_in_ready),
    .push_data   ({acc_in_release, acc_in_bfree, acc_in_afree, acc_in_bref, acc_in_aref, acc_in_data}),
    .pop         (acc_valid),
    .head_data   (accum_head),
    .count       (accum_count),
    .empty       (accum_empty)
  );

  // present the head unless the slice holds
  assign acc_valid = !accum_empty && !acc_hold;
  assign acc_data = accum_head[255:0];
  assign acc_aref = accum_head[257:256];
  assign acc_bref = accum_head[259:258];
  assign acc_afree = accum_head[260];
  assign acc_bfree = accum_head[261];
  assign acc_release = accum_head[262];

  // Set ready when the entry taken next edge is sure to be free. Count a beat
  // as taken whenever ready is high, so acc_in_valid loads only the queue.
  assign accum_count_next = 3'(accum_count) + 3'(acc_in_ready) - 3'(acc_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_in_ready <= 1'b0;
    end else begin
      acc_in_ready <= !block && (accum_count_next < 3'(AccumDepth));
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
    .out_ready   (el_out_ready),
    .out_valid   (el_out_valid),
    .out_data    (element_out),
    .idle        (element_idle)
  );

  assign el_out_data = element_out[127:0];
  assign el_out_scale = element_out[159:128];

  // idle when no beat is held or arriving from the slice
  assign idle_now = !rst && accum_empty && element_idle && !el_valid;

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

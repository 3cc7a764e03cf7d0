// West station part

module opstage_west_part #(
  parameter bit SIDE_FIELDS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_tree_n,
  input  logic         test_enable,
  input  logic         block,
  // operand in, data from the pins, valid and controls from the pin registers
  output logic         op_in_ready,
  input  logic [127:0] op_in_data,
  input  logic         pin_taken,
  input  logic         pin_operand,
  input  logic         pin_format,
  // scale word from the broadcast, already rotated
  input  logic         scale_valid,
  input  logic [63:0]  scale_word,
  // slice ingress
  output logic         op_valid,
  output logic         op_operand,
  output logic         op_format,
  output logic [127:0] op_data,
  output logic [63:0]  sc_word,
  input  logic         op_hold_a,
  input  logic         op_hold_b,
  // slice requantized output
  input  logic         q_valid,
  input  logic [63:0]  q_data,
  input  logic [7:0]   q_scale,
  input  logic         q_last,
  output logic         q_hold,
  // accumulator out, pins, permit is the pin's ready from two cycles back
  input  logic         acc_out_permit,
  output logic         acc_out_valid,
  output logic [63:0]  acc_out_data,
  output logic [7:0]   acc_out_scale,
  output logic         acc_out_last,
  // station state for BIST
  output logic         idle_now,
  output logic         idle
);

  // Size the operand queue. A beat taken at edge e waits in the pin registers,
  // is written at e+1, and its scale word arrives at e+2, so at full rate two
  // entries are held at each edge. Ready counts the pin register and a beat
  // for each cycle of ready, so full rate needs four entries.
  localparam int OperandDepth = 4;

  localparam int OperandWidth = 130;
  localparam int ResultWidth = SIDE_FIELDS ? 73 : 72;
  localparam logic [ResultWidth-1:0] ResultReset = SIDE_FIELDS ? {1'b1, 72'd0} : '0;

  logic                                rst;
  logic                                pin_clk;
  logic [127:0]                        pin_data;
  logic                                ready_last;
  logic [OperandWidth-1:0]             operand_head;
  logic [$clog2(OperandDepth + 1)-1:0] operand_count;
  logic                                operand_empty;
  logic                                scale_empty;
  logic                                operand_hold;
  logic                                tile_first;
  logic [6:0]                          tile_beat;
  logic [3:0]                          operand_places;
  logic [ResultWidth-1:0]              result_in;
  logic [ResultWidth-1:0]              result_out;
  logic                                result_idle;

  // last stage of the reset tree
  always_ff @(posedge clk) begin
    rst <= !rst_tree_n;
  end

  // Capture the data pins in every cycle of ready. The enable is this part's
  // own ready register, so no pin reaches a clock gate.
  opstage_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (op_in_ready),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= op_in_data;
  end

  // operand queue, written from the pin registers
  opstage_queue #(
    .WIDTH (OperandWidth),
    .DEPTH (OperandDepth)
  ) u_operand_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_valid  (pin_taken),
    .push_ready  (1'b1),
    .push_data   ({pin_operand, pin_format, pin_data}),
    .pop         (op_valid),
    .head_data   (operand_head),
    .count       (operand_count),
    .empty       (operand_empty)
  );

  // scale words, in the order of their beats
  opstage_queue #(
    .WIDTH (64),
    .DEPTH (OperandDepth)
  ) u_scale_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push_valid  (scale_valid),
    .push_ready  (1'b1),
    .push_data   (scale_word),
    .pop         (op_valid),
    .head_data   (sc_word),
    .count       (),
    .empty       (scale_empty)
  );

  // present the head once its scale is in, tile starts only past the hold
  assign op_operand = operand_head[129];
  assign op_format = operand_head[128];
  assign op_data = operand_head[127:0];
  assign tile_first = (tile_beat == 7'd0);
  assign operand_hold = op_operand ? op_hold_b : op_hold_a;
  assign op_valid = !scale_empty && !(tile_first && operand_hold);

  // count beats of the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_beat <= '0;
    end else if (op_valid) begin
      tile_beat <= tile_beat + 1'b1;
    end
  end

  // Set ready when a beat taken next cycle is sure to find an entry. The
  // places count the queue after this edge, the beat in the pin register and
  // the beat taken in this cycle, each counted whenever ready was high, so no
  // pin and no pin register enters the rule.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= op_in_ready;
    end
  end

  assign operand_places = 4'(operand_count) + 4'(ready_last) + 4'(op_in_ready) - 4'(op_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      op_in_ready <= 1'b0;
    end else begin
      op_in_ready <= !block && (operand_places < 4'(OperandDepth));
    end
  end

  // requantized beats to the pins
  if (SIDE_FIELDS) begin : g_side
    assign result_in = {q_last, q_scale, q_data};
    assign acc_out_last = result_out[72];
  end else begin : g_no_side
    assign result_in = {q_scale, q_data};
    assign acc_out_last = 1'b0;
  end

  opstage_egress_buffer #(
    .WIDTH      (ResultWidth),
    .RESET_MASK (ResultReset)
  ) u_result (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (q_valid),
    .in_data     (result_in),
    .hold        (q_hold),
    .permit      (acc_out_permit),
    .out_valid   (acc_out_valid),
    .out_data    (result_out),
    .idle        (result_idle)
  );

  assign acc_out_data = result_out[63:0];
  assign acc_out_scale = result_out[71:64];

  // idle when no beat is held, waits in the pin registers or arrives from the slice
  assign idle_now = !rst && operand_empty && !pin_taken && result_idle && !q_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

endmodule

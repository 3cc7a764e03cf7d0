// Slice hold probe

// Counts the rises of each slice's acc_hold, op_hold_a and op_hold_b that come
// while the sender at the matching pins keeps a beat taken in every cycle.
// The sign-off bench may not look inside the unit, so this module is bound
// into it only by the probe run.
module opstage_hold_probe;

  localparam int Slices = 8;
  localparam int Streak = 4;

  int acc_rises [Slices];
  int acc_rises_streaming [Slices];
  int op_a_rises [Slices];
  int op_a_rises_streaming [Slices];
  int op_b_rises [Slices];
  int op_b_rises_streaming [Slices];

  // beats taken at the pins in each of the last cycles, this one included
  logic [Streak-1:0] op_taken = '0;
  logic [Streak-1:0] acc_taken = '0;

  always @(posedge opstage_tb.check_clk) begin
    op_taken <= {op_taken[Streak-2:0], opstage_tb.op_in_valid === 1'b1 && opstage_tb.op_in_ready === 1'b1};
    acc_taken <= {acc_taken[Streak-2:0], opstage_tb.acc_in_valid === 1'b1 && opstage_tb.acc_in_ready === 1'b1};
  end

  for (genvar s = 0; s < Slices; s++) begin : g_slice
    logic acc_before = 1'b1;
    logic op_a_before = 1'b1;
    logic op_b_before = 1'b1;
    logic acc_now;
    logic op_a_now;
    logic op_b_now;

    assign acc_now = opstage_tb.dut.g_slice[s].u_east.acc_hold;
    assign op_a_now = opstage_tb.dut.g_slice[s].u_west.op_hold_a;
    assign op_b_now = opstage_tb.dut.g_slice[s].u_west.op_hold_b;

    initial begin
      acc_rises[s] = 0;
      acc_rises_streaming[s] = 0;
      op_a_rises[s] = 0;
      op_a_rises_streaming[s] = 0;
      op_b_rises[s] = 0;
      op_b_rises_streaming[s] = 0;
    end

    // count rises after reset, and those inside a streak of taken beats
    always @(posedge opstage_tb.check_clk) begin
      if (opstage_tb.checking && opstage_tb.rst_n) begin
        if (acc_now === 1'b1 && acc_before === 1'b0) begin
          acc_rises[s]++;
          if (&{acc_taken[Streak-2:0], opstage_tb.acc_in_valid && opstage_tb.acc_in_ready}) acc_rises_streaming[s]++;
        end
        if (op_a_now === 1'b1 && op_a_before === 1'b0) begin
          op_a_rises[s]++;
          if (&{op_taken[Streak-2:0], opstage_tb.op_in_valid && opstage_tb.op_in_ready}) op_a_rises_streaming[s]++;
        end
        if (op_b_now === 1'b1 && op_b_before === 1'b0) begin
          op_b_rises[s]++;
          if (&{op_taken[Streak-2:0], opstage_tb.op_in_valid && opstage_tb.op_in_ready}) op_b_rises_streaming[s]++;
        end
      end
      acc_before <= acc_now;
      op_a_before <= op_a_now;
      op_b_before <= op_b_now;
    end
  end

  // report at the end of the run
  final begin
    int acc_total = 0;
    int op_a_total = 0;
    int op_b_total = 0;
    for (int s = 0; s < Slices; s++) begin
      $display("probe: slice %0d acc_hold rose %0d times (%0d streaming), op_hold_a %0d (%0d), op_hold_b %0d (%0d)",
               s, acc_rises[s], acc_rises_streaming[s], op_a_rises[s], op_a_rises_streaming[s], op_b_rises[s],
               op_b_rises_streaming[s]);
      acc_total += acc_rises_streaming[s];
      op_a_total += op_a_rises_streaming[s];
      op_b_total += op_b_rises_streaming[s];
    end
    $display("HOLDS streaming rises over %0d slices: acc_hold %0d op_hold_a %0d op_hold_b %0d", Slices, acc_total,
             op_a_total, op_b_total);
  end

endmodule

bind opstage_tb opstage_hold_probe u_hold_probe ();

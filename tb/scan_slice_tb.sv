// Slice scan shift testbench

module scan_slice_tb;

  // one chain for each bit of the netlist's scan ports
  localparam int Chains = $bits(dut.scan_out);

  logic              clk;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  scan_shift_check #(.Chains(Chains)) u_check (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // every functional input held at 0
  opstage_slice dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .op_valid       (1'b0),
    .op_operand     (1'b0),
    .op_format      (1'b0),
    .op_data        ('0),
    .sc_word        ('0),
    .op_hold_a      (),
    .op_hold_b      (),
    .el_valid       (),
    .el_data        (),
    .el_scale       (),
    .el_operand     (),
    .el_format      (),
    .el_last        (),
    .el_ref         (),
    .el_hold        (1'b0),
    .acc_valid      (1'b0),
    .acc_data       ('0),
    .acc_aref       ('0),
    .acc_bref       ('0),
    .acc_afree      (1'b0),
    .acc_bfree      (1'b0),
    .acc_release    (1'b0),
    .acc_hold       (),
    .acc_error      (),
    .q_valid        (),
    .q_data         (),
    .q_scale        (),
    .q_last         (),
    .q_hold         (1'b0),
    .bist_start     (1'b0),
    .bist_busy      (),
    .bist_refused   (),
    .bist_done      (),
    .bist_sel       ('0),
    .bist_fail      (),
    .bist_fail_addr ()
  );

endmodule

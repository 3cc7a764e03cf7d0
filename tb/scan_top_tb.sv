// Top scan shift testbench

module scan_top_tb;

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

  // Both clocks shift together. Every chain holds flops of one clock only.
  opstage dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .reg_clk        (clk),
    .reg_rst_n      (1'b0),
    .op_in_valid    (1'b0),
    .op_in_ready    (),
    .op_in_data     ('0),
    .op_in_scale    ('0),
    .op_in_operand  (1'b0),
    .op_in_format   (1'b0),
    .el_out_valid   (),
    .el_out_ready   (1'b0),
    .el_out_data    (),
    .el_out_scale   (),
    .el_out_operand (),
    .el_out_format  (),
    .el_out_last    (),
    .el_out_ref     (),
    .acc_in_valid   (1'b0),
    .acc_in_ready   (),
    .acc_in_data    ('0),
    .acc_in_aref    ('0),
    .acc_in_bref    ('0),
    .acc_in_afree   (1'b0),
    .acc_in_bfree   (1'b0),
    .acc_in_release (1'b0),
    .acc_out_valid  (),
    .acc_out_ready  (1'b0),
    .acc_out_data   (),
    .acc_out_scale  (),
    .acc_out_last   (),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

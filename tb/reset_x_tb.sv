// Reset from unknown state testbench

module reset_x_tb;

  localparam real CorePeriod = 0.7407;
  localparam real RegisterPeriod = 5.0;
  localparam int CoreResetCycles = 16;
  localparam int RegisterResetCycles = 4;
  localparam int EntryCycles = 6;
  localparam int ExitCycles = 8;
  localparam int WatchCycles = 200;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          op_in_ready;
  logic          el_out_valid;
  logic [1023:0] el_out_data;
  logic [255:0]  el_out_scale;
  logic          el_out_operand;
  logic          el_out_format;
  logic          el_out_last;
  logic [1:0]    el_out_ref;
  logic          acc_in_ready;
  logic          acc_out_valid;
  logic [511:0]  acc_out_data;
  logic [63:0]   acc_out_scale;
  logic          acc_out_last;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  // Every input other than the resets is held at a defined value from time 0.
  opstage dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .op_in_valid    (1'b0),
    .op_in_ready    (op_in_ready),
    .op_in_data     ('0),
    .op_in_scale    ('0),
    .op_in_operand  (1'b0),
    .op_in_format   (1'b0),
    .el_out_valid   (el_out_valid),
    .el_out_ready   (1'b1),
    .el_out_data    (el_out_data),
    .el_out_scale   (el_out_scale),
    .el_out_operand (el_out_operand),
    .el_out_format  (el_out_format),
    .el_out_last    (el_out_last),
    .el_out_ref     (el_out_ref),
    .acc_in_valid   (1'b0),
    .acc_in_ready   (acc_in_ready),
    .acc_in_data    ('0),
    .acc_in_aref    ('0),
    .acc_in_bref    ('0),
    .acc_in_afree   (1'b0),
    .acc_in_bfree   (1'b0),
    .acc_in_release (1'b0),
    .acc_out_valid  (acc_out_valid),
    .acc_out_ready  (1'b1),
    .acc_out_data   (acc_out_data),
    .acc_out_scale  (acc_out_scale),
    .acc_out_last   (acc_out_last),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  always #(CorePeriod / 2) clk = ~clk;
  always #(RegisterPeriod / 2) reg_clk = ~reg_clk;

  // control outputs, in the order they are reported
  localparam int Controls = 10;
  string names [Controls] = '{"op_in_ready", "el_out_valid", "el_out_operand", "el_out_format", "el_out_last",
                              "el_out_ref", "acc_in_ready", "acc_out_valid", "acc_out_last", "reg_ack"};
  int    unknown_cycles [Controls];
  int    first_unknown [Controls];
  int    watched_cycles [Controls];
  int    errors = 0;
  int    cycle = 0;
  bit    core_watch = 1'b0;
  bit    register_watch = 1'b0;
  bit    entry_watch = 1'b0;

  function automatic logic [1:0] control(input int index);
    case (index)
      0: return {1'b0, op_in_ready};
      1: return {1'b0, el_out_valid};
      2: return {1'b0, el_out_operand};
      3: return {1'b0, el_out_format};
      4: return {1'b0, el_out_last};
      5: return el_out_ref;
      6: return {1'b0, acc_in_ready};
      7: return {1'b0, acc_out_valid};
      8: return {1'b0, acc_out_last};
      default: return {1'b0, reg_ack};
    endcase
  endfunction

  // Sample before each rising core edge. reg_ack is judged once the register
  // port is out of reset, the others once the core is.
  always @(negedge clk) begin
    cycle = cycle + 1;
    for (int i = 0; i < Controls; i++) begin
      if ((i == Controls - 1) ? register_watch : core_watch) begin
        watched_cycles[i]++;
        if ($isunknown(control(i))) begin
          if (unknown_cycles[i] == 0) first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
    end

    // ports closed while the core is in reset
    if (entry_watch && (op_in_ready !== 1'b0 || acc_in_ready !== 1'b0 || el_out_valid !== 1'b0
                        || acc_out_valid !== 1'b0)) begin
      errors++;
      $display("XCHECK ERROR: cycle %0d in reset: op_in_ready %b acc_in_ready %b el_out_valid %b acc_out_valid %b",
               cycle, op_in_ready, acc_in_ready, el_out_valid, acc_out_valid);
    end
  end

  initial begin
    for (int i = 0; i < Controls; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
      watched_cycles[i] = 0;
    end
    $display("xcheck: core reset for %0d cycles, register port reset for %0d cycles, every other input defined",
             CoreResetCycles, RegisterResetCycles);

    // Both resets are low from time 0. The register port's reset rises after
    // its minimum and the core's after its own.
    fork
      begin
        repeat (RegisterResetCycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("xcheck: reg_rst_n released at %0.2f ns, after %0d register port cycles", $realtime,
                 RegisterResetCycles);
        repeat (2) @(negedge reg_clk);
        register_watch = 1'b1;
      end
      begin
        repeat (EntryCycles) @(negedge clk);
        entry_watch = 1'b1;
        repeat (CoreResetCycles - EntryCycles) @(negedge clk);
        entry_watch = 1'b0;
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.2f ns, after %0d core cycles", $realtime, CoreResetCycles);
        repeat (ExitCycles) @(negedge clk);
        core_watch = 1'b1;
      end
    join
    repeat (WatchCycles) @(negedge clk);

    // report every control output
    for (int i = 0; i < Controls; i++) begin
      $display("xcheck: after reset %s unknown in %0d of %0d cycles%s", names[i], unknown_cycles[i], watched_cycles[i],
               unknown_cycles[i] > 0 ? $sformatf(", first at cycle %0d", first_unknown[i]) : "");
      if (unknown_cycles[i] > 0) errors++;
    end
    $display("xcheck: unknown data bits at the end: el_out_data %0d, el_out_scale %0d, acc_out_data %0d, acc_out_scale %0d, reg_rdata %0d",
             $countbits(el_out_data, 'x, 'z), $countbits(el_out_scale, 'x, 'z), $countbits(acc_out_data, 'x, 'z),
             $countbits(acc_out_scale, 'x, 'z), $countbits(reg_rdata, 'x, 'z));
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule

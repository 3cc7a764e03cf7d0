// Operand staging unit testbench

module opstage_tb;

  localparam int OpMax = 2048;
  localparam int EastMax = 2048;
  localparam int AccMax = 2048;
  localparam int WestMax = 2048;

  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegCtrl = 8'h01;
  localparam logic [7:0] RegStatus = 8'h02;
  localparam logic [7:0] RegClear = 8'h03;
  localparam logic [7:0] RegBistCycles = 8'h04;
  localparam logic [7:0] RegBistResult = 8'h10;
  localparam logic [31:0] IdValue = 32'h4F50_0001;
  localparam int StatusBusy = 0;
  localparam int StatusDone = 1;
  localparam int StatusPass = 2;

  // A refused BIST command closes the ports for the station drain and the
  // slices' answers, about 20 cycles. The controller's answer limit (31 cycles)
  // is only for a slice that never answers, so a longer closure is a fault.
  localparam int RefusalClosedMax = 32;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          op_in_valid = 1'b0;
  logic          op_in_ready;
  logic [1023:0] op_in_data = '0;
  logic [63:0]   op_in_scale = '0;
  logic          op_in_operand = 1'b0;
  logic          op_in_format = 1'b0;
  logic          el_out_valid;
  logic          el_out_ready = 1'b1;
  logic [1023:0] el_out_data;
  logic [255:0]  el_out_scale;
  logic          el_out_operand;
  logic          el_out_format;
  logic          el_out_last;
  logic [1:0]    el_out_ref;
  logic          acc_in_valid = 1'b0;
  logic          acc_in_ready;
  logic [2047:0] acc_in_data = '0;
  logic [1:0]    acc_in_aref = '0;
  logic [1:0]    acc_in_bref = '0;
  logic          acc_in_afree = 1'b0;
  logic          acc_in_bfree = 1'b0;
  logic          acc_in_release = 1'b0;
  logic          acc_out_valid;
  logic          acc_out_ready = 1'b1;
  logic [511:0]  acc_out_data;
  logic [63:0]   acc_out_scale;
  logic          acc_out_last;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  opstage dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .op_in_valid    (op_in_valid),
    .op_in_ready    (op_in_ready),
    .op_in_data     (op_in_data),
    .op_in_scale    (op_in_scale),
    .op_in_operand  (op_in_operand),
    .op_in_format   (op_in_format),
    .el_out_valid   (el_out_valid),
    .el_out_ready   (el_out_ready),
    .el_out_data    (el_out_data),
    .el_out_scale   (el_out_scale),
    .el_out_operand (el_out_operand),
    .el_out_format  (el_out_format),
    .el_out_last    (el_out_last),
    .el_out_ref     (el_out_ref),
    .acc_in_valid   (acc_in_valid),
    .acc_in_ready   (acc_in_ready),
    .acc_in_data    (acc_in_data),
    .acc_in_aref    (acc_in_aref),
    .acc_in_bref    (acc_in_bref),
    .acc_in_afree   (acc_in_afree),
    .acc_in_bfree   (acc_in_bfree),
    .acc_in_release (acc_in_release),
    .acc_out_valid  (acc_out_valid),
    .acc_out_ready  (acc_out_ready),
    .acc_out_data   (acc_out_data),
    .acc_out_scale  (acc_out_scale),
    .acc_out_last   (acc_out_last),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // cases from the reference model
  logic [1151:0] op_mem [OpMax];
  logic [1287:0] east_mem [EastMax];
  logic [2111:0] acc_mem [AccMax];
  logic [583:0]  west_mem [WestMax];
  int            op_count;
  int            east_count;
  int            acc_count;
  int            west_count;
  string         case_name;

  // bench state
  string    test_name;
  int       errors = 0;
  int       max_errors = 20;
  bit       verbose = 1'b0;
  longint   cycle = 0;
  longint   cycle_limit = 60000;
  bit       checking = 1'b0;
  bit       skip_compare = 1'b0;
  bit       abort_streams = 1'b0;
  bit       reg_abort = 1'b0;
  bit       op_done = 1'b0;
  bit       acc_done = 1'b0;
  int       stall_mode = 0;
  int       east_index = 0;
  int       east_tiles = 0;
  int       west_index = 0;
  int       west_tiles = 0;
  int       op_beats_sent = 0;
  int       acc_beats_sent = 0;
  int       releases_sent = 0;
  longint   first_op_cycle = -1;
  longint   op_first_cycle [16];
  longint   op_last_cycle [16];
  longint   east_first_cycle [16];
  longint   west_first_cycle [16];
  longint   port_active_cycle = -1;
  longint   port_watch_from = -1;
  longint   core_low_cycles = 0;
  longint   last_ack_cycle = -1;
  int       reg_low_cycles = 0;
  bit [31:0] random_state = 32'h1234_5678;

  // output receivers, each with a few places and a consumer behind them
  int         east_places = 4;
  int         west_places = 4;
  bit         bad_receiver = 1'b0;
  int         east_held = 0;
  int         west_held = 0;
  bit         east_consume = 1'b1;
  bit         west_consume = 1'b1;
  logic [1:0] east_ready_before = 2'b11;
  logic [1:0] west_ready_before = 2'b11;
  longint     east_dropped = 0;
  longint     west_dropped = 0;

  // Clocks. Every input changes at a falling edge, and every check runs on a
  // strobe shortly before the rising edge, so both see settled values and
  // neither races the gated clocks of the pin registers.
  real  period_ns = 0.7407;
  real  high_ns;
  real  low_ns;
  real  check_ns;
  logic check_clk = 1'b0;
  logic reg_check_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7407;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    check_ns = (low_ns > 0.2) ? 0.05 : low_ns / 4.0;
    forever begin
      #(low_ns - check_ns) check_clk = 1'b1;
      #(check_ns) clk = 1'b1;
      check_clk = 1'b0;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #2.45 reg_check_clk = 1'b1;
      #0.05 reg_clk = 1'b1;
      reg_check_clk = 1'b0;
      #2.5 reg_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // report and stop
  task automatic fail(input string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= max_errors) finish_bench();
  endtask

  task automatic finish_bench();
    if (east_dropped > 0 || west_dropped > 0)
      $display("[%s] receivers dropped %0d east and %0d west beats", test_name, east_dropped, west_dropped);
    $display("%s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // watchdog
  always @(posedge check_clk) begin
    if (cycle > cycle_limit) begin
      $display("ERROR [%s] watchdog: %0d cycles, east %0d/%0d, west %0d/%0d, op beats %0d, acc beats %0d",
               test_name, cycle, east_index, east_count, west_index, west_count, op_beats_sent, acc_beats_sent);
      errors++;
      finish_bench();
    end
  end

  // load one case
  task automatic load_case(input string name);
    for (int i = 0; i < OpMax; i++) op_mem[i] = '0;
    for (int i = 0; i < EastMax; i++) east_mem[i] = '0;
    for (int i = 0; i < AccMax; i++) acc_mem[i] = '0;
    for (int i = 0; i < WestMax; i++) west_mem[i] = '0;
    $readmemh({"tests/cases/", name, "_op.hex"}, op_mem);
    $readmemh({"tests/cases/", name, "_east.hex"}, east_mem);
    $readmemh({"tests/cases/", name, "_acc.hex"}, acc_mem);
    $readmemh({"tests/cases/", name, "_west.hex"}, west_mem);
    op_count = 0;
    while (op_count < OpMax && op_mem[op_count][1088]) op_count++;
    east_count = 0;
    while (east_count < EastMax && east_mem[east_count][1280]) east_count++;
    acc_count = 0;
    while (acc_count < AccMax && acc_mem[acc_count][2048]) acc_count++;
    west_count = 0;
    while (west_count < WestMax && west_mem[west_count][576]) west_count++;
    if (op_count != east_count) fail($sformatf("case %s: %0d op beats against %0d east beats", name, op_count, east_count));
    case_name = name;
    east_index = 0;
    east_tiles = 0;
    west_index = 0;
    west_tiles = 0;
    op_beats_sent = 0;
    acc_beats_sent = 0;
    releases_sent = 0;
    first_op_cycle = -1;
    op_done = 1'b0;
    acc_done = 1'b0;
    abort_streams = 1'b0;
    $display("[%s] case %s: %0d operand beats, %0d accumulator records, %0d west beats",
             test_name, name, op_count, acc_count, west_count);
  endtask

  // wait for a record's conditions, from one falling edge to another
  task automatic wait_record(input logic [63:0] head);
    while (!abort_streams && (east_tiles < int'(head[47:32]) || west_tiles < int'(head[63:48]))) @(negedge clk);
    for (int i = 0; i < int'(head[31:16]) && !abort_streams; i++) @(negedge clk);
  endtask

  // Drive operand beats. The handshake is judged on the strobe before the edge
  // that takes the beat, and the next beat goes on the pins at the falling edge
  // after it.
  task automatic drive_operands();
    @(negedge clk);
    for (int i = 0; i < op_count && !abort_streams; i++) begin
      logic [1151:0] record;
      record = op_mem[i];
      wait_record(record[1151:1088]);
      if (abort_streams) break;
      op_in_valid = 1'b1;
      op_in_data = record[1023:0];
      op_in_scale = record[1087:1024];
      op_in_operand = record[1089];
      op_in_format = record[1090];
      do @(posedge check_clk); while (!(op_in_ready === 1'b1 && op_in_valid) && !abort_streams);
      if (abort_streams) break;
      if (first_op_cycle < 0) first_op_cycle = cycle;
      if (i % 128 == 0 && i / 128 < 16) op_first_cycle[i / 128] = cycle;
      if (i % 128 == 127 && i / 128 < 16) op_last_cycle[i / 128] = cycle;
      op_beats_sent++;
      @(negedge clk);
      if (abort_streams) break;

      // fill the idle pins with noise, which the unit must ignore
      op_in_valid = 1'b0;
      op_in_data = {32{next_random()}};
      op_in_scale = {next_random(), next_random()};
      {op_in_operand, op_in_format} = 2'(next_random());
    end
    if (!abort_streams) op_in_valid = 1'b0;
    op_done = 1'b1;
  endtask

  // drive accumulator beats and release-only beats
  task automatic drive_accumulators();
    @(negedge clk);
    for (int i = 0; i < acc_count && !abort_streams; i++) begin
      logic [2111:0] record;
      record = acc_mem[i];
      wait_record(record[2111:2048]);
      if (abort_streams) break;
      acc_in_valid = 1'b1;
      acc_in_data = record[2047:0];
      acc_in_release = record[2049];
      acc_in_afree = record[2050];
      acc_in_bfree = record[2051];
      acc_in_aref = record[2053:2052];
      acc_in_bref = record[2055:2054];
      do @(posedge check_clk); while (!(acc_in_ready === 1'b1 && acc_in_valid) && !abort_streams);
      if (abort_streams) break;
      if (!record[2049]) acc_beats_sent++;
      else releases_sent++;
      @(negedge clk);
      if (abort_streams) break;

      // fill the idle pins with noise
      acc_in_valid = 1'b0;
      acc_in_data = {64{next_random()}};
      {acc_in_release, acc_in_afree, acc_in_bfree, acc_in_aref, acc_in_bref} = 7'(next_random());
    end
    if (!abort_streams) acc_in_valid = 1'b0;
    acc_done = 1'b1;
  endtask

  task automatic start_streams();
    fork
      drive_operands();
      drive_accumulators();
    join_none
  endtask

  // call at a falling edge
  task automatic stop_streams();
    abort_streams = 1'b1;
    op_in_valid = 1'b0;
    acc_in_valid = 1'b0;
    acc_in_release = 1'b0;
  endtask

  // wait until every expected beat has left, then a quiet tail
  task automatic wait_streams(input longint limit);
    longint start = cycle;
    while (!(op_done && acc_done && east_index >= east_count && west_index >= west_count)) begin
      @(posedge check_clk);
      if (cycle - start > limit) begin
        fail($sformatf("case %s stalled: east %0d/%0d, west %0d/%0d, op beats %0d/%0d, acc beats %0d",
                       case_name, east_index, east_count, west_index, west_count, op_beats_sent, op_count,
                       acc_beats_sent));
        return;
      end
    end
    repeat (40) @(negedge clk);
    $display("[%s] case %s complete at cycle %0d", test_name, case_name, cycle);
  endtask

  // Consumer patterns, east (0) and west (1). The stop counts are kept in an
  // array, because the sign-off simulator lost them when they went through a
  // function's inout argument, and the long stops were cut short.
  int stall_left [2] = '{0, 0};

  function automatic bit consumer_pattern(input int port);
    bit [31:0] r = next_random();
    if (stall_mode == 0) return 1'b1;
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1'b0;
    end
    if (stall_mode == 2) begin
      // Stop for longer than the slots and buffers can absorb, and only then,
      // so the senders run at full rate until the slices hold them.
      if (r[31:25] == 0) begin
        stall_left[port] = 200 + int'(r[16:8]);
        return 1'b0;
      end
      return 1'b1;
    end
    if (r[31:25] == 0) begin
      stall_left[port] = 20 + int'(r[15:8]);
      return 1'b0;
    end
    return r[3:0] < 11;
  endfunction

  // one-cycle refusals, which a receiver may make at any time
  function automatic bit refusal_pattern();
    bit [31:0] r = next_random();
    return stall_mode == 1 && r[2:0] == 0;
  endfunction

  // Set ready for the next cycle from the places held and ready in the last two
  // cycles. Ready acts two cycles late, so a receiver keeps it high only while
  // it has a place for every beat that it has already let through, and one more.
  // With +bad_receiver it counts only the beats it holds, and a beat that finds
  // no place is dropped.
  function automatic bit has_room(input int held, input int places, input logic [1:0] ready_before);
    if (bad_receiver) return held < places;
    return held + int'(ready_before[0]) + int'(ready_before[1]) + 1 <= places;
  endfunction

  // Stop the east for tail_stall_cycles cycles once tail_stall_beat beats have left. The aaaa
  // run sets it eight beats before the end of a tile whose slot the next A tile
  // waits for, so the slice forces that tile's last beat past el_hold and parks it.
  int tail_stall_beat = -1;
  int tail_stall_cycles = 30;
  int tail_stall_left = 0;

  // Stops that a test sets and clears: east_stop and west_stop hold el_out_ready and
  // acc_out_ready low. west_stop_beat stops the west once that many beats have left, until
  // west_stop_east tiles have left east.
  bit east_stop = 1'b0;
  bit west_stop = 1'b0;
  int west_stop_beat = -1;
  int west_stop_east = 0;
  bit west_stopped = 1'b0;

  always @(negedge clk) begin
    east_consume = consumer_pattern(0);
    west_consume = consumer_pattern(1);
    el_out_ready = has_room(east_held, east_places, east_ready_before) && !refusal_pattern();
    acc_out_ready = has_room(west_held, west_places, west_ready_before) && !refusal_pattern();
    if (east_index == tail_stall_beat) begin
      tail_stall_beat = -1;
      tail_stall_left = tail_stall_cycles;
    end
    if (tail_stall_left > 0) begin
      tail_stall_left--;
      el_out_ready = 1'b0;
    end
    if (west_stop_beat >= 0 && west_index >= west_stop_beat) begin
      west_stop_beat = -1;
      west_stopped = 1'b1;
    end
    if (west_stopped && east_tiles >= west_stop_east) west_stopped = 1'b0;
    if (east_stop) el_out_ready = 1'b0;
    if (west_stop || west_stopped) acc_out_ready = 1'b0;
  end

  task automatic compare_east();
    logic [1287:0] want;
    string where;
    want = east_mem[east_index];
    where = $sformatf("case %s east beat %0d (tile %0d beat %0d)", case_name, east_index, east_index / 128,
                      east_index % 128);
    for (int s = 0; s < 8; s++) begin
      if (el_out_data[128 * s +: 128] !== want[128 * s +: 128]) begin
        fail($sformatf("%s el_out_data lane group %0d: expected %h got %h", where, s, want[128 * s +: 128],
                       el_out_data[128 * s +: 128]));
        if (!verbose) break;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (el_out_scale[32 * s +: 32] !== want[1024 + 32 * s +: 32]) begin
        fail($sformatf("%s el_out_scale slice %0d: expected %h got %h", where, s, want[1024 + 32 * s +: 32],
                       el_out_scale[32 * s +: 32]));
        if (!verbose) break;
      end
    end
    if ({el_out_ref, el_out_last, el_out_format, el_out_operand} !== {want[1285:1284], want[1283:1281]}) begin
      fail($sformatf("%s ref/last/format/operand: expected %0d/%0d/%0d/%0d got %0d/%0d/%0d/%0d", where,
                     want[1285:1284], want[1283], want[1282], want[1281], el_out_ref, el_out_last, el_out_format,
                     el_out_operand));
    end
  endtask

  // Take every east beat presented. A beat needs el_out_ready high two cycles
  // before it, in reset too.
  always @(posedge check_clk) begin
    if (el_out_valid === 1'b1) begin
      if (checking) begin
        assert (east_ready_before[1] === 1'b1)
        else fail($sformatf("el_out beat without permission: el_out_ready was low two cycles earlier (case %s east beat %0d)",
                            case_name, east_index));
      end
      if (bad_receiver && east_held >= east_places) begin
        east_dropped++;
      end else begin
        if (checking && east_held >= east_places) fail("east receiver has no place for a beat");
        east_held++;
        if (checking && rst_n) begin
          if (east_index >= east_count) begin
            fail($sformatf("case %s: unexpected east beat %0d", case_name, east_index));
          end else begin
            if (!skip_compare) compare_east();
            if (east_index % 128 == 0 && east_index / 128 < 16) east_first_cycle[east_index / 128] = cycle;
            if (east_mem[east_index][1283]) east_tiles++;
          end
          east_index++;
        end
      end
    end
    if (east_consume && east_held > 0) east_held--;
    east_ready_before <= {east_ready_before[0], el_out_ready};
  end

  task automatic compare_west();
    logic [583:0] want;
    string where;
    want = west_mem[west_index];
    where = $sformatf("case %s west beat %0d (tile %0d beat %0d)", case_name, west_index, west_index / 256,
                      west_index % 256);
    for (int s = 0; s < 8; s++) begin
      if (acc_out_data[64 * s +: 64] !== want[64 * s +: 64]) begin
        fail($sformatf("%s acc_out_data slice %0d: expected %h got %h", where, s, want[64 * s +: 64],
                       acc_out_data[64 * s +: 64]));
        if (!verbose) break;
      end
    end
    if (acc_out_scale !== want[575:512]) begin
      fail($sformatf("%s acc_out_scale: expected %h got %h", where, want[575:512], acc_out_scale));
    end
    if (acc_out_last !== want[577]) begin
      fail($sformatf("%s acc_out_last: expected %0d got %0d", where, want[577], acc_out_last));
    end
  endtask

  // take every west beat presented, with the same permission rule
  always @(posedge check_clk) begin
    if (acc_out_valid === 1'b1) begin
      if (checking) begin
        assert (west_ready_before[1] === 1'b1)
        else fail($sformatf("acc_out beat without permission: acc_out_ready was low two cycles earlier (case %s west beat %0d)",
                            case_name, west_index));
      end
      if (bad_receiver && west_held >= west_places) begin
        west_dropped++;
      end else begin
        if (checking && west_held >= west_places) fail("west receiver has no place for a beat");
        west_held++;
        if (checking && rst_n) begin
          if (west_index >= west_count) begin
            fail($sformatf("case %s: unexpected west beat %0d", case_name, west_index));
          end else begin
            if (!skip_compare) compare_west();
            if (west_index % 256 == 0 && west_index / 256 < 16) west_first_cycle[west_index / 256] = cycle;
            if (west_mem[west_index][577]) west_tiles++;
          end
          west_index++;
        end
      end
    end
    if (west_consume && west_held > 0) west_held--;
    west_ready_before <= {west_ready_before[0], acc_out_ready};
  end

  // Close every port within ResetEntryCycles rising edges of the rst_n fall,
  // the interface's bound on entering reset. core_low_cycles counts the edges
  // since the fall at each strobe.
  localparam int ResetEntryCycles = 6;
  int reset_closed_after = 0;

  function automatic bit ports_open();
    return op_in_ready !== 1'b0 || acc_in_ready !== 1'b0 || el_out_valid !== 1'b0 || acc_out_valid !== 1'b0;
  endfunction

  always @(posedge check_clk) begin
    core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
    if (checking && !rst_n) begin
      if (core_low_cycles == 0) reset_closed_after = 0;
      if (ports_open()) begin
        reset_closed_after = int'(core_low_cycles) + 1;
        if (core_low_cycles >= ResetEntryCycles) begin
          fail($sformatf("%0d cycles into rst_n: op_in_ready %b acc_in_ready %b el_out_valid %b acc_out_valid %b",
                         core_low_cycles, op_in_ready, acc_in_ready, el_out_valid, acc_out_valid));
        end
      end
    end
    if (port_watch_from >= 0 && port_active_cycle < 0 && cycle >= port_watch_from) begin
      if (op_in_ready || acc_in_ready || el_out_valid || acc_out_valid) port_active_cycle = cycle;
    end
  end

  // count the cycles in which a sender offers a beat that the unit does not take
  longint op_refused_cycles = 0;
  longint acc_refused_cycles = 0;

  always @(posedge check_clk) begin
    if (checking && rst_n) begin
      if (op_in_valid && op_in_ready !== 1'b1) op_refused_cycles++;
      if (acc_in_valid && acc_in_ready !== 1'b1) acc_refused_cycles++;
    end
  end

  always @(posedge reg_check_clk) begin
    reg_low_cycles <= reg_rst_n ? 0 : reg_low_cycles + 1;
    if (checking && !reg_rst_n && reg_low_cycles > 3 && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
      fail($sformatf("register port in reset: reg_ack %0d reg_rdata %h", reg_ack, reg_rdata));
    end
  end

  // register port master
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 1'b0);
    int waited = 0;
    if (!now) @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    rdata = '0;
    do begin
      @(posedge reg_check_clk);
      waited++;
    end while (reg_ack !== 1'b1 && !reg_abort && waited < 2000);
    if (reg_abort) return;
    rdata = reg_rdata;
    last_ack_cycle = cycle;
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (waited >= 2000) begin
      fail($sformatf("register access to %h never acknowledged", addr));
      return;
    end
    waited = 0;
    do begin
      @(posedge reg_check_clk);
      waited++;
    end while (reg_ack !== 1'b0 && !reg_abort && waited < 2000);
    if (waited >= 2000) fail($sformatf("reg_ack for %h never fell", addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (want & mask)) fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what,
                                                       addr, value, want, mask));
  endtask

  // resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("[%s] reset released at cycle %0d", test_name, cycle);
  endtask

  // figures
  function automatic longint tile_time(input longint first [16], input int tiles);
    longint span;
    longint intervals;
    if (tiles < 2) return 0;
    span = first[tiles - 1] - first[0];
    intervals = longint'(tiles - 1);
    return (span + intervals / 2) / intervals;
  endfunction

  // tests
  task automatic test_workload();
    longint start;
    load_case("workload");
    start = cycle;
    start_streams();
    wait_streams(20000);
    $display("FIGURE tile_cycles %0d", tile_time(east_first_cycle, east_count / 128));
    $display("FIGURE acc_tile_cycles %0d", tile_time(west_first_cycle, west_count / 256));
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  task automatic test_stream(input string name, input string figure);
    load_case(name);
    start_streams();
    wait_streams(30000);
    if (figure != "") $display("FIGURE %s %0d", figure, tile_time(east_first_cycle, east_count / 128));
  endtask

  // Six A tiles back to back with an east stop at the end of tile 3. The rate
  // is taken over tiles 0 to 3, which the stop does not reach.
  task automatic test_aaaa();
    load_case("aaaa");
    tail_stall_beat = 3 * 128 + 120;
    start_streams();
    wait_streams(30000);
    $display("FIGURE aaaa_tile_cycles %0d", tile_time(east_first_cycle, 4));
  endtask

  // B tiles back to back with every set free and the east ready. The figure is the most cycles
  // that any one tile takes at op_in, from its first beat taken to its last.
  task automatic test_bbb();
    longint worst = 0;
    load_case("bbb");
    start_streams();
    wait_streams(30000);
    for (int t = 0; t < op_count / 128; t++) begin
      longint span = op_last_cycle[t] - op_first_cycle[t] + 1;
      $display("[%s] B tile %0d: %0d cycles from its first to its last op_in beat", test_name, t, span);
      if (span > worst) worst = span;
    end
    $display("FIGURE bbb_tile_cycles %0d", worst);

    // The same tiles again, with the east stopped for 30 cycles once 117 beats have left, just
    // after the third tile was let in while the first still had rows 13 to 15 of its last group
    // to read. Those rows are then read after the third tile has written over them in the plane,
    // so they must come from the transposer's kept copy.
    power_on_reset();
    load_case("bbb");
    tail_stall_beat = 117;
    start_streams();
    wait_streams(30000);

    // The east stopped for 125 cycles from each of the first tile's beats 112 to 122, and for
    // 400 cycles from its beat 117. The stop outlasts the third tile's ingress, which completes
    // while the first tile, in the same slot, still has its last beats to send; every tile must
    // then leave east whole once the east is ready again.
    for (int beat = 112; beat <= 123; beat++) begin
      power_on_reset();
      load_case("bbb");
      tail_stall_beat = beat == 123 ? 117 : beat;
      tail_stall_cycles = beat == 123 ? 400 : 125;
      $display("[%s] east stopped for %0d cycles once %0d beats have left", test_name, tail_stall_cycles,
               tail_stall_beat);
      start_streams();
      wait_streams(30000);
    end
    tail_stall_cycles = 30;
  endtask

  task automatic test_latency();
    longint worst [2] = '{0, 0};
    load_case("latency");
    start_streams();
    wait_streams(5000);
    for (int t = 0; t < east_count / 128; t++) begin
      longint latency = east_first_cycle[t] - op_last_cycle[t];
      bit operand = east_mem[128 * t][1281];
      $display("[%s] tile %0d (%s %s): %0d cycles from last op_in beat to first el_out beat", test_name, t,
               operand ? "B" : "A", east_mem[128 * t][1282] ? "FP4" : "FP8", latency);
      if (latency > worst[operand]) worst[operand] = latency;
    end
    $display("FIGURE operand_latency_a %0d", worst[0]);
    $display("FIGURE operand_latency_b %0d", worst[1]);
    $display("FIGURE operand_latency %0d", worst[0] > worst[1] ? worst[0] : worst[1]);
  endtask

  // The workload's full-rate senders against long stops at both outputs, so
  // the slices hold their inputs at tile and strip boundaries while beats are
  // still arriving.
  task automatic test_holds();
    load_case("workload");
    start_streams();
    wait_streams(40000);
    $display("[%s] senders held back: op_in %0d cycles, acc_in %0d cycles", test_name, op_refused_cycles,
             acc_refused_cycles);
    if (op_refused_cycles == 0 || acc_refused_cycles == 0) fail("a sender was never held back");
  endtask

  // both format cases, with a reset between them so that each starts at set 0
  task automatic test_formats();
    test_stream("fp4", "");
    power_on_reset();
    test_stream("fpedge", "");
  endtask

  task automatic test_refsets();
    expect_reg(RegStatus, 32'h0, 32'h10F, "STATUS after reset");
    expect_reg(8'h05, 32'h0, 32'hFFFF_FFFF, "unused address 05");
    expect_reg(8'hFF, 32'h0, 32'hFFFF_FFFF, "unused address FF");
    expect_reg(RegCtrl, 32'h0, 32'hFFFF_FFFF, "CTRL reads 0");
    expect_reg(RegClear, 32'h0, 32'hFFFF_FFFF, "CLEAR reads 0");
    load_case("refsets");
    start_streams();
    wait (west_tiles >= 1);
    expect_reg(RegStatus, 32'h100, 32'h100, "ref_error after a tile named two unwritten sets");
    reg_write_word(RegClear, 32'h1);
    expect_reg(RegStatus, 32'h0, 32'h100, "ref_error after CLEAR");
    wait (west_tiles >= 5);
    expect_reg(RegStatus, 32'h0, 32'h100, "ref_error after four tiles on written sets");
    wait (west_tiles >= 6);
    expect_reg(RegStatus, 32'h100, 32'h100, "ref_error after a tile named an unwritten B set");
    reg_write_word(RegClear, 32'h1);
    wait_streams(30000);
    expect_reg(RegStatus, 32'h0, 32'h100, "ref_error at the end");
  endtask

  // A release-only beat that frees a free set while an accumulator tile's last strips are held
  // west. The B tile that takes the set next must keep it: the B tile after the next three waits
  // for that set, and the accumulator tile that names it reads the right Rb.
  task automatic test_release_order();
    load_case("relorder");
    west_stop_beat = 131;
    west_stop_east = 6;
    start_streams();
    wait_streams(30000);
    west_stop_beat = -1;
    west_stopped = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint rise_cycle;
    longint fall_cycle;
    bit read_done;
    bit id_done = 1'b0;

    // core reset in mid-traffic with a register read in flight
    load_case("resets_core");
    start_streams();
    wait (acc_beats_sent >= 100);
    read_done = 1'b0;
    fork
      begin
        logic [31:0] status;
        reg_read(RegStatus, status);
        if (status !== 32'h100 && status !== 32'h0) fail($sformatf("STATUS read across rst_n gave %h", status));
        read_done = 1'b1;
      end
    join_none
    wait (reg_req);
    repeat (3) @(negedge clk);
    $display("[%s] rst_n low at cycle %0d, east %0d, west %0d, acc beats %0d", test_name, cycle, east_index,
             west_index, acc_beats_sent);
    rst_n = 1'b0;
    stop_streams();
    fall_cycle = cycle;
    while (!read_done && cycle - fall_cycle < 100) @(negedge clk);

    // a request made in core reset is taken only after it
    if (read_done) begin
      fork
        begin
          logic [31:0] id;
          reg_read(RegId, id);
          if (id !== IdValue) fail($sformatf("ID read during rst_n gave %h", id));
          id_done = 1'b1;
        end
      join_none
    end else begin
      $display("[%s] STATUS read in flight still open 100 cycles into rst_n", test_name);
    end
    while (cycle - fall_cycle < 250) @(negedge clk);
    $display("[%s] ports closed %0d cycles after rst_n fell (at most %0d)", test_name, reset_closed_after,
             ResetEntryCycles);
    load_case("resets_after");
    rst_n = 1'b1;
    rise_cycle = cycle;
    fork
      begin
        do @(posedge check_clk); while (!(op_in_ready === 1'b1 && acc_in_ready === 1'b1));
        $display("[%s] op_in_ready and acc_in_ready high %0d cycles after rst_n rose", test_name,
                 cycle - rise_cycle);
      end
    join_none
    start_streams();
    wait (read_done);
    if (!id_done) begin
      logic [31:0] id;
      reg_read(RegId, id);
      if (id !== IdValue) fail($sformatf("ID read after rst_n gave %h", id));
      id_done = 1'b1;
    end
    wait (id_done);
    if (last_ack_cycle <= rise_cycle) fail("register request taken while the core was in reset");
    expect_reg(RegStatus, 32'h0, 32'h10F, "STATUS after rst_n");

    // register port reset in mid-traffic, during a read
    wait (east_tiles >= 1);
    reg_abort = 1'b0;
    fork
      begin
        logic [31:0] dropped;
        reg_read(RegStatus, dropped);
      end
    join_none
    wait (reg_req);
    @(negedge reg_clk);
    reg_abort = 1'b1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    $display("[%s] reg_rst_n low at cycle %0d, east %0d, west %0d", test_name, cycle, east_index, west_index);
    repeat (6) @(negedge reg_clk);
    reg_abort = 1'b0;
    reg_rst_n = 1'b1;
    reg_access(1'b0, RegId, '0, value, 1'b1);
    if (value !== IdValue) fail($sformatf("ID read in the first cycle after reg_rst_n gave %h", value));
    wait (west_tiles >= 1);
    expect_reg(RegStatus, 32'h100, 32'h10F, "ref_error kept across reg_rst_n");
    wait_streams(20000);
    expect_reg(RegStatus, 32'h100, 32'h10F, "STATUS at the end");
  endtask

  // expected BIST_RESULT of macro 12s + m, bit 9 marks a missing entry
  logic [9:0] bist_expected [96];

  // Track how long the ports stay closed. Only BIST closes both while the
  // streams are idle, so the longest stretch is the time a command held them.
  bit     closed_watch = 1'b0;
  longint closed_run = 0;
  longint closed_longest = 0;

  always @(posedge check_clk) begin
    if (!closed_watch || (op_in_ready === 1'b1 && acc_in_ready === 1'b1)) begin
      closed_run = 0;
    end else begin
      closed_run++;
      if (closed_run > closed_longest) closed_longest = closed_run;
    end
  end

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] want;
    bit          faulted = 1'b0;
    bit          any_fail = 1'b0;
    string fault;
    string fault_list;
    int fault_slice = -1;
    int fault_macro = -1;
    int fault_addr = 0;
    longint command_cycle;
    longint busy_seen_cycle;
    longint last_busy_request;
    longint request_cycle;
    longint bist_cycles;
    int polls = 0;

    if ($value$plusargs("sram_fault=%s", fault)) begin
      if (!$value$plusargs("fault_slice=%d", fault_slice) || !$value$plusargs("fault_macro=%d", fault_macro))
        fail("+sram_fault needs +fault_slice and +fault_macro");
      if (!$value$plusargs("sram_fault_addr=%d", fault_addr)) fault_addr = 0;
      $display("[%s] fault planted in %s, expected at slice %0d macro %0d address %0d", test_name, fault,
               fault_slice, fault_macro, fault_addr);
    end

    // expected results, from a single fault or from a generated fault list
    for (int i = 0; i < 96; i++) bist_expected[i] = '0;
    if (fault_slice >= 0 && fault_macro >= 0) begin
      bist_expected[12 * fault_slice + fault_macro] = 10'h100 | 10'(fault_addr);
      faulted = 1'b1;
    end
    if ($value$plusargs("sram_faults=%s", fault_list)) begin
      for (int i = 0; i < 96; i++) bist_expected[i] = '1;
      $readmemh({"tests/cases/", fault_list, "_results.hex"}, bist_expected);
      for (int i = 0; i < 96; i++) begin
        if (bist_expected[i] === '1) begin
          fail($sformatf("fault list %s gives no result for macro %0d", fault_list, i));
          bist_expected[i] = '0;
        end
      end
      faulted = 1'b1;
      $display("[%s] faults planted from list %s", test_name, fault_list);
    end
    for (int i = 0; i < 96; i++) any_fail |= bist_expected[i][8];

    // commands refused while the unit holds tiles and sets
    if (!faulted) begin
      load_case("bist_before");
      start_streams();
      wait (east_tiles >= 1);
      reg_write_word(RegCtrl, 32'h1);
      expect_reg(RegStatus, 32'h8, 32'hF, "BIST command with sets in use");
      wait (west_index >= 60);
      reg_write_word(RegCtrl, 32'h1);
      expect_reg(RegStatus, 32'h8, 32'hF, "BIST command in mid-tile");

      // refuse on an idle unit that still holds two A sets, and time it
      wait (east_tiles >= 10 && west_tiles >= 2);
      repeat (100) @(negedge clk);
      closed_longest = 0;
      closed_watch = 1'b1;
      reg_write_word(RegCtrl, 32'h1);
      expect_reg(RegStatus, 32'h8, 32'hF, "BIST command with A sets 0 and 2 held on an idle unit");
      repeat (40) @(negedge clk);
      closed_watch = 1'b0;
      $display("[%s] refused command closed the ports for %0d cycles", test_name, closed_longest);
      if (closed_longest == 0 || closed_longest > RefusalClosedMax)
        fail($sformatf("refused command closed the ports for %0d cycles, expected 1 to %0d", closed_longest,
                       RefusalClosedMax));

      // refuse again with A set 2 alone in use
      wait (releases_sent >= 4);
      repeat (100) @(negedge clk);
      reg_write_word(RegCtrl, 32'h1);
      expect_reg(RegStatus, 32'h8, 32'hF, "BIST command with A set 2 held on an idle unit");
      wait_streams(20000);
      repeat (100) @(negedge clk);
    end

    // march on an idle unit
    command_cycle = cycle;
    reg_write_word(RegCtrl, 32'h1);
    reg_read(RegStatus, value);
    busy_seen_cycle = cycle;
    if (value[3:0] !== 4'b0001) fail($sformatf("STATUS just after the BIST command: %h, expected busy", value));
    port_active_cycle = -1;
    port_watch_from = busy_seen_cycle;
    if (!faulted) begin
      load_case("bist_after");
      start_streams();
    end
    reg_write_word(RegCtrl, 32'h1);
    last_busy_request = busy_seen_cycle;
    do begin
      request_cycle = cycle;
      reg_read(RegStatus, value);
      if (value[StatusBusy]) last_busy_request = request_cycle;
      polls++;
    end while (value[StatusBusy] && polls < 2000);
    if (value[StatusBusy] || !value[StatusDone]) fail($sformatf("BIST did not finish, STATUS %h", value));
    if (value[StatusPass] !== !any_fail) fail($sformatf("BIST pass flag %0d, STATUS %h", value[StatusPass], value));
    reg_read(RegBistCycles, value);
    bist_cycles = longint'(value);
    $display("FIGURE mbist_cycles %0d", bist_cycles);
    if (bist_cycles <= 0 || bist_cycles > 20000) fail($sformatf("BIST_CYCLES %0d", bist_cycles));
    if (port_active_cycle >= 0 && port_active_cycle <= last_busy_request)
      fail($sformatf("a port was ready or valid at cycle %0d while BIST ran (busy seen until %0d)",
                     port_active_cycle, last_busy_request));

    // results of all 96 macros
    for (int s = 0; s < 8; s++) begin
      for (int m = 0; m < 12; m++) begin
        reg_read(RegBistResult + 8'(12 * s + m), value);
        want = 32'(bist_expected[12 * s + m]);
        if ((value & 32'h17F) !== want) fail($sformatf("BIST_RESULT slice %0d macro %0d: %h, expected %h", s, m,
                                                       value, want));
      end
    end

    // the tile offered during the march goes through once it ends
    if (!faulted) begin
      wait_streams(20000);
      $display("[%s] first op_in beat taken at cycle %0d, command at %0d, march %0d cycles", test_name,
               first_op_cycle, command_cycle, bist_cycles);
      if (first_op_cycle < command_cycle + bist_cycles) fail("op_in beat taken before the march ended");
      if (first_op_cycle > command_cycle + bist_cycles + 400) fail("op_in beat taken long after the march ended");
    end
    port_watch_from = -1;

    // Commands refused after the run, each for another cause: a tile held in its slot while the
    // next comes in, sets in use, and a strip held west. Each leaves bist_refused alone set, and
    // BIST_CYCLES and the results of the run. A faulted run's macros change the data, so the
    // beats are counted there but not compared.
    skip_compare = faulted;
    load_case("bist_refuse");
    east_stop = 1'b1;
    start_streams();
    wait (op_beats_sent >= 160);
    repeat (50) @(negedge clk);
    reg_write_word(RegCtrl, 32'h1);
    expect_reg(RegStatus, 32'h8, 32'hF, "BIST command with a tile held in its slot and the next coming in");
    expect_reg(RegBistCycles, 32'(bist_cycles), 32'hFFFF_FFFF, "BIST_CYCLES after that refusal");
    east_stop = 1'b0;
    wait (east_tiles >= 2);
    repeat (20) @(negedge clk);
    reg_write_word(RegCtrl, 32'h1);
    expect_reg(RegStatus, 32'h8, 32'hF, "BIST command with sets in use");
    expect_reg(RegBistCycles, 32'(bist_cycles), 32'hFFFF_FFFF, "BIST_CYCLES after that refusal");
    wait (west_index >= 20);
    west_stop = 1'b1;
    repeat (300) @(negedge clk);
    reg_write_word(RegCtrl, 32'h1);
    expect_reg(RegStatus, 32'h8, 32'hF, "BIST command with a strip held west");
    west_stop = 1'b0;
    wait_streams(20000);
    skip_compare = 1'b0;
    expect_reg(RegBistCycles, 32'(bist_cycles), 32'hFFFF_FFFF, "BIST_CYCLES after the refused commands");
    for (int s = 0; s < 8; s++) begin
      for (int m = 0; m < 12; m++) begin
        reg_read(RegBistResult + 8'(12 * s + m), value);
        want = 32'(bist_expected[12 * s + m]);
        if ((value & 32'h17F) !== want) fail($sformatf("BIST_RESULT slice %0d macro %0d after the refused commands: %h, expected %h",
                                                       s, m, value, want));
      end
    end
  endtask

  // test selection
  initial begin
    for (int t = 0; t < 16; t++) begin
      op_first_cycle[t] = 0;
      op_last_cycle[t] = 0;
      east_first_cycle[t] = 0;
      west_first_cycle[t] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    verbose = $test$plusargs("verbose");
    bad_receiver = $test$plusargs("bad_receiver");
    if (!$value$plusargs("east_places=%d", east_places)) east_places = 4;
    if (!$value$plusargs("west_places=%d", west_places)) west_places = 4;
    $display("[%s] clk period %0.4f ns, receivers with %0d east and %0d west places", test_name, period_ns,
             east_places, west_places);
    if (bad_receiver) $display("[%s] the receivers drop beats that find no place", test_name);
    case (test_name)
      "backpressure", "resets": stall_mode = 1;
      "holds": stall_mode = 2;
      default: stall_mode = 0;
    endcase
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "aaaa": test_aaaa();
      "bbb": test_bbb();
      "fp4": test_stream("fp4", "");
      "formats": test_formats();
      "backpressure": test_stream("backpressure", "");
      "holds": test_holds();
      "refsets": begin
        // the scale set runs: unwritten sets, then set writes that wait for the bank
        test_refsets();
        power_on_reset();
        test_stream("setwait", "");
        power_on_reset();
        test_release_order();
      end
      "resets": test_resets();
      "bist": test_bist();
      "fpedge": test_stream("fpedge", "");
      "setwait": test_stream("setwait", "");
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule

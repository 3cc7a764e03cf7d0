// Operand staging unit

module opstage (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,
  // operand in, west
  input  logic          op_in_valid,
  output logic          op_in_ready,
  input  logic [1023:0] op_in_data,
  input  logic [63:0]   op_in_scale,
  input  logic          op_in_operand,
  input  logic          op_in_format,
  // element out, east
  output logic          el_out_valid,
  input  logic          el_out_ready,
  output logic [1023:0] el_out_data,
  output logic [255:0]  el_out_scale,
  output logic          el_out_operand,
  output logic          el_out_format,
  output logic          el_out_last,
  output logic [1:0]    el_out_ref,
  // accumulator in, east
  input  logic          acc_in_valid,
  output logic          acc_in_ready,
  input  logic [2047:0] acc_in_data,
  input  logic [1:0]    acc_in_aref,
  input  logic [1:0]    acc_in_bref,
  input  logic          acc_in_afree,
  input  logic          acc_in_bfree,
  input  logic          acc_in_release,
  // accumulator out, west
  output logic          acc_out_valid,
  input  logic          acc_out_ready,
  output logic [511:0]  acc_out_data,
  output logic [63:0]   acc_out_scale,
  output logic          acc_out_last,
  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [531:0]  scan_in,
  output logic [531:0]  scan_out
);

  // slice whose single-bit outputs drive the pins
  localparam int Middle = 4;

  // half of the die: 0 north (slices 0 to 3), 1 south
  localparam int Halves = 2;

  // Stages the BIST wires add between the controller and a slice: the north
  // relay, the middle relay, the half relay and the stage beside the slice, on
  // the way out and again on the way back.
  localparam int BistStages = 8;

  // Cycles from closing the ports to the BIST decision. Ready falls five
  // edges after the controller closes the ports, a beat taken then waits one
  // edge in the pin registers, five more let it reach the slices, and the idle
  // flags take four edges to come back.
  localparam int BistDrain = 16;

  // BIST wires between the controller and the slices
  localparam int RelayOut = 13;
  localparam int RelayBack = 90;
  localparam int HalfBack = 46;

  logic                 reset_sync;
  logic                 reset_north;
  logic                 reset_north_leaf;
  logic                 north_rst;
  logic [Halves-1:0]    reset_half;
  logic [7:0]           reset_leaf_n;

  logic                 core_access;
  logic                 core_write;
  logic [7:0]           core_addr;
  logic [31:0]          core_wdata;
  logic [31:0]          core_rdata;
  logic                 bist_command;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_pass;
  logic                 bist_refused;
  logic [15:0]          bist_cycles;
  logic [95:0]          bist_result_fail;
  logic [95:0][6:0]     bist_result_addr;
  logic                 port_block;
  logic                 unit_idle;
  logic                 ref_error_set;

  // BIST wires at the controller
  logic [7:0]           bist_start;
  logic [3:0]           bist_sel;
  logic [7:0]           bist_slice_busy;
  logic [7:0]           bist_slice_refused;
  logic [7:0]           bist_slice_done;
  logic [7:0]           bist_slice_fail;
  logic [7:0][6:0]      bist_slice_fail_addr;

  // relays: north, middle and one for each half
  logic [RelayOut-1:0]  controller_out;
  logic [RelayOut-1:0]  north_out;
  logic [RelayOut-1:0]  middle_out;
  logic [Halves-1:0][RelayOut-1:0] half_out;
  logic [RelayBack-1:0] north_back;
  logic [RelayBack-1:0] middle_back;
  logic [RelayBack-1:0] middle_back_in;
  logic [Halves-1:0][HalfBack-1:0] half_back;
  logic [Halves-1:0][HalfBack-1:0] half_back_in;

  // BIST wires beside each slice
  logic [7:0]           local_block;
  logic [7:0]           local_busy;
  logic [7:0]           local_refused;
  logic [7:0]           local_done;
  logic [7:0]           local_fail;
  logic [7:0][6:0]      local_fail_addr;
  logic [7:0]           slice_bist_start;
  logic [7:0][3:0]      slice_bist_sel;
  logic [7:0]           slice_bist_busy;
  logic [7:0]           slice_bist_refused;
  logic [7:0]           slice_bist_done;
  logic [7:0]           slice_bist_fail;
  logic [7:0][6:0]      slice_bist_fail_addr;
  logic [7:0]           slice_acc_error;

  logic [7:0]           scale_valid;
  logic [7:0][63:0]     scale_word;

  // pin registers of the handshakes
  logic                 op_taken;
  logic                 op_operand;
  logic                 op_format;
  logic                 acc_taken;
  logic [6:0]           acc_control;
  logic                 el_permit;
  logic                 acc_permit;

  logic [7:0]           west_ready;
  logic [7:0]           west_valid;
  logic [7:0]           west_last;
  logic [7:0]           west_idle_now;
  logic [7:0]           west_idle;
  logic [7:0]           east_ready;
  logic [7:0]           east_valid;
  logic [7:0]           east_operand;
  logic [7:0]           east_format;
  logic [7:0]           east_last;
  logic [7:0][1:0]      east_ref;
  logic [7:0]           east_idle_now;
  logic [7:0]           east_idle;
  logic [7:0]           east_error;

  // Synchronize the core reset at the middle of the unit's height. The north
  // relay and each half relay register it once, a leaf beside each slice and
  // one in the north band once more, and the slices and station parts register
  // their leaf again, so all core logic leaves reset together.
  opstage_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (reset_sync)
  );

  always_ff @(posedge clk) begin
    reset_north_leaf <= reset_north;
  end

  always_ff @(posedge clk) begin
    north_rst <= reset_north_leaf;
  end

  for (genvar s = 0; s < 8; s++) begin : g_reset_leaf
    always_ff @(posedge clk) begin
      reset_leaf_n[s] <= !reset_half[s / 4];
    end
  end

  // register port and core-side registers
  opstage_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (north_rst),
    .core_access (core_access),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_rdata  (core_rdata)
  );

  opstage_regs u_regs (
    .clk              (clk),
    .rst              (north_rst),
    .access           (core_access),
    .write            (core_write),
    .addr             (core_addr),
    .wdata            (core_wdata),
    .rdata            (core_rdata),
    .bist_command     (bist_command),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_refused     (bist_refused),
    .bist_cycles      (bist_cycles),
    .bist_result_fail (bist_result_fail),
    .bist_result_addr (bist_result_addr),
    .ref_error_set    (ref_error_set)
  );

  // BIST controller
  opstage_bist_control #(
    .SETTLE (6 + BistStages),
    .DRAIN  (BistDrain)
  ) u_bist_control (
    .clk             (clk),
    .rst             (north_rst),
    .command         (bist_command),
    .unit_idle       (unit_idle),
    .block           (port_block),
    .busy            (bist_busy),
    .done            (bist_done),
    .pass            (bist_pass),
    .refused         (bist_refused),
    .cycles          (bist_cycles),
    .slice_start     (bist_start),
    .slice_busy      (bist_slice_busy),
    .slice_refused   (bist_slice_refused),
    .slice_done      (bist_slice_done),
    .slice_sel       (bist_sel),
    .slice_fail      (bist_slice_fail),
    .slice_fail_addr (bist_slice_fail_addr),
    .result_fail     (bist_result_fail),
    .result_addr     (bist_result_addr)
  );

  // Relay the BIST wires and the station flags across the unit's height, in
  // hops of about two slices: the north band, a relay between slices 1 and 2,
  // one at the middle, and one for each half between slices 1 and 2 or 5 and 6.
  // Each back word holds busy, refused, done, fail and the fail address by
  // slice, then the idle and error flags.
  assign controller_out = {port_block, bist_sel, bist_start};

  opstage_relay #(
    .OUT_WIDTH  (RelayOut),
    .BACK_WIDTH (RelayBack)
  ) u_relay_north (
    .clk       (clk),
    .reset_in  (reset_sync),
    .reset_out (reset_north),
    .out_in    (controller_out),
    .out_q     (north_out),
    .back_in   (middle_back),
    .back_q    (north_back)
  );

  assign {ref_error_set, unit_idle, bist_slice_fail_addr, bist_slice_fail, bist_slice_done,
          bist_slice_refused, bist_slice_busy} = north_back;

  opstage_relay #(
    .OUT_WIDTH  (RelayOut),
    .BACK_WIDTH (RelayBack)
  ) u_relay_middle (
    .clk       (clk),
    .reset_in  (reset_sync),
    .reset_out (),
    .out_in    (north_out),
    .out_q     (middle_out),
    .back_in   (middle_back_in),
    .back_q    (middle_back)
  );

  // Join the halves. A half's word holds the fields of its four slices, then
  // its idle and error flags.
  assign middle_back_in = {half_back[0][45] || half_back[1][45],
                           half_back[0][44] && half_back[1][44],
                           half_back[1][43:16], half_back[0][43:16],
                           half_back[1][15:12], half_back[0][15:12],
                           half_back[1][11:8], half_back[0][11:8],
                           half_back[1][7:4], half_back[0][7:4],
                           half_back[1][3:0], half_back[0][3:0]};

  for (genvar h = 0; h < Halves; h++) begin : g_half
    assign half_back_in[h] = {|east_error[4*h +: 4],
                              &west_idle[4*h +: 4] && &east_idle[4*h +: 4],
                              local_fail_addr[4*h +: 4], local_fail[4*h +: 4], local_done[4*h +: 4],
                              local_refused[4*h +: 4], local_busy[4*h +: 4]};

    opstage_relay #(
      .OUT_WIDTH  (RelayOut),
      .BACK_WIDTH (HalfBack)
    ) u_relay (
      .clk       (clk),
      .reset_in  (reset_sync),
      .reset_out (reset_half[h]),
      .out_in    (middle_out),
      .out_q     (half_out[h]),
      .back_in   (half_back_in[h]),
      .back_q    (half_back[h])
    );
  end

  // Sample each handshake and control pin in one register beside it. The
  // parts capture their data pins on their own copy of ready and take these
  // a cycle later, together with the data.
  always_ff @(posedge clk) begin
    op_taken <= op_in_valid && op_in_ready;
    op_operand <= op_in_operand;
    op_format <= op_in_format;
    acc_taken <= acc_in_valid && acc_in_ready;
    acc_control <= {acc_in_release, acc_in_bfree, acc_in_afree, acc_in_bref, acc_in_aref};
  end

  // Sample the output ports' ready beside each pin. The register enables the
  // parts' pin registers in the next cycle, so ready has a latency of two.
  always_ff @(posedge clk) begin
    el_permit <= el_out_ready;
    acc_permit <= acc_out_ready;
  end

  // scale word broadcast from the middle of the west edge
  opstage_scale_broadcast u_scale_broadcast (
    .clk         (clk),
    .rst         (north_rst),
    .test_enable (scan_mode),
    .ready       (op_in_ready),
    .taken       (op_taken),
    .scale       (op_in_scale),
    .slice_valid (scale_valid),
    .slice_scale (scale_word)
  );

  // slices with their station parts
  // slice port nets
  logic [7:0]           slice_op_valid;
  logic [7:0]           slice_op_operand;
  logic [7:0]           slice_op_format;
  logic [7:0][127:0] slice_op_data;
  logic [7:0][63:0] slice_sc_word;
  logic [7:0]           slice_op_hold_a;
  logic [7:0]           slice_op_hold_b;
  logic [7:0]           slice_el_valid;
  logic [7:0][127:0] slice_el_data;
  logic [7:0][31:0] slice_el_scale;
  logic [7:0]           slice_el_operand;
  logic [7:0]           slice_el_format;
  logic [7:0]           slice_el_last;
  logic [7:0][1:0] slice_el_ref;
  logic [7:0]           slice_el_hold;
  logic [7:0]           slice_acc_valid;
  logic [7:0][255:0] slice_acc_data;
  logic [7:0][1:0] slice_acc_aref;
  logic [7:0][1:0] slice_acc_bref;
  logic [7:0]           slice_acc_afree;
  logic [7:0]           slice_acc_bfree;
  logic [7:0]           slice_acc_release;
  logic [7:0]           slice_acc_hold;
  logic [7:0]           slice_q_valid;
  logic [7:0][63:0] slice_q_data;
  logic [7:0][7:0] slice_q_scale;
  logic [7:0]           slice_q_last;
  logic [7:0]           slice_q_hold;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic       station_idle;
    logic [3:0] half_sel;

    // controller word from this slice's half relay
    assign half_sel = half_out[s / 4][11:8];
    assign station_idle = west_idle_now[s] && east_idle_now[s];

    opstage_bist_local u_bist (
      .clk             (clk),
      .rst_tree_n      (reset_leaf_n[s]),
      .block_in        (half_out[s / 4][12]),
      .start_in        (half_out[s / 4][s]),
      .sel_in          (half_sel),
      .block           (local_block[s]),
      .busy            (local_busy[s]),
      .refused         (local_refused[s]),
      .done            (local_done[s]),
      .fail            (local_fail[s]),
      .fail_addr       (local_fail_addr[s]),
      .station_idle    (station_idle),
      .slice_start     (slice_bist_start[s]),
      .slice_sel       (slice_bist_sel[s]),
      .slice_busy      (slice_bist_busy[s]),
      .slice_refused   (slice_bist_refused[s]),
      .slice_done      (slice_bist_done[s]),
      .slice_fail      (slice_bist_fail[s]),
      .slice_fail_addr (slice_bist_fail_addr[s])
    );

    opstage_west_part #(
      .SIDE_FIELDS (s == Middle)
    ) u_west (
      .clk           (clk),
      .rst_tree_n    (reset_leaf_n[s]),
      .test_enable   (scan_mode),
      .block         (local_block[s]),
      .op_in_ready   (west_ready[s]),
      .op_in_data    (op_in_data[128*s +: 128]),
      .pin_taken     (op_taken),
      .pin_operand   (op_operand),
      .pin_format    (op_format),
      .scale_valid   (scale_valid[s]),
      .scale_word    (scale_word[s]),
      .op_valid      (slice_op_valid[s]),
      .op_operand    (slice_op_operand[s]),
      .op_format     (slice_op_format[s]),
      .op_data       (slice_op_data[s]),
      .sc_word       (slice_sc_word[s]),
      .op_hold_a     (slice_op_hold_a[s]),
      .op_hold_b     (slice_op_hold_b[s]),
      .q_valid       (slice_q_valid[s]),
      .q_data        (slice_q_data[s]),
      .q_scale       (slice_q_scale[s]),
      .q_last        (slice_q_last[s]),
      .q_hold        (slice_q_hold[s]),
      .acc_out_permit (acc_permit),
      .acc_out_valid (west_valid[s]),
      .acc_out_data  (acc_out_data[64*s +: 64]),
      .acc_out_scale (acc_out_scale[8*s +: 8]),
      .acc_out_last  (west_last[s]),
      .idle_now      (west_idle_now[s]),
      .idle          (west_idle[s])
    );

    opstage_east_part #(
      .SIDE_FIELDS (s == Middle)
    ) u_east (
      .clk            (clk),
      .rst_tree_n     (reset_leaf_n[s]),
      .test_enable    (scan_mode),
      .block          (local_block[s]),
      .acc_in_ready   (east_ready[s]),
      .acc_in_data    (acc_in_data[256*s +: 256]),
      .pin_taken      (acc_taken),
      .pin_control    (acc_control),
      .acc_valid      (slice_acc_valid[s]),
      .acc_data       (slice_acc_data[s]),
      .acc_aref       (slice_acc_aref[s]),
      .acc_bref       (slice_acc_bref[s]),
      .acc_afree      (slice_acc_afree[s]),
      .acc_bfree      (slice_acc_bfree[s]),
      .acc_release    (slice_acc_release[s]),
      .acc_hold       (slice_acc_hold[s]),
      .el_valid       (slice_el_valid[s]),
      .el_data        (slice_el_data[s]),
      .el_scale       (slice_el_scale[s]),
      .el_operand     (slice_el_operand[s]),
      .el_format      (slice_el_format[s]),
      .el_last        (slice_el_last[s]),
      .el_ref         (slice_el_ref[s]),
      .el_hold        (slice_el_hold[s]),
      .el_out_permit  (el_permit),
      .el_out_valid   (east_valid[s]),
      .el_out_data    (el_out_data[128*s +: 128]),
      .el_out_scale   (el_out_scale[32*s +: 32]),
      .el_out_operand (east_operand[s]),
      .el_out_format  (east_format[s]),
      .el_out_last    (east_last[s]),
      .el_out_ref     (east_ref[s]),
      .acc_error      (slice_acc_error[s]),
      .error          (east_error[s]),
      .idle_now       (east_idle_now[s]),
      .idle           (east_idle[s])
    );
  end

  // slices, north to south
  opstage_slice u_slice0 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[116 +: 52]),
    .scan_out       (scan_out[116 +: 52]),
    .op_valid       (slice_op_valid[0]),
    .op_operand     (slice_op_operand[0]),
    .op_format      (slice_op_format[0]),
    .op_data        (slice_op_data[0]),
    .sc_word        (slice_sc_word[0]),
    .op_hold_a      (slice_op_hold_a[0]),
    .op_hold_b      (slice_op_hold_b[0]),
    .el_valid       (slice_el_valid[0]),
    .el_data        (slice_el_data[0]),
    .el_scale       (slice_el_scale[0]),
    .el_operand     (slice_el_operand[0]),
    .el_format      (slice_el_format[0]),
    .el_last        (slice_el_last[0]),
    .el_ref         (slice_el_ref[0]),
    .el_hold        (slice_el_hold[0]),
    .acc_valid      (slice_acc_valid[0]),
    .acc_data       (slice_acc_data[0]),
    .acc_aref       (slice_acc_aref[0]),
    .acc_bref       (slice_acc_bref[0]),
    .acc_afree      (slice_acc_afree[0]),
    .acc_bfree      (slice_acc_bfree[0]),
    .acc_release    (slice_acc_release[0]),
    .acc_hold       (slice_acc_hold[0]),
    .acc_error      (slice_acc_error[0]),
    .q_valid        (slice_q_valid[0]),
    .q_data         (slice_q_data[0]),
    .q_scale        (slice_q_scale[0]),
    .q_last         (slice_q_last[0]),
    .q_hold         (slice_q_hold[0]),
    .bist_start     (slice_bist_start[0]),
    .bist_busy      (slice_bist_busy[0]),
    .bist_refused   (slice_bist_refused[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_sel       (slice_bist_sel[0]),
    .bist_fail      (slice_bist_fail[0]),
    .bist_fail_addr (slice_bist_fail_addr[0])
  );

  opstage_slice u_slice1 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[168 +: 52]),
    .scan_out       (scan_out[168 +: 52]),
    .op_valid       (slice_op_valid[1]),
    .op_operand     (slice_op_operand[1]),
    .op_format      (slice_op_format[1]),
    .op_data        (slice_op_data[1]),
    .sc_word        (slice_sc_word[1]),
    .op_hold_a      (slice_op_hold_a[1]),
    .op_hold_b      (slice_op_hold_b[1]),
    .el_valid       (slice_el_valid[1]),
    .el_data        (slice_el_data[1]),
    .el_scale       (slice_el_scale[1]),
    .el_operand     (slice_el_operand[1]),
    .el_format      (slice_el_format[1]),
    .el_last        (slice_el_last[1]),
    .el_ref         (slice_el_ref[1]),
    .el_hold        (slice_el_hold[1]),
    .acc_valid      (slice_acc_valid[1]),
    .acc_data       (slice_acc_data[1]),
    .acc_aref       (slice_acc_aref[1]),
    .acc_bref       (slice_acc_bref[1]),
    .acc_afree      (slice_acc_afree[1]),
    .acc_bfree      (slice_acc_bfree[1]),
    .acc_release    (slice_acc_release[1]),
    .acc_hold       (slice_acc_hold[1]),
    .acc_error      (slice_acc_error[1]),
    .q_valid        (slice_q_valid[1]),
    .q_data         (slice_q_data[1]),
    .q_scale        (slice_q_scale[1]),
    .q_last         (slice_q_last[1]),
    .q_hold         (slice_q_hold[1]),
    .bist_start     (slice_bist_start[1]),
    .bist_busy      (slice_bist_busy[1]),
    .bist_refused   (slice_bist_refused[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_sel       (slice_bist_sel[1]),
    .bist_fail      (slice_bist_fail[1]),
    .bist_fail_addr (slice_bist_fail_addr[1])
  );

  opstage_slice u_slice2 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[220 +: 52]),
    .scan_out       (scan_out[220 +: 52]),
    .op_valid       (slice_op_valid[2]),
    .op_operand     (slice_op_operand[2]),
    .op_format      (slice_op_format[2]),
    .op_data        (slice_op_data[2]),
    .sc_word        (slice_sc_word[2]),
    .op_hold_a      (slice_op_hold_a[2]),
    .op_hold_b      (slice_op_hold_b[2]),
    .el_valid       (slice_el_valid[2]),
    .el_data        (slice_el_data[2]),
    .el_scale       (slice_el_scale[2]),
    .el_operand     (slice_el_operand[2]),
    .el_format      (slice_el_format[2]),
    .el_last        (slice_el_last[2]),
    .el_ref         (slice_el_ref[2]),
    .el_hold        (slice_el_hold[2]),
    .acc_valid      (slice_acc_valid[2]),
    .acc_data       (slice_acc_data[2]),
    .acc_aref       (slice_acc_aref[2]),
    .acc_bref       (slice_acc_bref[2]),
    .acc_afree      (slice_acc_afree[2]),
    .acc_bfree      (slice_acc_bfree[2]),
    .acc_release    (slice_acc_release[2]),
    .acc_hold       (slice_acc_hold[2]),
    .acc_error      (slice_acc_error[2]),
    .q_valid        (slice_q_valid[2]),
    .q_data         (slice_q_data[2]),
    .q_scale        (slice_q_scale[2]),
    .q_last         (slice_q_last[2]),
    .q_hold         (slice_q_hold[2]),
    .bist_start     (slice_bist_start[2]),
    .bist_busy      (slice_bist_busy[2]),
    .bist_refused   (slice_bist_refused[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_sel       (slice_bist_sel[2]),
    .bist_fail      (slice_bist_fail[2]),
    .bist_fail_addr (slice_bist_fail_addr[2])
  );

  opstage_slice u_slice3 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[272 +: 52]),
    .scan_out       (scan_out[272 +: 52]),
    .op_valid       (slice_op_valid[3]),
    .op_operand     (slice_op_operand[3]),
    .op_format      (slice_op_format[3]),
    .op_data        (slice_op_data[3]),
    .sc_word        (slice_sc_word[3]),
    .op_hold_a      (slice_op_hold_a[3]),
    .op_hold_b      (slice_op_hold_b[3]),
    .el_valid       (slice_el_valid[3]),
    .el_data        (slice_el_data[3]),
    .el_scale       (slice_el_scale[3]),
    .el_operand     (slice_el_operand[3]),
    .el_format      (slice_el_format[3]),
    .el_last        (slice_el_last[3]),
    .el_ref         (slice_el_ref[3]),
    .el_hold        (slice_el_hold[3]),
    .acc_valid      (slice_acc_valid[3]),
    .acc_data       (slice_acc_data[3]),
    .acc_aref       (slice_acc_aref[3]),
    .acc_bref       (slice_acc_bref[3]),
    .acc_afree      (slice_acc_afree[3]),
    .acc_bfree      (slice_acc_bfree[3]),
    .acc_release    (slice_acc_release[3]),
    .acc_hold       (slice_acc_hold[3]),
    .acc_error      (slice_acc_error[3]),
    .q_valid        (slice_q_valid[3]),
    .q_data         (slice_q_data[3]),
    .q_scale        (slice_q_scale[3]),
    .q_last         (slice_q_last[3]),
    .q_hold         (slice_q_hold[3]),
    .bist_start     (slice_bist_start[3]),
    .bist_busy      (slice_bist_busy[3]),
    .bist_refused   (slice_bist_refused[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_sel       (slice_bist_sel[3]),
    .bist_fail      (slice_bist_fail[3]),
    .bist_fail_addr (slice_bist_fail_addr[3])
  );

  opstage_slice u_slice4 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[324 +: 52]),
    .scan_out       (scan_out[324 +: 52]),
    .op_valid       (slice_op_valid[4]),
    .op_operand     (slice_op_operand[4]),
    .op_format      (slice_op_format[4]),
    .op_data        (slice_op_data[4]),
    .sc_word        (slice_sc_word[4]),
    .op_hold_a      (slice_op_hold_a[4]),
    .op_hold_b      (slice_op_hold_b[4]),
    .el_valid       (slice_el_valid[4]),
    .el_data        (slice_el_data[4]),
    .el_scale       (slice_el_scale[4]),
    .el_operand     (slice_el_operand[4]),
    .el_format      (slice_el_format[4]),
    .el_last        (slice_el_last[4]),
    .el_ref         (slice_el_ref[4]),
    .el_hold        (slice_el_hold[4]),
    .acc_valid      (slice_acc_valid[4]),
    .acc_data       (slice_acc_data[4]),
    .acc_aref       (slice_acc_aref[4]),
    .acc_bref       (slice_acc_bref[4]),
    .acc_afree      (slice_acc_afree[4]),
    .acc_bfree      (slice_acc_bfree[4]),
    .acc_release    (slice_acc_release[4]),
    .acc_hold       (slice_acc_hold[4]),
    .acc_error      (slice_acc_error[4]),
    .q_valid        (slice_q_valid[4]),
    .q_data         (slice_q_data[4]),
    .q_scale        (slice_q_scale[4]),
    .q_last         (slice_q_last[4]),
    .q_hold         (slice_q_hold[4]),
    .bist_start     (slice_bist_start[4]),
    .bist_busy      (slice_bist_busy[4]),
    .bist_refused   (slice_bist_refused[4]),
    .bist_done      (slice_bist_done[4]),
    .bist_sel       (slice_bist_sel[4]),
    .bist_fail      (slice_bist_fail[4]),
    .bist_fail_addr (slice_bist_fail_addr[4])
  );

  opstage_slice u_slice5 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[376 +: 52]),
    .scan_out       (scan_out[376 +: 52]),
    .op_valid       (slice_op_valid[5]),
    .op_operand     (slice_op_operand[5]),
    .op_format      (slice_op_format[5]),
    .op_data        (slice_op_data[5]),
    .sc_word        (slice_sc_word[5]),
    .op_hold_a      (slice_op_hold_a[5]),
    .op_hold_b      (slice_op_hold_b[5]),
    .el_valid       (slice_el_valid[5]),
    .el_data        (slice_el_data[5]),
    .el_scale       (slice_el_scale[5]),
    .el_operand     (slice_el_operand[5]),
    .el_format      (slice_el_format[5]),
    .el_last        (slice_el_last[5]),
    .el_ref         (slice_el_ref[5]),
    .el_hold        (slice_el_hold[5]),
    .acc_valid      (slice_acc_valid[5]),
    .acc_data       (slice_acc_data[5]),
    .acc_aref       (slice_acc_aref[5]),
    .acc_bref       (slice_acc_bref[5]),
    .acc_afree      (slice_acc_afree[5]),
    .acc_bfree      (slice_acc_bfree[5]),
    .acc_release    (slice_acc_release[5]),
    .acc_hold       (slice_acc_hold[5]),
    .acc_error      (slice_acc_error[5]),
    .q_valid        (slice_q_valid[5]),
    .q_data         (slice_q_data[5]),
    .q_scale        (slice_q_scale[5]),
    .q_last         (slice_q_last[5]),
    .q_hold         (slice_q_hold[5]),
    .bist_start     (slice_bist_start[5]),
    .bist_busy      (slice_bist_busy[5]),
    .bist_refused   (slice_bist_refused[5]),
    .bist_done      (slice_bist_done[5]),
    .bist_sel       (slice_bist_sel[5]),
    .bist_fail      (slice_bist_fail[5]),
    .bist_fail_addr (slice_bist_fail_addr[5])
  );

  opstage_slice u_slice6 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[6]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[428 +: 52]),
    .scan_out       (scan_out[428 +: 52]),
    .op_valid       (slice_op_valid[6]),
    .op_operand     (slice_op_operand[6]),
    .op_format      (slice_op_format[6]),
    .op_data        (slice_op_data[6]),
    .sc_word        (slice_sc_word[6]),
    .op_hold_a      (slice_op_hold_a[6]),
    .op_hold_b      (slice_op_hold_b[6]),
    .el_valid       (slice_el_valid[6]),
    .el_data        (slice_el_data[6]),
    .el_scale       (slice_el_scale[6]),
    .el_operand     (slice_el_operand[6]),
    .el_format      (slice_el_format[6]),
    .el_last        (slice_el_last[6]),
    .el_ref         (slice_el_ref[6]),
    .el_hold        (slice_el_hold[6]),
    .acc_valid      (slice_acc_valid[6]),
    .acc_data       (slice_acc_data[6]),
    .acc_aref       (slice_acc_aref[6]),
    .acc_bref       (slice_acc_bref[6]),
    .acc_afree      (slice_acc_afree[6]),
    .acc_bfree      (slice_acc_bfree[6]),
    .acc_release    (slice_acc_release[6]),
    .acc_hold       (slice_acc_hold[6]),
    .acc_error      (slice_acc_error[6]),
    .q_valid        (slice_q_valid[6]),
    .q_data         (slice_q_data[6]),
    .q_scale        (slice_q_scale[6]),
    .q_last         (slice_q_last[6]),
    .q_hold         (slice_q_hold[6]),
    .bist_start     (slice_bist_start[6]),
    .bist_busy      (slice_bist_busy[6]),
    .bist_refused   (slice_bist_refused[6]),
    .bist_done      (slice_bist_done[6]),
    .bist_sel       (slice_bist_sel[6]),
    .bist_fail      (slice_bist_fail[6]),
    .bist_fail_addr (slice_bist_fail_addr[6])
  );

  opstage_slice u_slice7 (
    .clk            (clk),
    .rst_n          (reset_leaf_n[7]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[480 +: 52]),
    .scan_out       (scan_out[480 +: 52]),
    .op_valid       (slice_op_valid[7]),
    .op_operand     (slice_op_operand[7]),
    .op_format      (slice_op_format[7]),
    .op_data        (slice_op_data[7]),
    .sc_word        (slice_sc_word[7]),
    .op_hold_a      (slice_op_hold_a[7]),
    .op_hold_b      (slice_op_hold_b[7]),
    .el_valid       (slice_el_valid[7]),
    .el_data        (slice_el_data[7]),
    .el_scale       (slice_el_scale[7]),
    .el_operand     (slice_el_operand[7]),
    .el_format      (slice_el_format[7]),
    .el_last        (slice_el_last[7]),
    .el_ref         (slice_el_ref[7]),
    .el_hold        (slice_el_hold[7]),
    .acc_valid      (slice_acc_valid[7]),
    .acc_data       (slice_acc_data[7]),
    .acc_aref       (slice_acc_aref[7]),
    .acc_bref       (slice_acc_bref[7]),
    .acc_afree      (slice_acc_afree[7]),
    .acc_bfree      (slice_acc_bfree[7]),
    .acc_release    (slice_acc_release[7]),
    .acc_hold       (slice_acc_hold[7]),
    .acc_error      (slice_acc_error[7]),
    .q_valid        (slice_q_valid[7]),
    .q_data         (slice_q_data[7]),
    .q_scale        (slice_q_scale[7]),
    .q_last         (slice_q_last[7]),
    .q_hold         (slice_q_hold[7]),
    .bist_start     (slice_bist_start[7]),
    .bist_busy      (slice_bist_busy[7]),
    .bist_refused   (slice_bist_refused[7]),
    .bist_done      (slice_bist_done[7]),
    .bist_sel       (slice_bist_sel[7]),
    .bist_fail      (slice_bist_fail[7]),
    .bist_fail_addr (slice_bist_fail_addr[7])
  );

  // single-bit pins from the middle parts, the slices run in lockstep
  assign op_in_ready = west_ready[Middle];
  assign acc_out_valid = west_valid[Middle];
  assign acc_out_last = west_last[Middle];
  assign acc_in_ready = east_ready[Middle];
  assign el_out_valid = east_valid[Middle];
  assign el_out_operand = east_operand[Middle];
  assign el_out_format = east_format[Middle];
  assign el_out_last = east_last[Middle];
  assign el_out_ref = east_ref[Middle];

  // top chains are stitched in layout
  assign scan_out[115:0] = '0;

endmodule

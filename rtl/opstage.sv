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
  input  logic [511:0]  scan_in,
  output logic [511:0]  scan_out
);

  // slice whose single-bit outputs drive the pins
  localparam int Middle = 4;

  // half of the die: 0 north (slices 0 to 3), 1 south
  localparam int Halves = 2;

  // Stages the slice BIST wires add: one in each half and one beside each
  // slice, on the way out and again on the way back.
  localparam int BistStages = 4;

  // Cycles from closing the ports to the BIST decision. Ready falls three
  // edges after the controller closes the ports, the idle flags take three
  // edges to come back, and five more let the last beats taken reach the
  // slices.
  localparam int BistDrain = 12;

  logic                 reset_sync;
  logic                 reset_root;
  logic [Halves-1:0]    reset_middle;
  logic [7:0]           reset_leaf_n;
  logic                 reset_north_leaf;
  logic                 north_rst;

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

  // BIST wires and station state in each half
  logic [Halves-1:0]    half_block;
  logic [7:0]           half_start;
  logic [Halves-1:0][3:0] half_sel;
  logic [Halves-1:0]    half_idle;
  logic [Halves-1:0]    half_error;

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

  // synchronize the core reset
  opstage_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (reset_sync)
  );

  // Pipeline the reset tree. The synchronizer feeds a root in the north band
  // and one register in each half, each half feeds one leaf a slice, and the
  // slices and station parts register their leaf once more. The north band
  // takes as many stages as the slices, so all core logic leaves reset
  // together.
  always_ff @(posedge clk) begin
    reset_root <= reset_sync;
  end

  always_ff @(posedge clk) begin
    reset_north_leaf <= reset_root;
  end

  always_ff @(posedge clk) begin
    north_rst <= reset_north_leaf;
  end

  always_ff @(posedge clk) begin
    reset_middle <= {Halves{reset_sync}};
  end

  for (genvar s = 0; s < 8; s++) begin : g_reset_leaf
    always_ff @(posedge clk) begin
      reset_leaf_n[s] <= !reset_middle[s / 4];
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

  // Collect the station flags. Each part registers its own, each half
  // combines its four slices, and the north band combines the halves.
  for (genvar h = 0; h < Halves; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (reset_middle[h]) begin
        half_idle[h] <= 1'b0;
        half_error[h] <= 1'b0;
      end else begin
        half_idle[h] <= &west_idle[4*h +: 4] && &east_idle[4*h +: 4];
        half_error[h] <= |east_error[4*h +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (north_rst) begin
      unit_idle <= 1'b0;
      ref_error_set <= 1'b0;
    end else begin
      unit_idle <= &half_idle;
      ref_error_set <= |half_error;
    end
  end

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

  // BIST wires through each half
  for (genvar h = 0; h < Halves; h++) begin : g_half_bist
    always_ff @(posedge clk) begin
      if (reset_middle[h]) begin
        half_block[h] <= 1'b0;
        half_start[4*h +: 4] <= '0;
        bist_slice_busy[4*h +: 4] <= '0;
        bist_slice_refused[4*h +: 4] <= '0;
        bist_slice_done[4*h +: 4] <= '0;
      end else begin
        half_block[h] <= port_block;
        half_start[4*h +: 4] <= bist_start[4*h +: 4];
        bist_slice_busy[4*h +: 4] <= local_busy[4*h +: 4];
        bist_slice_refused[4*h +: 4] <= local_refused[4*h +: 4];
        bist_slice_done[4*h +: 4] <= local_done[4*h +: 4];
      end
    end

    always_ff @(posedge clk) begin
      half_sel[h] <= bist_sel;
      bist_slice_fail[4*h +: 4] <= local_fail[4*h +: 4];
      bist_slice_fail_addr[4*h +: 4] <= local_fail_addr[4*h +: 4];
    end
  end

  // scale word broadcast from the middle of the west edge
  opstage_scale_broadcast u_scale_broadcast (
    .clk         (clk),
    .rst         (north_rst),
    .test_enable (scan_mode),
    .accept      (op_in_valid && op_in_ready),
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
    logic station_idle;
    logic veto;

    // Start a slice only if both its stations are idle too. The flags are
    // local, so the check is exact in the cycle the slice sees the start, and
    // a vetoed start answers as a refusal.
    assign station_idle = west_idle_now[s] && east_idle_now[s];

    always_ff @(posedge clk) begin
      if (!reset_leaf_n[s]) begin
        local_block[s] <= 1'b0;
        slice_bist_start[s] <= 1'b0;
        veto <= 1'b0;
        local_busy[s] <= 1'b0;
        local_refused[s] <= 1'b0;
        local_done[s] <= 1'b0;
      end else begin
        local_block[s] <= half_block[s / 4];
        slice_bist_start[s] <= half_start[s] && station_idle;
        veto <= half_start[s] && !station_idle;
        local_busy[s] <= slice_bist_busy[s];
        local_refused[s] <= slice_bist_refused[s] || veto;
        local_done[s] <= slice_bist_done[s];
      end
    end

    always_ff @(posedge clk) begin
      slice_bist_sel[s] <= half_sel[s / 4];
      local_fail[s] <= slice_bist_fail[s];
      local_fail_addr[s] <= slice_bist_fail_addr[s];
    end

    opstage_west_part #(
      .SIDE_FIELDS (s == Middle)
    ) u_west (
      .clk           (clk),
      .rst_tree_n    (reset_leaf_n[s]),
      .test_enable   (scan_mode),
      .block         (local_block[s]),
      .op_in_valid   (op_in_valid),
      .op_in_ready   (west_ready[s]),
      .op_in_data    (op_in_data[128*s +: 128]),
      .op_in_operand (op_in_operand),
      .op_in_format  (op_in_format),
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
      .acc_out_ready (acc_out_ready),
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
      .acc_in_valid   (acc_in_valid),
      .acc_in_ready   (east_ready[s]),
      .acc_in_data    (acc_in_data[256*s +: 256]),
      .acc_in_aref    (acc_in_aref),
      .acc_in_bref    (acc_in_bref),
      .acc_in_afree   (acc_in_afree),
      .acc_in_bfree   (acc_in_bfree),
      .acc_in_release (acc_in_release),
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
      .el_out_ready   (el_out_ready),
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
    .scan_in        (scan_in[96 +: 52]),
    .scan_out       (scan_out[96 +: 52]),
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
    .scan_in        (scan_in[148 +: 52]),
    .scan_out       (scan_out[148 +: 52]),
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
    .scan_in        (scan_in[200 +: 52]),
    .scan_out       (scan_out[200 +: 52]),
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
    .scan_in        (scan_in[252 +: 52]),
    .scan_out       (scan_out[252 +: 52]),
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
    .scan_in        (scan_in[304 +: 52]),
    .scan_out       (scan_out[304 +: 52]),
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
    .scan_in        (scan_in[356 +: 52]),
    .scan_out       (scan_out[356 +: 52]),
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
    .scan_in        (scan_in[408 +: 52]),
    .scan_out       (scan_out[408 +: 52]),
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
    .scan_in        (scan_in[460 +: 52]),
    .scan_out       (scan_out[460 +: 52]),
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
  assign scan_out[95:0] = '0;

endmodule

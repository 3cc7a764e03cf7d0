// Operand staging slice

module opstage_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out,
  input  logic         op_valid,
  input  logic         op_operand,
  input  logic         op_format,
  input  logic [127:0] op_data,
  input  logic [63:0]  sc_word,
  output logic         op_hold_a,
  output logic         op_hold_b,
  output logic         el_valid,
  output logic [127:0] el_data,
  output logic [31:0]  el_scale,
  output logic         el_operand,
  output logic         el_format,
  output logic         el_last,
  output logic [1:0]   el_ref,
  input  logic         el_hold,
  input  logic         acc_valid,
  input  logic [255:0] acc_data,
  input  logic [1:0]   acc_aref,
  input  logic [1:0]   acc_bref,
  input  logic         acc_afree,
  input  logic         acc_bfree,
  input  logic         acc_release,
  output logic         acc_hold,
  output logic         acc_error,
  output logic         q_valid,
  output logic [63:0]  q_data,
  output logic [7:0]   q_scale,
  output logic         q_last,
  input  logic         q_hold,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_refused,
  output logic         bist_done,
  input  logic [3:0]   bist_sel,
  output logic         bist_fail,
  output logic [6:0]   bist_fail_addr
);

  // scan is stitched in layout
  assign scan_out = '0;

  // input registers of reset and BIST ports
  logic       rst;
  logic       bist_start_input;
  logic [3:0] bist_sel_input;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
    bist_sel_input <= bist_sel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_input <= 1'b0;
    end else begin
      bist_start_input <= bist_start;
    end
  end

  // ingress
  logic                next_a_slot;
  logic                next_b_slot;
  logic [1:0]          next_a_set;
  logic [1:0]          next_b_set;
  logic                tile_start;
  logic                tile_operand;
  logic                tile_format;
  logic                a_write;
  logic                a_write_slot;
  logic [6:0]          a_write_addr;
  logic [127:0]        write_data;
  logic                b_write;
  logic                b_write_plane;
  logic                b_write_format;
  logic [6:0]          b_write_beat;
  logic                row_word_req;
  logic [6:0]          row_word_addr;
  logic [63:0]         row_word_data;
  logic                row_word_ack;
  logic                row_set_req;
  logic [6:0]          row_set_addr;
  logic [63:0]         row_set_data;
  logic                row_set_ack;
  logic                column_word_req;
  logic [6:0]          column_word_addr;
  logic [63:0]         column_word_data;
  logic                column_word_ack;
  logic                column_set_req;
  logic [6:0]          column_set_addr;
  logic [63:0]         column_set_data;
  logic                column_set_ack;
  logic                ra_written;
  logic [1:0]          ra_written_set;
  logic                rb_written;
  logic [1:0]          rb_written_set;
  logic [1:0][63:0]    a_first_word;
  logic [1:0][127:0]   b_first_block;
  logic [1:0][127:0]   b_column_max;
  logic                ingress_idle;

  opstage_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_mode        (scan_mode),
    .op_valid         (op_valid),
    .op_operand       (op_operand),
    .op_format        (op_format),
    .op_data          (op_data),
    .sc_word          (sc_word),
    .next_a_slot      (next_a_slot),
    .next_b_slot      (next_b_slot),
    .next_a_set       (next_a_set),
    .next_b_set       (next_b_set),
    .tile_start       (tile_start),
    .tile_operand     (tile_operand),
    .tile_format      (tile_format),
    .a_write          (a_write),
    .a_write_slot     (a_write_slot),
    .a_write_addr     (a_write_addr),
    .write_data       (write_data),
    .b_write          (b_write),
    .b_write_plane    (b_write_plane),
    .b_write_format   (b_write_format),
    .b_write_beat     (b_write_beat),
    .row_word_req     (row_word_req),
    .row_word_addr    (row_word_addr),
    .row_word_data    (row_word_data),
    .row_word_ack     (row_word_ack),
    .row_set_req      (row_set_req),
    .row_set_addr     (row_set_addr),
    .row_set_data     (row_set_data),
    .row_set_ack      (row_set_ack),
    .column_word_req  (column_word_req),
    .column_word_addr (column_word_addr),
    .column_word_data (column_word_data),
    .column_word_ack  (column_word_ack),
    .column_set_req   (column_set_req),
    .column_set_addr  (column_set_addr),
    .column_set_data  (column_set_data),
    .column_set_ack   (column_set_ack),
    .ra_written       (ra_written),
    .ra_written_set   (ra_written_set),
    .rb_written       (rb_written),
    .rb_written_set   (rb_written_set),
    .a_first_word     (a_first_word),
    .b_first_block    (b_first_block),
    .b_column_max     (b_column_max),
    .idle             (ingress_idle)
  );

  // transposer
  logic         drain_valid;
  logic         drain_plane;
  logic [6:0]   drain_beat;
  logic [127:0] drain_data;
  logic         plane_read;
  logic         plane_read_slot;
  logic         plane_read_format;
  logic         plane_read_kept;
  logic         keep_rows;
  logic         kept_rows;
  logic [3:0]   plane_read_beat;
  logic [127:0] plane_rdata;

  opstage_transposer u_transposer (
    .clk         (clk),
    .rst         (rst),
    .wr_valid    (b_write),
    .wr_plane    (b_write_plane),
    .wr_format   (b_write_format),
    .wr_beat     (b_write_beat),
    .wr_data     (write_data),
    .drain_valid (drain_valid),
    .drain_plane (drain_plane),
    .drain_beat  (drain_beat),
    .drain_data  (drain_data),
    .keep        (keep_rows),
    .keep_plane  (next_b_slot),
    .rd_valid    (plane_read),
    .rd_plane    (plane_read_slot),
    .rd_format   (plane_read_format),
    .rd_kept     (plane_read_kept),
    .rd_beat     (plane_read_beat),
    .rd_data     (plane_rdata)
  );

  // BIST engine, one collar drive for all twelve macros
  logic                engine_start;
  logic                engine_busy;
  logic                collar_en;
  logic                collar_clear;
  logic                collar_ce;
  logic                collar_we;
  logic [6:0]          collar_addr;
  logic                collar_data;
  logic                collar_checker;
  logic [11:0]         macro_fail;
  logic [11:0][6:0]    macro_fail_addr;

  opstage_bist_engine u_bist_engine (
    .clk          (clk),
    .rst          (rst),
    .start        (engine_start),
    .busy         (engine_busy),
    .done         (bist_done),
    .bist_en      (collar_en),
    .bist_clear   (collar_clear),
    .bist_ce      (collar_ce),
    .bist_we      (collar_we),
    .bist_addr    (collar_addr),
    .bist_data    (collar_data),
    .bist_checker (collar_checker),
    .fail         (macro_fail),
    .fail_addr    (macro_fail_addr),
    .sel          (bist_sel_input),
    .result_fail  (bist_fail),
    .result_addr  (bist_fail_addr)
  );

  assign bist_busy = engine_busy;

  // element banks, macros 0 to 7
  logic              read;
  logic              read_operand;
  logic              read_slot;
  logic [6:0]        read_addr;
  logic [1:0][127:0] a_rdata;
  logic [1:0][127:0] b_rdata;

  opstage_element_banks u_element_banks (
    .clk            (clk),
    .rst            (rst),
    .a_write        (a_write),
    .a_write_slot   (a_write_slot),
    .a_write_addr   (a_write_addr),
    .a_write_data   (write_data),
    .b_write        (drain_valid),
    .b_write_slot   (drain_plane),
    .b_write_addr   (drain_beat),
    .b_write_data   (drain_data),
    .read           (read),
    .read_operand   (read_operand),
    .read_slot      (read_slot),
    .read_addr      (read_addr),
    .a_rdata        (a_rdata),
    .b_rdata        (b_rdata),
    .bist_en        (collar_en),
    .bist_clear     (collar_clear),
    .bist_ce        (collar_ce),
    .bist_we        (collar_we),
    .bist_addr      (collar_addr),
    .bist_data      (collar_data),
    .bist_checker   (collar_checker),
    .bist_fail      (macro_fail[7:0]),
    .bist_fail_addr (macro_fail_addr[7:0])
  );

  // scale banks, macros 8 and 9
  logic        fetch_req;
  logic        fetch_column;
  logic [6:0]  fetch_addr;
  logic        fetch_ack;
  logic        fetch_rvalid;
  logic [63:0] fetch_rdata;
  logic        ref_req;
  logic        ref_column;
  logic [6:0]  ref_addr;
  logic        ref_ack;
  logic        ref_rvalid;
  logic [63:0] ref_rdata;
  logic        store_idle;

  opstage_scale_store u_scale_store (
    .clk              (clk),
    .rst              (rst),
    .row_word_req     (row_word_req),
    .row_word_addr    (row_word_addr),
    .row_word_data    (row_word_data),
    .row_word_ack     (row_word_ack),
    .row_set_req      (row_set_req),
    .row_set_addr     (row_set_addr),
    .row_set_data     (row_set_data),
    .row_set_ack      (row_set_ack),
    .column_word_req  (column_word_req),
    .column_word_addr (column_word_addr),
    .column_word_data (column_word_data),
    .column_word_ack  (column_word_ack),
    .column_set_req   (column_set_req),
    .column_set_addr  (column_set_addr),
    .column_set_data  (column_set_data),
    .column_set_ack   (column_set_ack),
    .fetch_req        (fetch_req),
    .fetch_column     (fetch_column),
    .fetch_addr       (fetch_addr),
    .fetch_ack        (fetch_ack),
    .fetch_rvalid     (fetch_rvalid),
    .fetch_rdata      (fetch_rdata),
    .ref_req          (ref_req),
    .ref_column       (ref_column),
    .ref_addr         (ref_addr),
    .ref_ack          (ref_ack),
    .ref_rvalid       (ref_rvalid),
    .ref_rdata        (ref_rdata),
    .idle             (store_idle),
    .bist_en          (collar_en),
    .bist_clear       (collar_clear),
    .bist_ce          (collar_ce),
    .bist_we          (collar_we),
    .bist_addr        (collar_addr),
    .bist_data        (collar_data),
    .bist_checker     (collar_checker),
    .bist_fail        (macro_fail[9:8]),
    .bist_fail_addr   (macro_fail_addr[9:8])
  );

  // slot and set control
  logic       head_valid;
  logic       head_ready;
  logic       head_operand;
  logic       head_slot;
  logic       head_format;
  logic [1:0] head_set;
  logic       force_last;
  logic       issue;
  logic [6:0] egress_beat;
  logic       egress_idle;
  logic       free_a;
  logic [1:0] free_a_set;
  logic       free_b;
  logic [1:0] free_b_set;
  logic [3:0] set_written_a;
  logic [3:0] set_written_b;
  logic       accum_idle;
  logic       accum_bist_busy;

  opstage_slot_control u_slot_control (
    .clk             (clk),
    .rst             (rst),
    .tile_start      (tile_start),
    .tile_operand    (tile_operand),
    .tile_format     (tile_format),
    .next_a_slot     (next_a_slot),
    .next_b_slot     (next_b_slot),
    .next_a_set      (next_a_set),
    .next_b_set      (next_b_set),
    .a_write         (a_write),
    .a_write_slot    (a_write_slot),
    .a_write_addr    (a_write_addr),
    .drain_valid     (drain_valid),
    .drain_plane     (drain_plane),
    .drain_beat      (drain_beat),
    .ra_written      (ra_written),
    .ra_written_set  (ra_written_set),
    .rb_written      (rb_written),
    .rb_written_set  (rb_written_set),
    .free_a          (free_a),
    .free_a_set      (free_a_set),
    .free_b          (free_b),
    .free_b_set      (free_b_set),
    .set_written_a   (set_written_a),
    .set_written_b   (set_written_b),
    .head_valid      (head_valid),
    .head_ready      (head_ready),
    .head_operand    (head_operand),
    .head_slot       (head_slot),
    .head_format     (head_format),
    .head_set        (head_set),
    .force_last      (force_last),
    .keep_rows       (keep_rows),
    .kept_rows       (kept_rows),
    .issue           (issue),
    .egress_beat     (egress_beat),
    .op_hold_a       (op_hold_a),
    .op_hold_b       (op_hold_b),
    .ingress_idle    (ingress_idle),
    .egress_idle     (egress_idle),
    .store_idle      (store_idle),
    .accum_idle      (accum_idle),
    .bist_start      (bist_start_input),
    .engine_busy     (engine_busy),
    .engine_start    (engine_start),
    .accum_bist_busy (accum_bist_busy),
    .bist_refused    (bist_refused)
  );

  // egress
  opstage_egress u_egress (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .head_valid      (head_valid),
    .head_ready      (head_ready),
    .head_operand    (head_operand),
    .head_slot       (head_slot),
    .head_format     (head_format),
    .head_set        (head_set),
    .force_last      (force_last),
    .issue           (issue),
    .beat            (egress_beat),
    .read            (read),
    .read_operand    (read_operand),
    .read_slot       (read_slot),
    .read_addr       (read_addr),
    .a_rdata         (a_rdata),
    .b_rdata         (b_rdata),
    .plane_read      (plane_read),
    .plane_read_slot (plane_read_slot),
    .plane_read_format (plane_read_format),
    .plane_read_kept (plane_read_kept),
    .kept_rows       (kept_rows),
    .plane_read_beat (plane_read_beat),
    .plane_rdata     (plane_rdata),
    .a_first_word    (a_first_word),
    .b_first_block   (b_first_block),
    .b_column_max    (b_column_max),
    .fetch_req       (fetch_req),
    .fetch_column    (fetch_column),
    .fetch_addr      (fetch_addr),
    .fetch_ack       (fetch_ack),
    .fetch_rvalid    (fetch_rvalid),
    .fetch_rdata     (fetch_rdata),
    .el_hold         (el_hold),
    .el_valid        (el_valid),
    .el_data         (el_data),
    .el_scale        (el_scale),
    .el_operand      (el_operand),
    .el_format       (el_format),
    .el_last         (el_last),
    .el_ref          (el_ref),
    .idle            (egress_idle)
  );

  // accumulator path, macros 10 and 11
  opstage_accum u_accum (
    .clk            (clk),
    .rst            (rst),
    .acc_valid      (acc_valid),
    .acc_data       (acc_data),
    .acc_aref       (acc_aref),
    .acc_bref       (acc_bref),
    .acc_afree      (acc_afree),
    .acc_bfree      (acc_bfree),
    .acc_release    (acc_release),
    .acc_hold       (acc_hold),
    .acc_error      (acc_error),
    .q_valid        (q_valid),
    .q_data         (q_data),
    .q_scale        (q_scale),
    .q_last         (q_last),
    .q_hold         (q_hold),
    .ref_req        (ref_req),
    .ref_column     (ref_column),
    .ref_addr       (ref_addr),
    .ref_ack        (ref_ack),
    .ref_rvalid     (ref_rvalid),
    .ref_rdata      (ref_rdata),
    .set_written_a  (set_written_a),
    .set_written_b  (set_written_b),
    .free_a         (free_a),
    .free_a_set     (free_a_set),
    .free_b         (free_b),
    .free_b_set     (free_b_set),
    .bist_busy      (accum_bist_busy),
    .idle           (accum_idle),
    .bist_en        (collar_en),
    .bist_clear     (collar_clear),
    .bist_ce        (collar_ce),
    .bist_we        (collar_we),
    .bist_data      (collar_data),
    .bist_checker   (collar_checker),
    .bist_addr      (collar_addr),
    .bist_fail      (macro_fail[11:10]),
    .bist_fail_addr (macro_fail_addr[11:10])
  );

endmodule

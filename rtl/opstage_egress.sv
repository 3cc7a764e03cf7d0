// Element egress

module opstage_egress (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_mode,
  input  logic                head_valid,
  input  logic                head_ready,
  input  logic                head_operand,
  input  logic                head_slot,
  input  logic                head_format,
  input  logic [1:0]          head_set,
  input  logic                force_last,
  output logic                issue,
  output logic [6:0]          beat,
  output logic                read,
  output logic                read_operand,
  output logic                read_slot,
  output logic [6:0]          read_addr,
  input  logic [1:0][127:0]   a_rdata,
  input  logic [1:0][127:0]   b_rdata,
  output logic                plane_read,
  output logic                plane_read_slot,
  output logic                plane_read_format,
  output logic                plane_read_kept,
  input  logic                kept_rows,
  output logic [3:0]          plane_read_beat,
  input  logic [127:0]        plane_rdata,
  input  logic [1:0][63:0]    a_first_word,
  input  logic [1:0][127:0]   b_first_block,
  input  logic [1:0][127:0]   b_column_max,
  output logic                fetch_req,
  output logic                fetch_column,
  output logic [6:0]          fetch_addr,
  input  logic                fetch_ack,
  input  logic                fetch_rvalid,
  input  logic [63:0]         fetch_rdata,
  input  logic                el_hold,
  output logic                el_valid,
  output logic [127:0]        el_data,
  output logic [31:0]         el_scale,
  output logic                el_operand,
  output logic                el_format,
  output logic                el_last,
  output logic [1:0]          el_ref,
  output logic                idle
);

  // hold history: hold_history[n] is el_hold n + 2 cycles back from the cycle being decided
  logic       hold_input;
  logic [2:0] hold_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_input <= 1'b0;
      hold_history <= '0;
    end else begin
      hold_input <= el_hold;
      hold_history <= {hold_history[1:0], hold_input};
    end
  end

  // beat position within the tile
  logic [2:0] block;
  logic [4:0] block_beat;
  logic       from_plane;

  assign block = head_format ? beat[6:4] : {1'b0, beat[6:5]};
  assign block_beat = head_format ? {1'b0, beat[3:0]} : beat[4:0];
  assign from_plane = head_operand && beat >= 7'd112;

  // scale words fetched ahead for rows 8 and up (A) or blocks 1 and up (B)
  logic [1:0][63:0] fifo_word;
  logic [1:0]       fifo_count;
  logic             fifo_read;
  logic             fifo_write;
  logic [1:0]       in_flight;
  logic [3:0]       fetch_count;
  logic [3:0]       fetch_total;
  logic [63:0]      fifo_head;
  logic             fifo_needed;
  logic             fifo_pop;

  assign fifo_head = fifo_word[fifo_read];
  assign fetch_total = !head_operand ? 4'd15 : (head_format ? 4'd14 : 4'd6);
  assign fifo_needed = !head_operand ? beat >= 7'd8 : (block != 3'd0 && block_beat < 5'd4);
  assign fifo_pop = issue && (!head_operand ? (beat >= 7'd8 && beat[2:0] == 3'd7)
                                            : (block != 3'd0 && (block_beat == 5'd1 || block_beat == 5'd3)));

  assign fetch_req = head_valid && head_ready && fetch_count < fetch_total
                     && ({1'b0, fifo_count} + {1'b0, in_flight}) < 3'd2;
  assign fetch_column = head_operand;
  assign fetch_addr = {2'b00, head_slot, head_operand ? fetch_count + 4'd2 : fetch_count + 4'd1};

  // issue one beat
  // The last beat of an A tile may be forced past el_hold, because the next tile in its slot
  // was admitted on the promise of that read; the beat then waits in the output register.
  logic last;

  assign last = (beat == 7'd127);
  assign issue = head_valid && head_ready && (!fifo_needed || fifo_count != 2'd0)
                 && (!hold_input || force_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      fetch_count <= '0;
      in_flight <= '0;
      fifo_count <= '0;
      fifo_read <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      if (issue) begin
        beat <= beat + 7'd1;
      end
      if (issue && last) begin
        fetch_count <= '0;
      end else if (fetch_req && fetch_ack) begin
        fetch_count <= fetch_count + 4'd1;
      end
      in_flight <= in_flight + 2'(fetch_req && fetch_ack) - 2'(fetch_rvalid);
      fifo_count <= fifo_count + 2'(fetch_rvalid) - 2'(fifo_pop);
      if (fetch_rvalid) begin
        fifo_write <= !fifo_write;
      end
      if (fifo_pop) begin
        fifo_read <= !fifo_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_rvalid) begin
      fifo_word[fifo_write] <= fetch_rdata;
    end
  end

  // bank and plane reads
  assign read = issue && !from_plane;
  assign read_operand = head_operand;
  assign read_slot = head_slot;
  assign read_addr = beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_read <= 1'b0;
    end else begin
      plane_read <= issue && from_plane;
    end
    plane_read_slot <= head_slot;
    plane_read_format <= head_format;
    plane_read_kept <= kept_rows && beat[3:0] >= 4'd13;
    plane_read_beat <= beat[3:0];
  end

  // scale of the issued beat
  logic [7:0]  row_scale;
  logic [31:0] column_scale;
  logic [31:0] beat_scale;

  assign row_scale = beat < 7'd8 ? a_first_word[head_slot][8 * beat[2:0] +: 8] : fifo_head[8 * beat[2:0] +: 8];

  always_comb begin
    column_scale = '0;
    if (block_beat < 5'd4) begin
      if (block == 3'd0) begin
        column_scale = b_first_block[head_slot][32 * block_beat[1:0] +: 32];
      end else begin
        column_scale = fifo_head[32 * block_beat[0] +: 32];
      end
    end else if (block == 3'd0 && block_beat < 5'd8) begin
      column_scale = b_column_max[head_slot][32 * block_beat[1:0] +: 32];
    end
  end

  assign beat_scale = head_operand ? column_scale : {24'd0, row_scale};

  // side fields follow the read: issue, macro read, read register
  // Source codes: 0 and 1 A slots, 2 and 3 B slots, 4 transposer plane.
  logic [2:0]       stage_valid;
  logic [2:0][2:0]  stage_source;
  logic [2:0][31:0] stage_scale;
  logic [2:0]       stage_operand;
  logic [2:0]       stage_format;
  logic [2:0]       stage_last;
  logic [2:0][1:0]  stage_ref;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_source[0] <= from_plane ? 3'd4 : {1'b0, head_operand, head_slot};
    stage_scale[0] <= beat_scale;
    stage_operand[0] <= head_operand;
    stage_format[0] <= head_format;
    stage_last[0] <= last;
    stage_ref[0] <= head_set;
    for (int n = 1; n < 3; n++) begin
      stage_source[n] <= stage_source[n - 1];
      stage_scale[n] <= stage_scale[n - 1];
      stage_operand[n] <= stage_operand[n - 1];
      stage_format[n] <= stage_format[n - 1];
      stage_last[n] <= stage_last[n - 1];
      stage_ref[n] <= stage_ref[n - 1];
    end
  end

  // select the element source
  logic [127:0] beat_data;

  always_comb begin
    case (stage_source[2])
      3'd0:    beat_data = a_rdata[0];
      3'd1:    beat_data = a_rdata[1];
      3'd2:    beat_data = b_rdata[0];
      3'd3:    beat_data = b_rdata[1];
      default: beat_data = plane_rdata;
    endcase
  end

  // output register
  // A beat is shown unless el_hold has been high for the four cycles that the output can see,
  // which keeps at most four beats after el_hold rises. Such a beat is parked until el_hold falls.
  logic allow;
  logic parked;

  assign allow = !(hold_input && (&hold_history));

  always_ff @(posedge clk) begin
    if (rst) begin
      el_valid <= 1'b0;
      parked <= 1'b0;
    end else if (stage_valid[2]) begin
      el_valid <= allow;
      parked <= !allow;
    end else if (parked && allow) begin
      el_valid <= 1'b1;
      parked <= 1'b0;
    end else begin
      el_valid <= 1'b0;
    end
  end

  logic output_clock;

  opstage_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    el_data <= beat_data;
    el_scale <= stage_scale[2];
    el_operand <= stage_operand[2];
    el_format <= stage_format[2];
    el_last <= stage_last[2];
    el_ref <= stage_ref[2];
  end

  assign idle = (stage_valid == 3'b000) && !parked && !plane_read && fifo_count == 2'd0
                && in_flight == 2'd0;

`ifndef SYNTHESIS
  // The checks start at the first reset. In a gate-level run of the top, this module's reset
  // comes from the top's random start state for a few cycles, and the state held then is no fault.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) checks_armed <= checks_armed || rst;

  // check that a parked beat is never overwritten
  rule_park_free: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(stage_valid[2] && parked));
`endif

endmodule

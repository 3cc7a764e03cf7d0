// Slot, set and tile order control

module opstage_slot_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       tile_start,
  input  logic       tile_operand,
  input  logic       tile_format,
  output logic       next_a_slot,
  output logic       next_b_slot,
  output logic [1:0] next_a_set,
  output logic [1:0] next_b_set,
  input  logic       a_write,
  input  logic       a_write_slot,
  input  logic [6:0] a_write_addr,
  input  logic       drain_valid,
  input  logic       drain_plane,
  input  logic [6:0] drain_beat,
  input  logic       ra_written,
  input  logic [1:0] ra_written_set,
  input  logic       rb_written,
  input  logic [1:0] rb_written_set,
  input  logic       free_a,
  input  logic [1:0] free_a_set,
  input  logic       free_b,
  input  logic [1:0] free_b_set,
  output logic [3:0] set_written_a,
  output logic [3:0] set_written_b,
  output logic       head_valid,
  output logic       head_ready,
  output logic       head_operand,
  output logic       head_slot,
  output logic       head_format,
  output logic [1:0] head_set,
  output logic       force_last,
  output logic       keep_rows,
  output logic       kept_rows,
  input  logic       issue,
  input  logic [6:0] egress_beat,
  output logic       op_hold_a,
  output logic       op_hold_b,
  input  logic       ingress_idle,
  input  logic       egress_idle,
  input  logic       store_idle,
  input  logic       accum_idle,
  input  logic       bist_start,
  input  logic       engine_busy,
  output logic       engine_start,
  output logic       accum_bist_busy,
  output logic       bist_refused
);

  // BIST admission
  // A start first closes the ports for one cycle, because beats offered in the cycle after the
  // start were already allowed by the holds; the march starts only if none came.
  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_ARM,
    BIST_RUN
  } bist_state_t;

  bist_state_t bist_state;
  logic        unit_idle;
  logic        arm;
  logic        refuse;
  logic        ports_closed;
  logic        flush;

  assign arm = bist_state == BIST_IDLE && bist_start && unit_idle;
  assign engine_start = bist_state == BIST_ARM && unit_idle;
  assign refuse = (bist_state == BIST_IDLE && bist_start && !unit_idle) || (bist_state == BIST_ARM && !unit_idle);
  assign ports_closed = arm || bist_state != BIST_IDLE || engine_busy;
  assign accum_bist_busy = ports_closed;
  assign flush = rst || engine_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_state <= BIST_IDLE;
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= refuse;
      case (bist_state)
        BIST_IDLE: begin
          if (arm) begin
            bist_state <= BIST_ARM;
          end
        end

        BIST_ARM: begin
          bist_state <= engine_start ? BIST_RUN : BIST_IDLE;
        end

        default: begin
          if (!engine_busy) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // tile order queue
  // Up to five tiles can be listed, when an A tile is admitted to a slot whose last beat is still
  // to be read.
  logic [7:0]      queue_operand;
  logic [7:0]      queue_slot;
  logic [7:0]      queue_format;
  logic [7:0][1:0] queue_set;
  logic [2:0]      queue_write;
  logic [2:0]      queue_read;
  logic [3:0]      queue_count;
  logic            pop;

  assign pop = issue && egress_beat == 7'd127;

  always_ff @(posedge clk) begin
    if (flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (tile_start) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(tile_start) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      queue_operand[queue_write] <= tile_operand;
      queue_slot[queue_write] <= tile_operand ? next_b_slot : next_a_slot;
      queue_format[queue_write] <= tile_format;
      queue_set[queue_write] <= tile_operand ? next_b_set : next_a_set;
    end
  end

  assign head_valid = queue_count != 4'd0;
  assign head_operand = queue_operand[queue_read];
  assign head_slot = queue_slot[queue_read];
  assign head_format = queue_format[queue_read];
  assign head_set = queue_set[queue_read];

  // slots: tiles per slot, and of those the tiles whose ingress is complete
  // A slot holds the tile that is leaving and the one admitted behind it, and either can be
  // complete first while the other still waits, so completion is counted per tile: up at a
  // tile's last write, down at the pop of the slot's oldest tile. Tiles of a slot complete in
  // the order in which they were taken, so a count above zero means that the slot's oldest
  // tile, the only one that the queue can name, is complete.
  logic [1:0][1:0] a_done;
  logic [1:0][1:0] b_done;
  logic [1:0][1:0] a_count;
  logic [1:0][1:0] b_count;
  logic            a_last_write;
  logic            b_last_write;

  assign a_last_write = a_write && a_write_addr == 7'd127;
  assign b_last_write = drain_valid && drain_beat == 7'd111;
  assign head_ready = head_operand ? b_done[head_slot] != 2'd0 : a_done[head_slot] != 2'd0;

  always_ff @(posedge clk) begin
    if (flush) begin
      a_done <= '0;
      b_done <= '0;
      a_count <= '0;
      b_count <= '0;
      next_a_slot <= 1'b0;
      next_b_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        a_done[s] <= a_done[s] + 2'(a_last_write && a_write_slot == 1'(s))
                     - 2'(pop && !head_operand && head_slot == 1'(s));
        b_done[s] <= b_done[s] + 2'(b_last_write && drain_plane == 1'(s))
                     - 2'(pop && head_operand && head_slot == 1'(s));
        a_count[s] <= a_count[s] + 2'(tile_start && !tile_operand && next_a_slot == 1'(s))
                      - 2'(pop && !head_operand && head_slot == 1'(s));
        b_count[s] <= b_count[s] + 2'(tile_start && tile_operand && next_b_slot == 1'(s))
                      - 2'(pop && head_operand && head_slot == 1'(s));
      end
      if (tile_start && !tile_operand) begin
        next_a_slot <= !next_a_slot;
      end
      if (tile_start && tile_operand) begin
        next_b_slot <= !next_b_slot;
      end
    end
  end

  // reference sets
  logic [3:0] a_in_use;
  logic [3:0] b_in_use;

  always_ff @(posedge clk) begin
    if (flush) begin
      a_in_use <= '0;
      b_in_use <= '0;
      set_written_a <= '0;
      set_written_b <= '0;
      next_a_set <= '0;
      next_b_set <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (tile_start && !tile_operand && next_a_set == 2'(k)) begin
          a_in_use[k] <= 1'b1;
          set_written_a[k] <= 1'b0;
        end else begin
          if (free_a && free_a_set == 2'(k)) begin
            a_in_use[k] <= 1'b0;
          end
          if (ra_written && ra_written_set == 2'(k)) begin
            set_written_a[k] <= 1'b1;
          end
        end
        if (tile_start && tile_operand && next_b_set == 2'(k)) begin
          b_in_use[k] <= 1'b1;
          set_written_b[k] <= 1'b0;
        end else begin
          if (free_b && free_b_set == 2'(k)) begin
            b_in_use[k] <= 1'b0;
          end
          if (rb_written && rb_written_set == 2'(k)) begin
            set_written_b[k] <= 1'b1;
          end
        end
      end
      if (tile_start && !tile_operand) begin
        next_a_set <= next_a_set + 2'd1;
      end
      if (tile_start && tile_operand) begin
        next_b_set <= next_b_set + 2'd1;
      end
    end
  end

  // admission of the next tile's first beat, decided one cycle ahead
  // A first beat shown in cycle p writes its A slot from cycle p + 2 and its transposer plane from
  // p + 1. An A slot is let go when at most one read of its old tile is left after the read issued
  // now, and that last read is then forced in cycle p + 1. A B slot is let go when at most three
  // reads of its old tile are left after the read issued now. Those are rows 13 to 15 of the old
  // tile's last group, which the transposer keeps aside when the new tile starts; the new tile
  // writes row j of its plane at its beat j and its slot from its beat 16, and every read of the
  // old tile's slot came before its beat 112.
  logic [7:0] issued_after;
  logic       head_a_next;
  logic       head_b_next;
  logic       a_slot_open;
  logic       b_slot_open;
  logic       a_open;
  logic       b_open;

  assign issued_after = {1'b0, egress_beat} + 8'(issue);
  assign head_a_next = head_valid && head_ready && !head_operand && head_slot == next_a_slot;
  assign head_b_next = head_valid && head_ready && head_operand && head_slot == next_b_slot;
  assign a_slot_open = a_count[next_a_slot] == 2'd0
                       || (a_count[next_a_slot] == 2'd1 && head_a_next && issued_after >= 8'd127);
  assign b_slot_open = b_count[next_b_slot] == 2'd0
                       || (b_count[next_b_slot] == 2'd1 && head_b_next && issued_after >= 8'd125);
  assign a_open = a_slot_open && !a_in_use[next_a_set];
  assign b_open = b_slot_open && !b_in_use[next_b_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      op_hold_a <= 1'b1;
      op_hold_b <= 1'b1;
    end else begin
      op_hold_a <= ports_closed || !a_open;
      op_hold_b <= ports_closed || !b_open;
    end
  end

  assign force_last = !op_hold_a && head_a_next && egress_beat == 7'd127;

  // Keep the last rows of the head B tile's plane when the next tile in its slot starts, and read
  // them from the kept copy until the head tile has left.
  assign keep_rows = tile_start && tile_operand && head_valid && head_operand && head_slot == next_b_slot && !pop;

  always_ff @(posedge clk) begin
    if (flush) begin
      kept_rows <= 1'b0;
    end else if (keep_rows) begin
      kept_rows <= 1'b1;
    end else if (pop) begin
      kept_rows <= 1'b0;
    end
  end

  // idle for BIST
  assign unit_idle = ingress_idle && egress_idle && store_idle && accum_idle && !head_valid
                     && a_in_use == 4'b0000 && b_in_use == 4'b0000;

endmodule

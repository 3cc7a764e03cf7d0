// B operand transposer

module opstage_transposer (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_valid,
  input  logic         wr_plane,
  input  logic         wr_format,
  input  logic [6:0]   wr_beat,
  input  logic [127:0] wr_data,
  output logic         drain_valid,
  output logic         drain_plane,
  output logic [6:0]   drain_beat,
  output logic [127:0] drain_data,
  input  logic         keep,
  input  logic         keep_plane,
  input  logic         rd_valid,
  input  logic         rd_plane,
  input  logic         rd_format,
  input  logic         rd_kept,
  input  logic [3:0]   rd_beat,
  output logic [127:0] rd_data
);

  // Egress beat i of a group takes byte i of every ingress beat of the group in both formats, so the
  // nibble lanes pair up into 16 byte lanes with one address each. Byte x of ingress beat j sits in
  // lane (x + j) mod 16. Even groups use address j in every lane and odd groups address x, so the
  // drain of beat i frees exactly the slots that beat i of the next group writes at the same edge.
  // Column c of egress beat i is then slot [c][c + i] of an even group (a row) or slot [i][c + i] of an
  // odd group (a diagonal), and one 32-way select per plane serves both without an output rotator.
  //
  // Every port is registered first and the plane is written and read in the next cycle, so drain_*
  // and rd_data show their beat from the edge after the one that takes the write or the read (drain
  // latency one edge). A read of group 7 may follow the write of beat 127 in the next cycle.
  logic [1:0][15:0][15:0][7:0] plane;
  logic [1:0]                  plane_fp4;
  logic [2:0][15:0][7:0]       kept;

  // split beat numbers
  logic [3:0]  write_index;
  logic [2:0]  write_group;
  logic [15:0] write_onehot;
  logic [15:0] read_onehot;

  assign write_index = wr_beat[3:0];
  assign write_group = wr_beat[6:4];

  always_comb begin
    write_onehot = '0;
    read_onehot = '0;
    write_onehot[write_index] = 1'b1;
    read_onehot[rd_beat] = 1'b1;
  end

  // rotate ingress bytes left by the beat index
  function automatic logic [15:0][7:0] to_lanes(input logic [15:0][7:0] bytes, input logic [3:0] index);
    logic [4:0][15:0][7:0] stage;
    stage[0] = bytes;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 16; b++) begin
        stage[s + 1][b] = index[s] ? stage[s][(b - (1 << s)) & 15] : stage[s][b];
      end
    end
    return stage[4];
  endfunction

  // register write and read requests
  logic [15:0][7:0]  write_lanes;
  logic [15:0]       write_slot;
  logic [1:0]        write_row;
  logic [1:0]        write_diagonal;
  logic [1:0][15:0]  select_row;
  logic [1:0][15:0]  select_diagonal;
  logic              drain_pending;
  logic              drain_from;
  logic [6:0]        drain_next;
  logic              drain_fp4;
  logic              read_pending;
  logic              read_from;
  logic              read_fp4;
  logic              read_kept;
  logic [1:0]        read_row;
  logic [3:0]        read_turn;

  always_ff @(posedge clk) begin
    write_lanes <= to_lanes(wr_data, write_index);
    write_slot <= write_onehot;
    drain_from <= wr_plane;
    drain_next <= {write_group - 3'd1, write_index};
    drain_fp4 <= wr_format;
    read_from <= rd_plane;
    read_fp4 <= rd_format;
    read_kept <= rd_kept;
    read_row <= 2'(rd_beat - 4'd13);
    read_turn <= rd_beat;
    for (int p = 0; p < 2; p++) begin
      select_row[p] <= {16{wr_valid && wr_plane == 1'(p) && write_group[0]}} & write_onehot;
      select_diagonal[p] <= {16{wr_valid && wr_plane == 1'(p) && !write_group[0] && write_group != 3'd0}}
                            & write_onehot
                            | {16{rd_valid && !rd_kept && rd_plane == 1'(p)}} & read_onehot;
      if (wr_valid && wr_plane == 1'(p)) begin
        plane_fp4[p] <= wr_format;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= '0;
      write_diagonal <= '0;
      drain_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        write_row[p] <= wr_valid && wr_plane == 1'(p) && !write_group[0];
        write_diagonal[p] <= wr_valid && wr_plane == 1'(p) && write_group[0];
      end
      drain_pending <= wr_valid && write_group != 3'd0;
      read_pending <= rd_valid;
    end
  end

  // write planes in place
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 16; a++) begin
        for (int b = 0; b < 16; b++) begin
          if (write_row[p] && write_slot[a] || write_diagonal[p] && write_slot[(b - a) & 15]) begin
            plane[p][a][b] <= write_lanes[b];
          end
        end
      end
    end
  end

  // Keep rows 13 to 15 of a plane when a new tile starts in it, before its beat 13 can write them.
  always_ff @(posedge clk) begin
    if (keep) begin
      for (int r = 0; r < 3; r++) begin
        kept[r] <= plane[keep_plane][13 + r];
      end
    end
  end

  // select one slot per column
  // A plane is never drained and read in the same cycle, so its row and diagonal selects share one OR.
  logic [1:0][15:0][7:0] plane_columns;

  always_comb begin
    plane_columns = '0;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 16; c++) begin
        for (int i = 0; i < 16; i++) begin
          plane_columns[p][c] = plane_columns[p][c]
                                | plane[p][c][(c + i) & 15] & {8{select_row[p][i]}}
                                | plane[p][i][(c + i) & 15] & {8{select_diagonal[p][i]}};
        end
      end
    end
  end

  // Column c of a kept row i is slot [i][c + i], as in the plane.
  logic [15:0][7:0] kept_columns;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      kept_columns[c] = kept[read_row][4'(c) + read_turn];
    end
  end

  // place nibbles for the format
  function automatic logic [127:0] to_beat(input logic [15:0][7:0] columns, input logic fp4);
    logic [127:0] beat;
    for (int n = 0; n < 32; n++) begin
      beat[4 * n +: 4] = fp4 ? columns[n % 16][4 * (n / 16) +: 4] : columns[n / 2][4 * (n % 2) +: 4];
    end
    return beat;
  endfunction

  // register outputs
  always_ff @(posedge clk) begin
    drain_data <= to_beat(plane_columns[drain_from], drain_fp4);
    drain_plane <= drain_from;
    drain_beat <= drain_next;
    if (read_pending) begin
      rd_data <= to_beat(read_kept ? kept_columns : plane_columns[read_from], read_fp4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_pending;
    end
  end

`ifndef SYNTHESIS
  // The checks start at the first reset. In a gate-level run of the top, this module's reset
  // comes from the top's random start state for a few cycles, and the state held then is no fault.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) checks_armed <= checks_armed || rst;

  // check integration rules
  // A plane is read in the cycle of a write only while the write is of group 0, which uses no
  // select, and only at or past the row being written.
  rule_plane_exclusive: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(wr_valid && rd_valid && !rd_kept && wr_plane == rd_plane) || (write_group == 3'd0 && write_index <= rd_beat));

  rule_kept_rows: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(rd_valid && rd_kept) || rd_beat >= 4'd13);

  rule_format_constant: assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(wr_valid && wr_beat != 7'd0) || wr_format == plane_fp4[wr_plane]);
`endif

endmodule

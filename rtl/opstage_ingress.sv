// Operand ingress

module opstage_ingress (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_mode,
  input  logic                 op_valid,
  input  logic                 op_operand,
  input  logic                 op_format,
  input  logic [127:0]         op_data,
  input  logic [63:0]          sc_word,
  input  logic                 next_a_slot,
  input  logic                 next_b_slot,
  input  logic [1:0]           next_a_set,
  input  logic [1:0]           next_b_set,
  output logic                 tile_start,
  output logic                 tile_operand,
  output logic                 tile_format,
  output logic                 a_write,
  output logic                 a_write_slot,
  output logic [6:0]           a_write_addr,
  output logic [127:0]         write_data,
  output logic                 b_write,
  output logic                 b_write_plane,
  output logic                 b_write_format,
  output logic [6:0]           b_write_beat,
  output logic                 row_word_req,
  output logic [6:0]           row_word_addr,
  output logic [63:0]          row_word_data,
  input  logic                 row_word_ack,
  output logic                 row_set_req,
  output logic [6:0]           row_set_addr,
  output logic [63:0]          row_set_data,
  input  logic                 row_set_ack,
  output logic                 column_word_req,
  output logic [6:0]           column_word_addr,
  output logic [63:0]          column_word_data,
  input  logic                 column_word_ack,
  output logic                 column_set_req,
  output logic [6:0]           column_set_addr,
  output logic [63:0]          column_set_data,
  input  logic                 column_set_ack,
  output logic                 ra_written,
  output logic [1:0]           ra_written_set,
  output logic                 rb_written,
  output logic [1:0]           rb_written_set,
  output logic [1:0][63:0]     a_first_word,
  output logic [1:0][127:0]    b_first_block,
  output logic [1:0][127:0]    b_column_max,
  output logic                 idle
);

  // input registers
  logic         in_valid;
  logic         in_operand;
  logic         in_format;
  logic [127:0] in_data;
  logic [63:0]  in_scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_operand <= op_operand;
    in_format <= op_format;
    in_data <= op_data;
    in_scale <= sc_word;
  end

  // beat count and tile fields
  logic [6:0] beat;
  logic       held_operand;
  logic       held_format;
  logic       held_slot;
  logic [1:0] held_set;
  logic       first;
  logic       operand;
  logic       format;
  logic       slot;
  logic [1:0] set;

  assign first = (beat == 7'd0);
  assign operand = first ? in_operand : held_operand;
  assign format = first ? in_format : held_format;
  assign slot = first ? (in_operand ? next_b_slot : next_a_slot) : held_slot;
  assign set = first ? (in_operand ? next_b_set : next_a_set) : held_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (in_valid) begin
      beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && first) begin
      held_operand <= in_operand;
      held_format <= in_format;
      held_slot <= slot;
      held_set <= set;
    end
  end

  assign tile_start = in_valid && first;
  assign tile_operand = in_operand;
  assign tile_format = in_format;

  // element writes
  logic a_beat;
  logic b_beat;

  assign a_beat = in_valid && !operand;
  assign b_beat = in_valid && operand;

  assign a_write = a_beat;
  assign a_write_slot = slot;
  assign a_write_addr = beat;
  assign write_data = in_data;

  assign b_write = b_beat;
  assign b_write_plane = slot;
  assign b_write_format = format;
  assign b_write_beat = beat;

  // gather A egress scales
  logic [7:0]      own_scale;
  logic [7:0][7:0] row_gather;
  logic [63:0]     row_word;
  logic            row_word_done;

  assign own_scale = in_scale[7:0];
  assign row_word_done = a_beat && beat[2:0] == 3'd7;

  always_comb begin
    row_word = row_gather;
    row_word[63:56] = own_scale;
  end

  always_ff @(posedge clk) begin
    if (a_beat) begin
      row_gather[beat[2:0]] <= own_scale;
    end
    if (row_word_done) begin
      row_word_data <= row_word;
      row_word_addr <= {2'b00, slot, beat[6:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_word_req <= 1'b0;
    end else if (row_word_done) begin
      row_word_req <= 1'b1;
    end else if (row_word_ack) begin
      row_word_req <= 1'b0;
    end
  end

  // keep the first scale word of each A slot
  logic [1:0] first_word_load;
  logic [1:0] first_word_clock;

  for (genvar s = 0; s < 2; s++) begin : g_first_word
    assign first_word_load[s] = row_word_done && beat[6:3] == 4'd0 && slot == 1'(s);

    opstage_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_word_load[s]),
      .test_enable (scan_mode),
      .gated_clk   (first_word_clock[s])
    );

    logic [63:0] word_copy;

    always_ff @(posedge first_word_clock[s]) begin
      word_copy <= row_word;
    end

    assign a_first_word[s] = word_copy;
  end

  // Ra per row, maximum of the eight bytes in three steps
  logic            ra1_valid;
  logic [6:0]      ra1_row;
  logic [1:0]      ra1_set;
  logic [3:0][7:0] ra1_max;
  logic            ra2_valid;
  logic [6:0]      ra2_row;
  logic [1:0]      ra2_set;
  logic [1:0][7:0] ra2_max;
  logic [7:0]      ra_value;

  function automatic logic [7:0] larger(input logic [7:0] x, input logic [7:0] y);
    return (x > y) ? x : y;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      ra1_valid <= 1'b0;
      ra2_valid <= 1'b0;
    end else begin
      ra1_valid <= a_beat;
      ra2_valid <= ra1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      ra1_max[i] <= larger(in_scale[16 * i +: 8], in_scale[16 * i + 8 +: 8]);
    end
    ra1_row <= beat;
    ra1_set <= set;
    for (int i = 0; i < 2; i++) begin
      ra2_max[i] <= larger(ra1_max[2 * i], ra1_max[2 * i + 1]);
    end
    ra2_row <= ra1_row;
    ra2_set <= ra1_set;
  end

  assign ra_value = larger(ra2_max[0], ra2_max[1]);

  // gather Ra words for the set
  logic [7:0][7:0] ra_gather;
  logic [63:0]     ra_word;
  logic            ra_word_done;
  logic            row_set_last;
  logic [1:0]      row_set_owner;

  assign ra_word_done = ra2_valid && ra2_row[2:0] == 3'd7;

  always_comb begin
    ra_word = ra_gather;
    ra_word[63:56] = ra_value;
  end

  always_ff @(posedge clk) begin
    if (ra2_valid) begin
      ra_gather[ra2_row[2:0]] <= ra_value;
    end
    if (ra_word_done) begin
      row_set_data <= ra_word;
      row_set_addr <= 7'd32 + {1'b0, ra2_set, ra2_row[6:3]};
      row_set_last <= (ra2_row[6:3] == 4'd15);
      row_set_owner <= ra2_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_set_req <= 1'b0;
      ra_written <= 1'b0;
    end else begin
      ra_written <= row_set_req && row_set_ack && row_set_last;
      if (ra_word_done) begin
        row_set_req <= 1'b1;
      end else if (row_set_ack) begin
        row_set_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ra_written_set <= row_set_owner;
  end

  // gather B block scales
  // FP8 groups 2j and 2j+1 carry the same block; the first of them is stored.
  logic [3:0]      column;
  logic [2:0]      group;
  logic [2:0]      block;
  logic            block_store;
  logic [7:0][7:0] column_gather;
  logic [63:0]     column_word;
  logic            column_word_done;

  assign column = beat[3:0];
  assign group = beat[6:4];
  assign block = format ? group : {1'b0, group[2:1]};
  assign block_store = format || !group[0];
  assign column_word_done = b_beat && block_store && column[2:0] == 3'd7;

  always_comb begin
    column_word = column_gather;
    column_word[63:56] = own_scale;
  end

  always_ff @(posedge clk) begin
    if (b_beat) begin
      column_gather[column[2:0]] <= own_scale;
    end
    if (column_word_done) begin
      column_word_data <= column_word;
      column_word_addr <= {2'b00, slot, block, column[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_word_req <= 1'b0;
    end else if (column_word_done) begin
      column_word_req <= 1'b1;
    end else if (column_word_ack) begin
      column_word_req <= 1'b0;
    end
  end

  // keep the block 0 scales of each B slot
  logic [1:0][1:0] first_block_load;
  logic [1:0][1:0] first_block_clock;

  for (genvar s = 0; s < 2; s++) begin : g_first_block
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign first_block_load[s][h] = column_word_done && group == 3'd0 && column[3] == 1'(h)
                                      && slot == 1'(s);

      opstage_clock_gate u_gate (
        .clk         (clk),
        .enable      (first_block_load[s][h]),
        .test_enable (scan_mode),
        .gated_clk   (first_block_clock[s][h])
      );

      logic [63:0] word_copy;

      always_ff @(posedge first_block_clock[s][h]) begin
        word_copy <= column_word;
      end

      assign b_first_block[s][64 * h +: 64] = word_copy;
    end
  end

  // Rb per column
  // The ring turns by one place per beat, so the column of the current beat is always at place 0
  // and the ring is back in column order after every group.
  logic [15:0][7:0] rb_ring;
  logic [7:0]       rb_value;
  logic [15:0][7:0] rb_next;
  logic             rb_done;

  assign rb_value = (group == 3'd0) ? own_scale : larger(rb_ring[0], own_scale);
  assign rb_next = {rb_value, rb_ring[15:1]};
  assign rb_done = b_beat && beat == 7'd127;

  always_ff @(posedge clk) begin
    if (b_beat) begin
      rb_ring <= rb_next;
    end
  end

  // keep Rb of each B slot
  logic [1:0] column_max_load;
  logic [1:0] column_max_clock;

  for (genvar s = 0; s < 2; s++) begin : g_column_max
    assign column_max_load[s] = rb_done && slot == 1'(s);

    opstage_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_max_load[s]),
      .test_enable (scan_mode),
      .gated_clk   (column_max_clock[s])
    );

    logic [127:0] column_copy;

    always_ff @(posedge column_max_clock[s]) begin
      column_copy <= rb_next;
    end

    assign b_column_max[s] = column_copy;
  end

  // write the Rb set, two words from the slot copy
  logic [1:0] column_set_pending;
  logic [1:0] column_set_owner;
  logic       column_set_slot;
  logic       column_set_half;

  assign column_set_req = |column_set_pending;
  assign column_set_half = !column_set_pending[0];
  assign column_set_addr = 7'd32 + {3'b000, column_set_owner, column_set_half};
  assign column_set_data = b_column_max[column_set_slot][64 * column_set_half +: 64];

  always_ff @(posedge clk) begin
    if (rst) begin
      column_set_pending <= '0;
      rb_written <= 1'b0;
    end else begin
      rb_written <= column_set_ack && column_set_pending == 2'b10;
      if (rb_done) begin
        column_set_pending <= 2'b11;
      end else if (column_set_ack) begin
        column_set_pending[column_set_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_done) begin
      column_set_owner <= set;
      column_set_slot <= slot;
    end
    rb_written_set <= column_set_owner;
  end

  // nothing held or in flight
  assign idle = !in_valid && first && !ra1_valid && !ra2_valid && !row_word_req && !row_set_req
                && !column_word_req && !column_set_req && !ra_written && !rb_written;

endmodule

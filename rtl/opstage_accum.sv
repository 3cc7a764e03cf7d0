// Accumulator rescale, buffer and requantize path
module opstage_accum (
  input  logic         clk,
  input  logic         rst,
  // slice ports, registered inside this module
  input  logic         acc_valid,
  input  logic [255:0] acc_data,
  input  logic [1:0]   acc_aref, acc_bref,
  input  logic         acc_afree, acc_bfree, acc_release,
  output logic         acc_hold,
  output logic         acc_error,
  output logic         q_valid,
  output logic [63:0]  q_data,
  output logic [7:0]   q_scale,
  output logic         q_last,
  input  logic         q_hold,
  // reference values from the scale store
  output logic         ref_req,
  output logic         ref_column,
  output logic [6:0]   ref_addr,
  input  logic         ref_ack,
  input  logic         ref_rvalid,
  input  logic [63:0]  ref_rdata,
  input  logic [3:0]   set_written_a,
  input  logic [3:0]   set_written_b,
  output logic         free_a,
  output logic [1:0]   free_a_set,
  output logic         free_b,
  output logic [1:0]   free_b_set,
  // BIST
  input  logic         bist_busy,
  output logic         idle,
  input  logic         bist_en, bist_clear, bist_ce, bist_we, bist_data, bist_checker,
  input  logic [6:0]   bist_addr,
  output logic [1:0]       bist_fail,
  output logic [1:0][6:0]  bist_fail_addr
);

  // Rows wait DELAY stages after the input register, because the first beat of
  // a tile names its sets and Ra word 0 can take seven cycles to arrive.
  localparam int DELAY = 7;
  localparam int REF_DEPTH = 3;
  localparam int REF_WORDS = 18;
  // An admitted strip writes its first word WINDOW + 1 cycles after the hold
  // decision, and the previous strip in that buffer must be read out by then.
  localparam int WINDOW = DELAY + 3;
  // Reads already committed at a strip boundary must find room after a stop.
  localparam int OUT_DEPTH = 12;

  // input register
  logic         in_valid;
  logic         in_release;
  logic [255:0] in_data;
  logic [1:0]   in_aref;
  logic [1:0]   in_bref;
  logic         in_afree;
  logic         in_bfree;
  logic [3:0]   hold_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      hold_history <= 4'hF;
    end else begin
      in_valid <= acc_valid;
      hold_history <= {hold_history[2:0], q_hold};
    end
  end

  always_ff @(posedge clk) begin
    in_release <= acc_release;
    in_data <= acc_data;
    in_aref <= acc_aref;
    in_bref <= acc_bref;
    in_afree <= acc_afree;
    in_bfree <= acc_bfree;
  end

  // tile position at the input register
  logic       in_beat;
  logic       in_first;
  logic       in_last;
  logic [7:0] in_count;

  assign in_beat = in_valid && !in_release;
  assign in_first = in_beat && (in_count == 8'd0);
  assign in_last = in_beat && (in_count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= 8'd0;
    end else if (in_beat) begin
      in_count <= in_count + 8'd1;
    end
  end

  // tile fields from the first beat
  logic [1:0] tile_aref;
  logic [1:0] tile_bref;
  logic       tile_afree;
  logic       tile_bfree;
  logic       tile_unwritten_a;
  logic       tile_unwritten_b;
  logic       first_unwritten_a;
  logic       first_unwritten_b;
  logic       beat_unwritten_a;
  logic       beat_unwritten_b;

  assign first_unwritten_a = !set_written_a[in_aref];
  assign first_unwritten_b = !set_written_b[in_bref];
  assign beat_unwritten_a = in_first ? first_unwritten_a : tile_unwritten_a;
  assign beat_unwritten_b = in_first ? first_unwritten_b : tile_unwritten_b;

  always_ff @(posedge clk) begin
    if (in_first) begin
      tile_aref <= in_aref;
      tile_bref <= in_bref;
      tile_afree <= in_afree;
      tile_bfree <= in_bfree;
      tile_unwritten_a <= first_unwritten_a;
      tile_unwritten_b <= first_unwritten_b;
    end
  end

  // free and error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      free_a <= 1'b0;
      free_b <= 1'b0;
      acc_error <= 1'b0;
    end else begin
      free_a <= (in_last && tile_afree) || (in_valid && in_release && in_afree);
      free_b <= (in_last && tile_bfree) || (in_valid && in_release && in_bfree);
      acc_error <= in_first && (first_unwritten_a || first_unwritten_b);
    end
  end

  always_ff @(posedge clk) begin
    free_a_set <= in_release ? in_aref : tile_aref;
    free_b_set <= in_release ? in_bref : tile_bref;
  end

  // reference word requests, 18 per tile
  logic [4:0]  request_left;
  logic [4:0]  request_index;
  logic [1:0]  request_aset;
  logic [1:0]  request_bset;
  logic [1:0]  ref_taken;
  logic [1:0]  ref_fill;
  logic [1:0]  ref_write_pointer;
  logic [1:0]  ref_read_pointer;
  logic [63:0] ref_word [REF_DEPTH];
  logic [63:0] ref_head;
  logic        ref_accept;
  logic        ref_pop;
  logic [4:0]  request_left_next;
  logic [4:0]  request_index_next;
  logic [1:0]  request_aset_next;
  logic [1:0]  request_bset_next;
  logic [1:0]  ref_taken_next;

  assign ref_accept = ref_req && ref_ack;
  assign ref_head = (ref_read_pointer == 2'd2) ? ref_word[2]
                  : (ref_read_pointer == 2'd1) ? ref_word[1] : ref_word[0];
  assign ref_taken_next = ref_taken + {1'b0, ref_accept} - {1'b0, ref_pop};

  always_comb begin
    request_left_next = request_left;
    request_index_next = request_index;
    request_aset_next = request_aset;
    request_bset_next = request_bset;
    if (in_first) begin
      request_left_next = 5'(REF_WORDS);
      request_index_next = 5'd0;
      request_aset_next = in_aref;
      request_bset_next = in_bref;
    end else if (ref_accept) begin
      request_left_next = request_left - 5'd1;
      request_index_next = request_index + 5'd1;
    end
  end

  // request Ra word 0, Rb words 0 and 1, then Ra words 1 to 15
  always_ff @(posedge clk) begin
    if (rst) begin
      request_left <= 5'd0;
      request_index <= 5'd0;
      ref_req <= 1'b0;
      ref_taken <= 2'd0;
    end else begin
      request_left <= request_left_next;
      request_index <= request_index_next;
      ref_req <= (request_left_next != 5'd0) && (ref_taken_next < 2'(REF_DEPTH));
      ref_taken <= ref_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    request_aset <= request_aset_next;
    request_bset <= request_bset_next;
    if (request_index_next == 5'd1 || request_index_next == 5'd2) begin
      ref_column <= 1'b1;
      ref_addr <= 7'd32 + {4'd0, request_bset_next, 1'b0} + {6'd0, request_index_next == 5'd2};
    end else begin
      ref_column <= 1'b0;
      ref_addr <= 7'd32 + {1'b0, request_aset_next, 4'd0}
                + ((request_index_next == 5'd0) ? 7'd0 : {2'd0, request_index_next - 5'd2});
    end
  end

  // returned words, in request order
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_fill <= 2'd0;
      ref_write_pointer <= 2'd0;
      ref_read_pointer <= 2'd0;
    end else begin
      ref_fill <= ref_fill + {1'b0, ref_rvalid} - {1'b0, ref_pop};
      if (ref_rvalid) begin
        ref_write_pointer <= (ref_write_pointer == 2'(REF_DEPTH - 1)) ? 2'd0 : ref_write_pointer + 2'd1;
      end
      if (ref_pop) begin
        ref_read_pointer <= (ref_read_pointer == 2'(REF_DEPTH - 1)) ? 2'd0 : ref_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_rvalid) begin
      ref_word[ref_write_pointer] <= ref_rdata;
    end
  end

  // compress to sign, exponent, three fraction bits, round and sticky
  logic [111:0] compressed;

  for (genvar lane = 0; lane < 8; lane++) begin : g_compress
    logic [31:0] value;
    assign value = in_data[32*lane +: 32];
    assign compressed[14*lane +: 14] = {value[31], value[30:23], value[22:20], value[19], |value[18:0]};
  end

  // wait for the tile's first Ra word
  logic [DELAY:1] delay_valid;
  logic [DELAY:1] delay_unwritten_a;
  logic [DELAY:1] delay_unwritten_b;
  logic [111:0]   delay_data [1:DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], in_beat};
    end
  end

  always_ff @(posedge clk) begin
    delay_unwritten_a <= {delay_unwritten_a[DELAY-1:1], beat_unwritten_a};
    delay_unwritten_b <= {delay_unwritten_b[DELAY-1:1], beat_unwritten_b};
    delay_data[1] <= compressed;
    for (int stage = 2; stage <= DELAY; stage++) begin
      delay_data[stage] <= delay_data[stage-1];
    end
  end

  // select the row's Ra byte, take Rb words
  logic [7:0]   select_count;
  logic         select_valid;
  logic         pop_ra;
  logic         pop_rb_low;
  logic         pop_rb_high;
  logic [63:0]  ra_current;
  logic [63:0]  ra_word;
  logic [7:0]   ra_byte;
  logic [127:0] rb_tile;

  assign select_valid = delay_valid[DELAY];
  assign pop_ra = select_valid && (select_count[3:0] == 4'd0);
  assign pop_rb_low = select_valid && (select_count == 8'd12);
  assign pop_rb_high = select_valid && (select_count == 8'd13);
  assign ref_pop = pop_ra || pop_rb_low || pop_rb_high;
  assign ra_word = pop_ra ? ref_head : ra_current;
  assign ra_byte = delay_unwritten_a[DELAY] ? 8'd127 : ra_word[8*select_count[3:1] +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      select_count <= 8'd0;
    end else if (select_valid) begin
      select_count <= select_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_ra) begin
      ra_current <= ref_head;
    end
    if (pop_rb_low) begin
      rb_tile[63:0] <= delay_unwritten_b[DELAY] ? {8{8'd127}} : ref_head;
    end
    if (pop_rb_high) begin
      rb_tile[127:64] <= delay_unwritten_b[DELAY] ? {8{8'd127}} : ref_head;
    end
  end

  logic         stage_valid;
  logic [7:0]   stage_count;
  logic [7:0]   stage_ra;
  logic [111:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_count <= select_count;
    stage_ra <= ra_byte;
    stage_data <= delay_data[DELAY];
  end

  // add Ra to each exponent, code zero, NaN and infinity
  logic [119:0] entries;

  for (genvar lane = 0; lane < 8; lane++) begin : g_key
    logic       sign;
    logic [7:0] exponent;
    logic [4:0] mantissa;
    logic [8:0] key;
    assign sign = stage_data[14*lane+13];
    assign exponent = stage_data[14*lane+5 +: 8];
    assign mantissa = stage_data[14*lane +: 5];
    always_comb begin
      if (exponent == 8'd0) begin
        key = 9'd0;
      end else if (exponent == 8'd255) begin
        key = (mantissa != 5'd0) ? 9'd510 : 9'd511;
      end else begin
        key = {1'b0, exponent} + {1'b0, stage_ra};
      end
    end
    assign entries[15*lane +: 15] = {sign, key, mantissa};
  end

  // readout position and output accounting
  logic [1:0] read_strip;
  logic [5:0] read_count;
  logic       read_buffer;
  logic [1:0] strip_full;
  logic       read_ready;
  logic       read_issue;
  logic [3:0] held;
  logic [4:0] out_count;
  logic       out_pop_enable;
  logic       out_load;

  logic         write_valid;
  logic [7:0]   write_count;
  logic         buffer_ce [2];
  logic         buffer_we [2];
  logic [5:0]   buffer_addr [2];
  logic [255:0] buffer_wdata;

  logic         s0_valid;
  logic         s1_valid;
  logic         p1_valid;
  logic         p2_valid;
  logic         p3_valid;

  assign read_buffer = read_strip[0];
  assign read_ready = strip_full[read_buffer]
                   || (write_valid && (write_count[5:0] == 6'd63) && (write_count[6] == read_buffer));
  assign out_pop_enable = !hold_history[3] && !bist_busy;
  assign out_load = out_pop_enable && ((out_count != 5'd0) || p3_valid);
  assign read_issue = read_ready && !bist_busy && ((held < 4'(OUT_DEPTH)) || out_load);

  // buffer port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        buffer_ce[index] <= 1'b0;
        buffer_we[index] <= 1'b0;
      end
    end else begin
      write_valid <= stage_valid;
      for (int index = 0; index < 2; index++) begin
        buffer_ce[index] <= (stage_valid && (stage_count[6] == index[0])) || (read_issue && (read_buffer == index[0]));
        buffer_we[index] <= stage_valid && (stage_count[6] == index[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_count <= stage_count;
    buffer_wdata <= {136'd0, entries};
    for (int index = 0; index < 2; index++) begin
      buffer_addr[index] <= (stage_valid && (stage_count[6] == index[0])) ? stage_count[5:0] : read_count;
    end
  end

  // two strip buffers
  logic [255:0] buffer_rdata [2];

  opstage_sram_64x256 u_buffer0 (
    .clk            (clk),
    .ce             (buffer_ce[0]),
    .we             (buffer_we[0]),
    .addr           (buffer_addr[0]),
    .wdata          (buffer_wdata),
    .rdata          (buffer_rdata[0]),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[0])
  );

  opstage_sram_64x256 u_buffer1 (
    .clk            (clk),
    .ce             (buffer_ce[1]),
    .we             (buffer_we[1]),
    .addr           (buffer_addr[1]),
    .wdata          (buffer_wdata),
    .rdata          (buffer_rdata[1]),
    .bist_en        (bist_en),
    .bist_clear     (bist_clear),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_checker   (bist_checker),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[1])
  );

  // running column maximum of the strip being written
  logic [15:0][8:0] column_maximum;
  logic [15:0]      column_any_nan;
  logic [7:0][8:0]  write_keys;

  for (genvar lane = 0; lane < 8; lane++) begin : g_write_key
    assign write_keys[lane] = buffer_wdata[15*lane+5 +: 9];
  end

  opstage_column_max u_column_max (
    .clk      (clk),
    .rst      (rst),
    .write    (write_valid),
    .row_beat (write_count[5:0]),
    .keys     (write_keys),
    .maximum  (column_maximum),
    .any_nan  (column_any_nan)
  );

  // shared scale per column at the end of a strip
  logic                  finish1;
  logic                  finish1_buffer;
  logic [1:0]            finish2;
  logic [15:0][9:0]      finish_total;
  logic [15:0]           finish_zero;
  logic [15:0]           finish_nan;
  logic [1:0][15:0][8:0] column_offset;
  logic [1:0][15:0][7:0] column_scale;
  logic [1:0][15:0]      column_nan;
  logic [1:0]            strip_last;
  logic                  write_strip_end;

  assign write_strip_end = write_valid && (write_count[5:0] == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      finish1 <= 1'b0;
      finish2 <= 2'b00;
    end else begin
      finish1 <= write_strip_end;
      finish2 <= {finish1 && finish1_buffer, finish1 && !finish1_buffer};
    end
  end

  always_ff @(posedge clk) begin
    finish1_buffer <= write_count[6];
    if (write_strip_end) begin
      strip_last[write_count[6]] <= (write_count[7:6] == 2'd3);
      for (int column = 0; column < 16; column++) begin
        column_offset[write_count[6]][column] <= {1'b0, rb_tile[8*column +: 8]} - 9'd254;
      end
    end
    for (int column = 0; column < 16; column++) begin
      finish_total[column] <= {1'b0, column_maximum[column]} + {2'b00, rb_tile[8*column +: 8]};
      finish_zero[column] <= (column_maximum[column] == 9'd0);
      finish_nan[column] <= column_any_nan[column];
    end
    // clamp maximum + Rb - 262 to 0..246
    for (int index = 0; index < 2; index++) begin
      if (finish2[index]) begin
        for (int column = 0; column < 16; column++) begin
          column_nan[index][column] <= finish_nan[column];
          if (finish_zero[column] || (finish_total[column] <= 10'd262)) begin
            column_scale[index][column] <= 8'd0;
          end else if (finish_total[column] >= 10'd508) begin
            column_scale[index][column] <= 8'd246;
          end else begin
            column_scale[index][column] <= 8'(finish_total[column] - 10'd262);
          end
        end
      end
    end
  end

  // readout order and strip state
  always_ff @(posedge clk) begin
    if (rst) begin
      read_strip <= 2'd0;
      read_count <= 6'd0;
      strip_full <= 2'b00;
      held <= 4'd0;
    end else begin
      if (read_issue) begin
        read_count <= read_count + 6'd1;
        if (read_count == 6'd63) begin
          read_strip <= read_strip + 2'd1;
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (write_strip_end && (write_count[6] == index[0])) begin
          strip_full[index] <= 1'b1;
        end else if (read_issue && (read_count == 6'd63) && (read_buffer == index[0])) begin
          strip_full[index] <= 1'b0;
        end
      end
      held <= held + {3'd0, read_issue} - {3'd0, out_load};
    end
  end

  // read stages
  logic       s0_buffer;
  logic [5:0] s0_beat;
  logic       sr_valid;
  logic       sr_buffer;
  logic [5:0] sr_beat;
  logic       s1_buffer;
  logic       s1_last;
  logic [5:0] s1_beat;
  logic [7:0][8:0] s1_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      sr_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= read_issue;
      sr_valid <= s0_valid;
      s1_valid <= sr_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_buffer <= read_buffer;
    s0_beat <= read_count;
    sr_buffer <= s0_buffer;
    sr_beat <= s0_beat;
    s1_buffer <= sr_buffer;
    s1_beat <= sr_beat;
    s1_last <= strip_last[sr_buffer] && (sr_beat == 6'd63);
    for (int lane = 0; lane < 8; lane++) begin
      s1_offset[lane] <= column_offset[sr_buffer][{sr_beat[0], 3'(lane)}];
    end
  end

  // rescale lanes
  logic [119:0] read_word;
  logic [7:0]   rescaled_sign;
  logic [7:0]   rescaled_zero;
  logic [7:0][7:0] rescaled_exponent;
  logic [7:0][4:0] rescaled_mantissa;

  assign read_word = s1_buffer ? buffer_rdata[1][119:0] : buffer_rdata[0][119:0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_rescale
    opstage_rescale u_rescale (
      .entry         (read_word[15*lane +: 15]),
      .column_offset (s1_offset[lane]),
      .sign          (rescaled_sign[lane]),
      .zero          (rescaled_zero[lane]),
      .exponent      (rescaled_exponent[lane]),
      .mantissa      (rescaled_mantissa[lane])
    );
  end

  logic            p1_last;
  logic [7:0][7:0] p1_scale;
  logic [7:0]      p1_nan;
  logic [7:0]      p1_scale_byte;
  logic [7:0]      p1_sign;
  logic [7:0]      p1_zero;
  logic [7:0][7:0] p1_exponent;
  logic [7:0][4:0] p1_mantissa;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_last <= s1_last;
    // select shared scales of the strip
    for (int lane = 0; lane < 8; lane++) begin
      p1_scale[lane] <= column_scale[s1_buffer][{s1_beat[0], 3'(lane)}];
      p1_nan[lane] <= column_nan[s1_buffer][{s1_beat[0], 3'(lane)}];
    end
    if (s1_beat[5:4] != 2'd0) begin
      p1_scale_byte <= 8'h00;
    end else if (column_nan[s1_buffer][s1_beat[3:0]]) begin
      p1_scale_byte <= 8'hFF;
    end else begin
      p1_scale_byte <= column_scale[s1_buffer][s1_beat[3:0]];
    end
    p1_sign <= rescaled_sign;
    p1_zero <= rescaled_zero;
    p1_exponent <= rescaled_exponent;
    p1_mantissa <= rescaled_mantissa;
  end

  // requantize lanes
  logic [63:0] element_bytes;

  for (genvar lane = 0; lane < 8; lane++) begin : g_requant
    opstage_requant u_requant (
      .clk          (clk),
      .sign         (p1_sign[lane]),
      .zero         (p1_zero[lane]),
      .exponent     (p1_exponent[lane]),
      .mantissa     (p1_mantissa[lane]),
      .shared_scale (p1_scale[lane]),
      .column_nan   (p1_nan[lane]),
      .element      (element_bytes[8*lane +: 8])
    );
  end

  // scale byte in the first sixteen beats of a strip
  logic       p2_last;
  logic [7:0] p2_scale;
  logic       p3_last;
  logic [7:0] p3_scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_last <= p1_last;
    p2_scale <= p1_scale_byte;
    p3_last <= p2_last;
    p3_scale <= p2_scale;
  end

  // output queue
  logic [72:0] out_entry [OUT_DEPTH];
  logic [3:0]  out_write_pointer;
  logic [3:0]  out_read_pointer;
  logic [72:0] out_head;
  logic [72:0] out_new;
  logic        out_push;
  logic        out_pop;

  assign out_new = {p3_last, p3_scale, element_bytes};
  always_comb begin
    out_head = out_entry[0];
    for (int slot = 1; slot < OUT_DEPTH; slot++) begin
      if (out_read_pointer == 4'(slot)) begin
        out_head = out_entry[slot];
      end
    end
  end
  assign out_pop = out_load && (out_count != 5'd0);
  assign out_push = p3_valid && !(out_load && (out_count == 5'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 5'd0;
      out_write_pointer <= 4'd0;
      out_read_pointer <= 4'd0;
      q_valid <= 1'b0;
    end else begin
      out_count <= out_count + {4'd0, out_push} - {4'd0, out_pop};
      if (out_push) begin
        out_write_pointer <= (out_write_pointer == 4'(OUT_DEPTH - 1)) ? 4'd0 : out_write_pointer + 4'd1;
      end
      if (out_pop) begin
        out_read_pointer <= (out_read_pointer == 4'(OUT_DEPTH - 1)) ? 4'd0 : out_read_pointer + 4'd1;
      end
      q_valid <= out_load;
    end
  end

  always_ff @(posedge clk) begin
    // write every arriving beat, its slot is always free
    if (p3_valid) begin
      out_entry[out_write_pointer] <= out_new;
    end
    if (out_load) begin
      {q_last, q_scale, q_data} <= out_pop ? out_head : out_new;
    end
  end

  // count loads certain in the next four edges
  logic [4:0] available [4];
  logic [3:0] certain;
  logic [2:0] guaranteed;

  assign available[0] = out_count + {4'd0, p3_valid};
  assign available[1] = available[0] + {4'd0, p2_valid};
  assign available[2] = available[1] + {4'd0, p1_valid};
  assign available[3] = available[2] + {4'd0, s1_valid};
  assign certain[0] = !hold_history[3] && (available[0] >= 5'd1);
  assign certain[1] = certain[0] && !hold_history[2] && (available[1] >= 5'd2);
  assign certain[2] = certain[1] && !hold_history[1] && (available[2] >= 5'd3);
  assign certain[3] = certain[2] && !hold_history[0] && (available[3] >= 5'd4);
  assign guaranteed = {2'b00, certain[0]} + {2'b00, certain[1]} + {2'b00, certain[2]} + {2'b00, certain[3]};

  // admit a strip if its buffer drains in time
  logic [6:0] remaining;
  logic       drain_ok;
  logic [7:0] seen;
  logic [1:0] distance;
  logic       admit_current;
  logic       admit_next;
  logic       beat_now;
  logic       hold_next;

  assign remaining = 7'd64 - {1'b0, read_count};
  assign drain_ok = (remaining <= 7'(WINDOW))
                 && (({1'b0, held} + {1'b0, remaining[3:0]}) <= (5'(OUT_DEPTH) + {2'b00, guaranteed}));
  assign seen = in_count + {7'd0, in_beat};
  assign distance = seen[7:6] - read_strip;
  assign admit_current = (distance == 2'd0) || (distance == 2'd1) || ((distance == 2'd2) && drain_ok);
  assign admit_next = (distance == 2'd0) || ((distance == 2'd1) && drain_ok);

  // The hold register also sees this cycle's beat at the port, because it
  // must rise right after the last beat of a strip and never inside one.
  assign beat_now = acc_valid && !acc_release && !acc_hold;
  assign hold_next = beat_now ? ((seen[5:0] == 6'd63) && !admit_next)
                              : ((seen[5:0] == 6'd0) && !admit_current);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_hold <= 1'b1;
    end else begin
      acc_hold <= bist_busy || hold_next;
    end
  end

  // report idle
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !in_valid && (in_count == 8'd0) && (delay_valid == '0) && !stage_valid && !write_valid
           && !finish1 && (finish2 == 2'b00) && (request_left == 5'd0) && !ref_req && (ref_taken == 2'd0)
           && (strip_full == 2'b00) && (read_count == 6'd0) && (held == 4'd0) && !q_valid;
    end
  end

`ifndef SYNTHESIS
  // The checks start at the first reset. In a gate-level run of the top, this module's reset
  // comes from the top's random start state for a few cycles, and the state held then is no fault.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) checks_armed <= checks_armed || rst;

  // check queue bounds and buffer conflicts
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !ref_pop || (ref_fill != 2'd0));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) !in_first || (request_left == 5'd0));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) out_count <= 5'(OUT_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) held <= 4'(OUT_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !checks_armed)
    !(stage_valid && read_issue && (stage_count[6] == read_buffer)));
`endif

endmodule

// March C- engine

module opstage_bist_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             bist_en,
  output logic             bist_clear,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [6:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_checker,
  input  logic [11:0]      fail,
  input  logic [11:0][6:0] fail_addr,
  input  logic [3:0]       sel,
  output logic             result_fail,
  output logic [6:0]       result_addr
);

  // Cycles after the last issued read until its result is in the collar's fail register:
  // collar input register, macro, read register, compare register, fail register.
  localparam int DRAIN_CYCLES = 6;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic       background;
  logic [2:0] element;
  logic [6:0] index;
  logic       second;
  logic [2:0] drain_count;

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic element_down;
  logic element_single;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_data;
  logic last_index;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign op_read = (element != 3'd0) && !second;
  assign op_data = op_read ? read_value : write_value;
  assign last_index = (index == 7'd127);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      background <= 1'b0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= MARCH;
          background <= 1'b0;
          element <= '0;
          index <= '0;
          second <= 1'b0;
        end

        MARCH: begin
          if (!element_single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 7'd1;
            if (last_index) begin
              if (element != 3'd5) begin
                element <= element + 3'd1;
              end else begin
                element <= '0;
                background <= 1'b1;
                if (background) begin
                  state <= DRAIN;
                  drain_count <= '0;
                end
              end
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // registered collar drive
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b1;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      if (state == IDLE && start) begin
        busy <= 1'b1;
        done <= 1'b0;
        bist_en <= 1'b1;
        bist_clear <= 1'b1;
      end
      if (state == MARCH) begin
        bist_ce <= 1'b1;
        bist_we <= !op_read;
        bist_addr <= element_down ? ~index : index;
        bist_data <= op_data;
        bist_checker <= background;
      end
      if (state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
        bist_en <= 1'b0;
      end
    end
  end

  // result of macro sel
  always_ff @(posedge clk) begin
    if (sel < 4'd12) begin
      result_fail <= fail[sel];
      result_addr <= fail_addr[sel];
    end else begin
      result_fail <= 1'b0;
      result_addr <= '0;
    end
  end

endmodule

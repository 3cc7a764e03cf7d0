// BIST controller

module opstage_bist_control #(
  parameter int SETTLE = 6,
  parameter int DRAIN = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             command,
  input  logic             unit_idle,
  output logic             block,
  output logic             busy,
  output logic             done,
  output logic             pass,
  output logic             refused,
  output logic [15:0]      cycles,
  output logic [7:0]       slice_start,
  input  logic [7:0]       slice_busy,
  input  logic [7:0]       slice_refused,
  input  logic [7:0]       slice_done,
  output logic [3:0]       slice_sel,
  input  logic [7:0]       slice_fail,
  input  logic [7:0][6:0]  slice_fail_addr,
  output logic [95:0]      result_fail,
  output logic [95:0][6:0] result_addr
);

  localparam int ANSWER_LIMIT = 31;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ANSWER,
    RUN,
    COLLECT
  } state_t;

  state_t     state;
  logic [7:0] answered;
  logic [7:0] started;
  logic       declined;
  logic       any_fail;
  logic [4:0] answer_count;
  logic [3:0] settle_count;
  logic [4:0] drain_count;
  logic [15:0] run_cycles;

  logic       accept;
  logic       all_answered;
  logic       running;
  logic       capture;

  assign accept = (state == CHECK) && (drain_count == 5'(DRAIN - 1)) && unit_idle;
  assign all_answered = &(answered | slice_busy | slice_refused);
  assign running = |(started & slice_busy);
  assign capture = (state == COLLECT) && (settle_count == 4'(SETTLE - 1));

  // command, answers, completion
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      block <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      slice_start <= '0;
      slice_sel <= '0;
      answered <= '0;
      started <= '0;
      declined <= 1'b0;
      any_fail <= 1'b0;
      answer_count <= '0;
      settle_count <= '0;
      drain_count <= '0;
    end else begin
      slice_start <= '0;
      case (state)
        // A command ends the last run's done and pass, and its outcome is one of a run or a
        // refusal. A refused command leaves the cycle count and the results alone.
        IDLE: begin
          if (command) begin
            state <= CHECK;
            block <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            refused <= 1'b0;
            drain_count <= '0;
          end
        end

        // Close the ports first, then wait until the beats taken before they
        // closed have reached the slices and the idle flags have come back.
        CHECK: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == 5'(DRAIN - 1) && !unit_idle) begin
            state <= IDLE;
            block <= 1'b0;
            refused <= 1'b1;
          end
          if (accept) begin
            state <= ANSWER;
            busy <= 1'b1;
            slice_start <= '1;
            answered <= '0;
            started <= '0;
            declined <= 1'b0;
            any_fail <= 1'b0;
            answer_count <= '0;
          end
        end

        // A slice that never answers counts as refusing, so the controller cannot hang.
        ANSWER: begin
          answered <= answered | slice_busy | slice_refused;
          started <= started | slice_busy;
          declined <= declined | (|slice_refused);
          answer_count <= answer_count + 5'd1;
          if (all_answered || answer_count == 5'(ANSWER_LIMIT)) begin
            state <= RUN;
            if (!all_answered) begin
              declined <= 1'b1;
            end
          end
        end

        RUN: begin
          if (!running) begin
            if (declined) begin
              state <= IDLE;
              block <= 1'b0;
              busy <= 1'b0;
              refused <= 1'b1;
            end else begin
              state <= COLLECT;
              slice_sel <= '0;
              settle_count <= '0;
              any_fail <= |(started & ~slice_done);
            end
          end
        end

        COLLECT: begin
          settle_count <= settle_count + 4'd1;
          if (capture) begin
            settle_count <= '0;
            any_fail <= any_fail | (|slice_fail);
            if (slice_sel == 4'd11) begin
              state <= IDLE;
              block <= 1'b0;
              busy <= 1'b0;
              done <= 1'b1;
              pass <= !(any_fail || (|slice_fail));
            end else begin
              slice_sel <= slice_sel + 4'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // run length, command to done
  // The count runs in a register of its own and is shown once the run ends, so a command that
  // the slices decline keeps the last run's figure.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_cycles <= '0;
    end else if (accept) begin
      run_cycles <= 16'(DRAIN + 1);
    end else if (busy && run_cycles != 16'hFFFF) begin
      run_cycles <= run_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= '0;
    end else if (capture && slice_sel == 4'd11) begin
      cycles <= (run_cycles == 16'hFFFF) ? run_cycles : run_cycles + 16'd1;
    end
  end

  // result registers, index 12s + m
  // A run that ends writes all 96, so they are cleared only by reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_fail <= '0;
      result_addr <= '0;
    end else if (capture) begin
      for (int s = 0; s < 8; s++) begin
        result_fail[12 * s + int'(slice_sel)] <= slice_fail[s];
        result_addr[12 * s + int'(slice_sel)] <= slice_fail_addr[s];
      end
    end
  end

endmodule

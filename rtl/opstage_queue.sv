// Register queue

module opstage_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int IndexWidth = $clog2(DEPTH),
  localparam int Slots = 2 ** IndexWidth,
  localparam int CountWidth = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  push_valid,
  input  logic                  push_ready,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [CountWidth-1:0] count,
  output logic                  empty
);

  logic [IndexWidth-1:0]       write_index;
  logic                        write_phase;
  logic [IndexWidth-1:0]       read_index;
  logic                        read_phase;
  logic                        popped;
  logic [IndexWidth-1:0]       head_index;
  logic                        head_phase;
  logic [Slots-1:0][WIDTH-1:0] entries;
  logic                        push;

  // Keep the open slot, so a valid from a pin meets one gate before the
  // entry's clock gate.
  (* keep *) logic [DEPTH-1:0] write_open;

  assign push = push_valid && push_ready;

  // advance the write index, the phase flips at each wrap
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_phase <= 1'b0;
    end else if (push) begin
      if (write_index == IndexWidth'(DEPTH - 1)) begin
        write_index <= '0;
        write_phase <= !write_phase;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  // Register the pop and apply it to the read index one edge later, so a pop
  // that comes late in the cycle (a pin's ready) loads one flop only.
  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  always_comb begin
    head_index = read_index;
    head_phase = read_phase;
    if (popped) begin
      if (read_index == IndexWidth'(DEPTH - 1)) begin
        head_index = '0;
        head_phase = !read_phase;
      end else begin
        head_index = read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_phase <= 1'b0;
    end else begin
      read_index <= head_index;
      read_phase <= head_phase;
    end
  end

  // count from the indices
  assign empty = (write_index == head_index) && (write_phase == head_phase);

  always_comb begin
    if (write_phase == head_phase) begin
      count = CountWidth'(write_index) - CountWidth'(head_index);
    end else begin
      count = CountWidth'(DEPTH) + CountWidth'(write_index) - CountWidth'(head_index);
    end
  end

  // entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write_open[i] = push_ready && (write_index == IndexWidth'(i));

    opstage_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && write_open[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  // give the unused slots of a queue whose depth is no power of two a value
  for (genvar i = DEPTH; i < Slots; i++) begin : g_unused
    assign entries[i] = '0;
  end

  assign head_data = entries[head_index];

endmodule

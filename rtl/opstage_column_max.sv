// Running maximum exponent per column
module opstage_column_max (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic [5:0]   row_beat,
  input  logic [7:0][8:0] keys,
  output logic [15:0][8:0] maximum,
  output logic [15:0]      any_nan
);

  logic       half;
  logic       first_row;

  assign half = row_beat[0];
  assign first_row = (row_beat[5:1] == 5'd0);

  // update the eight columns of this beat
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [8:0] key;
    assign key = keys[lane];

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int COLUMN = 8 * side + lane;

      always_ff @(posedge clk) begin
        if (rst) begin
          maximum[COLUMN] <= 9'd0;
          any_nan[COLUMN] <= 1'b0;
        end else if (write && (half == side[0])) begin
          if (first_row) begin
            maximum[COLUMN] <= key;
            any_nan[COLUMN] <= (key == 9'd510);
          end else begin
            if (key > maximum[COLUMN]) begin
              maximum[COLUMN] <= key;
            end
            any_nan[COLUMN] <= any_nan[COLUMN] || (key == 9'd510);
          end
        end
      end
    end
  end

endmodule

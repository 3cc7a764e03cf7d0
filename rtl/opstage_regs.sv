// Core-side register file

module opstage_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             access,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,
  output logic             bist_command,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic             bist_refused,
  input  logic [15:0]      bist_cycles,
  input  logic [95:0]      bist_result_fail,
  input  logic [95:0][6:0] bist_result_addr,
  input  logic             ref_error_set
);

  localparam logic [31:0] ID_VALUE = 32'h4F50_0001;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_CYCLES = 8'h04;

  logic ref_error;

  // writes
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_command <= 1'b0;
      ref_error <= 1'b0;
    end else begin
      bist_command <= access && write && addr == ADDR_CTRL && wdata[0];
      if (ref_error_set) begin
        ref_error <= 1'b1;
      end else if (access && write && addr == ADDR_CLEAR && wdata[0]) begin
        ref_error <= 1'b0;
      end
    end
  end

  // Read stage 1 picks a group of eight results (addresses 0x10 + 8g to 0x17 + 8g) and the
  // plain registers; stage 2 picks the word. Both stages load every cycle because the
  // address stays stable for the whole access.
  logic [7:0][7:0] group_entries;
  logic [31:0]     plain_word;
  logic            result_hit;
  logic [2:0]      result_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      group_entries[e] <= '0;
    end
    if (addr[6:3] >= 4'd2 && addr[6:3] <= 4'd13) begin
      for (int e = 0; e < 8; e++) begin
        group_entries[e] <= {bist_result_fail[8 * (int'(addr[6:3]) - 2) + e],
                             bist_result_addr[8 * (int'(addr[6:3]) - 2) + e]};
      end
    end
    case (addr)
      ADDR_ID: plain_word <= ID_VALUE;
      ADDR_STATUS: plain_word <= {23'd0, ref_error, 4'd0, bist_refused, bist_pass, bist_done, bist_busy};
      ADDR_CYCLES: plain_word <= {16'd0, bist_cycles};
      default: plain_word <= '0;
    endcase
    result_hit <= addr >= 8'h10 && addr <= 8'h6F;
    result_entry <= addr[2:0];
  end

  always_ff @(posedge clk) begin
    if (result_hit) begin
      rdata <= {23'd0, group_entries[result_entry][7], 1'b0, group_entries[result_entry][6:0]};
    end else begin
      rdata <= plain_word;
    end
  end

endmodule

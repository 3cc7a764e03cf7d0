// Element banks

module opstage_element_banks (
  input  logic                clk,
  input  logic                rst,
  input  logic                a_write,
  input  logic                a_write_slot,
  input  logic [6:0]          a_write_addr,
  input  logic [127:0]        a_write_data,
  input  logic                b_write,
  input  logic                b_write_slot,
  input  logic [6:0]          b_write_addr,
  input  logic [127:0]        b_write_data,
  input  logic                read,
  input  logic                read_operand,
  input  logic                read_slot,
  input  logic [6:0]          read_addr,
  output logic [1:0][127:0]   a_rdata,
  output logic [1:0][127:0]   b_rdata,
  input  logic                bist_en,
  input  logic                bist_clear,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [6:0]          bist_addr,
  input  logic                bist_data,
  input  logic                bist_checker,
  output logic [7:0]          bist_fail,
  output logic [7:0][6:0]     bist_fail_addr
);

  // slot commands: index 0, 1 A slots, 2, 3 B slots
  logic [3:0]      slot_ce;
  logic [3:0]      slot_we;
  logic [3:0][6:0] slot_addr;
  logic [3:0]      slot_write;
  logic [3:0]      slot_read;
  logic [3:0][6:0] write_addr;

  for (genvar s = 0; s < 2; s++) begin : g_decode
    assign slot_write[s] = a_write && a_write_slot == 1'(s);
    assign slot_write[s + 2] = b_write && b_write_slot == 1'(s);
    assign slot_read[s] = read && !read_operand && read_slot == 1'(s);
    assign slot_read[s + 2] = read && read_operand && read_slot == 1'(s);
    assign write_addr[s] = a_write_addr;
    assign write_addr[s + 2] = b_write_addr;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        slot_ce[s] <= 1'b0;
      end else begin
        slot_ce[s] <= slot_write[s] || slot_read[s];
      end
      slot_we[s] <= slot_write[s];
      slot_addr[s] <= slot_write[s] ? write_addr[s] : read_addr;
    end
  end

  // write data, shared by the two slots of an operand
  logic [1:0][127:0] operand_wdata;

  always_ff @(posedge clk) begin
    operand_wdata[0] <= a_write_data;
    operand_wdata[1] <= b_write_data;
  end

  // macros in BIST order: A0 lanes 0-7, A0 lanes 8-15, A1, B0, B1
  logic [3:0][127:0] slot_rdata;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    opstage_sram_128x64 u_bank (
      .clk            (clk),
      .ce             (slot_ce[m / 2]),
      .we             (slot_we[m / 2]),
      .addr           (slot_addr[m / 2]),
      .wdata          (operand_wdata[m / 4][64 * (m % 2) +: 64]),
      .rdata          (slot_rdata[m / 2][64 * (m % 2) +: 64]),
      .bist_en        (bist_en),
      .bist_clear     (bist_clear),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_checker   (bist_checker),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[m])
    );
  end

  assign a_rdata = slot_rdata[1:0];
  assign b_rdata = slot_rdata[3:2];

`ifndef SYNTHESIS
  // The checks start at the first reset. In a gate-level run of the top, this module's reset
  // comes from the top's random start state for a few cycles, and the state held then is no fault.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) checks_armed <= checks_armed || rst;

  // check that no slot is written and read in one cycle
  rule_slot_exclusive: assert property (@(posedge clk) disable iff (rst || !checks_armed) (slot_write & slot_read) == 4'b0000);
`endif

endmodule

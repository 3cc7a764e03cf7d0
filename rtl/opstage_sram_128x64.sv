// 128x64 SRAM with test collar

module opstage_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_checker,
  output logic        bist_fail,
  output logic [6:0]  bist_fail_addr
);

  localparam int WIDTH = 64;
  localparam int GROUPS = WIDTH / 16;

  // Collar input register. The background is split into even and odd bits here so that
  // the macro's data pins see a register through the collar mux alone.
  logic       collar_ce;
  logic       collar_we;
  logic [6:0] collar_addr;
  logic       collar_even;
  logic       collar_odd;

  always_ff @(posedge clk) begin
    collar_ce <= bist_ce;
    collar_we <= bist_we;
    collar_addr <= bist_addr;
    collar_even <= bist_data ^ (bist_checker & bist_addr[0]);
    collar_odd <= bist_data ^ (bist_checker & ~bist_addr[0]);
  end

  // collar mux
  logic             macro_ce;
  logic             macro_we;
  logic [6:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;

  assign macro_ce = bist_en ? collar_ce : ce;
  assign macro_we = bist_en ? collar_we : we;
  assign macro_addr = bist_en ? collar_addr : addr;
  assign macro_wdata = bist_en ? {(WIDTH / 2){collar_odd, collar_even}} : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // read register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // expected word follows the read to the read register
  logic       macro_read;
  logic       check_read;
  logic [6:0] check_addr;
  logic       check_even;
  logic       check_odd;
  logic       compare_read;
  logic [6:0] compare_addr;
  logic       compare_even;
  logic       compare_odd;

  assign macro_read = collar_ce & ~collar_we;

  always_ff @(posedge clk) begin
    check_read <= macro_read;
    check_addr <= collar_addr;
    check_even <= collar_even;
    check_odd <= collar_odd;
    compare_read <= check_read;
    compare_addr <= check_addr;
    compare_even <= check_even;
    compare_odd <= check_odd;
  end

  // compare in groups of 16 bits
  logic [GROUPS-1:0] mismatch_group;
  logic              result_read;
  logic [6:0]        result_addr;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] difference;
      for (int i = 0; i < 16; i++) begin
        difference[i] = rdata[16 * g + i] ^ (i % 2 == 0 ? compare_even : compare_odd);
      end
      mismatch_group[g] <= |difference;
    end
    result_read <= compare_read;
    result_addr <= compare_addr;
  end

  // record the first failing read
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (result_read && |mismatch_group && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= result_addr;
    end
  end

endmodule

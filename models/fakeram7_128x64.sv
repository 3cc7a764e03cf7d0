// Behavioural model of the 128x64 macro

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];
  logic [63:0] fault_mask;
  int          fault_addr;
  int          fault_bit;
  string       fault_name;
  string       path;

  // true when text contains pattern
  function automatic bit contains(string text, string pattern);
    if (pattern.len() == 0) return 0;
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) return 1;
    end
    return 0;
  endfunction

  // pick up a stuck-at-1 fault for this instance
  initial begin
    fault_mask = '0;
    fault_addr = -1;
    fault_bit = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_name) && contains(path, fault_name)) begin
      if (!$value$plusargs("sram_fault_addr=%d", fault_addr)) fault_addr = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      fault_mask[fault_bit] = 1'b1;
      $display("%s: bit %0d of word %0d stuck at 1", path, fault_bit, fault_addr);
    end
  end

  // write, or read into the output register
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (int'(addr_in) == fault_addr) begin
        rd_out <= memory[addr_in] | fault_mask;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

// Behavioural model of the 64x256 macro

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int Words = 64;
  localparam int Width = 256;
  localparam int Couplings = 4;

  logic [Width-1:0] memory [Words];
  logic [Width-1:0] stuck_one [Words];
  logic [Width-1:0] stuck_zero [Words];
  int               couple_count;
  int               aggressor_addr [Couplings];
  int               aggressor_bit [Couplings];
  int               victim_addr [Couplings];
  int               victim_bit [Couplings];
  string            path;

  // true when text contains pattern
  function automatic bit contains(string text, string pattern);
    if (pattern.len() == 0) return 0;
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) return 1;
    end
    return 0;
  endfunction

  // add one fault of this instance
  function automatic void plant(string kind, int addr, int position, int second_addr, int second_bit);
    if (addr < 0 || addr >= Words || position < 0 || position >= Width) begin
      $error("%s: fault %s at word %0d bit %0d is outside the macro", path, kind, addr, position);
    end else if (kind == "stuck1") begin
      stuck_one[addr][position] = 1'b1;
      $display("%s: bit %0d of word %0d stuck at 1", path, position, addr);
    end else if (kind == "stuck0") begin
      stuck_zero[addr][position] = 1'b1;
      $display("%s: bit %0d of word %0d stuck at 0", path, position, addr);
    end else if (kind == "couple" && couple_count < Couplings && second_addr >= 0 && second_addr < Words
                 && second_addr != addr && second_bit >= 0 && second_bit < Width) begin
      aggressor_addr[couple_count] = addr;
      aggressor_bit[couple_count] = position;
      victim_addr[couple_count] = second_addr;
      victim_bit[couple_count] = second_bit;
      couple_count++;
      $display("%s: bit %0d of word %0d rising sets bit %0d of word %0d", path, position, addr, second_bit,
               second_addr);
    end else begin
      $error("%s: fault '%s' not understood", path, kind);
    end
  endfunction

  // Pick up faults for this instance: one stuck-at-1 bit from +sram_fault, or
  // every line of the list that +sram_faults names whose first field is part
  // of this instance's path.
  string target;
  string list_name;
  string line;
  string kind;
  int    list_file;
  int    fault_addr;
  int    fault_bit;
  int    second_addr;
  int    second_bit;

  initial begin
    for (int a = 0; a < Words; a++) begin
      stuck_one[a] = '0;
      stuck_zero[a] = '0;
    end
    couple_count = 0;
    path = $sformatf("%m");

    if ($value$plusargs("sram_fault=%s", target) && contains(path, target)) begin
      if (!$value$plusargs("sram_fault_addr=%d", fault_addr)) fault_addr = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      plant("stuck1", fault_addr, fault_bit, -1, -1);
    end

    if ($value$plusargs("sram_faults=%s", list_name)) begin
      list_file = $fopen({"tests/cases/", list_name, "_faults.txt"}, "r");
      if (list_file == 0) $error("%s: fault list %s not found", path, list_name);
      while (list_file != 0 && !$feof(list_file)) begin
        line = "";
        if ($fgets(line, list_file) == 0) break;
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        second_addr = -1;
        second_bit = -1;
        if ($sscanf(line, "%s %s %d %d", target, kind, fault_addr, fault_bit) != 4) begin
          $error("%s: fault list line not understood: %s", path, line);
        end else if (contains(path, target)) begin
          if (kind == "couple" && $sscanf(line, "%s %s %d %d %d %d", target, kind, fault_addr, fault_bit, second_addr,
                                          second_bit) != 6) begin
            $error("%s: coupling fault needs a victim word and bit: %s", path, line);
          end
          plant(kind, fault_addr, fault_bit, second_addr, second_bit);
        end
      end
      if (list_file != 0) $fclose(list_file);
    end
  end

  // write, or read into the output register
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        for (int k = 0; k < couple_count; k++) begin
          if (int'(addr_in) == aggressor_addr[k] && !memory[addr_in][aggressor_bit[k]] && wd_in[aggressor_bit[k]]) begin
            memory[victim_addr[k]][victim_bit[k]] <= 1'b1;
          end
        end
      end else begin
        rd_out <= (memory[addr_in] | stuck_one[addr_in]) & ~stuck_zero[addr_in];
      end
    end
  end

endmodule

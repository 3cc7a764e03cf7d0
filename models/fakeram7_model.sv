// Behavioural model shared by the fakeram7 macros

module fakeram7_model #(
  parameter int Words = 128,
  parameter int Width = 64
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(Words)-1:0] addr_in,
  input  logic [Width-1:0]         wd_in,
  output logic [Width-1:0]         rd_out
);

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
  fakeram7_faults::fault_list_t faults;

  // add one fault
  function automatic void plant(fakeram7_faults::fault_t fault);
    if (fault.addr < 0 || fault.addr >= Words || fault.position < 0 || fault.position >= Width) begin
      $error("%s: fault %s at word %0d bit %0d is outside the macro", path, fault.kind, fault.addr, fault.position);
    end else if (fault.kind == "stuck1") begin
      stuck_one[fault.addr][fault.position] = 1'b1;
      $display("%s: bit %0d of word %0d stuck at 1", path, fault.position, fault.addr);
    end else if (fault.kind == "stuck0") begin
      stuck_zero[fault.addr][fault.position] = 1'b1;
      $display("%s: bit %0d of word %0d stuck at 0", path, fault.position, fault.addr);
    end else if (fault.kind == "couple" && couple_count < Couplings && fault.second_addr >= 0
                 && fault.second_addr < Words && fault.second_addr != fault.addr && fault.second_bit >= 0
                 && fault.second_bit < Width) begin
      aggressor_addr[couple_count] = fault.addr;
      aggressor_bit[couple_count] = fault.position;
      victim_addr[couple_count] = fault.second_addr;
      victim_bit[couple_count] = fault.second_bit;
      couple_count++;
      $display("%s: bit %0d of word %0d rising sets bit %0d of word %0d", path, fault.position, fault.addr,
               fault.second_bit, fault.second_addr);
    end else begin
      $error("%s: fault '%s' not understood", path, fault.kind);
    end
  endfunction

  // Plant the faults of this instance
  initial begin
    for (int a = 0; a < Words; a++) begin
      stuck_one[a] = '0;
      stuck_zero[a] = '0;
    end
    couple_count = 0;
    path = fakeram7_faults::macro_path($sformatf("%m"));
    faults = fakeram7_faults::faults_of(path);
    foreach (faults[i]) plant(faults[i]);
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

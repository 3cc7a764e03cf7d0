// Scan shift driver and checker

module scan_shift_check #(
  parameter int Chains = 52
) (
  output logic              shift_clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  localparam int MaxLength = 300;
  localparam int Flush = MaxLength + 20;
  localparam int IndexBits = 10;
  localparam int Data = MaxLength + 40;
  localparam int Cycles = Flush + Data + MaxLength + 20;

  // Shift at 100 MHz. Inputs change and outputs are sampled at the falling edge.
  // The scan inputs stay unknown until the first falling edge, so that a chain
  // of length L first shows a defined value L edges after it.
  localparam real HalfPeriod = 5.0;

  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  int                expected_length [Chains];
  int                errors = 0;
  int                chain_file;
  string             chain_name;

  initial shift_clk = 1'b0;
  always #(HalfPeriod) shift_clk = ~shift_clk;

  // pattern of one chain at shift cycle n
  // A marker, the chain's index and then a random run of its own, so that a
  // chain read from another scan input is seen as wrong.
  logic [15:0] random_state [Chains];

  function automatic logic pattern_bit(input int chain, input int n);
    logic [15:0] state;
    if (n < Flush) return 1'b0;
    if (n == Flush) return 1'b1;
    if (n <= Flush + IndexBits) return 1'((chain >> (n - Flush - 1)) & 1);
    if (n >= Flush + Data) return 1'b0;
    state = random_state[chain];
    random_state[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // read the expected chain lengths
  task automatic read_lengths();
    int length;
    if (!$value$plusargs("chains=%s", chain_name)) begin
      $display("SCAN ERROR: no +chains file given");
      $finish;
    end
    chain_file = $fopen(chain_name, "r");
    if (chain_file == 0) begin
      $display("SCAN ERROR: cannot open %s", chain_name);
      $finish;
    end
    for (int c = 0; c < Chains; c++) begin
      if ($fscanf(chain_file, "%d", length) != 1) begin
        $display("SCAN ERROR: %s ends before chain %0d", chain_name, c);
        $finish;
      end
      expected_length[c] = length;
    end
    $fclose(chain_file);
  endtask

  // judge one chain from its recorded output
  task automatic judge(input int chain);
    int first_defined = -1;
    int marker_cycle = -1;
    int measured;
    int mismatches = 0;
    int first_mismatch = -1;
    logic inverted;
    logic want_inverted;
    logic flush_value;
    int length = expected_length[chain];

    for (int n = Cycles - 1; n >= 0; n--) begin
      if ($isunknown(seen[n][chain])) break;
      first_defined = n;
    end
    if (first_defined >= 0) begin
      flush_value = seen[first_defined][chain];
      for (int n = first_defined; n < Cycles; n++) begin
        if (seen[n][chain] !== flush_value) begin
          marker_cycle = n;
          break;
        end
      end
    end
    measured = (marker_cycle >= 0) ? marker_cycle - Flush : -1;
    inverted = (marker_cycle >= 0) ? ~seen[marker_cycle][chain] : 1'bx;

    // every flop holds QN, so a chain inverts when its length is odd
    want_inverted = 1'(length);
    for (int n = length; n < Cycles; n++) begin
      if (seen[n][chain] !== (sent[n - length][chain] ^ want_inverted)) begin
        mismatches++;
        if (first_mismatch < 0) first_mismatch = n;
      end
    end

    $display("scan chain %0d: length %0d measured, %0d expected, first defined after %0d, %s",
             chain, measured, length, first_defined, inverted ? "inverted" : "not inverted");
    if (measured != length || first_defined != length || inverted !== want_inverted || mismatches != 0
        || length > MaxLength) begin
      errors++;
      $display("SCAN ERROR: chain %0d: length %0d measured against %0d, inversion %b against %b, %0d bits wrong from cycle %0d",
               chain, measured, length, inverted, want_inverted, mismatches, first_mismatch);
    end
  endtask

  initial begin
    read_lengths();
    for (int c = 0; c < Chains; c++) random_state[c] = 16'(c * 40503 + 1) | 16'h1;
    scan_in = 'x;
    $display("scan: %0d chains, %0d shift cycles", Chains, Cycles);

    // shift the patterns and record the outputs
    for (int n = 0; n < Cycles; n++) begin
      @(negedge shift_clk);
      seen[n] = scan_out;
      for (int c = 0; c < Chains; c++) sent[n][c] = pattern_bit(c, n);
      scan_in = sent[n];
      if (n % 100 == 0) $display("scan: cycle %0d of %0d", n, Cycles);
    end

    // compare every chain
    for (int c = 0; c < Chains; c++) judge(c);
    $display("scan: %0d of %0d chains wrong", errors, Chains);
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule

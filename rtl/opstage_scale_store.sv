// Row and column scale banks

module opstage_scale_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             row_word_req,
  input  logic [6:0]       row_word_addr,
  input  logic [63:0]      row_word_data,
  output logic             row_word_ack,
  input  logic             row_set_req,
  input  logic [6:0]       row_set_addr,
  input  logic [63:0]      row_set_data,
  output logic             row_set_ack,
  input  logic             column_word_req,
  input  logic [6:0]       column_word_addr,
  input  logic [63:0]      column_word_data,
  output logic             column_word_ack,
  input  logic             column_set_req,
  input  logic [6:0]       column_set_addr,
  input  logic [63:0]      column_set_data,
  output logic             column_set_ack,
  input  logic             fetch_req,
  input  logic             fetch_column,
  input  logic [6:0]       fetch_addr,
  output logic             fetch_ack,
  output logic             fetch_rvalid,
  output logic [63:0]      fetch_rdata,
  input  logic             ref_req,
  input  logic             ref_column,
  input  logic [6:0]       ref_addr,
  output logic             ref_ack,
  output logic             ref_rvalid,
  output logic [63:0]      ref_rdata,
  output logic             idle,
  input  logic             bist_en,
  input  logic             bist_clear,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [6:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_checker,
  output logic [1:0]       bist_fail,
  output logic [1:0][6:0]  bist_fail_addr
);

  // requesters per bank: 0 ingress word, 1 set word, 2 egress fetch, 3 reference read
  logic [1:0][3:0] request;
  logic [1:0][3:0] grant;
  logic [1:0][1:0] turn;

  assign request[0] = {ref_req && !ref_column, fetch_req && !fetch_column, row_set_req, row_word_req};
  assign request[1] = {ref_req && ref_column, fetch_req && fetch_column, column_set_req, column_word_req};

  // round robin, so every requester waits at most three cycles
  function automatic logic [3:0] pick(input logic [3:0] requests, input logic [1:0] start);
    logic [3:0] chosen;
    chosen = '0;
    for (int n = 3; n >= 0; n--) begin
      if (requests[2'(start + 2'(n))]) begin
        chosen = '0;
        chosen[2'(start + 2'(n))] = 1'b1;
      end
    end
    return chosen;
  endfunction

  function automatic logic [1:0] after(input logic [3:0] chosen);
    logic [1:0] next;
    next = 2'd0;
    for (int n = 0; n < 4; n++) begin
      if (chosen[n]) begin
        next = 2'(n + 1);
      end
    end
    return next;
  endfunction

  assign grant[0] = pick(request[0], turn[0]);
  assign grant[1] = pick(request[1], turn[1]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        turn[b] <= '0;
      end else if (|grant[b]) begin
        turn[b] <= after(grant[b]);
      end
    end
  end

  assign row_word_ack = grant[0][0];
  assign row_set_ack = grant[0][1];
  assign column_word_ack = grant[1][0];
  assign column_set_ack = grant[1][1];
  assign fetch_ack = grant[0][2] || grant[1][2];
  assign ref_ack = grant[0][3] || grant[1][3];

  // macro input registers
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [1:0][6:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic [1:0][6:0]  word_addr;
  logic [1:0][6:0]  set_addr;
  logic [1:0][63:0] word_data;
  logic [1:0][63:0] set_data;

  assign word_addr = {column_word_addr, row_word_addr};
  assign set_addr = {column_set_addr, row_set_addr};
  assign word_data = {column_word_data, row_word_data};
  assign set_data = {column_set_data, row_set_data};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
      end else begin
        bank_ce[b] <= |grant[b];
      end
      bank_we[b] <= grant[b][0] || grant[b][1];
      case (1'b1)
        grant[b][0]: bank_addr[b] <= word_addr[b];
        grant[b][1]: bank_addr[b] <= set_addr[b];
        grant[b][2]: bank_addr[b] <= fetch_addr;
        default:     bank_addr[b] <= ref_addr;
      endcase
      bank_wdata[b] <= grant[b][0] ? word_data[b] : set_data[b];
    end
  end

  // banks: 0 row (macro 8), 1 column (macro 9)
  logic [1:0][63:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    opstage_sram_128x64 u_bank (
      .clk            (clk),
      .ce             (bank_ce[b]),
      .we             (bank_we[b]),
      .addr           (bank_addr[b]),
      .wdata          (bank_wdata[b]),
      .rdata          (bank_rdata[b]),
      .bist_en        (bist_en),
      .bist_clear     (bist_clear),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_checker   (bist_checker),
      .bist_fail      (bist_fail[b]),
      .bist_fail_addr (bist_fail_addr[b])
    );
  end

  // follow reads to the read register, two edges after the grant edge
  logic [2:0] fetch_stage;
  logic [2:0] ref_stage;
  logic [2:0] fetch_from_column;
  logic [2:0] ref_from_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_stage <= '0;
      ref_stage <= '0;
    end else begin
      fetch_stage <= {fetch_stage[1:0], fetch_ack};
      ref_stage <= {ref_stage[1:0], ref_ack};
    end
  end

  always_ff @(posedge clk) begin
    fetch_from_column <= {fetch_from_column[1:0], fetch_column};
    ref_from_column <= {ref_from_column[1:0], ref_column};
  end

  assign fetch_rvalid = fetch_stage[2];
  assign fetch_rdata = bank_rdata[fetch_from_column[2]];
  assign ref_rvalid = ref_stage[2];
  assign ref_rdata = bank_rdata[ref_from_column[2]];

  assign idle = (fetch_stage == 3'b000) && (ref_stage == 3'b000) && (bank_ce == 2'b00);

endmodule

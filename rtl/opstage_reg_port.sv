// Register port and clock crossing

module opstage_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        core_access,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // Edges from the core_access edge to the capture of core_rdata: the register file's two
  // read stages plus one edge for the write to land first.
  localparam int READ_EDGES = 3;

  // reg_rst_n into both domains
  logic port_rst;
  logic core_port_rst;

  opstage_reset_sync u_reset_sync_port (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (port_rst)
  );

  opstage_reset_sync u_reset_sync_core (
    .clk   (clk),
    .rst_n (reg_rst_n),
    .rst   (core_port_rst)
  );

  // reg_clk side
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_synced;
  logic [31:0] response_data;

  // hold the access while it crosses
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && reg_req && !ack_synced) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // four-phase handshake with the master and with the core side
  always_ff @(posedge reg_clk) begin
    if (port_rst) begin
      port_state <= PORT_IDLE;
      request_valid <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !ack_synced) begin
            port_state <= PORT_WAIT;
            request_valid <= 1'b1;
          end
        end

        PORT_WAIT: begin
          if (ack_synced) begin
            port_state <= PORT_ACK;
            request_valid <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= response_data;
          end
        end

        PORT_ACK: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // acknowledge into reg_clk
  logic response_ack;

  opstage_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .rst (port_rst),
    .d   (response_ack),
    .q   (ack_synced)
  );

  // request into clk
  logic request_synced;

  opstage_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (core_port_rst),
    .d   (request_valid),
    .q   (request_synced)
  );

  // core side, reset only by the port reset so that an access in flight completes
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_READ,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic [1:0]  read_count;

  always_ff @(posedge clk) begin
    if (core_port_rst) begin
      core_state <= CORE_IDLE;
      core_access <= 1'b0;
      read_count <= '0;
      response_ack <= 1'b0;
      response_data <= '0;
    end else begin
      core_access <= 1'b0;
      case (core_state)
        // take a new request only outside core reset
        CORE_IDLE: begin
          if (request_synced && !rst) begin
            core_state <= CORE_READ;
            core_access <= 1'b1;
            read_count <= '0;
          end
        end

        CORE_READ: begin
          read_count <= read_count + 2'd1;
          if (read_count == 2'(READ_EDGES - 1)) begin
            core_state <= CORE_ACK;
            response_data <= core_rdata;
            response_ack <= 1'b1;
          end
        end

        CORE_ACK: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            response_ack <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  assign core_write = request_write;
  assign core_addr = request_addr;
  assign core_wdata = request_wdata;

endmodule

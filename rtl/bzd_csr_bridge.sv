module bzd_csr_bridge (
  // register port side
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        core_rst_raw_n,
  input  logic        csr_req,
  input  logic        csr_write,
  // verilator lint_off UNUSEDSIGNAL
  // registers are 32-bit words, so the byte address bits are ignored
  input  logic [7:0]  csr_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_rst_raw_n,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACKED
  } phase_t;

  // each reset seen in the other domain
  logic core_alive;
  logic csr_alive;

  bzd_sync2 u_core_alive (
    .clk (csr_clk),
    .d   (core_rst_raw_n),
    .q   (core_alive)
  );

  bzd_sync2 u_csr_alive (
    .clk (clk),
    .d   (csr_rst_raw_n),
    .q   (csr_alive)
  );

  // handshake flags
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_csr;

  bzd_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  bzd_sync2 u_acknowledge_sync (
    .clk (csr_clk),
    .d   (acknowledge),
    .q   (acknowledge_csr)
  );

  // register port side: the request is held in flops without reset while the core reads it
  phase_t      phase;
  logic        held_write;
  logic [5:0]  held_index;
  logic [31:0] held_wdata;
  logic [31:0] read_value;
  logic        start;

  assign start = phase == IDLE && csr_req && !acknowledge_csr && core_alive;

  always_ff @(posedge csr_clk) begin
    if (start) begin
      held_write <= csr_write;
      held_index <= csr_addr[7:2];
      held_wdata <= csr_wdata;
    end
  end

  // a core reset drops a request that has not been acknowledged, which then starts again after it
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      phase <= IDLE;
      request <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else if (!core_alive) begin
      request <= 1'b0;
      csr_ack <= 1'b0;
      if (phase == WAIT) begin
        phase <= IDLE;
      end else if (phase == ACKED && !csr_req) begin
        phase <= IDLE;
      end
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_csr) begin
            request <= 1'b0;
            csr_ack <= 1'b1;
            if (!held_write) begin
              csr_rdata <= read_value;
            end
            phase <= ACKED;
          end
        end
        ACKED: begin
          if (!csr_req && !acknowledge_csr) begin
            csr_ack <= 1'b0;
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // core side: an access is performed once per rising request, and only after the request has been
  // seen low since the last reset of either side
  logic armed;

  assign access = rst_n && csr_alive && request_core && armed && !acknowledge;
  assign access_write = held_write;
  assign access_index = held_index;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n || !csr_alive) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
      armed <= 1'b1;
    end else if (access) begin
      acknowledge <= 1'b1;
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_value <= access_rdata;
    end
  end

endmodule

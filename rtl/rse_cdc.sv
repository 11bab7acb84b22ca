// Register access crossing between the management and core clocks

module rse_cdc (
  // management side
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        m_start,
  input  logic        m_write,
  input  logic [15:0] m_addr,
  input  logic [31:0] m_wdata,
  output logic        m_idle,
  output logic        m_done,
  output logic        m_err,
  output logic [31:0] m_rdata,
  output logic        m_core_down,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_err,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    M_IDLE,
    M_WAIT,
    M_DRAIN
  } mgmt_state_t;

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACK
  } core_state_t;

  // management side
  mgmt_state_t m_state;
  logic m_req;
  logic [48:0] m_hold;
  logic m_hold_clk;
  logic ack_seen;
  logic down_seen;

  // core side
  core_state_t c_state;
  logic c_ack;
  logic c_down;
  logic c_err;
  logic [31:0] c_rdata;
  logic c_dropped;
  logic c_take;
  logic c_answer;
  logic c_hold_clk;
  logic req_seen;

  // synchronizers into the management clock
  rse_sync u_ack_sync (
    .clk (mgmt_clk),
    .d   (c_ack),
    .q   (ack_seen)
  );

  rse_sync u_down_sync (
    .clk (mgmt_clk),
    .d   (c_down),
    .q   (down_seen)
  );

  // synchronizer into the core clock
  rse_sync u_req_sync (
    .clk (clk),
    .d   (m_req),
    .q   (req_seen)
  );

  // Management handshake. A new request waits until the core has dropped
  // the acknowledge of the last one, also after a management reset. A core
  // that reports itself down ends the open request with an error.
  assign m_idle = (m_state == M_IDLE) & ~ack_seen;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      m_state <= M_IDLE;
      m_req <= 1'b0;
    end else begin
      case (m_state)
        M_IDLE: begin
          if (m_start && m_idle) begin
            m_req <= 1'b1;
            m_state <= M_WAIT;
          end
        end
        M_WAIT: begin
          if (ack_seen || down_seen) begin
            m_req <= 1'b0;
            m_state <= M_DRAIN;
          end
        end
        M_DRAIN: begin
          if (!ack_seen) begin
            m_state <= M_IDLE;
          end
        end
        default: begin
          m_state <= M_IDLE;
        end
      endcase
    end
  end

  assign m_done = (m_state == M_WAIT) & (ack_seen | down_seen);
  assign m_err = ~ack_seen | c_err;
  assign m_rdata = c_rdata;
  assign m_core_down = down_seen;

  // request held stable while m_req is high
  rse_clock_gate u_hold_gate (
    .clk         (mgmt_clk),
    .enable      (m_start & m_idle),
    .scan_en     (scan_en),
    .gated_clk   (m_hold_clk)
  );

  always_ff @(posedge m_hold_clk) begin
    m_hold <= {m_write, m_addr, m_wdata};
  end

  // Core arming. After its reset the core reports itself down until it
  // has seen the request low, so that it never takes a request that was
  // raised before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_down <= 1'b1;
    end else if (!req_seen) begin
      c_down <= 1'b0;
    end
  end

  // Core handshake. An access that was taken always completes, but its
  // acknowledge is given only if the request stayed high throughout.
  assign c_take = (c_state == C_IDLE) & ~c_down & req_seen;
  assign c_answer = (c_state == C_BUSY) & acc_done & ~c_dropped & req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_state <= C_IDLE;
      c_ack <= 1'b0;
      c_dropped <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= c_take;
      case (c_state)
        C_IDLE: begin
          c_dropped <= 1'b0;
          if (c_take) begin
            c_state <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (!req_seen) begin
            c_dropped <= 1'b1;
          end
          if (c_answer) begin
            c_ack <= 1'b1;
            c_state <= C_ACK;
          end else if (acc_done) begin
            c_state <= C_IDLE;
          end
        end
        C_ACK: begin
          if (!req_seen) begin
            c_ack <= 1'b0;
            c_state <= C_IDLE;
          end
        end
        default: begin
          c_state <= C_IDLE;
        end
      endcase
    end
  end

  // access copied into the core clock
  rse_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (c_take),
    .scan_en     (scan_en),
    .gated_clk   (c_hold_clk)
  );

  always_ff @(posedge c_hold_clk) begin
    acc_write <= m_hold[48];
    acc_addr <= m_hold[47:32];
    acc_wdata <= m_hold[31:0];
  end

  // answer held stable while c_ack is high
  always_ff @(posedge clk) begin
    if (c_answer) begin
      c_err <= acc_err;
      c_rdata <= acc_rdata;
    end
  end

endmodule

// Management register port

module rse_csr
  import rse_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic        csr_err,
  output logic [31:0] csr_rdata,

  // crossing
  input  logic        m_idle,
  output logic        m_start,
  output logic        m_write,
  output logic [15:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_done,
  input  logic        m_err,
  input  logic [31:0] m_rdata,
  input  logic        m_core_down
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_QUEUE,
    S_CORE
  } state_t;

  state_t state;
  logic open_request;
  logic local_access;
  logic [31:0] local_value;
  logic answer_ack;
  logic answer_err;
  logic [31:0] answer_data;

  // A request opens when none is open, which includes the cycle of the
  // answer to the previous one.
  assign open_request = (state == S_IDLE) & csr_req & ~csr_ack & ~csr_err;
  assign local_access = (csr_addr == ADDR_ID) | (csr_addr == ADDR_PORT_STATUS);
  assign local_value = (csr_addr == ADDR_ID) ? ID_VALUE : {31'd0, m_core_down};

  // forward every other address to the core
  assign m_write = csr_write;
  assign m_addr = csr_addr;
  assign m_wdata = csr_wdata;

  always_comb begin
    m_start = 1'b0;
    answer_ack = 1'b0;
    answer_err = 1'b0;
    answer_data = '0;
    case (state)
      S_IDLE: begin
        if (open_request) begin
          if (local_access) begin
            answer_ack = 1'b1;
            answer_data = csr_write ? '0 : local_value;
          end else if (m_core_down) begin
            answer_err = 1'b1;
          end else begin
            m_start = m_idle;
          end
        end
      end
      S_QUEUE: begin
        if (m_core_down) begin
          answer_err = 1'b1;
        end else begin
          m_start = m_idle;
        end
      end
      S_CORE: begin
        if (m_done) begin
          answer_ack = ~m_err;
          answer_err = m_err;
          answer_data = m_err ? '0 : m_rdata;
        end
      end
      default: begin
        answer_err = 1'b0;
      end
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (open_request && !local_access && !m_core_down) begin
            state <= m_idle ? S_CORE : S_QUEUE;
          end
        end
        S_QUEUE: begin
          if (m_core_down) begin
            state <= S_IDLE;
          end else if (m_idle) begin
            state <= S_CORE;
          end
        end
        S_CORE: begin
          if (m_done) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // answer registers, read data zero outside the acknowledge
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      csr_ack <= 1'b0;
      csr_err <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= answer_ack;
      csr_err <= answer_err;
      csr_rdata <= answer_data;
    end
  end

`ifndef SYNTHESIS
  // The flops start unknown, and so do the reset flops before them, which
  // can show a short reset of their own. The checks wait for a reset held
  // four cycles, longer than those start values can make one.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge mgmt_clk) begin
    reset_history <= {reset_history[2:0], !mgmt_rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge mgmt_clk) disable iff (mgmt_rst_n !== 1'b1 || !reset_seen) !(csr_ack && csr_err));
`endif

endmodule

// Register bus on ctl. One access at a time is decoded by block (address
// bits 19:16) and sent to ctl_regs, the host port registers, the posted
// command port, the capture read port or one of the four bridges, and its
// status goes back to the master. A block 1 read waits in its bridge until
// every posted write is out of the arbiter and the command FIFO. A block 1
// write to a read-only register is answered error here and never posted,
// because sram cannot answer a posted write.
// The master holds m_req until m_ack, so a new access starts only in a cycle
// without m_ack. Local targets and posted writes have the same timeout as the
// bridges. A posted write that times out is answered not ready because it was
// never queued.
module reg_bus #(
  parameter int TIMEOUT = 2048
) (
  input  logic        clk,
  input  logic        rst,

  // master
  input  logic        m_req,
  input  logic        m_write,
  input  logic [19:0] m_addr,
  input  logic [31:0] m_wdata,
  output logic        m_ack,
  output logic [31:0] m_rdata,
  output logic [1:0]  m_status,

  // block 0, ctl_regs
  output logic        ctl_reg_req,
  output logic        ctl_reg_write,
  output logic [15:0] ctl_reg_addr,
  output logic [31:0] ctl_reg_wdata,
  input  logic        ctl_reg_ack,
  input  logic [31:0] ctl_reg_rdata,
  input  logic        ctl_reg_error,

  // block 1 writes, posted command port
  output logic        post_valid,
  output logic [15:0] post_addr,
  output logic [31:0] post_data,
  input  logic        post_ready,
  input  logic        post_refused,
  input  logic        post_drained,

  // block 6, host port registers
  output logic        host_reg_req,
  input  logic        host_reg_ack,
  input  logic [31:0] host_reg_rdata,
  input  logic        host_reg_error,

  // block 5, capture read port
  output logic        cap_req,
  output logic [13:0] cap_addr,
  input  logic        cap_ack,
  input  logic [31:0] cap_rdata,

  // block 1 reads, sram
  input  logic        sram_clk,
  input  logic        sram_rst,
  input  logic        sram_ready,
  output logic        sram_reg_req,
  output logic        sram_reg_write,
  output logic [15:0] sram_reg_addr,
  output logic [31:0] sram_reg_wdata,
  input  logic        sram_reg_ack,
  input  logic [31:0] sram_reg_rdata,
  input  logic        sram_reg_error,

  // block 2, dsp
  input  logic        dsp_clk,
  input  logic        dsp_rst,
  input  logic        dsp_ready,
  output logic        dsp_reg_req,
  output logic        dsp_reg_write,
  output logic [15:0] dsp_reg_addr,
  output logic [31:0] dsp_reg_wdata,
  input  logic        dsp_reg_ack,
  input  logic [31:0] dsp_reg_rdata,
  input  logic        dsp_reg_error,

  // block 3, link_l
  input  logic        link_l_clk,
  input  logic        link_l_rst,
  input  logic        link_l_ready,
  output logic        link_l_reg_req,
  output logic        link_l_reg_write,
  output logic [15:0] link_l_reg_addr,
  output logic [31:0] link_l_reg_wdata,
  input  logic        link_l_reg_ack,
  input  logic [31:0] link_l_reg_rdata,
  input  logic        link_l_reg_error,

  // block 4, link_r
  input  logic        link_r_clk,
  input  logic        link_r_rst,
  input  logic        link_r_ready,
  output logic        link_r_reg_req,
  output logic        link_r_reg_write,
  output logic [15:0] link_r_reg_addr,
  output logic [31:0] link_r_reg_wdata,
  input  logic        link_r_reg_ack,
  input  logic [31:0] link_r_reg_rdata,
  input  logic        link_r_reg_error
);

  import amber_pkg::BUS_OK, amber_pkg::BUS_NOT_READY, amber_pkg::BUS_UNKNOWN,
         amber_pkg::BUS_ERROR;
  import amber_pkg::BLOCK_CTL, amber_pkg::BLOCK_SRAM, amber_pkg::BLOCK_DSP,
         amber_pkg::BLOCK_LINK_L, amber_pkg::BLOCK_LINK_R, amber_pkg::BLOCK_CAPTURE, amber_pkg::BLOCK_HOST;

  localparam int TIMER_BITS = $clog2(TIMEOUT) + 1;

  typedef enum logic [1:0] {IDLE, POST, LOCAL, BRIDGE} state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  timed_out;
  logic                  write;
  logic [15:0]           offset;
  logic [31:0]           wdata;
  logic [3:0]            bridge_req;
  logic                  capture;
  logic                  host;

  logic [3:0]            bridge_ack;
  logic [3:0][31:0]      bridge_rdata;
  logic [3:0][1:0]       bridge_status;

  wire [3:0] block = m_addr[19:16];
  wire       start = m_req && !m_ack && state == IDLE;

  // block 1 status and counters (0x0041 to 0x0045) and directory read-back
  wire       sram_read_only = (m_addr[15:3] == 13'h0008 && m_addr[2:0] != 3'd0 && m_addr[2:0] <= 3'd5)
                              || m_addr[15:8] == 8'h20 || m_addr[15:12] == 4'h4;

  assign timed_out = timer == TIMER_BITS'(TIMEOUT - 1);

  // decode and wait
  always_ff @(posedge clk) begin
    m_ack <= 1'b0;
    ctl_reg_req <= 1'b0;
    host_reg_req <= 1'b0;
    cap_req <= 1'b0;
    bridge_req <= '0;
    if (rst) begin
      state <= IDLE;
      timer <= '0;
      post_valid <= 1'b0;
      m_rdata <= '0;
      m_status <= BUS_OK;
    end else begin
      timer <= state == IDLE ? '0 : timer + 1'b1;
      case (state)
        IDLE: if (start) begin
          write <= m_write;
          offset <= m_addr[15:0];
          wdata <= m_wdata;
          m_rdata <= '0;
          case (block)
            BLOCK_CTL: begin
              ctl_reg_req <= 1'b1;
              capture <= 1'b0;
              host <= 1'b0;
              state <= LOCAL;
            end
            BLOCK_HOST: begin
              host_reg_req <= 1'b1;
              capture <= 1'b0;
              host <= 1'b1;
              state <= LOCAL;
            end
            BLOCK_SRAM: begin
              if (!m_write) begin
                bridge_req[0] <= 1'b1;
                state <= BRIDGE;
              end else if (post_refused) begin
                m_ack <= 1'b1;
                m_status <= BUS_NOT_READY;
              end else if (sram_read_only) begin
                m_ack <= 1'b1;
                m_status <= BUS_ERROR;
              end else begin
                post_valid <= 1'b1;
                state <= POST;
              end
            end
            BLOCK_DSP: begin
              bridge_req[1] <= 1'b1;
              state <= BRIDGE;
            end
            BLOCK_LINK_L: begin
              bridge_req[2] <= 1'b1;
              state <= BRIDGE;
            end
            BLOCK_LINK_R: begin
              bridge_req[3] <= 1'b1;
              state <= BRIDGE;
            end
            BLOCK_CAPTURE: begin
              if (m_write || m_addr[15:14] != 2'b00) begin
                m_ack <= 1'b1;
                m_status <= BUS_ERROR;
              end else begin
                cap_req <= 1'b1;
                capture <= 1'b1;
                host <= 1'b0;
                state <= LOCAL;
              end
            end
            default: begin
              m_ack <= 1'b1;
              m_status <= BUS_ERROR;
            end
          endcase
        end

        POST: begin
          if (post_ready || post_refused || timed_out) begin
            post_valid <= 1'b0;
            m_ack <= 1'b1;
            m_status <= post_ready ? BUS_OK : BUS_NOT_READY;
            state <= IDLE;
          end
        end

        LOCAL: begin
          if (ctl_reg_ack && !capture && !host) begin
            m_ack <= 1'b1;
            m_rdata <= ctl_reg_rdata;
            m_status <= ctl_reg_error ? BUS_ERROR : BUS_OK;
            state <= IDLE;
          end else if (host_reg_ack && host) begin
            m_ack <= 1'b1;
            m_rdata <= host_reg_rdata;
            m_status <= host_reg_error ? BUS_ERROR : BUS_OK;
            state <= IDLE;
          end else if (cap_ack && capture) begin
            m_ack <= 1'b1;
            m_rdata <= cap_rdata;
            m_status <= BUS_OK;
            state <= IDLE;
          end else if (timed_out) begin
            m_ack <= 1'b1;
            m_status <= BUS_UNKNOWN;
            state <= IDLE;
          end
        end

        BRIDGE: begin
          // the bridges have their own timeout
          for (int b = 0; b < 4; b++) begin
            if (bridge_ack[b]) begin
              m_ack <= 1'b1;
              m_rdata <= bridge_rdata[b];
              m_status <= bridge_status[b];
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign ctl_reg_write = write;
  assign ctl_reg_addr = offset;
  assign ctl_reg_wdata = wdata;
  assign post_addr = offset;
  assign post_data = wdata;
  assign cap_addr = offset[13:0];

  // bridges
  reg_bridge #(.TIMEOUT(TIMEOUT)) u_sram_bridge (
    .clk(clk), .rst(rst), .hold(!post_drained),
    .req(bridge_req[0]), .write(write), .addr(offset), .wdata(wdata),
    .ack(bridge_ack[0]), .rdata(bridge_rdata[0]), .status(bridge_status[0]),
    .tgt_clk(sram_clk), .tgt_rst(sram_rst), .tgt_ready(sram_ready),
    .reg_req(sram_reg_req), .reg_write(sram_reg_write), .reg_addr(sram_reg_addr),
    .reg_wdata(sram_reg_wdata), .reg_ack(sram_reg_ack), .reg_rdata(sram_reg_rdata),
    .reg_error(sram_reg_error)
  );

  reg_bridge #(.TIMEOUT(TIMEOUT)) u_dsp_bridge (
    .clk(clk), .rst(rst), .hold(1'b0),
    .req(bridge_req[1]), .write(write), .addr(offset), .wdata(wdata),
    .ack(bridge_ack[1]), .rdata(bridge_rdata[1]), .status(bridge_status[1]),
    .tgt_clk(dsp_clk), .tgt_rst(dsp_rst), .tgt_ready(dsp_ready),
    .reg_req(dsp_reg_req), .reg_write(dsp_reg_write), .reg_addr(dsp_reg_addr),
    .reg_wdata(dsp_reg_wdata), .reg_ack(dsp_reg_ack), .reg_rdata(dsp_reg_rdata),
    .reg_error(dsp_reg_error)
  );

  reg_bridge #(.TIMEOUT(TIMEOUT)) u_link_l_bridge (
    .clk(clk), .rst(rst), .hold(1'b0),
    .req(bridge_req[2]), .write(write), .addr(offset), .wdata(wdata),
    .ack(bridge_ack[2]), .rdata(bridge_rdata[2]), .status(bridge_status[2]),
    .tgt_clk(link_l_clk), .tgt_rst(link_l_rst), .tgt_ready(link_l_ready),
    .reg_req(link_l_reg_req), .reg_write(link_l_reg_write), .reg_addr(link_l_reg_addr),
    .reg_wdata(link_l_reg_wdata), .reg_ack(link_l_reg_ack), .reg_rdata(link_l_reg_rdata),
    .reg_error(link_l_reg_error)
  );

  reg_bridge #(.TIMEOUT(TIMEOUT)) u_link_r_bridge (
    .clk(clk), .rst(rst), .hold(1'b0),
    .req(bridge_req[3]), .write(write), .addr(offset), .wdata(wdata),
    .ack(bridge_ack[3]), .rdata(bridge_rdata[3]), .status(bridge_status[3]),
    .tgt_clk(link_r_clk), .tgt_rst(link_r_rst), .tgt_ready(link_r_ready),
    .reg_req(link_r_reg_req), .reg_write(link_r_reg_write), .reg_addr(link_r_reg_addr),
    .reg_wdata(link_r_reg_wdata), .reg_ack(link_r_reg_ack), .reg_rdata(link_r_reg_rdata),
    .reg_error(link_r_reg_error)
  );

endmodule

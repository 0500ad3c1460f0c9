// Register protocol engine, stub: ports only
module proto_engine (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        ctl_clk,
  input  logic        ctl_rst,

  // requests from net_rx, eth
  output logic        request_free,
  input  logic        request_write,
  input  logic [8:0]  request_waddr,
  input  logic [31:0] request_wdata,
  input  logic        request_done,
  input  logic        request_abort,
  input  logic [10:0] request_length,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,

  // replies to net_tx, eth
  output logic        reply_valid,
  input  logic        reply_taken,
  input  logic        reply_done,
  output logic        reply_refusal,
  output logic        reply_buffer,
  output logic [10:0] reply_length,
  output logic [159:0] reply_header,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  input  logic        reply_rbuffer,
  input  logic [8:0]  reply_raddr,
  output logic [31:0] reply_rdata,

  // state, eth
  output logic [31:0] session,
  output logic [15:0] last_executed,
  output logic [6:0]  events,

  // register bus master, ctl
  output logic        m_req,
  output logic        m_write,
  output logic [19:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_ack,
  input  logic [31:0] m_rdata,
  input  logic [1:0]  m_status
);
endmodule

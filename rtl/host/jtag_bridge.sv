// Register access over the FPGA's JTAG port, for bring-up without Ethernet.
//
// The ER1 user instruction selects a 56-bit data register. A shift loads a
// command (bit 0 go, bit 1 write, bits 21:2 address, bits 53:22 write data),
// and Update-DR with go set passes it to ctl by a toggle. The ctl side runs
// the access as a second bus master and keeps the result, which the next
// Capture-DR loads (bit 0 done, bits 2:1 status, bits 34:3 read data, bits
// 55:35 zero). JTAG is far slower than ctl, so the command and result words
// are stable whenever the other side samples them.
module jtag_bridge (
  input  logic        jtck,
  input  logic        jtdi,
  input  logic        jshift,
  input  logic        jupdate,
  input  logic        jce1,
  input  logic        jrstn,
  output logic        jtdo1,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  output logic        m_req,
  output logic        m_write,
  output logic [19:0] m_addr,
  output logic [31:0] m_wdata,
  input  logic        m_ack,
  input  logic [31:0] m_rdata,
  input  logic [1:0]  m_status
);

  localparam int LENGTH = 56;

  // JTAG side
  logic [LENGTH-1:0] shift;
  logic [52:0] command;
  logic selected;
  logic request_toggle;
  logic done_jtag;
  logic [1:0] status_jtag;
  logic [31:0] rdata_jtag;

  always_ff @(posedge jtck or negedge jrstn) begin
    if (!jrstn) begin
      shift <= '0;
      selected <= 1'b0;
      command <= '0;
      request_toggle <= 1'b0;
    end else begin
      if (jce1 && jshift) begin
        shift <= {jtdi, shift[LENGTH-1:1]};
        selected <= 1'b1;
      end else if (jce1) begin
        shift <= {21'b0, rdata_jtag, status_jtag, done_jtag};
        selected <= 1'b1;
      end

      if (jupdate) begin
        selected <= 1'b0;
        if (selected && shift[0]) begin
          command <= shift[53:1];
          request_toggle <= ~request_toggle;
        end
      end
    end
  end

  assign jtdo1 = shift[0];

  // ctl side
  logic request_sync;
  logic request_seen;
  logic done_toggle;
  logic [1:0] status_ctl;
  logic [31:0] rdata_ctl;

  sync_bit u_request_sync (.clk(ctl_clk), .rst(ctl_rst), .d(request_toggle), .q(request_sync));

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      request_seen <= 1'b0;
      m_req <= 1'b0;
      m_write <= 1'b0;
      m_addr <= '0;
      m_wdata <= '0;
      done_toggle <= 1'b0;
      status_ctl <= '0;
      rdata_ctl <= '0;
    end else if (m_req) begin
      if (m_ack) begin
        m_req <= 1'b0;
        status_ctl <= m_status;
        rdata_ctl <= m_rdata;
        done_toggle <= ~done_toggle;
      end
    end else if (request_sync != request_seen) begin
      request_seen <= request_sync;
      m_req <= 1'b1;
      m_write <= command[0];
      m_addr <= command[20:1];
      m_wdata <= command[52:21];
    end
  end

  // result back to JTAG: done is the toggle pair compared on the JTAG side
  logic done_sync;

  sync_bit u_done_sync (.clk(jtck), .rst(!jrstn), .d(done_toggle), .q(done_sync));

  assign done_jtag = done_sync == request_toggle;
  assign status_jtag = status_ctl;
  assign rdata_jtag = rdata_ctl;

endmodule

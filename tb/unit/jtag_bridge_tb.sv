`timescale 1ns / 1ps
// JTAG bridge: a write and a read shifted through ER1 reach the bus once
// each, and the next capture returns the read data and status.
module jtag_bridge_tb;

  logic jtck = 1'b0;
  logic jtdi = 1'b0;
  logic jshift = 1'b0;
  logic jupdate = 1'b0;
  logic jce1 = 1'b0;
  logic jrstn = 1'b0;
  logic jtdo1;
  logic ctl_clk = 1'b0;
  logic ctl_rst = 1'b1;
  logic m_req, m_write, m_ack;
  logic [19:0] m_addr;
  logic [31:0] m_wdata, m_rdata;
  logic [1:0] m_status;

  always #10 ctl_clk = ~ctl_clk;

  jtag_bridge dut (.*);

  // bus target: acknowledges after three cycles
  int accesses = 0;
  logic [19:0] last_addr;
  logic [31:0] last_wdata;
  logic last_write;
  int wait_count = 0;

  always_ff @(posedge ctl_clk) begin
    m_ack <= 1'b0;
    if (m_req && !m_ack) begin
      wait_count <= wait_count + 1;
      if (wait_count == 3) begin
        m_ack <= 1'b1;
        m_rdata <= {12'h5A5, m_addr};
        m_status <= m_write ? 2'd0 : 2'd3;
        accesses <= accesses + 1;
        last_addr <= m_addr;
        last_wdata <= m_wdata;
        last_write <= m_write;
        wait_count <= 0;
      end
    end
  end

  task automatic tck_cycle;
    #50 jtck = 1'b1;
    #50 jtck = 1'b0;
  endtask

  // capture, shift 56 bits in and out, update
  task automatic scan(input logic [55:0] data_in, output logic [55:0] data_out);
    jce1 = 1'b1;
    jshift = 1'b0;
    tck_cycle();
    jshift = 1'b1;
    for (int i = 0; i < 56; i++) begin
      jtdi = data_in[i];
      data_out[i] = jtdo1;
      tck_cycle();
    end
    jshift = 1'b0;
    jce1 = 1'b0;
    jupdate = 1'b1;
    tck_cycle();
    jupdate = 1'b0;
    repeat (4) tck_cycle();
  endtask

  int errors = 0;
  logic [55:0] result;

  initial begin
    repeat (3) tck_cycle();
    jrstn = 1'b1;
    #200 ctl_rst = 1'b0;

    // write 0x12345678 to 0x20203
    scan({2'b0, 32'h12345678, 20'h20203, 1'b1, 1'b1}, result);
    #2000;
    if (accesses != 1 || !last_write || last_addr != 20'h20203 || last_wdata != 32'h12345678) begin
      $display("write not seen on the bus: %0d accesses", accesses);
      errors++;
    end

    // read 0x00002, then a capture with go clear returns its result
    scan({2'b0, 32'h0, 20'h00002, 1'b0, 1'b1}, result);
    #2000;
    scan(56'h0, result);
    if (accesses != 2 || last_write) begin
      $display("read not seen on the bus once: %0d accesses", accesses);
      errors++;
    end
    if (result[0] != 1'b1 || result[2:1] != 2'd3 || result[34:3] != 32'h5A500002) begin
      $display("capture %014h, expected done, status 3, data 5a500002", result);
      errors++;
    end
    #2000;
    if (accesses != 2) begin
      $display("a scan with go clear reached the bus");
      errors++;
    end

    if (errors == 0) $display("UNIT PASS jtag_bridge_tb");
    else $display("UNIT FAIL jtag_bridge_tb, %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns / 1ps
// Pipelined NoBL SRAM, 1M x 36. A cycle is registered at a rising clock edge
// with ADV/LD low (read or write by WE, deselect by CE) or continues a linear
// burst with ADV/LD high. Read data leave after the next edge, valid from
// clock-to-output until the output hold after the edge after that, and write
// data are taken at the second edge after the address. BW is taken with the
// address. Every input is checked against the setup and hold windows. The
// FPGA and board sit at zero delay, so their delay from the controller's
// clock edge out to the SRAM and back is added to the read data times.
module sram_model (
  input  wire        clk,
  input  wire [19:0] a,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire        adv_ld_n,
  input  wire        oe_n,
  input  wire [3:0]  bw_n,
  input  wire        cke_n,
  input  wire        zz,
  inout  wire [35:0] dq
);

  localparam int IDLE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;

  realtime setup_ns;
  realtime hold_ns;
  realtime clock_to_output_ns;
  realtime output_hold_ns;
  realtime round_trip_ns;

  bit [35:0] memory [1 << 20];
  bit        written [1 << 20];

  // cycles registered one and two edges ago
  int        operation [2];
  bit [19:0] address [2];
  bit [3:0]  byte_enable_n [2];
  int        last_operation;
  bit [19:0] last_address;

  bit [35:0] drive_value;
  bit        drive_enable;

  realtime   control_change;
  realtime   data_change;
  realtime   edge_time;
  realtime   write_edge_time;
  bit        checking;
  int        regular_edges;

  int        reads;
  int        writes;
  int        unwritten_reads;
  int        violations;

  assign dq = drive_enable && !oe_n ? drive_value : 36'bz;

  initial begin
    if (!$value$plusargs("sram_setup_ns=%f", setup_ns))
      setup_ns = 1.4;
    if (!$value$plusargs("sram_hold_ns=%f", hold_ns))
      hold_ns = 0.4;
    if (!$value$plusargs("sram_clock_to_output_ns=%f", clock_to_output_ns))
      clock_to_output_ns = 3.0;
    if (!$value$plusargs("sram_output_hold_ns=%f", output_hold_ns))
      output_hold_ns = 1.0;
    if (!$value$plusargs("sram_round_trip_ns=%f", round_trip_ns))
      round_trip_ns = 4.5;
    for (int k = 0; k < 2; k++) begin
      operation[k] = IDLE;
      address[k] = '0;
      byte_enable_n[k] = '1;
    end
    last_operation = IDLE;
    last_address = '0;
    drive_value = '0;
    drive_enable = 1'b0;
    control_change = -1.0e9;
    data_change = -1.0e9;
    edge_time = -1.0e9;
    write_edge_time = -1.0e9;
    checking = 1'b0;
    regular_edges = 0;
    reads = 0;
    writes = 0;
    unwritten_reads = 0;
    violations = 0;
  end

  task automatic violation(input string what);
    if (violations < 8)
      $display("%t sram_model: %s", $realtime, what);
    violations = violations + 1;
  endtask

  // setup and hold
  always @(a, ce_n, we_n, adv_ld_n, bw_n, cke_n) begin
    if (checking && $realtime - edge_time < hold_ns)
      violation($sformatf("control or address hold %.3f ns after the clock edge",
                          $realtime - edge_time));
    control_change = $realtime;
  end

  always @(dq) begin
    if (checking && $realtime - write_edge_time < hold_ns)
      violation($sformatf("write data hold %.3f ns after the clock edge",
                          $realtime - write_edge_time));
    data_change = $realtime;
  end

  // checks start once the forwarded clock runs at its rate
  always @(posedge clk) begin
    realtime period;
    period = $realtime - edge_time;
    if (period > 8.0 && period < 8.7)
      regular_edges = regular_edges + 1;
    else if (!checking)
      regular_edges = 0;
    if (regular_edges >= 16)
      checking = 1'b1;
    if (checking && $realtime - control_change < setup_ns)
      violation($sformatf("control or address setup %.3f ns before the clock edge",
                          $realtime - control_change));
    edge_time = $realtime;
  end

  // Read data of the cycle one edge ago. Inverted data fill the gap between
  // output hold and clock-to-output, so a capture outside the valid window
  // reads wrong data.
  task automatic drive_read_data(input bit read, input bit [35:0] data);
    #(output_hold_ns + round_trip_ns);
    if (read || drive_enable) begin
      drive_value = ~data;
      drive_enable = read;
    end
    #(clock_to_output_ns - output_hold_ns);
    if (read)
      drive_value = data;
  endtask

  // pipeline
  always @(posedge clk) begin
    bit [35:0] data;
    bit [35:0] mask;
    int        next_operation;
    bit [19:0] next_address;
    bit [3:0]  next_byte_enable_n;
    bit        next_read;

    if (!cke_n && !zz) begin
      // write data of the cycle two edges ago
      if (operation[1] == WRITE) begin
        if (checking && $realtime - data_change < setup_ns)
          violation($sformatf("write data setup %.3f ns before the clock edge",
                              $realtime - data_change));
        write_edge_time = $realtime;
        mask = {{9{!byte_enable_n[1][3]}}, {9{!byte_enable_n[1][2]}},
                {9{!byte_enable_n[1][1]}}, {9{!byte_enable_n[1][0]}}};
        memory[address[1]] = (memory[address[1]] & ~mask) | (dq & mask);
        written[address[1]] = 1'b1;
        writes = writes + 1;
      end

      // new cycle
      if (!adv_ld_n) begin
        next_operation = ce_n ? IDLE : we_n ? READ : WRITE;
        next_address = a;
        next_byte_enable_n = bw_n;
      end else begin
        next_operation = last_operation;
        next_address = {last_address[19:2], last_address[1:0] + 2'd1};
        next_byte_enable_n = byte_enable_n[0];
      end
      last_operation = next_operation;
      last_address = next_address;

      next_read = operation[0] == READ;
      data = memory[address[0]];
      if (next_read) begin
        reads = reads + 1;
        if (!written[address[0]])
          unwritten_reads = unwritten_reads + 1;
      end

      operation[1] = operation[0];
      address[1] = address[0];
      byte_enable_n[1] = byte_enable_n[0];
      operation[0] = next_operation;
      address[0] = next_address;
      byte_enable_n[0] = next_byte_enable_n;

      fork
        drive_read_data(next_read, data);
      join_none
    end else if (zz && !adv_ld_n && !ce_n)
      violation("access while ZZ is high");
  end

endmodule

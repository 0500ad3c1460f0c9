`timescale 1ns / 1ps
// Top-level testbench. It loads a case through the reference model, brings
// the controller up, performs the case's operations against the sample grid
// of the reference, and compares every received sample inside the compare
// windows with the model. Register accesses travel as UDP requests through a
// PHY model at the RGMII pins. It ends with one line, TB PASS or TB FAIL.
module tb_top;

  `include "latency.svh"

  // BUILD_ID of the image under test, passed to amber_top
  parameter logic [31:0] BUILD_ID = 32'h0000_0000;

  localparam realtime SAMPLE_NS = 100.0 / 3.0;
  localparam realtime DSP_CYCLE_NS = SAMPLE_NS / 3.0;
  localparam realtime TRIGGER_WIDTH_NS = 100.0;
  localparam realtime LOSS_LIMIT_NS = 2000.0;
  localparam realtime WRITE_SLACK_NS = 300 * SAMPLE_NS;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_START = 3;
  localparam int OP_TRIGGER = 4;
  localparam int OP_RESET = 5;
  localparam int OP_REFERENCE = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_CHECK_ZERO = 8;
  localparam int OP_FORCE = 9;
  localparam int OP_CAPTURE = 10;
  localparam int OP_READBACK = 11;
  localparam int OP_HOOK = 12;
  localparam int OP_CHECK_ACTIVE = 13;
  localparam int OP_CHECK_LED = 14;

  localparam int READ_MODEL = 1;

  localparam int HOOK_SEQUENCE_END = 1;
  localparam int HOOK_DSP_RESET_END = 2;
  localparam int HOOK_LATE = 16;
  // samples a late event may trail the model beyond the write slack and the
  // link latency: the status margin of the model and the ramp
  localparam int HOOK_LATE_MARGIN = 16 + 17;

  localparam logic [19:0] REG_ID = 20'h0_0000;
  localparam logic [19:0] REG_STATUS = 20'h0_0002;
  localparam logic [19:0] REG_DOMAIN_RESET = 20'h0_0003;
  localparam logic [19:0] REG_REARM = 20'h0_0004;
  localparam logic [19:0] REG_ERRORS = 20'h0_0005;
  localparam logic [19:0] REG_ARM = 20'h1_0040;
  localparam logic [19:0] REG_PREFETCH_STATUS = 20'h1_0041;
  localparam logic [19:0] REG_DSP_STATUS = 20'h2_0401;
  localparam logic [19:0] REG_ABORT = 20'h2_0400;
  localparam logic [19:0] REG_UNDERRUN = 20'h2_0403;
  localparam logic [19:0] REG_FRAMES_STARTED = 20'h2_0406;
  localparam logic [19:0] REG_TRIGGER_REFUSED = 20'h2_0407;
  localparam logic [19:0] REG_LINK_STATUS_L = 20'h3_0000;
  localparam logic [19:0] REG_LINK_STATUS_R = 20'h4_0000;
  localparam logic [19:0] REG_TAG_ERRORS_L = 20'h3_0002;
  localparam logic [19:0] REG_TAG_ERRORS_R = 20'h4_0002;
  localparam logic [19:0] REG_HOST_STATUS = 20'h6_0000;

  import "DPI-C" function int tb_case_open(input string path);
  import "DPI-C" function int tb_case_op_count();
  import "DPI-C" function int tb_case_op(input int index, output longint at, output int kind,
                                         output int arg, output int addr, output int data,
                                         output int mask, output int status);
  import "DPI-C" function longint tb_case_length();
  import "DPI-C" function int tb_case_window_count();
  import "DPI-C" function int tb_case_window(input int index, output longint first, output longint last);
  import "DPI-C" function int tb_case_expected(input longint sample, input int ion, output int i,
                                               output int q, output int status);
  import "DPI-C" function int tb_case_moved_open(input string path, input longint from, input longint to,
                                                 input int late);
  import "DPI-C" function int tb_case_moved_expected(input longint sample, input int ion, output int i,
                                                     output int q, output int status);
  import "DPI-C" function void tb_case_place(input longint from, input longint to, input int late);
  import "DPI-C" function int tb_case_placed_open(input string path);
  import "DPI-C" function int tb_case_moved_read_value(input int index, output int value);
  import "DPI-C" function int tb_case_fit_count();
  import "DPI-C" function int tb_case_fit(input int index, output longint at, output longint last,
                                          output int sram_reset);
  import "DPI-C" function int tb_case_lost_step_count();
  import "DPI-C" function int tb_case_lost_step(input int index, output longint first, output longint last);
  import "DPI-C" function int tb_case_capture(input int index, output int kind, output longint first,
                                              output longint last);
  import "DPI-C" function int tb_case_readback(input int index, output int ions, output int first,
                                               output int count, output int capture, output int previous,
                                               output int mode, output longint cut_first,
                                               output longint cut_last);

  // pins
  wire        ref_clk;
  reg         xo_clk;
  wire        rgmii_rxc;
  wire        sram_clk;
  wire [19:0] sram_a;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_adv_ld_n;
  wire        sram_oe_n;
  wire [3:0]  sram_bw_n;
  wire        sram_cke_n;
  wire        sram_zz;
  wire [35:0] sram_dq;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        mdc;
  wire        mdio;
  reg  [3:0]  trigger;
  wire [1:0]  marker;
  wire        eeprom_scl;
  wire        eeprom_sda;
  wire        phy_reset_n;
  reg         phy_int_n;
  wire [3:0]  led;
  wire [15:0] link_data;
  wire [3:0]  link_clk;

  pullup (mdio);
  pullup (eeprom_scl);
  pullup (eeprom_sda);

  wire flash_cs_n;
  wire flash_mosi;
  wire flash_miso;

  pullup (flash_miso);

  // Page program and sector erase of the flash model, shortened from about
  // 0.7 ms and 150 ms so that a case runs in a few milliseconds.
  localparam realtime FLASH_PROGRAM_NS = 20000.0;
  localparam realtime FLASH_ERASE_NS = 60000.0;

  reference_source reference (.ref_clk(ref_clk));

  amber_top `AMBER_TOP_PARAMETERS dut (
    .ref_clk(ref_clk),
    .xo_clk(xo_clk),
    .sram_clk(sram_clk),
    .sram_a(sram_a),
    .sram_ce_n(sram_ce_n),
    .sram_we_n(sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n),
    .sram_cke_n(sram_cke_n),
    .sram_zz(sram_zz),
    .sram_dq(sram_dq),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .mdc(mdc),
    .mdio(mdio),
    .trigger(trigger),
    .marker(marker),
    .eeprom_scl(eeprom_scl),
    .eeprom_sda(eeprom_sda),
    .phy_reset_n(phy_reset_n),
    .phy_int_n(phy_int_n),
    .led(led),
    .link_data(link_data),
    .link_clk(link_clk),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  sram_model sram (
    .clk(sram_clk),
    .a(sram_a),
    .ce_n(sram_ce_n),
    .we_n(sram_we_n),
    .adv_ld_n(sram_adv_ld_n),
    .oe_n(sram_oe_n),
    .bw_n(sram_bw_n),
    .cke_n(sram_cke_n),
    .zz(sram_zz),
    .dq(sram_dq)
  );

  for (genvar k = 0; k < 4; k++) begin : gen_link
    link_rx #(.LINK(k)) receiver (.frame_clk(link_clk[k]), .lane(link_data[4 * k +: 4]));
  end

  // the host and its PHY at the far end of the cable
  eth_host host (
    .rxc(rgmii_rxc),
    .rx_ctl(rgmii_rx_ctl),
    .rxd(rgmii_rxd),
    .txc(rgmii_txc),
    .tx_ctl(rgmii_tx_ctl),
    .txd(rgmii_txd),
    .mdc(mdc),
    .mdio(mdio),
    .reset_n(phy_reset_n)
  );

  eeprom_model eeprom (.scl(eeprom_scl), .sda(eeprom_sda));

  // configuration flash, its clock taken at the USRMCLK input (not in the
  // netlist run, whose instance names differ)
  flash_model #(.PROGRAM_NS(FLASH_PROGRAM_NS), .ERASE_NS(FLASH_ERASE_NS)) flash (
`ifndef AMBER_NETLIST
    .sck(dut.u_flash_clock.USRMCLKI),
`else
    .sck(1'b0),
`endif
    .cs_n(flash_cs_n),
    .mosi(flash_mosi),
    .miso(flash_miso)
  );

  // The EEPROM holds addresses of its own, so that an address the host port
  // takes from anywhere else is caught. With +eeprom=absent or bad_checksum
  // the host port must fall back on its build default.
  localparam logic [47:0] EEPROM_MAC = 48'h02_54_42_45_00_07;
  localparam logic [31:0] EEPROM_IP = {8'd10, 8'd77, 8'd0, 8'd23};
  localparam logic [47:0] DEFAULT_MAC = 48'h02_41_4D_53_00_01;
  localparam logic [31:0] DEFAULT_IP = {8'd192, 8'd168, 8'd1, 8'd100};

  int eeprom_outcome;

  initial begin
    string contents;
    if (!$value$plusargs("eeprom=%s", contents))
      contents = "good";
    eeprom_outcome = contents == "good" ? 1 : contents == "absent" ? 2 : 5;
    if (contents != "good" && contents != "absent" && contents != "bad_checksum") begin
      $display("TB FAIL +eeprom=%s is not good, absent or bad_checksum", contents);
      $fatal(1);
    end
    eeprom.load(EEPROM_MAC, EEPROM_IP, contents == "bad_checksum");
    eeprom.present = contents != "absent";
    host.target_mac = contents == "good" ? EEPROM_MAC : DEFAULT_MAC;
    host.target_ip = contents == "good" ? EEPROM_IP : DEFAULT_IP;
  end

  // local clock
  realtime xo_half_ns;

  initial begin
    real ppm;
    if (!$value$plusargs("xo_ppm=%f", ppm))
      ppm = 0.0;
    xo_half_ns = 20.0 / (1.0 + ppm * 1.0e-6);
    xo_clk = 1'b0;
    phy_int_n = 1'b1;
    trigger = 4'd0;
  end

  always #(xo_half_ns) xo_clk = ~xo_clk;

  // Run state. The initial values are given here and not in main, because
  // the life optimization of Verilator 5.046 carries a constant set in main
  // past the task calls that change it.
  string   case_path;
  string   case_name;
  int      failures = 0;
  int      latency_start;
  int      latency_wait;
  int      latency_pins;
  int      ref_good_ns;
  int      ref_gate_ns;
  int      verbose;
  longint  length;
  longint  frame_base = -1;
  realtime first_trigger_sample_time;
  bit      bus_locked = 1'b0;
  bit [5:0] domain_reset = '0;
  int      late_ops = 0;
  logic [31:0] tag_errors_start [2];

  // A reference event or an epoch slip switches PLL A, B and C to the
  // holdover clock and back, so after one every domain may have seen a
  // misalignment or a tag error. Domain resets are checked more closely (see
  // "Flags around domain resets").
  bit      misalign_allowed = 1'b0;

  // posted accesses and what each must return, READY_OR_NOT for ok or not
  // ready, OK_OR_ERROR for a phase step write whose acceptance is free
  localparam int READY_OR_NOT = -2;
  localparam int OK_OR_ERROR = -3;
  int next_operation;
  int checked = 0;
  bit expect_write [$];
  int expect_addr [$], expect_data [$], expect_mask [$], expect_status [$];
  // case operation of each posted access, -1 for the testbench's own, and
  // the value each case read returned
  int expect_op [$];
  logic [31:0] read_result [int];

  // case sample of each posted access and its time on the grid, -1 without one
  localparam longint NO_SAMPLE = -1;
  longint  expect_sample [$];
  realtime expect_due [$];
  // when each access was handed to the host, no later than its execution
  realtime expect_posted [$];

  // accesses that passed the host port's bus master, by session, request and position
  realtime     executed_time [longint];
  logic [20:0] executed_access [longint];
  int          timed_accesses = 0;
  int          late_accesses = 0;
  bit          bulk_accesses = 1'b0;
  int          late_samples = 0;
  longint      late_sample_shown = NO_SAMPLE;
  realtime     latest_delay = 0.0;
  string       latest_access;

  // every entry written into the posted command FIFO, by the bus or directly
  realtime     fifo_time [$];
  logic [47:0] fifo_entry [$];
  bit          fifo_matched [$];
  int          fifo_oldest = 0;
  int          fifo_out_of_order = 0;

  // checks collected while the operations run
  longint  zero_first [$];
  longint  zero_count [$];
  longint  active_first [$];
  longint  active_count [$];
  realtime loss_edge [$];
  realtime loss_deadline [$];
  realtime start_trigger_times [$];
  realtime rearm_times [$];
  realtime lock_drops [$];

  // The netlist run has no hierarchy below the top, so it does without the
  // lock and re-arm times, which only the loss cases need.
`ifndef AMBER_NETLIST
  // lock losses of PLL A, B and C, which stop dsp and the links
  always @(negedge dut.lock_a or negedge dut.lock_b or negedge dut.lock_c)
    if (tb_pkg::collect)
      lock_drops.push_back($realtime);
`endif

  task automatic fail(input string message);
    $display("%t FAIL: %s", $realtime, message);
    failures = failures + 1;
  endtask

  task automatic note(input string message);
    if (verbose)
      $display("%t %s", $realtime, message);
  endtask

  // one register access, alone in its request
  task automatic bus_access(input bit write, input logic [19:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    while (bus_locked)
      #(10.0);
    bus_locked = 1'b1;
    host.access(write, addr, wdata, rdata, status);
    bus_locked = 1'b0;
  endtask

  task automatic bus_write(input logic [19:0] addr, input logic [31:0] wdata, output logic [1:0] status);
    logic [31:0] unused;
    bus_access(1'b1, addr, wdata, unused, status);
  endtask

  task automatic bus_read(input logic [19:0] addr, output logic [31:0] rdata, output logic [1:0] status);
    bus_access(1'b0, addr, 32'd0, rdata, status);
  endtask

  task automatic read_register(input logic [19:0] addr, output logic [31:0] value);
    logic [1:0] status;
    bus_read(addr, value, status);
    if (status != 2'd0)
      fail($sformatf("read 0x%05x returned status %0d", addr, status));
  endtask

  // poll a register until (value & mask) == expected and the status is ok
  task automatic poll(input logic [19:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                      input realtime limit_ns, input string what, output bit ok);
    logic [31:0] value;
    logic [1:0] status;
    realtime give_up;
    give_up = $realtime + limit_ns;
    ok = 1'b0;
    while (!ok && $realtime < give_up) begin
      bus_read(addr, value, status);
      if (status == 2'd0 && (value & mask) == expected)
        ok = 1'b1;
      else
        #(500.0);
    end
    if (!ok)
      fail($sformatf("%s: 0x%05x read 0x%08x status %0d after %.0f ns, expected 0x%08x under mask 0x%08x",
                     what, addr, value, status, limit_ns, expected, mask));
  endtask

  // Sample grid of the reference. Pin events must come on time, while a
  // write may land up to WRITE_SLACK_NS after its sample, because the model
  // only accepts cases whose outcome does not depend on that.
  task automatic wait_for_sample(input longint n, input realtime offset, input string what,
                                 input realtime slack = 0.0);
    realtime target;
    while (3 * reference.ideal_edges + 3 <= n)
      @(reference.ideal_edge);
    target = reference.sample_time(n) + offset;
    if (target + slack < $realtime) begin
      if (late_ops < 4)
        $display("%t %s is %.0f ns late", $realtime, what, $realtime - target);
      late_ops = late_ops + 1;
    end else if (target > $realtime)
      #(target - $realtime);
  endtask

  function automatic longint dsp_sample(input longint frame_sample);
    return frame_base + latency_start + frame_sample;
  endfunction

  // Resets, reference events and clock hooks act when frame sample S is at
  // the pins, because a link that stops loses the samples still in its
  // pipeline, and the model counts only the samples after S as uncertain.
  function automatic longint pins_sample(input longint frame_sample);
    return frame_base + (latency_pins > latency_start ? latency_pins : latency_start) + frame_sample;
  endfunction

  // A trigger edge is placed 11.1 ns into its sample, midway between two dsp
  // edges, because the epoch sits half a dsp cycle away from them.
  task automatic pulse_trigger(input int input_index, input longint n);
    wait_for_sample(n, trigger_offset(input_index), $sformatf("trigger %0d", input_index));
    if (input_index == 0)
      start_trigger_times.push_back($realtime);
    note($sformatf("trigger %0d in sample %0d", input_index, n));
    trigger[input_index] = 1'b1;
    #(TRIGGER_WIDTH_NS);
    trigger[input_index] = 1'b0;
  endtask

  // Start after armed (+start_after_armed=N). Trigger 0 rises at the falling
  // dsp edge N cycles after armed_dsp rises, and the sample holding that edge
  // becomes frame sample 0 when the controller takes the trigger. A refused
  // trigger is followed by an ordinary start, which is then sample 0.
  int      armed_start_cycles = -1;
  realtime armed_rise_time = -1.0;
  realtime armed_edge_time = -1.0;
  longint  armed_edge_sample = -1;
  bit      armed_start_refused = 1'b0;

`ifndef AMBER_NETLIST
  task automatic watch_armed();
    realtime offset;
    longint n;
    if (dut.armed_dsp) begin
      fail("armed_dsp is set before the case arms");
      return;
    end
    @(posedge dut.armed_dsp);
    armed_rise_time = $realtime;
    repeat (armed_start_cycles)
      @(posedge dut.dsp_clk);
    @(negedge dut.dsp_clk);

    // an edge just ahead of a sample start is seen in that sample
    n = reference.sample_now();
    if ($realtime - reference.sample_time(n) > SAMPLE_NS - DSP_CYCLE_NS / 2.0)
      n = n + 1;
    offset = $realtime - reference.sample_time(n);
    armed_edge_sample = n;
    armed_edge_time = $realtime;
    frame_base = n;
    first_trigger_sample_time = reference.sample_time(n);
    tb_pkg::collect = 1'b1;
    $display("%t armed_dsp rose at %.3f ns, trigger 0 after %0d dsp cycles, %.3f ns into sample %0d", $realtime,
             armed_rise_time, armed_start_cycles, offset, n);
    if (offset < -TRIGGER_SYNC_BEFORE_NS || offset > TRIGGER_SYNC_AFTER_NS)
      fail($sformatf("the trigger after armed lies %.3f ns into its sample, outside the synchronous window", offset));
    trigger[0] = 1'b1;
    #(TRIGGER_WIDTH_NS);
    trigger[0] = 1'b0;
  endtask

  // last rise of each cache reader's valid flag, for the margin to armed_dsp
  // and of its first pop after the trigger
  realtime reader_valid_time [16];
  realtime reader_pop_time [16];

  for (genvar t = 0; t < 16; t++) begin : g_reader
    initial begin
      reader_valid_time[t] = -1.0;
      reader_pop_time[t] = -1.0;
    end
    always @(posedge dut.u_sram.g_cache[t].u_cache.seg_valid)
      reader_valid_time[t] = $realtime;
    always @(posedge dut.dsp_clk)
      if (armed_edge_time >= 0.0 && reader_pop_time[t] < 0.0 && dut.u_sram.g_cache[t].u_cache.seg_pop)
        reader_pop_time[t] = $realtime;
  end

  function automatic int cycles_from_armed(input realtime t);
    return int'($floor((t - armed_rise_time) / DSP_CYCLE_NS + 0.5));
  endfunction

  task automatic show_reader_margin();
    string text;
    text = "";
    for (int t = 0; t < 16; t++)
      if (reader_valid_time[t] >= 0.0)
        text = {text, $sformatf(" %0d:%0d/%0s", t, cycles_from_armed(reader_valid_time[t]),
                                reader_pop_time[t] < 0.0 ? "-" : $sformatf("%0d", cycles_from_armed(reader_pop_time[t])))};
    $display("cache readers, dsp cycles from armed_dsp rising to valid and to the first pop (tone:valid/pop):%s",
             text == "" ? " none" : text);
  endtask

  // underruns as the dsp core flags them, by dsp sample from the frame start
  int underrun_lines = 0;

  always @(posedge dut.dsp_clk)
    if (tb_pkg::collect && frame_base >= 0 && dut.u_dsp.underrun != '0 && underrun_lines < 32) begin
      $display("%t underrun of tones 0x%04x in dsp sample %0d of the frame", $realtime, dut.u_dsp.underrun,
               reference.sample_now() - frame_base - latency_start);
      underrun_lines = underrun_lines + 1;
    end
`endif

  // Waits for the edge after armed and decides from the links and the two
  // counters whether the controller took it.
  task automatic armed_start(input longint at);
    logic [31:0] frames, refused;
    realtime give_up;
    bit ok;
    if (at != 0) begin
      fail("+start_after_armed places the first start only");
      return;
    end
    give_up = $realtime + 200000.0;
    while (armed_edge_time < 0.0 && $realtime < give_up)
      #(100.0);
    if (armed_edge_time < 0.0) begin
      fail("armed_dsp did not rise within 200 us after the setup");
      return;
    end
    wait_for_sample(armed_edge_sample + latency_pins + 8, 0.0, "start decision");
`ifndef AMBER_NETLIST
    show_reader_margin();
`endif
    read_register(REG_FRAMES_STARTED, frames);
    read_register(REG_TRIGGER_REFUSED, refused);
    if (tb_pkg::start_seen[0]) begin
      $display("start %0d dsp cycles after armed: accepted, FRAMES_STARTED %0d, TRIGGER_REFUSED %0d",
               armed_start_cycles, frames, refused);
      if (frames != 32'd1 || refused != 32'd0)
        fail("an accepted start must read FRAMES_STARTED 1 and TRIGGER_REFUSED 0");
      start_trigger_times.push_back(armed_edge_time);
      return;
    end
    armed_start_refused = 1'b1;
    $display("start %0d dsp cycles after armed: refused, FRAMES_STARTED %0d, TRIGGER_REFUSED %0d",
             armed_start_cycles, frames, refused);
    if (frames != 32'd0 || refused != 32'd1)
      fail("a refused start must read FRAMES_STARTED 0 and TRIGGER_REFUSED 1");
    poll(REG_STATUS, 32'h100, 32'h100, 200000.0, "armed after the refused start", ok);
    frame_base = reference.sample_now() + 6;
    first_trigger_sample_time = reference.sample_time(frame_base);
    fork
      pulse_trigger(0, frame_base);
    join_none
  endtask

  int sram_reset_ops = 0;

  task automatic check_sram_resets();
`ifndef AMBER_NETLIST
    $display("sram resets: %0d with the ready flag and the %0d flush requests on one edge, %0d misaligned, %0d writes into full caches",
             sram_resets_aligned, FLUSH_REQUESTS, sram_alignment_errors, full_cache_writes);
    if (full_cache_writes > 0)
      fail($sformatf("%0d writes into full caches", full_cache_writes));
    if (sram_reset_ops > 0 && sram_resets_aligned + sram_alignment_errors == 0)
      fail("the case resets sram, but the ready flag never fell");
    if (sram_resets_forced >= 3) begin
      bit [2:0] reached;
      reached = '0;
      foreach (ready_fall_cycles[k])
        if (ready_fall_cycles[k] >= 0 && ready_fall_cycles[k] < 3)
          reached[ready_fall_cycles[k]] = 1'b1;
      $display("forced sram resets: %0d, dsp saw them in dsp cycles %b (bit 0 cycle 0) of their samples",
               sram_resets_forced, reached);
      if (reached != 3'b111)
        fail("the forced sram resets did not reach dsp in every dsp cycle of a sample");
    end
`endif
  endtask

  task automatic check_armed_start();
    int early;
    if (armed_start_cycles < 0)
      return;
    early = 0;
    for (int link = 0; link < 4; link++)
      early = early + tb_pkg::early_words[link];
    $display("start after armed: %0s, %0d words with data or gate active before the frame start",
             armed_start_refused ? "refused, then an ordinary start" : "accepted", early);
    if (early > 0)
      fail($sformatf("%0d link words carried data or gate active before the first frame start", early));
  endtask

  // block of a domain's registers, for the access checks around its reset
  function automatic logic [19:0] domain_register(input int domain);
    case (domain)
      0: return REG_DSP_STATUS;
      1: return REG_PREFETCH_STATUS;
      2: return REG_LINK_STATUS_L;
      3: return REG_LINK_STATUS_R;
      default: return REG_STATUS;
    endcase
  endfunction

  // Hold a domain in reset, check that its block refuses at once while it
  // is held, then release it and access the block again from the first ctl
  // cycle after the release: only not-ready or ok may come back, and ok
  // must follow within 100 us. While dsp is held the frame is lost, so
  // STATUS bit 6 must read set beside the refused read, and led[1] must be
  // lit just before the release. With rerun_at above 0, dsp is released
  // after rerun_at samples and held again in the same request after
  // rerun_reads reads of ID and rerun_link_reads reads of LINK_STATUS, so
  // that it runs for a few samples at most. A read of ID takes 6 ctl cycles
  // on the bus and one of another block 11, so the two counts set the run
  // in steps of 20 ns.
  task automatic domain_reset_op(input int domain, input longint samples, input longint at,
                                 input longint rerun_at = 0, input int rerun_reads = 0,
                                 input int rerun_link_reads = 0);
    logic [1:0] status;
    logic [31:0] value;
    realtime released, give_up, set_due, release_due;
    bit has_block;
    int first_read;
    longint first_hold;
    has_block = domain <= 3;
    first_hold = rerun_at > 0 ? rerun_at : samples;
    if (domain >= 4) begin
      fail($sformatf("domain %0d carries the register requests, so its reset cannot be released", domain));
      return;
    end

    // The set, the read while held and the release go out without waiting
    // for each other's replies, so the reset lasts as long as the case asks.
    set_due = reference.sample_time(pins_sample(at));
    domain_reset[domain] = 1'b1;
    post_access(1'b1, REG_DOMAIN_RESET, {26'd0, domain_reset}, 0, at, set_due);
    if (has_block && first_hold > 60) begin
      #(1000.0);
      post_access(1'b0, domain_register(domain), 32'd0, 1, at, set_due + 1000.0);
      if (domain == 0)
        post_access(1'b0, REG_STATUS, 32'h40, 0, at, set_due + 1000.0, 1'b1, 32'h40);
    end

    // brief release
    if (rerun_at > 0) begin
      wait_for_sample(pins_sample(at + rerun_at), 0.0, "brief release", WRITE_SLACK_NS);
      release_due = reference.sample_time(pins_sample(at + rerun_at));
      domain_reset[domain] = 1'b0;
      post_access(1'b1, REG_DOMAIN_RESET, {26'd0, domain_reset}, 0, at + rerun_at, release_due, 1'b0);
      repeat (rerun_reads)
        post_access(1'b0, REG_ID, 32'd0, 0, at + rerun_at, release_due, 1'b0);
      repeat (rerun_link_reads)
        post_access(1'b0, REG_LINK_STATUS_L, 32'd0, 0, at + rerun_at, release_due, 1'b0);
      domain_reset[domain] = 1'b1;
      post_access(1'b1, REG_DOMAIN_RESET, {26'd0, domain_reset}, 0, at + rerun_at, release_due);
      $display("%t dsp released and held again in one request after %0d reads of ID and %0d of LINK_STATUS, sample %0d",
               $realtime, rerun_reads, rerun_link_reads, at + rerun_at);
    end

    // The first read after the release goes in the release's own request,
    // so it reaches the block a few ctl cycles after the release.
    wait_for_sample(pins_sample(at + samples), 0.0, "reset release", WRITE_SLACK_NS);
    if (domain == 0 && samples > 60) begin
      $display("%t led[1] is %b at the end of the dsp reset of sample %0d", $realtime, led[1], at);
      if (led[1] !== 1'b1)
        fail($sformatf("led[1] is %b while dsp is held in reset, expected lit for the frame lost", led[1]));
    end
    release_due = reference.sample_time(pins_sample(at + samples));
    domain_reset[domain] = 1'b0;
    post_access(1'b1, REG_DOMAIN_RESET, {26'd0, domain_reset}, 0, at + samples, release_due, 1'b0);
    if (has_block) begin
      first_read = host.posted_write.size();
      post_access(1'b0, domain_register(domain), 32'd0, READY_OR_NOT, at + samples, release_due);
    end
    finish_accesses();
    released = $realtime;

    if (has_block) begin
      status = host.posted_status[first_read];
      give_up = released + 100000.0;
      while (status == 2'd1 && $realtime < give_up) begin
        bus_read(domain_register(domain), value, status);
        if (status != 2'd0 && status != 2'd1)
          fail($sformatf("access to domain %0d after its reset returned status %0d", domain, status));
      end
      if (status != 2'd0)
        fail($sformatf("domain %0d still refuses 100 us after its reset", domain));
      else
        note($sformatf("domain %0d answers %.0f ns after the release reply", domain, $realtime - released));
    end
  endtask

  // +sram_reset_cycle=K: the case's sram resets are applied by forcing
  // sram_rst_req at the falling sram edge after edge K + i of the sample of
  // reset i, counting both from 0, instead of through DOMAIN_RESET. A sample
  // holds four sram cycles, so six resets move across every dsp cycle of a
  // sample. The block must refuse while it is held and answer again after the
  // release, as for a reset through the host.
  int sram_reset_cycle = -1;
  int sram_resets_forced = 0;
  int ready_fall_cycles [$];

`ifndef AMBER_NETLIST
  task automatic sram_reset_forced(input longint samples, input longint at);
    logic [31:0] value;
    logic [1:0] status;
    realtime give_up, released;
    longint n;
    int cycle;
    n = reference.sample_now();
    cycle = sram_reset_cycle + sram_resets_forced;
    sram_resets_forced = sram_resets_forced + 1;
    repeat (cycle + 1)
      @(posedge dut.sram_core_clk);
    @(negedge dut.sram_core_clk);
    force dut.sram_rst_req = 1'b1;
    $display("%t sram reset request forced after sram edge %0d of sample %0d (case sample %0d)", $realtime,
             cycle, n, at);
    if (samples > 60) begin
      #(1000.0);
      finish_accesses();
      bus_read(REG_PREFETCH_STATUS, value, status);
      if (status != 2'd1)
        fail($sformatf("block 1 returned status %0d while sram was held in reset, expected not ready", status));
    end
    wait_for_sample(pins_sample(at + samples), 0.0, "reset release", WRITE_SLACK_NS);
    @(negedge dut.sram_core_clk);
    release dut.sram_rst_req;
    released = $realtime;
    finish_accesses();
    give_up = released + 100000.0;
    do
      bus_read(REG_PREFETCH_STATUS, value, status);
    while (status == 2'd1 && $realtime < give_up);
    if (status != 2'd0)
      fail($sformatf("block 1 returned status %0d 100 us after the forced sram reset ended", status));
  endtask

  // where dsp sees the sram reset
  always @(negedge dut.sram_ready_dsp)
    if (tb_pkg::collect) begin
      longint n;
      int cycle;
      n = reference.sample_now();
      cycle = int'($floor(($realtime - reference.sample_time(n)) / DSP_CYCLE_NS));
      ready_fall_cycles.push_back(cycle);
      $display("%t sram_ready_dsp fell in dsp cycle %0d of sample %0d", $realtime, cycle, n);
    end
`endif

`ifndef AMBER_NETLIST
  // sram reset alignment and full caches, at every sram edge after bring-up
  //
  // When sram resets, the ready flag that feeds the dsp synchronizer must fall
  // on the third sram edge after the core applies the reset, the same edge on
  // which the sixteen caches and the descriptor FIFO raise their flush request
  // (writer_request), and no request may rise earlier while the core is in
  // reset. A cache must never be written while its fill count is 16, nor
  // the descriptor FIFO at its depth of 512. The values after each rising edge are taken at
  // the falling edge. +sram_check_skew=1 takes the ready flag a cycle late and
  // -1 the requests, and +cache_full_count=N and +descriptor_full_count=N
  // move the full counts, so that each check can be seen to fail.
  localparam int FLUSH_REQUESTS = 17;

  int  sram_check_skew = 0;
  int  cache_full_count = 16;
  int  descriptor_full_count = 2 ** amber_pkg::DESCRIPTOR_BITS;
  bit  sram_checking = 1'b0;
  int  sram_resets_aligned = 0;
  int  sram_alignment_errors = 0;
  int  full_cache_writes = 0;
  logic [FLUSH_REQUESTS-1:0] flush_request;
  logic [16:0] cache_write_full;

  for (genvar t = 0; t < 16; t++) begin : g_cache_check
    assign flush_request[t] = dut.u_sram.g_cache[t].u_cache.u_fifo.writer_request;
    assign cache_write_full[t] = dut.u_sram.g_cache[t].u_cache.u_fifo.mem_write &&
                                 32'(dut.u_sram.g_cache[t].u_cache.u_fifo.wr_count) == cache_full_count;
  end
  assign flush_request[16] = dut.u_sram.u_descriptors.u_fifo.writer_request;
  assign cache_write_full[16] = dut.u_sram.u_descriptors.u_fifo.mem_write &&
                                32'(dut.u_sram.u_descriptors.u_fifo.wr_count) == descriptor_full_count;

  bit ready_before, ready_now, ready_late, ready_delayed;
  bit core_reset_before;
  int edges_since_reset = -1;
  logic [FLUSH_REQUESTS-1:0] request_before, request_now, request_late, request_delayed;

  always @(negedge dut.sram_core_clk) begin
    ready_late = dut.u_sram.ready;
    request_late = flush_request;
    ready_before = ready_now;
    request_before = request_now;
    ready_now = sram_check_skew > 0 ? ready_delayed : ready_late;
    request_now = sram_check_skew < 0 ? request_delayed : request_late;
    ready_delayed = ready_late;
    request_delayed = request_late;
    if (dut.u_sram.u_core.in_reset && !core_reset_before)
      edges_since_reset = 0;
    else if (edges_since_reset >= 0)
      edges_since_reset = edges_since_reset + 1;
    core_reset_before = dut.u_sram.u_core.in_reset;
    if (sram_checking) begin
      if (ready_before && !ready_now && edges_since_reset != 3) begin
        fail($sformatf("the sram ready flag fell at %.3f ns, %0d sram edges after the core applied the reset, not 3",
                       $realtime, edges_since_reset));
        sram_alignment_errors = sram_alignment_errors + 1;
      end
      if (ready_before && !ready_now) begin
        if (&request_now) begin
          sram_resets_aligned = sram_resets_aligned + 1;
        end else begin
          fail($sformatf("the sram ready flag fell at %.3f ns without the flush requests 0x%05x (bit 16 the descriptor FIFO)",
                         $realtime, ~request_now & {FLUSH_REQUESTS{1'b1}}));
          sram_alignment_errors = sram_alignment_errors + 1;
        end
      end
      if (ready_now && dut.u_sram.u_core.in_reset && (request_now & ~request_before) != '0) begin
        fail($sformatf("flush requests 0x%05x rose at %.3f ns while sram was in reset and the ready flag was still set",
                       request_now & ~request_before, $realtime));
        sram_alignment_errors = sram_alignment_errors + 1;
      end
      if (cache_write_full != '0) begin
        if (full_cache_writes < 8)
          fail($sformatf("caches 0x%05x (bit 16 the descriptor FIFO) written at %.3f ns with a fill count of %0d or %0d",
                         cache_write_full, $realtime, cache_full_count, descriptor_full_count));
        full_cache_writes = full_cache_writes + 1;
      end
    end
  end
`endif

  // Flags around domain resets
  //
  // A dsp, link_l or link_r reset drops that domain's sample phase, which the
  // reference monitor takes as a loss: PLL A, B and C go to the holdover
  // clock and come back once the reference has been good again, and loss_eth
  // falls after the settle wait. From the rise of the reset to that fall (the
  // holdover stretch) a PLL may slip or relock, so a misalignment of any
  // domain is allowed there, and the markers are not compared. When the
  // stretch ends the framers must send data again, and after it every
  // misalignment fails the case. An sram reset does not reach the monitor and
  // opens no stretch. A ring tag error fails the case anywhere, inside a
  // stretch too, because a stale tag is no error. A reference event or an
  // epoch slip lifts these checks for the rest of the case (loss_from).
  //
  // +misaligned_pulse_us=T forces the link_l misaligned flag for 1 us at T,
  // long enough for ctl to see it, and +tag_error_pulse_us=T a tag error of
  // framer 0 for one link cycle, so that the checks can be seen to fail.
  bit       flag_watch = 1'b0;
  realtime  stretch_first [$];
  realtime  stretch_last [$];
  string    stretch_cause [$];
  realtime  loss_from = -1.0;
  // per domain (0 dsp, 1 link_l, 2 link_r): a misalignment or a phase
  // mismatch that rose inside a stretch
  bit [2:0] stretch_misaligned = '0;
  bit [2:0] stretch_mismatch = '0;
  bit [1:0] link_reset_seen = '0;
  realtime  reset_rises [$];
  string    reset_domains [$];
  int       flag_faults = 0;

  function automatic int stretch_at(input realtime t);
    foreach (stretch_first[k])
      if (t >= stretch_first[k] && (stretch_last[k] < 0.0 || t <= stretch_last[k]))
        return k;
    return -1;
  endfunction

  function automatic bit stretch_open();
    return stretch_last.size() > 0 && stretch_last[stretch_last.size() - 1] < 0.0;
  endfunction

  task automatic open_stretch(input string domain);
    int last;
    if (!flag_watch)
      return;
    reset_rises.push_back($realtime);
    reset_domains.push_back(domain);
    last = stretch_cause.size() - 1;
    if (stretch_open())
      stretch_cause[last] = {stretch_cause[last], $sformatf(" and the %0s reset at %.0f ns", domain, $realtime)};
    else begin
      stretch_first.push_back($realtime);
      stretch_last.push_back(-1.0);
      stretch_cause.push_back($sformatf("the %0s reset at %.0f ns", domain, $realtime));
    end
  endtask

  task automatic flag_event(input int domain, input string what, input bit tag, input bit mismatch = 1'b0);
    int k;
    string where;
    if (!flag_watch || (loss_from >= 0.0 && $realtime >= loss_from))
      return;
    k = stretch_at($realtime);
    if (!tag && k >= 0) begin
      stretch_misaligned[domain] = 1'b1;
      if (mismatch)
        stretch_mismatch[domain] = 1'b1;
      note($sformatf("%0s inside the holdover stretch of %0s", what, stretch_cause[k]));
      return;
    end
    if (k >= 0)
      where = $sformatf("inside the holdover stretch of %0s", stretch_cause[k]);
    else if (stretch_first.size() > 0)
      where = $sformatf("after the holdover stretch of %0s, which ended at %.0f ns",
                        stretch_cause[stretch_cause.size() - 1], stretch_last[stretch_last.size() - 1]);
    else
      where = "with no holdover stretch before it";
    if (flag_faults < 8)
      fail($sformatf("%0s %0s", what, where));
    flag_faults = flag_faults + 1;
  endtask

`ifndef AMBER_NETLIST
  always @(posedge dut.dsp_rst) open_stretch("dsp");

  always @(posedge dut.link_l_rst) begin
    if (flag_watch)
      link_reset_seen[0] = 1'b1;
    open_stretch("link_l");
  end

  always @(posedge dut.link_r_rst) begin
    if (flag_watch)
      link_reset_seen[1] = 1'b1;
    open_stretch("link_r");
  end

  // The monitor cannot settle while a domain is held, so the first fall of
  // loss_eth after a stretch opens comes after every release in it. By then
  // dsp has written the ring for the settle wait, so every framer must have
  // resumed.
  always @(negedge dut.loss_eth)
    if (stretch_open()) begin
      stretch_last[stretch_last.size() - 1] = $realtime;
      $display("%t holdover stretch of %0s ends, loss_eth fell", $realtime, stretch_cause[stretch_cause.size() - 1]);
      if (dut.link_l_phase_valid && dut.tag_misaligned[1:0] != '0 && loss_from < 0.0)
        fail("the framers of link side 0 still send zero words for tag order when the holdover stretch ends");
      if (dut.link_r_phase_valid && dut.tag_misaligned[3:2] != '0 && loss_from < 0.0)
        fail("the framers of link side 1 still send zero words for tag order when the holdover stretch ends");
    end

  always @(posedge dut.dsp_mismatch) flag_event(0, "dsp phase mismatch (STATUS bit 10)", 1'b0, 1'b1);
  always @(posedge dut.link_l_mismatch) flag_event(1, "link_l phase mismatch (STATUS bit 11)", 1'b0, 1'b1);
  always @(posedge dut.link_r_mismatch) flag_event(2, "link_r phase mismatch (STATUS bit 12)", 1'b0, 1'b1);
  always @(posedge dut.link_l_misaligned) flag_event(1, "link_l misaligned (LINK_STATUS bit 2)", 1'b0);
  always @(posedge dut.link_r_misaligned) flag_event(2, "link_r misaligned (LINK_STATUS bit 2)", 1'b0);
  always @(posedge dut.link_l_clk)
    if (dut.tag_error[1:0] != '0)
      flag_event(1, "ring tag error on link side 0 (TAG_ERRORS)", 1'b1);
  always @(posedge dut.link_r_clk)
    if (dut.tag_error[3:2] != '0)
      flag_event(2, "ring tag error on link side 1 (TAG_ERRORS)", 1'b1);

  initial begin
    real at_us;
    if ($value$plusargs("misaligned_pulse_us=%f", at_us)) begin
      #(at_us * 1000.0);
      @(negedge dut.link_l_clk);
      force dut.link_l_misaligned = 1'b1;
      #(1000.0);
      @(negedge dut.link_l_clk);
      force dut.link_l_misaligned = 1'b0;
      @(negedge dut.link_l_clk);
      release dut.link_l_misaligned;
      $display("%t link_l misaligned forced for 1 us", $realtime);
    end
  end

  initial begin
    real at_us;
    if ($value$plusargs("tag_error_pulse_us=%f", at_us)) begin
      #(at_us * 1000.0);
      // a released register keeps the forced value until the design next
      // assigns it, so it is forced low for a cycle before the release
      @(negedge dut.link_l_clk);
      force dut.u_side_l.u_framer_a.tag_error = 1'b1;
      @(negedge dut.link_l_clk);
      force dut.u_side_l.u_framer_a.tag_error = 1'b0;
      @(negedge dut.link_l_clk);
      release dut.u_side_l.u_framer_a.tag_error;
      $display("%t tag error of link_l framer 0 forced for one link cycle", $realtime);
    end
  end
`endif

  // Ring writes of dsp between a release and its next reset. A write is
  // taken in the dsp cycle before the edge that stores it, so a reset that
  // rises on that edge still counts it, as the ring does.
  realtime dsp_release_time = -1.0;
  realtime dsp_reset_time = -1.0;
  int      run_writes = 0;
  string   run_tags = "";
  int      run_lengths [5] = '{default: 0};
  int      runs_seen = 0;

`ifndef AMBER_NETLIST
  always @(negedge dut.dsp_rst)
    if (flag_watch) begin
      if (dsp_reset_time >= 0.0)
        $display("%t dsp released after %.0f ns in reset", $realtime, $realtime - dsp_reset_time);
      dsp_release_time = $realtime;
      run_writes = 0;
      run_tags = "";
    end

  always @(negedge dut.dsp_clk)
    if (dsp_release_time >= 0.0 && !dut.dsp_rst && dut.ring_we && dut.ring_slot != 2'd3) begin
      if (run_writes < 4)
        run_tags = {run_tags, $sformatf(" 0x%02x:%0d", dut.ring_tag, dut.ring_slot)};
      run_writes = run_writes + 1;
    end

  always @(posedge dut.dsp_rst) begin
    if (flag_watch)
      dsp_reset_time = $realtime;
    if (dsp_release_time >= 0.0) begin
      $display("%t dsp reset %.0f ns after the release: %0d samples written into the ring%s%s", $realtime,
               $realtime - dsp_release_time, run_writes, run_writes > 0 ? " (tag:slot)" : "",
               run_writes > 4 ? {run_tags, " ..."} : run_tags);
      run_lengths[run_writes < 4 ? run_writes : 4] += 1;
      runs_seen = runs_seen + 1;
      dsp_release_time = -1.0;
    end
  end
`endif

  // +dsp_runs=DIGITS: the case fails unless dsp wrote each of these numbers
  // of samples (0 to 3) between a release and its next reset at least once.
  task automatic show_runs();
    string needed;
    int count;
    if (runs_seen > 0)
      $display("dsp runs between two resets: %0d of 0 samples, %0d of 1, %0d of 2, %0d of 3, %0d longer",
               run_lengths[0], run_lengths[1], run_lengths[2], run_lengths[3], run_lengths[4]);
    if (!$value$plusargs("dsp_runs=%s", needed))
      return;
    if (needed.len() == 0)
      fail("+dsp_runs= names no run length");
    for (int k = 0; k < needed.len(); k++) begin
      count = int'(needed[k]) - 48;
      if (count < 0 || count > 3)
        fail($sformatf("+dsp_runs=%s: '%s' is not a run length from 0 to 3", needed, needed.substr(k, k)));
      else if (run_lengths[count] == 0)
        fail($sformatf("no dsp run of %0d samples between a release and the next reset", count));
    end
  endtask

  task automatic show_stretches();
    foreach (stretch_first[k])
      if (stretch_last[k] < 0.0)
        $display("holdover stretch of %0s still open at the end of the case", stretch_cause[k]);
      else
        $display("holdover stretch of %0s: %.0f to %.0f ns", stretch_cause[k], stretch_first[k], stretch_last[k]);
    if (flag_faults > 0)
      $display("%0d misalignments or tag errors outside what the resets allow", flag_faults);
  endtask

  // Lost flag. The frame is lost from power-up, from every dsp reset and
  // from every link reset until the next accepted re-arm, so every word that
  // leaves before that re-arm must carry the lost flag. Samples that dsp
  // wrote before its reset are still in the ring and the framers, and they
  // leave within LOST_PIPELINE_NS of it. A link reset reaches dsp as the
  // monitor's loss, which must reach the pins within the loss limit.
  localparam realtime LOST_PIPELINE_NS = 3 * SAMPLE_NS;

  function automatic realtime rearm_after(input realtime t);
    realtime found;
    found = 1.0e18;
    foreach (rearm_times[k])
      if (rearm_times[k] > t && rearm_times[k] < found)
        found = rearm_times[k];
    return found;
  endfunction

  task automatic check_lost_words();
    realtime first [$], last [$];
    string what [$];
    int bad, shown;
    first.push_back(0.0);
    last.push_back(rearm_after(0.0));
    what.push_back("power-up");
    foreach (reset_rises[k]) begin
      first.push_back(reset_rises[k] + (reset_domains[k] == "dsp" ? LOST_PIPELINE_NS : LOSS_LIMIT_NS));
      last.push_back(rearm_after(reset_rises[k]));
      what.push_back($sformatf("the %0s reset at %.0f ns", reset_domains[k], reset_rises[k]));
    end
    foreach (first[w]) begin
      bad = 0;
      shown = 0;
      for (int link = 0; link < 4; link++)
        foreach (tb_pkg::lost_clear_time[link][j])
          if (tb_pkg::lost_clear_time[link][j] >= first[w] && tb_pkg::lost_clear_time[link][j] < last[w]) begin
            if (shown < 4)
              $display("link %0d: word 0x%05x at %.1f ns with the lost flag clear", link,
                       tb_pkg::lost_clear_word[link][j], tb_pkg::lost_clear_time[link][j]);
            shown = shown + 1;
            bad = bad + 1;
          end
      if (last[w] < 1.0e17)
        $display("lost flag from %0s to the re-arm at %.0f ns: %0d words with it clear", what[w], last[w], bad);
      else
        $display("lost flag from %0s on, no re-arm after it: %0d words with it clear", what[w], bad);
      if (bad > 0)
        fail($sformatf("%0d link words left with the lost flag clear between %0s and the next accepted re-arm",
                       bad, what[w]));
    end
  endtask

  // After a restore the first re-arm must be refused, and STATUS must not
  // allow re-arming before the reference has been good for REF_GOOD_NS.
  task automatic watch_rearm(input realtime restored);
    logic [1:0] status;
    logic [31:0] value;
    bus_write(REG_REARM, 32'd1, status);
    if (status != 2'd3)
      fail($sformatf("re-arm right after the reference returned returned status %0d, expected error", status));
    do begin
      #(1000.0);
      bus_read(REG_STATUS, value, status);
    end while (!(status == 2'd0 && value[7]) && reference.mode == 0 && $realtime - restored < 1.0e6);
    if (reference.mode != 0)
      return;
    if (!(status == 2'd0 && value[7])) begin
      fail("re-arm not allowed 1 ms after the reference returned");
      return;
    end
    $display("re-arm allowed %.0f ns after the reference returned", $realtime - restored);
    if (ref_good_ns < 0)
      fail("ref_good_ns is not set, so the re-arm delay cannot be checked");
    else if ($realtime - restored < ref_good_ns)
      fail($sformatf("re-arm allowed after %.0f ns, before the good time of %0d ns",
                     $realtime - restored, ref_good_ns));
  endtask

  task automatic reference_op(input int event_kind, input int khz, input longint at);
    realtime deadline;
    wait_for_sample(pins_sample(at), 20.0, "reference event");
    case (event_kind)
      0: begin
        reference.restore();
        note("reference restored");
        fork
          watch_rearm($realtime);
        join_none
      end
      1: reference.stop();
      2: reference.chatter();
      3: reference.frequency(khz);
      default: fail($sformatf("unknown reference event %0d", event_kind));
    endcase
    if (event_kind != 0 && reference.mode != 0) begin
      misalign_allowed = 1'b1;
      if (loss_from < 0.0)
        loss_from = $realtime;
      // A steady wrong frequency inside the period window is only caught by
      // the frequency counter at the end of its gate.
      deadline = LOSS_LIMIT_NS;
      if (event_kind == 3 && 1.0e6 / khz > 84.0 && 1.0e6 / khz < 116.0) begin
        if (ref_gate_ns < 0)
          fail("ref_gate_ns is not set, so the loss time of a wrong frequency cannot be checked");
        deadline = deadline + 2 * ref_gate_ns;
      end
      loss_edge.push_back(reference.last_good_edge);
      loss_deadline.push_back(reference.last_good_edge + deadline);
      note($sformatf("reference event %0d, last good edge at %.1f ns", event_kind, reference.last_good_edge));
    end
  endtask

  task automatic led_op(input int light, input int level, input longint at);
    wait_for_sample(pins_sample(at), 0.0, "status light check");
    $display("%t led[%0d] is %0d at sample %0d", $realtime, light, led[light], at);
    if (led[light] !== 1'(level))
      fail($sformatf("led[%0d] is %b at sample %0d, expected %0d", light, led[light], at, level));
  endtask

  task automatic force_op(input int hook, input int value, input longint at);
    wait_for_sample(pins_sample(at), 0.0, "force");
    if (hook == 1) begin
      ecp5_sim_hooks::epoch_slip = ecp5_sim_hooks::epoch_slip + 1;
      misalign_allowed = 1'b1;
      if (loss_from < 0.0)
        loss_from = $realtime;
    end else if (hook == 2)
      ecp5_sim_hooks::divider_phase = value;
    else
      fail($sformatf("unknown force hook %0d", hook));
  endtask

  // Power-up errors. The monitor starts in holdover, so ERRORS bit 0 is set
  // until the first clear, and after that clear nothing may be left.
  task automatic check_power_up_errors(input logic [31:0] errors);
    logic [31:0] link_status [2];
    read_register(REG_LINK_STATUS_L, link_status[0]);
    read_register(REG_LINK_STATUS_R, link_status[1]);
    if (errors != 32'd0)
      fail($sformatf("ERRORS reads 0x%08x after power-up and one clear, expected 0", errors));
    for (int side = 0; side < 2; side++) begin
      if (tag_errors_start[side] != 32'd0)
        fail($sformatf("TAG_ERRORS of link side %0d reads %0d after power-up, expected 0",
                       side, tag_errors_start[side]));
      if (link_status[side][3])
        fail($sformatf("LINK_STATUS of link side %0d shows a tag error after power-up", side));
    end
  endtask

  // power-up: clocks locked, phases found, reference selected, errors clear
  localparam logic [19:0] up_address [6] = '{REG_ID, REG_STATUS, REG_LINK_STATUS_L, REG_LINK_STATUS_R,
                                             REG_DSP_STATUS, REG_PREFETCH_STATUS};
  localparam logic [31:0] up_mask [6] = '{32'hFFFF_FFFF, 32'h0000_1C3F, 32'h3, 32'h3, 32'h0, 32'h0};
  localparam logic [31:0] up_value [6] = '{32'h414D_5331, 32'h0000_003F, 32'h3, 32'h3, 32'h0, 32'h0};
  string up_name [6] = '{"ID", "STATUS after power-up", "LINK_STATUS of link_l", "LINK_STATUS of link_r",
                         "DSP_STATUS", "PREFETCH_STATUS"};

  task automatic bring_up();
    logic [31:0] value;
    logic [1:0] status;
    bit ok;
    realtime limit;
    if (!$value$plusargs("startup_us=%f", limit))
      limit = 2000.0;
    limit = limit * 1000.0;

    // Ethernet first: address, echo, session
    host.resolve(limit, 2000.0, ok);
    if (!ok) begin
      fail($sformatf("no ARP reply for %0d.%0d.%0d.%0d", host.target_ip[31:24], host.target_ip[23:16],
                     host.target_ip[15:8], host.target_ip[7:0]));
      return;
    end
    host.ping(32, 50000.0, ok);
    if (!ok)
      fail("no ICMP echo reply");
    host.hello(ok);
    if (!ok) begin
      fail("no session from the hello");
      return;
    end
    $display("host port up at %.0f ns, session 0x%08x, next request %0d", $realtime, host.session,
             host.next_sequence);

    // the host port's own view of its addresses, link and session
    host.batch_clear();
    for (int k = 0; k < 6; k++)
      host.batch_add(1'b0, REG_HOST_STATUS + k, 32'd0);
    host.batch_run();
    for (int k = 0; k < 6; k++)
      if (host.batch_status[k] != 2'd0)
        fail($sformatf("read 0x%05x returned status %0d", REG_HOST_STATUS + k, host.batch_status[k]));
    value = host.batch_rdata[0];
    $display("HOST_STATUS 0x%08x", value);
    if (!value[0] || value[1] != (eeprom_outcome == 1) || value[4:2] != eeprom_outcome || !value[7])
      fail($sformatf("HOST_STATUS 0x%08x, expected addresses valid, EEPROM outcome %0d and the link up", value,
                     eeprom_outcome));
    // PHY reset over, PHY set up, a 1000 Mb/s full-duplex link, an answer to
    // the last poll and the clock delays read back as set
    if (!value[5] || !value[6] || !value[8] || value[10:9] != 2'd2 || !value[11] || value[12] || value[13])
      fail($sformatf("HOST_STATUS 0x%08x, expected the PHY set up with a 1000 Mb/s full-duplex link %s", value,
                     "and its clock delays read back as set"));
    if ({host.batch_rdata[1][15:0], host.batch_rdata[2]} != host.target_mac || host.batch_rdata[3] != host.target_ip
        || host.batch_rdata[1][31:16] != 16'd0)
      fail($sformatf("MAC_HIGH, MAC_LOW and IP_ADDRESS read 0x%08x 0x%08x 0x%08x", host.batch_rdata[1],
                     host.batch_rdata[2], host.batch_rdata[3]));
    // the request that reads them is not yet committed
    if (host.batch_rdata[4] != host.session || host.batch_rdata[5] != 32'(host.next_sequence - 16'd2))
      fail($sformatf("SESSION 0x%08x and LAST_EXECUTED %0d, expected 0x%08x and %0d", host.batch_rdata[4],
                     host.batch_rdata[5], host.session, host.next_sequence - 16'd2));

    // all six in one request, then a poll of each that is not yet as it should be
    host.batch_clear();
    foreach (up_address[k])
      host.batch_add(1'b0, up_address[k], 32'd0);
    host.batch_run();
    foreach (up_address[k])
      if (host.batch_status[k] != 2'd0 || (host.batch_rdata[k] & up_mask[k]) != up_value[k]) begin
        poll(up_address[k], up_mask[k], up_value[k], limit, up_name[k], ok);
        if (!ok && k < 2)
          return;
      end
    bus_read(REG_STATUS, value, status);
    if (value[6]) begin
      poll(REG_STATUS, 32'h80, 32'h80, limit, "re-arm allowed after power-up", ok);
`ifdef AMBER_NETLIST
      rearm_times.push_back($realtime);
`endif
      bus_write(REG_REARM, 32'd1, status);
      if (status != 2'd0)
        fail($sformatf("re-arm after power-up returned status %0d", status));
    end
    host.batch_clear();
    host.batch_add(1'b1, REG_ERRORS, 32'hFFFF_FFFF);
    host.batch_add(1'b0, REG_ERRORS, 32'd0);
    host.batch_add(1'b0, REG_TAG_ERRORS_L, 32'd0);
    host.batch_add(1'b0, REG_TAG_ERRORS_R, 32'd0);
    host.batch_run();
    for (int k = 0; k < 4; k++)
      if (host.batch_status[k] != 2'd0)
        fail($sformatf("access %0d after power-up returned status %0d", k, host.batch_status[k]));
    value = host.batch_rdata[1];
    tag_errors_start[0] = host.batch_rdata[2];
    tag_errors_start[1] = host.batch_rdata[3];
    $display("controller up at %.0f ns, ERRORS 0x%08x after clearing, TAG_ERRORS %0d %0d",
             $realtime, value, tag_errors_start[0], tag_errors_start[1]);
    check_power_up_errors(value);
  endtask

  // Consecutive reads and writes go out together in as few requests as the
  // host allows, across waits for samples that have already passed, and
  // the host keeps up to two requests in flight. An access expected to fail
  // ends its group, so no request stops with accesses left over. Results
  // are checked as they come back.

  function automatic longint executed_key(input logic [31:0] session, input logic [15:0] request, input int position);
    return longint'({session, request, 8'(position)});
  endfunction

  // An access that the host got a result for must have passed the bus
  // master, and one with a case sample no later than WRITE_SLACK_NS after it.
  task automatic check_execution(input bit write, input logic [19:0] addr, input logic [31:0] data,
                                 input longint sample, input realtime due, input logic [31:0] session,
                                 input logic [15:0] request, input int position, input realtime reply_time,
                                 input bit direct = 1'b0, input bit queued = 1'b0);
    string what, seen;
    realtime executed, delay;
    longint key;
    int entry;
    what = write ? $sformatf("write 0x%05x = 0x%08x", addr, data) : $sformatf("read 0x%05x", addr);
    if (position < 0) begin
      fail($sformatf("%s has no execution time, its request never returned a result for it", what));
      return;
    end
`ifdef AMBER_NETLIST
    // The netlist has no bus master to probe, so the arrival of the reply
    // is taken as the execution time. It is an upper bound, so the check can
    // only be stricter there.
    executed = reply_time;
`else
    // Block 1 writes that were queued must be in the command FIFO in the
    // order of their requests, whichever way they came.
    if (write && addr[19:16] == 4'h1 && queued)
      match_fifo_entry(what, {addr[15:0], data}, entry);
    else
      entry = -1;
    if (direct) begin
      if (entry < 0)
        return;
      executed = fifo_time[entry];
      if (due < 0.0 || bulk_accesses)
        return;
      delay = executed - due;
      timed_accesses = timed_accesses + 1;
      if (delay > latest_delay) begin
        latest_delay = delay;
        latest_access = $sformatf("%s for sample %0d", what, sample);
      end
      if (delay > WRITE_SLACK_NS) begin
        late_accesses = late_accesses + 1;
        if (sample != late_sample_shown && late_samples < 8) begin
          late_sample_shown = sample;
          late_samples = late_samples + 1;
          fail($sformatf("%s for sample %0d reached the command FIFO %.0f ns (%.1f samples) after its sample, beyond the write slack",
                         what, sample, delay, delay / SAMPLE_NS));
        end
      end
      return;
    end
    key = executed_key(session, request, position);
    if (!executed_time.exists(key)) begin
      fail($sformatf("%s, access %0d of request %0d, never passed the host port's bus master", what, position,
                     request));
      return;
    end
    if (executed_access[key] != {write, addr}) begin
      if (executed_access[key][20])
        seen = $sformatf("write 0x%05x", executed_access[key][19:0]);
      else
        seen = $sformatf("read 0x%05x", executed_access[key][19:0]);
      fail($sformatf("%s, access %0d of request %0d, passed the bus master as %s", what, position, request, seen));
      return;
    end
    executed = executed_time[key];
`endif
    // The rate run posts its uploads in bulk to measure the path's rate, so
    // only their execution is required there.
    if (due < 0.0 || bulk_accesses)
      return;
    delay = executed - due;
    timed_accesses = timed_accesses + 1;
    if (delay > latest_delay) begin
      latest_delay = delay;
      latest_access = $sformatf("%s for sample %0d", what, sample);
    end
    note($sformatf("%s for sample %0d executed %.0f ns (%.1f samples) after its sample", what, sample, delay,
                   delay / SAMPLE_NS));
    // one line for the first late access of each sample
    if (delay > WRITE_SLACK_NS) begin
      late_accesses = late_accesses + 1;
      if (sample != late_sample_shown && late_samples < 8) begin
        late_sample_shown = sample;
        late_samples = late_samples + 1;
        fail($sformatf("%s for sample %0d executed %.0f ns (%.1f samples) after its sample, beyond the write slack of %.0f samples",
                       what, sample, delay, delay / SAMPLE_NS, WRITE_SLACK_NS / SAMPLE_NS));
      end
    end
  endtask

  task automatic check_results();
    logic [31:0] value;
    logic [1:0] got;
    while (checked < host.posted_done.size() && host.posted_done[checked]) begin
      got = host.posted_status[checked];
      // A segment of a block that met not ready never reached the FIFO, and
      // the SEG_ADDR writes after a block's first segment have no entry.
      if (!(host.posted_direct[checked] && (got != 2'd0 || host.posted_folded[checked])))
        check_execution(expect_write[checked], expect_addr[checked][19:0], expect_data[checked],
                        expect_sample[checked], expect_due[checked], host.posted_session[checked],
                        host.posted_request[checked], host.posted_position[checked],
                        host.posted_reply_time[checked], host.posted_direct[checked], got == 2'd0);
      value = host.posted_rdata[checked];
      if (expect_status[checked] == OK_OR_ERROR) begin
        if (got != 2'd0 && got != 2'd3)
          fail($sformatf("write 0x%05x = 0x%08x returned status %0d, expected ok or error", expect_addr[checked],
                         expect_data[checked], got));
        else
          $display("write 0x%05x = 0x%08x %0s returned %0s, either allowed", expect_addr[checked],
                   expect_data[checked], expect_sample[checked] == NO_SAMPLE ? "in the setup" :
                   $sformatf("for sample %0d", expect_sample[checked]), got == 2'd0 ? "ok" : "error");
      end else if (expect_status[checked] == READY_OR_NOT) begin
        if (got != 2'd0 && got != 2'd1)
          fail($sformatf("access to 0x%05x returned status %0d, expected ok or not ready", expect_addr[checked],
                         got));
      end else if (expect_write[checked]) begin
        if (expect_status[checked] >= 0 && got != expect_status[checked][1:0])
          fail($sformatf("write 0x%05x = 0x%08x returned status %0d, expected %0d", expect_addr[checked],
                         expect_data[checked], got, expect_status[checked]));
      end else if (expect_status[checked] >= 0 && got != expect_status[checked][1:0])
        fail($sformatf("read 0x%05x returned status %0d, expected %0d", expect_addr[checked], got,
                       expect_status[checked]));
      else if (got == 2'd0 && (value & expect_mask[checked]) != (expect_data[checked] & expect_mask[checked]))
        fail($sformatf("read 0x%05x returned 0x%08x, expected 0x%08x under mask 0x%08x", expect_addr[checked],
                       value, expect_data[checked], expect_mask[checked]));
      if (!expect_write[checked] && got == 2'd0 && expect_op[checked] >= 0)
        read_result[expect_op[checked]] = value;
`ifdef AMBER_NETLIST
      // The netlist shows no bus master, so an accepted re-arm is timed
      // where it was handed to the host, which is no later than its effect.
      if (expect_write[checked] && expect_addr[checked] == REG_REARM && got == 2'd0)
        rearm_times.push_back(expect_posted[checked]);
`endif
      checked = checked + 1;
    end
  endtask

  // one access posted on its own, sent at once unless told to wait; a read
  // with a mask must return data under it
  task automatic post_access(input bit write, input logic [19:0] addr, input logic [31:0] data, input int status,
                             input longint sample, input realtime due, input bit send = 1'b1,
                             input logic [31:0] mask = 32'h0);
    while (bus_locked)
      #(10.0);
    bus_locked = 1'b1;
    host.post(write, addr, data);
    expect_write.push_back(write);
    expect_addr.push_back(addr);
    expect_data.push_back(data);
    expect_mask.push_back(mask);
    expect_status.push_back(status);
    expect_op.push_back(-1);
    expect_sample.push_back(sample);
    expect_due.push_back(due);
    expect_posted.push_back($realtime);
    if (send)
      host.post_send();
    bus_locked = 1'b0;
    check_results();
  endtask

  task automatic run_accesses(input int first);
    longint at;
    int kind, arg, addr, data, mask, status;
    while (bus_locked)
      #(10.0);
    bus_locked = 1'b1;
    next_operation = first;
    while (next_operation < tb_case_op_count()) begin
      if (tb_case_op(next_operation, at, kind, arg, addr, data, mask, status) != 0)
        break;
      if (kind == OP_WAIT && (frame_base < 0 || reference.sample_time(dsp_sample(at)) <= $realtime + 0.01)) begin
        if (frame_base >= 0)
          wait_for_sample(dsp_sample(at), 0.0, "write", WRITE_SLACK_NS);
        next_operation = next_operation + 1;
        continue;
      end
      if (kind != OP_WRITE && kind != OP_READ)
        break;
      host.post(kind == OP_WRITE, addr[19:0], data);
      expect_write.push_back(kind == OP_WRITE);
      expect_addr.push_back(addr);
      expect_data.push_back(data);
      expect_mask.push_back(mask);
      expect_status.push_back(status);
      expect_op.push_back(next_operation);
      expect_posted.push_back($realtime);
      // setup accesses run before the first start and have no sample
      if (frame_base >= 0 && at >= 0) begin
        expect_sample.push_back(at);
        expect_due.push_back(reference.sample_time(dsp_sample(at)));
      end else begin
        expect_sample.push_back(NO_SAMPLE);
        expect_due.push_back(-1.0);
      end
      next_operation = next_operation + 1;
      if (status != 0)
        break;
    end
    host.post_send();
    bus_locked = 1'b0;
    check_results();
  endtask

  task automatic finish_accesses();
    while (bus_locked)
      #(10.0);
    bus_locked = 1'b1;
    host.drain();
    bus_locked = 1'b0;
    check_results();
    if (checked != expect_write.size())
      fail($sformatf("%0d accesses have no result", expect_write.size() - checked));
  endtask

`ifndef AMBER_NETLIST
  // accepted re-arm writes, seen at the host port's bus master
  always @(posedge dut.u_host.ctl_clk)
    if (dut.u_host.m_req && dut.u_host.m_ack && dut.u_host.m_write && dut.u_host.m_addr == REG_REARM
        && dut.u_host.m_status == 2'd0)
      rearm_times.push_back($realtime);

  // every entry written into the posted command FIFO, by the bus or directly
  always @(posedge dut.u_sram.u_command_fifo.ctl_clk)
    if (dut.u_sram.u_command_fifo.post_valid && dut.u_sram.u_command_fifo.fifo_ready
        && !dut.u_sram.u_command_fifo.in_reset_seen) begin
      fifo_time.push_back($realtime);
      fifo_entry.push_back({dut.u_sram.u_command_fifo.post_addr, dut.u_sram.u_command_fifo.post_data});
      fifo_matched.push_back(1'b0);
    end

  // The entry of a queued block 1 write is the oldest one not yet matched.
  // After the host sent the rest of a stopped request again, a later
  // request may have run in between, so the order is then not checked.
  task automatic match_fifo_entry(input string what, input logic [47:0] wanted, output int entry);
    entry = -1;
    for (int k = fifo_oldest; k < fifo_entry.size() && entry < 0; k++)
      if (!fifo_matched[k] && fifo_entry[k] == wanted)
        entry = k;
    if (entry < 0) begin
      fail($sformatf("%s was queued, but no such entry entered the command FIFO", what));
      return;
    end
    fifo_matched[entry] = 1'b1;
    if (entry != fifo_oldest && host.resends == 0) begin
      if (fifo_out_of_order < 4)
        fail($sformatf("%s entered the command FIFO as entry %0d, after entry %0d of a later access (0x%012x)",
                       what, entry, fifo_oldest, fifo_entry[fifo_oldest]));
      fifo_out_of_order = fifo_out_of_order + 1;
    end
    while (fifo_oldest < fifo_entry.size() && fifo_matched[fifo_oldest])
      fifo_oldest = fifo_oldest + 1;
  endtask

  // every access of the host port as the execute stage takes its acknowledge
  always @(posedge dut.u_host.ctl_clk)
    if (dut.u_host.m_req && dut.u_host.m_ack) begin
      longint key;
      key = executed_key(dut.u_host.u_engine.u_execute.session, dut.u_host.u_engine.u_execute.seq,
                         int'(dut.u_host.u_engine.u_execute.exec_results));
      executed_time[key] = $realtime;
      executed_access[key] = {dut.u_host.m_write, dut.u_host.m_addr};
    end
`endif

  // "on" lines: register writes driven straight into the dsp block's register
  // port, below the bridge, so that they meet their event to the dsp cycle.
  // Each group of writes with one anchor and event runs in its own process.
  int      hook_first [$];
  int      hook_count [$];
  longint  hook_anchor [$];
  int      hook_event [$];
  bit      hook_late [$];
  longint  hook_model_sample [$];
  longint  hook_sample [$];

  task automatic collect_hooks();
    longint at;
    int kind, arg, addr, data, mask, status, last;
    for (int index = 0; index < tb_case_op_count(); index++) begin
      void'(tb_case_op(index, at, kind, arg, addr, data, mask, status));
      if (kind != OP_HOOK)
        continue;
      last = hook_first.size() - 1;
      if (last >= 0 && hook_first[last] + hook_count[last] == index && hook_anchor[last] == at &&
          hook_event[last] == (arg & ~HOOK_LATE)) begin
        hook_count[last] = hook_count[last] + 1;
        continue;
      end
      hook_first.push_back(index);
      hook_count.push_back(1);
      hook_anchor.push_back(at);
      hook_event.push_back(arg & ~HOOK_LATE);
      hook_late.push_back((arg & HOOK_LATE) != 0);
      hook_model_sample.push_back(longint'(unsigned'(mask)));
      hook_sample.push_back(NO_SAMPLE);
    end
  endtask

`ifndef AMBER_NETLIST
  // One write at the dsp side of the bridge. The bridge must have nothing in
  // flight, and its ready flag is held low on ctl meanwhile, so that a host
  // access to block 2 is answered not ready rather than meet this one.
  task automatic dsp_port_write(input logic [19:0] addr, input logic [31:0] data, output logic [1:0] status);
    int cycles;
    if (dut.u_bus.u_dsp_bridge.busy || dut.u_bus.u_dsp_bridge.waiting)
      fail($sformatf("a host access to block 2 was in flight when the write 0x%05x of an 'on' line was due", addr));
    force dut.u_bus.u_dsp_bridge.ready = 1'b0;
    force dut.dsp_reg_write = 1'b1;
    force dut.dsp_reg_addr = addr[15:0];
    force dut.dsp_reg_wdata = data;
    force dut.dsp_reg_req = 1'b1;
    @(negedge dut.dsp_clk);
    force dut.dsp_reg_req = 1'b0;
    cycles = 0;
    while (!dut.dsp_reg_ack && cycles < 64) begin
      @(negedge dut.dsp_clk);
      cycles = cycles + 1;
    end
    status = !dut.dsp_reg_ack ? 2'd2 : dut.dsp_reg_error ? 2'd3 : 2'd0;
    release dut.dsp_reg_req;
    release dut.dsp_reg_write;
    release dut.dsp_reg_addr;
    release dut.dsp_reg_wdata;
    release dut.u_bus.u_dsp_bridge.ready;
    if (status == 2'd2)
      fail($sformatf("the write 0x%05x of an 'on' line saw no acknowledge in 64 dsp cycles", addr));
  endtask
`endif

  // Waits from the anchor sample for the event, then writes in the first dsp
  // cycle of it: for a sequence end the first with DSP_STATUS bits 0 and 1
  // clear after play, for a dsp reset the first after its release.
  task automatic run_hook(input int group);
    longint at;
    int kind, arg, addr, data, mask, status, expected;
    logic [1:0] got;
`ifdef AMBER_NETLIST
    fail("'on' lines write at the dsp block's register port, which the netlist does not show");
`else
    wait (frame_base >= 0);
    wait_for_sample(dsp_sample(hook_anchor[group]), 0.0, "'on' line");
    if (hook_event[group] == HOOK_SEQUENCE_END) begin
      if (!dut.dsp_playing)
        wait (dut.dsp_playing);
      do
        @(negedge dut.dsp_clk);
      while (dut.dsp_playing || dut.dsp_armed);
    end else begin
      if (!dut.dsp_rst)
        wait (dut.dsp_rst);
      do
        @(negedge dut.dsp_clk);
      while (dut.dsp_rst);
    end
    hook_sample[group] = reference.sample_now() - frame_base - latency_start;
    for (int index = hook_first[group]; index < hook_first[group] + hook_count[group]; index++) begin
      void'(tb_case_op(index, at, kind, arg, addr, data, mask, expected));
      dsp_port_write(addr[19:0], data, got);
      if (expected == OK_OR_ERROR && (got == 2'd0 || got == 2'd3))
        $display("'on' write 0x%05x = 0x%08x at sample %0d returned %0s, either allowed", addr[19:0], data,
                 hook_sample[group], got == 2'd0 ? "ok" : "error");
      else if (expected != OK_OR_ERROR && got != expected[1:0])
        fail($sformatf("'on' write 0x%05x = 0x%08x at sample %0d returned status %0d, expected %0d", addr[19:0], data,
                       hook_sample[group], got, expected));
    end
    $display("'on' line of sample %0d: event %0d seen at sample %0d (model %0d), %0d writes at the dsp register port",
             hook_anchor[group], hook_event[group], hook_sample[group], hook_model_sample[group], hook_count[group]);
`endif
  endtask

  // A sequence ends in dsp within a sample of the model's end, unless the
  // model marks the event late: a dsp reset ends when the host's release
  // arrives, and a ramp whose cause came through the host or the reference
  // monitor ends the sequence up to the write slack after the model.
  task automatic check_hooks();
    longint early, late;
    foreach (hook_first[group]) begin
      if (hook_sample[group] == NO_SAMPLE) begin
        fail($sformatf("the 'on' line of sample %0d never saw its event %0d (model: sample %0d)", hook_anchor[group],
                       hook_event[group], hook_model_sample[group]));
        continue;
      end
      early = hook_model_sample[group] - 2;
      late = !hook_late[group] ? hook_model_sample[group] + 2 :
             hook_model_sample[group] + latency_pins - latency_start + longint'(WRITE_SLACK_NS / SAMPLE_NS) +
             HOOK_LATE_MARGIN;
      if (hook_sample[group] < early || hook_sample[group] > late)
        fail($sformatf("the 'on' line of sample %0d saw its event at sample %0d, the model at %0d (%0d to %0d allowed)",
                       hook_anchor[group], hook_sample[group], hook_model_sample[group], early, late));
    end
  endtask

  task automatic run_operations();
    int count, index;
    longint at;
    int kind, arg, addr, data, mask, status;
    bit ok;
    count = tb_case_op_count();
    collect_hooks();
    foreach (hook_first[group]) begin
      automatic int one = group;
      fork
        run_hook(one);
      join_none
    end
    index = 0;
    while (index < count) begin
      if (tb_case_op(index, at, kind, arg, addr, data, mask, status) != 0) begin
        fail($sformatf("operation %0d cannot be read", index));
        return;
      end
      index = index + 1;
      case (kind)
        OP_WRITE, OP_READ: begin
          run_accesses(index - 1);
          index = next_operation;
        end
        OP_WAIT:
          if (frame_base >= 0)
            wait_for_sample(dsp_sample(at), 0.0, "write", WRITE_SLACK_NS);
        OP_START: begin
          if (armed_start_cycles >= 0 && start_trigger_times.size() == 0 && !armed_start_refused) begin
            armed_start(at);
          end else begin
            if (frame_base < 0) begin
              poll(REG_STATUS, 32'h100, 32'h100, 200000.0, "armed before the first start", ok);
              if (latency_start < 0) begin
                fail("latency_start is not set");
                return;
              end
              frame_base = reference.sample_now() + 6 - at;
              first_trigger_sample_time = reference.sample_time(frame_base + at);
              tb_pkg::collect = 1'b1;
            end
            fork
              pulse_trigger(0, frame_base + at);
            join_none
          end
        end
        OP_TRIGGER: begin
          if (latency_wait < 0) begin
            fail("latency_wait is not set");
            return;
          end
          fork
            pulse_trigger(arg, frame_base + at + latency_start - latency_wait);
          join_none
        end
        OP_RESET: begin
          wait_for_sample(pins_sample(at), 0.0, "reset", WRITE_SLACK_NS);
          if (arg == 1)
            sram_reset_ops = sram_reset_ops + 1;
`ifdef AMBER_NETLIST
          if (arg == 0 || arg == 2 || arg == 3)
            fail("the checks after a dsp or link reset follow the reference monitor, the phase finders and the framers, which the netlist does not show");
`endif
          if (arg == 1 && sram_reset_cycle >= 0) begin
`ifdef AMBER_NETLIST
            fail("+sram_reset_cycle forces sram_rst_req, which the netlist does not show");
`else
            sram_reset_forced(data, at);
`endif
          end else begin
            domain_reset_op(arg, data, at, mask, addr & 'hff, (addr >> 8) & 'hff);
          end
        end
        OP_REFERENCE:
          fork
            reference_op(arg, data, at);
          join_none
        OP_CHECK_ZERO: begin
          zero_first.push_back(at);
          zero_count.push_back(longint'(unsigned'(data)));
        end
        OP_CHECK_ACTIVE: begin
          active_first.push_back(at);
          active_count.push_back(longint'(unsigned'(data)));
        end
        OP_CHECK_LED:
          fork
            led_op(arg, data, at);
          join_none
        OP_FORCE:
          fork
            force_op(arg, data, at);
          join_none
        OP_CAPTURE:
          capture_op(arg, addr[19:0], data, at);
        OP_READBACK:
          readback_op(arg);
        OP_HOOK: ;
        default:
          fail($sformatf("unknown operation kind %0d", kind));
      endcase
    end
    finish_accesses();
  endtask

  // received sample of an ion, -1 when nothing arrived in that slot
  function automatic bit received(input int ion, input longint s, output logic [15:0] i,
                                  output logic [15:0] q, output logic [2:0] status);
    int lane;
    lane = 4 * (ion / 2) + 2 * (ion % 2);
    if (s < 0 || s >= tb_pkg::MAX_SAMPLES || !tb_pkg::lane_valid[lane][s] || !tb_pkg::lane_valid[lane + 1][s])
      return 1'b0;
    i = tb_pkg::lane_word[lane][s][15:0];
    q = tb_pkg::lane_word[lane + 1][s][15:0];
    status = tb_pkg::lane_word[lane][s][18:16];
    return 1'b1;
  endfunction

  // +dump_ion=N prints the first 64 received and expected samples of ion N
  task automatic dump_ion();
    int ion, expected_i, expected_q, expected_status;
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    if (!$value$plusargs("dump_ion=%d", ion))
      return;
    for (longint s = 0; s < 64 && s < length; s++) begin
      void'(tb_case_expected(s, ion, expected_i, expected_q, expected_status));
      if (received(ion, s, got_i, got_q, got_status))
        $display("ion %0d sample %0d: got %0d %0d %b expected %0d %0d %b", ion, s, $signed(got_i),
                 $signed(got_q), got_status, $signed(expected_i[15:0]), $signed(expected_q[15:0]),
                 expected_status[2:0]);
    end
  endtask

  // Samples compared with the model, by the compare windows or by a ramp fit
  bit sample_compared [longint];

  // Where a re-arm lands, the lost flag falls: the first sample of each
  // re-arm window whose received status shows it clear, or past the window.
  longint lost_step_first [$], lost_step_last [$], lost_step_at [$];

  task automatic find_lost_steps();
    longint first, last, at;
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    for (int k = 0; k < tb_case_lost_step_count(); k++) begin
      void'(tb_case_lost_step(k, first, last));
      if (last < first)
        continue;
      at = last + 1;
      for (longint s = first; s <= last && at > last; s++)
        if (received(0, s, got_i, got_q, got_status) && !got_status[2])
          at = s;
      lost_step_first.push_back(first);
      lost_step_last.push_back(last);
      lost_step_at.push_back(at);
      $display("re-arm window %0d to %0d: the lost flag falls at sample %0d", first, last, at);
    end
  endtask

  // the model's status with the lost flag of a re-arm window where it fell
  function automatic int lost_step_status(input longint s, input int status);
    foreach (lost_step_first[k])
      if (s >= lost_step_first[k] && s <= lost_step_last[k])
        return (status & 3) | (s < lost_step_at[k] ? 4 : 0);
    return status;
  endfunction

  task automatic compare_samples();
    longint first, last, compared;
    int expected_i, expected_q, expected_status;
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    int mismatches;
    compared = 0;
    mismatches = 0;
    find_lost_steps();
    for (int w = 0; w < tb_case_window_count(); w++) begin
      void'(tb_case_window(w, first, last));
      for (longint s = first; s <= last; s++)
        for (int ion = 0; ion < 8; ion++) begin
          void'(tb_case_expected(s, ion, expected_i, expected_q, expected_status));
          expected_status = lost_step_status(s, expected_status);
          sample_compared[s] = 1'b1;
          compared = compared + 1;
          if (!received(ion, s, got_i, got_q, got_status)) begin
            if (mismatches < 10)
              $display("sample %0d ion %0d: nothing received", s, ion);
            mismatches = mismatches + 1;
          end else if (got_i != expected_i[15:0] || got_q != expected_q[15:0] ||
                       got_status != expected_status[2:0]) begin
            if (mismatches < 10)
              $display("sample %0d ion %0d: got I %0d Q %0d status %b, expected I %0d Q %0d status %b",
                       s, ion, $signed(got_i), $signed(got_q), got_status,
                       $signed(expected_i[15:0]), $signed(expected_q[15:0]), expected_status[2:0]);
            mismatches = mismatches + 1;
          end
        end
    end
    $display("compared %0d samples of 8 ions in %0d windows, %0d mismatches",
             compared / 8, tb_case_window_count(), mismatches);
    if (compared == 0)
      fail("nothing was compared");
    if (mismatches > 0)
      fail($sformatf("%0d samples differ from the model", mismatches));
  endtask

  // expect zero: zero data with the lost flag on every ion
  task automatic check_zero_runs();
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    int bad;
    for (int k = 0; k < zero_first.size(); k++) begin
      bad = 0;
      for (longint s = zero_first[k]; s < zero_first[k] + zero_count[k]; s++)
        for (int ion = 0; ion < 8; ion++)
          if (received(ion, s, got_i, got_q, got_status) && (got_i != 0 || got_q != 0 || !got_status[2])) begin
            if (bad < 4)
              $display("sample %0d ion %0d: I %0d Q %0d status %b, expected zero with the lost flag", s, ion,
                       $signed(got_i), $signed(got_q), got_status);
            bad = bad + 1;
          end
      if (bad > 0)
        fail($sformatf("%0d samples from %0d are not zero words with the lost flag", bad, zero_first[k]));
    end
  endtask

  // expect active: the gate-active flag on every ion in exactly the samples
  // of the run, and clear in the sample before it and the one after
  task automatic check_active_runs();
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    longint run;
    int bad;
    for (int k = 0; k < active_first.size(); k++) begin
      bad = 0;
      for (longint s = active_first[k] - 1; s <= active_first[k] + active_count[k]; s++) begin
        bit wanted;
        if (s < 0)
          continue;
        wanted = s >= active_first[k] && s < active_first[k] + active_count[k];
        for (int ion = 0; ion < 8; ion++)
          if (!received(ion, s, got_i, got_q, got_status) || got_status[1] != wanted) begin
            if (bad < 4)
              $display("sample %0d ion %0d: %0s, expected the gate %0s", s, ion,
                       !received(ion, s, got_i, got_q, got_status) ? "nothing received" :
                       got_status[1] ? "gate active" : "gate inactive", wanted ? "active" : "inactive");
            bad = bad + 1;
          end
      end
      run = 0;
      while (received(0, active_first[k] + run, got_i, got_q, got_status) && got_status[1])
        run = run + 1;
      $display("gate active in %0d samples from sample %0d on ion 0, expected exactly %0d", run, active_first[k],
               active_count[k]);
      if (bad > 0)
        fail($sformatf("the gate-active flag is set for %0d samples from sample %0d, expected exactly %0d (%0d samples of the ions differ)",
                       run, active_first[k], active_count[k], bad));
    end
  endtask

  // every lane at zero within the loss limit after the last good edge, until
  // the next accepted re-arm or start trigger
  task automatic check_loss_times();
    realtime window_end, last_nonzero;
    int bad;
    for (int k = 0; k < loss_edge.size(); k++) begin
      window_end = 1.0e18;
      foreach (start_trigger_times[j])
        if (start_trigger_times[j] > loss_edge[k] && start_trigger_times[j] < window_end)
          window_end = start_trigger_times[j];
      foreach (rearm_times[j])
        if (rearm_times[j] > loss_edge[k] && rearm_times[j] < window_end)
          window_end = rearm_times[j];
      last_nonzero = loss_edge[k];
      bad = 0;
      for (int link = 0; link < 4; link++)
        for (int s = 0; s < tb_pkg::MAX_SAMPLES; s++) begin
          realtime t;
          bit nonzero;
          t = tb_pkg::word_time[link][s];
          if (!tb_pkg::lane_valid[4 * link][s] || t < loss_edge[k] || t >= window_end)
            continue;
          nonzero = 1'b0;
          for (int j = 0; j < 4; j++)
            if (tb_pkg::lane_word[4 * link + j][s][15:0] != 16'd0)
              nonzero = 1'b1;
          if (nonzero && t > last_nonzero)
            last_nonzero = t;
          if (t >= loss_deadline[k] && (nonzero || !tb_pkg::lane_word[4 * link][s][18])) begin
            if (bad < 4)
              $display("link %0d sample %0d at %.1f ns: lane 0 word 0x%05x after the loss limit",
                       link, s, t, tb_pkg::lane_word[4 * link][s]);
            bad = bad + 1;
          end
        end
      $display("outputs at zero %.0f ns after the last good reference edge (limit %.0f ns)",
               last_nonzero + SAMPLE_NS - loss_edge[k], loss_deadline[k] - loss_edge[k]);
      if (bad > 0)
        fail($sformatf("%0d words after the loss limit are not zero words with the lost flag", bad));
    end
  endtask

  // Envelope ramp at the pins. A ramp cause is moved in the model until it
  // matches what arrived: first past the end, to find the first sample that
  // left the undisturbed output, then to each sample just before it. The
  // matching model run must agree on every ion through the 17 ramp steps and
  // the zero words after them, for as long as the links keep sending. The
  // first reference event or disarm of the case is checked this way, and so
  // is every abort and sram reset in play, which the model lists with the
  // samples that depend on where it lands. Those are all compared with the
  // matching run, and its placement is kept for the causes after it. An sram
  // reset is also tried with the caches empty from the sample after step 0.
  //
  // A lock loss of PLL A, B or C stops dsp and the links. When the links stop
  // within LOCK_STOP_NS of one, the outputs are cut there: the words before
  // the cut must follow the model, with the ramp or without it, and every
  // word after it must be a zero word with the lost flag.
  localparam int RAMP_STEPS = 17;
  localparam int RAMP_TAIL = 24;
  localparam realtime LOCK_STOP_NS = 3 * SAMPLE_NS;

  function automatic realtime slot_time(input longint s);
    return tb_pkg::start_time[0] + s * tb_pkg::sample_ns;
  endfunction

  function automatic bit all_links_sent(input longint s);
    for (int link = 0; link < 4; link++)
      if (!tb_pkg::lane_valid[4 * link][s])
        return 1'b0;
    return 1'b1;
  endfunction

  // first slot from `first` on in which some link stopped sending
  function automatic longint first_gap(input longint first);
    for (longint s = first > 1 ? first : 1; s < length && s < tb_pkg::MAX_SAMPLES; s++)
      if (!all_links_sent(s) && all_links_sent(s - 1))
        return s;
    return -1;
  endfunction

  // slot at which the outputs were cut by a lock loss after `from`, or -1
  task automatic find_cut(input realtime from, output longint cut, output realtime drop);
    longint gap;
    cut = -1;
    drop = -1.0;
    foreach (lock_drops[j])
      if (lock_drops[j] > from && drop < 0.0)
        drop = lock_drops[j];
    if (drop < 0.0)
      return;
    gap = first_gap(0);
    while (gap >= 0 && slot_time(gap) < drop - SAMPLE_NS)
      gap = first_gap(gap + 1);
    if (gap >= 0 && slot_time(gap) <= drop + LOCK_STOP_NS)
      cut = gap;
  endtask

  // every received word from slot `first` until the next re-arm or start
  task automatic check_zero_after_cut(input longint first, input realtime from);
    realtime window_end;
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    int bad;
    window_end = 1.0e18;
    foreach (start_trigger_times[j])
      if (start_trigger_times[j] > from && start_trigger_times[j] < window_end)
        window_end = start_trigger_times[j];
    foreach (rearm_times[j])
      if (rearm_times[j] > from && rearm_times[j] < window_end)
        window_end = rearm_times[j];
    bad = 0;
    for (longint s = first; s < length && s < tb_pkg::MAX_SAMPLES; s++)
      for (int ion = 0; ion < 8; ion++)
        if (received(ion, s, got_i, got_q, got_status) && tb_pkg::word_time[ion / 2][s] < window_end &&
            (got_i != 0 || got_q != 0 || !got_status[2])) begin
          if (bad < 4)
            $display("sample %0d ion %0d after the cut: got I %0d Q %0d status %b", s, ion,
                     $signed(got_i), $signed(got_q), got_status);
          bad = bad + 1;
        end
    if (bad > 0)
      fail($sformatf("%0d samples after the cut are not zero words with the lost flag", bad));
  endtask

  // Finds the run that places the cause at `cause` where the outputs show
  // its ramp and compares it up to `span_last` at least. ramp_at stays -1
  // when no run matches, and first_change when the outputs never left the run
  // without the cause.
  task automatic find_ramp(input longint cause, input longint span_last, input int lates, input longint stop,
                           output longint first_change, output longint ramp_at, output int late,
                           output int ramp_received);
    longint last;
    int expected_i, expected_q, expected_status, mismatches, received_steps;
    logic [15:0] got_i, got_q;
    logic [2:0] got_status;
    first_change = -1;
    ramp_at = -1;
    late = 0;
    ramp_received = 0;
    if (tb_case_moved_open(case_path, cause, length + 1000, 0) == 0) begin
      fail("the model cannot run the case without its ramp cause");
      return;
    end
    for (longint s = cause; s < stop && first_change < 0; s++)
      for (int ion = 0; ion < 8; ion++) begin
        void'(tb_case_moved_expected(s, ion, expected_i, expected_q, expected_status));
        if (received(ion, s, got_i, got_q, got_status) &&
            (got_i != expected_i[15:0] || got_q != expected_q[15:0] || got_status != expected_status[2:0]))
          first_change = s;
      end
    if (first_change < 0)
      return;

    for (longint candidate = first_change - 3; candidate <= first_change && ramp_at < 0; candidate++)
      for (int flush = 0; flush < lates && ramp_at < 0; flush++) begin
        if (candidate < cause || tb_case_moved_open(case_path, cause, candidate, flush) == 0)
          continue;
        mismatches = 0;
        received_steps = 0;
        last = candidate + RAMP_STEPS + RAMP_TAIL;
        if (last <= span_last)
          last = span_last + 1;
        if (last > stop)
          last = stop;
        for (longint s = cause; s < last && s < length; s++)
          for (int ion = 0; ion < 8; ion++) begin
            void'(tb_case_moved_expected(s, ion, expected_i, expected_q, expected_status));
            if (!received(ion, s, got_i, got_q, got_status))
              continue;
            if (ion == 0 && s >= candidate && s < candidate + RAMP_STEPS)
              received_steps = received_steps + 1;
            if (got_i != expected_i[15:0] || got_q != expected_q[15:0] || got_status != expected_status[2:0]) begin
              if (verbose && mismatches < 3)
                $display("ramp from %0d%0s, sample %0d ion %0d: got I %0d Q %0d status %b, expected I %0d Q %0d status %b",
                         candidate, flush ? " with the late flush" : "", s, ion, $signed(got_i), $signed(got_q),
                         got_status, $signed(expected_i[15:0]), $signed(expected_q[15:0]), expected_status[2:0]);
              mismatches = mismatches + 1;
            end
          end
        if (mismatches == 0) begin
          ramp_at = candidate;
          late = flush;
          ramp_received = received_steps;
          for (longint s = cause; s < last && s < length; s++)
            sample_compared[s] = 1'b1;
        end
      end
  endtask

  task automatic check_ramp();
    longint cause, first_change, ramp_at, at, cut, stop, fit_at, fit_last;
    int kind, arg, addr, data, mask, status, late, ramp_received, sram_reset;
    realtime cause_time, drop;
    string what;

    // every abort and sram reset in play, in order
    for (int k = 0; k < tb_case_fit_count(); k++) begin
      void'(tb_case_fit(k, fit_at, fit_last, sram_reset));
      find_ramp(fit_at, fit_last, sram_reset ? 2 : 1, length, first_change, ramp_at, late, ramp_received);
      if (first_change < 0) begin
        fail($sformatf("no ramp at the pins after the %0s at sample %0d", sram_reset ? "sram reset" : "abort", fit_at));
        return;
      end
      if (ramp_at < 0) begin
        fail($sformatf("the outputs after sample %0d follow no ramp of the model started at samples %0d to %0d",
                       first_change, first_change - 3, first_change));
        return;
      end
      tb_case_place(fit_at, ramp_at, late);
      what = $sformatf("%0s at %0d", sram_reset ? "sram reset" : "abort", fit_at);
      if (late)
        what = {what, ", caches empty from the sample after step 0"};
      $display("ramp at the pins from sample %0d (%0s), %0d of %0d steps received, every ion as the model to sample %0d",
               ramp_at, what, ramp_received, RAMP_STEPS, fit_last);
      if (ramp_received < RAMP_STEPS)
        fail($sformatf("the links stopped %0d steps into the ramp", ramp_received));
    end

    // first reference event or disarm
    cause = -1;
    for (int index = 0; index < tb_case_op_count() && cause < 0; index++) begin
      void'(tb_case_op(index, at, kind, arg, addr, data, mask, status));
      if ((kind == OP_REFERENCE && arg != 0 && !(arg == 3 && data >= 9990 && data <= 10010)) ||
          (kind == OP_WRITE && addr[19:0] == REG_ARM && data[0] == 1'b0))
        cause = at;
    end
    if (cause < 0)
      return;

    cause_time = loss_edge.size() > 0 ? loss_edge[0] : slot_time(cause);
    find_cut(cause_time, cut, drop);
    stop = cut >= 0 ? cut : length;
    if (cut >= 0) begin
      $display("outputs cut at sample %0d, the links stopped %.0f ns after a PLL lock loss %.0f ns after the last good reference edge",
               cut, slot_time(cut) - drop, drop - cause_time);
      check_zero_after_cut(cut, cause_time);
    end

    find_ramp(cause, -1, 1, stop, first_change, ramp_at, late, ramp_received);
    if (first_change < 0 && cut >= 0) begin
      $display("no ramp step reached the pins before the cut, every ion as the model until then");
      return;
    end
    if (first_change < 0) begin
      fail($sformatf("no ramp at the pins after the cause at sample %0d", cause));
      return;
    end
    if (ramp_at < 0) begin
      fail($sformatf("the outputs after sample %0d follow no ramp of the model started at samples %0d to %0d",
                     first_change, first_change - 3, first_change));
      return;
    end
    $display("ramp at the pins from sample %0d (cause at %0d), %0d of %0d steps received, every ion as the model",
             ramp_at, cause, ramp_received, RAMP_STEPS);
    if (ramp_received < RAMP_STEPS && !(cut >= 0 && ramp_received == cut - ramp_at))
      fail($sformatf("the links stopped %0d steps into the ramp", ramp_received));
  endtask

  // UNDERRUN as read against the run with every ramp cause where it was found
  task automatic check_model_reads();
    longint at;
    int kind, arg, addr, data, mask, status, value, known;
    if (tb_case_placed_open(case_path) == 0) begin
      fail("the model cannot run the case with its ramp causes where they were found");
      return;
    end
    for (int index = 0; index < tb_case_op_count(); index++) begin
      void'(tb_case_op(index, at, kind, arg, addr, data, mask, status));
      if (kind != OP_READ || addr[19:0] != REG_UNDERRUN || !read_result.exists(index))
        continue;
      known = tb_case_moved_read_value(index, value);
      if (known != 1) begin
        if (arg == READ_MODEL)
          fail($sformatf("the model cannot tell UNDERRUN for the read of sample %0d", at));
        continue;
      end
      if (read_result[index][15:0] != value[15:0])
        fail($sformatf("UNDERRUN read for sample %0d returned 0x%04x, the model has 0x%04x", at,
                       read_result[index][15:0], value[15:0]));
      else
        $display("UNDERRUN read for sample %0d returned 0x%04x as the model", at, value[15:0]);
    end
  endtask

  // samples that neither the compare windows nor a ramp fit compared
  task automatic count_uncompared();
    longint missing;
    missing = 0;
    for (longint s = 0; s < length; s++)
      if (!sample_compared.exists(s))
        missing = missing + 1;
    $display("%0d of %0d samples compared with the model, %0d not", length - missing, length, missing);
  endtask

  task automatic check_links();
    realtime earliest, latest, latency_ns;
    int latency_samples;
    for (int link = 0; link < 4; link++) begin
      if (tb_pkg::parity_errors[link] > 0)
        fail($sformatf("link %0d: %0d parity errors", link, tb_pkg::parity_errors[link]));
      if (tb_pkg::clock_errors[link] > 0)
        fail($sformatf("link %0d: %0d frame clock errors", link, tb_pkg::clock_errors[link]));
      if (tb_pkg::status_mismatches[link] > 0)
        fail($sformatf("link %0d: %0d words with unequal lane status", link, tb_pkg::status_mismatches[link]));
      if (tb_pkg::overflows[link] > 0)
        fail($sformatf("link %0d: words past the receive buffer", link));
      if (!tb_pkg::start_seen[link]) begin
        fail($sformatf("link %0d: no frame-start word", link));
        return;
      end
    end

    earliest = tb_pkg::start_time[0];
    latest = earliest;
    for (int link = 1; link < 4; link++) begin
      if (tb_pkg::start_time[link] < earliest)
        earliest = tb_pkg::start_time[link];
      if (tb_pkg::start_time[link] > latest)
        latest = tb_pkg::start_time[link];
    end
    $display("frame-start word skew across the links %.3f ns", latest - earliest);
    if (latest - earliest > SAMPLE_NS - 1.0)
      fail("the ions leave in different sample slots");

    latency_ns = earliest - start_trigger_times[0];
    latency_samples = int'($floor((earliest - first_trigger_sample_time) / SAMPLE_NS + 0.001));
    $display("trigger to first sample at the pins %.1f ns, %0d samples (expected %0d)",
             latency_ns, latency_samples, latency_pins);
    if (latency_pins < 0)
      fail("latency_pins is not set");
    else if (latency_samples != latency_pins)
      fail("trigger-to-first-sample latency differs from the fixed one");
  endtask

  task automatic check_flags();
    logic [31:0] status_value, errors, link_status [2], tag_errors [2];
    logic [19:0] addresses [6];
    addresses = '{REG_STATUS, REG_ERRORS, REG_LINK_STATUS_L, REG_LINK_STATUS_R, REG_TAG_ERRORS_L, REG_TAG_ERRORS_R};
    while (bus_locked)
      #(10.0);
    bus_locked = 1'b1;
    host.batch_clear();
    foreach (addresses[k])
      host.batch_add(1'b0, addresses[k], 32'd0);
    host.batch_run();
    bus_locked = 1'b0;
    foreach (addresses[k])
      if (host.batch_status[k] != 2'd0)
        fail($sformatf("end-of-case read 0x%05x returned status %0d", addresses[k], host.batch_status[k]));
    status_value = host.batch_rdata[0];
    errors = host.batch_rdata[1];
    link_status[0] = host.batch_rdata[2];
    link_status[1] = host.batch_rdata[3];
    tag_errors[0] = host.batch_rdata[4];
    tag_errors[1] = host.batch_rdata[5];
    $display("STATUS 0x%08x ERRORS 0x%08x LINK_STATUS 0x%08x 0x%08x",
             status_value, errors, link_status[0], link_status[1]);
    $display("TAG_ERRORS %0d %0d", tag_errors[0], tag_errors[1]);
    if (misalign_allowed) begin
      $display("misalignment and tag errors not checked from %.0f ns: a reference event or an epoch slip", loss_from);
      return;
    end

    // A misalignment may be left over from a holdover stretch, where the
    // flag watch saw it rise: ERRORS keeps every one, and STATUS and
    // LINK_STATUS keep a phase mismatch until its domain is reset.
    if ((status_value[10] && !stretch_mismatch[0]) || (errors[1] && !stretch_misaligned[0]))
      fail("unexpected dsp misalignment");
    for (int side = 0; side < 2; side++) begin
      logic [31:0] expected;
      if (((status_value[11 + side] || link_status[side][2]) && !stretch_mismatch[1 + side]) ||
          (errors[2 + side] && !stretch_misaligned[1 + side]))
        fail($sformatf("unexpected misalignment on link side %0d", side));
      // a link reset clears the side's count and flag
      expected = link_reset_seen[side] ? 32'd0 : tag_errors_start[side];
      if (tag_errors[side] != expected)
        fail($sformatf("unexpected ring tag errors on link side %0d: TAG_ERRORS %0d, expected %0d", side,
                       tag_errors[side], expected));
      if (link_status[side][3])
        fail($sformatf("LINK_STATUS of link side %0d shows a tag error", side));
    end
    if (errors[8])
      fail("ERRORS bit 8 shows a ring tag error");
  endtask

  // The flash model's protocol errors, and the programs and erases that a
  // case names with +flash_programs and +flash_erases
  task automatic check_flash();
    int expected;
    if (flash.commands > 0)
      $display("flash: %0d commands, %0d page programs, %0d sector erases, %0d page reads, %0d ID reads",
               flash.commands, flash.programs, flash.erases, flash.page_reads, flash.id_reads);
    if (flash.errors > 0)
      fail($sformatf("%0d protocol errors at the flash", flash.errors));
    if ($value$plusargs("flash_programs=%d", expected) && flash.programs != expected)
      fail($sformatf("%0d page programs at the flash, expected %0d", flash.programs, expected));
    if ($value$plusargs("flash_erases=%d", expected) && flash.erases != expected)
      fail($sformatf("%0d sector erases at the flash, expected %0d", flash.erases, expected));
  endtask

  // Nothing is lost on the cable, so a repeated request or a refusal after
  // the hello means the host port dropped or misjudged a request.
  task automatic check_ethernet();
    $display("Ethernet: %0d requests, %0d replies, %0d repeated, %0d refused, %0d ARP and %0d echo replies",
             host.requests, host.replies, host.retries, host.refusals, host.arp_replies, host.echo_replies);
    $display("uploads: %0d segments in %0d segment blocks, %0d by SEG_DATA writes; %0d requests sent beside another",
             host.block_segments, host.blocks_sent, host.written_segments, host.overlapped);
    $display("PHY: %0d frames sent, %0d received, %0d dropped while the link was down; EEPROM: %0d bytes read",
             host.phy.frames_sent, host.phy.frames_received, host.phy.frames_dropped, eeprom.reads);
    if (host.errors > 0)
      fail($sformatf("%0d errors in the frames from the controller", host.errors));
    if (host.phy.errors > 0)
      fail($sformatf("%0d errors at the PHY", host.phy.errors));
    if (eeprom.errors > 0)
      fail($sformatf("%0d errors at the EEPROM", eeprom.errors));
    check_flash();
    if (host.retries > 0)
      fail($sformatf("%0d requests were repeated after the reply timeout", host.retries));
    if (host.refusals > 0 || host.restarts > 0)
      fail($sformatf("%0d requests refused, %0d restarts", host.refusals, host.restarts));
  endtask

  // capture read-back

  localparam logic [19:0] CAPTURE_BASE = 20'h5_0000;
  localparam int CAPTURE_DEPTH = 2048;
  localparam int READBACK_SETTLED = 0;
  localparam int READBACK_RUNNING = 1;
  localparam int READBACK_CUT = 2;

  longint      capture_start [int];
  logic [19:0] readback_address [int][$];
  logic [31:0] readback_value [int][$];

  // The list is handed over whole so that a transport can carry it in a few
  // large requests. The reads go out as posted accesses, in requests of up
  // to 181 with two requests in flight, which "Host register protocol"
  // allows because no read depends on another. A read that stops its
  // request on not ready or error is not checked here: its status comes
  // back to the caller, and the rest of its request is sent again.
  task automatic bus_read_list(input logic [19:0] addresses [$], output logic [31:0] values [$],
                               output logic [1:0] statuses [$]);
    int first, pairs;
    while (bus_locked)
      #(10.0);
    bus_locked = 1'b1;
    host.drain();
    check_results();
    // Each of the two requests in flight waits for its own reply before the
    // next one goes out in its place, so the list runs as two chains of
    // requests. An even number of requests of nearly equal size, each at
    // most 181 reads, gives both chains the same work.
    pairs = (addresses.size() + 2 * 181 - 1) / (2 * 181);
    host.posted_limit = pairs > 0 ? (addresses.size() + 2 * pairs - 1) / (2 * pairs) : 181;
    first = host.posted_write.size();
    // The reads have no sample. A list takes far longer than the write
    // slack, and the model accepts either capture wherever the two meet.
    foreach (addresses[k]) begin
      host.post(1'b0, addresses[k], 32'd0);
      expect_write.push_back(1'b0);
      expect_addr.push_back(addresses[k]);
      expect_data.push_back(32'd0);
      expect_mask.push_back(32'd0);
      expect_status.push_back(-1);
      expect_op.push_back(-1);
      expect_sample.push_back(NO_SAMPLE);
      expect_due.push_back(-1.0);
      expect_posted.push_back($realtime);
    end
    host.post_send();
    host.drain();
    host.posted_limit = 181;
    values = {};
    statuses = {};
    foreach (addresses[k]) begin
      values.push_back(host.posted_rdata[first + k]);
      statuses.push_back(host.posted_status[first + k]);
    end
    bus_locked = 1'b0;
    check_results();
  endtask

  // The write goes alone, after every posted request, and is timed like a
  // posted one because the model places the capture start by its sample.
  task automatic capture_op(input int index, input logic [19:0] addr, input logic [31:0] data, input longint at);
    logic [1:0] status;
    realtime due;
    due = frame_base >= 0 && at >= 0 ? reference.sample_time(dsp_sample(at)) : -1.0;
    bus_write(addr, data, status);
    check_execution(1'b1, addr, data, frame_base >= 0 && at >= 0 ? at : NO_SAMPLE, due, host.batch_session[0],
                    host.batch_request[0], host.batch_position[0], host.batch_reply_time[0]);
    if (status != 2'd0)
      fail($sformatf("CAPTURE_CTRL write for capture %0d returned status %0d", index, status));
  endtask

  // A read-back of a running capture goes from the top address down, so
  // that it meets the capture coming up.
  task automatic readback_op(input int index);
    int ions, first, count, capture, previous, mode;
    longint cut_first, cut_last;
    logic [19:0] addresses [$];
    logic [31:0] values [$];
    logic [1:0] statuses [$];
    int refused;
    if (tb_case_readback(index, ions, first, count, capture, previous, mode, cut_first, cut_last) != 0) begin
      fail($sformatf("read-back %0d cannot be read from the case", index));
      return;
    end
    for (int ion = 0; ion < 8; ion++)
      if (ions[ion])
        for (int j = 0; j < count; j++)
          addresses.push_back(CAPTURE_BASE + 20'(CAPTURE_DEPTH * ion) +
                              20'(mode == READBACK_RUNNING ? first + count - 1 - j : first + j));
    bus_read_list(addresses, values, statuses);
    refused = 0;
    foreach (statuses[k])
      if (statuses[k] != 2'd0) begin
        if (refused < 4)
          $display("capture read 0x%05x returned status %0d", addresses[k], statuses[k]);
        refused = refused + 1;
      end
    if (refused > 0)
      fail($sformatf("%0d of %0d capture reads of read-back %0d did not return ok", refused,
                     addresses.size(), index));
    readback_address[index] = addresses;
    readback_value[index] = values;
    note($sformatf("read-back %0d: %0d reads", index, addresses.size()));
  endtask

  // word a capture that began with `start` leaves at an address; bit 32 set
  // when the model has no such sample
  function automatic logic [32:0] captured_word(input longint start, input logic [19:0] address);
    int i, q, status, ion, k;
    ion = int'(address[13:11]);
    k = int'(address[10:0]);
    if (start < 0 || tb_case_expected(start + k, ion, i, q, status) != 0)
      return {1'b1, 32'd0};
    return {1'b0, q[15:0], i[15:0]};
  endfunction

  // Count the reads that fit one start of the capture and, for a cut, the
  // range of cut addresses they allow (lowest and highest).
  function automatic int readback_fit(input int index, input int mode, input longint start, input longint old_start,
                                      input longint cut_first, input longint cut_last, output int cut_low,
                                      output int cut_high);
    logic [32:0] fresh, old;
    int fits, k;
    fits = 0;
    cut_low = 0;
    cut_high = CAPTURE_DEPTH;
    foreach (readback_value[index][j]) begin
      fresh = captured_word(start, readback_address[index][j]);
      k = int'(readback_address[index][j][10:0]);
      if (mode == READBACK_SETTLED) begin
        if (!fresh[32] && fresh[31:0] == readback_value[index][j])
          fits = fits + 1;
      end else begin
        old = captured_word(old_start, readback_address[index][j]);
        if (mode == READBACK_RUNNING) begin
          if ((!fresh[32] && fresh[31:0] == readback_value[index][j]) ||
              (!old[32] && old[31:0] == readback_value[index][j]))
            fits = fits + 1;
        end else begin
          fits = fits + 1;
          if (fresh[32] || fresh[31:0] != readback_value[index][j])
            cut_high = k < cut_high ? k : cut_high;
          if (old[32] || old[31:0] != readback_value[index][j])
            cut_low = k + 1 > cut_low ? k + 1 : cut_low;
        end
      end
    end
    if (mode == READBACK_CUT) begin
      if (cut_first - start > cut_low)
        cut_low = int'(cut_first - start);
      if (cut_last - start < cut_high)
        cut_high = int'(cut_last - start);
      if (cut_low > cut_high)
        fits = 0;
    end
    return fits;
  endfunction

  task automatic check_readback(input int index);
    int ions, first, count, capture, previous, mode, kind;
    longint cut_first, cut_last, first_start, last_start, old_start, chosen;
    int fits, best_fits, cut_low, cut_high, shown, limits, fresh_count, old_count, differ;
    longint best;
    logic [32:0] fresh, old;
    logic [31:0] value;
    void'(tb_case_readback(index, ions, first, count, capture, previous, mode, cut_first, cut_last));
    if (!readback_value.exists(index)) begin
      fail($sformatf("read-back %0d did not run", index));
      return;
    end
    void'(tb_case_capture(capture, kind, first_start, last_start));
    if (capture_start.exists(capture))
      first_start = capture_start[capture];
    if (capture_start.exists(capture))
      last_start = capture_start[capture];
    old_start = -1;
    if (mode != READBACK_SETTLED) begin
      if (!capture_start.exists(previous)) begin
        fail($sformatf("read-back %0d: the start of the earlier capture %0d is not known", index, previous));
        return;
      end
      old_start = capture_start[previous];
    end

    // the first start in the window that every read fits
    chosen = -1;
    best = first_start;
    best_fits = -1;
    for (longint start = first_start; start <= last_start && chosen < 0; start++) begin
      fits = readback_fit(index, mode, start, old_start, cut_first, cut_last, cut_low, cut_high);
      if (fits == readback_value[index].size())
        chosen = start;
      else if (fits > best_fits) begin
        best = start;
        best_fits = fits;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("read-back %0d of capture %0d fits no start from %0d to %0d", index, capture,
                     first_start, last_start));
      shown = 0;
      foreach (readback_value[index][j]) begin
        fresh = captured_word(best, readback_address[index][j]);
        old = captured_word(old_start, readback_address[index][j]);
        if (shown < 8 && (fresh[32] || fresh[31:0] != readback_value[index][j])) begin
          $display("  start %0d, 0x%05x: read 0x%08x, capture 0x%08x, earlier 0x%08x", best,
                   readback_address[index][j], readback_value[index][j], fresh[31:0], old[31:0]);
          shown = shown + 1;
        end
      end
      return;
    end
    if (mode == READBACK_SETTLED && !capture_start.exists(capture)) begin
      capture_start[capture] = chosen;
      if (kind == 1)
        $display("capture %0d, started by a register write, begins with sample %0d (window %0d to %0d)", capture,
                 chosen, first_start, last_start);
      else
        $display("capture %0d, started at the frame start, begins with sample %0d", capture, chosen);
    end

    // what the reads saw
    limits = 0;
    fresh_count = 0;
    old_count = 0;
    differ = 0;
    foreach (readback_value[index][j]) begin
      value = readback_value[index][j];
      if (value[15:0] == 16'h7FFF || value[15:0] == 16'h8000 || value[31:16] == 16'h7FFF || value[31:16] == 16'h8000)
        limits = limits + 1;
      if (mode != READBACK_SETTLED) begin
        fresh = captured_word(chosen, readback_address[index][j]);
        old = captured_word(old_start, readback_address[index][j]);
        if (fresh[31:0] != old[31:0]) begin
          differ = differ + 1;
          if (value == fresh[31:0])
            fresh_count = fresh_count + 1;
          else
            old_count = old_count + 1;
        end
      end
    end
    if (mode == READBACK_SETTLED)
      $display("read-back %0d: %0d samples equal to capture %0d, %0d at the 16-bit limits", index,
               readback_value[index].size(), capture, limits);
    else begin
      void'(readback_fit(index, mode, chosen, old_start, cut_first, cut_last, cut_low, cut_high));
      $display("read-back %0d: %0d samples from capture %0d or %0d, %0d differ between them, %0d read new, %0d old%s",
               index, readback_value[index].size(), capture, previous, differ, fresh_count, old_count,
               mode == READBACK_CUT ? $sformatf(", cut between addresses %0d and %0d", cut_low, cut_high) : "");
      // A check where both captures agree everywhere would prove nothing.
      if (differ == 0)
        fail($sformatf("read-back %0d cannot tell capture %0d from %0d", index, capture, previous));
      if (mode == READBACK_CUT && (fresh_count == 0 || old_count == 0))
        fail($sformatf("read-back %0d shows no cut: %0d new and %0d old samples", index, fresh_count, old_count));
    end
  endtask

  // settled read-backs first, because they fix the start of a capture
  task automatic check_readbacks();
    int ions, first, count, capture, previous, mode;
    longint cut_first, cut_last;
    int total;
    total = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int index = 0; tb_case_readback(index, ions, first, count, capture, previous, mode, cut_first,
                                           cut_last) == 0; index++)
        if ((mode == READBACK_SETTLED) == (pass == 0)) begin
          check_readback(index);
          total = total + 1;
        end
    if (total > 0)
      $display("%0d capture read-backs checked", total);
  endtask

  // trigger sweep

  // With +trigger_sweep_ps=STEP every start trigger after the first is
  // placed STEP later in its sample than the one before, wrapping at the
  // sample period. With +trigger_window_ends=N the triggers after the first
  // N swept ones go just inside and just outside each end of the synchronous
  // window, WINDOW_END_STEP_NS from it, in the order of window_end_offset.
  localparam realtime WINDOW_END_STEP_NS = 0.05;
  int      sweep_step_ps = -1;
  int      sweep_edges = -1;
  int      start_requests = 0;
  realtime sweep_offset [$];
  realtime trigger_pins_min_ns;
  realtime trigger_pins_max_ns;
  realtime trigger_sync_before_ns;
  realtime trigger_sync_after_ns;
  realtime marker_lead_ns;

  initial begin
    if (!$value$plusargs("trigger_pins_min_ns=%f", trigger_pins_min_ns))
      trigger_pins_min_ns = TRIGGER_PINS_MIN_NS;
    if (!$value$plusargs("trigger_pins_max_ns=%f", trigger_pins_max_ns))
      trigger_pins_max_ns = TRIGGER_PINS_MAX_NS;
    if (!$value$plusargs("trigger_sync_before_ns=%f", trigger_sync_before_ns))
      trigger_sync_before_ns = TRIGGER_SYNC_BEFORE_NS;
    if (!$value$plusargs("trigger_sync_after_ns=%f", trigger_sync_after_ns))
      trigger_sync_after_ns = TRIGGER_SYNC_AFTER_NS;
    if (!$value$plusargs("marker_lead_ns=%f", marker_lead_ns))
      marker_lead_ns = MARKER_LEAD_NS;
  end

  // window end edges: early end inside, early end outside, late end inside,
  // late end outside, as offsets into a sample (the early end sits in the
  // sample before the one it belongs to)
  function automatic realtime window_end_offset(input int index);
    case (index)
      0: return SAMPLE_NS - trigger_sync_before_ns + WINDOW_END_STEP_NS;
      1: return SAMPLE_NS - trigger_sync_before_ns - WINDOW_END_STEP_NS;
      2: return trigger_sync_after_ns - WINDOW_END_STEP_NS;
      default: return trigger_sync_after_ns + WINDOW_END_STEP_NS;
    endcase
  endfunction

  function automatic realtime trigger_offset(input int input_index);
    realtime offset;
    if (sweep_step_ps < 0 && !$value$plusargs("trigger_sweep_ps=%d", sweep_step_ps))
      sweep_step_ps = 0;
    if (sweep_edges < 0 && !$value$plusargs("trigger_window_ends=%d", sweep_edges))
      sweep_edges = 0;
    offset = DSP_CYCLE_NS;
    if (input_index == 0) begin
      if (sweep_edges > 0 && start_requests > sweep_edges)
        offset = window_end_offset(start_requests - 1 - sweep_edges);
      else if (sweep_step_ps > 0 && start_requests > 0) begin
        offset = ((start_requests - 1) * sweep_step_ps) / 1000.0;
        offset = offset - SAMPLE_NS * $floor(offset / SAMPLE_NS);
      end
      sweep_offset.push_back(offset);
      start_requests = start_requests + 1;
    end
    return offset;
  endfunction

  // Latency from each swept trigger edge to the next frame-start word on
  // link 0. Every latency must lie in the asynchronous window. An edge from
  // TRIGGER_SYNC_BEFORE_NS before to TRIGGER_SYNC_AFTER_NS after the start
  // of a sample must come out exactly LATENCY_PINS samples after that start,
  // so an edge late in one sample is counted from the next.
  // The four edges at the ends of the synchronous window. Both inside edges
  // count as synchronous and must come out exactly LATENCY_PINS samples after
  // their sample's start. Both outside edges must not count as synchronous.
  // With ideal pins the capturing dsp edges lie 2 ns beyond the window ends,
  // so an outside edge still comes out LATENCY_PINS samples after the start
  // of the sample whose end it is at, and that is checked too.
  task automatic check_window_ends();
    realtime edge_time, sample_start, word, offset;
    int samples, first, found;
    bit in_window;
    first = 1 + sweep_edges;
    found = 0;
    for (int k = first; k < start_trigger_times.size() && k < sweep_offset.size(); k++) begin
      edge_time = start_trigger_times[k];
      offset = sweep_offset[k];
      sample_start = edge_time - offset;
      if (k - first < 2) begin
        offset = offset - SAMPLE_NS;
        sample_start = sample_start + SAMPLE_NS;
      end
      word = -1.0;
      for (int s = 0; s < tb_pkg::MAX_SAMPLES && word < 0.0; s++)
        if (tb_pkg::lane_valid[0][s] && tb_pkg::lane_word[0][s][16] && tb_pkg::word_time[0][s] > edge_time)
          word = tb_pkg::word_time[0][s];
      if (word < 0.0)
        continue;
      samples = int'($floor((word - sample_start) / SAMPLE_NS + 0.001));
      in_window = offset >= -trigger_sync_before_ns && offset <= trigger_sync_after_ns;
      $display("window end edge %0d: %.3f ns from the start of its sample, %s the synchronous window, %0d samples",
               k - first, offset, in_window ? "inside" : "outside", samples);
      if (in_window != ((k - first) % 2 == 0))
        fail($sformatf("window end edge %0d at %.3f ns is %s the window, expected %s", k - first, offset,
                       in_window ? "inside" : "outside", (k - first) % 2 == 0 ? "inside" : "outside"));
      if (samples != latency_pins)
        fail($sformatf("window end edge %0d at %.3f ns: %0d samples, expected %0d", k - first, offset, samples,
                       latency_pins));
      found = found + 1;
    end
    if (found != 4)
      fail($sformatf("%0d of the four window end edges were placed and timed", found));
  endtask

  task automatic check_trigger_sweep();
    realtime edge_time, sample_start, word, latency_ns, lowest, highest, covered, offset;
    int samples, checked, exact, outside;
    if (sweep_step_ps <= 0)
      return;
    if (trigger_pins_min_ns < 0 || trigger_pins_max_ns < 0 || trigger_sync_before_ns < 0 || trigger_sync_after_ns < 0) begin
      fail("the trigger windows of latency.svh are not set");
      return;
    end
    checked = 0;
    exact = 0;
    outside = 0;
    lowest = 1.0e9;
    highest = 0.0;
    covered = 0.0;
    for (int k = 1; k < start_trigger_times.size() && k < sweep_offset.size(); k++) begin
      edge_time = start_trigger_times[k];
      sample_start = edge_time - sweep_offset[k];
      word = -1.0;
      for (int s = 0; s < tb_pkg::MAX_SAMPLES && word < 0.0; s++)
        if (tb_pkg::lane_valid[0][s] && tb_pkg::lane_word[0][s][16] && tb_pkg::word_time[0][s] > edge_time)
          word = tb_pkg::word_time[0][s];
      if (word < 0.0) begin
        fail($sformatf("no frame-start word after the trigger at %.3f ns", edge_time));
        continue;
      end
      latency_ns = word - edge_time;
      offset = sweep_offset[k];
      if (offset >= SAMPLE_NS - trigger_sync_before_ns) begin
        offset = offset - SAMPLE_NS;
        sample_start = sample_start + SAMPLE_NS;
      end
      samples = int'($floor((word - sample_start) / SAMPLE_NS + 0.001));
      note($sformatf("trigger %.3f ns from the start of its sample: %.3f ns, %0d samples", offset, latency_ns, samples));
      checked = checked + 1;
      if (sweep_offset[k] > covered)
        covered = sweep_offset[k];
      if (latency_ns < lowest)
        lowest = latency_ns;
      if (latency_ns > highest)
        highest = latency_ns;
      if (latency_ns < trigger_pins_min_ns - 0.01 || latency_ns > trigger_pins_max_ns + 0.01) begin
        fail($sformatf("trigger %.3f ns into its sample: latency %.3f ns outside %.1f to %.1f ns",
                       sweep_offset[k], latency_ns, trigger_pins_min_ns, trigger_pins_max_ns));
        outside = outside + 1;
      end
      if (offset >= -trigger_sync_before_ns && offset <= trigger_sync_after_ns) begin
        exact = exact + 1;
        if (samples != latency_pins)
          fail($sformatf("trigger %.3f ns from the start of its sample: %0d samples, expected %0d", offset,
                         samples, latency_pins));
      end
    end
    $display("trigger sweep: %0d edges from 0 to %.3f ns into the sample, latency %.3f to %.3f ns, %0d in the synchronous window",
             checked, covered, lowest, highest, exact);
    if (sweep_edges > 0)
      check_window_ends();
    if (covered + sweep_step_ps / 1000.0 < SAMPLE_NS - 0.001)
      fail($sformatf("the trigger sweep covers only %.3f ns of the sample", covered));
    if (exact == 0)
      fail("no swept trigger fell in the synchronous window");
  endtask

  // markers

  realtime marker_rise [2][$];
  realtime marker_fall [2][$];

  always @(posedge marker[0]) if (tb_pkg::collect) marker_rise[0].push_back($realtime);
  always @(negedge marker[0]) if (tb_pkg::collect) marker_fall[0].push_back($realtime);
  always @(posedge marker[1]) if (tb_pkg::collect) marker_rise[1].push_back($realtime);
  always @(negedge marker[1]) if (tb_pkg::collect) marker_fall[1].push_back($realtime);

  // one marker edge expected at `at`, within 0.1 ns
  function automatic bit marker_edge_at(input int index, input bit rising, input realtime at);
    if (rising) begin
      foreach (marker_rise[index][k])
        if (marker_rise[index][k] > at - 0.1 && marker_rise[index][k] < at + 0.1)
          return 1'b1;
    end else begin
      foreach (marker_fall[index][k])
        if (marker_fall[index][k] > at - 0.1 && marker_fall[index][k] < at + 0.1)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Marker 0 is high for the sample of every frame start and marker 1 for
  // every sample with a gate active, each MARKER_LEAD_NS ahead of the first
  // bit of the same sample's word at the link pins. Both directions are
  // checked: every link edge has its marker edge and no marker edge is left.
  task automatic check_markers();
    int edges [2], marker_edges [2], missing;
    bit now_bit, before_bit, before_valid;
    realtime at;
    if (marker_lead_ns < 0) begin
      fail("MARKER_LEAD_NS is not set");
      return;
    end
    if (misalign_allowed) begin
      $display("markers not compared: a reference event or an epoch slip in this case stops the links while dsp runs on");
      return;
    end
    foreach (stretch_first[k])
      $display("markers not compared from %.0f ns to %0s, the holdover stretch of %0s", stretch_first[k],
               stretch_last[k] < 0.0 ? "the end" : $sformatf("%.0f ns", stretch_last[k]), stretch_cause[k]);
    missing = 0;
    edges[0] = 0;
    edges[1] = 0;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      before_valid = 1'b0;
      before_bit = 1'b0;
      for (int s = 0; s < tb_pkg::MAX_SAMPLES; s++) begin
        if (!tb_pkg::lane_valid[0][s]) begin
          before_valid = 1'b0;
          continue;
        end
        now_bit = tb_pkg::lane_word[0][s][16 + bit_index];
        at = tb_pkg::word_time[0][s] - marker_lead_ns;
        // the first word stored is a frame start, so marker 1 may rise there
        if (s == 0)
          before_valid = 1'b1;
        // inside a stretch the bit is followed but its edges not checked
        if (before_valid && now_bit != before_bit && stretch_at(at) < 0) begin
          edges[bit_index] = edges[bit_index] + 1;
          if (!marker_edge_at(bit_index, now_bit, at)) begin
            if (missing < 6)
              $display("marker %0d: no %s edge at %.3f ns for sample %0d", bit_index, now_bit ? "rising" : "falling",
                       at, s);
            missing = missing + 1;
          end
        end
        before_bit = now_bit;
        before_valid = 1'b1;
      end
    end
    for (int index = 0; index < 2; index++) begin
      marker_edges[index] = 0;
      foreach (marker_rise[index][k])
        if (stretch_at(marker_rise[index][k]) < 0)
          marker_edges[index] = marker_edges[index] + 1;
      foreach (marker_fall[index][k])
        if (stretch_at(marker_fall[index][k]) < 0)
          marker_edges[index] = marker_edges[index] + 1;
    end
    $display("markers: %0d frame-start and %0d gate-active edges on link 0, markers %.3f ns ahead; marker edges %0d %0d",
             edges[0], edges[1], marker_lead_ns, marker_edges[0], marker_edges[1]);
    if (missing > 0)
      fail($sformatf("%0d link edges have no marker edge %.3f ns ahead", missing, marker_lead_ns));
    if (edges[0] != marker_edges[0])
      fail($sformatf("marker 0 has %0d edges, link 0 %0d", marker_edges[0], edges[0]));
    if (edges[1] != marker_edges[1])
      fail($sformatf("marker 1 has %0d edges, link 0 %0d", marker_edges[1], edges[1]));
    if (edges[0] == 0)
      fail("no frame-start edge to time the markers against");
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us))
      limit_us = 20000.0;
    #(limit_us * 1000.0);
    $display("%t FAIL: simulation time limit of %.0f us", $realtime, limit_us);
    $display("TB FAIL %s", case_name);
    $fatal(1);
  end

  initial begin : main
    longint end_sample;
    if (!$value$plusargs("latency_start=%d", latency_start))
      latency_start = LATENCY_START;
    if (!$value$plusargs("latency_wait=%d", latency_wait))
      latency_wait = LATENCY_WAIT;
    if (!$value$plusargs("latency_pins=%d", latency_pins))
      latency_pins = LATENCY_PINS;
    if (!$value$plusargs("ref_good_ns=%d", ref_good_ns))
      ref_good_ns = REF_GOOD_NS;
    if (!$value$plusargs("ref_gate_ns=%d", ref_gate_ns))
      ref_gate_ns = REF_GATE_NS;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    if ($test$plusargs("bulk_accesses")) begin
      bulk_accesses = 1'b1;
      $display("accesses in bulk: executed, not timed against the write slack");
    end
    if ($value$plusargs("divider_phase=%d", ecp5_sim_hooks::divider_phase))
      $display("CLKDIVF start phase forced to %0d", ecp5_sim_hooks::divider_phase);

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("TB FAIL no +case= given");
      $fatal(1);
    end
    case_name = case_path;
    if (tb_case_open(case_path) == 0) begin
      $display("TB FAIL %s: the model cannot load the case", case_name);
      $fatal(1);
    end
    length = tb_case_length();
    $display("case %s: %0d samples, %0d operations", case_name, length, tb_case_op_count());

    bring_up();
    flag_watch = 1'b1;
    tb_pkg::sample_ns = reference.period / 3.0;
`ifndef AMBER_NETLIST
    if ($value$plusargs("sram_check_skew=%d", sram_check_skew))
      $display("sram reset check: the %0s taken a cycle late", sram_check_skew > 0 ? "ready flag" : "flush requests");
    if ($value$plusargs("cache_full_count=%d", cache_full_count))
      $display("full-cache check at a fill count of %0d", cache_full_count);
    if ($value$plusargs("descriptor_full_count=%d", descriptor_full_count))
      $display("full descriptor FIFO check at a fill count of %0d", descriptor_full_count);
    sram_checking = 1'b1;
`endif
    if ($value$plusargs("sram_reset_cycle=%d", sram_reset_cycle))
      $display("sram resets forced after sram edge %0d of their sample", sram_reset_cycle);
    if ($value$plusargs("start_after_armed=%d", armed_start_cycles)) begin
`ifdef AMBER_NETLIST
      fail("+start_after_armed watches armed_dsp, which the netlist does not show");
`else
      fork
        watch_armed();
      join_none
`endif
    end
    if (failures == 0)
      run_operations();

    if (frame_base < 0) begin
      fail("no start trigger was given");
    end else begin
      end_sample = frame_base + (latency_pins > 0 ? latency_pins : 0) + length + 16;
      wait_for_sample(end_sample, 0.0, "end of case");
      #(2000.0);
      tb_pkg::collect = 1'b0;
      check_flags();
      check_links();
      check_zero_runs();
      check_active_runs();
      check_loss_times();
      check_ramp();
      check_model_reads();
      check_hooks();
      dump_ion();
      compare_samples();
      count_uncompared();
      check_readbacks();
      check_trigger_sweep();
      check_markers();
      check_armed_start();
    end
    show_stretches();
    show_runs();
    check_lost_words();
    check_sram_resets();
    if (late_ops > 0)
      fail($sformatf("%0d operations came late; give the case more time between them", late_ops));
    if (timed_accesses > 0)
      $display("%0d accesses timed against the write slack, the latest %.0f ns (%.1f samples) after its sample: %s",
               timed_accesses, latest_delay, latest_delay / SAMPLE_NS, latest_access);
    if (late_accesses > 0)
      fail($sformatf("%0d accesses executed more than %.0f samples after their sample", late_accesses,
                     WRITE_SLACK_NS / SAMPLE_NS));
    check_ethernet();
    if (sram.violations > 0)
      fail($sformatf("%0d SRAM setup or hold violations", sram.violations));
    $display("SRAM %0d reads, %0d writes, %0d reads of unwritten words", sram.reads, sram.writes,
             sram.unwritten_reads);

    if (failures == 0) begin
      $display("TB PASS %s", case_name);
      $finish;
    end else begin
      $display("TB FAIL %s (%0d failures)", case_name, failures);
      $fatal(1);
    end
  end

endmodule

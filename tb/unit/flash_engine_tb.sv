`timescale 1ns / 1ps
// Flash engine against the flash model: a full-size image through erase,
// program and read-back, every refusal, the JEDEC ID, the status bits, the
// poll limit and the timed-out state, and factory-layout updates cut short.
// The image alone takes 146 M ctl cycles of SPI traffic, so this bench is
// built optimized, which brings it from about 12 minutes to one or two.
// build: -MAKEFLAGS OPT_FAST=-O3
module flash_engine_tb;

  localparam logic [6:0] FLASH_ADDR = 7'h10;
  localparam logic [6:0] FLASH_CMD = 7'h11;
  localparam logic [6:0] FLASH_STATUS = 7'h12;
  localparam logic [6:0] FLASH_ID = 7'h13;
  localparam logic [6:0] FLASH_BUFFER = 7'h40;

  localparam int READ_ID = 1;
  localparam int READ_PAGE = 2;
  localparam int PROGRAM = 3;
  localparam int ERASE = 4;

  localparam logic [23:0] JEDEC_ID = 24'hEF4018;

  // An LFE5U-85F image is about 2.2 MB, which spans 34 sectors.
  localparam int unsigned IMAGE_BYTES = 2_200_000;
  localparam int unsigned IMAGE_SEED = 32'h0085_0756;
  localparam int unsigned SLOT_BYTES = 32'h40_0000;

  // The poll limit is 4 s at 50 MHz in the design. Here it is cut to
  // 40 us, which is still ten times the erase time given to the model.
  localparam int POLL_LIMIT_CYCLES = 2000;
  localparam realtime PROGRAM_NS = 1200.0;
  localparam realtime ERASE_NS = 4000.0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #10 clk = 1'b1;
    #10 clk = 1'b0;
  end

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [6:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic flash_sck, flash_cs_n, flash_mosi;
  wire  flash_miso;

  pullup (flash_miso);

  flash_engine #(
    .POLL_LIMIT_CYCLES(POLL_LIMIT_CYCLES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .spi_clk(flash_sck),
    .spi_cs_n(flash_cs_n),
    .spi_mosi(flash_mosi),
    .spi_miso(flash_miso)
  );

  flash_model #(
    .JEDEC_ID(JEDEC_ID),
    .PROGRAM_NS(PROGRAM_NS),
    .ERASE_NS(ERASE_NS)
  ) flash (
    .sck(flash_sck),
    .cs_n(flash_cs_n),
    .mosi(flash_mosi),
    .miso(flash_miso)
  );

  int failures = 0;
  string plant;

  task automatic fail(input string message);
    $display("%t FAIL: %s", $realtime, message);
    failures = failures + 1;
  endtask

  // register port

  int accesses = 0;

  // The engine answers in the request cycle, so the answer is taken just
  // before the clock edge that ends the request. Accesses follow each other
  // in consecutive cycles.
  realtime free_at = -1.0;

  task automatic access(input bit write, input logic [6:0] address, input logic [31:0] wdata,
                        output bit error, output logic [31:0] rdata);
    if ($realtime != free_at)
      @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    #5;
    error = reg_error;
    rdata = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
    free_at = $realtime;
    accesses = accesses + 1;
  endtask

  task automatic write_ok(input logic [6:0] address, input logic [31:0] value);
    bit error;
    logic [31:0] rdata;
    access(1'b1, address, value, error, rdata);
    if (error)
      fail($sformatf("write of 0x%08x to 0x%02x answered error", value, address));
  endtask

  task automatic write_refused(input string what, input logic [6:0] address, input logic [31:0] value);
    bit error;
    logic [31:0] rdata;
    access(1'b1, address, value, error, rdata);
    if (!error)
      fail($sformatf("%s: write of 0x%08x to 0x%02x answered ok, expected error", what, value, address));
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] value);
    bit error;
    access(1'b0, address, 32'd0, error, value);
    if (error)
      fail($sformatf("read of 0x%02x answered error", address));
  endtask

  task automatic expect_read(input string what, input logic [6:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, value,
                     expected, mask));
  endtask

  // commands

  logic [31:0] last_status;
  int          busy_reads;
  bit          saw_write_enabled;

  // Writes FLASH_CMD and checks the status in the cycle after: busy set,
  // done and error clear.
  task automatic start(input string what, input int code);
    write_ok(FLASH_CMD, 32'(code));
    read(FLASH_STATUS, last_status);
    if (last_status[3:0] != 4'b0001)
      fail($sformatf("%s: FLASH_STATUS 0x%08x right after command %0d, expected busy alone", what, last_status,
                     code));
  endtask

  // Polls about every 500 ns. A wait of one delay rather than a count of
  // clock edges keeps the bench within a minute.
  task automatic wait_done(input string what, input int limit_cycles = 200_000);
    int cycles;
    busy_reads = 0;
    saw_write_enabled = 1'b0;
    cycles = 0;
    do begin
      #(490.0);
      read(FLASH_STATUS, last_status);
      cycles = cycles + 25;
      if (last_status[0]) begin
        busy_reads = busy_reads + 1;
        if (last_status[15:8] == 8'h03)
          saw_write_enabled = 1'b1;
      end
    end while (last_status[0] && cycles < limit_cycles);
    if (last_status[0])
      fail($sformatf("%s: still busy after %0d cycles", what, cycles));
    else if (!last_status[1])
      fail($sformatf("%s: FLASH_STATUS 0x%08x at the end, done clear", what, last_status));
  endtask

  task automatic run(input string what, input int code, input bit expect_error = 1'b0);
    start(what, code);
    wait_done(what);
    if (last_status[3] != expect_error)
      fail($sformatf("%s: FLASH_STATUS 0x%08x, error bit expected %0d", what, last_status, expect_error));
    if (!expect_error && (code == PROGRAM || code == ERASE) && last_status[15:8] != 8'h00)
      fail($sformatf("%s: flash status 0x%02x as last read, expected ready with write enable clear", what,
                     last_status[15:8]));
  endtask

  function automatic logic [31:0] image_word(input int unsigned page_address, input int k);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) begin
      int unsigned at;
      at = page_address + 4 * k + b;
      word[8 * b +: 8] = at < IMAGE_BYTES ? flash.pattern_byte(IMAGE_SEED, at) : 8'hFF;
    end
    return word;
  endfunction

  task automatic fill_buffer(input int unsigned page_address, input int unsigned seed);
    for (int k = 0; k < 64; k++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++)
        word[8 * b +: 8] = flash.pattern_byte(seed, page_address + 4 * k + b);
      write_ok(FLASH_BUFFER + 7'(k), word);
    end
  endtask

  // the page at FLASH_ADDR into the buffer, compared word by word
  task automatic read_page_compare(input string what, input logic [31:0] expected [64], output int mismatches);
    logic [31:0] value;
    run(what, READ_PAGE);
    mismatches = 0;
    for (int k = 0; k < 64; k++) begin
      read(FLASH_BUFFER + 7'(k), value);
      if (value !== expected[k]) begin
        if (mismatches == 0)
          $display("%t %s: buffer word %0d reads 0x%08x, expected 0x%08x", $realtime, what, k, value,
                   expected[k]);
        mismatches = mismatches + 1;
      end
    end
  endtask

  // checks

  task automatic check_reset();
    expect_read("after reset", FLASH_STATUS, 32'd0);
    expect_read("after reset", FLASH_ADDR, 32'd0);
    expect_read("after reset", FLASH_ID, 32'd0);
    for (int k = 0; k < 64; k += 21)
      expect_read("after reset", FLASH_BUFFER + 7'(k), 32'd0);
    if (flash_cs_n !== 1'b1)
      fail($sformatf("flash_cs_n is %b after reset", flash_cs_n));
  endtask

  task automatic check_identity();
    write_ok(FLASH_ADDR, 32'hFF12_3456);
    expect_read("FLASH_ADDR bits 7:0 and 31:24", FLASH_ADDR, 32'h0012_3400);
    run("read ID", READ_ID);
    expect_read("read ID", FLASH_ID, {8'd0, JEDEC_ID});
    if (flash.id_reads != 1)
      fail($sformatf("%0d JEDEC ID reads at the flash, expected 1", flash.id_reads));
    $display("JEDEC ID 0x%06x, SCK period %.1f ns", JEDEC_ID, flash.min_sck_ns);
    if (flash.min_sck_ns < 79.9)
      fail($sformatf("shortest SCK period %.1f ns, ctl/4 is 80 ns", flash.min_sck_ns));
  endtask

  localparam logic [31:0] FALLBACK_ADDRESSES [4] = '{32'h40_0000, 32'h40_00FF, 32'h7F_0000, 32'hFF_FF00};

  // Every refused write answers error, sets refused and changes nothing,
  // and the next accepted write clears refused.
  task automatic check_refusals();
    logic [31:0] saved [64];
    logic [31:0] value;
    longint unsigned fallback_digest, slot_digest;
    int programs, erases, mismatches;

    // codes other than 1 to 4, while idle
    write_ok(FLASH_ADDR, 32'h0001_0000);
    foreach (saved[k])
      saved[k] = 32'hA500_0000 + 32'(k);
    for (int k = 0; k < 64; k++)
      write_ok(FLASH_BUFFER + 7'(k), saved[k]);
    programs = flash.programs;
    erases = flash.erases;
    for (int code = 0; code < 8; code++)
      if (code == 0 || code > 4) begin
        write_refused($sformatf("code %0d", code), FLASH_CMD, 32'(code));
        expect_read($sformatf("after code %0d", code), FLASH_STATUS, 32'h6, 32'hF);
      end
    write_refused("code 3 in bits 31:3 with 0 in 2:0", FLASH_CMD, 32'hFFFF_FFF8);
    write_ok(FLASH_ADDR, 32'h0001_0000);
    expect_read("accepted write after a bad code", FLASH_STATUS, 32'h2, 32'hF);

    // program and erase outside the update slot, the flash unchanged
    flash.preload_pattern(SLOT_BYTES, 65536, 32'h0060_1DE4);
    flash.preload_pattern(32'hFF_0000, 65536, 32'h0060_1DE5);
    fallback_digest = flash.digest(SLOT_BYTES, 65536) ^ flash.digest(32'hFF_0000, 65536);
    slot_digest = flash.digest(0, SLOT_BYTES);
    foreach (FALLBACK_ADDRESSES[k]) begin
      write_ok(FLASH_ADDR, FALLBACK_ADDRESSES[k]);
      write_refused($sformatf("program at 0x%06x", FALLBACK_ADDRESSES[k]), FLASH_CMD, PROGRAM);
      expect_read("after a program outside the slot", FLASH_STATUS, 32'h6, 32'hF);
      write_ok(FLASH_ADDR, FALLBACK_ADDRESSES[k]);
      write_refused($sformatf("erase at 0x%06x", FALLBACK_ADDRESSES[k]), FLASH_CMD, ERASE);
      expect_read("after an erase outside the slot", FLASH_STATUS, 32'h6, 32'hF);
      expect_read("FLASH_ADDR after a refused command", FLASH_ADDR, FALLBACK_ADDRESSES[k] & 32'hFF_FF00);
    end
    #(2.0 * ERASE_NS);
    if (flash.programs != programs || flash.erases != erases || flash.commands != 1)
      fail($sformatf("refused commands reached the flash: %0d programs, %0d erases, %0d commands in all",
                     flash.programs - programs, flash.erases - erases, flash.commands));
    if ((flash.digest(SLOT_BYTES, 65536) ^ flash.digest(32'hFF_0000, 65536)) != fallback_digest
        || flash.digest(0, SLOT_BYTES) != slot_digest)
      fail("the flash changed after refused commands");
    for (int k = 0; k < 64; k++)
      expect_read("buffer after refused commands", FLASH_BUFFER + 7'(k), saved[k]);

    // reads are not limited to the slot
    write_ok(FLASH_ADDR, 32'hFF_FF00);
    for (int k = 0; k < 64; k++)
      saved[k] = {flash.peek(32'hFF_FF00 + 4 * k + 3), flash.peek(32'hFF_FF00 + 4 * k + 2),
                   flash.peek(32'hFF_FF00 + 4 * k + 1), flash.peek(32'hFF_FF00 + 4 * k)};
    read_page_compare("read page of the last page", saved, mismatches);
    if (mismatches != 0)
      fail($sformatf("read page at 0xFFFF00: %0d words differ", mismatches));

    // the last sector and page of the slot are taken
    write_ok(FLASH_ADDR, SLOT_BYTES - 65536);
    run("erase of the slot's last sector", ERASE);
    write_ok(FLASH_ADDR, SLOT_BYTES - 256);
    fill_buffer(SLOT_BYTES - 256, 32'h0005_1A57);
    run("program of the slot's last page", PROGRAM);
    flash.check_pattern("last page of the slot", SLOT_BYTES - 256, 256, 32'h0005_1A57, mismatches);
    if (mismatches != 0)
      fail($sformatf("last page of the slot: %0d bytes differ", mismatches));
    if ((flash.digest(SLOT_BYTES, 65536) ^ flash.digest(32'hFF_0000, 65536)) != fallback_digest)
      fail("the fallback region changed with the slot's last page");

    // writes while busy: a program running from the buffer
    write_ok(FLASH_ADDR, 32'h0001_0000);
    run("erase for the busy checks", ERASE);
    fill_buffer(32'h0001_0000, 32'h00B0_5700);
    flash.program_ns = 20000.0;
    start("program for the busy checks", PROGRAM);
    write_refused("FLASH_CMD while busy", FLASH_CMD, READ_ID);
    expect_read("FLASH_STATUS after FLASH_CMD while busy", FLASH_STATUS, 32'h5, 32'hF);
    write_refused("FLASH_ADDR while busy", FLASH_ADDR, 32'h0002_0000);
    expect_read("FLASH_ADDR while busy", FLASH_ADDR, 32'h0001_0000);
    write_refused("buffer word 0 while busy", FLASH_BUFFER, 32'h0BAD_0BAD);
    write_refused("buffer word 63 while busy", FLASH_BUFFER + 7'd63, 32'h0BAD_0BAD);
    write_refused("program while busy", FLASH_CMD, PROGRAM);
    write_refused("erase while busy", FLASH_CMD, ERASE);
    expect_read("FLASH_STATUS after buffer writes while busy", FLASH_STATUS, 32'h5, 32'hF);
    wait_done("program for the busy checks");
    flash.program_ns = PROGRAM_NS;
    if (last_status[3:0] != 4'b0110)
      fail($sformatf("FLASH_STATUS 0x%08x after the busy checks, expected done and refused", last_status));
    if (!saw_write_enabled)
      fail("FLASH_STATUS bits 15:8 never showed the flash busy with write enable during a program");
    flash.check_pattern("page programmed around the busy writes", 32'h0001_0000, 256, 32'h00B0_5700,
                        mismatches);
    if (mismatches != 0)
      fail($sformatf("writes refused while busy changed the page: %0d bytes differ", mismatches));
    flash.check_value("page after the busy checks", 32'h0001_0100, 256, 8'hFF, mismatches);
    if (mismatches != 0)
      fail("a refused FLASH_ADDR write moved the program");
    read(FLASH_BUFFER, value);
    if (value == 32'h0BAD_0BAD)
      fail("buffer word 0 took a write while busy");
    write_ok(FLASH_ADDR, 32'h0001_0000);
    expect_read("refused cleared by an accepted write", FLASH_STATUS, 32'h2, 32'hF);
  endtask

  // The whole image is erased, programmed and read back.
  task automatic check_image();
    int pages, sectors, mismatches, total, erases, programs;
    logic [31:0] expected [64];
    realtime started;
    started = $realtime;
    pages = (IMAGE_BYTES + 255) / 256;
    sectors = (IMAGE_BYTES + 65535) / 65536;
    flash.preload_pattern(0, 256, 32'h0BAD_F00D);
    flash.preload_pattern(IMAGE_BYTES - 256, 256, 32'h0BAD_F00D);
    erases = flash.erases;
    programs = flash.programs;
    for (int s = 0; s < sectors; s++) begin
      write_ok(FLASH_ADDR, 32'(s) << 16);
      run($sformatf("erase of sector %0d", s), ERASE);
    end
    flash.check_value("slot after erase", 0, sectors * 65536, 8'hFF, mismatches);
    if (mismatches != 0)
      fail($sformatf("%0d bytes not erased", mismatches));

    for (int p = 0; p < pages; p++) begin
      write_ok(FLASH_ADDR, 32'(p) << 8);
      for (int k = 0; k < 64; k++)
        write_ok(FLASH_BUFFER + 7'(k), image_word(p * 256, k));
      run($sformatf("program of page %0d", p), PROGRAM);
    end
    if (plant == "flip_byte")
      flash.poke(IMAGE_BYTES / 2, flash.peek(IMAGE_BYTES / 2) ^ 8'h10);

    total = 0;
    for (int p = 0; p < pages; p++) begin
      write_ok(FLASH_ADDR, 32'(p) << 8);
      for (int k = 0; k < 64; k++)
        expected[k] = image_word(p * 256, k);
      read_page_compare($sformatf("read-back of page %0d", p), expected, mismatches);
      total = total + mismatches;
    end
    flash.check_pattern("image in the flash", 0, IMAGE_BYTES, IMAGE_SEED, mismatches);
    $display("image of %0d bytes: %0d sectors erased, %0d pages programmed and read back, %0d words and %0d bytes differ, %.3f ms",
             IMAGE_BYTES, flash.erases - erases, flash.programs - programs, total, mismatches,
             ($realtime - started) / 1.0e6);
    if (total != 0 || mismatches != 0)
      fail($sformatf("image read-back: %0d buffer words and %0d flash bytes differ", total, mismatches));
    if (flash.erases - erases != sectors || flash.programs - programs != pages)
      fail($sformatf("%0d erases and %0d programs at the flash, expected %0d and %0d", flash.erases - erases,
                     flash.programs - programs, sectors, pages));
  endtask

  // A page programmed over old data holds old & new.
  task automatic check_overprogram();
    int mismatches;
    logic [31:0] expected [64];
    write_ok(FLASH_ADDR, 32'h0003_0000);
    run("erase before the overprogram", ERASE);
    fill_buffer(32'h0003_0000, 32'h0000_0A01);
    run("first program", PROGRAM);
    fill_buffer(32'h0003_0000, 32'h0000_0A02);
    run("program over old data", PROGRAM);
    for (int k = 0; k < 64; k++)
      for (int b = 0; b < 4; b++)
        expected[k][8 * b +: 8] = flash.pattern_byte(32'h0000_0A01, 32'h0003_0000 + 4 * k + b)
                                  & flash.pattern_byte(32'h0000_0A02, 32'h0003_0000 + 4 * k + b);
    read_page_compare("page programmed twice", expected, mismatches);
    if (mismatches != 0)
      fail($sformatf("page programmed twice: %0d words are not old & new", mismatches));
  endtask

  // timed out

  localparam int POLL_PERIOD_CYCLES = 74;
  localparam int GAP_CYCLES = 9;
  localparam realtime CYCLE_NS = 20.0;

  // Reads FLASH_STATUS every cycle until the bits under mask equal value,
  // and returns the cycles taken, or -1 after limit cycles.
  task automatic status_within(input logic [31:0] mask, input logic [31:0] value, input int limit,
                               output int cycles);
    realtime started;
    started = $realtime;
    cycles = -1;
    do begin
      read(FLASH_STATUS, last_status);
      if ((last_status & mask) == value) begin
        cycles = int'(($realtime - started) / CYCLE_NS);
        break;
      end
    end while ($realtime - started < limit * CYCLE_NS);
  endtask

  task automatic expect_status(input string what, input logic [4:0] bits, input logic [7:0] flash_status = 8'h00,
                               input bit check_flash = 1'b0);
    read(FLASH_STATUS, last_status);
    if (last_status[4:0] != bits || last_status[31:16] != 16'd0 || last_status[7:5] != 3'd0
        || (check_flash && last_status[15:8] != flash_status))
      fail($sformatf("%s: FLASH_STATUS 0x%08x, expected bits 4:0 %05b%s", what, last_status, bits,
                     check_flash ? $sformatf(" and flash status %02xh", flash_status) : ""));
  endtask

  // The frames the flash model logged since start_log(): write enable, the
  // program or erase frame, then status reads alone, each after a gap of 9
  // cycles and each 74 cycles after the one before.
  task automatic check_frames(input string what, input logic [7:0] opcode, input int bits);
    realtime gap_min, gap_max;
    int polls;
    flash.logging = 1'b0;
    gap_min = 1.0e9;
    gap_max = 0.0;
    polls = 0;
    if (flash.logged == flash.LOG_FRAMES)
      fail($sformatf("%s: frame log full", what));
    if (flash.logged < 3 || flash.log_opcode[0] != 8'h06 || flash.log_bits[0] != 8
        || flash.log_opcode[1] != opcode || flash.log_bits[1] != bits)
      fail($sformatf("%s: %0d frames, the first two %02xh of %0d bits and %02xh of %0d bits", what, flash.logged,
                     flash.log_opcode[0], flash.log_bits[0], flash.log_opcode[1], flash.log_bits[1]));
    for (int k = 1; k < flash.logged; k++) begin
      if (flash.log_gap[k] < gap_min)
        gap_min = flash.log_gap[k];
      if (flash.log_gap[k] > gap_max)
        gap_max = flash.log_gap[k];
      if (k < 2)
        continue;
      polls = polls + 1;
      if (flash.log_opcode[k] != 8'h05 || flash.log_bits[k] != 16)
        fail($sformatf("%s: frame %0d at %.0f ns is %02xh of %0d bits, expected a status read", what, k,
                       flash.log_start[k], flash.log_opcode[k], flash.log_bits[k]));
      if (k > 2 && flash.log_start[k] - flash.log_start[k - 1] != POLL_PERIOD_CYCLES * CYCLE_NS)
        fail($sformatf("%s: status read %0d starts %.1f ns after the one before, expected %.1f", what, k,
                       flash.log_start[k] - flash.log_start[k - 1], POLL_PERIOD_CYCLES * CYCLE_NS));
    end
    $display("%s: %0d status reads, chip select high %.0f to %.0f ns between frames", what, polls, gap_min,
             gap_max);
    if (gap_min < 8 * CYCLE_NS || gap_min != GAP_CYCLES * CYCLE_NS || gap_max != GAP_CYCLES * CYCLE_NS)
      fail($sformatf("%s: chip select high %.0f to %.0f ns between frames, expected %.0f ns", what, gap_min,
                     gap_max, GAP_CYCLES * CYCLE_NS));
  endtask

  // A flash stays busy past the poll limit. The command ends timed out, the
  // engine sends nothing but status reads and refuses every write until the
  // flash is ready, then clears timed out by itself and runs the next
  // command normally.
  task automatic check_timed_out();
    logic [31:0] filled [64];
    logic [31:0] expected [64];
    logic [31:0] codes [8] = '{0, 1, 2, 3, 4, 5, 7, 32'hFFFF_FFFF};
    int programs, erases, page_reads, id_reads, status_reads, mismatches, cycles, frames_after;
    realtime program_end, came_back;

    write_ok(FLASH_ADDR, 32'h0002_0000);
    run("erase before the time-out", ERASE);
    write_ok(FLASH_ADDR, 32'h0002_0100);
    fill_buffer(32'h0002_0100, 32'h0000_71ED);
    foreach (filled[k])
      read(FLASH_BUFFER + 7'(k), filled[k]);

    // program into a flash that stays busy
    if (plant != "no_stuck")
      flash.stuck_busy = 1'b1;
    flash.start_log();
    start("program into a stuck flash", PROGRAM);
    wait (flash.logged == 2);
    program_end = flash.log_end[1];
    status_within(32'h1, 32'h0, POLL_LIMIT_CYCLES + 2 * POLL_PERIOD_CYCLES, cycles);
    cycles = int'(($realtime - program_end) / CYCLE_NS);
    $display("stuck flash: FLASH_STATUS 0x%08x %0d cycles after the program frame, poll limit %0d", last_status,
             cycles, POLL_LIMIT_CYCLES);
    if (last_status[4:0] != 5'b11010 || last_status[15:8] != 8'h03)
      fail($sformatf("stuck flash: FLASH_STATUS 0x%08x, expected timed out, error and done with the flash busy (03h)",
                     last_status));
    if (cycles < POLL_LIMIT_CYCLES || cycles > POLL_LIMIT_CYCLES + POLL_PERIOD_CYCLES + 3)
      fail($sformatf("stuck flash: the command ended %0d cycles after the program frame, expected %0d to %0d",
                     cycles, POLL_LIMIT_CYCLES, POLL_LIMIT_CYCLES + POLL_PERIOD_CYCLES + 3));

    // every write refused while timed out, whatever its value
    programs = flash.programs;
    erases = flash.erases;
    page_reads = flash.page_reads;
    id_reads = flash.id_reads;
    foreach (codes[k]) begin
      write_refused($sformatf("FLASH_CMD 0x%08x while timed out", codes[k]), FLASH_CMD, codes[k]);
      expect_status($sformatf("after FLASH_CMD 0x%08x while timed out", codes[k]), 5'b11110);
    end
    write_refused("FLASH_ADDR while timed out", FLASH_ADDR, 32'h0003_0000);
    write_refused("FLASH_ADDR to its own value while timed out", FLASH_ADDR, 32'h0002_0100);
    write_refused("buffer word 0 while timed out", FLASH_BUFFER, 32'h0BAD_0000);
    write_refused("buffer word 17 while timed out", FLASH_BUFFER + 7'd17, 32'h0BAD_0011);
    write_refused("buffer word 63 while timed out", FLASH_BUFFER + 7'd63, filled[63]);
    expect_status("after the refused writes", 5'b11110, 8'h03, 1'b1);
    expect_read("FLASH_ADDR after the refused writes", FLASH_ADDR, 32'h0002_0100);
    expect_read("FLASH_ID after the refused writes", FLASH_ID, {8'd0, JEDEC_ID});
    mismatches = 0;
    for (int k = 0; k < 64; k++) begin
      logic [31:0] value;
      read(FLASH_BUFFER + 7'(k), value);
      if (value !== filled[k])
        mismatches = mismatches + 1;
    end
    if (mismatches != 0)
      fail($sformatf("%0d buffer words changed while timed out", mismatches));

    // FLASH_STATUS bits 15:8 follow the polls
    flash.protect_bits = 3'b101;
    status_within(32'hFF00, 32'h1700, 4 * POLL_PERIOD_CYCLES, cycles);
    if (cycles < 0 || cycles > 2 * POLL_PERIOD_CYCLES + 2)
      fail($sformatf("flash status 17h shown after %0d cycles, expected within two polls", cycles));
    flash.protect_bits = 3'b000;
    status_within(32'hFF00, 32'h0300, 4 * POLL_PERIOD_CYCLES, cycles);
    if (cycles < 0 || cycles > 2 * POLL_PERIOD_CYCLES + 2)
      fail($sformatf("flash status 03h shown again after %0d cycles, expected within two polls", cycles));

    // the polls go on at their rate
    status_reads = flash.status_reads;
    #(40000.0);
    status_reads = flash.status_reads - status_reads;
    if (status_reads < 26 || status_reads > 28)
      fail($sformatf("%0d status reads in 40 us while timed out, expected 27", status_reads));
    expect_status("40 us later", 5'b11110, 8'h03, 1'b1);
    if (flash.programs != programs || flash.erases != erases || flash.page_reads != page_reads
        || flash.id_reads != id_reads)
      fail("a command other than a status read reached the flash while timed out");

    // the flash comes back
    flash.stuck_busy = 1'b0;
    came_back = $realtime;
    status_within(32'h10, 32'h0, 4 * POLL_PERIOD_CYCLES, cycles);
    $display("flash ready: timed out cleared after %0d cycles, FLASH_STATUS 0x%08x", cycles, last_status);
    if (cycles < 0 || cycles > 2 * POLL_PERIOD_CYCLES + 2)
      fail($sformatf("timed out cleared %0d cycles after the flash became ready, expected within two polls",
                     cycles));
    check_frames("program into a stuck flash", 8'h02, 260 * 8);
    if (last_status[4:0] != 5'b01110 || last_status[15:8] != 8'h00)
      fail($sformatf("FLASH_STATUS 0x%08x after timed out cleared, expected done, refused and error, flash 00h",
                     last_status));
    write_ok(FLASH_ADDR, 32'h0002_0200);
    expect_status("accepted FLASH_ADDR after the time-out", 5'b01010);

    // the next commands run normally, and the first clears error
    run("read ID after the time-out", READ_ID);
    expect_read("read ID after the time-out", FLASH_ID, {8'd0, JEDEC_ID});
    expect_status("read ID after the time-out", 5'b00010);
    fill_buffer(32'h0002_0200, 32'h0000_71EE);
    run("program after the time-out", PROGRAM);
    for (int k = 0; k < 64; k++)
      for (int b = 0; b < 4; b++)
        expected[k][8 * b +: 8] = flash.pattern_byte(32'h0000_71EE, 32'h0002_0200 + 4 * k + b);
    fill_buffer(32'h0002_0200, 32'h0000_0000);
    read_page_compare("read-back after the time-out", expected, mismatches);
    if (mismatches != 0)
      fail($sformatf("program after the time-out: %0d words read back differ", mismatches));

    // an erase that times out, then a reset of the engine ends the polls
    write_ok(FLASH_ADDR, 32'h0002_0000);
    if (plant != "no_stuck")
      flash.stuck_busy = 1'b1;
    flash.start_log();
    start("erase into a stuck flash", ERASE);
    wait (flash.logged == 2);
    status_within(32'h1F, 32'h1A, POLL_LIMIT_CYCLES + 2 * POLL_PERIOD_CYCLES, cycles);
    if (cycles < 0)
      fail($sformatf("erase into a stuck flash: FLASH_STATUS 0x%08x, expected timed out", last_status));
    check_frames("erase into a stuck flash", 8'hD8, 4 * 8);
    expect_status("erase into a stuck flash", 5'b11010, 8'h03, 1'b1);
    write_refused("FLASH_CMD read ID after the erase timed out", FLASH_CMD, READ_ID);
    flash.cuts_allowed = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    frames_after = flash.frames;
    expect_status("reset while timed out", 5'b00000, 8'h00, 1'b1);
    #(10.0 * POLL_PERIOD_CYCLES * CYCLE_NS);
    if (flash.frames != frames_after)
      fail($sformatf("%0d frames sent after a reset while timed out", flash.frames - frames_after));
    flash.stuck_busy = 1'b0;
    wait (!flash.busy);
    flash.cuts_allowed = 1'b0;
    run("read ID after the reset", READ_ID);
    expect_status("read ID after the reset", 5'b00010);
  endtask

  // factory-layout updates cut short

  // The slot as the factory image holds it: 256 bytes of FFh, then the
  // image, whose preamble FF FF BD B3 follows the part line in the second
  // page as ecppack writes it. The old image is longer than the new one,
  // and the new one has a blank page in its body.
  localparam int SLOT_PAGES = 48;
  localparam int unsigned PREAMBLE_AT = 32'h11D;
  localparam int PREAMBLE_PAGE = 1;
  localparam int unsigned NEW_END = 32'h27A0;
  localparam int unsigned OLD_END = 32'h2F10;
  localparam int NEW_BLANK_PAGE = 23;
  localparam int unsigned NEW_SEED = 32'h0013_0001;
  localparam int unsigned OLD_SEED = 32'h0012_0001;
  localparam string PART_LINE = "Part: LFE5U-85F-8CABGA756";

  typedef enum int {
    CUT_NONE,
    CUT_STOP,
    CUT_WRITE_ENABLE,
    CUT_ADDRESS,
    CUT_DATA_MID,
    CUT_DATA_BEFORE,
    CUT_DATA_AFTER,
    CUT_DATA_BD,
    CUT_POLL
  } cut_t;

  typedef enum int {
    SLOT_OLD,
    SLOT_NONE,
    SLOT_NEW,
    SLOT_TORN
  } slot_t;

  byte unsigned new_slot [SLOT_PAGES * 256];
  byte unsigned old_slot [SLOT_PAGES * 256];
  int           update_ops [$];
  bit           update_held [$];

  function automatic byte unsigned layout_byte(input int unsigned seed, input int unsigned address,
                                               input int unsigned image_end, input int blank_page);
    int unsigned offset;
    offset = address - 32'h100;
    if (address < 32'h100 || address >= image_end || int'(address / 256) == blank_page)
      return 8'hFF;
    if (offset == 0 || offset == 28 || offset == 29 || offset == 30)
      return 8'hFF;
    if (offset == 1 || offset == 27)
      return 8'h00;
    if (offset < 27)
      return byte'(PART_LINE[offset - 2]);
    if (offset == 31)
      return 8'hBD;
    if (offset == 32)
      return 8'hB3;
    return flash.pattern_byte(seed, address);
  endfunction

  function automatic int preamble_in_source(input byte unsigned slot [SLOT_PAGES * 256]);
    int found;
    found = 0;
    for (int a = 0; a + 3 < SLOT_PAGES * 256; a++)
      if (slot[a] == 8'hFF && slot[a + 1] == 8'hFF && slot[a + 2] == 8'hBD && slot[a + 3] == 8'hB3)
        found = found + 1;
    return found;
  endfunction

  function automatic int preamble_in_flash();
    for (int unsigned a = 0; a + 3 < SLOT_PAGES * 256; a++)
      if (flash.peek(a) == 8'hFF && flash.peek(a + 1) == 8'hFF && flash.peek(a + 2) == 8'hBD
          && flash.peek(a + 3) == 8'hB3)
        return int'(a);
    return -1;
  endfunction

  function automatic bit page_blank(input int page);
    for (int k = 0; k < 256; k++)
      if (new_slot[256 * page + k] != 8'hFF)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pages_differing(input byte unsigned slot [SLOT_PAGES * 256]);
    int pages;
    pages = 0;
    for (int p = 0; p < SLOT_PAGES; p++)
      for (int k = 0; k < 256; k++)
        if (flash.peek(256 * p + k) != slot[256 * p + k]) begin
          pages = pages + 1;
          break;
        end
    return pages;
  endfunction

  // Erase of the sector the image covers, every non-blank page in ascending
  // order with BD B3 of the preamble held at FFh, then the preamble page
  // again whole. Op 0 is the erase, op k > 0 programs page update_ops[k].
  // The plants give the order of release 1.2 (preamble page once, last) and
  // one that programs the preamble page whole in its ascending place.
  task automatic plan_update();
    for (int a = 0; a < SLOT_PAGES * 256; a++) begin
      new_slot[a] = layout_byte(NEW_SEED, a, NEW_END, NEW_BLANK_PAGE);
      old_slot[a] = layout_byte(OLD_SEED, a, OLD_END, -1);
    end
    if (preamble_in_source(new_slot) != 1 || preamble_in_source(old_slot) != 1)
      fail("the synthetic images hold a second preamble, take another seed");
    update_ops = {-1};
    update_held = {1'b0};
    for (int p = 0; p < SLOT_PAGES; p++)
      if (!page_blank(p) && !(p == PREAMBLE_PAGE && plant == "old_order")) begin
        update_ops.push_back(p);
        update_held.push_back(p == PREAMBLE_PAGE && plant != "preamble_first");
      end
    update_ops.push_back(PREAMBLE_PAGE);
    update_held.push_back(1'b0);
  endtask

  function automatic byte unsigned update_byte(input int op, input int unsigned address);
    if (update_held[op] && (address == PREAMBLE_AT + 2 || address == PREAMBLE_AT + 3))
      return 8'hFF;
    return new_slot[address];
  endfunction

  // SPI frame and SCK rising edge of the command at which a reset cuts it
  function automatic void cut_point(input cut_t cut, output int frame, output int edges);
    frame = 1;
    case (cut)
      CUT_WRITE_ENABLE: begin frame = 0; edges = 4; end
      CUT_ADDRESS: edges = 8 * 2 + 3;
      CUT_DATA_MID: edges = 8 * (4 + 100) + 5;
      CUT_DATA_BEFORE: edges = 8 * (4 + 16);
      CUT_DATA_AFTER: edges = 8 * (4 + 100);
      CUT_DATA_BD: edges = 8 * (4 + PREAMBLE_AT % 256 + 3);
      default: begin frame = 2; edges = 4; end
    endcase
  endfunction

  // The update from the old image, cut at op cut_op. A stop issues that
  // op's FLASH_CMD and nothing after it, as when the host loses power, and
  // the engine ends the command by itself. A reset of the engine cuts the
  // command at the given SCK edge, and nothing is issued after it.
  task automatic cut_update(input int cut_op, input cut_t cut);
    int first_frame, frame, edges;
    for (int a = 0; a < SLOT_PAGES * 256; a++)
      flash.poke(a, old_slot[a]);

    foreach (update_ops[op]) begin
      if (update_ops[op] < 0) begin
        write_ok(FLASH_ADDR, 32'h0000_0000);
      end else begin
        for (int k = 0; k < 64; k++)
          write_ok(FLASH_BUFFER + 7'(k), {update_byte(op, 256 * update_ops[op] + 4 * k + 3),
                                          update_byte(op, 256 * update_ops[op] + 4 * k + 2),
                                          update_byte(op, 256 * update_ops[op] + 4 * k + 1),
                                          update_byte(op, 256 * update_ops[op] + 4 * k)});
        write_ok(FLASH_ADDR, 32'(update_ops[op]) << 8);
      end
      if (op != cut_op || cut == CUT_NONE) begin
        run($sformatf("update op %0d", op), update_ops[op] < 0 ? ERASE : PROGRAM);
        continue;
      end

      first_frame = flash.frames;
      write_ok(FLASH_CMD, update_ops[op] < 0 ? ERASE : PROGRAM);
      if (cut == CUT_STOP) begin
        do begin
          #(490.0);
          read(FLASH_STATUS, last_status);
        end while (last_status[0]);
      end else begin
        // The model counts the edge in its own process, so it is read a
        // nanosecond after the edge.
        cut_point(cut, frame, edges);
        do begin
          @(posedge flash_sck);
          #1;
        end while (flash.frames - first_frame != frame || flash.bit_count != edges);
        @(negedge clk);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
      end
      break;
    end
    wait (!flash.busy);
  endtask

  function automatic string slot_name(input slot_t state);
    case (state)
      SLOT_OLD: return "old image";
      SLOT_NONE: return "no preamble";
      SLOT_NEW: return "new image";
      default: return "preamble, image incomplete";
    endcase
  endfunction

  function automatic string cut_name(input cut_t cut);
    case (cut)
      CUT_NONE: return "none";
      CUT_STOP: return "stop";
      CUT_WRITE_ENABLE: return "reset in 06h";
      CUT_ADDRESS: return "reset in the address";
      CUT_DATA_MID: return "reset in data byte 100";
      CUT_DATA_BEFORE: return "reset after data byte 15";
      CUT_DATA_AFTER: return "reset after data byte 99";
      CUT_DATA_BD: return "reset between BD and B3";
      default: return "reset in a status read";
    endcase
  endfunction

  // The slot after a program of the preamble page cut between BD and B3.
  // The first program holds BD at FFh, so the page holds the image up to the
  // byte before BD and the rest of the slot is erased. After the second,
  // every byte holds the new image except B3.
  function automatic byte unsigned bd_cut_byte(input int cut_op, input int unsigned address);
    if (cut_op == 1)
      return address >= 256 * PREAMBLE_PAGE && address < PREAMBLE_AT + 2 ? new_slot[address] : 8'hFF;
    return address == PREAMBLE_AT + 3 ? 8'hFF : new_slot[address];
  endfunction

  // A preamble in the slot must stand in front of a whole image, the new
  // one or the old one the update started from.
  task automatic check_cut(input int cut_op, input cut_t cut, input slot_t expected, inout int counts [4]);
    int at, new_pages, old_pages, wrong, first_wrong;
    slot_t state;
    string where;
    cut_update(cut_op, cut);
    at = preamble_in_flash();
    new_pages = pages_differing(new_slot);
    old_pages = pages_differing(old_slot);
    if (at < 0)
      state = SLOT_NONE;
    else if (new_pages == 0)
      state = SLOT_NEW;
    else if (old_pages == 0)
      state = SLOT_OLD;
    else
      state = SLOT_TORN;
    counts[state] = counts[state] + 1;
    where = cut == CUT_NONE ? "whole update"
            : $sformatf("op %0d (%s), %s", cut_op, update_ops[cut_op] < 0 ? "erase"
                        : $sformatf("page %0d%s", update_ops[cut_op], update_held[cut_op] ? string'(", BD B3 held")
                                                                                           : string'("")),
                        cut_name(cut));
    if (state == SLOT_TORN)
      fail($sformatf("%s: preamble at 0x%06x in front of an incomplete image, %0d of %0d pages differ from the new image",
                     where, at, new_pages, SLOT_PAGES));
    else if (state != expected)
      fail($sformatf("%s: %s in the slot, expected %s", where, slot_name(state), slot_name(expected)));

    if (cut == CUT_DATA_BD) begin
      wrong = 0;
      first_wrong = -1;
      for (int a = 0; a < SLOT_PAGES * 256; a++)
        if (flash.peek(a) != bd_cut_byte(cut_op, a)) begin
          if (wrong == 0)
            first_wrong = a;
          wrong = wrong + 1;
        end
      $display("%s: slot reads %02x %02x %02x %02x at 0x%06x, %0d of %0d pages differ from the new image, %0d bytes from the expected slot",
               where, flash.peek(PREAMBLE_AT), flash.peek(PREAMBLE_AT + 1), flash.peek(PREAMBLE_AT + 2),
               flash.peek(PREAMBLE_AT + 3), PREAMBLE_AT, new_pages, SLOT_PAGES, wrong);
      if (wrong != 0)
        fail($sformatf("%s: %0d bytes differ from the expected slot, the first at 0x%06x reads 0x%02x, expected 0x%02x",
                       where, wrong, first_wrong, flash.peek(first_wrong), bd_cut_byte(cut_op, first_wrong)));
    end
  endtask

  typedef struct {
    int    op;
    cut_t  cut;
    slot_t expected;
  } cut_run_t;

  // Every cut goes through one call of check_cut, because Verilator inlines
  // a task at each call site and the bench then runs at half its speed.
  task automatic check_cut_updates();
    int programs, counts [4], preamble_op;
    cut_run_t runs [$];
    cut_t every [7] = '{CUT_STOP, CUT_WRITE_ENABLE, CUT_ADDRESS, CUT_DATA_MID, CUT_DATA_BEFORE, CUT_DATA_AFTER,
                        CUT_POLL};
    cut_t rotated [5] = '{CUT_WRITE_ENABLE, CUT_ADDRESS, CUT_DATA_MID, CUT_DATA_AFTER, CUT_POLL};
    realtime started;
    started = $realtime;
    plan_update();
    programs = update_ops.size() - 3;
    preamble_op = update_ops.size() - 1;
    counts = '{0, 0, 0, 0};

    runs.push_back('{0, CUT_NONE, SLOT_NEW});

    // during the erase
    runs.push_back('{0, CUT_STOP, SLOT_NONE});
    runs.push_back('{0, CUT_WRITE_ENABLE, SLOT_OLD});
    runs.push_back('{0, CUT_ADDRESS, SLOT_OLD});
    runs.push_back('{0, CUT_POLL, SLOT_NONE});

    // the first program of the preamble page
    foreach (every[k])
      runs.push_back('{1, every[k], SLOT_NONE});
    runs.push_back('{1, CUT_DATA_BD, SLOT_NONE});

    // after each tenth of the other pages, the last one just before the
    // second program of the preamble page
    for (int tenth = 1; tenth <= 10; tenth++) begin
      int op;
      op = 1 + (tenth * programs + 5) / 10;
      if (tenth == 10) begin
        foreach (every[k])
          runs.push_back('{op, every[k], SLOT_NONE});
      end else begin
        runs.push_back('{op, CUT_STOP, SLOT_NONE});
        runs.push_back('{op, rotated[tenth % 5], SLOT_NONE});
      end
    end

    // The second program of the preamble page. Once BD B3 are in, the page
    // is whole from its first program.
    foreach (every[k])
      runs.push_back('{preamble_op, every[k],
                       every[k] inside {CUT_STOP, CUT_POLL, CUT_DATA_AFTER} ? SLOT_NEW : SLOT_NONE});
    runs.push_back('{preamble_op, CUT_DATA_BD, SLOT_NONE});

    flash.cuts_allowed = 1'b1;
    foreach (runs[k])
      check_cut(runs[k].op, runs[k].cut, runs[k].expected, counts);
    flash.cuts_allowed = 1'b0;
    $display("cut updates, an erase and %0d programs each: %0d runs, %0d frames cut, slot after them: old image %0d, no preamble %0d, new image %0d, preamble with the image incomplete %0d, %.3f ms",
             update_ops.size() - 1, runs.size(), flash.cut_frames, counts[SLOT_OLD], counts[SLOT_NONE], counts[SLOT_NEW],
             counts[SLOT_TORN], ($realtime - started) / 1.0e6);
  endtask

  initial begin
    if (!$value$plusargs("plant=%s", plant))
      plant = "";
    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    check_reset();
    check_identity();
    check_refusals();
    check_overprogram();
    check_timed_out();
    check_cut_updates();
    check_image();

    if (flash.errors != 0)
      fail($sformatf("%0d protocol errors at the flash model", flash.errors));
    $display("%0d register accesses, %0d flash commands, %.3f ms simulated", accesses, flash.commands,
             $realtime / 1.0e6);
    if (failures == 0)
      $display("UNIT PASS flash_engine_tb");
    else
      $display("UNIT FAIL flash_engine_tb (%0d failures)", failures);
    $finish;
  end

endmodule

// Flash engine scenarios of tb_host: register traffic over UDP against the flash model
//
// A task is inlined at every call site into the main process of the model
// that Verilator builds, and a call() there costs about 2,500 lines of C++,
// so the compile time grows fast with the call sites. A scenario is therefore
// written as a list of steps that one loop carries out, which keeps a single
// copy of each kind of access however many steps the scenarios have.

  localparam logic [19:0] REG_VERSION = 20'h0_0001;
  localparam logic [19:0] REG_BUILD_ID = 20'h0_0008;
  localparam logic [19:0] REG_FLASH_ADDR = 20'h0_0010;
  localparam logic [19:0] REG_FLASH_CMD = 20'h0_0011;
  localparam logic [19:0] REG_FLASH_STATUS = 20'h0_0012;
  localparam logic [19:0] REG_FLASH_ID = 20'h0_0013;
  localparam logic [19:0] REG_FLASH_BUFFER = 20'h0_0040;

  localparam logic [31:0] FLASH_READ_ID = 32'd1;
  localparam logic [31:0] FLASH_READ_PAGE = 32'd2;
  localparam logic [31:0] FLASH_PROGRAM = 32'd3;
  localparam logic [31:0] FLASH_ERASE = 32'd4;

  localparam logic [23:0] FLASH_JEDEC_ID = 24'hEF4018;

  localparam logic [1:0] BUS_OK = 2'd0;
  localparam logic [1:0] BUS_ERROR = 2'd3;

  typedef logic [31:0] page_words_t [64];

  // A variable, not a constant, so that Verilator does not unroll the loops
  // over a page at every call site.
  int page_word_count = 64;

  typedef enum int {
    STEP_COMMAND,          // FLASH_ADDR, FLASH_CMD and a FLASH_STATUS read that finds busy alone, then the wait
    STEP_START,            // FLASH_ADDR and FLASH_CMD alone
    STEP_WAIT,             // poll until busy is clear, then FLASH_STATUS bits 4:0 must equal value
    STEP_STATUS,           // FLASH_STATUS bits 4:0 must equal value
    STEP_FILL,             // the page buffer from page
    STEP_READ,             // the page buffer must equal page
    STEP_READ_OVER,        // the buffer must differ from page and equal page + 1
    STEP_WRITE,            // one write, answered ok
    STEP_REFUSED,          // one write in a request of its own, answered error
    STEP_REFUSED_COMMAND,  // FLASH_ADDR answered ok, then FLASH_CMD answered error
    STEP_REGISTER,         // a read, under mask
    STEP_JTAG,             // a JTAG access with its status, and its read data under mask
    STEP_JTAG_WAIT,        // JTAG polls until busy is clear, then bits 4:0 must equal value
    STEP_PRELOAD,          // flash model: pattern page (seed) over count bytes from address
    STEP_ERASED,           // flash model: count bytes from address must read FFh
    STEP_PROGRAMMED,       // flash model: 256 bytes from address must hold pattern seed page
    STEP_DIGEST,           // flash model: keep the digest of the sector at address
    STEP_UNCHANGED,        // flash model: every kept digest holds, and no SPI command since the digests
    STEP_COUNTS,           // flash model: programs, erases, page reads, ID reads (address, value, mask, page)
    STEP_PAUSE,            // wait value ns
    STEP_HOLD_BUSY,        // flash model: held busy after its program or erase time (value 1) or let go (0)
    STEP_LOST_REPLY,       // 64 buffer reads whose reply is lost, then the same request sent again
    STEP_RESET_ETH         // half of page sent, an eth reset given over the port, a hello
  } step_kind_t;

  typedef struct {
    step_kind_t  kind;
    string       what;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    int          page;
  } flash_step_t;

  flash_step_t flash_steps [$];
  page_words_t step_pages [$];

  function automatic page_words_t pattern_page(input int unsigned page_address, input int unsigned seed);
    page_words_t words;
    for (int k = 0; k < page_word_count; k++)
      for (int b = 0; b < 4; b++)
        words[k][8 * b +: 8] = flash.pattern_byte(seed, page_address + 4 * k + b);
    return words;
  endfunction

  function automatic page_words_t filled_page(input logic [31:0] value);
    page_words_t words;
    for (int k = 0; k < page_word_count; k++)
      words[k] = value;
    return words;
  endfunction

  function automatic int add_page(input page_words_t words);
    step_pages.push_back(words);
    return step_pages.size() - 1;
  endfunction

  function automatic void step(input step_kind_t kind, input string what, input logic [31:0] address = 0,
                               input logic [31:0] value = 0, input logic [31:0] mask = 32'hFFFF_FFFF,
                               input int page = -1);
    flash_steps.push_back('{kind, what, address, value, mask, page});
  endfunction

  function automatic int compare_page(input string what, input page_words_t found, input page_words_t expected);
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < page_word_count; k++)
      if (found[k] !== expected[k]) begin
        if (mismatches == 0)
          $display("%t %s: buffer word %0d reads 0x%08x, expected 0x%08x", $realtime, what, k, found[k],
                   expected[k]);
        mismatches = mismatches + 1;
      end
    return mismatches;
  endfunction

  // ---------------------------------------------------------------------
  // scenarios, as steps

  // JEDEC ID, then erase, program and read-back of a page pattern in the
  // update slot. The buffer is cleared before each read page, so that a
  // read page which did nothing cannot pass on the words of the fill.
  function automatic void scenario_flash_page();
    int pattern, zero, erased;
    pattern = add_page(pattern_page(32'h01_2300, 32'h0000_0A0A));
    zero = add_page(filled_page(32'd0));
    erased = add_page(filled_page(32'hFFFF_FFFF));
    step(STEP_COMMAND, "read ID", 0, FLASH_READ_ID);
    step(STEP_REGISTER, "FLASH_ID", REG_FLASH_ID, {8'h00, FLASH_JEDEC_ID});
    step(STEP_PRELOAD, "sector 1 preloaded", 32'h01_0000, 32'h0000_0011, 65536);
    step(STEP_COMMAND, "erase of sector 1", 32'h01_0000, FLASH_ERASE);
    step(STEP_ERASED, "sector 1 after its erase", 32'h01_0000, 0, 65536);
    step(STEP_FILL, "page buffer fill", 0, 0, 0, pattern);
    step(STEP_COMMAND, "program of 0x012300", 32'h01_2300, FLASH_PROGRAM);
    step(STEP_PROGRAMMED, "page 0x012300 in the flash", 32'h01_2300, 32'h0000_0A0A);
    step(STEP_FILL, "buffer cleared", 0, 0, 0, zero);
    step(STEP_COMMAND, "read page of 0x012300", 32'h01_2300, FLASH_READ_PAGE);
    step(STEP_READ, "read-back of 0x012300", 0, 0, 0, pattern);
    step(STEP_COMMAND, "read page of the erased page 0x012400", 32'h01_2400, FLASH_READ_PAGE);
    step(STEP_READ, "read-back of the erased page 0x012400", 0, 0, 0, erased);
    step(STEP_REGISTER, "FLASH_ADDR", REG_FLASH_ADDR, 32'h0001_2400);
    step(STEP_COUNTS, "commands at the flash", 1, 1, 2, 1);
  endfunction

  // Program and erase in the fallback region and the jump page are refused
  // and reach nothing. A read page of the jump page is not refused.
  function automatic void scenario_flash_fallback();
    logic [31:0] targets [4] = '{32'h40_0000, 32'h7F_0000, 32'hC0_1200, 32'hFF_FF00};
    logic [31:0] codes [2] = '{FLASH_PROGRAM, FLASH_ERASE};
    foreach (targets[k]) begin
      step(STEP_PRELOAD, "sector preloaded", targets[k] & 32'hFF_0000, 32'h0000_FA00 + k, 65536);
      step(STEP_DIGEST, "sector digest", targets[k] & 32'hFF_0000);
    end
    step(STEP_FILL, "page buffer fill", 0, 0, 0, add_page(pattern_page(0, 32'h0000_0B0B)));
    foreach (targets[k])
      foreach (codes[c]) begin
        step(STEP_REFUSED_COMMAND, $sformatf("command %0d at 0x%06x", codes[c], targets[k]), targets[k], codes[c]);
        step(STEP_REGISTER, $sformatf("FLASH_STATUS after command %0d at 0x%06x", codes[c], targets[k]),
             REG_FLASH_STATUS, 32'h4, 32'hD);
      end
    step(STEP_PAUSE, "erase time", 0, 120000);
    step(STEP_UNCHANGED, "flash after the refused commands");
    step(STEP_COMMAND, "read page of the jump page", 32'hFF_FF00, FLASH_READ_PAGE);
    step(STEP_READ, "read-back of the jump page", 0, 0, 0, add_page(pattern_page(32'hFF_FF00, 32'h0000_FA03)));
    step(STEP_COUNTS, "commands at the flash", 0, 0, 1, 0);
  endfunction

  // FLASH_CMD, FLASH_ADDR and buffer writes while an erase runs, each
  // refused, then the erase ends as if they had not been sent.
  function automatic void scenario_flash_busy();
    int saved;
    saved = add_page(pattern_page(32'h02_0000, 32'h0000_0C0C));
    step(STEP_FILL, "page buffer fill", 0, 0, 0, saved);
    step(STEP_PRELOAD, "sector 2 preloaded", 32'h02_0000, 32'h0000_0C0D, 65536);
    step(STEP_START, "erase of sector 2", 32'h02_0000, FLASH_ERASE);
    step(STEP_REFUSED, "read page while busy", REG_FLASH_CMD, FLASH_READ_PAGE);
    step(STEP_REFUSED, "erase while busy", REG_FLASH_CMD, FLASH_ERASE);
    step(STEP_REFUSED, "buffer word 3 while busy", REG_FLASH_BUFFER + 20'd3, 32'h0BAD_0003);
    step(STEP_REFUSED, "buffer word 63 while busy", REG_FLASH_BUFFER + 20'd63, 32'h0BAD_003F);
    step(STEP_REFUSED, "FLASH_ADDR while busy", REG_FLASH_ADDR, 32'h0003_0000);
    step(STEP_STATUS, "FLASH_STATUS after the refused writes (busy, refused)", 0, 4'b0101);
    step(STEP_WAIT, "erase of sector 2 (done, refused)", 0, 4'b0110);
    step(STEP_REGISTER, "FLASH_ADDR after the refused write", REG_FLASH_ADDR, 32'h0002_0000);
    step(STEP_READ, "buffer after the refused writes", 0, 0, 0, saved);
    step(STEP_ERASED, "sector 2 after its erase", 32'h02_0000, 0, 65536);
    step(STEP_COUNTS, "commands at the flash", 0, 1, 0, 0);
    step(STEP_WRITE, "accepted FLASH_ADDR write", REG_FLASH_ADDR, 32'h0002_0000);
    step(STEP_STATUS, "FLASH_STATUS after an accepted write (done)", 0, 4'b0010);
  endfunction

  // The reply to a read-back is lost. The same request sent again gets the
  // stored reply, and the same reads in a new request find the same words.
  function automatic void scenario_flash_lost_reply();
    int page;
    step(STEP_PRELOAD, "page preloaded", 32'h05_0000, 32'h0000_0D0D, 256);
    step(STEP_COMMAND, "read page", 32'h05_0000, FLASH_READ_PAGE);
    page = add_page(pattern_page(32'h05_0000, 32'h0000_0D0D));
    step(STEP_LOST_REPLY, "read-back", 0, 0, 0, page);
    step(STEP_READ, "the same reads in a new request", 0, 0, 0, page);
  endfunction

  // An eth reset given over the port between the two halves of a page
  // fill. Block 0 is on ctl and keeps the first half. The whole page is
  // sent again after the reset, programmed and read back exact.
  function automatic void scenario_flash_reset_eth();
    page_words_t words, old, mixed;
    int page;
    words = pattern_page(32'h06_0000, 32'h0000_0E0E);
    for (int k = 0; k < page_word_count; k++)
      old[k] = 32'h5555_0000 + 32'(k);
    for (int k = 0; k < page_word_count; k++)
      mixed[k] = k < 32 ? words[k] : old[k];
    page = add_page(words);
    step(STEP_COMMAND, "erase of sector 6", 32'h06_0000, FLASH_ERASE);
    step(STEP_FILL, "old buffer", 0, 0, 0, add_page(old));
    step(STEP_RESET_ETH, "eth reset in mid-fill", 0, 0, 0, page);
    step(STEP_READ, "buffer after the eth reset (first half new, second half old)", 0, 0, 0, add_page(mixed));
    step(STEP_FILL, "whole page sent again", 0, 0, 0, page);
    step(STEP_COMMAND, "program of 0x060000", 32'h06_0000, FLASH_PROGRAM);
    step(STEP_FILL, "buffer cleared", 0, 0, 0, add_page(filled_page(32'd0)));
    step(STEP_COMMAND, "read page of 0x060000", 32'h06_0000, FLASH_READ_PAGE);
    step(STEP_READ, "read-back of 0x060000", 0, 0, 0, page);
    step(STEP_COUNTS, "commands at the flash", 1, 1, 1, 0);
  endfunction

  // JTAG and the host are two masters of the same registers, and the engine
  // does not tell them apart.
  function automatic void scenario_flash_jtag();
    page_words_t words;
    words = pattern_page(32'h07_0000, 32'h0000_0F0F);
    step(STEP_COMMAND, "erase of sector 7", 32'h07_0000, FLASH_ERASE);
    step(STEP_FILL, "host fill", 0, 0, 0, add_page(words));

    // a JTAG buffer write between the fill and the program changes the page
    step(STEP_JTAG, "JTAG buffer write", REG_FLASH_BUFFER + 20'd10, 32'h1A57_0010, 0, {30'd1, BUS_OK});
    words[10] = 32'h1A57_0010;

    // a JTAG read ID runs like a host one and leaves the buffer alone
    step(STEP_JTAG, "JTAG read ID", REG_FLASH_CMD, FLASH_READ_ID, 0, {30'd1, BUS_OK});
    step(STEP_JTAG_WAIT, "JTAG read ID (done)", 0, 4'b0010);
    step(STEP_JTAG, "JTAG FLASH_ID read", REG_FLASH_ID, {8'h00, FLASH_JEDEC_ID}, 32'hFFFF_FFFF, {30'd0, BUS_OK});

    // JTAG writes while the host's program runs are refused
    step(STEP_START, "host program", 32'h07_0000, FLASH_PROGRAM);
    step(STEP_JTAG, "JTAG FLASH_CMD while busy", REG_FLASH_CMD, FLASH_READ_PAGE, 0, {30'd1, BUS_ERROR});
    step(STEP_JTAG, "JTAG buffer write while busy", REG_FLASH_BUFFER + 20'd11, 32'h0BAD_0011, 0,
         {30'd1, BUS_ERROR});
    step(STEP_STATUS, "FLASH_STATUS after the JTAG writes (busy, refused)", 0, 4'b0101);
    step(STEP_WAIT, "host program (done, refused)", 0, 4'b0110);

    // either master's accepted write clears the refused bit the other set
    step(STEP_WRITE, "host FLASH_ADDR write", REG_FLASH_ADDR, 32'h0007_0000);
    step(STEP_STATUS, "FLASH_STATUS after the host write (done)", 0, 4'b0010);
    step(STEP_REFUSED, "host FLASH_CMD code 0", REG_FLASH_CMD, 32'd0);
    step(STEP_JTAG, "JTAG FLASH_ADDR write", REG_FLASH_ADDR, 32'h0007_0000, 0, {30'd1, BUS_OK});
    step(STEP_JTAG, "FLASH_STATUS after the JTAG write (done)", REG_FLASH_STATUS, 32'h2, 32'hF, {30'd0, BUS_OK});

    step(STEP_COMMAND, "read page of 0x070000", 32'h07_0000, FLASH_READ_PAGE);
    step(STEP_READ, "host read-back with the JTAG word", 0, 0, 0, add_page(words));
    step(STEP_COUNTS, "commands at the flash", 1, 1, 1, 1);
  endfunction

  // A page programmed a second time without an erase holds old & new, and
  // the read-back compare against the new data finds the difference.
  function automatic void scenario_flash_overprogram();
    page_words_t first, second, both;
    int page;
    first = pattern_page(32'h03_0400, 32'h0000_1111);
    second = pattern_page(32'h03_0400, 32'h0000_2222);
    for (int k = 0; k < page_word_count; k++)
      both[k] = first[k] & second[k];
    page = add_page(first);
    step(STEP_COMMAND, "erase of sector 3", 32'h03_0000, FLASH_ERASE);
    step(STEP_FILL, "first fill", 0, 0, 0, page);
    step(STEP_COMMAND, "first program", 32'h03_0400, FLASH_PROGRAM);
    step(STEP_COMMAND, "first read page", 32'h03_0400, FLASH_READ_PAGE);
    step(STEP_READ, "first read-back", 0, 0, 0, page);
    page = add_page(second);
    void'(add_page(both));
    step(STEP_FILL, "second fill", 0, 0, 0, page);
    step(STEP_COMMAND, "program over old data", 32'h03_0400, FLASH_PROGRAM);
    step(STEP_COMMAND, "second read page", 32'h03_0400, FLASH_READ_PAGE);
    step(STEP_READ_OVER, "read-back after the program over old data", 0, 0, 0, page);
    step(STEP_COUNTS, "commands at the flash", 2, 1, 2, 0);
  endfunction

  // A program into a flash held busy past the poll limit ends timed out.
  // FLASH_CMD, FLASH_ADDR and buffer writes are then each refused, and
  // only status reads reach the flash. Once the flash is ready, timed out
  // clears by itself, error stays until the next command, and a read ID and
  // a program with its read-back run normally.
  function automatic void scenario_flash_timed_out();
    int filled, page;
    filled = add_page(pattern_page(32'h08_0100, 32'h0000_1313));
    page = add_page(pattern_page(32'h08_0200, 32'h0000_1414));
    step(STEP_COMMAND, "erase of sector 8", 32'h08_0000, FLASH_ERASE);
    step(STEP_FILL, "page buffer fill", 0, 0, 0, filled);
    step(STEP_HOLD_BUSY, "flash held busy", 0, 1);
    step(STEP_START, "program into the held flash", 32'h08_0100, FLASH_PROGRAM);
    step(STEP_WAIT, "program at the poll limit (timed out, error, done)", 0, 5'b11010);
    step(STEP_REGISTER, "FLASH_STATUS at the poll limit, flash busy with write enable", REG_FLASH_STATUS,
         32'h0000_031A);
    step(STEP_REFUSED, "read ID while timed out", REG_FLASH_CMD, FLASH_READ_ID);
    step(STEP_REFUSED, "program while timed out", REG_FLASH_CMD, FLASH_PROGRAM);
    step(STEP_REFUSED, "erase while timed out", REG_FLASH_CMD, FLASH_ERASE);
    step(STEP_REFUSED, "FLASH_ADDR while timed out", REG_FLASH_ADDR, 32'h0009_0000);
    step(STEP_REFUSED, "buffer word 0 while timed out", REG_FLASH_BUFFER, 32'h0BAD_0000);
    step(STEP_REFUSED, "buffer word 63 while timed out", REG_FLASH_BUFFER + 20'd63, 32'h0BAD_003F);
    step(STEP_REGISTER, "FLASH_STATUS after the refused writes (timed out, error, refused, done)",
         REG_FLASH_STATUS, 32'h0000_031E);
    step(STEP_REGISTER, "FLASH_ADDR after the refused write", REG_FLASH_ADDR, 32'h0008_0100);
    step(STEP_READ, "buffer after the refused writes", 0, 0, 0, filled);
    step(STEP_PAUSE, "flash held busy for another 50 us", 0, 50000);
    step(STEP_REGISTER, "FLASH_STATUS 50 us later", REG_FLASH_STATUS, 32'h0000_031E);
    step(STEP_COUNTS, "no command but status reads while timed out", 1, 1, 0, 0);

    // the flash comes back
    step(STEP_HOLD_BUSY, "flash ready", 0, 0);
    step(STEP_PAUSE, "three status reads", 0, 4500);
    step(STEP_REGISTER, "FLASH_STATUS once the flash is ready (error, refused, done)", REG_FLASH_STATUS,
         32'h0000_000E);
    step(STEP_WRITE, "accepted FLASH_ADDR write", REG_FLASH_ADDR, 32'h0008_0200);
    step(STEP_STATUS, "FLASH_STATUS after an accepted write (error, done)", 0, 5'b01010);
    step(STEP_COMMAND, "read ID after the time-out", 32'h08_0200, FLASH_READ_ID);
    step(STEP_REGISTER, "FLASH_ID", REG_FLASH_ID, {8'h00, FLASH_JEDEC_ID});
    step(STEP_FILL, "page buffer fill", 0, 0, 0, page);
    step(STEP_COMMAND, "program of 0x080200", 32'h08_0200, FLASH_PROGRAM);
    step(STEP_PROGRAMMED, "page 0x080200 in the flash", 32'h08_0200, 32'h0000_1414);
    step(STEP_FILL, "buffer cleared", 0, 0, 0, add_page(filled_page(32'd0)));
    step(STEP_COMMAND, "read page of 0x080200", 32'h08_0200, FLASH_READ_PAGE);
    step(STEP_READ, "read-back of 0x080200", 0, 0, 0, page);
    step(STEP_COUNTS, "commands at the flash", 2, 1, 1, 1);
  endfunction

  // ---------------------------------------------------------------------
  // the steps, one copy of each access

  logic [31:0]     flash_status;
  longint unsigned digests [$];
  logic [31:0]     digest_addresses [$];
  int              digest_commands;

  task automatic run_flash_steps();
    bit ok, got;
    realtime give_up;
    page_words_t found;
    logic [1:0] status;
    logic [31:0] rdata;
    bytes_t reply;
    logic [15:0] number;
    bit write [$];
    logic [19:0] address [$];
    logic [31:0] wdata [$];
    int mismatches;

    foreach (flash_steps[n]) begin
      flash_step_t s;
      s = flash_steps[n];
      note($sformatf("step %0d: %s", n, s.what));
      case (s.kind)

        STEP_COMMAND, STEP_START: begin
          call_clear();
          call_add(1'b1, REG_FLASH_ADDR, s.address);
          call_add(1'b1, REG_FLASH_CMD, s.value);
          if (s.kind == STEP_COMMAND)
            call_add(1'b0, REG_FLASH_STATUS, 32'd0);
          call(s.what, ok);
          if (ok && s.kind == STEP_COMMAND && call_rdata[2][3:0] != 4'b0001)
            fail($sformatf("%s: FLASH_STATUS 0x%08x right after the command, expected busy alone", s.what,
                           call_rdata[2]));
        end

        STEP_REFUSED_COMMAND: begin
          call_clear();
          call_add(1'b1, REG_FLASH_ADDR, s.address);
          call_add(1'b1, REG_FLASH_CMD, s.value);
          call(s.what, ok, 1'b1);
          if (ok && (call_status.size() != 2 || call_status[0] != BUS_OK || call_status[1] != BUS_ERROR))
            fail($sformatf("%s: %0d results, FLASH_CMD not answered error", s.what, call_status.size()));
        end

        STEP_FILL: begin
          call_clear();
          for (int k = 0; k < page_word_count; k++)
            call_add(1'b1, REG_FLASH_BUFFER + 20'(k), step_pages[s.page][k]);
          call(s.what, ok);
        end

        STEP_READ, STEP_READ_OVER: begin
          call_clear();
          for (int k = 0; k < page_word_count; k++)
            call_add(1'b0, REG_FLASH_BUFFER + 20'(k), 32'd0);
          call(s.what, ok);
          for (int k = 0; k < page_word_count; k++)
            found[k] = ok ? call_rdata[k] : 32'hDEAD_DEAD;
          if (s.kind == STEP_READ) begin
            mismatches = compare_page(s.what, found, step_pages[s.page]);
            if (mismatches != 0)
              fail($sformatf("%s: %0d of 64 words differ", s.what, mismatches));
          end else begin
            mismatches = compare_page(s.what, found, step_pages[s.page]);
            $display("%s: %0d of 64 words differ from the data sent", s.what, mismatches);
            if (mismatches == 0)
              fail($sformatf("%s: the compare found no difference after a program over old data", s.what));
            mismatches = compare_page($sformatf("%s (old & new)", s.what), found, step_pages[s.page + 1]);
            if (mismatches != 0)
              fail($sformatf("%s: %0d words are not old & new", s.what, mismatches));
          end
        end

        STEP_WRITE, STEP_REFUSED: begin
          call_clear();
          call_add(1'b1, s.address, s.value);
          call(s.what, ok, 1'b1);
          if (ok && call_status[0] != (s.kind == STEP_WRITE ? BUS_OK : BUS_ERROR))
            fail($sformatf("%s: write of 0x%08x to 0x%05x answered status %0d", s.what, s.value, s.address,
                           call_status[0]));
        end

        STEP_REGISTER: begin
          call_clear();
          call_add(1'b0, s.address, 32'd0);
          call(s.what, ok);
          if (ok && (call_rdata[0] & s.mask) != (s.value & s.mask))
            fail($sformatf("%s: 0x%05x reads 0x%08x, expected 0x%08x under mask 0x%08x", s.what, s.address,
                           call_rdata[0], s.value, s.mask));
        end

        STEP_JTAG: begin
          jtag_access(s.page[2], s.address[19:0], s.value, status, rdata);
          if (status != 2'(s.page))
            fail($sformatf("%s: JTAG access answered status %0d, expected %0d", s.what, status, s.page[1:0]));
          if (!s.page[2] && (rdata & s.mask) != (s.value & s.mask))
            fail($sformatf("%s: reads 0x%08x, expected 0x%08x under mask 0x%08x", s.what, rdata, s.value, s.mask));
        end

        STEP_JTAG_WAIT: begin
          give_up = $realtime + 2000000.0;
          do
            jtag_access(1'b0, REG_FLASH_STATUS, 32'd0, status, rdata);
          while (rdata[0] && $realtime < give_up);
          if (rdata[4:0] != s.value[4:0])
            fail($sformatf("%s: FLASH_STATUS 0x%08x, expected 0x%02x in bits 4:0", s.what, rdata, s.value[4:0]));
        end

        STEP_PRELOAD: flash.preload_pattern(s.address, s.mask, s.value);

        STEP_ERASED: begin
          flash.check_value(s.what, s.address, s.mask, 8'hFF, mismatches);
          if (mismatches != 0)
            fail($sformatf("%s: %0d bytes not erased", s.what, mismatches));
        end

        STEP_PROGRAMMED: begin
          flash.check_pattern(s.what, s.address, 256, s.value, mismatches);
          if (mismatches != 0)
            fail($sformatf("%s: %0d bytes differ", s.what, mismatches));
        end

        STEP_DIGEST: begin
          digests.push_back(flash.digest(s.address, 65536));
          digest_addresses.push_back(s.address);
          digest_commands = flash.commands;
        end

        STEP_UNCHANGED: begin
          if (flash.commands != digest_commands)
            fail($sformatf("%s: %0d SPI commands reached the flash", s.what, flash.commands - digest_commands));
          foreach (digests[k])
            if (flash.digest(digest_addresses[k], 65536) != digests[k])
              fail($sformatf("%s: the sector at 0x%06x changed", s.what, digest_addresses[k]));
        end

        STEP_COUNTS: begin
          $display("flash: %0d commands, %0d page programs, %0d sector erases, %0d page reads, %0d ID reads",
                   flash.commands, flash.programs, flash.erases, flash.page_reads, flash.id_reads);
          if (flash.programs != s.address || flash.erases != s.value || flash.page_reads != s.mask
              || flash.id_reads != s.page)
            fail($sformatf("%s: expected %0d programs, %0d erases, %0d page reads and %0d ID reads", s.what,
                           s.address, s.value, s.mask, s.page));
        end

        STEP_PAUSE: #(1.0 * s.value);

        STEP_HOLD_BUSY: flash.stuck_busy = s.value[0];

        STEP_LOST_REPLY: begin
          call_clear();
          for (int k = 0; k < page_word_count; k++)
            call_add(1'b0, REG_FLASH_BUFFER + 20'(k), 32'd0);
          number = next_sequence;
          lost_keys.push_back({session, number});
          for (int attempt = 0; attempt < 2; attempt++) begin
            send_request(session, number, call_write, call_address, call_wdata);
            next_reply(80000.0, got, reply);
            if (attempt == 0 && (got || replies_lost != 1))
              fail($sformatf("%s: answered although its reply was lost (%0d lost)", s.what, replies_lost));
          end
          if (!got || word_of(reply, 4) != session || {reply[8], reply[9]} != number || reply[11] != STATUS_DONE
              || reply[10] != 64) begin
            fail($sformatf("%s: no stored reply to the request sent again", s.what));
          end else begin
            for (int k = 0; k < page_word_count; k++)
              found[k] = reply[20 + 8 * k][1:0] == BUS_OK ? word_of(reply, 24 + 8 * k) : 32'hDEAD_DEAD;
            mismatches = compare_page("read-back sent again", found, step_pages[s.page]);
            if (mismatches != 0)
              fail($sformatf("%s sent again: %0d of 64 words differ", s.what, mismatches));
          end
          next_sequence = number + 16'd1;
        end

        STEP_RESET_ETH: begin
          // the first half of the page, then DOMAIN_RESET bit 4, as two
          // requests in flight
          write.delete();
          address.delete();
          wdata.delete();
          for (int k = 0; k < page_word_count / 2; k++) begin
            write.push_back(1'b1);
            address.push_back(REG_FLASH_BUFFER + 20'(k));
            wdata.push_back(step_pages[s.page][k]);
          end
          send_request(session, next_sequence, write, address, wdata);
          write = '{1'b1};
          address = '{REG_DOMAIN_RESET};
          wdata = '{32'h10};
          send_request(session, next_sequence + 16'd1, write, address, wdata);
          fork
            begin
              @(posedge dut.eth_rst);
              ok = 1'b1;
            end
            begin
              #(100000.0);
              ok = 1'b0;
            end
          join_any
          disable fork;
          if (!ok) begin
            fail("eth is not reset 100 us after the DOMAIN_RESET write was sent");
            break;
          end
          $display("%t eth reset after the first half of the fill", $realtime);
          wait (!dut.eth_rst);
          wait_port_up("after the eth reset", ok);
          if (!ok)
            break;
          #(20000.0);
          replies.delete();
          hello(ok);
          if (!ok)
            break;
        end

        default: ;
      endcase

      // the wait of a command
      if (s.kind == STEP_COMMAND || s.kind == STEP_WAIT) begin
        give_up = $realtime + 2000000.0;
        do begin
          #(5000.0);
          call_clear();
          call_add(1'b0, REG_FLASH_STATUS, 32'd0);
          call(s.what, ok);
          flash_status = ok ? call_rdata[0] : 32'hFFFF_FFFF;
        end while (flash_status[0] && ok && $realtime < give_up);
        if (flash_status[0])
          fail($sformatf("%s: FLASH_STATUS 0x%08x, still busy or unread after 2 ms", s.what, flash_status));
        else if (flash_status[4:0] != (s.kind == STEP_COMMAND ? 5'b00010 : s.value[4:0]))
          fail($sformatf("%s: FLASH_STATUS 0x%08x at the end", s.what, flash_status));
      end
      if (s.kind == STEP_STATUS) begin
        call_clear();
        call_add(1'b0, REG_FLASH_STATUS, 32'd0);
        call(s.what, ok);
        if (ok && call_rdata[0][4:0] != s.value[4:0])
          fail($sformatf("%s: FLASH_STATUS 0x%08x, expected 0x%02x in bits 4:0", s.what, call_rdata[0],
                         s.value[4:0]));
      end
    end
  endtask

  // VERSION and BUILD_ID against the build's own values
  task automatic scenario_identity();
    logic [31:0] build_id;
    bit ok;
    if (!$value$plusargs("build_id=%h", build_id)) begin
      fail("no +build_id=<hex> given, the expected BUILD_ID is unknown");
      return;
    end
    call_clear();
    call_add(1'b0, REG_VERSION, 32'd0);
    call_add(1'b0, REG_BUILD_ID, 32'd0);
    call("VERSION and BUILD_ID", ok);
    if (!ok)
      return;
    $display("VERSION 0x%08x, BUILD_ID 0x%08x, expected 0x00010501 and 0x%08x", call_rdata[0], call_rdata[1],
             build_id);
    if (call_rdata[0] != 32'h0001_0501)
      fail($sformatf("VERSION reads 0x%08x, expected 0x00010501", call_rdata[0]));
    if (call_rdata[1] != build_id)
      fail($sformatf("BUILD_ID reads 0x%08x, the build's digest is 0x%08x", call_rdata[1], build_id));
  endtask

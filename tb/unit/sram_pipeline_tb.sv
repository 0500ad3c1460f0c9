`timescale 1ns / 1ps
// sram_subsystem with the SRAM model on its pins and a reader per tone that
// takes segments at the rate the tone plays them. Arms, disarms, reader
// flushes and sram and dsp resets come at random times, and the credits, the
// landing and return stages, the cache room and every segment read are
// checked in every cycle.
// build: -MAKEFLAGS OPT_FAST=-O3
module sram_pipeline_tb;
  import amber_pkg::*;

  localparam int SEEDS = 12;
  localparam int unsigned SEED_LIST [SEEDS] = '{32'd11, 32'd23, 32'd37, 32'd51, 32'd64, 32'd79,
                                                32'd83, 32'd97, 32'd105, 32'd118, 32'd126, 32'd131};
  localparam int GATES = 10;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_EVENTS = 160;
  localparam int SHOWN_ERRORS = 40;

  localparam int ARM_DURING_FETCH = 0;
  localparam int CLEAN = 1;
  localparam int REPEAT = 2;
  localparam int DISARM_IN_PLAY = 3;
  localparam int READER_FLUSH = 4;
  localparam int RESET_IN_PLAY = 5;
  localparam int RESET_IN_FETCH = 6;
  localparam int DSP_RESET = 7;
  localparam int KINDS = 8;
  localparam int EPISODES = KINDS + 2;

  // minimum counts over the whole run
  localparam int MIN_SAME_EDGE = 100;
  localparam int MIN_INVARIANT_CHECKS = 1_000_000;
  localparam int MIN_SEGMENTS_READ = 10_000;
  localparam int MIN_RESET_IN_BURST = 4;
  localparam int MIN_RESTART_IN_BURST = 8;
  localparam int MIN_ARMED_EACH_WAY = 10;

  // clocks
  logic ctl_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_rd_clk = 1'b0;
  logic dsp_clk = 1'b0;

  always #10.0 ctl_clk = ~ctl_clk;

  // sram and dsp come from one VCO, so their rising edges meet every 33.3 ns
  initial begin
    #4.167;
    forever begin
      sram_clk = 1'b1;
      #4.167 sram_clk = 1'b0;
      #4.167;
    end
  end

  initial begin
    #4.167;
    forever begin
      dsp_clk = 1'b1;
      #5.556 dsp_clk = 1'b0;
      #5.556;
    end
  end

  // sram_rd at 285 degrees
  initial begin
    #10.764;
    forever begin
      sram_rd_clk = 1'b1;
      #4.167 sram_rd_clk = 1'b0;
      #4.167;
    end
  end

  // device under test
  logic ctl_rst = 1'b1;
  logic post_valid = 1'b0;
  logic [15:0] post_addr = '0;
  logic [31:0] post_data = '0;
  logic post_room, post_refused, post_empty;
  logic sram_rst_req = 1'b1;
  logic sram_in_reset;
  logic reg_ack, reg_error;
  logic [31:0] reg_rdata;
  logic dsp_rst = 1'b1;
  logic [TONES-1:0] seg_valid;
  logic [TONES-1:0][SEGMENT_BITS-1:0] seg_data;
  logic [TONES-1:0] seg_pop = '0;
  logic desc_valid;
  descriptor_t desc_data;
  logic desc_pop = 1'b0;
  logic desc_flush = 1'b0;
  logic armed_dsp, sram_ready_dsp;
  logic playing_dsp = 1'b0;

  wire        sram_clk_out;
  wire [19:0] sram_a;
  wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  wire [3:0]  sram_bw_n;
  wire [35:0] sram_dq;

  sram_subsystem dut (
    .ctl_clk,
    .ctl_rst,
    .post_valid,
    .post_addr,
    .post_data,
    .post_room,
    .post_refused,
    .post_empty,
    .sram_clk,
    .sram_rd_clk,
    .sram_rst_req,
    .sram_in_reset,
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'h0),
    .reg_wdata(32'h0),
    .reg_ack,
    .reg_rdata,
    .reg_error,
    .dsp_clk,
    .dsp_rst,
    .seg_valid,
    .seg_data,
    .seg_pop,
    .desc_valid,
    .desc_data,
    .desc_pop,
    .desc_flush,
    .armed_dsp,
    .sram_ready_dsp,
    .playing_dsp,
    .sram_clk_out,
    .sram_a,
    .sram_ce_n,
    .sram_we_n,
    .sram_adv_ld_n,
    .sram_oe_n,
    .sram_bw_n,
    .sram_cke_n,
    .sram_zz,
    .sram_dq
  );

  sram_model sram (
    .clk(sram_clk_out),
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

  // probes
  logic [TONES-1:0][4:0] writer_count;
  logic [TONES-1:0] writer_run;
  logic [TONES-1:0] writer_write;
  logic [TONES-1:0] writer_last;
  logic [TONES-1:0] writer_request;
  logic [TONES-1:0] landed_valid;
  logic [TONES-1:0][35:0] landed_data;
  logic [TONES-1:0] landed_flush;
  logic [TONES-1:0] landed_reset;
  logic [TONES-1:0][4:0] returned_count;
  logic [TONES-1:0] returned_run;
  logic [TONES-1:0][2:0] credit;

  for (genvar t = 0; t < TONES; t++) begin : g_probe
    assign writer_count[t] = dut.g_cache[t].u_cache.u_fifo.wr_count;
    assign writer_run[t] = dut.g_cache[t].u_cache.u_fifo.wr_run;
    assign writer_write[t] = dut.g_cache[t].u_cache.u_fifo.mem_write;
    assign writer_last[t] = dut.g_cache[t].u_cache.u_fifo.write_last;
    assign writer_request[t] = dut.g_cache[t].u_cache.u_fifo.writer_request;
    assign landed_valid[t] = dut.g_cache[t].u_cache.word_valid_landed;
    assign landed_data[t] = dut.g_cache[t].u_cache.word_data_landed;
    assign landed_flush[t] = dut.g_cache[t].u_cache.flush_landed;
    assign landed_reset[t] = dut.g_cache[t].u_cache.reset_landed;
    assign returned_count[t] = dut.u_core.u_prefetcher.returned_count[t];
    assign returned_run[t] = dut.u_core.u_prefetcher.returned_run[t];
    assign credit[t] = dut.u_core.u_prefetcher.credit[t];
  end

  logic read_grant;
  logic [3:0] pick_tone;
  logic restart;
  logic return_valid;
  logic [3:0] return_tone;
  logic [1:0] return_word;
  logic [35:0] return_data;
  logic core_reset;
  logic armed_sram;
  logic ready_flop;
  logic descriptor_request;
  logic descriptor_run;

  assign read_grant = dut.u_core.u_prefetcher.read_grant;
  assign pick_tone = dut.u_core.u_prefetcher.pick_tone;
  assign restart = dut.u_core.u_prefetcher.restart;
  assign return_valid = dut.u_core.u_prefetcher.return_valid;
  assign return_tone = dut.u_core.u_prefetcher.return_tone;
  assign return_word = dut.u_core.u_prefetcher.return_word;
  assign return_data = dut.u_core.u_prefetcher.return_data;
  assign core_reset = dut.u_core.in_reset;
  assign armed_sram = dut.u_core.armed;
  assign ready_flop = dut.ready;
  assign descriptor_request = dut.u_descriptors.u_fifo.writer_request;
  assign descriptor_run = dut.u_descriptors.u_fifo.wr_run;

  // errors and counts
  int errors = 0;
  int invariant_checks = 0;
  int return_checks = 0;
  int landing_checks = 0;
  int grants = 0;
  int words_landed = 0;
  int same_edge = 0;
  int restarts = 0;
  int restarts_in_burst = 0;
  int resets_applied = 0;
  int resets_in_burst = 0;
  int armed_checks = 0;
  int armed_fetched = 0;
  int segments_read = 0;
  int descriptors_read = 0;
  int underruns = 0;
  int passes_played = 0;
  int episodes_run [KINDS];
  int seed_index = 0;

  task automatic error(input string message);
    if (errors < SHOWN_ERRORS) $display("ERROR %0d ns: %s", $time, message);
    errors++;
  endtask

  // random numbers, one stream for the plan and one for the reader jitter
  longint unsigned plan_state;
  longint unsigned jitter_state;

  function automatic longint unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random(plan_state) % longint'(limit));
  endfunction

  function automatic int jitter_below(input int limit);
    return int'(next_random(jitter_state) % longint'(limit));
  endfunction

  // sequence of the seed: segments, directory entries and the reader's plan
  int address_base;
  int segments_written;
  logic [SEGMENT_BITS-1:0] segment_data [MAX_SEGMENTS];
  int gate_number [GATES];
  int gate_duration [GATES];
  int gate_first [GATES][TONES];
  int gate_count [GATES][TONES];
  int gate_start [GATES + 1];
  int event_sample [TONES][MAX_EVENTS];
  int event_address [TONES][MAX_EVENTS];
  int event_total [TONES];
  int first_gate_segments [TONES];

  function automatic logic [SEGMENT_BITS-1:0] new_segment(input int duration);
    logic [35:0] words [4];
    for (int w = 0; w < 4; w++)
      words[w] = {4'(next_random(plan_state)), 32'(next_random(plan_state))};
    words[0][35:32] = 4'(random_below(3));
    words[0][31:21] = 11'(duration);
    return {words[3], words[2], words[1], words[0]};
  endfunction

  function automatic int segment_duration(input int address);
    return int'(segment_data[address - address_base][31:21]);
  endfunction

  task automatic plan_sequence();
    int address;
    int start;
    int covered;
    int used [GATES];
    int cut;
    int rest;

    address_base = random_below(1 << 17);
    address = 0;
    for (int k = 0; k < GATES; k++) begin
      // distinct gate numbers
      do begin
        gate_number[k] = random_below(256);
        used[k] = 0;
        for (int i = 0; i < k; i++)
          if (gate_number[i] == gate_number[k]) used[k] = 1;
      end while (used[k] != 0);

      gate_duration[k] = k == 0 ? 300 + random_below(800) : 64 + random_below(200);
      for (int t = 0; t < TONES; t++) begin
        int mode;
        mode = random_below(10);
        gate_first[k][t] = address_base + address;
        gate_count[k][t] = 0;
        if (mode == 0) begin
          gate_first[k][t] = 0;
        end else if (mode < 3) begin
          gate_count[k][t] = 1 + random_below(4);
          for (int j = 0; j < gate_count[k][t]; j++) begin
            segment_data[address] = new_segment(32 + random_below(16));
            address++;
          end
        end else begin
          // Segments to the gate end, the last one cut a few samples after
          // its start. The read of the cut segment and the next gate's first
          // read are then close enough for the refill that the first one
          // asks for to land on the edge of the second.
          cut = 4 + random_below(5);
          rest = gate_duration[k] - cut;
          while (rest > 94) begin
            segment_data[address] = new_segment(32 + random_below(16));
            rest -= int'(segment_data[address][31:21]);
            address++;
            gate_count[k][t]++;
          end
          if (rest < 64 && rest > 47) rest = 47;
          if (rest >= 64) begin
            segment_data[address] = new_segment(rest / 2);
            address++;
            gate_count[k][t]++;
            rest -= rest / 2;
          end
          segment_data[address] = new_segment(rest);
          address++;
          segment_data[address] = new_segment(32 + random_below(16));
          address++;
          gate_count[k][t] += 2;

          // and up to three more that are never fetched
          for (int j = random_below(4); j > 0; j--) begin
            segment_data[address] = new_segment(32 + random_below(16));
            address++;
            gate_count[k][t]++;
          end
        end
      end
    end
    segments_written = address;

    // the fetch rule: segment j while j is below the count and starts before the gate end
    start = 0;
    for (int t = 0; t < TONES; t++) event_total[t] = 0;
    for (int k = 0; k < GATES; k++) begin
      gate_start[k] = start;
      for (int t = 0; t < TONES; t++) begin
        covered = 0;
        for (int j = 0; j < gate_count[k][t] && covered < gate_duration[k]; j++) begin
          event_sample[t][event_total[t]] = start + covered;
          event_address[t][event_total[t]] = gate_first[k][t] + j;
          event_total[t]++;
          covered += segment_duration(gate_first[k][t] + j);
        end
        if (k == 0) first_gate_segments[t] = event_total[t];
      end
      start += gate_duration[k];
    end
    gate_start[GATES] = start;
  endtask

  // posted command port
  logic [47:0] post_queue [$];

  always @(negedge ctl_clk) begin
    post_valid = 1'b0;
    if (post_queue.size() != 0 && post_room && !post_refused) begin
      {post_addr, post_data} = post_queue.pop_front();
      post_valid = 1'b1;
    end
  end

  task automatic post(input logic [15:0] addr, input logic [31:0] data);
    post_queue.push_back({addr, data});
  endtask

  task automatic post_segment(input int address);
    logic [SEGMENT_BITS-1:0] bits;
    bits = segment_data[address - address_base];
    post(16'h0000, 32'(address));
    post(16'h0001, bits[31:0]);
    post(16'h0002, bits[63:32]);
    post(16'h0003, bits[95:64]);
    post(16'h0004, bits[127:96]);
    post(16'h0005, {16'h0, bits[143:128]});
  endtask

  task automatic upload();
    for (int k = 0; k < GATES; k++)
      for (int t = 0; t < TONES; t++)
        if (gate_count[k][t] != 0) begin
          post(16'h0000, 32'(gate_first[k][t]));
          for (int j = 0; j < gate_count[k][t]; j++) begin
            logic [SEGMENT_BITS-1:0] bits;
            bits = segment_data[gate_first[k][t] + j - address_base];
            post(16'h0001, bits[31:0]);
            post(16'h0002, bits[63:32]);
            post(16'h0003, bits[95:64]);
            post(16'h0004, bits[127:96]);
            post(16'h0005, {16'h0, bits[143:128]});
          end
        end
    for (int k = 0; k < GATES; k++) begin
      post(16'h0010, 32'(gate_duration[k]));
      for (int t = 0; t < TONES; t++)
        post(16'h0020 + 16'(t), {18'(gate_first[k][t]), 14'(gate_count[k][t])});
      post(16'h0030, 32'(gate_number[k]));
    end
    for (int k = 0; k < GATES; k++)
      post(16'h1000 + 16'(k), {20'h0, k == GATES - 1, 3'b000, 8'(gate_number[k])});
  endtask

  // sram side: every check in the middle of every cycle
  localparam int HISTORY = 6;

  longint sram_cycle = 0;
  logic [TONES-1:0][4:0] count_history [HISTORY];
  logic [TONES-1:0] run_history [HISTORY];
  logic [TONES-1:0] strobe_history [HISTORY];
  logic [35:0] data_history [HISTORY];
  logic restart_history [HISTORY];
  logic reset_history [HISTORY];
  logic restart_before;
  logic reset_before;
  logic descriptor_run_before;
  logic armed_before;
  int granted_total [TONES];
  int completed_total [TONES];
  int completed_history [TONES][HISTORY];
  int baseline [TONES];
  int baseline_history [TONES][HISTORY];
  int granted_since_restart [TONES];
  int word_index [TONES];
  logic [TONES-1:0] in_flight = '0;
  logic [TONES-1:0] recovering = '1;
  logic [TONES-1:0] seen_low = '0;
  longint recovering_since [TONES];
  logic armed_check_enabled = 1'b0;
  int check_after_restart = -1;
  int check_after_reset = -1;

  initial begin
    for (int d = 0; d < HISTORY; d++) begin
      count_history[d] = '0;
      run_history[d] = '0;
      strobe_history[d] = '0;
      data_history[d] = '0;
      restart_history[d] = 1'b0;
      reset_history[d] = 1'b1;
    end
    for (int t = 0; t < TONES; t++) begin
      granted_total[t] = 0;
      completed_total[t] = 0;
      baseline[t] = 0;
      granted_since_restart[t] = 0;
      word_index[t] = 0;
      recovering_since[t] = 0;
      for (int d = 0; d < HISTORY; d++) begin
        completed_history[t][d] = 0;
        baseline_history[t][d] = 0;
      end
    end
  end

  always @(negedge sram_clk) begin
    logic reset_window;
    logic quiet;
    logic [TONES-1:0] strobe;
    sram_cycle++;

    // histories, index d holding the value of d cycles ago
    for (int d = HISTORY - 1; d > 0; d--) begin
      count_history[d] = count_history[d-1];
      run_history[d] = run_history[d-1];
      strobe_history[d] = strobe_history[d-1];
      data_history[d] = data_history[d-1];
      restart_history[d] = restart_history[d-1];
      reset_history[d] = reset_history[d-1];
      for (int t = 0; t < TONES; t++) begin
        completed_history[t][d] = completed_history[t][d-1];
        baseline_history[t][d] = baseline_history[t][d-1];
      end
    end
    for (int t = 0; t < TONES; t++) strobe[t] = return_valid && return_tone == 4'(t);
    count_history[0] = writer_count;
    run_history[0] = writer_run;
    strobe_history[0] = strobe;
    data_history[0] = return_data;
    restart_history[0] = restart;
    reset_history[0] = core_reset;
    for (int t = 0; t < TONES; t++) begin
      completed_history[t][0] = completed_total[t];
      baseline_history[t][0] = baseline[t];
    end

    // the cycle of a restart or of the first reset edge and the four after it
    reset_window = 1'b0;
    quiet = 1'b1;
    for (int d = 0; d < 5; d++) begin
      reset_window |= reset_history[d];
      if (restart_history[d] || (reset_history[d] && !reset_history[d+1])) quiet = 1'b0;
    end

    if (sram_cycle > HISTORY) begin
      // the ready flag falls and rises three edges after the reset
      if (ready_flop !== !reset_history[3])
        error($sformatf("sram cycle %0d: ready %b, core reset three cycles earlier %b",
                        sram_cycle, ready_flop, reset_history[3]));

      for (int t = 0; t < TONES; t++) begin
        // landing stages
        if (landed_reset[t] !== reset_history[2])
          error($sformatf("sram cycle %0d tone %0d: reset landed %b, core reset two cycles earlier %b",
                          sram_cycle, t, landed_reset[t], reset_history[2]));
        if (!reset_window) begin
          landing_checks++;
          if (landed_flush[t] !== restart_history[2])
            error($sformatf("sram cycle %0d tone %0d: flush landed %b, restart two cycles earlier %b",
                            sram_cycle, t, landed_flush[t], restart_history[2]));
          if (landed_valid[t] !== strobe_history[2][t])
            error($sformatf("sram cycle %0d tone %0d: word landed %b, word left the tag pipeline two cycles earlier %b",
                            sram_cycle, t, landed_valid[t], strobe_history[2][t]));
          else if (landed_valid[t] && landed_data[t] !== data_history[2])
            error($sformatf("sram cycle %0d tone %0d: word landed %h, word sent %h",
                            sram_cycle, t, landed_data[t], data_history[2]));

          // return stages
          return_checks++;
          if (returned_count[t] !== count_history[2][t] || returned_run[t] !== run_history[2][t])
            error($sformatf("sram cycle %0d tone %0d: returned fill %0d run %b, cache two cycles earlier %0d run %b",
                            sram_cycle, t, returned_count[t], returned_run[t],
                            count_history[2][t], run_history[2][t]));
        end

        // credits are cleared by a restart and by the reset
        if ((restart_before || reset_before) && credit[t] != 0)
          error($sformatf("sram cycle %0d tone %0d: %0d credits after a restart or reset",
                          sram_cycle, t, credit[t]));

        // arbiter's fill
        if (returned_run[t] && int'(returned_count[t]) + int'(credit[t]) > CACHE_SEGMENTS)
          error($sformatf("sram cycle %0d tone %0d: arbiter's fill %0d + %0d above %0d",
                          sram_cycle, t, returned_count[t], credit[t], CACHE_SEGMENTS));

        // every cache runs again after a restart or reset
        if (recovering[t] && !returned_run[t]) seen_low[t] = 1'b1;
        if (recovering[t] && seen_low[t] && returned_run[t] && !restart && !core_reset) recovering[t] = 1'b0;
        if (recovering[t] && sram_cycle - recovering_since[t] == 4000)
          error($sformatf("sram cycle %0d tone %0d: the returned run flag has not come back 4000 cycles after a restart",
                          sram_cycle, t));

        // credit invariant
        if (quiet && returned_run[t]) begin
          int expected;
          expected = int'(count_history[2][t]) + granted_total[t] - completed_history[t][2]
                     - baseline_history[t][2];
          invariant_checks++;
          if (int'(returned_count[t]) + int'(credit[t]) != expected)
            error($sformatf("sram cycle %0d tone %0d: returned fill %0d + credits %0d != writer's fill two cycles earlier %0d + bursts not yet written %0d",
                            sram_cycle, t, returned_count[t], credit[t], count_history[2][t],
                            expected - int'(count_history[2][t])));
        end

        // a landing and a read on the same edge leave the fill as it was
        if (writer_run[t] && run_history[1][t] && completed_history[t][0] != completed_history[t][1]
            && writer_count[t] <= count_history[1][t])
          same_edge++;
      end

      // flush requests three edges after a restart or the reset
      if (restart_history[3] && !reset_window) begin
        for (int t = 0; t < TONES; t++)
          if (run_history[1][t] && !writer_request[t])
            error($sformatf("sram cycle %0d tone %0d: no flush request three cycles after a restart",
                            sram_cycle, t));
        if (descriptor_run_before && !descriptor_request)
          error($sformatf("sram cycle %0d: no descriptor FIFO flush request three cycles after a restart",
                          sram_cycle));
      end
      if (reset_history[3] && !reset_history[4]) begin
        if (writer_request != '1 || !descriptor_request)
          error($sformatf("sram cycle %0d: flush requests %h, descriptor FIFO %b three cycles after the reset",
                          sram_cycle, writer_request, descriptor_request));
      end
    end

    // grants
    if (read_grant) begin
      int t;
      t = int'(pick_tone);
      grants++;
      if (in_flight[t])
        error($sformatf("sram cycle %0d tone %0d: grant with a burst in flight", sram_cycle, t));
      if (!returned_run[t] || int'(returned_count[t]) + int'(credit[t]) >= CACHE_SEGMENTS)
        error($sformatf("sram cycle %0d tone %0d: grant with returned run %b and arbiter's fill %0d",
                        sram_cycle, t, returned_run[t], int'(returned_count[t]) + int'(credit[t])));
      in_flight[t] = 1'b1;
      granted_total[t]++;
      granted_since_restart[t]++;
    end
    if (return_valid && return_word == 2'd3) in_flight[return_tone] = 1'b0;

    // cache writes: word 0 never into a full cache
    for (int t = 0; t < TONES; t++) begin
      if (writer_write[t]) begin
        if (word_index[t] == 0 && writer_count[t] == 5'(CACHE_SEGMENTS))
          error($sformatf("sram cycle %0d tone %0d: word 0 written into a full cache", sram_cycle, t));
        if (writer_last[t] != (word_index[t] == 3))
          error($sformatf("sram cycle %0d tone %0d: write_last %b at word %0d",
                          sram_cycle, t, writer_last[t], word_index[t]));
        words_landed++;
        if (word_index[t] == 3) completed_total[t]++;
        word_index[t] = (word_index[t] + 1) % 4;
      end
      if (!writer_run[t]) begin
        word_index[t] = 0;
        baseline[t] = granted_total[t] - completed_total[t];
      end
    end

    // restarts and resets
    if (restart && !restart_before) begin
      restarts++;
      if (in_flight != '0) restarts_in_burst++;
    end
    if (core_reset && !reset_before) begin
      resets_applied++;
      if (in_flight != '0) resets_in_burst++;
    end
    if (restart || core_reset) begin
      for (int t = 0; t < TONES; t++) begin
        if (!recovering[t]) recovering_since[t] = sram_cycle;
        recovering[t] = 1'b1;
        seen_low[t] = 1'b0;
        granted_since_restart[t] = 0;
      end
      in_flight = '0;
    end

    // armed: every tone fetched to the end of its first gate, or full
    if (armed_sram && !armed_before && armed_check_enabled) begin
      logic any_full;
      armed_checks++;
      any_full = 1'b0;
      for (int t = 0; t < TONES; t++) begin
        logic fetched;
        logic full;
        fetched = !in_flight[t] && credit[t] == 0 && granted_since_restart[t] >= first_gate_segments[t];
        full = returned_run[t] && int'(returned_count[t]) + int'(credit[t]) == CACHE_SEGMENTS;
        if (full && !fetched) any_full = 1'b1;
        if (!fetched && !full)
          error($sformatf("sram cycle %0d tone %0d: armed with %0d of %0d segments granted, in flight %b, credits %0d, returned fill %0d",
                          sram_cycle, t, granted_since_restart[t], first_gate_segments[t], in_flight[t],
                          credit[t], returned_count[t]));
      end
      if (!any_full) armed_fetched++;
    end

    descriptor_run_before = descriptor_run;
    restart_before = restart;
    reset_before = core_reset;
    armed_before = armed_sram;
  end

  // dsp side: one reader per tone at the tone's rate, and the descriptors at each gate start
  localparam int READER_IDLE = 0;
  localparam int READER_WAIT = 1;
  localparam int READER_PLAY = 2;

  int reader_mode = READER_IDLE;
  longint dsp_cycle = 0;
  longint frame_start;
  longint due [TONES];
  int next_event [TONES];
  int gate_index;
  int passes_ended = 0;

  function automatic longint due_cycle(input int t);
    return frame_start + 3 * longint'(event_sample[t][next_event[t]]) + longint'(jitter_below(3));
  endfunction

  always @(negedge dsp_clk) begin
    logic startable;
    dsp_cycle++;
    seg_pop = '0;
    desc_pop = 1'b0;

    if (reader_mode == READER_WAIT) begin
      startable = armed_dsp && desc_valid && sram_ready_dsp && !dsp_rst;
      for (int t = 0; t < TONES; t++)
        if (desc_data.count[t] != 0 && desc_data.duration != 0 && !seg_valid[t]) startable = 1'b0;
      if (startable) begin
        reader_mode = READER_PLAY;
        playing_dsp = 1'b1;
        frame_start = dsp_cycle + 3;
        gate_index = 0;
        for (int t = 0; t < TONES; t++) begin
          next_event[t] = 0;
          if (event_total[t] != 0) due[t] = due_cycle(t);
        end
      end
    end

    if (reader_mode == READER_PLAY) begin
      if (gate_index < GATES && dsp_cycle == frame_start + 3 * longint'(gate_start[gate_index])) begin
        if (!desc_valid) begin
          error($sformatf("pass %0d gate %0d: no descriptor at the gate start", passes_played, gate_index));
        end else begin
          descriptors_read++;
          if (desc_data.duration != 24'(gate_duration[gate_index]) || desc_data.last != (gate_index == GATES - 1))
            error($sformatf("pass %0d gate %0d: descriptor duration %0d last %b, expected %0d",
                            passes_played, gate_index, desc_data.duration, desc_data.last,
                            gate_duration[gate_index]));
          for (int t = 0; t < TONES; t++)
            if (desc_data.count[t] != 14'(gate_count[gate_index][t]))
              error($sformatf("pass %0d gate %0d tone %0d: descriptor count %0d, expected %0d",
                              passes_played, gate_index, t, desc_data.count[t], gate_count[gate_index][t]));
          desc_pop = 1'b1;
        end
        gate_index++;
      end

      for (int t = 0; t < TONES; t++) begin
        if (next_event[t] < event_total[t] && dsp_cycle == due[t]) begin
          if (!seg_valid[t]) begin
            underruns++;
            error($sformatf("pass %0d tone %0d: underrun at sample %0d, segment 0x%05h",
                            passes_played, t, event_sample[t][next_event[t]], event_address[t][next_event[t]]));
          end else begin
            segments_read++;
            if (seg_data[t] !== segment_data[event_address[t][next_event[t]] - address_base])
              error($sformatf("pass %0d tone %0d sample %0d: segment %h read, 0x%05h is %h",
                              passes_played, t, event_sample[t][next_event[t]], seg_data[t],
                              event_address[t][next_event[t]],
                              segment_data[event_address[t][next_event[t]] - address_base]));
            seg_pop[t] = 1'b1;
          end
          next_event[t]++;
          if (next_event[t] < event_total[t]) due[t] = due_cycle(t);
        end
      end

      if (dsp_cycle == frame_start + 3 * longint'(gate_start[GATES]) - 1) begin
        reader_mode = READER_IDLE;
        playing_dsp = 1'b0;
        passes_played++;
        passes_ended++;
      end
    end
  end

  // episode steps
  task automatic sram_cycles(input int count);
    repeat (count) @(negedge sram_clk);
  endtask

  task automatic finish_run();
    $display("sram_pipeline_tb: %0d seeds, %0d passes played, %0d segments and %0d descriptors read, %0d underruns",
             seed_index, passes_played, segments_read, descriptors_read, underruns);
    $display("sram_pipeline_tb: %0d grants, %0d words landed, %0d landings on the same edge as a read",
             grants, words_landed, same_edge);
    $display("sram_pipeline_tb: %0d invariant checks, %0d return stage checks, %0d landing checks, %0d armed checks (%0d with every tone fetched)",
             invariant_checks, return_checks, landing_checks, armed_checks, armed_fetched);
    $display("sram_pipeline_tb: %0d restarts (%0d with a burst in flight), %0d resets applied (%0d with a burst in flight)",
             restarts, restarts_in_burst, resets_applied, resets_in_burst);
    $display("sram_pipeline_tb: episodes arm during fetch %0d, clean %0d, repeat %0d, disarm %0d, reader flush %0d, reset in play %0d, reset in fetch %0d, dsp reset %0d",
             episodes_run[ARM_DURING_FETCH], episodes_run[CLEAN], episodes_run[REPEAT],
             episodes_run[DISARM_IN_PLAY], episodes_run[READER_FLUSH], episodes_run[RESET_IN_PLAY],
             episodes_run[RESET_IN_FETCH], episodes_run[DSP_RESET]);
    if (sram.violations != 0) error($sformatf("%0d SRAM timing violations", sram.violations));
    if (seed_index == SEEDS) begin
      if (same_edge < MIN_SAME_EDGE)
        error($sformatf("%0d landings on the same edge as a read, fewer than %0d", same_edge, MIN_SAME_EDGE));
      if (invariant_checks < MIN_INVARIANT_CHECKS)
        error($sformatf("%0d invariant checks, fewer than %0d", invariant_checks, MIN_INVARIANT_CHECKS));
      if (segments_read < MIN_SEGMENTS_READ)
        error($sformatf("%0d segments read, fewer than %0d", segments_read, MIN_SEGMENTS_READ));
      if (resets_in_burst < MIN_RESET_IN_BURST)
        error($sformatf("%0d resets with a burst in flight, fewer than %0d", resets_in_burst, MIN_RESET_IN_BURST));
      if (restarts_in_burst < MIN_RESTART_IN_BURST)
        error($sformatf("%0d restarts with a burst in flight, fewer than %0d", restarts_in_burst, MIN_RESTART_IN_BURST));
      if (armed_fetched < MIN_ARMED_EACH_WAY || armed_checks - armed_fetched < MIN_ARMED_EACH_WAY)
        error($sformatf("%0d armed checks with every tone fetched and %0d with a full tone, fewer than %0d",
                        armed_fetched, armed_checks - armed_fetched, MIN_ARMED_EACH_WAY));
      for (int k = 0; k < KINDS; k++)
        if (episodes_run[k] < SEEDS) error($sformatf("episode kind %0d ran %0d times", k, episodes_run[k]));
    end
    if (errors == 0) $display("UNIT PASS sram_pipeline_tb, %0d seeds", seed_index);
    else $display("UNIT FAIL sram_pipeline_tb, %0d errors", errors);
    $finish;
  endtask

  task automatic give_up(input string message);
    error(message);
    finish_run();
  endtask

  task automatic wait_restart(input int restarts_before, input string what);
    int waited;
    waited = 0;
    while (restarts == restarts_before) begin
      sram_cycles(1);
      waited++;
      if (waited == 20000) give_up($sformatf("%s: no restart within 20000 sram cycles", what));
    end
  endtask

  task automatic wait_posted();
    int waited;
    waited = 0;
    while (post_queue.size() != 0 || !post_empty) begin
      sram_cycles(1);
      waited++;
      if (waited == 400000) give_up("command FIFO not drained within 400000 sram cycles");
    end
  endtask

  task automatic arm(input logic repeat_bit);
    int seen;
    seen = restarts;
    armed_check_enabled = 1'b1;
    post(16'h0040, {30'h0, repeat_bit, 1'b1});
    wait_restart(seen, "arm");
  endtask

  task automatic refused_arm();
    int seen;
    seen = restarts;
    post(16'h0040, 32'h1);
    sram_cycles(300);
    if (restarts != seen) error("an arm while the pass was fetched restarted the prefetcher");
  endtask

  task automatic disarm();
    int seen;
    seen = restarts;
    post(16'h0040, 32'h0);
    wait_restart(seen, "disarm");
  endtask

  task automatic stop_reader();
    reader_mode = READER_IDLE;
    playing_dsp = 1'b0;
  endtask

  // The request changes just after an sram edge, because the grant depends
  // on it within the cycle and the checks sample in the middle of it.
  task automatic sram_reset();
    stop_reader();
    @(posedge sram_clk);
    #1 sram_rst_req = 1'b1;
    repeat (4 + random_below(60)) @(posedge sram_clk);
    #1 sram_rst_req = 1'b0;
  endtask

  task automatic dsp_reset();
    stop_reader();
    @(negedge dsp_clk);
    dsp_rst = 1'b1;
    repeat (4 + random_below(12)) @(negedge dsp_clk);
    dsp_rst = 1'b0;
  endtask

  task automatic reader_flush();
    stop_reader();
    @(negedge dsp_clk);
    desc_flush = 1'b1;
    @(negedge dsp_clk);
    desc_flush = 1'b0;
  endtask

  task automatic wait_start();
    int waited;
    waited = 0;
    reader_mode = READER_WAIT;
    while (reader_mode == READER_WAIT) begin
      sram_cycles(1);
      waited++;
      if (waited == 60000) give_up($sformatf("pass %0d: not armed within 60000 sram cycles", passes_played));
    end
    armed_check_enabled = 1'b0;
  endtask

  task automatic wait_pass_end();
    int ended;
    ended = passes_ended;
    while (passes_ended == ended && reader_mode == READER_PLAY) sram_cycles(1);
  endtask

  // a few segments written again, unchanged, so host writes compete for slots
  task automatic rewrite_segments(input int count);
    for (int i = 0; i < count; i++) post_segment(address_base + random_below(segments_written));
  endtask

  // the sram side settles, sees play end and takes commands again
  task automatic settle();
    int waited;
    sram_cycles(300);
    waited = 0;
    while (sram_rst_req || core_reset || post_refused || !sram_ready_dsp || dsp_rst) begin
      sram_cycles(1);
      waited++;
      if (waited == 20000) give_up("sram did not come out of reset");
    end
    sram_cycles(100);
  endtask

  // the whole pass plays out, and nothing is left in the caches after it
  task automatic play_to_end(input logic check_empty);
    rewrite_segments(8);
    wait_pass_end();
    if (check_empty) begin
      sram_cycles(200);
      if (desc_valid) error($sformatf("pass %0d: a descriptor is left after the last gate", passes_played));
      if (seg_valid != '0) error($sformatf("pass %0d: segments left in caches %h after the last gate",
                                           passes_played, seg_valid));
    end
  endtask

  // a time inside the pass now playing
  task automatic into_play();
    sram_cycles(random_below(4 * gate_start[GATES]));
  endtask

  task automatic episode(input int kind);
    episodes_run[kind]++;
    case (kind)
      ARM_DURING_FETCH: begin
        // an arm while the pass is fetched is refused, a disarm is not
        arm(1'b0);
        sram_cycles(random_below(600));
        refused_arm();
        disarm();
        arm(1'b0);
        wait_start();
        play_to_end(1'b1);
      end
      CLEAN: begin
        arm(1'b0);
        wait_start();
        play_to_end(1'b1);
      end
      REPEAT: begin
        arm(1'b1);
        wait_start();
        play_to_end(1'b0);
        wait_start();
        rewrite_segments(4);
        into_play();
        stop_reader();
        disarm();
      end
      DISARM_IN_PLAY: begin
        arm(1'b0);
        wait_start();
        into_play();
        stop_reader();
        disarm();
      end
      READER_FLUSH: begin
        arm(1'b0);
        wait_start();
        into_play();
        reader_flush();
      end
      RESET_IN_PLAY: begin
        arm(1'b0);
        wait_start();
        into_play();
        sram_reset();
      end
      RESET_IN_FETCH: begin
        arm(1'b0);
        sram_cycles(random_below(900));
        armed_check_enabled = 1'b0;
        sram_reset();
      end
      default: begin
        arm(1'b0);
        wait_start();
        into_play();
        dsp_reset();
      end
    endcase
    stop_reader();
    settle();
  endtask

  initial begin
    int kinds [EPISODES];

    for (int k = 0; k < KINDS; k++) episodes_run[k] = 0;

    // power-up: every domain in reset, sram taken out last
    repeat (20) @(negedge ctl_clk);
    ctl_rst = 1'b0;
    dsp_rst = 1'b0;
    repeat (40) @(posedge sram_clk);
    #1 sram_rst_req = 1'b0;
    settle();

    for (seed_index = 0; seed_index < SEEDS; seed_index++) begin
      plan_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(SEED_LIST[seed_index]);
      jitter_state = 64'hc2b2_ae3d_27d4_eb4f ^ longint'(SEED_LIST[seed_index]);
      void'(next_random(plan_state));
      void'(next_random(jitter_state));
      plan_sequence();
      upload();
      wait_posted();
      $display("seed %0d: %0d segments from 0x%05h, a pass of %0d samples",
               SEED_LIST[seed_index], segments_written, address_base, gate_start[GATES]);

      // every kind once and two more, in a random order
      for (int e = 0; e < EPISODES; e++) kinds[e] = e < KINDS ? e : random_below(KINDS);
      for (int e = EPISODES - 1; e > 0; e--) begin
        int other;
        int held;
        other = random_below(e + 1);
        held = kinds[e];
        kinds[e] = kinds[other];
        kinds[other] = held;
      end
      for (int e = 0; e < EPISODES; e++) episode(kinds[e]);
      if (errors > 200) break;
    end
    finish_run();
  end

endmodule

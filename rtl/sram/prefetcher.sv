// Prefetcher and arbiter. The gate walk reads the sequence list and the gate
// durations as a pipeline, one entry a cycle while the descriptor FIFO has
// room, and pushes the descriptor of a gate without segments straight from
// it. A gate with segments stops the pipeline: its sixteen tone entries are
// read, its descriptor pushed, and each tone's segments fetched while the
// segment is below the tone's count and its start time is below the gate
// duration, reading each duration as the burst returns. The walk then goes on
// from the next entry. The arbiter picks the emptiest eligible cache, round
// robin among equals, and gives host writes the slots that no cache needs, or
// every slot while no frame plays. The caches report their fill two cycles
// late, so the arbiter adds a credit for every burst granted and not yet
// counted there. An arm with bit 0 set is refused and counted from the arm
// until the sequence has ended, so a playing frame never loses its caches to
// a second arm.
module prefetcher
  import amber_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   arm,
  input  logic                                   arm_run,
  input  logic                                   arm_repeat,
  input  logic                                   playing,
  input  logic                                   hold,
  output logic                                   armed,
  output logic                                   busy,
  output logic [9:0]                             entry,
  output logic                                   flush,
  output logic [15:0]                            arm_refusals,

  output logic                                   latch_request,
  input  logic                                   latch_grant,
  output logic [9:0]                             sequence_index,
  output logic [7:0]                             duration_gate,
  output logic [11:0]                            tone_index,
  input  logic [11:0]                            sequence_entry,
  input  logic [GATE_DURATION_BITS-1:0]          duration,
  input  logic                                   gate_segments,
  input  logic [31:0]                            tone_entry,

  input  logic                                   desc_ready,
  input  logic [DESCRIPTOR_BITS:0]               desc_fill,
  input  logic                                   tables_wanted,
  output logic                                   desc_push,
  output descriptor_t                            desc_data,

  input  logic [TONES-1:0]                       cache_run,
  input  logic [TONES-1:0][4:0]                  cache_count,
  input  logic [TONES-1:0]                       cache_reader_flush,
  input  logic                                   desc_reader_flush,

  input  logic                                   write_pending,
  input  logic [SEGMENT_ADDR_BITS-1:0]           write_segment,
  output logic                                   write_taken,

  output logic                                   request_valid,
  output logic                                   request_write,
  output logic [SEGMENT_ADDR_BITS-1:0]           request_segment,
  output logic [3:0]                             request_tone,
  input  logic                                   request_ready,

  input  logic                                   return_valid,
  input  logic [3:0]                             return_tone,
  input  logic [1:0]                             return_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]                            return_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int ELAPSED_BITS = GATE_DURATION_BITS + 1;

  localparam int DESCRIPTORS = 2 ** DESCRIPTOR_BITS;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    LATCH,
    FETCH
  } state_t;

  state_t state;
  logic [4:0] step;
  logic repeat_mode;
  logic pass_start;
  logic pass_pending;
  logic [7:0] gate;
  logic gate_wait;
  logic [1:0] gate_trigger;
  logic gate_last;
  logic [GATE_DURATION_BITS-1:0] gate_duration;
  logic [SEGMENT_COUNT_BITS-1:0] counts [TONES];

  // per-tone state
  (* ram_style = "distributed" *) logic [SEGMENT_ADDR_BITS-1:0] next_segment [TONES];
  (* ram_style = "distributed" *) logic [SEGMENT_COUNT_BITS-1:0] segments_left [TONES];
  (* ram_style = "distributed" *) logic [ELAPSED_BITS-1:0] elapsed [TONES];
  logic [TONES-1:0] done;
  logic [TONES-1:0] in_flight;

  logic restart;
  logic desc_room;
  logic [TONES-1:0][2:0] credit;
  logic all_done;
  logic [3:0] landing_tone;
  logic landing;
  logic latch_end;

  // return stage from the caches
  logic [TONES-1:0][4:0] returned_count;
  logic [TONES-1:0] returned_run;
  logic [TONES-1:0] returned_reader_flush;
  logic reader_flush;

  always_ff @(posedge clk) begin
    returned_count <= cache_count;
    returned_run <= cache_run;
    returned_reader_flush <= cache_reader_flush;
  end

  assign reader_flush = desc_reader_flush || |returned_reader_flush;

  // The flush is registered because it reaches every cache and most of the
  // prefetcher, and restart follows it in the same cycle.
  logic arm_seen;
  logic run_seen;
  logic repeat_seen;
  logic arm_locked;
  logic arm_refused;
  logic arm_taken;

  assign arm_refused = arm && arm_run && arm_locked;
  assign arm_taken = arm && !arm_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      arm_seen <= 1'b0;
    end else begin
      flush <= arm_taken || reader_flush;
      arm_seen <= arm_taken;
    end
    run_seen <= arm_run;
    repeat_seen <= arm_repeat;
  end

  always_ff @(posedge clk) begin
    if (rst) arm_refusals <= '0;
    else if (arm_refused) arm_refusals <= arm_refusals + 1'b1;
  end

  assign restart = flush;
  assign busy = state != IDLE;

  // The descriptor FIFO takes the flush two cycles after the restart, and its
  // ready is ignored until then, so a latch never starts on the room it had
  // before the flush.
  logic [1:0] flush_travel;

  always_ff @(posedge clk) begin
    if (rst) flush_travel <= '0;
    else flush_travel <= {flush_travel[0], flush};
  end

  assign desc_room = desc_ready && flush_travel == '0;

  // Every tone of the gate fetched and counted by its cache, taken a cycle
  // late. Nothing is granted once it holds in FETCH, and it is low in the
  // first FETCH cycle, because it was formed in LATCH. The credits are part
  // of it so that the armed check below sees the last gate of a pass settled
  // while the walk is still in FETCH.
  always_ff @(posedge clk) begin
    all_done <= !rst && !restart && state == FETCH && &done && in_flight == '0 && credit == '0;
  end

  // Walk pipeline. A sequence entry read in cycle n comes back in n + 3, its
  // gate's duration is read in n + 4 and comes back in n + 7, where the gate
  // is decided. Every stage holds a reservation in the descriptor FIFO, so a
  // gate without segments is pushed as soon as it is decided.
  logic [9:0] issue_entry;
  logic issue_stopped;
  logic issue;
  logic [DESCRIPTOR_BITS:0] reserved;
  logic room;
  logic [2:0] read_valid;
  logic [9:0] read_entry [3];
  logic record_valid;
  logic [9:0] record_entry;
  logic [7:0] record_gate;
  logic record_wait;
  logic [1:0] record_trigger;
  logic record_last;
  logic [2:0] lookup_valid;
  logic [9:0] lookup_entry [3];
  logic [7:0] lookup_gate [3];
  logic lookup_wait [3];
  logic [1:0] lookup_trigger [3];
  logic lookup_last [3];
  logic last_back;
  logic slow;
  logic fast;
  logic fast_push;
  logic fast_first;
  logic fast_end;
  logic walk_full;
  logic [GATE_DURATION_BITS+3:0] fast_fields;

  assign slow = lookup_valid[2] && gate_segments;
  assign fast = lookup_valid[2] && !gate_segments;
  assign last_back = read_valid[2] && sequence_entry[11] && !slow;

  logic [DESCRIPTOR_BITS:0] fill_seen;
  logic push_seen;
  logic yield;
  logic [4:0] turn_issues;
  logic turn_over;

  always_ff @(posedge clk) begin
    fill_seen <= desc_fill;
    push_seen <= desc_push;
    yield <= tables_wanted;
  end

  // Reservations are counted a cycle late, so the walk stops one short of the
  // depth. A push is counted until the fill shows it. Once the walk holds
  // the tables it reads at least 16 entries, and then stops while a host
  // read or command waits for them and lets them go once its pipeline is
  // empty. The owner gives the walk the next turn after each read or command,
  // so host traffic takes at most about half the table cycles.
  always_ff @(posedge clk) begin
    if (!latch_grant) turn_issues <= '0;
    else if (issue && !turn_issues[4]) turn_issues <= turn_issues + 1'b1;
  end

  assign turn_over = yield && turn_issues[4];

  always_ff @(posedge clk) begin
    reserved <= fill_seen + (DESCRIPTOR_BITS + 1)'(push_seen) + (DESCRIPTOR_BITS + 1)'(read_valid[0])
                + (DESCRIPTOR_BITS + 1)'(read_valid[1]) + (DESCRIPTOR_BITS + 1)'(read_valid[2])
                + (DESCRIPTOR_BITS + 1)'(record_valid) + (DESCRIPTOR_BITS + 1)'(lookup_valid[0])
                + (DESCRIPTOR_BITS + 1)'(lookup_valid[1]) + (DESCRIPTOR_BITS + 1)'(lookup_valid[2])
                + (DESCRIPTOR_BITS + 1)'(fast_push);
  end

  assign room = desc_room && reserved < (DESCRIPTOR_BITS + 1)'(DESCRIPTORS - 1);
  assign issue = state == WALK && latch_grant && room && !turn_over && !issue_stopped && !last_back
                 && !slow && !restart;

  assign latch_request = (state == WALK && ((room && !turn_over && !issue_stopped) || read_valid != '0
                          || record_valid || lookup_valid != '0))
                         || state == LATCH;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      read_valid <= '0;
      record_valid <= 1'b0;
      lookup_valid <= '0;
    end else begin
      read_valid <= {read_valid[1] && !last_back && !slow, read_valid[0] && !last_back && !slow, issue};
      record_valid <= read_valid[2] && !slow;
      lookup_valid <= {lookup_valid[1] && !slow, lookup_valid[0] && !slow, record_valid && !slow};
    end
    read_entry[0] <= issue_entry;
    read_entry[1] <= read_entry[0];
    read_entry[2] <= read_entry[1];
    record_entry <= read_entry[2];
    record_gate <= sequence_entry[7:0];
    record_wait <= sequence_entry[8];
    record_trigger <= sequence_entry[10:9];
    record_last <= sequence_entry[11];
    lookup_entry[0] <= record_entry;
    lookup_gate[0] <= record_gate;
    lookup_wait[0] <= record_wait;
    lookup_trigger[0] <= record_trigger;
    lookup_last[0] <= record_last;
    for (int i = 1; i < 3; i++) begin
      lookup_entry[i] <= lookup_entry[i-1];
      lookup_gate[i] <= lookup_gate[i-1];
      lookup_wait[i] <= lookup_wait[i-1];
      lookup_trigger[i] <= lookup_trigger[i-1];
      lookup_last[i] <= lookup_last[i-1];
    end
  end

  assign sequence_index = issue_entry;
  assign duration_gate = record_gate;
  assign tone_index = {gate, step[3:0]};

  // tone entries of a gate with segments land at steps 3 to 18, flagged a
  // step ahead
  always_ff @(posedge clk) begin
    landing <= !rst && !restart && state == LATCH && step >= 5'd2 && step <= 5'd17;
    landing_tone <= 4'(step - 5'd2);
  end

  // the last step of the tone reads, flagged a step ahead
  always_ff @(posedge clk) begin
    latch_end <= !rst && !restart && state == LATCH && step == 5'd18;
  end

  // Descriptors. The push is a flop of its own, because it reaches the FIFO's
  // write side across the core.
  always_ff @(posedge clk) begin
    fast_push <= !rst && !restart && fast;
    fast_first <= !rst && !restart && fast && pass_start;
    fast_end <= !rst && !restart && fast && lookup_last[2];
    walk_full <= !rst && !restart && state == WALK
                 && reserved >= (DESCRIPTOR_BITS + 1)'(DESCRIPTORS - 1);
    fast_fields <= {duration, lookup_wait[2], lookup_trigger[2], lookup_last[2]};
    desc_push <= !rst && !restart && ((state == LATCH && step == 5'd18) || fast);
  end

  logic [TONES*SEGMENT_COUNT_BITS-1:0] count_bits;

  for (genvar t = 0; t < TONES; t++) begin : g_count
    assign count_bits[SEGMENT_COUNT_BITS*t +: SEGMENT_COUNT_BITS] = counts[t];
  end

  assign desc_data = fast_push ? {fast_fields, (TONES*SEGMENT_COUNT_BITS)'(0)}
                               : {gate_duration, gate_wait, gate_trigger, gate_last, count_bits};

  // gate walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      entry <= '0;
      issue_entry <= '0;
      issue_stopped <= 1'b0;
      repeat_mode <= 1'b0;
      pass_start <= 1'b0;
      step <= '0;
    end else if (restart) begin
      if (arm_seen && run_seen) state <= WALK;
      else state <= IDLE;
      entry <= '0;
      issue_entry <= '0;
      issue_stopped <= 1'b0;
      repeat_mode <= arm_seen && repeat_seen;
      pass_start <= arm_seen && run_seen;
    end else begin
      case (state)
        WALK: begin
          step <= '0;
          if (issue) issue_entry <= issue_entry + 1'b1;
          if (last_back) begin
            if (repeat_mode) issue_entry <= '0;
            else issue_stopped <= 1'b1;
          end

          if (slow) begin
            state <= LATCH;
            entry <= lookup_entry[2];
            gate <= lookup_gate[2];
            gate_wait <= lookup_wait[2];
            gate_trigger <= lookup_trigger[2];
            gate_last <= lookup_last[2];
            gate_duration <= duration;
          end else if (fast) begin
            entry <= lookup_entry[2];
            pass_start <= lookup_last[2] && repeat_mode;
            if (lookup_last[2] && !repeat_mode) state <= IDLE;
          end
        end
        LATCH: begin
          step <= step + 1'b1;
          if (landing) counts[landing_tone] <= tone_entry[SEGMENT_COUNT_BITS-1:0];
          if (latch_end) begin
            state <= FETCH;
            pass_start <= 1'b0;
          end
        end
        FETCH: begin
          if (all_done) begin
            issue_stopped <= 1'b0;
            if (!gate_last) begin
              issue_entry <= entry + 1'b1;
              state <= WALK;
            end else if (repeat_mode) begin
              issue_entry <= '0;
              pass_start <= 1'b1;
              state <= WALK;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // Credits. A read grant adds one to its tone, and the burst's word 3 takes
  // it away in the first cycle in which the returned fill holds the burst:
  // word 3 leaves the tag pipeline in cycle c, is written into the cache at
  // the edge c + 3 and returned in cycle c + 5. A restart kills the tags
  // together with their credits.
  logic [TONES-1:0][4:0] arbiter_fill;
  logic [3:0] release_valid;
  logic [3:0] release_tone [4];
  logic read_grant;
  logic [3:0] pick_tone;

  always_ff @(posedge clk) begin
    if (rst || restart) release_valid <= '0;
    else release_valid <= {release_valid[2:0], return_valid && return_word == 2'd3};
    release_tone[0] <= return_tone;
    for (int i = 1; i < 4; i++) release_tone[i] <= release_tone[i-1];
  end

  // The sum is registered, so it misses a grant of the cycle before. That
  // tone is in flight and not eligible until its word 3 returns, long after.
  for (genvar t = 0; t < TONES; t++) begin : g_credit
    logic granted;
    logic released;
    assign granted = read_grant && pick_tone == 4'(t);
    assign released = release_valid[3] && release_tone[3] == 4'(t);
    always_ff @(posedge clk) begin
      if (rst || restart) credit[t] <= '0;
      else if (granted && !released) credit[t] <= credit[t] + 1'b1;
      else if (released && !granted) credit[t] <= credit[t] - 1'b1;
      arbiter_fill[t] <= returned_count[t] + 5'(credit[t]);
    end
  end

  // Arbiter, four register stages: eligible caches and their fill, the fill
  // levels present, the lowest level, the caches at that level. The last stage
  // drops any tone in flight or granted in that cycle, so a result a few
  // cycles old never grants a tone twice, and the pick then takes the first of
  // them after the last grant.
  logic [TONES-1:0] idle;
  logic [TONES-1:0] eligible_0;
  logic [15:0] level_0 [TONES];
  logic [3:0] fill_0 [TONES];
  logic [TONES-1:0] eligible_1;
  logic [3:0] fill_1 [TONES];
  logic [15:0] present_1;
  logic [TONES-1:0] eligible_2;
  logic [3:0] fill_2 [TONES];
  logic [3:0] lowest_2;
  logic [TONES-1:0] match_3;
  logic [TONES-1:0] after_3;
  logic [3:0] last_grant;
  logic [15:0] after_last;
  logic [3:0] winner_tone;
  logic winner_valid;
  logic write_grant;

  for (genvar t = 0; t < TONES; t++) begin : g_candidate
    always_ff @(posedge clk) begin
      eligible_0[t] <= state == FETCH && !restart && !done[t] && !in_flight[t] && returned_run[t]
                       && !arbiter_fill[t][4];
      level_0[t] <= 16'(1) << arbiter_fill[t][3:0];
      fill_0[t] <= arbiter_fill[t][3:0];
      eligible_1[t] <= eligible_0[t];
      eligible_2[t] <= eligible_1[t];
      match_3[t] <= eligible_2[t] && fill_2[t] == lowest_2 && idle[t];
      after_3[t] <= eligible_2[t] && fill_2[t] == lowest_2 && idle[t] && after_last[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      present_1[c] <= 1'b0;
      for (int t = 0; t < TONES; t++)
        if (eligible_0[t] && level_0[t][c]) present_1[c] <= 1'b1;
    end
    for (int t = 0; t < TONES; t++) begin
      fill_1[t] <= fill_0[t];
      fill_2[t] <= fill_1[t];
    end
    lowest_2 <= first_set(present_1);
  end

  assign after_last = 16'hFFFE << last_grant;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd15;
    for (int i = 15; i >= 0; i--) if (bits[i]) index = 4'(i);
    return index;
  endfunction

  always_ff @(posedge clk) begin
    winner_valid <= match_3 != '0;
    winner_tone <= (after_3 != '0) ? first_set(after_3) : first_set(match_3);
  end

  // The next request is picked a cycle ahead of the controller's ready, from
  // the previous cycle's state. A grant keeps the controller busy for three
  // more cycles, so the tone state a pick reads already holds every earlier
  // grant. The ready, the hold and the flush still gate the grant itself.
  logic pick_read;
  logic pick_write;
  logic [SEGMENT_ADDR_BITS-1:0] pick_segment;

  always_ff @(posedge clk) begin
    logic write_first;
    write_first = write_pending && (!playing || !winner_valid);
    if (rst) begin
      pick_read <= 1'b0;
      pick_write <= 1'b0;
    end else begin
      pick_read <= !restart && state == FETCH && winner_valid && !in_flight[winner_tone]
                   && !write_first;
      pick_write <= write_first;
    end
    pick_tone <= winner_tone;
    pick_segment <= write_first ? write_segment : next_segment[winner_tone];
  end

  assign write_grant = request_ready && !hold && !restart && pick_write;
  assign read_grant = request_ready && !hold && !restart && pick_read;
  assign idle = ~in_flight & ~(read_grant ? TONES'(1) << pick_tone : '0);

  assign request_valid = write_grant || read_grant;
  assign request_write = pick_write;
  assign request_segment = pick_segment;
  assign request_tone = pick_tone;
  assign write_taken = write_grant;

  always_ff @(posedge clk) begin
    if (rst || restart) last_grant <= 4'd15;
    else if (read_grant) last_grant <= pick_tone;
  end

  // returns: the duration in word 0 updates the tone in three steps
  // The first step only registers the returned fields, so that the read-data
  // registers in the I/O cells at the top edge drive nothing but a flop. The
  // tone's state is then written at the end of the cycle in which word 3
  // returns, as its in-flight flag is cleared, which is before the tone can
  // be picked again.
  logic return_head;
  logic [3:0] head_tone;
  logic [10:0] head_duration;
  logic progress_valid;
  logic [3:0] progress_tone;
  logic [10:0] progress_duration;
  logic [SEGMENT_COUNT_BITS-1:0] progress_left;
  logic [ELAPSED_BITS-1:0] progress_elapsed;
  logic update_valid;
  logic [3:0] update_tone;
  logic [SEGMENT_COUNT_BITS-1:0] update_left;
  logic [ELAPSED_BITS-1:0] update_elapsed;
  logic [10:0] returned_duration;

  assign returned_duration = return_data[31:21];

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      return_head <= 1'b0;
      progress_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      return_head <= return_valid && return_word == 2'd0;
      progress_valid <= return_head;
      update_valid <= progress_valid;
    end
    head_tone <= return_tone;
    head_duration <= returned_duration;
    progress_tone <= head_tone;
    progress_duration <= (head_duration < 11'(SEGMENT_DURATION_MIN))
                         ? 11'(SEGMENT_DURATION_MIN) : head_duration;
    progress_left <= segments_left[head_tone];
    progress_elapsed <= elapsed[head_tone];
    update_tone <= progress_tone;
    update_left <= progress_left - 1'b1;
    update_elapsed <= progress_elapsed + ELAPSED_BITS'(progress_duration);
  end

  // tone state writes
  always_ff @(posedge clk) begin
    if (landing) begin
      next_segment[landing_tone] <= tone_entry[31:14];
    end else if (read_grant) begin
      next_segment[pick_tone] <= pick_segment + 1'b1;
    end
    if (landing) begin
      segments_left[landing_tone] <= tone_entry[SEGMENT_COUNT_BITS-1:0];
      elapsed[landing_tone] <= '0;
    end else if (update_valid) begin
      segments_left[update_tone] <= update_left;
      elapsed[update_tone] <= update_elapsed;
    end
  end

  // The zero compares are registered as the gate is latched, so the end of
  // the latch sets done from flops alone (run 28: the compares of the
  // duration and the counts were the longest sram path).
  logic [TONES-1:0] count_zero;
  logic gate_empty;

  always_ff @(posedge clk) begin
    if (landing) count_zero[landing_tone] <= tone_entry[SEGMENT_COUNT_BITS-1:0] == '0;
    gate_empty <= gate_duration == '0;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      done <= '1;
      in_flight <= '0;
    end else begin
      if (latch_end) begin
        for (int t = 0; t < TONES; t++)
          done[t] <= count_zero[t] || gate_empty;
      end
      if (update_valid)
        done[update_tone] <= update_left == '0 || update_elapsed >= ELAPSED_BITS'(gate_duration);
      if (read_grant) in_flight[pick_tone] <= 1'b1;
      if (return_valid && return_word == 2'd3) in_flight[return_tone] <= 1'b0;
    end
  end

  // Armed: a pass is ready once its first gate with segments is latched and
  // every cache is full or holds every segment latched for its tone, counted
  // by the cache. A pass without such a gate is ready at its last gate, and
  // one whose gates without segments fill the descriptor FIFO is ready then.
  // The tone flags and the fetch state are taken a cycle late together, so
  // the flags of the gate before never count once the next one is latched.
  logic [TONES-1:0] tone_ready;
  logic fetch_seen;
  logic [DESCRIPTOR_BITS:0] passes_ready;
  logic [DESCRIPTOR_BITS:0] passes_started;
  logic pass_done;
  logic playing_before;

  for (genvar t = 0; t < TONES; t++) begin : g_ready
    always_ff @(posedge clk) begin
      tone_ready[t] <= (done[t] && !in_flight[t] && credit[t] == '0)
                       || (returned_run[t] && arbiter_fill[t][4]);
    end
  end

  always_ff @(posedge clk) begin
    fetch_seen <= state == FETCH;
  end

  assign pass_done = (pass_pending && fetch_seen && &tone_ready)
                     || ((pass_pending || fast_first) && (fast_end || walk_full));

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pass_pending <= 1'b0;
      passes_ready <= '0;
      passes_started <= '0;
    end else begin
      if (pass_done) begin
        pass_pending <= 1'b0;
        passes_ready <= passes_ready + 1'b1;
      end else if ((latch_end && pass_start) || fast_first) begin
        pass_pending <= 1'b1;
      end
      if (playing && !playing_before && passes_ready != passes_started)
        passes_started <= passes_started + 1'b1;
    end
    playing_before <= playing;
    armed <= !rst && !restart && passes_ready != passes_started;
  end

  // Locked from the arm until the sequence has ended: the arm and its
  // restart, the pass being prepared, a pass ready, and play. A start trigger
  // increments passes_started as the sram side sees play, so the lock never
  // drops between armed and playing. The lock is a flop, so it ends a cycle
  // after its causes.
  always_ff @(posedge clk) begin
    if (rst) arm_locked <= 1'b0;
    else arm_locked <= (arm_taken && arm_run) || (restart && arm_seen && run_seen) || pass_start
                       || fast_first || pass_pending || passes_ready != passes_started || playing;
  end

endmodule

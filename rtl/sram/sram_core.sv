// sram domain core. It executes the posted block 1 writes in order, answers
// block 1 reads, and shares the tables between the prefetcher, the command
// executor and register reads. A reset request is applied only once the
// controller has finished its burst, so a segment is never half written.
// Everything it sends to the caches leaves from a send register here, because
// the caches sit beside their tones across the die.
module sram_core
  import amber_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_req,
  output logic                          in_reset,

  input  logic                          command_valid,
  input  logic [15:0]                   command_addr,
  input  logic [31:0]                   command_data,
  output logic                          command_pop,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  input  logic                          playing,
  output logic                          armed,

  input  logic                          desc_ready,
  input  logic [DESCRIPTOR_BITS:0]      desc_fill,
  output logic                          desc_push,
  output descriptor_t                   desc_data,

  input  logic [TONES-1:0]              cache_run,
  input  logic [TONES-1:0][4:0]         cache_count,
  input  logic [TONES-1:0]              cache_reader_flush,
  input  logic                          desc_reader_flush,
  output logic                          cache_reset,
  output logic                          cache_flush,
  output logic [TONES-1:0]              cache_write,
  output logic [35:0]                   cache_word,

  output logic                          sram_command_valid,
  output logic                          sram_command_write,
  output logic [19:0]                   sram_command_addr,
  output logic                          sram_write_enable,
  output logic [35:0]                   sram_write_data,
  input  logic [35:0]                   sram_read_data
);

  logic rst;
  logic controller_busy;
  // The reset flop and the burst flag take their configuration values at
  // power-up, so the drain below also works before any reset was applied.
  /* verilator lint_off PROCASSINIT */
  logic reset_applied = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // reset after the current burst
  always_ff @(posedge clk) begin
    reset_applied <= rst_req && (reset_applied || !controller_busy);
  end

  assign rst = reset_applied;
  assign in_reset = reset_applied;

  // Command stage. The FIFO head moves into a register with its decode, and
  // a spare entry takes the head while the stage waits, so the pop back to
  // the FIFO depends on one flop and the FIFO's own valid. The staged kind
  // is all zero while the stage is empty.
  typedef struct packed {
    logic segment_addr;
    logic segment_data;
    logic segment_post;
    logic dir_duration;
    logic dir_tone;
    logic commit;
    logic arm;
    logic list_entry;
    logic after_writes;
    logic exec_owned;
    logic direct;
  } command_kind_t;

  function automatic command_kind_t decode(input logic [15:0] addr);
    command_kind_t kind;
    kind.segment_addr = addr == 16'h0000;
    kind.segment_data = addr >= 16'h0001 && addr <= 16'h0004;
    kind.segment_post = addr == 16'h0005;
    kind.dir_duration = addr == 16'h0010;
    kind.dir_tone = addr[15:4] == 12'h002;
    kind.commit = addr == 16'h0030;
    kind.arm = addr == 16'h0040;
    kind.list_entry = addr[15:10] == 6'b000100;
    kind.after_writes = kind.segment_post || kind.arm;
    kind.exec_owned = kind.commit || kind.list_entry;
    kind.direct = !kind.after_writes && !kind.exec_owned;
    return kind;
  endfunction

  logic staged_valid;
  logic [9:0] staged_addr;
  logic [31:0] staged_data;
  command_kind_t staged_kind;
  logic spare_valid;
  logic [9:0] spare_addr;
  logic [31:0] spare_data;
  command_kind_t spare_kind;
  logic take;
  logic stage_load;

  assign command_pop = command_valid && !spare_valid;
  assign stage_load = !staged_valid || take;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_kind <= '0;
      spare_valid <= 1'b0;
    end else if (stage_load) begin
      staged_valid <= spare_valid || command_pop;
      if (spare_valid) staged_kind <= spare_kind;
      else if (command_pop) staged_kind <= decode(command_addr);
      else staged_kind <= '0;
      spare_valid <= 1'b0;
    end else if (command_pop) begin
      spare_valid <= 1'b1;
    end

    if (stage_load) begin
      staged_addr <= spare_valid ? spare_addr : command_addr[9:0];
      staged_data <= spare_valid ? spare_data : command_data;
    end

    if (!spare_valid) begin
      spare_addr <= command_addr[9:0];
      spare_data <= command_data;
      spare_kind <= decode(command_addr);
    end
  end

  // command decode
  logic is_segment_addr;
  logic is_segment_data;
  logic is_segment_post;
  logic is_dir_duration;
  logic is_dir_tone;
  logic is_commit;
  logic is_arm;
  logic is_sequence;

  assign is_segment_addr = staged_kind.segment_addr;
  assign is_segment_data = staged_kind.segment_data;
  assign is_segment_post = staged_kind.segment_post;
  assign is_dir_duration = staged_kind.dir_duration;
  assign is_dir_tone = staged_kind.dir_tone;
  assign is_commit = staged_kind.commit;
  assign is_arm = staged_kind.arm;
  assign is_sequence = staged_kind.list_entry;

  // table users
  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_READ,
    OWNER_EXEC,
    OWNER_LATCH
  } owner_t;

  owner_t owner;
  logic clearing;
  logic commit_busy;
  logic [8:0] commit_status;
  logic staging_duration_write;
  logic staging_tone_write;
  logic commit_start;
  logic sequence_write;
  logic [9:0] table_addr;
  logic [31:0] table_data;
  logic exec_started;
  logic exec_wanted;
  logic read_wanted;
  logic latch_request;
  logic latch_wanted;
  logic [1:0] read_step;

  // executor
  logic [127:0] holding;
  logic [3:0] holding_written;
  logic holding_whole;
  logic segment_drop;
  logic [SEGMENT_ADDR_BITS-1:0] segment_addr;
  logic write_pending;
  logic write_taken;
  logic [SEGMENT_ADDR_BITS-1:0] write_segment;
  logic [SEGMENT_BITS-1:0] write_data;
  logic arm;
  logic blocked;
  logic exec_owner;

  // Anything that can reach the tables or the SRAM waits for an earlier
  // segment write, so it never overtakes it.
  assign exec_owner = owner == OWNER_EXEC;
  assign blocked = write_pending || commit_busy || exec_owner;
  assign exec_wanted = staged_kind.exec_owned && !write_pending && !commit_busy && !clearing;

  // take the staged command
  assign take = (staged_kind.after_writes && !blocked)
                || (staged_kind.exec_owned && exec_owner && !exec_started)
                || (staged_kind.direct && !commit_busy && !exec_owner);
  assign arm = is_arm && !blocked;

  // Segment assembly. SEG_DATA4 posts the segment only when SEG_DATA0 to 3
  // have each been written since the last SEG_ADDR, post or reset, so a
  // segment whose first words were flushed with the command FIFO by an sram
  // reset is dropped and counted instead of written half new. SEG_ADDR still
  // moves on, so the segments after a dropped one keep their addresses.
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_addr <= '0;
      write_pending <= 1'b0;
      holding_written <= '0;
      holding_whole <= 1'b0;
    end else begin
      if (take && is_segment_addr) segment_addr <= staged_data[SEGMENT_ADDR_BITS-1:0];
      if (take && is_segment_data) holding[32*(int'(staged_addr[2:0])-1) +: 32] <= staged_data;

      if (take && (is_segment_addr || is_segment_post)) begin
        holding_written <= '0;
        holding_whole <= 1'b0;
      end else if (take && is_segment_data) begin
        holding_written[staged_addr[1:0] - 2'd1] <= 1'b1;
        holding_whole <= &(holding_written | (4'b0001 << (staged_addr[1:0] - 2'd1)));
      end

      if (take && is_segment_post) begin
        write_pending <= holding_whole;
        segment_addr <= segment_addr + 1'b1;
      end else if (write_taken) begin
        write_pending <= 1'b0;
      end
    end
  end

  assign segment_drop = take && is_segment_post && !holding_whole;

  // The posted segment follows the stage until the post is taken and then
  // holds while the write is pending. Nothing reads it in between.
  always_ff @(posedge clk) begin
    if (!write_pending) begin
      write_segment <= segment_addr;
      write_data <= {staged_data[15:0], holding};
    end
  end

  logic tables_wanted;

  assign tables_wanted = read_wanted || exec_wanted;

  // The prefetcher's request comes from the descriptor FIFO's room through
  // its gate walk, so it is registered before it reaches the owner. The grant
  // needs the registered request too, so the tables stay owned in every cycle
  // of a latch, and the owner lets them go a cycle after it ends.
  always_ff @(posedge clk) latch_wanted <= !rst && latch_request;

  // Table ownership, register reads first. After a read or a command the
  // prefetcher goes first, so a stream of host commands cannot hold up the
  // walk by more than one of them.
  logic latch_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_NONE;
      exec_started <= 1'b0;
      read_step <= '0;
      latch_turn <= 1'b0;
    end else begin
      case (owner)
        OWNER_NONE: begin
          exec_started <= 1'b0;
          read_step <= '0;
          if (latch_wanted && latch_turn && !clearing) begin
            owner <= OWNER_LATCH;
            latch_turn <= 1'b0;
          end else if (read_wanted && !clearing) begin
            owner <= OWNER_READ;
          end else if (exec_wanted) begin
            owner <= OWNER_EXEC;
          end else if (latch_wanted && !clearing) begin
            owner <= OWNER_LATCH;
          end
        end
        OWNER_READ: begin
          read_step <= read_step + 1'b1;
          if (read_step == 2'd3) begin
            owner <= OWNER_NONE;
            latch_turn <= 1'b1;
          end
        end
        OWNER_EXEC: begin
          exec_started <= 1'b1;
          if (exec_started && !commit_busy && !commit_start) begin
            owner <= OWNER_NONE;
            latch_turn <= 1'b1;
          end
        end
        default: if (!latch_wanted) owner <= OWNER_NONE;
      endcase
    end
  end

  // table writes, one cycle after the command leaves the stage
  always_ff @(posedge clk) begin
    if (rst) begin
      staging_duration_write <= 1'b0;
      staging_tone_write <= 1'b0;
      commit_start <= 1'b0;
      sequence_write <= 1'b0;
    end else begin
      staging_duration_write <= take && is_dir_duration;
      staging_tone_write <= take && is_dir_tone;
      commit_start <= take && is_commit;
      sequence_write <= take && is_sequence;
    end
    table_addr <= staged_addr;
    table_data <= staged_data;
  end

  // tables
  logic [9:0] prefetch_sequence_index;
  logic [7:0] prefetch_duration_gate;
  logic [11:0] prefetch_tone_index;
  logic [11:0] sequence_entry;
  logic [GATE_DURATION_BITS-1:0] duration;
  logic gate_segments;
  logic [31:0] tone_entry;
  logic [15:0] read_addr;

  gate_tables u_tables (
    .clk(clk),
    .rst(rst),
    .clearing(clearing),
    .staging_duration_write(staging_duration_write),
    .staging_tone_write(staging_tone_write),
    .staging_tone(table_addr[3:0]),
    .staging_data(table_data),
    .commit_start(commit_start),
    .commit_gate(table_data[7:0]),
    .commit_busy(commit_busy),
    .commit_status(commit_status),
    .sequence_write(sequence_write),
    .sequence_write_index(table_addr[9:0]),
    .sequence_write_data(table_data[11:0]),
    .sequence_index(owner == OWNER_READ ? read_addr[9:0] : prefetch_sequence_index),
    .duration_gate(owner == OWNER_READ ? read_addr[7:0] : prefetch_duration_gate),
    .tone_index(owner == OWNER_READ ? read_addr[11:0] : prefetch_tone_index),
    .sequence_entry(sequence_entry),
    .duration(duration),
    .gate_segments(gate_segments),
    .tone_entry(tone_entry)
  );

  // prefetcher and controller
  logic prefetch_busy;
  logic [9:0] prefetch_entry;
  logic [15:0] arm_refusals;
  logic request_valid;
  logic request_write;
  logic [SEGMENT_ADDR_BITS-1:0] request_segment;
  logic [3:0] request_tone;
  logic request_ready;
  logic return_valid;
  logic [3:0] return_tone;
  logic [1:0] return_word;
  logic [35:0] return_data;

  logic flush;
  logic [TONES-1:0] return_strobe;

  prefetcher u_prefetcher (
    .clk(clk),
    .rst(rst),
    .arm(arm),
    .arm_run(staged_data[0]),
    .arm_repeat(staged_data[1]),
    .playing(playing),
    .hold(rst_req),
    .armed(armed),
    .busy(prefetch_busy),
    .entry(prefetch_entry),
    .flush(flush),
    .arm_refusals(arm_refusals),
    .latch_request(latch_request),
    .latch_grant(owner == OWNER_LATCH && latch_wanted),
    .sequence_index(prefetch_sequence_index),
    .duration_gate(prefetch_duration_gate),
    .tone_index(prefetch_tone_index),
    .sequence_entry(sequence_entry),
    .duration(duration),
    .gate_segments(gate_segments),
    .tone_entry(tone_entry),
    .desc_ready(desc_ready),
    .desc_fill(desc_fill),
    .tables_wanted(tables_wanted),
    .desc_push(desc_push),
    .desc_data(desc_data),
    .cache_run(cache_run),
    .cache_count(cache_count),
    .cache_reader_flush(cache_reader_flush),
    .desc_reader_flush(desc_reader_flush),
    .write_pending(write_pending),
    .write_segment(write_segment),
    .write_taken(write_taken),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_segment(request_segment),
    .request_tone(request_tone),
    .request_ready(request_ready),
    .return_valid(return_valid),
    .return_tone(return_tone),
    .return_word(return_word),
    .return_data(return_data)
  );

  sram_controller u_controller (
    .clk(clk),
    .rst(rst),
    .kill(flush),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_segment(request_segment),
    .request_data(write_data),
    .request_tone(request_tone),
    .request_ready(request_ready),
    .busy(controller_busy),
    .command_valid(sram_command_valid),
    .command_write(sram_command_write),
    .command_addr(sram_command_addr),
    .write_enable(sram_write_enable),
    .write_data(sram_write_data),
    .read_data(sram_read_data),
    .return_valid(return_valid),
    .return_tone(return_tone),
    .return_word(return_word),
    .return_data(return_data),
    .return_strobe(return_strobe)
  );

  // send stage to the caches and the descriptor FIFO
  // The registers are kept, because synthesis would otherwise merge them with
  // registers of the same input in the prefetcher.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic reset_send = 1'b1;
  /* verilator lint_on PROCASSINIT */
  (* keep *) logic flush_send;
  (* keep *) logic [TONES-1:0] write_send;
  (* keep *) logic [35:0] word_send;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_send <= reset_applied;
    flush_send <= flush;
    write_send <= return_strobe;
    word_send <= return_data;
  end

  assign cache_reset = reset_send;
  assign cache_flush = flush_send;
  assign cache_write = write_send;
  assign cache_word = word_send;

  // register target
  typedef enum logic [1:0] {
    READ_LOCAL,
    READ_SEQUENCE,
    READ_DURATION,
    READ_TONE
  } read_kind_t;

  read_kind_t read_kind;
  logic [31:0] segments_written;
  logic [31:0] segments_dropped;
  logic [31:0] local_data;
  logic local_valid;
  logic table_read;
  logic read_held;
  logic local_answer;
  logic table_answer;
  logic commands_idle;

  assign table_read = reg_addr[15:10] == 6'b000100 || reg_addr[15:8] == 8'h20
                      || reg_addr[15:12] == 4'h4;

  always_comb begin
    local_valid = 1'b1;
    local_data = '0;
    case (read_addr)
      16'h0041: local_data = {6'd0, prefetch_entry, 14'd0, prefetch_busy, armed};
      16'h0042: local_data = segments_written;
      16'h0044: local_data = segments_dropped;
      16'h0043: local_data = {23'd0, commit_status};
      16'h0045: local_data = {16'd0, arm_refusals};
      default: local_valid = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segments_written <= '0;
      segments_dropped <= '0;
    end else begin
      if (write_taken) segments_written <= segments_written + 1'b1;
      if (segment_drop) segments_dropped <= segments_dropped + 1'b1;
    end
  end

  // Reads are ordered behind the posted writes. ctl sends a read only once
  // the command FIFO is empty as seen there, and here it waits until the
  // commands already taken from the FIFO have acted: the stage and its spare
  // are empty, no segment write is pending and no directory commit runs,
  // counted from the cycle the commit leaves the stage. The flag is a cycle
  // late, which also lets the effects of the last command settle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commands_idle <= 1'b0;
    end else begin
      commands_idle <= !command_valid && !staged_valid && !spare_valid && !write_pending
                       && !commit_start && !commit_busy && owner != OWNER_EXEC;
    end
  end

  // A local register is answered a cycle after its release, and a table
  // entry once the read owner has it. The answer is flat, so the acknowledge
  // and the read data leave from flops set without a priority chain.
  assign table_answer = owner == OWNER_READ && read_step == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wanted <= 1'b0;
      read_held <= 1'b0;
      local_answer <= 1'b0;
    end else begin
      local_answer <= 1'b0;
      if (reg_req && !reg_write) begin
        read_held <= 1'b1;
        read_addr <= reg_addr;
        if (!table_read) read_kind <= READ_LOCAL;
        else if (reg_addr[14]) read_kind <= READ_TONE;
        else if (reg_addr[13]) read_kind <= READ_DURATION;
        else read_kind <= READ_SEQUENCE;
      end else if (read_held && commands_idle) begin
        read_held <= 1'b0;
        if (read_kind == READ_LOCAL) local_answer <= 1'b1;
        else read_wanted <= 1'b1;
      end
      // every table reads zero while it is being swept
      if ((read_wanted && clearing) || table_answer) read_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reg_ack <= !rst && ((reg_req && reg_write) || local_answer || (read_wanted && clearing)
                        || table_answer);
    reg_error <= !rst && ((reg_req && reg_write) || (local_answer && !local_valid));
    if (local_answer) begin
      reg_rdata <= local_data;
    end else if (table_answer) begin
      case (read_kind)
        READ_SEQUENCE: reg_rdata <= {20'd0, sequence_entry};
        READ_DURATION: reg_rdata <= {8'd0, duration};
        default: reg_rdata <= tone_entry;
      endcase
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule

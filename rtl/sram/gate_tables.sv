// Gate directory, staging entry and sequence list. After the first reset every
// table is swept to zero, and later resets keep the contents, because they are
// the host's configuration. The copy of the staging entry into the directory
// takes one cycle per tone and runs to its end through a reset, so an entry is
// never left half written. A commit of a gate shorter than the shortest
// segment that names any segment is refused and leaves the directory as it
// was, because its tones would load segments faster than the caches deliver
// them. Reads return data three cycles after the address.
module gate_tables
  import amber_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  output logic                          clearing,

  input  logic                          staging_duration_write,
  input  logic                          staging_tone_write,
  input  logic [3:0]                    staging_tone,
  input  logic [31:0]                   staging_data,

  input  logic                          commit_start,
  input  logic [7:0]                    commit_gate,
  output logic                          commit_busy,
  output logic [8:0]                    commit_status,

  input  logic                          sequence_write,
  input  logic [9:0]                    sequence_write_index,
  input  logic [11:0]                   sequence_write_data,

  input  logic [9:0]                    sequence_index,
  input  logic [7:0]                    duration_gate,
  input  logic [11:0]                   tone_index,
  output logic [11:0]                   sequence_entry,
  output logic [GATE_DURATION_BITS-1:0] duration,
  output logic                          gate_segments,
  output logic [31:0]                   tone_entry
);

  (* ram_style = "distributed" *) logic [31:0] staging_tones [TONES];
  logic [GATE_DURATION_BITS-1:0] staging_duration;
  logic [TONES-1:0] staging_segments;
  logic commit_refused;

  logic [12:0] sweep;
  logic [7:0] commit_target;
  logic [3:0] commit_tone;
  logic [31:0] commit_word;

  // staging entry
  always_ff @(posedge clk) begin
    if (staging_tone_write) staging_tones[staging_tone] <= staging_data;
    if (staging_tone_write) staging_segments[staging_tone] <= staging_data[13:0] != '0;
    if (staging_duration_write) staging_duration <= staging_data[GATE_DURATION_BITS-1:0];
  end

  assign commit_refused = |staging_segments
                          && staging_duration < GATE_DURATION_BITS'(SEGMENT_DURATION_MIN);

  assign commit_word = staging_tones[commit_tone];

  // zero sweep after the first reset
  /* verilator lint_off PROCASSINIT */
  logic swept = 1'b0;
  logic commit_running = 1'b0;
  initial commit_status = '0;
  initial staging_segments = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= '0;
      clearing <= !swept;
    end else if (clearing) begin
      sweep <= sweep + 1'b1;
      if (sweep == 13'(GATES * TONES - 1)) begin
        clearing <= 1'b0;
        swept <= 1'b1;
      end
    end
  end

  // commit sequence
  always_ff @(posedge clk) begin
    if (commit_start) begin
      commit_running <= !commit_refused;
      commit_target <= commit_gate;
      commit_tone <= '0;
      commit_status <= {commit_refused, commit_gate};
    end else if (commit_running) begin
      commit_tone <= commit_tone + 1'b1;
      if (commit_tone == 4'(TONES - 1)) commit_running <= 1'b0;
    end
  end

  assign commit_busy = commit_running;

  // table writes, the zero sweep first
  logic sequence_write_enable;
  logic [9:0] sequence_write_address;
  logic [11:0] sequence_write_word;
  logic duration_write;
  logic [7:0] duration_write_address;
  logic [GATE_DURATION_BITS:0] duration_write_word;
  logic tone_write;
  logic [11:0] tone_write_address;
  logic [31:0] tone_write_word;

  always_comb begin
    if (clearing) begin
      sequence_write_enable = sweep < 13'(SEQUENCE_ENTRIES);
      sequence_write_address = sweep[9:0];
      sequence_write_word = '0;
      duration_write = sweep < 13'(GATES);
      duration_write_address = sweep[7:0];
      duration_write_word = '0;
      tone_write = 1'b1;
      tone_write_address = sweep[11:0];
      tone_write_word = '0;
    end else begin
      sequence_write_enable = sequence_write;
      sequence_write_address = sequence_write_index;
      sequence_write_word = sequence_write_data;
      duration_write = commit_busy && commit_tone == '0;
      duration_write_address = commit_target;
      duration_write_word = {|staging_segments, staging_duration};
      tone_write = commit_busy;
      tone_write_address = {commit_target, commit_tone};
      tone_write_word = commit_word;
    end
  end

  // Reads take two cycles in the block RAMs and one more in the registers
  // below, which drive the table users. A read of an entry in the cycle it is
  // written may return either value, which the table owner rules out.
  logic [11:0] sequence_read;
  logic [GATE_DURATION_BITS:0] duration_read;
  logic [31:0] tone_read;

  table_ram #(.DEPTH(SEQUENCE_ENTRIES), .WIDTH(12)) u_sequence (
    .clk(clk),
    .write(sequence_write_enable),
    .write_address(sequence_write_address),
    .write_data(sequence_write_word),
    .read_address(sequence_index),
    .read_data(sequence_read)
  );

  // The duration word also keeps whether any tone of the gate has segments.
  table_ram #(.DEPTH(GATES), .WIDTH(GATE_DURATION_BITS + 1)) u_duration (
    .clk(clk),
    .write(duration_write),
    .write_address(duration_write_address),
    .write_data(duration_write_word),
    .read_address(duration_gate),
    .read_data(duration_read)
  );

  table_ram #(.DEPTH(GATES * TONES), .WIDTH(32)) u_tone (
    .clk(clk),
    .write(tone_write),
    .write_address(tone_write_address),
    .write_data(tone_write_word),
    .read_address(tone_index),
    .read_data(tone_read)
  );

  always_ff @(posedge clk) begin
    sequence_entry <= sequence_read;
    {gate_segments, duration} <= duration_read;
    tone_entry <= tone_read;
  end

endmodule

// Sample grid of one reference domain, taken from its epoch clock.
//
// The epoch is sampled as data. Its rising edge is seen in cycle 1 of a
// sample whose index is a multiple of three, so the first edge seen once
// enable has been steady for SETTLE_CYCLES loads the cycle and slot, and
// from then on they free-run. The tag only counts samples and is never
// loaded, so a new search that lands on the same grid leaves it in order. Every cycle the
// sampled edge is compared with the counters. A mismatch sets the sticky
// flag, drops phase_valid and starts a new search at the next epoch edge.
//
// Port            Dir  Domain  Meaning
// clk, rst        in   own     domain clock and reset
// enable          in   async   PLL locked (and divider aligned in a link domain)
// epoch           in   async   epoch clock of the domain's PLL
// force_mismatch  in   own     test hook, inverts the sampled edge; tie low
// cycle           out  own     cycle in the sample, 0 to CYCLES-1
// slot            out  own     sample index modulo 3
// tag             out  own     sample index modulo 256
// phase_valid     out  own     sample 0 found, no mismatch since
// mismatch        out  own     a mismatch was seen since reset (sticky)
module sample_phase_finder #(
  parameter int CYCLES = 3,
  parameter int SETTLE_CYCLES = 64
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      enable,
  input  logic                      epoch,
  input  logic                      force_mismatch,
  output logic [$clog2(CYCLES)-1:0] cycle,
  output logic [1:0]                slot,
  output logic [7:0]                tag,
  output logic                      phase_valid,
  output logic                      mismatch
);

  localparam int CYCLE_BITS = $clog2(CYCLES);
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(CYCLES - 1);
  localparam logic [CYCLE_BITS-1:0] EDGE_CYCLE = CYCLE_BITS'(1);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic enable_sync;
  logic [SETTLE_BITS-1:0] settle_count;
  logic settled;
  logic epoch_q;
  logic epoch_prev;
  logic edge_seen;
  logic edge_expected;

  sync_bit u_enable_sync (.clk(clk), .rst(rst), .d(enable), .q(enable_sync));

  // The PLL phases keep the epoch edge half a clock period from our edges,
  // so the first flop only has the routing skew to absorb. The second flop
  // is kept as a synchronizer for the case where that margin is lost.
  sync_bit u_epoch_sync (.clk(clk), .rst(rst), .d(epoch), .q(epoch_q));

  always_ff @(posedge clk) begin
    if (rst) epoch_prev <= 1'b0;
    else epoch_prev <= epoch_q;
  end

  // The outputs of a PLL can be irregular for a few cycles around a lock,
  // so the search waits until enable has been steady for a while.
  always_ff @(posedge clk) begin
    if (rst || !enable_sync) settle_count <= '0;
    else if (!settled) settle_count <= settle_count + 1'b1;
  end

  assign settled = settle_count == SETTLE_BITS'(SETTLE_CYCLES);

  assign edge_seen = (epoch_q && !epoch_prev) ^ force_mismatch;
  assign edge_expected = cycle == EDGE_CYCLE && slot == 2'd0;

  // Free-running counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      slot <= '0;
      tag <= '0;
    end else if (!phase_valid && settled && edge_seen) begin
      cycle <= EDGE_CYCLE + 1'b1;
      slot <= 2'd0;
    end else if (cycle == LAST_CYCLE) begin
      cycle <= '0;
      slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
      tag <= tag + 8'd1;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // Search and check
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      mismatch <= 1'b0;
    end else if (!settled) begin
      phase_valid <= 1'b0;
    end else if (!phase_valid) begin
      if (edge_seen) phase_valid <= 1'b1;
    end else if (edge_seen != edge_expected) begin
      phase_valid <= 1'b0;
      mismatch <= 1'b1;
    end
  end

endmodule

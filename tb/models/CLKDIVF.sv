`timescale 1ns / 1ps
// Behavioural clock divider, DIV "2.0" only. After RST or after CLKI starts
// again it toggles first on the first or on the second CLKI rising edge (start
// phase 0 or 1), chosen at random or forced through ecp5_sim_hooks. A rising
// edge of ALIGNWD holds the output for one CLKI cycle.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  reg       divided;
  bit       restart;
  bit       skip;
  bit       align_last;
  realtime  edge_last;
  realtime  period_last;
  integer   start_phase;
  integer   starts;
  integer   slips;
  int unsigned random_state;

  initial begin
    divided = 1'b0;
    restart = 1'b1;
    skip = 1'b0;
    align_last = 1'b0;
    edge_last = -1.0;
    period_last = 0.0;
    start_phase = 0;
    starts = 0;
    slips = 0;
  end

  assign CDIVX = divided;

  initial begin
    string divide;
    divide = DIV;
    random_state = ecp5_sim_hooks::instance_seed($sformatf("%m"));
    if (divide != "2.0")
      $error("%m: only DIV \"2.0\" is modelled");
  end

  always @(posedge CLKI or posedge RST) begin
    realtime now;
    now = $realtime;
    if (RST) begin
      divided = 1'b0;
      restart = 1'b1;
    end else begin
      // a stopped input restarts the divider like RST
      if (edge_last >= 0.0 && period_last > 0.0 && now - edge_last > 3.0 * period_last)
        restart = 1'b1;
      if (edge_last >= 0.0)
        period_last = now - edge_last;
      edge_last = now;

      if (restart) begin
        restart = 1'b0;
        divided = 1'b0;
        random_state = ecp5_sim_hooks::hash(random_state + 32'h6D2B79F5);
        start_phase = ecp5_sim_hooks::divider_phase >= 0 ? ecp5_sim_hooks::divider_phase & 1
                                                        : int'(random_state & 1);
        starts = starts + 1;
        skip = start_phase == 1;
      end

      if (ALIGNWD && !align_last) begin
        skip = 1'b1;
        slips = slips + 1;
      end
      align_last = ALIGNWD;

      if (skip)
        skip = 1'b0;
      else
        divided = ~divided;
    end
  end

endmodule

// Out-of-context wrapper of the reference monitor
module ref_ooc_top (
  input  logic eth_clk,
  input  logic ctl_clk,
  input  logic ref_clk,
  input  logic scan_in,
  output logic holdover_select,
  output logic loss,
  output logic scan_out,
  output logic status_out
);

  logic [7:0] eth_scan;
  logic ref_good;
  logic ref_selected;
  logic rearm_allowed;
  logic relock_timeout;
  logic [15:0] ref_period;
  logic [15:0] ref_count;
  logic [31:0] ref_period_ctl;
  logic [31:0] ref_count_ctl;

  always_ff @(posedge eth_clk) eth_scan <= {eth_scan[6:0], scan_in};

  ref_monitor u_monitor (
    .clk(eth_clk),
    .rst(eth_scan[0]),
    .ref_clk,
    .lock_a(eth_scan[1]),
    .lock_b(eth_scan[2]),
    .lock_c(eth_scan[3]),
    .phase_valid(eth_scan[6:4]),
    .holdover_select,
    .loss,
    .ref_good,
    .ref_selected,
    .rearm_allowed,
    .relock_timeout,
    .ref_period,
    .ref_count,
    .ctl_clk,
    .ctl_rst(eth_scan[7]),
    .ref_period_ctl,
    .ref_count_ctl
  );

  always_ff @(posedge ctl_clk) begin
    scan_out <= ^{ref_period_ctl, ref_count_ctl};
  end

  always_ff @(posedge eth_clk) begin
    status_out <= ^{ref_good, ref_selected, rearm_allowed, relock_timeout, ref_period, ref_count};
  end

endmodule

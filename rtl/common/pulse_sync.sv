// Pulse crossing by toggle. Pulses closer than about four destination
// cycles plus two source cycles are merged.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  // The destination follows the toggle through its own reset, so that a
  // toggle made before the release never shows as a pulse after it.
  sync_bit u_sync (.clk(dst_clk), .rst(1'b0), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dst_clk) toggle_seen <= toggle_sync;

  assign dst_pulse = !dst_rst && (toggle_sync ^ toggle_seen);

endmodule

// Trigger inputs with an I/O-cell register, two synchronizer flops and a
// rising-edge detect. The rise pulse is high for the one cycle that starts
// at the second clock edge after the IDDRX1F Q0 output goes high.
module trigger_input #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pin,
  output logic [WIDTH-1:0] rise
);

  logic [WIDTH-1:0] captured;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] captured_fall;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < WIDTH; k++) begin : g_cell
    IDDRX1F u_iddr (
      .D(pin[k]),
      .SCLK(clk),
      .RST(1'b0),
      .Q0(captured[k]),
      .Q1(captured_fall[k])
    );
  end

  // The chain has no reset on purpose. It keeps following the pins through a
  // dsp reset, so a trigger held high is not seen as an edge at the release.
  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] level;
  logic [WIDTH-1:0] level_prev;

  always_ff @(posedge clk) begin
    meta <= captured;
    level <= meta;
    level_prev <= level;
  end

  assign rise = level & ~level_prev;

endmodule

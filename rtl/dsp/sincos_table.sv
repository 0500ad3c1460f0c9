// Quarter-wave sine and slope tables of one tone
module sincos_table #(
  parameter SINE_FILE = "rtl/tables/sin_quarter.mem",
  parameter SLOPE_FILE = "rtl/tables/sin_slope.mem"
) (
  input  logic        clk,
  input  logic        read,
  input  logic [9:0]  addr,
  output logic [16:0] sine,
  output logic [16:0] sine_mirror,
  output logic [16:0] slope,
  output logic [16:0] slope_mirror
);

  logic [16:0] sine_rom [1024];
  logic [16:0] slope_rom [1024];

  initial begin
    $readmemh(SINE_FILE, sine_rom);
    $readmemh(SLOPE_FILE, slope_rom);
  end

  // port A reads entry a, port B entry 1023 - a
  always_ff @(posedge clk) begin
    if (read) begin
      sine <= sine_rom[addr];
      sine_mirror <= sine_rom[~addr];
      slope <= slope_rom[addr];
      slope_mirror <= slope_rom[~addr];
    end
  end

endmodule

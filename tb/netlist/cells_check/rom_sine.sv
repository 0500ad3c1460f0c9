// 1K x 17 quarter-wave table loaded with $readmemh, read on two ports
module rom_sine (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [16:0] sine [1024];
  logic [16:0] entry, mirror;

  initial $readmemh("rtl/tables/sin_quarter.mem", sine);

  always_ff @(posedge clock_a) begin
    if (in_a[48]) begin
      entry <= sine[in_a[9:0]];
      mirror <= sine[~in_a[9:0]];
    end
  end

  assign out = {38'b0, mirror, entry};

endmodule

// 2K x 9 simple dual port written four entries at a time and read one at a time
module sdp_wide_write (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [8:0] memory [2048];
  logic [8:0] read_data;

  always_ff @(posedge clock_a) begin
    for (int entry = 0; entry < 4; entry++)
      if (in_a[48 + entry]) memory[{in_a[8:0], entry[1:0]}] <= in_a[16 + 9*entry +: 9];
  end

  always_ff @(posedge clock_b) begin
    if (in_b[49]) read_data <= memory[in_b[10:0]];
  end

  assign out = {63'b0, read_data};

endmodule

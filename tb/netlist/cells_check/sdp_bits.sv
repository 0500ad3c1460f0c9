// 16K x 1 simple dual port on one clock
module sdp_bits (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic memory [16384];
  logic read_data;

  always_ff @(posedge clock_a) begin
    if (in_a[48]) memory[in_a[13:0]] <= in_a[16];
    if (in_a[49]) read_data <= memory[in_b[13:0]];
  end

  assign out = {71'b0, read_data};

endmodule

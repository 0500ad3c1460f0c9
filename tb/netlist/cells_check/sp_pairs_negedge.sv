// 8K x 2 single port on the falling clock edge, read before write
module sp_pairs_negedge (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [1:0] memory [8192];
  logic [1:0] read_data;

  always_ff @(negedge clock_a) begin
    if (in_a[48]) memory[in_a[12:0]] <= in_a[17:16];
    read_data <= memory[in_a[12:0]];
  end

  assign out = {70'b0, read_data};

endmodule

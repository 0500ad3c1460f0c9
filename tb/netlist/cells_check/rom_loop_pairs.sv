// 8K x 2 table filled by an initial loop
module rom_loop_pairs (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [1:0] table_pairs [8192];
  logic [1:0] entry;

  initial begin
    for (int i = 0; i < 8192; i++) table_pairs[i] = 2'((i * 32'h27d4eb2f) >> 17);
  end

  always_ff @(posedge clock_b) begin
    entry <= table_pairs[in_b[12:0]];
  end

  assign out = {70'b0, entry};

endmodule

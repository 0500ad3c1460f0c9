// 512 x 36 table filled by an initial loop
module rom_loop_wide (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [35:0] table_wide [512];
  logic [35:0] entry;

  initial begin
    for (int i = 0; i < 512; i++)
      table_wide[i] = {i[8:0] ^ 9'h1a5, 27'(i * 32'h9e3779b1 + 32'h7f4a7c15)};
  end

  always_ff @(posedge clock_b) begin
    entry <= table_wide[in_b[8:0]];
  end

  assign out = {36'b0, entry};

endmodule

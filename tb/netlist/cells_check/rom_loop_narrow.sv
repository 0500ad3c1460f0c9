// 16K x 1, 4K x 4 and 2K x 9 tables filled by initial loops
module rom_loop_narrow (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic       table_bits [16384];
  logic [3:0] table_nibbles [4096];
  logic [8:0] table_bytes [2048];
  logic       bit_entry;
  logic [3:0] nibble_entry;
  logic [8:0] byte_entry;

  initial begin
    for (int i = 0; i < 16384; i++) table_bits[i] = ^(i * 32'h2545f491);
    for (int i = 0; i < 4096; i++) table_nibbles[i] = 4'((i * 32'h9e3779b1) >> 13);
    for (int i = 0; i < 2048; i++) table_bytes[i] = 9'((i * 32'h85ebca6b) >> 11);
  end

  always_ff @(posedge clock_a) begin
    bit_entry <= table_bits[in_a[13:0]];
    nibble_entry <= table_nibbles[in_a[11:0]];
    byte_entry <= table_bytes[in_b[10:0]];
  end

  assign out = {58'b0, byte_entry, nibble_entry, bit_entry};

endmodule

// Ethernet CRC-32, one byte per step, LSB first, register not inverted
module mac_crc32 (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  always_comb begin
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ (next[0] ? POLYNOMIAL : 32'd0);
  end

endmodule

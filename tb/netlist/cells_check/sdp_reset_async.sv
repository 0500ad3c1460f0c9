// 1K x 18 simple dual port with an asynchronous output reset
module sdp_reset_async (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [17:0] memory [1024];
  logic [17:0] read_data;
  logic        reset;

  assign reset = in_b[63];

  always_ff @(posedge clock_a) begin
    if (in_a[48]) memory[in_a[9:0]] <= in_a[33:16];
  end

  always_ff @(posedge clock_b or posedge reset) begin
    if (reset) read_data <= '0;
    else if (in_b[49]) read_data <= memory[in_b[9:0]];
  end

  assign out = {54'b0, read_data};

endmodule

// 512 x 36 simple dual port with four 9-bit byte enables, written and read on separate clocks
module sdp_wide_lanes (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic [71:0] out
);

  logic [35:0] memory [512];
  logic [35:0] read_data;

  always_ff @(posedge clock_a) begin
    for (int lane = 0; lane < 4; lane++)
      if (in_a[48 + lane]) memory[in_a[8:0]][9*lane +: 9] <= in_a[16 + 9*lane +: 9];
  end

  always_ff @(posedge clock_b) begin
    if (in_b[48]) read_data <= memory[in_b[8:0]];
  end

  assign out = {36'b0, read_data};

endmodule

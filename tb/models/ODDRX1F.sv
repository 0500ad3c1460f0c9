`timescale 1ns / 1ps
// 2:1 output register: D0 leaves at the SCLK rising edge, and D1, taken at the
// same edge, at the falling edge.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg second;
  reg out;

  initial begin
    second = 1'b0;
    out = 1'b0;
  end

  assign Q = out;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      out <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      out <= D0;
      second <= D1;
    end else
      out <= second;

endmodule

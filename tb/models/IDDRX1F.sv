`timescale 1ns / 1ps
// 1:2 input register: D is taken at both SCLK edges, and the pair (Q0 from
// the rising edge, Q1 from the falling edge after it) appears at the next
// rising edge.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output wire Q0,
  output wire Q1
);

  reg rise_sample;
  reg fall_sample;
  reg [1:0] out;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    out = 2'b0;
  end

  assign Q0 = out[0];
  assign Q1 = out[1];

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      fall_sample <= 1'b0;
      out <= 2'b0;
    end else if (SCLK) begin
      rise_sample <= D;
      out <= {fall_sample, rise_sample};
    end else
      fall_sample <= D;

endmodule

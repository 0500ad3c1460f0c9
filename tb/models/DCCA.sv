`timescale 1ns / 1ps
// Global clock buffer with enable, sampled while CLKI is low
module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  reg enable;

  always @(negedge CLKI)
    enable <= CE;

  initial begin
    enable = 1'b0;
  end

  assign CLKO = CLKI & enable;

endmodule

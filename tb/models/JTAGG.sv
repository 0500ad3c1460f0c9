`timescale 1ns / 1ps
// JTAG port with no cable attached: the user instructions are never selected
module JTAGG #(
  parameter string ER1 = "ENABLED",
  parameter string ER2 = "ENABLED"
) (
  input  wire TCK,
  input  wire TMS,
  input  wire TDI,
  input  wire JTDO2,
  input  wire JTDO1,
  output wire TDO,
  output wire JTDI,
  output wire JTCK,
  output wire JRTI2,
  output wire JRTI1,
  output wire JSHIFT,
  output wire JUPDATE,
  output wire JRSTN,
  output wire JCE2,
  output wire JCE1
);

  assign TDO = 1'b0;
  assign JTDI = 1'b0;
  assign JTCK = 1'b0;
  assign JRTI2 = 1'b0;
  assign JRTI1 = 1'b0;
  assign JSHIFT = 1'b0;
  assign JUPDATE = 1'b0;
  assign JRSTN = 1'b1;
  assign JCE2 = 1'b0;
  assign JCE1 = 1'b0;

endmodule

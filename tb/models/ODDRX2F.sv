`timescale 1ns / 1ps
// 4:1 output serializer. D0 to D3 are taken at the SCLK rising edge and sent
// D0 first on the four ECLK edges that start one SCLK cycle later. SCLK is
// sampled on the falling ECLK edge to find the word boundary.
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output wire Q
);

  reg [3:0] word;
  reg [3:0] shift;
  reg       first_half;
  reg       out;

  initial begin
    word = 4'b0;
    shift = 4'b0;
    first_half = 1'b0;
    out = 1'b0;
  end

  assign Q = out;

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'b0;
    else
      word <= {D3, D2, D1, D0};

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      out <= 1'b0;
      shift <= 4'b0;
      first_half <= 1'b0;
    end else if (ECLK) begin
      if (!first_half) begin
        out <= word[0];
        shift <= word;
      end else
        out <= shift[2];
    end else begin
      out <= first_half ? shift[3] : shift[1];
      first_half <= SCLK;
    end

endmodule

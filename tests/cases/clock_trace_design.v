// Small design for the clock trace check: two PLL outputs, a DCCA, a pin
// clock, block RAM, a multiplier, I/O registers and an edge-clock serializer
module clock_trace_design (
  input  wire       pll_ref,
  input  wire       pin_clk,
  input  wire [3:0] d,
  input  wire       io_in,
  output wire [3:0] q,
  output wire       io_out,
  output wire       lane
);
  wire eclk_pll, ram_pll, fabric_clk, lock;
  wire ram_clk, eclk, slow_clk, pin_buffered;

  // PLL beside bank 6, 25 MHz in, VCO 600 MHz
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0)
  ) u_pll (
    .CLKI(pll_ref), .CLKFB(eclk_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_pll), .CLKOS(ram_pll), .CLKOS2(fabric_clk), .LOCK(lock)
  );

  // block RAM clock through a DCCA
  DCCA u_ram_buffer (.CLKI(ram_pll), .CE(1'b1), .CLKO(ram_clk));

  // edge clock and its divider
  ECLKSYNCB u_eclksync (.ECLKI(eclk_pll), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(slow_clk));

  // slices and block RAM on ram_clk
  reg [7:0] ram_count = 8'd0;
  wire [17:0] ram_out;
  always @(posedge ram_clk) ram_count <= ram_count + {7'd0, lock};
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)) u_ram (
    .CLKA(ram_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(1'b0), .ADA4(ram_count[0]), .ADA5(ram_count[1]),
    .ADA6(ram_count[2]), .ADA7(1'b0), .ADA8(1'b0), .ADA9(1'b0), .ADA10(1'b0), .ADA11(1'b0), .ADA12(1'b0),
    .ADA13(1'b0), .DIA0(ram_count[3]), .DIA1(ram_count[4]), .DOA0(ram_out[0]),
    .CLKB(ram_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(ram_count[5]), .ADB5(ram_count[6]),
    .ADB6(ram_count[7]), .ADB7(1'b0), .ADB8(1'b0), .ADB9(1'b0), .ADB10(1'b0), .ADB11(1'b0), .ADB12(1'b0),
    .ADB13(1'b0), .DOB0(ram_out[1]));

  // slices, multiplier and I/O registers on fabric_clk
  reg [8:0] mult_a = 9'd0, mult_b = 9'd0;
  reg [17:0] mult_q = 18'd0;
  always @(posedge fabric_clk) begin
    mult_a <= {mult_a[7:0], d[0]};
    mult_b <= {mult_b[7:0], d[1]};
  end
  wire [35:0] product;
  MULT18X18D u_mult (
    .A0(mult_a[0]), .A1(mult_a[1]), .A2(mult_a[2]), .A3(mult_a[3]), .A4(mult_a[4]), .A5(mult_a[5]),
    .A6(mult_a[6]), .A7(mult_a[7]), .A8(mult_a[8]),
    .B0(mult_b[0]), .B1(mult_b[1]), .B2(mult_b[2]), .B3(mult_b[3]), .B4(mult_b[4]), .B5(mult_b[5]),
    .B6(mult_b[6]), .B7(mult_b[7]), .B8(mult_b[8]),
    .CLK0(fabric_clk), .CE0(1'b1), .RST0(1'b0), .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P0(product[0]), .P1(product[1]), .P2(product[2]), .P3(product[3]), .P17(product[17]));
  defparam u_mult.REG_INPUTA_CLK = "CLK0";
  defparam u_mult.REG_INPUTB_CLK = "CLK0";
  defparam u_mult.REG_OUTPUT_CLK = "CLK0";
  always @(posedge fabric_clk) mult_q <= {mult_q[16:0], ^product[3:0] ^ product[17]};

  wire [1:0] io_sample;
  IDDRX1F u_io_input (.D(io_in), .SCLK(fabric_clk), .RST(1'b0), .Q0(io_sample[0]), .Q1(io_sample[1]));
  ODDRX1F u_io_output (.D0(io_sample[0]), .D1(mult_q[17]), .SCLK(fabric_clk), .RST(1'b0), .Q(io_out));

  // serializer on the edge clock, data from slices on the divided clock
  reg [3:0] lane_word = 4'd0;
  always @(posedge slow_clk) lane_word <= lane_word + 4'd1;
  ODDRX2F u_lane (.D0(lane_word[0]), .D1(lane_word[1]), .D2(lane_word[2]), .D3(lane_word[3]),
    .ECLK(eclk), .SCLK(slow_clk), .RST(1'b0), .Q(lane));

  // slices on the pin clock
  DCCA u_pin_buffer (.CLKI(pin_clk), .CE(1'b1), .CLKO(pin_buffered));
  reg [3:0] pin_count = 4'd0;
  always @(posedge pin_buffered) pin_count <= pin_count + {3'd0, d[2]};

  assign q = {pin_count[3] ^ d[3], ram_out[1:0] ^ mult_q[1:0], lane_word[3]};
endmodule

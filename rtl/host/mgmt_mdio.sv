// Clause 22 MDIO frame engine for PHY address 1. One frame is 32 preamble
// bits, start, opcode, PHY and register address, turnaround and 16 data bits,
// one bit per MDC period. We change MDIO after the falling edge of MDC and
// sample the PHY at the rising edge, so a read bit k is the value the PHY
// drove after rising edge k-1. MDC stays low between frames.
module mgmt_mdio #(
  parameter int DIVIDER = 25
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [15:0] rdata,
  output logic        silent,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int COUNT_BITS = $clog2(DIVIDER);
  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  // first bit of the turnaround
  localparam logic [5:0] TURNAROUND = 6'd46;

  logic                  mdio_sync;
  logic [COUNT_BITS-1:0] count;
  logic                  half;
  logic [5:0]            bit_index;
  logic [62:0]           frame;     // bits after the one on MDIO
  logic                  reading;
  logic [16:0]           sampled;

  sync_bit u_mdio_sync (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sync));

  assign rdata = sampled[15:0];
  assign silent = sampled[16];

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      half <= 1'b0;
      bit_index <= '0;
      frame <= '0;
      reading <= 1'b0;
      sampled <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        count <= '0;
        half <= 1'b0;
        bit_index <= '0;
        reading <= !write;
        frame <= {31'h7FFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, PHY_ADDRESS, register,
                  2'b10, write ? wdata : 16'hFFFF};
        mdio_out <= 1'b1;
        mdio_oe <= 1'b1;
      end
    end else begin
      count <= half ? '0 : count + 1'b1;
      half <= (count == COUNT_BITS'(DIVIDER - 2));
      if (half) begin
        mdc <= !mdc;

        // rising edge
        if (!mdc) sampled <= {sampled[15:0], mdio_sync};

        // falling edge, next bit or end of frame
        if (mdc) begin
          if (bit_index == 6'd63) begin
            busy <= 1'b0;
            done <= 1'b1;
            mdio_oe <= 1'b0;
            mdio_out <= 1'b1;
          end else begin
            bit_index <= bit_index + 1'b1;
            frame <= {frame[61:0], 1'b1};
            mdio_out <= frame[62];
            mdio_oe <= !(reading && bit_index + 1'b1 >= TURNAROUND);
          end
        end
      end
    end
  end

endmodule

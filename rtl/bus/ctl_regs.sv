// Block 0 registers on ctl. The status levels may come from any domain and
// are synchronized here. Error set inputs, the reference figures and every
// output are in ctl.
//
// DOMAIN_RESET bits 4 (eth) and 5 (rgmii_rx) cut off the host port, so when
// the host port sets them they clear by themselves after RESET_PULSE_CYCLES.
// A JTAG write holds every bit it sets until the next write, and it also
// ends a pulse that is running.
//
// The flash engine registers (0x0010 to 0x0013 and the page buffer at 0x0040
// to 0x007F) are answered by flash_engine in the request cycle, and the
// answer is registered here like every other one.
module ctl_regs #(
  parameter logic [31:0] VERSION = 32'h0001_0501,
  parameter logic [31:0] BUILD_ID = 32'h0000_0000,
  parameter int RESET_PULSE_CYCLES = 100
) (
  input  logic        clk,
  input  logic        rst,

  // register target port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_jtag,      // the access comes from the JTAG bridge
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // status levels, any domain
  input  logic        ref_good,
  input  logic        ref_selected,
  input  logic [3:0]  pll_locked,
  input  logic        frame_lost,
  input  logic        rearm_allowed,
  input  logic        armed,
  input  logic        playing,
  input  logic        dsp_misaligned,
  input  logic        link_l_misaligned,
  input  logic        link_r_misaligned,
  input  logic        relock_timeout,

  // sticky error sources, ctl, set while high
  input  logic [8:0]  error_set,

  // reference monitor figures, ctl
  input  logic [31:0] ref_period,
  input  logic [31:0] ref_count,

  // flash engine registers
  output logic        flash_reg_req,
  input  logic [31:0] flash_reg_rdata,
  input  logic        flash_reg_error,

  // controls, ctl
  output logic [5:0]  domain_reset,
  output logic        rearm
);

  localparam logic [31:0] ID = 32'h414D_5331;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_VERSION = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_DOMAIN_RESET = 16'h0003;
  localparam logic [15:0] ADDR_REARM = 16'h0004;
  localparam logic [15:0] ADDR_ERRORS = 16'h0005;
  localparam logic [15:0] ADDR_REF_PERIOD = 16'h0006;
  localparam logic [15:0] ADDR_REF_COUNT = 16'h0007;
  localparam logic [15:0] ADDR_BUILD_ID = 16'h0008;

  // BUILD_ID bits from kept LUTs
  // Each bit is the output of a LUT with its inputs tied low and the bit in
  // every INIT position. Every value then gives the same cells and nets, so
  // place and route do not move when only the digest changes.
  logic [31:0] build_id_word;

  for (genvar b = 0; b < 32; b++) begin : g_build_id
    (* keep *) LUT4 #(
      .INIT(BUILD_ID[b] ? 16'hFFFF : 16'h0000)
    ) u_bit (
      .A(1'b0),
      .B(1'b0),
      .C(1'b0),
      .D(1'b0),
      .Z(build_id_word[b])
    );
  end

  // FLASH_ADDR to FLASH_ID and the page buffer
  logic flash_select;

  assign flash_select = reg_addr[15:7] == '0 && (reg_addr[6] || reg_addr[6:2] == 5'b00100);
  assign flash_reg_req = reg_req && flash_select;

  logic [13:0] status_async;
  logic [13:0] status;
  logic [8:0]  errors;
  logic [8:0]  errors_clear;

  localparam int PULSE_BITS = $clog2(RESET_PULSE_CYCLES + 1);

  logic [PULSE_BITS-1:0] pulse_left;

  assign status_async = {relock_timeout, link_r_misaligned, link_l_misaligned,
                         dsp_misaligned, playing, armed, rearm_allowed, frame_lost,
                         pll_locked, ref_selected, ref_good};

  sync_bit #(.WIDTH(14)) u_status_sync (.clk(clk), .rst(rst), .d(status_async), .q(status));

  // access decode
  always_ff @(posedge clk) begin
    reg_ack <= reg_req;
    rearm <= 1'b0;
    errors_clear <= '0;
    if (rst) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
      domain_reset <= '0;
      pulse_left <= '0;
    end else begin
      // host port resets of eth and rgmii_rx
      if (pulse_left != '0) pulse_left <= pulse_left - 1'b1;
      if (pulse_left == PULSE_BITS'(1)) domain_reset[5:4] <= 2'b00;

      if (reg_req && flash_select) begin
        reg_rdata <= flash_reg_rdata;
        reg_error <= flash_reg_error;
      end else if (reg_req) begin
        reg_rdata <= '0;
        reg_error <= 1'b0;
        if (reg_write) begin
          case (reg_addr)
            ADDR_DOMAIN_RESET: begin
              domain_reset <= reg_wdata[5:0];
              pulse_left <= (reg_wdata[5:4] != 2'b00 && !reg_jtag) ? PULSE_BITS'(RESET_PULSE_CYCLES) : '0;
            end
            ADDR_ERRORS: errors_clear <= reg_wdata[8:0];
            ADDR_REARM: begin
              // status[7] is the synchronized re-arm allowed level
              if (status[7]) rearm <= 1'b1;
              else reg_error <= 1'b1;
            end
            default: reg_error <= 1'b1;
          endcase
        end else begin
          case (reg_addr)
            ADDR_ID: reg_rdata <= ID;
            ADDR_VERSION: reg_rdata <= VERSION;
            ADDR_STATUS: reg_rdata <= 32'(status);
            ADDR_DOMAIN_RESET: reg_rdata <= 32'(domain_reset);
            ADDR_ERRORS: reg_rdata <= 32'(errors);
            ADDR_REF_PERIOD: reg_rdata <= ref_period;
            ADDR_REF_COUNT: reg_rdata <= ref_count;
            ADDR_BUILD_ID: reg_rdata <= build_id_word;
            default: reg_error <= 1'b1;
          endcase
        end
      end
    end
  end

  // sticky errors, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) errors <= '0;
    else errors <= (errors & ~errors_clear) | error_set;
  end

  wire unused = &{1'b0, reg_wdata[31:9]};

endmodule

// Link status registers of one side (block 3 or 4)
//
// Port                Dir  Domain  Meaning
// clk, rst            in   link    link clock and domain reset
// reg_*               both link    register target port
// aligned             in   link    divider aligned, from link_clocking
// align_slips[15:0]   in   link    from link_clocking
// phase_valid         in   link    from the link phase finder
// phase_mismatch      in   link    sticky mismatch from the link phase finder
// tag_misaligned[1:0] in   link    from the side's two framers
// tag_error[1:0]      in   link    from the side's two framers
// misaligned          out  link    LINK_STATUS bit 2
// tag_error_seen      out  link    LINK_STATUS bit 3
module link_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        aligned,
  input  logic [15:0] align_slips,
  input  logic        phase_valid,
  input  logic        phase_mismatch,
  input  logic [1:0]  tag_misaligned,
  input  logic [1:0]  tag_error,
  output logic        misaligned,
  output logic        tag_error_seen
);

  localparam logic [15:0] ADDR_LINK_STATUS = 16'h0000;
  localparam logic [15:0] ADDR_ALIGN_SLIPS = 16'h0001;
  localparam logic [15:0] ADDR_TAG_ERRORS = 16'h0002;

  logic [31:0] tag_errors;

  // registered, because ctl synchronizes it
  always_ff @(posedge clk) begin
    if (rst) misaligned <= 1'b0;
    else misaligned <= phase_mismatch || (phase_valid && |tag_misaligned);
  end

  // Tag errors
  // Both framers read the same ring, so one error is counted per sample.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_errors <= '0;
      tag_error_seen <= 1'b0;
    end else if (|tag_error) begin
      tag_error_seen <= 1'b1;
      if (tag_errors != 32'hFFFF_FFFF) tag_errors <= tag_errors + 32'd1;
    end
  end

  // Access decode
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= '0;
        reg_error <= 1'b0;
        if (reg_write) begin
          reg_error <= 1'b1;
        end else begin
          case (reg_addr)
            ADDR_LINK_STATUS: reg_rdata <= {28'd0, tag_error_seen, misaligned, phase_valid, aligned};
            ADDR_ALIGN_SLIPS: reg_rdata <= {16'd0, align_slips};
            ADDR_TAG_ERRORS: reg_rdata <= tag_errors;
            default: reg_error <= 1'b1;
          endcase
        end
      end
    end
  end

endmodule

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
  // The decode takes two registered steps and the read data a third, so
  // reg_ack follows reg_req by three cycles. No cone then has more than six
  // inputs, which keeps it within two LUTs even where area recovery chains the
  // logic. Decoded in one cycle, the 16-bit compare and the read multiplexer
  // had become a chain of seven LUTs in the full design. A domain reset drops
  // an access in flight, which the bridge answers from its ready flag.
  logic [1:0] pending;
  logic [3:1] nibble_clear;
  logic       read_status;
  logic       read_slips;
  logic       read_tag_errors;
  logic       select_status;
  logic       select_slips;
  logic       select_tag_errors;

  always_ff @(posedge clk) begin
    if (rst) pending <= '0;
    else pending <= {pending[0], reg_req};
  end

  // offset nibbles, every register is in the first sixteen
  always_ff @(posedge clk) begin
    if (reg_req) begin
      for (int n = 1; n < 4; n++) nibble_clear[n] <= reg_addr[4*n +: 4] == 4'd0;
      read_status <= !reg_write && reg_addr[3:0] == ADDR_LINK_STATUS[3:0];
      read_slips <= !reg_write && reg_addr[3:0] == ADDR_ALIGN_SLIPS[3:0];
      read_tag_errors <= !reg_write && reg_addr[3:0] == ADDR_TAG_ERRORS[3:0];
    end
  end

  // register select
  always_ff @(posedge clk) begin
    if (pending[0]) begin
      select_status <= &nibble_clear && read_status;
      select_slips <= &nibble_clear && read_slips;
      select_tag_errors <= &nibble_clear && read_tag_errors;
    end
  end

  // Read data
  // A write selects nothing, so it is answered with error and zero data.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= pending[1];
      if (pending[1]) begin
        reg_error <= !(select_status || select_slips || select_tag_errors);
        reg_rdata <= ({32{select_status}} & {28'd0, tag_error_seen, misaligned, phase_valid, aligned})
                   | ({32{select_slips}} & {16'd0, align_slips})
                   | ({32{select_tag_errors}} & tag_errors);
      end
    end
  end

endmodule

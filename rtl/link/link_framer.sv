// Lane words and serializers of one link.
//
// The tag of each sample read from the ring is checked in cycle 3, and in
// cycle 4 the sample becomes four 20-bit lane words, loaded into shift
// registers at the end of that cycle and sent four bits a cycle through
// the ODDRX2F cells, most significant bit first on D0. The fifth lane sends
// the frame clock. A tag that is not one above the previous one turns the
// words into zero words with the lost flag, and data resume once two
// consecutive tags are in order. Only a tag that breaks an in-order run is
// reported as an error. A stale slot, the tag of three samples before, means
// that dsp has stopped writing, which is not an error. From a stale slot, and
// from start-up when the ring may hold anything, the ring counts as stale
// until data resume: data resume only on the third consecutive in-order tag,
// which three slots read in turn never give, and no tag counts as an error,
// since the in-order tags before the third may be slots coming round, old or
// just written by a dsp that stopped again. While the sample phase is not
// valid every lane, the frame clock included, stays low.
//
// Port                Dir  Domain  Meaning
// link_clk, rst       in   link    link clock and domain reset
// eclk                in   -       edge clock of the side
// serializer_reset    in   link    ODDRX2F reset from link_clocking
// cycle[2:0]          in   link    from the link phase finder
// phase_valid         in   link    from the link phase finder
// read_valid          in   link    ring output loaded (cycle 3)
// read_tag[7:0]       in   link
// read_status         in   link
// read_i, read_q      in   link    [1:0][15:0], ions 2k and 2k+1
// lane_q[4:0]         out  pin     serializer outputs, lanes 0 to 3 and the
//                                  frame clock on 4
// tag_misaligned      out  link    zero words are being sent for tag order
// tag_error           out  link    one cycle per unexpected tag
module link_framer
  import amber_pkg::*;
(
  input  logic             link_clk,
  input  logic             rst,
  input  logic             eclk,
  input  logic             serializer_reset,
  input  logic [2:0]       cycle,
  input  logic             phase_valid,
  input  logic             read_valid,
  input  logic [7:0]       read_tag,
  input  sample_status_t   read_status,
  input  logic [1:0][15:0] read_i,
  input  logic [1:0][15:0] read_q,
  output logic [4:0]       lane_q,
  output logic             tag_misaligned,
  output logic             tag_error
);

  localparam logic [19:0] FRAME_CLOCK_WORD = 20'hFFC00;
  localparam logic [18:0] ZERO_WORD_BODY = 19'(1 << LANE_LOST);

  logic active;
  logic have_tag;
  logic [7:0] expected_tag;
  logic [7:0] stale_tag;
  logic [1:0] in_order_count;
  logic ring_stale;
  logic tag_in_order;
  logic tag_stale;
  logic resume;
  logic send_data;
  logic send;
  logic [3:0][15:0] lane_sample;
  logic [3:0][19:0] lane_word;
  logic [4:0][19:0] shift;

  // registered to keep the wide clear of the shift registers off the
  // phase finder's fan-out
  always_ff @(posedge link_clk) active <= phase_valid && !rst;

  // Tag order
  assign tag_in_order = have_tag && read_tag == expected_tag;
  assign tag_stale = have_tag && read_tag == stale_tag;
  assign resume = ring_stale ? in_order_count == 2'd2 : in_order_count != 2'd0;
  assign send_data = tag_in_order && (resume || !tag_misaligned);

  always_ff @(posedge link_clk) begin
    tag_error <= 1'b0;
    if (!active) begin
      have_tag <= 1'b0;
      expected_tag <= '0;
      stale_tag <= 8'hFD;
      in_order_count <= '0;
      ring_stale <= 1'b1;
      tag_misaligned <= 1'b1;
      send <= 1'b0;
    end else if (read_valid) begin
      have_tag <= 1'b1;
      expected_tag <= read_tag + 8'd1;
      // expected_tag - 3, kept as a flop to keep the subtraction off the
      // tag compare
      stale_tag <= read_tag - 8'd2;
      send <= send_data;
      if (!tag_in_order) begin
        in_order_count <= '0;
        tag_misaligned <= 1'b1;
        // stays set until data resume
        ring_stale <= ring_stale || tag_stale || !have_tag;
        tag_error <= have_tag && !tag_stale && !ring_stale && (!tag_misaligned || in_order_count != 2'd0);
      end else if (tag_misaligned) begin
        in_order_count <= in_order_count + 2'd1;
        if (resume) begin
          tag_misaligned <= 1'b0;
          ring_stale <= 1'b0;
        end
      end
    end
  end

  // Lane words. The data words and their parity are registered in cycle 3,
  // beside the tag check, so that in cycle 4 only the choice between them and
  // the zero word is left ahead of the shift registers.
  assign lane_sample = {read_q[1], read_i[1], read_q[0], read_i[0]};

  // the status bits sit above the sample as LANE_LOST, LANE_GATE, LANE_START
  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    logic [18:0] body;
    logic [19:0] data_word;

    assign body = {read_status.lost, read_status.gate_active, read_status.frame_start, lane_sample[lane]};

    always_ff @(posedge link_clk)
      if (read_valid) data_word <= {^body, body};

    assign lane_word[lane] = send ? data_word : {^ZERO_WORD_BODY, ZERO_WORD_BODY};
  end

  // Shift registers, loaded for cycle 0
  always_ff @(posedge link_clk) begin
    if (!active) begin
      shift <= '0;
    end else if (cycle == 3'd4) begin
      shift <= {FRAME_CLOCK_WORD, lane_word};
    end else begin
      for (int lane = 0; lane < 5; lane++) shift[lane] <= shift[lane] << 4;
    end
  end

  // Serializers
  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK(link_clk),
      .ECLK(eclk),
      .RST(serializer_reset),
      .D0(shift[lane][19]),
      .D1(shift[lane][18]),
      .D2(shift[lane][17]),
      .D3(shift[lane][16]),
      .Q(lane_q[lane])
    );
  end

endmodule

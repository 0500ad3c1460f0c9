// Transmit MAC. A frame goes out as preamble, SFD, the frame bytes, zero
// padding to 60 bytes and the FCS, followed by at least 12 idle byte times.
// While enable is low, frames are taken and dropped and the line stays idle.
module mac_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_last,
  output logic        frame_ready,
  output logic        frame_sent,

  output logic [3:0]  tx_data_rise,
  output logic [3:0]  tx_data_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall
);

  localparam int MIN_DATA = 60;
  localparam int GAP = 12;

  typedef enum logic [2:0] {
    T_IDLE,
    T_PREAMBLE,
    T_DATA,
    T_PAD,
    T_FCS,
    T_GAP,
    T_DISCARD
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic [5:0]  data_count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  crc_byte;
  logic [23:0] fcs_rest;
  logic [7:0]  line_byte;
  logic        line_enable;
  logic        short;

  assign frame_ready = state == T_DATA || state == T_DISCARD;
  assign crc_byte = state == T_DATA ? frame_data : 8'h00;
  assign short = data_count < 6'(MIN_DATA - 1);

  mac_crc32 u_crc (.crc, .data(crc_byte), .next(crc_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= T_IDLE;
      line_enable <= 1'b0;
      line_byte <= '0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      line_enable <= 1'b0;

      case (state)
        T_IDLE: begin
          count <= '0;
          data_count <= '0;
          crc <= '1;
          if (frame_valid) begin
            if (enable) begin
              state <= T_PREAMBLE;
              line_enable <= 1'b1;
              line_byte <= 8'h55;
            end else begin
              state <= T_DISCARD;
            end
          end
        end

        // seven preamble bytes, then the SFD
        T_PREAMBLE: begin
          line_enable <= 1'b1;
          count <= count + 1'b1;
          line_byte <= count == 4'd6 ? 8'hD5 : 8'h55;
          if (count == 4'd6) state <= T_DATA;
        end

        T_DATA, T_PAD: begin
          line_enable <= 1'b1;
          line_byte <= crc_byte;
          crc <= crc_next;
          if (short) data_count <= data_count + 1'b1;
          if ((state == T_PAD || frame_last) && !short) begin
            state <= T_FCS;
            count <= '0;
          end else if (frame_last) begin
            state <= T_PAD;
          end
        end

        T_FCS: begin
          line_enable <= 1'b1;
          count <= count + 1'b1;
          if (count == 4'd0) begin
            line_byte <= ~crc[7:0];
            fcs_rest <= ~crc[31:8];
          end else begin
            line_byte <= fcs_rest[7:0];
            fcs_rest <= fcs_rest >> 8;
          end
          if (count == 4'd3) begin
            state <= T_GAP;
            count <= '0;
            frame_sent <= 1'b1;
          end
        end

        T_GAP: begin
          count <= count + 1'b1;
          if (count == 4'(GAP - 1)) state <= T_IDLE;
        end

        default: if (frame_valid && frame_last) state <= T_IDLE;
      endcase
    end
  end

  assign tx_data_rise = line_byte[3:0];
  assign tx_data_fall = line_byte[7:4];
  assign tx_ctl_rise = line_enable;
  assign tx_ctl_fall = line_enable;

endmodule

// Reads the 16-byte address record from the I2C EEPROM once after reset and
// judges it. The transfer is nine clocks with SDA released and a stop, which
// frees a device left in the middle of a read by an earlier reset, then a
// write of offset 0, a repeated start and a 16-byte read. Every bit takes four
// quarter periods of DIVIDER cycles, starts and stops take eight.
module mgmt_eeprom #(
  parameter int DIVIDER = 313
) (
  input  logic        clk,
  input  logic        rst,

  output logic        scl_low,
  output logic        sda_low,
  input  logic        sda_in,

  output logic        finished,
  output logic [2:0]  outcome,
  output logic [47:0] mac,
  output logic [31:0] ip
);

  localparam int COUNT_BITS = $clog2(DIVIDER);

  if (DIVIDER < 2) begin : g_divider_check
    $error("mgmt_eeprom: DIVIDER must be at least 2");
  end

  // outcomes, as in HOST_STATUS
  localparam logic [2:0] OUTCOME_READING = 3'd0;
  localparam logic [2:0] OUTCOME_GOOD = 3'd1;
  localparam logic [2:0] OUTCOME_ABSENT = 3'd2;
  localparam logic [2:0] OUTCOME_NO_ACK = 3'd3;
  localparam logic [2:0] OUTCOME_BAD_HEADER = 3'd4;
  localparam logic [2:0] OUTCOME_BAD_CHECKSUM = 3'd5;
  localparam logic [2:0] OUTCOME_BAD_ADDRESS = 3'd6;

  localparam logic [7:0] DEVICE_WRITE = 8'hA0;
  localparam logic [7:0] DEVICE_READ = 8'hA1;

  typedef enum logic [3:0] {
    CLEAR,
    CLEAR_STOP,
    START,
    DEVICE,
    OFFSET,
    RESTART,
    DEVICE_AGAIN,
    READ,
    STOP,
    FAIL_STOP,
    DONE
  } step_t;

  typedef enum logic [1:0] {SYMBOL_START, SYMBOL_STOP, SYMBOL_BYTE} symbol_t;

  step_t                 step;
  symbol_t               symbol;
  logic                  sda_sync;
  logic [COUNT_BITS-1:0] count;
  logic                  tick;
  logic [2:0]            quarter;
  logic [3:0]            bit_index;
  logic [8:0]            transmit;
  logic [8:0]            receive;
  logic [3:0]            byte_index;
  logic                  header_ok;
  logic [7:0]            sum;
  logic [79:0]           record;
  logic [2:0]            failure;
  logic                  symbol_end;
  logic                  scl_release;
  logic                  sda_release;
  logic                  data_bit;
  logic [7:0]            header_byte;

  sync_bit #(.RESET_VALUE(1'b1)) u_sda_sync (.clk(clk), .rst(rst), .d(sda_in), .q(sda_sync));

  // The end of a symbol is registered in the cycle before its tick, in which
  // the symbol, quarter and bit index already hold their values for the
  // tick, because they change only in tick cycles and ticks are never
  // adjacent (DIVIDER is at least 2). This keeps the decode off the enables
  // of the record and the address registers.
  always_ff @(posedge clk) begin
    if (rst) symbol_end <= 1'b0;
    else symbol_end <= count == COUNT_BITS'(1) && (symbol == SYMBOL_BYTE ? (quarter == 3'd3 && bit_index == 4'd8)
                                                                          : quarter == 3'd7);
  end

  // line levels per quarter
  assign data_bit = transmit[8];

  always_comb begin
    case (symbol)
      SYMBOL_START: begin
        scl_release = quarter >= 3'd2 && quarter <= 3'd5;
        sda_release = quarter < 3'd4;
      end
      SYMBOL_STOP: begin
        scl_release = quarter >= 3'd2;
        sda_release = quarter >= 3'd4;
      end
      default: begin
        scl_release = quarter == 3'd1 || quarter == 3'd2;
        sda_release = data_bit;
      end
    endcase
  end

  always_comb begin
    case (byte_index)
      4'd0: header_byte = 8'h41;
      4'd1: header_byte = 8'h4D;
      default: header_byte = 8'h01;
    endcase
  end

  // quarter timing and bit shifting, tick registered to keep the count
  // compare off the sequence paths
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= COUNT_BITS'(DIVIDER - 1);
      tick <= 1'b0;
      quarter <= '0;
      bit_index <= '0;
      receive <= '0;
      scl_low <= 1'b0;
      sda_low <= 1'b0;
    end else begin
      scl_low <= step != DONE && !scl_release;
      sda_low <= step != DONE && !sda_release;
      count <= tick ? COUNT_BITS'(DIVIDER - 1) : count - 1'b1;
      tick <= (count == COUNT_BITS'(1));
      if (tick && step != DONE) begin
        if (symbol == SYMBOL_BYTE && quarter == 3'd2) receive <= {receive[7:0], sda_sync};
        if (symbol_end) begin
          quarter <= '0;
          bit_index <= '0;
        end else if (symbol == SYMBOL_BYTE && quarter == 3'd3) begin
          quarter <= '0;
          bit_index <= bit_index + 1'b1;
        end else begin
          quarter <= quarter + 1'b1;
        end
      end
    end
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= CLEAR;
      symbol <= SYMBOL_BYTE;
      transmit <= '1;
      byte_index <= '0;
      header_ok <= 1'b1;
      sum <= '0;
      record <= '0;
      failure <= OUTCOME_READING;
      finished <= 1'b0;
      outcome <= OUTCOME_READING;
      mac <= '0;
      ip <= '0;
    end else begin
      if (tick && symbol == SYMBOL_BYTE && quarter == 3'd3) transmit <= {transmit[7:0], 1'b1};

      if (symbol_end) begin
        case (step)
          CLEAR: begin
            step <= CLEAR_STOP;
            symbol <= SYMBOL_STOP;
          end
          CLEAR_STOP: begin
            step <= START;
            symbol <= SYMBOL_START;
          end
          START: begin
            step <= DEVICE;
            symbol <= SYMBOL_BYTE;
            transmit <= {DEVICE_WRITE, 1'b1};
          end
          DEVICE: begin
            if (receive[0]) begin
              step <= FAIL_STOP;
              symbol <= SYMBOL_STOP;
              failure <= OUTCOME_ABSENT;
            end else begin
              step <= OFFSET;
              transmit <= {8'h00, 1'b1};
            end
          end
          OFFSET: begin
            if (receive[0]) begin
              step <= FAIL_STOP;
              symbol <= SYMBOL_STOP;
              failure <= OUTCOME_NO_ACK;
            end else begin
              step <= RESTART;
              symbol <= SYMBOL_START;
            end
          end
          RESTART: begin
            step <= DEVICE_AGAIN;
            symbol <= SYMBOL_BYTE;
            transmit <= {DEVICE_READ, 1'b1};
          end
          DEVICE_AGAIN: begin
            if (receive[0]) begin
              step <= FAIL_STOP;
              symbol <= SYMBOL_STOP;
              failure <= OUTCOME_NO_ACK;
            end else begin
              step <= READ;
              transmit <= {8'hFF, 1'b0};
            end
          end
          READ: begin
            // acknowledge every byte but the last
            sum <= sum + receive[8:1];
            if (byte_index < 4'd3) header_ok <= header_ok && receive[8:1] == header_byte;
            if (byte_index >= 4'd3 && byte_index <= 4'd12) record <= {record[71:0], receive[8:1]};
            byte_index <= byte_index + 1'b1;
            transmit <= {8'hFF, byte_index == 4'd14};
            if (byte_index == 4'd15) begin
              step <= STOP;
              symbol <= SYMBOL_STOP;
            end
          end
          STOP: begin
            step <= DONE;
            finished <= 1'b1;
            mac <= record[79:32];
            ip <= record[31:0];
            if (!header_ok) outcome <= OUTCOME_BAD_HEADER;
            else if (sum != 8'h00) outcome <= OUTCOME_BAD_CHECKSUM;
            else if (record[72] || record[31:0] == '0 || record[31:0] == '1)
              outcome <= OUTCOME_BAD_ADDRESS;
            else outcome <= OUTCOME_GOOD;
          end
          FAIL_STOP: begin
            step <= DONE;
            finished <= 1'b1;
            outcome <= failure;
          end
          default: ;
        endcase
      end
    end
  end

endmodule

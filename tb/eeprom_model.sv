`timescale 1ns / 1ps
// I2C EEPROM of 256 bytes with a one-byte word address
module eeprom_model #(
  parameter logic [6:0] ADDRESS = 7'h50
) (
  inout wire scl,
  inout wire sda
);

  localparam realtime HOLD_NS = 10.0;

  // set by the testbench at time 0
  byte unsigned memory [256];
  bit           present = 1'b1;
  bit           refuse_read = 1'b0;
  bit           loaded;

  int           errors = 0;
  int           reads = 0;
  int           verbose;

  // SDA is pulled low or released, never driven high
  logic sda_low;
  assign sda = sda_low ? 1'b0 : 1'bz;
  assign scl = 1'bz;

  task automatic error(input string message);
    if (errors < 20)
      $display("%t eeprom: ERROR %s", $realtime, message);
    errors = errors + 1;
  endtask

  // Address and identity block as the controller reads it, the rest erased
  task automatic load(input logic [47:0] mac, input logic [31:0] ip, input bit bad_checksum);
    byte unsigned sum;
    loaded = 1'b1;
    for (int k = 0; k < 256; k++)
      memory[k] = 8'hFF;
    memory[0] = 8'h41;
    memory[1] = 8'h4D;
    memory[2] = 8'h01;
    for (int k = 0; k < 6; k++)
      memory[3 + k] = mac[47 - 8 * k -: 8];
    for (int k = 0; k < 4; k++)
      memory[9 + k] = ip[31 - 8 * k -: 8];
    memory[13] = 8'h00;
    memory[14] = 8'h00;
    sum = 8'd0;
    for (int k = 0; k < 15; k++)
      sum = sum + memory[k];
    memory[15] = 8'd0 - sum;
    if (bad_checksum)
      memory[15] = memory[15] ^ 8'h01;
  endtask

  localparam int IDLE = 0;
  localparam int DEVICE = 1;
  localparam int WORD = 2;
  localparam int WRITE = 3;
  localparam int READ = 4;
  localparam int IGNORE = 5;

  int          state;
  int          next_state;
  int          bit_count;     // SCL pulses of the current byte, the ninth is the acknowledge
  logic [7:0]  shift;
  logic [7:0]  pointer;
  logic [7:0]  out;
  bit          master_ack;

  initial begin
    if (!$value$plusargs("eeprom_verbose=%d", verbose))
      verbose = 0;
    state = IDLE;
    pointer = 8'd0;
    sda_low = 1'b0;
    if (!loaded)
      for (int k = 0; k < 256; k++)
        memory[k] = 8'hFF;
  end

  // start and stop
  // The falling SCL edge that ends a start condition is not a bit.
  always @(negedge sda)
    if (scl === 1'b1) begin
      state = DEVICE;
      bit_count = -1;
      sda_low <= #(HOLD_NS) 1'b0;
    end

  always @(posedge sda)
    if (scl === 1'b1) begin
      state = IDLE;
      sda_low <= #(HOLD_NS) 1'b0;
    end

  always @(posedge scl) begin
    if (state != IDLE && sda !== 1'b0 && sda !== 1'b1)
      error("SDA is unknown at a rising SCL edge");
    if (bit_count < 8 && (state == DEVICE || state == WORD || state == WRITE))
      shift = {shift[6:0], sda === 1'b1};
    if (bit_count == 8 && state == READ)
      master_ack = sda === 1'b0;
  end

  always @(negedge scl) begin
    if (scl !== 1'b0 && state != IDLE)
      error("SCL is unknown during a transfer");
    if (state != IDLE && state != IGNORE) begin
      bit_count = bit_count + 1;
      if (bit_count == 8) begin
        case (state)
          DEVICE:
            if (present && shift[7:1] == ADDRESS && !(refuse_read && shift[0])) begin
              sda_low <= #(HOLD_NS) 1'b1;
              next_state = shift[0] ? READ : WORD;
            end else
              state = IGNORE;
          WORD: begin
            pointer = shift;
            sda_low <= #(HOLD_NS) 1'b1;
            next_state = WRITE;
          end
          WRITE: begin
            memory[pointer] = shift;
            pointer = pointer + 8'd1;
            sda_low <= #(HOLD_NS) 1'b1;
            next_state = WRITE;
          end
          READ:
            sda_low <= #(HOLD_NS) 1'b0;
          default: ;
        endcase
      end else if (bit_count == 9) begin
        bit_count = 0;
        if (state == READ && !master_ack) begin
          sda_low <= #(HOLD_NS) 1'b0;
          state = IGNORE;
        end else begin
          if (state != READ)
            state = next_state;
          if (state == READ) begin
            out = memory[pointer];
            if (verbose)
              $display("%t eeprom: byte 0x%02x = 0x%02x", $realtime, pointer, out);
            pointer = pointer + 8'd1;
            reads = reads + 1;
            sda_low <= #(HOLD_NS) !out[7];
          end else
            sda_low <= #(HOLD_NS) 1'b0;
        end
      end else if (state == READ)
        sda_low <= #(HOLD_NS) !out[7 - bit_count];
    end
  end

endmodule

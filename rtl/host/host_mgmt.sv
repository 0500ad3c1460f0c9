// PHY and address management on eth. After reset we hold the PHY in reset
// and wait for it to settle, then set its RGMII clock delays (receive on,
// transmit off) and read them back, advertise only 1000BASE-T full duplex
// and restart auto-negotiation, and poll the link every LINK_POLL_CYCLES.
// The EEPROM is read in parallel and its addresses, or the build default,
// are published once with address_valid. Host MDIO accesses run between polls.
// We keep the page the host last selected, and while it is not 0 a poll
// selects page 0 before its reads and the host's page after them.
module host_mgmt #(
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int PHY_SETTLE_CYCLES = 6_250_000,
  parameter int MDC_DIVIDER = 25,
  parameter int I2C_DIVIDER = 313,
  parameter int LINK_POLL_CYCLES = 1_250_000,
  parameter bit DELAY_PAGED = 1'b1,
  parameter logic [4:0] DELAY_PAGE_REGISTER = 5'd22,
  parameter logic [15:0] DELAY_PAGE = 16'd2,
  parameter logic [4:0] DELAY_REGISTER = 5'd21,
  parameter int RX_DELAY_BIT = 5,
  parameter int TX_DELAY_BIT = 4,
  parameter logic [47:0] DEFAULT_MAC = 48'h02_41_4D_53_00_01,
  parameter logic [31:0] DEFAULT_IP = 32'hC0_A8_01_64
) (
  input  logic        clk,
  input  logic        rst,

  // PHY
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // EEPROM, open drain
  output logic        eeprom_scl_low,
  output logic        eeprom_sda_low,
  input  logic        eeprom_scl_in,
  input  logic        eeprom_sda_in,

  // addresses and link
  output logic [47:0] own_mac,
  output logic [31:0] own_ip,
  output logic        address_valid,
  output logic        link_up,
  output logic [15:0] status,
  output logic        link_change,
  output logic        delay_mismatch,
  output logic        status_led,

  // MDIO access from host_regs, eth
  input  logic        mdio_request,
  input  logic        mdio_write,
  input  logic [4:0]  mdio_register,
  input  logic [15:0] mdio_wdata,
  output logic        mdio_done,
  output logic [15:0] mdio_rdata
);

  localparam int LONGEST = (PHY_SETTLE_CYCLES > PHY_RESET_CYCLES)
                         ? ((PHY_SETTLE_CYCLES > LINK_POLL_CYCLES) ? PHY_SETTLE_CYCLES : LINK_POLL_CYCLES)
                         : ((PHY_RESET_CYCLES > LINK_POLL_CYCLES) ? PHY_RESET_CYCLES : LINK_POLL_CYCLES);
  localparam int TIMER_BITS = $clog2(LONGEST + 1);

  // The timer holds one less than the cycles left, so its sign bit is the end
  // flag and no compare sits in front of the steps. Each load is the count
  // less 2.
  localparam logic [TIMER_BITS:0] TIMER_RESET = (TIMER_BITS + 1)'(PHY_RESET_CYCLES - 2);
  localparam logic [TIMER_BITS:0] TIMER_SETTLE = (TIMER_BITS + 1)'(PHY_SETTLE_CYCLES - 2);
  localparam logic [TIMER_BITS:0] TIMER_POLL = (TIMER_BITS + 1)'(LINK_POLL_CYCLES - 2);

  localparam logic [2:0] OUTCOME_GOOD = 3'd1;

  localparam logic [15:0] RX_DELAY_MASK = 16'(1) << RX_DELAY_BIT;
  localparam logic [15:0] TX_DELAY_MASK = 16'(1) << TX_DELAY_BIT;

  // speed codes, as the speed bits of register 0
  localparam logic [1:0] SPEED_10 = 2'd0;
  localparam logic [1:0] SPEED_100 = 2'd1;
  localparam logic [1:0] SPEED_1000 = 2'd2;
  localparam logic [1:0] SPEED_NONE = 2'd3;

  typedef enum logic [4:0] {
    PHY_RESET,
    PHY_SETTLE,
    SELECT_PAGE,
    READ_DELAY,
    WRITE_DELAY,
    CHECK_DELAY,
    RESTORE_PAGE,
    ADVERTISE,
    READ_MASTER,
    WRITE_MASTER,
    READ_CONTROL,
    RESTART,
    WAIT,
    POLL_PAGE_ZERO,
    POLL_STATUS,
    POLL_MASTER,
    POLL_MASTER_STATUS,
    POLL_PARTNER,
    POLL_CONTROL,
    POLL_PAGE_BACK,
    HOST,
    HOST_END
  } step_t;

  step_t                 step;
  logic [TIMER_BITS:0]   timer;
  logic                  timer_end;
  logic                  poll_due;

  logic        frame_start, frame_write, frame_busy, frame_done, frame_silent;
  logic [4:0]  frame_register;
  logic [15:0] frame_wdata, frame_rdata, saved;

  logic        eeprom_finished;
  logic [2:0]  eeprom_outcome;
  logic [47:0] eeprom_mac;
  logic [31:0] eeprom_ip;

  logic        phy_ready, setup_done, phy_link, phy_silent, full_duplex;
  logic        delay_bad, delay_wrong;
  logic        negotiated, master_1000;
  logic [1:0]  speed;
  logic [15:0] host_page;
  logic        host_paged;
  step_t       poll_end;
  logic        from_eeprom;
  logic [2:0]  outcome;
  logic [26:0] blink;

  // frame fields for each step
  always_comb begin
    frame_write = 1'b0;
    frame_register = 5'd1;
    frame_wdata = '0;
    case (step)
      SELECT_PAGE: begin
        frame_write = 1'b1;
        frame_register = DELAY_PAGE_REGISTER;
        frame_wdata = DELAY_PAGE;
      end
      READ_DELAY, CHECK_DELAY: frame_register = DELAY_REGISTER;
      WRITE_DELAY: begin
        frame_write = 1'b1;
        frame_register = DELAY_REGISTER;
        frame_wdata = (saved & ~TX_DELAY_MASK) | RX_DELAY_MASK;
      end
      RESTORE_PAGE, POLL_PAGE_ZERO: begin
        frame_write = 1'b1;
        frame_register = DELAY_PAGE_REGISTER;
      end
      POLL_PAGE_BACK: begin
        frame_write = 1'b1;
        frame_register = DELAY_PAGE_REGISTER;
        frame_wdata = host_page;
      end
      ADVERTISE: begin
        frame_write = 1'b1;
        frame_register = 5'd4;
        frame_wdata = 16'h0001;
      end
      READ_MASTER, POLL_MASTER: frame_register = 5'd9;
      WRITE_MASTER: begin
        frame_write = 1'b1;
        frame_register = 5'd9;
        frame_wdata = (saved & ~16'h0100) | 16'h0200;
      end
      READ_CONTROL, POLL_CONTROL: frame_register = 5'd0;
      RESTART: begin
        frame_write = 1'b1;
        frame_register = 5'd0;
        frame_wdata = (saved & ~16'h8C00) | 16'h1200;
      end
      POLL_MASTER_STATUS: frame_register = 5'd10;
      POLL_PARTNER: frame_register = 5'd5;
      HOST: begin
        frame_write = mdio_write;
        frame_register = mdio_register;
        frame_wdata = mdio_wdata;
      end
      default: ;
    endcase
  end

  mgmt_mdio #(.DIVIDER(MDC_DIVIDER)) u_mdio (
    .clk,
    .rst,
    .start(frame_start),
    .write(frame_write),
    .register(frame_register),
    .wdata(frame_wdata),
    .busy(frame_busy),
    .done(frame_done),
    .rdata(frame_rdata),
    .silent(frame_silent),
    .mdc,
    .mdio_out,
    .mdio_oe,
    .mdio_in
  );

  assign timer_end = timer[TIMER_BITS];
  assign host_paged = DELAY_PAGED && host_page != '0;

  always_comb begin
    poll_end = WAIT;
    if (host_paged) poll_end = POLL_PAGE_BACK;
  end
  assign delay_bad = frame_silent || !frame_rdata[RX_DELAY_BIT] || frame_rdata[TX_DELAY_BIT];

  // PHY sequence and polling
  always_ff @(posedge clk) begin
    frame_start <= 1'b0;
    mdio_done <= 1'b0;
    link_change <= 1'b0;
    delay_mismatch <= 1'b0;
    if (rst) begin
      step <= PHY_RESET;
      timer <= TIMER_RESET;
      poll_due <= 1'b0;
      phy_reset_n <= 1'b0;
      phy_ready <= 1'b0;
      setup_done <= 1'b0;
      saved <= '0;
      host_page <= '0;
      mdio_rdata <= '0;
      link_up <= 1'b0;
      phy_link <= 1'b0;
      phy_silent <= 1'b0;
      negotiated <= 1'b0;
      master_1000 <= 1'b0;
      speed <= SPEED_NONE;
      full_duplex <= 1'b0;
      delay_wrong <= 1'b0;
    end else begin
      if (step >= WAIT) begin
        timer <= timer_end ? TIMER_POLL : timer - 1'b1;
        if (timer_end) poll_due <= 1'b1;
      end else if (!timer_end) begin
        timer <= timer - 1'b1;
      end

      case (step)
        PHY_RESET: if (timer_end) begin
          step <= PHY_SETTLE;
          timer <= TIMER_SETTLE;
          phy_reset_n <= 1'b1;
        end
        PHY_SETTLE: if (timer_end) begin
          step <= DELAY_PAGED ? SELECT_PAGE : READ_DELAY;
          frame_start <= 1'b1;
          phy_ready <= 1'b1;
        end

        // RGMII clock delays, read-modify-write and read back
        SELECT_PAGE: if (frame_done) begin
          step <= READ_DELAY;
          frame_start <= 1'b1;
        end
        READ_DELAY: if (frame_done) begin
          step <= WRITE_DELAY;
          frame_start <= 1'b1;
          saved <= frame_rdata;
        end
        WRITE_DELAY: if (frame_done) begin
          step <= CHECK_DELAY;
          frame_start <= 1'b1;
        end
        CHECK_DELAY: if (frame_done) begin
          step <= DELAY_PAGED ? RESTORE_PAGE : ADVERTISE;
          frame_start <= 1'b1;
          delay_wrong <= delay_bad;
          delay_mismatch <= delay_bad;
        end
        RESTORE_PAGE: if (frame_done) begin
          step <= ADVERTISE;
          frame_start <= 1'b1;
        end

        // advertisement and restart
        ADVERTISE: if (frame_done) begin
          step <= READ_MASTER;
          frame_start <= 1'b1;
        end
        READ_MASTER: if (frame_done) begin
          step <= WRITE_MASTER;
          frame_start <= 1'b1;
          saved <= frame_rdata;
        end
        WRITE_MASTER: if (frame_done) begin
          step <= READ_CONTROL;
          frame_start <= 1'b1;
        end
        READ_CONTROL: if (frame_done) begin
          step <= RESTART;
          frame_start <= 1'b1;
          saved <= frame_rdata;
        end
        RESTART: if (frame_done) begin
          step <= WAIT;
          timer <= TIMER_POLL;
          setup_done <= 1'b1;
        end
        WAIT: begin
          if (poll_due) begin
            step <= POLL_STATUS;
            if (host_paged) step <= POLL_PAGE_ZERO;
            frame_start <= 1'b1;
            poll_due <= 1'b0;
          end else if (mdio_request) begin
            step <= HOST;
            frame_start <= 1'b1;
          end
        end

        POLL_PAGE_ZERO: if (frame_done) begin
          step <= POLL_STATUS;
          frame_start <= 1'b1;
        end

        // The link bit latches low, so one read that shows it set means the
        // link has stayed up since the last poll.
        POLL_STATUS: if (frame_done) begin
          phy_silent <= frame_silent;
          negotiated <= frame_rdata[5];
          if (frame_silent || !frame_rdata[2]) begin
            step <= poll_end;
            frame_start <= host_paged;
            phy_link <= 1'b0;
            speed <= SPEED_NONE;
            full_duplex <= 1'b0;
            link_up <= 1'b0;
            link_change <= link_up;
          end else begin
            step <= POLL_MASTER;
            frame_start <= 1'b1;
            phy_link <= 1'b1;
          end
        end
        POLL_MASTER: if (frame_done) begin
          step <= POLL_MASTER_STATUS;
          frame_start <= 1'b1;
          master_1000 <= frame_rdata[9] && !frame_silent;
        end
        POLL_MASTER_STATUS: if (frame_done) begin
          if (master_1000 && frame_rdata[11] && !frame_silent && negotiated) begin
            step <= poll_end;
            frame_start <= host_paged;
            speed <= SPEED_1000;
            full_duplex <= 1'b1;
            link_up <= 1'b1;
            link_change <= !link_up;
          end else begin
            step <= POLL_PARTNER;
            frame_start <= 1'b1;
          end
        end
        POLL_PARTNER: if (frame_done) begin
          step <= POLL_CONTROL;
          frame_start <= 1'b1;
          saved <= frame_silent ? 16'h0000 : frame_rdata;
        end

        // Forced speed from register 0, otherwise the partner's ability that
        // parallel detection or a one-sided advertisement left in register 5
        POLL_CONTROL: if (frame_done) begin
          step <= poll_end;
          frame_start <= host_paged;
          link_up <= 1'b0;
          link_change <= link_up;
          if (frame_silent) begin
            speed <= SPEED_NONE;
            full_duplex <= 1'b0;
          end else if (!frame_rdata[12]) begin
            speed <= {frame_rdata[6], frame_rdata[13]};
            full_duplex <= frame_rdata[8];
          end else if (saved[8] || saved[7]) begin
            speed <= SPEED_100;
            full_duplex <= saved[8];
          end else if (saved[6] || saved[5]) begin
            speed <= SPEED_10;
            full_duplex <= saved[6];
          end else begin
            speed <= SPEED_NONE;
            full_duplex <= 1'b0;
          end
        end

        POLL_PAGE_BACK: if (frame_done) step <= WAIT;

        // host_regs drops its request in the cycle after mdio_done, which
        // HOST_END lets pass before WAIT looks again
        HOST: if (frame_done) begin
          step <= HOST_END;
          mdio_done <= 1'b1;
          mdio_rdata <= frame_rdata;
          if (mdio_write && mdio_register == DELAY_PAGE_REGISTER) host_page <= mdio_wdata;
        end
        HOST_END: step <= WAIT;
        default: step <= WAIT;
      endcase
    end
  end

  // addresses
  mgmt_eeprom #(.DIVIDER(I2C_DIVIDER)) u_eeprom (
    .clk,
    .rst,
    .scl_low(eeprom_scl_low),
    .sda_low(eeprom_sda_low),
    .sda_in(eeprom_sda_in),
    .finished(eeprom_finished),
    .outcome(eeprom_outcome),
    .mac(eeprom_mac),
    .ip(eeprom_ip)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      own_mac <= DEFAULT_MAC;
      own_ip <= DEFAULT_IP;
      address_valid <= 1'b0;
      from_eeprom <= 1'b0;
      outcome <= '0;
    end else if (eeprom_finished && !address_valid) begin
      address_valid <= 1'b1;
      outcome <= eeprom_outcome;
      if (eeprom_outcome == OUTCOME_GOOD) begin
        own_mac <= eeprom_mac;
        own_ip <= eeprom_ip;
        from_eeprom <= 1'b1;
      end
    end
  end

  // Dark without a link, steady on a link that is not 1000 Mb/s full
  // duplex, slow blink with the EEPROM addresses, fast with the default.
  always_ff @(posedge clk) begin
    if (rst) begin
      blink <= '0;
      status_led <= 1'b0;
    end else begin
      blink <= blink + 1'b1;
      if (!phy_link) status_led <= 1'b0;
      else if (!link_up) status_led <= 1'b1;
      else if (from_eeprom) status_led <= blink[26];
      else status_led <= blink[24];
    end
  end

  assign status = {2'b00, delay_wrong, phy_silent, full_duplex, speed, phy_link, link_up, setup_done,
                   phy_ready, outcome, from_eeprom, address_valid};

  // The PHY's interrupt mask is vendor specific, so we poll and leave the
  // interrupt unused. The EEPROM never stretches the clock.
  wire unused = &{1'b0, phy_int_n, eeprom_scl_in, frame_busy};

endmodule

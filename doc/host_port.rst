==========
Host port
==========

The host port connects the register bus to a gigabit Ethernet PHY over
RGMII. The receive MAC runs on the PHY's receive clock (rgmii_rx), checks
each frame and passes the good ones through a dual-clock frame FIFO to eth.
There the network layer answers ARP requests and ICMP echo requests itself
and hands each register request to the protocol engine, which follows the
rules of "Host register protocol". The engine executes requests in ctl, on
the register bus or, for segment blocks, straight into the command FIFO, and
queues one reply at a time, which the network layer wraps in UDP, IPv4 and
Ethernet headers and the transmit MAC sends. A
management block resets and watches the PHY over MDIO and reads the MAC and
IP addresses from the I2C EEPROM.

================  =========  ===================================================
Block             Domain     Work
================  =========  ===================================================
``mac_rx``        rgmii_rx   preamble, CRC, length and destination checks, frame
                             FIFO into eth
``net_rx``        eth        Ethernet, ARP, IPv4, ICMP and UDP headers, request
                             and echo buffers
``proto_engine``  eth, ctl   check, execute, commit and transmit stages, receive
                             and reply buffers, bus master, segment block writes
``net_tx``        eth        reply, ARP and echo frames
``mac_tx``        eth        preamble, padding, CRC, inter-frame gap
``host_mgmt``     eth        PHY reset and clock delays, MDIO, EEPROM, addresses,
                             status light
``host_regs``     ctl        block 6 registers and event counters
================  =========  ===================================================

Internal interfaces
===================

Frame streams
-------------

``mac_rx`` hands frames to ``net_rx`` and ``net_tx`` hands them to
``mac_tx`` as byte streams on eth. A byte moves in a cycle with both
``frame_valid`` and ``frame_ready`` high, and ``frame_last`` marks the last
byte of a frame. A frame runs from the first byte of the destination address
to the last byte before the frame check sequence. ``mac_rx`` strips the FCS,
keeps any padding and presents only whole frames that passed every check.

``mac_tx`` adds the preamble, the SFD, padding to 64 bytes, the FCS and the
inter-frame gap. Once it has taken the first byte of a frame it takes one
byte in every cycle until ``frame_last``, so the sender must hold
``frame_valid`` high through the frame. While ``enable`` is low it takes
whole frames and drops them, so that the layers above never stall on a link
that is down.

Requests
--------

``request_free`` is high while the engine has a receive buffer free.
``net_rx`` samples it when the first payload byte of a UDP datagram to port
19795 arrives and drops the datagram (``ETH_EVENT_REQUEST_BUSY``) when it is
low. Otherwise it writes the UDP payload into that buffer as 32-bit words,
``request_waddr`` counting words from 0, with payload byte 0 in bits 31:24
and the last word padded with zeros. It then gives one pulse of either
``request_done``, with ``request_length`` (payload bytes) and the sender's
``request_mac``, ``request_ip`` and ``request_port`` valid in that cycle, or
``request_abort`` when a later check fails, which leaves the buffer free. The
engine keeps ``request_free`` high from the sampled byte to the pulse.

Replies
-------

The engine holds ``reply_valid`` and the job's fields steady until
``net_tx`` answers with a one-cycle ``reply_taken``. A refusal
(``reply_refusal`` high) is sent from the 20-byte ``reply_header``, byte 0 in
bits 159:152. Any other reply is read from reply buffer ``reply_buffer``,
``reply_length`` bytes long. ``net_tx`` sets ``reply_rbuffer`` and
``reply_raddr`` and gets the big-endian word in ``reply_rdata`` one cycle
later. ``reply_done`` pulses once for each job taken, when ``net_tx`` needs
the buffer no longer. The reply goes to the request's sender.

Addresses, link and events
--------------------------

``own_mac`` and ``own_ip`` hold still while ``address_valid`` is high, which
rises once after the EEPROM has been read or the build default chosen and
stays high until eth is reset. ``link_up`` is high while the PHY reports a
1000 Mb/s full-duplex link. ``mac_rx`` accepts frames only while both are
high.

Every block reports what it did as one-cycle event pulses in its own domain,
and ``host_regs`` counts them. The event numbers are in ``amber_pkg``
(``RX_EVENT_*`` on rgmii_rx, ``ETH_EVENT_*`` on eth).

The engine's bus master holds ``m_req``, ``m_write``, ``m_addr`` and
``m_wdata`` steady until ``m_ack`` and drops ``m_req`` in the cycle after the
acknowledge, like every master of the register bus. Its direct write port
holds ``direct_valid`` and the entry steady until a cycle with
``direct_ready``, which is a flop in the command FIFO's arbiter, or until it
gives the block up, and it never offers an entry while a bus access of its
own is open.

Receive and transmit MAC
========================

``mac_rx`` assembles a byte per rgmii_rx cycle from the two nibbles of the
input cells, finds the preamble and SFD, and then runs the checks while it
writes the frame into a dual-clock frame FIFO. The bytes enter the FIFO five
bytes late, so the FCS never enters it and the last data byte can carry the
end flag. When the frame ends, the frame is either committed, which makes it
visible to eth, or rewound, which frees its words again. ``mac_tx`` turns
each frame from ``net_tx`` into preamble, SFD, data, padding and FCS on eth.
The CRC-32 step is shared by both (``mac_crc32``), and the FIFO is
``mac_frame_fifo``.

Receive checks and events
-------------------------

A frame starts when RX_DV rises and ends when it falls. The preamble may be
of any length from one 0x55 byte up, and it must end in 0xD5. Every frame
ends in exactly one ``rx_events`` pulse, two cycles after RX_DV falls. When
several reasons apply, the first one in this table is reported.

========================  =====================================================
Event                     Condition
========================  =====================================================
``RX_EVENT_ERROR``        RX_ER during the frame, or a byte other than 0x55
                          before the SFD, or no SFD
``RX_EVENT_RUNT``         fewer than 64 bytes from destination through FCS
``RX_EVENT_OVERSIZE``     more than 1518 bytes
``RX_EVENT_CRC_ERROR``    wrong FCS (CRC-32 of IEEE 802.3)
``RX_EVENT_FILTERED``     destination neither ``own_mac`` nor broadcast, or
                          ``enable`` low at the start of the frame
``RX_EVENT_OVERFLOW``     no room in the FIFO, or the FIFO being emptied after
                          an eth reset
``RX_EVENT_FRAME_OK``     none of the above, the frame is committed
========================  =====================================================

Multicast destinations are filtered. A frame cut by a reset of rgmii_rx gives
no event, and after that reset the receiver waits for RX_DV to fall before
it looks for the next frame, so the rest of the cut frame gives none either.

Frame FIFO
----------

The FIFO holds 4096 words of 9 bits in two DP16KD, one bank of 2048 words
each, with bit 8 marking the last byte of a frame. The writer keeps a
working write pointer and a commit pointer. A good frame moves the commit
pointer to the write pointer, and any other frame sets the write pointer
back to the commit pointer.

A commit can move the pointer by up to 1514 words at once, which a Gray
code cannot carry across clocks. A publish pointer therefore follows the
commit pointer one word per rgmii_rx cycle, and only its Gray code crosses
into eth. Every word below the published pointer belongs to a committed
frame, so eth may present it at once, and it reads the frame at line rate
while the frame is being published. On an eth clock faster than RXC such a
reader would now and then catch up with the publisher and leave a gap in
``frame_valid``. The reader therefore shows the first byte of a frame only
once eight more words of it are published, about 20 eth cycles after the
commit. Over a maximum frame this lead absorbs about six words of drift, so
``frame_valid`` stays high from the first byte to ``frame_last`` while
``frame_ready`` is high, for clock offsets up to about 0.4 %. The writer
counts free words against the read pointer, which crosses back in Gray
code, and keeps three words spare because its room flag is a cycle late.

Each bank is one DP16KD in its 1024 x 18 shape, and a write picks the half
of the 18-bit word with the byte enables. The read data pass the block RAM's
output register, so they appear 0.72 ns after the clock instead of 4.26 ns.
Yosys does not map a register into that output register, so the FIFO
instantiates its two block RAMs. The reader reads both banks at once, selects
the bank and the half as the word leaves the output registers, two cycles
after the read, and passes the word through a four-word queue to the output
register. A word is fetched only while the queue has room for every word in
flight.

With maximum frames back to back, a frame occupies 7 + 1 + 1518 + 12 = 1538
byte times on the line and leaves 1514 words in the FIFO. With the PHY clock
100 ppm faster than eth, these 1538 rgmii_rx cycles last 1537.85 eth cycles.

==============================================  ============================
Figure                                          Value
==============================================  ============================
eth cycles to read a maximum frame              1514
spare eth cycles per frame at +100 ppm          23.8 (1.55 %)
largest clock offset the reader can follow      1538 / 1514, that is 1.58 %
peak FIFO use, back to back (unit bench)        1514 words
room left at that peak                          4093 − 1514 = 2579 words
==============================================  ============================

So while maximum frames arrive back to back, ``net_rx`` can lose up to 23
cycles in every frame for good, or stop for about 2600 cycles (21 µs) at a
time, without an overflow. Two maximum frames fit in the FIFO together and a
third does not, which the unit bench uses to provoke an overflow.

Resets
------

The commit and publish pointers have no rgmii_rx reset. They start from
zero at configuration and are cleared only by the flush that an eth reset
starts. The eth read pointer is likewise cleared only by the flush.

================  ========================================  ==========================
Reset             FIFO pointers                             Result
================  ========================================  ==========================
rgmii_rx alone    write pointer back to the commit pointer  frame in progress dropped,
                  at once, commit and publish pointers      committed frames read whole,
                  kept, the publisher keeps stepping        the one being read included
eth alone         reader stops and requests a flush, the    FIFO empty, a frame that
                  writer clears write, commit and publish   overlaps the flush counted
                  pointers and acknowledges, the reader     as overflow
                  clears its pointer and releases
================  ========================================  ==========================

The reader clears its pointer three cycles before it drops the request, so
the writer sees the new read pointer settled before it writes again. The
flush needs RXC running and rgmii_rx out of reset. Until it completes, eth
presents no frame, and it completes by itself once RXC runs. eth never
presents a partial frame, because it reads only published words and the
publisher survives every reset except the flush. After either reset the next
frame is received normally.

Clock crossings
---------------

========  ========  ===================  ==============================  ===========================
From      To        Signal               Scheme                          Bound in the routed design
========  ========  ===================  ==============================  ===========================
eth       rgmii_rx  ``enable``           two-flop                        none
eth       rgmii_rx  ``own_mac``          copied once, when the           own_mac settled at the copy
                                         synchronized enable rises       within two rgmii_rx periods
                                                                         (16 ns) of enable
rgmii_rx  eth       publish pointer      Gray, one step a cycle,         skew between bits below one
                                         two-flop                        eth period (8 ns)
eth       rgmii_rx  read pointer         Gray, one step a cycle,         skew between bits below one
                                         two-flop                        rgmii_rx period (8 ns)
eth       rgmii_rx  flush request        two-flop                        none
rgmii_rx  eth       flush acknowledge    two-flop                        none
rgmii_rx  eth       frame memory         dual-clock DP16KD, a word is    none
                                         read only after its pointer
                                         is published
========  ========  ===================  ==============================  ===========================

``own_mac`` has no synchronizer because it changes only while ``enable`` is
low (``address_valid`` low). The copy is taken in the cycle the synchronized
enable rises, at least two rgmii_rx cycles after the rise in eth, and the
copy is what the filter uses until the next rise.

Transmit
--------

On ``frame_valid`` in idle, ``mac_tx`` sends seven 0x55 bytes and the SFD
while ``frame_ready`` stays low. It then raises ``frame_ready`` and takes
one byte in every cycle until ``frame_last``, pads with zeros to 60 bytes,
appends the FCS and keeps the line idle for 12 byte times before it looks
at ``frame_valid`` again. ``frame_sent`` pulses with the last FCS byte.
While ``enable`` is low at the start of a frame, ``frame_ready`` is high
from the next cycle, the frame is taken and dropped, the line stays idle and
``frame_sent`` does not pulse. TX_ER is never set.

Verification and timing
-----------------------

The unit bench ``tb/unit/mac_tb.sv`` loops ``mac_tx`` into ``mac_rx`` at the
nibble ports through a wire model on the receive clock, with that clock
100 ppm fast and then 100 ppm slow against eth. It checks every frame on
the line (preamble, SFD, data, padding, FCS, gap of at least 12 byte times,
``frame_ready`` held through a frame), every frame out of ``mac_rx`` byte by
byte, and the count of each event. Each phase runs random traffic with
random destinations and lengths, the faults of the event table, a disabled
receiver and transmitter, 16 maximum frames back to back read one byte per
cycle, an overflow, a reset of rgmii_rx in the middle of a frame while eth
is part way through another, and an eth reset in the same position. It runs
under Verilator in the way ``make sim-unit`` runs every unit bench. Each
check was seen to fail on a mutated copy of the RTL or of the bench's
stimulus.

Out of context with nextpnr (speed grade 8, target 166 MHz, seed 1):

==========  ========  =============  ===============================================
Block       Clock     Max frequency  Cells
==========  ========  =============  ===============================================
``mac_rx``  rgmii_rx  205.0 MHz      298 LUT4, 59 CCU2C, 435 FF, 3 DPR16X4, 2 DP16KD
``mac_rx``  eth       172.2 MHz
``mac_tx``  eth       260.8 MHz      141 LUT4, 6 CCU2C, 83 FF
==========  ========  =============  ===============================================

``mac_rx`` was placed with the heap placer, because the static placer
still had the two DP16KD on one site after 15 and 25 minutes in two runs. ``mac_tx`` was placed with
the static placer. In these runs the longest eth path was the block RAM
output into its flop (4.26 ns plus routing), which the FIFO has since
removed by reading through the DP16KD output register. The longest rgmii_rx
path is the FIFO's room compare. In the whole
design the receive side takes its reset through two local flops, one for
the verdict and the events and one a cycle later for the FIFO, and the
FIFO commits or rewinds a frame from flops a cycle after the verdict, so
that no path runs from the reset sequencer or the verdict logic into the
write pointer. The figures are in the out-of-context record of the host
port.

Management and registers
========================

``host_mgmt`` runs on eth. It resets the PHY, sets it up over MDIO and then
polls the link, and in parallel it reads the address record from the EEPROM
once. ``host_regs`` serves block 6 on ctl. It counts the events of the other
blocks in their own domains and brings the counts, the addresses and the
management status into ctl as whole snapshots. The register map is in
"Controller interface", section "Block 6, host port".

PHY start-up and polling
------------------------

``phy_reset_n`` is low during the eth reset and for ``PHY_RESET_CYCLES``
after it. We then wait ``PHY_SETTLE_CYCLES`` before the first MDIO frame and
run ten set-up frames. The first five set the PHY's RGMII clock delays,
which "RGMII I/O timing budget" relies on, and the others set the
advertisement and restart auto-negotiation. With the default parameters
they are:

=========  ========  ================================================
Register   Access    Value
=========  ========  ================================================
22         write     2, page of the delay register
21         read      kept for the write below
21         write     the value read, bit 5 set (receive clock delay)
                     and bit 4 cleared (transmit clock delay)
21         read      the read-back, compared with the write
22         write     0, back to page 0
4          write     0x0001, selector 1 and no 10 or 100 Mb/s ability
9          read      kept for the write below
9          write     the value read, bit 9 set (1000BASE-T full duplex)
                     and bit 8 cleared (half duplex)
0          read      kept for the write below
0          write     the value read with bits 12 and 9 set (enable and
                     restart auto-negotiation), bits 15, 11 and 10
                     cleared (reset, power down, isolate)
=========  ========  ================================================

The read-modify-write keeps the PHY's strap settings in the bits we do not
own, such as the master and slave preference in register 9. No pause
ability is advertised because the MAC does not act on pause frames.

The read-back fails when the receive delay bit is clear, the transmit delay
bit is set, or the PHY does not drive the turnaround. HOST_STATUS bit 13 is
then set until the next eth reset and ``DELAY_MISMATCH`` counts one, once
per start-up. The set-up goes on either way, because the port may still
work on a board that delays RXC by other means, and a wrong delay would show
as CRC errors in the receive counters.

============================  ==========  ==============================
Parameter                     Default     At eth (125 MHz)
============================  ==========  ==============================
``PHY_RESET_CYCLES``          1,250,000   10 ms
``PHY_SETTLE_CYCLES``         6,250,000   50 ms
``MDC_DIVIDER``               25          MDC 2.5 MHz, 25.6 µs a frame
``I2C_DIVIDER``               313         SCL 99.8 kHz
``LINK_POLL_CYCLES``          1,250,000   10 ms
``DELAY_PAGED``               1           page select before and after
``DELAY_PAGE_REGISTER``       22
``DELAY_PAGE``                2
``DELAY_REGISTER``            21
``RX_DELAY_BIT``              5           set
``TX_DELAY_BIT``              4           cleared
============================  ==========  ==============================

The delay register differs between PHY families, so its page, register and
bits are parameters. The defaults suit a gigabit PHY with RGMII-ID that
keeps both delays in register 21 of page 2 and selects the page in
register 22. They are an assumption, not taken from the data sheet of a
chosen part. For a PHY without pages, ``DELAY_PAGED`` = 0 leaves out the two
page writes. Some PHYs apply a new delay only after a software reset, which
this sequence does not issue, so such a part needs the restart write
changed as well. Note that a PHY whose receive and transmit delays lie in
different registers cannot be set by these parameters.

``amber_top`` passes the delay parameters down with the prefix ``HOST_``
(``HOST_DELAY_REGISTER`` and so on).

After set-up a free-running timer requests a poll every
``LINK_POLL_CYCLES``. A poll reads register 1 first. Its link status bit
latches low, so a single read that shows it set means that the link has
stayed up since the previous poll, and a loss of any length between two
polls takes ``link_up`` down for at least one poll. With the link bit set we
read register 9 and register 10, and ``link_up`` is set when bit 9 of
register 9, bit 11 of register 10 and the auto-negotiation complete bit
(register 1 bit 5) are all set. Otherwise we read register 5 and register 0
to report the other speed. With auto-negotiation off, register 0 gives the
forced speed and duplex. With it on, our advertisement leaves no common
100 or 10 Mb/s mode, so a link at those speeds comes from parallel
detection, and we report the highest ability that register 5 shows. A poll
takes one to five frames, at most 128 µs.

``link_change`` pulses in the cycle in which ``link_up`` changes. A PHY
that does not drive the turnaround bit to zero is reported as silent and
its link as down, so an absent PHY (all ones on MDIO) never looks like a
link. ``phy_int_n`` is not used. The PHY's interrupt mask is in vendor
registers, and the 10 ms poll is fast enough for the host port.

We change MDIO with the falling edge of MDC, which gives the PHY 200 ns of
setup and hold. A PHY drives read data up to 300 ns after the
rising edge, and we sample MDIO through two flip-flops at the next rising
edge, that is 16 ns before it, which leaves 84 ns. MDC stays low between
frames.

Host MDIO access
----------------

A write of MDIO_COMMAND in ctl raises a request level that ``host_regs``
synchronizes into eth. There it copies the command fields, which ctl holds
still until the access has finished, and raises ``mdio_request``. It holds
``mdio_request``, ``mdio_write``, ``mdio_register`` and ``mdio_wdata`` until
``host_mgmt`` pulses ``mdio_done`` with ``mdio_rdata``, and drops the request
in the next cycle. ``host_mgmt`` takes a request only between polls and
waits one cycle after ``mdio_done`` before it looks again, so a request is
never served twice. The finished flag goes back to ctl with the read data
held beside it, and ctl drops its request once it has copied the data. A
reset of ctl leaves an access in flight to finish on eth, and the request
level stays low afterwards, so nothing is started again. A reset of eth cuts
a frame in flight, and the pending access runs again after the PHY start-up,
on a PHY that has itself been reset.

The host may leave a PHY page selected, for example page 2 while it reads
the delay register a few times. ``host_mgmt`` keeps the last value the host
wrote to ``DELAY_PAGE_REGISTER`` (22), and while it is not 0 a poll first
writes 0 to register 22, makes its reads on page 0 and then writes the
host's page back. Every host access thus finds the page the host left, and
the polls never read another page. A poll then takes three to seven frames,
at most 179.2 µs, instead of one to five. With the link up at 1000 Mb/s, for
example, a poll is the page write, registers 1, 9 and 10 and the page write
back, five frames or 128 µs. An eth reset clears the kept page, and it also
resets the PHY to page 0. With ``DELAY_PAGED`` = 0 register 22 is not taken
for a page register and the polls write nothing.

The host port case ``host_mdio_page`` checks this at the RGMII pins. The
PHY model keeps registers 0 to 21 per page, so a poll on page 2 would read
zeros and take the link down. The testbench's polls run back to back,
because its 5 µs poll interval is shorter than a poll of 2 µs frames, so
the case holds ``poll_due`` low while it makes its own MDIO accesses. It
selects page 2, writes register 16 of that page, lets the polls run for
40 µs and reads registers 22, 21 and 16 again, which must still show page
2. During the polls it requires two page writes per poll, no read of
registers 0 to 15 off page 0, no fall of ``link_up``, LINK_CHANGE unchanged
and HOST_STATUS showing the 1000 Mb/s full-duplex link. After a return to
page 0 the polls must write no page. The case ran four polls with eight
page writes on page 2 and six polls without page writes on page 0. On the
RTL before the kept page the polls read page 2, ``link_up`` fell and the
host's next requests went unanswered.

EEPROM
------

The transfer starts with nine clocks with SDA released and a stop. An EEPROM
left in the middle of a read by an eth reset shifts out the rest of its byte,
sees no acknowledge and lets go of SDA, so the following start is always
seen. Then we write the device address 0xA0 and the offset 0, send a
repeated start and the address 0xA1, and read 16 bytes, acknowledging all
but the last, followed by a stop. A missing acknowledge ends the transfer at
once with a stop. No acknowledge of the first address byte means the device
is absent, and any later one is reported as no acknowledge.

Every bit takes four quarter periods of ``I2C_DIVIDER`` cycles, with SCL low
in the first and last quarter and SDA changed at the start of the first and
sampled at the end of the third. Starts and stops take eight quarters. At
the default each quarter lasts 2.5 µs, so SCL is high and low for 5.0 µs,
the start and stop setup and hold times are 5.0 µs and the bus is free for
10 µs after a stop. The whole read takes 752 quarters, 1.88 ms. We never
drive either line high, and SCL is not read back because an EEPROM does not
stretch the clock.

Magic, version and checksum are checked while the bytes arrive. The record
is judged in this order: missing acknowledge, bad magic or version, bad
checksum, bad address. Bytes 13 and 14 are not checked. On any outcome but
good, ``own_mac`` and ``own_ip`` keep the build default they hold from
reset. Both are set in the cycle ``address_valid`` rises and stay until the
next eth reset.

Status light
------------

The light is driven from a free-running 27-bit count of eth cycles. It
follows bit 26 for the slow blink (1.07 s period) and bit 24 for the fast one
(268 ms period). The patterns are given in "Gate controller design
specification", section "Host port".

Register crossings
------------------

Every counter is a 16-bit register in its event's domain behind one
register stage for the pulses. The seven rgmii_rx counters form one snapshot
of 112 bits, and the twenty eth counters form one of 464 bits together with
``own_mac``, ``own_ip``, ``mgmt_status``, ``session`` and ``last_executed``.
Each snapshot crosses in ``mgmt_snapshot``, a hold register and toggle
handshake like ``handshake_sync``. The source loads its hold register only
when the previous load has been acknowledged, and the destination copies it
once for each load, so a copy is always one whole source value. Unlike
``handshake_sync``, the hold register has no reset, because a source reset
that cleared it could change it under a copy in flight.

The handshake runs continuously. A load reaches ctl after at most three ctl
cycles (60 ns), the acknowledge returns in at most three eth cycles (24 ns),
and the next copy lands at most 60 ns after the next load. A value that ctl
holds is therefore at most 144 ns old when it is replaced, and the pulse
register adds one source cycle. A register read takes the snapshot that ctl
holds, so it is answered in the next cycle.

While a domain is held in reset its counters are zero but its handshake
stops, so ctl keeps the last snapshot taken before the reset. The first load
after the reset brings the zeros. A reset of ctl clears only the ctl copy,
which the next handshake refills within 150 ns. A source reset must last
several ctl cycles for the restart to be clean, which every reset from the
reset sequencer does.

=========  ========  ================================  ================================
From       To        Signal                            Scheme
=========  ========  ================================  ================================
rgmii_rx   ctl       receive counters                  ``mgmt_snapshot``
eth        ctl       eth counters and state            ``mgmt_snapshot``
ctl        eth       MDIO request and command fields   two-flop level, fields held
eth        ctl       MDIO finished and read data       two-flop level, data held
=========  ========  ================================  ================================

Verification and timing
-----------------------

The unit bench ``tb/unit/mgmt_tb.sv`` runs ``host_mgmt`` with short
parameters (PHY reset 50 cycles, settling 100, ``MDC_DIVIDER`` and
``I2C_DIVIDER`` 4, poll 4000) against a clause 22 PHY model with a latched
link bit, the delay register on page 2, and an I2C EEPROM model, both
written for the bench, and ``host_regs`` on its own ctl and rgmii_rx clocks.
It checks the PHY reset length, that MDC stays quiet until the PHY has
settled, one write of the delay register (0x0010 after reset becomes
0x0020) between its two reads, the page back at 0 before the advertisement,
HOST_STATUS bit 13 clear, the three other set-up writes, the link at
1000 Mb/s full duplex, at 100 Mb/s full duplex and at a forced 10 Mb/s half
duplex (``link_up`` low, speed and duplex reported), a
link loss shorter than a poll, a lasting loss, ``link_change`` against every
change of ``link_up``, the light in each of its four patterns, one MDIO write
and one read from ctl with the busy refusals, every register and the refused
accesses, and the EEPROM outcomes good, absent, no acknowledge of the offset
and of the read address, bad checksum, version and magic, a multicast MAC,
IP 0.0.0.0 and 255.255.255.255, and an eth reset in the middle of the read.
The counters are read from ctl while random events arrive in both domains,
and every value read must be one that the counter held at most 25 source
cycles before ctl took the read. The oldest seen was 22 eth cycles and 21
rgmii_rx cycles, which include the two cycles by which the bench's count
leads the counter. The bench then checks exact counts, a ctl reset that
keeps them, the old reading while rgmii_rx is held in reset, zero after that
reset on the RX counters only, and a wrap. At the end the PHY model refuses
the delay write, and the start-up must set bit 13, count one
``DELAY_MISMATCH`` in ETH_EVENTS9 and leave the next start-up with a PHY
that takes the write clean. A zero delay simulation cannot show a torn
value, so the snapshot's freedom from tearing rests on the handshake alone.

The bench runs under Verilator (``make sim-unit`` builds it the same way).
Each of these mutations of the RTL or the bench was seen to make it fail:
no bus clear, link bit ignored, any speed accepted, no checksum check, PHY
reset one cycle short, MDIO read data not copied, the two blink rates
swapped, multicast MAC accepted, and an age limit of 10 cycles. With
``+phy_ignores_delay`` the bench PHY refuses the delay write from the first
start-up, and the bench fails on it ("first set-up: 1 delay writes, delay
register 0x0010, expected one write of 0x0020" and the mismatch bit). The
``host_mgmt`` figure below is that of the delay set-up, and the
``host_regs`` figures were taken before it added the twentieth counter.

Out of context with nextpnr (speed grade 8, target 166 MHz, static placer,
seed 1):

=============  ========  =============  ==========================
Block          Clock     Max frequency  Cells
=============  ========  =============  ==========================
``host_mgmt``  eth       214.8 MHz      393 LUT4, 43 CCU2C, 536 FF
``host_regs``  ctl       204.0 MHz      603 LUT4, 228 CCU2C,
                                        1675 FF
``host_regs``  eth       268.1 MHz
``host_regs``  rgmii_rx  306.5 MHz
=============  ========  =============  ==========================

The longest ``host_regs`` paths between domains were 2.06 ns (eth to ctl),
1.36 ns (rgmii_rx to ctl) and 1.21 ns (ctl to eth). Neither block uses a
block RAM. The first ``host_mgmt`` run reached 166.8 MHz, limited by the
EEPROM quarter count compare feeding the transfer sequence. That compare is
now a registered tick, like the MDC half-period compare. With the delay
set-up the longest path runs from the step register through the poll
decision into the poll timer, and seed 2 reached 212.1 MHz (the
out-of-context record of the host port). The two snapshots take 1,120 of the 1,675 flip-flops of
``host_regs`` and the 26 counters most of its carry cells.

Resets given over the port
==========================

DOMAIN_RESET bits 4 and 5 reset eth and rgmii_rx, which carry every
request, so a write over the port that held them would leave the port
unreachable until a JTAG write cleared them. ``ctl_regs`` therefore ends
them by itself. When a write that comes from the host port sets bit 4 or 5,
it also loads a count of ``RESET_PULSE_CYCLES`` (100 ctl cycles, 2.00 µs at
50 MHz), and when the count runs out both bits are cleared. The other bits of
the same write are held as usual. The bus arbiter's owner flag tells
``ctl_regs`` which master made the access. A JTAG write holds every bit it
sets, bits 4 and 5 included, and it ends a pulse that is running, so JTAG
can still hold the port in reset for bring-up.

The pulse is longer than three periods of the slowest RXC (2.5 MHz at
10 Mb/s, 1.2 µs), so rgmii_rx takes the reset at any link speed, and it
gives the execute stage and the register snapshots many ctl cycles to see
the reset. The PHY reset that follows an eth reset has its own length
(``PHY_RESET_CYCLES``), so a longer pulse would only lengthen the outage of
rgmii_rx.

==================  ===================================  ==================  ====================
Bits set            Reset                                Reply to the write  Next request answered
                                                                             within
==================  ===================================  ==================  ====================
5                   rgmii_rx for 2.00 µs                 sent                10 µs
4, or 4 and 5       eth (and rgmii_rx) for 2.00 µs,      lost                100.5 ms + T_neg
                    then the PHY reset, settling and
                    set-up
==================  ===================================  ==================  ====================

A request that arrives while the port is in reset is lost, and the host
repeats it. The budgets are counted from the moment the host sends the
write, and they hold for a request of a few accesses, which takes
T_req = 3 µs from the pins to its reply (the testbench measures 2.7 µs for
one read).

With bit 5 alone the write travels in, the pulse runs and the next request
makes its round trip, 2.00 + 2 × 3 = 8 µs. We add a quarter and state
10 µs.

With bit 4 the port is back once the PHY has been reset and set up and two
polls have seen its link:

=================================================  ==============
Step                                               Time
=================================================  ==============
write in, pulse and the next request (2 T_req)     8 µs
PHY reset (``PHY_RESET_CYCLES``)                   10 ms
settling (``PHY_SETTLE_CYCLES``)                   50 ms
ten set-up frames                                  256 µs
auto-negotiation, restart to a reported link       T_neg
two poll intervals (``LINK_POLL_CYCLES``)          20 ms
the five frames of the poll that finds the link    128 µs
sum                                                80.39 ms + T_neg
=================================================  ==============

We add a quarter to our part and state 100.5 ms + T_neg. T_neg belongs to
the PHY and its partner and is taken from the PHY's data sheet. The EEPROM
read (1.88 ms) runs beside the settling and adds nothing. The first answer
is a stale refusal that names the new session ("Host register protocol"),
and the reference monitor restarts in holdover, so the frame is lost.

Verification
------------

The host port cases ``host_reset_pulse_eth``, ``host_reset_pulse_rgmii_rx``
and ``host_reset_pulse_both`` write bit 4, bit 5 or both over UDP as the
only access of a request. The testbench measures each reset against the
pulse, within 10 ns. It sends the next request again every microsecond,
from the start of the eth reset or from the reply to the write, and the
first answer must arrive within the budget. The testbench computes the
budget by the formulas above from its own parameters (PHY reset 1 µs,
settling 2 µs, 2.048 µs frames, 5 µs polls) and the PHY model's
negotiation time of 4 µs, and it checks that one read takes no more than
T_req. A JTAG write of the same bits, driven at the bus port of the JTAG
bridge, must then hold them for three pulse lengths until a second JTAG
write clears them.

================  ============================  ==========  ==========  ==================
Case              Reset measured                Budget      Answered    Request answered,
                                                                        sent at
================  ============================  ==========  ==========  ==================
bit 5             rgmii_rx 1999.4 ns            10.00 µs    6.80 µs     3.70 µs
bit 4             eth 2000.0 ns                 68.65 µs    45.89 µs    43.69 µs
bits 4 and 5      eth 2000.0 ns, rgmii_rx       68.65 µs    45.89 µs    43.69 µs
                  1997.4 ns
================  ============================  ==========  ==========  ==================

On the RTL before the pulse the three cases get no answer at all, and each
fails when it gives up 20 µs after its budget. ``host_reset_eth`` and
``host_reset_rgmii_rx`` set the bits in mid-traffic as before, and they now
wait for the reset to end by itself rather than clear it as JTAG would.
Their request held in the PHY model must still reach the pins in the first
cycle after the reset.

Protocol engine
===============

``proto_engine`` runs the check, commit and transmit stages of "Host
register protocol" on eth and the execute stage (``proto_execute``) on ctl.
It holds two receive buffers of 512 x 32 in one 1024 x 32 block RAM, the
buffer number in the top address bit, and the two reply buffers in a second
one (``proto_buffer``), each written on one clock and read on the other.
Sharing one memory spares execute a select between two receive buffer
outputs on its slowest path, and net_tx the same between the reply buffers.
net_rx writes a request into the receive buffer at the fill pointer, and
while the words go by the engine captures the header fields and flags any
reserved bit that is set, a cycle behind each write, so check never reads
the receive buffer itself. Only execute reads it, on ctl. Execute runs the accesses on the
register bus, or streams a segment block into the command FIFO's write port,
writes the results and then the header of the reply into the working reply
buffer, and commit makes that buffer the stored one. Replays are read from
the stored buffer, and refusals are sent from a record in
``reply_header``.

Check
-----

The two receive buffers fill and free in turn, and check only looks at the
one at the head pointer, which is always the oldest. A request it accepts
stays at the head, marked accepted, until its commit, so check waits for the
commit of every request it executes. A judgement takes three eth cycles,
which compare the captured header with the tables, pick the outcome and act
on it. The length is compared when ``request_done`` arrives, against the
expected length that was computed as the count went by. The first request
with the right magic and kind after a reset spends one more cycle to start
the session. The outcomes are taken in this order:

=====================================================  ===================  ============
Condition                                              Outcome              Event bit
=====================================================  ===================  ============
magic is not 0x414D or kind is neither 1 nor 3         dropped, no answer   5 ignored
session register is 0 (first request)                  session starts       6 session
version not 1, count above 181 (kind 1) or outside 1   malformed refusal    4 malformed
to 72 (kind 3), length not ``20 + 8·count`` (kind 1)
or ``24 + 20·count`` (kind 3), or a reserved bit set
session differs from the current one                   stale refusal        2 stale
``d = 1``                                              accepted for         0 executed
                                                       execute              (at commit)
``d = 0``                                              replay               1 replayed
``d`` from 2 to 32767                                  gap refusal          3 gap
``d`` from 32768 to 65535                              stale refusal        2 stale
=====================================================  ===================  ============

The reserved bits are the request's status byte, current session, last
executed and reserved fields, bits 30:20 of every access word and the data
word of every read, and in a block bits 31:18 of the address word and bits
31:16 of every fifth segment word. A counter of the word within the segment
runs from the address word on, so the last check costs three flops. The
expected length is computed into one register as the count goes by, apart
from the buffer state, so that its arithmetic stays off the buffer enables. A short datagram echoes zeros for the fields it did not
carry, because the captured header is cleared whenever a buffer is freed or
net_rx aborts a datagram.

The session register is 0 after an eth reset, and the first request loads it
from a free-running 32-bit count of eth cycles (1 in place of 0). The count
has an initial value of 0 and no reset. At the same moment last executed
becomes 0 and the stored reply becomes the empty done reply, which is kept as
a flag rather than in a reply buffer. A replay of it is sent through
``reply_header`` like a refusal, with status done and ``reply_refusal``
high. The ``session`` and ``last_executed`` ports are the registers
themselves, so a testbench can preset both right after a reset.

Execute
-------

Check hands an accepted request to ctl as a four-phase handshake. eth loads
the job fields (receive buffer, working reply buffer, kind, session,
sequence number and count) and raises ``job_request``. Execute copies the fields once
it sees the request, runs the accesses and raises ``exec_done``, and eth
commits and drops the request. Execute then returns to idle, and eth starts
the next job only when it sees ctl idle again.

While an access is on the bus, execute reads the next access word and data
word from the receive buffer into a one-access slot, so the next access
starts in the cycle after ``m_req`` has dropped. Each result goes into the
working buffer as two words in the two cycles after its acknowledge, with
the bus status in bits 25:24 and the read data only for a read that returned
ok. Execute stops after the first status that is not ok, writes the five
header words with the count of results and reports done.

With a posted write acknowledged in the cycle after the bus takes it, a
write takes 4 ctl cycles (request, bus decode, acknowledge, ``m_req`` low).
A request adds 17 ctl cycles: 10 from ``request_done`` to the first access
(check, the request synchronizer and the first fetch), and 7 after the last
write until ``reply_valid`` (the last result word, five header words and the
done synchronizer). The testbench measures a segment upload of 181 posted
writes at 741 ctl cycles (4 x 181 + 17), 14.8 µs at 50 MHz.

A segment block does not use the bus. Execute reads the address word and the
five words of each segment in order, one per ctl cycle, and sends each as
one entry on the direct write port to the command FIFO's arbiter, offset
0x0000 for the address word and 0x0001 to 0x0005 for the segment words, the
same entries that bus writes to SEG_ADDR and SEG_DATA0 to 4 make. The
receive buffer's output register holds its word until the head entry of the
port can take it, so a word is read only when the one before moves on, and
no queue is needed for one entry per cycle. The head entry takes the word
through the same data register as the access slot, which keeps the receive
buffer output, the slowest ctl path, at one load. Execute counts the
SEG_DATA4 entries the arbiter has taken, and once the last entry has left
the arbiter (``direct_pending`` low) it writes one result with that count and
status ok, or not ready when the count is short. It stops a block when
``direct_refused`` shows sram in reset while entries remain, or when the head
entry has waited 2048 cycles without being taken. The testbench measures a
block of 72 segments at 361 entries in 361 consecutive ctl cycles and 379
ctl cycles from ``request_done`` to ``reply_valid``, 7.6 µs at 50 MHz.

===================  =====  ==========================================================
Port                 Dir    Meaning
===================  =====  ==========================================================
``direct_valid``     out    an entry is offered, a flop
``direct_addr``      out    block 1 offset of the entry, 0x0000 to 0x0005
``direct_data``      out    entry data
``direct_ready``     in     the arbiter takes the entry in this cycle, a flop there
``direct_refused``   in     sram is in reset, the arbiter takes nothing
``direct_pending``   in     an entry taken from this port has not yet been written into
                            the command FIFO
===================  =====  ==========================================================

Commit and transmit
-------------------

Commit sets last executed to the request's sequence number, swaps the
stored and working buffers, frees the receive buffer and loads the transmit
job register with the new stored buffer and a length of ``20 + 8·results``.
A replay loads the stored buffer and its length, and a refusal loads the
record (echoed session and sequence number, status, and the current session
and last executed number as check read them). The job register drives
``reply_valid`` and the job fields until ``reply_taken``. The engine also
keeps the jobs net_tx has taken until their ``reply_done``, at most two,
and holds ``reply_valid`` low while two are open.

The pipeline stalls of "Host register protocol", section "Request pipeline",
are enforced here:

=========================================  ==============================================
Rule                                       Where
=========================================  ==============================================
check waits for the commit                 check only judges a full buffer at the head,
                                           and the accepted one stays there until commit
execute waits for the working buffer       the launch waits while the job register or a
                                           taken job holds the working buffer
commit, replay and refusal wait for the    ``commit`` and ``answer`` need the job
job register                               register empty
a request finding both buffers taken is    ``request_free`` is low, net_rx drops it
dropped
replies and refusals keep the check order  one job register for all three kinds of job
eth reset during an access                 execute sees the request drop, starts no
                                           further access and reports nothing
eth reset during a segment block           execute reads on to the end of a segment
                                           whose SEG_DATA0 it has read, sends it,
                                           waits for ``direct_pending`` low and reports
                                           nothing
=========================================  ==============================================

Resets
------

An eth reset clears the receive buffers, the tables, the job register and
the taken jobs, and drops ``job_request``. Execute lets the access on the
bus finish, which the register bus bounds with its timeout, starts no other
and returns to idle without writing a header. In a segment block it reads on
to the end of a segment whose SEG_DATA0 it has read, and returns to idle
once the last entry has left the arbiter. The engine treats ctl as busy from
its reset until the synchronized state says otherwise, so the first job of
the new session cannot start while execute still finishes the old one. An
eth reset shorter than about three ctl cycles may go unseen by execute,
which then runs the rest of the request, and its reply is dropped all the
same.

A ctl reset drops ``m_req`` and ``direct_valid`` at once. It also resets the
arbiter and the write side of the command FIFO, which empties the FIFO.
Execute leaves reset in a failed state and stays there until it sees the
request low, so it never starts a request again that it may have partly run.
eth sees failed, frees the receive buffer without a reply and clears the
session, so the next request meets a new session. The request synchronizer
on ctl resets to high for the same reason. Neither reset leaves a buffer
marked busy: every buffer state is in eth and is cleared by an eth reset,
and a ctl reset ends the job in eth through the failed state.

Clock crossings
---------------

=====  =====  ==========================  ===============================  ==========================
From   To     Signal                      Scheme                           Bound in the routed design
=====  =====  ==========================  ===============================  ==========================
eth    ctl    ``job_request``             two-flop (``sync_bit``), reset   none
                                          value high
eth    ctl    job fields, kind included   held from the launch until the   below two ctl periods
                                          request drops, copied once the   (40 ns)
                                          synchronized request is seen
ctl    eth    busy, done, failed          two-flop each (``sync_bit``),    none
                                          busy resets high
ctl    eth    result count                held while done is high          below two eth periods
                                                                           (16 ns)
eth    ctl    receive buffer words        dual-clock DP16KD, written       none
                                          before ``request_done`` and not
                                          written again until the buffer
                                          is freed
ctl    eth    reply buffer words          dual-clock DP16KD, written       none
                                          before done, and execute never
                                          starts on a buffer that is held
                                          by a transmit job
=====  =====  ==========================  ===============================  ==========================

Each of the three ctl state bits is meaningful alone (done and failed imply
busy), so their synchronizers need no common handshake. The job fields and
the result count change only while their qualifier is low. We do not use
``handshake_sync`` here, because the job must be taken exactly once.

Verification and timing
-----------------------

The unit bench ``tb/unit/proto_tb.sv`` writes requests into the request port
as net_rx does, reads replies as net_tx does (refusals from the header,
others word by word with a programmable delay), and answers the bus with a
target whose status and delay can be set per address. It checks the
hello, execution with read data, replay, stale and gap refusals on both
sides of the half range, eight malformed requests, two ignored datagrams, an
aborted datagram, a stop after an error and after a not-ready status, a
missing acknowledge answered unknown after 2048 cycles, two requests in
flight, a retry during a late acknowledge with a third datagram dropped, a
replay while transmit is busy with a commit waiting for the job register,
the working-buffer stall, an eth reset and a ctl reset during an access, the
181-write upload rate, and the session preset. For segment blocks it has a
model of the arbiter whose ready is a flop, and it checks a block of three
segments entry by entry and its replay, seven malformed blocks (no segment,
73 segments, a long payload, a count that disagrees with the length, bit 18
of the address word, bit 16 of a fifth word, the status byte), a block of 72
segments at one entry per ctl cycle, a refusal, a FIFO that stays full for
the bus timeout after one and a half segments, an eth reset part way through
a segment, which must still be finished, and that no block reports while an
entry is pending in the arbiter. It also checks on every ctl
cycle that execute never writes the buffer that transmit is reading, and
that ``m_req`` is low in the cycle after each acknowledge. For the ctl reset
it slows eth to 100 ns, so that execute cannot rely on eth reacting first.
It runs under Verilator as ``make sim-unit`` runs every unit bench::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module proto_tb -Mdir BUILD/proto_tb \
     rtl/common/amber_pkg.sv rtl/common/sync_bit.sv rtl/host/proto_buffer.sv \
     rtl/host/proto_execute.sv rtl/host/proto_engine.sv tb/unit/proto_tb.sv
   BUILD/proto_tb/Vproto_tb

Sixteen mutated copies of the RTL were run, and the bench failed on every
one. Five more for the blocks, run on this version, remove the fifth-word
check, the zero-count check, the timeout, the wait for ``direct_pending`` and
the finishing of a segment after an eth reset, and the bench fails on each. They remove each rule of the stall table, the window rule, the stop
rule, the length and read-data checks, the session count, the session
restart after a ctl reset, the failed state and the reset value of the
request synchronizer, and they move the status bits and send the empty
stored reply from a buffer.

Out of context with nextpnr (speed grade 8, heap placer), with eth
constrained at 166 MHz and ctl at 67 MHz, by ``make -f flow/ooc/host.mk
ooc-host OOC_HOST_SEED=n``. The figures before the segment blocks are from
the same flow on the RTL of commit 93d5476, run beside the current one:

=================  ==============  ==============  ==============  ==============
Clock              Seed 1 before   Seed 1 after    Seed 2 before   Seed 2 after
=================  ==============  ==============  ==============  ==============
eth                166.7 MHz       179.2 MHz       178.9 MHz       176.9 MHz
ctl                159.6 MHz       163.5 MHz       162.2 MHz       166.7 MHz
=================  ==============  ==============  ==============  ==============

The engine now takes 683 LUT4, 75 CCU2C, 866 FF, 24 TRELLIS_DPR16X4 and 4
DP16KD (638, 54, 826, 24 and 4 before). Placement moves each figure by up to
ten percent from seed to seed, and the worst of the two seeds went up on both
clocks (eth 166.7 to 176.9 MHz, ctl 159.6 to 163.5 MHz). The first versions
of the blocks lost up to 20 MHz on one seed or the other: the expected length
was computed per buffer behind the fill enables (eth 160.2 MHz on seed 2),
the receive buffers' select and a queue select sat in series after the block
RAM (ctl 140.0 MHz), and the end of the block was a compare in front of the
read enable (ctl 145.6 MHz). The expected length now has its own register,
the request pulses are no longer gated by the fill buffer's state (net_rx
writes only into a buffer it saw free), both receive buffers share one
memory, and the end of the block is a flop.

On both seeds the longest eth path now runs from the head state or the
session register through the judgement's first step into the compare stage
(5.58 and 5.65 ns, about 4.1 ns of it routing). The longest ctl path runs on
seed 1 from the access count through the fetch start into the receive
buffer's read enable (6.11 ns), and on seed 2 from the receive buffer read
(4.26 ns clock to output of the DP16KD) straight into the data register
(6.00 ns). The routed paths between the domains were 2.89 ns (result count
to the reply length, ctl to eth) and 1.47 ns (job fields, eth to ctl) on
seed 1, well inside their bounds. A first run of the original engine reached
147.5 MHz on eth, limited by the head multiplexer, the sequence subtraction
and the judgement in one cycle, so check registers the comparisons first,
and the length check is made at ``request_done``. ``reply_rdata`` leaves the
shared reply memory without a register or a select, as the one-cycle read of
the interface requires, and net_tx registers it before any logic. The static placer had not legalized the four DP16KD after
20 minutes, as with ``mac_rx``.

Network layer
=============

``net_rx`` reads each frame from ``mac_rx`` as it streams past, one byte per
cycle, and keeps the fields and partial checksums it needs as they go by.
It writes the payload of a register request into the engine's receive buffer
while the datagram arrives, and it answers ARP and ICMP echo requests by
handing a job to ``net_tx``. ``net_tx`` takes one job at a time, from the
engine, from the ARP slot or from the echo buffer of ``net_rx``, and builds
the whole frame for ``mac_tx``.

Receive
-------

All header fields lie in the first 64 bytes of a frame, so ``net_rx`` decodes
them from the low six bits of its byte count. After the last byte of a frame
``frame_ready`` is low for three cycles, in which the payload checksum is
folded and the frame is judged. No other cycle stalls the stream. On the
line every frame is followed by at least 24 byte times of FCS, gap, preamble
and SFD, so ``net_rx`` keeps up with frames back to back.

Every frame ends in at most one event, one cycle after the judgement. When
several rows apply, the first one counts.

==============================  ===============================================
Event                           Frame
==============================  ===============================================
``ETH_EVENT_ARP_REPLIED``       ARP request (hardware 1, protocol 0x0800,
                                lengths 6 and 4, operation 1) for ``own_ip``,
                                with the ARP slot free when the frame started
``ETH_EVENT_ARP_IGNORED``       any other ARP frame
``ETH_EVENT_OTHER_PROTOCOL``    ethertype neither 0x0806 nor 0x0800
``ETH_EVENT_IP_HEADER_ERROR``   version not 4, IHL below 5, wrong header
                                checksum, or a total length below the header
                                or beyond the end of the frame
``ETH_EVENT_IP_FRAGMENT``       IHL above 5 (options), MF set or a fragment
                                offset other than 0
``ETH_EVENT_IP_WRONG_ADDRESS``  destination not ``own_ip``, broadcast included
``ETH_EVENT_ICMP_REPLIED``      echo request (type 8, code 0) of 8 to 1480
                                bytes with a correct checksum, and the echo
                                buffer free when the frame started
``ETH_EVENT_ICMP_DROPPED``      any other echo request
``ETH_EVENT_REQUEST_BUSY``      UDP to port 19795 with ``request_free`` low at
                                the first payload byte
``ETH_EVENT_UDP_ERROR``         UDP to port 19795 with no payload, a UDP length
                                other than the total length less 20, or a
                                nonzero checksum that is wrong
(none)                          a request delivered with ``request_done``
``ETH_EVENT_OTHER_PROTOCOL``    any other IP protocol, ICMP type or UDP port
==============================  ===============================================

The checksums are summed as plain binary numbers and folded to 16 bits after
the header or the frame, which gives the one's complement sum. The UDP sum
takes the pseudo-header from the protocol byte, both addresses and the UDP
length field, which it therefore adds twice. Padding after the IPv4 total
length is neither summed nor written anywhere.

The ARP slot holds one reply job (``arp_valid`` with the request's sender
hardware and protocol addresses) until ``net_tx`` takes it with
``arp_ready``. A request that starts while the slot is full is ignored, so a
storm of broadcast requests costs the request path nothing but the three
cycles per frame, and it queues at most one reply at a time. The reply goes
to the sender hardware address of the request, which for an ordinary
request is also its Ethernet source.

The echo buffer is one DP16KD used as 2048 bytes. The ICMP message is written
from address 0 as it arrives, but only when the buffer was free at the start
of the frame. An accepted echo sets ``echo_valid`` with ``echo_length``
(total length less 20), ``echo_mac`` (the Ethernet source) and ``echo_ip``,
and all of them hold until ``echo_done``. ``echo_rdata`` follows
``echo_raddr`` by one cycle.

A datagram is known to be a request at the last byte of its UDP header:
IPv4 with a good header so far, no fragment, addressed to ``own_ip``, UDP to
port 19795. ``request_free`` is sampled at the next byte, the first of the
payload, and each word is written in the cycle after its fourth byte or the
last payload byte arrives, so the last word is written at least two cycles
before ``request_done`` or ``request_abort``. ``request_length`` is the total length less 28, and the UDP
length must agree with it. A request whose frame ends before its total
length is aborted with ``ETH_EVENT_IP_HEADER_ERROR``, and one that fails the
UDP checks with ``ETH_EVENT_UDP_ERROR``. A busy engine is reported ahead of
the UDP checks, which are then not made. A datagram without payload never
takes a buffer, so it gives ``ETH_EVENT_UDP_ERROR`` without an abort.

Transmit
--------

``net_tx`` sends a reply when the engine offers one, unless the frame before
was a reply and an echo or ARP job is waiting. Echo and ARP jobs take turns
with each other. A steady stream of replies thus leaves every other frame to
a waiting echo or ARP job, and neither of those can starve the other.

A job is taken in one cycle (``reply_taken`` or ``arp_ready`` pulses and the
destination fields and the refusal header are copied, while an echo job
stays in ``net_rx``). The next 11 cycles work out the lengths and the IPv4
header checksum with one adder, and for an echo they read bytes 2 and 3 of
the echo buffer. The frame is then generated in three stages: the byte is
issued and the buffer addressed, the buffer data goes straight into a
register (the reply buffers and the echo buffer answer late in the cycle
from their DP16KD), and the byte is selected. A four-byte FIFO feeds
``mac_tx``. A byte is issued only while the FIFO and the two later stages
hold fewer than four, which is enough for one byte per cycle, so
``frame_valid`` stays high from the first byte that ``mac_tx`` takes to
``frame_last``. The first byte is offered 15 cycles after the job was taken.
``reply_done`` and ``echo_done`` pulse in the cycle after the last byte
leaves the third stage, when the last buffer word has been read.

The Ethernet destination is the job's MAC and the source is ``own_mac``.
The IPv4 header of a reply or an echo reply is:

======================  ======================================================
Field                   Value
======================  ======================================================
version, IHL            4, 5
type of service         0
total length            28 + payload (reply), 20 + ICMP length (echo)
identification          16-bit count of the IPv4 frames sent, 0 after reset
flags                   don't fragment, fragment offset 0
TTL                     64
protocol                17 (reply), 1 (echo)
source, destination     ``own_ip``, the job's IP
======================  ======================================================

The UDP header carries source port 19795, the request's port as destination,
the length (8 + payload) and a checksum of 0. IPv4 allows 0, meaning no
checksum, and we use it because the payload is read from the reply buffer
only while the frame goes out, after the checksum field. The Ethernet FCS
still covers the frame on the link. The payload is ``reply_length`` bytes of
the reply buffer, or for a refusal the 20 bytes of ``reply_header``
(``reply_length`` is not used then).

The echo reply copies the request's ICMP message with type 0 and a checksum
of the request's checksum plus 0x0800 in one's complement, since the type
word falls by 0x0800. This equals the checksum computed afresh, except for a
message whose other words sum to 0xFFFF, where we send 0xFFFF and a fresh
computation can give 0x0000. Both are correct. For example the request
checksum 0xF7FF of an empty echo with identifier and sequence 0 becomes
0xFFFF.

The ARP reply has hardware 1, protocol 0x0800, lengths 6 and 4, operation 2,
``own_mac`` and ``own_ip`` as sender and the requester's addresses as target.
It is 42 bytes long and ``mac_tx`` pads it.

Verification and timing
-----------------------

The unit bench ``tb/unit/net_tb.sv`` joins ``net_rx`` and ``net_tx`` as the
host port does, with a model of the engine (receive buffer, auto-replies,
two reply buffers with a one-cycle read, a refusal path) and a model of
``mac_tx`` that leaves a gap before each frame and flags any cycle without
``frame_valid`` inside one. The bench builds every frame itself and checks
each frame sent byte for byte, with fresh IPv4, UDP and ICMP checksums and
the identification in transmit order. It covers every row of the event
table, requests of 1 to 5, 17, 18, 20 to 23, 28 and 1472 payload bytes with and
without a UDP checksum, refusals, replies of 20 to 23, 28 and 1468 bytes, an
IPv4 header sum that carries twice, echoes of 0, 33, 56 and 1472 data bytes,
the request checksums 0xF7FF (twice), 0xFFFE and 0x0000, an ARP and an echo that arrive
while the slot or buffer is busy, the transmit order with replies, an echo
and an ARP job waiting together, and a storm of 400 frames back to back
(320 broadcast ARP requests, a third of them for us, between 80 requests).
In the storm it checks that every request arrives intact, that every ARP
request gives one event and every reply event one ARP frame, and that the
stream was held for at most three cycles per frame (it measured two, the
third falling into the source's own gap). It runs under Verilator and
prints ``UNIT PASS``::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module net_tb -Mdir build/net_tb \
     rtl/common/amber_pkg.sv rtl/host/net_rx.sv rtl/host/net_tx.sv tb/unit/net_tb.sv
   build/net_tb/Vnet_tb

``make sim-unit`` builds it the same way with the whole RTL. It was not run
under Icarus. Each of these mutations of the RTL or the bench was seen to
make it fail: the echo update wrong at 0xF7FF, one carry fold of the IPv4
sum, TTL 65, the UDP length summed once, ``request_free`` ignored, the ARP
slot always free, no turn for echo and ARP, a starved FIFO, a zero UDP
checksum checked, padding summed, the low fragment offset byte ignored, the
echo buffer always free, the ARP target address unchecked, a broadcast
destination accepted, the header checksum ignored, the last partial word not
written, ``reply_done`` for every byte, two events at once, ``request_done``
with ``request_abort``, a receive path that hangs (caught by the time-out)
and an allowance of one stall cycle per frame in the storm check.

Out of context with nextpnr (speed grade 8, target 166 MHz, static placer,
seed 1):

===========  =====  =============  ===========================================
Block        Clock  Max frequency  Cells
===========  =====  =============  ===========================================
``net_rx``   eth    176.8 MHz      472 LUT4, 113 CCU2C, 665 FF, 1 DP16KD
``net_tx``   eth    208.0 MHz      858 LUT4, 76 CCU2C, 661 FF
===========  =====  =============  ===========================================

An earlier run of the same ``net_tx`` netlist gave 216.8 MHz, so the static
placer does not repeat itself exactly. The longest ``net_rx`` path runs from
the payload checksum fold through its compare to ``echo_valid``, and the
longest ``net_tx`` path is the echo checksum update. Out of context the buffer data arrives
at the start of the cycle, so these figures cannot show the in-context path
from the DP16KD outputs, which ends in the second-stage register. The first
runs reached 158.2 MHz in ``net_rx``, limited by the byte count compare
feeding the request write enable, and 157.2 MHz in ``net_tx``, limited by the
header byte multiplexer. The datagram and header ends are now found a byte
ahead, the frame is classified a cycle before the judgement, and the header
byte is selected in two steps.

=====================
Controller interface
=====================

The host sees the controller as a 32-bit register bus with a 20-bit word
address. Bits 19:16 select a block, and each block lives in one clock domain.

=======  =========  ======================================================
Block    Domain     Contents
=======  =========  ======================================================
0        ctl        identity, status, control, domain resets, re-arm
1        sram       segment upload, directory, sequence list, arm
2        dsp        tones, updates, conditioning, abort, capture control
3        link_l     links 0 and 1 status
4        link_r     links 2 and 3 status
5        ctl        capture buffers (read only)
6        ctl        host port status, addresses, MDIO access, event counters
=======  =========  ======================================================

Register protocol over UDP
==========================

The host port carries bus accesses in UDP datagrams. The session number, the
sequence rule (only the request after the last one executed runs, a repeat of
it gets the stored reply, and every refusal returns the last executed
number), the stale and gap statuses and the replies for an unknown outcome are
specified in "Host register protocol". The same bus can also be reached
over JTAG.

Bus transfers
=============

Every access returns one of four statuses:

======  ==============  =================================================
Code    Status          Meaning
======  ==============  =================================================
0       ok              executed
1       not ready       refused at once, the target domain is in reset or
                        its clock is stopped; nothing was executed
2       unknown         no acknowledge within the bridge timeout; the
                        access may or may not have executed
3       error           address not decoded (blocks 7 to 15 among
                        them), a write to a read-only register, or the
                        target refused the access (for example an update
                        refused)
======  ==============  =================================================

A write to a read-only register is answered error in every block and
changes nothing. Like any access, it is refused with not ready instead while
its target domain is in reset. Block 1 writes are posted, so ctl recognizes
the read-only offsets of block 1 (0x0041 to 0x0045, DIR_DURATION_RD and
DIR_TONE_RD) before it posts a write, and such a write never enters the
command FIFO. A write to an offset of block 1 that the register table does
not name is still posted, and sram ignores it, so it returns ok. The host
port case ``host_read_only`` writes every read-only register of the tables
below, the directory read-back tables and the capture buffers at their first,
middle and last addresses, each over UDP with a read before and after, and
a block 1 register from JTAG.

A read of a write-only register is answered as follows, block by block:

======  ===================================================
Block   Read of a write-only register
======  ===================================================
0       error (REARM), ok with zero data (FLASH_CMD)
1       error
2       ok with zero data (ABORT, CAPTURE_CTRL, UPD_SUBMIT)
3 to 6  none
======  ===================================================

Blocks 2, 3 and 4, and reads of block 1, pass through request and
acknowledge bridges from ctl. Each bridge has one request outstanding, tags
it with a 4-bit id that the acknowledge echoes, and refuses at once while its
target's synchronized ready flag is clear. After a timeout of 2048 ctl cycles
it returns unknown and sends no further request until the matching
acknowledge or a reset of the target has been seen.

Writes to block 1 are posted into the command FIFO and return ok as soon as
its arbiter has taken them. The arbiter takes a write only while the FIFO has
room for it, so a write it has taken always reaches the FIFO, unless an sram
reset empties both. The writes are executed in order on sram. A write waits
while the FIFO is full and is refused (not ready) while sram is in reset. A
write that has waited 2048 ctl cycles is answered not ready, because it was
never queued. The segment blocks of the host protocol put the same entries
into the same FIFO without the bus ("Host register protocol", section
"Segment uploads").

A read of block 1 is ordered behind every posted write that was
acknowledged before it. The sram bridge holds the read on ctl until the
arbiter and the command FIFO are empty as seen on ctl, and sram answers it
only once its command stage is empty, no segment write is pending and no
directory commit runs. For example, a DIR_STATUS read right after a
DIR_COMMIT write returns the status of that commit, and a SEGMENTS_WRITTEN
read after an upload counts every segment of it. The wait counts against the
bridge timeout, so a read that waits 2048 ctl cycles in all returns unknown.
Reads of the other blocks are not ordered behind posted writes.

JTAG access
===========

The same bus can be reached through the FPGA's JTAG port, for bring-up
without Ethernet. The ER1 user instruction selects a 56-bit data register,
shifted least significant bit first. A shift with bit 0 set starts one access
at Update-DR:

=======  ===========================================================
Bits     Command shifted in
=======  ===========================================================
0        go
1        write
21:2     word address
53:22    write data
=======  ===========================================================

The next Capture-DR loads the result of the last access: bit 0 is set when
it has completed, bits 2:1 hold its bus status and bits 34:3 its read data.
A shift with bit 0 clear only reads the result. The host port wins the bus
when both ask at once, and neither master waits for more than one access of
the other. The done bit crosses into the test clock through two flip-flops,
so it shows in a Capture-DR only two TCK cycles after the access has ended.
Test-Logic-Reset clears the JTAG side of the bridge.

Registers
=========

A field narrower than 32 bits reads back zero-extended, and write bits above
it are ignored. Signed fields are written and read in two's complement of
their own width.

Block 0, ctl
------------

=========  ===================  ======  ============  =================================
Address    Name                 Access  Reset         Fields
=========  ===================  ======  ============  =================================
0x0_0000   ID                   R       0x414D5331    "AMS1"
0x0_0001   VERSION              R       0x00010501    release: major 23:16, minor 15:8,
                                                      patch 7:0
0x0_0002   STATUS               R                     see below
0x0_0003   DOMAIN_RESET         RW      0             1 holds a domain in reset: bit 0
                                                      dsp, 1 sram, 2 link_l, 3 link_r,
                                                      4 eth, 5 rgmii_rx; bits 4 and 5
                                                      set by the host port clear
                                                      themselves after 2.00 µs
0x0_0004   REARM                W                     any write asks to re-arm; error
                                                      when refused
0x0_0005   ERRORS               R/W1C   0             sticky errors, see below
0x0_0006   REF_PERIOD           R       0             last reference period in eth
                                                      cycles, 16 bits
0x0_0007   REF_COUNT            R       0             reference edges in the last 1 ms
                                                      gate, 16 bits
0x0_0008   BUILD_ID             R       build         bits 30:0 image digest, bit 31
                                                      set for a tree with uncommitted
                                                      changes
0x0_0010   FLASH_ADDR           RW      0             flash byte address, bits 23:8;
                                                      bits 7:0 read as zero
0x0_0011   FLASH_CMD            W                     command in bits 2:0, see below
0x0_0012   FLASH_STATUS         R       0             see below
0x0_0013   FLASH_ID             R       0             JEDEC ID of the last command 1:
                                                      manufacturer 23:16, type 15:8,
                                                      capacity 7:0
0x0_0040   FLASH_BUFFER         RW      0             page buffer, 64 words to
 to                                                   0x0_007F, word k holds page bytes
0x0_007F                                              4k (bits 7:0) to 4k + 3 (31:24)
=========  ===================  ======  ============  =================================

VERSION holds the release, 0x00010501 for release 1.5.1. Releases 1.0 and
1.1 both read 0x00010000, and a host tells them apart by a PHASE_STEP_A
read, which release 1.0 answers with error. BUILD_ID is set at synthesis
from the image digest ("Design specification", section "Image identity"),
and the bitstream carries the same value as its USERCODE. Releases before
1.2 answer a BUILD_ID read with error. Block 0 resets only with ctl, that is
at configuration until PLL D has locked.

STATUS bits: 0 reference good, 1 customer reference selected, 2 to 5 PLL A to
D locked, 6 frame lost, 7 re-arm allowed, 8 armed, 9 playing, 10 dsp
misaligned, 11 link_l misaligned, 12 link_r misaligned, 13 relock timeout.

ERRORS bits: 0 reference loss seen, 1 dsp misalignment, 2 link_l
misalignment, 3 link_r misalignment, 4 tone error (cache underrun, segment
error or cut, with the details in TONE_ERRORS and UNDERRUN), 8 ring tag error.
Bits 5 to 7 read as zero.

The STATUS levels come from every domain and pass two ctl flip-flops, so a
reading is two to three ctl cycles old. Each ERRORS bit is set in every
cycle in which its source is high, and a set wins over a clear in the same
cycle, so writing a 1 clears a bit only once its source has gone. The
sources are levels: bit 0 the reference loss, bits 1 to 3 the misaligned
flags of STATUS (which stay set after a phase mismatch until that domain is
reset), bit 4 the OR of the TONE_ERRORS and UNDERRUN flags (clear
those first), and bit 8 LINK_STATUS bit 3 of either side, which stays set
until that link domain is reset.

REF_PERIOD and REF_COUNT are 16-bit values copied from eth about every
100 ns and read with bits 31:16 zero. While the reference is stopped,
REF_PERIOD shows the growing count since the last edge, which stops at
0xFFFF.

Flash engine
~~~~~~~~~~~~

The flash engine reaches the configuration flash in bank 8 after
configuration. A host loads FLASH_ADDR and, for a program, the page buffer,
writes FLASH_CMD and polls FLASH_STATUS until busy is clear. The engine polls
the flash's own busy bit. One command runs at a time.

=====  ===========  ======================================================
Code   Command      Action
=====  ===========  ======================================================
1      read ID      JEDEC ID (9Fh) into FLASH_ID
2      read page    256 bytes at FLASH_ADDR (03h) into the page buffer
3      program      write enable, the page buffer into the page at
                    FLASH_ADDR (02h), poll until the flash is ready
4      erase        write enable, erase of the 64 KB sector that holds
                    FLASH_ADDR (D8h), poll until the flash is ready
=====  ===========  ======================================================

FLASH_STATUS bits: 0 busy, 1 done (the last accepted command has ended), 2
refused (the last write to FLASH_CMD, FLASH_ADDR or the page buffer was
refused), 3 error (the last accepted command reached the poll limit), 4 timed
out (the engine waits for the flash after a poll limit), 15:8 the flash's
status register as last read. Bits 7:5 and 31:16 read as zero. Busy is set in
the cycle after an accepted FLASH_CMD write, and done and error are cleared
then.

Every access to the engine is answered at once. The following writes are
answered error, set refused and change nothing: FLASH_CMD, FLASH_ADDR or a
page buffer word while busy or timed out; a command code other than 1 to 4; a
program or erase whose address lies outside the update slot (0x000000 to
0x3FFFFF, sectors 0 to 63). Any accepted write to FLASH_CMD, FLASH_ADDR or the
page buffer clears refused. A write to FLASH_STATUS or FLASH_ID is answered
error as a write to a read-only register and leaves refused as it is. Reads
are always answered ok, timed out or not, a FLASH_CMD read with zero data, and
a page buffer read while a read page runs returns the word as it stands. The
buffer is directly addressed, so a read or write sent again after a lost
reply reaches the same word.

The engine drives the flash in SPI mode 0 with SCK at ctl/4 (12.5 MHz) on the
CCLK pin. The chip select falls two ctl cycles after the cycle in which the
FLASH_CMD write is taken, and between the frames of a command (write enable,
program or erase, each status read) it stays high for 9 ctl cycles (180 ns),
never less than 8. Program and erase send address bits 7:0 as zero. Each
status read (05h) is a frame of its own, and one follows the other every 74
ctl cycles (1.48 µs) until the flash is ready.

The engine takes each status read 8 ctl cycles after FLASH_STATUS bits 15:8
have shown it, which is the eighth of the 9 cycles with the chip select high
after its frame. A program or erase ends normally in the cycle after a status
read with the flash's busy bit (WIP, bit 0) clear is taken. The poll limit is
POLL_LIMIT_CYCLES ctl cycles (200,000,000, that is 4 s) counted from the end
of the program or erase frame. The first status read taken at or past the
limit that still shows WIP set ends the command as well, and in the cycle
after it busy clears and done, error and timed out are set together.

While timed out, the engine sends nothing but status reads, at the same rate
of one 05h frame every 74 ctl cycles with the chip select high for 9 ctl
cycles between them, and each updates FLASH_STATUS bits 15:8. Every write to
FLASH_CMD, FLASH_ADDR or a page buffer word is refused as above, whatever its
value. Timed out clears by itself in the cycle after a status read with WIP
clear is taken, and the engine is then idle, so a FLASH_CMD write in that
cycle or later is handled normally. Error stays set until the next accepted
FLASH_CMD write clears it. A reset of ctl clears timed out with the rest of
the engine and ends the polls.

Block 1, sram
-------------

=========================  =================  ======  ======  =================================
Address                    Name               Access  Reset   Fields
=========================  =================  ======  ======  =================================
0x1_0000                   SEG_ADDR           W       0       next segment address, 18 bits;
                                                              increments with each SEG_DATA4
                                                              write
0x1_0001 to 0x1_0005       SEG_DATA0 to 4     W               segment bits 31:0 to 143:128;
                                                              the write to SEG_DATA4 posts it,
                                                              see below
0x1_0010                   DIR_DURATION       W               staging gate duration, 24 bits
0x1_0020 to 0x1_002F       DIR_TONE0 to 15    W               staging tone entry: 31:14 first
                                                              segment, 13:0 count
0x1_0030                   DIR_COMMIT         W               copies the staging entry to gate
                                                              bits 7:0
0x1_0040                   ARM                W               bit 0 arm (clear to disarm),
                                                              bit 1 repeat; with bit 0 set
                                                              refused while armed or playing
0x1_0041                   PREFETCH_STATUS    R       0       bit 0 armed, bit 1 busy, 25:16
                                                              sequence entry being fetched
0x1_0042                   SEGMENTS_WRITTEN   R       0       count of segments written to SRAM,
                                                              32 bits, wrapping
0x1_0043                   DIR_STATUS         R       0       last DIR_COMMIT: 7:0 gate, 8 refused
                                                              (shorter than 32 samples with
                                                              segments); kept through an sram
                                                              reset
0x1_0044                   SEGMENTS_DROPPED   R       0       count of segments dropped at
                                                              SEG_DATA4, 32 bits, wrapping
0x1_0045                   ARM_REFUSED        R       0       count of refused ARM writes, 16
                                                              bits, wrapping
0x1_1000 to 0x1_13FF       SEQUENCE           RW      0       sequence entries, 12 bits
0x1_2000 to 0x1_20FF       DIR_DURATION_RD    R       0       gate durations, 24 bits
0x1_4000 to 0x1_4FFF       DIR_TONE_RD        R       0       gate ``g`` tone ``t`` at
                                                              ``0x1_4000 + 16g + t``
=========================  =================  ======  ======  =================================

The segment bits are those of the four SRAM words taken as one 144-bit value
with word 0 in bits 35:0. Bits 159:144 of SEG_DATA4 must be zero.

The write to SEG_DATA4 posts the segment only when SEG_DATA0 to SEG_DATA3
have each been written since the last SEG_ADDR write, the last SEG_DATA4
write or the end of an sram reset. Otherwise the segment is not written and
SEGMENTS_DROPPED counts it. SEG_ADDR moves on by one in either case, so the
segments after a dropped one keep their addresses. A segment in the SRAM is
therefore always wholly old or wholly new, also when a reset cuts an upload.
For example, a list upload refused with not ready at SEG_DATA2 of segment
0x104 has had SEG_ADDR, SEG_DATA0 and SEG_DATA1 queued, and the sram reset
empties them from the command FIFO. A host that sent only the rest of that
segment after the reset would leave 0x104 as it was, counted as dropped, and
would write the segments after it from address 1 on, since SEG_ADDR is 0
after the reset. A host therefore sends a cut segment again whole, after its
own SEG_ADDR write. SEGMENTS_WRITTEN, SEGMENTS_DROPPED and ARM_REFUSED count
from the end of the last sram reset.

The tables (sequence list, directory and staging entry) are swept to zero
once, after the first sram reset that follows configuration, in 4096 sram
cycles. Later sram resets keep them and DIR_STATUS, because they are the
host's configuration. A directory commit already copying runs to its end
through a reset.

Block 2, dsp
------------

=========================  =================  ======  ==========  ==============================
Address                    Name               Access  Reset       Fields
=========================  =================  ======  ==========  ==============================
0x2_0000 + 8t              FTW_LO             RW      0           next ftw of tone t, 31:0
0x2_0001 + 8t              FTW_HI             RW      0           next ftw of tone t, 47:32
0x2_0002 + 8t              START_PHASE        RW      0           start phase of tone t, 32 bits
0x2_0003 + 8t              DRIFT_SIGN         RW      0           ``s`` of tone t, 2 bits
0x2_0004 + 8t              PHASE_STEP_A       RW      0           phase step A of tone t, 32
                                                                  bits, ``2^-32`` turn; a write
                                                                  is executed only if DSP_STATUS
                                                                  bits 0 and 1 are clear in the
                                                                  cycle it is decoded, and is
                                                                  otherwise answered error and
                                                                  changes nothing
0x2_0005 + 8t              PHASE_STEP_B       RW      0           phase step B of tone t, written
                                                                  as PHASE_STEP_A
0x2_0100                   UPD_TIME_LO        RW      0           commit frame time 31:0
0x2_0101                   UPD_TIME_HI        RW      0           commit frame time 47:32
0x2_0102                   UPD_DELTA0_LO      RW      0           Δ0 31:0
0x2_0103                   UPD_DELTA0_HI      RW      0           Δ0 47:32
0x2_0104                   UPD_RATE           RW      0           r, 32 bits
0x2_0105                   UPD_FIELDS         RW      0           bit 0 ftw, 1 Δ0, 2 r, 3 as soon
                                                                  as possible
0x2_0106                   UPD_SUBMIT         W                   queues an update; error when
                                                                  refused
0x2_0107                   UPD_STATUS         R       0           outcome of the last submit: 1
                                                                  accepted, 2 in the past or
                                                                  within ``L_lead``, 3 spacing,
                                                                  4 queue full
0x2_0108                   FRAME_TIME_LO      R                   reading latches the high part
0x2_0109                   FRAME_TIME_HI      R       0           high part latched by the last
                                                                  FRAME_TIME_LO read
0x2_010A                   UPD_DISCARDED      R       0           updates discarded by a start,
                                                                  32 bits, wrapping
0x2_0200 + 8i              GAIN_I             RW      0x10000     ion i, 18 bits
0x2_0201 + 8i              GAIN_Q             RW      0x10000     18 bits
0x2_0202 + 8i              SKEW               RW      0           18 bits
0x2_0203 + 8i              OFFSET_I           RW      0           16 bits
0x2_0204 + 8i              OFFSET_Q           RW      0           16 bits
0x2_0400                   ABORT              W                   starts the abort ramp
0x2_0401                   DSP_STATUS         R       0           0 armed, 1 playing, 2 waiting,
                                                                  3 frame lost, 4 ramp active
0x2_0402                   TONE_ERRORS        R/W1C   0           15:0 cut, 31:16 segment error
0x2_0403                   UNDERRUN           R/W1C   0           15:0 cache underrun per tone
0x2_0404                   CAPTURE_CTRL       W                   bit 0 start now, bit 1 start at
                                                                  next frame start
0x2_0405                   CAPTURE_STATUS     R       0           bit 0 busy, bit 1 done
0x2_0406                   FRAMES_STARTED     R       0           count of accepted start
                                                                  triggers, 32 bits, wrapping
0x2_0407                   TRIGGER_REFUSED    R       0           count of refused start
                                                                  triggers, 32 bits, wrapping
=========================  =================  ======  ==========  ==============================

DSP_STATUS bit 0 (armed) is the gate sequencer's start flag. It is set while
the pass is armed on sram (its first gate with segments latched and that
gate's caches filled, or its last gate latched if it has none), the first
descriptor is at the descriptor FIFO's reader and every tone that the
first gate plays shows a segment at its cache's reader, and a start
trigger is accepted only while it is set. It rises a few dsp cycles after
PREFETCH_STATUS bit 0, the sram side's armed flag, and for a pass armed by
its gate with segments at most 100 ns after the last burst of that gate is
written ("Design specification", section "Arming and the start trigger"). STATUS
bit 8 of block 0 shows the same flag.

Every block 2 register returns to its reset value with a dsp reset, and the
capture buffers keep their contents. UPD_SUBMIT is acknowledged only when
its outcome is known, at least 13 dsp cycles after it reaches dsp. In
TONE_ERRORS and UNDERRUN a flag raised in the cycle of a clear stays set.
Offsets of block 2 that the table does not name return error.

Blocks 3 and 4, links
---------------------

=========  =================  ======  ======  ===========================================
Address    Name               Access  Reset   Fields
=========  =================  ======  ======  ===========================================
0x_0000    LINK_STATUS        R       0       bit 0 divider aligned, 1 sample phase found,
                                              2 misaligned, 3 tag error seen
0x_0001    ALIGN_SLIPS        R       0       ALIGNWD pulses since the last lock, 16 bits,
                                              stops at 0xFFFF
0x_0002    TAG_ERRORS         R       0       count of unexpected tags, 32 bits, stops at
                                              0xFFFFFFFF
=========  =================  ======  ======  ===========================================

Bit 2 is set while a framer of the side sends zero words after an
unexpected tag with the sample phase valid, and stays set after a phase
mismatch of the side's phase finder until the link domain is reset. Bit 3
and TAG_ERRORS count from the last link domain reset, and both framers of a
side count one error per sample. Bit 0 and ALIGN_SLIPS follow the PLL lock,
not the domain reset ("Clock and reset plan", section "Link divider
alignment"). Every write returns error.

Block 5, capture buffers
------------------------

Sample ``k`` (0 to 2047) of ion ``i`` is at ``0x5_0000 + 2048i + k``, with I
in bits 15:0 and Q in bits 31:16.

A capture takes 2048 consecutive samples of all eight ions at once, as they
leave the output conditioning. These are the values the links carry, with
every saturation applied. Bit 1 of CAPTURE_CTRL starts the capture with the
next frame-start sample (frame time 0). Bit 0 starts it with a sample that
leaves the conditioning while the write is in flight. Which sample that is
is free, and it can be up to six samples before the one the datapath takes
in when the write is issued. A new CAPTURE_CTRL write restarts the capture
from address 0. CAPTURE_STATUS shows busy from the write until the last
sample is written and done after it.

Block 5 is read only. A write to it, or a read above ``0x5_3FFF``, returns
error. The buffers keep their contents through a dsp reset.

Block 6, host port
------------------

The host port's registers answer in the cycle after the request. Everything
but the MDIO registers is read only.

=========================  =================  ======  ========  ======================================
Address                    Name               Access  Reset     Fields
=========================  =================  ======  ========  ======================================
0x6_0000                   HOST_STATUS        R       0         see below
0x6_0001                   MAC_HIGH           R       default   MAC address bits 47:32
0x6_0002                   MAC_LOW            R       default   MAC address bits 31:0
0x6_0003                   IP_ADDRESS         R       default   IPv4 address, first byte in 31:24
0x6_0004                   SESSION            R       0         current session
0x6_0005                   LAST_EXECUTED      R       0         last executed sequence number
0x6_0008                   MDIO_COMMAND       RW      0         a write starts an access: 4:0
                                                                register, 8 write; bit 16 reads busy
0x6_0009                   MDIO_DATA          RW      0         15:0 data for a write, the value
                                                                read after a read
0x6_0010 to 0x6_0013       RX_EVENTS0 to 3    R       0         event counters, see below
0x6_0020 to 0x6_0029       ETH_EVENTS0 to 9   R       0         event counters, see below
=========================  =================  ======  ========  ======================================

HOST_STATUS bits:

=======  ==========================================================================
Bits     Meaning
=======  ==========================================================================
0        addresses valid (the EEPROM outcome is known)
1        addresses from the EEPROM, 0 for the build default
4:2      EEPROM outcome: 0 reading, 1 good, 2 absent, 3 no acknowledge, 4 bad magic
         or version, 5 bad checksum, 6 bad address
5        PHY reset and settling time over
6        PHY set up (advertisement written, auto-negotiation restarted)
7        link up at 1000 Mb/s full duplex, frames pass
8        the PHY reports a link, at any speed
10:9     speed the PHY reports: 0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s, 3 none
11       full duplex
12       the PHY did not answer the last poll
13       the PHY's RGMII clock delays read back wrong, until the next eth reset
=======  ==========================================================================

An MDIO access reads or writes one clause 22 register of the PHY at address
1. Write MDIO_DATA first for a write, then MDIO_COMMAND, and read
MDIO_COMMAND until bit 16 is clear. A read leaves the register's value in
MDIO_DATA. Writes to either register are refused with error while bit 16 is
set.

Each event counter register holds two 16-bit counters that wrap, event ``2k``
in bits 15:0 and event ``2k+1`` in bits 31:16, numbered as in ``amber_pkg``.
Counters without an event read as zero.

===========  ====================  ====================
Register     Bits 15:0             Bits 31:16
===========  ====================  ====================
RX_EVENTS0   ``FRAME_OK``          ``CRC_ERROR``
RX_EVENTS1   ``RUNT``              ``OVERSIZE``
RX_EVENTS2   ``FILTERED``          ``OVERFLOW``
RX_EVENTS3   ``ERROR``             zero
ETH_EVENTS0  ``ARP_REPLIED``       ``ARP_IGNORED``
ETH_EVENTS1  ``IP_HEADER_ERROR``   ``IP_FRAGMENT``
ETH_EVENTS2  ``IP_WRONG_ADDRESS``  ``OTHER_PROTOCOL``
ETH_EVENTS3  ``ICMP_REPLIED``      ``ICMP_DROPPED``
ETH_EVENTS4  ``UDP_ERROR``         ``REQUEST_BUSY``
ETH_EVENTS5  ``EXECUTED``          ``REPLAYED``
ETH_EVENTS6  ``STALE``             ``GAP``
ETH_EVENTS7  ``MALFORMED``         ``IGNORED``
ETH_EVENTS8  ``SESSION``           ``FRAME_SENT``
ETH_EVENTS9  ``LINK_CHANGE``       ``DELAY_MISMATCH``
===========  ====================  ====================

The RX counters count on rgmii_rx and the ETH counters on eth. How old a
reading can be and what clears the counters is given in "Gate controller
design specification", section "Host port".

Where requests meet
===================

The outcomes below hold wherever two requests can reach one address or
resource. Where the order is free, both outcomes are correct and the host
must not depend on either.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host segment write to a segment that is being prefetched or played
     - Each segment write is one whole four-word burst and a read burst is
       never interleaved with it, so a tone plays the segment wholly old or
       wholly new. A segment already in a cache plays its old contents. Which
       of the two a fetch in flight sees is free.
   * - Segment writes, then a directory commit, sequence write or arm
     - Executed in the order written, because all of them pass through the
       posted command FIFO. The table write or arm acts only after every
       earlier segment is in the SRAM.
   * - DIR_COMMIT of a gate shorter than 32 samples that names segments
     - Refused. The directory entry keeps its old contents and DIR_STATUS
       shows the gate with bit 8 set. The write itself returns ok, because
       block 1 writes are posted, so the host reads DIR_STATUS before it
       arms.
   * - Rewrite of a sequence entry or directory entry already latched
     - Changes the first pass that the prefetcher latches after the write.
       The prefetcher runs ahead of play by up to 512 gates (the depth of the
       descriptor FIFO), across pass boundaries when the repeat bit is set,
       so which later pass first plays the rewrite is free. A host that
       needs it in a known pass writes ARM with bit 0 clear and arms again.
   * - Directory commit while the prefetcher latches the same gate
     - The copy of the staging entry and the latch never overlap, so the
       latch sees the whole old entry or the whole new one. Which one is free.
       Writes to the staging entry never reach the directory without a
       commit.
   * - Block 1 read after a posted block 1 write
     - The read waits until every posted write acknowledged before it has
       been executed on sram, whether it came over the bus or in a segment
       block, so it sees their effects. If that takes longer than the bridge
       timeout the read returns unknown. A read that had already been sent
       to sram is answered there later, and the bridge refuses further block
       1 reads until then.
   * - A segment block and bus writes of the same host
     - Executed in request order. The execute stage starts a block only
       after its previous bus access was acknowledged, and the posted write
       is then already in the arbiter's output register or the FIFO. It
       starts its next bus access only once the block's last entry has been
       written into the FIFO. A DIR_COMMIT or ARM in the request after a
       block therefore acts after every segment of the block.
   * - JTAG writes during a host upload
     - JTAG's posted writes and the host's entries reach the FIFO in the
       order the arbiter takes them. An entry and a write offered in the
       same ctl cycle are both taken, the host's entry first and the write
       one cycle later. Which of two entries offered apart goes first
       follows the bus arbitration and is free. A JTAG write to SEG_ADDR
       or SEG_DATA between the entries of a host segment changes the segment
       being assembled, so JTAG must not write them while the host uploads.
       A JTAG block 1 read waits for the host's upload to pause and returns
       unknown when it waits longer than the bridge timeout.
   * - Table read (SEQUENCE, DIR_DURATION_RD, DIR_TONE_RD) during the zero
       sweep after the first sram reset
     - Returns zero with ok. Table writes, commits and the prefetcher's
       latch wait for the sweep to end, 4096 sram cycles after the reset.
   * - DIR_COMMIT while sram enters reset
     - A commit that has started copying runs to its end, so the directory
       entry is wholly new, and DIR_STATUS shows it after the reset. A
       commit still in the FIFO is dropped with the FIFO.
   * - JTAG command shifted with bit 0 set before the previous one is done
     - The access in progress finishes. One such command waits and runs
       after it, and done is clear until it has finished. A second one
       before the first has started undoes the request of the first, so
       neither runs and done reports the access that was in progress. A
       JTAG host therefore waits for done before each command.
   * - sram reset during an upload
     - The command FIFO, the arbiter's output register and a segment posted
       but not yet written are dropped, and the record of SEG_DATA0 to 3
       written is cleared. Bus writes are refused with not ready, and a
       segment block stops with not ready and the number of segments queued
       before the refusal. Queued segments may have been dropped although
       they returned ok. Every segment in the SRAM is wholly old or wholly
       new, and a SEG_DATA4 that finds its earlier words missing is counted
       in SEGMENTS_DROPPED.
   * - eth reset during a segment block
     - The execute stage finishes the segment whose SEG_DATA0 it has read,
       unless sram refuses it, and writes nothing after it. No reply is sent,
       and the next request meets a new session.
   * - Bus access of another block after posted segment writes, for example
       a DSP_STATUS read
     - Not ordered behind the posted writes. It completes while segments,
       table writes or an ARM may still be in the command FIFO, so DSP_STATUS
       can show the controller not yet armed after an acknowledged ARM. A
       host that needs them executed first reads a block 1 register, such as
       PREFETCH_STATUS or SEGMENTS_WRITTEN, which waits for them.
   * - MDIO_COMMAND write during the PHY start-up or a link poll
     - The access waits, with bit 16 set, until the ten set-up frames after
       an eth reset are done (at least 60 ms), and a poll that is due goes
       before it. A host access therefore never falls inside the delay
       set-up and its read-back, and HOST_STATUS bit 13 is never changed by
       it.
   * - Host MDIO write to the page register (22) of the PHY
     - The management keeps the page the host wrote. While it is not 0,
       each poll writes 0 to register 22 before its reads and the host's page
       after them, which costs two MDIO frames a poll. The polls therefore
       read page 0 and HOST_STATUS stays right, and every host access finds
       the host's page selected. An eth reset resets the PHY to page 0 and
       the kept page to 0.
   * - Two updates for the same or nearby samples
     - The second one submitted is refused (status 3) when it is closer than
       ``L_space`` to any queued update, before or after it. Updates farther
       apart each commit their own values on their own sample, in time
       order, whatever the order of submission.
   * - An update whose commit time is in the past or within ``L_lead``
     - Refused with status 2. Nothing is queued.
   * - A start trigger while updates are queued
     - Every queued update is discarded and counted in UPD_DISCARDED.
   * - FLASH_CMD write while a flash command runs
     - Refused with error and the refused bit set. The command in progress
       runs on unchanged, and busy, done and error keep their meaning for
       it. The host polls FLASH_STATUS until busy is clear before it writes
       FLASH_CMD again.
   * - FLASH_CMD, FLASH_ADDR or page buffer write while timed out
     - Refused with error and the refused bit set, and nothing changes. The
       engine goes on polling the flash until WIP is clear, then clears
       timed out by itself. Error stays set until the next accepted
       FLASH_CMD write. A host treats the command that timed out as failed
       and writes again only once timed out has cleared.
   * - FLASH_ADDR or page buffer write while a flash command runs
     - Refused with error and the refused bit set, and the register or word
       keeps its value, so a program in progress writes the page the host
       filled. A buffer read meanwhile is answered ok with the word as it
       stands, which during a read page may be old or new.
   * - Program or erase with FLASH_ADDR outside the update slot, or a
       command code other than 1 to 4
     - Refused with error and the refused bit set, and no command starts.
       A read ID or read page at any address is accepted, so the host can
       read the fallback and the jump but never change them.
   * - eth reset, or any domain held in reset through DOMAIN_RESET, while a
       flash command runs
     - The engine is on ctl, which DOMAIN_RESET cannot hold, so the command
       runs to its end and sets done, or error and timed out at the 4 s
       poll limit. The host reads FLASH_STATUS again once the port is back.
       If the reply to its FLASH_CMD write was lost with the reset, the host
       cannot tell from done whether that command ran, and reads the page
       back instead.
   * - A flash command when ctl is reset
     - ctl is reset only at configuration, so a command is never cut by a
       reset. The reset clears timed out and ends its status polls. A
       power loss during a command leaves the slot incomplete and the
       device loads the fallback at power-up ("Gate controller design
       specification", section "Configuration flash and updates").
   * - JTAG and the host both driving the flash engine
     - Both masters reach the same registers, and the engine does not tell
       them apart. A JTAG write to FLASH_CMD, FLASH_ADDR or the buffer
       while busy or timed out is refused like a host one, and either
       master's accepted write clears the refused bit that the other set. A JTAG buffer write
       between a host's buffer fill and its program changes the page that
       is programmed. The host's read-back of that page then finds the
       difference and reports it, so JTAG must leave the engine alone while
       ``amber_host update`` runs. The client's check for another active
       client watches the protocol's sequence number, which JTAG accesses do
       not move, so it cannot see a JTAG master.
   * - Register access while the target domain is held in reset
     - Refused at once with "not ready" and nothing executed. Block 1
       writes are refused the same way while sram is in reset.
   * - DOMAIN_RESET write over the host port that sets bit 4 (eth) or bit
       5 (rgmii_rx)
     - Executed, and both bits clear themselves 100 ctl cycles (2.00 µs)
       later, so the port always comes back. With bit 5 alone the write is
       answered, and a request that arrives during the reset is lost. With
       bit 4 the reply is lost, as in "eth reset during a segment block"
       above, the PHY is reset and set up again, the next request meets a
       new session, and the reference monitor, which runs on eth, starts
       again in holdover with the loss set, so the frame is lost. The times
       within which the next request is answered are in "Host port",
       section "Resets given over the port". A JTAG write holds every bit it
       sets, bits 4 and 5 included, and ends a pulse that is running.
   * - dsp, link_l or link_r held in reset while the reference monitor is
       locked
     - The domain's phase finder drops its phase, which the monitor treats
       as a loss. It switches PLL A, B and C to the holdover clock, ERRORS
       bit 0 and the frame lost flag are set, and REARM is refused until
       the reference has been good for 10 ms and PLL A, B and C and all
       three phase finders have been locked and valid for 1 ms after the
       switch back ("Clock and reset plan", section "Reference monitor").
   * - sram held in reset during play
     - The reset is applied after the current SRAM burst. The envelope
       ramp starts, the frame is marked lost and the caches are flushed
       ("Gate controller design specification", section "Resets"). Block 1
       writes are refused with not ready once the reset is seen on ctl.
   * - Register access in the first cycle after a domain reset ends
     - The ready flag crosses into ctl through two flip-flops, so an access
       in the first three ctl cycles may still be refused with "not ready".
       It is then never executed. After that it executes normally. An access
       is never executed twice or half.
   * - A domain entering reset while an access to it is in flight
     - The access returns "unknown". The bridge sends nothing further until
       the target's reset has been seen.
   * - Start trigger while not armed, while playing, or while the frame is
       lost
     - Ignored and counted in TRIGGER_REFUSED. A playing sequence continues
       unchanged. An edge on input 0 that starts an entry waiting for input
       0 is not counted.
   * - Wait trigger while no entry is waiting for it
     - Ignored. Only an edge seen during the wait starts the gate.
   * - Conditioning register write during play
     - Takes effect from one sample boundary. Which sample is free.
   * - ARM with bit 0 set while armed, playing or waiting for a trigger
     - Refused and counted in ARM_REFUSED. The caches, the descriptor FIFO,
       the prefetcher and the repeat bit are left as they are, so the frame
       in play and any pass already armed play unchanged. The write returns
       ok because it is posted. The host writes ARM with bit 0 clear first
       when it wants to arm again.
   * - PHASE_STEP write after an ARM with bit 0 set
     - The order is free until DSP_STATUS shows armed. The ARM is posted and
       acts on sram, while the write passes the dsp bridge, so the write may
       be decoded before or after the pass is armed and is executed or
       answered error. A host that wants new steps in the next pass writes
       them before the ARM.
   * - PHASE_STEP write and a start trigger
     - They cannot meet. A start trigger is accepted only while the
       controller is armed, and every write while DSP_STATUS shows armed or
       playing is answered error, so no frame sees a step change. A repeating
       sequence keeps its steps through every pass.
   * - PHASE_STEP write and a dsp reset
     - Refused with "not ready" while dsp is held in reset, and never
       executed. The reset returns both registers of every tone to 0, and the
       first write after it is executed, because the reset leaves the
       controller neither armed nor playing.
   * - PHASE_STEP write at the end of a sequence
     - Executed from the first dsp cycle in which DSP_STATUS shows neither
       armed nor playing after the last gate, or after the ramp's zero has
       ended the sequence. A repeat pass that was armed before the zero
       shows in DSP_STATUS until the flush at the zero has crossed to sram
       and the armed flag back to dsp, a few cycles, and the write is
       answered error until then.
   * - ARM with bit 0 set as a start trigger is accepted
     - Refused. The sram side sees the controller armed until it sees the
       frame playing, so the arm never lands between the two.
   * - ARM with bit 0 clear while a gate plays
     - The caches and the descriptor FIFO are flushed and stay empty, so each
       tone underruns at its next segment, holds zero to the end of the
       frame and starts the envelope ramp. UNDERRUN names the tones. The
       repeat bit is cleared, so no further pass starts.
   * - Start trigger after a sequence ended by the ramp
     - Refused and counted in TRIGGER_REFUSED, also with the repeat bit,
       because the end of the sequence flushed the caches and the descriptor
       FIFO. The next arm is taken.
   * - ABORT while idle
     - Starts the ramp, which has nothing to bring down. The next start
       trigger plays normally.
   * - ABORT while armed, before the start trigger
     - Starts the ramp, which has nothing to bring down. The pass stays
       armed, and the next start trigger plays the frame normally at full
       envelope.
   * - REARM while re-arming is not allowed
     - Refused with error. The frame stays lost.
   * - Capture buffer read while a capture runs
     - Returns the sample held at that address, old or new. The order is
       free.
   * - Capture buffer read during play, with no capture running
     - Returns the captured sample. Play does not change the buffers.
   * - dsp held in reset while a capture runs
     - The capture stops, and CAPTURE_STATUS reads neither busy nor done
       once the reset ends. Every ion keeps the samples captured before the
       reset at the low addresses and the earlier contents from the stop
       on. Which sample is the last one captured is free.

Ports
=====

Every top-level port with its pins, banks and I/O standard, as printed by
``python3 flow/pin_check.py --ports`` from the LPF. LVDS ports list the true
pin of each pair, and the complement is the B pin beside it. "Pins and
banks" gives every bit with its pin function, the link and lane map, the
pin settings and what the board must provide, and "Clock and reset plan"
gives the clocks and their frequencies.

===================  =====  ========  ====  ===============================================================================================================================================
Port                 Dir    IO_TYPE   Bank  Pins, most significant bit first
===================  =====  ========  ====  ===============================================================================================================================================
``ref_clk``          in     LVDS      7     C5
``xo_clk``           in     LVCMOS33  1     B29
``sram_clk``         out    LVCMOS33  0     E14
``sram_a[19:0]``     out    LVCMOS33  0     F11 A10 B10 C10 D10 E10 F10 A9 C9 D9 F9 A8 B8 C8 D8 E8 F8 A7 B7 C7
``sram_ce_n``        out    LVCMOS33  0     E11
``sram_we_n``        out    LVCMOS33  0     D11
``sram_adv_ld_n``    out    LVCMOS33  0     C11
``sram_oe_n``        out    LVCMOS33  0     B11
``sram_bw_n[3:0]``   out    LVCMOS33  0     C13 D13 F13 A11
``sram_cke_n``       out    LVCMOS33  0     A13
``sram_zz``          out    LVCMOS33  0     F14
``sram_dq[35:0]``    inout  LVCMOS33  0, 1  B25 A25 F24 D24 C24 A24 F23 E23 D23 C23 B23 A23 F22 E22 D22 C22 B22 A22 D17 C17 B17 A17 A16 B16 C16 D16 E16 F16 A15 C15 D15 F15 A14 B14 C14 D14
``rgmii_txc``        out    LVCMOS33  1     C19
``rgmii_tx_ctl``     out    LVCMOS33  1     D19
``rgmii_txd[3:0]``   out    LVCMOS33  1     C20 A20 F19 E19
``rgmii_rxc``        in     LVCMOS33  1     A18
``rgmii_rx_ctl``     in     LVCMOS33  1     C18
``rgmii_rxd[3:0]``   in     LVCMOS33  1     B19 A19 F18 D18
``mdc``              out    LVCMOS33  1     D20
``mdio``             inout  LVCMOS33  1     F20
``trigger[3:0]``     in     LVCMOS33  4     AK28 AL28 AM29 AM28
``marker[1:0]``      out    LVCMOS33  4     AJ32 AK32
``eeprom_scl``       inout  LVCMOS33  4     AJ28
``eeprom_sda``       inout  LVCMOS33  4     AH28
``phy_reset_n``      out    LVCMOS33  4     AG28
``phy_int_n``        in     LVCMOS33  4     AG29
``led[3:0]``         out    LVCMOS33  4     AJ31 AK31 AL30 AM30
``link_data[15:0]``  out    LVDS      3, 6  Y29 Y26 R32 N32 P31 U29 R27 P28 Y4 Y7 R1 N1 P2 U4 R6 P5
``link_clk[3:0]``    out    LVDS      3, 6  T32 R29 T1 R4
``flash_cs_n``       out    LVCMOS33  8     AJ3
``flash_mosi``       out    LVCMOS33  8     AK2
``flash_miso``       in     LVCMOS33  8     AJ2
===================  =====  ========  ====  ===============================================================================================================================================

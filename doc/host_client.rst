===========
Host client
===========

``amber_host`` is the Python package that a host uses to run the controller
over Ethernet. It needs Python 3.11 and nothing beyond the standard library.
It has three layers. ``Client`` speaks the register protocol of "Host register
protocol" over one UDP socket and hides sessions, sequence numbers, retries,
refusals and unknown outcomes behind plain reads and writes. ``Controller``
builds on it to upload gates, arm, set tones, updates and conditioning, and
read back captures. ``amber_host.segments`` encodes cubic envelopes into
segment words, bit for bit as the reference model does.

Installing
==========

The package is the folder ``host/amber_host``, and pip installs it from
``host`` into a virtual environment::

   python3 -m venv amber
   amber/bin/python -m pip install /path/to/amber-ms/host

``host/pyproject.toml`` declares setuptools 61 or later as its build backend.
pip fetches it from the package index into a build environment of its own,
so the machine needs only Python 3.11 with its ``venv`` module and network
access to the index. The setuptools 65.5 that Python 3.11 puts into a new
venv is not used for the build, and neither is ``wheel``. setuptools leaves
``build/`` and ``amber_host.egg-info`` in the folder it builds, and a later
build packs whatever it finds in ``build/``, so a module removed from the
source would stay in the wheel. Install from a clean copy of ``host``.
``make client-rtl`` copies it into its build folder and installs it this way
on every run (see "Running against the RTL" below). Putting ``host`` on the module path (``PYTHONPATH``) also works, and
``make client-test`` runs the tests that way.

Connecting
==========

A controller whose EEPROM holds no valid addresses uses its build defaults:

=============  ======================
Setting        Value
=============  ======================
MAC address    02:41:4D:53:00:01
IP address     192.168.1.100
UDP port       19795
=============  ======================

Replies carry a UDP checksum of 0 (no checksum, which IPv4 allows). The host
needs an address in the controller's subnet and nothing else.

.. code-block:: python

   from amber_host import Controller

   with Controller.connect("192.168.1.100") as amber:
       print(amber.identity)              # release and build id
       print(amber.status())              # STATUS, ERRORS, DSP_STATUS, ...

``Controller.connect`` opens a ``Client``, sends a hello and identifies the
controller (see "Releases" below), which fails unless ID reads "AMS1". The
hello is an empty request with session 0, and its stale refusal tells the
client the current session and the last executed number. The client then
numbers its requests from ``last + 1``.

The same operations are available from a shell:

.. code-block:: console

   $ python3 -m amber_host hello
   $ python3 -m amber_host identify
   release 1.2.0, build 0x1D2C3B4A
   $ python3 -m amber_host read ID
   0x00000 0x414D5331
   $ python3 -m amber_host write UPD_RATE 0 0x2_0105 4
   $ python3 -m amber_host status

``hello`` prints the session and the last executed number. Register names are
those of "Controller interface". The command prints a
one-line message and exits with 1 on a bus error, a lost connection or an
unknown outcome it cannot settle.

Releases
--------

``identify()`` reads ID, VERSION and BUILD_ID in one request and returns an
``Identity`` with the VERSION word, the release as a tuple (major, minor,
patch) and the build id. The controller keeps it in ``amber.identity``.
Releases 1.0 and 1.1 both read 0x00010000 and answer BUILD_ID with error, so
their build id is ``None``, and the client reads PHASE_STEP_A of tone 0 to
tell them apart: error means 1.0, ok means 1.1.

=================  ============  ===========  ========================
Controller         VERSION       BUILD_ID     PHASE_STEP_A read
=================  ============  ===========  ========================
release 1.0        0x00010000    error        error
release 1.1        0x00010000    error        ok
release 1.2.0      0x00010200    build id     ok
=================  ============  ===========  ========================

Bit 31 of the build id is set for an image built from a tree with
uncommitted changes (``identity.modified``). If the PHASE_STEP_A read comes
back not ready (dsp in reset or without its clock), the release stays
``None`` and the next call that depends on it identifies the controller
again.

Calls that the controller's release cannot carry raise
``UnsupportedRelease`` before any of their requests is sent:

========================================  ================
Call                                      First release
========================================  ================
``set_phase_steps``, ``phase_steps``      1.1
segments with codes 1 or 2 (``upload``,   1.1
``upload_segments``)
``update_flash``, ``read_flash``,         1.2
``flash_id``
========================================  ================

Release 1.0 has no phase steps, so an echo gate cannot play there as
written, and the client stops it before the upload. A ``Controller`` built
directly on a ``Client`` identifies the controller at the first such call.
``Client.write`` to a PHASE_STEP address is not checked, and release 1.0
answers it with error.

Uploading a gate
================

A gate is built in a ``GateLibrary``, which places segments at consecutive
SRAM segment addresses and keeps the directory entries and the sequence that
go with them. A segment is a cubic in amplitude LSBs with its duration in
samples (a ``(Cubic, duration)`` pair), the same with a flag code (a
``(Cubic, duration, code)`` triple), an encoded ``Segment``, or four 36-bit
words. The code is ``FRAME_PHASE`` (0, the default), ``OFFSET_A`` (1) or
``OFFSET_B`` (2) and says whether the segment plays at the frame phase or
with the tone's phase step A or B (see "Phase steps" below).

.. code-block:: python

   from amber_host import Cubic, GateLibrary

   library = GateLibrary(first_segment=0x100)
   rise = [(Cubic(0.0, 250.0, 0.0, 0.0), 400)]          # 0 to 100,000 LSBs
   hold = [(Cubic(100000.0), 1000)]
   fall = [(Cubic(100000.0, -250.0, 0.0, 0.0), 400)]
   library.add_gate(0, 1800, {tone: rise + hold + fall for tone in range(16)})
   library.add_gate(1, 64, {})                           # 64 samples of silence
   library.add_entry(0)
   library.add_entry(1, wait=1)                          # wait for trigger input 1
   library.add_entry(0, last=True)
   amber.upload(library)

``upload`` sends the segments first, in segment blocks of up to 72
consecutive segments with two requests in flight (see "Segment blocks"
below). The directory entries (DIR_DURATION, all sixteen DIR_TONE and
DIR_COMMIT in one request) and the sequence entries go out only after every
segment block has come back ok. Each directory request ends with a read of
DIR_STATUS, and a commit that the controller refused (a gate shorter than 32
samples that names segments) raises ``GateRefused``. ``read_gate`` reads a
directory entry back.

The encoder refuses a cubic whose words do not fit their fields
(``EncodingError``, a ``ValueError``). ``GateLibrary`` also refuses a cubic
whose played spline misses it by more than 2 output LSBs, which is what
happens when a cubic comes within the error bound of full scale and ``Y``
wraps. A cubic must stay within ``±(2^17 − 9)`` LSBs over its segment.

Segment blocks
--------------

A segment block is a request of kind 3 that carries up to 72 consecutive
segments, each as its five SEG_DATA words. Its layout, its reply and its
malformed forms are given in "Host register protocol", sections "Datagram
format" and "Segment uploads". The client builds it as a ``SegmentBlock``,
and ``Client.execute_blocks`` sends a list of them with two in flight and
returns a ``BlockOutcome`` for each, with its status and the number of
segments queued whole.

The client takes a reply whose count disagrees with its status, or that
counts more segments than the block holds, as a ``ProtocolError``. After
not ready it reads DOMAIN_RESET and PREFETCH_STATUS until sram is out of
reset and sends the rest of the block from its first segment not queued.
It raises ``BusError`` at once when DOMAIN_RESET holds sram in reset.
Segment writes are posted, so a block of unknown outcome (its retry refused
as stale in the same session, or in flight at a restart) is sent again whole.
``client.stats.resent_segments`` counts the segments sent again, and
SEGMENTS_WRITTEN counts them again too.

Note that an sram reset empties the posted command FIFO, so segments that
came back queued can still be lost when the reset came before they reached
the SRAM ("Controller interface", section "Where requests meet"). The client
cannot tell which, so a host that has seen not ready during an upload, or has
reset sram itself, uploads the library again.

A controller with segment blocks also orders every block 1 read behind the
posted writes before it, which is what lets the commit's own request read
DIR_STATUS. ``upload(library, blocks=False)`` and ``upload_segments(segments,
blocks=False)`` send kind 1 requests instead, 36 segments to a request, each
starting with its own SEG_ADDR write, and do not read DIR_STATUS. They are
for a controller built before segment blocks, which drops a kind 3 request
without an answer, so that an upload in blocks ends in ``ConnectionLost``
there, and which lets a block 1 read overtake posted writes.

Arming and triggering
=====================

The start trigger is trigger input 0, driven by the experiment. The host arms
the controller and watches the start counters:

.. code-block:: python

   started, refused = amber.trigger_counts()   # FRAMES_STARTED, TRIGGER_REFUSED
   amber.arm()                                  # ARM bit 0; amber.arm(repeat=True) sets bit 1
   amber.wait_armed()                           # STATUS bit 8
   # ... the experiment raises trigger input 0 ...
   amber.wait_started(started)

A trigger that comes while the controller is not armed, is playing or has
lost its frame is counted in TRIGGER_REFUSED and changes nothing else. After
a reference loss the frame stays lost until ``amber.rearm()`` succeeds, which
the controller refuses with a bus error until the reference has recovered.
``amber.abort()`` starts the envelope ramp.

Tones, updates and conditioning
===============================

.. code-block:: python

   amber.set_tone(4, ftw=0x1C71C71C71C7, start_phase=0, drift_sign=1)
   amber.submit_update(ftw=True)                       # as soon as possible
   now = amber.frame_time()
   amber.submit_update(now + 30000, delta0=-12, rate=5) # at an explicit frame time
   amber.set_conditioning(2, gain_i=65536, gain_q=65210, skew=-140, offset_i=3)

A base ftw takes effect only through an update with the ftw field.
``submit_update`` raises ``UpdateRefused`` with the UPD_STATUS code (2 too
late or too close, 3 spacing, 4 queue full). Gains and skew are 18-bit signed
with unity at 65536 (``GAIN_UNITY``), and offsets are 16-bit signed output
LSBs.

Phase steps
===========

An echo gate plays some of its segments with a phase step. The segments carry
the code, and the steps are set per tone while the controller is neither
armed nor playing, so the host writes them before it arms:

.. code-block:: python

   from amber_host import OFFSET_A, Cubic, GateLibrary

   library = GateLibrary()
   first = [(Cubic(0.0, 200.0), 600)]
   second = [(Cubic(120000.0, -200.0), 600, OFFSET_A)]   # half a turn away, see below
   library.add_gate(0, 1200, {4: first + second, 5: first + second})
   library.add_entry(0, last=True)
   amber.upload(library)
   amber.set_phase_steps(4, 0.5, 0.0, turns=True)        # PHASE_STEP_A, PHASE_STEP_B
   amber.set_phase_steps(5, 0x8000_0000, 0)              # the same as raw words
   amber.arm()

``set_phase_steps(tone, a, b)`` writes PHASE_STEP_A and PHASE_STEP_B of one
tone in one request. The steps are raw 32-bit words, ``2^-32`` turn each, and
a negative word is taken modulo ``2^32`` (``-1`` is ``0xFFFF_FFFF``). With
``turns=True`` they are phases in turns, rounded to the nearest word and
taken modulo one turn by ``phase_step_word``. ``phase_steps(tone)`` reads
both back as words, or with ``turns=True`` as phases from 0 to 1.

The controller answers a phase step write with error while DSP_STATUS shows
it armed or playing, and the register keeps its value. The client raises
``PhaseStepRefused`` then, a ``BusError`` with the outcomes of the call, for
any refused write to these registers, also through ``Client.write``. After
the last gate of a sequence, or after the ramp's zero has ended it, the next
write is taken. A write sent after an ARM may be taken or refused until
DSP_STATUS shows armed, so a host that wants new steps for the next pass
writes them first. A dsp reset returns every step to 0.

Reading back a capture
======================

.. code-block:: python

   amber.capture()                  # CAPTURE_CTRL bit 0, start now
   amber.wait_capture()             # CAPTURE_STATUS done and not busy
   samples = amber.read_capture(3)  # 2048 (I, Q) pairs of ion 3

``amber.capture(at_frame=True)`` starts the capture at the next frame start.
The 2048 reads go in twelve requests, two in flight.

Requests and batching
=====================

``Client.read``, ``write``, ``read_many``, ``write_many`` and ``transfer``
take any number of accesses and split them into requests of at most 181. The
controller executes requests strictly in sequence order, but the second of
two requests in flight executes even when the first stopped early, so only
reads, segment uploads and other independent requests are pipelined.
``write_many`` and ``transfer`` send one request at a time unless
``pipelined=True`` is given. A request that stops on a bus status other than
ok stops the call, and the accesses after it are returned as ``SKIPPED``.

The reply timeout starts at 50 ms and doubles on every retry up to 1 s. After
eight attempts without a reply the client raises ``ConnectionLost``, whose
``outcomes`` give the status of every access, unknown for those in flight.
The next call starts with a hello, and ``client.settle(outcomes)`` resolves
the unknown ones as below. ``client.stats`` counts requests, retries, gaps,
stale refusals, restarts, dropped datagrams, read-backs, writes sent again
and segments of blocks sent again.

Refusals
========

=================================  ============================================================
Reply                              What the client does
=================================  ============================================================
done                               takes the results; a short count means the request stopped
                                   at the last result
stale, another current session     the controller has restarted; every request in flight has
                                   an unknown outcome, and the client goes on in the new
                                   session from ``last + 1``
stale, same session                the request executed and its stored reply was replaced by
                                   the next one; its writes have unknown outcomes and its reads
                                   are sent again
gap                                the request before it was lost; the client sends that one
                                   again at once and this one as soon as that one is answered
malformed                          raises ``ProtocolError``, because the client built a wrong
                                   request
a reply echoing another session    dropped, since it answers a request of an earlier session
a reply to no request in flight    dropped, since it is a duplicate or a late copy
=================================  ============================================================

A stale refusal in the current session whose last executed number is ahead of
anything the client sent means that another host uses the same session. The
client raises ``ProtocolError`` and sends a hello before its next request.

Unknown outcomes
================

A write has an unknown outcome when its bus status is unknown (a bridge
timeout), when its request was refused as stale in the same session, or when
it was in flight at a restart. The bridge may still deliver a timed-out write
later, so the client never sends such a write again before a read-back has
come back ok. The read-back itself can return not ready or unknown while the
bridge still waits, and the client repeats it with a growing pause, up to 50
times, before it raises ``UnknownOutcome``. Only writes whose effect the
read-back does not show are sent again.

=================================  ================================  =================================
Write                              Read back                         Effect shown when
=================================  ================================  =================================
read-write register                the register                      it holds the written field
ERRORS, TONE_ERRORS, UNDERRUN      the register                      the written bits are clear
ABORT                              DSP_STATUS                        bit 4, ramp active
CAPTURE_CTRL                       CAPTURE_STATUS                    busy or done
ARM                                PREFETCH_STATUS                   armed or busy
REARM                              STATUS                            bit 6, frame lost, is clear
UPD_SUBMIT, explicit time          UPD_STATUS, to wait out the       never, so it is submitted again
                                   bridge
UPD_SUBMIT, as soon as possible    none                              the client raises
                                                                     ``UnknownOutcome``
SEG_ADDR, SEG_DATA, DIR_*          none                              block 1 writes are posted and
                                                                     never late, so they are sent
                                                                     again as they were
any other address (block 6)        none                              the client raises
                                                                     ``UnknownOutcome``
=================================  ================================  =================================

A phase step write whose read-back shows the old value is sent again, and
while the controller is armed or playing that write is refused with
``PhaseStepRefused``. A submission sent again that is refused with status 3
(spacing) is taken as "the first copy was queued", because a copy of a queued
update is refused by the spacing rule. For an as-soon-as-possible update the
caller must decide from FRAME_TIME and the tone registers whether it took
effect. A CAPTURE_CTRL write after an earlier capture finds done set either
way, so a capture of unknown outcome counts as started. When a register is
written twice in one unknown request, only the last write is read back, and a
register that a later pipelined request wrote with an ok status is left alone
so that the newer value stays.

A read of unknown outcome is simply sent again. Example, a write to
START_PHASE of tone 0 whose acknowledge arrives late:

.. code-block:: text

   request 17  write 0x2_0002 0x00333333     result unknown
   request 18  read 0x2_0002                 result not ready (the bridge still waits)
   request 19  read 0x2_0002                 result ok, 0x00333333: the write took effect

A restart of the host port changes only the session. A power cycle also loses
the directory, the sequence and the segments, and the host must then upload
again. SEGMENTS_WRITTEN starts again from 0 after it.

Updating the flash
==================

From release 1.2 the host can write a new image into the configuration
flash, which the FPGA loads at the next power cycle ("Controller interface",
section "Flash engine"). The image goes into the update slot, 0x000000 to
0x3FFFFF, which the device loads at power-up. The fallback image at 0x400000
and the jump to it in the last 256 bytes are never written, so a slot that
holds no valid image makes the device load the fallback.

What the client writes is the slot image ``amber.slot.bin``, not the
bitstream. The flow builds it with the factory flash image, and it holds
exactly the bytes that the factory image holds from 0x000000 to the end of
the primary: 256 bytes of FF, then the bitstream as ``ecpmulti`` rewrites
it, with the multiboot bit of control register 0 set and BOOTADDR in its
frames ("Design specification", section "Configuration flash and
updates"). A slot written by the host therefore holds what the factory image
of the same build holds there.

.. code-block:: python

   result = amber.update_flash("build/flow/pnr/amber.slot.bin", "build/flow/pnr/amber.manifest.json",
                               progress=lambda stage, done, total: print(stage, done, total))
   print(result.pages, result.programmed, hex(result.build_id), result.seconds)

``update_flash(image, manifest)`` takes the slot image and the manifest that
the flow writes beside it, each as a path or as its contents (bytes for the
image, a dict for the manifest). Before it sends anything it checks:

=====================  =============================================================
Check                  Refused with ``ImageRefused`` when
=====================  =============================================================
size                   the file is empty or larger than the slot (4,194,304 bytes)
plain bitstream        the file starts with a comment header (FF 00) or the preamble
                       FF FF BD B3, or it is the file that the manifest's ``bytes``
                       and ``sha256`` describe, which is the ``ecppack`` output
manifest               there is none, one of ``release``, ``version``, ``build_id``,
                       ``bytes``, ``sha256``, ``slot_bytes`` and ``slot_sha256`` is
                       missing, ``version`` does not encode ``release``, or
                       ``release`` is older than 1.2.0
slot size and digest   ``slot_bytes`` and ``slot_sha256`` do not describe this file
image check            ``amber_host.flash_image.check_slot`` with the manifest's
                       ``build_id`` as USERCODE refuses the file (see below)
=====================  =============================================================

The image check walks the slot image command by command. It wants the page
of FF, the comment header at 0x000100, an uncompressed LFE5U-85F bitstream
after it (IDCODE 0x41113043, all 13,294 configuration frames, every CRC16
right), the multiboot bit, the BOOTADDR of the layout, a USERCODE equal to
the manifest's ``build_id``, and nothing after ISC_PROGRAM_DONE. Its message
names the fault and its offset, and the client passes it on after ``image
check:``. The same check runs from a shell as ``python3 -m
amber_host.flash_image check --slot FILE --usercode 0x...``. A manifest
written before release 1.3 has no ``slot_bytes``, and its bitstream is
refused as a plain bitstream, so a build of release 1.2 can be written only
once the flow has made its slot image and a manifest that describes it.

The controller must then run release 1.2 or later. The update reads the
JEDEC ID, erases every 64 KB sector that the image covers from the slot's
first sector, programs the pages, and reads every page back. Each command
is one request of FLASH_ADDR, the 64 buffer words for a program, FLASH_CMD
and a first FLASH_STATUS read, with the 64 buffer reads for a read-back. The
client then reads FLASH_STATUS until busy is clear, back to back for the
first 10 ms and every ``poll`` seconds (1 ms) after that, up to
``busy_limit`` (10 s). A refused write and a command that ends without done
raise ``FlashError``, and a read-back that differs raises its subclass
``FlashMismatch`` with the address, the expected byte and the byte read of
the first difference.

Page order
----------

Pages that hold only FF stay erased, which includes page 0. Every other page
is programmed in ascending order with the preamble's BD B3 left at FF, and
then the page that holds them is programmed again, whole. In the slot images
of the tests and of the flow, with a 26-byte comment header, the preamble
starts at 0x00011D, so page 1 goes first with 0x00011F and 0x000120 at FF
and last as the image has it. The result reports the page programmed last as
``preamble_page``, and ``programmed`` counts the programs sent, so a
full-size image of 8,455 pages with a blank page 0 gives 8,455 programs.

The reason is what an update cut short leaves behind. The erase of sector 0
takes away the old preamble first, and the new one appears only with the
last program. A power loss, a lost connection or a flash fault at any point
after the erase of sector 0 therefore leaves a slot without a preamble, and
the device then loads the fallback at the next power-up ("Design
specification", section "Loading a new image"). A program can also be cut
inside its own frame. The flash then programs the bytes that came in whole
before the chip select rose and leaves the rest of the page erased. If page
1 were programmed only once, at the end, a cut after its 33rd data byte
would leave the preamble in front of a page that is mostly FF. Because the
first program of page 1 already wrote every other byte, the last program
changes only BD B3, and the preamble appears only once the page and the
rest of the image are whole. A cut of that program between BD and B3 leaves
FF FF BD FF, so no preamble, in front of an image that lacks only B3. The
flash engine bench cuts the update at 46 points, that one among them, and
finds no preamble in front of an incomplete image ("Testbench and cases",
section "Unit benches").

The FF FF in front of BD B3 read the same as erased flash and are never
held back. When the comment header is long enough for BD B3 to straddle a
page boundary, both pages are programmed with their byte held, and at the
end both again, whole, the page of the last byte last. A page is therefore
programmed at most twice between erases, which the flash must allow
("Design specification", section "Configuration flash and updates"). A
lost reply adds no third program ("Lost replies" below).

Flash faults
------------

A program or erase that reaches the engine's poll limit of 4 s ends with
busy clear and done and error set, and from release 1.3 with timed out
(FLASH_STATUS bit 4) as well. The flash is then still busy, and while timed
out the engine refuses every write to FLASH_CMD, FLASH_ADDR and the page
buffer until a status read shows the flash idle. The client raises
``FlashTimeout``, a ``FlashError`` with the command's address and
FLASH_STATUS, and stops the update on the spot. It sends no further command
and does not retry, because the flash is still busy and the engine would
refuse the command anyway. For example:

.. code-block:: text

   program of page 0x0FA1 (0x0FA100) reached the engine's poll limit: the flash stayed busy, FLASH_STATUS 0x031A

0x031A is done, error and timed out with the flash's status register
reading 0x03 (WEL and WIP). A command whose request came back of unknown
outcome is not sent again either when FLASH_STATUS then shows timed out, or
error after a program or erase. The engine of release 1.2 has no timed out
bit, and there the error bit alone stops the update. The slot is left partly
written, and without a preamble once sector 0 has been erased (see above).

An update, ``flash_id`` and ``read_flash`` that start while the engine is
still timed out wait up to ``busy_limit`` for it to clear, and raise
``FlashTimeout`` if it does not. A flash that times out once may be worn or
faulty, so it should be looked at before the update is run again.

Lost replies
------------

A reply that is lost on its own repeats nothing. The client sends the
request again after its reply timeout, and the host port answers the retry
with the stored reply without executing it again. A flash command is left
of unknown outcome only when the host port restarts between the request and
its retry (an eth reset, for example), or when a restart cuts the request
while its accesses execute. The client then waits until the engine is idle,
and unless it shows timed out or error (see above) it goes on as follows:

=======================  =====================================================
Command                  What the client does once the engine is idle
=======================  =====================================================
erase, read ID, read     sends it again, which gives the same result
page
program                  reads the page and sends the program again only when
                         the page differs from the bytes of that program
=======================  =====================================================

For the preamble's page the bytes compared are those of the program in
question, BD B3 at FF in the first program and the whole page in the
second. A program that ran reads back as it was sent and is not sent again,
and one that never reached the engine finds the page erased, or as the first
program left it, and goes again. Each page is therefore programmed as often
as the page order gives, and no page more than twice between erases. The
read costs one page read for each command of unknown outcome. The client
logs its decision, for example::

   program of page 0x0001 (0x000100) of unknown outcome reads back as programmed; not sent again

``client.stats.rewrites`` counts only the commands that were sent again. The
client of release 1.3 sent every program of unknown outcome again, so a
lost reply on a program of the preamble's page gave that page a third
program.

Running again
-------------

An update that ends in any other exception (``ConnectionLost`` among them)
leaves the slot partly written too. Run ``update_flash`` again. It waits
until the engine is idle and starts again from the slot's first sector.
``read_flash(address, length)`` and ``flash_id()`` read the flash through
the same engine.

The update runs in the session of the controller it is called on, one
request at a time, so an experiment keeps its own ``Controller`` and needs
no second connection. A ``Client`` serializes its requests across threads,
and the experiment can go on with its requests from another thread or from
the progress callback, which is called after each sector and page with the
stage ``erase``, ``program`` or ``verify``. Its requests do not touch the
flash registers.

Command line
------------

The shell command checks the files first, then waits a settle time (1 s,
``--settle``) and refuses to start if the controller's last executed number
moved meanwhile, because another client is active:

.. code-block:: console

   $ python3 -m amber_host update --slot amber.slot.bin
   erase   34 of 34
   program 8456 of 8456
   verify  8455 of 8455
   updated: 2164413 bytes in 34 sectors and 8455 pages from 0x000000, 8455 programmed, page 1 last, release 1.3.0, build 0x1D2C3B4A, JEDEC ID 0xEF4018, verified, 14.1 s

The manifest is ``amber.manifest.json`` beside the slot image unless
``--manifest`` names another. The command exits with 1 and a one-line message
on a refusal, a failed step, a flash fault or the first difference of the
read-back. After a failed step it adds that the slot may be partly written
and the update is to be run again, and after a flash fault that the update
stopped. The bitstream given in place of the slot image, and a flash that
stays busy from the 4,001st program on:

.. code-block:: text

   amber_host: refused: this is a plain bitstream (ecppack output), not a slot image; give the slot image amber.slot.bin that the flow writes beside it
   amber_host: flash fault: program of page 0x0FA1 (0x0FA100) reached the engine's poll limit: the flash stayed busy, FLASH_STATUS 0x031A; the update stopped with the update slot partly written

The first difference of a read-back is reported like this after an erase of
sector 1 that did nothing:

.. code-block:: text

   amber_host: verify failed: first difference at 0x010000, expected 0x4B, read 0x08

The outputs of the update and the fault come from the command run on
commit e6c0209 against the fake controller (see "Tests" below) with a
full-size slot image of 2,164,413 bytes built by ``host/tests/images.py``,
so the JEDEC ID is the fake's and the time has no flash delays in it. The
refusal comes from the same command on commit 613e432. The
first difference comes from the same command on commit fe8c0f2, before slot
images. On commit 61320d5 the command also took a slot image that the flow
itself made, in a place-and-route run of seed 1 with the image generator
(2,164,413 bytes, build 0x01E5C70C), with the manifest written beside it.
Against the fake controller it wrote and verified all 8,455 pages, the
preamble's page 1 last, and the ``amber.bit`` of the same run was refused
as a plain bitstream. The update has not been run on a device.

Block 6
=======

Block 6 is reserved for the host port's status, addresses and event
counters. Its layout is not fixed in this client. ``amber.host_port()`` returns
its first words raw, or ``None`` when the controller answers block 6 with a
bus error.

Tests
=====

``make client-test`` runs the package's unit tests (``host/tests``) with
``unittest``. It needs only the model library that ``make model-test``
builds, from which it links ``build/model/amber_encode``. That tool reads
lines of duration, flags and four coefficients (hex floats keep every bit)
and prints the four packed words, the five SEG_DATA words and the amplitude
error, or ``refused``.

===================  ==================================================================
Test file            What it checks
===================  ==================================================================
``test_segments``    the encoder against ``amber_encode`` on 126 edge cases (each word
                     at and past its field limit, halves, durations, flags, NaN and
                     infinity), 2000 random cubics, and 300 random cubics with each of
                     the codes 0, 1 and 2, all bit for bit, the code changing only bits
                     35:32 of word 0; the wrap check for all three codes
``test_protocol``    the datagram layout, malformed requests, the segment block layout
                     and its nine malformed forms, and the seven protocol cases of
                     ``tests/cases`` run on the fake controller's rules
``test_client``      the client against a fake controller on a loopback socket: loss,
                     duplication, reordering across the sequence wrap, a gap, a stale
                     retry, restarts before and during a request, late and lost bridge
                     writes, at most two requests in flight, and 30 rounds on a network
                     that loses, duplicates and reorders 10 % of datagrams each, with
                     every write executed exactly once. Segment blocks: two in flight
                     and no third, a lost request and a lost reply, not ready part way
                     through a block (sent on from the first segment not queued), sram
                     held in reset, a restart and a reset part way through an upload,
                     a stale retry, 10 rounds on the lossy network, and a reply whose
                     count disagrees with its status
``test_controller``  gate upload in segment blocks and in writes (also under loss), a
                     refused commit, arming and start counters, tones, updates,
                     conditioning, capture read-back and the command line; phase steps
                     as words and turns, refused with ``PhaseStepRefused`` while armed
                     and while playing and taken after the sequence and after an abort,
                     zero after a dsp reset, a write of unknown outcome delivered late
                     and one lost and sent again while armed, and a gate with codes
``test_flash``       identity of releases 1.0, 1.1 and 1.2 (bit 31 of the build id
                     too), a release left undecided while dsp is in reset; on 1.0 phase
                     steps, coded segments and the flash update refused with nothing
                     sent, on 1.1 the flash update; ``parse_bitstream`` on an
                     ``ecppack`` layout and six malformed bitstreams; a full-size slot
                     image of 2,164,413 bytes (8,455 pages) written and read back, its
                     sectors erased in order, every page but the blank page 0
                     programmed in ascending order and page 1 again at the end, each
                     program's bytes (BD B3 at FF in the first program of page 1), no
                     page programmed more than twice, the preamble absent from the
                     flash until the last program; BD B3 at the start of page 2, and BD
                     and B3 on either side of the page boundary, with each page that
                     holds one programmed twice and the page of the last byte last; a
                     release 1.1 manifest, no manifest, another USERCODE than
                     ``build_id``, a wrong IDCODE, the plain bitstream in four forms, a
                     slot size or digest other than the manifest's, a changed byte, a
                     wrong version and a missing or malformed field refused with
                     nothing sent; an update whose requests are dropped part way
                     through the program stage, without a preamble in the flash, and
                     run again from sector 0; the reply to each program of page 1 lost
                     and the host port restarted before the retry, the page read once
                     and the program not sent again, and each of those programs cut by
                     a restart before its FLASH_CMD, the page read and the program sent
                     again, with page 1 programmed twice, every other page but page 0
                     once and the flash holding the image; a sector whose erase does
                     nothing, found by the read-back at its first differing byte; the
                     engine's refusals; the fake's timed out state register by
                     register; a time-out in the first erase and in the 20th program,
                     each raised as ``FlashTimeout`` with the command's address and
                     FLASH_STATUS 0x031A and no command or refusal after it, and on an
                     engine without the timed out bit; a timed-out erase of unknown
                     outcome after a lost reply and a restart, not sent again; a
                     command that waits while the engine is timed out; an update in one
                     thread while another reads status in the same session; the
                     ``update`` command, a plain bitstream given to it, its default
                     manifest, its refusal while a second client's requests execute, a
                     lost connection with the hint to run again and the run after it,
                     its report of a flash fault and of the first difference
===================  ==================================================================

The fake controller (``host/tests/fake_controller.py``) judges sessions and
sequence numbers as "Host register protocol" says, keeps one stored reply, and
models posted block 1 writes, segment blocks, an sram reset part way through
a block, DIR_STATUS, a bridge that times out and delivers a write late or
never, domain resets and the update rules. It refuses phase step writes
with error while armed or playing, plays from an accepted start trigger
until the test ends the sequence or writes ABORT, and a dsp reset returns its
block 2 registers to their reset values. It executes requests as
they arrive, so it does not model the host port's pipeline stages.

The fake is built as release 1.0, 1.1 or 1.2 (the default). Release 1.0
answers PHASE_STEP_A, PHASE_STEP_B and BUILD_ID with error, and 1.1 only
BUILD_ID. Release 1.2 has the flash engine with the registers and refusals of
"Controller interface", section "Flash engine", in front of a sparse 16 MB
flash in which a program only clears bits and an erase sets its sector to
FF, so a page programmed over old data without an erase reads back wrong.
A command takes effect when it is accepted and then reads busy for one
FLASH_STATUS read (three for an erase) with no delay. Tests can make an
erase of chosen sectors do nothing or make the flash stay busy. A program
or erase into a flash that stays busy ends at its last busy read with done,
error and timed out, with 0x03 in bits 15:8. The engine then refuses every
write to FLASH_CMD, FLASH_ADDR and the page buffer and counts the
refusals, and each FLASH_STATUS read stands for one status read of the
flash. Timed out clears at the first such read after the test has made the
flash ready, or by itself after a given number of reads, and error stays
until the next accepted command. This is the engine of release 1.3, which
the fake has even while VERSION reads 1.2. With ``timed_out_state=False``
it behaves as the engine of release 1.2, without bit 4.

The slot images of the tests come from ``host/tests/images.py``, which
builds an uncompressed LFE5U-85F bitstream with every CRC16 in place and
lays it out as ``ecpmulti`` does. Built from the frames of an ``ecppack``
bitstream of an empty design, it gave that bitstream byte for byte, and its
slot image equalled the first 1,927,951 bytes of the flash image that
``ecpmulti`` made of that bitstream with a fallback at 0x400000, BOOTADDR
and every CRC16 included. These comparisons were run by hand with the
machine image's ``ecppack`` and ``ecpmulti`` and are not part of the tests.
The tests use random frames instead, with no block RAM (7,532 pages) or
with 102 as in the design (the full-size image). The image check takes nothing shorter
than all 13,294 frames, so every update test writes at least 7,532 pages,
and most of them leave out the read-back or the busy reads to stay short.

The target fails when a test fails or errs, when a test module cannot be
imported, when the tool cannot be built, and when no test runs. Each test
runs in a Python process of its own, up to eight side by side
(``host/tests/run_parallel.py``), because the update tests each write a
full-size image. Run one after another, the 124 tests took 128.1 s (2 min 9
s of wall time for the target) on commit e6c0209, with a Verilator build and
the flash engine bench running beside them on 15 cores. Side by side they
took 26 s on commit ecec3c3, with four place-and-route seeds running. ``test_flash`` has 39 of
them and ``test_flash_image``, the tests of the image check, 16, which
took 10.0 s alone on commit 613e432. In the run of commit e6c0209 the
full-size slot image took 13.4 s. That test leaves out the busy read after a
program and a page read, so that each program costs one request and each
page one request to read back (17,053 requests with page 1 programmed
twice). The 123 tests of commit 613e432 took 82.9 and 85.1 s at a load
average of 10 to 26. The 97 tests of commit 9022d8b, with bitstreams of at most
2,228,224 bytes and most update tests on two or three sectors, took 28.0 and
35.9 s at a load average of 6 to 7. The 128 tests of commit 606a7a1, 43 of
them in ``test_flash``, took 108.7 s two at a time (``make client-test
CLIENT_JOBS=2``, 1 min 56 s for the target with the model library built
first) at a load average of 16 to 29. The four tests of programs of unknown
outcome took 7.0 to 12.3 s each, the one that runs the read-back the
longest.

Nine faults planted in a copy of the package were each seen to fail a test
of ``test_flash``: no comparison of the read-back, no USERCODE check, no
IDCODE check, no release check of the manifest, an erase that starts at
sector 1, no release check of ``set_phase_steps``, the command's settle check
left out and a busy FLASH_STATUS taken as idle (all on commit fe8c0f2), and
no hint to run a failed update again (commit 9022d8b).

Eight more were planted on commit 613e432, after the move to slot images,
and each failed the test named: the pages programmed in plain ascending
order (``test_full_size_image``), the page held back taken as that of the
preamble's first byte (``test_preamble_across_a_page_boundary``), no check
of ``slot_bytes`` and ``slot_sha256`` (``test_size_and_digest_refused``), no
check against the manifest's bitstream (``test_plain_bitstream_refused``),
``check_slot`` called without the USERCODE
(``test_different_usercode_refused``), a time-out raised as a plain
``FlashError`` (both time-out tests and ``test_flash_fault_reported``), a
command of unknown outcome sent again whatever FLASH_STATUS shows
(``test_unknown_outcome_of_a_command_that_timed_out``), and timed out taken
as ready before a command (``test_update_waits_while_timed_out``).

Two more were planted on commit e6c0209, when the preamble's page came to be
programmed twice. The order of commit a6bfe54, with page 1 once and last,
failed ``test_full_size_image`` and both tests of a preamble near a page
boundary. The new order without BD B3 held in the first program failed
those three and ``test_time_out_in_program_stops_the_update``, which finds
the preamble in the slot after a time-out at the 20th program.

Two more were planted on commit 606a7a1, where a program of unknown outcome
came to be read back first. The client of the commit before it, which sent
every such program again, failed all four new tests: both tests of a lost
reply with page 1 programmed three times, and both tests of a program cut
before it ran for want of the read of page 1. A client that takes every
program of unknown outcome as done, whatever the page holds, failed both
tests of a cut program: page 1 was programmed once after the first program
was cut, and the flash lacked BD B3 after the second was.

Two faults planted in the phase step code were each seen to fail a test of
``test_controller``: a refused phase step write raised as a plain
``BusError``, and turns truncated to a word instead of rounded. Two faults
planted in the client were each seen to fail a test of ``test_client``: a block that came back not ready sent again from its first
segment instead of its first segment not queued, and a block reply accepted
whatever its count.

Running against the RTL
=======================

``make client-rtl`` runs one session of the installed package against the
full design under Verilator, through the client's own socket code. The
testbench top ``client_top`` bridges a loopback UDP socket to the PHY model
at the RGMII pins ("Testbench and cases", section "Host client at the RGMII
pins"). The target builds that simulator and ``amber_expect``, installs the
package with pip into a fresh venv (``build/tb/client/venv``), and runs
``tb/client_session.py`` with the venv's Python in isolated mode, so that
only the installed package can be imported and nothing is read from HOME.
The script starts the simulator, connects a ``Controller`` to the bridge and
runs these steps in one session:

==============  ================================================================
Step            What must hold
==============  ================================================================
bring-up        STATUS shows the reference and the PLLs locked, the dsp and sram
                blocks answer, a lost frame is re-armed and ERRORS reads 0
upload          three gates on tones 0 to 3 (ions 0 and 1), 92 segments made by
                the encoder in two segment blocks (three kind 1 requests with
                ``CLIENT_RTL_KIND=1``), each gate and the sequence in one request
                more, SEGMENTS_WRITTEN moves by 92 and every gate reads back as
                committed
play            tones and an update, conditioning of ion 1, a frame-start
                capture, ARM, the start trigger from the bench, FRAMES_STARTED
                and CAPTURE_STATUS done
capture         all 2048 samples of ions 0 and 1 equal to those of
                ``amber_expect`` on a case written from the same segment words
                (``segraw``), gates, sequence, tones and conditioning, and more
                than half of them nonzero
lost request    the bench drops the next datagram, an upload of four segments
                is sent again after the reply timeout and SEGMENTS_WRITTEN moves
                by four
lost reply      the bench drops the next reply, its retry gets the stored reply
                and SEGMENTS_WRITTEN moves by four
restart         the bench resets eth, the next conditioning write meets the new
                session, is read back and sent again
end             conditioning, SEGMENTS_WRITTEN, gates, sequence and tone
                frequencies as written, the host port's SESSION equal to the
                client's, one frame started, and two requests in flight at the
                bridge at most and at times (see below)
flash           release 1.2 or later with a build id; a program at 0x400000
                answered error with refused set and busy clear; a 782-byte
                slot image (the page of FF, a bitstream of three frames with
                the multiboot bit and USERCODE 0x5EC00C1E) and its manifest,
                written by ``update_flash`` (sector 0 erased, pages 1, 2, 3
                and 1 again programmed, the first program of page 1 with BD
                B3 at 0x00011F as FF and the last one whole, four pages read
                back equal), then read again with ``read_flash``, FF after
                the image
==============  ================================================================

Simulated time ran at 40 to 50 µs a second of wall time in the recorded
runs (``runs/client-rtl/``, runs 1 and 4), so a request of 181 reads (66 µs)
takes one to two seconds. The script therefore gives ``Client`` a first
reply timeout of 5 s, a longest one of 20 s and six attempts (``--timeout``, ``--max-timeout`` and ``--attempts``), and the
controller's waits 300 s (``--wait``). The package's own defaults are left
as they are. ``CLIENT_RTL_KIND=1`` uploads in kind 1 requests, and
``CLIENT_RTL_ARGS`` passes options to the script. The target fails on any
mismatch or failed step, on ``TB FAIL``, on a timeout, on a crash of the
simulator or the script, and when a tool, the simulator or ``amber_expect``
is missing.

Runs 4, 8 and 9 of ``runs/client-rtl/`` are the recorded runs on the RTL
with segment blocks, run 9 on the current one. Each passed with all 2048 samples
of ions 0 and 1 equal to the model, the 92 segments in two blocks, and no
retries but the two that the bench caused. Run 4 took 33.5 s for the session
and 48.9 s for the whole target, with the simulator's objects in the
compiler cache and a pip installation of about 15 s. From an empty build
folder without the cache (run 7) the target took 1 min 44.5 s. Run 6 passed
the same session with kind 1 uploads on the same RTL, and run 1 on the RTL
before segment blocks.

The in-flight check of the end step counts requests by session and sequence
number where they leave the client's socket, so a request that the client
sends again after a reply timeout is the same request. Until now the bench
counted every datagram it sent on and every reply it passed back, and the
count then depended on how the simulation and the client were scheduled
against each other. On a busy machine the simulation runs slower, a reply
can take longer than the client's reply timeout, and the request sent again
beside the next one was counted as a third request in flight (run 17 of
``runs/client-rtl/`` forces such retries and the earlier count reached 68).
In the other direction, a client held up between the two blocks of an
upload for longer than the controller takes to answer the first would show
no second request in flight. The session therefore sends ``hold reply`` to the
bench just before the first upload, and the bench holds the reply to the
first block until the second block is in flight. The check passes only when
at most two requests were in flight, two at some point, and the held reply
was released by a second request, not by the bench's 30 s limit. Its message
gives the count, the requests sent beside another, the outcome of the hold
and the client's retries, on a pass as on a failure.

The session was seen to fail on a bad input. With
``CLIENT_RTL_ARGS=--wrong-gain=61000`` the model's case gives ion 1 a gain of
61000 in place of the 60000 written, and runs 2 and 5 stopped with 1973 of
the 2048 samples of ion 1 differing. With ``CLIENT_RTL_KIND=3`` on the RTL
before segment blocks (run 3) the first block went unanswered six times and
the run ended in ``ConnectionLost``. The target takes well under three
minutes, so ``make test`` runs it after ``sim-host``.

The session does not reach a segment block that meets an sram reset, an eth
reset with a request in flight, a stale retry or a gap on the RTL. The unit
tests run those against the fake controller only.

The image check of the client takes only slot images with all 13,294
frames of the LFE5U-85F, and writing and reading back the 7,532 pages of
the smallest of them would take hours of simulation. The flash step
therefore replaces ``amber_host.flash_image.check_slot`` for the one call
with its own check of the short image (the page of FF, the comment header,
the preamble, the multiboot bit and the USERCODE), which was seen to refuse
that image with another USERCODE, without the page of FF and with the
multiboot bit clear. Every other check of ``update_flash`` runs as it is.
The image check itself runs in the unit tests only.

The flash step needs the flash engine in the RTL and the flash model on the
configuration pins of ``client_top``. Run 12 of ``runs/client-rtl/`` ran
the session on the release 1.1 RTL, without them, and the flash step
stopped at its first check with ``identity: release 1.1.0, no build id``, as
it should. On the release 1.2 RTL (``make test`` at commit 789002f) the
step passed: the identity read release 1.2.0 with the build's own BUILD_ID,
a program at 0x400000 was answered error with FLASH_STATUS 0x0004, and a
530-byte image was written into sector 0, three pages programmed and read
back equal, with FF after it. The whole session took 100.7 s of wall time
for 4,840 µs of simulated time. The model's program and erase times (20 and
60 µs) are far shorter than a real flash's, so the full-size image runs only
against the fake controller and through the engine's unit bench.

With slot images the step passed on the release 1.2 RTL (``make
client-rtl`` on commit f928f68) with the 782-byte slot image, three pages
programmed and four read back equal, in a session of 105.2 s of wall time
for 5,189.9 µs of simulated time, and 1 min 52.8 s for the whole target
with the simulator already built. From commit 251a4d1 on, the step records
the program commands as they leave the client and checks their order. It
passed there with pages 2, 3 and 1 (session 108.7 s, target 2 min 1.8 s),
and with the pages planted in plain ascending order in the installed
package it stopped at that check with ``pages 1, 2, 3 programmed in that
order``. Commit 5a2acf5 merged, without a commit, with the release 1.3 RTL
of commit bb4dbc0 (VERSION 0x00010300 and the engine with timed out) passed
the session too, with the identity read as release 1.3.0.

Since commit aa4e95c the step wants the order of "Page order" above, pages
1, 2, 3 and 1 again, and checks the bytes of each program as it leaves the
client. ``make client-rtl`` on that commit passed, with the simulator built
afresh, in 2 min 29.1 s for the target and 111.3 s for the session
(5,426.9 µs of simulated time). The same session run by hand with the
package of commit a6bfe54 installed (page 1 once and last) stopped at the order check with
``pages 2, 3, 1 programmed in that order``. No session reaches the poll
limit, so the client's handling of a time-out is tested
against the fake controller only.

``make client-rtl TB_JOBS=4`` on commit 606a7a1, whose client reads a page
back before it programs it again after an unknown outcome, passed with the
same order and bytes, in 2 min 21.8 s for the target with the simulator
built in it and 114.1 s for the session (5,404.9 µs of simulated time). The
session loses no reply of a flash command, so that read-back, too, is
tested against the fake controller only.

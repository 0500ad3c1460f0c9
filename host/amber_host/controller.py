"""Gate library upload, arming, tones, updates, conditioning, capture and flash updates."""
import logging
import os
import time
from dataclasses import dataclass, field

from . import registers as reg
from .client import BusError, Client, ClientError
from .flash import (
    FIRST_RELEASE_WITH_FLASH, PAGE_BYTES, PREAMBLE, SECTOR_BYTES, SLOT_FIRST, FlashError, FlashMismatch,
    FlashTimeout, check_slot_image, load_manifest, release_text,
)
from .protocol import SEGMENTS_PER_BLOCK, SEGMENTS_PER_REQUEST, BusStatus, SegmentBlock, read, write
from .segments import Cubic, Segment, checked_segment, data_words, pack_segment

log = logging.getLogger("amber_host")

GAIN_UNITY = 1 << 16
TURN = 1 << 32


class UpdateRefused(ClientError):
    def __init__(self, status):
        super().__init__("update refused: %s" % reg.UPDATE_STATUS_NAMES.get(status, "status %d" % status))
        self.status = status


class UnsupportedRelease(ClientError):
    """The controller's release lacks what the call needs. Nothing of the call was sent."""

    def __init__(self, what, needed, identity):
        super().__init__("%s need%s release %s or later, and the controller runs %s"
                         % (what, "" if what.endswith("s") else "s", release_text(needed), identity.release_name))
        self.needed = needed
        self.identity = identity


@dataclass(frozen=True)
class Identity:
    """VERSION, the release it stands for and BUILD_ID (None before release 1.2).

    release is None when VERSION reads 0x00010000 and the PHASE_STEP_A read that tells 1.0 from 1.1 came back
    not ready.
    """

    version: int
    release: tuple
    build_id: int = None

    @property
    def modified(self):
        """BUILD_ID bit 31: the image was built from a tree with uncommitted changes."""
        return self.build_id is not None and bool(self.build_id >> 31)

    @property
    def release_name(self):
        return "release 1.0 or 1.1" if self.release is None else "release %s" % release_text(self.release)

    def __str__(self):
        if self.build_id is None:
            return "%s, no build id" % self.release_name
        return "%s, build 0x%08X%s" % (self.release_name, self.build_id,
                                       " (uncommitted changes)" if self.modified else "")


@dataclass(frozen=True)
class FlashUpdate:
    """What update_flash wrote and verified."""

    jedec_id: int
    size: int
    sectors: int
    pages: int
    build_id: int
    release: tuple
    seconds: float
    programmed: int = 0
    preamble_page: int = 0


class GateRefused(ClientError):
    def __init__(self, gate, status):
        reason = "shorter than 32 samples with segments" if status == gate | 0x100 else \
            "DIR_STATUS reads 0x%03X" % status
        super().__init__("commit of gate %d refused: %s" % (gate, reason))
        self.gate = gate
        self.status = status


def phase_step_word(turns):
    """The PHASE_STEP word nearest to a phase in turns, modulo one turn (2^-32 turn per LSB)."""
    return round(turns * TURN) % TURN


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _segment_words(segment):
    if isinstance(segment, Segment):
        return pack_segment(segment)
    if isinstance(segment, tuple) and len(segment) in (2, 3) and isinstance(segment[0], Cubic):
        return pack_segment(checked_segment(*segment))
    words = tuple(segment)
    if len(words) != 4 or any(not 0 <= word < 1 << 36 for word in words):
        raise ValueError("a segment is a Segment, a (Cubic, duration) pair, a (Cubic, duration, code) triple or "
                         "four 36-bit words")
    return words


@dataclass
class Gate:
    duration: int
    tones: dict = field(default_factory=dict)    # tone -> (first segment, count)


@dataclass
class SequenceEntry:
    gate: int
    wait: int = None    # trigger input 0 to 3, or None
    last: bool = False

    def word(self):
        value = self.gate & 0xFF
        if self.wait is not None:
            value |= (1 << 8) | ((self.wait & 3) << 9)
        if self.last:
            value |= 1 << 11
        return value


class GateLibrary:
    """Segments, gates and a sequence laid out in SRAM for one upload."""

    def __init__(self, first_segment=0):
        self.segments = {}     # address -> four words
        self.gates = {}
        self.sequence = []
        self._next = first_segment

    def add_segments(self, segments):
        """Places segments at consecutive addresses; returns (first, count)."""
        first = self._next
        for segment in segments:
            if self._next >= reg.SEGMENT_ADDRESSES:
                raise ValueError("segment addresses run out")
            self.segments[self._next] = _segment_words(segment)
            self._next += 1
        return first, self._next - first

    def add_gate(self, gate, duration, tones):
        """tones maps a tone to its list of segments, each a Segment, a (Cubic, duration) pair or a
        (Cubic, duration, code) triple with code FRAME_PHASE, OFFSET_A or OFFSET_B."""
        if not 0 <= gate < reg.GATES:
            raise ValueError("gate %d is not 0 to 255" % gate)
        if not 1 <= duration < 1 << 24:
            raise ValueError("gate duration %d is not 1 to 2^24 - 1" % duration)
        entry = Gate(duration)
        for tone, segments in tones.items():
            if not 0 <= tone < reg.TONES:
                raise ValueError("tone %d is not 0 to 15" % tone)
            entry.tones[tone] = self.add_segments(segments)
        self.gates[gate] = entry
        return entry

    def add_entry(self, gate, wait=None, last=False):
        if len(self.sequence) >= reg.SEQUENCE_ENTRIES:
            raise ValueError("the sequence list holds 1024 entries")
        self.sequence.append(SequenceEntry(gate, wait, last))


class Controller:
    def __init__(self, client):
        self.client = client
        self.identity = None

    @classmethod
    def connect(cls, *args, **kwargs):
        controller = cls(Client(*args, **kwargs))
        controller.identify()
        return controller

    def close(self):
        self.client.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    # identity and status
    def identify(self):
        """Reads ID, VERSION and BUILD_ID and returns the Identity, which is also kept in self.identity."""
        outcomes = self.client.settle(self.client.execute([read(reg.ID), read(reg.VERSION), read(reg.BUILD_ID)]))
        self._check(outcomes[:2])
        if outcomes[0].data != reg.ID_VALUE:
            raise ClientError("ID reads 0x%08X, not an amber-ms controller" % outcomes[0].data)
        version = outcomes[1].data
        build = outcomes[2]
        if build.status not in (BusStatus.OK, BusStatus.ERROR):
            self._check(outcomes)

        # Releases 1.0 and 1.1 share a VERSION word, and only 1.1 decodes PHASE_STEP_A.
        if version == reg.VERSION_1_0_OR_1_1:
            probe = self.client.settle(self.client.execute([read(reg.tone_register(reg.PHASE_STEP_A, 0))]))[0]
            release = {BusStatus.OK: (1, 1, 0), BusStatus.ERROR: (1, 0, 0)}.get(probe.status)
        else:
            release = ((version >> 16) & 0xFF, (version >> 8) & 0xFF, version & 0xFF)
        self.identity = Identity(version, release, build.data if build.ok else None)
        return self.identity

    def _require(self, release, what):
        identity = self.identity
        if identity is None or identity.release is None:
            identity = self.identify()
        if identity.release is None:
            raise ClientError("%s: the controller's release is 1.0 or 1.1, and the PHASE_STEP_A read that tells "
                              "them apart is not answered ok or error" % what)
        if identity.release < release:
            raise UnsupportedRelease(what, release, identity)

    def status(self):
        names = ["STATUS", "ERRORS", "DSP_STATUS", "PREFETCH_STATUS", "SEGMENTS_WRITTEN", "FRAMES_STARTED",
                 "TRIGGER_REFUSED", "TONE_ERRORS", "UNDERRUN", "UPD_DISCARDED", "CAPTURE_STATUS", "REF_COUNT"]
        values = self.client.read_many([getattr(reg, name) for name in names])
        return dict(zip(names, values))

    def host_port(self, count=16):
        """Raw words of block 6, or None when this controller has no host port block."""
        outcomes = self.client.settle(self.client.execute([read(reg.HOST_PORT_BLOCK + k) for k in range(count)]))
        if outcomes and outcomes[0].status == BusStatus.ERROR:
            return None
        return [outcome.data if outcome.ok else None for outcome in outcomes]

    # segments and tables
    def upload_segments(self, segments, blocks=True):
        """segments maps a segment address to its words, sent with two requests in flight.

        With blocks set each request is a segment block of up to 72
        consecutive segments (kind 3), otherwise up to 36 segments in
        SEG_ADDR and SEG_DATA writes (kind 1).
        """
        if any((_segment_words(words)[0] >> 32) & 0xF for words in segments.values()):
            self._require((1, 1, 0), "segments with codes 1 and 2")
        runs = []
        limit = SEGMENTS_PER_BLOCK if blocks else SEGMENTS_PER_REQUEST
        for address in sorted(segments):
            if runs and address == runs[-1][-1][0] + 1 and len(runs[-1]) < limit:
                runs[-1].append((address, segments[address]))
            else:
                runs.append([(address, segments[address])])
        if blocks:
            self._upload_blocks([SegmentBlock(run[0][0], tuple(data_words(_segment_words(words)) for _, words in run))
                                 for run in runs])
            return
        requests = []
        for run in runs:
            accesses = [write(reg.SEG_ADDR, run[0][0])]
            for _, words in run:
                accesses.extend(write(reg.SEG_DATA0 + k, data) for k, data in enumerate(data_words(_segment_words(words))))
            requests.append(accesses)
        self._check(self.client.settle(self.client.execute_requests(requests, pipelined=True)))

    def _upload_blocks(self, blocks):
        # Segment writes are posted, so a block of unknown outcome is sent again whole. A not-ready
        # block goes on from its first segment not queued once sram is out of reset.
        for _ in range(self.client.readback_attempts):
            again = []
            waiting = False
            for outcome in self.client.execute_blocks(blocks):
                if outcome.status == BusStatus.NOT_READY:
                    waiting = True
                    again.append(outcome.block.rest(outcome.queued))
                elif not outcome.ok:
                    again.append(outcome.block)
            if not again:
                return
            self.client.stats.resent_segments += sum(len(block.segments) for block in again)
            if waiting:
                self._wait_for_sram()
            blocks = again
        raise ClientError("segments from 0x%05X not queued after %d rounds" % (blocks[0].first,
                                                                             self.client.readback_attempts))

    def _wait_for_sram(self):
        for attempt in range(self.client.readback_attempts):
            held, prefetch = self.client.settle(self.client.execute([read(reg.DOMAIN_RESET), read(reg.PREFETCH_STATUS)]))
            if held.ok and held.data & reg.RESET_SRAM:
                raise BusError("sram is held in reset by DOMAIN_RESET", [held, prefetch], 1)
            if prefetch.ok:
                return
            time.sleep(self.client.readback_delay * (attempt + 1))
        raise BusError("sram still not ready", [held, prefetch], 1)

    def write_gate(self, gate, entry, check=False):
        """Commits a directory entry; with check set DIR_STATUS is read in the same request.

        Only a controller that orders block 1 reads behind the posted writes
        before them (one that takes segment blocks) shows this commit there.
        """
        words = [0] * reg.TONES
        for tone, (first, count) in entry.tones.items():
            if not 0 <= count < 1 << 14:
                raise ValueError("tone %d has %d segments, at most 16383" % (tone, count))
            words[tone] = (first << 14) | count
        accesses = [write(reg.DIR_DURATION, entry.duration)]
        accesses += [write(reg.DIR_TONE0 + tone, word) for tone, word in enumerate(words)]
        accesses.append(write(reg.DIR_COMMIT, gate))
        if check:
            accesses.append(read(reg.DIR_STATUS))
        status = self.client.transfer(accesses)[-1].data
        if check and status != gate:
            raise GateRefused(gate, status)

    def write_sequence(self, entries, start=0):
        self.client.transfer([write(reg.SEQUENCE + start + k, entry.word()) for k, entry in enumerate(entries)])

    def upload(self, library, blocks=True):
        # tables go out only after every segment reply came back ok
        self.upload_segments(library.segments, blocks)
        for gate, entry in sorted(library.gates.items()):
            self.write_gate(gate, entry, check=blocks)
        if library.sequence:
            self.write_sequence(library.sequence)

    def read_gate(self, gate):
        values = self.client.read_many([reg.DIR_DURATION_RD + gate] +
                                       [reg.DIR_TONE_RD + 16 * gate + tone for tone in range(reg.TONES)])
        tones = {tone: (word >> 14, word & 0x3FFF) for tone, word in enumerate(values[1:]) if word & 0x3FFF}
        return Gate(values[0], tones)

    # arming and the start trigger
    def arm(self, repeat=False):
        self.client.write(reg.ARM, 1 | (2 if repeat else 0))

    def wait_armed(self, timeout=1.0, poll=0.001):
        return self._wait_for(reg.STATUS, lambda value: value & reg.STATUS_ARMED, timeout, poll)

    def trigger_counts(self):
        started, refused = self.client.read_many([reg.FRAMES_STARTED, reg.TRIGGER_REFUSED])
        return started, refused

    def wait_started(self, frames_before, timeout=1.0, poll=0.001):
        """Waits until FRAMES_STARTED has moved past frames_before."""
        return self._wait_for(reg.FRAMES_STARTED, lambda value: (value - frames_before) & 0xFFFFFFFF, timeout, poll)

    def abort(self):
        self.client.write(reg.ABORT, 1)

    def rearm(self):
        self.client.write(reg.REARM, 1)

    def clear_errors(self):
        self.client.write_many([(reg.ERRORS, 0xFFFFFFFF), (reg.TONE_ERRORS, 0xFFFFFFFF), (reg.UNDERRUN, 0xFFFF)])

    # tones and updates
    def set_tone(self, tone, ftw, start_phase=0, drift_sign=0):
        if drift_sign not in (0, 1, -1):
            raise ValueError("drift sign is 0, 1 or -1")
        self.client.write_many([
            (reg.tone_register(reg.FTW_LO, tone), ftw & 0xFFFFFFFF),
            (reg.tone_register(reg.FTW_HI, tone), (ftw >> 32) & 0xFFFF),
            (reg.tone_register(reg.START_PHASE, tone), start_phase & 0xFFFFFFFF),
            (reg.tone_register(reg.DRIFT_SIGN, tone), {0: 0, 1: 1, -1: 3}[drift_sign]),
        ])

    def set_phase_steps(self, tone, step_a, step_b, turns=False):
        """Writes PHASE_STEP_A and PHASE_STEP_B of a tone in one request.

        The steps are raw 32-bit words (negative values taken modulo 2^32), or phases in turns with
        turns set. The controller takes them only while it shows neither armed nor playing, and a
        refusal raises PhaseStepRefused.
        """
        if not 0 <= tone < reg.TONES:
            raise ValueError("tone %d is not 0 to 15" % tone)
        self._require((1, 1, 0), "phase steps")
        words = []
        for name, value in (("step_a", step_a), ("step_b", step_b)):
            if turns:
                words.append(phase_step_word(value))
            elif isinstance(value, int) and -TURN < value < TURN:
                words.append(value % TURN)
            else:
                raise ValueError("%s = %r is not a 32-bit word" % (name, value))
        self.client.write_many([(reg.tone_register(reg.PHASE_STEP_A, tone), words[0]),
                                (reg.tone_register(reg.PHASE_STEP_B, tone), words[1])])

    def phase_steps(self, tone, turns=False):
        """PHASE_STEP_A and PHASE_STEP_B of a tone, as words or with turns set as phases from 0 to 1."""
        self._require((1, 1, 0), "phase steps")
        words = self.client.read_many([reg.tone_register(reg.PHASE_STEP_A, tone),
                                       reg.tone_register(reg.PHASE_STEP_B, tone)])
        return tuple(word / TURN for word in words) if turns else tuple(words)

    def frame_time(self):
        # reading the low half latches the high half, so both go in one request in this order
        low, high = [outcome.data for outcome in self.client.transfer([read(reg.FRAME_TIME_LO),
                                                                        read(reg.FRAME_TIME_HI)])]
        return (high << 32) | low

    def submit_update(self, at=None, ftw=False, delta0=None, rate=None):
        """Queues an update for frame time `at`, or as soon as possible when at is None."""
        fields = (reg.FIELD_FTW if ftw else 0) | (reg.FIELD_DELTA0 if delta0 is not None else 0) | \
            (reg.FIELD_RATE if rate is not None else 0) | (reg.FIELD_ASAP if at is None else 0)
        pairs = []
        if at is not None:
            pairs += [(reg.UPD_TIME_LO, at & 0xFFFFFFFF), (reg.UPD_TIME_HI, (at >> 32) & 0xFFFF)]
        if delta0 is not None:
            pairs += [(reg.UPD_DELTA0_LO, delta0 & 0xFFFFFFFF), (reg.UPD_DELTA0_HI, (delta0 >> 32) & 0xFFFF)]
        if rate is not None:
            pairs.append((reg.UPD_RATE, rate & 0xFFFFFFFF))
        pairs += [(reg.UPD_FIELDS, fields), (reg.UPD_SUBMIT, 1)]
        outcomes = self.client.settle(self.client.execute([write(address, data) for address, data in pairs]))
        submit = outcomes[-1]
        if submit.ok:
            return
        self._check(outcomes[:-1])
        if submit.status != BusStatus.ERROR:
            self._check(outcomes)
        status = self.client.read(reg.UPD_STATUS)
        if submit.repeated and status == 3:
            # a copy of a queued update is refused by the spacing rule, so the first one was queued
            log.info("update sent again after an unknown outcome was already queued")
            return
        raise UpdateRefused(status)

    # conditioning
    def set_conditioning(self, ion, gain_i=GAIN_UNITY, gain_q=GAIN_UNITY, skew=0, offset_i=0, offset_q=0):
        for name, value, bits in (("gain_i", gain_i, 18), ("gain_q", gain_q, 18), ("skew", skew, 18),
                                  ("offset_i", offset_i, 16), ("offset_q", offset_q, 16)):
            if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
                raise ValueError("%s = %d does not fit %d bits signed" % (name, value, bits))
        self.client.write_many([
            (reg.ion_register(reg.GAIN_I, ion), gain_i & 0x3FFFF),
            (reg.ion_register(reg.GAIN_Q, ion), gain_q & 0x3FFFF),
            (reg.ion_register(reg.SKEW, ion), skew & 0x3FFFF),
            (reg.ion_register(reg.OFFSET_I, ion), offset_i & 0xFFFF),
            (reg.ion_register(reg.OFFSET_Q, ion), offset_q & 0xFFFF),
        ])

    def conditioning(self, ion):
        values = self.client.read_many([reg.ion_register(base, ion) for base in
                                        (reg.GAIN_I, reg.GAIN_Q, reg.SKEW, reg.OFFSET_I, reg.OFFSET_Q)])
        return tuple(_signed(value, bits) for value, bits in zip(values, (18, 18, 18, 16, 16)))

    # capture
    def capture(self, at_frame=False):
        self.client.write(reg.CAPTURE_CTRL, reg.CAPTURE_AT_FRAME if at_frame else reg.CAPTURE_NOW)

    def wait_capture(self, timeout=1.0, poll=0.001):
        return self._wait_for(reg.CAPTURE_STATUS,
                              lambda value: value & reg.CAPTURE_DONE and not value & reg.CAPTURE_BUSY, timeout, poll)

    def read_capture(self, ion, samples=reg.CAPTURE_DEPTH):
        """The captured samples of an ion as (I, Q) pairs of 16-bit signed integers."""
        if not 0 <= ion < reg.IONS or not 0 < samples <= reg.CAPTURE_DEPTH:
            raise ValueError("ion 0 to 7 and 1 to 2048 samples")
        words = self.client.read_many([reg.capture_address(ion, k) for k in range(samples)])
        return [(_signed(word, 16), _signed(word >> 16, 16)) for word in words]

    # configuration flash
    def update_flash(self, image, manifest, progress=None, poll=0.001, busy_limit=10.0):
        """Writes a slot image into the flash's update slot and reads it back.

        image is amber.slot.bin as bytes or a path, and manifest the flow's amber.manifest.json as a dict or a
        path. Every check of the image and the manifest comes before the first request. The update always
        starts at the slot's first sector, so an update that ended in an exception is simply run again.
        progress(stage, done, total) is called after each sector, each step of the program order (the pages
        holding the preamble come twice) and each page read back, with stage "erase", "program" or "verify".
        Raises ImageRefused, UnsupportedRelease, FlashError, FlashTimeout (a program or erase that reached the
        engine's poll limit, which stops the update) or FlashMismatch (the first differing byte of the
        read-back).
        """
        if isinstance(image, (str, os.PathLike)):
            with open(image, "rb") as file:
                image = file.read()
        if isinstance(manifest, (str, os.PathLike)):
            manifest = load_manifest(manifest)
        image = bytes(image)
        slot, described = check_slot_image(image, manifest)
        self._require(FIRST_RELEASE_WITH_FLASH, "flash updates")
        started = time.monotonic()
        report = progress or (lambda stage, done, total: None)

        self._flash_ready(poll, busy_limit)
        jedec_id = self.flash_id(poll, busy_limit)

        sectors = -(-len(image) // SECTOR_BYTES)
        for sector in range(sectors):
            self._flash_command([], reg.FLASH_ERASE, SLOT_FIRST + sector * SECTOR_BYTES, poll, busy_limit)
            report("erase", sector + 1, sectors)

        # Pages go in ascending with BD B3 of the preamble left erased, then every page holding one of those
        # bytes is programmed again whole, the page of the last byte last. A program cut at any byte then
        # leaves no preamble in front of an incomplete image, because the second programs change only those
        # bytes. The leading FF FF read the same as erased flash and need no second program.
        preamble = image.index(PREAMBLE, slot.image.offset)
        held = [preamble + k for k, value in enumerate(PREAMBLE) if value != 0xFF]
        again = sorted({address // PAGE_BYTES for address in held})
        pages = -(-len(image) // PAGE_BYTES)
        padded = image + b"\xff" * (pages * PAGE_BYTES - len(image))
        masked = bytearray(padded)
        for address in held:
            masked[address] = 0xFF
        order = [(page, masked) for page in range(pages)] + [(page, padded) for page in again]
        programmed = 0
        for count, (page, source) in enumerate(order, 1):
            data = source[page * PAGE_BYTES:(page + 1) * PAGE_BYTES]
            if data.count(0xFF) != PAGE_BYTES:
                words = [int.from_bytes(data[4 * k:4 * k + 4], "little") for k in range(reg.FLASH_BUFFER_WORDS)]
                self._flash_command([(reg.FLASH_BUFFER + k, word) for k, word in enumerate(words)],
                                    reg.FLASH_PROGRAM, SLOT_FIRST + page * PAGE_BYTES, poll, busy_limit,
                                    page=bytes(data))
                programmed += 1
            report("program", count, len(order))

        for page in range(pages):
            address = SLOT_FIRST + page * PAGE_BYTES
            status, data = self._flash_read_page(address, poll, busy_limit)
            expected = padded[page * PAGE_BYTES:(page + 1) * PAGE_BYTES]
            if data != expected:
                offset = next(k for k in range(PAGE_BYTES) if data[k] != expected[k])
                raise FlashMismatch(address + offset, expected[offset], data[offset], status)
            report("verify", page + 1, pages)
        return FlashUpdate(jedec_id, len(image), sectors, pages, described.build_id, described.release,
                           time.monotonic() - started, programmed, again[-1])

    def flash_id(self, poll=0.001, busy_limit=10.0):
        """The flash's JEDEC ID (manufacturer 23:16, type 15:8, capacity 7:0)."""
        self._require(FIRST_RELEASE_WITH_FLASH, "the flash engine")
        self._flash_ready(poll, busy_limit)
        self._flash_command([], reg.FLASH_READ_ID, 0, poll, busy_limit)
        jedec_id = self.client.read(reg.FLASH_ID) & 0xFFFFFF
        if jedec_id in (0, 0xFFFFFF):
            raise FlashError("JEDEC ID reads 0x%06X, no flash answers" % jedec_id)
        return jedec_id

    def read_flash(self, address, length, poll=0.001, busy_limit=10.0):
        """length bytes of the flash from address, read a page at a time."""
        self._require(FIRST_RELEASE_WITH_FLASH, "the flash engine")
        if not 0 <= address < address + length <= 1 << 24:
            raise ValueError("0x%X bytes from 0x%06X do not lie in the 16 MB flash" % (length, address))
        self._flash_ready(poll, busy_limit)
        first = address - address % PAGE_BYTES
        data = b""
        for page in range(first, address + length, PAGE_BYTES):
            data += self._flash_read_page(page, poll, busy_limit)[1]
        return data[address - first:address - first + length]

    def _flash_read_page(self, address, poll, busy_limit):
        buffer = [read(reg.FLASH_BUFFER + k) for k in range(reg.FLASH_BUFFER_WORDS)]
        status, words = self._flash_command([], reg.FLASH_READ_PAGE, address, poll, busy_limit, buffer)
        return status, b"".join(word.to_bytes(4, "little") for word in words)

    def _flash_command(self, writes, code, address, poll, busy_limit, reads=(), page=None):
        # FLASH_ADDR, the buffer words and FLASH_CMD go in one request, followed by the first FLASH_STATUS
        # poll and its extra reads. After an unknown outcome the writes are sent again once the engine is
        # idle. They are not sent again when the lost command may have reached the poll limit, because
        # the flash is then still busy.
        #
        # A program of unknown outcome is sent again only when a read of its page differs from page, the
        # bytes it writes. The preamble's page is already programmed twice in every update, and a third
        # program of it would go past what the flash must allow between erases.
        accesses = [write(reg.FLASH_ADDR, address)] + [write(target, data) for target, data in writes]
        accesses.append(write(reg.FLASH_CMD, code))
        polls = [read(reg.FLASH_STATUS), *reads]
        for _ in range(self.client.readback_attempts):
            outcomes = self.client.execute(accesses + polls)
            failed = next((outcome for outcome in outcomes[:len(accesses)] if not outcome.ok), None)
            if failed is None:
                break
            if failed.status in (BusStatus.ERROR, BusStatus.NOT_READY):
                status = self.client.read(reg.FLASH_STATUS)
                if status & reg.FLASH_TIMED_OUT:
                    raise FlashTimeout("%s refused: the engine is timed out and the flash still busy, "
                                       "FLASH_STATUS 0x%04X" % (self._flash_what(code, address), status),
                                       status, address)
                raise FlashError("%s answered %s, FLASH_STATUS 0x%04X" % (
                    failed.access, failed.status.name.lower().replace("_", " "), status), status)
            # Error can be left from an earlier update until the next accepted command, but a program or
            # erase always follows this update's own read ID.
            status, _ = self._flash_idle(poll, busy_limit)
            if status & reg.FLASH_TIMED_OUT or status & reg.FLASH_ERROR and code in (reg.FLASH_PROGRAM,
                                                                                    reg.FLASH_ERASE):
                self._flash_ended(status, code, address)
            if page is not None:
                status, held = self._flash_read_page(address, poll, busy_limit)
                if held == page:
                    log.info("%s of unknown outcome reads back as programmed; not sent again",
                             self._flash_what(code, address))
                    return status, []
                log.info("%s of unknown outcome reads back otherwise; sending it again",
                         self._flash_what(code, address))
            self.client.stats.rewrites += 1
        else:
            raise FlashError("flash command %d still of unknown outcome after %d attempts"
                             % (code, self.client.readback_attempts))
        first = outcomes[len(accesses):]
        if all(outcome.ok for outcome in first) and not first[0].data & reg.FLASH_BUSY:
            status, values = first[0].data, [outcome.data for outcome in first[1:]]
        else:
            status, values = self._flash_idle(poll, busy_limit, reads)
        self._flash_ended(status, code, address)
        return status, values

    def _flash_idle(self, poll, busy_limit, reads=()):
        # Extra reads ride along with each FLASH_STATUS read and are valid once busy is clear. A page
        # takes about a millisecond, so the first 10 ms are polled back to back.
        started = time.monotonic()
        while True:
            values = [outcome.data for outcome in self.client.transfer([read(reg.FLASH_STATUS), *reads])]
            if not values[0] & reg.FLASH_BUSY:
                return values[0], values[1:]
            waited = time.monotonic() - started
            if waited > busy_limit:
                raise FlashError("FLASH_STATUS still busy after %.1f s" % busy_limit, values[0])
            if waited > 0.01:
                time.sleep(poll)

    def _flash_ready(self, poll, busy_limit):
        # before an operation: busy clear, and the engine no longer timed out from an earlier command
        started = time.monotonic()
        while True:
            status, _ = self._flash_idle(poll, busy_limit)
            if not status & reg.FLASH_TIMED_OUT:
                return status
            if time.monotonic() - started > busy_limit:
                raise FlashTimeout("the flash engine is timed out and the flash still busy after %.1f s, "
                                   "FLASH_STATUS 0x%04X" % (busy_limit, status), status)
            time.sleep(poll)

    @staticmethod
    def _flash_what(code, address):
        if code == reg.FLASH_ERASE:
            return "erase of sector %d (0x%06X)" % (address // SECTOR_BYTES, address)
        if code == reg.FLASH_PROGRAM:
            return "program of page 0x%04X (0x%06X)" % (address // PAGE_BYTES, address)
        if code == reg.FLASH_READ_PAGE:
            return "read of page 0x%04X (0x%06X)" % (address // PAGE_BYTES, address)
        return "flash command %d" % code

    def _flash_ended(self, status, code, address):
        if status & (reg.FLASH_ERROR | reg.FLASH_TIMED_OUT):
            raise FlashTimeout("%s reached the engine's poll limit: the flash stayed busy, FLASH_STATUS 0x%04X"
                               % (self._flash_what(code, address), status), status, address)
        if status & reg.FLASH_REFUSED or not status & reg.FLASH_DONE:
            raise FlashError("%s ended with FLASH_STATUS 0x%04X" % (self._flash_what(code, address), status),
                             status)

    # helpers
    def _wait_for(self, address, condition, timeout, poll):
        deadline = time.monotonic() + timeout
        while True:
            value = self.client.read(address)
            if condition(value):
                return value
            if time.monotonic() > deadline:
                raise TimeoutError("0x%05X reads 0x%08X after %.3f s" % (address, value, timeout))
            time.sleep(poll)

    @staticmethod
    def _check(outcomes):
        for index, outcome in enumerate(outcomes):
            if not outcome.ok:
                raise BusError("%s: %s" % (outcome.access, outcome.status.name.lower().replace("_", " ")),
                               outcomes, index)

"""Identity, release gating, the slot image checks and flash updates on the fake controller."""
import contextlib
import io
import json
import logging
import os
import sys
import tempfile
import threading
import time
import unittest

from amber_host import (
    OFFSET_A, BusError, Client, ConnectionLost, Controller, Cubic, FlashMismatch, FlashTimeout, GateLibrary,
    ImageRefused, UnsupportedRelease, registers as reg,
)
from amber_host.__main__ import main
from amber_host.flash import PAGE_BYTES, SECTOR_BYTES
from amber_host.flash_image import IDCODE, PREAMBLE, ImageError, parse_bitstream
from fake_controller import FakeController
from images import bitstream, full_slot_image, manifest_for, slot_image

logging.getLogger("amber_host").setLevel(logging.ERROR)

# 2,164,161 bytes of bitstream behind the page of FF, less the four FF after ISC_PROGRAM_DONE
FULL_SIZE = 2_164_413
FULL_PAGES = 8455
SMALL_PAGES = 7532

_images = {}


def small_image(usercode=0x0BADF00D, seed=2, **options):
    """A slot image without block RAM, the smallest the image check takes: 7,532 pages in 30 sectors."""
    key = (usercode, seed, tuple(sorted(options.items())))
    if key not in _images:
        _images[key] = slot_image(usercode, seed=seed, **options)
    return _images[key]


def plain_of(usercode=0x0BADF00D, seed=2):
    """The ecppack output that small_image was made from."""
    return bitstream(usercode, seed=seed)


class Programmed(Exception):
    """Raised from the progress callback to end an update at its first read-back."""


def stop_at_verify(stage, done, total):
    if stage == "verify":
        raise Programmed()


def quick(fake):
    # pages end without busy, so that each costs one request to program and one to read back
    fake.bus.engine.busy_reads.update({reg.FLASH_PROGRAM: 0, reg.FLASH_READ_PAGE: 0})


class FakeTest(unittest.TestCase):
    release = "1.2"

    def setUp(self):
        self.fake = FakeController(0x00C0FFEE, 0x0100, release=self.release)
        self.controller = Controller.connect(*self.fake.address, timeout=0.02, max_timeout=0.1,
                                             readback_delay=0.001)

    def tearDown(self):
        self.controller.close()
        self.fake.close()


class Identify(unittest.TestCase):
    def identity(self, release, build_id=0x1D2C3B4A):
        fake = FakeController(release=release)
        fake.bus.build_id = build_id
        try:
            with Controller.connect(*fake.address, timeout=0.02, max_timeout=0.1) as amber:
                return amber.identity
        finally:
            fake.close()

    def test_release_1_0(self):
        identity = self.identity("1.0")
        self.assertEqual((identity.version, identity.release, identity.build_id), (0x00010000, (1, 0, 0), None))
        self.assertEqual(str(identity), "release 1.0.0, no build id")

    def test_release_1_1(self):
        identity = self.identity("1.1")
        self.assertEqual((identity.version, identity.release, identity.build_id), (0x00010000, (1, 1, 0), None))

    def test_release_1_2(self):
        identity = self.identity("1.2")
        self.assertEqual((identity.version, identity.release, identity.build_id), (0x00010200, (1, 2, 0), 0x1D2C3B4A))
        self.assertFalse(identity.modified)
        identity = self.identity("1.2", 0x9D2C3B4A)
        self.assertTrue(identity.modified)
        self.assertEqual(str(identity), "release 1.2.0, build 0x9D2C3B4A (uncommitted changes)")

    def test_dsp_in_reset_leaves_1_0_and_1_1_undecided(self):
        fake = FakeController(release="1.1")
        fake.bus.registers[reg.DOMAIN_RESET] = reg.RESET_DSP
        try:
            with Controller.connect(*fake.address, timeout=0.02, max_timeout=0.1) as amber:
                self.assertIsNone(amber.identity.release)
                self.assertEqual(str(amber.identity), "release 1.0 or 1.1, no build id")
                fake.bus.registers[reg.DOMAIN_RESET] = 0
                amber.set_phase_steps(1, 5, 6)
                self.assertEqual(amber.identity.release, (1, 1, 0))
        finally:
            fake.close()

    def test_identify_command(self):
        fake = FakeController(release="1.2")
        output = io.StringIO()
        try:
            with contextlib.redirect_stdout(output):
                status = main(["--address", fake.address[0], "--port", str(fake.address[1]), "--timeout", "0.02",
                               "identify"])
        finally:
            fake.close()
        self.assertEqual((status, output.getvalue()), (0, "release 1.2.0, build 0x1D2C3B4A\n"))


class Release10(FakeTest):
    release = "1.0"

    def test_phase_steps_raise_before_anything_is_sent(self):
        executed = self.fake.port.executed
        with self.assertRaises(UnsupportedRelease) as raised:
            self.controller.set_phase_steps(0, 1, 2)
        self.assertIn("release 1.1.0 or later", str(raised.exception))
        with self.assertRaises(UnsupportedRelease):
            self.controller.phase_steps(0)
        self.assertEqual(self.fake.port.executed, executed)

    def test_segments_with_codes_raise_before_anything_is_sent(self):
        library = GateLibrary(first_segment=0x40)
        library.add_gate(1, 256, {0: [(Cubic(1000.0), 128), (Cubic(2000.0), 128, OFFSET_A)]})
        executed = self.fake.port.executed
        for blocks in (True, False):
            with self.assertRaises(UnsupportedRelease):
                self.controller.upload(library, blocks=blocks)
        self.assertEqual(self.fake.port.executed, executed)
        self.assertEqual(self.fake.bus.segments_written, 0)

        plain = GateLibrary(first_segment=0x40)
        plain.add_gate(1, 256, {0: [(Cubic(1000.0), 256)]})
        self.controller.upload(plain)
        self.assertEqual(self.fake.bus.segments_written, 1)

    def test_flash_update_raises(self):
        image = small_image()
        executed = self.fake.port.executed
        with self.assertRaises(UnsupportedRelease):
            self.controller.update_flash(image, manifest_for(image, 0x0BADF00D))
        self.assertEqual(self.fake.port.executed, executed)


class Release11(FakeTest):
    release = "1.1"

    def test_phase_steps_taken_and_flash_refused(self):
        self.controller.set_phase_steps(3, 7, 8)
        self.assertEqual(self.controller.phase_steps(3), (7, 8))
        image = small_image()
        with self.assertRaises(UnsupportedRelease) as raised:
            self.controller.update_flash(image, manifest_for(image, 0x0BADF00D))
        self.assertIn("release 1.2.0 or later", str(raised.exception))


class Bitstreams(unittest.TestCase):
    def test_parse(self):
        image = plain_of(0x89ABCDEF)
        parsed = parse_bitstream(image)
        self.assertEqual((parsed.offset, parsed.idcode, parsed.usercode, parsed.multiboot),
                         (3, IDCODE, 0x89ABCDEF, False))
        self.assertEqual(parsed.end, len(image) - 4)
        # without the comment header
        start = image.index(PREAMBLE)
        self.assertEqual(parse_bitstream(image[start:]).usercode, 0x89ABCDEF)

    def test_malformed(self):
        image = plain_of()
        start = image.index(PREAMBLE)
        usercode = image.index(b"\xc2\x80\x00\x00")
        cases = {
            "empty": b"",
            "no preamble": image[:start] + image[start + 4:],
            "truncated": image[:start + 5000],
            "no usercode": image[:usercode] + b"\xff" * 10 + image[usercode + 10:],
            "compressed": image[:start + 8] + b"\x02\x00\x00\x00" + image[start + 12:],
            "frames before the id": image[:start + 12] + b"\xff" * 8 + image[start + 20:],
        }
        for name, data in cases.items():
            with self.subTest(name), self.assertRaises(ImageError):
                parse_bitstream(data)


class FlashUpdate(FakeTest):
    def update(self, image, manifest=None, **options):
        if manifest is None:
            manifest = manifest_for(image, parse_bitstream(image, PAGE_BYTES).usercode)
        return self.controller.update_flash(image, manifest, **options)

    def flash_holds(self, image):
        return self.fake.bus.flash.read(0, len(image)) == image

    def programs(self):
        return [address for code, address in self.fake.bus.engine.commands if code == reg.FLASH_PROGRAM]

    def assert_refused(self, image, manifest, text):
        executed = self.fake.port.executed
        with self.assertRaises(ImageRefused) as raised:
            self.controller.update_flash(image, manifest)
        self.assertIn(text, str(raised.exception))
        self.assertEqual(self.fake.port.executed, executed)
        self.assertEqual(self.fake.bus.engine.commands, [])

    def test_full_size_image(self):
        quick(self.fake)
        image = full_slot_image(0x2468ACE0)
        preamble = image.index(PREAMBLE)
        flash = self.fake.bus.flash
        program = flash.program
        sent = []
        seen = []

        def watch(address, data):
            program(address, data)
            sent.append((address, bytes(data)))
            seen.append(flash.read(preamble, 4))

        flash.program = watch
        stages = {}

        def progress(stage, done, total):
            stages[stage] = (done, total)

        result = self.update(image, progress=progress)
        self.assertTrue(self.flash_holds(image))
        self.assertEqual((result.size, result.sectors, result.pages), (FULL_SIZE, 34, FULL_PAGES))
        self.assertEqual((result.build_id, result.release, result.jedec_id), (0x2468ACE0, (1, 3, 0), 0xEF4018))
        self.assertEqual(stages, {"erase": (34, 34), "program": (FULL_PAGES + 1, FULL_PAGES + 1),
                                  "verify": (FULL_PAGES, FULL_PAGES)})
        commands = self.fake.bus.engine.commands
        self.assertEqual(commands[0], (reg.FLASH_READ_ID, 0))
        self.assertEqual([address for code, address in commands if code == reg.FLASH_ERASE],
                         [sector * SECTOR_BYTES for sector in range(34)])

        # every page but the blank first one ascending, then the preamble's page again
        self.assertEqual((preamble // PAGE_BYTES, result.preamble_page), (1, 1))
        programs = self.programs()
        self.assertEqual(programs, [page * PAGE_BYTES for page in range(1, FULL_PAGES)] + [PAGE_BYTES])
        self.assertEqual(result.programmed, FULL_PAGES)
        self.assertEqual(max(flash.programs.values()), 2)
        self.assertEqual([page for page, count in flash.programs.items() if count == 2], [1])
        reads = [address for code, address in commands if code == reg.FLASH_READ_PAGE]
        self.assertEqual(reads, [page * PAGE_BYTES for page in range(FULL_PAGES)])
        self.assertEqual(commands[-len(reads) - 1], (reg.FLASH_PROGRAM, PAGE_BYTES))

        # content of each program: the image's page, BD B3 erased in the first program of page 1
        held = preamble % PAGE_BYTES + 2
        page_1 = image[PAGE_BYTES:2 * PAGE_BYTES]
        self.assertEqual(sent[0], (PAGE_BYTES, page_1[:held] + b"\xff\xff" + page_1[held + 2:]))
        self.assertEqual(sent[-1], (PAGE_BYTES, page_1))
        padded = image + b"\xff" * (FULL_PAGES * PAGE_BYTES - FULL_SIZE)
        for address, data in sent[1:-1]:
            self.assertEqual(data, padded[address:address + PAGE_BYTES], "page 0x%04X" % (address // PAGE_BYTES))

        # the slot held no preamble until the last program, which changed only BD B3
        self.assertEqual(seen, [b"\xff" * 4] * (len(programs) - 1) + [PREAMBLE])
        self.assertEqual(flash.read(FULL_SIZE, PAGE_BYTES), b"\xff" * PAGE_BYTES)
        # unittest reports on stderr, so the figure goes there to keep its place in the log
        print("\n  full-size slot image: %d bytes, %d pages written and verified in %.1f s, %d requests"
              % (FULL_SIZE, FULL_PAGES, result.seconds, self.controller.client.stats.requests), end=" ",
              file=sys.stderr)

    def preamble_at(self, header_bytes):
        # the preamble lies at 0x103 plus the comment header's length
        quick(self.fake)
        image = small_image(header=b"A" * (header_bytes - 1) + b"\x00")
        flash = self.fake.bus.flash
        program = flash.program
        seen = []

        def watch(address, data):
            program(address, data)
            seen.append(PREAMBLE in flash.read(0, 4 * PAGE_BYTES))

        flash.program = watch
        with self.assertRaises(Programmed):
            self.update(image, progress=stop_at_verify)
        self.assertTrue(self.flash_holds(image))
        self.assertEqual(seen, [False] * (len(seen) - 1) + [True])
        return image.index(PREAMBLE), self.programs(), -(-len(image) // PAGE_BYTES)

    def test_preamble_at_the_end_of_a_page(self):
        # FF FF at the end of page 1, BD B3 at the start of page 2: page 2 alone goes in again
        preamble, programs, pages = self.preamble_at(251)
        self.assertEqual(preamble, 0x1FE)
        self.assertEqual(programs[:3], [PAGE_BYTES, 2 * PAGE_BYTES, 3 * PAGE_BYTES])
        self.assertEqual(programs[-2:], [(pages - 1) * PAGE_BYTES, 2 * PAGE_BYTES])
        self.assertEqual(self.fake.bus.flash.programs[1], 1)
        self.assertEqual(self.fake.bus.flash.programs[2], 2)

    def test_preamble_across_a_page_boundary(self):
        # BD at the end of page 1 and B3 at the start of page 2: both are held in the first pass and
        # programmed again, page 2 last, and the program of page 1 alone leaves FF FF BD FF
        preamble, programs, pages = self.preamble_at(250)
        self.assertEqual(preamble, 0x1FD)
        self.assertEqual(programs[-3:], [(pages - 1) * PAGE_BYTES, PAGE_BYTES, 2 * PAGE_BYTES])
        self.assertEqual(len(programs), pages + 1)
        self.assertEqual((self.fake.bus.flash.programs[1], self.fake.bus.flash.programs[2]), (2, 2))

    def test_release_1_1_manifest_refused(self):
        image = small_image()
        self.assert_refused(image, manifest_for(image, 0x0BADF00D, "1.1.0"), "older than 1.2.0")

    def test_no_manifest_refused(self):
        image = small_image()
        self.assert_refused(image, None, "no manifest")
        self.assert_refused(image, os.path.join(tempfile.gettempdir(), "no-such-amber.manifest.json"), "no manifest")

    def test_different_usercode_refused(self):
        image = small_image(0x0BADF00D)
        self.assert_refused(image, manifest_for(image, 0x0BADF00E), "USERCODE 0x0BADF00D, expected 0x0BADF00E")

    def test_wrong_idcode_refused(self):
        image = small_image(idcode=0x41112043)
        self.assert_refused(image, manifest_for(image, 0x0BADF00D), "IDCODE 0x41112043")

    def test_plain_bitstream_refused(self):
        plain = plain_of()
        manifest = manifest_for(small_image(), 0x0BADF00D, plain=plain)
        self.assert_refused(plain, manifest, "plain bitstream (ecppack output), not a slot image")
        self.assert_refused(plain[plain.index(PREAMBLE):], manifest, "plain bitstream")
        # a manifest of release 1.2 has no slot image, and the bitstream is still named as such
        self.assert_refused(plain, {key: value for key, value in manifest.items() if not key.startswith("slot")},
                            "plain bitstream")
        # the file that the manifest gives as the bitstream, whatever its first bytes
        disguised = b"\xff" * PAGE_BYTES + plain
        self.assert_refused(disguised, manifest_for(small_image(), 0x0BADF00D, plain=disguised), "plain bitstream")

    def test_size_and_digest_refused(self):
        self.assert_refused(b"", {}, "empty")
        self.assert_refused(b"\xff" * (0x400000 + 1), {}, "the update slot holds 4194304")
        image = small_image()
        manifest = manifest_for(image, 0x0BADF00D)
        self.assert_refused(image, dict(manifest, slot_sha256="0" * 64), "another slot image")
        self.assert_refused(image, dict(manifest, slot_bytes=len(image) + 1), "another slot image")
        self.assert_refused(image + b"\xff", manifest, "another slot image")
        changed = bytearray(image)
        changed[0x40000] ^= 0x01
        self.assert_refused(bytes(changed), manifest, "another slot image")
        # a manifest that describes the changed file leaves it to the image check, which finds the CRC
        self.assert_refused(bytes(changed), manifest_for(bytes(changed), 0x0BADF00D), "CRC error")

    def test_manifest_fields_refused(self):
        image = small_image()
        manifest = manifest_for(image, 0x0BADF00D)
        self.assert_refused(image, dict(manifest, version="0x00010201"), "does not match release")
        for key in ("build_id", "slot_bytes", "slot_sha256"):
            self.assert_refused(image, {name: value for name, value in manifest.items() if name != key},
                                "no %s" % key)
        self.assert_refused(image, dict(manifest, slot_bytes=str(len(image))), "slot_bytes and slot_sha256")

    def test_interrupted_update_started_again(self):
        image = small_image()
        engine = self.fake.bus.engine
        engine.busy_reads[reg.FLASH_READ_PAGE] = 0
        programs = lambda: sum(1 for code, _ in engine.commands if code == reg.FLASH_PROGRAM)
        self.fake.add_fault("request", "drop", lambda request: programs() >= 150, count=10 ** 6)
        with self.assertRaises(ConnectionLost):
            self.update(image)
        self.assertFalse(self.flash_holds(image))
        self.assertNotIn(PREAMBLE, self.fake.bus.flash.read(0, 2 * PAGE_BYTES))
        self.fake.faults.clear()
        engine.busy, engine.remaining = True, 2
        interrupted = len(engine.commands)

        # the read-back is left out, the flash is compared directly
        with self.assertRaises(Programmed):
            self.update(image, progress=stop_at_verify)
        self.assertTrue(self.flash_holds(image))
        again = engine.commands[interrupted:]
        self.assertEqual(again[0], (reg.FLASH_READ_ID, 0))
        self.assertEqual([address for code, address in again if code == reg.FLASH_ERASE],
                         [sector * SECTOR_BYTES for sector in range(30)])
        self.assertEqual(len([code for code, _ in again if code == reg.FLASH_PROGRAM]), SMALL_PAGES)

    def program_of(self, request, page):
        accesses = request.accesses
        return any(access.write and access.address == reg.FLASH_CMD and access.data == reg.FLASH_PROGRAM
                   for access in accesses) and \
            any(access.write and access.address == reg.FLASH_ADDR and access.data == page * PAGE_BYTES
                for access in accesses)

    def unknown_program(self, which, ran=True, verify=False):
        # The given program of page 1 (1 or 2) comes back of unknown outcome. With ran, its reply is lost
        # and the host port restarts before the retry, so it has run. Otherwise the host port restarts
        # while its FLASH_ADDR write is on the bus, so its FLASH_CMD never arrives.
        quick(self.fake)
        image = small_image()
        flash = self.fake.bus.flash
        runs = lambda: flash.programs.get(1, 0)
        if ran:
            self.fake.add_fault("reply", "drop", lambda request: self.program_of(request, 1) and runs() == which)
            self.fake.add_fault("request", "restart",
                                lambda request: self.program_of(request, 1) and runs() == which)
        else:
            self.fake.add_fault("request", "cut", lambda request: self.program_of(request, 1) and runs() == which - 1)
        if verify:
            self.assertEqual(self.update(image).programmed, SMALL_PAGES)
        else:
            with self.assertRaises(Programmed):
                self.update(image, progress=stop_at_verify)
        client = self.controller.client
        self.assertEqual(client.stats.restarts, 1)
        self.assertTrue(self.flash_holds(image))
        self.assertEqual(flash.read(len(image), PAGE_BYTES), b"\xff" * PAGE_BYTES)
        counts = {page: flash.programs.get(page, 0) for page in range(SMALL_PAGES)}
        self.assertEqual({page: count for page, count in counts.items() if count != 1}, {0: 0, 1: 2})
        self.assertEqual(self.programs(), [page * PAGE_BYTES for page in range(1, SMALL_PAGES)] + [PAGE_BYTES])

        # one read of page 1 in the program stage, right after the program that ran or before the one sent again
        commands = self.fake.bus.engine.commands
        stage = commands[:commands.index((reg.FLASH_READ_PAGE, 0))]
        reads = [index for index, (code, _) in enumerate(stage) if code == reg.FLASH_READ_PAGE]
        self.assertEqual([stage[index] for index in reads], [(reg.FLASH_READ_PAGE, PAGE_BYTES)])
        page_1 = [index for index, command in enumerate(stage) if command == (reg.FLASH_PROGRAM, PAGE_BYTES)]
        self.assertEqual(reads[0], page_1[which - 1] + 1 if ran else page_1[which - 1] - 1)
        return client.stats.rewrites

    def test_first_program_of_the_preamble_page_with_its_reply_lost(self):
        self.assertEqual(self.unknown_program(1), 0)

    def test_second_program_of_the_preamble_page_with_its_reply_lost(self):
        self.assertEqual(self.unknown_program(2, verify=True), 0)

    def test_first_program_of_the_preamble_page_cut_before_it_runs(self):
        self.assertEqual(self.unknown_program(1, ran=False), 1)

    def test_second_program_of_the_preamble_page_cut_before_it_runs(self):
        self.assertEqual(self.unknown_program(2, ran=False), 1)

    def test_page_programmed_without_erase_caught(self):
        quick(self.fake)
        image = small_image()
        old = small_image(seed=5)
        flash = self.fake.bus.flash
        for page in range(0, 3 * SECTOR_BYTES, PAGE_BYTES):
            flash.program(page, old[page:page + PAGE_BYTES])
        self.fake.bus.engine.erase_ignored = {1}
        with self.assertRaises(FlashMismatch) as raised:
            self.update(image)
        first = next(address for address in range(SECTOR_BYTES, len(image)) if image[address] & old[address] !=
                     image[address])
        mismatch = raised.exception
        self.assertEqual((mismatch.address, mismatch.expected, mismatch.read),
                         (first, image[first], image[first] & old[first]))
        self.assertIn("at 0x%06X: expected 0x%02X, read 0x%02X" % (first, image[first], image[first] & old[first]),
                      str(mismatch))

    def test_engine_refusals(self):
        client = self.controller.client
        status = lambda: client.read(reg.FLASH_STATUS)
        client.write(reg.FLASH_ADDR, 0x3F12FF)
        self.assertEqual(client.read(reg.FLASH_ADDR), 0x3F1200)
        for code in (0, 5, 7):
            with self.assertRaises(BusError):
                client.write(reg.FLASH_CMD, code)
            self.assertEqual(status() & reg.FLASH_REFUSED, reg.FLASH_REFUSED)
        client.write(reg.FLASH_ADDR, 0x400000)
        self.assertEqual(status() & reg.FLASH_REFUSED, 0)
        for code in (reg.FLASH_PROGRAM, reg.FLASH_ERASE):
            with self.assertRaises(BusError):
                client.write(reg.FLASH_CMD, code)
        client.write(reg.FLASH_CMD, reg.FLASH_READ_PAGE)
        self.assertEqual(status() & (reg.FLASH_BUSY | reg.FLASH_REFUSED | reg.FLASH_DONE), reg.FLASH_BUSY)
        for address in (reg.FLASH_CMD, reg.FLASH_ADDR, reg.FLASH_BUFFER + 9):
            with self.assertRaises(BusError):
                client.write(address, 1)
        self.assertEqual(status() & (reg.FLASH_BUSY | reg.FLASH_REFUSED | reg.FLASH_DONE),
                         reg.FLASH_REFUSED | reg.FLASH_DONE)
        self.assertEqual(client.read(reg.FLASH_ADDR), 0x400000)

    def test_engine_timed_out(self):
        # the fake's own timed out state, register by register
        client = self.controller.client
        engine = self.fake.bus.engine
        status = lambda: client.read(reg.FLASH_STATUS)
        engine.stuck = True
        client.write_many([(reg.FLASH_ADDR, 0x020000), (reg.FLASH_CMD, reg.FLASH_ERASE)])
        self.assertEqual([status() & 0x1F for _ in range(4)], [reg.FLASH_BUSY] * 3 + [
            reg.FLASH_DONE | reg.FLASH_ERROR | reg.FLASH_TIMED_OUT])
        for address in (reg.FLASH_CMD, reg.FLASH_ADDR, reg.FLASH_BUFFER + 63):
            with self.assertRaises(BusError):
                client.write(address, reg.FLASH_READ_ID)
            self.assertEqual(status(), 0x0300 | reg.FLASH_DONE | reg.FLASH_REFUSED | reg.FLASH_ERROR |
                             reg.FLASH_TIMED_OUT)
        self.assertEqual(client.read(reg.FLASH_ADDR), 0x020000)
        self.assertEqual(len(engine.commands), 1)
        engine.stuck = False
        self.assertEqual(status(), reg.FLASH_DONE | reg.FLASH_REFUSED | reg.FLASH_ERROR)
        client.write(reg.FLASH_CMD, reg.FLASH_READ_ID)
        self.assertEqual(status() & 0x1F, reg.FLASH_BUSY)
        self.assertEqual(status() & 0x1F, reg.FLASH_DONE)

    def test_time_out_in_erase_stops_the_update(self):
        engine = self.fake.bus.engine
        engine.stuck = True
        with self.assertRaises(FlashTimeout) as raised:
            self.update(small_image())
        fault = raised.exception
        self.assertEqual((fault.address, fault.status), (0, 0x031A))
        self.assertIn("erase of sector 0 (0x000000) reached the engine's poll limit", str(fault))
        self.assertIn("FLASH_STATUS 0x031A", str(fault))
        self.assertEqual(engine.commands, [(reg.FLASH_READ_ID, 0), (reg.FLASH_ERASE, 0)])
        self.assertEqual(engine.refusals, 0)

    def test_time_out_in_program_stops_the_update(self):
        quick(self.fake)
        image = small_image()
        engine = self.fake.bus.engine
        program = self.fake.bus.flash.program

        def wear(address, data):
            program(address, data)
            engine.stuck = len(self.programs()) == 20

        self.fake.bus.flash.program = wear
        with self.assertRaises(FlashTimeout) as raised:
            self.update(image)
        fault = raised.exception
        page = self.programs()[-1] // PAGE_BYTES
        self.assertEqual((page, fault.address, fault.status), (20, 20 * PAGE_BYTES, 0x031A))
        self.assertIn("program of page 0x0014 (0x001400) reached the engine's poll limit", str(fault))
        self.assertEqual(len(self.programs()), 20)
        self.assertEqual(engine.commands[-1], (reg.FLASH_PROGRAM, 20 * PAGE_BYTES))
        self.assertEqual(engine.refusals, 0)
        # no preamble in the slot, so the device would not take this half image at power-up
        self.assertNotIn(PREAMBLE, self.fake.bus.flash.read(0, 2 * PAGE_BYTES))


    def test_time_out_on_the_engine_of_release_1_2(self):
        # no timed out bit there: the error bit alone stops the update
        engine = self.fake.bus.engine
        engine.timed_out_state = False
        engine.stuck = True
        with self.assertRaises(FlashTimeout) as raised:
            self.update(small_image())
        self.assertEqual(raised.exception.status, 0x030A)
        self.assertEqual(engine.commands, [(reg.FLASH_READ_ID, 0), (reg.FLASH_ERASE, 0)])

    def test_unknown_outcome_of_a_command_that_timed_out(self):
        # The erase that reaches the poll limit loses its reply, and a restart of the host port before its
        # retry leaves its outcome unknown. Sending it again would meet a busy flash, so the update stops
        # on the state it reads instead.
        engine = self.fake.bus.engine
        engine.stuck = True
        erase = lambda request: any(access.address == reg.FLASH_CMD and access.data == reg.FLASH_ERASE
                                    for access in request.accesses)
        self.fake.add_fault("reply", "drop", erase)
        self.fake.add_fault("request", "restart", lambda request: erase(request) and engine.commands[-1][0] ==
                            reg.FLASH_ERASE)
        with self.assertRaises(FlashTimeout) as raised:
            self.update(small_image())
        self.assertIn("erase of sector 0 (0x000000) reached the engine's poll limit", str(raised.exception))
        self.assertEqual(self.controller.client.stats.restarts, 1)
        self.assertEqual(engine.commands, [(reg.FLASH_READ_ID, 0), (reg.FLASH_ERASE, 0)])
        self.assertEqual(engine.refusals, 0)

    def test_update_waits_while_timed_out(self):
        client = self.controller.client
        engine = self.fake.bus.engine
        engine.stuck = True
        client.write_many([(reg.FLASH_ADDR, 0), (reg.FLASH_CMD, reg.FLASH_ERASE)])
        while not client.read(reg.FLASH_STATUS) & reg.FLASH_TIMED_OUT:
            pass
        with self.assertRaises(FlashTimeout) as raised:
            self.controller.flash_id(busy_limit=0.2)
        self.assertIn("timed out and the flash still busy after 0.2 s", str(raised.exception))
        self.assertEqual(len(engine.commands), 1)
        engine.stuck_reads = 5
        self.assertEqual(self.controller.flash_id(), 0xEF4018)
        self.assertEqual(engine.refusals, 0)

    def test_interleaved_with_other_requests(self):
        quick(self.fake)
        image = small_image()
        result = {}

        def run():
            try:
                result["update"] = self.update(image, progress=stop_at_verify)
            except Exception as problem:
                result["update"] = problem

        session = self.fake.port.session
        worker = threading.Thread(target=run)
        worker.start()
        reads = 0
        while worker.is_alive():
            self.assertEqual(self.controller.status()["SEGMENTS_WRITTEN"], 0)
            reads += 1
        worker.join()
        self.assertIsInstance(result["update"], Programmed)
        self.assertTrue(self.flash_holds(image))
        self.assertGreater(reads, 10)
        self.assertEqual((self.fake.port.session, self.controller.client.stats.restarts), (session, 0))

    def test_read_flash(self):
        self.fake.bus.flash.program(0x1200, bytes(range(256)))
        self.assertEqual(self.controller.read_flash(0x1210, 300), bytes(range(16, 256)) + b"\xff" * 60)
        self.assertEqual(self.controller.flash_id(), 0xEF4018)


class UpdateCommand(unittest.TestCase):
    def setUp(self):
        self.fake = FakeController(0x00000042, 0x0010)
        quick(self.fake)
        self.folder = tempfile.TemporaryDirectory()
        self.image = small_image(0x13572468)
        self.slot = os.path.join(self.folder.name, "amber.slot.bin")
        with open(self.slot, "wb") as file:
            file.write(self.image)
        self.plain = os.path.join(self.folder.name, "amber.bit")
        with open(self.plain, "wb") as file:
            file.write(plain_of(0x13572468))
        with open(os.path.join(self.folder.name, "amber.manifest.json"), "w") as file:
            json.dump(manifest_for(self.image, 0x13572468, plain=plain_of(0x13572468)), file)

    def tearDown(self):
        self.fake.close()
        self.folder.cleanup()

    def run_main(self, *arguments, image=None):
        output = io.StringIO()
        errors = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(errors):
            status = main(["--address", self.fake.address[0], "--port", str(self.fake.address[1]),
                           "--timeout", "0.02", "update", "--slot", image or self.slot, "--settle", "0.2",
                           *arguments])
        return status, output.getvalue(), errors.getvalue()

    def test_update(self):
        status, output, errors = self.run_main()
        self.assertEqual((status, errors), (0, ""))
        self.assertIn("updated: %d bytes in 30 sectors and %d pages from 0x000000, %d programmed, page 1 last"
                      % (len(self.image), SMALL_PAGES, SMALL_PAGES), output)
        self.assertIn("build 0x13572468", output)
        self.assertEqual(self.fake.bus.flash.read(0, len(self.image)), self.image)

    def test_plain_bitstream_refused(self):
        status, _, errors = self.run_main(image=self.plain)
        self.assertEqual(status, 1)
        self.assertIn("refused: this is a plain bitstream (ecppack output), not a slot image; give the slot image "
                      "amber.slot.bin", errors)
        self.assertEqual(self.fake.port.executed, 0)

    def test_manifest_elsewhere_and_missing(self):
        other = os.path.join(self.folder.name, "other.json")
        os.rename(os.path.join(self.folder.name, "amber.manifest.json"), other)
        status, _, errors = self.run_main()
        self.assertEqual(status, 1)
        self.assertIn("refused: no manifest", errors)
        self.assertEqual(self.fake.port.executed, 0)
        # past the checks with the manifest named; a flash that stays busy ends it at the first erase
        self.fake.bus.engine.stuck = True
        status, _, errors = self.run_main("--manifest", other)
        self.assertEqual(status, 1)
        self.assertIn("flash fault: erase of sector 0", errors)

    def test_refused_while_another_client_is_active(self):
        stop = threading.Event()

        def other_client():
            with Client(*self.fake.address, timeout=0.02, max_timeout=0.1) as client:
                while not stop.is_set():
                    client.read(reg.STATUS)
                    time.sleep(0.01)

        worker = threading.Thread(target=other_client)
        worker.start()
        try:
            time.sleep(0.05)
            status, _, errors = self.run_main()
        finally:
            stop.set()
            worker.join()
        self.assertEqual(status, 1)
        self.assertIn("another client is active", errors)
        self.assertEqual(self.fake.bus.engine.commands, [])

    def test_failed_part_way_and_run_again(self):
        engine = self.fake.bus.engine
        cut = lambda request: sum(code == reg.FLASH_PROGRAM for code, _ in engine.commands) >= 10
        self.fake.add_fault("request", "drop", cut, count=10 ** 6)
        status, _, errors = self.run_main()
        self.assertEqual(status, 1)
        self.assertIn("ConnectionLost", errors)
        self.assertIn("run the update again", errors)
        self.fake.faults.clear()
        self.assertEqual(self.run_main()[0], 0)
        self.assertEqual(self.fake.bus.flash.read(0, len(self.image)), self.image)

    def test_flash_fault_reported(self):
        engine = self.fake.bus.engine

        def stick(request):
            # the flash stays busy from the tenth program on
            engine.stuck = sum(code == reg.FLASH_PROGRAM for code, _ in engine.commands) >= 10
            return False

        self.fake.add_fault("request", "drop", stick, count=10 ** 6)
        status, _, errors = self.run_main()
        self.assertEqual(status, 1)
        self.assertIn("amber_host: flash fault: program of page 0x000B (0x000B00) reached the engine's poll limit: "
                      "the flash stayed busy, FLASH_STATUS 0x031A; the update stopped with the update slot partly "
                      "written", errors)
        self.assertNotIn("run the update again", errors)
        self.assertEqual(sum(code == reg.FLASH_PROGRAM for code, _ in engine.commands), 11)

    def test_first_difference_reported(self):
        self.fake.bus.flash.program(0x10000, b"\x00" * 16)
        self.fake.bus.engine.erase_ignored = {1}
        status, _, errors = self.run_main()
        self.assertEqual(status, 1)
        self.assertIn("first difference at 0x010000", errors)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
"""Run the protocol cases against a sequential model of the host port rules."""
import sys

MAX_ACCESSES = 181
window = 1
STATUS_CODES = {"done": 0, "stale": 1, "gap": 2, "malformed": 3}
BUS_CODES = {"ok": 0, "not_ready": 1, "unknown": 2, "error": 3}
SEG_ADDR = 0x1_0000
SEG_DATA = range(0x1_0001, 0x1_0006)
SEGMENTS_WRITTEN = 0x1_0042


class CaseError(Exception):
    pass


def number(text):
    return int(text.replace("_", ""), 0)


class Bus:
    """Register bus with posted segment writes and a bridge that can time out."""

    def __init__(self):
        self.registers = {}
        for ion in range(8):
            self.registers[0x2_0200 + 8 * ion] = 0x10000
            self.registers[0x2_0201 + 8 * ion] = 0x10000
        self.segment_address = 0
        self.segment_words = [0] * 5
        self.sram = {}
        self.segments_written = 0
        self.timeouts = set()
        self.late = {}

    def access(self, write, address, data):
        block = address >> 16
        if address in self.timeouts:
            self.timeouts.discard(address)
            if write:
                self.late[address] = data
            return BUS_CODES["unknown"], 0
        if block == 1 and write:
            if address == SEG_ADDR:
                self.segment_address = data & 0x3FFFF
            elif address in SEG_DATA:
                self.segment_words[address - SEG_DATA.start] = data
                if address == SEG_DATA[-1]:
                    value = sum(w << (32 * k) for k, w in enumerate(self.segment_words))
                    words = [(value >> (36 * k)) & (2**36 - 1) for k in range(4)]
                    self.sram[self.segment_address] = words
                    self.segment_address = (self.segment_address + 1) & 0x3FFFF
                    self.segments_written += 1
            return BUS_CODES["ok"], 0
        if block == 1 and address == SEGMENTS_WRITTEN:
            return BUS_CODES["ok"], self.segments_written
        if block in (1, 2, 3, 4, 5):
            if write:
                self.registers[address] = data
                return BUS_CODES["ok"], 0
            return BUS_CODES["ok"], self.registers.get(address, 0)
        return BUS_CODES["error"], 0

    def acknowledge(self, address):
        if address not in self.late:
            raise CaseError("acknowledge of 0x%05X without a timed-out write" % address)
        self.registers[address] = self.late.pop(address)


class HostPort:
    def __init__(self, session, last):
        self.bus = Bus()
        self.start(session, last)

    def start(self, session, last):
        self.session = session
        self.last = last
        self.stored = (0, session, last, STATUS_CODES["done"], session, last, ())

    def receive(self, session, seq, accesses):
        if len(accesses) > MAX_ACCESSES:
            return self.refuse(session, seq, "malformed")
        if session != self.session:
            return self.refuse(session, seq, "stale")
        distance = (seq - self.last) % 65536
        if distance == 0:
            return self.stored
        if distance > window:
            return self.refuse(session, seq, "gap" if distance < 32768 else "stale")
        results = []
        for write, address, data in accesses:
            status, value = self.bus.access(write, address, data)
            results.append((status, value))
            if status != BUS_CODES["ok"]:
                break
        self.last = seq
        self.stored = (1, session, seq, STATUS_CODES["done"], self.session, seq, tuple(results))
        return self.stored

    def refuse(self, session, seq, status):
        return (1, session, seq, STATUS_CODES[status], self.session, self.last, ())


def run(path):
    port = None
    requests = {}
    current = None
    learnt_session = None
    replies = []
    lost_replies = set()
    previous = {}
    checking = None
    lines = open(path).read().splitlines()

    def deliver(name):
        session, seq, accesses = requests[name]
        if session == "S":
            if learnt_session is None:
                raise CaseError("request %s uses S before any refusal" % name)
            session = learnt_session
        reply = port.receive(session, seq, accesses)
        if name in lost_replies:
            lost_replies.discard(name)
        else:
            replies.append((name, reply))

    for line_number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        where = "%s:%d" % (path, line_number)
        try:
            op, args = words[0], words[1:]
            if op != "start" and port is None:
                raise CaseError("no start line before " + op)
            if op == "start" and len(args) == 2:
                port = HostPort(number(args[0]), number(args[1]))
            elif op == "request" and len(args) == 3:
                session = "S" if args[1] == "S" else number(args[1])
                requests[args[0]] = (session, number(args[2]), [])
                current = args[0]
            elif op in ("write", "read"):
                if current is None:
                    raise CaseError(op + " outside a request")
                if len(args) != (2 if op == "write" else 1):
                    raise CaseError("wrong number of fields")
                data = number(args[1]) if op == "write" else 0
                requests[current][2].append((op == "write", number(args[0]), data))
            elif op == "send" and len(args) == 1:
                deliver(args[0])
            elif op == "lose" and len(args) == 1:
                requests[args[0]]
            elif op == "lose" and len(args) == 2 and args[0] == "reply":
                requests[args[1]]
                lost_replies.add(args[1])
            elif op == "expect" and len(args) >= 2 and len(args) % 2 == 0:
                if not replies:
                    raise CaseError("no reply left for " + args[0])
                name, reply = replies.pop(0)
                if name != args[0]:
                    raise CaseError("next reply answers %s, not %s" % (name, args[0]))
                _, _, _, status, now_session, last, results = reply
                if status != STATUS_CODES[args[1]]:
                    raise CaseError("%s got status %d, expected %s" % (name, status, args[1]))
                options = dict(zip(args[2::2], args[3::2]))
                for key in options:
                    if key not in ("count", "last"):
                        raise CaseError("unknown field " + key)
                if "count" in options and len(results) != number(options["count"]):
                    raise CaseError("%s has %d results" % (name, len(results)))
                if "last" in options and last != number(options["last"]):
                    raise CaseError("%s carries last 0x%04X" % (name, last))
                if status == STATUS_CODES["done"] and name in previous and previous[name] != reply:
                    raise CaseError("repeated reply to %s differs" % name)
                if status == STATUS_CODES["done"]:
                    previous[name] = reply
                else:
                    learnt_session = now_session
                checking = results
            elif op == "result" and len(args) in (2, 3):
                if checking is None:
                    raise CaseError("result without a reply")
                index = number(args[0])
                if index >= len(checking):
                    raise CaseError("no result %d" % index)
                status, value = checking[index]
                if status != BUS_CODES[args[1]]:
                    raise CaseError("result %d has bus status %d" % (index, status))
                if len(args) == 3 and value != number(args[2]):
                    raise CaseError("result %d reads 0x%X" % (index, value))
            elif op == "timeout" and len(args) == 1:
                port.bus.timeouts.add(number(args[0]))
            elif op == "acknowledge" and len(args) == 1:
                port.bus.acknowledge(number(args[0]))
            elif op == "reset" and args == ["eth"]:
                port.start(((port.session * 0x9E3779B1) & 0xFFFFFFFF) or 1, 0)
            elif op == "hello" and not args:
                reply = port.receive(0, 0, [])
                if reply[3] != STATUS_CODES["stale"] or reply[4] == 0:
                    raise CaseError("hello not refused as stale")
                learnt_session = reply[4]
            elif op == "drain" and not args:
                pass
            elif op == "pause" and len(args) == 1:
                number(args[0])
            elif op == "segment" and len(args) == 5:
                words = port.bus.sram.get(number(args[0]))
                if words != [number(w) for w in args[1:]]:
                    raise CaseError("segment %s holds %s" % (args[0], words))
            else:
                raise CaseError("cannot parse: " + raw.strip())
        except (CaseError, KeyError, ValueError, IndexError) as problem:
            raise CaseError("%s: %s" % (where, problem))

    if port is None:
        raise CaseError(path + ": empty case")
    if replies:
        raise CaseError("%s: unexpected reply to %s" % (path, replies[0][0]))
    if not previous:
        raise CaseError(path + ": no executed reply was checked")


def main(paths):
    # --window N runs the cases against the broken window rule, to show they catch it
    global window
    if paths[:1] == ["--window"]:
        window = int(paths[1])
        paths = paths[2:]
    if not paths:
        print("protocol cases: no case given", file=sys.stderr)
        return 1
    failed = 0
    for path in paths:
        try:
            run(path)
            print("protocol case %s: pass" % path)
        except (CaseError, OSError) as problem:
            print("protocol case FAIL: %s" % problem, file=sys.stderr)
            failed += 1
    print("protocol cases: %d passed, %d failed" % (len(paths) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

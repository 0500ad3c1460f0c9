"""python3 -m amber_host: hello, status, read and write from a shell."""
import argparse
import sys

from . import registers
from .client import Client, ClientError
from .controller import Controller
from .protocol import DEFAULT_ADDRESS, PORT, ProtocolError


def number(text):
    return int(text.replace("_", ""), 0)


def register(text):
    name = text.upper()
    if hasattr(registers, name) and isinstance(getattr(registers, name), int):
        return getattr(registers, name)
    return number(text)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m amber_host", description="amber-ms register access over UDP")
    parser.add_argument("--address", default=DEFAULT_ADDRESS, help="controller IP address (%(default)s)")
    parser.add_argument("--port", type=int, default=PORT, help="UDP port (%(default)s)")
    parser.add_argument("--timeout", type=float, default=0.05, help="first reply timeout in seconds")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("hello", help="print the session and last executed number")
    commands.add_parser("status", help="print the status registers")
    reading = commands.add_parser("read", help="read COUNT words from ADDRESS")
    reading.add_argument("first", metavar="ADDRESS", type=register)
    reading.add_argument("count", type=number, nargs="?", default=1)
    writing = commands.add_parser("write", help="write ADDRESS DATA pairs in one request")
    writing.add_argument("pairs", nargs="+")
    arguments = parser.parse_args(argv)

    try:
        with Client(arguments.address, arguments.port, timeout=arguments.timeout) as client:
            if arguments.command == "hello":
                session, last = client.hello()
                print("session 0x%08X last %d" % (session, last))
            elif arguments.command == "status":
                for name, value in Controller(client).status().items():
                    print("%-17s 0x%08X" % (name, value))
            elif arguments.command == "read":
                values = client.read_many(range(arguments.first, arguments.first + arguments.count))
                for offset, value in enumerate(values):
                    print("0x%05X 0x%08X" % (arguments.first + offset, value))
            else:
                if len(arguments.pairs) % 2:
                    parser.error("write takes ADDRESS DATA pairs")
                pairs = [(register(address), number(data))
                         for address, data in zip(arguments.pairs[::2], arguments.pairs[1::2])]
                client.write_many(pairs)
    except (ClientError, ProtocolError, OSError) as problem:
        print("amber_host: %s" % problem, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

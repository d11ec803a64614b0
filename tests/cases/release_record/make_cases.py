import os
import struct
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(date, width):
    stamp = struct.pack(">12H", *date, *date)
    boundary = struct.pack(">11i", 0, 0, width, 0, width, 100, 0, 100, 0, 0, 0)[:40]
    data = (record(0x0002, struct.pack(">H", 600)) + record(0x0102, stamp) + record(0x0206, b"CASE")
            + record(0x0305, bytes(16)) + record(0x0502, stamp) + record(0x0606, b"TOP\0")
            + record(0x0800) + record(0x0D02, struct.pack(">H", 1)) + record(0x0E02, struct.pack(">H", 0))
            + record(0x1003, boundary) + record(0x1100) + record(0x0700) + record(0x0400))
    return data + bytes(-len(data) % 2048)


def spef(date, value):
    return f'*SPEF "IEEE 1481-1998"\n*DESIGN "case"\n*DATE "{date}"\n*D_NET n1 {value}\n*END\n'.encode()


cases = {
    "released.gds": gds((2026, 1, 1, 0, 0, 0), 100),
    "rebuilt.gds": gds((2026, 2, 2, 1, 1, 1), 100),
    "changed.gds": gds((2026, 1, 1, 0, 0, 0), 101),
    "released.spef": spef("00:00:00 Monday January 1, 2026", "0.5"),
    "rebuilt.spef": spef("01:01:01 Monday February 2, 2026", "0.5"),
    "changed.spef": spef("00:00:00 Monday January 1, 2026", "0.6"),
}
for name, data in cases.items():
    open(os.path.join(folder, name), "wb").write(data)

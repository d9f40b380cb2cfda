#!/usr/bin/env python3
"""Write a copy of a GDS in which the first point of the first XY record is moved by one database unit in x.

    gds_moved_point.py IN.gds OUT.gds

The layout comparison must fail on the copy and pass on the original (scripts/compare_layout.py).
"""

import struct
import sys

XY = 0x10


def main(argv):
    source, target = argv[1], argv[2]
    with open(source, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            break
        if record == XY:
            (x,) = struct.unpack(">i", data[position + 4:position + 8])
            data[position + 4:position + 8] = struct.pack(">i", x + 1)
            with open(target, "wb") as handle:
                handle.write(data)
            print(f"Moved the point at byte {position + 4} from x = {x} to {x + 1}")
            return 0
        position += length
    print(f"{source}: no XY record")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))

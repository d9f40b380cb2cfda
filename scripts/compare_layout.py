#!/usr/bin/env python3
"""Compare the final views of two layout runs, leaving out only the time stamps that each writer puts in.

    compare_layout.py RESULTS_A RESULTS_B

Each folder is a flow results folder. The netlist (6_final.v) and DEF (6_final.def) must be equal byte for byte.
The GDS (6_final.gds) must be equal once the modification and access times of every BGNLIB and BGNSTR record are
zeroed, and the SPEF (6_final.spef) once its *DATE line is left out. The script prints one line per view with both
checksums and exits 1 if any view differs or cannot be read.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def plain_md5(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def gds_md5(path):
    """MD5 of the GDS stream with the 12 date words of BGNLIB and BGNSTR zeroed; fails on a broken record."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    dates = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dates += 1
        position += length
        if record == 0x04:  # ENDLIB; what follows is padding
            break
    if dates == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return hashlib.md5(bytes(data[:position])).hexdigest()


def spef_md5(path):
    digest = hashlib.md5()
    dropped = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE"):
                dropped += 1
                continue
            digest.update(line)
    if dropped != 1:
        raise ValueError(f"{path}: {dropped} *DATE lines, expected 1")
    return digest.hexdigest()


VIEWS = [
    ("6_final.v", plain_md5, "byte for byte"),
    ("6_final.def", plain_md5, "byte for byte"),
    ("6_final.gds", gds_md5, "BGNLIB and BGNSTR dates zeroed"),
    ("6_final.spef", spef_md5, "*DATE line left out"),
]


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    first, second = argv[1], argv[2]
    failures = 0
    for name, method, how in VIEWS:
        try:
            a = method(f"{first}/{name}")
            b = method(f"{second}/{name}")
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        verdict = "PASS" if a == b else "FAIL"
        failures += a != b
        print(f"{verdict} {name} ({how}): {a} {b}")
    print("layouts equal" if failures == 0 else f"layouts differ: {failures} views")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

#!/usr/bin/env python3
"""Compare the final databases of two builds of the same levels.

Usage: compare_builds.py BUILD_A BUILD_B LEVEL [LEVEL ...]

For each level the routed database, its DEF and netlist must be equal byte for byte. The SPEF is compared without
its *DATE line, and the GDS with the dates of its library and structure records set to zero, since both tools
write the time of the run there. A missing file fails the comparison. The exit status is 0 only when every file
of every level compares equal.
"""
import struct
import sys
from pathlib import Path

EXACT = ["6_final.odb", "6_final.def", "6_final.v"]


def spef_without_date(path):
    return b"".join(line for line in path.read_bytes().splitlines(keepends=True) if not line.startswith(b"*DATE"))


def gds_without_dates(path):
    """Return the GDS stream with the 24-byte date fields of BGNLIB (0x01) and BGNSTR (0x05) set to zero."""
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if record in (0x01, 0x05) and length == 28:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if record == 0x04:  # ENDLIB
            break
    return bytes(data)


def compare(build_a, build_b, level):
    results = []
    for name in EXACT + ["6_final.spef", "6_final.gds"]:
        a = Path(build_a, level, name)
        b = Path(build_b, level, name)
        if not a.is_file() or not b.is_file():
            missing = a if not a.is_file() else b
            results.append((name, False, f"missing {missing}"))
            continue
        if name.endswith(".spef"):
            same = spef_without_date(a) == spef_without_date(b)
            how = "without *DATE"
        elif name.endswith(".gds"):
            same = gds_without_dates(a) == gds_without_dates(b)
            how = "record dates set to zero"
        else:
            same = a.read_bytes() == b.read_bytes()
            how = "byte for byte"
        results.append((name, same, how))
    return results


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    build_a, build_b, levels = sys.argv[1], sys.argv[2], sys.argv[3:]
    status = 0
    for level in levels:
        for name, same, how in compare(build_a, build_b, level):
            print(f"compare_builds: {level} {name}: {'equal' if same else 'DIFFERENT'} ({how})")
            if not same:
                status = 1
    print(f"compare_builds: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())

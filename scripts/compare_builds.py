#!/usr/bin/env python3
"""Compare the final databases of two builds of the same levels.

Usage: compare_builds.py BUILD_A BUILD_B LEVEL [LEVEL ...]
       compare_builds.py --digest BUILD LEVEL [LEVEL ...]
       compare_builds.py --against DIGESTS BUILD LEVEL [LEVEL ...]

For each level the routed database, its DEF and netlist must be equal byte for byte. The SPEF is compared without
its *DATE line, and the GDS with the dates of its library and structure records set to zero, since both tools
write the time of the run there. A missing file fails the comparison. The exit status is 0 only when every file
of every level compares equal.

--digest prints the SHA-256 of each file so read, one 'LEVEL FILE DIGEST' line each, so that a build can be
kept as its digests; --against compares a build with such a list, and a file or level that the list lacks fails.
"""
import hashlib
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


NAMES = EXACT + ["6_final.spef", "6_final.gds"]


def content(path):
    """Return the bytes that are compared, and how they were read."""
    if path.name.endswith(".spef"):
        return spef_without_date(path), "without *DATE"
    if path.name.endswith(".gds"):
        return gds_without_dates(path), "record dates set to zero"
    return path.read_bytes(), "byte for byte"


def compare(build_a, build_b, level):
    results = []
    for name in NAMES:
        a = Path(build_a, level, name)
        b = Path(build_b, level, name)
        if not a.is_file() or not b.is_file():
            missing = a if not a.is_file() else b
            results.append((name, False, f"missing {missing}"))
            continue
        data_a, how = content(a)
        data_b, _ = content(b)
        results.append((name, data_a == data_b, how))
    return results


def digest(build, level, name):
    path = Path(build, level, name)
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    return hashlib.sha256(content(path)[0]).hexdigest()


def read_digests(path):
    digests = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[2]) != 64:
            raise ValueError(f"{path}:{number}: not 'LEVEL FILE DIGEST': {line}")
        digests[(fields[0], fields[1])] = fields[2]
    return digests


def report(results):
    status = 0
    for level, name, same, how in results:
        print(f"compare_builds: {level} {name}: {'equal' if same else 'DIFFERENT'} ({how})")
        if not same:
            status = 1
    print(f"compare_builds: {'PASS' if status == 0 else 'FAIL'}")
    return status


def main():
    args = sys.argv[1:]
    if len(args) >= 2 and args[0] == "--digest":
        build, levels = args[1], args[2:]
        if not levels:
            print(__doc__.strip().splitlines()[3], file=sys.stderr)
            return 2
        for level in levels:
            for name in NAMES:
                print(f"{level} {name} {digest(build, level, name)}")
        return 0
    if len(args) >= 3 and args[0] == "--against":
        digests, build, levels = read_digests(args[1]), args[2], args[3:]
        if not levels:
            print(__doc__.strip().splitlines()[4], file=sys.stderr)
            return 2
        results = []
        for level in levels:
            for name in NAMES:
                if (level, name) not in digests:
                    results.append((level, name, False, f"not in {args[1]}"))
                    continue
                try:
                    same = digest(build, level, name) == digests[(level, name)]
                except FileNotFoundError as error:
                    results.append((level, name, False, str(error)))
                    continue
                results.append((level, name, same, f"SHA-256, {content(Path(build, level, name))[1]}"))
        return report(results)
    if len(args) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    build_a, build_b, levels = args[0], args[1], args[2:]
    return report([(level, name, same, how) for level in levels for name, same, how in compare(build_a, build_b, level)])


if __name__ == "__main__":
    sys.exit(main())

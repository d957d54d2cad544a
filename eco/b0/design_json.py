#!/usr/bin/env python3
"""Design description of revision B0."""

import json
import sys

LIST_KEYS = ("files", "inc", "verilog")
STRING_KEYS = ("spec", "model")
BENCH_KEYS = ("files", "inc", "data")


def moved(path, prefix):
    if path.startswith(("/", "$")):
        return path
    return f"{prefix}/{path}"


def rewrite(design, prefix):
    count = 0
    for key in LIST_KEYS:
        if design.get(key):
            design[key] = [moved(path, prefix) for path in design[key]]
            count += len(design[key])
    for key in STRING_KEYS:
        if design.get(key):
            design[key] = moved(design[key], prefix)
            count += 1
    bench = design.get("bench") or {}
    for key in BENCH_KEYS:
        if bench.get(key):
            bench[key] = [moved(path, prefix) for path in bench[key]]
            count += len(bench[key])
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"], prefix)
        count += 1
    if flow.get("sdc"):
        flow["sdc"] = [moved(path, prefix) for path in flow["sdc"]]
        count += len(flow["sdc"])
    return count


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_json.py SOURCE PREFIX OUTPUT")
    source, prefix, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    count = rewrite(design, prefix.rstrip("/"))
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: {output} from {source}, {count} paths under {prefix}")


if __name__ == "__main__":
    main()

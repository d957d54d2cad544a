#!/usr/bin/env python3
# Four-state reset check in Icarus Verilog

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "four_state"
BENCH = ROOT / "tb" / "four_state"
CLOCK_GATE_MODEL = BENCH / "icgx1_asap7.sv"

TOOLS = ("yosys", "iverilog", "vvp")
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBRARIES = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBRARY_PATTERN = re.compile(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE|SEQ)_(LVT|SLVT|RVT)_TT_nldm_\d+\.lib(\.gz)?$")
TOOL_TIMEOUT = 600
CYCLES = 300

# RTL folders of each level, as synthesis reads them
COMMON_RTL = ("pkg", "lib", "mem")
RTL_FOLDERS = {
    "aca_top": COMMON_RTL + ("tile", "frontend", "top"),
    "aca_tile": COMMON_RTL + ("tile",),
    "aca_frontend": COMMON_RTL + ("frontend",),
}

BENCHES = {
    "aca_top": "four_state_top_tb",
    "aca_tile": "four_state_tile_tb",
    "aca_frontend": "four_state_frontend_tb",
}

# Outputs of each level: kind and the valid that qualifies it
# Control outputs must be known on every cycle after reset. Data and test
# outputs are listed in the table only.
OUTPUTS = {
    "aca_top": {
        "est_valid": ("control", None),
        "est_heavy": ("control", "est_valid"),
        "m_axis_tvalid": ("control", None),
        "m_axis_tlast": ("control", "m_axis_tvalid"),
        "m_axis_tdest": ("control", "m_axis_tvalid"),
        "apb_pready": ("control", None),
        "apb_pslverr": ("control", "apb_pready"),
        "est_bytes": ("data", "est_valid"),
        "est_packets": ("data", "est_valid"),
        "m_axis_tdata": ("data", "m_axis_tvalid"),
        "apb_prdata": ("data", "apb_pready"),
        "scan_out": ("test", None),
    },
    "aca_tile": {
        "ret_valid": ("control", None),
        "swp_valid": ("control", None),
        "ecc_corrected": ("control", None),
        "ecc_uncorrectable": ("control", None),
        "ret_bytes": ("data", "ret_valid"),
        "ret_packets": ("data", "ret_valid"),
        "swp_data": ("data", "swp_valid"),
        "scan_out": ("test", None),
    },
    "aca_frontend": {
        "est_valid": ("control", None),
        "est_heavy": ("control", "est_valid"),
        "upd_op": ("control", None),
        "cfg_ready": ("control", None),
        "sweep_ready": ("control", None),
        "rpt_valid": ("control", None),
        "rpt_last": ("control", "rpt_valid"),
        "est_bytes": ("data", "est_valid"),
        "est_packets": ("data", "est_valid"),
        "upd_length": ("data", None),
        "upd_class": ("data", None),
        "cfg_rdata": ("data", "cfg_ready"),
        "rpt_data": ("data", "rpt_valid"),
        "scan_out": ("test", None),
        **{f"row{row}_upd_{field}": ("data", None) for row in range(4) for field in ("index", "random")},
    },
}

# Faults of the self-test: file, line removed, and the output it must make unknown
SELF_TEST_FAULTS = {
    "aca_top": ("top/aca_export.sv", "      occupancy     <= '0;\n", "m_axis_tvalid"),
    "aca_tile": ("tile/aca_sweep_buffer.sv", "      full       <= '0;\n", "swp_valid"),
    "aca_frontend": ("frontend/aca_frontend.sv", "      sweep_held     <= 1'b0;\n", "sweep_ready"),
}

CLOCK_GATE_STUB = """(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

LINE_PATTERNS = {
    "release": re.compile(r"four_state: release (\w+) (\d+)$"),
    "progress": re.compile(r"four_state: progress (\w+) (\d+)$"),
    "sample": re.compile(r"four_state: sample (\w+) (\d+)((?: \w+=[01xz]+)+)$"),
    "done": re.compile(r"four_state: done$"),
}


class CheckError(Exception):
    pass


def say(message):
    print(f"four_state: {message}", flush=True)


def run_tool(command, log_path, timeout, on_line=None):
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=log_path.parent)
    expired = threading.Event()

    def expire():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, expire)
    timer.start()
    lines = []
    try:
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if on_line:
                    on_line(lines[-1])
        process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    return process.returncode, lines


def convert(level, rtl, work):
    files = []
    for folder in RTL_FOLDERS[level]:
        found = sorted((rtl / folder).glob("*.sv"))
        if not found:
            raise CheckError(f"no RTL in {rtl / folder}")
        files += found

    # Keep registers without init values, so that they start unknown
    stub = work / "clock_gate_stub.v"
    stub.write_text(CLOCK_GATE_STUB)
    raw = work / f"{level}_raw.v"
    script = work / "convert.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {stub}",
        f"read_slang -j 1 --top {level} " + " ".join(str(path) for path in files),
        f"hierarchy -check -top {level}",
        "proc",
        "select -assert-none a:init",
        "bwmuxmap",
        "opt_clean",
        "select -assert-none a:init",
        f"write_verilog -noattr {raw}",
        "",
    ]))
    code, lines = run_tool(["yosys", "-q", "-l", str(work / "convert.log"), "-s", str(script)],
                           work / "convert.out", TOOL_TIMEOUT)
    if code != 0 or lines:
        for line in lines[-20:]:
            print(f"  {line}")
        raise CheckError(f"{level}: conversion failed or warned, see {work / 'convert.log'}")

    text = raw.read_text()
    if re.search(r"\binitial\b", text):
        raise CheckError(f"{level}: the converted netlist gives initial values, see {raw}")
    netlist = work / f"{level}.v"
    netlist.write_text("`timescale 1ps/1ps\n" + text)
    return [netlist, CLOCK_GATE_MODEL]


def gate_sources(netlist, work):
    libraries = sorted(path for path in CELL_LIBRARIES.glob("*") if CELL_LIBRARY_PATTERN.match(path.name))
    if not libraries:
        raise CheckError(f"no ASAP7 cell libraries in {CELL_LIBRARIES}")

    # Build cell models from the libraries
    # The clock gates have no function in the libraries, so they are skipped
    # here and the bench's own model stands in for ICGx1.
    models = work / "cells.v"
    script = work / "cells.ys"
    script.write_text("\n".join([f"read_liberty -ignore_miss_func {path}" for path in libraries]
                                + [f"write_verilog -noattr {models}", ""]))
    code, lines = run_tool(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(script)],
                           work / "cells.out", TOOL_TIMEOUT)
    skipped = re.findall(r"Ignoring cell (\S+) with missing function", (work / "cells.log").read_text())
    if code != 0 or lines or any(not cell.startswith("ICG") for cell in skipped):
        raise CheckError(f"cell models failed, or cells other than clock gates lack a function, see {work / 'cells.log'}")

    # Give every file without a timescale the bench's one
    sources = []
    for path in [netlist, models] + sorted((ROOT / "rtl" / "mem").glob("*.sv")):
        text = path.read_text()
        if re.search(r"\binitial\b", text):
            raise CheckError(f"{path} gives initial values")
        copy = work / f"timed_{path.name}"
        copy.write_text("`timescale 1ps/1ps\n" + text)
        sources.append(copy)
    return sources + [CLOCK_GATE_MODEL]


def compile_bench(level, sources, work):
    bench = BENCH / f"{BENCHES[level]}.sv"
    image = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-Wall", "-o", str(image), "-s", BENCHES[level], str(bench)]
    command += [str(path) for path in sources]
    code, lines = run_tool(command, work / "compile.log", TOOL_TIMEOUT)
    if code != 0 or lines:
        for line in lines[:20]:
            print(f"  {line}")
        raise CheckError(f"{level}: compilation failed or warned, see {work / 'compile.log'}")
    return image


def simulate(level, image, work, cycles):
    def report(line):
        match = LINE_PATTERNS["progress"].match(line)
        if match:
            say(f"{level}: cycle {match.group(2)} of {cycles} in the {match.group(1)} clock")

    code, lines = run_tool(["vvp", "-n", str(image), f"+cycles={cycles}"], work / "sim.log", TOOL_TIMEOUT, report)
    if code != 0:
        raise CheckError(f"{level}: simulation ended with code {code}, see {work / 'sim.log'}")

    releases = {}
    samples = []
    done = False
    for number, line in enumerate(lines, 1):
        kind = next((name for name, pattern in LINE_PATTERNS.items() if pattern.match(line)), None)
        if kind is None:
            raise CheckError(f"{level}: unparsed line {number} of {work / 'sim.log'}: {line}")
        if done:
            raise CheckError(f"{level}: output after the end, line {number} of {work / 'sim.log'}")
        match = LINE_PATTERNS[kind].match(line)
        if kind == "release":
            releases[match.group(1)] = int(match.group(2))
        elif kind == "sample":
            values = dict(pair.split("=") for pair in match.group(3).split())
            samples.append((match.group(1), int(match.group(2)), values))
        elif kind == "done":
            done = True
    if not done:
        raise CheckError(f"{level}: the bench did not finish, see {work / 'sim.log'}")
    return releases, samples


def evaluate(level, releases, samples, cycles):
    outputs = OUTPUTS[level]
    seen = {}
    for domain, _, values in samples:
        for name in values:
            if seen.setdefault(name, domain) != domain:
                raise CheckError(f"{level}: {name} sampled in two clock domains")
    missing = sorted(set(outputs) - set(seen))
    unlisted = sorted(set(seen) - set(outputs))
    if missing or unlisted:
        raise CheckError(f"{level}: outputs missing from the bench {missing}, not classified {unlisted}")
    for domain in set(seen.values()):
        if domain not in releases:
            raise CheckError(f"{level}: no reset release in the {domain} domain")
    for name, (_, qualifier) in outputs.items():
        if qualifier and seen.get(qualifier) != seen[name]:
            raise CheckError(f"{level}: {name} and its valid {qualifier} are not sampled together")

    # Require an unknown start, which initial values added by the conversion would hide
    first_domain, _, first_values = samples[0]
    if not any(re.search("[xz]", value) for value in first_values.values()):
        raise CheckError(f"{level}: every {first_domain} output is known at the first edge, so the registers did not start unknown")

    rows = []
    for name, (kind, qualifier) in outputs.items():
        domain = seen[name]
        history = [(edge - releases[domain], values[name], values.get(qualifier))
                   for sample_domain, edge, values in samples if sample_domain == domain]
        checked = [(edge, value, valid) for edge, value, valid in history if edge >= 0]
        if len(checked) < cycles:
            raise CheckError(f"{level}: {name} has {len(checked)} samples after reset, expected {cycles}")
        unknown = [edge for edge, value, _ in checked if re.search("[xz]", value)]

        # Count a valid that is itself unknown as high
        with_valid = [(edge, value) for edge, value, valid in checked if valid != "0"]
        unknown_valid = [edge for edge, value in with_valid if re.search("[xz]", value)]
        known_from = None
        for edge, value, _ in reversed(history):
            if re.search("[xz]", value):
                break
            known_from = edge
        rows.append({
            "name": name,
            "domain": domain,
            "kind": kind,
            "qualifier": qualifier,
            "checked": len(checked),
            "unknown": unknown,
            "unknown_valid": unknown_valid,
            "valid_cycles": len(with_valid),
            "known_from": known_from,
            "failed": kind == "control" and bool(unknown),
        })
    return rows


def print_table(level, rows):
    header = ("Output", "Clock", "Kind", "Cycles", "X/Z cycles", "X/Z with valid", "Known from", "State")
    table = [header]
    for row in rows:
        if not row["unknown"]:
            state = "known"
        elif row["kind"] == "control":
            state = f"X/Z FAIL (first at cycle {row['unknown'][0]})"
        else:
            state = f"X/Z, {row['kind']}, not checked"
        if row["qualifier"] is None:
            with_valid = "-"
        else:
            with_valid = f"{len(row['unknown_valid'])} of {row['valid_cycles']} ({row['qualifier']})"
        known = "never" if row["known_from"] is None else str(row["known_from"])
        table.append((row["name"], row["domain"], row["kind"], str(row["checked"]), str(len(row["unknown"])),
                      with_valid, known, state))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    print(f"\n{level}: outputs sampled every cycle from the first edge after reset release (cycle 0)")
    for index, line in enumerate(table):
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if index == 0:
            print("  " + "  ".join("-" * width for width in widths))
    print(flush=True)


def check_level(level, work, cycles, rtl=None, netlist=None):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.monotonic()
    if netlist:
        say(f"{level}: building cell models for {netlist}")
        sources = gate_sources(netlist, work)
    else:
        say(f"{level}: converting the RTL with read_slang")
        sources = convert(level, rtl, work)
    say(f"{level}: compiling {BENCHES[level]}")
    image = compile_bench(level, sources, work)
    say(f"{level}: simulating at least {cycles} idle cycles of each clock after reset")
    releases, samples = simulate(level, image, work, cycles)
    rows = evaluate(level, releases, samples, cycles)
    print_table(level, rows)
    failed = [row["name"] for row in rows if row["failed"]]
    if failed:
        say(f"{level}: FAIL, control outputs unknown after reset: {', '.join(failed)} ({time.monotonic() - start:.0f} s)")
    else:
        say(f"{level}: PASS, every control output known after reset ({time.monotonic() - start:.0f} s)")
    return failed


def check_setup(levels, netlist=None):
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise CheckError(f"missing tools: {', '.join(missing)}")
    needed = [CLOCK_GATE_MODEL] + [BENCH / f"{BENCHES[level]}.sv" for level in levels]
    needed += [ROOT / "rtl" / folder for level in levels for folder in RTL_FOLDERS[level]]
    if netlist:
        needed += [netlist, CELL_LIBRARIES]
    absent = [str(path) for path in needed if not path.exists()]
    if absent:
        raise CheckError(f"missing files: {', '.join(absent)}")


def run_checks(levels, cycles, netlist=None):
    failures = {}
    for level in levels:
        if netlist:
            failed = check_level(level, BUILD / f"{level}_gates", cycles, netlist=netlist)
        else:
            failed = check_level(level, BUILD / level, cycles, rtl=ROOT / "rtl")
        if failed:
            failures[level] = failed
    if failures:
        say("FAIL: " + "; ".join(f"{level}: {', '.join(names)}" for level, names in failures.items()))
        return 1
    say("PASS: no control output unknown after reset")
    return 0


def run_self_test(levels, cycles):
    missed = []
    for level in levels:
        # Copy the RTL and remove one reset of this level
        base = BUILD / "self_test" / level
        shutil.rmtree(base, ignore_errors=True)
        rtl = base / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        path, line, expected = SELF_TEST_FAULTS[level]
        text = (rtl / path).read_text()
        if text.count(line) != 1:
            raise CheckError(f"self-test: the reset line of {path} is not found once; update SELF_TEST_FAULTS")
        (rtl / path).write_text(text.replace(line, ""))
        say(f"self-test: {level}: removed '{line.strip()}' from a copy of rtl/{path}")

        failed = check_level(level, base / "run", cycles, rtl=rtl)
        if expected in failed:
            say(f"self-test: {level}: fails as it must, {expected} is unknown after reset")
        else:
            missed.append(level)
            say(f"self-test: {level}: {expected} was not reported unknown")
    if missed:
        say(f"self-test FAIL: the check missed the removed reset in {', '.join(missed)}")
        return 1
    say("self-test PASS: every removed reset is caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL in Icarus Verilog")
    parser.add_argument("--level", action="append", choices=list(RTL_FOLDERS),
                        help="level to check, repeatable (default: all)")
    parser.add_argument("--cycles", type=int, default=CYCLES, help="idle cycles checked after reset release")
    parser.add_argument("--self-test", action="store_true",
                        help="check a copy of the RTL with resets removed, and pass only if the check fails on it")
    parser.add_argument("--netlist", type=Path,
                        help="check this gate-level netlist of the one level given by --level instead of the RTL")
    args = parser.parse_args()
    levels = args.level or list(RTL_FOLDERS)
    if args.cycles < 1:
        parser.error("--cycles must be positive")
    if args.netlist and (len(levels) != 1 or args.self_test):
        parser.error("--netlist needs exactly one --level and no --self-test")
    netlist = args.netlist.resolve() if args.netlist else None

    start = time.monotonic()
    try:
        check_setup(levels, netlist)
        if args.self_test:
            status = run_self_test(levels, args.cycles)
        else:
            status = run_checks(levels, args.cycles, netlist)
    except CheckError as error:
        say(f"ERROR: {error}")
        status = 2
    say(f"run time {time.monotonic() - start:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())

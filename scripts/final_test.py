#!/usr/bin/env python3
# Scan and MBIST tests on the final netlist

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CLOCK_NS = 0.8888
BUILD_SECONDS = 7200
RUN_SECONDS = 1200
MBIST_RUN = ["+test=mbist", "+seed=9"]
FAULT = {"group": 1, "macro": 4, "row": 183, "bit": 18, "value": 1}
FAULT_RUN = ["+test=mbist", "+mbist_fault", "+seed=12", *(f"+fault_{key}={value}" for key, value in FAULT.items())]
STARTED = time.monotonic()
OUT = None
results = []


def say(message):
    print(f"final-test [{time.monotonic() - STARTED:6.0f} s]: {message}", flush=True)


def record(check, passed, detail):
    results.append((check, passed, detail))
    say(f"{'PASS' if passed else 'FAIL'} {check}: {detail}")
    return passed


def run(command, log, timeout, env=None):
    """Run a command with its output in log; a time-out counts as a failure."""
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=env, timeout=timeout)
            code = done.returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nfinal-test: stopped after {timeout} s\n")
            code = None
    return code, log.read_text(errors="replace")


def tail(text, count=5):
    return " | ".join(text.strip().splitlines()[-count:])


# Chain report: flops and lockup latches in chain order
def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        chains.setdefault(int(fields[0]), []).append((fields[1], re.sub(r"\\(.)", r"\1", fields[2]), fields[3]))
    return chains


def test_setup(make, chains):
    code, text = run([*make, "test-setup", f"CHECK_CHAINS={chains}"], OUT / "test_setup.log", 600)
    summary = re.search(r"^test_setup: (\d+ chains, \d+ flops, longest \d+)", text, re.M)
    if code != 0 or not summary:
        return record("test setup", False, f"make test-setup stopped ({tail(text)})")
    body = (ROOT / "doc" / "scan" / "scan_order.txt").read_text().splitlines()
    if [line for line in body if not line.startswith("# Scan order") and not line.startswith("# Each")] != \
            chains.read_text().splitlines():
        return record("test setup", False, "doc/scan/scan_order.txt does not hold the chain report")
    return record("test setup", True, f"{summary[1]}, written to doc/scan from {chains}")


# Every clock change along a chain needs a lockup latch, and every latch in the netlist must be in a chain
def lockup_latches(netlist, chains, lockup_cell):
    try:
        report = read_chains(chains)
    except (OSError, ValueError) as error:
        return record("lockup latches", False, str(error))
    family = re.match(r"([A-Za-z]+)x", lockup_cell)[1]
    in_netlist = set()
    pattern = re.compile(rf"^\s*{family}x\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                in_netlist.add(match[1])
    problems = []
    listed = set()
    crossings = 0
    for chain, entries in sorted(report.items()):
        for index, (position, name, clock) in enumerate(entries):
            if position == "-":
                listed.add(name)
                before = entries[index - 1] if index > 0 else None
                after = entries[index + 1] if index + 1 < len(entries) else None
                if not before or not after or before[0] == "-" or after[0] == "-" or \
                        clock != f"{before[2]}-{after[2]}" or before[2] == after[2]:
                    problems.append(f"chain {chain}: {name} ({clock}) stands at no clock change")
            elif index > 0 and entries[index - 1][0] != "-" and entries[index - 1][2] != clock:
                crossings += 1
                problems.append(f"chain {chain}: position {position} passes from {entries[index - 1][2]} to {clock} "
                                f"without a lockup latch")
    crossings += len(listed)
    missing = sorted(listed - in_netlist)
    extra = sorted(in_netlist - listed)
    if missing:
        problems.append(f"{len(missing)} lockup latches of the chain report are not in the netlist, first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} lockup latches of the netlist are in no chain, first {extra[0]}")
    for problem in problems[:10]:
        say(f"lockup latches: {problem}")
    detail = f"chain report {len(listed)}, netlist {len(in_netlist)}, clock crossings along the chains {crossings}"
    return record("lockup latches", not problems, detail if not problems else f"{len(problems)} problems; {detail}")


def scan_shift(make, netlist, chains, chain_count):
    code, text = run([*make, "scan-shift", f"NETLIST={netlist}", f"CHAINS={chains}", f"SIMS_DIR={OUT / 'sims'}"],
                     OUT / "scan_shift.log", BUILD_SECONDS)
    passed = re.findall(r"^scan_shift: PASS chain (\d+): .*; \d+ flops and (\d+) lockup latches in the chain file", text, re.M)
    failed = re.findall(r"^scan_shift: FAIL chain (\d+)", text, re.M)
    try:
        expected = {chain: sum(position == "-" for position, _, _ in entries)
                    for chain, entries in read_chains(chains).items()}
    except (OSError, ValueError) as error:
        return record("scan shift", False, str(error))
    seen = {int(chain): int(latches) for chain, latches in passed}
    verdict = [line for line in text.splitlines() if line.startswith("SCAN SHIFT ")]
    if code != 0 or verdict != ["SCAN SHIFT PASS"] or failed or seen != expected or len(seen) != chain_count:
        return record("scan shift", False, f"{len(seen)} chains passed, {len(failed)} failed, lockup latches by chain "
                                           f"{seen} against {expected} ({tail(text, 3)})")
    latches = sum(seen.values())
    return record("scan shift", True, f"all {len(seen)} chains shift through the netlist and its "
                                      f"{latches} lockup latch{'' if latches == 1 else 'es'}")


# Liberty cells, clock gates and the testbench's own macro models
def write_cells(folder):
    cells = folder / "cells.v"
    libraries = sorted(glob.glob(str(KIT / "lib" / "NLDM" / "asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*")))
    if not libraries:
        return None, f"no SS Liberty views in {KIT / 'lib' / 'NLDM'}"
    if cells.is_file() and all(cells.stat().st_mtime >= Path(library).stat().st_mtime for library in libraries):
        return cells, None
    script = "".join(f"read_liberty -overwrite -ignore_miss_func {library}; " for library in libraries)
    code, text = run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}.new"], folder / "cells.log", 600,
                     env=dict(os.environ, TMPDIR="/tmp"))
    if code != 0:
        return None, f"yosys stopped reading the Liberty views ({tail(text, 2)})"
    os.replace(f"{cells}.new", cells)
    return cells, None


def physical_cells(netlist, folder, defined):
    """Empty modules for taps and fillers, which have no Liberty function and no connections."""
    used = set()
    connected = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\((\s*\S)?")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match[1] not in ("module", "input", "output", "wire", "assign"):
                used.add(match[1])
                if match[2] and match[2].strip() != ")":
                    connected.add(match[1])
    empty = sorted(name for name in used - defined if not name.startswith("fakeram") and name != "mimas_wdf")
    wired = [name for name in empty if name in connected]
    if wired:
        return None, f"{', '.join(wired)} connected in the netlist but without a Liberty function"
    path = folder / "physical.v"
    text = "".join(f"module {name}();\nendmodule\n" for name in empty)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path, None


def build_bench(design, folder, threads):
    cells, problem = write_cells(folder)
    if problem:
        return None, problem
    defined = set(re.findall(r"^module (\w+)", cells.read_text(), re.M))
    defined |= set(re.findall(r"^module (\w+)", (ROOT / "tb" / "power_cells.sv").read_text(), re.M))
    sources = [cells, ROOT / "tb" / "power_cells.sv", ROOT / "tb" / "fakeram_models.sv"]
    if design == "rtl":
        sources += [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    else:
        physical, problem = physical_cells(design, folder, defined)
        if problem:
            return None, problem
        sources += [physical, design]
    sources.append(ROOT / "tb" / "mimas_wdf_tb.sv")

    # Build unless the last build was of the same list and is newer than every source
    program = folder / "obj" / "bench"
    listing = "\n".join(str(Path(source).resolve()) for source in sources) + "\n"
    inputs = sources + sorted((ROOT / "tb").glob("*.svh"))
    stamp = folder / "sources.txt"
    if program.is_file() and stamp.is_file() and stamp.read_text() == listing and \
            all(stamp.stat().st_mtime >= Path(source).stat().st_mtime for source in inputs):
        say("MBIST bench: up to date")
        return program, None
    stamp.unlink(missing_ok=True)
    say(f"MBIST bench: building on {threads} threads")

    # Compile the C++ apart, so that Verilator's own memory is free by then
    code, text = run(["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                      "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                      "--x-initial", "unique", "--x-assign", "unique", "--top-module", "mimas_wdf_tb", "--prefix",
                      "Vbench", f"-I{ROOT}", f"-I{ROOT / 'tb'}", "--Mdir", str(folder / "obj"), "-o", "bench",
                      *map(str, sources)], folder / "build.log", BUILD_SECONDS)
    if code != 0:
        return None, f"Verilator stopped ({tail(text, 3)}); see {folder / 'build.log'}"
    code, text = run(["make", "-s", "-C", str(folder / "obj"), "-f", "Vbench.mk", "-j", str(threads),
                      "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], folder / "compile.log", BUILD_SECONDS)
    if code != 0 or not program.is_file():
        return None, f"the C++ compile stopped ({tail(text, 3)}); see {folder / 'compile.log'}"
    stamp.write_text(listing)
    return program, None


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and not re.search(r"^(ERROR|BENCH FAIL)", text, re.M)


def simulate(program, arguments, log):
    code, text = run([str(program), *arguments, f"+period_ns={CLOCK_NS}"], log, RUN_SECONDS)
    return code, text


def pass_status(group):
    return 0x802 | (group << 3)


def judge_mbist(text, code, log):
    groups = [group for group in ("0", "1") if re.search(rf"^\[[0-9.]+ ns\] mbist: group {group} with the core idle$",
                                                         text, re.M)]
    if code != 0 or not bench_passed(text) or len(groups) != 2:
        return record("MBIST pass run", False, f"{' '.join(MBIST_RUN)} does not pass with both groups tested "
                                               f"({tail(text, 3)}); see {log}")
    return record("MBIST pass run", True, f"{' '.join(MBIST_RUN)}: groups 0 and 1 done with no fail through the TAP, "
                                          f"refusals, core and TAP resets during a test")


def judge_fault(text, code, log, bad):
    read = {(int(group), label): int(value, 16) for group, label, value in
            re.findall(r"mbist_fault: group (\d) (\w+): MBIST_STATUS 0x([0-9a-f]{3})$", text, re.M)}
    group = FAULT["group"]
    faulted = pass_status(group) if bad else pass_status(group) | (0x10 << FAULT["macro"])
    expected = {(0, "clean"): pass_status(0), (1, "clean"): pass_status(1), (group, "faulted"): faulted,
                (1 - group, "other"): pass_status(1 - group), (group, "released"): pass_status(group)}
    misses = [f"group {g} {label} reads {'none' if (g, label) not in read else f'0x{read[(g, label)]:03x}'}, "
              f"expected 0x{value:03x}" for (g, label), value in expected.items() if read.get((g, label)) != value]
    for miss in misses:
        say(f"MBIST fault run: {miss}")
    described = f"stuck-at-{FAULT['value']} at row {FAULT['row']} bit {FAULT['bit']} of group {group} fail bit " \
                f"{FAULT['macro']}"
    if code != 0 or not bench_passed(text):
        return record("MBIST fault run", False, f"{described}: the bench does not pass ({tail(text, 3)}); see {log}")
    if misses:
        return record("MBIST fault run", False, f"{described}: {len(misses)} of {len(expected)} reads differ; see {log}")
    return record("MBIST fault run", True, f"{described}: group {group} reads 0x{faulted:03x}, group {1 - group} "
                                           f"0x{pass_status(1 - group):03x}, both pass when clean and after release")


def sequence_lengths(text):
    for group, label, tck, clk in re.findall(r"mbist_fault: group (\d) (\w+): done first captured (\d+) tck and "
                                             r"(\d+) clk cycles", text, re.M):
        say(f"sequence: group {group} {label}: done first captured {tck} tck ({clk} clk cycles) after the request's "
            f"Update-DR edge")


def main():
    global OUT
    parser = argparse.ArgumentParser(description="Scan order, test setup, scan shift and MBIST on a final netlist.")
    parser.add_argument("--netlist", type=Path, help="gate netlist; without it, the RTL of design.json")
    parser.add_argument("--chains", type=Path, help="chain report of the netlist's database")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--make", default="make")
    parser.add_argument("--bad", action="store_true", help="expect a pass from the faulted group, which must fail")
    parser.add_argument("--only", default="setup,lockups,shift,mbist", help="comma-separated steps to run")
    args = parser.parse_args()
    steps = set(args.only.split(","))
    if steps - {"setup", "lockups", "shift", "mbist"}:
        record("steps", False, f"no step named {', '.join(sorted(steps - {'setup', 'lockups', 'shift', 'mbist'}))}")
        return finish("-")
    OUT = args.out.resolve()
    OUT.mkdir(parents=True, exist_ok=True)
    make = [*args.make.split(), "--no-print-directory"]
    design = args.netlist if args.netlist else "rtl"
    say(f"design {design}, chain report {args.chains or '-'}, work in {OUT}"
        f"{', expecting a pass from the faulted group' if args.bad else ''}")

    # Scan
    if args.netlist and steps - {"mbist"}:
        for path in (args.netlist, args.chains):
            if not path or not path.is_file():
                record("inputs", False, f"{path} does not exist")
                return finish(design)
        settings = (ROOT / "flow" / "settings.tcl").read_text()
        lockup_cell = re.search(r"^\s*set\s+lockup_cell\s+(\S+)", settings, re.M)
        chain_count = re.search(r"^\s*set\s+scan_chain_count\s+(\d+)", settings, re.M)
        if not lockup_cell or not chain_count:
            record("scan settings", False, "flow/settings.tcl sets no lockup_cell or scan_chain_count")
            return finish(design)
        if "setup" in steps:
            test_setup(make, args.chains)
        if "lockups" in steps:
            lockup_latches(args.netlist, args.chains, lockup_cell[1])
        if "shift" in steps:
            scan_shift(make, args.netlist, args.chains, int(chain_count[1]))
    if "mbist" not in steps:
        return finish(design)

    # MBIST
    folder = OUT / ("rtl" if design == "rtl" else "netlist")
    folder.mkdir(exist_ok=True)
    program, problem = build_bench(design, folder, args.threads)
    if not record("MBIST bench", program is not None, problem or f"{program}"):
        record("MBIST pass run", False, "not run, no bench")
        record("MBIST fault run", False, "not run, no bench")
        return finish(design)
    say("MBIST: pass and fault runs")
    with ThreadPoolExecutor(2) as pool:
        plain = pool.submit(simulate, program, MBIST_RUN, folder / "mbist.log")
        fault = pool.submit(simulate, program, FAULT_RUN, folder / "mbist_fault.log")
        (plain_code, plain_text), (fault_code, fault_text) = plain.result(), fault.result()
    judge_mbist(plain_text, plain_code, folder / "mbist.log")
    judge_fault(fault_text, fault_code, folder / "mbist_fault.log", args.bad)
    sequence_lengths(fault_text)
    return finish(design)


def finish(design):
    print()
    for check, passed, detail in results:
        print(f"  {'PASS' if passed else 'FAIL'}  {check:<16} {detail}")
    print()
    missed = [check for check, passed, _ in results if not passed]
    if not results:
        say("FAIL: no check ran")
        return 1
    if missed:
        say(f"FAIL: {len(missed)} of {len(results)} checks missed on {design} ({', '.join(missed)})")
        return 1
    say(f"PASS: {len(results)} of {len(results)} checks on {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

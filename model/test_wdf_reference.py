#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import glob
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wdf_reference as reference

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_KEYS = {"descriptors", "descriptor_order", "completions", "drained_beats", "poisoned_beats", "beat_outcomes",
             "counters", "status_bits", "pool"}


def fixed_rules(scenario, result):
    """Rules that hold for every scenario, checked apart from its own expectations."""
    errors = []
    commands = [event for event in scenario["events"] if event["event"] == "command"]
    seed = scenario.get("seed", 0)

    # Descriptors stay inside one 4 KiB page and within 32 to 4,096 bytes
    for qp, items in result["descriptors"].items():
        for item in items:
            start = item["address"]
            end = start + item["length"] - 1
            if not 32 <= item["length"] <= 4096 or start // 4096 != end // 4096 or item["length"] % 32:
                errors.append("queue pair %s: bad descriptor %r" % (qp, item))

    # A command's descriptors cover its bytes once, in order, when it completed
    completed = {c["command"] for c in result["completions"] if c["status"] in (0, 1)}
    for index in completed:
        command = commands[index]
        reads = [d for d in result["descriptors"].get(str(command["qp"]), []) if d["command"] == index]
        address = command["address"]
        for read in reads:
            if read["address"] != address:
                errors.append("command %d: read at %#x, expected %#x" % (index, read["address"], address))
            address += read["length"]
        if address != command["address"] + command["length"]:
            errors.append("command %d: reads end at %#x" % (index, address))

        # Drained data is the host memory, with drain_last on the final beat only
        beats = result["drained"][index]
        data = bytes.fromhex("".join(beat["data"] for beat in beats))
        memory = bytes(reference.host_byte(a, seed)
                       for a in range(command["address"], command["address"] + command["length"]))
        if data != memory:
            errors.append("command %d: drained data differs from host memory" % index)
        lasts = [position for position, beat in enumerate(beats) if beat["last"]]
        if lasts != [len(beats) - 1]:
            errors.append("command %d: drain_last on beats %r of %d" % (index, lasts, len(beats)))
        for position, beat in enumerate(beats):
            parity = reference.byte_parity(bytes.fromhex(beat["data"]))
            if beat["poisoned"]:
                parity ^= 0xFFFFFFFF
            if beat["parity"] != parity:
                errors.append("command %d beat %d: parity %#x" % (index, position, beat["parity"]))
    return errors


def expected_differences(expect, result):
    """Differences between a case's expectations and the model's result."""
    errors = []
    unknown = set(expect) - CASE_KEYS
    if unknown:
        errors.append("unknown expectation %s" % ", ".join(sorted(unknown)))
    if "descriptors" in expect:
        got = {qp: [[d["address"], d["length"]] for d in items] for qp, items in result["descriptors"].items()}
        if got != expect["descriptors"]:
            errors.append("descriptors %r, expected %r" % (got, expect["descriptors"]))
    if "descriptor_order" in expect and result["descriptor_order"] != expect["descriptor_order"]:
        errors.append("descriptor order %r, expected %r" % (result["descriptor_order"], expect["descriptor_order"]))
    if "completions" in expect:
        got = [[c["command"], c["tag"], c["status"]] for c in result["completions"]]
        if got != expect["completions"]:
            errors.append("completions %r, expected %r" % (got, expect["completions"]))
    if "drained_beats" in expect:
        got = {str(index): len(beats) for index, beats in result["drained"].items()}
        if got != expect["drained_beats"]:
            errors.append("drained beats %r, expected %r" % (got, expect["drained_beats"]))
    if "poisoned_beats" in expect:
        got = {str(index): [p for p, beat in enumerate(beats) if beat["poisoned"]]
               for index, beats in result["drained"].items()}
        if got != expect["poisoned_beats"]:
            errors.append("poisoned beats %r, expected %r" % (got, expect["poisoned_beats"]))
    if "beat_outcomes" in expect and result["beat_outcomes"] != expect["beat_outcomes"]:
        errors.append("beat outcomes %r, expected %r" % (result["beat_outcomes"], expect["beat_outcomes"]))
    for name, value in expect.get("counters", {}).items():
        if result["counters"].get(name) != value:
            errors.append("counter %s is %r, expected %r" % (name, result["counters"].get(name), value))
    for name in ("status_bits", "pool"):
        if name in expect and result[name] != expect[name]:
            errors.append("%s is %r, expected %r" % (name, result[name], expect[name]))
    return errors


def split_checks():
    """Direct checks of the read split."""
    errors = []
    cases = [
        ((0x1000, 32, 128), [(0x1000, 32)]),
        ((0x1F80, 4096, 128), [(0x1F80, 128), (0x2000, 3968)]),
        ((0x3000, 4096, 1), [(0x3000 + 256 * i, 256) for i in range(16)]),
        ((0x4000, 288, 16), [(0x4000, 288)]),
        ((0x5000, 64, 0), []),
    ]
    for arguments, expected in cases:
        got = reference.split_reads(*arguments)
        if got != expected:
            errors.append("split_reads%r gives %r" % (arguments, got))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the reference model on the scenario files.")
    parser.add_argument("--cases", default=CASE_DIRECTORY, help="directory of scenario files")
    arguments = parser.parse_args()

    failures = 0
    errors = split_checks()
    print("%s: read split" % ("FAIL" if errors else "PASS"))
    for error in errors:
        print("  " + error)
    failures += bool(errors)

    paths = sorted(glob.glob(os.path.join(arguments.cases, "*.json")))
    cases = 0
    for path in paths:
        with open(path) as handle:
            scenario = json.load(handle)
        if "events" not in scenario:
            continue
        cases += 1
        name = os.path.basename(path)
        try:
            result = reference.run_scenario(scenario)
            errors = fixed_rules(scenario, result) + expected_differences(scenario.get("expect", {}), result)
            if "expect" not in scenario:
                errors.append("no expectations")
        except Exception as exception:
            errors = ["model raised %s: %s" % (type(exception).__name__, exception)]
        print("%s: %s" % ("FAIL" if errors else "PASS", name))
        for error in errors:
            print("  " + error)
        failures += bool(errors)
    if cases == 0:
        print("FAIL: no scenario files in %s" % arguments.cases)
        failures += 1

    print("reference model: %s (%d scenario files)" % ("FAIL" if failures else "PASS", cases))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys

SEEDS = [1, 2, 3, 4]
COMMITTED = 1

# LINES OF scripts/pnr_summary.py
CLOCK = re.compile(r"^  (\S+)\s+(\d+\.\d+)\s+(\d+\.\d+) (met|MISSED)$")
CLOCK_HEADER = re.compile(r"^  clock\s+target\s+achieved result$")
USE = re.compile(r"^  \w+\s+\d+ of\s+\d+(  \(planned \d+\))?$")
CROSSINGS = re.compile(r"^Clock-crossing nets: (\d+), each bounded by the faster clock's period$")
CROSSING = re.compile(r"^\s+(\d+\.\d+) ns of\s+(\d+\.\d+)  \S.* \(.* -> .*\)(  OVER)?$")
HOLD = "Hold (nextpnr-ecp5 min-delay analysis of the routed design)"
HOLD_COUNT = re.compile(r"^  (\d+) violations$")
HOLD_PATH = re.compile(r"^  violation on \S.*$")
ROUTING = "Routing of loaded nets"
ROUTING_COUNT = re.compile(r"^  (\d+) nets without routing$")
UNROUTED = re.compile(r"^  unrouted \S+$")


def judge(text):
    """Returns (clocks, misses) for one summary; misses empty means the seed is met."""
    clocks = []
    misses = []
    seen = set()
    section = None
    for number, line in enumerate(text.split("\n"), 1):
        if not line.strip():
            continue
        if line.startswith("ERROR: "):
            misses.append(line)
            continue
        if line in ("Clocks", "Use", HOLD, ROUTING) or CROSSINGS.match(line):
            section = "crossings" if CROSSINGS.match(line) else line
            if section in seen:
                misses.append("line %d: section repeated: %s" % (number, line))
            seen.add(section)
            continue
        if section == "Clocks" and CLOCK_HEADER.match(line):
            continue
        match = CLOCK.match(line) if section == "Clocks" else None
        if match:
            name, target, achieved, result = match.groups()
            clocks.append((name, float(target), float(achieved)))
            if result != "met" or float(achieved) < float(target):
                misses.append("clock %s at %s MHz against %s MHz" % (name, achieved, target))
            continue
        if section == "Use" and USE.match(line):
            continue
        match = CROSSING.match(line) if section == "crossings" else None
        if match:
            if match.group(3) or float(match.group(1)) > float(match.group(2)):
                misses.append("crossing net over its bound: %s" % line.strip())
            continue
        if section == HOLD:
            match = HOLD_COUNT.match(line)
            if match:
                seen.add("hold count")
                if int(match.group(1)):
                    misses.append("%s hold violations" % match.group(1))
                continue
            if HOLD_PATH.match(line):
                continue
            if line == "  not known to have run":
                misses.append("hold analysis not known to have run")
                continue
        if section == ROUTING:
            match = ROUTING_COUNT.match(line)
            if match:
                seen.add("routing count")
                if int(match.group(1)):
                    misses.append("%s loaded nets without routing" % match.group(1))
                continue
            if UNROUTED.match(line):
                continue
            if line == "  not checked":
                misses.append("routing of loaded nets not checked")
                continue
        misses.append("line %d not understood: %s" % (number, line.strip()))

    if not clocks:
        misses.append("no clock figures")
    for needed, label in (("crossings", "clock-crossing nets"), ("hold count", "hold count"),
                          ("routing count", "count of nets without routing")):
        if needed not in seen:
            misses.append("no %s" % label)
    return clocks, misses


def main():
    parser = argparse.ArgumentParser(description="Judge the release rule from seed1/summary.txt "
                                     "to seed4/summary.txt in a place-and-route folder.")
    parser.add_argument("folder")
    args = parser.parse_args()

    met = []
    for seed in SEEDS:
        path = os.path.join(args.folder, "seed%d" % seed, "summary.txt")
        label = "seed %d%s" % (seed, " (committed)" if seed == COMMITTED else "")
        if not os.path.exists(path):
            print("%s: no summary, the run did not finish or was not made (%s)" % (label, path))
            continue
        with open(path) as handle:
            text = handle.read()
        if not text.strip():
            print("%s: empty summary (%s)" % (label, path))
            continue
        clocks, misses = judge(text)
        print("%s: %s" % (label, "met" if not misses else "NOT MET"))
        for name, target, achieved in clocks:
            print("  %-44s %7.1f MHz of %5.1f" % (name, achieved, target))
        for miss in misses:
            print("  " + miss)
        if not misses:
            met.append(seed)

    others = [seed for seed in met if seed != COMMITTED]
    if COMMITTED in met and others:
        print("release rule met: committed seed %d and seed%s %s" % (
            COMMITTED, "s" if len(others) > 1 else "", ", ".join(map(str, others))))
        return 0
    if COMMITTED not in met:
        print("release rule NOT MET: the committed seed %d does not meet it" % COMMITTED)
    else:
        print("release rule NOT MET: no seed other than the committed seed %d meets it" % COMMITTED)
    return 1


if __name__ == "__main__":
    sys.exit(main())

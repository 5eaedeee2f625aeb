#!/usr/bin/env python3
"""Summarizes one nextpnr-ecp5 run: clocks against their targets, hold on direct
register-to-register nets, clock-crossing nets with their routed delays, and use.

Exits non-zero when a clock misses its target, a hold check fails, a crossing net
exceeds its bound, or the report lacks a section it needs.
"""

import json
import os
import re
import sys

# Clock targets of the specification, MHz, by the net name that nextpnr reports.
TARGETS = [
    (r"core", 50.0),
    (r"sdram", 125.0),
    (r"tx", 125.0),
    (r"rx0|rgmii0|phy0", 125.0),
    (r"rx1|rgmii1|phy1", 125.0),
    (r"usb|ft_clk", 60.0),
    (r"osc|clk25", 25.0),
]

# Planned use of the requirements: LUTs (one TRELLIS_COMB each) and block RAMs.
PLANNED = {"TRELLIS_COMB": 47500, "DP16KD": 129}

CLK_TO_Q_NS = 0.39      # SLICE clock to Q, speed 8, from the run's own paths where found
FF_HOLD_NS = 0.232      # worst SLICE DI hold, Trellis speed 8 cells.json
CLOCK_SKEW_NS = 0.25    # assumed global clock skew between two registers of one clock
# Routed delay bound of a crossing net: the period of the faster of its two clocks, the
# specification's rule for Gray buses and the tightest of its rules, with the usb clock
# taken at the specification's 16 ns.
CROSSING_PERIOD_NS = [
    (r"core", 20.0),
    (r"usb|ft_clk", 16.0),
    (r"sdram|tx|rx0|rx1|rgmii|phy", 8.0),
]


def crossing_bound(source_event, end_event):
    bound = None
    for event in (source_event, end_event):
        for pattern, period in CROSSING_PERIOD_NS:
            if re.search(pattern, event):
                bound = period if bound is None else min(bound, period)
                break
        else:
            return None
    return bound


def load(path):
    if not os.path.exists(path):
        sys.exit("missing %s" % path)
    with open(path) as handle:
        return json.load(handle)


def main():
    out = sys.argv[1]
    report = load(os.path.join(out, "report.json"))
    for section in ("fmax", "utilization"):
        if section not in report:
            sys.exit("report.json has no %s section" % section)
    errors = []

    # CLOCKS
    print("Clocks")
    print("  %-44s %10s %10s %s" % ("clock", "target", "achieved", "result"))
    for net, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        constraint = figures["constraint"]
        target = constraint
        for pattern, mhz in TARGETS:
            if re.search(pattern, net):
                target = max(constraint, mhz)
                break
        ok = achieved >= target
        if not ok:
            errors.append("clock %s at %.1f MHz misses %.1f MHz" % (net, achieved, target))
        print("  %-44s %10.1f %10.1f %s" % (net, target, achieved, "met" if ok else "MISSED"))

    # UTILIZATION
    print("Use")
    use = report["utilization"]
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "DCCA",
                 "MULT18X18D"):
        if kind in use:
            planned = PLANNED.get(kind)
            print("  %-14s %6d of %6d%s" % (kind, use[kind]["used"], use[kind]["available"],
                                            "  (planned %d)" % planned if planned else ""))

    # HOLD AND CROSSINGS
    nets = report.get("detailed_net_timings")
    if nets is None:
        errors.append("report.json has no detailed_net_timings (run with "
                      "--detailed-timing-report)")
        nets = []
    worst_hold = None
    crossings = []
    for net in nets:
        source_event = net.get("event", "")
        from_register = net.get("port") == "Q"
        for end in net.get("endpoints", []):
            low, high = end["delay"]
            end_event = end.get("event", "")
            if "<async>" in (source_event, end_event):
                continue
            if source_event and end_event and source_event != end_event:
                bound = crossing_bound(source_event, end_event)
                if bound is None:
                    errors.append("no crossing bound for %s -> %s" % (source_event, end_event))
                    bound = 0.0
                crossings.append((high, net["net"], source_event, end_event, end["cell"], bound))
            elif from_register and end["port"] in ("DI", "DI0", "DI1", "M", "M0", "M1"):
                slack = CLK_TO_Q_NS + low - FF_HOLD_NS - CLOCK_SKEW_NS
                if worst_hold is None or slack < worst_hold[0]:
                    worst_hold = (slack, net["net"], end["cell"])
    if nets:
        if worst_hold is None:
            errors.append("no register-to-register net found for the hold check")
        else:
            print("Hold (direct register-to-register nets, skew %.2f ns assumed)" % CLOCK_SKEW_NS)
            print("  worst slack %.3f ns on %s to %s" % worst_hold)
            if worst_hold[0] < 0:
                errors.append("hold slack %.3f ns on %s" % (worst_hold[0], worst_hold[1]))
        print("Clock-crossing nets: %d, each bounded by the faster clock's period" % len(crossings))
        ranked = sorted(crossings, key=lambda c: c[0] - c[5], reverse=True)
        for delay, name, src, dst, cell, bound in ranked[:12]:
            flag = "" if delay <= bound else "  OVER"
            print("  %6.3f ns of %4.1f  %s (%s -> %s)%s" % (delay, bound, name, src, dst, flag))
        over = [c for c in crossings if c[0] > c[5]]
        if over:
            errors.append("%d crossing nets over their bound" % len(over))

    for error in errors:
        print("ERROR: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

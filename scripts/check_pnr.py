#!/usr/bin/env python3
"""Timing and utilisation summary of a nextpnr-ecp5 run, failing on any miss."""
import argparse
import json
import os
import re
import sys

from clock_requirements import CLOCKS, below

FMAX = re.compile(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
DELAY = re.compile(r"Info: Max delay (.+?)->(.+?): ([\d.]+) ns")
UTIL_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
              "ECLKBRIDGECS", "DCSC", "DCCA", "DELAYF", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO")


def design_name(net):
    """Clock name of the design for a clock net in nextpnr's report."""
    net = net.removeprefix("$glbnet$")
    return net.removesuffix("$TRELLIS_IO_IN")


def requirements(clocks, every_clock):
    """Required MHz by clock, and the clocks that the timing report must hold."""
    if every_clock is None:
        return ({name: mhz for name, _, mhz, _ in CLOCKS},
                {name for name, _, _, timed in CLOCKS if timed})
    return {design_name(net): every_clock for net in clocks}, set()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--every-clock", type=float, metavar="MHZ",
                        help="one requirement for every clock in place of the card's table, for a unit run")
    args = parser.parse_args()
    for path in (args.log, args.report):
        if not os.path.exists(path):
            print(f"check_pnr: missing {path}")
            sys.exit(2)

    lines = open(args.log).read().splitlines()
    # Keep the figures of the timing analysis after routing
    routed = max((i for i, line in enumerate(lines) if "Routing complete" in line), default=None)
    if routed is None:
        print("check_pnr: the log shows no completed routing")
        sys.exit(2)
    if not any("Slack histogram" in line for line in lines[routed:]):
        print("check_pnr: no timing analysis section after routing")
        sys.exit(2)
    clocks, delays = {}, []
    for line in lines[routed:]:
        m = FMAX.search(line)
        if m:
            clocks[m.group(1)] = (float(m.group(2)), m.group(3), float(m.group(4)))
        m = DELAY.search(line)
        if m:
            delays.append((m.group(1).strip(), m.group(2).strip(), float(m.group(3))))
    if not clocks:
        print("check_pnr: no clock frequencies found after routing")
        sys.exit(2)

    hold = 0
    for line in lines:
        m = HOLD.search(line)
        if m:
            hold = int(m.group(1))

    report = json.load(open(args.report))
    utilisation = report.get("utilization")
    if utilisation is None:
        print("check_pnr: report has no utilization section")
        sys.exit(2)

    # Judge each clock against nextpnr's result and the required frequency
    required, expected = requirements(clocks, args.every_clock)
    failed = 0
    problems = []
    print(f"{'clock':60s} {'achieved MHz':>12s} {'target MHz':>10s} {'required':>9s} result")
    for net, (achieved, result, target) in sorted(clocks.items()):
        name = design_name(net)
        mhz = required.get(name)
        print(f"{net:60s} {achieved:12.2f} {target:10.2f} {'none' if mhz is None else f'{mhz:9.3f}':>9s} {result}")
        failed += result != "PASS"
        if mhz is None:
            problems.append(f"{net}: no required frequency for {name}")
        elif below(target, mhz):
            problems.append(f"{net}: nextpnr's target {target:.2f} MHz is below the required {mhz:.3f} MHz")
    reported = {design_name(net) for net in clocks}
    for name in sorted(expected - reported):
        problems.append(f"{name}: required at {required[name]:.3f} MHz but missing from the timing report")
    for problem in problems:
        print(f"FAIL {problem}")
    failed += len(problems)
    print(f"hold/min-time violations: {hold}")
    print("cross-domain and I/O path delays (reported, not checked by nextpnr):")
    for source, sink, delay in delays:
        print(f"  {source} -> {sink}: {delay:.2f} ns")
    print("utilisation:")
    for cell in UTIL_CELLS:
        if cell in utilisation:
            print(f"  {cell:14s} {utilisation[cell]['used']:7d} / {utilisation[cell]['available']}")
    failed += hold > 0
    print(f"check_pnr: {len(clocks)} clocks, {failed} failures")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

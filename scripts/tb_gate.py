#!/usr/bin/env python3
"""Run the top-level testbench set and hold it against the list of known failures."""
import re
import subprocess
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        raise SystemExit("usage: tb_gate.py KNOWN_FAILURES -- COMMAND...")
    known_path = sys.argv[1]
    command = sys.argv[sys.argv.index("--") + 1:]
    known = {}
    for line in open(known_path):
        line = line.strip()
        if line and not line.startswith("#"):
            label, _, reason = line.partition(" ")
            known[label] = reason.strip()

    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failed, stopped, closing = set(), set(), None
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        match = re.match(r"failed: (\S+)", line)
        if match:
            failed.add(match.group(1))
        match = re.match(r"stopped: (\S+)", line)
        if match:
            stopped.add(match.group(1))
        match = re.match(r"(\d+) passed, (\d+) failed", line.strip())
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
    status = process.wait()

    if closing is None:
        print("tb_gate: the testbench printed no closing count")
        sys.exit(2)
    if status != 0 and not failed:
        print(f"tb_gate: the testbench exited {status} without naming a failed case")
        sys.exit(2)
    if (closing[1] > 0) != bool(failed):
        print(f"tb_gate: {closing[1]} scenario failures counted but {len(failed)} cases named")
        sys.exit(2)

    unexpected = sorted(failed - set(known))
    if stopped and not unexpected:
        print(f"tb_gate: {len(stopped)} cases were stopped but no case failed unexpectedly")
        sys.exit(2)

    # A known failure that was stopped before it failed has not shown that it passes.
    fixed = sorted(set(known) - failed - stopped)
    for label in sorted(failed & set(known)):
        print(f"tb_gate: known failure {label}: {known[label]}")
    for label in fixed:
        print(f"tb_gate: {label} is listed as failing but passed; take it off the list")
    for label in unexpected:
        print(f"tb_gate: UNEXPECTED failure {label}")
    for label in sorted(stopped):
        print(f"tb_gate: {label} stopped after the first unexpected failure")
    print(f"tb_gate: {closing[0]} scenarios passed, {closing[1]} failed; cases: "
          f"{len(failed & set(known))} known failures, {len(unexpected)} unexpected failures, "
          f"{len(fixed)} listed but passing, {len(stopped)} stopped")
    sys.exit(1 if unexpected or fixed else 0)


if __name__ == "__main__":
    main()

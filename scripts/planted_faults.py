#!/usr/bin/env python3
"""Planted-fault check: draw faults into a table, then show that CI's checks catch each."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

# Fault operators, fixed: name -> (pattern, replacement function)
OPERATORS = {
    "eq_to_ne":        (r"==", lambda m: "!="),
    "ne_to_eq":        (r"!=", lambda m: "=="),
    "and_to_or":       (r"&&", lambda m: "||"),
    "or_to_and":       (r"\|\|", lambda m: "&&"),
    "bit_flip":        (r"1'b[01]", lambda m: "1'b1" if m.group(0) == "1'b0" else "1'b0"),
    "drop_not":        (r"[~!](?=[\w(])", lambda m: ""),
    "plus_to_minus":   (r"(?<=\w) \+ (?=\w)", lambda m: " - "),
    "const_plus_one":  (r"(?<![\w'.])([1-9]\d*)(?![\w'.])", lambda m: str(int(m.group(1)) + 1)),
    "lpf_half_freq":   (r"(?<=\s)([\d.]+)(?=\s*MHZ)", lambda m: f"{float(m.group(1)) / 2:.2f}"),
    "lpf_lvcmos":      (r"IO_TYPE=LVDS", lambda m: "IO_TYPE=LVCMOS25"),
    "lpf_drop_locate": (r'^LOCATE\s+COMP.*$', lambda m: "# " + m.group(0)),
}
RTL_OPERATORS = ["eq_to_ne", "ne_to_eq", "and_to_or", "or_to_and", "bit_flip", "drop_not",
                 "plus_to_minus", "const_plus_one"]
LPF_OPERATORS = ["lpf_half_freq", "lpf_lvcmos", "lpf_drop_locate"]

# Checks that CI runs on a faulty copy, cheapest first, by kind of file
STAGES = {
    "rtl": ["lint", "unit-rx", "unit-links", "tb", "pack"],
    "lpf": ["constraints-check", "pack"],
}
FIELDS = ["id", "file", "line", "operator", "original", "faulty"]


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("rtl/") and path.endswith(".sv"):
        return "rtl"
    raise SystemExit(f"planted_faults: no check set for {path}")


def candidate_lines(path, operator):
    pattern = OPERATORS[operator][0]
    result = []
    for number, line in enumerate(open(path), 1):
        code = line.split("//")[0] if path.endswith(".sv") else line
        stripped = code.strip()
        if not stripped or stripped.startswith(("#", "//", "*", "/*")) and operator != "lpf_drop_locate":
            continue
        if path.endswith(".sv") and re.match(r"\s*(`|import|module|localparam|parameter|package)", code):
            continue
        if re.search(pattern, code, re.M):
            result.append((number, line.rstrip("\n")))
    return result


def mutate(line, operator):
    pattern, replace = OPERATORS[operator]
    code, sep, comment = line.partition("//") if "//" in line and not line.lstrip().startswith("LOCATE") else (line, "", "")
    faulty, count = re.subn(pattern, replace, code, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"planted_faults: operator {operator} does not apply to: {line}")
    return faulty + sep + comment


def draw(args):
    rows = list(csv.DictReader(open(args.table), delimiter="\t")) if os.path.exists(args.table) else []
    rng = random.Random(args.seed)
    rtl_files = sorted(f for f in os.listdir("rtl") if f.endswith(".sv"))
    wanted = [("rtl", None)] * args.rtl + [("lpf", None)] * args.lpf
    for kind, _ in wanted:
        for _attempt in range(1000):
            if kind == "rtl":
                path = "rtl/" + rng.choice(rtl_files)
                operator = rng.choice(RTL_OPERATORS)
            else:
                path = "constraints/ttc_top.lpf"
                operator = rng.choice(LPF_OPERATORS)
            lines = candidate_lines(path, operator)
            if lines:
                number, line = rng.choice(lines)
                break
        else:
            raise SystemExit("planted_faults: no candidate line found")
        rows.append({"id": str(len(rows) + 1), "file": path, "line": str(number), "operator": operator,
                     "original": line, "faulty": mutate(line, operator)})
        print(f"drew {rows[-1]['id']}: {path}:{number} {operator}")
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def apply_fault(root, row):
    path = os.path.join(root, row["file"])
    lines = open(path).read().split("\n")
    matches = [i for i, line in enumerate(lines) if line == row["original"]]
    if not matches:
        raise SystemExit(f"planted_faults: row {row['id']}: original line no longer in {row['file']}; "
                         "move the row to where the line went")
    target = min(matches, key=lambda i: abs(i + 1 - int(row["line"])))
    lines[target] = row["faulty"]
    open(path, "w").write("\n".join(lines))


def read_inputs(path):
    """Source files named in a Verilator dependency list."""
    text = open(path).read().replace("\\\n", " ")
    _, _, sources = text.partition(":")
    return [name for name in sources.split() if name.endswith((".sv", ".v", ".svh", ".vh"))]


def skip_reason(row, stage, inputs, files):
    """A stage whose clean build did not read the faulty file gives the clean result, which CI checks already."""
    if stage not in inputs:
        return None
    path = inputs[stage]
    if not os.path.isfile(path):
        return None

    # Trust only a list made after the last change to the sources and unit testbenches
    built = os.path.getmtime(path)
    watched = [name for name in files if name.startswith(("rtl/", "sim/", "tests/unit/")) or name == "Makefile"]
    if any(os.path.getmtime(name) > built for name in watched if os.path.isfile(name)):
        return None
    names = read_inputs(path)
    if not names:
        raise SystemExit(f"planted_faults: no source files in the dependency list {path}")
    if any(name.endswith("/" + row["file"]) for name in names):
        return None
    return f"{row['file']} is not among its {len(names)} inputs in {path}"


def copy_tree(root, files):
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        if os.path.isfile(name):
            os.makedirs(os.path.dirname(os.path.join(root, name)) or root, exist_ok=True)
            shutil.copy2(name, os.path.join(root, name))


def run_row(row, args, files, inputs, print_lock):
    def say(text):
        with print_lock:
            print(f"fault {row['id']}: {text}", flush=True)

    root = os.path.abspath(os.path.join(args.build, "row" + row["id"]))
    copy_tree(root, files)
    apply_fault(root, row)
    say(f"{row['file']}:{row['line']} {row['operator']}")
    say(f"  - {row['original'].strip()}")
    say(f"  + {row['faulty'].strip()}")
    os.makedirs(os.path.join(root, "build"), exist_ok=True)

    # Take the clean tree's reference model, since no fault touches model/
    variables = ["BUILD=build", "TB_STOP=1", f"JOBS={args.jobs}", f"TB_BUILD_JOBS={args.jobs}",
                 f"TB_JOBS={args.tb_jobs}"]
    if args.model_build:
        variables.append("MODEL_LIB=" + os.path.abspath(args.model_build))

    for stage in STAGES[kind_of(row["file"])]:
        reason = skip_reason(row, stage, inputs, files)
        if reason:
            say(f"{stage}: skipped, {reason}")
            continue
        start = time.time()
        result = subprocess.run(["make", "-C", root, "--no-print-directory", stage] + variables,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = os.path.join(root, f"{stage}.log")
        open(log, "w").write(result.stdout)
        say(f"{stage}: exit {result.returncode} ({time.time() - start:.0f} s), log {log}")
        if "No rule to make target" in result.stdout:
            raise SystemExit(f"planted_faults: the Makefile has no stage {stage}, see {log}")
        if result.returncode != 0:
            shown = [line for line in result.stdout.splitlines()
                     if line.startswith(("== stop:", "tb_gate: UNEXPECTED", "FAIL", "failed:"))]
            for line in shown[:6]:
                say(f"  {line}")
            say(f"caught by {stage}")
            return True
    say("MISSED: no check failed")
    return False


def check(args):
    if not os.path.exists(args.table):
        print(f"planted_faults: table {args.table} missing")
        sys.exit(2)
    rows = [r for r in csv.DictReader(open(args.table), delimiter="\t") if r.get("status", "") != "equivalent"]
    if len(rows) < 3 or not any(kind_of(r["file"]) == "lpf" for r in rows):
        print("planted_faults: the table needs at least three rows, one in the constraints or flow")
        sys.exit(2)
    if args.model_build and not os.path.isfile(os.path.join(args.model_build, "libttcmodel.a")):
        print(f"planted_faults: no reference model library in {args.model_build}")
        sys.exit(2)
    inputs = {}
    for entry in args.inputs:
        stage, _, path = entry.partition("=")
        inputs[stage] = os.path.abspath(path)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

    # Run the rows side by side; each one stops at its first failing check
    print(f"planted_faults: {len(rows)} rows, {args.rows} at a time", flush=True)
    print_lock = threading.Lock()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.rows) as pool:
        futures = [pool.submit(run_row, row, args, files, inputs, print_lock) for row in rows]
        results = [future.result() for future in futures]
    caught = sum(results)
    missed = len(results) - caught
    print(f"faults: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--table", required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=2)
    drawing.add_argument("--lpf", type=int, default=1)
    checking = sub.add_parser("check")
    checking.add_argument("--table", required=True)
    checking.add_argument("--build", required=True)
    checking.add_argument("--model-build")
    checking.add_argument("--rows", type=int, default=1)
    checking.add_argument("--jobs", type=int, default=2)
    checking.add_argument("--tb-jobs", type=int, default=2)
    checking.add_argument("--inputs", action="append", default=[], metavar="STAGE=DEPFILE")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else check(args)


if __name__ == "__main__":
    main()

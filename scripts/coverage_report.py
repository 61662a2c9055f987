#!/usr/bin/env python3
"""Line coverage of the RTL from the top-level testbench's Verilator coverage files."""
import argparse
import os
import re
import shutil
import subprocess
import sys

TARGET = 90.0
KNOWN_RECORDS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH")


def fail(message):
    print(f"coverage_report: {message}")
    sys.exit(2)


def case_labels(path):
    labels = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            if words[0] in labels:
                fail(f"{path}:{number}: label {words[0]} is repeated")
            labels.append(words[0])
    if not labels:
        fail(f"no cases in {path}")
    return labels


def check_kinds(path):
    """Accept only the block and branch points of --coverage-line, since lcov output merges every kind into lines."""
    kinds = {}
    for number, line in enumerate(open(path, errors="replace"), 1):
        if line.startswith("#"):
            continue
        match = re.match(r"C '.*\x01t\x02(\w+)\x01.*' \d+$", line.rstrip("\n"))
        if not match:
            fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
    other = sorted(set(kinds) - {"line", "branch"})
    if other:
        fail(f"{path} holds coverage points other than line coverage: {', '.join(other)}")
    if not kinds:
        fail(f"{path} holds no coverage point")
    print(f"coverage_report: {kinds.get('line', 0)} block points and {kinds.get('branch', 0)} branch points")


def parse_info(path):
    """Lines and counts per source file from an lcov file; any line not understood stops the report."""
    files = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line == "end_of_record":
            current = None
            continue
        record, separator, value = line.partition(":")
        if not separator or record not in KNOWN_RECORDS:
            fail(f"{path}:{number}: unparsed line: {line}")
        if record == "SF":
            current = files.setdefault(os.path.normpath(value), {})
        elif record == "DA":
            match = re.fullmatch(r"(\d+),(\d+)(,\S+)?", value)
            if not match or current is None:
                fail(f"{path}:{number}: unparsed line: {line}")
            line_number, count = int(match.group(1)), int(match.group(2))
            current[line_number] = min(count, current.get(line_number, count))
    if current is not None:
        fail(f"{path}: last record has no end_of_record")
    return files


def ranges(numbers):
    result = []
    for number in sorted(numbers):
        if result and number == result[-1][1] + 1:
            result[-1][1] = number
        else:
            result.append([number, number])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="case list of the run")
    parser.add_argument("--data", required=True, help="folder with one LABEL.dat per case")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--output", required=True, help="report file")
    parser.add_argument("--gaps", type=int, default=5, help="files whose unreached lines are listed")
    args = parser.parse_args()

    tool = shutil.which("verilator_coverage")
    if not tool:
        fail("verilator_coverage not found")
    root = os.path.realpath(args.root)

    # Require one coverage file per case
    labels = case_labels(args.cases)
    inputs = []
    for label in labels:
        path = os.path.join(args.data, label + ".dat")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"coverage file of case {label} missing or empty: {path}")
        inputs.append(path)
    print(f"coverage_report: {len(inputs)} coverage files from {args.cases}", flush=True)

    # Merge the cases and convert to lcov
    merged = os.path.join(args.data, "merged.dat")
    info = os.path.join(args.data, "merged.info")
    for command in ([tool, "--write", merged] + inputs, [tool, "--write-info", info, merged]):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or result.stderr.strip():
            fail(f"{' '.join(command[:4])} ... failed: {result.stderr.strip() or result.returncode}")
    check_kinds(merged)
    files = parse_info(info)
    if not files:
        fail(f"{info} holds no source file")

    # Sort every file into RTL, primitive models or other
    rtl, models, other = {}, {}, {}
    for path, lines in files.items():
        absolute = os.path.realpath(path if os.path.isabs(path) else os.path.join(root, path))
        relative = os.path.relpath(absolute, root)
        if relative.startswith("rtl/"):
            rtl[relative] = lines
        elif relative.startswith("sim/ecp5/"):
            models[relative] = lines
        else:
            other[relative] = lines
    rtl_sources = sorted(os.path.join("rtl", name) for name in os.listdir(os.path.join(root, "rtl"))
                         if name.endswith(".sv"))
    no_points = [name for name in rtl_sources if name not in rtl]
    if not rtl:
        fail("no RTL file in the coverage data")

    def row(name, lines):
        hit = sum(1 for count in lines.values() if count > 0)
        share = 100.0 * hit / len(lines) if lines else 0.0
        return f"| {name} | {len(lines)} | {hit} | {len(lines) - hit} | {share:.1f}% |"

    total_lines = sum(len(lines) for lines in rtl.values())
    total_hit = sum(1 for lines in rtl.values() for count in lines.values() if count > 0)
    total = 100.0 * total_hit / total_lines

    out = []
    out.append("# Line coverage of the RTL, top-level testbench CI set\n")
    out.append(f"Cases merged: {', '.join(labels)}.\n")
    out.append("Verilator's line coverage places a point on every procedural block and on every branch of an "
               "if or case, and each point names the statement lines it stands for. A line counts when at least "
               "one point stands for it, and it is reached when every such point has a count of one or more. "
               "Continuous assignments, instances and declarations carry no point and are not counted.\n")
    out.append("| file | lines | reached | not reached | coverage |")
    out.append("|---|---|---|---|---|")
    for name in sorted(rtl):
        out.append(row(name, rtl[name]))
    out.append(f"| RTL total | {total_lines} | {total_hit} | {total_lines - total_hit} | {total:.1f}% |\n")
    if no_points:
        out.append("RTL files without any line coverage point: " + ", ".join(no_points) + ".\n")
    if models:
        out.append("The ECP5 primitive models in sim/ecp5 are simulation models, not RTL, and are left out "
                   "of the total:\n")
        out.append("| file | lines | reached | not reached | coverage |")
        out.append("|---|---|---|---|---|")
        for name in sorted(models):
            out.append(row(name, models[name]))
        out.append("")
    if other:
        out.append("Other files with coverage points, left out of the total:\n")
        out.append("| file | lines | reached | not reached | coverage |")
        out.append("|---|---|---|---|---|")
        for name in sorted(other):
            out.append(row(name, other[name]))
        out.append("")

    # List the unreached lines of the biggest gaps
    gaps = sorted(rtl.items(), key=lambda item: -sum(1 for count in item[1].values() if count == 0))
    out.append("## Lines never reached\n")
    for name, lines in gaps[:args.gaps]:
        missed = [number for number, count in lines.items() if count == 0]
        if not missed:
            continue
        source = open(os.path.join(root, name)).read().split("\n")
        out.append(f"### {name}: {len(missed)} lines\n")
        out.append("```")
        for first, last in ranges(missed):
            for number in range(first, last + 1):
                out.append(f"{number:5d}  {source[number - 1].rstrip() if number <= len(source) else ''}")
            out.append("  ...")
        out.append("```\n")

    verdict = "met" if total >= TARGET else "not met"
    out.append(f"RTL line coverage {total:.1f}% against the target of {TARGET:.0f}%: {verdict}.")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    open(args.output, "w").write("\n".join(out) + "\n")

    for name in sorted(rtl):
        print("  " + row(name, rtl[name]))
    print(f"coverage_report: report in {args.output}")
    print(f"coverage_report: RTL {total_hit} of {total_lines} lines, {total:.1f}% (target {TARGET:.0f}%, {verdict}); "
          f"{len(models)} primitive model files and {len(other)} other files left out")
    sys.exit(0 if total >= TARGET else 1)


if __name__ == "__main__":
    main()

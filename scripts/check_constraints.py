#!/usr/bin/env python3
"""Pin and clock constraint check for the card's top level."""
import argparse
import json
import os
import re
import sys

from clock_requirements import CLOCKS, below

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
LVDS_BANKS = {2, 3, 6, 7}


def fail(errors, msg):
    errors.append(msg)
    print("  FAIL " + msg)


def parse_ports(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"module\s+ttc_top\b(?:\s*import\s+[\w:*,\s]+;)*(?:\s*#\s*\(.*?\)\s*)?\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise SystemExit("check_constraints: no ttc_top port list in " + path)
    ports = {}
    direction, width = None, 1
    for item in match.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        head = re.match(r"(input|output|inout)\b\s*(?:wire|logic|tri)?\s*(\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)$", item)
        if head:
            direction = head.group(1)
            width = abs(int(head.group(3)) - int(head.group(4))) + 1 if head.group(2) else 1
            ports[head.group(5)] = (direction, width)
        elif re.match(r"^\w+$", item) and direction:
            ports[item] = (direction, width)
        else:
            raise SystemExit("check_constraints: unparsed port item: " + item)
    return ports


def parse_io_cells(path):
    """Packed I/O cells of the top level: (BEL, port on PADDI) for each IOLOGIC instance."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = []
    for match in re.finditer(r"(\(\*[^*]*\*\))?\s*^\s*IOLOGIC\b(.*?);", text, re.S | re.M):
        bel = re.search(r'BEL\s*=\s*"([^"]+)"', match.group(1) or "")
        pad = re.search(r"\.PADDI\s*\(\s*(\w+)\s*\)", match.group(2))
        cells.append((bel.group(1) if bel else None, pad.group(1) if pad else None))
    return cells


def parse_lpf(path):
    locate, iotype, freq_port, freq_net = {}, {}, {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise SystemExit(f"check_constraints: {path}:{number}: line without ';'")
        m = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if m:
            locate[m.group(1)] = m.group(2)
            continue
        m = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if m:
            attrs = dict(re.findall(r"(\w+)\s*=\s*([\w.]+)", m.group(2)))
            iotype[m.group(1)] = attrs
            continue
        m = re.match(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line, re.I)
        if m:
            (freq_port if m.group(1) == "PORT" else freq_net)[m.group(2)] = float(m.group(3))
            continue
        if re.match(r"(BLOCK|SYSCONFIG|COMMERCIAL|INDUSTRIAL)\b", line):
            continue
        raise SystemExit(f"check_constraints: {path}:{number}: unparsed line: {line}")
    return locate, iotype, freq_port, freq_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()
    if not os.path.exists(args.iodb):
        raise SystemExit("check_constraints: Trellis database missing: " + args.iodb)

    ports = parse_ports(args.top)
    locate, iotype, freq_port, freq_net = parse_lpf(args.lpf)
    database = json.load(open(args.iodb))
    balls = database["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    errors = []
    used_sites = {}

    print(f"check_constraints: {len(ports)} ports, {len(locate)} LOCATE, {len(iotype)} IOBUF")
    for name, (direction, width) in sorted(ports.items()):
        bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        for bit in bits:
            site = locate.get(bit)
            if site is None:
                fail(errors, f"{bit}: no LOCATE")
                continue
            if site not in balls:
                fail(errors, f"{bit}: ball {site} not in {PACKAGE}")
                continue
            if site in used_sites:
                fail(errors, f"{bit}: ball {site} also used by {used_sites[site]}")
            used_sites[site] = bit
            pad = balls[site]
            info = meta.get((pad["row"], pad["col"], pad["pio"]), {})
            bank = info.get("bank")
            attrs = iotype.get(bit) or iotype.get(name)
            if not attrs or "IO_TYPE" not in attrs:
                fail(errors, f"{bit}: no IO_TYPE")
                continue
            standard = attrs["IO_TYPE"]
            if standard.startswith("LVDS"):
                if bank not in LVDS_BANKS:
                    fail(errors, f"{bit}: LVDS on bank {bank}, not on the left or right side")
                if pad["pio"] != "A":
                    fail(errors, f"{bit}: LVDS on PIO {pad['pio']}, must be the true (A) pad")
            elif not standard.endswith("25"):
                fail(errors, f"{bit}: IO_TYPE {standard} is not a 2.5 V standard")

    # A packed I/O cell must sit at the pad of the port it samples
    io_cells = parse_io_cells(args.top)
    for bel, port in io_cells:
        if bel is None or port is None:
            fail(errors, f"IOLOGIC without a BEL attribute or a PADDI port ({bel}, {port})")
            continue
        site = locate.get(port)
        pad = balls.get(site)
        if pad is None:
            fail(errors, f"IOLOGIC at {bel}: PADDI port {port} has no placed ball")
            continue
        expected = f"X{pad['col']}/Y{pad['row']}/IOLOGIC{pad['pio']}"
        if bel != expected:
            fail(errors, f"IOLOGIC at {bel}: port {port} is on ball {site}, whose I/O logic is {expected}")

    # Every clock at or above its required frequency
    for name, kind, required, _ in CLOCKS:
        written = (freq_port if kind == "PORT" else freq_net).get(name)
        if written is None:
            fail(errors, f"clock {kind.lower()} {name}: no FREQUENCY")
        elif below(written, required):
            fail(errors, f"clock {kind.lower()} {name}: FREQUENCY {written:g} MHz, below the required {required:.4f} MHz")
        else:
            print(f"  ok   clock {kind.lower()} {name}: FREQUENCY {written:g} MHz, required {required:.4f} MHz")

    checked = sum(w for _, w in ports.values())
    print(f"check_constraints: {checked} port bits, {len(io_cells)} packed I/O cells, "
          f"{len(CLOCKS)} clocks checked, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()

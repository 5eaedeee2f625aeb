#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
SPEC = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                    "doc", "specification.rst")
CLOCK_SECTION = "Clocks, PLL settings and resets"

# BANK PLAN
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "3.3", 3: "3.3", 6: "2.5", 7: "2.5"}
IO_TYPE_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5"}
INTERFACE_BANKS = [
    ("phy0_", {7}, 16),
    ("phy1_", {6}, 16),
    ("sdram_", {2, 3}, 57),
    ("usb_", {0}, 15),
    ("clk_osc", {0}, 1),
    ("btn_", {0, 1}, 1),
    ("led", {0, 1}, 4),
]
FIXED_BALLS = {"clk_osc": "A6", "phy0_rxc": "F2", "phy1_rxc": "H2", "usb_clk": "B11"}

COLUMNS = ["signal", "ball", "bank", "io_type", "dir", "function", "drive", "slew", "pull", "clock_mhz"]
DRIVES = {"", "4", "8", "12", "16"}
SLEWS = {"", "SLOW", "FAST"}
PULLS = {"", "UP", "DOWN", "NONE"}
SIGNAL_RE = re.compile(r"^[a-z][a-z0-9_]*(\[[0-9]+\])?$")


def load_iodb(path):
    with open(path) as f:
        db = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, loc in db["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        balls[ball] = (m["bank"], m.get("function", ""))
    return balls


def check(rows, balls):
    errors = []
    seen_ball = {}
    seen_signal = set()
    counts = {prefix: 0 for prefix, _, _ in INTERFACE_BANKS}

    for line, row in rows:
        where = f"line {line}"
        signal = row["signal"]
        ball = row["ball"]

        if not SIGNAL_RE.match(signal):
            errors.append(f"{where}: bad signal name '{signal}'")
        if signal in seen_signal:
            errors.append(f"{where}: signal {signal} listed twice")
        seen_signal.add(signal)

        if ball not in balls:
            errors.append(f"{where}: {signal}: ball {ball} is not a user I/O of {PACKAGE}")
            continue
        if ball in seen_ball:
            errors.append(f"{where}: {signal}: ball {ball} already used by {seen_ball[ball]}")
        seen_ball[ball] = signal

        bank, function = balls[ball]
        if row["bank"] != str(bank):
            errors.append(f"{where}: {signal}: ball {ball} is in bank {bank}, table says {row['bank']}")
        if row["function"] != function:
            errors.append(f"{where}: {signal}: ball {ball} function is '{function}', table says '{row['function']}'")
        if bank not in BANK_VCCIO:
            errors.append(f"{where}: {signal}: bank {bank} is not a user bank of the plan")
        elif IO_TYPE_VCCIO.get(row["io_type"]) != BANK_VCCIO[bank]:
            errors.append(f"{where}: {signal}: {row['io_type']} on bank {bank} at {BANK_VCCIO[bank]} V")

        owner = [entry for entry in INTERFACE_BANKS if signal.startswith(entry[0])]
        if len(owner) != 1:
            errors.append(f"{where}: {signal}: belongs to no interface of the plan")
        else:
            prefix, banks, _ = owner[0]
            counts[prefix] += 1
            if bank not in banks:
                errors.append(f"{where}: {signal}: bank {bank}, plan puts {prefix} on banks {sorted(banks)}")

        if signal in FIXED_BALLS and ball != FIXED_BALLS[signal]:
            errors.append(f"{where}: {signal}: must be on {FIXED_BALLS[signal]}, table says {ball}")

        if row["dir"] not in ("in", "out", "inout"):
            errors.append(f"{where}: {signal}: bad direction '{row['dir']}'")
        if row["drive"] not in DRIVES or row["slew"] not in SLEWS or row["pull"] not in PULLS:
            errors.append(f"{where}: {signal}: bad drive, slew or pull setting")
        if row["dir"] == "in" and (row["drive"] or row["slew"]):
            errors.append(f"{where}: {signal}: drive or slew on an input")
        if row["drive"] and row["io_type"] != "LVCMOS33":
            errors.append(f"{where}: {signal}: nextpnr sets DRIVE only on 3.3 V pins")

        if row["clock_mhz"]:
            try:
                mhz = float(row["clock_mhz"])
            except ValueError:
                mhz = 0.0
            if mhz <= 0.0:
                errors.append(f"{where}: {signal}: bad clock frequency '{row['clock_mhz']}'")
            if row["dir"] != "in":
                errors.append(f"{where}: {signal}: a clock must be an input")
            if not re.match(r"^(PCLKT|[UL][LR]C_GPLL[01]T_IN)", function):
                errors.append(f"{where}: {signal}: clock on ball {ball} ('{function}'), "
                              "not a PCLKT or GPLL input")

    for prefix, _, expected in INTERFACE_BANKS:
        if counts[prefix] != expected:
            errors.append(f"{prefix}: {counts[prefix]} pins, plan has {expected}")

    return errors


# CLOCK TABLE OF THE SPECIFICATION
def section_lines(text, title):
    """The lines of the section under the given title, up to the next heading."""
    lines = text.split("\n")
    underline = re.compile(r"^([=\-~^*+#])\1{2,}$")
    headings = [n for n in range(1, len(lines))
                if underline.match(lines[n]) and lines[n - 1].strip()
                and len(lines[n]) >= len(lines[n - 1].rstrip())]
    starts = [n for n in headings if lines[n - 1].strip() == title]
    if len(starts) != 1:
        return None
    ends = [n - 1 for n in headings if n > starts[0]]
    return lines[starts[0] + 1:ends[0] if ends else len(lines)]


def list_table_rows(lines):
    """Cells of each row of the only list-table in lines, or an error."""
    marks = [n for n, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(marks) != 1:
        return None, f"{len(marks)} list-tables before the next heading, expected the clock table alone"
    rows = []
    for line in lines[marks[0] + 1:]:
        stripped = line.strip()
        if not rows and (not stripped or stripped.startswith(":")):
            continue
        if not stripped:
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:].strip()])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:].strip())
        elif stripped == "-" and rows:
            rows[-1].append("")
        elif rows and line.startswith("       "):
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        else:
            return None, f"clock table line not understood: '{stripped}'"
    return rows, None


def spec_clocks(path):
    """Pin clocks of the specification's clock table by ball: {ball: (clock, MHz)}."""
    try:
        with open(path) as f:
            text = f.read()
    except OSError as error:
        return None, [f"{path}: {error.strerror}"]
    lines = section_lines(text, CLOCK_SECTION)
    if lines is None:
        return None, [f"{path}: no single section '{CLOCK_SECTION}'"]
    rows, problem = list_table_rows(lines)
    if problem:
        return None, [f"{path}: {problem}"]
    if not rows or rows[0] != ["Clock", "Frequency", "Source", "Use"]:
        return None, [f"{path}: clock table header is not Clock, Frequency, Source, Use"]
    errors = []
    clocks = {}
    for number, cells in enumerate(rows[1:], 1):
        where = f"{path}: clock table row {number}"
        if len(cells) != 4:
            errors.append(f"{where}: {len(cells)} cells, expected 4")
            continue
        name_cell, frequency, source, _ = cells
        if not re.fullmatch(r"``\w+``(\s*(,|and)\s*``\w+``)*", name_cell):
            errors.append(f"{where}: clock names not understood: '{name_cell}'")
            continue
        names = re.findall(r"``(\w+)``", name_cell)
        match = re.fullmatch(r"(\d+(?:\.\d+)?) MHz(, .*)?", frequency)
        if not match:
            errors.append(f"{where}: frequency not understood: '{frequency}'")
            continue
        # Balls of the package are a row letter and a column number (F2, B11).
        balls = re.findall(r"\b([A-Z][0-9]{1,2})\b", source)
        if balls and len(balls) != len(names):
            errors.append(f"{where}: {len(names)} clocks on {len(balls)} balls: '{source}'")
            continue
        for name, ball in zip(names, balls):
            if ball in clocks:
                errors.append(f"{where}: ball {ball} named twice")
            clocks[ball] = (name, float(match.group(1)))
    if not clocks and not errors:
        errors.append(f"{path}: the clock table names no clock on a ball")
    return clocks, errors


def check_clocks(rows, clocks):
    errors = []
    found = set()
    for line, row in rows:
        if not row["clock_mhz"]:
            continue
        signal = row["signal"]
        ball = row["ball"]
        if ball not in clocks:
            errors.append(f"line {line}: {signal}: clock on ball {ball}, which the specification's "
                          "clock table does not name")
            continue
        found.add(ball)
        name, mhz = clocks[ball]
        try:
            figure = float(row["clock_mhz"])
        except ValueError:
            continue
        if abs(figure - mhz) > 1e-6:
            errors.append(f"line {line}: {signal}: {row['clock_mhz']} MHz, the specification's "
                          f"clock table gives {mhz:g} MHz for {name}")
    for ball in sorted(set(clocks) - found):
        name, mhz = clocks[ball]
        errors.append(f"clock {name} ({mhz:g} MHz on ball {ball}) of the specification's clock "
                      "table has no clock row in the pin table")
    return errors


def read_table(path):
    rows = []
    with open(path, newline="") as f:
        reader = csv.DictReader(f)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"{path}: header must be {','.join(COLUMNS)}")
        for row in reader:
            if None in row or any(v is None for v in row.values()):
                raise SystemExit(f"{path}: line {reader.line_num}: wrong number of fields")
            rows.append((reader.line_num, {k: v.strip() for k, v in row.items()}))
    if not rows:
        raise SystemExit(f"{path}: no pins")
    return rows


def lpf_text(rows, table_name):
    groups = [
        ("CLOCKS", lambda s: s in FIXED_BALLS),
        ("PHY 0 RGMII AND MANAGEMENT", lambda s: s.startswith("phy0_")),
        ("PHY 1 RGMII AND MANAGEMENT", lambda s: s.startswith("phy1_")),
        ("SDRAM", lambda s: s.startswith("sdram_")),
        ("FT232H FIFO", lambda s: s.startswith("usb_")),
        ("BUTTON AND LEDS", lambda s: s.startswith(("btn_", "led"))),
    ]
    out = [f"# Generated by scripts/gen_pins.py from {table_name}, do not edit.", ""]
    done = set()
    for title, member in groups:
        out.append(f"# {title}")
        for _, row in rows:
            signal = row["signal"]
            if signal in done or not member(signal):
                continue
            done.add(signal)
            attrs = [f"IO_TYPE={row['io_type']}"]
            if row["pull"]:
                attrs.append(f"PULLMODE={row['pull']}")
            if row["drive"]:
                attrs.append(f"DRIVE={row['drive']}")
            if row["slew"]:
                attrs.append(f"SLEWRATE={row['slew']}")
            out.append(f'LOCATE COMP "{signal}" SITE "{row["ball"]}";')
            out.append(f'IOBUF PORT "{signal}" {" ".join(attrs)};')
            if row["clock_mhz"]:
                out.append(f'FREQUENCY PORT "{signal}" {row["clock_mhz"]} MHZ;')
        out.append("")
    missing = [row["signal"] for _, row in rows if row["signal"] not in done]
    if missing:
        raise SystemExit(f"signals in no LPF group: {' '.join(missing)}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Check the pin table against the Trellis database and write the LPF.")
    parser.add_argument("table")
    parser.add_argument("-o", "--output", help="LPF to write; without it the table is only checked")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--spec", default=SPEC, help="specification whose clock table the clocks must match")
    parser.add_argument("--name", help="table name written into the LPF header")
    args = parser.parse_args()

    balls = load_iodb(args.iodb)
    rows = read_table(args.table)
    errors = check(rows, balls)
    clocks, spec_errors = spec_clocks(args.spec)
    errors += spec_errors
    if clocks is not None:
        errors += check_clocks(rows, clocks)
    for error in errors:
        print(f"{args.table}: {error}", file=sys.stderr)
    if errors:
        print(f"{args.table}: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"{args.table}: {len(rows)} pins checked against {PACKAGE}")

    if args.output:
        with open(args.output, "w") as f:
            f.write(lpf_text(rows, args.name or args.table))
    return 0


if __name__ == "__main__":
    sys.exit(main())

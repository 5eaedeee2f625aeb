#!/usr/bin/env python3
"""Planted-fault checks.

``draw`` picks lines at random from the given files and an operator for each from a
fixed list, and appends rows to tests/mutations.tsv. ``run`` applies every row to a
copy of the tree and runs the row's check there, which must fail. A row whose line is
gone, or whose mutant does not build, is reported so that it can be removed by hand.
"""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
COLUMNS = ["id", "file", "line", "operator", "digest", "status", "check"]


# OPERATORS
def _sub_first(pattern, repl):
    def apply(text):
        new, count = re.subn(pattern, repl, text, count=1)
        return new if count else None
    return apply


def _const_off(text):
    # Literals inside a range or index are left alone: changing a declared width
    # mostly gives a mutant that behaves the same.
    code = text.split("//")[0]
    pattern = re.compile(r"(\d+'[dh])([0-9a-fA-F]+)|(?<![\w'.])(\d+)(?![\w'.])")
    for match in pattern.finditer(code):
        if code[:match.start()].count("[") > code[:match.start()].count("]"):
            continue
        if match.group(1):
            base = 16 if match.group(1).endswith("h") else 10
            value = int(match.group(2), base) + 1
            digits = format(value, "x" if base == 16 else "d")
            return text[:match.start(2)] + digits + text[match.end(2):]
        value = int(match.group(3)) + 1
        return text[:match.start(3)] + str(value) + text[match.end(3):]
    return None


def _stuck_zero(text):
    match = re.search(r"<=\s*([^;]+);", text)
    if not match:
        return None
    value = match.group(1).strip()
    if re.fullmatch(r"(\d*'[bdh])?0+|\{?\s*\d*\s*\{?\s*1'b0\s*\}?\s*\}?", value):
        return None
    return text[:match.start(1)] + "0" + text[match.end(1):]


def _invert_if(text):
    match = re.search(r"\bif\s*\((.*)\)", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def _lpf_freq(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]]+\"?\s+)([\d.]+)", text)
    if not match:
        return None
    value = float(match.group(2)) * 0.5
    return text[:match.start(2)] + ("%g" % value) + text[match.end(2):]


def _pin_clock(text):
    match = re.search(r",([\d.]+)\s*$", text)
    if not match or text.count(",") != 9:
        return None
    value = float(match.group(1)) * 0.5
    return text[:match.start(1)] + ("%g" % value) + text[match.end(1):]


def _lpf_iotype(text):
    if "LVCMOS25" in text:
        return text.replace("LVCMOS25", "LVCMOS33", 1)
    if "LVCMOS33" in text:
        return text.replace("LVCMOS33", "LVCMOS25", 1)
    return None


OPERATORS = {
    "eq-ne": _sub_first(r"==", "!="),
    "ne-eq": _sub_first(r"!=", "=="),
    "and-or": _sub_first(r"&&", "||"),
    "or-and": _sub_first(r"\|\|", "&&"),
    "plus-minus": _sub_first(r"(?<=\w|\))\s*\+\s*(?=[\w(])", " - "),
    "lt-le": _sub_first(r"(?<![<=])<(?![<=])", "<="),
    "gt-ge": _sub_first(r"(?<![>=-])>(?![>=])", ">="),
    "const-off": _const_off,
    "stuck-zero": _stuck_zero,
    "invert-if": _invert_if,
    "lpf-freq": _lpf_freq,
    "lpf-iotype": _lpf_iotype,
    "pin-clock": _pin_clock,
}

RTL_OPERATORS = ["eq-ne", "ne-eq", "and-or", "or-and", "plus-minus", "lt-le",
                 "gt-ge", "const-off", "stuck-zero", "invert-if"]
LPF_OPERATORS = ["lpf-freq", "lpf-iotype"]
PIN_OPERATORS = ["pin-clock"]


# TABLE
def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("mutations.tsv line %d: expected %d fields, got %d"
                         % (number, len(COLUMNS), len(fields)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# planted faults, appended by scripts/mutate.py draw\n")
        handle.write("#" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[c]) for c in COLUMNS) + "\n")


def digest(text):
    return hashlib.sha256(text.strip().encode()).hexdigest()[:12]


def locate(lines, number, wanted):
    """The line with the row's digest: the recorded one, or the nearest one that edits
    above it have moved; None when no line carries it any more."""
    if number <= len(lines) and digest(lines[number - 1]) == wanted:
        return number
    found = [n for n, text in enumerate(lines, 1) if digest(text) == wanted]
    if not found:
        return None
    return min(found, key=lambda n: abs(n - number))


def is_code(text):
    stripped = text.strip()
    return bool(stripped) and not stripped.startswith(("//", "#", "*", "/*"))


# DRAW
def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    operators = LPF_OPERATORS if args.lpf else PIN_OPERATORS if args.pins else RTL_OPERATORS
    candidates = []
    for path in args.files:
        rel = os.path.relpath(os.path.abspath(path), ROOT)
        with open(os.path.join(ROOT, rel)) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            if not is_code(text):
                continue
            usable = [op for op in operators if OPERATORS[op](text) is not None]
            if usable:
                candidates.append((rel, number, text, usable))
    if not candidates:
        sys.exit("no line in the given files takes any operator")
    taken = {(r["file"], int(r["line"])) for r in rows}
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    added = 0
    while added < args.count and candidates:
        rel, number, text, usable = candidates.pop(rng.randrange(len(candidates)))
        if (rel, number) in taken:
            continue
        rows.append({"id": next_id, "file": rel, "line": number,
                     "operator": rng.choice(usable), "digest": digest(text),
                     "status": "open", "check": args.check})
        next_id += 1
        added += 1
    write_table(rows)
    print("added %d rows" % added)


# RUN
def tracked_files():
    out = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                         check=True, capture_output=True, text=True).stdout
    return [f for f in out.split("\n") if f and os.path.exists(os.path.join(ROOT, f))]


def make_copy(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for rel in tracked_files():
        if rel.startswith("build"):
            continue
        dst = os.path.join(target, rel)
        os.makedirs(os.path.dirname(dst), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, rel), dst)


def run(args):
    rows = read_table()
    if not rows:
        sys.exit("tests/mutations.tsv has no rows")
    work = os.path.join(ROOT, "build", "mutate")
    os.makedirs(work, exist_ok=True)
    caught = escaped = broken = 0
    for row in rows:
        if args.only and str(row["id"]) not in args.only:
            continue
        label = "row %s %s:%s %s" % (row["id"], row["file"], row["line"], row["operator"])
        if row["status"] == "equivalent":
            print("%s: listed as equivalent, not run" % label)
            continue
        target = os.path.join(work, str(row["id"]))
        make_copy(target)
        path = os.path.join(target, row["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        number = locate(lines, int(row["line"]), row["digest"])
        if number is None:
            print("%s: LINE GONE, remove the row and draw another" % label)
            broken += 1
            continue
        if number != int(row["line"]):
            label += " (now line %d)" % number
        mutated = OPERATORS[row["operator"]](lines[number - 1])
        if mutated is None:
            print("%s: operator no longer applies" % label)
            broken += 1
            continue
        lines[number - 1] = mutated
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
        log = os.path.join(work, "%s.log" % row["id"])
        if row["file"].endswith(".v"):
            parse = subprocess.run(["yosys", "-q", "-p", "read_verilog -DSYNTHESIS " + path],
                                   capture_output=True, text=True)
            if parse.returncode != 0:
                print("%s: DOES NOT BUILD, remove the row and draw another" % label)
                broken += 1
                continue
        env = dict(os.environ, MUTANT="1")
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=target, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        if result.returncode != 0:
            caught += 1
            print("%s: caught (%s exited %d)" % (label, row["check"], result.returncode))
        else:
            escaped += 1
            print("%s: ESCAPED, the check passed on the mutant (log %s)" % (label, log))
        if not args.keep:
            shutil.rmtree(target)
    print("%d caught, %d escaped, %d not applicable" % (caught, escaped, broken))
    return 0 if escaped == 0 and broken == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--check", required=True)
    d.add_argument("--lpf", action="store_true")
    d.add_argument("--pins", action="store_true", help="pin table (clock figures)")
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--only", nargs="*")
    r.add_argument("--keep", action="store_true")
    r.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())

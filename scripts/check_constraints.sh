#!/usr/bin/env bash
# The pin table must pass its check, clocks against the specification's clock table
# included, the committed LPF must be exactly what the table generates, and every port
# of the top level must have a ball and an I/O standard in it.
set -eu
cd "$(dirname "$0")/.."
out=build/constr
mkdir -p "$out"

python3 scripts/gen_pins.py constr/pins.csv -o "$out/top.lpf"
if ! diff -u constr/top.lpf "$out/top.lpf"; then
    echo "constr/top.lpf differs from what constr/pins.csv generates"
    exit 1
fi

python3 - <<'PY'
import re, sys
top = open("rtl/shell/top.v").read()
header = re.search(r"^module top \((.*?)^\);", top, re.S | re.M)
if not header:
    sys.exit("no port list found in rtl/shell/top.v")
lpf = open("constr/top.lpf").read()
bits = []
for direction, high, low, name in re.findall(
        r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1), re.M):
    if high:
        bits += ["%s[%d]" % (name, i) for i in range(int(low), int(high) + 1)]
    else:
        bits.append(name)
if not bits:
    sys.exit("no ports parsed from rtl/shell/top.v")
missing = [b for b in bits
           if 'LOCATE COMP "%s" SITE' % b not in lpf or 'IOBUF PORT "%s" IO_TYPE=' % b not in lpf]
for b in missing:
    print("no ball or I/O standard for %s" % b)
located = len(re.findall(r"^LOCATE COMP", lpf, re.M))
if located != len(bits):
    print("the LPF locates %d pins, the top level has %d" % (located, len(bits)))
    sys.exit(1)
if missing:
    sys.exit(1)
print("constraints match the pin table, %d pins, every port placed" % len(bits))
PY

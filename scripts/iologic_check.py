#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4 or sys.argv[2] != "--pins":
    sys.exit("usage: iologic_check.py PACK.log --pins PINS.rst")

# the SDRAM count of the pin plan, I/O cells section
plan = open(sys.argv[3]).read()
stated = re.search(r"(\d+)\s+for\s+the\s+SDRAM", plan)
if not stated:
    sys.exit(f"FAIL {sys.argv[3]}: no I/O logic count for the SDRAM")
expected = int(stated.group(1))

text = open(sys.argv[1]).read()
if "Device utilisation:" not in text:
    sys.exit(f"FAIL {sys.argv[1]}: no utilisation section, packing did not finish")

# a buffer instance named in the RTL, such as a BB, is reported under its own name
port_of_buffer = {cell: port for port, cell in re.findall(r"^Info: (\S+) feeds TRELLIS_IO (\S+), removing",
                                                         text, re.MULTILINE)}
port_at = {}
for name, bel in re.findall(r"^Info: pin '([^']+)' constrained to Bel '([^']+)'", text, re.MULTILINE):
    port_at[bel] = port_of_buffer.get(name, name.removesuffix("$tr_io"))

lines = [line for line in text.splitlines() if "IOLOGIC component" in line]
counts = {}
for line in lines:
    match = re.fullmatch(r"Info: IOLOGIC component (\S+) connected to PIO Bel (\S+)", line)
    if not match:
        sys.exit(f"FAIL {sys.argv[1]}: line not understood: {line}")
    bel = match.group(2)
    if bel not in port_at:
        sys.exit(f"FAIL {sys.argv[1]}: I/O logic {match.group(1)} at {bel}, a PIO with no port")
    interface = port_at[bel].split("_")[0]
    counts[interface] = counts.get(interface, 0) + 1

used = re.search(r"^Info:\s+IOLOGIC:\s+(\d+)/", text, re.MULTILINE)
if not used or int(used.group(1)) != len(lines):
    sys.exit(f"FAIL {sys.argv[1]}: {len(lines)} I/O logic blocks listed, utilisation says "
             f"{used.group(1) if used else 'nothing'}")

for interface in sorted(counts):
    print(f"{interface}: {counts[interface]} I/O logic blocks")
sdram = counts.get("sdram", 0)
if sdram < expected:
    sys.exit(f"FAIL sdram: {sdram} I/O logic blocks, the pin plan places {expected}")
print(f"PASS sdram: {sdram} I/O logic blocks, the pin plan places {expected}")

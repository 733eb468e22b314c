#!/usr/bin/env python3
import json
import re
import sys

USAGE = "usage: fmax_check.py REPORT.json CLOCK MHZ [CLOCK MHZ ...] | fmax_check.py REPORT.json --lpf FILE"


def lpf_targets(path):
    targets = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.lstrip().upper().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;\s*', line, re.IGNORECASE)
        if not match:
            sys.exit(f"FAIL {path}:{number}: FREQUENCY statement not understood: {line.strip()}")
        targets[match.group(1)] = float(match.group(2))
    if not targets:
        sys.exit(f"FAIL {path}: no FREQUENCY statement")
    return targets


# nextpnr names a promoted clock $glbnet$NET, and the net behind an input buffer NET$TRELLIS_IO_IN
def constrained_name(clock):
    name = clock.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


if len(sys.argv) == 4 and sys.argv[2] == "--lpf":
    targets = lpf_targets(sys.argv[3])
    every_clock = True
elif len(sys.argv) >= 4 and len(sys.argv) % 2 == 0 and "--lpf" not in sys.argv:
    pairs = sys.argv[2:]
    targets = {name: float(mhz) for name, mhz in zip(pairs[0::2], pairs[1::2])}
    every_clock = False
else:
    sys.exit(USAGE)

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"FAIL {sys.argv[1]}: report not read ({error})")
fmax = report.get("fmax")
if not fmax:
    sys.exit(f"FAIL {sys.argv[1]}: no fmax section")

failed = False
judged = set()
if every_clock:
    # every clock that nextpnr timed must have its own target
    for clock, figures in fmax.items():
        name = constrained_name(clock)
        if name not in targets:
            print(f"FAIL {clock}: no FREQUENCY target for it in {sys.argv[3]}")
            failed = True
            continue
        judged.add(name)
        achieved = figures.get("achieved")
        if not isinstance(achieved, (int, float)):
            print(f"FAIL {clock}: no achieved frequency in the report")
            failed = True
            continue
        verdict = "ok" if achieved >= targets[name] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {clock}: achieved {achieved:.1f} MHz, target {targets[name]:.1f} MHz")
    for name in sorted(set(targets) - judged):
        print(f"note {name}: not in the report, so no register path of it was timed")
else:
    for name, target in targets.items():
        matches = {k: v for k, v in fmax.items() if name in k}
        if not matches:
            print(f"FAIL {name}: clock not in report ({', '.join(fmax)})")
            failed = True
            continue
        for clock, figures in matches.items():
            achieved = figures["achieved"]
            verdict = "ok" if achieved >= target else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {clock}: achieved {achieved:.1f} MHz, target {target:.1f} MHz")

sys.exit(1 if failed else 0)

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--annotated", required=True)
parser.add_argument("--data", required=True)
parser.add_argument("--minimum", type=float, required=True)
parser.add_argument("--benches", required=True)
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

problems = []

# lines that the merged data gives points for, by file
point_lines = {}
try:
    data_lines = open(arguments.data, encoding="latin-1").read().splitlines()
except OSError as error:
    sys.exit(f"coverage: cannot read {arguments.data}: {error}")
if not data_lines or not data_lines[0].startswith("# SystemC::Coverage"):
    sys.exit(f"coverage: {arguments.data} is not coverage data")
for line in data_lines[1:]:
    match = re.match(r"C '(.*)' (\d+)$", line)
    if not match:
        sys.exit(f"coverage: unparsed line in {arguments.data}: {line[:80]}")
    fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
    numbers = point_lines.setdefault(os.path.realpath(fields["f"]), set())
    numbers.add(int(fields["l"]))
    for span in fields.get("S", fields["l"]).split(","):
        first, _, last = span.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))

# one annotated copy per source, each line of a point behind its mark and count. the mark is %
# where no point of the line was reached and ~ where some were, which is a branch never taken
point = re.compile(r"([ %~])(\d{6,}) (.*)$")
rows = []
for source in arguments.sources:
    text = open(source).read().splitlines()
    annotated = os.path.join(arguments.annotated, os.path.basename(source))
    if not os.path.exists(annotated):
        if os.path.realpath(source) in point_lines:
            problems.append(f"{source}: the data has points, but there is no annotated copy")
        rows.append((source, 0, 0, 0))
        continue
    lines = open(annotated).read().splitlines()
    if not lines or "verilator_coverage annotation" not in lines[0]:
        problems.append(f"{annotated}: no annotation header")
        continue
    lines = lines[1:]
    while len(lines) > len(text) and not lines[-1].strip():
        lines.pop()
    if len(lines) != len(text):
        problems.append(f"{annotated}: {len(lines)} lines against {len(text)} in {source}")
        continue
    covered = total = partial = 0
    expected = point_lines.get(os.path.realpath(source), set())
    for number, (line, original) in enumerate(zip(lines, text), 1):
        match = point.match(line)
        if match:
            count = int(match.group(2))
            if (match.group(1) == "%") != (count == 0) or match.group(3) != original:
                problems.append(f"{annotated}:{number}: count or text does not match: {line[:60]}")
            if number not in expected:
                problems.append(f"{annotated}:{number}: a count where the data has no point")
            total += 1
            partial += match.group(1) == "~"
            covered += count > 0
        elif line.rstrip() != ("        " + original).rstrip():
            problems.append(f"{annotated}:{number}: unparsed line: {line[:60]}")
        elif number in expected:
            problems.append(f"{annotated}:{number}: no count where the data has a point")
    rows.append((source, covered, total, partial))

root = os.path.commonpath([os.path.realpath(row[0]) for row in rows]) if rows else ""
print(f"line coverage of the RTL, benches: {arguments.benches}")
print(f"{'file':<40} {'reached':>8} {'lines':>6} {'percent':>8} {'partial':>8}")
for source, covered, total, partial in rows:
    name = os.path.relpath(os.path.realpath(source), os.path.dirname(root))
    if total:
        print(f"{name:<40} {covered:>8} {total:>6} {100.0 * covered / total:>7.1f}% {partial:>8}")
    else:
        print(f"{name:<40} {'':>8} {0:>6}   no line points")
covered = sum(row[1] for row in rows)
total = sum(row[2] for row in rows)
partial = sum(row[3] for row in rows)
for problem in problems:
    print(f"FAIL {problem}")
if problems or total == 0:
    print("FAIL coverage: the annotated output could not be read in full")
    sys.exit(2)
percent = 100.0 * covered / total
print(f"{'all':<40} {covered:>8} {total:>6} {percent:>7.1f}% {partial:>8}")
if percent < arguments.minimum:
    print(f"FAIL line coverage {percent:.1f}% is below the minimum of {arguments.minimum:g}%")
    sys.exit(1)
print(f"PASS line coverage {percent:.1f}% meets the minimum of {arguments.minimum:g}%")

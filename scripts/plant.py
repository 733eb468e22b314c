#!/usr/bin/env python3
"""Planted-fault check.

draw: pick lines from the design, constraint and flow files and a fault for each from
OPERATORS, and append the rows to the fault table.
run: apply each row to a copy of the tree and run its check, which must fail.
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "plant" / "faults.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "check", "anchor"]

# fixed operator list, each a pattern and its replacement applied once
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "lt_to_le": (r"(?<![<=])<(?![<=])", "<="),
    "le_to_lt": (r"(\([^;]*?)(?<!<)<=", r"\1<"),
    "gt_to_ge": (r"(?<![->=])>(?![>=])", ">="),
    "plus_to_minus": (r"(?<![+'])\+(?![+:])", "-"),
    "minus_to_plus": (r"(?<![-'>])-(?![-:>])", "+"),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "one_to_zero": (r"1'b1", "1'b0"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "invert_if": (r"\bif \((.*)\)", r"if (!(\1))"),
    "const_plus_one": (r"(?<![\w'.\[:])([1-9]\d*)(?![\w'.\]:])", None),
    "lpf_io_type": (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    "lpf_io_type_33": (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    "lpf_drop_locate": (r"^LOCATE COMP .*;$", ""),
    "lpf_site": (r'SITE "([A-Z]+)(\d+)"', None),
    "sh_bare_wait": (r'\bwait "[^"]+"', "wait"),
    "sh_check_to_echo": (r'\bpython3 (\S*check\S*\.py)', r"echo \1"),
}

# which check a fault in a file is run against
CHECKS = [
    ("rtl/core/force_cache", "make -C tests/rtl/force_cache test"),
    ("rtl/core/force_pipeline", "make -C tests/rtl/pipeline test"),
    ("rtl/core/fp_", "make -C tests/rtl/pipeline test"),
    ("rtl/lib/", "make -C tests/rtl/lib test"),
    ("rtl/net/", "make -C tests/rtl/net test"),
    ("constraints/", "python3 scripts/pincheck.py --netlist $PLANT_ROOT/build/synth/sundowner_top.json"),
    ("flow/pnr.sh", "make -C tests/flow -j2 test"),
]


# the shell operators are drawn for flow scripts only, and only they are
def applies_to(operator, path):
    return operator.startswith("sh_") == path.endswith(".sh")


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    return None


def apply(operator, line):
    pattern, replacement = OPERATORS[operator]
    if operator == "const_plus_one":
        return re.sub(pattern, lambda m: str(int(m.group(1)) + 1), line, count=1)
    if operator == "lpf_site":
        return re.sub(pattern, lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"', line, count=1)
    return re.sub(pattern, replacement, line, count=1)


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for number, text in enumerate(TABLE.read_text().splitlines(), 1):
        if not text or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{TABLE}:{number}: expected {len(COLUMNS)} fields")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def locate(row, lines):
    hits = [i for i, text in enumerate(lines) if text.strip() == row["anchor"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        return None
    return hits[occurrence]


def draw(count, seed, globs):
    rows = read_table()
    taken = {(r["file"], r["anchor"], r["occurrence"]) for r in rows}
    next_id = 1 + max((int(r["id"]) for r in rows), default=0)
    files = sorted({p for g in globs for p in ROOT.glob(g) if p.is_file()})
    rng = random.Random(seed)
    candidates = []
    for path in files:
        relative = str(path.relative_to(ROOT))
        if not check_for(relative):
            continue
        lines = path.read_text().splitlines()
        for index, text in enumerate(lines):
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            occurrence = [t.strip() for t in lines[:index]].count(stripped)
            for operator in OPERATORS:
                if applies_to(operator, relative) and apply(operator, text) != text:
                    candidates.append((relative, stripped, occurrence, operator))
    rng.shuffle(candidates)
    added = []
    for relative, anchor, occurrence, operator in candidates:
        if len(added) == count:
            break
        if (relative, anchor, str(occurrence)) in taken:
            continue
        taken.add((relative, anchor, str(occurrence)))
        added.append({"id": str(next_id), "file": relative, "occurrence": str(occurrence),
                      "operator": operator, "check": check_for(relative), "anchor": anchor})
        next_id += 1
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    new_file = not TABLE.exists()
    with TABLE.open("a") as table:
        if new_file:
            table.write("# " + "\t".join(COLUMNS) + "\n")
        for row in added:
            table.write("\t".join(row[c] for c in COLUMNS) + "\n")
    for row in added:
        print(f"drew {row['id']}: {row['file']} {row['operator']}: {row['anchor']}")


def fresh_copy(work, name):
    copy = Path(work) / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT, copy, symlinks=True, ignore=shutil.ignore_patterns("build", ".git"))
    (copy / "build").mkdir()
    return copy


def run_check(command, copy):
    environment = dict(os.environ, PLANT_ROOT=str(ROOT))
    result = subprocess.run(command, shell=True, cwd=copy, env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=1200)
    return result.returncode


def run_fault(work, row):
    copy = fresh_copy(work, f"fault{row['id']}")
    target = copy / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    index = locate(row, lines)
    if index is None:
        return False, f"FAIL fault {row['id']}: anchor not found in {row['file']}"
    mutated = apply(row["operator"], lines[index])
    if mutated == lines[index]:
        return False, f"FAIL fault {row['id']}: operator {row['operator']} does not apply"
    lines[index] = mutated
    target.write_text("".join(lines))
    status = run_check(row["check"], copy)
    shutil.rmtree(copy)
    if status != 0:
        return True, f"caught fault {row['id']}: {row['file']} {row['operator']}"
    return False, f"FAIL fault {row['id']} survived: {row['file']} {row['operator']}: {row['anchor']}"


def run_clean(work, number, command):
    copy = fresh_copy(work, f"clean{number}")
    status = run_check(command, copy)
    shutil.rmtree(copy)
    return status


def run(work, only, jobs):
    rows = [r for r in read_table() if not only or r["id"] in only]
    if not rows:
        sys.exit("no planted faults in the table")

    # a check that fails on the clean tree would catch every fault
    commands = sorted({r["check"] for r in rows})
    with ThreadPoolExecutor(jobs) as pool:
        statuses = list(pool.map(lambda item: run_clean(work, *item), enumerate(commands)))
    for command, status in zip(commands, statuses):
        if status != 0:
            sys.exit(f"check fails on the clean tree: {command}")
        print(f"clean tree passes: {command}")

    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda row: run_fault(work, row), rows))
    for _, message in results:
        print(message)
    caught = sum(1 for found, _ in results if found)
    missed = len(results) - caught
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed or not caught else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("globs", nargs="+")
    running = sub.add_parser("run")
    running.add_argument("--work", default=str(ROOT / "build" / "plant"))
    running.add_argument("--only", nargs="*")
    running.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.globs)
    else:
        run(args.work, args.only, args.jobs)


if __name__ == "__main__":
    main()

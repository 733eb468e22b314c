#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
LIBRARY = ROOT / "rtl" / "lib"
BENCHES = ROOT / "tests" / "rtl" / "lib"

# each planted fault must make its bench fail on at least one seed
FAULTS = [
    ("tb_cdc_fifo", "cdc_fifo.sv",
     [("    if (clear_read) begin", "    if (read_rst) begin")],
     "read half reset by its own domain instead of the crossing reset"),
    ("tb_cdc_fifo", "cdc_fifo.sv",
     [("    if (clear_write) begin", "    if (write_rst) begin")],
     "write half reset by its own domain instead of the crossing reset"),
    ("tb_cdc_fifo", "cdc_fifo.sv",
     [("assign read_valid = read_gray != write_gray_synced && !block_read;",
       "assign read_valid = read_gray != write_gray_synced;")],
     "read port ignores the crossing block"),
    ("tb_cdc_fifo", "cdc_fifo.sv",
     [("      write_gray    <= to_gray(write_pointer + 1'b1);",
       "      write_gray    <= write_pointer + 1'b1;")],
     "write pointer crosses in binary"),
    ("tb_cdc_handshake", "cdc_reset_side.sv",
     [("      start_clear = !clear && (same || ahead || timed_out);", "      start_clear = !clear;")],
     "half cleared before the far side acknowledges the block"),
    ("tb_cdc_fifo", "cdc_reset_side.sv",
     [("      go_live = same && own_running && far_running;", "      go_live = own_running && far_running;")],
     "half released before the far half is cleared"),
    ("tb_cdc_fifo", "cdc_reset_side.sv",
     [("      go_live = same && own_running && far_running;", "      go_live = same && own_running;"),
      ("  assign block = !live || ahead || !far_running || !own_running;", "  assign block = !live || ahead || !own_running;")],
     "far domain reset ignored"),
    ("tb_cdc_handshake", "cdc_handshake.sv",
     [("    if (clear_destination)\n", "    if (destination_rst)\n")],
     "acknowledge toggle reset by its own domain instead of the crossing reset"),
    ("tb_cdc_handshake", "cdc_handshake.sv",
     [("    if (clear_source)\n", "    if (source_rst)\n")],
     "request toggle reset by its own domain instead of the crossing reset"),
    ("tb_cdc_reset", "cdc_reset_side.sv",
     [("  assign timed_out = &wait_count && tick;", "  assign timed_out = 1'b0;")],
     "no time-out when the far clock is stopped"),
    ("tb_cdc_reset", "cdc_reset_side.sv",
     [("    else if ((clear || tick) && !(&wait_count))", "    else if (!(&wait_count))")],
     "time-out counted in clock edges instead of ticks"),
    ("tb_cdc_reset", "cdc_tick.sv",
     [("  parameter int PERIOD_LOG2 = 8", "  parameter int PERIOD_LOG2 = 4")],
     "tick period too short for the slowest far clock"),
    ("tb_cdc_reset", "cdc_reset_side.sv",
     [("      go_live = same && own_running && far_running;", "      go_live = own_running && far_running;")],
     "half released before the far half is cleared, against the reset monitor"),
    ("tb_cdc_sync", "cdc_sync.sv",
     [("      chain <= {chain[STAGES-2:0], d};", "      chain <= {STAGES{d}};")],
     "single flop instead of two"),
    ("tb_cdc_sync", "cdc_sync.sv",
     [("      chain <= {STAGES{RESET_VALUE}};", "      chain <= chain;")],
     "output not reset"),
]


def bench_sources(bench, library):
    # the crossing benches run their data synchronizers through the metastability model
    sources = sorted(library.glob("*.sv"))
    if bench != "tb_cdc_sync":
        sources = [path for path in sources if path.name != "cdc_sync.sv"]
        sources.append(BENCHES / "cdc_sync_metastable.sv")
    return sources


def build(bench, sources, work):
    if shutil.which("verilator") is None:
        sys.exit("verilator not found")
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--build-jobs", "2",
               "--top-module", bench,
               "-Mdir", str(work), "-o", "sim"]
    command += [str(path) for path in sources]
    command += [str(BENCHES / "tb_clock.sv"), str(BENCHES / f"{bench}.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    return work / "sim"


def run(binary, bench, seed, log):
    try:
        result = subprocess.run([str(binary), f"+seed={seed}", f"+verilator+seed+{seed}"],
                                capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return "broken", "time-out"
    log.write_text(result.stdout + result.stderr)
    name = bench.replace("tb_", "")
    summary = next((line for line in result.stdout.splitlines() if line.startswith(f"{name} seed")),
                   "no summary line")
    if result.returncode == 0 and f"PASS {name} seed {seed}" in result.stdout:
        return "pass", summary
    if result.returncode != 0 and "ERROR" in result.stdout:
        error = next(line for line in result.stdout.splitlines() if "ERROR" in line)
        return "caught", error
    return "broken", f"exit {result.returncode}, {summary}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "top" / "lib"))
    parser.add_argument("--seeds", type=int, default=4)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    passed = failed = 0

    for bench in ("tb_cdc_sync", "tb_cdc_handshake", "tb_cdc_fifo", "tb_cdc_reset"):
        binary = build(bench, bench_sources(bench, LIBRARY), out / bench)
        for seed in range(1, arguments.seeds + 1):
            if binary is None:
                ok, summary = False, "build failed"
            else:
                verdict, summary = run(binary, bench, seed, out / bench / f"seed{seed}.log")
                ok = verdict == "pass"
            print(f"{'PASS' if ok else 'FAIL'} {bench} seed {seed}: {summary}")
            passed += ok
            failed += not ok

    for number, (bench, name, edits, description) in enumerate(FAULTS):
        work = out / f"{bench.replace('tb_', '')}-fault{number}"
        copy = work / "rtl"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(LIBRARY, copy)
        text = (copy / name).read_text()
        misses = [original for original, _ in edits if text.count(original) != 1]
        if misses:
            print(f"FAIL fault {number} ({description}): text to change not found once in {name}")
            failed += 1
            continue
        for original, planted in edits:
            text = text.replace(original, planted)
        (copy / name).write_text(text)
        binary = build(bench, bench_sources(bench, copy), work / (bench + "-sim"))
        if binary is None:
            print(f"FAIL fault {number} ({description}): mutant does not build")
            failed += 1
            continue
        verdict = "pass"
        for seed in range(1, arguments.seeds + 1):
            verdict, summary = run(binary, bench, seed, work / f"seed{seed}.log")
            if verdict != "pass":
                break
        if verdict == "caught":
            print(f"PASS fault {number} ({description}) caught by {bench} seed {seed}: {summary}")
            passed += 1
        else:
            print(f"FAIL fault {number} ({description}) not caught by {bench}: {summary}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl" / "mem"
WORK = ROOT / "build" / "mem" / "faults"
SYSTEMS = ROOT / "build" / "mem" / "systems"

CONTROLLER_RUN = ["--seed", "1", "--cycles", "100000", "--resets", "2"]


def system(name, *more):
    return ["--system", str(SYSTEMS / f"{name}.txt"), *more]


# checks that must all catch it, bench, runs, edits as (file, original text that must occur exactly once,
# replacement)
FAULTS = [
    ("sdram timing", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "        ras_ok[b] <= act_bank[b] ? T_RAS <= 1 : act_count[b] >= ACT_BITS'(T_RAS - 1);",
       "        ras_ok[b] <= act_bank[b] ? T_RAS <= 1 : act_count[b] >= ACT_BITS'(T_RAS - 3);")]),
    (("data", "latency"), "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "localparam int MARK = 2 + CAPTURE_DELAY - CAS_LATENCY;",
       "localparam int MARK = 1 + CAPTURE_DELAY - CAS_LATENCY;")]),
    ("priority", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "    if (request_valid[0]) begin\n      grant[0] = 1'b1;",
       "    if (request_valid[0] && request_valid[CLIENTS-1:1] == 0) begin\n      grant[0] = 1'b1;")]),
    ("fairness", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "        after_last[c] <= c > int'(grant_index);", "        after_last[c] <= 1'b0;")]),
    ("sdram timing", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "          refresh_owed <= refresh_owed + 4'd1;", "          refresh_owed <= refresh_owed;")]),
    ("sdram timing", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "      bank_open <= 4'hf;", "      bank_open <= 4'h0;")]),
    ("reset", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "  assign accepting = state == RUN && queue_count != 2'd2;",
       "  assign accepting = queue_count != 2'd2;")]),
    ("order", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "read_valid[c] <= mark[MARK] && mark_client[MARK] == CLIENT_BITS'(c);",
       "read_valid[c] <= mark[MARK] && mark_client[MARK - 1] == CLIENT_BITS'(c);")]),
    ("progress", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "  assign pull_load = (!pull_valid || pull_ends) && pull_list_count != 0;",
       "  assign pull_load = (!pull_valid || pull_ends) && pull_list_count > 3'd4;")]),
    ("handshake", "controller", [CONTROLLER_RUN],
     [("sdram_ctrl.sv", "write_ready[c] <= pull_valid_next && pull_client_next == CLIENT_BITS'(c)",
       "write_ready[c] <= pull_valid_next")]),

    ("sdram timing", "streamer", [system("dense-reduced")],
     [("sdram_ctrl.sv", "      rrd_ok <= issue_act ? T_RRD <= 1 : rrd_count >= RRD_BITS'(T_RRD - 1);",
       "      rrd_ok <= issue_act ? 1'b1 : rrd_count >= RRD_BITS'(T_RRD - 1);")]),
    ("plane 0 rule", "streamer", [system("dense-reduced", "--compute", "3000")],
     [("streamer_order.sv", "             && !(candidate_second && !partial_done)\n", "")]),
    ("residence order", "streamer", [system("dense-reduced")],
     [("streamer_order.sv", "      4'd2:  {dx, dy, dz} = {-2'sd1, 2'sd1, 2'sd0};\n      4'd3:  {dx, dy, dz} = {2'sd0, 2'sd1, 2'sd0};",
       "      4'd2:  {dx, dy, dz} = {2'sd0, 2'sd1, 2'sd0};\n      4'd3:  {dx, dy, dz} = {-2'sd1, 2'sd1, 2'sd0};")]),
    ("window entries", "streamer", [system("dense-reduced")],
     [("streamer_load.sv", "record[14:0], record[41:15]", "record[15:1], record[41:15]")]),
    ("flags", "streamer", [system("wrap-reduced")],
     [("streamer_load.sv", "        mismatch <= atom_x < lower_x ||", "        mismatch <= atom_x <= lower_x ||")]),
    ("home records", "streamer", [system("exclusions-reduced")],
     [("streamer_home.sv", "      home_pool <= pool_tail;", "      home_pool <= pool_tail + 11'd1;")]),
    ("far pool", "streamer", [system("exclusions-reduced")],
     [("streamer_home.sv", "      far_data <= {1'b1, read_data[16:0]};", "      far_data <= {1'b0, read_data[16:0]};")]),
    ("home ring", "streamer", [system("dense-reduced", "--compute", "3000")],
     [("streamer_home.sv", "home_cell - freed < 10'd8", "home_cell - freed < 10'd9")]),
    ("force regions", "streamer", [system("dense-reduced")],
     [("streamer_writer.sv", "  assign in_range = stage_data[35:31] == 5'b00000 || stage_data[35:31] == 5'b11111;",
       "  assign in_range = stage_data[35:32] == 4'b0000 || stage_data[35:32] == 4'b1111;")]),
    ("flags", "streamer", [system("dense-reduced", "--saturation-corner")],
     [("streamer_writer.sv", "  assign push_saturated = read_back && !partial_job && !in_range;",
       "  assign push_saturated = read_back && !partial_job && push_data != stage_data[31:0];")]),
    ("preload", "streamer", [system("dense-reduced")],
     [("streamer_load.sv", "\n                    && (!second || (preload_index == count && !preload_full && !preload_data));", ";")]),
    ("slot reuse", "streamer", [system("cutoff-full")],
     [("streamer_order.sv", "  assign slot_found = reuse ? stack_moved == 2'd0 : !fresh[7];", "  assign slot_found = 1'b1;")]),
    ("final reports", "streamer", [system("dense-reduced")],
     [("streamer_writer.sv", "      final_valid <= job == RELEASE && !stop && !partial_job;",
       "      final_valid <= job == RELEASE && !stop;")]),
    ("step end", "streamer", [system("dense-reduced")],
     [("streamer_writer.sv", "  assign done = done_seen && idle", "  assign done = idle")]),
    ("load stream", "streamer", [system("dense-reduced")],
     [("streamer.sv", "      load_data[127:126] = LOAD_START;", "      load_data[127:126] = LOAD_HOME;")]),
    ("abort", "streamer", [system("dense-reduced", "--abort-at", "8000")],
     [("streamer.sv", "  assign halt = aborting || !busy;", "  assign halt = !busy;")]),
    ("reset", "streamer", [system("dense-reduced", "--reset-at", "8000")],
     [("streamer.sv", "    if (rst) begin\n      busy <= 1'b0;", "    if (rst) begin\n      busy <= busy;")]),
    ("progress", "streamer", [system("dense-reduced", "--reset-at", "8000", "--limit", "300000")],
     [("streamer_load.sv", "    if (rst)\n      outstanding <= '0;", "    if (rst)\n      outstanding <= outstanding;")]),
]

BINARY = {"controller": "controller/Vsdram_ctrl", "streamer": "streamer/Vtb_streamer"}


def plant(index, fault):
    checks, bench, runs, edits = fault
    checks = (checks,) if isinstance(checks, str) else checks
    check = " and ".join(checks)
    work = WORK / f"{index:02d}"
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for source in RTL.glob("*.sv"):
        shutil.copy(source, work / "rtl")
    for name, original, replacement in edits:
        path = work / "rtl" / name
        text = path.read_text()
        if text.count(original) != 1:
            return f"FAIL fault {index:02d} ({check}): its original text occurs {text.count(original)} times in {name}"
        path.write_text(text.replace(original, replacement))

    # a planted fault may leave a signal unused, which is no reason to stop the build
    build = subprocess.run(["make", "-s", "-C", str(HERE), f"{bench}-bench", f"RTL_DIR={work / 'rtl'}", f"OBJ={work}",
                            f"REUSE={ROOT / 'build' / 'mem'}", "EXTRA_VERILATOR_FLAGS=-Wno-fatal"],
                           capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return f"FAIL fault {index:02d} ({check}): does not build, see {work / 'build.log'}"

    seen = set()
    log = ""
    for arguments in runs:
        try:
            run = subprocess.run([str(work / BINARY[bench]), *arguments], capture_output=True, text=True, timeout=600)
            output = run.stdout + run.stderr
            failed = run.returncode != 0
        except subprocess.TimeoutExpired:
            output, failed = "timed out\n", False
        log += output
        if failed:
            seen |= {name for name in checks if f"FAIL {name}:" in output}
    (work / "run.log").write_text(log)
    if seen != set(checks):
        return f"FAIL fault {index:02d} ({check}): not caught by the {check} check, see {work / 'run.log'}"
    return f"ok   fault {index:02d} caught by the {bench} {check} check"


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda item: plant(*item), enumerate(FAULTS)))
    for line in results:
        print(line)
    missed = [line for line in results if line.startswith("FAIL")]
    if missed:
        print(f"FAIL {len(missed)} of {len(FAULTS)} planted faults")
        sys.exit(1)
    print(f"ok   all {len(FAULTS)} planted faults caught")


main()

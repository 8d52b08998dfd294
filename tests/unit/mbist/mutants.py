#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutants.py    Mutants of the memory test RTL against its benches
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]

# ===========================================================================
# Mutants
# ===========================================================================

# file, text found exactly once, replacement, benches that judge it, and for
# a mutant known to survive, the reason
MUTANTS = [
    # Start and result registers
    ("thp_mbist.sv", "start_req & ~busy & quiet & ~test_mode", "start_req & ~busy & ~test_mode", ["fault"]),
    ("thp_mbist.sv", "start_req & ~busy & quiet & ~test_mode", "start_req & ~busy & quiet", ["fault"]),
    ("thp_mbist.sv", "gate_enable = ~rst_n | start_req | busy", "gate_enable = ~rst_n | busy", ["fault"]),
    ("thp_mbist.sv", "if (start_req && !busy) begin", "if (start_req) begin", ["fault"]),
    ("thp_mbist.sv", "end else if (accept) begin\n      done         <= 1'b0;\n      rejected     <= 1'b0;",
     "end else if (accept) begin\n      done         <= 1'b0;\n      rejected     <= rejected;", ["fault"]),
    ("thp_mbist.sv", "drain_q == DRAIN && macro_q == LAST_MACRO) begin", "drain_q == DRAIN) begin", ["fault"]),
    ("thp_mbist.sv", "LAST_MACRO = 4'd9", "LAST_MACRO = 4'd8", ["fault"]),

    # Sequence
    ("thp_mbist.sv", "(element_q > 4'd5) & (element_q != WORD)", "(element_q > 4'd6) & (element_q != WORD)",
     ["fault"]),
    ("thp_mbist.sv", "(base == 4'd3 || base == 4'd4)", "(base == 4'd3)", ["fault"]),
    ("thp_mbist.sv", "4'd2, 4'd3, 4'd5, 4'd6: op_data", "4'd2, 4'd3, 4'd5: op_data", ["fault"]),
    ("thp_mbist.sv", "op_checker = step_q[1];", "op_checker = step_q[2];", ["fault"]),
    ("thp_mbist.sv", "op_data  = (step_q == 5'd1);", "op_data  = (step_q == 5'd0);", ["fault"]),
    ("thp_mbist.sv", "(descending ? 8'd0 : 8'd255)", "(descending ? 8'd0 : 8'd254)", ["fault"]),
    ("thp_mbist.sv", " || element_q == 4'd8 || element_q == 4'd9)", " || element_q == 4'd8)", ["fault"]),
    ("thp_mbist.sv", "{test_select[8:0], 1'b0}", "{test_select[8:0], 1'b1}", ["fault"]),
    ("thp_mbist.sv", "DRAIN      = 3'd6", "DRAIN      = 3'd5", ["fault"]),
    ("thp_mbist.sv", "assign issue = busy & ~draining_q;", "assign issue = busy & draining_q;", ["fault"]),

    # Compare and diagnosis
    ("thp_mbist.sv", "assign value = op_data ^ (checkerboard & address_q[0]);",
     "assign value = op_data ^ checkerboard;", ["fault"]),
    ("thp_mbist.sv", "value_pipe[3] ^ (checker_pipe[3] & bit_index[0])", "value_pipe[3]", ["fault"]),
    ("thp_mbist.sv", "failing = read_pipe[3] &", "failing = read_pipe[2] &", ["fault"]),
    ("thp_mbist.sv", "for (int bit_index = 47; bit_index >= 0; bit_index--)",
     "for (int bit_index = 0; bit_index < 48; bit_index++)", ["fault"]),
    ("thp_mbist.sv", "if (!diag_valid) begin", "if (1'b1) begin", ["fault"]),
    ("thp_mbist.sv", "diag_macro   <= macro_q;", "diag_macro   <= macro_q + 4'd1;", ["fault"]),
    ("thp_mbist.sv", "diag_address <= address_pipe[3];", "diag_address <= address_pipe[2];", ["fault"]),

    # Wrapper request path and read gating
    ("thp_sram.sv", "test_value ^ (test_checker & bit_index[0])", "test_value", ["fault"]),
    ("thp_sram.sv", "test_on ? test_select & test_write : wr_en", "test_on ? test_write : wr_en",
     ["sram_path", "fault"]),
    ("thp_sram.sv", "test_on ? test_address : wr_en ? wr_addr : rd_addr", "test_on ? test_address : rd_addr",
     ["sram_path", "fault"]),
    ("thp_sram.sv", "data_req    = test_on ? pattern : wr_data", "data_req    = wr_data", ["sram_path", "fault"]),
    ("thp_sram.sv", ".B (read_select_q),", ".B (1'b1),", ["sram_path", "fault"]),
    ("thp_sram.sv", ".enable    (capture_q),", ".enable    (read_q),", ["sram_path", "fault"]),

    # Holds and quiet conditions
    ("thp_sym_in.sv", "word_valid_q & (test_hold | (~hunting_q & full_q[target_q]))",
     "word_valid_q & (~hunting_q & full_q[target_q])", ["thp_sym_in", "fault"]),
    ("thp_sym_in.sv", "& ~test_start & ~test_hold;", "& ~test_hold;", ["thp_sym_in", "fault"]),
    ("thp_sym_in.sv", "(full_q == 2'b00) & (count_q == 8'd0) &", "(full_q == 2'b00) &", ["thp_sym_in", "fault"]),
    ("thp_est_wr.sv", "~fifo_reset & ~test_hold & (discard", "~fifo_reset & (discard", ["thp_est_wr", "fault"]),
    ("thp_est_wr.sv", "& ~set_held_q & ~est_set_ready &", "& ~est_set_ready &", ["thp_est_wr", "fault"],
     "equivalent: set_held_q is high without est_set_ready only in the cycle after the final beat's store, "
     "when wr_en_q is non-zero and quiet is low anyway"),
    ("thp_est_wr.sv", "quiet       = (beat_q == 10'd0) & ~set_held_q", "quiet       = ~set_held_q",
     ["thp_est_wr", "fault"]),
]

# ===========================================================================
# Benches
# ===========================================================================

def rtl_files():
    files = []
    for line in (ROOT / "rtl/files.f").read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            files.append(ROOT / line)
    return files


def bench_sources(bench, replaced, args):
    sram = [args.sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", args.sram / "RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
    cells = [args.cells / "sg13g2_udp.v", args.cells / "sg13g2_stdcell.v"]
    rtl = ROOT / "rtl"
    if bench == "fault":
        files = cells + sram + rtl_files() + [ROOT / "tests/unit/mbist/tb_mbist.sv"]
        top, plusargs = "tb_mbist", ["+sample=3", "+coupling_macros=1", "+stop_on_error"]
    elif bench == "sram_path":
        files = cells + [ROOT / "tests/unit/mbist/tb_sram_path.sv", rtl / "thp_clock_gate.sv", rtl / "thp_sram.sv"] + sram
        top, plusargs = "tb_sram_path", []
    else:
        units = {
            "thp_sram":   [rtl / "thp_clock_gate.sv", rtl / "thp_sram.sv"] + cells,
            "thp_sym_in": [rtl / "thp_sym_in.sv", rtl / "thp_clock_gate.sv", rtl / "thp_sram.sv"] + cells,
            "thp_est_wr": [rtl / "thp_est_wr.sv", rtl / "thp_clock_gate.sv", rtl / "thp_sram.sv"] + cells,
        }
        files = [ROOT / f"tests/unit/infra/{bench}_tb.sv"] + units[bench] + sram
        top, plusargs = f"{bench}_tb", []
    files = [replaced.get(path.name, path) if path.parent == rtl else path for path in files]
    return top, [str(path) for path in files], plusargs


# A run has a verdict when its last bench line is BENCH PASS or BENCH FAIL
def run_bench(bench, replaced, log, args):
    top, files, plusargs = bench_sources(bench, replaced, args)
    command = shlex.split(args.sim) + ["--top", top] + files + plusargs
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, "time-out"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        return None, f"no bench verdict, exit {status}"
    return status == 0 and verdicts[-1] == "BENCH PASS", ""


# The benches of a mutant run in their listed order, cheapest first, and the
# first that fails kills it
def run_mutant(number, benches, replaced, args):
    outcome = []
    for bench in benches:
        passed, problem = run_bench(bench, replaced, args.build / f"mutant_{number:02d}" / f"{bench}.log", args)
        outcome.append((bench, passed, problem))
        if passed is None or not passed:
            break
    return outcome


# ===========================================================================
# Runner
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--sim", required=True, help="simulator command line without top and sources")
    parser.add_argument("--cells", type=pathlib.Path, required=True)
    parser.add_argument("--sram", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers to run")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Mutated copies
    failures = []
    copies = []
    for number, (name, found, replacement, benches, *reason) in enumerate(MUTANTS, 1):
        if args.only and number not in args.only:
            continue
        text = (ROOT / "rtl" / name).read_text()
        count = text.count(found)
        if count != 1:
            failures.append(f"mutant {number}: '{found}' found {count} times in rtl/{name}")
            continue
        folder = args.build / f"mutant_{number:02d}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(text.replace(found, replacement))
        copies.append((number, name, found, replacement, benches, reason[0] if reason else "",
                       {name: folder / name}))
    if failures:
        print("\n".join(failures))
        print("mutants could not be applied")
        return 1

    # Clean runs of every bench in use, each of which must pass
    benches = sorted({bench for copy in copies for bench in copy[4]})
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {bench: pool.submit(run_bench, bench, {}, args.build / f"clean_{bench}.log", args)
                for bench in benches}
        for bench, job in jobs.items():
            passed, problem = job.result()
            if not passed:
                failures.append(f"clean {bench}: {problem or 'BENCH FAIL'} ({args.build}/clean_{bench}.log)")
    if failures:
        print("\n".join(failures))
        return 1

    # Mutant runs
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {copy[0]: pool.submit(run_mutant, copy[0], copy[4], copy[6], args) for copy in copies}
        outcomes = {number: job.result() for number, job in jobs.items()}

    # Table
    survivors = 0
    print(f"{'No.':<4} {'File':<14} {'Result':<22} Mutation")
    for number, name, found, replacement, mutant_benches, reason, replaced in copies:
        killers = []
        for bench, passed, problem in outcomes[number]:
            if passed is None:
                failures.append(f"mutant {number} on {bench}: {problem}")
                killers.append(f"{bench} crashed")
            elif not passed:
                killers.append(bench)
        if killers:
            verdict = "killed by " + ", ".join(killers)
            if reason:
                failures.append(f"mutant {number} is listed to survive but was killed")
        else:
            verdict = "SURVIVED"
            survivors += 1
            if not reason:
                failures.append(f"mutant {number} survived")
        change = f"'{found.strip()}' -> '{replacement.strip()}'"
        change = " ".join(change.split())
        print(f"{number:<4} {name:<14} {verdict:<22} {change}")
        if reason and not killers:
            print(f"{'':<4} {'':<14} {'':<22} survives: {reason}")

    killed = len(copies) - survivors
    print(f"{killed} of {len(copies)} mutants killed, {survivors} survived, {time.time() - started:.0f} s")
    if failures:
        print("\n".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

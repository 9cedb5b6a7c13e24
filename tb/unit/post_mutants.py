#!/usr/bin/env python3
"""Post unit testbench against planted faults.

Each mutant changes one place in a copy of rtl/post and goes through every
run of make unit-post, under Verilator and Icarus. A mutant with a reason in
its fifth field has been shown to be equivalent. It stays listed and is run,
and its survival is reported but not counted as a miss. The script exits
nonzero if any other mutant survives or any mutant cannot be built.
"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

MUTANTS = [
    ("last line compared with a lower line", "post_process.sv",
     "assign has_down  = !stage4_last;", "assign has_down  = 1'b1;"),
    ("edge only on a strictly nearer pixel", "post_process.sv",
     "&& depth_p >= depth_r)", "&& depth_p > depth_r)"),
    ("fog index clamped to 30", "post_process.sv",
     "(|fog_fine[23:5]) ? 5'd31", "(|fog_fine[23:5]) ? 5'd30"),
    ("fog density clamped to 127", "post_process.sv",
     "(density > 8'd128) ? 8'd128", "(density > 8'd128) ? 8'd127"),
    ("antialiasing takes the lower neighbour for the right one", "post_process.sv",
     "blend_r6 ? right_color[c]", "blend_r6 ? below_color[c]"),
    ("no write pacing", "post_process.sv",
     "assign paced_ok     = (lines_started < 9'd32)", "assign paced_ok     = 1'b1 || (lines_started < 9'd32)"),
    ("copy does not wait for the processing", "post_copy.sv",
     "(copy_line < 9'd2 || started_ahead > {1'b0, copy_line})", "(copy_line < 9'd2 || 1'b1)"),
    ("held pairs not stale at a restart", "post_copy.sv",
     "if (restart)\n          stale[k] <= pair_done[k] || done_q[k];", "if (restart)\n          stale[k] <= 1'b0;",
     "the pipelines lower pair_done in the cycle after the flush, and a copy or discard that post decides after "
     "the restart starts two cycles later, when done_q is already low, so the pair is given up before any "
     "address is presented"),
    ("released pair taken again", "post_copy.sv",
     "if (pair_release[k])\n          waiting_low[k] <= 1'b1;", "if (1'b0)\n          waiting_low[k] <= 1'b1;",
     "a discard started on the released pair is dropped in its first cycle, because the pipeline "
     "lowers pair_done the cycle after the release, and it presents no address"),
    ("discard releases after one line", "post_copy.sv",
     "if (discard && !second) begin\n        second <= 1'b1;", "if (1'b0) begin\n        second <= 1'b1;"),
    ("restart keeps the copy position", "post_copy.sv",
     "busy      <= 1'b0;\n      copy_line <= 9'd0;", "busy      <= 1'b0;\n      copy_line <= copy_line;"),
    ("background replaced by the unlit color", "post_copy.sv",
     "lit_background <= keep[3] ?", "lit_background <= 1'b1 ?"),
    ("toon index off by one bit", "post_copy.sv",
     "toon_table[8*pixel[22:18] +: 8]", "toon_table[8*pixel[21:17] +: 8]"),
    ("fog table entries rotated", "post_state.sv",
     "fog_table[8*(entry_address[4:0] ^ 5'h10) +: 8]", "fog_table[8*entry_address[4:0] +: 8]"),
    ("every other log entry skipped", "post_state.sv",
     "issued     <= issued + 10'd1;", "issued     <= issued + 10'd2;"),
    ("palette not cleared by the hard reset", "post_state.sv",
     "palette_write <= sweeping ||", "palette_write <= 1'b0 ||"),
    ("HSYNC one clock early", "post_panel.sv",
     "localparam int HSYNC_START   = 840;", "localparam int HSYNC_START   = 839;"),
    ("line released at its start", "post_panel.sv",
     "else if (visible && h == 11'(H_VISIBLE - 1))", "else if (visible && h == 11'd0)"),
    ("underflow check off by one line", "post_panel.sv",
     "h == 11'd0 && written <= v)", "h == 11'd0 && written < v)"),
    ("frame start toggle cleared by the panel reset", "post_panel.sv",
     "always_ff @(posedge clk_pix or posedge rst_hard) begin\n    if (rst_hard)\n      frame_start_toggle <= 1'b0;",
     "always_ff @(posedge clk_pix or posedge rst_timing) begin\n    if (rst_timing)\n      frame_start_toggle <= 1'b0;"),
    ("cache banks selected a cycle early", "post_cache.sv",
     "if (bank_select == 4'(b))", "if (read_address[14:11] == 4'(b))"),
    ("pixels in flight kept at a restart", "post_copy.sv",
     "else if (restart)\n      stage_valid <= 5'd0;", "else if (1'b0)\n      stage_valid <= 5'd0;"),
    ("restart on the first flush only", "post.sv",
     "assign restart = alive && frame_flush;", "assign restart = alive && frame_flush && !active;"),
]



def unit_runs(args):
    """Runs of make unit-post: name, simulator and plusargs"""
    seed = [f"+seed={args.seed}"]
    runs = [("hand-built.verilator", "verilator", seed)]
    for name in args.cases:
        model = [f"+model_out={args.model_root}/{name}/out", f"+model_dump={args.model_root}/{name}/dump"]
        runs.append((f"{name}.verilator", "verilator", seed + model))
    runs.append(("short.icarus", "icarus", seed + ["+short"]))
    for name in args.icarus_cases:
        model = [f"+model_out={args.model_root}/{name}/out", f"+model_dump={args.model_root}/{name}/dump"]
        runs.append((f"{name}.icarus", "icarus", seed + model))
    return runs


def summary(text):
    lines = [line.strip() for line in text.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    return lines[-1] if lines else None


def failures(text):
    """FAIL and fatal lines with their times and counts masked, so that runs compare by check"""
    found = set()
    for line in text.splitlines():
        if "FAIL" in line:
            found.add(re.sub(r"\d+", "#", "FAIL " + line.split("FAIL", 1)[1].strip()))
        elif re.match(r"\s*(ERROR|%Error|FATAL|%Fatal)", line):
            found.add(re.sub(r"\d+", "#", line.strip()))
    return found


def build(root, work, rtl, jobs):
    """Verilator and Icarus builds of the testbench; False if either fails"""
    testbench = root / "tb/unit/post_tb.sv"
    common = [root / "rtl/common" / name for name in ("sync_bit.sv", "gray_encode.sv", "gray_decode.sv")]
    sources = [str(testbench)] + [str(p) for p in common] + sorted(str(p) for p in rtl.glob("*.sv"))
    verilator = subprocess.run(
        ["verilator", "--binary", "--timing", "-O2", "-CFLAGS", "-O2", "--timescale", "1ns/1ps",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY",
         "--top-module", "post_tb", "-Mdir", str(work / "obj"), "-o", "sim",
         "--build-jobs", jobs] + sources, capture_output=True, text=True)
    (work / "verilator.log").write_text(verilator.stdout + verilator.stderr)
    icarus = subprocess.run(
        ["iverilog", "-g2012", "-Wno-sensitivity-entire-vector", "-s", "post_tb",
         "-o", str(work / "sim.vvp")] + sources, capture_output=True, text=True)
    (work / "icarus.log").write_text(icarus.stdout + icarus.stderr)
    return verilator.returncode == 0 and icarus.returncode == 0


def run_one(work, name, simulator, plusargs):
    """Output and exit status of one run, or None and None on a time-out"""
    if simulator == "verilator":
        command, limit = [str(work / "obj" / "sim")] + plusargs, 600
    else:
        command, limit = ["vvp", "-n", str(work / "sim.vvp")] + plusargs, 3600
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = None, None
    (work / f"{name}.log").write_text(output if output is not None else "time-out\n")
    return output, status


def verdict(output, status, known):
    """Why a run fails against the unmodified run, or None if it passes"""
    if output is None:
        return "time-out"
    result = summary(output)
    if result is None:
        return "no summary line"
    # Name a failed check ahead of the simulator's stop line
    new = sorted(failures(output) - known, key=lambda line: ("FAIL" not in line, line))
    if new:
        return new[0]
    if status != 0 and result.endswith(" 0 failed"):
        return f"exited with {status}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/post/mutants")
    parser.add_argument("--jobs", default="2", help="compile jobs per build")
    parser.add_argument("--parallel", type=int, default=1, help="mutants built and run at once")
    parser.add_argument("--only", type=int, nargs="+", help="numbers of the mutants to run")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--model-root", help="folder of the model cases, each with out and dump")
    parser.add_argument("--cases", nargs="*", default=[], help="model cases run under Verilator")
    parser.add_argument("--icarus-cases", nargs="*", default=[], help="model cases run under Icarus")
    args = parser.parse_args()
    chosen = args.only if args.only else list(range(len(MUTANTS)))

    root = pathlib.Path(args.root).resolve()
    build_dir = pathlib.Path(args.build).resolve()
    runs = unit_runs(args)
    for name in set(args.cases) | set(args.icarus_cases):
        for part in ("out", "dump"):
            if not (pathlib.Path(args.model_root or ".") / name / part).is_dir():
                print(f"post mutants: model case {name} has no {part} folder", flush=True)
                return 1
    print(f"post mutants: {len(chosen)} mutants, runs {' '.join(name for name, _, _ in runs)}", flush=True)

    # Run the unmodified unit first. A check that fails there is a known miss,
    # so a mutant is caught only by a failure that this run lacks, a time-out
    # or a run without its summary line.
    base = build_dir / "unmodified"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    if not build(root, base, root / "rtl/post", args.jobs):
        print("unmodified post: does not build", flush=True)
        return 1
    known = {}
    for name, simulator, plusargs in runs:
        output, status = run_one(base, name, simulator, plusargs)
        result = summary(output) if output is not None else None
        if result is None or (status != 0 and result.endswith(" 0 failed")):
            print(f"unmodified post, {name}: {result or 'no summary line'}, exit status {status}", flush=True)
            return 1
        known[name] = failures(output)
        print(f"unmodified post, {name}: {result}, {len(known[name])} known misses", flush=True)
        for line in sorted(known[name]):
            print(f"  known miss: {line}", flush=True)

    def run_mutant(number):
        name, file_name, original, mutated = MUTANTS[number][:4]
        work = build_dir / f"m{number:02d}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root / "rtl/post", work / "rtl")
        target = work / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != 1:
            return "broken", [], f"pattern found {text.count(original)} times"
        target.write_text(text.replace(original, mutated))
        if not build(root, work, work / "rtl", args.jobs):
            return "broken", [], "does not build"

        # Every run is made, so that the table shows what each simulator catches
        catching, first = [], None
        for run_name, simulator, plusargs in runs:
            output, status = run_one(work, run_name, simulator, plusargs)
            reason = verdict(output, status, known[run_name])
            if reason:
                catching.append(run_name)
                first = first or f"{run_name}: {reason}"
        if catching:
            return "caught", catching, first
        if len(MUTANTS[number]) > 4:
            return "equivalent", [], MUTANTS[number][4]
        return "survived", [], "no run failed"

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        futures = {pool.submit(run_mutant, number): number for number in chosen}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            results[number] = future.result()
            status, catching, detail = results[number]
            label = {"survived": "SURVIVED", "equivalent": "survived, equivalent"}.get(status, status)
            print(f"mutant {number:2d} {MUTANTS[number][0]}: {label}"
                  f"{' by ' + ' '.join(catching) if catching else ''} ({detail})", flush=True)

    # Count per simulator, then overall
    for simulator in ("verilator", "icarus"):
        caught = sum(1 for _, catching, _ in results.values()
                     if any(name.endswith("." + simulator) for name in catching))
        print(f"post mutants: {caught} of {len(chosen)} caught by the {simulator} runs", flush=True)
    counts = {status: sum(1 for value in results.values() if value[0] == status)
              for status in ("caught", "equivalent", "survived", "broken")}
    print(f"post mutants: {counts['caught']} caught, {counts['equivalent']} equivalent, "
          f"{counts['survived']} survived, {counts['broken']} broken", flush=True)
    return 0 if counts["survived"] == 0 and counts["broken"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

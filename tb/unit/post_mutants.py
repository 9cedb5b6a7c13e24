#!/usr/bin/env python3
"""Post unit testbench against planted faults.

Each mutant changes one place in a copy of rtl/post, and the unit testbench
must fail on it, either on the hand-built cases or on the model cases given
with --model. A mutant with a reason in its fifth field has been shown to be
equivalent. It stays listed and is run, and its survival is reported but not
counted as a miss. The script exits nonzero if any other mutant survives or
any mutant cannot be built.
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


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def summary(log):
    lines = [line.strip() for line in open(log) if "passed," in line]
    return lines[-1] if lines else "no summary line"


def failures(log):
    """FAIL lines with their times and counts masked, so that runs compare by check"""
    return {re.sub(r"\d+", "#", line.split("FAIL", 1)[1].strip()) for line in open(log) if "FAIL" in line}


def build(root, work, rtl, jobs):
    testbench = root / "tb/unit/post_tb.sv"
    common = [root / "rtl/common" / name for name in ("sync_bit.sv", "gray_encode.sv", "gray_decode.sv")]
    sources = [str(testbench)] + [str(p) for p in common] + sorted(str(p) for p in rtl.glob("*.sv"))
    return run(["verilator", "--binary", "--timing", "-O2", "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY",
                "--top-module", "post_tb", "-Mdir", str(work / "obj"), "-o", "sim",
                "--build-jobs", jobs] + sources, work / "build.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/post/mutants")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--parallel", type=int, default=1, help="mutants built and run at once")
    parser.add_argument("--model", nargs=2, metavar=("OUT", "DUMP"),
                        help="model output and dump folders of one model case")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    build_dir = pathlib.Path(args.build).resolve()
    model_args = [f"+model_out={args.model[0]}", f"+model_dump={args.model[1]}"] if args.model else []

    # Run the unmodified unit first. A check that fails there is a known miss,
    # so a mutant is caught only by a failure that this run lacks or by a run
    # without its summary line.
    base = build_dir / "unmodified"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    if build(root, base, root / "rtl/post", args.jobs) != 0:
        print("unmodified post: does not build", flush=True)
        return 1
    run([str(base / "obj" / "sim")], base / "spec.log")
    known_spec = failures(base / "spec.log")
    print(f"unmodified post, hand-built: {summary(base / 'spec.log')}", flush=True)
    known_model = set()
    if args.model:
        run([str(base / "obj" / "sim")] + model_args, base / "model.log")
        known_model = failures(base / "model.log")
        print(f"unmodified post, model: {summary(base / 'model.log')}", flush=True)
    for line in sorted(known_spec | known_model):
        print(f"  known miss: {line}", flush=True)

    def caught_by(log, known):
        if summary(log) == "no summary line":
            return "no summary line"
        new = sorted(failures(log) - known)
        return f"first new failure: {new[0]}" if new else None

    def run_mutant(number):
        entry = MUTANTS[number]
        name, file_name, original, mutated = entry[:4]
        work = build_dir / f"m{number:02d}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root / "rtl/post", work / "rtl")
        target = work / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != 1:
            return "broken", f"pattern found {text.count(original)} times"
        target.write_text(text.replace(original, mutated))
        if build(root, work, work / "rtl", args.jobs) != 0:
            return "broken", "does not build"

        run([str(work / "obj" / "sim")], work / "spec.log")
        result = f"hand-built: {summary(work / 'spec.log')}"
        reason = caught_by(work / "spec.log", known_spec)
        if not reason and args.model:
            run([str(work / "obj" / "sim")] + model_args, work / "model.log")
            result += f"; model: {summary(work / 'model.log')}"
            reason = caught_by(work / "model.log", known_model)
        if reason:
            return "caught", f"{result}; {reason}"
        if len(entry) > 4:
            return "equivalent", entry[4]
        return "survived", result

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        futures = {pool.submit(run_mutant, number): number for number in range(len(MUTANTS))}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            status, detail = future.result()
            results[number] = status
            label = {"survived": "SURVIVED", "equivalent": "survived, equivalent"}.get(status, status)
            print(f"mutant {number:2d} {MUTANTS[number][0]}: {label}, {detail}", flush=True)

    counts = {status: sum(1 for value in results.values() if value == status)
              for status in ("caught", "equivalent", "survived", "broken")}
    print(f"post mutants: {counts['caught']} caught, {counts['equivalent']} equivalent, "
          f"{counts['survived']} survived, {counts['broken']} broken", flush=True)
    return 0 if counts["survived"] == 0 and counts["broken"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

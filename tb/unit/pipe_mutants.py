#!/usr/bin/env python3
"""Planted faults for the span pipeline testbench."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

MUTANTS = [
    ("depth test strict", "span_pipeline.sv",
     "(reach_h5 >= {1'b0, word_seen[52:29]})", "(reach_h5 > {1'b0, word_seen[52:29]})"),
    ("no depth forward from one ahead", "span_pipeline.sv",
     "(match1_h5 && write_h6) ? pixel_h6", "1'b0 ? pixel_h6"),
    ("no depth forward from three ahead", "span_pipeline.sv",
     "match3_h5               ? pixel_h8", "1'b0                    ? pixel_h8"),
    ("no tag forward from one ahead", "span_pipeline.sv",
     "(same_line_17[1] && alloc_18) ? same_tag_17[1]", "1'b0 ? same_tag_17[1]"),
    ("no tag forward from two ahead", "span_pipeline.sv",
     "(same_line_17[2] && alloc_19) ? same_tag_17[2]", "1'b0 ? same_tag_17[2]"),
    ("no tag forward from three ahead", "span_pipeline.sv",
     "(same_line_17[3] && alloc_20) ? same_tag_17[3]", "1'b0 ? same_tag_17[3]"),
    ("flush never sweeps", "span_pipeline.sv",
     "if (frame_flush && !tag_sweep)\n      flush_pending_next = 1'b1;",
     "if (1'b0)\n      flush_pending_next = 1'b1;"),
    ("no clear after readout", "span_pipeline.sv",
     "clear_pending <= (state == READOUT);", "clear_pending <= 1'b0;"),
    ("fill written at lookup order", "span_pipeline.sv",
     "if (fire && head_miss)\n      data_store[head_index] <= return_head;",
     "if (return_valid)\n      data_store[head_index] <= return_head;"),
    ("wrap without mask", "pipe_texcoord.sv",
     "texel <= whole[9:0] & mask;", "texel <= whole[9:0];"),
    ("clamp below to the top", "pipe_texcoord.sv",
     "texel <= 10'd0;", "texel <= mask;"),
    ("reciprocal error term rounding", "pipe_recip.sv",
     "~error_product[35:18] + 18'(error_product[17:0] == 18'd0)", "~error_product[35:18]"),
    ("alpha test inverted", "span_pipeline.sv",
     "attr_h5[58] && !texel_h5[15]", "attr_h5[58] && texel_h5[15]"),
    ("4-bit block row", "span_pipeline.sv",
     "(format_14 == 2'd3) ? {2'd0, tv_14[9:2]}", "(format_14 == 2'd2) ? {2'd0, tv_14[9:2]}"),
    ("q clamped to 2", "span_pipeline.sv",
     "q_1 <= 24'd1;", "q_1 <= 24'd2;"),
    ("palette bank dropped", "span_pipeline.sv",
     "{bank_h2, nibble}", "{4'd0, nibble}"),
    ("tag sweep covers half the lines", "span_pipeline.sv",
     "assign tag_write_index = tag_sweep ? tag_sweep_index :",
     "assign tag_write_index = tag_sweep ? {1'b0, tag_sweep_index[8:0]} :"),
    ("tag read on nine index bits", "span_pipeline.sv",
     "tag_read <= tag_store[address_15[9:0]];", "tag_read <= tag_store[{1'b0, address_15[8:0]}];"),
    ("tag top bit ignored", "span_pipeline.sv",
     "tag_17[9] && (tag_17[8:0] == address_17[18:10])",
     "tag_17[9] && (tag_17[7:0] == address_17[17:10])"),
    ("flush does not drop the pair", "span_pipeline.sv",
     "if (frame_flush && state != CLEARING) begin",
     "if (1'b0) begin"),
    ("dropped pair not swept", "span_pipeline.sv",
     "if (drained && dirty)\n            state_next = CLEARING;", "if (1'b0)\n            state_next = CLEARING;"),
    ("span register kept at a flush", "span_pipeline.sv",
     "if (frame_flush)\n      hold_valid_next = 1'b0;", "if (1'b0)\n      hold_valid_next = 1'b0;"),
    ("span generation not stopped by a flush", "span_pipeline.sv",
     "if (frame_flush)\n      active_next = 1'b0;", "if (1'b0)\n      active_next = 1'b0;"),
    ("sweep starts with fragments in flight", "span_pipeline.sv",
     "assign drained = !active && credit == 7'd0 && !head_busy;", "assign drained = !active;"),
    ("shown pair without spans not swept", "span_pipeline.sv",
     "else if (take_span || state == DRAINING)\n      dirty <= 1'b1;", "else if (take_span)\n      dirty <= 1'b1;"),
    ("registered issue ignores the credits", "span_pipeline.sv",
     "assign issue_next = active_next && !credit_next[6] && request_room_next",
     "assign issue_next = active_next && request_room_next"),
    ("registered span load ignores the last pixel", "span_pipeline.sv",
     "&& (!active_next || (issue_next && at_last_next));",
     "&& (!active_next || issue_next);"),
    ("shadow without its depth offset", "span_pipeline.sv",
     "offset_h4 <= attr_h3[34:19];", "offset_h4 <= 16'd0;"),
    ("shadow writes its own fields", "span_pipeline.sv",
     "pixel_h5          = word_seen;", "pixel_h5[52:29]   = attr_depth(attr_h5);"),
    ("ordinary write keeps the stencil", "span_pipeline.sv",
     "attr_depth(attr_h5), 1'b0, 1'b1,", "attr_depth(attr_h5), word_seen[28], 1'b1,"),
]


def failures(text):
    """FAIL lines with their numbers masked, so that runs compare by check"""
    return {re.sub(r"\d+", "#", line.strip()) for line in text.splitlines() if "FAIL" in line}


def build_and_run(work, sources, jobs):
    built = subprocess.run(
        ["verilator", "--binary", "--timing", "--top-module", "span_pipeline_tb",
         "-Mdir", str(work / "obj"), "-o", "sim", "-j", jobs] + sources,
        capture_output=True, text=True)
    if built.returncode != 0:
        return None, "build failed"
    try:
        run = subprocess.run([str(work / "obj" / "sim"), "+verilator+quiet"],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return run.stdout, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/pipe/mutants")
    parser.add_argument("--jobs", default="2", help="compile jobs per build")
    parser.add_argument("--parallel", type=int, default=1, help="mutants built and run at once")
    parser.add_argument("--only", type=int, nargs="+", help="numbers of the mutants to run")
    args = parser.parse_args()
    chosen = args.only if args.only else list(range(len(MUTANTS)))

    root = pathlib.Path(args.root).resolve()
    build = pathlib.Path(args.build).resolve()
    testbench = root / "tb/unit/span_pipeline_tb.sv"

    # Run the unmodified pipeline first. A check that fails there is a known
    # miss, so a mutant is caught only by a failure that this run lacks, a
    # time-out or a run without its summary line.
    base = build / "unmodified"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    sources = [str(testbench)] + sorted(str(p) for p in (root / "rtl/pipe").glob("*.sv"))
    output, problem = build_and_run(base, sources, args.jobs)
    if output is None:
        print(f"unmodified pipeline: {problem}", flush=True)
        return 1
    known = failures(output)
    summary = [line for line in output.splitlines() if " passed, " in line]
    print(f"unmodified pipeline: {summary[-1] if summary else 'no summary'}, "
          f"{len(known)} known misses", flush=True)
    for line in sorted(known):
        print(f"  known miss: {line}", flush=True)

    def run_mutant(number):
        name, file_name, original, mutated = MUTANTS[number]
        work = build / f"m{number:02d}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root / "rtl/pipe", work / "rtl")
        target = work / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != 1:
            return "broken", f"pattern found {text.count(original)} times"
        target.write_text(text.replace(original, mutated))
        sources = [str(testbench)] + sorted(str(p) for p in (work / "rtl").glob("*.sv"))
        output, problem = build_and_run(work, sources, args.jobs)
        if problem == "build failed":
            return "broken", problem
        if problem:
            return "caught", problem
        summary = [line for line in output.splitlines() if " passed, " in line]
        if not summary:
            return "caught", "no summary"
        new = sorted(failures(output) - known)
        if new:
            return "caught", f"{summary[-1]}; first new failure: {new[0]}"
        return "survived", summary[-1]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        futures = {pool.submit(run_mutant, number): number for number in chosen}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            results[number] = future.result()
            status, detail = results[number]
            label = "SURVIVED" if status == "survived" else status
            print(f"mutant {number:2d} {MUTANTS[number][0]}: {label} ({detail})", flush=True)

    # A mutant that survives or does not build fails the run
    missed = [n for n, (status, _) in results.items() if status != "caught"]
    print(f"{len(chosen) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

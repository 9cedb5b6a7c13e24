#!/usr/bin/env python3
"""Planted faults for the span pipeline testbench.

Each mutant changes one place in a copy of rtl/pipe and runs every run of
make unit-pipe on it, under Verilator and Icarus. A mutant with a reason in
its fifth field has been shown to be equivalent. It stays listed and is run,
and its survival is reported but not counted as a miss.
"""

import argparse
import concurrent.futures
import os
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


# Runs of make unit-pipe, each with its simulators and plusargs
WINDOW = ["+gap=0", "+ready=100", "+latency=30", "+window"]


def unit_runs(args):
    runs = [("directed", ("verilator", "icarus"), [])]
    if args.features:
        runs.append(("model", ("verilator", "icarus"), [f"+dump={args.features}"]))
    if args.shadow:
        runs.append(("shadow", ("verilator", "icarus"), [f"+dump={args.shadow}"] + WINDOW))
    if args.scene:
        runs.append(("scene", ("verilator",), [f"+dump={args.scene}"]))
    if args.features and args.cache:
        for pipeline in range(4):
            runs.append((f"pipeline{pipeline}", ("verilator",),
                         [f"+dump={args.features}", f"+pipeline={pipeline}", f"+cache={args.cache}"]))
    return [(f"{name}.{simulator}", simulator, plusargs)
            for name, simulators, plusargs in runs for simulator in simulators]


def failures(text):
    """FAIL and design check lines with their numbers masked, so that runs compare by check"""
    return {re.sub(r"\d+", "#", line.strip()) for line in text.splitlines()
            if "FAIL" in line or re.match(r"(ERROR|%Error)", line)}


def summary(text):
    lines = [line for line in text.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    return lines[-1] if lines else None


def build(work, sources, jobs):
    """Verilator and Icarus builds of the testbench; False if either fails"""
    verilator = subprocess.run(
        ["verilator", "--binary", "--timing", "--top-module", "span_pipeline_tb",
         "-Mdir", str(work / "obj"), "-o", "sim", "-j", jobs] + sources,
        capture_output=True, text=True)
    (work / "verilator.log").write_text(verilator.stdout + verilator.stderr)
    icarus = subprocess.run(
        ["iverilog", "-g2012", "-s", "span_pipeline_tb", "-o", str(work / "sim.vvp")] + sources,
        capture_output=True, text=True)
    (work / "icarus.log").write_text(icarus.stdout + icarus.stderr)
    return verilator.returncode == 0 and icarus.returncode == 0


def run_one(work, name, simulator, plusargs):
    """Output and exit status of one run, or None and None on a time-out"""
    if simulator == "verilator":
        command, limit = [str(work / "obj" / "sim"), "+verilator+quiet"] + plusargs, 600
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
    parser.add_argument("--build", default="build/pipe/mutants")
    parser.add_argument("--jobs", default="2", help="compile jobs per build")
    parser.add_argument("--parallel", type=int, default=1, help="mutants built and run at once")
    parser.add_argument("--only", type=int, nargs="+", help="numbers of the mutants to run")
    parser.add_argument("--features", help="model dump of the features scene")
    parser.add_argument("--cache", help="cache statistics of the features scene")
    parser.add_argument("--shadow", help="shadow window spans and lines")
    parser.add_argument("--scene", help="model dump of the walker's basic case")
    args = parser.parse_args()
    chosen = args.only if args.only else list(range(len(MUTANTS)))

    root = pathlib.Path(args.root).resolve()
    build_dir = pathlib.Path(args.build).resolve()
    testbench = root / "tb/unit/span_pipeline_tb.sv"
    runs = unit_runs(args)
    for option in ("features", "cache", "shadow", "scene"):
        path = getattr(args, option)
        if path and not os.path.exists(path):
            print(f"pipe mutants: {path} not found", flush=True)
            return 1
    print(f"pipe mutants: {len(chosen)} mutants, runs {' '.join(name for name, _, _ in runs)}", flush=True)

    # Run the unmodified pipeline first. A check that fails there is a known
    # miss, so a mutant is caught only by a failure that this run lacks, a
    # time-out or a run without its summary line.
    base = build_dir / "unmodified"
    shutil.rmtree(base, ignore_errors=True)
    base.mkdir(parents=True)
    sources = [str(testbench)] + sorted(str(p) for p in (root / "rtl/pipe").glob("*.sv"))
    if not build(base, sources, args.jobs):
        print("unmodified pipeline: does not build", flush=True)
        return 1
    known = {}
    for name, simulator, plusargs in runs:
        output, status = run_one(base, name, simulator, plusargs)
        result = summary(output) if output is not None else None
        if result is None or (status != 0 and result.endswith(" 0 failed")):
            print(f"unmodified pipeline, {name}: {result or 'no summary line'}, exit status {status}", flush=True)
            return 1
        known[name] = failures(output)
        print(f"unmodified pipeline, {name}: {result}, {len(known[name])} known misses", flush=True)
        for line in sorted(known[name]):
            print(f"  known miss: {line}", flush=True)

    def run_mutant(number):
        name, file_name, original, mutated = MUTANTS[number][:4]
        work = build_dir / f"m{number:02d}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(root / "rtl/pipe", work / "rtl")
        target = work / "rtl" / file_name
        text = target.read_text()
        if text.count(original) != 1:
            return "broken", [], f"pattern found {text.count(original)} times"
        target.write_text(text.replace(original, mutated))
        sources = [str(testbench)] + sorted(str(p) for p in (work / "rtl").glob("*.sv"))
        if not build(work, sources, args.jobs):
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
        print(f"pipe mutants: {caught} of {len(chosen)} caught by the {simulator} runs", flush=True)
    counts = {status: sum(1 for value in results.values() if value[0] == status)
              for status in ("caught", "equivalent", "survived", "broken")}
    print(f"pipe mutants: {counts['caught']} caught, {counts['equivalent']} equivalent, "
          f"{counts['survived']} survived, {counts['broken']} broken", flush=True)
    return 0 if counts["survived"] == 0 and counts["broken"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

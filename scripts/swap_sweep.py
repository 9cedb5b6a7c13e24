#!/usr/bin/env python3
"""Swap frame of a list whose completion lands near the render frame start."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys

CTL_NS = 20.0

# Spec bounds of C against S, in ns: the list is drawn at S when C is this
# far before S or more, and in the next frame when C is later than the other
EARLY_NS = 40.0
LATE_NS = 20.0

# C comes at least three clk_ctl edges, so more than two periods, after the
# clk_mem edge that performs the last list write. The SRAM takes that write
# at its own clock edge, which lags clk_mem by the forwarding phase (5.75 ns)
# and the board trace (2.8 ns), and that is when the testbench sees it.
WRITE_TO_COMPLETE_NS = 2 * CTL_NS - 5.75 - 2.8


def build_script(template, mark, offset):
    """Host script with the placement command at one mark, and its model twin
    in which the frame start comes first."""
    command = f"place_before {-offset:X}" if offset < 0 else f"place_after {offset:X}"
    lines = template.splitlines()
    index = lines.index(f"# place: {mark}")
    placed = lines[:index] + [command] + lines[index + 1:]
    late = lines[:index] + ["silent 1"] + lines[index + 1:]
    return "\n".join(placed) + "\n", "\n".join(late) + "\n"


def run_model(model, script, out, lines, lines_total):
    result = subprocess.run([model, "--script", str(script), "--out", str(out), "--lines", str(lines),
                             "--lines-total", str(lines_total)], capture_output=True, text=True)
    (out.parent / (out.name + ".log")).write_text(result.stdout + result.stderr)
    return result.returncode == 0


def run_bench(bench, script, expect, log, lines, lines_total):
    """Run the testbench against one model output; True when every check passes."""
    result = subprocess.run([bench, f"+script={script}", f"+expect={expect}", f"+lines={lines}",
                             f"+lines_total={lines_total}"], capture_output=True, text=True, timeout=1800)
    log.write_text(result.stdout + result.stderr)
    passed = re.search(r"^\d+ passed, 0 failed", result.stdout, re.M) is not None
    return result.returncode == 0 and passed, result.stdout


def swap_timing(text):
    """Placement target, and C, S and the last list write around it, from a run log."""
    placed = re.search(r"placed transfer ends at ([\d.]+) ns, (-?[\d.]+) ns from the render frame start at "
                       r"([\d.]+) ns", text)
    starts = [(float(a), float(b)) for a, b in
              re.findall(r"tb: swap timing: render frame start ([\d.]+) ns, S ([\d.]+) ns", text)]
    completes = [(float(a), float(b)) for a, b in
                 re.findall(r"tb: swap timing: list_complete rose ([\d.]+) ns, last list write ([\d.]+) ns", text)]
    if placed is None or not starts or not completes:
        return None
    frame_start = float(placed.group(3))
    sample = [s for f, s in starts if abs(f - frame_start) < 1.0]
    after = [(c, w) for c, w in completes if c > float(placed.group(1)) - 1.0]
    if not sample or not after:
        return None
    return {"end": float(placed.group(1)), "frame_start": frame_start, "S": sample[0],
            "C": after[0][0], "write": after[0][1]}


def expected_frame(timing):
    """Frames the specification allows: 'this' (drawn at S), 'next', or both."""
    margin = timing["S"] - timing["C"]
    if margin >= EARLY_NS:
        allowed = {"this"}
    elif margin < LATE_NS:
        allowed = {"next"}
    else:
        allowed = {"this", "next"}

    # A list whose last write reaches the SRAM after S was not complete there
    if timing["write"] > timing["S"]:
        allowed &= {"next"}
    return allowed


def judge(timing, matched):
    """Verdict on one case from its timing and the model output its frames matched."""
    allowed = expected_frame(timing)
    if matched is None:
        return allowed, "FAIL: the frames match neither the old nor the new list at the swap"
    if matched not in allowed:
        return allowed, f"FAIL: drawn in the {matched} frame, the specification allows {'/'.join(sorted(allowed))}"
    if timing["C"] - timing["write"] < WRITE_TO_COMPLETE_NS:
        return allowed, (f"FAIL: list_complete rose {timing['C'] - timing['write']:.1f} ns after the last list "
                         f"write reached the SRAM, less than three clk_ctl edges")
    return allowed, "pass"


def rejudge(folder):
    """Judge a case again from the logs that an earlier sweep left."""
    matched = None
    timing = None
    for outcome in ("this", "next"):
        log = folder / f"sim_{outcome}.log"
        if not log.exists():
            continue
        text = log.read_text()
        timing = timing or swap_timing(text)
        if matched is None and re.search(r"^\d+ passed, 0 failed", text, re.M):
            matched = outcome
    offset = int(folder.name.split("_")[-1][1:]) * (-1 if folder.name.split("_")[-1][0] == "m" else 1)
    if timing is None:
        return folder.name, offset, None, set(), matched, "no swap timing in the log"
    allowed, verdict = judge(timing, matched)
    return folder.name, offset, timing, allowed, matched, verdict


def run_case(args, template, mark, offset):
    name = f"{mark.replace(' ', '_')}_{'m' if offset < 0 else 'p'}{abs(offset):02d}"
    folder = pathlib.Path(args.build) / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    placed, late = build_script(template, mark, offset)
    (folder / "placed.hs").write_text(placed)
    (folder / "late.hs").write_text(late)

    # Model outputs for the list drawn at S and one frame later
    if not run_model(args.model, folder / "placed.hs", folder / "this", args.lines, args.lines_total) or \
            not run_model(args.model, folder / "late.hs", folder / "next", args.lines, args.lines_total):
        return name, offset, None, set(), None, "model failed"

    # Run against the earlier frame first, then the later one if needed
    matched = None
    timing = None
    for outcome in ("this", "next"):
        ok, text = run_bench(args.bench, folder / "placed.hs", folder / outcome, folder / f"sim_{outcome}.log",
                             args.lines, args.lines_total)
        timing = timing or swap_timing(text)
        if ok:
            matched = outcome
            break
    if timing is None:
        return name, offset, None, set(), matched, "no swap timing in the log"
    allowed, verdict = judge(timing, matched)
    return name, offset, timing, allowed, matched, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", default="tests/cases/swap/swap_base.hs")
    parser.add_argument("--model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--lines", type=int, default=48)
    parser.add_argument("--lines-total", type=int, default=93)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--span", type=int, default=6, help="clk_ctl cycles swept on each side of the window")
    parser.add_argument("--rejudge", action="store_true", help="judge the cases of an earlier sweep again")
    args = parser.parse_args()
    template = pathlib.Path(args.template).read_text()

    if args.rejudge:
        folders = sorted(f for f in pathlib.Path(args.build).iterdir() if (f / "placed.hs").exists())
        return report([rejudge(folder) for folder in folders if not folder.name.endswith(("m400", "p400"))])

    # Find where C lands for each mark from one placement far from the window
    cases = []
    for mark in ("list end", "last word"):
        print(f"swap_sweep: {mark}: probing the delay from the placed CS_N rise to list_complete", flush=True)
        name, offset, timing, allowed, matched, verdict = run_case(args, template, mark, -400)
        if timing is None:
            print(f"swap_sweep: FAIL {mark}: probe gave no timing ({verdict})")
            return 1
        lag = timing["C"] - timing["end"]
        centre = round((timing["S"] - timing["frame_start"] - lag - (EARLY_NS + LATE_NS) / 2) / CTL_NS)
        print(f"swap_sweep: {mark}: C comes {lag:.1f} ns after CS_N rises, window centred at offset {centre}",
              flush=True)
        cases += [(mark, offset) for offset in range(centre - args.span, centre + args.span + 1)]

    # Sweep every clk_ctl cycle offset across the window
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args, template, mark, offset) for mark, offset in cases]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
            show(results[-1])
    return report(results, shown=True)


def show(result):
    name, offset, timing, allowed, matched, verdict = result
    if timing is not None:
        print(f"swap_sweep: {name}: C - S {timing['C'] - timing['S']:7.1f} ns, last write - S "
              f"{timing['write'] - timing['S']:9.1f} ns, allowed {'/'.join(sorted(allowed))}, "
              f"drawn {matched or 'neither'}: {verdict}", flush=True)
    else:
        print(f"swap_sweep: {name}: {verdict}", flush=True)


def report(results, shown=False):
    if not shown:
        for result in sorted(results, key=lambda r: r[0]):
            show(result)

    # One verdict line per case, in the form the known-miss list reads
    for name, offset, timing, allowed, matched, verdict in sorted(results, key=lambda r: r[0]):
        print(f"swap-sweep: {'pass' if verdict == 'pass' else 'FAIL'} {name}")

    failed = [r for r in results if r[5] != "pass"]
    seen = {r[4] for r in results}
    print(f"swap_sweep: outcomes seen: {', '.join(sorted(o for o in seen if o)) or 'none'}")
    print(f"swap_sweep: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

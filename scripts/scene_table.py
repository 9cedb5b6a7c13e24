#!/usr/bin/env python3
# Full-length scene table

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import scenegen  # noqa: E402
import scene_rating  # noqa: E402

LINE_TICKS = scenegen.LINE_TICKS
LATENCY_TICKS = scenegen.LATENCY_TICKS
SCLK_NS_LIMIT = 20.0
MAX_LIST_SCENE = "max_list"

RATED = scenegen.RATED

FRAMES = re.compile(r"tb: frames (\d+) matched, (\d+) differ, (\d+) not finished, (\d+) undefined$")
UNDERFLOWS = re.compile(r"tb: (\d+) color cache underflows, (\d+) of them in lines the ledger has on time$")
TEXELS = re.compile(r"tb: texel caches: (\d+) lookups, (\d+) words fetched, ([0-9.]+) fragments per word$")
LIST = re.compile(r"tb: list (\d+): LIST_START at line ([0-9.]+) of render frame (-?\d+), LIST_END at line "
                  r"([0-9.]+) of render frame (-?\d+), upload ([0-9.]+) ms at SCLK ([0-9.]+) ns, complete at "
                  r"line ([0-9.]+) of render frame (-?\d+)$")
READ = re.compile(r"read (\d+) of ([0-9a-f]{4}) = ([0-9a-fx]+) (ok|not compared)")
RESULT = re.compile(r"^(\d+) passed, (\d+) failed, (\d+) skipped$")
TIMEOUT = re.compile(r"tb: FAIL no progress")


class SceneRun:
    def __init__(self, name, folder):
        self.name = name
        self.folder = folder
        self.misses = []
        self.frames = None
        self.underflows = None
        self.texels = None
        self.lists = []
        self.swaps = None
        self.result = None
        self.model = {}
        self.captured = []
        self.ledger_frames = {}
        self.slack = None
        self.read_log()
        self.read_model()

    def lines_of(self, path):
        try:
            with open(path, errors="replace") as handle:
                return handle.read().splitlines()
        except OSError as error:
            self.misses.append("cannot read %s (%s)" % (path, error.strerror))
            return None

    def read_log(self):
        lines = self.lines_of(os.path.join(self.folder, "sim.log"))
        if lines is None:
            return
        for line in lines:
            text = line.strip()
            if TIMEOUT.search(text):
                self.misses.append("timed out: " + text[text.index("tb:"):])
            match = FRAMES.search(text)
            if match:
                self.frames = tuple(int(value) for value in match.groups())
            match = UNDERFLOWS.search(text)
            if match:
                self.underflows = tuple(int(value) for value in match.groups())
            match = TEXELS.search(text)
            if match:
                self.texels = (int(match.group(1)), int(match.group(2)), match.group(3))
            match = LIST.search(text)
            if match:
                values = match.groups()
                self.lists.append({"number": int(values[0]), "start_line": float(values[1]),
                                   "start_frame": int(values[2]), "end_line": float(values[3]),
                                   "end_frame": int(values[4]), "upload_ms": float(values[5]),
                                   "sclk_ns": float(values[6]), "complete_line": float(values[7]),
                                   "complete_frame": int(values[8])})
            match = READ.search(text)
            if match and match.group(2) == "0009":
                self.swaps = (match.group(3), match.group(4))
            match = RESULT.match(text)
            if match:
                self.result = tuple(int(value) for value in match.groups())
        if self.result is None:
            self.misses.append("the run ended without its result line (crash or time-out)")
        elif self.result[1] != 0:
            self.misses.append("the testbench reports %d failures" % self.result[1])
        for label, value in (("frame", self.frames), ("underflow", self.underflows), ("texel cache", self.texels)):
            if value is None:
                self.misses.append("the log has no %s report line" % label)
        if not self.lists:
            self.misses.append("the log has no list timing line")

    def read_model(self):
        expect = os.path.join(self.folder, "expect")
        for line in self.lines_of(os.path.join(expect, "summary.txt")) or []:
            tokens = line.split()
            if tokens and tokens[0] == "capture" and len(tokens) == 5:
                self.captured.append(int(tokens[3]))
            elif len(tokens) == 2:
                self.model[tokens[0]] = tokens[1]
        for key in ("captured_frames", "swaps", "fragments_per_word", "spans_dropped_for_time"):
            if key not in self.model:
                self.misses.append("the model summary has no %s" % key)

        # Take the smallest slack from the model summary where it gives one, otherwise from the spans
        slack_from_summary = self.model.get("ledger_min_slack_ticks")
        for line in self.lines_of(os.path.join(expect, "ledger.txt")) or []:
            tokens = line.split()
            if tokens and tokens[0] == "frame":
                try:
                    fields = dict(zip(tokens[2::2], (int(value) for value in tokens[3::2])))
                except ValueError:
                    self.misses.append("unparsed ledger line '%s'" % line)
                    continue
                self.ledger_frames[int(tokens[1])] = fields
            elif slack_from_summary is None and tokens and tokens[0] == "span":
                if len(tokens) != 8:
                    self.misses.append("unparsed ledger span line '%s'" % line)
                    continue
                if tokens[6] == "0":
                    slack = int(tokens[5]) - int(tokens[4]) - LATENCY_TICKS
                    self.slack = slack if self.slack is None else min(self.slack, slack)
        if slack_from_summary is not None and slack_from_summary != "none":
            self.slack = int(slack_from_summary)

    def overflow(self, kind):
        lines = [self.ledger_frames[frame]["%s_line" % kind] for frame in self.captured
                 if self.ledger_frames.get(frame, {}).get("%s_overflow" % kind)]
        return min(lines) if lines else None


def judge(run, lines, rating):
    misses = run.misses
    misses.extend("rating: " + problem for problem in rating.problems)
    captured = int(run.model.get("captured_frames", "0") or 0)
    if captured < 2:
        misses.append("the model captures %d frames, fewer than 2" % captured)
    if run.frames is not None:
        matched, differ, unfinished, undefined = run.frames
        if matched != captured or differ or unfinished or undefined:
            misses.append("%d of %d frames matched, %d differ, %d not finished, %d undefined"
                          % (matched, captured, differ, unfinished, undefined))
    if run.underflows is not None and run.underflows[1]:
        misses.append("%d color cache underflows in lines the ledger has on time" % run.underflows[1])
    if run.swaps is None:
        misses.append("no read of SWAPS")
    elif run.swaps[1] != "ok":
        misses.append("SWAPS read %s was not compared" % run.swaps[0])
    elif int(run.swaps[0], 16) < 1:
        misses.append("no swap")
    for key in ("ledger_frames",):
        if not getattr(run, key):
            misses.append("the model ledger has no frame lines")
    if run.slack is None and not misses:
        misses.append("no kept span to take the slack from")

    # Expected overflow of each scene
    time_line = run.overflow("time")
    range_line = run.overflow("range")
    expect = scenegen.expectations(run.name, lines, rating.within)
    if expect["time"] is None and time_line is not None:
        misses.append("time overflow from line %d" % time_line)
    elif expect["time"] not in (None, "any") and (time_line is None or time_line < expect["time"][1]):
        misses.append("time overflow at %s, expected from line %d" % (time_line, expect["time"][1]))
    if run.name == "over128":
        expected = scenegen.over128_lines(lines)[2]
        if range_line != expected:
            misses.append("range overflow at %s, expected line %d" % (range_line, expected))
    elif range_line is not None:
        misses.append("range overflow from line %d" % range_line)
    if run.name in RATED:
        ratio = run.model.get("fragments_per_word", "0")
        if float(ratio) < scenegen.FRAGMENTS_PER_WORD:
            misses.append("model fragments per word %s below %.2f" % (ratio, scenegen.FRAGMENTS_PER_WORD))
        if run.texels is not None and float(run.texels[2]) < scenegen.FRAGMENTS_PER_WORD:
            misses.append("RTL fragments per word %s below %.2f" % (run.texels[2], scenegen.FRAGMENTS_PER_WORD))
    return time_line, range_line


def check_max_list(run, script, lines_total):
    errors, totals = scenegen.check_script(script, lines_total)
    run.misses.extend("script: " + error for error in errors)
    if totals["triangles"] != scenegen.MAX_TRIANGLES or totals["vertices"] != scenegen.MAX_VERTICES:
        run.misses.append("the script carries %d triangles and %d vertices, not %d and %d"
                          % (totals["triangles"], totals["vertices"], scenegen.MAX_TRIANGLES,
                             scenegen.MAX_VERTICES))
    for item in run.lists:
        if item["sclk_ns"] > SCLK_NS_LIMIT:
            run.misses.append("list %d uploaded with SCLK at %.2f ns, slower than 50 MHz"
                              % (item["number"], item["sclk_ns"]))
        if not item["start_frame"] == item["end_frame"] == item["complete_frame"]:
            run.misses.append("list %d starts in render frame %d, ends in %d and completes in %d"
                              % (item["number"], item["start_frame"], item["end_frame"], item["complete_frame"]))


def list_cell(run):
    if not run.lists:
        return "none"
    item = run.lists[-1]
    return "%.1f (%d) / %.1f (%d) / %.1f (%d)" % (item["start_line"], item["start_frame"], item["end_line"],
                                                  item["end_frame"], item["complete_line"], item["complete_frame"])


def rst_table(header, rows):
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(widths[k]) for k, cell in enumerate(header)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(cell.ljust(widths[k]) for k, cell in enumerate(row)).rstrip())
    text.append(rule)
    return text


def collect(runs, scripts, names, lines, table_path, results_path, command):
    rows = []
    verdicts = []
    for name in names:
        print("scene-table: reading %s" % name)
        run = SceneRun(name, os.path.join(runs, "%s-verilator-%d" % (name, lines)))
        rating = scene_rating.Rating(os.path.join(run.folder, "expect"), lines)
        print("scene-table: %s %s" % (name, rating.describe()))
        time_line, range_line = judge(run, lines, rating)
        for item in run.lists:
            if not all(0.0 <= item[key] < lines + 45 for key in ("start_line", "end_line", "complete_line")):
                run.misses.append("list %d is timed beyond the length of a frame" % item["number"])
        if name == MAX_LIST_SCENE:
            check_max_list(run, os.path.join(scripts, name + ".hs"), lines + 45)
        captured = run.model.get("captured_frames", "?")
        matched = "?" if run.frames is None else str(run.frames[0])
        underflows = "?" if run.underflows is None else "%d (%d)" % run.underflows
        rtl_ratio = "?" if run.texels is None else run.texels[2]
        swaps = "?" if run.swaps is None else "%d / %s" % (int(run.swaps[0], 16), run.model.get("swaps", "?"))
        slack = "?" if run.slack is None else "%.3f" % (run.slack / float(LINE_TICKS))
        verdict = "pass" if not run.misses else "FAIL"
        rated = "?" if rating.problems else "yes" if rating.within else "no"
        rows.append([name, rated, "%s of %s" % (matched, captured), swaps, underflows, rtl_ratio,
                     run.model.get("fragments_per_word", "?"),
                     "none" if time_line is None else "line %d" % time_line,
                     "none" if range_line is None else "line %d" % range_line,
                     slack, list_cell(run), verdict])
        verdicts.append((name, list(run.misses)))
        print("scene-table: %s %s" % (name, verdict if not run.misses else "FAIL: " + "; ".join(run.misses)))

    header = ["Scene", "Within rating", "Frames matched", "Swaps RTL / model", "Underflows (on time)", "RTL frag/word",
              "Model frag/word", "Time overflow", "Range overflow", "Slack (T)", "Last list: start / end / "
              "complete, line (frame)", "Result"]
    text = ["Full-length frames, %d lines, from ``%s``" % (lines, command), ""]
    text += rst_table(header, rows)
    text.append("")
    for name, misses in verdicts:
        for miss in misses:
            text.append("* %s: %s" % (name, miss))
    failed = sum(1 for _, misses in verdicts if misses)
    text.append("")
    text.append("%d passed, %d failed" % (len(verdicts) - failed, failed))
    with open(table_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(results_path, "w") as handle:
        for name, misses in verdicts:
            handle.write("full-frames: %s %s\n" % ("pass" if not misses else "FAIL", name))
    print("scene-table: %d passed, %d failed, table in %s" % (len(verdicts) - failed, failed, table_path))
    return 1 if failed else 0


# Build one good run from a short model run and spoil copies of it, each of which must fail
def selftest(model, folder):
    os.makedirs(folder, exist_ok=True)
    lines, total = 48, 93
    scene = scenegen.BUILDERS["six_per_pixel"](lines, total)
    script = os.path.join(folder, "six_per_pixel.hs")
    with open(script, "w") as handle:
        handle.write(scene.host.output())
    good = os.path.join(folder, "good", "six_per_pixel-verilator-%d" % lines)
    shutil.rmtree(os.path.join(folder, "good"), ignore_errors=True)
    os.makedirs(good)
    subprocess.run([model, "--script", script, "--out", os.path.join(good, "expect"), "--lines", str(lines),
                    "--lines-total", str(total)], check=True, stdout=subprocess.DEVNULL)
    with open(os.path.join(good, "expect", "reads.txt")) as handle:
        reads = handle.read().split()
    log = ["tb: 48 of 93 lines, time-out 1.0 ms without progress",
           "   100 tb: list 0: LIST_START at line 10.00 of render frame 1, LIST_END at line 20.00 of render "
           "frame 1, upload 0.300 ms at SCLK 20.00 ns, complete at line 21.00 of render frame 1"]
    for index, (address, value) in enumerate(zip(("0002", "0003", "0004", "0008", "0009"), reads[-5:])):
        log.append("host: read %d of %s = %s ok" % (index, address, value))
    log += ["tb: frames 2 matched, 0 differ, 0 not finished, 0 undefined",
            "tb: 0 color cache underflows, 0 of them in lines the ledger has on time",
            "tb: texel caches: 1000 lookups, 400 words fetched, 2.500 fragments per word",
            "7 passed, 0 failed, 0 skipped"]

    cases = [("good", None, None),
             ("crash", lambda text: text[:-3], "without its result line"),
             ("timeout", lambda text: text[:-4] + ["  9 tb: FAIL no progress for 1.0 ms, 1 of 2 captured frames "
                                                   "finished"] + text[-4:], "timed out"),
             ("no_underflow_line", lambda text: [t for t in text if "underflows" not in t], "no underflow"),
             ("underflow", lambda text: [t.replace("tb: 0 color cache underflows, 0", "tb: 3 color cache "
                                                   "underflows, 2") for t in text], "on time"),
             ("no_log", "remove", "cannot read"),
             ("no_load", "remove_load", "cannot read the per-line load")]
    failed = 0
    for case, change, expected in cases:
        runs = os.path.join(folder, case)
        run_folder = os.path.join(runs, "six_per_pixel-verilator-%d" % lines)
        if case != "good":
            shutil.rmtree(runs, ignore_errors=True)
            shutil.copytree(os.path.join(folder, "good"), runs)
        if change == "remove":
            os.remove(os.path.join(run_folder, "sim.log"))
            text = None
        elif change == "remove_load":
            os.remove(os.path.join(run_folder, "expect", "load.txt"))
            text = list(log)
        elif change is None:
            text = list(log)
        else:
            text = change(list(log))
        if text is not None:
            with open(os.path.join(run_folder, "sim.log"), "w") as handle:
                handle.write("\n".join(text) + "\n")
        table = os.path.join(folder, case + ".rst")
        status = collect(runs, folder, ["six_per_pixel"], lines, table, os.path.join(folder, case + ".txt"),
                         "selftest")
        with open(table) as handle:
            content = handle.read()
        if expected is None and status == 0:
            print("scene-table-selftest: the good run passes")
        elif expected is not None and status != 0 and expected in content:
            print("scene-table-selftest: %s rejected (%s)" % (case, expected))
        else:
            print("scene-table-selftest: FAIL %s gave status %d" % (case, status))
            failed += 1
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Full-length scene table")
    parser.add_argument("scenes", nargs="*", help="scene names")
    parser.add_argument("--runs", help="folder of the testbench runs, RUNS/<scene>-verilator-LINES")
    parser.add_argument("--scripts", help="folder of the scene scripts")
    parser.add_argument("--lines", type=int, default=480)
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--results", help="pass and FAIL lines to write")
    parser.add_argument("--command", default="make full-frames")
    parser.add_argument("--selftest", metavar="FOLDER", help="check the table on spoiled runs in FOLDER")
    parser.add_argument("--model", help="model binary for --selftest")
    args = parser.parse_args()
    if args.selftest:
        if not args.model:
            parser.error("--selftest needs --model")
        return selftest(args.model, args.selftest)
    if not (args.runs and args.scripts and args.table and args.results and args.scenes):
        parser.error("need scenes, --runs, --scripts, --table and --results")
    return collect(args.runs, args.scripts, args.scenes, args.lines, args.table, args.results, args.command)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Judge the placed seeds: the committed seed and one other must meet every clock, hold and crossing."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_timing import CHECKS, CLOCKS  # noqa: E402

STATUS = [re.compile(r"^nextpnr: exit (\d+)$"), re.compile(r"^nextpnr: (finished normally|did not finish)$")]

TIMING_CLOCK = re.compile(r"^check_timing: (PASS|FAIL) (\S+) +([0-9.]+) MHz at +([0-9.]+) MHz \(([-+][0-9.]+) %\)$")
TIMING_SECTION = re.compile(r"^check_timing: ok routed section, (\d+) clock lines read$")
TIMING_HOLD = re.compile(r"^check_timing: (?:hold: no violation reported|FAIL hold: (\d+) violations)$")
TIMING_SUMMARY = re.compile(r"^check_timing: (\d+) passed, (\d+) failed$")

CROSSING_PAIR = re.compile(r"^check_crossings: (ok|FAIL) +(\S+) -> (\S+) +([0-9.]+) ns of +([0-9.]+) ns  \S+ -> \S+$")
CROSSING_RELEASE = re.compile(r"^check_crossings: (ok|FAIL) release (\S+) pin -> (\S+) (resets|inputs) +([0-9.]+) ns of "
                              r"+([0-9.]+) ns at (\S+) \((\d+) (?:registers|inputs), (\d+) late\)$")
CROSSING_NONE = re.compile(r"^check_crossings: ok release \S+ pin -> \S+ inputs none in the cone$")
CROSSING_NOTE = re.compile(r"^check_crossings: note release \S+ pin -> \S+ RAM write ports +[0-9.]+ ns of +[0-9.]+ ns "
                           r"at \S+ \(\d+ inputs, \d+ late\), not judged$")
CROSSING_DETAIL = re.compile(r"^check_crossings:   (path|legs) +[0-9.]+ ns .+$")
CROSSING_PROBLEM = re.compile(r"^check_crossings: FAIL (?:release \S+|unknown clock) .+$")
CROSSING_SUMMARY = re.compile(r"^check_crossings: (\d+) passed, (\d+) failed$")


def read_lines(path, problems):
    try:
        text = path.read_text()
    except OSError:
        problems.append(f"{path.name} is missing")
        return None
    lines = text.splitlines()
    if not lines:
        problems.append(f"{path.name} is empty")
        return None
    if not text.endswith("\n"):
        problems.append(f"{path.name} ends in a partial line")
    return lines


def read_status(folder, problems):
    lines = read_lines(folder / "nextpnr.status", problems)
    if lines is None:
        return None
    matches = [pattern.match(line) for pattern, line in zip(STATUS, lines)]
    if len(lines) != len(STATUS) or not all(matches):
        problems.append("nextpnr.status does not parse")
        return None
    return int(matches[0].group(1)), matches[1].group(1) == "finished normally"


def read_timing(folder, problems):
    """Return the clocks and the hold result that miss, or None if the report is unusable."""
    lines = read_lines(folder / "timing.txt", problems)
    if lines is None:
        return None
    misses = []
    clocks = {}
    holds = 0
    sections = 0
    summary = None
    for index, line in enumerate(lines):
        match = TIMING_CLOCK.match(line)
        if match and match.group(2) in CLOCKS and match.group(2) not in clocks:
            clocks[match.group(2)] = match.group(1)
            if match.group(1) == "FAIL":
                misses.append(f"{match.group(2)} at {match.group(3)} MHz")
            continue
        match = TIMING_HOLD.match(line)
        if match:
            holds += 1
            if match.group(1):
                misses.append(f"hold, {match.group(1)} violations")
            continue
        if TIMING_SECTION.match(line):
            sections += 1
            continue
        match = TIMING_SUMMARY.match(line)
        if match and index == len(lines) - 1:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        problems.append(f"timing.txt: cannot use '{line[:100]}'")
        return None

    # Every check must be there, once, and agree with the summary
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing or holds != 1 or sections != 1 or summary is None:
        problems.append(f"timing.txt is incomplete (clocks missing: {' '.join(missing) or 'none'}, "
                        f"{holds} hold lines, {sections} section lines, summary {'found' if summary else 'missing'})")
        return None
    if summary != (CHECKS - len(misses), len(misses)):
        problems.append(f"timing.txt: summary {summary[0]} passed, {summary[1]} failed does not match its lines")
        return None
    return misses


def read_crossings(folder, problems):
    """Return the crossing failures and the release line, or None if the report is unusable."""
    lines = read_lines(folder / "crossings.txt", problems)
    if lines is None:
        return None
    misses = []
    pairs = 0
    release = {}
    notes = []
    summary = None
    for index, line in enumerate(lines):
        match = CROSSING_PAIR.match(line)
        if match:
            pairs += 1
            if match.group(1) == "FAIL":
                misses.append(f"{match.group(2)} -> {match.group(3)} {match.group(4)} ns of {match.group(5)} ns")
            continue
        match = CROSSING_RELEASE.match(line)
        if match and match.group(4) not in release:
            release[match.group(4)] = line.split(" release ", 1)[1]
            if match.group(1) == "FAIL":
                misses.append(f"CS_N release {match.group(4)} {match.group(5)} ns of {match.group(6)} ns "
                              f"at {match.group(7)}")
            continue
        if CROSSING_NONE.match(line) and "inputs" not in release:
            release["inputs"] = "none"
            continue
        if CROSSING_NOTE.match(line):
            notes.append(line.split(" release ", 1)[1])
            continue
        if CROSSING_DETAIL.match(line):
            continue
        if CROSSING_PROBLEM.match(line) and "cannot read" not in line and "cannot judge" not in line:
            misses.append(line.split("FAIL ", 1)[1])
            continue
        match = CROSSING_SUMMARY.match(line)
        if match and index == len(lines) - 1:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        problems.append(f"crossings.txt: cannot use '{line[:100]}'")
        return None

    # The release figure and the summary must be there and agree
    if sorted(release) != ["inputs", "resets"] or summary is None or pairs == 0:
        problems.append(f"crossings.txt is incomplete ({pairs} clock pairs, release lines "
                        f"{' '.join(sorted(release)) or 'none'}, summary {'found' if summary else 'missing'})")
        return None
    if sum(summary) != pairs + 1 or (summary[1] == 0) != (not misses):
        problems.append(f"crossings.txt: summary {summary[0]} passed, {summary[1]} failed does not match its lines")
        return None
    return misses, release, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="folder that holds seed<N> for every seed")
    parser.add_argument("seeds", nargs="+", help="the committed seed first, then the others")
    args = parser.parse_args()
    root = Path(args.root)

    unusable = 0
    meets = {}
    for seed in args.seeds:
        folder = root / f"seed{seed}"
        problems = []
        print(f"check_seeds: seed {seed}")

        # Read what the seed's run left
        status = read_status(folder, problems)
        timing = read_timing(folder, problems)
        crossings = read_crossings(folder, problems)
        if status is not None:
            code, finished = status
            timing_miss = timing is not None and len(timing) > 0
            if not finished or code not in (0, 1) or (code == 1 and timing is not None and not timing_miss):
                problems.append(f"nextpnr crashed (exit {code}, {'finished' if finished else 'did not finish'})")

        # Judge the seed
        if problems:
            for problem in problems:
                print(f"check_seeds: FAIL seed {seed}: {problem}")
            unusable += 1
            meets[seed] = False
            continue
        misses = timing + crossings[0]
        for kind in ("resets", "inputs"):
            print(f"check_seeds:   CS_N release {kind}: {crossings[1][kind]}")
        for note in crossings[2]:
            print(f"check_seeds:   CS_N release note: {note}")
        if misses:
            print(f"check_seeds:   seed {seed} misses: {'; '.join(misses)}")
        else:
            print(f"check_seeds:   seed {seed} meets every clock with hold and passes its crossing check")
        meets[seed] = not misses

    # Apply the rule: the committed seed and at least one other
    committed, others = args.seeds[0], args.seeds[1:]
    passing = [seed for seed in others if meets[seed]]
    failures = []
    if unusable:
        failures.append(f"{unusable} of {len(args.seeds)} seeds left no usable report")
    if not meets[committed]:
        failures.append(f"the committed seed {committed} fails")
    if not passing:
        failures.append(f"none of seeds {' '.join(others)} passes")
    summary = (f"committed seed {committed} {'passes' if meets[committed] else 'fails'}, "
               f"{len(passing)} of {len(others)} others pass ({' '.join(passing) or 'none'})")
    if failures:
        print(f"check_seeds: FAIL {'; '.join(failures)}; {summary}")
        return 1
    print(f"check_seeds: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Rated load check of model runs

import argparse
import os
import sys

WIDTH = 800
WINDOW_LINES = 32
WINDOW_FRAGMENTS = 6
LINE_FRAGMENTS = 12
ACTIVE_LIMIT = 128


class Rating:
    def __init__(self, folder, lines):
        self.folder = folder
        self.lines = lines
        self.problems = []
        self.reasons = []
        self.busiest32 = 0.0
        self.window_first = 0
        self.busiest_line = 0.0
        self.line = 0
        self.quietest_line = None
        self.active = None
        self.read()
        if not self.problems:
            self.judge()

    @property
    def within(self):
        return not self.problems and not self.reasons

    def read(self):
        self.per_capture = {}
        try:
            with open(os.path.join(self.folder, "load.txt")) as handle:
                text = handle.read().splitlines()
        except OSError as error:
            self.problems.append("cannot read the per-line load (%s)" % error.strerror)
            return
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            tokens = line.split()
            try:
                if len(tokens) != 5:
                    raise ValueError
                capture, y, offered = tokens[0], int(tokens[2]), int(tokens[3])
            except ValueError:
                self.problems.append("unparsed load line '%s'" % line)
                return
            if not 0 <= y < self.lines:
                self.problems.append("load line for line %d, outside %d lines" % (y, self.lines))
                return
            self.per_capture.setdefault(capture, [None] * self.lines)[y] = offered
        if not self.per_capture:
            self.problems.append("the per-line load has no captured frame")
        for capture, counts in self.per_capture.items():
            if None in counts:
                self.problems.append("capture %s lacks the load of line %d" % (capture, counts.index(None)))

        try:
            with open(os.path.join(self.folder, "summary.txt")) as handle:
                summary = dict(line.split()[:2] for line in handle if len(line.split()) == 2)
            self.active = int(summary["max_active"])
        except OSError as error:
            self.problems.append("cannot read the model summary (%s)" % error.strerror)
        except (KeyError, ValueError):
            self.problems.append("the model summary has no max_active")

    def judge(self):
        window = min(WINDOW_LINES, self.lines)

        # Compare whole fragment counts, which keeps 6.00 exactly on the limit
        window_limit = WINDOW_FRAGMENTS * WIDTH * window
        line_limit = LINE_FRAGMENTS * WIDTH
        worst_window = (0, 0)
        worst_line = (0, 0)
        quietest = None
        for counts in self.per_capture.values():
            for first in range(self.lines - window + 1):
                total = sum(counts[first:first + window])
                if total > worst_window[0]:
                    worst_window = (total, first)
            for y, count in enumerate(counts):
                if count > worst_line[0]:
                    worst_line = (count, y)
            quietest = min(counts) if quietest is None else min(quietest, min(counts))
        self.busiest32 = worst_window[0] / float(WIDTH * window)
        self.window_first = worst_window[1]
        self.busiest_line = worst_line[0] / float(WIDTH)
        self.line = worst_line[1]
        self.quietest_line = quietest / float(WIDTH)

        if worst_window[0] > window_limit:
            self.reasons.append("%.2f fragments per pixel over lines %d to %d, above %d.00"
                                % (self.busiest32, self.window_first, self.window_first + window - 1,
                                   WINDOW_FRAGMENTS))
        if worst_line[0] > line_limit:
            self.reasons.append("%.2f fragments per pixel on line %d, above %d.00"
                                % (self.busiest_line, self.line, LINE_FRAGMENTS))
        if self.active > ACTIVE_LIMIT:
            self.reasons.append("%d polygons active on one line, above %d" % (self.active, ACTIVE_LIMIT))

    def describe(self):
        if self.problems:
            return "cannot be rated: " + "; ".join(self.problems)
        figures = "%.2f over lines %d to %d, %.2f on line %d, %d active" % (
            self.busiest32, self.window_first, self.window_first + min(WINDOW_LINES, self.lines) - 1,
            self.busiest_line, self.line, self.active)
        if self.reasons:
            return "exceeds the rating: " + "; ".join(self.reasons)
        return "within the rating: " + figures


def main():
    parser = argparse.ArgumentParser(description="Rated load check of model runs")
    parser.add_argument("runs", nargs="+", help="model output folders with load.txt and summary.txt")
    parser.add_argument("--lines", type=int, default=480, help="visible lines of the runs")
    args = parser.parse_args()
    within = 0
    for folder in args.runs:
        rating = Rating(folder, args.lines)
        print("rating: %s %s" % (os.path.basename(os.path.normpath(folder)), rating.describe()))
        within += 1 if rating.within else 0
    print("rating: %d within, %d exceed or cannot be rated" % (within, len(args.runs) - within))
    return 0 if within == len(args.runs) else 1


if __name__ == "__main__":
    sys.exit(main())

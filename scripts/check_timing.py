#!/usr/bin/env python3
"""Check the routed timing of a nextpnr run: every clock met, no hold violation."""

import argparse
import re
import sys

CLOCKS = ["clk_osc", "qspi_sclk", "clk_ctl", "clk_render", "clk_mem", "clk_pix"]
CHECKS = len(CLOCKS) + 2
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)\s*$")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def clock_of(name):
    matches = [clock for clock in CLOCKS if re.search(r"\b" + clock + r"\b", name.replace("$", " "))]
    return matches[0] if len(matches) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"check_timing: FAIL cannot read {args.log}: {error}")
        return 1

    # Take the figures after routing, which nextpnr prints last. Both routers
    # end with the legality pass of router1, which prints this line.
    lines = text.splitlines()
    ends = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not ends:
        print("check_timing: FAIL the log has no routing section")
        return 1
    routed = lines[ends[-1] + 1:]

    # Read every clock line of the routed section; one that does not parse or
    # names no known clock is a failure, never a line left out
    found = {}
    problems = []
    for line in routed:
        if "Max frequency for clock" in line:
            match = FMAX.search(line)
            clock = clock_of(match.group(1)) if match else None
            if not match:
                problems.append(f"unparsed line: {line.strip()}")
            elif clock is None:
                problems.append(f"unknown clock '{match.group(1)}'")
            elif clock in found:
                problems.append(f"second routed figure for {clock}")
            else:
                found[clock] = (float(match.group(2)), match.group(3), float(match.group(4)))
        elif "Hold" in line and "violation" in line and not HOLD.search(line):
            problems.append(f"unparsed line: {line.strip()}")

    failures = 0
    if problems:
        for problem in problems:
            print(f"check_timing: FAIL {problem}")
        failures += 1
    else:
        print(f"check_timing: ok routed section, {len(found)} clock lines read")

    for clock in CLOCKS:
        if clock not in found:
            print(f"check_timing: FAIL no routed figure for {clock}")
            failures += 1
            continue
        achieved, verdict, target = found[clock]
        margin = 100.0 * (achieved / target - 1.0)
        print(f"check_timing: {verdict:4} {clock:<10} {achieved:8.2f} MHz at {target:7.2f} MHz ({margin:+.1f} %)")
        if verdict != "PASS":
            failures += 1

    # Count hold violations anywhere in the log
    holds = [int(count) for count in HOLD.findall(text)]
    if any(holds):
        print(f"check_timing: FAIL hold: {max(holds)} violations")
        failures += 1
    else:
        print("check_timing: hold: no violation reported")

    print(f"check_timing: {CHECKS - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

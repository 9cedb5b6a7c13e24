#!/usr/bin/env python3
"""Bound every clock-domain crossing by its routed delay from a nextpnr report."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Planned clock periods in ns, by the net names the report uses
PERIODS = {
    "clk_osc": 40.0,
    "qspi_sclk": 20.0,
    "qspi_cs_n": 100.0,
    "clk_ctl": 20.0,
    "clk_render": 1000.0 / 90.0,
    "clk_mem": 8.0,
    "clk_pix": 30.0,
}

# CS_N release of the SCLK side. The host may start SCLK this long after
# CS_N falls at the pin, and the release must reach every reset input
# before that, less the input's recovery time. Every other SCLK input that
# it reaches must settle by then, less its setup time.
RELEASE_PIN = "qspi_cs_n"
RELEASE_CLOCK = "qspi_sclk"
RELEASE_LIMIT = 10.0

# nextpnr gives the input cell of a pad no delay, so the input buffer of
# CS_N is an assumed figure
INPUT_BUFFER = 2.0

RESET_PINS = {"LSR"}
RAM_CELLS = {"DP16KD"}
TRIPLE = r"\(([-0-9.]+):([-0-9.]+):([-0-9.]+)\)"
SDF_INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)$")
SDF_IOPATH = re.compile(r"^\(IOPATH (\S+|\((?:posedge|negedge) \S+\)) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)$")
SDF_SETUPHOLD = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                           + TRIPLE + r" " + TRIPLE + r"\)$")
SDF_CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]*)"\)$')
SDF_INSTANCE = re.compile(r"^\(INSTANCE ?(.*)\)$")
SDF_HEADER = re.compile(r'^\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE|CELL|DELAY|ABSOLUTE|'
                        r'TIMINGCHECK)\b')


class SdfError(Exception):
    pass


def clock_of(name):
    for clock in PERIODS:
        if re.search(r"\b" + clock + r"\b", name.replace("$", " ")):
            return clock
    return None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # Split at the last divider that is not escaped
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise SdfError(f"no pin in '{text}'")
    return unescape(match.group(1)), unescape(match.group(2))


def worst(*groups):
    # Take the largest figure of every triple, in ns from the SDF's ps
    values = [float(value) for group in groups for value in group if value is not None]
    return max(values) / 1000.0


def read_sdf(path):
    types = {}
    arcs = defaultdict(list)
    checked = defaultdict(dict)
    fanout = defaultdict(list)
    driver = {}
    instance = None
    celltype = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line == ")":
                continue
            if line.startswith("(TIMESCALE") and line != "(TIMESCALE 1ps)":
                raise SdfError(f"line {number}: timescale other than 1ps: {line}")
            match = SDF_CELLTYPE.match(line)
            if match:
                celltype = match.group(1)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                types[instance] = celltype
                continue
            match = SDF_INTERCONNECT.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                fanout[source].append((sink, worst(match.groups()[2:])))
                driver[sink] = source
                continue
            match = SDF_IOPATH.match(line)
            if match:
                start = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", match.group(1))
                arcs[instance].append((start, match.group(2), worst(match.groups()[2:])))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match:
                pin, clock = match.group(1), match.group(2)
                setup = max(worst(match.groups()[2:5]), checked[instance].get(pin, (clock, 0.0))[1])
                checked[instance][pin] = (clock, setup)
                continue
            if SDF_HEADER.match(line):
                continue
            raise SdfError(f"line {number}: unparsed: {line[:120]}")
    if not fanout:
        raise SdfError("no interconnect")
    return types, arcs, checked, fanout, driver


def pad_instance(types, port):
    pads = [name for name, kind in types.items()
            if kind == "TRELLIS_IO" and (name == port or name.startswith(port + "$"))]
    if len(pads) != 1:
        raise SdfError(f"{len(pads)} pad cells for {port}")
    return pads[0]


def clock_root(sdf, instance, pin, inputs):
    # Follow a clock input back through any buffer cell to its pad
    types, _, _, _, driver = sdf
    seen = set()
    node = (instance, pin)
    while node in driver and node[0] not in seen:
        seen.add(node[0])
        source = driver[node][0]
        if types.get(source) == "TRELLIS_IO":
            return source
        if len(inputs[source]) != 1:
            return source
        node = (source, inputs[source][0])
    return None


def release_arrivals(sdf, pad, through_registers):
    types, arcs, checked, fanout, driver = sdf
    arrival = {}
    previous = {}
    work = []
    for source in fanout:
        if source[0] == pad:
            arrival[source] = INPUT_BUFFER
            previous[source] = None
            work.append(source)
    if not work:
        raise SdfError(f"pad {pad} drives nothing")

    # Propagate the latest arrival through routing, logic and the clock-to-Q
    # of any register that CS_N clocks
    updates = 0
    while work:
        source = work.pop()
        for sink, delay in fanout[source]:
            time = arrival[source] + delay
            if sink in arrival and arrival[sink] >= time:
                continue
            arrival[sink] = time
            previous[sink] = source
            instance, pin = sink
            kind = types.get(instance)
            if kind is None:
                raise SdfError(f"no cell entry for {instance}")
            # Stop at a clocked input, and pass a register only from its clock
            if pin in checked[instance]:
                continue
            clocks = {clock for clock, _ in checked[instance].values()} or {"CLK"}
            if pin in clocks and not through_registers:
                continue
            outputs = [(end, delay) for start, end, delay in arcs[instance] if start == pin]
            if not outputs:
                raise SdfError(f"no delay arc from {instance}/{pin} ({kind})")
            for end, cell_delay in outputs:
                out = (instance, end)
                if out not in arrival or arrival[out] < time + cell_delay:
                    arrival[out] = time + cell_delay
                    previous[out] = sink
                    work.append(out)
                    updates += 1
            if updates > 1000000:
                raise SdfError("combinational loop in the CS_N cone")
    return arrival, previous


def print_path(arrival, previous, instance, pin, setup, direct):
    chain = []
    node = (instance, pin)
    while node is not None:
        chain.append(node)
        node = previous[node]
    chain.reverse()
    print(f"check_crossings:   path {INPUT_BUFFER:5.2f} ns input buffer of {chain[0][0]} (assumed)")
    for before, after in zip(chain, chain[1:]):
        kind = "cell" if before[0] == after[0] else "route"
        print(f"check_crossings:   path {arrival[after] - arrival[before]:5.2f} ns {kind} "
              f"{before[0]}/{before[1]} -> {after[0]}/{after[1]}")
    print(f"check_crossings:   path {setup:5.2f} ns {'recovery' if pin in RESET_PINS else 'setup'} of "
          f"{instance}/{pin}")
    print(f"check_crossings:   legs {arrival[(instance, pin)]:5.2f} ns latest, "
          f"{direct.get((instance, pin), float('nan')):5.2f} ns on the direct CS_N net")


def check_release(report, sdf_path):
    """Return the number of problems that the CS_N release check found."""
    try:
        sdf = read_sdf(sdf_path)
        types, arcs, checked, fanout, driver = sdf
        pad = pad_instance(types, RELEASE_PIN)
        clock_pad = pad_instance(types, RELEASE_CLOCK)
        arrival, previous = release_arrivals(sdf, pad, True)
        direct, _ = release_arrivals(sdf, pad, False)
    except (OSError, SdfError) as error:
        print(f"check_crossings: FAIL release {RELEASE_PIN}: cannot judge {sdf_path}: {error}")
        return 1

    # Sort every clocked input that the CS_N cone reaches by its clock. The
    # reset inputs of the SCLK side are the release; its other clocked inputs
    # must also settle before the first SCLK edge.
    inputs = defaultdict(list)
    for instance, pin in driver:
        inputs[instance].append(pin)
    failures = 0
    resets = []
    others = []
    ram_ports = []
    for (instance, pin), time in arrival.items():
        if pin not in checked[instance]:
            continue
        clock, setup = checked[instance][pin]
        root = clock_root(sdf, instance, clock, inputs)
        if root != clock_pad:
            if pin in RESET_PINS:
                print(f"check_crossings: FAIL release {RELEASE_PIN} reaches the reset of {instance}, "
                      f"clocked from {root}")
                failures += 1
            continue
        entry = (RELEASE_LIMIT - setup - time, time, instance, pin, setup)
        if pin in RESET_PINS:
            resets.append(entry)
        elif types[instance] in RAM_CELLS:
            ram_ports.append(entry)
        else:
            others.append(entry)
    if not resets:
        print(f"check_crossings: FAIL release {RELEASE_PIN}: no {RELEASE_CLOCK} reset input in its cone")
        return failures + 1

    # Hold the figure against the report's own path from the CS_N register
    pair = [path for path in report["critical_paths"]
            if clock_of(path["from"]) == RELEASE_PIN and clock_of(path["to"]) == RELEASE_CLOCK]
    if len(pair) != 1:
        print(f"check_crossings: FAIL release {RELEASE_PIN}: {len(pair)} {RELEASE_PIN} -> {RELEASE_CLOCK} "
              f"paths in the report")
        failures += 1
    else:
        steps = pair[0]["path"]
        start = (steps[0]["from"]["cell"], "CLK")
        end = (steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
        setup = sum(step["delay"] for step in steps if step["type"] == "setup")
        reported = sum(step["delay"] for step in steps) - setup
        if start not in arrival or end not in arrival:
            print(f"check_crossings: FAIL release {RELEASE_PIN}: the report's path {start[0]} -> {end[0]} "
                  f"is not in the SDF cone")
            failures += 1
        elif arrival[end] - arrival[start] < reported - 0.001:
            print(f"check_crossings: FAIL release {RELEASE_PIN}: {arrival[end] - arrival[start]:.3f} ns in the "
                  f"SDF against {reported:.3f} ns in the report from {start[0]} to {end[0]}")
            failures += 1

    # Print the worst reset input with its path, then the worst other input
    for kind, entries, unit in (("resets", resets, "registers"), ("inputs", others, "inputs")):
        if not entries:
            print(f"check_crossings: ok release {RELEASE_PIN} pin -> {RELEASE_CLOCK} {kind} none in the cone")
            continue
        entries.sort()
        slack, time, instance, pin, setup = entries[0]
        late = [entry for entry in entries if entry[0] < 0]
        failures += len(late) > 0
        print(f"check_crossings: {'FAIL' if late else 'ok'} release {RELEASE_PIN} pin -> {RELEASE_CLOCK} {kind} "
              f"{time:6.2f} ns of {RELEASE_LIMIT - setup:6.2f} ns at {instance}/{pin} "
              f"({len(entries)} {unit}, {len(late)} late)")
        print_path(arrival, previous, instance, pin, setup, direct)

    # Report the upload RAM write ports without judging them. Their write
    # enables come from the command phase, which writes nothing, so the
    # first SCLK edge finds them low whether or not the release has arrived.
    if ram_ports:
        ram_ports.sort()
        slack, time, instance, pin, setup = ram_ports[0]
        late = sum(1 for entry in ram_ports if entry[0] < 0)
        print(f"check_crossings: note release {RELEASE_PIN} pin -> {RELEASE_CLOCK} RAM write ports "
              f"{time:6.2f} ns of {RELEASE_LIMIT - setup:6.2f} ns at {instance}/{pin} "
              f"({len(ram_ports)} inputs, {late} late), not judged")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--sdf", help="routed SDF of the same run, for the CS_N release")
    parser.add_argument("--table", help="write the crossing table here as reStructuredText rows")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: FAIL cannot read {args.report}: {error}")
        return 1

    rows = []
    failures = 0
    for path in paths:
        source, sink = path["from"], path["to"]
        if source == sink:
            continue
        delay = sum(step["delay"] for step in path["path"])
        source_clock = None if source == "<async>" else clock_of(source)
        sink_clock = None if sink == "<async>" else clock_of(sink)
        if source != "<async>" and source_clock is None or sink != "<async>" and sink_clock is None:
            print(f"check_crossings: FAIL unknown clock in '{source}' -> '{sink}'")
            failures += 1
            continue
        # Gray pointers and held values must settle within the faster side's
        # period. The path from the CS_N register includes the recovery time
        # at its end, so it takes the release limit whole.
        known = [PERIODS[c] for c in (source_clock, sink_clock) if c]
        bound = min(known)
        if (source_clock, sink_clock) == (RELEASE_PIN, RELEASE_CLOCK):
            bound = RELEASE_LIMIT
        start = path["path"][0]["from"]["cell"]
        end = path["path"][-1]["to"]["cell"]
        verdict = "ok" if delay < bound else "FAIL"
        if verdict == "FAIL":
            failures += 1
        rows.append((source_clock or "async", sink_clock or "async", delay, bound, verdict, start, end))
        print(f"check_crossings: {verdict} {source_clock or 'async':>10} -> {sink_clock or 'async':<10} "
              f"{delay:6.2f} ns of {bound:6.2f} ns  {start} -> {end}")

    if not rows:
        print("check_crossings: FAIL the report has no cross-domain path")
        return 1
    checks = len(rows)
    if args.sdf:
        checks += 1
        failures += 1 if check_release(report, args.sdf) else 0
    if args.table:
        with open(args.table, "w") as handle:
            for row in rows:
                handle.write(f"{row[0]} -> {row[1]},{row[2]:.2f},{row[3]:.2f},{row[4]}\n")
    print(f"check_crossings: {checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Clock crossings of a synthesized netlist against the crossing list."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Cells that carry a signal between two clocks, outermost first
CROSSING_CELLS = ["async_fifo", "pulse_sync", "host_toggle_rx", "sync_bit"]

# Source and destination clock ports of the cells that have both
CLOCK_PORTS = {"async_fifo": ("wr_clk", "rd_clk"), "pulse_sync": ("src_clk", "dst_clk")}

# Clock names, as the nets that the clock generator and the pads drive
CLOCK_NAMES = ["clk_osc", "clk_mem", "clk_mem_fwd", "clk_ctl", "clk_pix", "clk_render",
               "qspi_sclk", "qspi_cs_n"]

COMBINATIONAL = {
    "LUT4": None, "CCU2C": None, "PFUMX": None, "L6MUX21": None, "DELAYF": {"A": ["Z"]},
    "$_NOT_": None, "$_BUF_": None,
}
PADS = {"BB", "TRELLIS_IO", "IB", "OB", "OBZ", "BBPU", "BBPD"}
CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB"}
CLOCK_SOURCES = {"EHXPLLL"}
IGNORED = {"VHI", "VLO", "$scopeinfo"}

SINGLE_CLOCK_REGISTERS = {
    "TRELLIS_FF": ("CLK", ["DI", "CE", "M"], ["LSR"], ["Q"]),
    "OFS1P3DX": ("SCLK", ["D", "SP"], ["CD"], ["Q"]),
    "OFS1P3BX": ("SCLK", ["D", "SP"], ["PD"], ["Q"]),
    "IFS1P3DX": ("SCLK", ["D", "SP"], ["CD"], ["Q"]),
    "IFS1P3BX": ("SCLK", ["D", "SP"], ["PD"], ["Q"]),
    "ODDRX1F": ("SCLK", ["D0", "D1"], ["RST"], ["Q"]),
    "IDDRX1F": ("SCLK", ["D"], ["RST"], ["Q0", "Q1"]),
}

MEMORY_CELLS = {"TRELLIS_DPR16X4", "DP16KD"}
ARITHMETIC_CELLS = {"MULT18X18D", "ALU54B"}


def matches(name, pattern):
    """Match a name against a pattern in which only * is special."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def fail_setup(message):
    print(f"check_netlist_crossings: FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if "1" in str(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            fail_setup(f"expected one top module, found {tops}")
        self.module = design["modules"][tops[0]]
        self.cells = self.module["cells"]
        self.driver = {}
        for name, port in self.module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] in ("input", "inout") and isinstance(bit, int):
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, int) and (directions.get(port) == "output" or
                                                 (cell["type"] in PADS and port == "O")):
                        self.driver[bit] = (name, port)

        # Hierarchical names of every bit
        self.wires = {name: net["bits"] for name, net in self.module["netnames"].items()}
        self.names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            hdlname = net.get("attributes", {}).get("hdlname")
            path = tuple(hdlname.split(" ")) if hdlname else None
            if path is None:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((path, index))

    def wire_bit(self, name):
        bits = self.wires.get(name)
        return bits[0] if bits and isinstance(bits[0], int) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--doc", default="doc/clock_reset.rst",
                        help="document with the crossing list and the exceptions")
    args = parser.parse_args()

    print(f"check_netlist_crossings: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        fail_setup(f"cannot read {args.netlist}: {error}")
    try:
        listed, exceptions = read_document(args.doc)
    except OSError as error:
        fail_setup(f"cannot read {args.doc}: {error}")
    print(f"check_netlist_crossings: {len(netlist.cells)} cells, "
          f"{len(listed)} listed crossings and {len(exceptions)} exceptions in {args.doc}")

    failures = []

    # Find every clocked element and its clock
    elements = find_clocked(netlist, failures)
    domains = sorted({domain for element in elements.values() for domain, _, _, _ in element})
    print(f"check_netlist_crossings: clocks {', '.join(domains)}")

    # Find the crossing cell instances by the ports and registers of their source
    instances, ports = find_instances(netlist, failures)
    counts = defaultdict(int)
    for cell in instances.values():
        counts[cell] += 1
    print("check_netlist_crossings: instances " +
          ", ".join(f"{counts[cell]} {cell}" for cell in CROSSING_CELLS))
    places = {name: place_of(netlist, name, ports) for name in elements}

    # Trace the launching clocks of every input that a clock samples
    sources = SourceTracer(netlist, elements)
    accepted = defaultdict(list)
    exception_hits = defaultdict(int)
    checked = 0
    for name, ports in elements.items():
        for domain, sampled, resets, _ in ports:
            for kind, port_list in (("data", sampled), ("reset", resets)):
                for port in port_list:
                    for bit in netlist.cells[name]["connections"].get(port, []):
                        if not isinstance(bit, int):
                            continue
                        for source in sources.domains(bit):
                            if source == domain:
                                continue
                            starts = sources.starts(bit, source) if source != "pin" else set()
                            verdict = judge(netlist, name, kind, source, starts, places[name], places,
                                            instances)
                            if verdict is not None:
                                accepted[verdict].append((kind, source, domain))
                                continue
                            if source == "pin":
                                continue
                            # An exception names the register at either end
                            row = match_exception(exceptions, places[name], source, domain)
                            if row is not None:
                                checked += 1
                                exception_hits[row] += 1
                                continue
                            for start in sorted(starts) or ["?"]:
                                checked += 1
                                row = match_exception(exceptions, places.get(start), source, domain)
                                if row is not None:
                                    exception_hits[row] += 1
                                    continue
                                failures.append(
                                    f"unsynchronized {source} -> {domain} path from "
                                    f"{register_name(places.get(start))} into {register_name(places[name])} "
                                    f"({netlist.cells[name]['type']} {port})")

    # Dual-clock memories outside the crossing FIFOs
    for name, ports in elements.items():
        clocks = sorted({domain for domain, _, _, _ in ports})
        if len(clocks) < 2:
            continue
        owner = crossing_owner(places[name][0][0], instances)
        if owner is not None and owner[1] == "async_fifo":
            write, read = memory_direction(netlist, name, ports)
            accepted[(".".join(owner[0]), owner[1], "storage")].append(("data", write, read))
            continue
        checked += 1
        found = None
        for first in clocks:
            for second in clocks:
                if first != second and found is None:
                    found = match_exception(exceptions, places[name], first, second)
        if found is not None:
            exception_hits[found] += 1
        else:
            failures.append(f"dual-clock memory {register_name(places[name])} ({' and '.join(clocks)}) "
                            f"is neither in a crossing FIFO nor an exception")

    # Report the crossing cells found, in the form of the crossing list
    found = summarize(accepted)
    for instance, (cell, source, destination) in list(found.items()):
        if cell in CLOCK_PORTS:
            clocks = [netlist.wire_bit(instance + "." + port) for port in CLOCK_PORTS[cell]]
            if None in clocks:
                failures.append(f"{instance} has no {' or '.join(CLOCK_PORTS[cell])} net")
            else:
                found[instance] = (cell, *(clock_domain(netlist, bit, {}, failures) for bit in clocks))
    print("check_netlist_crossings: crossing cells in the netlist")
    for instance, (cell, source, destination) in sorted(found.items()):
        print(f"  {instance:<56} {cell:<15} {source:<12} {destination}")

    # Compare the list with the netlist both ways
    for pattern, cell, source, destination in listed:
        hits = [instance for instance in found if matches(instance, pattern)]
        if not hits:
            failures.append(f"listed crossing {pattern} is not in the netlist")
        for instance in hits:
            if found[instance] != (cell, source, destination):
                got = found[instance]
                failures.append(f"{instance} is a {got[0]} from {got[1]} to {got[2]}, "
                                f"listed as a {cell} from {source} to {destination}")
    for instance in sorted(found):
        if not any(matches(instance, row[0]) for row in listed):
            cell, source, destination = found[instance]
            failures.append(f"{instance} ({cell}, {source} to {destination}) is not in the crossing list")
    print("check_netlist_crossings: exceptions")
    for row in exceptions:
        print(f"  {row[0]:<56} {row[1]:<12} {row[2]:<12} {exception_hits[row]} paths")
        if exception_hits[row] == 0:
            failures.append(f"exception {row[0]} ({row[1]} to {row[2]}) matches no path")

    for failure in failures:
        print(f"check_netlist_crossings: FAIL {failure}")
    paths = sum(len(paths) for paths in accepted.values())
    print(f"check_netlist_crossings: {len(found)} crossing cells taking {paths} paths, "
          f"{sum(exception_hits.values())} of {checked} other paths between clocks are listed exceptions")
    print(f"check_netlist_crossings: {len(found) + len(exceptions)} passed, {len(failures)} failed"
          if not failures else f"check_netlist_crossings: 0 passed, {len(failures)} failed")
    return 1 if failures else 0


def read_document(path):
    """Read the crossing list and the exception table as simple reST tables."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = {}
    title = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"[-~=^]{3,}", lines[index + 1]) and line.strip():
            title = line.strip()
        if title in ("Crossing list", "Exceptions") and re.fullmatch(r"=+( +=+)+", line):
            tables.setdefault(title, []).append(index)
    listed = [tuple(row[:4]) for row in table_rows(lines, tables.get("Crossing list", []))]
    exceptions = [tuple(row[:3]) for row in table_rows(lines, tables.get("Exceptions", []))]
    if not listed:
        fail_setup(f"{path} has no crossing list")
    return [tuple(cell.strip("`") for cell in row) for row in listed], \
        [tuple(cell.strip("`") for cell in row) for row in exceptions]


def table_rows(lines, rules):
    """Rows of a simple table given its three rule lines; wrapped cells are joined."""
    if len(rules) < 3:
        return []
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:end if index + 1 < len(spans) else None].strip()
                 for index, (start, end) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    return rows


def find_clocked(netlist, failures):
    """Map each clocked cell to (domain, sampled ports, reset ports, launched ports) per clock."""
    clocks = {}
    elements = {}
    unknown = set()
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        ports = cell["connections"]
        if kind in SINGLE_CLOCK_REGISTERS:
            clock, sampled, resets, outputs = SINGLE_CLOCK_REGISTERS[kind]
            domain = clock_domain(netlist, ports[clock][0], clocks, failures)
            elements[name] = [(domain, sampled, resets, outputs)]
        elif kind == "TRELLIS_DPR16X4":
            domain = clock_domain(netlist, ports["WCK"][0], clocks, failures)
            sampled = [p for p in ports if re.fullmatch(r"(DI|WAD)\d*|WRE", p)]
            outputs = [p for p in ports if re.fullmatch(r"DO\d*", p)]
            elements[name] = [(domain, sampled, [], outputs)]
        elif kind == "DP16KD" and parameter(cell, "DATA_WIDTH_A") == 36:
            # The 36-bit mode writes through port A and reads through port B
            write = clock_domain(netlist, ports["CLKA"][0], clocks, failures)
            read = clock_domain(netlist, ports["CLKB"][0], clocks, failures)
            sampled = [p for p in ports if re.fullmatch(r"DI[AB]\d+|ADA\d+|CSA\d+|WEA|CEA", p)]
            reading = [p for p in ports if re.fullmatch(r"ADB\d+|CSB\d+|CEB|OCEB", p)]
            outputs = [p for p in ports if re.fullmatch(r"DO[AB]\d+", p)]
            elements[name] = [(write, sampled, ["RSTA"], []), (read, reading, ["RSTB"], outputs)]
        elif kind == "DP16KD":
            sides = []
            for side in "AB":
                bit = ports.get(f"CLK{side}", ["0"])[0]
                if not isinstance(bit, int):
                    continue
                domain = clock_domain(netlist, bit, clocks, failures)
                sampled = [p for p in ports if re.fullmatch(rf"(DI|AD|CS){side}\d+|(WE|CE|OCE){side}", p)]
                outputs = [p for p in ports if re.fullmatch(rf"DO{side}\d+", p)]
                sides.append((domain, sampled, [f"RST{side}"], outputs))
            elements[name] = sides
        elif kind in ARITHMETIC_CELLS:
            registered = [key for key, value in cell.get("parameters", {}).items()
                          if key.startswith("REG_") and key.endswith("_CLK") and str(value) != "NONE"]
            if registered:
                failures.append(f"{kind} {name} uses its own registers, which the check does not model")
        elif kind in COMBINATIONAL or kind in PADS or kind in CLOCK_SOURCES or kind in CLOCK_BUFFERS \
                or kind in IGNORED:
            pass
        else:
            unknown.add(kind)
    for kind in sorted(unknown):
        failures.append(f"cell type {kind} has no timing model in the check")
    return elements


def parameter(cell, name):
    value = str(cell.get("parameters", {}).get(name, "0")).strip()
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value) if value.isdigit() else value


def clock_domain(netlist, bit, cache, failures):
    if bit in cache:
        return cache[bit]
    domain = None
    seen = set()
    current = bit
    while domain is None:
        if not isinstance(current, int) or current in seen:
            domain = "constant"
            break
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            domain = "undriven"
        elif driver[0] == "port":
            domain = driver[1]
        else:
            cell = netlist.cells[driver[0]]
            if cell["type"] in CLOCK_SOURCES:
                named = [path[0] for path, _ in netlist.names[current] if len(path) == 1]
                known = [name for name in named if name in CLOCK_NAMES]
                domain = known[0] if known else (named[0] if named else f"{driver[0]}.{driver[1]}")
            elif cell["type"] in PADS:
                pad = cell["connections"].get("B", [None])[0]
                port = netlist.driver.get(pad)
                domain = port[1] if port and port[0] == "port" else f"{driver[0]}.{driver[1]}"
            elif cell["type"] in CLOCK_BUFFERS or cell["type"] in ("LUT4", "$_NOT_", "$_BUF_"):
                inputs = [b for p, bits in cell["connections"].items()
                          if cell.get("port_directions", {}).get(p) == "input"
                          for b in bits if isinstance(b, int)]
                if len(inputs) != 1:
                    domain = "gated"
                    failures.append(f"clock net through {cell['type']} {driver[0]} is gated or derived")
                else:
                    current = inputs[0]
            else:
                domain = "derived"
                failures.append(f"clock driven by {cell['type']} {driver[0]}, a derived clock")
    if domain in ("undriven", "constant"):
        failures.append(f"a clocked cell has an {domain} clock")
    cache[bit] = domain
    return domain


class SourceTracer:
    """Launching clocks of every net, found backwards through combinational cells."""

    def __init__(self, netlist, elements):
        self.netlist = netlist
        self.launch = {}
        for name, ports in elements.items():
            for domain, _, _, outputs in ports:
                for port in outputs:
                    for bit in netlist.cells[name]["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.launch[bit] = (domain, name)
        self.memo = {}

    def fanin(self, bit):
        """Input bits that the driver of a bit passes on combinationally."""
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return []
        cell = self.netlist.cells[driver[0]]
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind == "TRELLIS_DPR16X4":
            return [b for p, bits in cell["connections"].items() if re.fullmatch(r"RAD\d*", p)
                    for b in bits if isinstance(b, int)]
        if kind in COMBINATIONAL or kind in ARITHMETIC_CELLS:
            arcs = COMBINATIONAL.get(kind)
            ports = [p for p, outs in arcs.items() if driver[1] in outs] if arcs else \
                [p for p in cell["connections"] if directions.get(p) == "input"]
            return [b for p in ports for b in cell["connections"][p] if isinstance(b, int)]
        return []

    def is_pin(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return False
        if driver[0] == "port":
            return True
        kind = self.netlist.cells[driver[0]]["type"]
        return kind in PADS or kind in CLOCK_SOURCES

    def domains(self, bit):
        """Map of launching domain to one launching cell for a bit."""
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if self.is_pin(current):
                self.memo[current] = {"pin": self.netlist.driver[current][1]}
                continue
            inputs = self.fanin(current)
            if not expanded:
                stack.append((current, True))
                open_bits.add(current)
                stack.extend((b, False) for b in inputs if b not in self.memo and b not in open_bits)
                continue
            result = {}
            if current in self.launch:
                domain, name = self.launch[current]
                result[domain] = name
            for upstream in inputs:
                for domain, name in self.memo.get(upstream, {}).items():
                    result.setdefault(domain, name)
            self.memo[current] = result
            open_bits.discard(current)
        return self.memo[bit]

    def starts(self, bit, domain):
        """Every launching cell of one domain in the fan-in of a bit."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if domain not in self.domains(current):
                continue
            if current in self.launch and self.launch[current][0] == domain:
                found.add(self.launch[current][1])
            stack.extend(self.fanin(current))
        return found


def cell_ports(path, cell):
    """Input ports and registers of a crossing cell, read from its source."""
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    text = re.sub(r"\bfunction\b.*?\bendfunction\b", "", text, flags=re.S)
    body = re.search(rf"module\s+{cell}\b(.*?)endmodule", text, re.S)
    if body is None:
        return None, None, None
    declared = r"\s+(?:wire|logic|reg)?\s*(?:\[[^]]*\]\s*)?(\w+)"
    inputs = re.findall(r"\binput" + declared, body.group(1))
    outputs = re.findall(r"\boutput" + declared, body.group(1))
    registers = re.findall(r"\breg\s+(?:\[[^]]*\]\s*)?(\w+)", body.group(1))
    return set(inputs), set(outputs), set(registers)


def find_instances(netlist, failures):
    """Instance path of every crossing cell, keyed by path, with the cell name."""
    files = {}
    for cell in netlist.cells.values():
        for location in cell.get("attributes", {}).get("src", "").split("|"):
            name = location.split(":")[0]
            stem = re.sub(r".*/", "", name)[:-3] if name.endswith(".sv") else None
            if stem in CROSSING_CELLS:
                files.setdefault(stem, name)
    wires = defaultdict(set)
    for name, net in netlist.module["netnames"].items():
        hdlname = net.get("attributes", {}).get("hdlname")
        if hdlname:
            path = tuple(hdlname.split(" "))
            wires[path[:-1]].add(path[-1])
    instances = {}
    ports = set()
    for cell in CROSSING_CELLS:
        if cell not in files:
            continue
        try:
            inputs, outputs, registers = cell_ports(files[cell], cell)
        except OSError as error:
            failures.append(f"cannot read the source of {cell}: {error}")
            continue
        if not inputs or not registers:
            failures.append(f"no ports or registers found for {cell} in {files[cell]}")
            continue
        # Synthesis renames an input or a register now and then, so a third of
        # the inputs may be missing, and the registers where an output is there
        for path, names in wires.items():
            if len(inputs - names) <= len(inputs) // 3 and (registers & names or outputs & names) \
                    and path not in instances:
                instances[path] = cell
                ports.update((path, port) for port in inputs)
    return instances, ports


def source_stem(cell):
    """Source file of a cell without its folder and extension, empty for library cells."""
    location = cell.get("attributes", {}).get("src", "").split("|")[0].split(":")
    return re.sub(r".*/", "", location[0])[:-3] if location[0].endswith(".sv") else ""


def place_of(netlist, name, ports):
    """Every (instance path, register or memory, bit) that names a clocked cell."""
    cell = netlist.cells[name]
    if cell["type"] in MEMORY_CELLS:
        parts = name.split(".")
        while parts and re.fullmatch(r"\d+", parts[-1]):
            parts.pop()
        return [(tuple(parts[:-1]), parts[-1] if parts else name, None)]
    places = []
    for port in ("Q", "Q0"):
        for bit in cell["connections"].get(port, []):
            if isinstance(bit, int):
                places += [(path[:-1], path[-1], index) for path, index in netlist.names[bit]]
    # Synthesis leaves some registers without a name, so give them their source line
    if not places:
        location = cell.get("attributes", {}).get("src", "").split("|")[0]
        line = re.sub(r"\.\d+(-.*)?$", "", re.sub(r".*/", "", location)) if ".sv:" in location else name
        return [((), line, None)]
    # Name a register in its own instance rather than by a synchronizer input it drives
    places.sort(key=lambda place: ((place[0], place[1]) in ports, -len(place[0]),
                                   ".".join(place[0] + (place[1],))))
    return places


def register_name(places):
    if not places:
        return "?"
    return ".".join(places[0][0] + (places[0][1],))


def crossing_owner(path, instances):
    """Outermost crossing cell instance that contains a path, with its cell name."""
    for length in range(1, len(path) + 1):
        if path[:length] in instances:
            return (path[:length], instances[path[:length]])
    return None


def judge(netlist, name, kind, source, starts, place, places, instances):
    """Crossing cell instance that takes a path between two clocks, or None."""
    # Every stage of a synchronizer may take a reset, and only the first can
    # take data from another clock, because each later stage reads the one
    # before it in its own clock
    if source_stem(netlist.cells[name]) == "sync_bit":
        for path, register, index in place:
            if instances.get(path) == "sync_bit" and register == "chain":
                if kind == "data" and index != 0:
                    return None
                owner = crossing_owner(path, instances)
                return (".".join(owner[0]), owner[1], "synchronizer")
        return ("?", "sync_bit", "synchronizer")
    for path, register, index in place:
        cell = instances.get(path)
        owner = crossing_owner(path, instances)
        if cell == "async_fifo" and register == "head" and kind == "data":
            inside = [s for s in starts if any(place[0][:len(path)] == path for place in places[s])]
            if inside and len(inside) == len(starts):
                return (".".join(owner[0]), owner[1], "storage")
            return None
    return None


def memory_direction(netlist, name, ports):
    """Write and read clock of a dual-clock memory."""
    connections = netlist.cells[name]["connections"]
    write = read = None
    for domain, sampled, _, outputs in ports:
        if any(isinstance(bit, int) for port in sampled if port.startswith("DI")
               for bit in connections.get(port, [])):
            write = domain
        if any(isinstance(bit, int) for port in outputs for bit in connections.get(port, [])):
            read = domain
    return write or "?", read or "?"


def summarize(accepted):
    """Crossing cell, source and destination clock of every instance that took a path."""
    found = {}
    for (instance, cell, role), paths in accepted.items():
        if instance == "?":
            continue
        entry = found.setdefault(instance, {"cell": cell, "roles": defaultdict(set)})
        for kind, source, destination in paths:
            entry["roles"][(role, kind)].add((source, destination))
    result = {}
    for instance, entry in found.items():
        roles = entry["roles"]
        pairs = set()
        for key in (("storage", "data"), ("synchronizer", "data"), ("synchronizer", "reset")):
            pairs = {pair for pair in roles.get(key, set()) if pair[0] != "pin"} or roles.get(key, set())
            if pairs:
                break
        sources = sorted({source for source, _ in pairs})
        destinations = sorted({destination for _, destination in pairs})
        result[instance] = (entry["cell"], ", ".join(sources), ", ".join(destinations))
    return result


def match_exception(exceptions, places, source, destination):
    names = {".".join(path + (register,)) for path, register, _ in places or []}
    for row in exceptions:
        pattern, row_source, row_destination = row
        if any(matches(name, pattern) for name in names) and row_source == source and \
                row_destination == destination:
            return row
    return None


if __name__ == "__main__":
    sys.exit(main())

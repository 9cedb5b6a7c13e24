#!/usr/bin/env python3
"""Asynchronous reset assertion in a generic netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict

PREFIX = "check-reset-assertion"

# Hard reset sources: the pin, the PLL locks and the clk_osc registers that
# can only be set asynchronously from them
HARD_PORTS = {"host_reset_n"}
HARD_REGISTERS = [
    ("resets.osc_reset_sync.chain",
     "set from host_reset_n only, and its data input is a constant 0"),
    ("resets.lock_sync.chain",
     "cleared from the oscillator reset and the locks only, and its data input is a constant 1"),
    ("resets.ctl_base_hold",
     "set at once by the lock settle reset, and its data input ~plls_settled is high only "
     "after that reset has set it"),
]

# By-design exceptions, as (register clock, clock edge or None for both,
# origin register pattern or port, reason)
EXCEPTIONS = [
    ("qspi_sclk", None, "port qspi_cs_n",
     "CS_N high is the frame reset of the SCLK logic, because SCLK does not run while CS_N is high"),
    ("qspi_sclk", None, "*host.qspi.hold_at_cs",
     "hold_at_cs extends the frame reset until the next falling edge of CS_N"),
    ("qspi_sclk", None, "*host.ctl.hold",
     "the framing hold resets the SCLK logic, whose clock cannot release it, and the release follows "
     "hold_at_cs"),
    ("qspi_cs_n", "falling", "*host.ctl.hold",
     "hold_at_cs captures the framing hold on the CS_N edge that ends it"),
]

# Bitwise cells, whose output bit i depends on input bit i only
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux",
           "$_NOT_", "$_BUF_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_",
           "$_MUX_", "$_ANDNOT_", "$_ORNOT_"}

# Cells whose every output bit may depend on every input bit
WORDWISE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
            "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le",
            "$gt", "$ge", "$add", "$sub", "$neg", "$mul", "$div", "$mod", "$divfloor",
            "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
            "$pmux", "$bmux", "$demux", "$lut", "$sop", "$alu", "$lcu", "$macc", "$fa", "$tribuf"}

# Flops with their clock, polarity parameter and asynchronous pins
GENERIC_FLOPS = {
    "$dff": ("CLK", "CLK_POLARITY", []), "$dffe": ("CLK", "CLK_POLARITY", []),
    "$sdff": ("CLK", "CLK_POLARITY", []), "$sdffe": ("CLK", "CLK_POLARITY", []),
    "$sdffce": ("CLK", "CLK_POLARITY", []),
    "$adff": ("CLK", "CLK_POLARITY", ["ARST"]), "$adffe": ("CLK", "CLK_POLARITY", ["ARST"]),
    "$aldff": ("CLK", "CLK_POLARITY", ["ALOAD", "AD"]), "$aldffe": ("CLK", "CLK_POLARITY", ["ALOAD", "AD"]),
    "$dffsr": ("CLK", "CLK_POLARITY", ["SET", "CLR"]), "$dffsre": ("CLK", "CLK_POLARITY", ["SET", "CLR"]),
}
PAD_FLOPS = {
    "OFS1P3DX": ("SCLK", ["CD"]), "OFS1P3BX": ("SCLK", ["PD"]),
    "IFS1P3DX": ("SCLK", ["CD"]), "IFS1P3BX": ("SCLK", ["PD"]),
    "ODDRX1F": ("SCLK", ["RST"]), "IDDRX1F": ("SCLK", ["RST"]),
}
PAD_OUTPUTS = {"OFS1P3DX": ["Q"], "OFS1P3BX": ["Q"], "IFS1P3DX": ["Q"], "IFS1P3BX": ["Q"],
               "ODDRX1F": ["Q"], "IDDRX1F": ["Q0", "Q1"]}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "DCSC": ("CLK0", "DCSOUT")}
PLACED = {"BB", "EHXPLLL", "$memrd_v2"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$memwr_v2", "$check", "$print", "$assert",
           "$assume", "$cover"}


def matches(name, pattern):
    """Match a name against a pattern in which only * is special."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def fail_setup(message):
    print(f"{PREFIX}: FAIL {message}")
    print(f"{PREFIX}: 0 passed, 1 failed")
    sys.exit(1)


class Flop:
    def __init__(self, name, cell, clock_bit, polarity, async_bits, width):
        self.name = name
        self.cell = cell
        self.clock_bit = clock_bit
        self.polarity = polarity
        self.async_bits = async_bits
        self.width = width
        self.clock = None
        self.edge = None


class Netlist:
    def __init__(self, path, clock_outputs):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if "1" in str(module.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            fail_setup(f"expected one top module, found {tops}")
        module = design["modules"][tops[0]]
        if len(design["modules"]) > 1:
            blackboxes = {name for name, other in design["modules"].items()
                          if "blackbox" in other.get("attributes", {})}
            for cell in module["cells"].values():
                if cell["type"] in design["modules"] and cell["type"] not in blackboxes:
                    fail_setup(f"the netlist is not flat, {cell['type']} is still a module")
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.clock_outputs = clock_outputs

        # Driver of every bit
        self.driver = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] in ("input", "inout") and isinstance(bit, int):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port, index)

        # Names of every bit, public names first
        self.bit_names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.bit_names[bit].append((name.startswith("$"), name.count("."), label, name))
        for names in self.bit_names.values():
            names.sort()

    def flop_name(self, name, cell, output_bits):
        """RTL name of a flop cell, without bit indices."""
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if not name.startswith("$"):
            return name
        for bit in output_bits:
            for private, _, _, net in self.bit_names.get(bit, []):
                if not private:
                    return net
        return name


def parse_clock_outputs(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*output\s+(?:wire\s+|logic\s+)?(\w+)", text, re.MULTILINE)


def collect_flops(netlist, problems):
    flops = {}
    by_output = {}
    unknown_types = defaultdict(int)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in GENERIC_FLOPS:
            clock_port, polarity_parameter, async_ports = GENERIC_FLOPS[kind]
            polarity = int(str(cell["parameters"].get(polarity_parameter, "1")), 2) & 1
            outputs = connections["Q"]
        elif kind in PAD_FLOPS:
            clock_port, async_ports = PAD_FLOPS[kind]
            polarity = 1
            outputs = [bit for port in PAD_OUTPUTS[kind] for bit in connections.get(port, [])]
        elif kind == "$memrd_v2" and int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2):
            clock_port, async_ports = "CLK", ["ARST"]
            polarity = int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) & 1
            outputs = connections["DATA"]
        elif kind in BITWISE or kind in WORDWISE or kind in PLACED or kind in IGNORED or kind in CLOCK_BUFFERS:
            continue
        else:
            unknown_types[kind] += 1
            continue
        clock_bits = connections.get(clock_port, [])
        if len(clock_bits) != 1:
            problems.append(f"{name}: {kind} has {len(clock_bits)} clock bits")
            continue
        async_bits = [bit for port in async_ports for bit in connections.get(port, [])
                      if isinstance(bit, int)]
        flop = Flop(netlist.flop_name(name, cell, outputs), name, clock_bits[0], polarity,
                    async_bits, len(outputs))
        flops[name] = flop
        for bit in outputs:
            if isinstance(bit, int):
                by_output[bit] = flop

    # Refuse any cell that may hold state or pass a reset unseen, latches too
    for kind, count in sorted(unknown_types.items()):
        problems.append(f"{count} cells of type {kind}, which the check cannot classify")
    return flops, by_output


def trace_clock(netlist, bit):
    """Follow a clock net back to a clock generator output or a port."""
    inverted = False
    for _ in range(64):
        if not isinstance(bit, int):
            return None, f"constant clock {bit}"
        driver = netlist.driver.get(bit)
        if driver is None:
            return None, "undriven clock net"
        source, port, index = driver
        if source == "port":
            return (port, inverted), None
        cell = netlist.cells[source]
        kind = cell["type"]
        if kind == "EHXPLLL":
            prefix = source.rsplit(".", 1)[0] + "." if "." in source else ""
            for _, _, label, net in netlist.bit_names.get(bit, []):
                if net.startswith(prefix) and net[len(prefix):] in netlist.clock_outputs:
                    return (net[len(prefix):], inverted), None
            return None, f"{source}.{port} is not a clock_gen output"
        if kind in ("$not", "$_NOT_"):
            inverted = not inverted
            bit = cell["connections"]["A"][min(index, len(cell["connections"]["A"]) - 1)]
        elif kind in ("$pos", "$buf", "$_BUF_"):
            bit = cell["connections"]["A"][min(index, len(cell["connections"]["A"]) - 1)]
        elif kind in CLOCK_BUFFERS:
            bit = cell["connections"][CLOCK_BUFFERS[kind][0]][0]
        else:
            return None, f"clock driven by {kind} {source}"
    return None, "clock net loops"


def trace_sources(netlist, by_output, start_bits):
    """Leaves of the combinational cone of a set of bits."""
    leaves = set()
    unknown = set()
    seen = set()
    stack = [bit for bit in start_bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in by_output:
            leaves.add(("flop", by_output[bit].cell))
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            unknown.add("an undriven net")
            continue
        source, port, index = driver
        if source == "port":
            leaves.add(("port", port))
            continue
        cell = netlist.cells[source]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [name for name, direction in directions.items() if direction == "input"]
        if kind == "EHXPLLL" and port == "LOCK":
            leaves.add(("lock", source))
        elif kind in BITWISE:
            for name in inputs:
                bits = connections[name]
                if name == "S" and len(bits) == 1:
                    stack.extend(b for b in bits if isinstance(b, int))
                elif bits:
                    picked = bits[min(index, len(bits) - 1)]
                    if isinstance(picked, int):
                        stack.append(picked)
        elif kind in WORDWISE:
            for name in inputs:
                stack.extend(b for b in connections[name] if isinstance(b, int))
        elif kind == "BB" and port == "O":
            stack.extend(b for b in connections["B"] if isinstance(b, int))
        else:
            unknown.add(f"{kind} {source}")
    return leaves, unknown


def find_survivors(netlist, flops, by_output, cell_offences, origins_of):
    """Registers with a reset that keep their state through an offending
    reset and take data from a register that it clears."""
    data_pins = {}
    consumers = defaultdict(list)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if name in flops:
            clock_port = GENERIC_FLOPS.get(kind, PAD_FLOPS.get(kind, ("CLK",)))[0]
            async_ports = set(GENERIC_FLOPS[kind][2] if kind in GENERIC_FLOPS
                              else PAD_FLOPS[kind][1] if kind in PAD_FLOPS else ["ARST"])
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input" and port != clock_port and port not in async_ports:
                    for bit in bits:
                        if isinstance(bit, int):
                            consumers[bit].append((name, None, None))
            continue
        if kind in BITWISE or kind in WORDWISE:
            outputs = [port for port, direction in directions.items() if direction == "output"]
            for port, bits in cell["connections"].items():
                if directions.get(port) != "input":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        per_bit = kind in BITWISE and not (port == "S" and len(bits) == 1)
                        consumers[bit].append((name, outputs, index if per_bit else None))

    found = set()
    sources_by_origin = defaultdict(list)
    for name, origins in cell_offences.items():
        for origin in origins:
            sources_by_origin[origin].append(name)
    for origin, sources in sources_by_origin.items():
        origin_label = origin if origin.startswith("port ") else flops[origin].name
        start = {}
        for name in sources:
            cell = netlist.cells[name]
            for bit in cell["connections"].get("Q", cell["connections"].get("DATA", [])):
                if isinstance(bit, int):
                    start.setdefault(bit, name)
        seen = dict(start)
        stack = list(start)
        while stack:
            bit = stack.pop()
            source = seen[bit]
            for consumer, outputs, index in consumers.get(bit, ()):
                if outputs is None:
                    target = flops[consumer]
                    if (target.clock == flops[source].clock and target.async_bits
                            and origin not in {item for item, _ in origins_of(consumer)}):
                        found.add(f"{target.name} ({target.clock}) takes data from {flops[source].name}, "
                                  f"which {origin_label} clears asynchronously")
                    continue
                connections = netlist.cells[consumer]["connections"]
                for port in outputs:
                    bits = connections[port]
                    picked = bits if index is None else bits[index:index + 1]
                    for out in picked:
                        if isinstance(out, int) and out not in seen and out not in by_output:
                            seen[out] = source
                            stack.append(out)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat generic netlist in yosys JSON")
    parser.add_argument("--clock-gen", default="rtl/top/clock_gen.sv",
                        help="clock generator source whose outputs name the clocks")
    options = parser.parse_args()

    # Read the netlist
    print(f"{PREFIX}: reading {options.netlist}", flush=True)
    clock_outputs = parse_clock_outputs(options.clock_gen)
    if not clock_outputs:
        fail_setup(f"no output ports found in {options.clock_gen}")
    netlist = Netlist(options.netlist, clock_outputs)
    problems = []
    flops, by_output = collect_flops(netlist, problems)
    if not flops:
        fail_setup("no flops in the netlist")
    print(f"{PREFIX}: {len(flops)} flop cells", flush=True)

    # Name the clock of every flop
    for flop in flops.values():
        traced, error = trace_clock(netlist, flop.clock_bit)
        if error:
            problems.append(f"{flop.name}: {error}")
            continue
        clock, inverted = traced
        flop.clock = clock
        flop.edge = "falling" if (flop.polarity == 0) != inverted else "rising"
    clocks = defaultdict(int)
    for flop in flops.values():
        clocks[flop.clock] += 1
    print(f"{PREFIX}: clocks " + ", ".join(f"{clock} ({count})" for clock, count in sorted(clocks.items(), key=str)),
          flush=True)

    # Trace the asynchronous pins of every flop
    leaves = {}
    for name, flop in flops.items():
        if not flop.async_bits:
            continue
        found, unknown = trace_sources(netlist, by_output, flop.async_bits)
        leaves[name] = found
        for item in sorted(unknown):
            problems.append(f"{flop.name}: asynchronous input reaches {item}, which the check cannot classify")
    print(f"{PREFIX}: {len(leaves)} flop cells have an asynchronous reset, set or load", flush=True)

    # Check the hard reset registers
    hard_cells = set()
    for pattern, reason in HARD_REGISTERS:
        found = [name for name, flop in flops.items() if matches(flop.name, pattern)]
        if not found:
            problems.append(f"listed hard reset register {pattern} is not in the netlist")
        for name in found:
            flop = flops[name]
            if flop.clock != "clk_osc":
                problems.append(f"listed hard reset register {flop.name} is clocked by {flop.clock}, not clk_osc")
            hard_cells.add(name)
    for name in sorted(hard_cells):
        for kind, source in leaves.get(name, ()):
            if kind == "port" and source not in HARD_PORTS or kind == "flop" and source not in hard_cells:
                label = source if kind == "port" else flops[source].name
                problems.append(f"listed hard reset register {flops[name].name} is reset from {label}, "
                                "which is not a hard reset source")

    # Find what can change each flop asynchronously, through the asynchronous
    # pins of other flops as well, with the flops in between
    origins = {}

    def origins_of(name):
        if name in origins:
            return origins[name]
        origins[name] = set()
        found = set()
        for kind, source in leaves.get(name, ()):
            if kind == "port" and source not in HARD_PORTS:
                found.add(("port " + source, ()))
            elif kind == "flop" and source not in hard_cells:
                found.add((source, ()))
                for origin, chain in origins_of(source):
                    found.add((origin, (source,) + chain))
        origins[name] = found
        return found

    def excused(flop, origin_label, origin_clock, chain):
        for clock, edge, pattern, reason in EXCEPTIONS:
            if clock != flop.clock or edge not in (None, flop.edge):
                continue
            if matches(origin_label, pattern):
                return reason
            # Let the excepted register carry whatever changes it in its own clock
            for step in chain:
                if matches(flops[step].name, pattern) and flops[step].clock == origin_clock:
                    return reason
        return None

    # Judge every flop group
    cell_offences = defaultdict(set)
    groups = defaultdict(lambda: {"bits": 0, "clock": None, "offences": set(), "excused": set()})
    for name, flop in flops.items():
        if flop.clock is None:
            continue
        group = groups[flop.name]
        group["bits"] += flop.width
        group["clock"] = flop.clock
        for origin, chain in origins_of(name):
            if origin.startswith("port "):
                origin_clock, origin_label = None, origin
            else:
                origin_clock, origin_label = flops[origin].clock, flops[origin].name
            if origin_clock == flop.clock:
                continue
            via_label = flops[chain[0]].name if chain else None
            entry = (origin_label, origin_clock or "port", via_label)
            if excused(flop, origin_label, origin_clock, chain):
                group["excused"].add(entry)
            else:
                group["offences"].add(entry)
                cell_offences[name].add(origin)

    # Find registers that keep their state through a reset and take data
    # from a register that the same reset clears without a clock edge
    survivors = find_survivors(netlist, flops, by_output, cell_offences, origins_of)

    # Report
    passed = failed = 0
    excused = 0
    for problem in sorted(set(problems)):
        print(f"{PREFIX}: FAIL {problem}")
        failed += 1
    direct = []
    inherited = []
    for name in sorted(groups):
        group = groups[name]
        if group["excused"] and not group["offences"]:
            excused += 1
        if not group["offences"]:
            passed += 1
            continue
        failed += 1
        origins_text = sorted({f"{label} ({clock})" for label, clock, via in group["offences"]})
        vias = sorted({via for _, _, via in group["offences"] if via})
        line = (f"{PREFIX}: FAIL {name} ({group['clock']}, {group['bits']} bits) asserted asynchronously by "
                + ", ".join(origins_text[:3]) + (f" and {len(origins_text) - 3} more" if len(origins_text) > 3 else ""))
        if any(via is None for _, _, via in group["offences"]):
            direct.append(line)
        else:
            inherited.append(line + " through " + ", ".join(vias[:2])
                             + (f" and {len(vias) - 2} more" if len(vias) > 2 else ""))
    if direct:
        print(f"{PREFIX}: {len(direct)} groups take a reset from another clock or a soft source directly")
        for line in direct:
            print(line)
    if inherited:
        print(f"{PREFIX}: {len(inherited)} groups take it through a reset register of their own clock")
        for line in inherited:
            print(line)
    if survivors:
        kept = {line.split(" (", 1)[0] for line in survivors}
        print(f"{PREFIX}: {len(kept)} registers with a reset of their own keep their state through an "
              f"asynchronous reset and take data from a register that it clears ({len(survivors)} pairs)")
        for line in sorted(survivors):
            print(f"{PREFIX}: {line}")
    print(f"{PREFIX}: {excused} groups pass under a listed exception, "
          f"{len(hard_cells)} hard reset register cells")
    print(f"{PREFIX}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

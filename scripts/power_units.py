#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict

MW = 1e3
TOLERANCE_MW = 0.01

HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(port_buffer|input|output|scan_out_buffer_)\d+")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
LANE = re.compile(r"^g_lane\[(\d+)\]\.(u_lane|u_emit)\.")


class InputError(Exception):
    pass


# instance table

def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed figures {line.strip()[:80]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# liberty

def read_liberty(paths):
    """Pin directions, sequential and clock-gating cells."""
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_re = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "clocks": set(), "sequential": False, "gate": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_re.match(line)
                if match and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
                    continue
                if re.match(r"^\s*clock\s*:\s*true", line) and pin is not None:
                    cell["clocks"].add(pin)
                elif re.match(r"^\s*ff\s*\(", line):
                    cell["sequential"] = True
                elif "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
    return cells


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start()


class Netlist:
    def __init__(self):
        self.instances = {}      # name -> (cell, {pin: [nets]})
        self.ranges = {}         # vector -> (msb, lsb)
        self.inputs = set()
        self.outputs = set()
        self.aliases = []        # (left nets, right nets) of assigns


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    stream = list(tokens(text, path))
    netlist = Netlist()
    index = 0

    def where(position):
        return f"{path}:{text.count(chr(10), 0, stream[position][2]) + 1}"

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value or stream[index][0] == "escaped":
            found = stream[index][1] if index < len(stream) else "end of file"
            raise InputError(f"{where(min(index, len(stream) - 1))}: expected {value!r}, found {found!r}")
        index += 1

    def identifier():
        nonlocal index
        kind, value, _ = stream[index]
        if kind not in ("name", "escaped"):
            raise InputError(f"{where(index)}: expected a name, found {value!r}")
        index += 1
        return value

    def number():
        nonlocal index
        kind, value, _ = stream[index]
        if kind != "number":
            raise InputError(f"{where(index)}: expected a number, found {value!r}")
        index += 1
        return int(value)

    def expression():
        """Bit nets of a connection, most significant first."""
        nonlocal index
        kind, value, _ = stream[index]
        if value == "{" and kind == "punct":
            index += 1
            bits = expression()
            while stream[index][1] == ",":
                index += 1
                bits += expression()
            expect("}")
            return bits
        if kind == "constant":
            index += 1
            return [None]
        name = identifier()
        if stream[index][1] == "[" and stream[index][0] == "punct":
            index += 1
            high = number()
            if stream[index][1] == ":":
                index += 1
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while index < len(stream):
        kind, value, _ = stream[index]
        if value == "module" and kind == "name":
            index += 1
            identifier()
            expect("(")
            while stream[index][1] != ")":
                identifier()
                if stream[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
        elif value in ("input", "output", "inout", "wire") and kind == "name":
            index += 1
            width = None
            if stream[index][1] == "[":
                index += 1
                high = number()
                expect(":")
                low = number()
                expect("]")
                width = (high, low)
            while True:
                name = identifier()
                if width:
                    netlist.ranges[name] = width
                if value == "input":
                    netlist.inputs.add(name)
                elif value == "output":
                    netlist.outputs.add(name)
                if stream[index][1] != ",":
                    break
                index += 1
            expect(";")
        elif value == "assign" and kind == "name":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise InputError(f"{where(index - 1)}: assign of unequal widths")
            netlist.aliases.append((left, right))
        elif value == "endmodule" and kind == "name":
            index += 1
        elif kind in ("name", "escaped"):
            cell = identifier()
            name = identifier()
            if name in netlist.instances:
                raise InputError(f"{where(index - 1)}: instance {name} twice")
            expect("(")
            pins = {}
            while stream[index][1] != ")":
                expect(".")
                pin = identifier()
                expect("(")
                pins[pin] = [] if stream[index][1] == ")" else expression()
                expect(")")
                if stream[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances[name] = (cell, pins)
        else:
            raise InputError(f"{where(index)}: unparsed statement at {value!r}")
    if not netlist.instances:
        raise InputError(f"{path}: no instances")
    return netlist


# connectivity

def connect(netlist, liberty):
    """Drivers and loads of every net, with assigns merged."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        for a, b in zip(left, right):
            if a is not None and b is not None:
                parent[find(a)] = find(b)

    drivers = {}
    loads = defaultdict(list)
    outputs = {}
    inputs = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in liberty:
            if not (PHYSICAL.match(cell) and not pins):
                raise InputError(f"cell {cell} of {name} is in no Liberty file")
            liberty[cell] = {"pins": {}, "clocks": set(), "sequential": False, "gate": False}
        directions = liberty[cell]["pins"]
        outs, ins = [], []
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise InputError(f"pin {pin} of {name} ({cell}) is not in the Liberty")
            for net in nets:
                if net is None:
                    continue
                net = find(net)
                if direction == "output":
                    if net in drivers:
                        raise InputError(f"net {net} has two drivers, {drivers[net]} and {name}")
                    drivers[net] = name
                    outs.append(net)
                else:
                    loads[net].append(name)
                    ins.append((pin, net))
        outputs[name] = outs
        inputs[name] = ins
    return drivers, loads, outputs, inputs


def clock_roots(netlist, liberty, drivers, inputs):
    """Root of each clocked instance, through buffers and inverters, and the cells on the way."""
    tree = set()
    roots = {}
    clock_pins = []
    for name, (cell, _) in netlist.instances.items():
        for pin, net in inputs[name]:
            if pin in liberty[cell]["clocks"]:
                clock_pins.append((name, net))
    for name, net in clock_pins:
        path = []
        while True:
            driver = drivers.get(net)
            if driver is None:
                root = f"port {net}" if net in netlist.inputs else f"undriven {net}"
                break
            cell = netlist.instances[driver][0]
            if liberty[cell]["gate"]:
                root = driver
                break
            if not BUFFER_CELL.match(cell) or len(inputs[driver]) != 1:
                root = f"cell {driver}"
                break
            path.append(driver)
            net = inputs[driver][0][1]
        if roots.setdefault(name, root) != root:
            roots[name] = f"{roots[name]} and {root}"
        tree.update(path)
    return roots, tree


# units

def unit_of(name, cell, clock_tree):
    """Unit and row of a named cell, or None for a cell named without hierarchy."""
    if PHYSICAL.match(cell):
        return "fillers and taps"
    if name.startswith("clkbuf_") or name in clock_tree:
        return "clock tree"
    if PORT_BUFFER.match(name):
        return "port buffers"
    match = LANE.match(name)
    if match:
        lane, block = match.groups()
        if block == "u_lane":
            if cell.startswith("fake"):
                return f"lane {lane} store macros"
            return f"lane {lane}"
        return f"emitter {lane}"
    prefixes = [
        ("u_curve_in.", "front end"), ("u_convert.", "converter"), ("u_issue.", "issue"),
        ("u_slot_alloc.", "slot allocator"), ("u_dispatch.", "dispatch"), ("u_frame_buf.", "frame buffer"),
        ("u_regs.", "register port"), ("u_rst_", "resets"), ("rst_", "resets"),
    ]
    if name.startswith("u_rob."):
        return "reorder buffer macros" if cell.startswith("fake") else "reorder buffer"
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    if "." not in name:
        return None
    return "remainder"


def carried(unit):
    """The unit that a seed passes on, if any."""
    if unit in ("clock tree", "port buffers", "fillers and taps", "remainder"):
        return None
    if unit.endswith(" store macros"):
        return unit[: -len(" store macros")]
    if unit == "reorder buffer macros":
        return "reorder buffer"
    return unit


def unit_order(lanes):
    order = ["front end", "converter", "issue", "slot allocator", "dispatch"]
    for lane in lanes:
        order += [f"lane {lane}", f"lane {lane} store macros"]
    order += [f"emitter {lane}" for lane in lanes]
    order += ["reorder buffer", "reorder buffer macros", "frame buffer", "register port", "resets",
              "clock tree", "port buffers", "fillers and taps", "remainder"]
    return order


# Cells named without hierarchy take, in rounds, the most common unit among
# their labelled neighbours, ties going to the unit listed first. Every cell
# of a round sees the labels of the round before, so the result does not
# depend on the order of the netlist.
def propagate(pending, labels, neighbours, rank):
    pending = set(pending)
    changed = True
    rounds = 0
    while changed and pending:
        changed = False
        rounds += 1
        update = {}
        for name in sorted(pending):
            votes = Counter(labels[other] for other in neighbours(name) if other in labels)
            if votes:
                update[name] = min(votes, key=lambda unit: (-votes[unit], rank[unit]))
        for name, unit in update.items():
            labels[name] = unit
            pending.discard(name)
            changed = True
    return rounds


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout by unit.")
    parser.add_argument("--table", required=True, help="instance table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--figures", help="sign-off report.json whose class figures the table must match")
    parser.add_argument("--memory-mw", nargs="*", default=[], help="pairs of memory cell and assumed mW per instance")
    args = parser.parse_args()

    try:
        report(args)
    except (InputError, OSError) as error:
        print(f"FAIL power-units: {error}")
        return 1
    return 0


def report(args):
    if len(args.memory_mw) % 2:
        raise InputError("--memory-mw takes pairs of cell and mW")
    memory_mw = {cell: float(mw) for cell, mw in zip(args.memory_mw[::2], args.memory_mw[1::2])}

    rows = read_table(args.table)
    liberty = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)

    # the table and the netlist must hold the same instances
    table_names = {row[0] for row in rows}
    if len(table_names) != len(rows):
        raise InputError("the table names an instance twice")
    # The netlist writer leaves out fillers, which draw no power.
    fillers = set()
    for name, cell, *values in rows:
        if name not in netlist.instances:
            if not (PHYSICAL.match(cell) and not any(values)):
                raise InputError(f"{name} ({cell}) of the table is not in the netlist")
            fillers.add(name)
            netlist.instances[name] = (cell, {})
    unlisted = sorted(set(netlist.instances) - table_names)
    if fillers:
        print(f"{len(fillers)} fillers of the table, without power, are not in the netlist")
    if unlisted:
        raise InputError(f"{len(unlisted)} instances of the netlist are not in the table, first {unlisted[0]}")
    for name, cell, *_ in rows:
        if netlist.instances[name][0] != cell:
            raise InputError(f"{name} is {cell} in the table and {netlist.instances[name][0]} in the netlist")

    drivers, loads, outputs, inputs = connect(netlist, liberty)
    roots, clock_tree = clock_roots(netlist, liberty, drivers, inputs)

    lanes = sorted({int(match.group(1)) for match in map(LANE.match, netlist.instances) if match})
    order = unit_order(lanes)
    rank = {unit: position for position, unit in enumerate(order)}

    # named cells, then the rest by connectivity
    units = {}
    for name, (cell, _) in netlist.instances.items():
        units[name] = unit_of(name, cell, clock_tree)
    labels = {name: carried(unit) for name, unit in units.items() if unit and carried(unit)}

    # Hold buffers between an input port and its buffer join the port buffers,
    # whereas the logic ahead of an output buffer keeps its unit.
    for name, unit in units.items():
        if unit == "port buffers" and not any(net.split("[")[0] in netlist.outputs for net in outputs[name]):
            labels[name] = unit
    unnamed = [name for name, unit in units.items() if unit is None]

    def sinks(name):
        for net in outputs[name]:
            yield from loads.get(net, ())

    def sources(name):
        for _, net in inputs[name]:
            driver = drivers.get(net)
            if driver is not None:
                yield driver

    backward_rounds = propagate(unnamed, labels, sinks, rank)
    by_sinks = {name for name in unnamed if name in labels}
    forward_rounds = propagate([name for name in unnamed if name not in labels], labels, sources, rank)
    attributed = {}
    for name in unnamed:
        if name in labels:
            units[name] = labels[name]
            attributed[name] = "sinks" if name in by_sinks else "drivers"
        else:
            units[name] = "remainder"

    # totals by unit
    columns = ["cells", "internal", "switching", "leakage", "total", "registers", "gated",
               "attributed", "attributed_mw", "hold", "hold_mw"]
    table = {unit: dict.fromkeys(columns, 0) for unit in order}
    for name, cell, internal, switching, leakage, total in rows:
        entry = table[units[name]]
        entry["cells"] += 1
        entry["internal"] += internal * MW
        entry["switching"] += switching * MW
        entry["leakage"] += leakage * MW
        entry["total"] += total * MW
        if liberty[cell]["sequential"]:
            entry["registers"] += 1
            if not roots.get(name, "").startswith(("port ", "undriven ", "cell ")):
                entry["gated"] += 1
        if name in attributed:
            entry["attributed"] += 1
            entry["attributed_mw"] += total * MW
        if HOLD.match(name):
            entry["hold"] += 1
            entry["hold_mw"] += total * MW

    sums = {key: sum(row[index] for row in rows) * MW
            for index, key in ((2, "internal"), (3, "switching"), (4, "leakage"), (5, "total"))}
    for key, value in sums.items():
        shown = sum(entry[key] for entry in table.values())
        if abs(shown - value) > TOLERANCE_MW:
            raise InputError(f"{key} of the units {shown:.4f} mW against the table's {value:.4f} mW")

    # output
    header = (f"{'unit':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>9} {'share':>6} "
              f"{'regs':>6} {'gated':>6} {'attr':>6} {'attr mW':>8} {'hold':>5} {'hold mW':>8}")
    print(f"power by unit (mW) of {args.table}")
    print(header)
    print("-" * len(header))
    for unit in order:
        entry = table[unit]
        if not entry["cells"] and unit.endswith("macros"):
            continue
        print(f"{unit:<24} {entry['cells']:>7} {entry['internal']:>9.3f} {entry['switching']:>9.3f} "
              f"{entry['leakage']:>8.3f} {entry['total']:>9.3f} {100 * entry['total'] / sums['total']:>5.1f}% "
              f"{entry['registers']:>6} {entry['gated']:>6} {entry['attributed']:>6} {entry['attributed_mw']:>8.3f} "
              f"{entry['hold']:>5} {entry['hold_mw']:>8.3f}")
    print("-" * len(header))
    grand = {key: sum(entry[key] for entry in table.values()) for key in columns}
    print(f"{'all cells':<24} {grand['cells']:>7} {grand['internal']:>9.3f} {grand['switching']:>9.3f} "
          f"{grand['leakage']:>8.3f} {grand['total']:>9.3f} {100.0:>5.1f}% {grand['registers']:>6} {grand['gated']:>6} "
          f"{grand['attributed']:>6} {grand['attributed_mw']:>8.3f} {grand['hold']:>5} {grand['hold_mw']:>8.3f}")
    print()

    by_sinks_mw = sum(row[5] for row in rows if attributed.get(row[0]) == "sinks") * MW
    by_drivers_mw = sum(row[5] for row in rows if attributed.get(row[0]) == "drivers") * MW
    left = [name for name in unnamed if name not in attributed]
    print(f"attributed by connectivity: {len(attributed)} of {len(unnamed)} cells named without hierarchy, "
          f"{len(by_sinks)} by the cells they drive ({by_sinks_mw:.3f} mW, {backward_rounds} rounds), "
          f"{len(attributed) - len(by_sinks)} by their drivers ({by_drivers_mw:.3f} mW, {forward_rounds} rounds), "
          f"{len(left)} left in the remainder")
    print(f"hold buffers: {grand['hold']} cells, {grand['hold_mw']:.3f} mW")

    # registers by clock root
    print()
    print("registers by clock root")
    counts = Counter(roots[name] for name, (cell, _) in netlist.instances.items() if liberty[cell]["sequential"])
    for root, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {root:<40} {count:>6}")
    gated = grand["gated"]
    print(f"registers {grand['registers']}: {gated} behind a clock gate, {grand['registers'] - gated} on the free-running tree")
    macros = sorted(name for name, (cell, _) in netlist.instances.items() if cell in memory_mw or cell.startswith("fake"))
    for name in macros:
        print(f"  macro {name:<44} clock from {roots.get(name, 'none')}")

    # class figures against the sign-off's
    assumed = sum(memory_mw.get(netlist.instances[name][0], 0.0) for name in netlist.instances)
    print()
    print(f"table: internal {sums['internal']:.3f}, switching {sums['switching']:.3f}, "
          f"leakage {sums['leakage']:.3f}, total {sums['total']:.3f} mW; "
          f"with assumed memory power {assumed:.3f} mW: {sums['total'] + assumed:.3f} mW")
    if args.figures:
        with open(args.figures) as source:
            figures = json.load(source)["figures"]
        checks = [("internal", "internal_power_mw", sums["internal"]), ("switching", "switching_power_mw", sums["switching"]),
                  ("leakage", "leakage_power_mw", sums["leakage"]), ("total with memories", "power_mw", sums["total"] + assumed)]
        for label, key, value in checks:
            if key not in figures:
                raise InputError(f"{args.figures} has no figure {key}")
            print(f"  {label:<20} table {value:9.3f}  figures {figures[key]:9.3f} mW")
            if abs(figures[key] - value) > TOLERANCE_MW:
                raise InputError(f"{label} {value:.4f} mW against the figure {key} {figures[key]:.4f} mW")
        if "registers" in figures and figures["registers"] != grand["registers"]:
            raise InputError(f"{grand['registers']} registers against the figure of {figures['registers']}")
    print("PASS power-units")


if __name__ == "__main__":
    sys.exit(main())

import bisect
import fnmatch
import re
import sys
from pathlib import Path

CORNERS = ("ss", "ff")
SIDES = ("1.2", "new")
INTERFACES = ("curve", "records", "frame", "register_port")
LATENCY_LIMIT = 5.0
CURVE_INPUTS = ("curve_valid", "curve_points*", "curve_id*", "curve_strand_start", "curve_mode")
HOLD_TYPES = ("hold_rising", "hold_falling")
# The models print two decimals and end their transition axes at each
# layout's own limits, so a new largest value may exceed release 1.2's by
# this much without a change in the port's timing.
HOLD_TOLERANCE = 0.5
# second figure: both transitions at the views comparison's 40 ps
HOLD_TRANSITION = 40.0

# timing models against the replaced release, port by port
MODEL_INTERFACES = (("curve", "curve_"), ("records", "rec_"), ("frame", "frame_"), ("register_port", "cfg_"),
                    ("scan", "scan_"), ("clocks", "clk_"), ("resets", "rst_"))
MODEL_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational")
TREE_TYPES = ("max_clock_tree_path", "min_clock_tree_path")
# 46.08 fF is a breakpoint of every clock-to-output table in release 2.0's
# models, and 40 ps of every transition axis, so the fixed point is read there
# without interpolation. The specified 5 fF is below some tables' first load.
MODEL_LOAD = 46.08
MODEL_POINT = {
    "related_pin_transition": HOLD_TRANSITION,
    "constrained_pin_transition": HOLD_TRANSITION,
    "input_net_transition": HOLD_TRANSITION,
    "total_output_net_capacitance": MODEL_LOAD,
}
# failing arcs listed for each interface and corner
LISTED_FAILURES = 20
MODEL_POINT_LABEL = f"{HOLD_TRANSITION:g} ps, {MODEL_LOAD:g} fF"

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        if position >= len(tokens):
            raise ValueError(f"{path}: ends early")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def body(group):
        while True:
            head = take()
            if head == "}":
                return group
            mark = take()
            if mark == ":":
                value = []
                while peek() != ";":
                    value.append(unquote(take()))
                take(";")
                group.attributes[head] = " ".join(value)
            elif mark == "(":
                arguments = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        arguments.append(unquote(token))
                take(")")
                if peek() == "{":
                    take("{")
                    group.groups.append(body(Group(head, arguments)))
                else:
                    take(";")
                    group.attributes[head] = arguments
            else:
                raise ValueError(f"{path}: '{head} {mark}' is no attribute or group")

    kind = take()
    take("(")
    arguments = []
    while peek() != ")":
        token = take()
        if token != ",":
            arguments.append(unquote(token))
    take(")")
    take("{")
    library = body(Group(kind, arguments))
    if library.kind != "library" or position != len(tokens):
        raise ValueError(f"{path}: not a single library group")
    return library


def numbers(strings):
    return [[float(value) for value in string.split(",")] for string in strings]


def interpolate(axis, point):
    """Index pair and weight of point on a sorted axis, clamped to its ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    right = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    left = right - 1
    weight = (point - axis[left]) / (axis[right] - axis[left])
    return left, right, min(max(weight, 0.0), 1.0)


def table_at(table, templates, point):
    template = templates.get(table.name(), Group("", []))
    rows = numbers(table.attributes["values"])
    first = numbers(table.attributes.get("index_1", template.attributes.get("index_1", ["0"])))[0]
    second = numbers(table.attributes.get("index_2", template.attributes.get("index_2", ["0"])))[0]
    if len(rows) == 1 and len(first) > 1:
        rows = [[value] for value in rows[0]]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ValueError(f"table of template {table.name()} does not match its indices")
    top, bottom, down = interpolate(first, point)
    left, right, across = interpolate(second, point)

    def row_at(row):
        return row[left] + (row[right] - row[left]) * across

    return row_at(rows[top]) + (row_at(rows[bottom]) - row_at(rows[top])) * down


def model_cell(library, path):
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    return cells[0]


def model_pins(cell):
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.append(bus)
        pins.extend(bus.children("pin"))
    return pins


def curve_hold(path, library=None):
    """Largest hold constraint over the curve inputs: over whole tables, and at
    HOLD_TRANSITION on both transition axes."""
    library = library or parse_liberty(path)
    cell = model_cell(library, path)
    templates = {template.name(): template for template in library.children("lu_table_template")}
    pins = model_pins(cell)
    largest = None
    at_point = None
    counted = set()
    for pin in pins:
        if not any(fnmatch.fnmatchcase(pin.name(), pattern) for pattern in CURVE_INPUTS):
            continue
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") not in HOLD_TYPES:
                continue
            for table in timing.groups:
                if table.kind not in ("rise_constraint", "fall_constraint"):
                    continue
                values = [value for row in numbers(table.attributes["values"]) for value in row]
                largest = max(values + ([largest] if largest is not None else []))
                value = table_at(table, templates, HOLD_TRANSITION)
                at_point = value if at_point is None else max(at_point, value)
                counted.add(pin.name())
    if largest is None:
        raise ValueError(f"{path}: no hold constraint on a curve input")
    return len(counted), largest, at_point


def axis_position(axis, point, variable):
    if not axis[0] - 1e-9 <= point <= axis[-1] + 1e-9:
        raise ValueError(f"{variable} {point:g} outside the axis {axis[0]:g} to {axis[-1]:g}")
    return interpolate(axis, point)


def table_figures(table, templates):
    """Largest and smallest value of a table, and its value at MODEL_POINT."""
    rows = numbers(table.attributes["values"])
    if table.name() == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ValueError("scalar table with more than one value")
        return rows[0][0], rows[0][0], rows[0][0]
    if table.name() not in templates:
        raise ValueError(f"no template {table.name()}")
    template = templates[table.name()]
    axes = []
    for index in ("1", "2"):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        if variable not in MODEL_POINT:
            raise ValueError(f"axis of {variable}")
        values = table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
        if values is None:
            raise ValueError(f"no index_{index} for {variable}")
        axes.append((variable, numbers(values)[0]))
    if not axes or template.attributes.get("variable_3") is not None:
        raise ValueError(f"template {table.name()} has {len(axes)} axes")
    if len(axes) == 1:
        if len(rows) != 1:
            raise ValueError(f"one-axis table with {len(rows)} rows")
        rows = [[value] for value in rows[0]]
        axes.append(("", [0.0]))
    (first_variable, first), (second_variable, second) = axes
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ValueError(f"table of template {table.name()} does not match its indices")

    top, bottom, down = axis_position(first, MODEL_POINT[first_variable], first_variable)
    if second_variable:
        left, right, across = axis_position(second, MODEL_POINT[second_variable], second_variable)
    else:
        left, right, across = 0, 0, 0.0

    def row_at(row):
        return row[left] + (row[right] - row[left]) * across

    at_point = row_at(rows[top]) + (row_at(rows[bottom]) - row_at(rows[top])) * down
    values = [value for row in rows for value in row]
    return max(values), min(values), at_point


def model_ports(path):
    """Tables of every port bit of a timing model: {port: {arc: figures or
    the reason it was not read}}, with the pins' direction and ties."""
    library = parse_liberty(path)
    cell = model_cell(library, path)
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{path}: load unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    templates = {template.name(): template for template in library.children("lu_table_template")}
    ports = {}
    for pin in model_pins(cell):
        if pin.kind == "bus" and not pin.children("timing"):
            continue
        if pin.name() in ports:
            raise ValueError(f"{path}: pin {pin.name()} twice")
        arcs = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            # The model writer puts a delay arc's early times in a group of
            # its own, marked only by an sdf_cond.
            if kind in DELAY_TYPES:
                kind += " early" if "sdf_cond" in timing.attributes else " late"
            for table in timing.groups:
                if table.kind not in MODEL_TABLES:
                    continue
                arc = (timing.attributes.get("related_pin", "-"), kind, table.kind)
                if arc in arcs:
                    arcs[arc] = ValueError("two tables of this arc")
                    continue
                try:
                    arcs[arc] = table_figures(table, templates)
                except (KeyError, ValueError, IndexError) as error:
                    arcs[arc] = ValueError(str(error) or type(error).__name__)
        ports[pin.name()] = {
            "direction": pin.attributes.get("direction", "-"),
            "ties": {name: pin.attributes[name] for name in ("same_signal", "behind_joint_inputs")
                     if name in pin.attributes},
            "arcs": arcs,
        }
    return library, ports


def port_interface(name):
    return next((interface for interface, prefix in MODEL_INTERFACES if name.startswith(prefix)), "other")


def port_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def arc_rule(port, arc):
    """Sense and limit of an arc: +1 when a larger value is worse, -1 when a
    smaller one is, 0 when either is."""
    related, kind, table = arc
    limit = HOLD_TOLERANCE if kind in HOLD_TYPES and any(
        fnmatch.fnmatchcase(port, pattern) for pattern in CURVE_INPUTS) else LATENCY_LIMIT
    if kind in TREE_TYPES:
        return 0, limit
    if kind.endswith(" early"):
        return -1, limit
    return 1, limit


def arc_label(arc):
    related, kind, table = arc
    return f"{kind} {table}" if related == "-" else f"{kind} {related} {table}"


def compare_models(release, reference_views, new_views):
    """Rows, failing arcs, failures and notes of the two releases' timing
    models, port bit by port bit."""
    rows = []
    listed = []
    failures = []
    notes = []
    libraries = {}
    header = ("interface", "corner", "port bits", "without arcs", "arcs", "worse by ps", "at port", "arc, figure",
              "limit ps", "result")
    for corner in CORNERS:
        sides = {}
        for side, folder in ((release, reference_views), ("new", new_views)):
            path = Path(folder) / f"csx_{corner}.lib"
            try:
                libraries[side, corner], sides[side] = model_ports(path)
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"models {corner}: {side} model not read ({error})")
        if len(sides) < 2:
            rows.append(("all", corner, "-", "-", "-", "-", "-", "-", "-", "FAIL"))
            continue
        old_ports, new_ports = sides[release], sides["new"]

        summary = {}
        figures = 0
        changed = 0
        for port in sorted(set(old_ports) | set(new_ports), key=port_order):
            interface = port_interface(port)
            entry = summary.setdefault(interface, {"ports": 0, "bare": 0, "arcs": 0, "worst": None, "failing": []})

            def fail(arc, text, worse=float("inf"), limit="-"):
                entry["failing"].append((worse, port, arc, text, limit))

            if port not in old_ports or port not in new_ports:
                fail("-", f"port on the {release if port in old_ports else 'new'} side only")
                continue
            entry["ports"] += 1
            old, new = old_ports[port], new_ports[port]
            if not old["arcs"] and not new["arcs"]:
                entry["bare"] += 1
            if old["direction"] != new["direction"]:
                fail("-", f"direction {old['direction']} against {new['direction']}")
            if old["ties"] != new["ties"]:
                notes.append(f"models {corner} {port}: pin attributes {old['ties'] or 'none'} "
                             f"against {new['ties'] or 'none'}")
            for arc in sorted(set(old["arcs"]) | set(new["arcs"])):
                if arc not in old["arcs"] or arc not in new["arcs"]:
                    fail(arc_label(arc), f"arc on the {release if arc in old['arcs'] else 'new'} side only")
                    continue
                unread = [side for side, figure in ((release, old["arcs"][arc]), ("new", new["arcs"][arc]))
                          if isinstance(figure, Exception)]
                if unread:
                    reasons = "; ".join(f"{side}: {(old if side == release else new)['arcs'][arc]}" for side in unread)
                    fail(arc_label(arc), f"table not read ({reasons})")
                    continue
                entry["arcs"] += 1
                sense, limit = arc_rule(port, arc)
                (old_high, old_low, old_point), (new_high, new_low, new_point) = old["arcs"][arc], new["arcs"][arc]
                extreme = ("smallest", old_low, new_low) if sense < 0 else ("largest", old_high, new_high)
                point = MODEL_POINT_LABEL if arc[2].startswith("cell_") and arc[1] not in TREE_TYPES \
                    else f"{HOLD_TRANSITION:g} ps"
                for label, before, after in (extreme, (f"at {point}", old_point, new_point)):
                    figures += 1
                    difference = after - before
                    if difference != 0.0:
                        changed += 1
                    worse = (abs(difference) if sense == 0 else difference * sense) + 0.0
                    if entry["worst"] is None or worse > entry["worst"][0]:
                        entry["worst"] = (worse, port, f"{arc_label(arc)}, {label}")
                    if worse > limit + 1e-9:
                        fail(f"{arc_label(arc)}, {label}",
                             f"new {after:.2f} ps against {release} {before:.2f} ps, worse by {worse:.2f} ps", worse, f"{limit:g}")

        for interface in [name for name, prefix in MODEL_INTERFACES] + ["other"]:
            if interface not in summary:
                continue
            entry = summary[interface]
            worst = entry["worst"]
            result = "FAIL" if entry["failing"] else "PASS"
            limits = f"{HOLD_TOLERANCE:g}/{LATENCY_LIMIT:g}" if interface == "curve" else f"{LATENCY_LIMIT:g}"
            rows.append((interface, corner, entry["ports"], entry["bare"], entry["arcs"],
                         f"{worst[0]:+.2f}" if worst else "-", worst[1] if worst else "-",
                         worst[2] if worst else "-", limits, result))
            if entry["failing"]:
                failing_ports = len({port for worse, port, arc, text, limit in entry["failing"]})
                failures.append(f"models {corner} {interface}: {failing_ports} failing port "
                                f"{'bit' if failing_ports == 1 else 'bits'}")
                ranked = sorted(entry["failing"], key=lambda item: (-item[0], port_order(item[1]), item[2]))
                for worse, port, arc, text, limit in ranked[:LISTED_FAILURES]:
                    listed.append((corner, interface, port, arc, text, limit))
                if len(ranked) > LISTED_FAILURES:
                    listed.append((corner, interface, f"and {len(ranked) - LISTED_FAILURES} more", "", "", ""))
        notes.append(f"models {corner}: {figures} figures compared, {changed} differ")
    return header, rows, listed, failures, notes, libraries


def compare_curve_hold(release, libraries, views):
    """GR4's curve hold rows, from the models that compare_models read."""
    rows = []
    failures = []
    header = ("curve hold", "corner", f"pins ({release}/new)", f"{release} ps", "new ps", "difference ps", "limit",
              "result")
    for corner in CORNERS:
        figures = {}
        for side in (release, "new"):
            path = Path(views[side]) / f"csx_{corner}.lib"
            try:
                if (side, corner) not in libraries:
                    raise ValueError("model not read")
                figures[side] = curve_hold(path, libraries[side, corner])
            except (ValueError, KeyError) as error:
                failures.append(f"{side} {corner}: curve hold not read ({error})")
        for label, index in (("largest table value", 1), (f"at {HOLD_TRANSITION:g} ps transitions", 2)):
            if len(figures) < 2:
                rows.append((label, corner, "-", "-", "-", "-", f"+{HOLD_TOLERANCE:g}", "FAIL"))
                continue
            old, new = figures[release][index], figures["new"][index]
            counts = f"{figures[release][0]}/{figures['new'][0]}"
            result = "PASS" if new <= old + HOLD_TOLERANCE else "FAIL"
            if result == "FAIL":
                failures.append(f"curve hold {corner}, {label}: {new:.2f} ps against {old:.2f} ps")
            rows.append((label, corner, counts, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}",
                         f"+{HOLD_TOLERANCE:g}", result))
    return header, rows, failures


def read_arrivals(path):
    interfaces = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "database":
            interfaces["database"] = words[1]
        elif words and words[0] == "interface":
            name, clock, count, mean, other = words[1:6]
            interfaces[name] = {
                "clock": clock,
                "count": int(count),
                "mean": None if mean == "none" else float(mean),
                "other": int(other),
            }
    return interfaces


def compare_arrivals(results, sides):
    """Table rows, failures, notes and databases of the mean arrivals of the
    new side against the reference side, from RESULTS/SIDE/CORNER.txt."""
    reference = sides[0]
    rows = []
    failures = []
    notes = []
    databases = {}

    arrivals = {}
    for side in sides:
        for corner in CORNERS:
            path = Path(results) / side / f"{corner}.txt"
            try:
                arrivals[side, corner] = read_arrivals(path)
                databases.setdefault(side, arrivals[side, corner].get("database", "-"))
            except (OSError, ValueError) as error:
                failures.append(f"{side} {corner}: no clock arrivals ({error})")
                arrivals[side, corner] = {}

    header = ("interface", "clock", "corner", f"registers ({reference}/new)", f"{reference} mean ps",
              "new mean ps", "difference ps", "limit ps", "result")
    for name in INTERFACES:
        for corner in CORNERS:
            figures = [arrivals[side, corner].get(name) for side in sides]
            clock = next((figure["clock"] for figure in figures if figure), "-")
            counts = "/".join(str(figure["count"]) if figure else "-" for figure in figures)
            means = [figure["mean"] if figure else None for figure in figures]
            if None in means:
                rows.append((name, clock, corner, counts, *(f"{mean:.2f}" if mean is not None else "-" for mean in means),
                             "-", f"{LATENCY_LIMIT:g}", "FAIL"))
                failures.append(f"{name} {corner}: mean arrival not computed (registers {counts})")
                continue
            difference = means[1] - means[0]
            result = "PASS" if abs(difference) <= LATENCY_LIMIT else "FAIL"
            if result == "FAIL":
                failures.append(f"{name} {corner}: mean arrival moved {difference:+.2f} ps")
            rows.append((name, clock, corner, counts, f"{means[0]:.2f}", f"{means[1]:.2f}",
                         f"{difference:+.2f}", f"{LATENCY_LIMIT:g}", result))
            for side, figure in zip(sides, figures):
                if figure and figure["other"]:
                    notes.append(f"{name} {corner} {side}: {figure['other']} port registers on another clock, not counted")
    return header, rows, failures, notes, databases


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header, *lines]) for column in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
                     for line in [header, *lines])


def closing(failures, notes):
    return "\n".join([f"FAIL {message}" for message in failures] + [f"note {message}" for message in notes]) \
        or "no failures"


def model_rules(release):
    return (
        f"The timing models are compared with release {release}'s port bit by port bit, at SS and FF.\n"
        "Every setup, hold, clock-to-output, clock tree and clock pulse table is reduced to two\n"
        f"figures, its worst value over the whole table and its value at {HOLD_TRANSITION:g} ps on every\n"
        f"transition axis and {MODEL_LOAD:g} fF on the load axis. The curve hold rows below hold GR4's\n"
        f"condition, and each curve input's hold must also stay within {HOLD_TOLERANCE:g} ps of release {release}'s,\n"
        "which allows for the models' two-decimal values. Every other figure may be worse than\n"
        f"release {release}'s by at most {LATENCY_LIMIT:g} ps. A larger setup, hold, pulse width or period is worse,\n"
        "and so is a larger late clock-to-output (setup at the receiver) and a smaller early\n"
        "one (hold at the receiver). The worst value of a table is its largest, and the\n"
        "smallest for early clock-to-output. A clock tree path may move by at most 5 ps either\n"
        "way. A port bit or an arc on one side only, or a table that cannot be read at the\n"
        "fixed point, fails."
    )


def failing_table(listed):
    header = ("corner", "interface", "port", "arc, figure", "finding", "limit ps")
    return "failing arcs\n" + table(header, listed) if listed else "failing arcs: none"


def write_report(report_path, sections):
    text = "\n\n".join(sections) + "\n"
    Path(report_path).write_text(text)
    sys.stdout.write(text)


def against(release, report_path, results, reference_views=None, new_views=None):
    """Interface arrivals and, given both view folders, the timing models,
    against the named release."""
    sides = (release, "new")
    header, rows, failures, notes, databases = compare_arrivals(results, sides)
    sections = [
        f"Interface arrivals {'' if reference_views is None else 'and timing models '}against release {release}",
        "The latency is the mean late arrival of the rising clock edge at the clock pins of the\n"
        "port registers, with propagated clocks and the SPEF of each side's views, and the new\n"
        f"mean must stay within {LATENCY_LIMIT:g} ps of release {release}'s.",
    ]
    if reference_views is None:
        notes.append("timing models not compared, since no view folders were given")
        sections += ["\n".join(f"{side}: {databases.get(side, '-')}" for side in sides), table(header, rows)]
    else:
        views = {release: reference_views, "new": new_views}
        model_header, model_rows, listed, model_failures, model_notes, libraries = \
            compare_models(release, reference_views, new_views)
        hold_header, hold_rows, hold_failures = compare_curve_hold(release, libraries, views)
        failures += model_failures + hold_failures
        notes += model_notes
        sections += [
            model_rules(release),
            "\n".join(f"{side}: {databases.get(side, '-')}, {views[side]}" for side in sides),
            table(header, rows),
            table(model_header, model_rows),
            table(hold_header, hold_rows),
            failing_table(listed),
        ]
    verdict = "interface-latency: PASS" if not failures else f"interface-latency: FAIL ({len(failures)})"
    write_report(report_path, sections + [closing(failures, notes), verdict])
    return 1 if failures else 0


def models_only(release, report_path, reference_views, new_views):
    """The timing models alone, against the named release."""
    views = {release: reference_views, "new": new_views}
    model_header, model_rows, listed, failures, notes, libraries = compare_models(release, reference_views, new_views)
    hold_header, hold_rows, hold_failures = compare_curve_hold(release, libraries, views)
    failures += hold_failures
    verdict = "model-compare: PASS" if not failures else f"model-compare: FAIL ({len(failures)})"
    write_report(report_path, [
        f"Timing models against release {release}",
        model_rules(release),
        "\n".join(f"{side}: {views[side]}" for side in views),
        table(model_header, model_rows),
        table(hold_header, hold_rows),
        failing_table(listed),
        closing(failures, notes),
        verdict,
    ])
    return 1 if failures else 0


def main():
    if len(sys.argv) in (5, 7) and sys.argv[1] == "--against":
        return against(*sys.argv[2:])
    if len(sys.argv) == 6 and sys.argv[1] == "--models":
        return models_only(*sys.argv[2:])
    if len(sys.argv) != 5:
        sys.exit("usage: port_latency_report.py REPORT RESULTS REFERENCE_VIEWS NEW_VIEWS\n"
                 "       port_latency_report.py --against RELEASE REPORT RESULTS [REFERENCE_VIEWS NEW_VIEWS]\n"
                 "       port_latency_report.py --models RELEASE REPORT REFERENCE_VIEWS NEW_VIEWS")
    report_path, results, reference_views, new_views = sys.argv[1:]
    views = {"1.2": reference_views, "new": new_views}
    latency_header, rows, failures, notes, databases = compare_arrivals(results, SIDES)

    hold_rows = []
    hold_header = ("curve hold", "corner", "pins (1.2/new)", "1.2 ps", "new ps", "difference ps",
                   "limit", "result")
    for corner in CORNERS:
        figures = {}
        for side in SIDES:
            path = Path(views[side]) / f"csx_{corner}.lib"
            try:
                figures[side] = curve_hold(path)
            except (OSError, ValueError, KeyError) as error:
                failures.append(f"{side} {corner}: curve hold not read ({error})")
        for label, index in (("largest table value", 1), (f"at {HOLD_TRANSITION:g} ps transitions", 2)):
            if len(figures) < 2:
                hold_rows.append((label, corner, "-", "-", "-", "-", f"+{HOLD_TOLERANCE:g}", "FAIL"))
                continue
            old, new = figures["1.2"][index], figures["new"][index]
            counts = f"{figures['1.2'][0]}/{figures['new'][0]}"
            result = "PASS" if new <= old + HOLD_TOLERANCE else "FAIL"
            if result == "FAIL":
                failures.append(f"curve hold {corner}, {label}: {new:.2f} ps against {old:.2f} ps")
            hold_rows.append((label, corner, counts, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}",
                              f"+{HOLD_TOLERANCE:g}", result))

    verdict = "port-latency: PASS" if not failures else f"port-latency: FAIL ({len(failures)})"
    text = "\n\n".join([
        "Port latency and curve hold against release 1.2",
        "The latency is the mean late arrival of the rising clock edge at the clock pins of the\n"
        "port registers, with propagated clocks and the SPEF of each side's views, and the new\n"
        f"mean must stay within {LATENCY_LIMIT:g} ps of release 1.2's. The curve hold is the largest hold\n"
        "constraint over the curve inputs in each side's timing model, over the whole tables\n"
        f"and at {HOLD_TRANSITION:g} ps on both transition axes. Neither may exceed release 1.2's by more\n"
        f"than {HOLD_TOLERANCE:g} ps, which allows for the models' two-decimal values and for transition\n"
        "axes that end at each layout's own limits.",
        "\n".join(f"{side}: {databases.get(side, '-')}, {views[side]}" for side in SIDES),
        table(latency_header, rows),
        table(hold_header, hold_rows),
        closing(failures, notes),
        verdict,
    ]) + "\n"
    Path(report_path).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

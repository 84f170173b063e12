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


def curve_hold(path):
    """Largest hold constraint over the curve inputs: over whole tables, and at
    HOLD_TRANSITION on both transition axes."""
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    templates = {template.name(): template for template in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.append(bus)
        pins.extend(bus.children("pin"))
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


def arrivals_only(release, report_path, results):
    """The interface arrivals alone, against the named release."""
    sides = (release, "new")
    header, rows, failures, notes, databases = compare_arrivals(results, sides)
    verdict = "interface-latency: PASS" if not failures else f"interface-latency: FAIL ({len(failures)})"
    text = "\n\n".join([
        f"Interface arrivals against release {release}",
        "The latency is the mean late arrival of the rising clock edge at the clock pins of the\n"
        "port registers, with propagated clocks and the SPEF of each side's views, and the new\n"
        f"mean must stay within {LATENCY_LIMIT:g} ps of release {release}'s.",
        "\n".join(f"{side}: {databases.get(side, '-')}" for side in sides),
        table(header, rows),
        closing(failures, notes),
        verdict,
    ]) + "\n"
    Path(report_path).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--against":
        return arrivals_only(*sys.argv[2:])
    if len(sys.argv) != 5:
        sys.exit("usage: port_latency_report.py REPORT RESULTS REFERENCE_VIEWS NEW_VIEWS\n"
                 "       port_latency_report.py --against RELEASE REPORT RESULTS")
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

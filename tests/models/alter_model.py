import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"^\s*(\w+)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shifted(line, delta):
    def number(match):
        return f"{float(match.group()) + delta:.2f}".rstrip("0").rstrip(".")

    return re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(number, quoted.group()), line)


def alter_group(lines, tables, delta):
    """Adds delta to every value of the named tables of one timing group."""
    altered = []
    current = None
    in_values = False
    count = 0
    for line in lines:
        match = TABLE.match(line)
        if match and match.group(1) in tables and line.rstrip().endswith("{"):
            current = match.group(1)
            count += 1
        elif current and re.match(r"^\s*values\s*\(", line):
            in_values = True
        elif current and line.strip().startswith("}"):
            current = None
        if in_values:
            line = shifted(line, delta)
            in_values = not line.rstrip().endswith(");")
        altered.append(line)
    if count != len(tables):
        raise ValueError(f"{count} of the tables {', '.join(tables)} found")
    return altered


def main():
    parser = argparse.ArgumentParser(description="copy a timing model with one input's hold and one "
                                                 "output's late clock-to-output raised")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--hold", nargs=2, metavar=("INPUT", "PS"), required=True)
    parser.add_argument("--output", nargs=2, metavar=("OUTPUT", "PS"), required=True)
    arguments = parser.parse_args()

    # pin, timing type, early group, tables, delta
    changes = [
        (arguments.hold[0], "hold_rising", False, ("rise_constraint", "fall_constraint"), float(arguments.hold[1])),
        (arguments.output[0], "rising_edge", False, ("cell_rise", "cell_fall"), float(arguments.output[1])),
    ]
    done = {change[0]: 0 for change in changes}

    result = []
    pin = None
    group = None
    depth = 0
    for line in Path(arguments.source).read_text().splitlines(keepends=True):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if group is None and TIMING.match(line):
            group = []
            group_depth = depth
        depth += line.count("{") - line.count("}")
        if group is None:
            result.append(line)
            continue
        group.append(line)
        if depth > group_depth:
            continue

        # a whole timing group
        text = "".join(group)
        kind = next((TIMING_TYPE.match(entry).group(1) for entry in group if TIMING_TYPE.match(entry)), None)
        early = "sdf_cond" in text
        for name, wanted, wanted_early, tables, delta in changes:
            if pin == name and kind == wanted and early == wanted_early:
                group = alter_group(group, tables, delta)
                done[name] += 1
        result.extend(group)
        group = None

    if depth != 0:
        sys.exit(f"{arguments.source}: braces do not balance")
    for name, count in done.items():
        if count != 1:
            sys.exit(f"{arguments.source}: {count} timing groups of {name} altered, not one")
    Path(arguments.target).write_text("".join(result))
    for name, kind, early, tables, delta in changes:
        print(f"{arguments.target}: {name} {kind} {', '.join(tables)} raised by {delta:g} ps")


if __name__ == "__main__":
    main()

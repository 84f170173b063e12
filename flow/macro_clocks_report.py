import sys
from pathlib import Path


def read_table(path):
    clocks = {}
    pins = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("database "):
        sys.exit(f"{path}: no database line")
    for line in lines[1:]:
        fields = line.replace("{", "").replace("}", "").split()
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "pins" and len(fields) == 4:
            pins[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            sys.exit(f"{path}: unparsed line '{line}'")
    if not clocks or not pins:
        sys.exit(f"{path}: no macro clock pins")
    return clocks, pins


def figure(value, reference):
    if reference is None:
        return f"{value:7.1f}"
    return f"{value:7.1f} {reference:7.1f} {value - reference:+6.1f}"


def main():
    folder = Path(sys.argv[1])
    corners = sys.argv[2:]
    with_reference = (folder / "reference").is_dir()
    for corner in corners:
        clocks, pins = read_table(folder / "new" / f"{corner}.txt")
        if with_reference:
            reference_clocks, reference_pins = read_table(folder / "reference" / f"{corner}.txt")
            if set(reference_clocks) != set(clocks) or set(reference_pins) != set(pins):
                sys.exit(f"{corner}: the layouts have other macro clock pins")
        heading = "new  reference  change" if with_reference else "new"
        print(f"{corner}: clock arrival and slew in ps ({heading})")
        for name in sorted(clocks):
            arrival, slew = clocks[name]
            reference = reference_clocks[name] if with_reference else (None, None)
            print(f"  {name:50s} arrival {figure(arrival, reference[0])}  slew {figure(slew, reference[1])}")
        print(f"{corner}: worst slack over each macro's other pins in ps ({heading})")
        for name in sorted(pins):
            setup, hold = pins[name]
            reference = reference_pins[name] if with_reference else (None, None)
            print(f"  {name:50s} setup {figure(setup, reference[0])}  hold {figure(hold, reference[1])}")


main()

#!/usr/bin/env python3
import pathlib
import re
import sys
import tomllib

USAGE = "usage: mutate.py LIST OUTPUT_DIR MODULE"


def write_mutant(mutant, output_dir, module):
    source = pathlib.Path(mutant["file"])
    text = source.read_text()

    # a pattern that no longer matches once would leave the original in place
    count = text.count(mutant["from"])
    if count != 1:
        sys.exit(f"mutate.py: {mutant['id']}: the text to replace occurs {count} times in {source}, not once")
    if mutant["from"] == mutant["to"]:
        sys.exit(f"mutate.py: {mutant['id']}: the replacement equals the original text")
    text = text.replace(mutant["from"], mutant["to"])

    header = re.match(r"\s*module\s+(\w+)", text)
    if not header:
        sys.exit(f"mutate.py: {mutant['id']}: {source} does not begin with a module")
    text = text[:header.start(1)] + module + text[header.end(1):]

    output = output_dir / f"{mutant['id']}.sv"
    output.write_text(text)
    print(f"{mutant['id']}: {source} -> {output}")


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    list_file, output_dir, module = sys.argv[1:]
    mutants = tomllib.loads(pathlib.Path(list_file).read_text()).get("mutant", [])
    if not mutants:
        sys.exit(f"mutate.py: {list_file} holds no mutant")
    output_dir = pathlib.Path(output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)
    for mutant in mutants:
        write_mutant(mutant, output_dir, module)


if __name__ == "__main__":
    main()

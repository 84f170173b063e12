#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import time
import tomllib

USAGE = "run.py [--jobs N] [--timeout S] LIST DESIGN WORK -- SIMULATOR ARGUMENTS.."


def load_list(list_file, design):
    problems = []
    try:
        mutants = tomllib.loads(pathlib.Path(list_file).read_text()).get("mutant", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        return [], [f"{list_file}: {error}"]
    if not mutants:
        problems.append(f"{list_file} holds no mutant")

    compiled = set(design["files"] + design["bench"]["files"])
    seen = set()
    for number, mutant in enumerate(mutants):
        name = mutant.get("id", f"entry {number + 1}")
        missing = [key for key in ("id", "file", "from", "to") if key not in mutant]
        if missing:
            problems.append(f"{name}: no {', '.join(missing)}")
            continue
        if name in seen:
            problems.append(f"{name}: listed twice")
        seen.add(name)
        if mutant["file"] not in compiled:
            problems.append(f"{name}: {mutant['file']} is not compiled into the bench")
            continue
        if mutant["from"] == mutant["to"]:
            problems.append(f"{name}: the replacement equals the original text")
        if not pathlib.Path(mutant["file"]).is_file():
            problems.append(f"{name}: no file {mutant['file']}")
            continue
        count = pathlib.Path(mutant["file"]).read_text().count(mutant["from"])
        if count != 1:
            problems.append(f"{name}: the text to replace occurs {count} times in {mutant['file']}, not once")
        if ("proved_by" in mutant) != ("proof_list" in mutant):
            problems.append(f"{name}: proved_by and proof_list go together")
    return mutants, problems


# The proof covers a survivor only if its own list mutates the same text.
def proof_covers(mutant):
    try:
        listed = tomllib.loads(pathlib.Path(mutant["proof_list"]).read_text()).get("mutant", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        return False, f"{mutant['proof_list']}: {error}"
    for entry in listed:
        if entry.get("id") == mutant["id"]:
            same = all(entry.get(key) == mutant[key] for key in ("file", "from", "to"))
            if same:
                return True, f"{mutant['proved_by']} ({mutant['proof_list']})"
            return False, f"{mutant['proof_list']} mutates {mutant['id']} differently"
    return False, f"{mutant['proof_list']} holds no {mutant['id']}"


def make_tree(design, tree, mutant=None):
    if tree.exists():
        shutil.rmtree(tree)
    for name in design["files"] + design["bench"]["files"]:
        target = tree / "src" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
    if mutant:
        path = tree / "src" / mutant["file"]
        text = path.read_text()
        path.write_text(text.replace(mutant["from"], mutant["to"], 1))


def first_message(text):
    for line in text.splitlines():
        if line.startswith(("BENCH FAIL", "ERROR")):
            return line.strip()[:160]
    return ""


def run_bench(simulator, design, tree, plusargs, timeout, log):
    files = [str(tree / "src" / name) for name in design["files"] + design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    command = simulator + ["--timescale", design["bench"]["timescale"], "--top", design["bench"]["top"]] \
        + files + plusargs + [f"+period_ns={period}"]

    # the simulator's own children go with it on a timeout
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return f"cannot start: {error}"
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"past {timeout:g} s"

    text = pathlib.Path(log).read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if status != 0:
        return f"exit {status} {first_message(text)}".strip()
    if "BENCH FAIL" in text:
        return first_message(text)
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return "pass"


def try_mutant(mutant, simulator, design, runs, work, timeout):
    tree = work / mutant["id"]
    make_tree(design, tree, mutant)
    for number, plusargs in enumerate(runs, 1):
        result = run_bench(simulator, design, tree, plusargs, timeout, tree / f"run{number:02d}.log")
        if result != "pass":
            return "caught", f"{' '.join(plusargs)}: {result}"
    return "survived", f"all {len(runs)} runs pass"


def main():
    if "--" not in sys.argv:
        sys.exit(USAGE)
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("list_file")
    parser.add_argument("design_file")
    parser.add_argument("work")
    options = parser.parse_args(sys.argv[1:split])
    simulator = sys.argv[split + 1:]
    if not simulator:
        sys.exit(USAGE)
    start = time.monotonic()

    # The simulator starts helper threads beyond the count it is given, so the
    # whole check is held to as many CPUs as it has workers.
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:options.jobs])

    design = json.loads(pathlib.Path(options.design_file).read_text())
    runs = [line.split() for line in design["bench"]["plusargs"]]
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    mutants, problems = load_list(options.list_file, design)
    if problems:
        for problem in problems:
            print(f"list: {problem}")
        print(f"box-only mutants: FAIL, {options.list_file} cannot be used as it stands, no mutant run")
        sys.exit(1)

    # unmutated sources
    clean = work / "unmutated"
    make_tree(design, clean)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(
            lambda item: run_bench(simulator, design, clean, item[1], options.timeout,
                                   clean / f"run{item[0]:02d}.log"),
            enumerate(runs, 1)))
    for plusargs, result in zip(runs, results):
        print(f"unmutated {' '.join(plusargs):60s} {result}", flush=True)
    failing = sum(result != "pass" for result in results)
    if failing:
        print(f"box-only mutants: FAIL, the unmutated sources fail {failing} of {len(runs)} runs, "
              f"no mutant judged ({time.monotonic() - start:.0f} s)")
        sys.exit(1)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {mutant["id"]: pool.submit(try_mutant, mutant, simulator, design, runs, work, options.timeout)
                   for mutant in mutants}
        outcomes = {name: future.result() for name, future in futures.items()}

    # table
    counts = {"caught": 0, "proved": 0, "survived": 0}
    rows = []
    for mutant in mutants:
        verdict, detail = outcomes[mutant["id"]]
        if verdict == "survived" and "proved_by" in mutant:
            covered, reason = proof_covers(mutant)
            if covered:
                verdict, detail = "proved", f"{detail}, equivalent by {reason}"
            else:
                detail = f"{detail}, not proved: {reason}"
        counts[verdict] += 1
        rows.append((mutant["id"], mutant["file"], verdict, detail))

    with open(work / "mutants.csv", "w") as table:
        table.write("id,file,verdict,detail\n")
        for row in rows:
            table.write(",".join(row[:3]) + ",\"" + row[3].replace("\"", "'") + "\"\n")
    print(f"{'mutant':22s} {'file':20s} {'verdict':9s} detail")
    for name, file, verdict, detail in rows:
        print(f"{name:22s} {file:20s} {verdict:9s} {detail}")

    passed = counts["survived"] == 0
    print(f"box-only mutants: {'PASS' if passed else 'FAIL'}, {len(mutants)} mutants, {counts['caught']} caught, "
          f"{counts['proved']} proved, {counts['survived']} survived without a proof, "
          f"{len(runs)} runs each at {design['clocks'][0]['period_ns']} ns ({time.monotonic() - start:.0f} s)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

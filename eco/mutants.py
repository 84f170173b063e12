#!/usr/bin/env python3
"""Run the bench on mutants of the lines that an ECO changes.

usage: mutants.py LIST DESIGN SOURCE WORK JOBS TIMEOUT -- SIMULATOR ARGUMENTS..
       mutants.py --module LIST ID SOURCE_FILE OUTPUT MODULE

Each mutant is a copy of SOURCE with one text replaced. It is caught when a
bench run of DESIGN prints no BENCH PASS, prints BENCH FAIL, exits with an
error or passes TIMEOUT seconds. The unmutated copy must pass every run. A
survivor is accepted only where the list names the proof that covers it.
"""

import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib


def bench_runs(design):
    return [line.split() for line in design["bench"]["plusargs"]]


def run_bench(simulator, design, source, tree, plusargs, timeout, log):
    files = [str(tree / pathlib.Path(name).relative_to(source)) if name.startswith(str(source) + "/") else name
             for name in design["files"] + design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    command = simulator + ["--timescale", design["bench"]["timescale"], "--top", design["bench"]["top"]] \
        + files + plusargs + [f"+period_ns={period}"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "timeout"
    text = pathlib.Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    if status != 0:
        return f"exit {status}"
    if "BENCH FAIL" in text:
        return "BENCH FAIL"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS"
    return "pass"


def try_mutant(mutant, simulator, design, source, work, timeout):
    tree = work / mutant["id"]
    if tree.exists():
        shutil.rmtree(tree)
    shutil.copytree(source, tree)
    path = tree / mutant["file"]
    text = path.read_text()
    count = text.count(mutant["from"])
    if count != 1:
        return mutant, "error", f"the text occurs {count} times in {mutant['file']}"
    path.write_text(text.replace(mutant["from"], mutant["to"]))
    for number, plusargs in enumerate(bench_runs(design)):
        log = tree / f"run{number}.log"
        result = run_bench(simulator, design, source, tree, plusargs, timeout, log)
        if result != "pass":
            return mutant, "caught", f"{' '.join(plusargs)}: {result}"
    return mutant, "survived", "every run passes"


def write_module(list_file, name, source_file, output, module):
    mutants = {mutant["id"]: mutant for mutant in tomllib.loads(pathlib.Path(list_file).read_text())["mutant"]}
    mutant = mutants[name]
    text = pathlib.Path(source_file).read_text()
    header = re.match(r"\s*module\s+(\w+)", text)
    if text.count(mutant["from"]) != 1 or not header:
        sys.exit(f"{name} does not apply to {source_file}")
    text = text.replace(mutant["from"], mutant["to"])
    text = text[:header.start(1)] + module + text[header.end(1):]
    pathlib.Path(output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(output).write_text(text)


def main():
    if sys.argv[1:2] == ["--module"] and len(sys.argv) == 7:
        write_module(*sys.argv[2:])
        return
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    list_file, design_file, source, work, jobs, timeout = sys.argv[1:split]
    simulator = sys.argv[split + 1:]
    mutants = tomllib.loads(pathlib.Path(list_file).read_text())["mutant"]
    design = json.loads(pathlib.Path(design_file).read_text())
    source = pathlib.Path(source)
    work = pathlib.Path(work)
    work.mkdir(parents=True, exist_ok=True)
    timeout = float(timeout)
    failed = False

    # the unmutated design first
    clean = work / "clean"
    clean.mkdir(exist_ok=True)
    for number, plusargs in enumerate(bench_runs(design)):
        result = run_bench(simulator, design, source, source, plusargs, timeout, clean / f"run{number}.log")
        print(f"clean {' '.join(plusargs)}: {result}", flush=True)
        if result != "pass":
            failed = True
    if failed:
        print("mutants: the unmutated design fails a run, so no mutant is judged")
        sys.exit(1)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(jobs)) as pool:
        futures = [pool.submit(try_mutant, mutant, simulator, design, source, work, timeout) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    counts = {"caught": 0, "proved": 0, "survived": 0, "error": 0}
    with open(work / "mutants.csv", "w") as table:
        table.write("id,file,verdict,detail\n")
        for mutant, verdict, detail in sorted(results, key=lambda result: result[0]["id"]):
            if verdict == "survived" and "proved_by" in mutant:
                verdict = "proved"
                detail = f"equivalent at the ports, proof {mutant['proved_by']}"
            counts[verdict] += 1
            table.write(f"{mutant['id']},{mutant['file']},{verdict},\"{detail}\"\n")
            print(f"{verdict:8s} {mutant['id']:22s} {detail}")
    print(f"mutants: {len(results)} in changed lines, {counts['caught']} caught, {counts['proved']} survived with "
          f"a proof, {counts['survived']} survived without one, {counts['error']} not applied")
    sys.exit(1 if counts["survived"] or counts["error"] else 0)


if __name__ == "__main__":
    main()

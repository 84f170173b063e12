#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

GATE_LINE = re.compile(r"^GATE (\S+) (\S+): (\d+) cycles closed, (\d+) open, (\d+) wrong, ([0-9.]+)% closed$")
TABLE_ROW = re.compile(r"^\s*`(MEM|REG)_GATE\(")
KINDS = {"MEM": "memory", "REG": "register"}


def log_name(run):
    return re.sub(r"[^a-zA-Z0-9=]", "_", run) + ".log"


def table_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = TABLE_ROW.match(line)
            if match:
                kind = KINDS[match[1]]
                rows[kind] = rows.get(kind, 0) + 1
    return rows


def judge(lines, status, rows, floors):
    gates = []
    for line in lines:
        match = GATE_LINE.match(line)
        if match:
            gates.append({"kind": match[1], "name": match[2], "closed": int(match[3]), "open": int(match[4]),
                          "wrong": int(match[5]), "share": float(match[6])})
    failed = {}
    if status != 0:
        failed["run"] = "exit status %d" % status
    if not any(line.startswith("BENCH PASS") for line in lines) or any("BENCH FAIL" in line for line in lines):
        failed["bench"] = next((line for line in lines if "BENCH FAIL" in line), "no BENCH PASS")
    found = {kind: sum(1 for gate in gates if gate["kind"] == kind) for kind in set(rows) | {g["kind"] for g in gates}}
    if found != rows:
        failed["edges"] = "GATE lines %s for table rows %s" % (found, rows)
    else:
        wrong = [gate for gate in gates if gate["wrong"]]
        if wrong:
            failed["edges"] = "%d gates with wrong edges, first %s (%d)" % (len(wrong), wrong[0]["name"],
                                                                             wrong[0]["wrong"])
    if floors is not None:
        low = [gate for gate in gates if gate["closed"] == 0 or gate["share"] < floors[gate["kind"]]]
        if not gates:
            failed["closing"] = "no GATE lines"
        elif low:
            failed["closing"] = "%d gates close on less than their floor, first %s (%.1f%%)" % (
                len(low), low[0]["name"], low[0]["share"])
    return gates, failed


def run_job(job, out, rows, floors):
    folder = os.path.join(out, job["set"])
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, log_name(job["run"]))
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(job["command"], shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                executable="/bin/bash").returncode
    job["seconds"] = time.monotonic() - start
    job["log"] = log
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    closing = job["kind"] in ("closing", "fault")
    job["gates"], job["failed"] = judge(lines, status, rows, floors if closing else None)
    return job


def never_opened(jobs):
    opened = {}
    for job in jobs:
        for gate in job["gates"]:
            opened[gate["name"]] = opened.get(gate["name"], 0) + gate["open"]
    return opened, [name for name, count in opened.items() if count == 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("jobs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--floor", action="append", default=[], metavar="KIND=PERCENT", required=True)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    rows = table_rows(args.table)
    if not rows:
        print("FAIL no gates in %s" % args.table)
        return 1
    floors = {}
    for item in args.floor:
        kind, _, value = item.partition("=")
        floors[kind] = float(value)
    if set(floors) != set(rows):
        print("FAIL floors given for %s, table has %s" % (sorted(floors), sorted(rows)))
        return 1

    # set|plusargs|kind|checks that must fail|command
    jobs = []
    with open(args.jobs) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("|", 4)
            if len(fields) != 5 or fields[2] not in ("edges", "closing", "fault"):
                print("FAIL unreadable job line: %s" % line.strip())
                return 1
            jobs.append({"set": fields[0], "run": fields[1], "kind": fields[2],
                         "expect": [name for name in fields[3].split(",") if name], "command": fields[4]})
    if not jobs:
        print("FAIL no jobs in %s" % args.jobs)
        return 1

    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        done = list(pool.map(lambda job: run_job(job, args.out, rows, floors), jobs))

    # A gate that the workload never opens must still open in some run of the
    # set, or its edge check has seen only a closed gate. A fault's set is the
    # workload alone, in which the frame queue gates never open, so the check
    # is made there only where the fault names it.
    sets = {}
    for job in done:
        sets.setdefault(job["set"], []).append(job)
    opened = {}
    set_lines = []
    for name, members in sets.items():
        opened[name], idle = never_opened(members)
        problem = None
        if len(opened[name]) != sum(rows.values()):
            problem = "%d gates seen in set %s for %d table rows" % (len(opened[name]), name, sum(rows.values()))
        elif idle:
            problem = "%d gates never open in set %s, first %s" % (len(idle), name, idle[0])
        faults = [job for job in members if job["kind"] == "fault"]
        if faults:
            for job in faults:
                if problem and "opening" in job["expect"]:
                    job["failed"]["opening"] = problem
        elif problem:
            set_lines.append("FAIL    opening %s: %s" % (name, problem))
        else:
            set_lines.append("pass    opening %s: all %d gates open in some of its %d runs" % (
                name, len(opened[name]), len(members)))

    unexpected = 0
    for job in done:
        failed = job["failed"]
        if job["kind"] == "fault":
            missed = [name for name in job["expect"] if name not in failed]
            verdict = "MISSED" if missed or not failed else "caught"
            detail = "; ".join("%s: %s" % (name, failed[name]) for name in failed) or "every check passes"
            if missed:
                detail += "; not caught by %s (%s)" % (", ".join(missed), job["log"])
        else:
            verdict = "FAIL" if failed else "pass"
            if failed:
                detail = "; ".join("%s: %s" % (name, failed[name]) for name in failed) + " (%s)" % job["log"]
            else:
                detail = "%d gates, none wrong" % len(job["gates"])
        unexpected += verdict in ("FAIL", "MISSED")
        print("%-7s %s %s (%.1f s): %s" % (verdict, job["set"], job["run"], job["seconds"], detail))
        if job["kind"] == "closing":
            print("closing floors %s, in percent of the cycles of each gate's input clock" % ", ".join(
                "%s %.1f%%" % (kind, floors[kind]) for kind in sorted(floors)))
            for gate in job["gates"]:
                low = gate["closed"] == 0 or gate["share"] < floors[gate["kind"]]
                print("  %-4s %-8s %-48s %5.1f%% closed (%d of %d), open in %d cycles of the set" % (
                    "LOW" if low else "ok", gate["kind"], gate["name"], gate["share"], gate["closed"],
                    gate["closed"] + gate["open"], opened[job["set"]][gate["name"]]))

    for line in set_lines:
        print(line)
        unexpected += line.startswith("FAIL")

    print("%d runs, %d not as expected" % (len(done), unexpected))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())

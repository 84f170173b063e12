#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

GATE_LINE = re.compile(r"^MEMGATE (\S+): (\d+) cycles closed, (\d+) open, (\d+) wrong, ([0-9.]+)% closed$")


def log_name(run):
    return re.sub(r"[^a-zA-Z0-9=]", "_", run) + ".log"


def table_rows(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.lstrip().startswith("`MEM_GATE("))


def judge(lines, status, rows, floor):
    gates = []
    for line in lines:
        match = GATE_LINE.match(line)
        if match:
            gates.append({"name": match[1], "closed": int(match[2]), "open": int(match[3]),
                          "wrong": int(match[4]), "share": float(match[5])})
    failed = {}
    if status != 0:
        failed["run"] = "exit status %d" % status
    if not any(line.startswith("BENCH PASS") for line in lines) or any("BENCH FAIL" in line for line in lines):
        failed["bench"] = next((line for line in lines if "BENCH FAIL" in line), "no BENCH PASS")
    if len(gates) != rows:
        failed["edges"] = "%d MEMGATE lines for %d gates in the table" % (len(gates), rows)
    else:
        wrong = [gate for gate in gates if gate["wrong"]]
        if wrong:
            failed["edges"] = "%d gates with wrong edges, first %s (%d)" % (len(wrong), wrong[0]["name"],
                                                                             wrong[0]["wrong"])
    if floor is not None:
        low = [gate for gate in gates if gate["closed"] == 0 or gate["share"] < floor]
        if not gates:
            failed["closing"] = "no MEMGATE lines"
        elif low:
            failed["closing"] = "%d gates close on less than %.1f%%, first %s (%.1f%%)" % (
                len(low), floor, low[0]["name"], low[0]["share"])
    return gates, failed


def run_job(job, out, rows, floor):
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
    job["gates"], job["failed"] = judge(lines, status, rows, floor if closing else None)
    return job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("jobs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--floor", type=float, required=True)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    rows = table_rows(args.table)
    if rows == 0:
        print("FAIL no gates in %s" % args.table)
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
        done = list(pool.map(lambda job: run_job(job, args.out, rows, args.floor), jobs))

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
            print("closing floor %.1f%% of the cycles of each gate's input clock" % args.floor)
            for gate in job["gates"]:
                low = gate["closed"] == 0 or gate["share"] < args.floor
                print("  %-4s %-56s %5.1f%% closed (%d of %d)" % ("LOW" if low else "ok", gate["name"], gate["share"],
                                                               gate["closed"], gate["closed"] + gate["open"]))

    print("%d runs, %d not as expected" % (len(done), unexpected))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())

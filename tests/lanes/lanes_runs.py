#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def log_name(run):
    return re.sub(r"[^a-zA-Z0-9=]", "_", run) + ".log"


def run_job(job, out):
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
    # a fault run is judged by the same rule and must fail it
    gates = [line for line in lines if line.startswith("GATES")]
    passed = (status == 0 and any(line.startswith("BENCH PASS") for line in lines)
              and not any("BENCH FAIL" in line for line in lines))
    if job["kind"] == "gate":
        passed = passed and len(gates) == job["lanes"]
    job["passed"] = passed
    job["gates"] = gates
    messages = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if messages:
        job["message"] = messages[0]
    elif status:
        job["message"] = "exit status %d" % status
    elif job["kind"] == "gate" and len(gates) != job["lanes"]:
        job["message"] = "%d GATES lines for %d lanes" % (len(gates), job["lanes"])
    else:
        job["message"] = ""
    return job


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("jobs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--parallel", type=int, default=3)
    args = parser.parse_args()

    # set|plusargs|kind|lanes|command
    jobs = []
    with open(args.jobs) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("|", 4)
            if len(fields) != 5:
                print("FAIL unreadable job line: %s" % line.strip())
                return 1
            jobs.append({"set": fields[0], "run": fields[1], "kind": fields[2], "lanes": int(fields[3]),
                         "command": fields[4]})
    if not jobs:
        print("FAIL no jobs in %s" % args.jobs)
        return 1

    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        done = list(pool.map(lambda job: run_job(job, args.out), jobs))

    failed = 0
    sets = []
    for job in done:
        if job["set"] not in sets:
            sets.append(job["set"])
        if job["kind"] in ("bench", "gate"):
            verdict = "pass" if job["passed"] else "FAIL"
            failed += not job["passed"]
            detail = "; ".join(job["gates"]) if job["passed"] else "%s, %s" % (job["log"], job["message"])
        elif job["kind"] == "fault":
            verdict = "caught" if not job["passed"] else "MISSED"
            failed += job["passed"]
            detail = job["message"] if not job["passed"] else "the run passes, %s" % job["log"]
        else:
            verdict = "finding"
            detail = "passes" if job["passed"] else "fails, %s" % job["message"]
        print("%-7s %s %s (%.1f s): %s" % (verdict, job["set"], job["run"], job["seconds"], detail))

    print()
    for name in sets:
        members = [job for job in done if job["set"] == name]
        passing = sum(job["passed"] for job in members)
        seconds = sum(job["seconds"] for job in members)
        print("set %s: %d of %d runs pass, %.1f s of wall time summed over its runs" % (name, passing, len(members), seconds))
    print("%d runs, %d not as expected" % (len(done), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

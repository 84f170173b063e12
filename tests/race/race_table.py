#!/usr/bin/env python3
"""Table of the locked bench's box-only reset parts against the race probe.

Reads the logs that `make bench-race` writes (one per part, seed and period,
named pPART_sSEED_PERIOD.log), each holding the bench's verdict line and the
probe's RACE line, and prints, for each period, how many runs passed and
failed with curve_ready rising before or after the register read's end.

It exits 1 where a run is not explained by the race: a log without a verdict
or without exactly one RACE line, a run that fails on the race's message with
the read ending first, or a run with curve_ready first that passes. With
--patched (the bench changed by read_beside_release.patch) it exits 1 where
a run fails on the race's message at all. Runs that fail on another message
are listed apart and do not fail the table.
"""
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RACE_MESSAGE = "the curve on offer was not taken as curve_ready rose"
NAME = re.compile(r"^p(\d+)_s(\d+)_([0-9.]+)\.log$")
PROBE = re.compile(r"^RACE core_release=(-?[0-9.]+) read_end=(-?[0-9.]+) "
                   r"ready_rise=(-?[0-9.]+) ready_minus_read_end=(-?[0-9.]+)$")


def main(folder, patched):
    logs = sorted(p for p in Path(folder).iterdir() if NAME.match(p.name))
    if not logs:
        print(f"bench-race: no logs in {folder}")
        return 1
    faults = []
    others = []
    counts = defaultdict(Counter)
    margins = defaultdict(list)
    for log in logs:
        part, seed, period = NAME.match(log.name).groups()
        lines = log.read_text(errors="replace").splitlines()
        passed = any(l.startswith("BENCH PASS") for l in lines)
        failed = any(l.startswith("BENCH FAIL") for l in lines)
        probes = [PROBE.match(l) for l in lines if l.startswith("RACE")]
        if passed == failed:
            faults.append(f"{log.name}: no single bench verdict")
            continue
        if len(probes) != 1 or probes[0] is None:
            faults.append(f"{log.name}: {len(probes)} probe lines, or one that does not parse")
            continue
        core_release, read_end, ready_rise, margin = map(float, probes[0].groups())
        ready_first = margin < 0.0
        errors = [l for l in lines if l.startswith("ERROR ")]
        race_error = bool(errors) and RACE_MESSAGE in errors[0]
        order = "curve_ready first" if ready_first else "read first"
        verdict = "pass" if passed else "FAIL"
        if failed and not race_error:
            others.append(f"{period} part {part} seed {seed}: {errors[0] if errors else 'no ERROR line'}")
            verdict = "FAIL (other)"
        elif race_error and patched:
            faults.append(f"{log.name}: the patched bench fails on the race's message ({margin:+.3f} ns)")
        elif race_error and not ready_first:
            faults.append(f"{log.name}: fails on the race's message with the read ending first ({margin:+.3f} ns)")
        elif passed and ready_first and not patched:
            faults.append(f"{log.name}: passes with curve_ready first ({margin:+.3f} ns)")
        counts[period][(verdict, order)] += 1
        margins[period].append((margin, core_release, read_end, ready_rise))

    print("period  runs  verdict       order               core release  read end ns     ready rise ns   rise - read end ns")
    for period in sorted(counts):
        m = margins[period]
        span = lambda i: f"{min(x[i] for x in m):6.3f} to {max(x[i] for x in m):6.3f}"
        first = True
        for (verdict, order), n in sorted(counts[period].items()):
            tail = f"  {span(1)}  {span(2)}  {span(3)}  {span(0)}" if first else ""
            print(f"{period:6}  {n:4}  {verdict:12}  {order:18}{tail}")
            first = False
    for line in others:
        print(f"other failure: {line}")
    for line in faults:
        print(f"FAIL {line}")
    print(f"bench-race: {len(logs)} runs, {len(faults)} unexplained")
    return 1 if faults else 0


if __name__ == "__main__":
    args = sys.argv[1:]
    patched = "--patched" in args
    args = [a for a in args if a != "--patched"]
    if len(args) != 1:
        print("usage: race_table.py [--patched] LOG_FOLDER")
        sys.exit(1)
    sys.exit(main(args[0], patched))

#!/usr/bin/env python3
"""Table of the locked bench's box-only reset parts against the race probe.

Reads the logs that `make bench-race` writes (one per part, seed and period,
named pPART_sSEED_PERIOD.log), each holding the bench's verdict line and the
probe's RACE line, and prints, for each period, how many runs passed and
failed with curve_ready rising before or after the end of the register read
that follows the configuration release.

The bench notes the curve on offer at the core release beside that read, so
the order of the two may no longer decide a run. It exits 1 where a run
fails on the race's message, whichever came first, and where a log has no
single verdict or not exactly one RACE line that parses. Runs that fail on
another message are counted and listed apart, and do not fail the table.
"""
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RACE_MESSAGE = "the curve on offer was not taken as curve_ready rose"
NAME = re.compile(r"^p(\d+)_s(\d+)_([0-9.]+)\.log$")
PROBE = re.compile(r"^RACE core_release=(-?[0-9.]+) read_end=(-?[0-9.]+) "
                   r"ready_rise=(-?[0-9.]+) ready_minus_read_end=(-?[0-9.]+)$")


def main(folder):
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
        race_error = any(RACE_MESSAGE in l for l in errors)
        order = "curve_ready first" if ready_first else "read first"
        verdict = "pass" if passed else "FAIL"
        if race_error:
            faults.append(f"{log.name}: fails on the race's message ({order}, {margin:+.3f} ns)")
            verdict = "FAIL (race)"
        elif failed:
            others.append(f"{period} part {part} seed {seed}: {errors[0] if errors else 'no ERROR line'}")
            verdict = "FAIL (other)"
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
    print(f"bench-race: {len(logs)} runs, {len(faults)} failing on the race or unread, "
          f"{len(others)} failing on other messages")
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: race_table.py LOG_FOLDER")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))

#!/usr/bin/env python3
# ------------------------------------------------------------------------
# branch_latency.py  Clock latency of the sinks on changed branches, before and after
# ------------------------------------------------------------------------
"""Compare two dumps of scripts/branch_latency.tcl (release 1.0.1 and the ECO).

Each sink present in both is listed with its rise arrival before and after
and the difference; sinks present only after (the new flops) are counted
and summarised by branch. A sink missing after, or a file without sinks,
fails.

    branch_latency.py BEFORE.tsv AFTER.tsv CORNER [--out TABLE.txt]
"""

import argparse
import sys


def read(path):
    rows = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"branch_latency.py: FAIL {path}:{number}: unread line")
            branch, pin, late, early = fields
            rows[pin] = (branch, float(late), float(early))
    if not rows:
        sys.exit(f"branch_latency.py: FAIL {path}: no sinks")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("corner")
    parser.add_argument("--out")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    missing = sorted(set(before) - set(after))
    if missing:
        sys.exit(f"branch_latency.py: FAIL {len(missing)} sinks of the start are gone: {missing[:5]}")
    lines = [f"clock arrival (rise, max) at the sinks under the changed branches, {args.corner}, in ps",
             f"{'branch':48s} {'sinks':>5s} {'before':>15s} {'after':>15s} {'change':>15s} {'new':>4s}"]
    branches = sorted({row[0] for row in after.values()})
    worst = 0.0
    for branch in branches:
        old = [pin for pin, row in before.items() if row[0] == branch]
        new = [pin for pin, row in after.items() if row[0] == branch and pin not in before]
        if not old:
            continue
        b = [before[pin][1] for pin in old]
        a = [after[pin][1] for pin in old]
        d = [y - x for x, y in zip(b, a)]
        worst = max(worst, max(abs(v) for v in d))
        lines.append(f"{branch:48s} {len(old):5d} {min(b):6.1f} to {max(b):6.1f} {min(a):6.1f} to {max(a):6.1f} "
                     f"{min(d):+6.1f} to {max(d):+6.1f} {len(new):4d}")
        if new:
            n = [after[pin][1] for pin in new]
            lines.append(f"{'  new flops on this branch':48s} {len(new):5d} {'':15s} {min(n):6.1f} to {max(n):6.1f}")
    lines.append(f"largest change at an existing sink: {worst:.1f} ps")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()

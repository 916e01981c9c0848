#!/usr/bin/env python3
"""Toggle rate of the banks' lookup index pins in two sign-off activity files.

Reads the activity that sign-off writes from its workload run
(build/signoff/LEVEL/activity/activity.tcl: for each net, transitions a
second and the share of time high) and prints, for each bank, the mean
transitions a cycle of its 13 lookup_index pins and of its lookup_valid pin,
at the 1.0 GHz clock. Used for release 1.5's figures before and after the
ECO (runs/release_20.rst).

    python3 scripts/index_toggles.py BEFORE/activity.tcl AFTER/activity.tcl
"""
import re
import sys

PERIOD_S = 1e-9


def load(path):
    activity = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"{path}: no activity lines read")
    return activity


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    for label, path in (("before", sys.argv[1]), ("after", sys.argv[2])):
        activity = load(path)
        means = []
        print(f"{label}: {path}")
        for bank in range(4):
            try:
                rates = [activity[f"u_bank{bank}.lookup_index[{bit}]"][0] * PERIOD_S for bit in range(13)]
                valid, high = activity[f"u_bank{bank}.lookup_valid"]
            except KeyError as missing:
                raise SystemExit(f"{path}: no activity for {missing}")
            means.append(sum(rates) / 13)
            print(f"  u_bank{bank} lookup_index {means[-1]:.3f} transitions a cycle a bit, "
                  f"lookup_valid {valid * PERIOD_S:.3f} a cycle, high {high:.3f} of the time")
        print(f"  all 52 index pins {sum(means) / 4:.3f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : estimated against extracted hold slack
# ============================================================================
"""usage: hold_correlation.py ESTIMATE.csv EXTRACTED.csv [LIMIT_PS]

Both files come from hold_correlation.tcl on the same netlist. The error of
an endpoint is its estimated slack less its extracted slack, so a positive
error is an estimate that is too kind. Endpoints whose extracted slack is
under LIMIT_PS (default 50) are counted.
"""

import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        return {row["endpoint"]: float(row["hold_slack_ps"]) for row in csv.DictReader(handle)}


def kind(endpoint):
    if endpoint.endswith("/SI"):
        return "scan input of a flop"
    if endpoint.endswith("/SE"):
        return "scan enable of a flop"
    if endpoint.startswith("u_slice"):
        return "slice input"
    if "/" not in endpoint:
        return "output port"
    return "other register input"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 50.0
    common = [name for name in extracted if name in estimate]
    if not common:
        sys.exit("hold_correlation: no endpoint in both files")
    missing = len(extracted) - len(common)

    groups = {}
    for name in common:
        if extracted[name] < limit:
            groups.setdefault(kind(name), []).append(estimate[name] - extracted[name])
    groups["all"] = [error for errors in groups.values() for error in errors]

    print(f"{len(common)} endpoints in both files, {missing} only extracted; "
          f"errors of those under {limit:g} ps extracted, in ps")
    print(f"{'endpoints':<24} {'count':>6} {'median':>8} {'p90':>8} {'p99':>8} {'max':>8}")
    for name in sorted(groups, key=lambda key: (key == "all", key)):
        errors = groups[name]
        if not errors:
            continue
        print(f"{name:<24} {len(errors):>6} {percentile(errors, 0.5):>8.1f} "
              f"{percentile(errors, 0.9):>8.1f} {percentile(errors, 0.99):>8.1f} {max(errors):>8.1f}")


if __name__ == "__main__":
    main()

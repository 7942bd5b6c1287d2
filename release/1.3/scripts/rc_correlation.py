#!/usr/bin/env python3
"""Estimated against sign-off slack on the 300 worst sign-off endpoints each way.

usage: rc_correlation.py SIGNOFF_SLACKS ESTIMATE_SLACKS...
"""
import statistics
import sys


def load(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as lines:
        for line in lines:
            kind, endpoint, slack = line.split()
            slacks[kind][endpoint] = float(slack)
    if not slacks["max"] or not slacks["min"]:
        sys.exit(f"{path}: no setup or no hold endpoints")
    return slacks


def main():
    reference = load(sys.argv[1])
    print("| parasitics | check | endpoints | mean | std. dev. | min | max |")
    print("|---|---|---|---|---|---|---|")
    for path in sys.argv[2:]:
        estimate = load(path)
        for kind in ("max", "min"):
            worst = sorted(reference[kind], key=reference[kind].get)[:300]
            differences = [estimate[kind][name] - reference[kind][name] for name in worst if name in estimate[kind]]
            if len(differences) < 200:
                sys.exit(f"{path}: only {len(differences)} of the 300 worst {kind} endpoints found")
            print(f"| {path} | {'setup' if kind == 'max' else 'hold'} | {len(differences)} | {statistics.mean(differences):+.3f} |"
                  f" {statistics.pstdev(differences):.3f} | {min(differences):+.3f} | {max(differences):+.3f} |")


if __name__ == "__main__":
    main()

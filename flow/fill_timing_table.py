"""Timing cost of the density fill: slack of every mode without and with fill in the extraction."""

import os
import sys

build = os.environ.get("FLOW_BUILD", "build/flow")
folder = os.path.join(build, "fill_timing")
checks = (("max", "slow", "setup, slow"), ("min", "fast", "hold, fast"), ("min", "slow", "hold, slow"))


def read(parasitics, mode):
    worst = {}
    endpoints = {}
    path = os.path.join(folder, f"{parasitics}.{mode}.txt")
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "worst" and len(fields) == 4:
                worst[fields[1], fields[2]] = float(fields[3])
            elif fields[0] == "endpoint" and len(fields) == 5:
                endpoints[fields[1], fields[2], fields[3]] = float(fields[4])
            else:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    if len(worst) != len(checks):
        sys.exit(f"{path}: {len(worst)} worst slacks, {len(checks)} expected")
    return worst, endpoints


rows = []
for mode in ("func", "mbist", "shift"):
    bare, bare_ends = read("final", mode)
    filled, filled_ends = read("final_filled", mode)
    for check, corner, label in checks:
        # the largest loss of an endpoint that both extractions list
        losses = [bare_ends[key] - filled_ends[key] for key in bare_ends
                  if key[:2] == (check, corner) and key in filled_ends]
        largest = f"{max(losses):.3f}" if losses else "-"
        rows.append((mode, label, bare[check, corner], filled[check, corner],
                     filled[check, corner] - bare[check, corner], largest, len(losses)))

print(f"{'mode':6s} {'check':12s} {'no fill':>9s} {'fill':>9s} {'change':>8s} {'largest loss':>13s} {'endpoints':>9s}")
for mode, label, before, after, change, largest, count in rows:
    print(f"{mode:6s} {label:12s} {before:9.3f} {after:9.3f} {change:8.3f} {largest:>13s} {count:9d}")

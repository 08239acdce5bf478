"""Per-layer wire capacitance fitted to a routed, extracted design.

Usage: python3 flow/fit_wire_rc.py ROUTED.def EXTRACTED.spef
"""

import collections
import re
import sys

import numpy as np

layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_lengths(path):
    """Routed length in um on each signal layer, per net, from the NETS section."""
    lengths = collections.defaultdict(lambda: np.zeros(len(layers)))
    in_nets = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+Metal(\d)\s+(.*)", text)
            if not match or "RECT" in match.group(2):
                continue
            layer = int(match.group(1)) - 1
            corners = []
            last_x = last_y = None
            for x, y in point.findall(match.group(2)):
                last_x = last_x if x == "*" else int(x)
                last_y = last_y if y == "*" else int(y)
                corners.append((last_x, last_y))
            for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                lengths[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
    return lengths


def extracted_totals(path):
    """Total capacitance of each net in fF."""
    names = {}
    capacitance = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total) * 1000.0
    return capacitance


lengths = routed_lengths(sys.argv[1])
capacitance = extracted_totals(sys.argv[2])

# nets of at least 5 um found in both files
shared = [net for net, length in lengths.items() if net in capacitance and length.sum() >= 5.0]
length_matrix = np.array([lengths[net] for net in shared])
cap_vector = np.array([capacitance[net] for net in shared])

cap_fit = np.linalg.lstsq(length_matrix, cap_vector, rcond=None)[0]

total = length_matrix.sum(axis=0)
print(f"nets fitted: {len(shared)} of {len(lengths)} routed")
print(f"mean extracted capacitance: {cap_vector.sum() / total.sum():.4f} fF/um")
print(f"{'layer':8} {'share':>6} {'fF/um':>8}")
for index, layer in enumerate(layers):
    print(f"{layer:8} {total[index] / total.sum():6.3f} {cap_fit[index]:8.4f}")

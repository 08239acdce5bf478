#!/usr/bin/env python3
"""Cycle walk of the transform bank schedule of the XTC canceller."""

import argparse
import sys

# butterfly pipeline, bank read request to bank write request
LATENCY = 10

# aux read request to data at the client, and client work before its writes
AUX_READ_LATENCY = 6
PROCESSING = 6

WORDS = 32
PERIODS = 8


def bank_xor(pair, word):
    return 2 * pair + (bin(word).count("1") & 1)


def bank_lowest_bit(pair, word):
    return 2 * pair + (word & 1)


BANK_RULES = {"xor": bank_xor, "lowest_bit": bank_lowest_bit}


class BankConflict(Exception):
    pass


# butterfly traffic

def word_distances(bitrev_in):
    # NB runs point distances 32..1, BN runs 1..32; the distance-1 stage
    # pairs words w and w^1 like the distance-2 stage
    natural = [16, 8, 4, 2, 1, 1]
    return natural[::-1] if bitrev_in else natural


def word_pairs(distance):
    return [(w, w + distance) for w in range(WORDS) if not w & distance]


def group_traffic(start, transforms, butterflies, bank_rule):
    """Bank accesses of one group: {cycle: [(bank, kind, tag)]} and its done cycle."""
    traffic = {}
    step = 1 if butterflies == 2 else 2
    stage_length = 16 * step
    active = [t for t in transforms if t is not None]

    # a stage reads what the same transform's previous stage wrote
    if len(active) == 2:
        assert (stage_length - step) + LATENCY + (step - 1) < 2 * stage_length, "pipeline longer than a stage"
    cycle = start
    last_write = start
    for stage in range(6):
        for slot, transform in enumerate(active):
            data_pair, scratch_pair, bitrev_in, name = transform
            read_pair, write_pair = (data_pair, scratch_pair) if stage % 2 == 0 else (scratch_pair, data_pair)
            distance = word_distances(bitrev_in)[stage]
            for index, (low, high) in enumerate(word_pairs(distance)):
                read_cycle = cycle + index * step
                write_cycle = read_cycle + LATENCY + (step - 1)
                for word in (low, high):
                    traffic.setdefault(read_cycle, []).append((bank_rule(read_pair, word), "bf_read", (name, stage, word)))
                    traffic.setdefault(write_cycle, []).append((bank_rule(write_pair, word), "bf_write", (name, stage, word)))
                last_write = max(last_write, write_cycle)
            cycle += stage_length

        # one transform alone waits for its own writes
        if len(active) == 1:
            cycle += LATENCY + step
    return traffic, last_write + 1


# auxiliary phases

class Phase:
    def __init__(self, name, client, reads, writes, deps):
        self.name = name
        self.client = client
        self.reads = list(reads)
        self.writes = list(writes)
        self.deps = deps
        self.started = None
        self.last_read = None
        self.done = None

    def pending(self, cycle):
        if self.reads:
            return [("read", bank) for bank in self.reads]
        if self.last_read is not None and cycle < self.last_read + AUX_READ_LATENCY + PROCESSING:
            return []
        return [("write", bank) for bank in self.writes]


def words_of(pair, bank_rule, count=WORDS):
    return [bank_rule(pair, w) for w in range(count)]


def build_tasks(periods, bank_rule):
    """Groups and aux phases of every period with the dependencies of the slot plan."""
    groups = {}
    phases = {}
    for n in range(periods):
        par_region = 2 + (n - 1) % 2
        groups[("G1", n)] = ([(0, 1, False, "A1"), (2, 3, False, "A2")], [("frame", n)])
        groups[("G2", n)] = ([(0, 1, False, "C1"), (2, 3, False, "C2")], [("grad", n - 1)])
        groups[("G3", n)] = ([(0, 1, False, "C3"), (2, 3, False, "R")], [("rep", n)])
        groups[("G4", n)] = ([(0, 1, True, "F1"), (2, 3, True, "F2")], [])
        groups[("G5", n)] = ([(0, 1, True, "F3"), (2, 3, False, "E")], [("sub", n)])
        del par_region

        phases[("upd3", n - 2)] = Phase("upd3", "binproc", words_of(0, bank_rule), [], [("G5", n - 1)])
        phases[("grad", n - 1)] = Phase("grad", "binproc", words_of(2, bank_rule),
                                        words_of(0, bank_rule) * 2 + words_of(2, bank_rule),
                                        [("G5", n - 1), ("upd12", n - 2)])
        phases[("rep", n)] = Phase("rep", "binproc", words_of(0, bank_rule) + words_of(2, bank_rule),
                                   words_of(2, bank_rule), [("G1", n), ("upd3", n - 2)])
        phases[("upd12", n - 1)] = Phase("upd12", "binproc", words_of(0, bank_rule) + words_of(2, bank_rule), [],
                                         [("G4", n)])
        phases[("sub", n)] = Phase("sub", "subtractor", words_of(2, bank_rule), words_of(2, bank_rule), [("G3", n)])
        phases[("frame", n + 1)] = Phase("frame", "framer", [], words_of(0, bank_rule) + words_of(2, bank_rule),
                                         [("rep", n)])
    phases[("frame", 0)] = Phase("frame", "framer", [], words_of(0, bank_rule) + words_of(2, bank_rule), [])
    return groups, phases


def run(butterflies, bank_rule=bank_xor, window=8, periods=PERIODS, verbose=False):
    groups, phases = build_tasks(periods, bank_rule)
    done = {}
    group_order = [(g, n) for n in range(periods) for g in ("G1", "G2", "G3", "G4", "G5")]
    client_order = {"binproc": [], "subtractor": [], "framer": []}
    for n in range(-2, periods + 1):
        for key in (("upd3", n - 2), ("grad", n - 1), ("rep", n), ("upd12", n - 1), ("sub", n), ("frame", n + 1)):
            if key in phases:
                client_order[phases[key].client].append(key)
    if ("frame", 0) in phases:
        client_order["framer"].insert(0, ("frame", 0))

    def is_done(key, cycle):
        if key[1] < 0:
            return True
        return key in done and done[key] <= cycle

    traffic = {}
    group_index = 0
    group_busy_until = 0
    starts = {}
    cycle = 0
    aux_counts = {"read": 0, "write": 0}
    limit = periods * 3000
    while group_index < len(group_order) or any(client_order.values()):
        if cycle > limit:
            raise RuntimeError("schedule does not finish")

        # next group once the engine is idle and its inputs are ready
        if group_index < len(group_order) and cycle >= group_busy_until:
            key = group_order[group_index]
            transforms, deps = groups[key]
            if all(is_done(d, cycle) for d in deps):
                new_traffic, finish = group_traffic(cycle, transforms, butterflies, bank_rule)
                for at, accesses in new_traffic.items():
                    traffic.setdefault(at, []).extend(accesses)
                starts[key] = cycle
                done[key] = finish
                group_busy_until = finish
                group_index += 1

        # butterflies own their banks this cycle
        accesses = traffic.get(cycle, [])
        busy = set()
        for bank, kind, tag in accesses:
            if bank in busy:
                raise BankConflict("cycle %d: bank %d asked twice (%s)" % (cycle, bank, tag))
            busy.add(bank)

        # aux clients in fixed order, the order is free
        reads_left = 1
        writes_left = 2
        for client in ("subtractor", "binproc", "framer"):
            queue = client_order[client]
            if not queue:
                continue
            phase = phases[queue[0]]
            if phase.started is None:
                if not all(is_done(d, cycle) for d in phase.deps):
                    continue
                phase.started = cycle
            for index, (kind, bank) in enumerate(phase.pending(cycle)[:window]):
                if bank in busy:
                    continue
                if kind == "read" and reads_left == 0:
                    continue
                if kind == "write" and writes_left == 0:
                    continue
                busy.add(bank)
                aux_counts[kind] += 1
                traffic.setdefault(cycle, []).append((bank, "aux_" + kind, phase.name))
                if kind == "read":
                    reads_left -= 1
                    phase.reads.remove(bank)
                    phase.last_read = cycle
                else:
                    writes_left -= 1
                    phase.writes.remove(bank)
                break
            if not phase.reads and not phase.writes:
                tail = AUX_READ_LATENCY + PROCESSING if phase.name.startswith("upd") else 2
                done[queue[0]] = cycle + tail
                queue.pop(0)
        cycle += 1

    # one block period in steady state
    period_starts = [starts[("G1", n)] for n in range(periods)]
    intervals = [b - a for a, b in zip(period_starts, period_starts[1:])]
    if verbose:
        print("  G1 starts:", period_starts)
        last = periods - 2
        for g in ("G1", "G2", "G3", "G4", "G5"):
            print("  %s(%d) start %d done %d" % (g, last, starts[(g, last)], done[(g, last)]))
    return max(intervals[2:]), aux_counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=int, default=8, help="requests an aux client may choose from")
    parser.add_argument("-v", "--verbose", action="store_true")
    options = parser.parse_args()

    for butterflies in (2, 1):
        cycles, counts = run(butterflies, window=options.window, verbose=options.verbose)
        print("BUTTERFLIES=%d: %d cycles per block (aux reads %d, writes %d over %d periods)"
              % (butterflies, cycles, counts["read"], counts["write"], PERIODS))

    try:
        run(2, bank_rule=bank_lowest_bit)
    except BankConflict as conflict:
        print("bank = lowest word bit fails: %s" % conflict)
    else:
        print("bank = lowest word bit passed, which it must not")
        sys.exit(1)


if __name__ == "__main__":
    main()

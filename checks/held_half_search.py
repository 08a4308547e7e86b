#!/usr/bin/env python3
"""Write buffer occupancy of release 4.0's level buffer under the top's schedule.

A cycle model of one partition's level buffer port logic (qte_level_buffer.sv:
write pointer, read-out counter, held odd half, join register and each lane's
write buffer count; no data), driven the way the top drives a partition: each
block is g idle input edges, a cut-short head of k pairs, then either a whole
macroblock or nothing. A macroblock is read on lane 0 of this partition or by
another partition; its read-out reaches the input register 209 edges after
its first pair, as the plan's latency schedule gives. Lane 1 is the mirror
image of lane 0, and a read-out on it only leaves lane 0's port free.

The search visits every state that such blocks reach, for the RTL and with
survivor 98 (held_lane loads 1 at the final read) or 103 (held_pair loads on
every edge) put in, and prints the peak occupancy of a write buffer and any
overflow. States that differ only in what no later edge can read count as
one, so the search ends.

  checks/held_half_search.py GAPS HEADS [MUTANT...] [--none-blocks]
  checks/held_half_search.py --selftest
"""

import argparse
import sys
from collections import deque

PAIRS = 192
WORDS = 512
DEPTH = 2
WRITE_DELAY = 4      # a pair in the input register at edge E is written at edge E + 4
READ_DELAY = 210     # the read-out of a macroblock whose pair 0 entered at edge S starts at S + 210
REACH = PAIRS        # the most pairs that can enter before a running read-out's final read


class LevelBuffer:
    """Port state of one partition's level buffer, as the RTL updates it."""

    FIELDS = ("wa", "reads_left", "next_address", "lane_q", "held_valid", "held_lane", "held_pair",
              "odd_lane", "join", "count")

    def __init__(self, mutant):
        self.mutant = mutant
        self.wa = 0
        self.reads_left = 0
        self.next_address = 0
        self.lane_q = 0
        self.held_valid = False
        self.held_lane = 0
        self.held_pair = 0
        self.odd_lane = 0          # the lane whose pair the odd half register truly holds
        self.join = [False, False]
        self.count = [0, 0]
        self.events = set()
        self.peak = 0

    def copy(self):
        other = LevelBuffer(self.mutant)
        for name in self.FIELDS:
            value = getattr(self, name)
            setattr(other, name, list(value) if isinstance(value, list) else value)
        other.peak = self.peak
        return other

    def edge(self, write, start, lane, base):
        read_busy = start or self.reads_left != 0
        read_lane = lane if start else self.lane_q
        read_address = base if start else self.next_address
        held_written = write and self.wa == self.held_pair
        reuse = (start and base % 2 == 1 and self.held_valid and not held_written
                 and self.held_lane == lane and self.held_pair == base)
        final_read = read_busy and not start and self.reads_left == 1 and read_address % 2 == 0
        read_word = read_busy and ((not reuse) if start else read_address % 2 == 0)
        even_arrives = write and self.wa % 2 == 0
        odd_arrives = write and self.wa % 2 == 1
        if reuse:
            self.events.add("reuse")
            if lane != self.odd_lane:
                self.events.add("held half of the other lane put out")
        written_alone = [False, False]
        count = list(self.count)
        for port in (0, 1):
            reading = read_word and read_lane == port
            pop = not reading and self.count[port] != 0
            push = odd_arrives and (reading or self.count[port] != 0)
            written_alone[port] = (not reading and self.count[port] == 0 and not odd_arrives
                                   and self.join[port] and not even_arrives)
            if push and not pop and self.count[port] == DEPTH:
                self.events.add("overflow")
            count[port] += (push and not pop) - (pop and not push)
        if write:
            self.wa = (self.wa + 1) % WORDS
        if start:
            self.reads_left = PAIRS - 1
        elif self.reads_left:
            self.reads_left -= 1
        if read_busy:
            self.next_address = (read_address + 1) % WORDS
        if start:
            self.lane_q = lane
        if final_read:
            self.held_valid = True
        elif start or held_written:
            self.held_valid = False
        if final_read or self.mutant == "103":
            self.held_pair = (read_address + 1) % WORDS
        if final_read:
            self.held_lane = 1 if self.mutant == "98" else self.lane_q
            self.odd_lane = self.lane_q
        if even_arrives:
            self.join = [True, True]
        elif odd_arrives:
            self.join = [False, False]
        else:
            self.join = [self.join[p] and not written_alone[p] for p in (0, 1)]
        self.count = count
        self.peak = max(self.peak, *count)


class Partition:
    """The level buffer and the writes and read-outs on their way to it."""

    def __init__(self, mutant):
        self.buffer = LevelBuffer(mutant)
        self.writes = []     # edges still to go, one a pending pair
        self.reads = []      # (edges still to go, lane, base)

    def copy(self):
        other = Partition.__new__(Partition)
        other.buffer = self.buffer.copy()
        other.writes = list(self.writes)
        other.reads = list(self.reads)
        return other

    def input_edge(self, pair, read_lane=None):
        """One edge of the input register: a pair or none; a pair that starts
        a macroblock read on read_lane of this partition brings its read-out."""
        if pair:
            self.writes.append(WRITE_DELAY)
            if read_lane is not None:
                base = (self.buffer.wa + len(self.writes) - 1) % WORDS
                self.reads.append((READ_DELAY, read_lane, base))
        write = bool(self.writes) and self.writes[0] == 1
        start, lane, base = (1, self.reads[0][1], self.reads[0][2]) if self.reads and self.reads[0][0] == 1 \
            else (0, 0, 0)
        self.buffer.edge(write, start, lane, base)
        if write:
            self.writes.pop(0)
        if start:
            self.reads.pop(0)
        self.writes = [w - 1 for w in self.writes]
        self.reads = [(o - 1, l, b) for o, l, b in self.reads]

    def block(self, gap, head, what):
        """what: 0 or 1 for a macroblock read on that lane here, 'other' for
        one read by another partition, 'none' for no macroblock"""
        for _ in range(gap):
            self.input_edge(False)
        for _ in range(head):
            self.input_edge(True)
        if what != "none":
            for index in range(PAIRS):
                self.input_edge(True, what if index == 0 and what in (0, 1) else None)

    def key(self):
        """What later edges can still read: addresses only as the comparisons
        that the RTL makes with them"""
        b = self.buffer
        busy = b.reads_left != 0
        incoming = (b.wa + len(self.writes)) % WORDS          # the next pair's address
        left = (b.next_address + b.reads_left) % WORDS if busy else None   # held pair of the running read-out

        def ahead(address):
            if address is None:
                return -1
            distance = (address - incoming) % WORDS
            return distance if distance <= REACH else -1

        reads = []
        previous = None
        for offset, lane, base in self.reads:
            reads.append((offset, lane, base % 2, b.held_valid and base == b.held_pair,
                          base == (b.next_address + 1) % WORDS, busy and base == left,
                          previous is not None and base == (previous + PAIRS) % WORDS))
            previous = base
        last = (self.reads[-1][2] + PAIRS) % WORDS if self.reads else None
        return (b.wa % 2, b.reads_left, b.next_address % 2 if busy else 0, b.lane_q if busy else 0,
                b.held_valid, b.held_lane if b.held_valid else 0, b.odd_lane if b.held_valid else 0,
                ahead(b.held_pair) if b.held_valid else -2, ahead((b.next_address + 1) % WORDS),
                ahead(left), ahead(last), tuple(b.join), tuple(b.count), tuple(self.writes), tuple(reads))


def search(mutant, gaps, heads, none_blocks, limit):
    whats = [0, "other"] + (["none"] if none_blocks else [])
    blocks = [(g, k, w) for g in gaps for k in heads for w in whats if not (w == "none" and g == 0 and k == 0)]
    start = Partition(mutant)
    for _ in range(10):
        start.input_edge(False)
    seen = {start.key()}
    queue = deque([(start, ())])
    found = {}
    peak = 0
    while queue:
        state, path = queue.popleft()
        for block in blocks:
            after = state.copy()
            after.buffer.events = set()
            after.block(*block)
            peak = max(peak, after.buffer.peak)
            for event in after.buffer.events:
                found.setdefault(event, path + (block,))
            key = after.key()
            if key in seen:
                continue
            seen.add(key)
            if len(seen) > limit:
                return found, peak, len(seen), False
            queue.append((after, path + (block,)))
    return found, peak, len(seen), True


def run(mutant, blocks):
    partition = Partition(mutant)
    for block in blocks:
        partition.block(*block)
    for _ in range(READ_DELAY + PAIRS + 10):
        partition.input_edge(False)
    return partition.buffer.peak, partition.buffer.events


def selftest():
    """Known sequences: the search must see the reuse, the survivors' effects
    and an overflow"""
    failures = []
    odd = [(0, 1, 0)]                           # a one-pair head, then a macroblock on lane 0 at base 1
    cases = [
        ("none", odd + [(2, 0, 0)], 1, {"reuse"}),
        ("103", odd + [(2, 0, 0)], 1, set()),
        ("103", odd + [(0, 0, 0)], 1, {"reuse"}),
        ("98", odd + [(2, 0, 1)], 1, {"reuse", "held half of the other lane put out"}),
        ("98", odd + [(0, 0, 0)] * 3, 3, {"overflow"}),
        ("none", odd + [(0, 0, 0)] * 3, 1, {"reuse"}),
    ]
    for mutant, blocks, peak, events in cases:
        got_peak, got_events = run(mutant, blocks)
        if got_peak != peak or got_events != events:
            failures.append(f"{mutant} {blocks}: peak {got_peak}, events {sorted(got_events)}, "
                            f"expected {peak} and {sorted(events)}")
    # The search itself must find the overflow of survivor 98
    found, _, _, complete = search("98", [0], [0, 1], False, 20000)
    if "overflow" not in found:
        failures.append(f"the search of survivor 98 finds no overflow (complete {complete})")
    for failure in failures:
        print("FAIL", failure)
    print("selftest:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gaps", nargs="?", help="idle edges before a head, comma separated")
    parser.add_argument("heads", nargs="?", help="pairs of a cut-short head, comma separated")
    parser.add_argument("mutants", nargs="*", default=["none", "98", "103"])
    parser.add_argument("--none-blocks", action="store_true", help="also blocks of a gap and a head alone")
    parser.add_argument("--limit", type=int, default=200000, help="states at most")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.gaps or not args.heads:
        parser.error("give GAPS and HEADS")
    gaps = [int(x) for x in args.gaps.split(",")]
    heads = [int(x) for x in args.heads.split(",")]
    status = 0
    for mutant in args.mutants:
        found, peak, states, complete = search(mutant, gaps, heads, args.none_blocks, args.limit)
        print(f"{mutant}: {states} states{'' if complete else ', search cut short'}, peak occupancy {peak}")
        for event, path in sorted(found.items()):
            print(f"  {event}, first after {len(path)} blocks: {list(path)}")
        if not complete:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

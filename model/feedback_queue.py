#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spacing", type=int, default=44, help="clk_core cycles between table accesses")
parser.add_argument("--cycles", type=int, default=400, help="longest window searched")
parser.add_argument("--miss", action="store_true", help="one extra operand miss, as before the first flag")
parser.add_argument("--hold-while-ready", action="store_true", help="hold the head in every ready cycle")
parser.add_argument("--drop-at-access", action="store_true", help="drop the kept operands at every access")
parser.add_argument("--max-delay", type=int, default=24)
parser.add_argument("--max-entries", type=int, default=8)
args = parser.parse_args()

SPACING = args.spacing


# words that the contract lets arrive in any L consecutive cycles
def arrivals(length):
    return 8 * (length // 16) + min(length % 16, 8)


def cycles_for(count):
    length = 0
    while arrivals(length) < count:
        length += 1
    return length


# State of a queue that always holds a word, after the first flagged write, so that every head
# needs its operands: (operands, segment in cycle 0, 1, 2, 3, table phase, cycles since the last
# access, pending recycles falling due in 0, 1 and 2 cycles, spare miss).
# Table phases: idle, requested (tbl_req high, access not started), and the three cycles after
# the access before tbl_req falls.
def successors(state):
    operands, cycle0, cycle1, cycle2, cycle3, phase, since, due0, due1, due2, miss = state
    result = []
    phases = [phase]
    if phase == "idle" and since >= SPACING:
        phases.append("requested")
    for phase_now in phases:
        requested = phase_now in ("requested", "started", "acknowledged")
        drained = not (cycle0 or cycle1 or cycle2 or cycle3)
        ready = phase_now == "requested" and drained
        pending = due0 or due1 or due2
        start = ready and not pending
        if args.hold_while_ready:
            held = ready
        else:
            held = ready and (due0 or start)
        # a write-back in this cycle may or may not be to the head's bank
        for bank_busy in ((False, True) if cycle3 else (False,)):
            write = operands and not held and not bank_busy
            read = not cycle0 and not start
            if args.drop_at_access:
                kept = (not write) and operands and not start
            else:
                kept = (not write) and operands
            immediate_possible = not cycle0 and not (cycle1 or cycle2) and not due0
            can_arm = write and not immediate_possible
            for arm in ((False, True) if can_arm else (False,)):
                for cancel1 in ((False, True) if due1 else (False,)):
                    for cancel2 in ((False, True) if due2 else (False,)):
                        line = (due1 and not cancel1, due2 and not cancel2, arm)
                        for issue in ((False, True) if (not cycle0 and not requested) else (False,)):
                            if phase_now == "requested":
                                next_phase, next_since = ("started", 1) if start else ("requested", since)
                            elif phase_now == "started":
                                next_phase, next_since = "acknowledged", 2
                            elif phase_now == "acknowledged":
                                next_phase, next_since = "gap", 3
                            elif phase_now == "gap":
                                next_phase, next_since = "idle", 4
                            else:
                                next_phase, next_since = "idle", min(since + 1, SPACING)
                            for use_miss in ((False, True) if miss else (False,)):
                                successor = ((read or kept) and not use_miss, issue, cycle0, cycle1, cycle2,
                                             next_phase, next_since) + line + (miss and not use_miss,)
                                result.append((int(write), successor))
    return result


# reachable states
starts = {(operands, False, False, False, False, "idle", SPACING, False, False, False, args.miss)
          for operands in (False, True)}
seen = set(starts)
work = list(starts)
while work:
    state = work.pop()
    for _, successor in successors(state):
        if successor not in seen:
            seen.add(successor)
            work.append(successor)
states = sorted(seen, key=str)

# fewest writes in any L cycles with a word queued, from any reachable state
fewest = {state: 0 for state in states}
least = [0]
for length in range(1, args.cycles + 1):
    fewest = {state: min(write + fewest[successor] for write, successor in successors(state)) for state in states}
    least.append(min(fewest.values()))

# the k-th word of a busy period is written once least(L) reaches k, two cycles after the first arrival
delay = 0
for count in range(1, 41):
    length = next(length for length in range(args.cycles + 1) if least[length] >= count)
    delay = max(delay, length - cycles_for(count) + 2)
entries = max(arrivals(length + 1) - least[length] for length in range(args.cycles))
longest_gap = max(length for length in range(args.cycles + 1) if least[length] == 0)
tail = max(arrivals(length + 1) - least[length] for length in range(args.cycles // 2, args.cycles))

print(f"{len(states)} states, spacing {SPACING}, {args.cycles} cycles")
print(f"longest run without a write: {longest_gap} cycles")
print(f"delay from arrival to write: at most {delay} cycles")
print(f"queue occupancy: at most {entries} entries, {tail} in the second half of the window")

if delay > args.max_delay or entries > args.max_entries:
    print("FAIL: the bound of the contract is exceeded")
    sys.exit(1)
print("PASS")

#!/usr/bin/env python3
"""Live entries of the bank's write queue in every reachable state of its counters."""

from collections import deque

SLOTS = 6
SCRUB_DEPTH = 4
HISTORY = 5


# Step the queue's counters by one cycle, as the bank's write queue counts
# them: the pins of cycles c-5 to c-1 decide the enqueue, the compare and the
# free slot of cycle c, and each written entry stays two cycles
def successors(state):
    count, written_last, written_before, waiting_flag, pins = state
    enqueue = pins[0] == "write"
    write = waiting_flag and pins[-1] == "idle"
    after_drop = count - written_before
    waiting = after_drop - (written_last + write)
    if enqueue and (after_drop == SLOTS or waiting >= SCRUB_DEPTH):
        return None
    common = (after_drop + enqueue, int(write), written_last, int(enqueue or waiting != 0))
    return [common + (pins[1:] + (pin,),) for pin in ("idle", "lookup", "write")]


def main():
    start = (0, 0, 0, 0, ("idle",) * HISTORY)
    seen = {start}
    pending = deque([start])
    most_live = 0
    most_at_compare = 0
    pruned = 0
    print("walking the queue's counter states from reset, for any pattern of requests")
    while pending:
        state = pending.popleft()
        count, pins = state[0], state[4]
        most_live = max(most_live, count)
        if pins[-3] != "idle":
            most_at_compare = max(most_at_compare, count)
        following = successors(state)
        if following is None:
            pruned += 1
            continue
        for other in following:
            if other not in seen:
                seen.add(other)
                pending.append(other)
    print(f"{len(seen)} states, {pruned} left out where the bank's queue or scrub store assertion fires")
    print(f"most live entries in any cycle: {most_live}")
    print(f"most live entries in a cycle in which a lookup compares against the history: {most_at_compare}")


main()

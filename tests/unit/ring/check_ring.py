#!/usr/bin/env python3
"""Compare a ring unit trace with the ring model.

The trace holds the ring pins at every ring clock edge and the pixel-side
events. Ring bytes go through the model's node cycle by cycle. The clock
domain crossings are not timed by the model, so wherever an event follows
another within SETTLE_NS the checker keeps every state the crossings can have
reached by then and drops those that disagree with what the bench saw.
"""

import copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ring  # noqa: E402

# Longest time for a crossing to finish all its work after an event
SETTLE_NS = 300.0

# Reset settling at the start of the trace, in ring clocks
STARTUP_RING_CLOCKS = 4


def own_count_of(index):
    return (index * 0x2F1B + 0x41C3) & 0xFFFFFF


class BenchHistogram(ring.Histogram):
    def fetch(self, index):
        return own_count_of(index)


class Candidate:
    def __init__(self):
        self.block = ring.RingBlock(histogram=BenchHistogram(), settled=False)
        self.node = ring.RingNode(self.block)
        self.expected_out = None
        self.work_time = 0.0

    def key(self):
        node = self.node
        node_state = (node.position, node.target, node.read_frame, node.address, node.high,
                      node.value, tuple(node.alignment))
        return (self.block.signature(), node_state, self.expected_out)


def free_steps(block):
    # Bin accesses are driven by what the bench saw, never assumed
    return [name for name in block.enabled_steps() if name != "serve"]


def reachable(candidate):
    """Every state the crossings can be in, from none to all of their steps."""
    found = {candidate.key(): candidate}
    frontier = [candidate]
    while frontier:
        current = frontier.pop()
        for name in free_steps(current.block):
            successor = copy.deepcopy(current)
            successor.block.step(name)
            key = successor.key()
            if key not in found:
                found[key] = successor
                frontier.append(successor)
    return list(found.values())


def settle_fully(candidate):
    steps = free_steps(candidate.block)
    while steps:
        candidate.block.step(steps[0])
        steps = free_steps(candidate.block)
    return "serve" not in candidate.block.enabled_steps()


def advance(candidates, time):
    result = {}
    for candidate in candidates:
        if not candidate.block.enabled_steps():
            options = [candidate]
        elif time - candidate.work_time >= SETTLE_NS:
            options = [candidate] if settle_fully(candidate) else []
        else:
            options = reachable(candidate)
        for option in options:
            key = option.key()
            if key in result:
                result[key].work_time = max(result[key].work_time, option.work_time)
            else:
                result[key] = option
    return list(result.values())


def apply_event(candidates, time, event):
    """Apply event(candidate) to each candidate; it returns False to drop the candidate."""
    kept = []
    for candidate in candidates:
        before = candidate.block.signature()
        if event(candidate) is False:
            continue
        if candidate.block.signature() != before and candidate.block.enabled_steps():
            candidate.work_time = time
        kept.append(candidate)
    return kept


def parse(path):
    events = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            events.append((float(fields[1]) / 1000.0, number, fields[0], fields[2:]))
    events.sort(key=lambda item: (item[0], item[1]))
    return events


def check(path):
    events = parse(path)
    if not events or events[-1][2] != "end":
        print(f"FAIL: trace {path} is empty or incomplete")
        return False

    candidates = [Candidate()]
    ring_lines = 0
    counts = {}
    widest = 1
    history = []

    for time, number, kind, fields in events:
        history = (history + [f"{number}: {kind} {time:.3f} {' '.join(fields)}"])[-12:]
        counts[kind] = counts.get(kind, 0) + 1
        if any("x" in field or "z" in field for field in fields[:1] if kind != "ring"):
            continue
        candidates = advance(candidates, time)

        if kind == "ring":
            ring_lines += 1
            values = [int(field) if field.isdigit() else None for field in fields]
            rst_n, valid, start, data, out_valid, out_start, out_data = values
            startup = ring_lines <= STARTUP_RING_CLOCKS

            def ring_event(candidate):
                if candidate.expected_out is not None and not startup:
                    want_valid, want_start, want_data = candidate.expected_out
                    if (out_valid, out_start) != (want_valid, want_start):
                        return False
                    if want_data is not None and out_data != want_data:
                        return False
                candidate.expected_out = candidate.node.clock(rst_n, valid, start, data)

            candidates = apply_event(candidates, time, ring_event)
        elif kind == "prst":
            if fields[0] == "0":
                candidates = apply_event(candidates, time, lambda c: c.block.pixel_reset_begin())
            else:
                candidates = apply_event(candidates, time, lambda c: c.block.pixel_reset_end())
        elif kind == "sof":
            def frame_start(candidate):
                candidate.block.sof()

            candidates = apply_event(candidates, time, frame_start)
        elif kind == "cfg":
            observed = ring.unpack_config(int(fields[0], 16))
            candidates = apply_event(candidates, time, lambda c: c.block.active == observed)
        elif kind == "status":
            values = ring.unpack_status(int(fields[0], 16))
            candidates = apply_event(candidates, time, lambda c: c.block.set_status(**values))
        elif kind == "hreq":
            op, index, data = (int(field) for field in fields)

            def serve(candidate):
                block = candidate.block
                if "serve" not in block.enabled_steps():
                    return False
                if block.access_op != op or block.hist_index != index:
                    return False
                if op == ring.ACCESS_WRITE and block.access_data != data:
                    return False
                block.step("serve")

            candidates = apply_event(candidates, time, serve)
        elif kind == "go":
            cut = int(fields[0])

            def go(candidate):
                block = candidate.block
                if "serve" not in block.enabled_steps():
                    return False
                if block.access_op != ring.ACCESS_GO or block.access_data != cut:
                    return False
                block.step("serve")

            candidates = apply_event(candidates, time, go)
        elif kind == "end":
            pass
        else:
            print(f"FAIL: unknown trace line {number}: {kind}")
            return False

        if not candidates:
            print(f"FAIL: the trace departs from the model at line {number} ({time:.3f} ns)")
            print("last events:")
            for item in history:
                print("  " + item)
            return False
        widest = max(widest, len(candidates))

    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"checked {summary}; at most {widest} model states at once")
    print("RING CHECK PASS")
    return True


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_ring.py TRACE")
        sys.exit(2)
    sys.exit(0 if check(sys.argv[1]) else 1)

#!/usr/bin/env python3
"""Stimulus of the owed-build probe (tests/probe/owed_build.sh).

Frames P, A and B are those of the bench case rewrite_overlap: B's vi_sof comes during A's
rewrite and B's line timer ends before that rewrite has. Frame C, four lines at T = 300,
comes a given number of clocks after B's frame end. The linked variant follows
linked_overlap. The frame-level model cannot give this stimulus its expected output (it
refuses a vi_sof whose outcome depends on when a rewrite ended), so the files carry no
expected lines or reads and the bench's mismatches are ignored: the probe's events are
the result.
"""

import argparse
import pathlib
import sys
import types

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases as g  # noqa: E402


def base(name, linked):
    case = g.Case(name, 14)
    if linked:
        case.configure(case.clock - 700, commit=False, linked=1, filter_strength=256)
        start = case.frame(g.grey(200, 2, 32), 78, start=1300)
        case.write(g.COMMIT, 1, start + 300)
    else:
        case.configure(case.clock - 600, filter_strength=256)
        case.frame(g.grey(200, 2, 32), 78, start=1300)
    case.frame(g.grey(900, 2, 32), 78, start=4626)
    return case, case.frame_end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--linked", action="store_true")
    parser.add_argument("--c-offset", type=int, help="C's vi_sof, in clocks after B's frame end")
    parser.add_argument("--b-offset", type=int, default=603, help="B's vi_sof, in clocks after A's frame end")
    parser.add_argument("--b-lines", type=int, default=2, help="B's lines")
    parser.add_argument("--b-width", type=int, default=16, help="B's valid pixels a line")
    parser.add_argument("--b-period", type=int, default=32, help="B's line period T")
    args = parser.parse_args()

    case, end_a = base(args.name, args.linked)
    if args.linked:
        case.read(g.STATUS, end_a + 620)
        case.write(g.ring.ADDR_LINK_GO, 0)
        pins = g.itm.ring_pins(case.stimulus.ring)
        go = g.itm.pix_clock_of_ring(len(pins) - g.ring.RING_LATENCY - 1 + 2)
        case.frame(g.grey(584, 2, 16), 32, start=go + g.LINK_GO_OVERLAP)
    else:
        case.frame(g.grey(584, args.b_lines, args.b_width), args.b_period, start=end_a + args.b_offset)
    end_b = case.frame_end()
    if args.c_offset is not None:
        # SHORT_BLANK, set by B's vi_sof, is cleared before C comes
        case.read(g.STATUS, end_b + 300)
        case.write(g.STATUS, 1 << g.ring.STATUS_SHORT_BLANK)
        case.read(g.STATUS)
        case.frame(g.grey(700, 4, 16), 300, start=end_b + args.c_offset)
    case.stimulus.end = case.clock + 8000
    args.out.mkdir(parents=True, exist_ok=True)
    g.write_case(args.out, case, types.SimpleNamespace(lines=[], reads=[], ignore=[]))
    print(f"{args.name}: E_A {end_a} E_B {end_b}")


if __name__ == "__main__":
    main()

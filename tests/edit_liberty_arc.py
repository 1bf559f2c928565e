#!/usr/bin/env python3
"""Move one scalar arc of a timing model in place, for the hand-off check's failure case."""

import re
import sys
from pathlib import Path


def main():
    path, pin, timing_type, table, shift = sys.argv[1:6]
    text = Path(path).read_text()
    start = text.index(f'pin("{pin}")')
    timing = re.compile(rf'timing_type : {timing_type};.*?{table}\(scalar\) {{\s*values\("([-\d.]+)"\)', re.S)
    match = timing.search(text, start)
    if not match or text.find('pin("', start + 1, match.start()) != -1:
        sys.exit(f"{path}: no scalar {table} of {timing_type} on {pin}")
    value = float(match.group(1)) + float(shift)
    Path(path).write_text(text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):])
    print(f"{path}: {pin} {timing_type} {table} from {match.group(1)} to {value:.5f}")


if __name__ == "__main__":
    main()

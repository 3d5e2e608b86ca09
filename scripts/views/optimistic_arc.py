#!/usr/bin/env python3
# =============================================================================
# optimistic_arc.py : copy of a view with one arc made optimistic
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy of a Liberty view with one hold arc made optimistic")
    parser.add_argument("view", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--by", type=float, default=0.1, help="ns taken off the hold constraint")
    arguments = parser.parse_args()

    text = arguments.view.read_text()
    pin = re.search(r'^(\s*)pin\("' + re.escape(arguments.pin) + r'"\) \{\n.*?^\1\}\n', text, re.S | re.M)
    if not pin:
        sys.exit(f"optimistic_arc: no pin {arguments.pin}")
    body = pin.group(0)
    hold = re.search(r'timing_type : hold_rising;\s*\n\s*rise_constraint\(scalar\) \{\s*\n\s*values\("([^"]+)"\);', body)
    if not hold:
        sys.exit(f"optimistic_arc: {arguments.pin} has no scalar hold arc")
    value = float(hold.group(1)) - arguments.by
    body = body[:hold.start(1)] + f"{value:.5f}" + body[hold.end(1):]
    arguments.out.write_text(text[:pin.start()] + body + text[pin.end():])
    print(f"{arguments.out}: {arguments.pin} hold rise constraint {hold.group(1)} to {value:.5f} ns")


if __name__ == "__main__":
    main()

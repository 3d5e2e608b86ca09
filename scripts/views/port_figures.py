# =============================================================================
# port_figures.py : port timing figures written by port_timing.tcl
# =============================================================================

import sys

# Kinds of figure, and the sign of a change that makes each more pessimistic
KINDS = {
    "setup": 1,
    "hold": 1,
    "setup_max_delay": 1,
    "hold_max_delay": 1,
    "clock_to_output_max": 1,
    "clock_to_output_min": -1,
}


def read_figures(path, owner):
    """Figures by (port, kind, clock, edge, transition), as (value_ns, endpoint)."""
    if not path.is_file():
        print(f"{owner}: {path} is missing", file=sys.stderr)
        sys.exit(1)
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if (len(words) != 8 or words[1] not in KINDS or words[3] not in ("rise", "fall")
                or words[4] not in ("rise", "fall")):
            print(f"{owner}: {path}:{number}: unparsed line '{line}'", file=sys.stderr)
            sys.exit(1)
        try:
            value = float(words[5])
        except ValueError:
            print(f"{owner}: {path}:{number}: '{words[5]}' is no number", file=sys.stderr)
            sys.exit(1)
        figures[tuple(words[:5])] = (value, words[7])
    if not figures:
        print(f"{owner}: {path} holds no figures", file=sys.stderr)
        sys.exit(1)
    return figures

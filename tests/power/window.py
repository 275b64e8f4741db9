#!/usr/bin/env python3
# ===========================================================================
# window.py  Power window of one bench run
# ===========================================================================
"""Prints the window of a bench run as 'FROM TO' in ns, from two figures
that the run prints or from the [power] table of a sign-off configuration,
and fails where the window leaves the phase that the run marks."""

import argparse
import re
import sys
import tomllib


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


def resolve(value, figures, source):
    """A time in ns, or the name of a figure that the run prints."""
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        return float(value)
    if isinstance(value, str) and value in figures:
        return figures[value]
    sys.exit(f"Error: {source} is {value!r}, which is neither a time nor a figure of the run")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="bench log with FIGURE lines")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--config", help="sign-off configuration whose [power] from_ns and to_ns give the window")
    source.add_argument("--figures", nargs=2, metavar=("FROM", "TO"), help="figures that open and close the window")
    parser.add_argument("--phase", nargs=2, metavar=("FROM", "TO"), help="figures of the phase that must hold the window")
    arguments = parser.parse_args()

    figures = read_figures(arguments.log)

    # Window
    if arguments.config:
        with open(arguments.config, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            sys.exit(f"Error: {arguments.config} names no [power] from_ns and to_ns, "
                     "so sign-off's power would be that of the whole run")
        start = resolve(power["from_ns"], figures, f"from_ns of {arguments.config}")
        end = resolve(power["to_ns"], figures, f"to_ns of {arguments.config}")
        origin = arguments.config
    else:
        for name in arguments.figures:
            if name not in figures:
                sys.exit(f"Error: the run printed no FIGURE {name}")
        start, end = (figures[name] for name in arguments.figures)
        origin = " and ".join(arguments.figures)
    if end <= start:
        sys.exit(f"Error: the window from {origin} ends at {end:g} ns, before it starts at {start:g} ns")

    # Phase
    if arguments.phase:
        for name in arguments.phase:
            if name not in figures:
                sys.exit(f"Error: the run printed no FIGURE {name}")
        phase_start, phase_end = (figures[name] for name in arguments.phase)
        if start < phase_start or end > phase_end:
            sys.exit(f"Error: the window {start:g} to {end:g} ns from {origin} is not inside "
                     f"the phase {phase_start:g} to {phase_end:g} ns that this run prints")
        print(f"window {start:g} to {end:g} ns lies in the phase {phase_start:g} to {phase_end:g} ns "
              f"({start - phase_start:g} and {phase_end - end:g} ns inside)", file=sys.stderr)

    print(f"{start:.0f} {end:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

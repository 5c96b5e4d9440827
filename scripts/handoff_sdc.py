"""Hand-off port constraints with the clock references written out"""

import argparse
import re
import sys

HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$")
CORNERS = ("slow", "fast", "typ")


def escape(name):
    """Escape the brackets of a flat instance name, which a pin pattern would read as a set."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True, help="the level's ports.sdc")
    parser.add_argument("--reference", action="append", required=True, help="corner, clock and pin lines of one corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read each corner's reference pins
    pins = {}
    for path in args.reference:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) != 3 or words[0] not in CORNERS:
                    sys.exit(f"{path}: unread line: {line.rstrip()}")
                pins.setdefault(words[1], {})[words[0]] = words[2]
    print(f"read reference pins of {sorted(pins)}")

    # Replace the sourced script and its calls
    lines = open(args.ports).read().split("\n")
    out = []
    sources = 0
    calls = 0
    for line in lines:
        if HELPER.match(line):
            sources += 1
            out.append("# Corner of the session")
            out.append("# Each budget counts from the register clock pin that lies nearest the mean arrival of the")
            out.append("# routed clock tree at the session's corner. Set timing_corner to fast or typ before reading")
            out.append("# these constraints in a session of that corner.")
            out.append("if {![info exists timing_corner]} {")
            out.append("  set timing_corner slow")
            out.append("}")
            continue
        match = ARRIVAL.match(line)
        if match:
            indent, variable, clock = match.groups()
            if clock not in pins or set(pins[clock]) != set(CORNERS):
                sys.exit(f"no reference pin of {clock} at every corner: {pins.get(clock)}")
            table = " ".join(f"{corner} {escape(pins[clock][corner])}" for corner in CORNERS)
            out.append(f"{indent}set {clock}_reference [dict get {{{table}}} $timing_corner]")
            out.append(f"{indent}set {variable} [list -clock [get_clocks {clock}] -reference_pin [get_pins ${clock}_reference]]")
            calls += 1
            continue
        out.append(line)
    if sources != 1 or calls != len(pins):
        sys.exit(f"{args.ports}: expected one source line and {len(pins)} arrival lines, found {sources} and {calls}")
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

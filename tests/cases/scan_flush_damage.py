#!/usr/bin/env python3
# ============================================================================
# scan_flush_damage.py  Broken scan chain in a netlist copy
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_flush_trace import CellLibrary, Design, TraceError, read_modules  # noqa: E402


def net_text(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    """Text of the netlist with one pin of one instance moved to a net."""
    name = re.escape(instance.name)
    match = re.search(r"\s%s\s*\(" % name, text)
    if match is None:
        sys.exit("damage: instance %s not found" % instance.name)
    end = text.index(";", match.end())
    body = text[match.end():end]
    changed, count = re.subn(r"\.%s\(\s*[^)]*?\s*\)" % pin, lambda _: ".%s(%s)" % (pin, net_text(net)), body)
    if count != 1:
        sys.exit("damage: %s has no single %s connection" % (instance.name, pin))
    return text[:match.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["skip", "enable"])
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        design = Design(read_modules(arguments.netlists), CellLibrary(arguments.cells))
        chain = design.chains(arguments.top)[arguments.chain]
    except (TraceError, OSError) as error:
        sys.exit("damage: the undamaged netlist cannot be traced: %s" % error)

    # Three flops in a row from the middle of the chain
    elements = chain["elements"]
    flops = [design.is_scan_flop(element.cell) for element in elements]
    middle = len(elements) // 2
    starts = [i for i in range(len(elements) - 2) if all(flops[i:i + 3])]
    if not starts:
        sys.exit("damage: chain %d has no three flops in a row" % arguments.chain)
    first = min(starts, key=lambda i: abs(i - middle))
    skipped, following = elements[first + 1], elements[first + 2]

    with open(arguments.netlists[0]) as handle:
        text = handle.read()

    # skip: the next flop takes the skipped flop's scan input, so the chain
    # forks there. enable: the flop captures its functional input in shift.
    if arguments.damage == "skip":
        text = reconnect(text, following, "SI", skipped.pins["SI"])
        print("damage: %s/SI moved to %s, skipping %s in chain %d" % (
            following.name, skipped.pins["SI"], skipped.name, arguments.chain))
    else:
        text = reconnect(text, skipped, "SE", "1'b0")
        print("damage: %s/SE tied low in chain %d" % (skipped.name, arguments.chain))

    os.makedirs(os.path.dirname(arguments.output), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

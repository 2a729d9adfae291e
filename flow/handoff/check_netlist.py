# ============================================================================
# check_netlist.py  Supply pins of the hand-off netlist
# ============================================================================

import re
import sys

level, plain, powered = sys.argv[1:4]
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
instance = re.compile(r"^ (\S+) (\S+) +\(")


def read(name):
    try:
        with open(name) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL {level}/netlist/inputs: {error}")
        print("CHECK FAIL: netlist was not read")
        sys.exit(1)


def instances(text):
    names = []
    for line in text.splitlines():
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            names.append(match.group(2))
    return names


plain_text = read(plain)
powered_text = read(powered)
plain_cells = instances(plain_text)
powered_cells = instances(powered_text)

failures = 0


def report(ok, name, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {level}/netlist/{name}: {detail}")
    failures += 0 if ok else 1


report(len(plain_cells) > 0 and sorted(plain_cells) == sorted(powered_cells), "cells",
       f"{len(powered_cells)} instances with supplies, {len(plain_cells)} without")

ports = all(re.search(rf"^ inout {supply};", powered_text, re.M) for supply in ("VDD", "VSS"))
vdd = powered_text.count(".VDD(VDD)")
vss = powered_text.count(".VSS(VSS)")
report(ports and vdd == len(powered_cells) and vss == len(powered_cells), "supplies",
       f"VDD and VSS ports {'declared' if ports else 'missing'}, {vdd} VDD and {vss} VSS pins joined")

if failures:
    print(f"CHECK FAIL: {failures} items")
    sys.exit(1)
print("CHECK PASS")

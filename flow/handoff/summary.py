# ============================================================================
# summary.py  Timing summary of one level across modes and corners
# ============================================================================

import os
import re
import sys

level, run, commit, output = sys.argv[1:5]
files = sys.argv[5:]

sessions = []
for name in files:
    figures = {"ports": {}, "clocks": {}}
    with open(name) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "port":
                figures["ports"][(words[1], words[2])] = words[3]
            elif words[0] == "clock":
                mean = re.search(r"mean\s+(\S+)", line).group(1)
                skew = re.search(r"skew\s+(\S+)", line).group(1)
                figures["clocks"][(words[1], words[2], words[3])] = (mean, skew)
            else:
                figures[words[0]] = words[1]
    for key in ("mode", "corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        if key not in figures:
            sys.exit(f"summary: no {key} in {name}")
    sessions.append(figures)

columns = [f"{s['mode']}/{s['corner'].lower()}" for s in sessions]
lines = [
    f"{level} timing from the final database with its extracted parasitics",
    f"run {run}, commit {commit}",
    "",
    "Slack in ps, one session for each mode and corner.",
    "",
    f"{'':<24}" + "".join(f"{column:>11}" for column in columns),
]
for key, label in (("setup_wns_ps", "setup WNS"), ("setup_tns_ps", "setup TNS"),
                   ("hold_wns_ps", "hold WNS"), ("hold_tns_ps", "hold TNS")):
    lines.append(f"{label:<24}" + "".join(f"{s[key]:>11}" for s in sessions))

lines += ["", "Worst slack through each port group in ps (none: no timed path).", ""]
lines.append(f"{'':<24}" + "".join(f"{column:>11}" for column in columns))
for group, check in sessions[0]["ports"]:
    label = f"{group} {check}"
    lines.append(f"{label:<24}" + "".join(f"{s['ports'].get((group, check), '-'):>11}" for s in sessions))

lines += ["", "Clock insertion delay, mean and skew in ps, midway between early and late arrival.", ""]
lines.append(f"{'':<24}" + "".join(f"{column:>17}" for column in columns))
for key in sessions[0]["clocks"]:
    clock, register_set, count = key
    label = f"{clock} {register_set}"
    cells = []
    for s in sessions:
        match = [value for other, value in s["clocks"].items() if other[:2] == key[:2]]
        cells.append(f"{match[0][0]} / {match[0][1]}" if match else "-")
    lines.append(f"{label:<24}" + "".join(f"{cell:>17}" for cell in cells))

with open(output + ".partial", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(output + ".partial", output)

# ============================================================================
# handoff_compare.py   Timing view against the block, port by port
# ============================================================================

import csv
import os
import sys

# Output setup is judged on the late view and output hold on the early one.
# The resets have no hold relation in the constraints that the views were
# written from.
TOLERANCE_PS = 1.0
RESETS = {"rst_n", "reg_rst_n"}

corner = os.environ["ICOV_CORNER_TAG"]
tables = {}
for view in ("block", "model"):
    path = os.environ[f"ICOV_{view.upper()}_SLACKS"]
    if not os.path.isfile(path):
        sys.exit(f"LIBERTY CHECK FAIL: missing {path}")
    with open(path) as table:
        tables[view] = {row[0]: row[1:] for row in csv.reader(table, delimiter="\t")}
block, model = tables["block"], tables["model"]
if not block or set(block) != set(model):
    sys.exit(f"LIBERTY CHECK FAIL: the views time different ports: {sorted(set(block) ^ set(model))[:10]}")

missing = []
differing = []
rows = {}
for port in sorted(block):
    direction = block[port][0]
    for column, check in ((1, "setup"), (2, "hold")):
        kind = f"{direction} {check}"
        if check == "hold" and port in RESETS:
            continue
        ours, theirs = block[port][column], model[port][column]
        if ours == "none" and theirs == "none":
            continue
        if "none" in (ours, theirs):
            missing.append(f"{port} {check}: block {ours}, view {theirs}")
            continue
        ours, theirs = float(ours), float(theirs)
        difference = theirs - ours
        row = rows.setdefault(kind, {"ports": 0, "block": ours, "view": theirs, "difference": 0.0, "port": port})
        row["ports"] += 1
        row["block"] = min(row["block"], ours)
        row["view"] = min(row["view"], theirs)
        if abs(difference) > abs(row["difference"]):
            row["difference"], row["port"] = difference, port
        if abs(difference) > TOLERANCE_PS:
            differing.append(f"{port} {check}: block {ours:.1f} ps, view {theirs:.1f} ps")

print(f"icov_{corner}.lib and icov_{corner}_min.lib against the netlist and SPEF at {corner}, each port from zero on its own clock, ps")
print(f"{'arc':<14} {'ports':>5} {'worst block':>12} {'worst view':>11} {'largest view - block':>21}  port")
for kind in ("input setup", "input hold", "output setup", "output hold"):
    if kind in rows:
        row = rows[kind]
        print(f"{kind:<14} {row['ports']:>5} {row['block']:>12.1f} {row['view']:>11.1f} {row['difference']:>21.1f}  {row['port']}")
print(f"judged within {TOLERANCE_PS} ps: every arc")
for failure in missing[:10] + differing[:10]:
    print(f"error: {failure}")
if missing or differing:
    sys.exit(f"LIBERTY CHECK FAIL: at {corner}, {len(missing)} arcs in one view only, "
             f"{len(differing)} differing by more than {TOLERANCE_PS} ps")
print(f"LIBERTY CHECK PASS at {corner}")

"""Compare the port slacks of the Liberty view with flat timing, by interface."""
import csv
import sys
from pathlib import Path

folder, corner = Path(sys.argv[1]), sys.argv[2]
# A model port may differ from flat timing by the rounding of its tables and the
# fanout-free port edge; beyond this it is a fault.
TOLERANCE_PS = 25.0
sides = {}
for side in ("flat", "model"):
    with open(folder / f"liberty_compare_{side}_{corner}.csv") as handle:
        sides[side] = {row["port"]: row for row in csv.DictReader(handle)}

groups = [("AXI", ("axi",)), ("die-to-die", ("d2d_",)), ("completions, sideband", ("cpl_", "sb_")),
          ("ring", ("ring_",)), ("reset, scan", ("rst_n", "scan_"))]
faults = []
rows = {name: {"setup": [], "hold": []} for name, _ in groups}
for port, flat in sides["flat"].items():
    model = sides["model"].get(port)
    if model is None:
        faults.append(f"{port} is not a pin of the model")
        continue
    group = next((name for name, prefixes in groups if port.startswith(prefixes)), None)
    if group is None:
        faults.append(f"{port} belongs to no interface")
        continue
    for check, column in (("setup", "setup_slack_ps"), ("hold", "hold_slack_ps")):
        if (flat[column] == "") != (model[column] == ""):
            faults.append(f"{port} {check}: timed on one side only (flat '{flat[column]}', model '{model[column]}')")
        elif flat[column]:
            rows[group][check].append((float(model[column]) - float(flat[column]), port))
for name, _ in groups:
    for check in ("setup", "hold"):
        beyond = [(value, port) for value, port in rows[name][check] if abs(value) > TOLERANCE_PS]
        if beyond:
            worst = max(beyond, key=lambda item: abs(item[0]))
            faults.append(f"{name} {check}: {len(beyond)} ports differ by more than {TOLERANCE_PS:.0f} ps "
                          f"(worst {worst[1]}, {worst[0]:+.1f} ps)")
missing = set(sides["model"]) - set(sides["flat"])
faults += [f"{port} is a pin of the model only" for port in sorted(missing)]

lines = [f"Liberty view against flat timing at {corner}: model slack less flat slack (ps), by port",
         f"{'interface':24} {'check':6} {'ports':>6} {'min':>8} {'max':>8} {'mean':>8}  worst port"]
for name, _ in groups:
    for check in ("setup", "hold"):
        values = rows[name][check]
        if not values:
            continue
        deltas = [value for value, _ in values]
        worst = max(values, key=lambda item: abs(item[0]))
        lines.append(f"{name:24} {check:6} {len(values):6d} {min(deltas):8.1f} {max(deltas):8.1f} "
                     f"{sum(deltas) / len(deltas):8.1f}  {worst[1]}")
for fault in faults:
    lines.append(f"FAULT {fault}")
report = folder / f"liberty_compare_{corner}.rpt"
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines[:20]))
sys.exit(1 if faults else 0)

"""Lists the worst nodes of an IR drop estimate (scripts/ir_estimate.tcl),
one for each 8 um square, with the instance at each."""
import sys
from pathlib import Path

SUPPLY = 0.63
folder = Path(sys.argv[1])
count = int(sys.argv[2]) if len(sys.argv) > 2 else 8
for net in ("VDD", "VSS"):
    path = folder / f"{net}.csv"
    rows = []
    with path.open() as handle:
        header = next(handle).strip()
        if not header.endswith("Voltage"):
            sys.exit(f"{path}: unexpected header {header!r}")
        for line in handle:
            instance, _terminal, layer, x, y, volts = line.rstrip("\n").rsplit(",", 5)
            drop = SUPPLY - float(volts) if net == "VDD" else float(volts)
            rows.append((drop, instance, layer, float(x), float(y)))
    if not rows:
        sys.exit(f"{path}: no nodes")
    rows.sort(reverse=True)
    print(f"{net}: worst {rows[0][0] * 1e3:.2f} mV ({rows[0][0] / SUPPLY * 100:.2f}%) over {len(rows)} nodes")
    seen = []
    for drop, instance, layer, x, y in rows:
        if all(abs(x - a) > 8 or abs(y - b) > 8 for a, b in seen):
            seen.append((x, y))
            print(f"  {drop * 1e3:6.2f} mV  {layer} ({x:.2f}, {y:.2f})  {instance}")
        if len(seen) >= count:
            break

"""Static current per um of rail and the drop above the rails, from sign-off's power and IR outputs.

usage: rail_current.py POWER_DIR IR_DIR SUPPLY_V RAIL_OHM_PER_UM SHARE_MV WINDOW_UM
Each rail (one net at one y) takes the current of the cells whose supply terminal of that net lies on it, at the
sign-off power over the supply. J is the largest current in any WINDOW_UM of a rail, per um. The drop above the
rails is the worst drop at a cell terminal within 0.3 um of a stack (an M2-to-M3 via of the net on the rail). The
bound on a rail's run from a stack is then sqrt(2 (share - drop above) / (J r)).
"""
import csv
import math
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    window = float(sys.argv[6])
    power_dir, ir_dir = sys.argv[1], sys.argv[2]
    volts, ohms, share_mv = float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5])
    power = {}
    with open(f"{power_dir}/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not power:
        sys.exit("rail_current: no instance power")
    result = {}
    for net in ("VDD", "VSS"):
        stacks = defaultdict(list)
        with open(f"{ir_dir}/{net}.current.csv") as stream:
            for row in csv.DictReader(stream):
                layers = {row["Node0 Layer"], row["Node1 Layer"]}
                if layers == {"M2", "M3"}:
                    stacks[round(float(row["Node0 Y location"]), 3)].append(float(row["Node0 X location"]))
        if not stacks:
            sys.exit(f"rail_current: no stacks in {ir_dir}/{net}.current.csv")
        cells = defaultdict(list)
        worst_near = 0.0
        worst_cell = 0.0
        with open(f"{ir_dir}/{net}.voltage.csv") as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                if "u_sram" in name or row["Layer"] != "M1":
                    continue
                x, y = float(row["X location"]), round(float(row["Y location"]), 3)
                drop = float(row["Voltage"]) if net == "VSS" else volts - float(row["Voltage"])
                worst_cell = max(worst_cell, drop)
                if name not in power:
                    sys.exit(f"rail_current: {name} has no power in {power_dir}/instances.tsv")
                cells[y].append((x, power[name] / volts))
                if stacks.get(y) and min(abs(x - stack) for stack in stacks[y]) <= 0.3:
                    worst_near = max(worst_near, drop)
        density, densest = 0.0, None
        for y, found in cells.items():
            found.sort()
            first = 0
            total = 0.0
            for x, amps in found:
                total += amps
                while x - found[first][0] > window:
                    total -= found[first][1]
                    first += 1
                if total / window > density:
                    density, densest = total / window, (y, x)
        left = share_mv * 1e-3 - worst_near
        bound = math.sqrt(2 * left / (density * ohms)) if left > 0 else 0.0
        result[net] = bound
        print(f"{net} densest_window_at_um {densest[1]:.3f} {densest[0]:.3f} current_ua_per_um {density * 1e6:.3f} "
              f"drop_above_mv {worst_near * 1e3:.3f} worst_cell_drop_mv {worst_cell * 1e3:.3f} "
              f"left_mv {left * 1e3:.3f} bound_um {bound:.2f}")
    print(f"bound_um {min(result.values()):.2f}")


if __name__ == "__main__":
    main()

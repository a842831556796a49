import json
import sys


def parts(path):
    with open(path) as file:
        groups = json.load(file)
    dynamic = {name: groups[name]["internal"] + groups[name]["switching"] for name in groups}
    if dynamic["Macro"] != 0.0 or dynamic["Pad"] != 0.0:
        sys.exit(f"{path}: the tile has no macros or pads")
    return {
        "clock tree": dynamic["Clock"],
        "sequential": dynamic["Sequential"],
        "combinational": dynamic["Combinational"],
        "leakage": groups["Total"]["leakage"],
        "total": groups["Total"]["total"],
    }


load = parts(sys.argv[1])
idle = parts(sys.argv[2])
share = idle["total"] / load["total"]

print(f"{'part':<16}{'full load mW':>14}{'idle mW':>10}")
for name in load:
    print(f"{name:<16}{load[name] * 1e3:>14.3f}{idle[name] * 1e3:>10.3f}")
print(f"idle share {100 * share:.1f}%")

limit = float(sys.argv[3]) if len(sys.argv) > 3 else 15.0
if 100 * share > limit:
    sys.exit(f"idle share {100 * share:.1f}% is over {limit:.0f}%")

import json
import sys
from pathlib import Path

power_dir = Path(sys.argv[1])
limit = float(sys.argv[2])
tiles = [f"tile_{index}" for index in range(8)]
corners = {"ss": "SS, 0.63 V, 100 C", "tt": "TT, 0.7 V, 25 C"}


# the SRAMs are macros and stay out of the share; the tile views carry no power
def parts(name, window, corner):
    path = power_dir / f"{name}.{window}.{corner}.power.json"
    if not path.is_file():
        sys.exit(f"{path}: missing")
    with open(path) as file:
        groups = json.load(file)
    if groups["Pad"]["total"] != 0.0:
        sys.exit(f"{path}: the core has no pads")
    if name != "core" and groups["Macro"]["total"] != 0.0:
        sys.exit(f"{path}: the tile has no macros")
    cells = ["Clock", "Sequential", "Combinational"]
    dynamic = {group: groups[group]["internal"] + groups[group]["switching"] for group in cells}
    leakage = sum(groups[group]["leakage"] for group in cells)
    return {
        "clock tree": dynamic["Clock"],
        "sequential": dynamic["Sequential"],
        "combinational": dynamic["Combinational"],
        "leakage": leakage,
        "standard cells": sum(dynamic.values()) + leakage,
        "SRAMs": groups["Macro"]["total"],
    }


def window_parts(window, corner):
    top = parts("core", window, corner)
    tile_sum = {}
    for tile in tiles:
        for part, value in parts(tile, window, corner).items():
            tile_sum[part] = tile_sum.get(part, 0.0) + value
    rows = {}
    for part in ["clock tree", "sequential", "combinational", "leakage"]:
        rows[f"top {part}"] = top[part]
    for part in ["clock tree", "sequential", "combinational", "leakage"]:
        rows[f"tiles {part}"] = tile_sum[part]
    rows["top standard cells"] = top["standard cells"]
    rows["tiles standard cells"] = tile_sum["standard cells"]
    rows["all standard cells"] = top["standard cells"] + tile_sum["standard cells"]
    rows["SRAMs (excluded)"] = top["SRAMs"]
    return rows


shares = {}
for corner, title in corners.items():
    load = window_parts("load", corner)
    idle = window_parts("idle", corner)
    print(f"{title}")
    print(f"{'part':<24}{'full load mW':>14}{'idle mW':>10}")
    for part in load:
        print(f"{part:<24}{load[part] * 1e3:>14.3f}{idle[part] * 1e3:>10.3f}")
    shares[corner] = {
        "all": idle["all standard cells"] / load["all standard cells"],
        "top": idle["top standard cells"] / load["top standard cells"],
        "tiles": idle["tiles standard cells"] / load["tiles standard cells"],
    }
    print()

for corner in corners:
    share = shares[corner]
    print(f"idle share at {corner.upper()} {100 * share['all']:.1f}% (all standard cells of the core and its eight tiles), "
          f"top alone {100 * share['top']:.1f}%, tiles alone {100 * share['tiles']:.1f}%")

share = 100 * shares["ss"]["all"]
if share > limit:
    sys.exit(f"idle share {share:.1f}% at SS is over {limit:g}%")

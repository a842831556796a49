import json
import sys
from pathlib import Path

power_dir = Path(sys.argv[1])
share_limit = float(sys.argv[2])
power_limit_mw = float(sys.argv[3]) if len(sys.argv) > 3 else 4.4
tiles = [f"tile_{index}" for index in range(8)]
corners = {"ss": "0.63 V, 100 C", "tt": "0.7 V, 25 C"}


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


figures = {(corner, window): window_parts(window, corner) for corner in corners for window in ["load", "idle"]}
columns = [(corner, window) for corner in corners for window in ["load", "idle"]]
print("corners " + ", ".join(f"{corner.upper()} ({title})" for corner, title in corners.items()))
print(f"{'part (mW)':<24}" + "".join(f"{corner.upper() + ' ' + window:>10}" for corner, window in columns))
for part in figures[columns[0]]:
    print(f"{part:<24}" + "".join(f"{figures[column][part] * 1e3:>10.3f}" for column in columns))
print()

shares = {}
for corner in corners:
    load = figures[(corner, "load")]
    idle = figures[(corner, "idle")]
    shares[corner] = {
        "all": idle["all standard cells"] / load["all standard cells"],
        "top": idle["top standard cells"] / load["top standard cells"],
        "tiles": idle["tiles standard cells"] / load["tiles standard cells"],
    }
    share = shares[corner]
    print(f"idle share at {corner.upper()} {100 * share['all']:.1f}% (all standard cells of the core and its eight tiles), "
          f"top alone {100 * share['top']:.1f}%, tiles alone {100 * share['tiles']:.1f}%")

idle_ss = 1e3 * figures[("ss", "idle")]["all standard cells"]
idle_tt = 1e3 * figures[("tt", "idle")]["all standard cells"]
print(f"idle standard-cell power at SS {idle_ss:.3f} mW against {power_limit_mw:g} mW, at TT {idle_tt:.3f} mW "
      f"(the core and its eight tiles)")

failures = []
share = 100 * shares["ss"]["all"]
if share > share_limit:
    failures.append(f"idle share {share:.1f}% at SS is over {share_limit:g}%")
if idle_ss > power_limit_mw:
    failures.append(f"idle standard-cell power {idle_ss:.3f} mW at SS is over {power_limit_mw:g} mW")
if failures:
    sys.exit("\n".join(failures))

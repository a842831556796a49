"""Short excerpts of a make signoff run's reports for the run record, written to runs/excerpts/.

    python3 flow/excerpts.py RUN LEVEL

Reads build/own_checks (make signoff), build/signoff/LEVEL (the sign-off command's reports) and
the level's build folder (the flow's logs and final netlist). Every file it writes starts with a line naming
this script, the run and its sources. A report that is missing or has no part the excerpt needs
stops the script with an error, before anything is written.
"""

import glob
import os
import re
import sys


class Missing(Exception):
    pass


# build folder and own-check suffix of each level; release 1.2's core is built inside its copy
LEVELS = {
    "dmma_tile": ("build/dmma_tile", ""),
    "dmma_core": ("build/dmma_core", ""),
    "dmma_core_results": ("build/dmma_core_results/core", "_dmma_core_results"),
}


def read(path):
    if not os.path.isfile(path):
        raise Missing("missing %s" % path)
    with open(path) as handle:
        return handle.read()


def signoff_lines(level):
    path = "build/own_checks/signoff_%s.log" % level
    lines = [line.rstrip() for line in read(path).splitlines()
             if re.match(r"(PASS|FAIL|N/A|OPEN|SKIP)\s|SIGNOFF |\s+note:", line)]
    if not any(line.startswith("SIGNOFF ") for line in lines):
        raise Missing("%s has no verdict line" % path)
    return path, lines


def worst_path(path):
    """The path of the report with the smallest slack, and that slack in ns."""
    blocks = re.split(r"\n(?=Startpoint: )", read(path))
    best = None
    for block in blocks:
        found = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if found and (best is None or float(found.group(1)) < best[0]):
            end = block.index(found.group(0)) + len(found.group(0))
            best = (float(found.group(1)), block[:end].rstrip())
    if best is None:
        raise Missing("%s has no path with a slack" % path)
    return best


def worst_paths(level):
    lines = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                path = "build/signoff/%s/timing/%s/%s/%s.rpt" % (level, mode, corner, check)
                slack, text = worst_path(path)
                lines += ["", "## %s %s %s (%s)" % (mode, corner, check, path), text]
    return "build/signoff/%s/timing" % level, lines


def clock_tree(level):
    path = "build/own_checks/clock_tree_%s.rpt" % level
    text = read(path).rstrip().splitlines()
    if not any(re.match(r"SS\s+func\s+clk\s", line) for line in text):
        raise Missing("%s has no SS func clk line" % path)
    return path, text


def flat(suffix):
    lines = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = "build/own_checks/flat_%s_%s%s.rpt" % (mode, corner, suffix)
            text = read(path).splitlines()
            if not text or not text[0].startswith("flat "):
                raise Missing("%s has no summary line" % path)
            keep = [text[0]]
            inside = False
            for line in text[1:]:
                if line.startswith("path group") or line.startswith("tile "):
                    inside = True
                elif not line.strip():
                    inside = False
                if inside:
                    keep.append(line)
            lines += ["", "## " + path] + keep
    return "build/own_checks/flat_*%s.rpt" % suffix, lines


def views_vs_flat(level, suffix):
    lines = []
    folder = "build/own_checks/views_vs_flat" + suffix
    name = "dmma_tile" if level == "dmma_tile" else "dmma_core"
    paths = sorted(glob.glob("%s/%s_[fs]*_*.rpt" % (folder, name)))
    if name == "dmma_core":
        paths += sorted(glob.glob("%s/dmma_tile_in_core_*_*.rpt" % folder))
    if len(paths) != (12 if name == "dmma_core" else 6):
        raise Missing("%d views_vs_flat reports of %s" % (len(paths), level))
    for path in paths:
        text = read(path).splitlines()
        if not text or not text[0].startswith("views_vs_flat "):
            raise Missing("%s has no summary line" % path)
        # a port row ends in view, flat and difference; a tile pin row has pin, figure, edge, slew or
        # load, clock slew, view, flat, check, flat check and difference, then the flat figure with the
        # core's tie cells and its difference
        tile = "dmma_tile_in_core_" in path
        columns = [("largest differences:", 9), ("largest differences with the core's tie cells:", 11)] if tile \
            else [("largest differences:", 4)]
        lines += ["", "## " + path, text[0]]
        for title, column in columns:
            rows = []
            for line in text:
                fields = line.split()
                if not line.startswith("views_vs_flat ") and len(fields) > column \
                        and re.match(r"-?[0-9]+\.[0-9]+$", fields[column]):
                    rows.append((abs(float(fields[column])), line.rstrip()))
            if not rows:
                raise Missing("%s has no figure in its column %d" % (path, column + 1))
            rows.sort(key=lambda row: -row[0])
            lines += [title] + [row[1] for row in rows[:5]]
        lines += [line for line in text if "untimed:" in line]
    return folder, lines


def congestion(build):
    path = "%s/logs/5_route.log" % build
    text = read(path).splitlines()
    detailed = next((index for index, line in enumerate(text) if "DRT-0181" in line or "DRT-0194" in line), len(text))
    starts = [index for index, line in enumerate(text[:detailed]) if line.startswith("Layer ") and "Overflow" in line]
    if not starts:
        raise Missing("%s has no usage table before detailed routing" % path)
    end = starts[-1]
    while end < len(text) and not text[end].startswith("Total"):
        end += 1
    if end == len(text):
        raise Missing("%s: the usage table has no total" % path)
    return path, ["global route, last usage table before detailed routing"] + text[starts[-1]:end + 1]


def buffers(build):
    path = "%s/6_final.v" % build
    text = read(path)
    counts = {}
    for name, pattern in (("hold buffers (hold*)", r"^\s*\S+\s+hold\d+\s*\("),
                          ("clock delay buffers (clk_*_delay_*)", r"^\s*\S+\s+clk_\w+_delay_\d+\s*\("),
                          ("cells", r"^\s*[A-Za-z]\w*_ASAP7_75t_[LRS]+\s+\S+\s*\(")):
        counts[name] = len(re.findall(pattern, text, re.M))
    if not counts["cells"]:
        raise Missing("%s has no kit cell" % path)
    return path, ["%-40s %d" % item for item in counts.items()]


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in LEVELS:
        sys.exit("usage: python3 flow/excerpts.py RUN " + "|".join(LEVELS))
    run, level = sys.argv[1:]
    build, suffix = LEVELS[level]
    parts = {
        "signoff": lambda: signoff_lines(level),
        "worst_paths": lambda: worst_paths(level),
        "clock_tree": lambda: clock_tree(level),
        "views_vs_flat": lambda: views_vs_flat(level, suffix),
        "congestion": lambda: congestion(build),
        "buffers": lambda: buffers(build),
    }
    if level != "dmma_tile":
        parts["flat"] = lambda: flat(suffix)
    written = {}
    try:
        for name, make in parts.items():
            written[name] = make()
    except Missing as error:
        sys.exit("excerpts: %s" % error)
    os.makedirs("runs/excerpts", exist_ok=True)
    for name, (source, lines) in written.items():
        out = "runs/excerpts/%s_%s.txt" % (run, name)
        with open(out, "w") as handle:
            handle.write("# written by flow/excerpts.py for run %s from %s\n" % (run, source))
            handle.write("\n".join(lines).rstrip() + "\n")
        print(out)


if __name__ == "__main__":
    main()

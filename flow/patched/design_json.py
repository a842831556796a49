import json
import os
import sys

source, root, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

# Every key is named here, so that a key added to design.json later cannot keep a path into the
# repository unnoticed.
inside = {"files", "inc", "model"}
kept = {"top", "clocks", "reset", "more_resets", "spec", "macros", "platform", "flow", "goal", "lineage",
        "defines"}
bench_inside = {"files", "inc", "data"}
bench_kept = {"top", "seconds", "timescale", "defines"}
unknown = set(design) - inside - kept - {"bench"}
unknown |= {"bench." + key for key in set(design["bench"]) - bench_inside - bench_kept - {"plusargs"}}
if unknown:
    sys.exit("design_json: no rule for " + ", ".join(sorted(unknown)))


def moved(path):
    path = os.path.join(root, path)
    if not os.path.exists(path):
        sys.exit("design_json: " + path + " is missing")
    return path


for key in ["files", "inc"]:
    design[key] = [moved(path) for path in design[key]]
if design["model"] is not None:
    design["model"] = moved(design["model"])
for key in bench_inside:
    design["bench"][key] = [moved(path) for path in design["bench"][key]]

# the bench runs from the repository root and takes its cases from the copy
cases = os.path.join(root, "tests/cases")
plusargs = []
for entry in design["bench"]["plusargs"]:
    if "+cases=" in entry:
        sys.exit("design_json: " + entry + " names its cases already")
    plusargs.append(entry + " +cases=" + cases)
design["bench"]["plusargs"] = plusargs

# specification and flow stay the repository's
design["spec"] = "doc/interface.rst"
for path in [design["spec"], design["flow"]["config"], *design["flow"]["sdc"]]:
    if not os.path.exists(path):
        sys.exit("design_json: " + path + " is missing")

with open(target + ".new", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
os.replace(target + ".new", target)

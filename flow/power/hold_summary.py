import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("paths", help="table of flow/power/hold_paths_core.tcl")
parser.add_argument("units", help="units of flow/power/breakdown.py for the core")
parser.add_argument("--worst", type=int, default=20)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"hold_summary: {message}")


units = {}
with open(arguments.units) as file:
    for line in file:
        name, _, unit = line.rstrip("\n").split("\t")
        units[name] = unit


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    instance, pin_name = pin.rsplit("/", 1)
    if re.match(r"u_tile_\d+/", pin):
        return "tiles"
    unit = units.get(instance)
    if unit is None:
        fail(f"no unit for {instance}")
    if pin_name in ("D", "SI"):
        unit += f" ({pin_name})"
    return unit


rows = []
with open(arguments.paths) as file:
    header = file.readline().rstrip("\n").split("\t")
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line {line.strip()}")
        row = dict(zip(header, fields))
        if "NA" in fields:
            continue
        for key in header[2:]:
            row[key] = float(row[key])
        row["class"] = (unit_of(row["startpoint"]), unit_of(row["endpoint"]))
        # what the clock derates take beyond the common path, and what is asked of the data path
        row["clock_ocv"] = row["slack_no_derates"] - row["slack_clock_derates"]
        row["skew"] = row["capture_clock"] - row["launch_clock"]
        row["requirement"] = row["data_path"] - row["slack_no_derates"]
        row["bare_slack"] = row["slack"] - row["hold_buffer_delay"]
        rows.append(row)
if not rows:
    fail(f"no path in {arguments.paths}")

print(f"core hold paths at FF with hold buffers, by the units of start and end, times in ps (medians)")
print(f"{'paths':>6}{'buffers':>8}{'buffer':>8}{'slack':>7}{'bare':>7}{'data':>7}{'skew':>7}{'hold':>7}{'ocv':>7}  from -> to")
print(f"{'':>6}{'':>8}{'delay':>8}{'':>7}{'slack':>7}{'path':>7}{'':>7}{'req.':>7}{'clock':>7}")
classes = collections.defaultdict(list)
for row in rows:
    if row["hold_buffers"] > 0:
        classes[row["class"]].append(row)
for key, group in sorted(classes.items(), key=lambda item: -sum(row["hold_buffers"] for row in item[1])):
    def median(field):
        return statistics.median(row[field] for row in group)
    buffers = int(sum(row["hold_buffers"] for row in group))
    print(f"{len(group):>6}{buffers:>8}{median('hold_buffer_delay'):>8.1f}{median('slack'):>7.1f}{median('bare_slack'):>7.1f}"
          f"{median('data_path'):>7.1f}{median('skew'):>7.1f}{median('requirement'):>7.1f}{median('clock_ocv'):>7.1f}"
          f"  {key[0]} -> {key[1]}")
print(f"paths under the limit {len(rows)}, with hold buffers {sum(len(group) for group in classes.values())}")
print()
print(f"worst {arguments.worst} paths")
print(f"{'slack':>7}{'bare':>7}{'data':>7}{'skew':>7}{'req.':>7}{'ocv':>7}{'buffers':>8}  endpoint, startpoint")
for row in sorted(rows, key=lambda row: row["slack"])[:arguments.worst]:
    print(f"{row['slack']:>7.1f}{row['bare_slack']:>7.1f}{row['data_path']:>7.1f}{row['skew']:>7.1f}{row['requirement']:>7.1f}"
          f"{row['clock_ocv']:>7.1f}{int(row['hold_buffers']):>8}  {row['endpoint']}, {row['startpoint']}")

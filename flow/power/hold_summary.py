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


# a startpoint is named by its instance or port, an endpoint by its pin
def unit_of(pin):
    if re.match(r"u_tile_\d+/", pin):
        return "tiles"
    if pin in units:
        return units[pin]
    if "/" not in pin:
        return "ports"
    instance, pin_name = pin.rsplit("/", 1)
    unit = units.get(instance)
    if unit is None:
        fail(f"no unit for {instance}")
    if pin_name in ("D", "SI"):
        unit += f" ({pin_name})"
    return unit


def value(text):
    return None if text == "NA" else float(text)


def median(group, field):
    values = [row[field] for row in group if row[field] is not None]
    return statistics.median(values) if values else float("nan")


rows = []
with open(arguments.paths) as file:
    header = file.readline().rstrip("\n").split("\t")
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line {line.strip()}")
        row = dict(zip(header, fields))
        for key in header[2:]:
            row[key] = value(row[key])
        row["class"] = (unit_of(row["startpoint"]), unit_of(row["endpoint"]))

        # Clock paths past their common point, without derates and with the constraints' derates; the
        # reconvergence pessimism in the report is the common path's share, taken back.
        row["skew"] = None
        row["skew_derated"] = None
        if None not in (row["launch_clock"], row["capture_clock"], row["launch_clock_derated"], row["capture_clock_derated"]):
            row["skew"] = row["capture_clock"] + row["crpr"] - row["launch_clock"]
            row["skew_derated"] = row["capture_clock_derated"] + row["crpr_derated"] - row["launch_clock_derated"]
        row["clock_ocv"] = row["slack_no_derates"] - row["slack_clock_derates"]
        row["bare_slack"] = row["slack"] - row["hold_buffer_delay"]
        row["bare_data"] = None if row["data_path"] is None else row["data_path"] - row["hold_buffer_delay"] / 0.95
        rows.append(row)
if not rows:
    fail(f"no path in {arguments.paths}")

print("core hold paths at FF by the units of start and end, medians in ps; skew is capture less launch clock")
print("past the common point, hold the library hold time, data the data path without derates and without")
print("its hold buffers, bare the derated slack without them")
print(f"{'paths':>6}{'buffers':>8}{'delay':>7}{'slack':>7}{'skew':>7}{'derated':>8}{'hold':>6}{'data':>7}{'bare':>7}  from -> to")
classes = collections.defaultdict(list)
for row in rows:
    classes[row["class"]].append(row)
for key, group in sorted(classes.items(), key=lambda item: (-sum(row["hold_buffers"] for row in item[1]), -len(item[1]))):
    buffers = int(sum(row["hold_buffers"] for row in group))
    print(f"{len(group):>6}{buffers:>8}{median(group, 'hold_buffer_delay'):>7.1f}{median(group, 'slack'):>7.1f}"
          f"{median(group, 'skew'):>7.1f}{median(group, 'skew_derated'):>8.1f}{median(group, 'hold_time'):>6.1f}"
          f"{median(group, 'bare_data'):>7.1f}{median(group, 'bare_slack'):>7.1f}  {key[0]} -> {key[1]}")
with_buffers = [row for row in rows if row["hold_buffers"] > 0]
print(f"paths {len(rows)}, with hold buffers {len(with_buffers)}, buffers on them {int(sum(row['hold_buffers'] for row in rows))}")
print()
print(f"worst {arguments.worst} paths")
print(f"{'slack':>7}{'skew':>7}{'derated':>8}{'hold':>6}{'data':>7}{'bare':>7}{'buffers':>8}  endpoint, startpoint")
for row in sorted(rows, key=lambda row: row["slack"])[:arguments.worst]:
    def text(field, width):
        return f"{row[field]:>{width}.1f}" if row[field] is not None else f"{'-':>{width}}"
    print(text("slack", 7) + text("skew", 7) + text("skew_derated", 8) + text("hold_time", 6) + text("bare_data", 7)
          + text("bare_slack", 7) + f"{int(row['hold_buffers']):>8}  {row['endpoint']}, {row['startpoint']}")

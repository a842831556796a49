import sys


def read_pins(path, macro):
    pins = {}
    size = None
    pin = None
    layer = None
    in_macro = False
    in_port = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        where = "%s:%d" % (path, number)
        if not in_macro:
            in_macro = words[:2] == ["MACRO", macro]
            continue
        if words == ["END", macro]:
            break
        if pin is None:
            if words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    sys.exit("lef_pins: %s: pin %s twice" % (where, pin))
                pins[pin] = {"shapes": []}
            elif words[0] == "SIZE":
                size = line.strip()
            continue
        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                box = tuple("%.4f" % float(value) for value in words[1:])
                pins[pin]["shapes"].append((layer,) + box)
            else:
                sys.exit("lef_pins: %s: unread line in the port of %s: %s" % (where, pin, line.strip()))
            continue
        if words == ["PORT"]:
            in_port = True
            layer = None
        elif words == ["END", pin]:
            pin = None
        elif words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = words[1]
        elif not words[0].startswith("ANTENNA"):
            sys.exit("lef_pins: %s: unread line in pin %s: %s" % (where, pin, line.strip()))
    if not in_macro:
        sys.exit("lef_pins: %s has no macro %s" % (path, macro))
    if pin is not None or in_port:
        sys.exit("lef_pins: %s ends inside pin %s" % (path, pin))
    for name, entry in pins.items():
        if not entry["shapes"]:
            sys.exit("lef_pins: %s: pin %s has no shape" % (path, name))
        entry["shapes"].sort()
    return size, pins


macro, start, final = sys.argv[1:4]
start_size, start_pins = read_pins(start, macro)
final_size, final_pins = read_pins(final, macro)

differences = []
if start_size != final_size:
    differences.append("size: %s, now %s" % (start_size, final_size))
for name in sorted(set(start_pins) | set(final_pins)):
    if name not in final_pins:
        differences.append("%s: removed" % name)
    elif name not in start_pins:
        differences.append("%s: added" % name)
    elif start_pins[name] != final_pins[name]:
        before, after = start_pins[name], final_pins[name]
        for key in sorted(set(before) | set(after)):
            if before.get(key) != after.get(key):
                differences.append("%s: %s %s, now %s" % (name, key, before.get(key), after.get(key)))

print("pins of %s in %s against %s: %d pins, %d shapes" % (
    macro, final, start, len(start_pins), sum(len(entry["shapes"]) for entry in start_pins.values())))
for line in differences:
    print("FAIL " + line)
if differences:
    print("lef_pins FAIL: %d differences" % len(differences))
    sys.exit(1)
print("lef_pins PASS: every pin has its name, direction, layers and rectangles")

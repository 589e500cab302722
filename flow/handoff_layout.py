# Caprera-MLS layout view checks

import hashlib
import os
import re
import sys

import pya

problems = []


def problem(message):
    problems.append(message)
    print(f"handoff: problem: {message}")


def finish(label, summary):
    size = os.path.getsize(view_file) if os.path.exists(view_file) else 0
    print(f"handoff: view {os.path.basename(view_file):<26} {size:11d} bytes  {summary}")
    if problems:
        print(f"handoff: FAIL {label}, {len(problems)} problem(s): {problems[0]}")
        sys.exit(1)
    print(f"handoff: PASS {label}")
    sys.exit(0)


def region_of(boxes):
    region = pya.Region()
    for box in boxes:
        region.insert(box)
    return region


def box_side(box, die):
    sides = []
    if box.left <= die.left:
        sides.append("W")
    if box.right >= die.right:
        sides.append("E")
    if box.bottom <= die.bottom:
        sides.append("S")
    if box.top >= die.top:
        sides.append("N")
    return "".join(sides) if sides else "inside"


def pin_side(shapes, die):
    return "/".join(sorted({box_side(box, die) for layer, box in shapes}))


def sha256(file):
    digest = hashlib.sha256()
    with open(file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the DEF sections that the views must match
#
# Only the header, pins, blockages and component masters are read. Coordinates stay in DEF units.
def read_def(file):
    design = {"units": None, "die": None, "pins": {}, "blockages": [], "masters": {}}
    section = ""
    statement = ""
    with open(file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "" and words[0] == "UNITS":
                design["units"] = int(words[3])
            elif section == "" and words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "BLOCKAGES", "COMPONENTS"):
                section = words[0]
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = ""
            elif section == "PINS":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                read_def_pin(design, statement)
                statement = ""
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    layer = match.group(1)
                    numbers = [int(match.group(index)) for index in range(2, 6)]
                    design["blockages"].append((layer, pya.Box(*numbers)))
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                design["masters"][master] = design["masters"].get(master, 0) + 1
    return design


# Read one DEF pin statement, with every port and shape placed
def read_def_pin(design, statement):
    name = re.match(r"\s*-\s+(\S+)", statement).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    entry = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
             "shapes": []}
    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            problem(f"DEF pin {name} is not placed")
            continue
        if place.group(3) != "N":
            problem(f"DEF pin {name} has the orientation {place.group(3)}, which this check does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            entry["shapes"].append((layer, pya.Box(x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    design["pins"][name] = entry


# Read a LEF abstract into size, pins and obstructions, in DEF units
def read_lef(file, units):
    abstract = {"macro": None, "size": None, "pins": {}, "obstructions": {}}
    section = ""
    pin = None
    layer = None
    with open(file) as stream:
        text = stream.read()
    for statement in re.split(r";|\n", text):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            abstract["macro"] = words[1]
        elif key == "SIZE" and section == "":
            abstract["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "PIN":
            pin = words[1]
            section = "pin"
            if pin in abstract["pins"]:
                problem(f"the LEF has pin {pin} twice")
            abstract["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif key == "DIRECTION" and section == "pin":
            abstract["pins"][pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            abstract["pins"][pin]["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [round(float(value) * units) for value in words[-4:]]
            box = pya.Box(*numbers)
            if section == "pin":
                abstract["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                abstract["obstructions"].setdefault(layer, []).append(box)
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = ""
        elif key == "END" and len(words) == 1 and section == "obs":
            section = ""
    return abstract


# Damage a copy of the LEF under FAULT=1: move the first west-edge pin to the east edge and drop the
# keep-out obstruction on the highest layer
def damaged_lef(file, design):
    with open(file) as stream:
        text = stream.read()
    units = design["units"]
    width = design["die"].width() / units
    for match in re.finditer(r"  PIN (\S+)\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.DOTALL):
        x1, x2 = float(match.group(2)), float(match.group(4))
        if x1 != 0:
            continue
        moved = f"{width - x2:g} {match.group(3)} {width - x1:g} {match.group(5)} ;"
        text = text[:match.start(2)] + moved + text[match.end():]
        print(f"handoff: FAULT=1, pin {match.group(1)} moved from the west edge to the east edge")
        break
    if design["blockages"]:
        layer = design["blockages"][-1][0]
        text, count = re.subn(r"    LAYER " + re.escape(layer) + r" ;\n\s+RECT[^;]*;\n", "", text)
        if count:
            print(f"handoff: FAULT=1, keep-out obstruction on {layer} dropped")
    copy = file + ".fault"
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def check_lef():
    design = read_def(def_file)
    die = design["die"]
    units = design["units"]
    checked = view_file
    if fault == "1" and os.path.exists(view_file):
        checked = damaged_lef(view_file, design)
    if not os.path.exists(checked) or os.path.getsize(checked) == 0:
        problem(f"{checked} is missing or empty")
        finish("lef", "")
    abstract = read_lef(checked, units)
    if checked != view_file:
        os.remove(checked)

    # Outline
    if abstract["macro"] != top:
        problem(f"the LEF describes macro {abstract['macro']}, not {top}")
    if abstract["size"] != (die.width(), die.height()):
        problem(f"the LEF gives the size {abstract['size']}, the DEF die is {die.width()} by {die.height()}")

    # Pins, layers and sides against the DEF
    lef_pins = abstract["pins"]
    def_pins = design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    foreign = sorted(set(lef_pins) - set(def_pins))
    if missing:
        problem(f"the LEF lacks {len(missing)} DEF pin(s): {' '.join(missing[:5])}")
    if foreign:
        problem(f"the LEF has {len(foreign)} pin(s) that the DEF has not: {' '.join(foreign[:5])}")
    pin_map = {}
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        wanted = def_pins[name]
        found = lef_pins[name]
        if found["direction"] != wanted["direction"]:
            problem(f"pin {name} is {found['direction']} in the LEF and {wanted['direction']} in the DEF")
        if found["use"] != wanted["use"]:
            problem(f"pin {name} has the use {found['use']} in the LEF and {wanted['use']} in the DEF")
        wanted_layers = sorted({layer for layer, box in wanted["shapes"]})
        found_layers = sorted({layer for layer, box in found["shapes"]})
        wanted_side = pin_side(wanted["shapes"], die)
        found_side = pin_side(found["shapes"], die)
        if found_layers != wanted_layers or found_side != wanted_side:
            moved.append(f"{name} ({'/'.join(found_layers)} {found_side} against {'/'.join(wanted_layers)} {wanted_side})")
        elif sorted(map(str, (box for layer, box in found["shapes"]))) != sorted(map(str, (box for layer, box in wanted["shapes"]))):
            moved.append(f"{name} (shapes differ)")
        key = (found_side, "/".join(found_layers), wanted["use"])
        pin_map[key] = pin_map.get(key, 0) + 1
    if moved:
        problem(f"{len(moved)} pin(s) differ from the DEF in layer, side or shape: {'; '.join(moved[:3])}")
    for (side, pin_layers, use), count in sorted(pin_map.items()):
        print(f"handoff: pins {side:<7} {pin_layers:<6} {use:<7} {count:5d}")

    # List each port group with its side, layers and span along the edge
    groups = {}
    for name, entry in lef_pins.items():
        if entry["use"] != "SIGNAL":
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        side = pin_side(entry["shapes"], die)
        for layer, box in entry["shapes"]:
            along = box.center().y if side in ("E", "W") else box.center().x
            fields = groups.setdefault((side, group), {"pins": set(), "layers": set(), "along": []})
            fields["pins"].add(name)
            fields["layers"].add(layer)
            fields["along"].append(along / units)
    for (side, group), fields in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["along"]))):
        axis = "y" if side in ("E", "W") else "x"
        print(f"handoff: group {side:<2} {group:<10} {len(fields['pins']):4d} pins on {'/'.join(sorted(fields['layers'])):<6}"
              f" {axis} {min(fields['along']):8.3f} to {max(fields['along']):8.3f} um")

    # Obstructions: each routing layer of the block over the whole outline
    obstructions = abstract["obstructions"]
    for layer in layers.split():
        uncovered = pya.Region(die) - region_of(obstructions.get(layer, []))
        if not uncovered.is_empty():
            problem(f"{layer} is not obstructed over the whole block ({uncovered.area() / units ** 2:.1f} um2 open)")

    # The keep-out on every layer of the DEF blockages, and nothing more above the block's layers
    keepout_layers = []
    for layer, box in design["blockages"]:
        covered = pya.Region(box) - region_of(obstructions.get(layer, []))
        if not covered.is_empty():
            problem(f"the keep-out {box} is not obstructed on {layer}")
        keepout_layers.append(layer)
    for layer, boxes in obstructions.items():
        if layer in layers.split() or not any(keepout == layer for keepout in keepout_layers):
            continue
        allowed = region_of(box for keepout, box in design["blockages"] if keepout == layer)
        if not (region_of(boxes) - allowed).is_empty():
            problem(f"{layer} is obstructed outside the keep-out, so the chip cannot cross the block there")
    extra = sorted(layer for layer in obstructions if layer not in layers.split() and layer not in keepout_layers)
    summary = (f"{len(lef_pins)} pins, {top} {die.width() / units:.3f} x {die.height() / units:.3f} um, "
               f"whole block obstructed on {layers.split()[0]} to {layers.split()[-1]}, keep-out on "
               f"{len(keepout_layers)} layers, other obstructed layers: {' '.join(extra) if extra else 'none'}")
    finish("lef", summary)


def check_gds():
    design = read_def(def_file)
    die = design["die"]
    units = design["units"]

    # The copy must be the stream that sign-off judged
    if not os.path.exists(view_file) or os.path.getsize(view_file) == 0:
        problem(f"{view_file} is missing or empty")
        finish("gds", "")
    if sha256(view_file) != sha256(flow_gds):
        problem(f"{view_file} differs from {flow_gds}")

    layout = pya.Layout()
    try:
        layout.read(view_file)
    except RuntimeError as error:
        problem(f"{view_file} does not read: {error}")
        finish("gds", "")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problem(f"the GDS has the top cells {tops}, not {top} alone")
        finish("gds", "")
    top_cell = layout.cell(top)

    # Remove one fill cell in memory under FAULT=1, so that the counts disagree
    if fault == "1":
        for instance in top_cell.each_inst():
            if instance.cell.name.startswith("FILLER"):
                print(f"handoff: FAULT=1, one {instance.cell.name} removed from the layout read")
                instance.delete()
                break

    # Outline and cell counts against the DEF
    scale = layout.dbu * units
    box = top_cell.bbox()
    box = pya.Box(round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))
    if box != die:
        problem(f"the GDS top cell spans {box}, the DEF die is {die}")
    counts = {}
    for instance in top_cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    wrong = []
    for master, count in sorted(design["masters"].items()):
        if counts.get(master, 0) != count:
            wrong.append(f"{master} {counts.get(master, 0)} against {count}")
    unknown = sorted(name for name in counts if name not in design["masters"] and not name.startswith("VIA"))
    if wrong:
        problem(f"{len(wrong)} cell(s) placed a different number of times than in the DEF: {'; '.join(wrong[:3])}")
    if unknown:
        problem(f"the GDS places cells that the DEF has not: {' '.join(unknown[:5])}")
    fill = sum(count for master, count in design["masters"].items() if master.startswith(("FILLER", "DECAP")))
    taps = sum(count for master, count in design["masters"].items() if master.startswith("TAPCELL"))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    summary = (f"{top} {die.width() / units:.3f} x {die.height() / units:.3f} um, "
               f"{sum(design['masters'].values())} instances as in the DEF ({fill} fill, {taps} tap), "
               f"empty cells: {' '.join(empty) if empty else 'none'}")
    finish("gds", summary)


if view == "lef":
    check_lef()
elif view == "gds":
    check_gds()
else:
    print(f"handoff: FAIL, unknown view '{view}'")
    sys.exit(1)

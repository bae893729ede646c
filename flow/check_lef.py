import csv
import sys

import klayout.db as db

if len(sys.argv) != 7:
    print("usage: check_lef.py LEF DEF GDS PINS LAYER_MAP TOP")
    print("LEF FAIL: wrong arguments")
    sys.exit(2)
lef_path, def_path, gds_path, pins_path, map_path, top = sys.argv[1:]

findings = []


def finding(text):
    print(f"lef: {text}")
    findings.append(text)


DBU = 1000


def database_units(value):
    return int(round(float(value) * DBU))


def statements(path):
    """The LEF's statements, one a line as the abstract writer puts them."""
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].replace(";", " ").split()
            if words:
                yield words


# abstract
macro = {"pins": {}, "obs": {}}
section, pin, layer = None, None, None
for words in statements(lef_path):
    head = words[0]
    if head == "MACRO":
        if words[1] != top:
            finding(f"the LEF's macro is {words[1]}, not {top}")
        section = "macro"
    elif section is None:
        continue
    elif head == "END" and len(words) == 2 and words[1] == top:
        section = None
    elif head == "PIN":
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        macro["pins"][words[1]] = pin
        section = "pin"
    elif head == "PORT" and section == "pin":
        section, layer = "port", None
    elif head == "OBS":
        section, layer = "obs", None
    elif head == "END" and section == "port":
        section = "pin"
    elif head == "END" and section == "pin" and words[1:] == [pin["name"]]:
        section = "macro"
    elif head == "END" and section == "obs":
        section = "macro"
    elif section in ("port", "obs") and head == "LAYER":
        layer = words[1]
    elif section in ("port", "obs") and head == "RECT":
        numbers = [word for word in words[1:] if word != "MASK"][-4:]
        box = db.Box(*[database_units(value) for value in numbers])
        if section == "port":
            pin["shapes"].append((layer, box))
        else:
            macro["obs"].setdefault(layer, db.Region()).insert(box)
    elif section in ("port", "obs"):
        finding(f"the LEF's {head} in {pin['name'] if section == 'port' else 'OBS'} is not read")
    elif section == "pin" and head == "DIRECTION":
        pin["direction"] = words[1]
    elif section == "pin" and head == "USE":
        pin["use"] = words[1]
    elif section == "macro" and head == "SIZE":
        macro["size"] = (database_units(words[1]), database_units(words[3]))
    elif section == "macro" and head == "ORIGIN":
        macro["origin"] = (database_units(words[1]), database_units(words[2]))
    elif section == "macro" and head == "FOREIGN":
        macro["foreign"] = words[1:]
    elif section == "macro" and head == "CLASS":
        macro["class"] = words[1]

if "size" not in macro:
    finding(f"{lef_path} has no macro {top} with a SIZE")
    print(f"LEF FAIL {lef_path}: {len(findings)} findings")
    sys.exit(1)

# layout: die and pins of the DEF
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
die = None
def_scale = 1
def_pins = {}
with open(def_path) as file:
    inside = False
    text = []
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_scale = DBU / int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = db.Box(*[round(value * def_scale) for value in values])
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            text.append(line)
for statement in " ".join(text).split(";"):
    words = statement.replace("(", " ").replace(")", " ").split()
    if not words:
        continue
    if words[0] != "-":
        finding(f"the DEF's PINS has a statement that is not read: {' '.join(words[:4])}")
        continue
    entry = {"direction": None, "use": "SIGNAL", "shapes": []}
    def_pins[words[1]] = entry
    ports, boxes = [], []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "DIRECTION":
                entry["direction"] = words[index + 2]
            elif key == "USE":
                entry["use"] = words[index + 2]
            elif key == "PORT":
                if boxes:
                    ports.append((boxes, None))
                boxes = []
            elif key == "LAYER":
                boxes.append((words[index + 2], [int(value) for value in words[index + 3:index + 7]]))
                index += 4
            elif key in ("FIXED", "PLACED", "COVER"):
                ports.append((boxes, (int(words[index + 2]), int(words[index + 3]), words[index + 4])))
                boxes = []
        index += 1
    for boxes, place in ports:
        if place is None:
            finding(f"the DEF places no port of {words[1]}")
            continue
        x, y, orient = place
        for layer, (x1, y1, x2, y2) in boxes:
            (a, b), (c, d) = ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)
            box = db.Box(*[round(value * def_scale) for value in (a + x, b + y, c + x, d + y)])
            entry["shapes"].append((layer, box))
if die is None:
    finding(f"{def_path} has no DIEAREA")
    die = db.Box()

# outline
width, height = macro["size"]
origin = macro.get("origin", (0, 0))
offset = db.Vector(die.left, die.bottom)
if origin != (0, 0):
    finding(f"the LEF's ORIGIN is {origin[0] / DBU} {origin[1] / DBU}, not 0 0")
if macro.get("foreign", [None])[0] != top or [database_units(value) for value in macro.get("foreign", [])[1:3]] not in ([], [0, 0]):
    finding(f"the LEF's FOREIGN is {' '.join(macro.get('foreign', []))}, not {top} 0 0")
if macro.get("class") != "BLOCK":
    finding(f"the LEF's CLASS is {macro.get('class')}, not BLOCK")
if (width, height) != (die.width(), die.height()):
    finding(f"the LEF's SIZE is {width / DBU} by {height / DBU} um, the DEF's die {die.width() / DBU} by {die.height() / DBU}")
outline = db.Box(0, 0, width, height)

# layer numbers of the kit's stream map
drawing_layers, pin_layers, fill_layers, label_layers, die_layer = {}, {}, {}, {}, None
routing_order = []
with open(map_path) as file:
    for line in file:
        words = line.split()
        if line.startswith("#") or len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
            continue
        name, kinds, number = words[0], words[1].split(","), (int(words[2]), int(words[3]))
        if "NET" in kinds:
            drawing_layers[name] = number
        elif "PIN" in kinds:
            pin_layers[name] = number
            if name in drawing_layers:
                routing_order.append(name)
        elif kinds == ["FILL"]:
            fill_layers[name] = number
        if name == "NAME" and words[1].endswith("/PIN"):
            label_layers[words[1][:-4]] = number
        if name == "DIEAREA":
            die_layer = number

gds = db.Layout()
gds.read(gds_path)
cell = gds.cell(top)
if cell is None:
    finding(f"{gds_path} has no cell {top}")
    print(f"LEF FAIL {lef_path}: {len(findings)} findings")
    sys.exit(1)
if abs(gds.dbu * DBU - 1) > 1e-9:
    finding(f"the GDS's database unit is {gds.dbu} um, not {1 / DBU}")
store = db.DeepShapeStore()


# The block's own pins and labels are shapes of its top cell. Metal is taken
# from every cell.
def gds_region(number, top_only=False):
    index = gds.find_layer(*number) if number else None
    if index is None:
        return db.Region()
    if top_only:
        return db.Region(cell.shapes(index)).merged()
    return db.Region(cell.begin_shapes_rec(index), store).merged()


def metal(layer):
    """A layer's drawn shapes and its fill."""
    return (gds_region(drawing_layers.get(layer)) + gds_region(fill_layers.get(layer))).merged()


def gds_labels(layer):
    labels = []
    index = gds.find_layer(*label_layers[layer]) if layer in label_layers else None
    if index is None:
        return labels
    for shape in cell.shapes(index).each():
        if shape.is_text():
            labels.append((shape.text.string, db.Point(shape.text.x, shape.text.y)))
    return labels


boundary = gds_region(die_layer)
if boundary.is_empty():
    finding("the GDS has no die area shape")
elif boundary.bbox() != die or boundary.count() != 1:
    finding(f"the GDS's die area is {boundary.bbox()}, the DEF's {die}")
if not db.Box(die).contains(cell.bbox().p1) or not db.Box(die).contains(cell.bbox().p2):
    finding(f"the GDS's cell {top} spans {cell.bbox()}, beyond the die {die}")

# signal pins
lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
for name in sorted(set(lef_signals) - set(def_signals)):
    finding(f"pin {name} is in the LEF, not in the DEF")
for name in sorted(set(def_signals) - set(lef_signals)):
    finding(f"pin {name} is in the DEF, not in the LEF")

supply_layers = {layer for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND") for layer, box in pin["shapes"]}
if len(supply_layers) != 1:
    finding(f"the supply pins are on {sorted(supply_layers)}, not on one layer")
supply_layer = min(supply_layers, key=routing_order.index) if supply_layers else None
signal_layers = routing_order[:routing_order.index(supply_layer)] if supply_layer in routing_order else []
free_layers = routing_order[routing_order.index(supply_layer) + 1:] if supply_layer in routing_order else []


def edge_of(box):
    edges = []
    if box.bottom == outline.bottom:
        edges.append("south")
    if box.left == outline.left:
        edges.append("west")
    if box.top == outline.top:
        edges.append("north")
    if box.right == outline.right:
        edges.append("east")
    return edges


order = {}
with open(pins_path) as file:
    for row in csv.DictReader(file):
        order.setdefault(row["pin"], []).append(row)

pin_shapes = {}
labels = {}
for layer in signal_layers + [supply_layer]:
    if layer is None:
        continue
    pin_shapes[layer] = gds_region(pin_layers.get(layer), top_only=True)
    for text, point in gds_labels(layer):
        labels.setdefault(text, []).append((layer, point))

for name in sorted(set(lef_signals) & set(def_signals)):
    lef_pin, def_pin = lef_signals[name], def_signals[name]
    if lef_pin["direction"] != def_pin["direction"]:
        finding(f"pin {name} is {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
    lef_shapes = sorted((layer, box.to_s()) for layer, box in lef_pin["shapes"])
    def_shapes = sorted((layer, box.moved(-offset).to_s()) for layer, box in def_pin["shapes"])
    if lef_shapes != def_shapes:
        finding(f"pin {name} is {lef_shapes} in the LEF, {def_shapes} in the DEF")
    if len(lef_pin["shapes"]) != 1:
        finding(f"pin {name} has {len(lef_pin['shapes'])} shapes in the LEF")
        continue
    layer, box = lef_pin["shapes"][0]
    if layer not in signal_layers:
        finding(f"pin {name} is on {layer}, not on a signal layer ({', '.join(signal_layers)})")
        continue
    edges = edge_of(box)
    if len(edges) != 1:
        finding(f"pin {name} at {box} touches {edges or 'no edge'} of the outline")
    covered = pin_shapes[layer] & db.Region(box)
    if (db.Region(box) - covered).area() > 0:
        finding(f"pin {name} on {layer} at {box} has no pin shape in the GDS")
    if not any(label_layer == layer and box.contains(point) for label_layer, point in labels.get(name, [])):
        finding(f"pin {name} has no label on {layer} inside {box} in the GDS")
    rows = order.get(name, [])
    centre = box.center()
    if len(rows) != 1:
        finding(f"pin {name} has {len(rows)} rows in the pin order")
    elif (rows[0]["direction"] != lef_pin["direction"].lower() or rows[0]["layer"] != layer
          or rows[0]["edge"] != (edges[0] if edges else "") or database_units(rows[0]["x_um"]) != centre.x
          or database_units(rows[0]["y_um"]) != centre.y):
        finding(f"pin {name} is {rows[0]} in the pin order, {lef_pin['direction'].lower()} {layer} "
                f"{edges} at {centre.x / DBU} {centre.y / DBU} in the LEF")

# supply straps
lef_supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
def_supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
if sorted(lef_supplies) != sorted(def_supplies):
    finding(f"the supply pins are {sorted(lef_supplies)} in the LEF, {sorted(def_supplies)} in the DEF")
if not lef_supplies:
    finding("the LEF has no supply pins")
supply_region = db.Region()
for name in sorted(set(lef_supplies) & set(def_supplies)):
    lef_pin, def_pin = lef_supplies[name], def_supplies[name]
    if lef_pin["use"] != def_pin["use"]:
        finding(f"supply {name} is USE {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
    layers = {layer for layer, box in lef_pin["shapes"]}
    if layers != {supply_layer}:
        finding(f"supply {name} is on {sorted(layers)} in the LEF, not on {supply_layer}")
    lef_region = db.Region([box for layer, box in lef_pin["shapes"]]).merged()
    def_region = db.Region([box.moved(-offset) for layer, box in def_pin["shapes"]]).merged()
    if not (lef_region ^ def_region).is_empty():
        finding(f"supply {name} differs between the LEF and the DEF over {(lef_region ^ def_region).bbox()}")
    supply_region += lef_region
    straps = [box for box in lef_region.each()]
    rows = order.get(name, [])
    if sorted(database_units(row["x_um"]) for row in rows) != sorted(box.bbox().center().x for box in straps):
        finding(f"supply {name} has {len(rows)} rows in the pin order for {len(straps)} straps in the LEF")
    if not any(layer == supply_layer and any(strap.bbox().contains(point) for strap in straps)
               for layer, point in labels.get(name, [])):
        finding(f"supply {name} has no label on {supply_layer} on its straps in the GDS")
supply_region.merge()
if supply_layer is not None:
    gds_supply_pins = pin_shapes[supply_layer]
    if not (gds_supply_pins ^ supply_region).is_empty():
        finding(f"the GDS's {supply_layer} pin shapes differ from the LEF's straps over {(gds_supply_pins ^ supply_region).bbox()}")
    supply_metal = metal(supply_layer)
    hidden = supply_metal - supply_region - macro["obs"].get(supply_layer, db.Region())
    if not hidden.is_empty():
        finding(f"the GDS has {hidden.area() / DBU / DBU:.1f} um2 of {supply_layer} that the LEF shows neither as a pin nor as an obstruction")

# obstructions
for layer, region in sorted(macro["obs"].items()):
    region.merge()
    if layer in free_layers:
        finding(f"the LEF obstructs {layer}, which is left to the chip")
    elif layer == supply_layer:
        over = region & supply_region
        if not over.is_empty():
            finding(f"the LEF obstructs {over.area() / DBU / DBU:.0f} um2 of {layer} over its straps")
    elif layer not in signal_layers:
        finding(f"the LEF obstructs {layer}, which is not a routing layer of the block")
    if not (region - db.Region(outline)).is_empty():
        finding(f"the LEF's obstruction on {layer} reaches beyond the outline")
for layer in signal_layers:
    obstruction = macro["obs"].get(layer, db.Region())
    if (db.Region(outline) - obstruction).is_empty():
        continue
    pins = db.Region([box for pin in lef_signals.values() for pin_layer, box in pin["shapes"] if pin_layer == layer])
    bare = metal(layer) - obstruction - pins
    if not bare.is_empty():
        finding(f"the GDS has {bare.area() / DBU / DBU:.1f} um2 of {layer} outside the LEF's pins and obstructions")
for layer in free_layers:
    if any(pin_layer == layer for pin in macro["pins"].values() for pin_layer, box in pin["shapes"]):
        finding(f"the LEF has a pin on {layer}, which is left to the chip")
    for kind, numbers in (("drawing", drawing_layers), ("pin", pin_layers), ("fill", fill_layers)):
        region = gds_region(numbers.get(layer))
        if not region.is_empty():
            finding(f"the GDS has {region.area() / DBU / DBU:.1f} um2 of {layer} {kind} shapes, which is left to the chip")

if findings:
    print(f"LEF FAIL {lef_path}: {len(findings)} findings")
    sys.exit(1)
print(f"LEF PASS {lef_path}: outline {width / DBU} x {height / DBU} um, {len(lef_signals)} signal pins on "
      f"{', '.join(sorted({layer for pin in lef_signals.values() for layer, box in pin['shapes']}))}, "
      f"{supply_region.count()} straps of {', '.join(sorted(lef_supplies))} on {supply_layer}, "
      f"obstructions on {', '.join(sorted(macro['obs'], key=routing_order.index))}, {', '.join(free_layers) or 'nothing'} free")

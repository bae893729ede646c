import re
from collections import Counter

import pya

# def_file, picture and lef_files come from the command line (-rd)
lef_paths = lef_files.split()

# units in legend order, each with its colour
units = [
    ("ingress", "ingress", "u_ingress", 0x2ca02c),
    ("tonemap", "tone map", "u_tonemap", 0xe377c2),
    ("store", "carrier store", "u_store", 0x8c564b),
    ("lane0", "lane 0", "gen_lane[0].u_lane", 0x1f77b4),
    ("lane1", "lane 1", "gen_lane[1].u_lane", 0xff7f0e),
    ("packer", "packer", "u_packer", 0xd62728),
    ("regs", "registers", "u_regs", 0x9467bd),
    ("top", "top level", "stages 2 and 3, resets", 0xbcbd22),
    ("spare", "spare and revision cells", None, 0x17becf),
    ("clock", "clock tree", None, 0x555555),
    ("repair", "buffers and repair", None, 0xb4b4b4),
]
unit_colour = {key: colour for key, _, _, colour in units}
neutral = {"spare", "clock", "repair"}

# The parts of a lane are kept apart for the assignment and drawn in the
# lane's colour.
prefixes = {"u_ingress.": "ingress", "u_tonemap.": "tonemap", "u_store.": "store",
            "u_packer.": "packer", "u_regs.": "regs",
            "u_core_reset_sync.": "top", "u_cfg_reset_sync.": "top"}
for lane in (0, 1):
    for part in ("equalizer", "lms", "noise", "demapper"):
        prefixes[f"gen_lane[{lane}].u_lane.u_{part}."] = f"lane{lane}.{part}"
    prefixes[f"gen_lane[{lane}]."] = f"lane{lane}.control"


def whole(key):
    return key.split(".")[0] if key else None


# ports by the instance of the top level that they connect to
port_units = [("bin_", "ingress"), ("hdr_", "ingress"), ("llr_", "packer"), ("s_axi_", "regs")]

# masters
sizes = {}
outputs = {}
master = None
pin = None
for path in lef_paths:
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            outputs[master] = set()
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and words[1] == "OUTPUT":
            outputs[master].add(pin)

# The DEF is read statement by statement. Only the head of a net is kept,
# because its routing is not needed.
die = None
dbu = 1000
cells = {}
pins = {}
nets = []
section = None
statement = []
routed = False


def finish(text):
    words = text.split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            cells[words[1]] = {"master": words[2], "x": int(match.group(2)), "y": int(match.group(3))}
    elif section == "PINS":
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match and "+ SPECIAL" not in text:
            pins[words[1]] = (int(match.group(2)), int(match.group(3)))
    elif section == "NETS":
        head = text.split(" + ")[0]
        use = re.search(r"\+ USE (\w+)", text)
        nets.append((re.findall(r"\( (\S+) (\S+) \)", head), use.group(1) if use else "SIGNAL"))


for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        dbu = int(words[3])
    elif words[0] == "DIEAREA":
        die = [int(words[index]) for index in (2, 3, 6, 7)]
    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section:
        if words[0] == "-":
            statement = []
            routed = False
        if not routed:
            statement.append(line.strip())
            routed = section == "NETS" and "+ ROUTED" in line
        if line.rstrip().endswith(";"):
            finish(" ".join(statement))
            statement = []

# units by instance name
cell_units = {}
for name, cell in cells.items():
    if cell["master"].startswith("sg13g2_fill"):
        continue
    plain = name.replace("\\", "")
    # the one-lane product's top holds the block as u_feq
    if plain.startswith("u_feq."):
        plain = plain[len("u_feq."):]
    unit = next((key for prefix, key in prefixes.items() if plain.startswith(prefix)), None)
    if plain.startswith("spare_") or plain.startswith("revision_"):
        unit = "spare"
    elif unit is None and ("$_DFF" in plain or plain.startswith("u_")):
        unit = "top"
    cell_units[name] = unit
named = sum(1 for unit in cell_units.values() if unit)

# The clock tree is every cell outside the units that drives a clock net.
# Buffers, inverters, delay cells and diodes that the layout added are
# repair cells, and the synthesized ones (_123_) are logic.
clock_cells = set()
for connections, use in nets:
    if use != "CLOCK":
        continue
    for instance, pin in connections:
        if instance in cell_units and pin in outputs.get(cells[instance]["master"], ()):
            clock_cells.add(instance)
synthesized = re.compile(r"^_\d+_$")
added = re.compile(r"^sg13g2_(buf|inv|dlygate|antenna)")
for name, unit in cell_units.items():
    if unit:
        continue
    if name in clock_cells:
        cell_units[name] = "clock"
    elif added.match(cells[name]["master"]) and not synthesized.match(name):
        cell_units[name] = "repair"

# The netlist is flat and the synthesized logic cells carry no hierarchy in
# their names. Each takes the unit of most of the cells that it feeds,
# seen through the repair buffers, and a cell that feeds none takes the unit
# of the cells that feed it. Clock, scan and reset pins reach across every
# unit, so they are left out.
skipped_pins = {"CLK", "SCD", "SCE", "RESET_B", "A_CLK"}
fanout = {name: [] for name in cell_units}
fanin = {name: [] for name in cell_units}
for connections, use in nets:
    if use == "CLOCK":
        continue
    net_drivers = []
    net_sinks = []
    for instance, pin in connections:
        if instance == "PIN":
            unit = next((key for prefix, key in port_units if pin.startswith(prefix)), None)
            if unit:
                net_drivers.append(unit)
                net_sinks.append(unit)
        elif instance in cell_units:
            if pin in outputs.get(cells[instance]["master"], ()):
                net_drivers.append(instance)
            elif pin not in skipped_pins:
                net_sinks.append(instance)
    for driver in net_drivers:
        if driver in fanout:
            fanout[driver].extend(net_sinks)
    for sink in net_sinks:
        if sink in fanin:
            fanin[sink].extend(net_drivers)


def through_buffers(graph, start):
    found = []
    pending = list(graph[start])
    seen = set()
    while pending:
        node = pending.pop()
        if node in seen:
            continue
        seen.add(node)
        if cell_units.get(node) in neutral:
            pending.extend(graph[node])
        else:
            found.append(node)
    return found


open_cells = [name for name, unit in cell_units.items() if unit is None]
directions = [{name: through_buffers(graph, name) for name in open_cells} for graph in (fanout, fanin)]
assigned = [0, 0]
direction = 0
while direction < 2:
    found = {}
    for name in open_cells:
        if cell_units[name]:
            continue
        votes = Counter()
        for node in directions[direction][name]:
            unit = node if node in unit_colour else cell_units.get(node)
            if unit and unit not in neutral:
                votes[unit] += 1
        if votes:
            found[name] = votes.most_common(1)[0][0]
    cell_units.update(found)
    assigned[direction] += len(found)
    if found and direction == 1:
        direction = 0
    elif not found:
        direction += 1

counts = Counter(whole(unit) for unit in cell_units.values())
parts = Counter(unit for unit in cell_units.values() if unit and unit.startswith("lane"))
print(f"cells {len(cell_units)}, named {named}, clock {counts['clock']}, repair {counts['repair']}")
print(f"by fanout {assigned[0]}, by fanin {assigned[1]}, in no unit {counts[None]}")
for key, *_ in units:
    print(f"unit {key} {counts[key]}")
for key in sorted(parts):
    print(f"part {key} {parts[key]}")

# layout, in the DEF's units
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("hussar_feq_units")
um = dbu
layers = {}


def box(name, x1, y1, x2, y2):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    top.shapes(layers[name]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))


memories = []
for name, unit in cell_units.items():
    cell = cells[name]
    width, height = (value * um for value in sizes[cell["master"]])
    if cell["master"].startswith("RM_"):
        memories.append((name.replace("\\", ""), cell["master"], cell["x"], cell["y"], width, height))
        box("memory", cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
    else:
        box(whole(unit) or "none", cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
box("outline", die[0], die[1], die[2], die[3])

# pin groups, coloured by the unit behind them
pin_groups = [
    ("bin input", lambda name: name.startswith("bin_"), unit_colour["ingress"]),
    ("LLR output", lambda name: name.startswith("llr_"), unit_colour["packer"]),
    ("header select", lambda name: name.startswith("hdr_"), unit_colour["ingress"]),
    ("AXI4-Lite", lambda name: name.startswith("s_axi_"), unit_colour["regs"]),
    ("clocks, resets,\ntest controls", lambda name: name in ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "test_mode", "scan_en"), 0x000000),
    ("scan chains", lambda name: name.startswith("scan_in") or name.startswith("scan_out"), 0x707070),
]
tick = 14 * um
gap = 8 * um
bar = 6 * um
spans = []
for index, (title, member, colour) in enumerate(pin_groups):
    places = [place for name, place in pins.items() if member(name)]
    if not places:
        continue
    group = f"pins{index}"
    unit_colour[group] = colour
    south = all(y <= die[1] + um for _, y in places)
    for x, y in places:
        if south:
            box(group, x - 1.5 * um, die[1] - tick, x + 1.5 * um, die[1])
        else:
            box(group, die[0] - tick, y - 1.5 * um, die[0], y + 1.5 * um)
    if south:
        low, high = min(x for x, _ in places), max(x for x, _ in places)
        box(group, low, die[1] - tick - gap - bar, high, die[1] - tick - gap)
    else:
        low, high = min(y for _, y in places), max(y for _, y in places)
        box(group, die[0] - tick - gap - bar, low, die[0] - tick - gap, high)
    spans.append((title, len(places), south, low, high, colour))


def font(pixels, bold=False, condensed=False):
    result = pya.QFont("DejaVu Sans Condensed" if condensed else "DejaVu Sans")
    result.setPixelSize(int(pixels))
    result.setBold(bold)
    return result


def measure(string, size, bold=False, condensed=False):
    metrics = pya.QFontMetricsF(font(size, bold, condensed))
    lines = string.split("\n")
    return max(metrics.horizontalAdvance(line) for line in lines), metrics.height() * len(lines)


# The picture spans the outline, a band for the pin labels at the west and
# south, and the legend below. Sizes are in pixels from here on.
pixels_wide = 2800
font_pixels = 40
part_pixels = 32
pin_labels = {title: f"{title}\n{count} pins" if not south else f"{title}, {count} pins"
              for title, count, south, *_ in spans}
label_margin = max(measure(pin_labels[span[0]], font_pixels)[0] for span in spans if not span[2]) + 90
east_margin = 30
scale = (pixels_wide - label_margin - east_margin) / (die[2] - die[0] + tick + gap + bar)
west_margin = label_margin + (tick + gap + bar) * scale
south_margin = (tick + gap + bar) * scale + font_pixels * 2.4
legend_rows = 4
legend_pitch = 1.45 * font_pixels
pixels_high = int(round((die[3] - die[1]) * scale + 30 + south_margin + legend_rows * legend_pitch + 20))
area = pya.DBox((die[0] - west_margin / scale) / um, (die[3] + 30 / scale - pixels_high / scale) / um,
                (die[2] + east_margin / scale) / um, (die[3] + 30 / scale) / um)


def pixel(x, y):
    return (x / um - area.left) * um * scale, (area.top - y / um) * um * scale


view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = {"outline": (0x000000, None, 2), "memory": (0x404040, 0xebebeb, 2), "none": (0xff00ff, 0xff00ff, 0)}
order = ["memory"] + [key for key, *_ in units] + ["none"] + [name for name in layers if name.startswith("pins")] + ["outline"]
for name in order:
    if name not in layers:
        continue
    colour = unit_colour.get(name, 0)
    frame, fill, width = styles.get(name, (colour, colour, 0))
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 1 if fill is None else 0
    if fill is not None:
        node.fill_color = fill
    view.insert_layer(view.end_layers(), node)
view.max_hier()
image = view.get_image_with_options(pixels_wide, pixels_high, 0, 2, 0, area, False)

# text
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def write(string, x, y, size, align="left", bold=False, condensed=False, colour=0x000000, fill=None, border=None):
    chosen = font(size, bold, condensed)
    painter.setFont(chosen)
    metrics = pya.QFontMetricsF(chosen)
    lines = string.split("\n")
    width, height = measure(string, size, bold, condensed)
    left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
    top_edge = y - height / 2
    if fill is not None:
        painter.setPen(pya.QPen(pya.QBrush(pya.QColor(border if border is not None else fill)), 3))
        painter.setBrush(pya.QBrush(pya.QColor(fill)))
        painter.drawRoundedRect(pya.QRectF(left - 10, top_edge - 3, width + 20, height + 6), 8, 8)
    painter.setPen(pya.QColor(colour))
    for index, line in enumerate(lines):
        offset = {"left": 0, "centre": (width - metrics.horizontalAdvance(line)) / 2,
                  "right": width - metrics.horizontalAdvance(line)}[align]
        painter.drawText(pya.QPointF(left + offset, top_edge + index * metrics.height() + metrics.ascent()), line)
    return width


def wrap(string, size, width):
    metrics = pya.QFontMetricsF(font(size, False, True))
    lines = [""]
    for piece in re.findall(r"[^._]+[._]?", string):
        if lines[-1] and metrics.horizontalAdvance(lines[-1] + piece) > width:
            lines.append("")
        lines[-1] += piece
    return lines


# Every memory is named in full. A name is wrapped after dots and
# underscores only where one line would be too small to read.
for name, master, x, y, width, height in memories:
    room = width * scale * 0.95
    for most in (1, 2, 3):
        size = font_pixels
        while size > 16 and max(len(wrap(string, size, room)) for string in (name, master)) > most:
            size -= 1
        if size >= 0.85 * font_pixels:
            break
    middle_x, middle_y = pixel(x + width / 2, y + height / 2)
    write("\n".join(wrap(name, size, room) + wrap(master, size, room)), middle_x, middle_y, size, "centre", condensed=True)
    print(f"memory {name} {master}, text {size} pixels")

# pin group labels, spread apart where groups are close
placed = []
bar_x = pixel(die[0] - tick - gap - bar, 0)[0]
for title, count, south, low, high, colour in sorted((span for span in spans if not span[2]), key=lambda span: span[3]):
    bar_y = pixel(0, (low + high) / 2)[1]
    need = measure(pin_labels[title], font_pixels)[1] + 10
    middle = bar_y
    if placed and middle > placed[-1][0] - (placed[-1][1] + need) / 2:
        middle = placed[-1][0] - (placed[-1][1] + need) / 2
    placed.append((middle, need))
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(colour)), 3))
    painter.drawLine(pya.QPointF(bar_x - 4, bar_y), pya.QPointF(bar_x - 40, middle))
    write(pin_labels[title], bar_x - 50, middle, font_pixels, "right")
for title, count, south, low, high, colour in (span for span in spans if span[2]):
    x, y = pixel((low + high) / 2, die[1] - tick - gap - bar)
    write(pin_labels[title], x, y + font_pixels * 0.9, font_pixels, "centre")

# Each unit is named where it is densest, and so is each part of a lane,
# moving to the next densest place where a name is already written.
bin_size = 60 * um
density = {}
for name, unit in cell_units.items():
    if whole(unit) in neutral or unit is None or cells[name]["master"].startswith("RM_"):
        continue
    place = (cells[name]["x"] // bin_size, cells[name]["y"] // bin_size)
    for key in {unit, whole(unit)}:
        density.setdefault(key, Counter())[place] += 1
part_names = {"equalizer": "equalizer", "lms": "LMS", "noise": "noise tracker",
              "demapper": "demapper", "control": "state pipeline"}
labels = [(key, label, font_pixels, True) for key, label, *_ in units if key in density]
labels += [(key, part_names[key.split(".")[1]], part_pixels, False) for key in sorted(density) if "." in key]
taken = []
for name, master, x, y, width, height in memories:
    left, upper = pixel(x, y + height)
    taken.append(pya.DBox(left, upper, left + width * scale, upper + height * scale))
for key, label, size, bold in labels:
    grid = density[key]
    smoothed = {place: sum(grid.get((place[0] + dx, place[1] + dy), 0) for dx in (-1, 0, 1) for dy in (-1, 0, 1))
                for place in grid}
    width, height = measure(label, size, bold)
    for place in sorted(smoothed, key=lambda place: -smoothed[place]):
        x, y = pixel((place[0] + 0.5) * bin_size, (place[1] + 0.5) * bin_size)
        frame = pya.DBox(x - width / 2 - 14, y - height / 2 - 6, x + width / 2 + 14, y + height / 2 + 6)
        if not any(frame.overlaps(other) for other in taken):
            break
    taken.append(frame)
    colour = unit_colour[whole(key)]
    if bold:
        light = 0.299 * (colour >> 16) + 0.587 * ((colour >> 8) & 255) + 0.114 * (colour & 255) > 150
        write(label, x, y, size, "centre", True, colour=0x000000 if light else 0xffffff, fill=colour, border=0xffffff)
    else:
        write(label, x, y, size, "centre", colour=0x000000, fill=0xffffff, border=colour)

# legend, in three columns spread over the width
legend_top = pixel(0, die[1])[1] + south_margin
swatch = font_pixels * 1.2
entries = [(colour, f"{label}, {counts[key]:,} cells" if instance is None else f"{label} ({instance}), {counts[key]:,} cells")
           for key, label, instance, colour in units if counts[key] or key != "lane1"]
if counts[None]:
    entries.append((0xff00ff, f"in no unit, {counts[None]:,} cells"))
third = (len(entries) + 2) // 3
columns = [entries[0:third], entries[third:2 * third], entries[2 * third:]]
widths = [swatch * 1.4 + 14 + max(measure(entry, font_pixels)[0] for _, entry in column) for column in columns]
space = (pixels_wide - 60 - sum(widths)) / (len(columns) - 1)
column_left = 30
for column, width in zip(columns, widths):
    for row, (colour, entry) in enumerate(column):
        y = legend_top + row * legend_pitch
        painter.fillRect(pya.QRectF(column_left, y, swatch * 1.4, swatch * 0.8), pya.QColor(colour))
        write(entry, column_left + swatch * 1.4 + 14, y + swatch * 0.4, font_pixels)
    column_left += width + space
painter.end()

image.save(picture, "PNG")
print(f"picture {picture}, {pixels_wide} x {pixels_high} pixels")

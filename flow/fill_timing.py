"""Estimate of the capacitance that the block's metal fill adds to each net.

Sign-off extracts the DEF, which holds no fill. This script writes a copy of
sign-off's parasitics in which every net carries extra capacitance to
ground for its routing beside and between fill, and the timer then reads
that copy (flow/fill_timing.tcl).

Two terms per micron of a routed layer come from the platform's extraction
rules, for a minimum-width wire:

* beside: the wire over the substrate with neighbours on both sides at the
  fill's clearance (0.42 um), less the same wire with its widest neighbour
  spacing;
* between: the wire between full planes of the layers below and above, less
  the same wire over the substrate, both at the widest spacing.

The fill is taken as grounded, which bounds floating fill. With --gds the
terms are weighted, segment by segment of the DEF, by the fill's coverage
in 1 um pixels of the filled GDS: beside by the coverage of the pixel rows
on both sides of the wire on its own layer, between by the mean coverage of
the layers below and above over the wire. Without --gds every wire gets
both terms in full: fill along every micron, and full planes.

The net's ground capacitances are scaled so that their sum grows by the
net's extra capacitance; coupling capacitances are kept. The extra
capacitance is written in the parasitics' unit, so that a corner's scaling
of that unit (1.12 at the slow corner) applies to it as to the wires.
"""

import argparse
import math
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GDS_LAYER = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL = 22
PIXEL = 1.0


def rule_table(lines, heading):
    """Rows (distance, coupling, fringe) of one table of the rules."""
    try:
        start = lines.index(heading)
    except ValueError:
        sys.exit(f"fill timing: no table '{heading}' in the extraction rules")
    rows = []
    for line in lines[start + 2:]:
        if line.startswith("END DIST"):
            break
        distance, coupling, fringe = (float(value) for value in line.split()[:3])
        rows.append((distance, coupling, fringe))
    if len(rows) < 2:
        sys.exit(f"fill timing: table '{heading}' has under two rows")
    return rows


def at_distance(rows, distance, heading):
    """Both couplings and the fringe at a distance, linear between rows."""
    total = [(row[0], 2 * row[1] + row[2]) for row in rows]
    for (d0, c0), (d1, c1) in zip(total, total[1:]):
        if d0 <= distance <= d1:
            return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)
    sys.exit(f"fill timing: '{heading}' has no rows around {distance} um")


def terms(rules_path, clearance):
    """Beside and between terms (pF per um) of each routing layer."""
    lines = [line.strip() for line in open(rules_path)]
    result = {}
    for number, name in enumerate(LAYERS[:5], start=1):
        alone_heading = f"Metal {number} OVER 0"
        between_heading = (f"Metal {number} OVER {number - 1} UNDER {number + 1}" if number > 1
                           else f"Metal {number} UNDER {number + 1}")
        alone = rule_table(lines, alone_heading)
        between = rule_table(lines, between_heading)
        far = min(max(row[0] for row in alone), max(row[0] for row in between))
        alone_far = at_distance(alone, far, alone_heading)
        beside = at_distance(alone, clearance, alone_heading) - alone_far
        planes = at_distance(between, far, between_heading) - alone_far
        if beside <= 0 or planes <= 0:
            sys.exit(f"fill timing: {name}: terms {beside} and {planes} pF/um are not positive")
        result[name] = (beside, planes)
    return result


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_segments(def_path):
    """Routed segments (layer, x0, y0, x1, y1 in um) of each regular net."""
    segments = {}
    units = None
    in_nets = False
    name = None
    text = []
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            text = [stripped]
        else:
            text.append(stripped)
        if stripped.endswith(";"):
            segments[name] = route_segments(" ".join(text), units)
            name = None
    if units is None or not segments:
        sys.exit(f"fill timing: no units or no nets read from {def_path}")
    return segments


def route_segments(text, units):
    found = []
    for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        layer = part.split()[0]
        if layer not in LAYERS:
            continue
        # the points of the segment, up to a via, a RECT patch or the end
        body = re.split(r"\bRECT\b|\bVIRTUAL\b|;|\+ ", part[len(layer):])[0]
        x = y = None
        for px, py in POINT.findall(body):
            nx = x if px == "*" else float(px) / units
            ny = y if py == "*" else float(py) / units
            if x is not None and (nx != x or ny != y):
                found.append((layer, x, y, nx, ny))
            x, y = nx, ny
    return found


def coverage(gds_path):
    """Fill coverage (0 to 1) of each metal in pixels of PIXEL um."""
    import numpy
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cells()[0]
    dbu = layout.dbu
    box = top.bbox()
    step = int(round(PIXEL / dbu))
    nx = math.ceil(box.width() / step)
    ny = math.ceil(box.height() / step)
    maps = {}
    for name, number in GDS_LAYER.items():
        index = layout.find_layer(number, FILL)
        if index is None:
            sys.exit(f"fill timing: {gds_path} has no fill on {name}")
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        areas = region.rasterize(db.Point(box.left, box.bottom), db.Vector(step, step),
                                 db.Vector(step, step), nx, ny)
        maps[name] = numpy.array(areas, dtype=float) / (step * step)
        print(f"fill timing: {name} fill covers {maps[name].mean() * 100:.1f}% of the die", flush=True)
    return maps, box.left * dbu, box.bottom * dbu


def weights(maps, origin, layer, segment):
    """Coverage beside the segment, and below and above it."""
    x0, y0, x1, y1 = segment
    left, bottom = origin
    number = LAYERS.index(layer)
    own = maps[layer]
    ny, nx = own.shape
    clip = lambda value, limit: min(max(value, 0), limit - 1)
    if y0 == y1:
        row = clip(int((y0 - bottom) // PIXEL), ny)
        first = clip(int((min(x0, x1) - left) // PIXEL), nx)
        last = clip(int((max(x0, x1) - left) // PIXEL), nx)
        side = [own[r, first:last + 1].mean() for r in (row - 1, row + 1) if 0 <= r < ny]
        under = lambda grid: grid[row, first:last + 1].mean()
    else:
        column = clip(int((x0 - left) // PIXEL), nx)
        first = clip(int((min(y0, y1) - bottom) // PIXEL), ny)
        last = clip(int((max(y0, y1) - bottom) // PIXEL), ny)
        side = [own[first:last + 1, c].mean() for c in (column - 1, column + 1) if 0 <= c < nx]
        under = lambda grid: grid[first:last + 1, column].mean()
    beside = sum(side) / 2
    below = under(maps[LAYERS[number - 1]]) if number > 0 else 0.0
    above = under(maps[LAYERS[number + 1]])
    return beside, (below + above) / 2


def scale(args):
    per_um = terms(args.rules, args.clearance)
    segments = net_segments(args.def_file)
    maps = None
    if args.gds:
        maps, *origin = coverage(args.gds)
    extra_pf = {}
    for net, parts in segments.items():
        total = 0.0
        for layer, x0, y0, x1, y1 in parts:
            if layer not in per_um:
                continue
            length = abs(x1 - x0) + abs(y1 - y0)
            beside, between = (1.0, 1.0) if maps is None else weights(maps, origin, layer, (x0, y0, x1, y1))
            total += length * (per_um[layer][0] * beside + per_um[layer][1] * between)
        extra_pf[net] = total

    names = {}
    unit = None
    out = open(args.out, "w")
    nets = changed = 0
    added_total = 0.0
    largest = (0.0, "")
    lines = iter(open(args.spef))
    for line in lines:
        if line.startswith("*C_UNIT"):
            # A multiplier in the unit is the corner's scaling of every
            # capacitance, and it scales the fill's too.
            value, scale_unit = line.split()[1:3]
            unit = {"PF": 1.0, "FF": 1e-3}[scale_unit.upper()]
            corner_scale = float(value)
        elif line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
            index, name = line.split()
            names[index] = name.replace("\\", "")
        if not line.startswith("*D_NET"):
            out.write(line)
            continue
        if unit is None:
            sys.exit("fill timing: a net comes before *C_UNIT")
        # one net: the header, then *CONN, *CAP and *RES up to *END
        block = [line]
        for more in lines:
            block.append(more)
            if more.startswith("*END"):
                break
        nets += 1
        header = block[0].split()
        net = names.get(header[1], header[1].replace("\\", ""))
        added = extra_pf.get(net, 0.0) / unit
        if added <= 0 or "*CAP\n" not in block:
            out.writelines(block)
            continue
        cap_start = block.index("*CAP\n")
        end = next(i for i in range(cap_start + 1, len(block)) if block[i].startswith("*"))
        ground = [(i, block[i].split()) for i in range(cap_start + 1, end) if len(block[i].split()) == 3]
        total_ground = sum(float(fields[2]) for i, fields in ground)
        if total_ground > 0:
            factor = 1 + added / total_ground
            for i, fields in ground:
                block[i] = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
        else:
            number = max((int(block[i].split()[0]) for i in range(cap_start + 1, end)), default=0) + 1
            node = ground[0][1][1] if ground else block[cap_start - 1].split()[1]
            block.insert(end, f"{number} {node} {added:.6g}\n")
        block[0] = f"*D_NET {header[1]} {float(header[2]) + added:.6g}\n"
        out.writelines(block)
        changed += 1
        added_total += added * unit * corner_scale
        share = added / float(header[2]) if float(header[2]) > 0 else 0.0
        if share > largest[0]:
            largest = (share, net)
    out.close()
    known = set(names.values())
    missing = [net for net, parts in segments.items() if parts and net not in known]
    if unit is None or changed == 0:
        sys.exit("fill timing: no *C_UNIT or no net changed")
    if missing:
        sys.exit(f"fill timing: {len(missing)} routed nets are not in the parasitics, such as {missing[0]}")
    print("fill timing: pF per um beside and between fill: " +
          ", ".join(f"{layer} {a:.3g} {b:.3g}" for layer, (a, b) in per_um.items()))
    print(f"fill timing: {'coverage of ' + args.gds if args.gds else 'full bound'}: {changed} of {nets} nets,"
          f" {added_total:.2f} pF added in all, largest share +{largest[0] * 100:.0f}% on {largest[1]}")


parser = argparse.ArgumentParser()
parser.add_argument("--rules", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gds")
parser.add_argument("--clearance", type=float, default=0.42)
scale(parser.parse_args())

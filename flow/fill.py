import argparse
import multiprocessing
import os
import subprocess
import sys
import time

import klayout.db as db

ACTIV, GATPOLY = 1, 5
METALS = [8, 10, 30, 50, 67]
TOPMETAL1, TOPMETAL2 = 126, 134
EDGESEAL = (39, 0)
FILL, NOFILL = 22, 23

# the kit's drawing grid, which the fill must keep after a shifted run
GRID = 0.005

FRONT_END = [ACTIV, GATPOLY]
FILLED = FRONT_END + METALS + [TOPMETAL1]

# An SRAM keeps every layer but Metal5 and TopMetal1 to itself.
MACRO_KEPT = FRONT_END + METALS[:4]

# Layers that the kit's macros fill or read as keep-out over a macro that is
# left out of the run-time input: Metal5, TopMetal1, TRANS and NoMetFiller.
MACRO_FORBIDDEN = [67, 126, 26, 160]

# The fill region stops 3 um inside the die, the largest distance that the
# kit's macros keep from drawn shapes (TopMetal1), so that a chip shape at
# the block's edge keeps every fill distance too.
EDGE_INSET = 3.0

# Macros are left out of the run-time input, which keeps the flat fill runs
# small, and their outlines grown by 1.5 um (the macros' largest front-end
# distance, to a PWell:block edge) are kept out instead.
MACRO_HALO = 1.5


# Tiles of the stage's own, after the kit's fill, on Metal1 to Metal5: the
# kit's smallest fill shape is 1 x 1 um on a fixed grid 2.5 to 3 um apart,
# which misses the narrow gaps that routing leaves. Tiles of 4, 2 and 1 um,
# largest first, fill the rest, each 0.42 um from drawn metal (MFil.c) and
# 0.6 um from any other fill, none over 5 um wide (MFil.a2).
TILE_CLEAR = 0.42
TILE_SPACE = 0.6

# Each pass lets the filler align the tile grid to every free polygon on its
# own, because a gap between two wires takes a column of tiles only where a
# fixed grid happens to fall. The edges of the free area are on the 5 nm
# grid, so the tiles are too. The second pass of each size fills the parts
# that the first one split off.
TILE_PASSES = [(4.0, 2), (2.0, 2), (1.0, 2)]
TRANS, NOMETFILLER = 26, 160
TRANS_CLEAR = 1.0
TILE_STRIPE = 120.0


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill: {path} has {len(tops)} top cells")
    return layout, tops[0]


def region_of(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def macro_outlines(layout, top, names):
    outlines = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name in names:
            outlines.insert(instance.bbox())
    return outlines


def cell_outlines(layout, top):
    outlines = db.Region()
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("VIA"):
            outlines.insert(instance.bbox())
    return outlines


def fill_layers():
    return [(layer, FILL) for layer in FILLED + [TOPMETAL2]]


# run-time input of one kit run
def prepare(source, target, macros, shift, drawn):
    layout, top = read(source)
    dbu = layout.dbu
    die = top.bbox()

    present = [f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
               if info.datatype in (FILL, NOFILL) or (info.layer, info.datatype) == EDGESEAL]
    present = [name for name in present if not region_of(layout, top, *map(int, name.split("/"))).is_empty()]
    if present:
        sys.exit(f"fill: {source} already holds shapes on {', '.join(present)}")

    removed = set()
    outlines = db.Region()
    for instance in list(top.each_inst()):
        cell = layout.cell(instance.cell_index)
        if cell.name not in macros:
            continue
        outlines.insert(instance.bbox())
        removed.add(instance.cell_index)
        instance.delete()
    for index in removed:
        cell = layout.cell(index)
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.layer in MACRO_FORBIDDEN and not region_of(layout, cell, info.layer, info.datatype).is_empty():
                sys.exit(f"fill: macro {cell.name} has shapes on {info}, which are filled over it")
        cell.prune_cell()
    if macros and outlines.is_empty():
        sys.exit(f"fill: none of the macros {' '.join(macros)} is placed in {source}")

    halo = int(round(MACRO_HALO / dbu))
    for layer in MACRO_KEPT:
        top.shapes(layout.layer(layer, NOFILL)).insert(outlines.sized(halo))
    top.shapes(layout.layer(TOPMETAL2, NOFILL)).insert(die)

    inset = int(round(EDGE_INSET / dbu))
    frame = db.Region(die.enlarged(10 * inset, 10 * inset)) - db.Region(die.enlarged(-inset, -inset))
    top.shapes(layout.layer(*EDGESEAL)).insert(frame)

    if drawn:
        fill, fill_top = read(drawn)
        for layer in METALS + [TOPMETAL1]:
            top.shapes(layout.layer(layer, 0)).insert(region_of(fill, fill_top, layer, FILL))

    top.transform(db.Trans(shift, shift))
    layout.write(target)


def kit_command(script, output, source, skip):
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script, "-rd", f"output_file={output}"]
    for flag in skip:
        command += ["-rd", flag]
    return command + [source]


def collect(path, shift, layers, into):
    layout, top = read(path)
    back = db.Trans(-shift, -shift)
    added = {}
    for layer in layers:
        region = region_of(layout, top, layer, FILL).transformed(back)
        into.setdefault(layer, db.Region()).insert(region)
        added[layer] = region.count()
    if not region_of(layout, top, TOPMETAL2, FILL).is_empty():
        sys.exit(f"fill: the kit filled TopMetal2 in {path}")
    return added


def write_fill(fill, dbu, path):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("fill")
    for layer, region in fill.items():
        cell.shapes(layout.layer(layer, FILL)).insert(region)
    layout.write(path)


# one vertical stripe of the free area; every footprint lies inside it, so
# tiles of neighbouring stripes keep the spacing too
def tile_stripe(task):
    layer, left, right = task
    free = TILE_FREE & db.Region(db.Box(left, TILE_BOX.bottom, right, TILE_BOX.top))
    dbu = TILE_DBU
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("stripe")
    index = scratch.layer(layer, FILL)
    half = int(round(TILE_SPACE / 2 / dbu))
    for size, passes in TILE_PASSES:
        side = int(round(size / dbu))
        pitch = side + 2 * half
        tile = scratch.create_cell(f"tile_{size}")
        tile.shapes(index).insert(db.Box(half, half, half + side, half + side))
        for _ in range(passes):
            # the parts left around placed tiles, and the polygons that took none
            rest, untouched = db.Region(), db.Region()
            holder.fill_region(free, tile.cell_index(), db.Box(0, 0, pitch, pitch),
                               None, rest, db.Vector(0, 0), untouched)
            free = rest + untouched
    return [(box.left, box.bottom, box.right, box.top)
            for box in (polygon.bbox() for polygon in db.Region(holder.begin_shapes_rec(index)).each())]


def drawn_region(layout, top, layer, datatypes, skip):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def tiles(layout, top, macros, fill, workers):
    global TILE_FREE, TILE_BOX, TILE_DBU
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    die = top.bbox()
    skip = [cell.cell_index() for cell in (layout.cell(name) for name in macros) if cell is not None]
    outlines = macro_outlines(layout, top, macros)
    inside = db.Region(die.enlarged(-um(EDGE_INSET), -um(EDGE_INSET)))
    trans = drawn_region(layout, top, TRANS, [0], [])
    nofill = drawn_region(layout, top, NOMETFILLER, [0], [])
    added = {}
    for layer in METALS:
        started = time.time()
        # a footprint is the tile grown by half the tile spacing
        keep = drawn_region(layout, top, layer, [0, 2], skip).sized(um(TILE_CLEAR - TILE_SPACE / 2))
        keep += fill.get(layer, db.Region()).sized(um(TILE_SPACE / 2))
        keep += trans.sized(um(TRANS_CLEAR - TILE_SPACE / 2)) + nofill.sized(um(TILE_SPACE / 2))
        if layer in MACRO_KEPT:
            keep += outlines.sized(um(MACRO_HALO))
        TILE_FREE, TILE_BOX, TILE_DBU = inside - keep, die, dbu
        edges = list(range(die.left, die.right, um(TILE_STRIPE))) + [die.right]
        tasks = [(layer, left, right) for left, right in zip(edges, edges[1:])]
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            boxes = [box for part in pool.map(tile_stripe, tasks) for box in part]
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*box))
        fill.setdefault(layer, db.Region()).insert(region)
        added[layer] = len(boxes)
        print(f"fill: tiles on {layer}/{FILL} +{len(boxes)} ({region.area() * dbu * dbu / 1e6:.3f} mm2)"
              f" in {time.time() - started:.0f} s", flush=True)
    return added


def run(args):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py")
    os.makedirs(args.work, exist_ok=True)
    layout, top = read(args.source)
    dbu = layout.dbu
    shifts = [int(round(float(value) / dbu)) for value in args.shifts]
    grid = int(round(GRID / dbu))
    for value, shift in zip(args.shifts, shifts):
        if shift % grid:
            sys.exit(f"fill: the shift {value} um is off the {GRID * 1000:.0f} nm grid")
    fill = {}
    started = time.time()

    # Activ and GatPoly: one run, alongside the metal runs
    front_in = os.path.join(args.work, "front_end_in.gds")
    front_out = os.path.join(args.work, "front_end_out.gds")
    prepare(args.source, front_in, args.macro, 0, None)
    command = kit_command(kit, front_out, front_in, ["no_metal", "no_topmetal"])
    print(" ".join(command), flush=True)
    front_log = open(os.path.join(args.work, "front_end.log"), "w")
    front = subprocess.Popen(command, stdout=front_log, stderr=subprocess.STDOUT)

    # Metal1 to TopMetal1, once for each phase of the kit's fill grid. Each
    # later run sees the earlier fill as drawn metal, so the kit keeps its
    # distances to it, and gets the gaps that the earlier grid missed.
    drawn = None
    for number, shift in enumerate(shifts):
        metal_in = os.path.join(args.work, f"metal_{number}_in.gds")
        metal_out = os.path.join(args.work, f"metal_{number}_out.gds")
        prepare(args.source, metal_in, args.macro, shift, drawn)
        command = kit_command(kit, metal_out, metal_in, ["no_activ"])
        print(" ".join(command), flush=True)
        pass_started = time.time()
        with open(os.path.join(args.work, f"metal_{number}.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(metal_out):
            front.kill()
            sys.exit(f"fill: the kit's metal fill at phase {number} failed, see {log.name}")
        added = collect(metal_out, shift, METALS + [TOPMETAL1], fill)
        print(f"fill: phase {number} ({shift * dbu:.3f} um) took {time.time() - pass_started:.0f} s,",
              ", ".join(f"{layer}/{FILL} +{count}" for layer, count in added.items()), flush=True)
        drawn = os.path.join(args.work, f"metal_{number}_fill.gds")
        write_fill(fill, dbu, drawn)
        os.remove(metal_in)

    if front.wait() != 0 or not os.path.exists(front_out):
        sys.exit(f"fill: the kit's Activ and GatPoly fill failed, see {front_log.name}")
    added = collect(front_out, 0, FRONT_END, fill)
    print("fill: front end", ", ".join(f"{layer}/{FILL} +{count}" for layer, count in added.items()), flush=True)
    os.remove(front_in)

    if args.tiles:
        tiles(layout, top, args.macro, fill, args.workers)

    # the original layout with the fill as plain shapes in its top cell
    for layer, region in fill.items():
        top.shapes(layout.layer(layer, FILL)).insert(region)
    layout.write(args.target)
    print(f"fill: wrote {args.target} in {time.time() - started:.0f} s", flush=True)


def check(args):
    original, original_top = read(args.source)
    filled, filled_top = read(args.target)
    faults = []

    if filled_top.name != original_top.name:
        faults.append(f"top cell is {filled_top.name}, not {original_top.name}")

    helpers = [info for info in filled.layer_infos()
               if (info.datatype == NOFILL or (info.layer, info.datatype) == EDGESEAL)]
    for info in helpers:
        faults.append(f"helper layer {info} is left in the output")

    fill = {}
    for layer, datatype in fill_layers():
        if not region_of(original, original_top, layer, datatype).is_empty():
            faults.append(f"the original already holds {layer}/{datatype}")
        index = filled.find_layer(layer, datatype)
        if index is None:
            continue
        for cell in filled.each_cell():
            if cell.cell_index() != filled_top.cell_index() and not cell.shapes(index).is_empty():
                faults.append(f"fill on {layer}/{datatype} in cell {cell.name}")
        fill[layer] = db.Region(filled_top.shapes(index))
        filled.delete_layer(index)

    if not fill.get(TOPMETAL2, db.Region()).is_empty():
        faults.append(f"{fill[TOPMETAL2].count()} shapes of TopMetal2 fill")

    # everything but the fill is the original, cells, instances and shapes
    difference = db.LayoutDiff()
    current = ["(layout)"]
    messages = set()

    def note(kind):
        return lambda *unused: messages.add(f"{kind} differ in cell {current[0]}")

    difference.on_begin_cell.add(lambda a, b: current.__setitem__(0, a.name))
    difference.on_cell_in_a_only.add(lambda cell: messages.add(f"cell {cell.name} is missing"))
    difference.on_cell_in_b_only.add(lambda cell: messages.add(f"cell {cell.name} is added"))
    difference.on_layer_in_a_only.add(lambda info: messages.add(f"layer {info} is missing"))
    difference.on_layer_in_b_only.add(lambda info: messages.add(f"layer {info} is added"))
    difference.on_dbu_differs.add(note("database units"))
    difference.on_bbox_differs.add(note("bounding boxes"))
    for kind in ("inst", "polygon", "box", "path", "text", "edge"):
        getattr(difference, f"on_begin_{kind}_differences").add(note(f"{kind} shapes" if kind != "inst" else "instances"))
    if not difference.compare(original, filled, 0):
        faults += sorted(messages)[:20] or ["the layout differs from the original"]

    dbu = original.dbu
    inside = db.Region(original_top.bbox().enlarged(-int(round(EDGE_INSET / dbu)), -int(round(EDGE_INSET / dbu))))
    grid = int(round(GRID / dbu))
    cells = cell_outlines(original, original_top)
    macros = macro_outlines(original, original_top, args.macro)
    if args.macro and macros.is_empty():
        faults.append(f"none of the macros {' '.join(args.macro)} is placed")
    for layer, region in fill.items():
        if region.is_empty():
            continue
        outside = region.not_inside(inside)
        if not outside.is_empty():
            faults.append(f"{outside.count()} fill shapes on {layer}/{FILL} leave the fill region")
        off_grid = [polygon for polygon in region.each()
                    if any(point.x % grid or point.y % grid for point in polygon.each_point_hull())]
        if off_grid:
            faults.append(f"{len(off_grid)} fill shapes on {layer}/{FILL} are off the {GRID * 1000:.0f} nm grid")
        if region.merged().count() != region.count():
            faults.append(f"fill shapes on {layer}/{FILL} touch or overlap each other")
        if layer in FRONT_END and not region.overlapping(cells).is_empty():
            faults.append(f"{region.overlapping(cells).count()} fill shapes on {layer}/{FILL} over a cell")
        if layer in MACRO_KEPT and not region.overlapping(macros).is_empty():
            faults.append(f"{region.overlapping(macros).count()} fill shapes on {layer}/{FILL} over a macro")

    for fault in faults:
        print(f"fill check: {fault}")
    total = sum(region.count() for region in fill.values())
    if faults or total == 0:
        print(f"fill check: FAIL ({len(faults)} faults, {total} fill shapes)")
        sys.exit(1)
    print(f"fill check: PASS, {total} fill shapes on",
          " ".join(f"{layer}/{FILL}" for layer, region in fill.items() if not region.is_empty()))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for name in ("run", "check"):
    command = commands.add_parser(name)
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--macro", action="append", default=[])
    if name == "run":
        command.add_argument("--work", required=True)
        command.add_argument("--shifts", nargs="+", default=["0"])
        command.add_argument("--tiles", action="store_true")
        command.add_argument("--workers", type=int, default=8)
arguments = parser.parse_args()
{"run": run, "check": check}[arguments.command](arguments)

"""Reading aid for the fill: the coverage of each layer in square tiles of
the filled GDS, drawn and fill together and fill alone, printed as a map
with the top row first. It judges nothing; the density of record is the
kit's deck, run by sign-off (make density).

    $PYTHON_EXE flow/coverage_map.py GDS [TILE_UM] [LAYER,LAYER...]
"""

import sys

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126}
FILL = 22


class Receiver(db.TileOutputReceiver):
    def __init__(self, grid):
        self.grid = grid

    def put(self, ix, iy, tile, value, dbu, clip):
        self.grid[iy][ix] = value


def tile_areas(region, dbu, tile, nx, ny):
    grid = [[0.0] * nx for _ in range(ny)]
    processor = db.TilingProcessor()
    processor.threads = 4
    processor.dbu = dbu
    processor.input("shapes", region)
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    processor.output("out", Receiver(grid))
    processor.queue("_output(out, shapes.area(_tile.bbox) * _dbu * _dbu)")
    processor.execute("coverage map")
    return grid


def main():
    path = sys.argv[1]
    tile = float(sys.argv[2]) if len(sys.argv) > 2 else 100.0
    names = sys.argv[3].split(",") if len(sys.argv) > 3 else list(LAYERS)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"coverage map: {path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    die = top.bbox().to_dtype(dbu)
    nx = int(-(-die.width() // tile))
    ny = int(-(-die.height() // tile))
    for name in names:
        grids = {}
        for datatype in (0, FILL):
            index = layout.find_layer(LAYERS[name], datatype)
            region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            region.merge()
            grids[datatype] = tile_areas(region, dbu, tile, nx, ny)
        print(f"{name}: coverage in % of each {tile:.0f} um tile, drawn and fill / fill, top row first")
        for iy in reversed(range(ny)):
            cells = []
            for ix in range(nx):
                drawn = grids[0][iy][ix] / tile ** 2 * 100
                fill = grids[FILL][iy][ix] / tile ** 2 * 100
                cells.append(f"{drawn + fill:3.0f}/{fill:2.0f}")
            print(f"y {iy * tile:6.0f} " + " ".join(cells))


main()

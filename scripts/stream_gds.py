import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/sky130hd")
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

LEF_FILES = [
    PLATFORM / "lef/sky130_fd_sc_hd.tlef",
    PLATFORM / "lef/sky130_fd_sc_hd_merged.lef",
    KIT / f"sky130_sram_macros/lef/{SRAM}.lef",
]
GDS_FILES = [
    KIT / "sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds",
    KIT / f"sky130_sram_macros/gds/{SRAM}.gds",
]

# GDS layer and datatype of each routed layer, as the platform's map gives them
WIRE_LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}
CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}

DEF_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE",
                "ROUTED", "FIXED", "COVER", "NOSHIELD", "USE", "SOURCE", "WEIGHT", "PROPERTY"}
VIA_REFERENCE = re.compile(r"\)\s+([A-Za-z_][^\s();+]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")


def from_root(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Via placements in the DEF's NETS and SPECIALNETS, arrays counted in full
def def_via_count(def_file):
    count = 0
    wiring = False
    with open(def_file) as text:
        for line in text:
            if line.startswith(("NETS", "SPECIALNETS")):
                wiring = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                wiring = False
            elif wiring and ")" in line:
                for name, columns, rows in VIA_REFERENCE.findall(line):
                    if name not in DEF_KEYWORDS:
                        count += int(columns) * int(rows) if columns else 1
    return count


def layout_options(lyt, lef_files):
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEF files relative to the DEF's folder, and a DEF read
    # from any other folder then loses every LEF via with only a warning. Give
    # absolute paths, and read no stray LEF from the DEF's folder either.
    config.lef_files = [str(path) for path in lef_files]
    config.read_lef_with_def = False
    if config.map_file and not Path(config.map_file).is_absolute():
        config.map_file = str(Path(lyt).parent / config.map_file)

    # Placement blockages and regions have no layer in the map, and the writer
    # would put them on a free layer number (14/0).
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Macros become empty cells that the cell and SRAM GDS fill, so that a
    # missing layout shows as an empty cell and not as LEF pins.
    config.macro_resolution_mode = 2
    return options, config.via_cellname_prefix


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("--lef", action="append", help="LEF file, in reading order (default: tech, cells, SRAM)")
    parser.add_argument("--gds", action="append", help="cell layout to merge (default: cells, SRAM)")
    parser.add_argument("--lyt", default=PLATFORM / "sky130hd.lyt")
    parser.add_argument("--top", default="chiayi_de")
    args = parser.parse_args()

    start = time.time()
    def_file = from_root(args.def_file)
    gds_file = from_root(args.gds_file)
    lef_files = [from_root(path) for path in args.lef] if args.lef else LEF_FILES
    gds_files = [from_root(path) for path in args.gds] if args.gds else GDS_FILES
    for path in [def_file, from_root(args.lyt), *lef_files, *gds_files]:
        if not path.is_file():
            fail(f"{path} not found")

    # DEF WITH ITS LEF
    options, via_prefix = layout_options(from_root(args.lyt), lef_files)
    layout = db.Layout()
    layout.read(str(def_file), options)
    if not layout.has_cell(args.top):
        names = ", ".join(cell.name for cell in layout.top_cells())
        fail(f"the DEF's design is {names}, not {args.top}")
    top = layout.cell(args.top)

    # CELL LAYOUTS
    for path in gds_files:
        layout.read(str(path))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # CHECKS
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        errors.append(f"top cells are {tops}, expected only {args.top}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        errors.append(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

    instances = Counter()
    via_placements = Counter()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(via_prefix):
            via_placements[cell.cell_index()] += instance.size()
        else:
            instances[cell.name] += instance.size()

    # Wires are the top cell's own shapes, cuts those of the placed vias
    shapes = {}
    for name, number in {**WIRE_LAYERS, **CUT_LAYERS}.items():
        count = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) != number:
                continue
            count += top.shapes(index).size()
            if name in CUT_LAYERS:
                for via, placements in via_placements.items():
                    count += layout.cell(via).shapes(index).size() * placements
        shapes[name] = count
    missing = [name for name, count in shapes.items() if count == 0]
    if missing:
        errors.append(f"no routed shapes on {' '.join(missing)}")

    # Vias that the DEF names but the LEF did not define are dropped with a
    # warning only. The power grid's own vias hide that from a layer count.
    expected_vias = def_via_count(def_file)
    placed_vias = sum(via_placements.values())
    if placed_vias != expected_vias:
        errors.append(f"{placed_vias} vias in the layout against {expected_vias} in the DEF")

    # SUMMARY
    print(f"top cell {args.top}, {sum(instances.values())} instances of {len(instances)} cells, {placed_vias} vias")
    for name, count in shapes.items():
        print(f"  {name:5s} {count:10d} shapes")
    if errors:
        for error in errors:
            print(f"stream_gds: {error}", file=sys.stderr)
        fail(f"{gds_file.name} not written")

    # Without the write time in each structure, one database gives one file
    gds_file.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(str(gds_file), save)
    print(f"wrote {gds_file} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()

import argparse
import os
import sys

import klayout.db as db

TOP_METAL2 = 134


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def used_files(def_file, gds_files):
    with open(def_file) as handle:
        text = handle.read()
    used = []
    for path in gds_files:
        name = os.path.splitext(os.path.basename(path))[0]
        if path.endswith("_stdcell.gds") or f" {name} " in text:
            used.append(path)
    return used


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' and macros' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lef-list")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--gds-list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = args.lef + (read_list(args.lef_list) if args.lef_list else [])
    gds_files = args.gds + (read_list(args.gds_list) if args.gds_list else [])

    # LEF files are given by absolute path, because the reader would otherwise look for them
    # beside the DEF and lose the signal vias with no more than a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    # Cells and macros come in as empty placeholders, which the kit's layouts read into the same
    # layout then fill by name.
    layout = db.Layout()
    layout.read(args.def_file, options)
    for path in used_files(args.def_file, gds_files):
        layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    failures = []
    missing = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()})
    if missing:
        failures.append(f"cells without layout: {' '.join(missing)}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2 and not top.begin_shapes_rec(index).at_end():
            failures.append(f"shapes on TopMetal2 ({info.layer}/{info.datatype})")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)

    print(f"{args.out}: {len(list(top.called_cells()))} cells under {args.top}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py  Level GDS from its DEF and cell layouts
# ===========================================================================

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# Reader messages that carry no fault: the DEF's distance unit is finer than
# the kit's, and placement blockages have no mask layer.
HARMLESS = (
    re.compile(r"DEF UNITS does not match reader DBU"),
    re.compile(r"No mapping for purpose 'BLOCKAGE'"),
)


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------
def def_options(lyt, lefs, via_prefix, libraries=None):
    """LEF/DEF reader options from the kit's technology file, with every LEF
    given by path. With libraries, each macro is taken from them by name and
    none is drawn from its LEF; without, each is drawn from its LEF."""
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF read from elsewhere loses its vias. The list is replaced whole.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Layers that the map leaves out would get a free layer number, which
    # can be a mask layer (the n-well), so they are not produced.
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.fills_suffix = ""
    config.fills_datatype = 0

    config.via_cellname_prefix = via_prefix
    if libraries is None:
        config.macro_resolution_mode = 1
    else:
        config.macro_resolution_mode = 2
        config.macro_layouts = list(libraries)
    options.lefdef_config = config
    return options


def read_logged(layout, path, options):
    """Reads a file into layout and returns the reader's warnings, which it
    prints on the standard output."""
    sys.stdout.flush()
    sys.stderr.flush()
    with tempfile.TemporaryFile(mode="w+") as log:
        saved = [os.dup(1), os.dup(2)]
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for handle in saved:
                os.close(handle)
        log.seek(0)
        lines = log.read().splitlines()
    return [re.sub(r"^Warning:\s*|\s*\(line=.*\)$", "", line) for line in lines if line.strip()]


def check_warnings(warnings):
    """Prints the reader's harmless warnings and returns the others, each
    counted once, as faults."""
    faults = []
    for message, count in collections.Counter(warnings).items():
        if any(pattern.search(message) for pattern in HARMLESS):
            print(f"note: reader: {message}")
        else:
            faults.append(f"reader: {message} ({count} times)")
    return faults


# ---------------------------------------------------------------------------
# Checks and summary
# ---------------------------------------------------------------------------
def placements(layout, top):
    """Flattened number of placements of every cell below top."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def same_drawing(first, second):
    layout = first.layout()
    for index in layout.layer_indexes():
        if not (db.Region(first.begin_shapes_rec(index)) ^ db.Region(second.begin_shapes_rec(index))).is_empty():
            return False
    return True


def merge_copies(layout):
    """Replaces each copy of a cell (NAME$1) that draws what the cell draws
    by the cell, and returns the copies that draw something else."""
    originals, differing = {}, []
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if match and layout.has_cell(match.group(1)):
            original = layout.cell(match.group(1))
            if same_drawing(original, cell):
                originals[cell.cell_index()] = original.cell_index()
            else:
                differing.append(cell.name)
    parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
    for parent in parents:
        cell = layout.cell(parent)
        for instance in [each for each in cell.each_inst() if each.cell_index in originals]:
            array = instance.cell_inst
            array.cell_index = originals[instance.cell_index]
            cell.replace(instance, array)
    for index in originals:
        layout.delete_cell(index)
    return len(originals), differing


def mapped(layer_map, name):
    """The GDS layer that the kit's map gives a LEF/DEF layer name."""
    targets = [layer_map.mapping(logical) for logical in layer_map.logicals(db.LayerInfo(name))]
    return targets[0] if targets else None


def is_empty(cell):
    return cell.is_ghost_cell() or cell.bbox().area() == 0


def source_of(name, libraries, paths):
    for library, path in zip(libraries, paths):
        if library.has_cell(name):
            return path
    return None


def lef_view(name, lyt, lefs):
    """A layout holding the cell that the LEF defining a macro draws: its
    outline, pins and labels."""
    for path in lefs[1:]:
        with open(path, errors="replace") as text:
            if not re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$", text.read(), re.M):
                continue
        view = db.Layout()
        read_logged(view, path, def_options(lyt, lefs[:1], "VIA_"))
        if view.has_cell(name):
            return view
    return None


def region(cell, info):
    """The shapes of a cell itself on one GDS layer."""
    index = cell.layout().find_layer(info.layer, info.datatype)
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def block_faults(cell, view, outline, suffix):
    """How a block's GDS departs from the abstract that the level above was
    placed with: its outline, and LEF pin shapes that are no pins in it."""
    faults = []
    dbu = cell.layout().dbu
    drawn, expected = region(cell, outline), region(view, outline)
    if not (drawn ^ expected).is_empty():
        faults.append(f"{cell.name} has the outline {drawn.bbox().to_dtype(dbu)} um, its LEF {expected.bbox().to_dtype(dbu)} um")
    for index in view.layout().layer_indexes():
        info = view.layout().get_info(index)
        if info.name.endswith(suffix):
            missing = region(view, info) - region(cell, info)
            if not missing.is_empty():
                faults.append(f"{cell.name} lacks {missing.count()} pin shapes of its LEF on {info.name}, within {missing.bbox().to_dtype(dbu)} um")
    return faults


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Stream a level's DEF to GDS with its cells' layouts.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("design")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, the technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells or blocks; the first that holds a cell gives it")
    parser.add_argument("--abstract", action="append", default=[], help="master with no layout, kept as its LEF outline")
    args = parser.parse_args()
    start = time.time()
    faults = []

    # Cell layouts
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Level DEF with every macro taken from the libraries
    options = def_options(args.lyt, args.lef, f"{args.design}_VIA_", libraries)
    dbu = options.lefdef_config.dbu
    for library, path in zip(libraries, args.gds):
        if abs(library.dbu - dbu) > 1e-9:
            faults.append(f"{path} has a unit of {library.dbu:g} um, the kit {dbu:g} um")
    layout = db.Layout()
    warnings = read_logged(layout, args.def_file, options)
    faults += check_warnings(warnings)
    if not layout.has_cell(args.design):
        sys.exit(f"Error: {args.def_file} holds no design {args.design}")
    top = layout.cell(args.design)

    # A block's GDS brings its own copy of every kit cell that it uses, which
    # the reader renames (NAME$1). A copy that draws what the kit draws is
    # replaced by the kit's cell.
    copies, differing = merge_copies(layout)
    faults += [f"{name} is drawn differently from the cell of that name" for name in differing]

    # Layers outside the kit's map
    layer_map = options.lefdef_config.layer_map
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and not mapped(layer_map, info.name):
            faults.append(f"layer {info.name} is not in the kit's layer map")

    # Masters and their layouts
    via_prefix = f"{args.design}_VIA_"
    masters = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith(via_prefix):
            masters[name] += instance.size()
    abstract = []
    for name, count in sorted(masters.items()):
        cell = layout.cell(name)
        if not is_empty(cell):
            if name in args.abstract:
                print(f"note: {name} has a layout, so it is not kept abstract")
            continue
        source = source_of(name, libraries, args.gds)
        why = f"its cell in {source} is empty" if source else "no GDS given holds it"
        if name in args.abstract:
            abstract.append(name)
            print(f"abstract: {name} ({count} placed) has no layout, {why}, so only its LEF outline is drawn")
        else:
            faults.append(f"{name} ({count} placed) has no layout: {why}")

    # Blocks against the abstracts that this level was placed with
    config = options.lefdef_config
    outline = mapped(layer_map, config.cell_outline_layer)
    views = {name: lef_view(name, args.lyt, args.lef) for name in abstract}
    for name in masters:
        cell = layout.cell(name)
        if name in abstract or cell.is_leaf():
            continue
        views[name] = lef_view(name, args.lyt, args.lef)
        if views[name] is None:
            faults.append(f"no LEF given defines the block {name}")
        else:
            faults += block_faults(cell, views[name].cell(name), outline, config.pins_suffix)

    if faults:
        for fault in faults:
            print(f"Error: {fault}")
        sys.exit(f"Error: {args.gds_file} not written, {len(faults)} faults")

    # Outlines of the abstract masters
    outline_layer = layout.layer(outline)
    for name in abstract:
        cell = layout.cell(name)
        cell.clear()
        cell.ghost_cell = False
        drawn = region(views[name].cell(name), outline) if views[name] else db.Region()
        if drawn.is_empty():
            sys.exit(f"Error: no LEF given draws the outline of {name}")
        cell.shapes(outline_layer).insert(drawn)

    # Pin metal
    # The DEF's pins come out on the pin datatype only. They are copied to
    # drawn metal as well, so that a level above that reaches the pin
    # anywhere joins real metal.
    pins = 0
    suffix = config.pins_suffix
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(suffix):
            continue
        metal = info.name[: -len(suffix)]
        target = mapped(layer_map, metal)
        shapes = db.Region(top.shapes(index))
        top.shapes(layout.layer(target)).insert(shapes)
        pins += shapes.count()

    # Only the design's own tree
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"note: {cell.name} is placed nowhere and is left out")
            layout.delete_cell_rec(cell.cell_index())

    # Write
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    folder = os.path.dirname(os.path.abspath(args.gds_file))
    os.makedirs(folder, exist_ok=True)
    handle, partial = tempfile.mkstemp(suffix=".gds", dir=folder)
    os.close(handle)
    layout.write(partial, save)
    os.replace(partial, args.gds_file)

    # Summary
    counts = placements(layout, top)
    outline_index = layout.find_layer(outline.layer, outline.datatype)
    kinds = collections.Counter()
    for index, count in counts.items():
        cell = layout.cell(index)
        if index == top.cell_index() or "VIA_" in cell.name:
            continue
        if not cell.is_leaf():
            kinds[f"{cell.name} (block)"] += count
        elif all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes() if layer != outline_index):
            kinds[f"{cell.name} (outline only)"] += count
        else:
            kinds["library cells"] += count
    print(f"merged: {args.gds_file}, top cell {top.name}, {len(counts)} cells in its tree, {time.time() - start:.1f} s")
    for name, count in sorted(kinds.items()):
        print(f"  {name:<32} {count:>10,} placed")
    print(f"  {'pin shapes':<32} {pins:>10,} copied to drawn metal")
    print(f"  {'cell copies':<32} {copies:>10,} replaced by the cells they copy")
    shapes = collections.Counter()
    for index, count in counts.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            size = cell.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] += size * count
    print("  layers " + " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(shapes)))


if __name__ == "__main__":
    main()

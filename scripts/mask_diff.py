# ==============================================================================
# mask_diff.py : layers that differ between two GDS files
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Tile edge in microns. Tiles of 20 and 80 um were about 10% slower on the
# final GDS, whose top cell holds about a million placements with the fill.
TILE = 40.0


class CompareError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise CompareError(message)


# ------------------------------------------------------------------------------
# Layer names from the kit
# ------------------------------------------------------------------------------
def layer_names():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        if not os.environ.get("FLOW_HOME"):
            raise CompareError("neither PLATFORM_DIR nor FLOW_HOME is set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech_path = os.path.join(platform, "KLayout", "asap7.lyt")

    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"technology file {tech_path}: {error}")
    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        raise CompareError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer properties {properties_path}: {error}")

    # Display names read "19 / 0 M1 drawing", and the drawing purpose is
    # dropped so that the mask layers keep their short names.
    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        title = (entry.findtext("name") or "").strip()
        if not source or not title:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        title = re.sub(rf"^{key[0]}\s*/\s*{key[1]}\s+", "", title)
        words = title.split()
        if len(words) > 1 and words[-1].lower() == "drawing":
            words = words[:-1]
        names.setdefault(key, ".".join(words))

    # The LEF/DEF map names the layers that the display list leaves blank
    for element in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    if not names:
        raise CompareError(f"no layer names in {properties_path}")
    return names


# ------------------------------------------------------------------------------
# Layout input
# ------------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, exactly one is needed")
    return layout


def layer_index(layout):
    index = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        index[(info.layer, info.datatype)] = layer
    return index


# ------------------------------------------------------------------------------
# Flat XOR by tiles
# ------------------------------------------------------------------------------
def xor_layers(old, new, keys, threads):
    old_index = layer_index(old)
    new_index = layer_index(new)
    processor = db.TilingProcessor()
    results = {}
    script = []

    for number, key in enumerate(keys):
        for tag, layout, index in (("a", old, old_index), ("b", new, new_index)):
            if key in index:
                processor.input(f"{tag}{number}", layout.top_cell().begin_shapes_rec(index[key]))
            else:
                processor.input(f"{tag}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")

    frame = old.top_cell().dbbox() + new.top_cell().dbbox()
    processor.frame = frame.enlarged(1.0, 1.0)
    processor.dbu = old.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return results


# ------------------------------------------------------------------------------
# Cell library content
# ------------------------------------------------------------------------------
def cell_content(layout, cell, with_polygons):
    content = {}
    for key, layer in layer_index(layout).items():
        shapes = cell.shapes(layer)
        texts = collections.Counter()
        for shape in shapes.each(db.Shapes.STexts):
            texts[(shape.text_string, str(shape.text_trans))] += 1

        polygons = db.Region()
        for shape in shapes.each() if with_polygons else []:
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygons.insert(shape.polygon)
            elif not shape.is_text():
                raise CompareError(f"cell {cell.name} holds an unsupported shape on {key[0]}/{key[1]}: {shape}")
        if not polygons.is_empty() or texts:
            content[key] = (polygons, texts)
    return content


def changed_cells(old, new):
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    top = old.top_cell().name
    changes = {}
    empty = (db.Region(), collections.Counter())

    # The top cell's own wiring is left to the XOR, and only its labels are
    # compared here.
    for name in sorted(old_cells.keys() & new_cells.keys()):
        with_polygons = name != top
        old_content = cell_content(old, old_cells[name], with_polygons)
        new_content = cell_content(new, new_cells[name], with_polygons)
        for key in old_content.keys() | new_content.keys():
            old_polygons, old_texts = old_content.get(key, empty)
            new_polygons, new_texts = new_content.get(key, empty)
            if old_texts != new_texts or not (old_polygons ^ new_polygons).is_empty():
                changes.setdefault(name, set()).add(key)

    only_old = sorted(old_cells.keys() - new_cells.keys())
    only_new = sorted(new_cells.keys() - old_cells.keys())
    return changes, only_old, only_new


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
COLUMNS = ("Layer", "Name", "XOR area (um2)", "Changed cells", "Allowed", "Result")


def plain_table(rows):
    widths = [max(len(str(row[column])) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    lines = []
    for row in [COLUMNS] + rows:
        cells = [str(value).rjust(width) if column in (2, 3) else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def rst_table(rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 10 14 16 12 10 14", ""]
    for row in [COLUMNS] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def main():
    started = time.time()
    parser = Parser(prog="mask_diff.py")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    if options.threads < 1:
        raise CompareError("--threads must be at least 1")

    names = layer_names()
    known = set(names.values())
    unknown = [name for name in options.allow if name not in known]
    if unknown:
        raise CompareError(f"--allow names layers that the kit does not have: {' '.join(unknown)}")
    allowed = set(options.allow)

    old = read_layout(options.old)
    new = read_layout(options.new)
    if old.top_cell().name != new.top_cell().name:
        raise CompareError(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ: {old.dbu} and {new.dbu}")
    read_time = time.time() - started

    changes, only_old, only_new = changed_cells(old, new)
    cells_by_layer = collections.Counter(key for layers in changes.values() for key in layers)

    old_keys = {key for key, layer in layer_index(old).items() if not old.top_cell().bbox(layer).empty()}
    new_keys = {key for key, layer in layer_index(new).items() if not new.top_cell().bbox(layer).empty()}
    keys = sorted(old_keys | new_keys | set(cells_by_layer))

    xor_started = time.time()
    results = xor_layers(old, new, keys, options.threads)
    xor_time = time.time() - xor_started

    # Table rows, differing layers first
    rows = []
    failing = []
    differing = []
    unit = old.dbu * old.dbu
    for key in keys:
        name = names.get(key, "")
        area = results[key].area() * unit
        cells = cells_by_layer.get(key, 0)
        if key not in new_keys:
            result = "old only"
        elif key not in old_keys:
            result = "new only"
        elif not results[key].is_empty() or cells:
            result = "differs"
        else:
            result = "equal"
        permitted = "yes" if name in allowed else "no"
        if result != "equal":
            differing.append(name or f"{key[0]}/{key[1]}")
            if name not in allowed:
                failing.append(f"{key[0]}/{key[1]} {name or '(unnamed)'}")
        rows.append((f"{key[0]}/{key[1]}", name or "(unnamed)", f"{area:.6f}", cells, permitted, result))
    rows.sort(key=lambda row: row[5] == "equal")

    title = f"Layers of {os.path.basename(options.new)} against {os.path.basename(options.old)}"
    lines = [f"mask_diff: old {options.old}", f"mask_diff: new {options.new}",
             f"mask_diff: top cell {old.top_cell().name}, allowed {' '.join(sorted(allowed)) or 'none'}", ""]
    lines += plain_table(rows)
    lines.append("")
    for name in sorted(changes):
        layers = " ".join(names.get(key, f"{key[0]}/{key[1]}") for key in sorted(changes[name]))
        lines.append(f"cell changed: {name} on {layers}")
    if only_old:
        lines.append(f"cells only in old: {len(only_old)} ({' '.join(only_old[:12])}{' ...' if len(only_old) > 12 else ''})")
    if only_new:
        lines.append(f"cells only in new: {len(only_new)} ({' '.join(only_new[:12])}{' ...' if len(only_new) > 12 else ''})")
    lines.append(f"run time {time.time() - started:.1f} s (read {read_time:.1f} s, XOR {xor_time:.1f} s "
                 f"on {options.threads} threads, {len(keys)} layers)")
    print("\n".join(lines))

    if options.report:
        table = rst_table(rows, title) if options.report.endswith(".rst") else plain_table(rows)
        with open(options.report, "w") as handle:
            handle.write("\n".join(table) + "\n")

    if failing:
        print(f"MASK_DIFF FAIL: {len(failing)} layers outside the allowed list differ: {', '.join(failing)}")
        return 1
    print(f"MASK_DIFF PASS: {len(differing)} layers differ, all allowed{': ' if differing else ''}{' '.join(differing)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"MASK_DIFF FAIL: cannot compare: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"MASK_DIFF FAIL: cannot compare: {type(error).__name__}: {error}")
        sys.exit(1)

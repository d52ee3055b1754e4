import argparse
import collections
import csv
import os
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.tl as tl

# LAYER CLASSES
# Every layer that is not a metal or via mask layer counts as base, including markers and layers that
# the kit's layer properties do not name, so that an unknown layer can never pass as a metal change.
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
METAL_PURPOSES = {"drawing", "label", "pin", "filler", "nofill", "slit", "text"}

# GDSII RECORDS
RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
    0x30: "BGNEXTN", 0x31: "ENDEXTN",
}
DATE_RECORDS = {0x01, 0x05}
DATE_FIELDS = ["year", "month", "day", "hour", "minute", "second"]


def fail(code, message):
    print(f"MASKS ERROR: {message}")
    sys.exit(code)


def kit_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(2, f"cannot read the layer properties {path}: {error}")
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(2, f"no layers named in {path}")
    return names


def classify(layer, datatype, names):
    name = names.get((layer, datatype), "")
    base_name, _, purpose = name.partition(".")
    if layer in METAL_LAYERS and base_name == METAL_LAYERS[layer] and purpose in METAL_PURPOSES:
        return name, "metal"
    return name or "unnamed", "base"


# LAYOUT READING
def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(2, f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(2, f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(2, f"{path} has no cell {top_name}")
    return layout


def instance_key(layout, instance):
    array = instance.cell_inst
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    regular = array.is_regular_array()
    return (layout.cell(array.cell_index).name, trans,
            str(array.a) if regular else "", str(array.b) if regular else "",
            array.na if regular else 1, array.nb if regular else 1)


def walk_cells(layout, top_name):
    # Flat multiplicity and instance list of every cell
    top = layout.cell(top_name)
    multiplicity = collections.Counter({top.cell_index(): 1})
    instances = {}
    for cell_index in layout.each_cell_top_down():
        cell = layout.cell(cell_index)
        keys = []
        for instance in cell.each_inst():
            keys.append(instance_key(layout, instance))
            multiplicity[instance.cell_index] += multiplicity[cell_index] * instance.size()
        keys.sort()
        instances[cell.name] = keys
    return multiplicity, instances


def text_keys(texts):
    return sorted(str(text) for text in texts.each())


# CELL COMPARISON
def instance_change(old_keys, new_keys):
    old_count = collections.Counter(old_keys)
    new_count = collections.Counter(new_keys)
    by_cell = collections.Counter()
    for key, count in (old_count - new_count).items():
        by_cell[key[0]] -= count
    for key, count in (new_count - old_count).items():
        by_cell[key[0]] += count
    removed = sum((old_count - new_count).values())
    added = sum((new_count - old_count).values())
    cells = ", ".join(f"{name} {count:+d}" for name, count in sorted(by_cell.items()) if count)
    moved = sorted(name for name, count in by_cell.items() if count == 0)
    text = f"instances {removed} removed and {added} added"
    if cells:
        text += f" (net by cell: {cells})"
    if moved:
        text += f" (moved only: {', '.join(moved)})"
    return text


def compare_cells(old, new, old_walk, new_walk, layer_pairs, names):
    rows = []
    old_names = {cell.name for cell in old.each_cell()}
    new_names = {cell.name for cell in new.each_cell()}
    for name in sorted(old_names - new_names):
        rows.append((name, "only in old", ""))
    for name in sorted(new_names - old_names):
        rows.append((name, "only in new", ""))

    for name in sorted(old_names & new_names):
        old_cell = old.cell(name)
        new_cell = new.cell(name)
        layers = []
        for info, old_index, new_index in layer_pairs:
            old_shapes = old_cell.shapes(old_index)
            new_shapes = new_cell.shapes(new_index)
            if old_shapes.is_empty() and new_shapes.is_empty():
                continue
            polygons_differ = not (db.Region(old_shapes) ^ db.Region(new_shapes)).is_empty()
            texts_differ = text_keys(db.Texts(old_shapes)) != text_keys(db.Texts(new_shapes))
            if polygons_differ or texts_differ:
                layers.append(classify(info.layer, info.datatype, names)[0])
        parts = []
        if layers:
            parts.append("shapes on " + ", ".join(layers))
        if old_walk[1][name] != new_walk[1][name]:
            parts.append(instance_change(old_walk[1][name], new_walk[1][name]))
        if parts:
            rows.append((name, "content differs", "; ".join(parts)))
    return rows


# FLAT XOR
def flat_count(layout, layer_index, multiplicity, texts_only=False):
    total = 0
    for cell_index, count in multiplicity.items():
        shapes = layout.cell(cell_index).shapes(layer_index)
        if count and not shapes.is_empty():
            total += count * (db.Texts(shapes).count() if texts_only else shapes.size())
    return total


def flat_texts(layout, top_name, layer_index):
    return collections.Counter(text_keys(db.Texts(layout.cell(top_name).begin_shapes_rec(layer_index))))


def tiled_xor(old, new, top_name, old_index, new_index, threads, tile_size, frame):
    xor_area = tl.Value(0.0)
    xor_region = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.frame = frame
    processor.input("a", old.cell(top_name).begin_shapes_rec(old_index))
    processor.input("b", new.cell(top_name).begin_shapes_rec(new_index))
    processor.output("area", xor_area)
    processor.output("xor", xor_region)
    processor.queue("var x = a ^ b; _output(area, x.area(_tile.bbox)); _output(xor, x)")
    processor.execute("mask xor")
    return xor_area.value * old.dbu * old.dbu, xor_region


def run_xor(arguments):
    names = kit_layer_names(arguments.layers)
    started = time.time()
    old = read_layout(arguments.old, arguments.top)
    new = read_layout(arguments.new, arguments.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(2, f"database units differ ({old.dbu} and {new.dbu} um)")
    print(f"read both files in {time.time() - started:.1f} s")

    # Layers of either file, created empty in the other
    infos = {}
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    if not infos:
        fail(2, "neither file has a layer")
    layer_pairs = []
    for key in sorted(infos):
        info = infos[key]
        layer_pairs.append((info, old.layer(info), new.layer(info)))

    step = time.time()
    old_walk = walk_cells(old, arguments.top)
    new_walk = walk_cells(new, arguments.top)
    cell_rows = compare_cells(old, new, old_walk, new_walk, layer_pairs, names)
    print(f"compared {old.cells()} and {new.cells()} cells in {time.time() - step:.1f} s")

    # A text-only layer has an empty bounding box, so the frame is fixed to give it tiles all the same
    frame = old.cell(arguments.top).dbbox() + new.cell(arguments.top).dbbox()
    step = time.time()
    rows = []
    for info, old_index, new_index in layer_pairs:
        name, layer_class = classify(info.layer, info.datatype, names)
        layer_started = time.time()
        try:
            xor_area, xor_region = tiled_xor(
                old, new, arguments.top, old_index, new_index, arguments.threads, arguments.tile, frame)
            xor_time = time.time() - layer_started
            texts_changed = 0
            if flat_count(old, old_index, old_walk[0], True) or flat_count(new, new_index, new_walk[0], True):
                old_texts = flat_texts(old, arguments.top, old_index)
                new_texts = flat_texts(new, arguments.top, new_index)
                texts_changed = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        except RuntimeError as error:
            fail(2, f"cannot compare layer {name} ({info.layer}/{info.datatype}): {error}")
        changed = not xor_region.is_empty() or texts_changed > 0
        where = ""
        if not xor_region.is_empty():
            box = xor_region.bbox().to_dtype(old.dbu)
            where = f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
        rows.append({
            "layer": name, "gds": f"{info.layer}/{info.datatype}", "class": layer_class,
            "shapes_old": flat_count(old, old_index, old_walk[0]),
            "shapes_new": flat_count(new, new_index, new_walk[0]),
            "xor_area_um2": f"{xor_area:.4f}", "texts_differing": texts_changed,
            "changed": "yes" if changed else "no", "xor_bbox_um": where,
        })
        if arguments.verbose:
            print(f"  {name} {info.layer}/{info.datatype}: xor {xor_time:.1f} s, "
                  f"texts {time.time() - layer_started - xor_time:.1f} s")
    print(f"xor of {len(rows)} layers in {time.time() - step:.1f} s on {arguments.threads} threads")

    # TABLE
    columns = list(rows[0].keys())
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
    print()
    print("  ".join(column.ljust(widths[column]) for column in columns))
    for row in rows:
        print("  ".join(str(row[column]).ljust(widths[column]) for column in columns))
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns)
            writer.writeheader()
            writer.writerows(rows)

    print()
    if cell_rows:
        print("cells that differ:")
        for name, status, detail in cell_rows:
            print(f"  {name}: {status}" + (f", {detail}" if detail else ""))
    else:
        print("cells: same cell list, and every cell has the same own content")

    print()
    metal = [row["layer"] for row in rows if row["changed"] == "yes" and row["class"] == "metal"]
    base = [f"{row['layer']} ({row['gds']})" for row in rows if row["changed"] == "yes" and row["class"] == "base"]
    print("changed metal layers: " + (", ".join(metal) if metal else "none"))
    print("changed base layers: " + (", ".join(base) if base else "none"))
    print(f"total {time.time() - started:.1f} s")
    if base:
        print(f"MASKS FAIL: base layers differ: {', '.join(base)}")
        return 1
    print(f"MASKS PASS: {len(metal)} metal layers differ, no base layer differs")
    return 0


# RECORD COMPARISON
def record_spans(data, path):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(2, f"{path}: truncated record header at byte {offset}")
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4:
            fail(2, f"{path}: record of length {length} at byte {offset}")
        yield offset, length, record_type
        if record_type == 0x04:
            return
        offset += length
    fail(2, f"{path}: the stream ends without ENDLIB")


def date_fields(data, offset):
    values = struct.unpack_from(">12h", data, offset + 4)
    return values[:6], values[6:]


def run_records(arguments):
    streams = []
    for path in (arguments.old, arguments.new):
        try:
            with open(path, "rb") as handle:
                streams.append(handle.read())
        except OSError as error:
            fail(2, f"cannot read {path}: {error}")
    old, new = streams
    print(f"sizes: {len(old)} and {len(new)} bytes")
    if len(old) != len(new):
        print("MASKS RECORDS DIFFER: the streams have different lengths, so no record comparison is made")
        return 1

    # Only records that overlap a differing block are compared byte by byte
    block = 1 << 16
    differing_blocks = {start // block for start in range(0, len(old), block)
                        if old[start:start + block] != new[start:start + block]}

    totals = collections.Counter()
    changed_records = collections.Counter()
    changed_bytes = collections.Counter()
    changed_fields = collections.Counter()
    examples = {}
    other = []
    for offset, length, record_type in record_spans(old, arguments.old):
        name = RECORD_NAMES.get(record_type, f"0x{record_type:02x}")
        totals[name] += 1
        end = offset + length
        if offset // block not in differing_blocks and (end - 1) // block not in differing_blocks:
            continue
        if old[offset:end] == new[offset:end]:
            continue
        if old[offset:offset + 4] != new[offset:offset + 4]:
            print(f"MASKS RECORDS DIFFER: the record headers differ at byte {offset} ({name}), so the streams "
                  "are not aligned and the rest is not compared")
            return 1
        changed_records[name] += 1
        changed_bytes[name] += sum(1 for a, b in zip(old[offset:end], new[offset:end]) if a != b)
        if record_type in DATE_RECORDS and length == 28:
            old_dates = date_fields(old, offset)
            new_dates = date_fields(new, offset)
            for kind, index in (("modification", 0), ("access", 1)):
                for field, a, b in zip(DATE_FIELDS, old_dates[index], new_dates[index]):
                    if a != b:
                        changed_fields[f"{name} {kind} {field}"] += 1
            examples.setdefault(name, (old_dates, new_dates))
        else:
            other.append((offset, name))

    # The padding after ENDLIB is outside every record
    if old[end:] != new[end:]:
        padding = sum(1 for a, b in zip(old[end:], new[end:]) if a != b)
        changed_bytes["padding"] = padding
        changed_records["padding"] = 1
        totals["padding"] = 1
        other.append((end, "padding after ENDLIB"))
    print(f"differing bytes: {sum(changed_bytes.values())}")

    print()
    print(f"{'record':10}  {'in stream':>9}  {'differing':>9}  {'bytes':>5}")
    for name in sorted(totals, key=lambda key: -changed_records[key]):
        print(f"{name:10}  {totals[name]:>9}  {changed_records[name]:>9}  {changed_bytes[name]:>5}")
    print()
    for field, count in sorted(changed_fields.items()):
        print(f"  {field}: {count} records")
    for name, (old_dates, new_dates) in examples.items():
        print(f"  first {name}: old {old_dates}, new {new_dates}")
    print()
    if other:
        print(f"MASKS RECORDS DIFFER: {len(other)} records other than date stamps differ, first "
              f"{other[0][1]} at byte {other[0][0]}")
        return 1
    print(f"MASKS RECORDS DATES ONLY: {sum(changed_records.values())} records differ, all of them in "
          "BGNLIB or BGNSTR date stamps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", default="karpathos_corr")
    parser.add_argument("--csv")
    parser.add_argument("--records", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0)
    parser.add_argument("--verbose", action="store_true")
    default_layers = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                  "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--layers", default=default_layers)
    arguments = parser.parse_args()
    if arguments.records:
        sys.exit(run_records(arguments))
    sys.exit(run_xor(arguments))


if __name__ == "__main__":
    main()

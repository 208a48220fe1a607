#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_record.py: layer-by-layer record of a GDS layout
# ----------------------------------------------------------------------------
# write:    $PYTHON_EXE scripts/mask_record.py write LAYOUT.gds RECORD.txt
# compare:  $PYTHON_EXE scripts/mask_record.py compare RECORD.txt LAYOUT.gds [--list OUT.txt]
# selftest: $PYTHON_EXE scripts/mask_record.py selftest RECORD.txt LAYOUT.gds WORK
#
# A layer's drawing hash is made cell by cell over shapes and placements,
# never over the file's bytes, which hold the write date, and its mask hash
# over the merged polygons of the flattened layer. A via added inside a pin
# changes the drawing of M1 but not its mask. A cell moved by one site
# changes both on every layer it has shapes on. A layer that the kit's layer
# files do not name fails the record.

import argparse
import hashlib
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("mask_record: FAIL the klayout module is missing (run it with $PYTHON_EXE)")

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_PROPERTIES = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyp")
LAYER_TECHNOLOGY = os.path.join(FLOW_HOME, "platforms/asap7/KLayout/asap7.lyt")
HEADER = "# mask record, made by scripts/mask_record.py write from {source}"
SITE_DBU = 216  # one placement site, 0.054 um at 0.25 nm a unit
LAYOUTS = {}


def fail(message):
    sys.exit(f"mask_record: FAIL {message}")


def layer_names():
    names = {}
    for path in (LAYER_PROPERTIES, LAYER_TECHNOLOGY):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if path == LAYER_PROPERTIES:
            for entry in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
                names[(int(entry.group(1)), int(entry.group(2)))] = re.sub(r"\s+", "_", entry.group(3))
        else:
            for entry in re.finditer(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", text):
                names.setdefault((int(entry.group(2)), int(entry.group(3))), entry.group(1))
    if not names:
        fail(f"no layers named in {LAYER_PROPERTIES}")
    return names


def shape_text(shape, where):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "P" + str(shape.polygon)
    if shape.is_text():
        text = shape.text
        return f"T{text.string!r} {text.trans}"
    fail(f"{where}: a shape of a kind that the record does not take ({shape})")


def record(path, masks=None):
    """{(layer, datatype): [name, count, hash, polygons, mask hash]} of the layout
    in path; the mask figures only for the layers in masks (all if None)"""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    names = layer_names()
    if path not in LAYOUTS:
        LAYOUTS[path] = kdb.Layout()
        try:
            LAYOUTS[path].read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
    layout = LAYOUTS[path]
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in names:
            fail(f"{path}: layer {info.layer}/{info.datatype} is not named in the layer properties or the layer map")
        layers[index] = key
    hashes = {}  # cell index -> {layer index: (count, hash)}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {}
        for index in layers:
            for shape in cell.shapes(index).each():
                own.setdefault(index, []).append(shape_text(shape, f"{cell.name} {layers[index]}"))
        placed = {}
        for inst in cell.each_inst():
            child = hashes[inst.cell_index]
            array = inst.cell_inst
            place = f"{array.trans if not array.is_complex() else array.cplx_trans}"
            if array.is_regular_array():
                place += f" {array.a} {array.b} {array.na} {array.nb}"
                copies = array.na * array.nb
            else:
                copies = 1
            for index, (count, digest) in child.items():
                placed.setdefault(index, []).append((f"I{digest} {place}", count * copies))
        result = {}
        for index in set(own) | set(placed):
            lines = own.get(index, []) + [line for line, _ in placed.get(index, [])]
            count = len(own.get(index, [])) + sum(n for _, n in placed.get(index, []))
            lines.sort()
            digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
            result[index] = (count, digest)
        hashes[cell_index] = result
    top = hashes[tops[0].cell_index()]
    out = {}
    for index, (count, digest) in top.items():
        key = layers[index]
        if key in out:
            fail(f"{path}: layer {key[0]}/{key[1]} appears twice")
        polygons, mask = None, None
        if masks is None or key in masks:
            polygons, mask = merged(tops[0], index)
        out[key] = [names[key], count, digest, polygons, mask]
    return out


def merged(top, index):
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    lines = sorted(str(polygon) for polygon in region.each())
    return len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest()


def write(path, entries, source):
    with open(path, "w") as stream:
        stream.write(HEADER.format(source=source) + "\n")
        stream.write("# layer/datatype name shapes drawing_sha256 mask_polygons mask_sha256\n")
        for key in sorted(entries):
            name, count, digest, polygons, mask = entries[key]
            stream.write(f"{key[0]}/{key[1]} {name} {count} {digest} {polygons} {mask}\n")


def read(path):
    entries = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read the record {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+)/(\d+) (\S+) (\d+) ([0-9a-f]{64}) (\d+) ([0-9a-f]{64})", line)
        if not match:
            fail(f"{path}:{number}: unread line '{line}'")
        entries[(int(match.group(1)), int(match.group(2)))] = [match.group(3), int(match.group(4)), match.group(5),
                                                               int(match.group(6)), match.group(7)]
    if not entries:
        fail(f"{path} holds no layer")
    return entries


def differences(old, new):
    """[(key, name, what, mask)] of the layers whose drawing differs; mask is
    True where the merged mask differs too"""
    changed = []
    for key in sorted(set(old) | set(new)):
        if key not in new:
            changed.append((key, old[key][0], f"removed ({old[key][1]} shapes in the record)", True))
        elif key not in old:
            changed.append((key, new[key][0], f"added ({new[key][1]} shapes)", True))
        elif old[key][1:3] != new[key][1:3]:
            mask = old[key][3:5] != new[key][3:5]
            what = (f"mask changed, {old[key][3]} polygons in the record, {new[key][3]} now" if mask else
                    f"drawing changed ({old[key][1]} shapes in the record, {new[key][1]} now), mask the same")
            changed.append((key, new[key][0], what, mask))
    return changed


# Without a list, any layer that differs fails; with one, the list is the
# changed-mask list and only a fault fails
def compare(record_path, layout_path, list_path=None):
    old = read(record_path)
    drawings = record(layout_path, masks=set())
    differ = {key for key in drawings if key not in old or old[key][1:3] != drawings[key][1:3]}
    new = record(layout_path, masks=differ) if differ else drawings
    changed = differences(old, new)
    for key, name, what, _ in changed:
        print(f"mask_record: {key[0]}/{key[1]} {name} {what}")
    if list_path:
        with open(list_path, "w") as stream:
            stream.write(f"# masks of {os.path.basename(layout_path)} that differ from the record "
                         f"{os.path.basename(record_path)}, made by scripts/mask_record.py compare\n")
            for key, name, what, mask in changed:
                if mask:
                    stream.write(f"{key[0]}/{key[1]} {name} {what}\n")
    masks = sum(1 for *_, mask in changed if mask)
    print(f"mask_record: {len(old)} layers in the record, {len(changed)} drawings and {masks} masks differ")
    return masks == 0 if list_path else not changed


# The layout must match; a copy with one cell moved and a copy with an
# unnamed layer must not
def selftest(record_path, layout_path, work):
    os.makedirs(work, exist_ok=True)
    status = True
    if compare(record_path, layout_path):
        print("mask_record: selftest: the layout matches the record")
    else:
        print("mask_record: selftest FAIL, the layout does not match the record")
        status = False
    layout = kdb.Layout()
    layout.read(layout_path)
    top = layout.top_cells()[0]
    moved = None
    for inst in top.each_inst():
        if not inst.is_regular_array() and not layout.cell(inst.cell_index).name.startswith(("VIA", "via")):
            inst.transform(kdb.Trans(SITE_DBU, 0))
            moved = layout.cell(inst.cell_index).name
            break
    if moved is None:
        fail("selftest: no cell placement to move")
    moved_path = os.path.join(work, "moved_cell.gds")
    layout.write(moved_path)
    print(f"mask_record: selftest: one placement of {moved} moved by one site in {moved_path}")
    if compare(record_path, moved_path) or compare(record_path, moved_path, os.path.join(work, "moved_masks.txt")):
        print("mask_record: selftest FAIL, the copy with a moved cell matches the record in drawing or mask")
        status = False
    else:
        print("mask_record: selftest: the copy with a moved cell differs from the record in drawing and mask")
    inside_path = os.path.join(work, "inside_box.gds")
    write_inside_box(layout_path, inside_path)
    if compare(record_path, inside_path):
        print("mask_record: selftest FAIL, the copy with a box inside an M1 shape matches the record's drawing")
        status = False
    elif not compare(record_path, inside_path, os.path.join(work, "inside_masks.txt")):
        print("mask_record: selftest FAIL, a box inside an M1 shape changes the M1 mask")
        status = False
    else:
        print("mask_record: selftest: a box inside an M1 shape changes the drawing, not the mask")
    top.shapes(layout.layer(999, 0)).insert(kdb.Box(0, 0, 100, 100))
    unknown_path = os.path.join(work, "unknown_layer.gds")
    layout.write(unknown_path)
    pid = os.fork()
    if pid == 0:
        try:
            record(unknown_path)
        except SystemExit as error:
            print(error)
            os._exit(1)
        os._exit(0)
    _, code = os.waitpid(pid, 0)
    if os.WEXITSTATUS(code) == 0:
        print("mask_record: selftest FAIL, a layer that the layer properties do not name was read")
        status = False
    else:
        print("mask_record: selftest: a layer that the layer properties do not name is refused")
    return status


# A copy with one M1 box drawn inside an M1 box of a placed cell
def write_inside_box(layout_path, path):
    layout = kdb.Layout()
    layout.read(layout_path)
    top = layout.top_cells()[0]
    metal = layout.find_layer(19, 0)
    for inst in top.each_inst():
        for shape in layout.cell(inst.cell_index).shapes(metal).each():
            if shape.is_box() and shape.box.width() > 4 and shape.box.height() > 4:
                box = shape.box.enlarged(-2, -2).transformed(inst.cell_inst.trans)
                top.shapes(metal).insert(box)
                layout.write(path)
                return
    fail("selftest: no M1 box in a placed cell")


def main():
    parser = argparse.ArgumentParser(description="layer-by-layer record of a GDS layout")
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("write")
    p.add_argument("layout")
    p.add_argument("record")
    p.add_argument("--source", help="what the header names as the layout's origin")
    p = sub.add_parser("compare")
    p.add_argument("record")
    p.add_argument("layout")
    p.add_argument("--list", dest="list_path")
    p = sub.add_parser("selftest")
    p.add_argument("record")
    p.add_argument("layout")
    p.add_argument("work")
    args = parser.parse_args()
    if args.command == "write":
        entries = record(args.layout)
        write(args.record, entries, args.source or os.path.basename(args.layout))
        print(f"mask_record: {len(entries)} layers of {args.layout} written to {args.record}")
    elif args.command == "compare":
        same = compare(args.record, args.layout, args.list_path)
        if not same and not args.list_path:
            sys.exit("mask_record: FAIL the layout does not match the record")
        print("mask_record: PASS" if same else "mask_record: changed masks listed in " + args.list_path)
    else:
        if not selftest(args.record, args.layout, args.work):
            sys.exit("mask_record: selftest FAIL")
        print("mask_record: selftest PASS")


if __name__ == "__main__":
    main()

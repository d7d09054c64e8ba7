# ==========================================================================
# mask_list.py : layers that differ between two releases' GDS
# ==========================================================================

# Run as: klayout -zz -r scripts/mask_list.py -rd old_top=G -rd new_top=G
#         -rd old_block=G -rd new_block=G -rd block=NAME -rd lyp=L
#         -rd allowed="Metal1 Via1 ..." -rd report=R
#
# Every cell of each pair of layouts is compared layer by layer: its own
# shapes by XOR of their merged regions, its texts, and its instances. A
# shape that differs lies in the cell that holds it, and an instance that
# differs counts as a difference on every layer of the cell placed. The
# masks of the respin are the layers with any difference. The comparison
# fails where a layer outside the allowed ones differs, where anything in
# the block's cells differs, and where a file cannot be read.

import re
import sys

import klayout.db as db

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(text):
    print(f"mask-list: FAIL {text}")
    sys.exit(1)


def layer_names(path):
    """Layer name of each GDS layer number, from the kit's layer properties."""
    names = {}
    text = open(path).read()
    for name, layer in re.findall(r"<name>([A-Za-z0-9_]+)\.[A-Za-z0-9_]+</name>\s*<source>(\d+)/\d+", text):
        names.setdefault(int(layer), name)
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def subtree(layout, cell):
    """Names of a cell and of every cell below it."""
    names = {cell.name}
    for index in cell.called_cells():
        names.add(layout.cell(index).name)
    return names


def used_layers(layout, cell, keys):
    """Layers on which a cell or its children hold shapes."""
    found = set()
    for key, index in keys.items():
        if not cell.begin_shapes_rec(index).at_end():
            found.add(key)
    return found


def instances(cell):
    placed = []
    for instance in cell.each_inst():
        placed.append((instance.cell.name, str(instance.trans), str(instance.a), str(instance.b),
                       instance.na, instance.nb))
    return sorted(placed)


def texts(cell, index):
    return sorted((shape.text.string, str(shape.text.trans)) for shape in cell.shapes(index).each()
                  if shape.is_text())


def compare(old, new):
    """Differences as a dict: (layer, datatype) -> list of (cell, what, area in um2)."""
    old_keys = layer_keys(old)
    new_keys = layer_keys(new)
    keys = sorted(set(old_keys) | set(new_keys))
    differences = {}

    def note(key, cell, what, area):
        differences.setdefault(key, []).append((cell, what, area))

    names = sorted({cell.name for cell in old.each_cell()} | {cell.name for cell in new.each_cell()})
    for name in names:
        old_cell = old.cell(name)
        new_cell = new.cell(name)
        if old_cell is None or new_cell is None:
            layout, cell, side = (new, new_cell, "new") if old_cell is None else (old, old_cell, "old")
            for key in used_layers(layout, cell, layer_keys(layout)):
                note(key, name, f"cell only in the {side} layout", 0.0)
            continue

        for key in keys:
            old_region = db.Region(old_cell.shapes(old_keys[key])) if key in old_keys else db.Region()
            new_region = db.Region(new_cell.shapes(new_keys[key])) if key in new_keys else db.Region()
            xor = old_region ^ new_region
            if not xor.is_empty():
                note(key, name, "shapes", xor.area() * old.dbu * old.dbu)
            old_texts = texts(old_cell, old_keys[key]) if key in old_keys else []
            new_texts = texts(new_cell, new_keys[key]) if key in new_keys else []
            if old_texts != new_texts:
                note(key, name, "texts", 0.0)

        old_placed = instances(old_cell)
        new_placed = instances(new_cell)
        if old_placed != new_placed:
            moved = {entry[0] for entry in set(old_placed) ^ set(new_placed)}
            for child in sorted(moved):
                layout = old if old.cell(child) is not None else new
                for key in used_layers(layout, layout.cell(child), layer_keys(layout)):
                    note(key, name, f"instances of {child}", 0.0)
    return differences


def main():
    names = layer_names(lyp)
    allowed_layers = set(allowed.split())
    unknown = allowed_layers - set(METAL_STACK)
    if unknown:
        fail(f"allowed layers outside the metal stack: {' '.join(sorted(unknown))}")

    def layer_name(key):
        return names.get(key[0], f"layer{key[0]}")

    def kind(key):
        name = layer_name(key)
        if name not in METAL_STACK:
            return "base"
        return "allowed" if name in allowed_layers else "held"

    old_top = load(globals()["old_top"])
    new_top = load(globals()["new_top"])
    old_block = load(globals()["old_block"])
    new_block = load(globals()["new_block"])

    block_cell = new_top.cell(block)
    if block_cell is None or old_top.cell(block) is None:
        fail(f"the block {block} is missing from a top layout")
    block_cells = subtree(new_top, block_cell) | subtree(old_top, old_top.cell(block))

    top_differences = compare(old_top, new_top)
    block_differences = compare(old_block, new_block)

    failures = []
    lines = []
    lines.append("Layers of the top that differ, by XOR of every cell's own shapes, texts and instances")
    lines.append("")
    lines.append(f"{'layer':<12} {'gds':>7} {'kind':<8} {'cells':>5} {'area um2':>10}  where")
    for key in sorted(top_differences):
        entries = top_differences[key]
        cells = sorted({entry[0] for entry in entries})
        area = sum(entry[2] for entry in entries)
        where = ", ".join(f"{cell} ({what})" for cell, what, _ in entries[:3])
        if len(entries) > 3:
            where += f" and {len(entries) - 3} more"
        lines.append(f"{layer_name(key):<12} {key[0]:>4}/{key[1]:<2} {kind(key):<8} {len(cells):>5} {area:>10.3f}  {where}")
        if kind(key) != "allowed":
            failures.append(f"{kind(key)} layer {layer_name(key)} ({key[0]}/{key[1]}) differs in the top")
        inside = sorted(set(cells) & block_cells)
        if inside:
            failures.append(f"layer {layer_name(key)} ({key[0]}/{key[1]}) differs in cells of {block}: "
                            f"{', '.join(inside[:3])}")
    if not top_differences:
        lines.append("(none)")

    lines.append("")
    lines.append(f"Layers of the block {block} that differ")
    lines.append("")
    for key in sorted(block_differences):
        cells = sorted({entry[0] for entry in block_differences[key]})
        lines.append(f"{layer_name(key):<12} {key[0]:>4}/{key[1]:<2} {len(cells):>5} cells")
        failures.append(f"layer {layer_name(key)} ({key[0]}/{key[1]}) differs in the block {block}")
    if not block_differences:
        lines.append("(none)")

    masks = {key[0] for key in top_differences} | {key[0] for key in block_differences}
    mask_names = sorted((layer_name((layer, 0)) for layer in masks),
                        key=lambda name: (METAL_STACK.index(name) if name in METAL_STACK else -1, name))
    lines.append("")
    lines.append(f"Masks that differ: {len(masks)} ({', '.join(mask_names) if mask_names else 'none'})")

    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"mask-list: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"mask-list: PASS {len(masks)} masks differ, all of them among {' '.join(sorted(allowed_layers, key=METAL_STACK.index))}")


main()

# ----------------------------------------------------------------------
# mask_diff.py  Layers whose shapes differ between two GDS files
# ----------------------------------------------------------------------
#
# klayout -zz -r scripts/mask_diff.py -rd base=BASE.gds -rd new=NEW.gds
#   [-rd lyp=LAYERS.lyp] [-rd out=TABLE.txt]
#
# Both layouts are flattened and each GDS layer of either is compared by
# XOR in deep mode. A layer is changed where the XOR holds any shape; the
# table gives its area in um2. The comparison fails (exit 1) if either
# file is missing or has no layer, so that a bad input never reads as
# "no mask changed".

import re
import sys
import pya

base_path = globals().get("base", "")
new_path = globals().get("new", "")
out_path = globals().get("out", "")
lyp_path = globals().get("lyp", "")


def fail(text):
    print(f"mask_diff: FAIL: {text}")
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # noqa: BLE001
        fail(f"cannot read {path}: {error}")
    if layout.top_cell() is None:
        fail(f"{path} has no top cell")
    return layout


names = {}
if lyp_path:
    view = pya.LayoutView()
    view.load_layer_props(lyp_path)
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if node.source_layer >= 0:
            names[(node.source_layer, node.source_datatype)] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.name)
        iterator.next()

if not base_path or not new_path:
    fail("give base= and new=")
base_layout = load(base_path)
new_layout = load(new_path)

keys = set()
for layout in (base_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
if not keys:
    fail("no layer in either file")


store = pya.DeepShapeStore()


def region(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region()
    shapes = pya.RecursiveShapeIterator(layout, layout.top_cell(), index)
    return pya.Region(shapes, store)


lines = ["layer     name               changed area um2  shapes base  shapes new"]
changed = []
for key in sorted(keys):
    first = region(base_layout, key)
    second = region(new_layout, key)
    difference = first ^ second
    area = difference.area() * base_layout.dbu * base_layout.dbu
    count_first, count_second = first.count(), second.count()
    name = names.get(key, "")
    state = "changed" if not difference.is_empty() else "same"
    if state == "changed":
        changed.append(f"{key[0]}/{key[1]}" + (f" ({name})" if name else ""))
    lines.append(f"{key[0]:>4}/{key[1]:<4} {name:<18} {state:<7} {area:>10.4f}  {count_first:>11}  {count_second:>10}")

lines.append(f"mask_diff: {len(changed)} of {len(keys)} layers changed: {', '.join(changed) if changed else 'none'}")
text = "\n".join(lines)
print(text)
if out_path:
    with open(out_path, "w") as handle:
        handle.write(text + "\n")

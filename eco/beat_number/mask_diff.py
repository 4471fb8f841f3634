# Layers of two GDS files whose shapes differ, and the cells placed in one of them only (vias are
# cells in the stream)
# Run as: $PYTHON_EXE eco/beat_number/mask_diff.py OLD.gds NEW.gds
import sys

import klayout.db as db

old = db.Layout()
old.read(sys.argv[1])
new = db.Layout()
new.read(sys.argv[2])

# Stream numbers of the kit's routing layers
NAMES = {"8/0": "Metal1", "19/0": "Via1", "10/0": "Metal2", "29/0": "Via2", "30/0": "Metal3", "49/0": "Via3",
         "50/0": "Metal4", "66/0": "Via4", "67/0": "Metal5", "125/0": "TopVia1", "126/0": "TopMetal1",
         "133/0": "TopVia2", "134/0": "TopMetal2"}

differing = {}
cells_only = []


diff = db.LayoutDiff()


def note(layer_info, count):
    key = f"{layer_info.layer}/{layer_info.datatype}"
    differing[key] = differing.get(key, 0) + count


current = {}
diff.on_begin_layer = lambda layer, a, b: current.update(layer=layer)
diff.on_polygon_in_a_only = lambda polygon, prop: note(current["layer"], 1)
diff.on_polygon_in_b_only = lambda polygon, prop: note(current["layer"], 1)
diff.on_box_in_a_only = lambda box, prop: note(current["layer"], 1)
diff.on_box_in_b_only = lambda box, prop: note(current["layer"], 1)
diff.on_path_in_a_only = lambda path, prop: note(current["layer"], 1)
diff.on_path_in_b_only = lambda path, prop: note(current["layer"], 1)
diff.on_text_in_a_only = lambda text, prop: note(current["layer"], 1)
diff.on_text_in_b_only = lambda text, prop: note(current["layer"], 1)
instances = {}


def note_instance(layout, instance):
    cell = layout.cell(instance.cell_index)
    layers = sorted(NAMES.get(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}", "other")
                    for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
    key = f"{cell.name} ({', '.join(layers)})"
    instances[key] = instances.get(key, 0) + 1


diff.on_instance_in_a_only = lambda instance, prop: note_instance(old, instance)
diff.on_instance_in_b_only = lambda instance, prop: note_instance(new, instance)
diff.on_cell_in_a_only = lambda cell: cells_only.append(f"cell {cell.name} only in the first")
diff.on_cell_in_b_only = lambda cell: cells_only.append(f"cell {cell.name} only in the second")

same = diff.compare(old, new, db.LayoutDiff.Verbose + db.LayoutDiff.SmartCellMapping)
print("identical" if same else "different")
for key, count in sorted(differing.items(), key=lambda item: [int(part) for part in item[0].split("/")]):
    print(f"layer {key} ({NAMES.get(key, 'other')}): {count} shapes in one file only")
for name, count in sorted(instances.items()):
    print(f"instances of {name}: {count} in one file only")
for line in cells_only:
    print(line)

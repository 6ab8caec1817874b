import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL views_gds: {message}")
    sys.exit(1)


def geometry(layout, cell):
    shapes = {}
    for index in cell.called_cells() + [cell.cell_index()]:
        called = layout.cell(index)
        for layer in layout.layer_indexes():
            if called.shapes(layer).is_empty():
                continue
            region = kdb.Region(called.shapes(layer))
            region.merge()
            texts = {(text.string, text.x, text.y) for text in kdb.Texts(called.shapes(layer)).each()}
            shapes[(called.name, str(layout.get_info(layer)))] = (region, texts)
    return shapes


top_path, carrier_path = sys.argv[1:3]
top = kdb.Layout()
top.read(top_path)
carrier = kdb.Layout()
carrier.read(carrier_path)

if [cell.name for cell in top.top_cells()] != ["cll_top"]:
    fail(f"{top_path} has top cells {[cell.name for cell in top.top_cells()]}, expected cll_top")
placed = top.cell("cll_carrier")
if placed is None:
    fail(f"{top_path} holds no cll_carrier cell")
instances = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == "cll_carrier")
if instances != 4:
    fail(f"{top_path} places cll_carrier {instances} times, expected 4")

# CARRIER LAYOUT INSIDE THE TOP
# The top's GDS is written with the carrier's GDS among its inputs, so its cll_carrier cell must
# hold the same cells and, layer by layer, the same merged geometry and labels as the carrier's own
# file. Counts alone would not do, because the writer reads the cells that both levels use from the
# kit's GDS and from the carrier's, and keeps both copies of their shapes.
inside = geometry(top, placed)
own = geometry(carrier, carrier.cell("cll_carrier"))
if not own:
    fail(f"{carrier_path} has an empty cll_carrier cell")
if set(inside) != set(own):
    differing = sorted(set(inside) ^ set(own))
    fail(f"cll_carrier in {top_path} and {carrier_path} differ in {len(differing)} cell layers, first {differing[0]}")
for key in sorted(own):
    region, texts = inside[key]
    own_region, own_texts = own[key]
    if not (region ^ own_region).is_empty() or texts != own_texts:
        fail(f"cll_carrier in {top_path} differs from {carrier_path} in cell {key[0]}, layer {key[1]}")
print(f"views_gds: {top_path} places cll_carrier 4 times, with the geometry of {len(own)} cell layers "
      f"({len({name for name, _ in own})} cells) as in {carrier_path}")

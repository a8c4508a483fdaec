# The top's GDS must hold the partition's layout as the partition's own GDS
# has it, so that DRC and LVS read the whole chip from one file (klayout -b
# -r, with -rd top=GDS -rd partition=GDS).
#
# Cells are compared by their merged shapes on each layer, their texts and
# the cells they place. When the flow merges GDS files, a cell that two of
# them hold (a standard cell inside the partition, say) gets its shapes
# twice, which changes no geometry and passes here. A via cell of the same
# name but another shape in the top's DEF would change the partition, and
# fails. Cells without layout are the flow's own merge check.

import sys

import pya


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL: cannot read {path}: {error}")
        sys.exit(1)
    return layout


def texts(cell, layer):
    return {(text.string, text.x, text.y) for text in pya.Texts(cell.shapes(layer)).each()}


def placed(cell):
    return sorted((instance.cell.name, str(instance.cplx_trans), instance.size())
                  for instance in cell.each_inst())


def differences(ours, theirs, theirs_layout, ours_layout):
    found = []
    for layer in ours_layout.layer_indexes():
        info = ours_layout.get_info(layer)
        other = theirs_layout.find_layer(info)
        mine = pya.Region(ours.shapes(layer))
        if other is None:
            if not mine.is_empty() or texts(ours, layer):
                found.append(f"layer {info} missing")
            continue
        if not (mine ^ pya.Region(theirs.shapes(other))).is_empty():
            found.append(f"shapes on {info}")
        if texts(ours, layer) != texts(theirs, other):
            found.append(f"texts on {info}")
    if placed(ours) != placed(theirs):
        found.append("placed cells")
    return found


failures = []
top_layout = load(top)  # noqa: F821, given by -rd
partition_layout = load(partition)  # noqa: F821, given by -rd

tops = [cell.name for cell in top_layout.top_cells()]
if tops != ["voltri_lag"]:
    failures.append(f"top cells are {tops}, not voltri_lag alone")

partition_top = partition_layout.cell("voltri_group")
merged = top_layout.cell("voltri_group")
if partition_top is None:
    failures.append("the partition's GDS has no cell voltri_group")
elif merged is None:
    failures.append("the top's GDS has no cell voltri_group")
else:
    copies = sum(instance.size() for instance in top_layout.cell("voltri_lag").each_inst()
                 if instance.cell.name == "voltri_group") if "voltri_lag" in tops else 0
    if copies != 4:
        failures.append(f"voltri_lag places {copies} copies of voltri_group, not 4")
    names = [partition_layout.cell(index).name for index in partition_top.called_cells()] + ["voltri_group"]
    compared = 0
    for name in names:
        theirs = top_layout.cell(name)
        if theirs is None:
            failures.append(f"cell {name} of the partition is missing")
            continue
        found = differences(partition_layout.cell(name), theirs, top_layout, partition_layout)
        if found:
            failures.append(f"cell {name} differs from the partition's GDS: {', '.join(found)}")
        compared += 1
    print(f"check_gds_merge: {compared} cells of the partition compared")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("check_gds_merge: pass, the top's GDS holds the partition's layout")

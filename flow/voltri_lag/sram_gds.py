# Member-table SRAM layout with its own cell names
# The kit's 256x16 and 512x32 SRAMs hold cells of the same names and other
# contents (RM_IHPSG13_2P_DEC00, _CTRL and more). Merged into one GDS, the
# reader adds the shapes and instances of one to the other, which changed
# both SRAMs in the top's GDS. Every cell below the SRAM's top cell gets the
# prefix T256_. (klayout -b -r, with -rd source=GDS -rd target=GDS)

import sys

import pya

layout = pya.Layout()
layout.read(source)
tops = list(layout.each_top_cell())
if len(tops) != 1:
    print(f"sram_gds: expected one top cell in {source}, found {len(tops)}")
    sys.exit(1)
top = tops[0]

renamed = 0
for cell in layout.each_cell():
    if cell.cell_index() != top:
        cell.name = "T256_" + cell.name
        renamed += 1

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"sram_gds: {renamed} cells of {layout.cell(top).name} renamed into {target}")

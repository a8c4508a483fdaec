# Detailed routing of the voltri_group partition
# Filler only, with no decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

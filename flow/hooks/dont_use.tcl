# Barred cells

# Bar the platform's cells before the floorplan's repair, which the stock
# step runs without the list and would otherwise fill with the smallest gates.
set_dont_use $::env(DONT_USE_CELLS)

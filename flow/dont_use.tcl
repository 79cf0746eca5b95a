# Cells kept out of repair

# Apply the platform's list before every repair
# The floorplan's and the post-placement timing repair read no list of their
# own, and chose probe cells, whose pins and obstructions reach met5.
set_dont_use $::env(DONT_USE_CELLS)

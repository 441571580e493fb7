# the floorplan and post-placement repairs otherwise size into the barred cells
set_dont_use $::env(DONT_USE_CELLS)

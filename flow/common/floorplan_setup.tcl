# the floorplan step repairs timing before any step has read the barred
# cells, so they are barred here first
set_dont_use $::env(DONT_USE_CELLS)

# Floorplan preparation

# Bar the dont-use cells here, since the floorplan step repairs timing
# before it reads the list itself
set_dont_use $::env(DONT_USE_CELLS)

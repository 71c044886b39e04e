# Layout constraints of the level

# Read the level's own file from the checkout, since the flow reads a copy of
# this one from its results folder, where relative paths do not resolve
source $::env(FLOW_SDC)

# Final report preparation

# Give M8 and M9 their resistance from the extraction rules, which the
# platform leaves at zero, so that the drop analysis can solve the grid
foreach { layer resistance } $::env(UPPER_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}

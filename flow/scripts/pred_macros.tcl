# Predictor macro placement

source $::env(FLOW_SCRIPTS_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [dbu_to_um [$core xMin]]
set core_lly [dbu_to_um [$core yMin]]
set core_urx [dbu_to_um [$core xMax]]
set core_ury [dbu_to_um [$core yMax]]
set channel $::env(PRED_PIN_CHANNEL)

# Find the counter macros of each copy by name
set copies {}
foreach copy {0 1} {
  set low [find_one_inst fakeregfile_128x64 "u_ctr${copy}_lo\[./\]u_macro$"]
  set high [find_one_inst fakeregfile_128x64 "u_ctr${copy}_hi\[./\]u_macro$"]
  lappend copies [list $low $high]
}

# Put copy 0 against the north edge and copy 1 against the south edge
# Each copy sits at the end of the pin edge that carries its own port's
# lookup pins. The two macros of a copy face each other across a pin channel
# centred in the core, the low half mirrored (MY) so that its pins turn east
# into the channel.
set pair_width [expr { [inst_width [lindex $copies 0 0]] + $channel \
  + [inst_width [lindex $copies 0 1]] }]
set pair_llx [expr { ($core_llx + $core_urx - $pair_width) / 2.0 }]
if { $pair_llx < $core_llx } {
  utl::error FLW 906 [format "The predictor core is %.2f um wide, the macro pair %.2f um." \
    [expr { $core_urx - $core_llx }] $pair_width]
}
foreach copy {0 1} {
  lassign [lindex $copies $copy] low high
  set height [inst_height $low]
  if { $copy == 0 } {
    set y [expr { $core_ury - $height }]
    set direction down
  } else {
    set y $core_lly
    set direction up
  }
  set x [expr { round($pair_llx * 1000) / 1000.0 }]
  place_on_tracks $low $x $y MY $direction
  set x [expr { round(($pair_llx + [inst_width $low] + $channel) * 1000) / 1000.0 }]
  place_on_tracks $high $x $y R0 $direction
  $low setPlacementStatus FIRM
  $high setPlacementStatus FIRM
}

report_macro_locations

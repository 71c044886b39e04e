# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow-corner cells, first flavor first, then the macros
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Read the layers and cell outlines for the wire estimate
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC_TCL)

# Read the sources in the order of the level's file list
set sources {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  regsub {//.*$} $line {} line
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list
read_rtl -top $top -ignore_assertions {*}$sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Infer clock gates where they pay; the source's own gates stay
set_clock_gating -auto -cells $::env(SYNTH_CLOCK_GATE)

# Tie constants with the first flavor's cells
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# Leave room for what layout loses, on top of the constraints' own derates
set_layout_estimate -figures [list derate $::env(SYNTH_MARGIN)]

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the stages that guide equivalence
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

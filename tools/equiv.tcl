# Equivalence of a level's netlist with its RTL

set top $::env(EQUIV_TOP)
set netlist $::env(EQUIV_NETLIST)
set threads $::env(EQUIV_THREADS)

# Work in the real folder, with the inputs one folder below
file delete -force $::env(EQUIV_WORK)
file mkdir $::env(EQUIV_WORK)/in
set work [exec readlink -f $::env(EQUIV_WORK)]
set root [pwd]
puts "working in $work"

# Read the source list, skipping comments
set sources {}
set list [open $::env(EQUIV_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  regsub {//.*$} $line {} line
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources [file join $root $line]
  }
}
close $list

# Write the reference without the scan outputs, which only the netlist drives
set libraries {}
foreach library $::env(EQUIV_LIBS) {
  lappend libraries --lib $library
}
set boxes {}
foreach box $::env(EQUIV_BLACKBOXES) {
  lappend boxes --blackbox $box
}
puts "writing the reference of $top"
if {[catch {exec gatesyn ref --top $top {*}$libraries {*}$boxes --remove-port scan_out \
    --findings $work/in/ref.findings -o $work/in/ref.v {*}$sources > $work/ref.log 2>@1} message]} {
  puts "FAIL: the reference could not be written, see $work/ref.log"
  exit 1
}

# Copy the netlist with the scan outputs turned into inner wires
set source [open $netlist]
set text [read $source]
close $source
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
if {$header_start < 0 || $header_end < 0} {
  puts "FAIL: no module $top in $netlist"
  exit 1
}
set header [string range $text $header_start $header_end]
set ports [regsub -all {,?\s*\mscan_out\M\s*(?=[,)])} $header {}]
regsub {\(\s*,\s*} $ports {(} ports
set text [string replace $text $header_start $header_end $ports]
if {![regsub {\n\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text "\n  wire \\1scan_out;" text]} {
  puts "FAIL: no scan_out output in $netlist"
  exit 1
}
set copy [open $work/in/net.v w]
puts -nonewline $copy $text
close $copy
file copy $::env(EQUIV_STAGES) $work/in/stages

# Let an x of the RTL take any value only where the reference has one
set findings [open $work/in/ref.findings]
set kinds {}
foreach line [split [read $findings] "\n"] {
  lappend kinds [lindex $line 0]
}
close $findings
set golden_x free
foreach kind {x undriven full_case parallel_case} {
  if {$kind in $kinds} {
    set golden_x dont_care
    puts "the reference has $kind values, so its x may take any value"
  }
}

# Write the job, holding scan off
set quoted {}
foreach library $::env(EQUIV_LIBS) {
  lappend quoted '[file normalize $library]'
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
if {[info exists ::env(EQUIV_RESET)] && $::env(EQUIV_RESET) ne ""} {
  puts $job "reset: {$::env(EQUIV_RESET): 0}"
  puts $job "reset_cycles: $::env(EQUIV_RESET_CYCLES)"
}
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: $threads"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
close $job

# Prove; only exit 0 passes
puts "proving $netlist against the RTL of $top"
cd $work
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  if {$code eq ""} {
    set code 5
  }
}
set verdict "no verdict line"
foreach line [split [exec cat run.log] "\n"] {
  if {[string match "*Verdict:*" $line]} {
    set verdict [string trim [string range $line [string first "Verdict:" $line] end]]
  }
}
puts $verdict
if {$code != 0} {
  puts "FAIL: equivalence exit $code, see $work/run.log"
  exit 1
}
puts "PASS: $top netlist equal to its RTL"

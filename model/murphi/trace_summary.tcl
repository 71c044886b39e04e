#!/usr/bin/env tclsh
# Counterexample trace summary

if {[llength $argv] != 2} {
    puts stderr "usage: trace_summary.tcl VERIFIER_LOG NAME"
    exit 2
}
lassign $argv log_file case_name

set handle [open $log_file r]
set lines [split [read $handle] "\n"]
close $handle

# Strip the type prefix from a printed scalarset value
proc bare {value} {
    regsub {^[A-Za-z]+_} $value {} value
    return $value
}

proc field {state name} {
    if {[dict exists $state $name]} {
        return [dict get $state $name]
    }
    return Undefined
}

# Split the trace into fired rules, each with the full state after it
set failure ""
set steps {}
set state [dict create]
set current ""
foreach line $lines {
    if {$failure eq "" && [regexp {^\s+(invariant|assertion) "(.*)" failed} $line -> kind message]} {
        set failure "$kind \"$message\" failed"
    }
    if {$failure eq "" && [regexp {^\s+Assertion failed: [^ ]+: (.*)$} $line -> message]} {
        set failure "assertion \"$message\" failed"
    }
    if {$failure eq "" && [regexp -nocase {^\s+deadlock} $line]} {
        set failure "deadlock"
    }
    if {[regexp {^Rule "([^"]+)"(.*) fired\.$} $line -> name parameters]} {
        if {$current ne ""} {
            lappend steps [list {*}$current $state]
        }
        set params [dict create]
        foreach {- key value} [regexp -all -inline {([a-z_]+): ([A-Za-z0-9_]+)} $parameters] {
            dict set params $key [bare $value]
        }
        set current [list $name $params $state]
        continue
    }
    if {[regexp {^Startstate } $line]} {
        set current ""
        continue
    }
    if {[regexp {^([^ :]+):(.*)$} $line -> key value]} {
        dict set state $key $value
    }
}
if {$current ne ""} {
    lappend steps [list {*}$current $state]
}
if {$failure eq "" || [llength $steps] == 0} {
    puts stderr "trace_summary: no counterexample in $log_file"
    exit 1
}

proc presence {state prefix} {
    set members {}
    foreach cluster {0 1} {
        if {[field $state "${prefix}\[Cluster_$cluster\]"] eq "true"} {
            lappend members $cluster
        }
    }
    if {[llength $members] == 0} {
        return "none"
    }
    return [join $members ","]
}

set pipeline [expr {[lindex $steps 0 0] eq "clock"}]
set location_names {"tag way 0" "tag way 1" "sampler row" "RRPV word"}

# Name the locations that the lookup in B4 saw stale
proc stale_locations {state} {
    global location_names
    set names {}
    for {set x 0} {$x < 4} {incr x} {
        if {[field $state "b3.fresh\[$x\]"] ne "false" || [field $state "history_held\[$x\]"] eq "true"} {
            continue
        }
        set pending 0
        if {[field $state b4.valid] eq "true"} {
            if {($x == 3 && [field $state b4.rrpv] eq "true") || ($x == 2 && [field $state b4.sampler] eq "true") || [field $state b4.way] == $x} {
                set pending 1
            }
        }
        for {set i 0} {$i < [field $state queue_count]} {incr i} {
            if {($x == 2 && [field $state "queue\[$i\].sampler"] eq "true") || [field $state "queue\[$i\].way"] == $x} {
                set pending 1
            }
        }
        if {!$pending} {
            lappend names [lindex $location_names $x]
        }
    }
    return [join $names ", "]
}

# Print one row per step
puts "# $case_name: $failure"
if {$pipeline} {
    puts [format "%-6s %s" edge event]
} else {
    puts [format "%-5s %-5s %-12s %-8s %-5s %s" step port opcode cluster line event]
}
set number 0
foreach step $steps {
    lassign $step name params before after
    incr number
    set port [expr {[dict exists $params p] ? [dict get $params p] : "-"}]
    set cluster [expr {[dict exists $params c] ? [dict get $params c] : "-"}]
    set line [expr {[dict exists $params l] ? [dict get $params l] : "-"}]
    set opcode "-"
    switch -- $name {
        "read shared" {
            set opcode READ_SHARED
            set event "request accepted"
        }
        "read unique" {
            set opcode READ_UNIQUE
            set event "request accepted"
        }
        "evict" {
            set opcode EVICT
            set event "request accepted, cluster drops the line"
        }
        "evict while another core holds" {
            set opcode EVICT
            set event "request accepted, another core of the cluster keeps the line"
        }
        "query" - "invalidate" {
            set opcode [string toupper $name]
            set cluster device
            set event "request accepted"
        }
        "issue" {
            set head "request_queue\[Port_$port\].entry\[0\]"
            set opcode [field $before "$head.op"]
            set cluster [bare [field $before "$head.cluster"]]
            if {[field $before "$head.device"] eq "true"} {
                set cluster device
            }
            set line [bare [field $before "$head.line"]]
            set event "lookup"
            if {[field $after victim_count] > [field $before victim_count]} {
                set index [expr {[field $after victim_count] - 1}]
                set victim_line [bare [field $after "victims\[$index\].line"]]
                set targets [presence $after "victims\[$index\].presence"]
                set event "lookup, evicts line $victim_line (presence $targets) into the victim buffer"
            }
        }
        "deliver response" {
            set head "response_queue\[Port_$port\].entry\[0\]"
            set opcode [field $before "$head.op"]
            set cluster [bare [field $before "$head.cluster"]]
            if {[field $before "$head.device"] eq "true"} {
                set cluster device
            }
            set line [bare [field $before "$head.line"]]
            set event "response leaves, snoop [presence $before "$head.snoop"]"
            if {$opcode eq "READ_SHARED" || $opcode eq "READ_UNIQUE"} {
                set state [field $after "cache\[Cluster_$cluster\]\[Line_$line\].state"]
                append event ", cluster now [string map {CACHE_ {}} $state]"
            }
        }
        "send back-invalidation" {
            set index [expr {[field $after bi_count] - 1}]
            set line [bare [field $after "bi_out\[$index\].line"]]
            set cluster [presence $after "bi_out\[$index\].targets"]
            set opcode BI
            set event "back-invalidation leaves"
        }
        "apply back-invalidation" {
            set index [dict get $params i]
            set line [bare [field $before "bi_out\[$index\].line"]]
            set opcode BI
            set event "cluster invalidates"
        }
        "return credit" {
            set line [bare [field $before "bi_out\[0\].line"]]
            set opcode BI
            set event "credit returns"
        }
        "clock" {
            set port "-"
            set opcode "-"
            set events {}
            if {[dict get $params issue] eq "true"} {
                lappend events "request launched"
            }
            if {[field $before b3.valid] eq "true"} {
                set writes {}
                switch -- [dict get $params way] {
                    0 { lappend writes "tag way 0" }
                    1 { lappend writes "tag way 1" }
                }
                if {[dict get $params sampler] eq "true"} {
                    lappend writes "sampler row"
                }
                if {[dict get $params rrpv] eq "true"} {
                    lappend writes "RRPV"
                }
                if {[llength $writes] == 0} {
                    lappend events "B4 writes nothing"
                } else {
                    lappend events "B4 writes [join $writes { and }]"
                }
            }
            if {[field $after queue_count] < [field $before queue_count] + ([field $before b4.valid] eq "true" && ([field $before b4.way] ne "2" || [field $before b4.sampler] eq "true"))} {
                lappend events "queued write drained"
            }
            lappend events "write queue holds [field $after queue_count]"
            set event [join $events ", "]
        }
        default {
            set event [join [lmap {key value} $params {string cat $key "=" $value}] " "]
            set event "$name $event"
        }
    }
    if {$pipeline} {
        puts [format "%-6s %s" $number $event]
    } else {
        puts [format "%-5s %-5s %-12s %-8s %-5s %s" $number $port $opcode $cluster $line $event]
    }
}
if {$pipeline && [string match "*stale*" $failure]} {
    lassign [lindex $steps end] name params before after
    puts "# B4 used a stale [stale_locations $before] after the history had dropped it"
}

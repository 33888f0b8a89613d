# ============================================================================
# handoff_sdc.tcl: hand-off constraints with resolved port budgets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set output $::env(OUTPUT)

# Register libraries without the clock gate's condition
# OpenSTA reads the condition on the clock gate's GCLK arcs as stopping the
# rising edge once SE is held at 1, so in shift mode every gated register
# would drop out of the mean clock arrival. Sign-off times through the
# gates, so each register library is read from a run-time copy without it.
proc read_corner_libraries {corner scratch} {
  foreach lib [corner_libraries $corner] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if {$count == 0} {
      error "$lib has no clock gate condition to leave out"
    }
    set copy $scratch.[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
    file delete $copy
  }
}

# Routed level at one corner
# The parasitics are read ahead of the constraints, as sign-off reads them,
# so that the helper picks its reference register from the routed tree, and
# again after them, since a load set later is timed wrongly until then.
load_views
read_corner_libraries $corner [file rootname $output]
read_verilog $results/5_final.v
link_design $level
read_spef $results/5_final.spef
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $results/5_final.spef

# Project constraints
set channel [open $::env(SDC)]
set lines [split [read -nonewline $channel] \n]
close $channel

# References
# Each 'set NAME [at_mean_arrival CLOCK]' has left its words in NAME. The
# clock's rising edge at the reference pin gives the early and late arrival.
set references [dict create]
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  if {![info exists ::$name]} {
    error "the constraints set no '$name'"
  }
  set words [set ::$name]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "'$name' holds '$words', not a clock and a reference pin: is the tree built?"
  }
  set pin [lindex $words 3]
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    error "reference pin [get_full_name $pin] of $clock is clocked by '$clocks'"
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  dict set references $name [dict create clock $clock pin [get_full_name $pin] early $early late $late]
}
if {[dict size $references] == 0} {
  error "$::env(SDC) calls at_mean_arrival nowhere"
}

# Resolved budgets
# OpenSTA launches an input from the reference pin's late arrival for setup
# and its early one for hold, and captures an output at the late arrival for
# setup and the early one for hold, without clock pessimism removal. A value
# below 'max' or 'min' therefore takes that arrival, whatever the direction.
# A line without -max or -min stands for both.
set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-max|-min)\s+)?(\S+)\s+(.*?)\s*$}
set body {}
foreach line [lrange $lines 3 end] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend body {text "# They hold the routed tree's arrivals, so the clocks are propagated."}
    lappend body {text "set_propagated_clock [all_clocks]"}
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set reference [dict get $references $name]
    lappend body [list text [format "# %s: reference pin %s, early %.2f ps, late %.2f ps" $clock \
      [dict get $reference pin] [dict get $reference early] [dict get $reference late]]]
    continue
  }
  if {[regexp $pattern $line -> indent command name side budget expression]} {
    if {![dict exists $references $name]} {
      error "'$line' names no reference"
    }
    if {![string is double -strict $budget]} {
      error "'$line' has no plain budget"
    }
    set reference [dict get $references $name]
    foreach side [expr {$side eq {} ? {-max -min} : [list $side]}] {
      set arrival [dict get $reference [expr {$side eq "-max" ? "late" : "early"}]]
      set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend body [list delay $indent $command [dict get $reference clock] $side [format %.2f $value] $expression]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|/opt/signoff|\{\*\}\$} $line]} {
    error "no rule to resolve '$line'"
  }
  lappend body [list text $line]
}

# Columns
# Consecutive budget lines are aligned as the project's own are.
proc flush_block {} {
  foreach column {1 2 3 4 5} {
    set width($column) 0
    foreach entry $::block {
      set width($column) [expr {max($width($column), [string length [lindex $entry $column]])}]
    }
  }
  foreach entry $::block {
    lassign $entry kind indent command clock side value expression
    lappend ::written [format "%s%-*s -clock %-*s %-*s %-*s %s" $indent \
      $width(2) $command $width(3) $clock $width(4) $side $width(5) $value $expression]
  }
  set ::block {}
}

# Hand-off file
# The project's banner gives way to the generated file's own.
set banner [string repeat = 76]
if {[lindex $lines 0] ne "# $banner" || [lindex $lines 2] ne "# $banner"} {
  error "$::env(SDC) does not start with its banner"
}
set source_name [file tail $::env(SDC)]
set written [list "# $banner" \
  "# [file tail $output]: generated by flow/handoff_sdc.tcl" \
  "# $banner" "" \
  "# From $source_name and the routed $level, $corner corner." \
  "# Every port budget counts from the ideal clock edge and holds the clock's" \
  "# arrival at the reference register below: the late arrival in each -max" \
  "# value and the early one in each -min value, for inputs and outputs alike."]
set block {}
foreach entry $body {
  if {[lindex $entry 0] eq "delay"} {
    lappend block $entry
    continue
  }
  flush_block
  lappend written [lindex $entry 1]
}
flush_block

set channel [open $output w]
puts $channel [join $written \n]
close $channel
puts "handoff_sdc: $output from $source_name, [dict size $references] reference(s)"

# ============================================================================
# check_handoff_sdc.tcl: hand-off constraints against the project's own
# ============================================================================

# In OpenSTA, one session times the routed netlist with one set of
# constraints and writes the worst slack of every port group. In tclsh,
# the comparison reads the tables of both sets.

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Table of one session: {direction group} to {setup hold}
proc read_table {file} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[lindex $lines 0] ne "direction,group,setup,hold"} {
    error "$file has no header"
  }
  if {![regexp {^# groups (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    error "$file is cut off"
  }
  set table [dict create]
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line ,]
    lassign $fields direction group setup hold
    if {[llength $fields] != 4 || $direction ni {input output} || $group eq {}} {
      error "$file: unparsed line '$line'"
    }
    foreach slack [list $setup $hold] {
      if {$slack ne "none" && ![string is double -strict $slack]} {
        error "$file: unparsed slack in '$line'"
      }
    }
    if {[dict exists $table [list $direction $group]]} {
      error "$file: $direction $group twice"
    }
    dict set table [list $direction $group] [list $setup $hold]
  }
  return $table
}

if {[info commands find_timing_paths] eq ""} {
  lassign $argv label handoff_file project_file
  set tolerance 5.0
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh check_handoff_sdc.tcl LABEL HANDOFF.csv PROJECT.csv"
    exit 2
  }
  if {[catch {
    set handoff [read_table $handoff_file]
    set project [read_table $project_file]
  } message]} {
    puts "check_handoff_sdc: $label: FAIL, $message"
    exit 1
  }

  # Every group and check timed in one run must be timed in the other, and
  # agree within the tolerance.
  set faults   {}
  set compared 0
  set untimed  {}
  set negative {}
  set worst    0.0
  set worst_at {}
  set least    {}
  set least_at {}
  foreach key [lsort -unique [concat [dict keys $handoff] [dict keys $project]]] {
    lassign $key direction group
    foreach table [list $handoff $project] name {hand-off project} {
      if {![dict exists $table $key]} {
        lappend faults "$direction $group is missing from the $name run"
      }
    }
    if {![dict exists $handoff $key] || ![dict exists $project $key]} {
      continue
    }
    foreach check {setup hold} new [dict get $handoff $key] old [dict get $project $key] {
      if {$new eq "none" && $old eq "none"} {
        lappend untimed "$group $check"
        continue
      }
      if {$new eq "none" || $old eq "none"} {
        lappend faults "$direction $group $check is timed in one run only (hand-off $new, project $old)"
        continue
      }
      incr compared
      set difference [expr {abs($new - $old)}]
      if {$difference > $worst || $worst_at eq {}} {
        set worst    $difference
        set worst_at "$group $check"
      }
      if {$least eq {} || $old < $least} {
        set least    $old
        set least_at "$group $check"
      }
      if {$old < 0 || $new < 0} {
        lappend negative [format "%s %s (project %.2f ps, hand-off %.2f ps)" $group $check $old $new]
      }
      if {$difference > $tolerance} {
        lappend faults [format "%s %s %s: hand-off %.2f ps, project %.2f ps" $direction $group $check $new $old]
      }
    }
  }
  if {$compared == 0} {
    lappend faults "no group is timed"
  }

  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  puts [format "check_handoff_sdc: %-26s %3d checks, worst difference %5.2f ps (%s), least slack %7.2f ps (%s), %d untimed, %s" \
    $label $compared $worst $worst_at [expr {$least eq {} ? 0.0 : $least}] $least_at [llength $untimed] $verdict]
  foreach fault $faults {
    puts "  $fault"
  }
  if {[llength $negative]} {
    puts "  negative slack: [join $negative {, }]"
  }
  if {[llength $untimed]} {
    puts "  untimed in both: [join $untimed {, }]"
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Worst slack per port group
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CORNER)
set output $::env(OUTPUT)
set kind   $::env(KIND)

# Register libraries without the clock gate's condition
# OpenSTA reads the condition on the clock gate's GCLK arcs as stopping the
# rising edge once SE is held at 1, so in shift mode every gated register
# would go untimed. Sign-off times through the gates, so each register
# library is read from a run-time copy without it.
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

# Routed netlist and parasitics at one corner
# The partitions enter the top as their abstracts and timing views.
load_views
read_corner_libraries $corner [file rootname $output]
read_verilog $results/5_final.v
link_design $level
read_spef $results/5_final.spef

# Shifted budget
# SHIFT moves the setup budget of one line of the constraints, named by its
# port group, so that the comparison can be seen to fail.
set constraints $::env(CHECK_SDC)
if {[info exists ::env(SHIFT)] && $::env(SHIFT) ne {}} {
  lassign $::env(SHIFT) group shift
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  set pattern "(-max\\s+)(-?\[0-9.\]+)(\\s+\\\[get_ports $group\\\])"
  if {[regexp -indices -line $pattern $text -> prefix value suffix] == 0} {
    error "no setup budget of $group in $constraints"
  }
  set old [string range $text {*}$value]
  set text [string replace $text {*}$value [format %.2f [expr {$old + $shift}]]]
  set constraints [file rootname $output].sdc
  set channel [open $constraints w]
  puts -nonewline $channel $text
  close $channel
  puts "check_handoff_sdc: setup budget of $group moved from $old by $shift ps in $constraints"
}

# Constraints
# The project's constraints take the helper's reference pins, as sign-off
# reads them after the tree. The parasitics are read again, since a load
# set after them is timed wrongly until then.
set ::clock_tree_built 1
read_sdc_checked $constraints
set_propagated_clock [all_clocks]
read_spef $results/5_final.spef
if {$kind eq "handoff" && [namespace exists ::clock_arrival]} {
  error "$constraints needs the sign-off helper"
}

# Port groups
# A group is a bus, or a single port, by name. Inputs count the paths
# from their ports, outputs the paths to theirs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [dict create]
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    regsub {\[\d+\]$} $name {} group
    dict lappend groups [list $direction $group] $name
  }
}
if {[dict size $groups] == 0} {
  error "$level has no ports"
}

# Worst setup and hold slack of each group
set rows {}
dict for {key names} $groups {
  lassign $key direction group
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $direction $group]
  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths $from [get_ports $names] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        error "slack '$slack' on a path of $group"
      }
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    lappend row [expr {$worst eq {} ? "none" : [format %.2f $worst]}]
  }
  lappend rows [join $row ,]
}

set channel [open $output w]
puts $channel "direction,group,setup,hold"
puts $channel [join [lsort $rows] \n]
puts $channel "# groups [llength $rows]"
close $channel
puts "check_handoff_sdc: [llength $rows] port groups of $level at $corner in $output"

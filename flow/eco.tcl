# ============================================================================
# eco.tcl: hold repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
load_corners $corners
read_db $results/4_route.odb
read_built_sdc
set_design_rules
set report_dir $results/reports
file mkdir $report_dir

# Signal nets and their pins
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Extracted wires of every corner
# Each corner reads the extraction on its own, as sign-off does; with one
# read for all, the fast corner's hold is several picoseconds off.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
  restate_reference_budgets
}

# Hold ends under the aim, as {pin slack} pairs
proc hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

# One buffer in front of each end
# The buffer stands beside the end's cell, and an end whose setup slack
# cannot carry the buffer's delay at the slow corner is left to sign-off.
proc buffer_ends {ends} {
  set added 0
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: $name is a port, left as it is"
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $::eco_setup_reserve} {
      puts [format "eco: %s keeps its hold slack of %.2f ps, setup slack %.1f ps" $name $slack $setup_slack]
      continue
    }
    set iterm [[ord::get_db_block] findITerm $name]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold -net_name eco_hold
    puts [format "eco: buffer before %s, hold slack %.2f ps, setup slack %.1f ps" $name $slack $setup_slack]
    incr added
  }
  return $added
}

# Hold buffers that the routed layout no longer needs
# Repair on global routes buffers for hold against estimated wires, and on
# some input paths the extracted layout then shows several times the hold
# aim while setup falls short. Where eco_setup_aim is set, an end under it
# at the slow corner loses the hold buffer of its worst path nearest to it,
# if the hold slack through that buffer at every corner stays at
# eco_unbuffer_hold_aim or more once its delay is gone: one buffer an end
# and round, before the hold rounds below.
proc path_points {path} {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  return $points
}

# {delay slack} of a buffer on the worst path through its output
proc buffer_delay {inst corner kind} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through [get_pins $inst/Y]] 0]
  if {$path eq ""} {
    error "no $kind path through $inst/Y at $corner"
  }
  set in  ""
  set out ""
  foreach point [path_points $path] {
    lassign $point name time
    if {$name eq "$inst/A"} {
      set in $time
    } elseif {$name eq "$inst/Y"} {
      set out $time
    }
  }
  if {$in eq "" || $out eq ""} {
    error "$inst: its pins are not on the $kind path at $corner"
  }
  return [list [expr {$out - $in}] [get_property $path slack]]
}

# For each end under the aim, its spare hold buffers nearest the end first,
# since those delay every path into the end
proc unneeded_hold_buffers {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::eco_setup_aim \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set spare {}
    foreach point [path_points $path] {
      if {![regexp {^(hold[0-9]+)/Y$} [lindex $point 0] -> inst]} {
        continue
      }
      set slow_delay [lindex [buffer_delay $inst slow max] 0]
      set hold_left  Inf
      foreach corner $::corners {
        lassign [buffer_delay $inst $corner min] delay hold
        set hold_left [expr {min($hold_left, $hold - $delay)}]
      }
      if {$hold_left >= $::eco_unbuffer_hold_aim} {
        lappend spare [list $inst $slow_delay $hold_left]
      }
    }
    if {[llength $spare] == 0} {
      puts [format "eco: %s keeps its setup slack of %.1f ps, no hold buffer to spare" $end $slack]
      continue
    }
    lappend ends [list $end $slack [lreverse $spare]]
  }
  return $ends
}

# One edit of the routed database and the routes it needs
# Every placed cell is locked, so that legalization moves only new cells
# and the routes of untouched nets stay valid; the nets whose pins changed
# lose their wires and are routed again. The edit returns its count of
# changed cells; with none, nothing is routed.
proc edit_and_route {label edit} {
  set block [ord::get_db_block]
  set pins_before [net_pins]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }

  # Cells are found again by name, since the edit may have removed some
  global_route -start_incremental
  set count [uplevel #0 $edit]
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  connect_supplies

  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  global_route -end_incremental
  puts "eco: $label, $count cells, $changed nets routed again"
  if {$count == 0} {
    return 0
  }

  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $::route_time_limit \
    -output_drc           $::results/reports/4_eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $::results/reports/4_eco_antenna.rpt
  read_extraction 4_eco
  return $count
}

# The first buffer of each end's list that the repair tool can take out;
# it keeps a buffer that stands for a port or is constrained.
proc remove_hold_buffers {ends} {
  set block   [ord::get_db_block]
  set removed 0
  foreach end $ends {
    lassign $end name slack spare
    set done 0
    foreach buffer $spare {
      lassign $buffer inst gain hold_left
      if {[$block findInst $inst] eq "NULL"} {
        set done 1
        break
      }
      remove_buffers $inst
      if {[$block findInst $inst] eq "NULL"} {
        puts [format "eco: %s removed before %s, setup slack %.1f ps, %.1f ps gained, hold slack left %.1f ps" \
          $inst $name $slack $gain $hold_left]
        incr removed
        set done 1
        break
      }
    }
    if {!$done} {
      puts [format "eco: %s keeps its setup slack of %.1f ps, its spare hold buffers stay" $name $slack]
    }
  }
  return $removed
}

read_extraction 4_eco_before
report_stage 4_eco_before $corners

if {[info exists eco_setup_aim]} {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set ends [unneeded_hold_buffers]
    puts "eco: setup round $round, [llength $ends] ends under $eco_setup_aim ps with spare hold buffers"
    if {[llength $ends] == 0} {
      break
    }
    if {[edit_and_route "setup round $round" [list remove_hold_buffers $ends]] == 0} {
      break
    }
  }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [hold_ends $eco_hold_margin]
  puts "eco: round $round, [llength $ends] hold ends under $eco_hold_margin ps"
  if {[llength $ends] == 0} {
    break
  }
  if {[edit_and_route "round $round" [list buffer_ends $ends]] == 0} {
    break
  }
}

report_stage 4_eco $corners
save_stage 4_eco

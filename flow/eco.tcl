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

read_extraction 4_eco_before
report_stage 4_eco_before $corners

set block [ord::get_db_block]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [hold_ends $eco_hold_margin]
  puts "eco: round $round, [llength $ends] hold ends under $eco_hold_margin ps"
  if {[llength $ends] == 0} {
    break
  }
  set pins_before [net_pins]

  # Cells in place
  # Every placed cell is locked, so that legalization moves only the new
  # buffers and the routes of untouched nets stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set added [buffer_ends $ends]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies

  # Wires of the nets whose pins changed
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
  puts "eco: round $round, $added buffers, $changed nets routed again"
  if {$added == 0} {
    break
  }

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route_time_limit \
    -output_drc           $results/reports/4_eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $results/reports/4_eco_antenna.rpt
  read_extraction 4_eco
}

report_stage 4_eco $corners
save_stage 4_eco

# ============================================================================
# setup.tcl: libraries, views, wire values and shared helpers
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set level    $::env(LEVEL)
set flow_dir [file dirname [info script]]

set_thread_count $::env(THREADS)

# Shared checks, scan, pin procedures and the level's settings
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/pins.tcl
source $flow_dir/settings/$level.tcl

# A later revision's own settings, read over the level's
if {[info exists ::env(REVISION_SETTINGS)] && $::env(REVISION_SETTINGS) ne {}} {
  source $::env(REVISION_SETTINGS)
}

# Corner libraries
# Each corner takes the cells of all three threshold voltages, the SRAM's
# typical-only view and, at the top, the partitions' views of that corner.
set corner_codes {slow SS typical TT fast FF}

proc corner_libraries {corner} {
  set lib_dir $::platform/lib/NLDM
  set code    [dict get $::corner_codes $corner]
  set files   {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeregfile_64x64.lib
  foreach stem [split [string trim $::env(BLOCK_VIEWS)]] {
    lappend files ${stem}_$corner.lib
  }
  return $files
}

# One corner, for placement and for the partition views
proc load_libraries {{corner slow}} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Several corners in one session, for clock tree, routing and repair
proc load_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Technology and cell views
proc load_views {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeregfile_64x64.lef
  foreach stem [split [string trim $::env(BLOCK_VIEWS)]] {
    read_lef $stem.lef
  }
}

# Wire values and cells kept out of repair
# DFFHQx4 has no scan twin; scan flops and clock gates come only from the
# scan swap and the clock gate wrapper.
# The platform's clock wire value (51 ohm/um) is an average over layers;
# clock nets are routed on M5 and above, so they take M5's.
# A level whose synthesis uses some of the barred xp cells names them in
# repair_free_cells, so that repair keeps and resizes them like any other.
proc set_design_rules {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
  if {[info exists ::repair_free_cells]} {
    unset_dont_use $::repair_free_cells
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Supply nets
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Macros of one master, by instance name
proc find_macros_of {master_name} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend pairs [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Planned orientation of every macro, from the level's settings
proc planned_orients {} {
  set orients [dict create]
  foreach {master_name orientations} $::macro_orients {
    foreach inst [find_macros_of $master_name] orient $orientations {
      if {$inst eq {} || $orient eq {}} {
        error "the plan has [llength $orientations] $master_name macros, the design [llength [find_macros_of $master_name]]"
      }
      dict set orients [$inst getName] $orient
    }
  }
  return $orients
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Area of all instances in square microns
proc instance_area {{kind all}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {$kind eq "cells" && [$master isBlock]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $area
}

# Constraints behind the clock tree
# The port budgets then count from the mean arrival of the built tree.
proc read_built_sdc {} {
  set ::clock_tree_built 1
  if {[info exists ::budgets_as_signoff] && $::budgets_as_signoff} {
    record_reference_budgets
    read_sdc_checked $::env(SDC)
    end_budget_record
  } else {
    read_sdc_checked $::env(SDC)
  }
  set_propagated_clock [all_clocks]
}

# Port budgets as sign-off reads them
# A budget with a reference pin counts from one register's clock arrival,
# early E and late L. On an output the router takes E for setup and L for
# hold, and credits the clock pessimism C that the launching register
# shares with the reference; sign-off takes L for setup, E for hold and
# credits nothing. Each required time is then off by L - E - C, so a level
# that sets budgets_as_signoff has -max lowered and -min raised by that
# much, from the router's own arrivals at the slow corner for setup and at
# the fast corner for hold. C differs between launching registers and lies
# between 0 and L - E, so a port moves by the least of slack + L - E - C
# over its paths less its worst slack, and only paths within L - E of the
# worst need a look. The SDC picks its register on a tree without
# parasitics; inputs and outputs both move to the register that
# at_mean_arrival picks after each parasitics update, as sign-off picks it
# on its own extraction.
proc record_reference_budgets {} {
  set ::reference_budgets {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      if {"-reference_pin" in $args} {
        lappend ::reference_budgets [list COMMAND $args]
      }
      uplevel 1 [list ::recorded_COMMAND {*}$args]
    }]
  }
}

proc end_budget_record {} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::recorded_$command ::$command
  }
}

# {early late} of a clock's rising edge at a register pin at one corner
proc clock_pin_arrival {clock pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

proc budget_gain {port kind corner spread} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -to $port \
    -group_path_count 10000 -endpoint_path_count 10000]
  if {[llength $paths] == 0} {
    return 0.0
  }
  set worst [get_property [lindex $paths 0] slack]
  set best  Inf
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $best} {
      break
    }
    set best [expr {min($best, $slack + $spread - abs([sta::time_sta_ui [$path crpr]]))}]
  }
  return [expr {max(0.0, min($spread, $best - $worst))}]
}

# Called after each parasitics update of a stage behind the tree
proc restate_reference_budgets {} {
  if {![info exists ::reference_budgets]} {
    return
  }
  set references {}
  set outputs {}
  foreach entry $::reference_budgets {
    lassign $entry command options
    set clock [lindex $options [expr {[lsearch $options -clock] + 1}]]
    if {![dict exists $references $clock]} {
      dict set references $clock [lindex [at_mean_arrival $clock] 3]
    }
    set at [expr {[lsearch $options -reference_pin] + 1}]
    set options [lreplace $options $at $at [dict get $references $clock]]
    $command {*}$options
    if {$command eq "set_output_delay"} {
      lappend outputs $options
    }
  }

  set changes {}
  set gains {max {} min {}}
  foreach options $outputs {
    set clock [lindex $options [expr {[lsearch $options -clock] + 1}]]
    set pin   [dict get $references $clock]
    set value [lindex $options end-1]
    set base  [lsearch -all -inline -not -regexp [lrange $options 0 end-2] {^-(max|min)$}]
    if {"-max" in $options} {
      set kinds max
    } elseif {"-min" in $options} {
      set kinds min
    } else {
      set kinds {max min}
    }
    foreach kind $kinds {
      set corner [expr {$kind eq "max" ? "slow" : "fast"}]
      lassign [clock_pin_arrival $clock $pin $corner] early late
      foreach port [lindex $options end] {
        set gain [budget_gain $port $kind $corner [expr {$late - $early}]]
        dict lappend gains $kind $gain
        lappend changes [list {*}$base -$kind [expr {$kind eq "max" ? $value - $gain : $value + $gain}] $port]
      }
    }
  }
  foreach change $changes {
    set_output_delay {*}$change
  }

  set ranges {}
  foreach kind {max min} {
    set values [dict get $gains $kind]
    if {[llength $values] == 0} {
      set values 0
    }
    lappend ranges [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  puts [format "budgets: %s, %d outputs lighter by %.1f to %.1f ps for setup and %.1f to %.1f ps for hold" \
    [join [lmap {clock pin} $references {format "%s from %s" $clock [get_full_name $pin]}] ", "] \
    [llength [dict get $gains max]] {*}$ranges]
}

# Timing, limits and cell mix of a stage at each loaded corner
proc report_stage {name corners} {
  set report_dir $::results/reports
  file mkdir $report_dir
  set summary [open $report_dir/${name}_summary.rpt w]
  foreach corner $corners {
    puts $summary [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/${name}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/${name}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_limits.rpt
  report_clock_latency -digits 1 > $report_dir/${name}_clocks.rpt
  set cells 0
  set slvt  0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $summary [format "cells %d, SLVT %.1f%%, cell and macro area %.1f um2" $cells \
    [expr {100.0 * $slvt / $cells}] $area]
  close $summary
  puts "$name: [exec cat $report_dir/${name}_summary.rpt]"
}

# Stage end
proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
}

# ============================================================================
# metal_eco.tcl: metal-only change of a routed level on its spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corners {slow typical fast}
load_corners $corners
read_db $::env(START_DB)
read_built_sdc
set_design_rules
set report_dir $results/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Extracted wires of every corner, each read on its own as sign-off does
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::results/$name.spef
  }
  restate_reference_budgets
}

# Spare groups as planned
# Every group still holds its cells, of their planned masters, at fixed
# places, whatever the stages after the floorplan did.
source [file join $flow_dir spares.tcl]
set planned 0
foreach {group x y} $spare_groups {
  foreach {master_name copies} $spare_group_cells {
    regexp {^([A-Z0-9]+?)(x|xp)[0-9]} $master_name -> kind
    for {set copy 0} {$copy < $copies} {incr copy} {
      set name [format "spare_%s_%s_%d" $group [string tolower $kind] $copy]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name ||
          [$inst getPlacementStatus] ne "FIRM"} {
        error "metal eco: spare $name is missing, resized or not fixed"
      }
      incr planned
    }
  }
}
puts "metal eco: $planned spare cells as planned"

read_extraction metal_before
report_stage metal_before $corners

# ----------------------------------------------------------------------------
# Edit commands
# ----------------------------------------------------------------------------

# Nets whose pins change, spares taken and edits done
set touched_nets [dict create]
set used_spares  {}
set edit_count   0

proc eco_fail {message} {
  error "metal eco: $message"
}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# Pin changes on cells and nets that are marked dont-touch
proc with_touch_allowed {objects body} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set status [catch {uplevel 1 $body} message]
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$status} {
    error $message
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "[$inst getName] has no output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Net named by an edit: NAME, new:NAME or pin:INST/PIN. A new net that a
# spare flop's output already drives (its scan chain) keeps its own name.
set net_aliases [dict create]

proc edit_net {spec} {
  set block [ord::get_db_block]
  if {[regexp {^new:(.+)$} $spec -> name]} {
    if {[dict exists $::net_aliases $name]} {
      return [$block findNet [dict get $::net_aliases $name]]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {[regexp {^pin:(.+)/([^/]+)$} $spec -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      eco_fail "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      eco_fail "no net on $inst_name/$pin_name"
    }
    return [$iterm getNet]
  }
  set net [$block findNet $spec]
  if {$net eq "NULL"} {
    eco_fail "no net $spec"
  }
  return $net
}

# A spare is free while its logic inputs sit on its group's tie net and
# its outputs are open. A spare flop keeps its clock, scan enable and
# chain, so only its data input counts.
proc spare_is_free {inst} {
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$flop && $pin ne "D"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc free_spares {kind} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_\[a-z0-9\]+_[string tolower $kind]_\[0-9\]+\$" [$inst getName]] && [spare_is_free $inst]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Centre of the pins already on the given nets
proc pins_centre {nets} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# use_spare LABEL KIND {PIN NET ... ?clock CLOCK?}
# The nearest free spare of the kind to the pins of the nets it joins takes
# the given nets on its pins. With only new nets, the spare is the nearest
# to those used before it. A spare flop keeps its group's clock, and the
# edit names the clock port that it must be on.
proc use_spare {label kind connections} {
  set block [ord::get_db_block]
  set known {}
  set clock {}
  foreach {pin spec} $connections {
    if {$pin eq "clock"} {
      set clock $spec
    } elseif {![string match new:* $spec]} {
      lappend known [edit_net $spec]
    }
  }
  set connections [dict remove $connections clock]
  set centre [pins_centre $known]
  if {$centre eq {} && [llength $::used_spares] > 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $::used_spares {
      set sum_x [expr {$sum_x + 1000 * [lindex $entry 3]}]
      set sum_y [expr {$sum_y + 1000 * [lindex $entry 4]}]
    }
    set centre [list [expr {$sum_x / [llength $::used_spares]}] [expr {$sum_y / [llength $::used_spares]}]]
  }
  set spares [free_spares $kind]
  if {$clock ne {}} {
    set spares [lmap inst $spares {expr {[clock_port_of [$inst findITerm CLK]] eq $clock ? $inst : [continue]}}]
  }
  if {[llength $spares] == 0} {
    eco_fail "no free spare $kind [expr {$clock ne {} ? "on clock $clock " : ""}]for $label"
  }
  set spare [lindex $spares 0]
  if {$centre ne {}} {
    lassign $centre cx cy
    set best_distance Inf
    foreach inst $spares {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set spare $inst
      }
    }
  }

  set objects [list $spare]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie [$net getName]] && $net ni $objects} {
      lappend objects $net
    }
  }
  with_touch_allowed $objects {
    foreach {pin spec} $connections {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} {
        eco_fail "$kind has no pin $pin"
      }
      set old [$iterm getNet]
      if {[$iterm isOutputSignal] && $old ne "NULL"} {
        if {![regexp {^new:(.+)$} $spec -> name] || [$block findNet $name] ne "NULL"} {
          eco_fail "$label: output $pin of [$spare getName] already drives [$old getName]"
        }
        dict set ::net_aliases $name [$old getName]
        touch $old
        continue
      }
      set net [edit_net $spec]
      if {[$iterm isOutputSignal] && [net_driver $net] ne {}} {
        eco_fail "$label: net [$net getName] already has a driver"
      }
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      with_touch_allowed [list $net] {
        $iterm connect $net
      }
      touch $net
    }
  }
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie [$net getName]]} {
      eco_fail "$label: input [[$iterm getMTerm] getName] of [$spare getName] was left tied"
    }
  }
  lassign [$spare getLocation] x y
  lappend ::used_spares [list $label [$spare getName] [[$spare getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr ::edit_count
  puts [format "metal eco: %s on %s at (%.3f, %.3f)" $label [$spare getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# move_loads FROM TO: every input on FROM moves to TO, but for the inputs
# of spares that this change uses
proc move_loads {from_spec to_spec} {
  set from [edit_net $from_spec]
  set to   [edit_net $to_spec]
  set used [lmap entry $::used_spares {lindex $entry 1}]
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $used} {
      continue
    }
    set inst [$iterm getInst]
    with_touch_allowed [list $inst $from $to] {
      $iterm disconnect
      $iterm connect $to
    }
    incr moved
  }
  if {$moved == 0} {
    eco_fail "no load moved from [$from getName]"
  }
  touch $from
  touch $to
  incr ::edit_count
  puts "metal eco: $moved loads moved from [$from getName] to [$to getName]"
}

# flip_revision BIT: the bit's net moves from its tie to the spare tie of
# the other value beside it
proc flip_revision {bit} {
  set block [ord::get_db_block]
  set tie {}
  foreach inst [$block getInsts] {
    if {[regexp "g_revision\\\\?\\\[$bit\\\\?\\\]\\..*u_revision_tie\$" [$inst getName]]} {
      set tie $inst
    }
  }
  set spare [$block findInst spare_revision_$bit]
  if {$tie eq {} || $spare eq "NULL"} {
    eco_fail "no tie pair for revision bit $bit"
  }
  set from [output_iterm $tie]
  set net  [$from getNet]
  if {$net eq "NULL"} {
    set from [output_iterm $spare]
    set net  [$from getNet]
    set to   [output_iterm $tie]
  } else {
    set to [output_iterm $spare]
  }
  if {$net eq "NULL" || [$to getNet] ne "NULL"} {
    eco_fail "revision bit $bit: ties are not one connected and one open"
  }
  with_touch_allowed [list $tie $spare $net] {
    $from disconnect
    $to connect $net
  }
  touch $net
  incr ::edit_count
  puts "metal eco: revision bit $bit now from [[$to getInst] getName] ([[[$to getInst] getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(EDITS)

# Every new net has one driver and a load
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[string match spare_*_tie $name]} {
    continue
  }
  if {[net_driver $net] eq {} && [llength [$net getBTerms]] == 0} {
    eco_fail "net $name has no driver"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    eco_fail "net $name has no load"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  eco_fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Wires of the changed nets
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "metal eco: $edit_count edits, [dict size $touched_nets] nets routed again"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_time_limit    $route_time_limit \
  -output_drc           $report_dir/metal_eco_drc.rpt \
  -verbose 1
set antenna_count [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
puts "metal eco: $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Record and outputs
# ----------------------------------------------------------------------------

# Spares used, and those left of each kind
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "tielo"} {
    dict incr kinds $kind 0
    if {[spare_is_free $inst]} {
      dict incr kinds $kind
    }
  }
}
set record [open $report_dir/metal_eco.rpt w]
puts $record [format "%-22s %-24s %-24s %9s %9s" edit spare cell x_um y_um]
foreach entry $used_spares {
  puts $record [format "%-22s %-24s %-24s %9.3f %9.3f" {*}$entry]
}
puts $record ""
puts $record [format "%-10s %6s" kind free]
dict for {kind free} $kinds {
  puts $record [format "%-10s %6d" $kind $free]
}
puts $record ""
puts $record [format "edits %d, spares used %d, nets routed again %d, antenna violations %d" \
  $edit_count [llength $used_spares] [dict size $touched_nets] $antenna_count]
close $record
puts "metal eco: [exec cat $report_dir/metal_eco.rpt]"

set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
save_stage 5_final
write_verilog -remove_cells $fill_cells $results/5_final.v

read_extraction 5_final
report_stage 5_final $corners

# Paths through the changed logic
set paths [open $report_dir/metal_eco_paths.rpt w]
foreach entry $used_spares {
  lassign $entry label name
  set output [output_iterm [$block findInst $name]]
  set pin [get_pins $name/[[$output getMTerm] getName]]
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $pin] 0]
    set slack [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
    puts $paths [format "%-18s %-22s %-5s %-5s %s" $label $name $kind $corner $slack]
  }
}
close $paths
puts "metal eco: [exec cat $report_dir/metal_eco_paths.rpt]"

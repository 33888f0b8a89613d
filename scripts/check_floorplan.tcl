# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# Targets
# Utilization at the floorplan within 1 point, and at most 6 points more
# after placement repair. Chains per clock port of each level.
set targets {
  rob_bank     {utilization 0.51 chains {clk 4}        signal_top M6 supply_pins M6}
  rob_commit   {utilization 0.49 chains {clk 5}        signal_top M6 supply_pins M6}
  fumarole_rob {utilization {}   chains {clk 6 aclk 2} signal_top M7 supply_pins M9}
}
set utilization_tolerance 0.01

# Revision B stands in revision A's outlines, with its own utilization
# targets, about 55% and 52%, where its settings keep revision A's plan
set revision [expr {[info exists ::env(REV)] ? $::env(REV) : "a"}]
if {$revision eq "b"} {
  dict set targets rob_bank utilization 0.55
  dict set targets rob_commit utilization 0.52
  set utilization_tolerance 0.02
}
set placement_growth      0.06
set max_chain_length      400
set max_channel           12.0
set keepout_size          25.0
set max_sram_halo         8.0

# Pin sides per interface
set pin_sides {
  rob_bank {
    east  {head_row* head_triple* head_parity_err* read_row* read_word* read_cause*}
    north {wb_* alloc_*}
    south {clk rst_n scan_*}
  }
  rob_commit {
    north {head\\[* tail* ret_* fl_*}
    east  {flush_*}
    south {clk rst_n scan_* retired_count*}
  }
  fumarole_rob {
    west  {wb_*}
    north {disp_* ret_* fl_*}
    east  {redir_*}
    south {axi_* scan_* clk aclk rst_n aresetn}
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Two boxes share area, not only an edge
proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

read_db $results/2_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set target [dict get $targets $level]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Edge of a port pin
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set planned [dict get $target utilization]
if {$planned ne {}} {
  if {$revision eq "a" && abs($core_utilization - $planned) > 1e-6} {
    fail "settings plan [expr {100 * $core_utilization}]% utilization, the target is [expr {100 * $planned}]%"
  }
  set property [odb::dbDoubleProperty_find $block floorplan_utilization]
  if {$property eq "NULL"} {
    fail "the design carries no floorplan utilization"
  } else {
    set start [$property getValue]
    if {abs($start - $planned) > $utilization_tolerance} {
      fail [format "floorplan utilization %.1f%%, target %.1f%% within %.1f points" \
        [expr {100 * $start}] [expr {100 * $planned}] [expr {100 * $utilization_tolerance}]]
    }
  }
  set placed [expr {[instance_area] / ([$core dx] * [$core dy] / 1.0e6)}]
  if {$placed > $planned + $utilization_tolerance + $placement_growth} {
    fail [format "placed utilization %.1f%% grew over %.1f%%" [expr {100 * $placed}] \
      [expr {100 * ($planned + $utilization_tolerance + $placement_growth)}]]
  }
  puts [format "check_floorplan: utilization %.1f%% at floorplan, %.1f%% placed" \
    [expr {100 * $start}] [expr {100 * $placed}]]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

dict for {edge patterns} [dict get $pin_sides $level] {
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
        incr found
        if {[pin_edge $bterm] ne $edge} {
          fail "pin $name is on the [pin_edge $bterm] edge, planned $edge"
        }
      }
    }
    if {$found == 0} {
      fail "no pin matches $pattern"
    }
  }
}

# Bank groups of the commit column: banks 0 to 3 west, 4 to 7 east
if {$level eq "rob_commit"} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {bus width} {read_word 64 read_cause 6 read_row 6 head_row 6 head_triple 3 head_parity_err 1} {
      if {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> index]} {
        set edge [expr {$index / $width < 4 ? "west" : "east"}]
        if {[pin_edge $bterm] ne $edge} {
          fail "pin $name is on the [pin_edge $bterm] edge, planned $edge"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set srams {}
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend srams $inst
  } elseif {$master in {rob_bank rob_commit}} {
    dict set partitions [$inst getName] $inst
  }
}

# SRAM orientation and halo
# The SRAM nearer the commit edge (east) is MY, the other R0, so both pin
# edges face rows of logic, and rows come within the halo above and below.
if {$level eq "rob_bank"} {
  if {[llength $srams] != 2} {
    fail "[llength $srams] SRAMs, planned 2"
  } else {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
    foreach inst $ordered orient {R0 MY} {
      if {[$inst getOrient] ne $orient} {
        fail "SRAM [$inst getName] is [$inst getOrient], planned $orient"
      }
      set pin_side [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
      set box [$inst getBBox]
      set facing 0
      set above  1e9
      set below  1e9
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set overlaps_y [expr {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]}]
        set overlaps_x [expr {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]}]
        if {$overlaps_y && $pin_side eq "west" && [$row_box xMax] <= [$box xMin] && [$box xMin] - [$row_box xMax] < 5000} {
          set facing 1
        }
        if {$overlaps_y && $pin_side eq "east" && [$row_box xMin] >= [$box xMax] && [$row_box xMin] - [$box xMax] < 5000} {
          set facing 1
        }
        if {$overlaps_x && [$row_box yMin] >= [$box yMax]} {
          set above [expr {min($above, [$row_box yMin] - [$box yMax])}]
        }
        if {$overlaps_x && [$row_box yMax] <= [$box yMin]} {
          set below [expr {min($below, [$box yMin] - [$row_box yMax])}]
        }
      }
      if {!$facing} {
        fail "SRAM [$inst getName] has no rows facing its pins on the $pin_side"
      }
      if {[um $above] > $max_sram_halo || [um $below] > $max_sram_halo} {
        fail [format "SRAM %s halo %.2f um above, %.2f below, over %.1f" [$inst getName] [um $above] [um $below] $max_sram_halo]
      }
    }
  }
}

# Partitions around the commit column
if {$level eq "fumarole_rob"} {
  set expected {u_bank0 {R0 west north} u_bank1 {MX west south} u_bank2 {MY east north} u_bank3 {R180 east south} u_commit {R0 centre centre}}
  dict for {name plan} $expected {
    if {![dict exists $partitions $name]} {
      fail "partition $name is missing"
      continue
    }
    set inst [dict get $partitions $name]
    lassign $plan orient side height
    if {[$inst getOrient] ne $orient} {
      fail "partition $name is [$inst getOrient], planned $orient"
    }
  }
  if {[dict size $partitions] == 5} {
    set commit [[dict get $partitions u_commit] getBBox]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs(([$commit xMin] + [$commit xMax]) / 2.0 - $middle) > 1000} {
      fail "the commit column is off the centre by more than 1 um"
    }

    # Channels
    set pairs {
      u_bank0 u_commit x  u_bank1 u_commit x  u_commit u_bank2 x  u_commit u_bank3 x
      u_bank1 u_bank0 y   u_bank3 u_bank2 y
    }
    foreach {first second axis} $pairs {
      set a [[dict get $partitions $first] getBBox]
      set b [[dict get $partitions $second] getBBox]
      if {$axis eq "x"} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
      } else {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
      }
      if {$gap <= 0 || $gap > $max_channel} {
        fail [format "channel %s to %s is %.3f um, planned over 0 and at most %.1f" $first $second $gap $max_channel]
      } else {
        puts [format "check_floorplan: channel %s to %s %.3f um" $first $second $gap]
      }
    }

    # Facing pins
    # Every net between a bank's commit pin and the commit column runs
    # straight across its channel.
    set skewed 0
    foreach net [$block getNets] {
      set ends {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in {rob_bank rob_commit}} {
          lappend ends $iterm
        }
      }
      if {[llength $ends] != 2} {
        continue
      }
      lassign $ends first second
      set masters [lsort [list [[[$first getInst] getMaster] getName] [[[$second getInst] getMaster] getName]]]
      if {$masters ne {rob_bank rob_commit}} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a yMin] != [$b yMin]} {
        incr skewed
        puts "check_floorplan: [$net getName] runs from [um [$a yMin]] to [um [$b yMin]] um"
      }
    }
    if {$skewed > 0} {
      fail "$skewed nets between banks and the commit column do not run straight across"
    }
  }

  # Outline
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.01} {
    fail [format "outline is %.3f:1, planned 2:1" $ratio]
  }

  # Keep-out
  # A 25 x 25 um placement blockage in the south strip, east of the centre,
  # with no rows or cells under it and obstructions on M1 to M4.
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([um [$box dx]] - $keepout_size) < 0.01 && abs([um [$box dy]] - $keepout_size) < 0.01} {
      set keepout $box
    }
  }
  if {$keepout eq {}} {
    fail "no $keepout_size um keep-out blockage"
  } else {
    set lowest 1e12
    dict for {name inst} $partitions {
      set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    }
    if {[$keepout yMax] > $lowest} {
      fail "the keep-out reaches above the south strip"
    }
    if {([$keepout xMin] + [$keepout xMax]) / 2.0 <= ([$die xMin] + [$die xMax]) / 2.0} {
      fail "the keep-out is not east of the centre"
    }
    foreach row [$block getRows] {
      if {[boxes_overlap [$row getBBox] $keepout]} {
        fail "row [$row getName] runs under the keep-out"
      }
    }
    foreach inst [$block getInsts] {
      if {[boxes_overlap [$inst getBBox] $keepout]} {
        fail "instance [$inst getName] lies in the keep-out"
      }
    }
    set layers_obstructed {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
          [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend layers_obstructed [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4} {
      if {$layer ni $layers_obstructed} {
        fail "the keep-out has no routing obstruction on $layer"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4} && [boxes_overlap $shape $keepout]} {
            fail "supply wire of [$net getName] on [$layer getName] crosses the keep-out"
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_top [dict get $target signal_top]
set top_level  [[$tech findLayer $signal_top] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  fail "signals route up to level [$block getMaxRoutingLayer], planned $signal_top"
}
if {$signal_layers ne "M2-$signal_top"} {
  fail "settings route signals on $signal_layers, planned M2-$signal_top"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $target supply_pins]} {
          fail "supply pin [$bterm getName] on [$layer getName], planned [dict get $target supply_pins]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName], above $signal_top"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] has wiring above $signal_top"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port behind a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
  }
  return {}
}

# Scan inputs and scan_out ports behind a net, through buffers and
# inverters that repair put on the chain
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Chains are traced from each scan_in port through SI and QN to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains_by_clock [dict create]
set traced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net     [$bterm getNet]
  set length  0
  set clocks  {}
  set visited [dict create]
  set ended   {}
  while {1} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      fail "chain $bit forks after $length flops"
      break
    }
    if {[llength $flops] == 0} {
      if {[llength $ports] == 1} {
        set ended [lindex $ports 0 1]
      }
      break
    }
    set next [lindex $flops 0 1]
    if {[dict exists $visited [$next getName]]} {
      fail "chain $bit loops at [$next getName]"
      break
    }
    dict set visited [$next getName] 1
    incr length
    lappend clocks [clock_source [$next findITerm CLK]]
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  if {$ended ne "scan_out\[$bit\]"} {
    fail "chain from scan_in\[$bit\] ends at '$ended', not scan_out\[$bit\]"
  }
  if {$length > $max_chain_length} {
    fail "chain $bit has $length flops, over $max_chain_length"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    fail "chain $bit mixes clocks $clocks"
  }
  dict lappend chains_by_clock [lindex $clocks 0] $length
  incr traced $length
  puts "check_floorplan: chain $bit clock [lindex $clocks 0] length $length"
}
dict for {clock count} [dict get $target chains] {
  set found [expr {[dict exists $chains_by_clock $clock] ? [llength [dict get $chains_by_clock $clock]] : 0}]
  if {$found != $count} {
    fail "$found chains on clock $clock, planned $count"
  }
}
if {$traced != $scan_flops} {
  fail "chains hold $traced of $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check_floorplan: FAIL $level, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: PASS $level"

# ============================================================================
# cts.tcl: clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
load_corners $corners
read_db $results/2_place.odb
read_sdc_checked $::env(SDC)
set_design_rules

# Stitched scan flops may change drive and threshold voltage
unset_dont_use {SDFH*}

# Port buffers
# Every port that switches must meet a buffer alone. Where placement's
# repair left a buffer at a port that also serves logic, the logic moves to
# the buffer's other side; a port wired straight to logic gets a buffer of
# its own beside its pin. Both are kept out of later repair, which would
# otherwise remove a buffer and wire the port to logic again.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set block        [ord::get_db_block]
set port_master  [[ord::get_db] findMaster $port_buffer]
set clock_ports  {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
set port_moves   0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set driver [net_driver $net]
  set loads  [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
      continue
    }
    set buffers {}
    foreach iterm $loads {
      if {[is_buffer $iterm]} {
        lappend buffers $iterm
      }
    }
    if {[llength $buffers] > 0} {
      set first [lindex $buffers 0]
      move_loads [lsearch -all -inline -not -exact $loads $first] [[[$first getInst] findITerm Y] getNet]
      [$first getInst] setDoNotTouch 1
      incr port_moves
      continue
    }
  } else {
    if {$driver eq {} || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[is_buffer $driver]} {
      if {[llength $loads] > 0} {
        move_loads $loads [[[$driver getInst] findITerm A] getNet]
        incr port_moves
      }
      [$driver getInst] setDoNotTouch 1
      continue
    }
  }
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set inner  [odb::dbNet_create $block ${name}_port]
  set buffer [odb::dbInst_create $block $port_master ${name}_port_buffer]
  move_loads [$net getITerms] $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core    [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
detailed_placement
puts "cts: $port_buffers port buffers added, logic moved off $port_moves port buffers"

# SRAM clock pins off the tree builder
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their pins are taken off the clock net here and
# get a buffer of their own beside the leaf buffers once the tree stands.
set macro_clock_pins {}
foreach sram [find_macros_of fakeregfile_64x64] {
  set pins {}
  foreach pin {wclk rclk} {
    set iterm [$sram findITerm $pin]
    set root_name [[$iterm getNet] getName]
    lappend pins $iterm
    $iterm disconnect
  }
  lappend macro_clock_pins $sram $root_name $pins
}

# Roots at the clock pins
# The tree builder puts a clock's root where the sinks pull it, and the wire
# from the pin to there runs on the port's own driver. A level that lists
# clocks in cts_pin_roots gets a root buffer beside each of their pins first.
# The builder keeps it, puts its own root between the port and it, and
# builds the tree below it. The name follows the builder's buffers.
if {[info exists cts_pin_roots]} {
  set core [$block getCoreArea]
  foreach name $cts_pin_roots {
    set pin_box [[$block findBTerm $name] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 1000) / 1000.0}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000) / 1000.0 + 1.0}]
    set root [insert_buffer -net $name -buffer_cell $cts_root_buffer -location [list $x $y] \
      -buffer_name clkbuf_root_$name -net_name ${name}_root]
    set_dont_touch $root
    puts [format "cts: %s root %s at (%.3f %.3f)" $name [get_full_name $root] $x $y]
  }
  detailed_placement
}

# Clock trees
# One tree builder run takes clk and aclk together and balances both to one
# insertion delay. Clock gates stay as instantiated, so their test enable
# stays on scan_en. A level may give the buffers above the leaves one cell.
set tree_options {}
if {[info exists cts_tree_buffer]} {
  lappend tree_options -tree_buf $cts_tree_buffer
}
clock_tree_synthesis \
  -buf_list             $cts_buffers \
  -root_buf             $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -max_skew             $cts_max_skew \
  -max_slew             $cts_max_slew \
  -no_gate_clones \
  {*}$tree_options

# Leaf buffer nearest a pin
# A leaf buffer qualifies when it reaches the clock net through buffers and
# inverters alone, so no clock gate stands between.
proc ungated_leaf {net root_name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root_name} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc nearest_leaf_buffer {pin_x pin_y root_name} {
  set best      {}
  set best_dist {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf   [[$inst findITerm CLK] getNet]
    set driver {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_dist ne {} && $dist >= $best_dist} {
      continue
    }
    if {[ungated_leaf $leaf $root_name]} {
      set best      $driver
      set best_dist $dist
    }
  }
  if {$best eq {}} {
    error "no ungated leaf buffer of $root_name"
  }
  return $best
}

# SRAM clock buffers
# Each SRAM's two clock pins (25 fF each) get one buffer beside them, fed
# from the net that feeds the nearest leaf buffer, so the SRAM is clocked
# at the registers' level of the tree.
set block [ord::get_db_block]
foreach {sram root_name pins} $macro_clock_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set leaf_buffer [nearest_leaf_buffer $pin_x $pin_y $root_name]
  set branch [[$leaf_buffer findITerm A] getNet]
  set name   "[string map {\\ {} [ _ ] _ . _} [$sram getName]]_clock"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * round($macro_halo_x * 1000 + 500)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$buffer getName] from [$branch getName]"
}

# One insertion delay for every clock
# The tree builder balances each clock alone. Where a level has several
# clocks, each clock whose registers see an earlier mean arrival than the
# latest clock's gets buffers at its root until the two means differ by
# less than one buffer's delay. At the top, clk waits for the partitions'
# own trees and aclk would otherwise run about 300 ps ahead of it.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne {}} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# A level may aim the other clocks that much ahead of the latest one, where
# its own registers of that clock arrive after those of its partitions.
if {![info exists clock_delay_lead]} {
  set clock_delay_lead 0
}

if {[llength [all_clocks]] > 1} {
  estimate_parasitics -placement
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_register_arrival $clock]
  }
  set latest [expr {[tcl::mathfunc::max {*}[dict values $means]] - $clock_delay_lead}]
  set delay_master [get_lib_cells */$clock_delay_buffer]
  dict for {name mean} $means {
    set source [get_full_name [lindex [get_property [get_clocks $name] sources] 0]]
    set added  0
    while {$latest - $mean > $clock_delay_step / 2} {
      if {$added >= $clock_delay_limit} {
        error "clock $name still arrives [format %.1f [expr {$latest - $mean}]] ps early after $added delay buffers"
      }
      insert_buffer -net $source -buffer_cell $clock_delay_buffer \
        -buffer_name ${name}_delay -net_name ${name}_delay
      incr added
      estimate_parasitics -placement
      set mean [mean_register_arrival [get_clocks $name]]
    }
    puts [format "cts: %s mean arrival %.1f ps after %d delay buffers, latest clock %.1f ps" $name $mean $added $latest]
  }
  detailed_placement
}

# Clock gates and scan enable
# Every clock gate must keep its test enable on the scan_en tree, and that
# tree must keep its fanout bound from placement.
proc scan_enable_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[scan_enable_tree [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}
set enable_nets  [scan_enable_tree [[$block findBTerm scan_en] getNet]]
set enable_names [lmap net $enable_nets {$net getName}]
set worst_fanout 0
foreach net $enable_nets {
  set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [[[$inst findITerm SE] getNet] getName] ni $enable_names} {
    error "clock gate [$inst getName] has lost its test enable"
  }
}
if {$worst_fanout > $scan_enable_fanout} {
  error "scan_en tree drives $worst_fanout loads from one net, over $scan_enable_fanout"
}
puts "cts: scan_en tree of [llength $enable_nets] nets, largest fanout $worst_fanout"

# Constraints behind the tree
read_built_sdc
estimate_parasitics -placement
restate_reference_budgets

# Repair at both corners
# Setup first at the slow corner, then hold at both with a margin for
# what flat timing sees beyond the level's own.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies

# Reports and checks
estimate_parasitics -placement
restate_reference_budgets
report_stage 3_cts $corners
check_unconstrained $results/reports/3_cts_unconstrained.rpt
check_macros [planned_orients]
check_supplies

# Tree bound
# Where a level bounds a clock's tree, the stage stops before it saves the
# database if the tree has more buffer levels from the pin to any register
# of that clock, a later mean arrival or a wider spread of arrivals than the
# bound. Clock gates are passed and not counted, and arrivals are the late
# ones at the slow corner on placement estimates.
proc clock_levels {iterm} {
  set levels 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return $levels
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      incr levels
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock path of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "clock path of [[$iterm getInst] getName] is over 64 cells deep"
}

if {[info exists cts_bound_clock]} {
  set arrivals {}
  set depths   {}
  foreach pin [all_registers -clock [get_clocks $cts_bound_clock] -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    set iterm [[$block findInst [get_full_name $inst]] findITerm [get_property $pin lib_pin_name]]
    lappend depths [clock_levels $iterm]
  }
  if {[llength $arrivals] == 0} {
    error "tree bound: no register of $cts_bound_clock"
  }
  set fewest  [tcl::mathfunc::min {*}$depths]
  set most    [tcl::mathfunc::max {*}$depths]
  set mean    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "cts_bound: %s %d registers, levels %d to %d (at most %d), mean arrival %.1f ps (at most %.1f), skew %.1f ps (at most %.1f)" \
    $cts_bound_clock [llength $arrivals] $fewest $most $cts_level_limit $mean $cts_insertion_limit $spread $cts_skew_limit]
  set misses {}
  if {$most > $cts_level_limit} {
    lappend misses "$most levels"
  }
  if {$mean > $cts_insertion_limit} {
    lappend misses [format "mean arrival %.1f ps" $mean]
  }
  if {$spread > $cts_skew_limit} {
    lappend misses [format "skew %.1f ps" $spread]
  }
  if {[llength $misses] > 0} {
    error "tree of $cts_bound_clock over its bound: [join $misses {, }]"
  }
}

save_stage 3_cts

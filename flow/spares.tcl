# ============================================================================
# spares.tcl: spare cell groups and revision ties placed by plan
# ============================================================================

# Blocked spans of one row
# Placed cells, macros with their halo, placement blockages and fence
# regions all close the sites that they cover.
proc spare_blocked_spans {row_box} {
  set block [ord::get_db_block]
  set y1 [$row_box yMin]
  set y2 [$row_box yMax]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set grow_x 0
    set grow_y 0
    if {[$inst isBlock]} {
      set grow_x [expr {round($::macro_halo_x * 1000)}]
      set grow_y [expr {round($::macro_halo_y * 1000)}]
    }
    lappend boxes [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
                        [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spans {}
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$by1 < $y2 && $y1 < $by2} {
      lappend spans [list $bx1 $bx2]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Free gaps of one row as {start end}, in database units
proc spare_row_gaps {row} {
  set box   [$row getBBox]
  set gaps  {}
  set start [$box xMin]
  foreach span [spare_blocked_spans $box] {
    lassign $span x1 x2
    if {$x1 > $start} {
      lappend gaps [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < [$box xMax]} {
    lappend gaps [list $start [$box xMax]]
  }
  return $gaps
}

# Nearest free run of sites of the given width to a point in microns,
# searched over the rows within a reach of it; returns {row x}
proc spare_find_run {width x y reach} {
  set block  [ord::get_db_block]
  set target_x [expr {round($x * 1000)}]
  set target_y [expr {round($y * 1000)}]
  set limit  [expr {round($reach * 1000)}]
  set best   {}
  set best_distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$row_distance > $limit} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach gap [spare_row_gaps $row] {
      lassign $gap start end
      set first [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
      set last  [expr {$origin + int(floor(double($end - $width - $origin) / $site_width)) * $site_width}]
      if {$last < $first} {
        continue
      }
      set place [expr {min(max($target_x, $first), $last)}]
      set place [expr {$origin + int(round(double($place - $origin) / $site_width)) * $site_width}]
      set place [expr {min(max($place, $first), $last)}]
      set distance [expr {abs($place - $target_x) + $row_distance}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $place]
      }
    }
  }
  if {$best eq {} || $best_distance > 2 * $limit} {
    error "spares: no free run of [expr {$width / 1000.0}] um within $reach um of ($x, $y)"
  }
  return $best
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells of one run, left to right from x on a row, fixed and untouchable
proc spare_place_run {insts row x} {
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Cells of one group, the tie that holds the inputs first; a level's
# settings may give its groups more flops (spare_group_flops)
if {![info exists spare_group_flops]} {
  set spare_group_flops 1
}
set spare_group_cells [list \
  TIELOx1_ASAP7_75t_R   1 \
  TIEHIx1_ASAP7_75t_R   1 \
  SDFHx1_ASAP7_75t_L    $spare_group_flops \
  XOR2xp5_ASAP7_75t_L   2 \
  XNOR2xp5_ASAP7_75t_L  1 \
  NAND2xp5_ASAP7_75t_L  2 \
  NOR2xp33_ASAP7_75t_L  2 \
  AND2x2_ASAP7_75t_L    1 \
  OR2x2_ASAP7_75t_L     1 \
  AOI21xp5_ASAP7_75t_L  1 \
  OAI21xp5_ASAP7_75t_L  1 \
  AOI22xp5_ASAP7_75t_L  1 \
  INVx1_ASAP7_75t_L     2 \
  BUFx2_ASAP7_75t_L     1 \
]

# Each group holds the cells of spare_group_cells in one run of sites, with
# every logic input on a net of the group's first tie cell and the outputs
# open. Spare flops are scan flops on the group's clock, with only the data
# input tied; the scan input is left for the stitching after placement. They
# stay free of dont-touch, which would stop the tree builder and the
# stitching.
proc place_spare_groups {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach {group x y} $::spare_groups {
    set insts {}
    set width 0
    foreach {master_name copies} $::spare_group_cells {
      set master [spare_master $master_name]
      regexp {^([A-Z0-9]+?)(x|xp)[0-9]} $master_name -> kind
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block $master [format "spare_%s_%s_%d" $group [string tolower $kind] $copy]]
        lappend insts $inst
        set width [expr {$width + [$master getWidth]}]
      }
    }
    lassign [spare_find_run $width $x $y 12.0] row place
    spare_place_run $insts $row $place

    set tie [lindex $insts 0]
    set net [odb::dbNet_create $block spare_${group}_tie]
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    set clock [expr {[dict exists $::spare_clocks $group] ? [dict get $::spare_clocks $group] : "clk"}]
    set clock_net [[$block findBTerm $clock] getNet]
    foreach inst [lrange $insts 1 end] {
      foreach pin [spare_inputs [$inst getMaster]] {
        switch -- $pin {
          CLK     { [$inst findITerm $pin] connect $clock_net }
          SE      { [$inst findITerm $pin] connect $enable }
          SI      { }
          default { [$inst findITerm $pin] connect $net }
        }
      }
    }
    foreach inst $insts {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
    incr count [llength $insts]
    puts [format "spares: group %s, %d cells at (%.3f, %.3f)" $group [llength $insts] \
      [expr {$place / 1000.0}] [expr {[lindex [$row getOrigin] 1] / 1000.0}]]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Each tie of the revision field is fixed beside a spare tie of the other
# value, so that one metal change moves the bit's net across to it.
proc place_revision_ties {} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match *u_revision_tie [$inst getName]]} {
      lappend ties [list [$inst getName] $inst]
    }
  }
  if {[llength $ties] != $::revision_tie_count} {
    error "spares: [llength $ties] revision ties, the plan has $::revision_tie_count"
  }
  lassign $::revision_tie_place x y
  set count 0
  foreach pair [lsort -dictionary -index 0 $ties] {
    lassign $pair name tie
    if {![regexp {g_revision\\?\[([0-9]+)\\?\]} $name -> bit]} {
      error "spares: no bit index in $name"
    }
    set master_name [[$tie getMaster] getName]
    if {[string match TIEHI* $master_name]} {
      set other_name [string map {TIEHI TIELO} $master_name]
    } else {
      set other_name [string map {TIELO TIEHI} $master_name]
    }
    set other [odb::dbInst_create $block [spare_master $other_name] spare_revision_$bit]
    set width [expr {[[$tie getMaster] getWidth] + [[$other getMaster] getWidth]}]
    lassign [spare_find_run $width $x $y 6.0] row place
    spare_place_run [list $tie $other] $row $place
    $tie setDoNotTouch 1
    $other setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "spares: revision tie $name must drive exactly one cell input"
      }
      $net setDoNotTouch 1
    }
    incr count
  }
  puts "spares: $count revision ties, each beside a spare tie of the other value"
  return $count
}

# ----------------------------------------------------------------------------
# Stage step
# ----------------------------------------------------------------------------

proc place_spares {} {
  set block [ord::get_db_block]
  set cells [place_spare_groups]
  if {[info exists ::revision_tie_count]} {
    incr cells [place_revision_ties]
  }
  connect_supplies

  # Count, area and utilization with the spares
  set area  0.0
  set kinds [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    dict incr kinds [$master getName]
  }
  set core [$block getCoreArea]
  set utilization [expr {[instance_area] / ([$core dx] * [$core dy] / 1.0e6)}]
  [odb::dbDoubleProperty_find $block floorplan_utilization] setValue $utilization

  set report_dir $::results/reports
  file mkdir $report_dir
  set report [open $report_dir/spares.rpt w]
  puts $report [format "%-28s %6s" cell count]
  dict for {name number} $kinds {
    puts $report [format "%-28s %6d" $name $number]
  }
  puts $report [format "%-28s %6d" spare_cells [expr {[tcl::mathop::+ {*}[dict values $kinds]]}]]
  puts $report [format "%-28s %9.3f" spare_area_um2 $area]
  puts $report [format "%-28s %9.1f" utilization_pct [expr {100.0 * $utilization}]]
  close $report
  puts [format "spares: %d cells, %.3f um2, utilization %.1f%% with them" \
    [tcl::mathop::+ {*}[dict values $kinds]] $area [expr {100.0 * $utilization}]]
}

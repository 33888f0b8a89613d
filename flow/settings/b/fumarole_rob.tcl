# ============================================================================
# fumarole_rob.tcl: revision B settings of the top
# ============================================================================

# Clock tree
# aclk is aimed 25 ps ahead of the top's own clk registers, which arrived
# that much after the hierarchy's mean at SS before the tree below was
# planned. On the planned tree they arrive at the mean, and aclk lies 12 ps
# ahead of it at SS. One more delay buffer would put aclk 12 ps behind it.
set clock_delay_lead    25

# Tree bound
# The planned tree has two root buffers at the pin, the banks' clock pins
# at level 3, the commit partition's at 4 and the top's registers at 7 or 8,
# 357 to 366 ps late at SS on placement estimates. Routing widened the
# spread of late arrivals by 7 ps on this tree and by 26 ps on run 20's,
# and port registers must stay within 30 ps of the mean at sign-off.
set cts_bound_clock     clk
set cts_level_limit     8
set cts_insertion_limit 375
set cts_skew_limit      15

# Reset synchronizer at its pin
# The reset inputs' bound of 500 ps counts from the mean clock arrival at
# SS, so a synchronizer has about 80 ps of wire and gates after its pin.
# Revision B's placement drew the core synchronizer 90 um north toward its
# loads, and its path of four cells missed recovery by 11.6 ps. Its two
# flops and the gate that drives their clear pins are fenced in a box of
# three rows beside the rst_n pin, east of the AXI synchronizer.
set reset_fence_cells {u_core_reset.stage1$_DFF_PP0_ u_core_reset.stage2$_DFF_PP0_}
set reset_fence_size  {4.32 0.81}
set reset_fence_east  2.4

proc place_level_fences {} {
  set block [ord::get_db_block]
  set pin   [$block findBTerm rst_n]
  if {$pin eq "NULL"} {
    error "no rst_n pin for the reset fence"
  }
  lassign [[$pin getBBox] xMin] pin_x
  set row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  lassign $::reset_fence_size width height
  set x1 [expr {round(($pin_x / 1000.0 + $::reset_fence_east) / 0.054) * 54}]
  set x2 [expr {$x1 + round($width * 1000)}]
  set y2 [expr {$row_y + round($height * 1000)}]

  set insts {}
  foreach name $::reset_fence_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "reset fence: no cell $name"
    }
    lappend insts $inst
  }
  set drivers {}
  foreach iterm [[[[lindex $insts 0] findITerm RESETN] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "reset fence: the clear net has [llength $drivers] cell drivers"
  }
  lappend insts [lindex $drivers 0]

  set region [odb::dbRegion_create $block reset_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $row_y $x2 $y2
  set group [odb::dbGroup_create $region reset_fence]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "reset fence: %s in (%.3f %.3f) (%.3f %.3f)" [lmap inst $insts {$inst getName}] \
    [expr {$x1 / 1000.0}] [expr {$row_y / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}

# ECO on the routed database
# Repair on global routes left three to seven hold buffers on the dispatch
# pins' paths into the word parity registers, where the extracted layout
# shows 60 ps of hold at FF and a setup miss at SS (run 17). The flow's
# port budgets count from the top's own registers and read these paths
# about 13 ps better than sign-off does, so the aim is 30 ps.
set eco_setup_aim          30
set eco_unbuffer_hold_aim  25

# Port budgets behind the tree
# With the planned tree, sign-off read the dispatch inputs' hold at FF
# 11 ps below the flow (+4.4 ps on disp_payload[19] against +15.4 ps), and
# flat timing 1.2 ps short at SS, since the flow kept the reference
# register that it picked before parasitics. The stages behind the tree
# restate the budgets as sign-off reads them, as in the partitions.
set budgets_as_signoff  1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Group names and places in um, in the strips and channels around the
# partitions: five along the AXI slave's read path, four beside the
# machine-check registers and the rest among the registers of the north
# and west strips, so that no spare flop draws a branch of the tree far
# from the others
set spare_groups {
  t1  70.0   8.0    t2  95.0   8.0    t3 120.0   8.0    t4 140.0  16.0
  t5  82.0  18.0    t6 156.0  20.0    t7 166.0  26.0    t8 176.0  76.0
  t9 176.0 126.0    t10 18.0  24.0    t11 18.0  70.0    t12 30.0 136.0
  t13 84.0 142.0    t14 130.0 142.0   t15 270.0 140.0   t16 190.0 142.0
}

# Groups along the AXI slave take its clock
set spare_clocks {t1 aclk t2 aclk t3 aclk t4 aclk t5 aclk}

# Revision field ties, beside the AXI slave's read select
set revision_tie_count 8
set revision_tie_place {78.0 5.0}

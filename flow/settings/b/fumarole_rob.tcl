# ============================================================================
# fumarole_rob.tcl: revision B settings of the top
# ============================================================================

# Clock tree
# Revision B's own clk registers at the top arrive about 25 ps after the
# mean over the whole hierarchy at SS, where the partitions' 6,900 flops
# set the mean. aclk is aimed that much ahead of the top's own clk
# registers, so that it meets the hierarchy's mean as in revision A.
set clock_delay_lead    25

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

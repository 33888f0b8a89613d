# ============================================================================
# fumarole_rob.tcl: top outline, partition placement, keep-out and pins
# ============================================================================

# Outline
# The commit column sits at the centre with a bank pair on each side. The
# south strip holds the process-monitor keep-out, AXI, fault capture and
# the clock and reset logic; the north strip allocation under the dispatch
# pins. The die is twice as wide as tall, and what the partitions leave of
# the width goes to the west strip (writeback stage) and the east strip
# (redirect). 27.024 and 6.024 um keep partition pins on the top's tracks.
# The north strip was first 16.2 um; global routing then found 118% of the
# routable demand where the retire pins leave the commit column. The south
# strip was first 27 um, which left 1 um between the keep-out and the south
# banks' pin edge and 121% of the routable demand at its corner.
set south_strip       30.048
set north_strip       18.912
set bank_gap          6.024
set core_margin       0.552
set place_density     0.50
set core_utilization  {}

proc level_outline {} {
  set height [expr {$::south_strip + $::commit_height + $::north_strip}]
  return [list [expr {2 * $height}] $height]
}

# Routing layers
set signal_layers     M2-M7
set clock_layers      M4-M7

# Clock tree and repair
# LVT buffers in the tree, as the flops, and SLVT buffers at the ports,
# whose paths have the tightest budgets. The skew bound keeps port
# registers inside sign-off's 30 ps of the mean arrival, and the slew aim
# stays under its 60 ps at the typical corner. Placement's repair leaves scan_en as a
# buffer tree; a net of it with more loads than the bound stops the stage.
# The hold margin is 20 ps: the top's registers are clocked about 8 ps after
# the mean arrival of the whole hierarchy, from which the input budgets
# count, and with 10 ps flat timing at FF found dispatch inputs 5.3 ps short
# of hold (run 7). aclk is delayed at its root to clk's mean arrival in
# steps of one buffer (about 25 ps at SS), at most 20 of them.
set port_buffer         BUFx4_ASAP7_75t_SL
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_cluster_size    24
set cts_max_skew        25
set cts_max_slew        60
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_delay_step    25
set clock_delay_limit   20
set scan_enable_fanout  64
set setup_margin        15
set hold_margin         20

# Root at the clk pin
# The top's registers are balanced against the partitions' flops, which lie
# 150 to 200 ps behind their clock pins at SS, so the time at which the
# trunk reaches those pins sets the depth of the whole tree. Left alone, the
# builder roots the tree on the port's driver, up to 71 um from the pin, and
# takes BUFx4 cells into the trunk. The tree's depth then moves by up to
# 90 ps from one placement to the next, and the reset inputs miss recovery.
# A root buffer at the pin and a trunk of BUFx12 alone hold it.
set cts_pin_roots       {clk}
set cts_tree_buffer     BUFx12_ASAP7_75t_L

# Routing stage
# Detailed routing starts only within these misses at global route, and
# stops with violations left after the time limit, in seconds. The top's
# setup limit is 50 ps because the reset inputs' bound of 500 ps is timed
# from the mean clock arrival at SS, not from the pin: with a tree 480 ps
# deep it missed by 41 ps on a reset path of 77 ps.
set route_setup_limit   50
set route_hold_limit    5
set route_time_limit    2400

# ECO on the routed database
# Hold ends under the aim at either corner get one buffer each, in up to
# three rounds, if their setup slack can carry it. Sign-off's extraction
# agrees with the flow's to a fraction of a picosecond, so a small aim
# covers the rounding.
set eco_hold_margin     2
set eco_hold_buffer     BUFx2_ASAP7_75t_R
set eco_setup_reserve   40
set eco_rounds          3

# Power grid
set grid_kind         top
set pdn_pin_layers    M9

# Partitions
# One bank master serves all four places: R0 north-west, MX south-west, MY
# north-east and R180 south-east, so every commit edge faces the column.
set macro_halo_x      0.54
set macro_halo_y      0.54
set macro_orients     {rob_bank {R0 MX MY R180} rob_commit {R0}}

proc snap {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

proc place_level_macros {} {
  set die     [[ord::get_db_block] getDieArea]
  set width   [expr {[$die xMax] / 1000.0}]
  lassign [master_size rob_bank] bank_width bank_height
  lassign [master_size rob_commit] commit_width commit_height
  set commit_x [snap [expr {($width - $commit_width) / 2}]]
  set west_x   [expr {$commit_x - $::bank_gap - $bank_width}]
  set east_x   [expr {$commit_x + $commit_width + $::bank_gap}]
  set south_y  $::south_strip
  set north_y  [expr {$::south_strip + $bank_height + $::bank_channel}]
  set orients  [planned_orients]
  set places   [list \
    u_bank0  [list $west_x $north_y] \
    u_bank1  [list $west_x $south_y] \
    u_bank2  [list $east_x $north_y] \
    u_bank3  [list $east_x $south_y] \
    u_commit [list $commit_x $south_y]]
  foreach {name location} $places {
    place_macro -macro_name $name -location $location -orientation [dict get $orients $name] -exact
  }
}

# Process-monitor keep-out
# 25 x 25 um at the foot of the south strip, centred at three quarters of
# the width, with 4 um of routing room between it and the banks above.
# No rows (so no cells and no rails), a placement blockage, and routing
# obstructions on M1 to M4.
set keepout_size 25.0

proc keepout_box {} {
  set die   [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set x1 [snap [expr {0.75 * $width - $::keepout_size / 2}]]
  set y1 1.008
  return [list $x1 $y1 [expr {$x1 + $::keepout_size}] [expr {$y1 + $::keepout_size}]]
}

proc place_level_blockages {} {
  set block [ord::get_db_block]
  lassign [keepout_box] x1 y1 x2 y2
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
  odb::dbBlockage_create $block {*}$box
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
  }
  cut_rows_around $x1 $y1 $x2 $y2
}

# Rows that cross a box are split into the pieces beside it
proc cut_rows_around {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set left   [expr {round($x1 * 1000)}]
  set bottom [expr {round($y1 * 1000)}]
  set right  [expr {round($x2 * 1000)}]
  set top    [expr {round($y2 * 1000)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set orient [$row getOrient]
    set name   [$row getName]
    set row_x  [$box xMin]
    set row_y  [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x     [expr {int(ceil(double($right - $row_x) / $pitch)) * $pitch + $row_x}]
    set east_sites [expr {($row_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Pins
# Writeback on the west edge, dispatch, retire and free list on the north
# edge (retire and free list over the commit column), redirect on the east
# edge beside the channel between the east banks, AXI, scan, clocks and
# resets on the south edge clear of the keep-out.
proc place_level_pins {} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  set middle [expr {$width / 2}]

  # Writeback
  set writeback [concat [port_bits wb_valid*] [port_bits wb_index*] [port_bits wb_status*]]
  place_alternating_row $writeback {M4 M6} west 4.0 [expr {$height - 4.0}]

  # Retire and free list over the commit column
  set retire [concat [port_bits ret_*] [port_bits fl_*]]
  place_alternating_row $retire {M5 M7} north [expr {$middle - 50.0}] [expr {$middle + 50.0}]

  # Dispatch on both sides of them
  set dispatch [concat [port_bits disp_valid*] [port_bits disp_ready] [port_bits disp_payload*] [port_bits disp_index*]]
  set half [expr {[llength $dispatch] / 2}]
  place_alternating_row [lrange $dispatch 0 [expr {$half - 1}]] {M5 M7} north 4.0 [expr {$middle - 52.0}]
  place_alternating_row [lrange $dispatch $half end] {M5 M7} north [expr {$middle + 52.0}] [expr {$width - 4.0}]

  # Redirect
  set redirect [concat [port_bits redir_valid] [port_bits redir_cause*] [port_bits redir_index*] [port_bits redir_pc_offset*]]
  set channel [expr {$::south_strip + $::bank_height + $::bank_channel / 2}]
  place_pin_row $redirect M4 east [expr {$channel - 20.0}] [expr {$channel + 20.0}] 0.048

  # AXI, clocks, resets and scan, west of the keep-out
  lassign [keepout_box] keepout_x1
  set axi [port_bits axi_*]
  place_alternating_row $axi {M5 M7} south 4.0 [expr {$middle - 30.0}]
  set control [concat clk aclk rst_n aresetn scan_en scan_mode]
  place_pin_row $control M5 south [expr {$middle - 3.0}] [expr {$middle + 3.0}] 0.96
  set scan [concat [port_bits scan_in*] [port_bits scan_out*]]
  place_alternating_row $scan {M5 M7} south [expr {$middle + 8.0}] [expr {$keepout_x1 - 4.0}]
}

# Scan chains of the top's own flops
set scan_plan {clk {chains 6 first 21} aclk {chains 2 first 27}}

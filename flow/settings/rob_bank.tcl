# ============================================================================
# rob_bank.tcl: bank partition outline, macros, pins and scan
# ============================================================================

# Outline
# The height holds one SRAM (28 um) with its rows above and below, and the
# width follows from the synthesized area at the planned utilization. Both
# sides are an odd number of half M4 and M5 pitches (0.024 um), so that
# pins stay on the top's tracks in the mirrored copies too.
set core_utilization  0.51
set utilization_slack 0.01
set die_height        $bank_height
set core_margin       0.552
set width_step        0.432
set width_offset      0.024
set place_density     0.62

# Routing layers
set signal_layers     M2-M6
set clock_layers      M4-M6
set pin_layer_north   M5
set pin_layer_south   M5

# Clock tree and repair
# LVT buffers, as the flops, in the tree, and SLVT buffers at the ports,
# whose paths have the tightest budgets. The skew bound keeps port registers inside
# sign-off's 30 ps of the mean arrival, and the slew aim stays under its
# 60 ps at the typical corner. Placement's repair leaves scan_en as a
# buffer tree; a net of it with more loads than the bound stops the stage.
# The hold margin covers the few picoseconds that flat timing finds beyond
# the level's own.
set port_buffer         BUFx4_ASAP7_75t_SL
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_cluster_size    24
set cts_max_skew        25
set cts_max_slew        60
set scan_enable_fanout  64
set setup_margin        15
set hold_margin         10

# Routing stage
# Detailed routing starts only within these misses at global route, and
# stops with violations left after the time limit, in seconds.
set route_setup_limit   20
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
set grid_kind         partition
set pdn_pin_layers    M6

# Macros
# Local bank 0 sits to the west in R0 with its pins toward the logic, and
# local bank 1 to the east in MY, so its pins face the commit edge.
set sram_master       fakeregfile_64x64
set commit_strip      5.4
set macro_halo_x      2.16
set macro_halo_y      1.08
set macro_orients     {fakeregfile_64x64 {R0 MY}}
set sram_clock_buffer BUFx8_ASAP7_75t_L

proc place_level_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set srams  [find_macros_of $::sram_master]
  set orients [planned_orients]
  lassign [master_size $::sram_master] width height
  set east_x [expr {[$core xMax] / 1000.0 - $::commit_strip - $width}]
  set west_x [expr {$east_x - $width}]
  set core_bottom [expr {[$core yMin] / 1000.0}]
  set core_height [expr {([$core yMax] - [$core yMin]) / 1000.0}]
  # The SRAM's M4 pins sit on the M4 tracks (0.012 um offset, 0.048 um
  # pitch) only when its origin is a multiple of 0.048 um; elsewhere the
  # router finds no access point on any of them.
  set y [expr {round(($core_bottom + ($core_height - $height) / 2.0) / 0.048) * 0.048}]
  foreach inst $srams x [list $west_x $east_x] {
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orients $name] -exact
  }
}

# Pins
# Commit group on the east edge, writeback and allocation on the north edge
# (the outer side toward the top strip), clock, reset and scan on the south
# edge toward the channel between the bank pair.
proc place_level_pins {} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]

  # Commit edge
  place_pins_at [bank_commit_edge] $::commit_edge_layer east [commit_edge_offsets $height]

  # Writeback and allocation
  set writeback [concat [port_bits wb_valid*] [port_bits wb_bank*] [port_bits wb_row*] [port_bits wb_status*]]
  set allocation [concat [port_bits alloc_valid*] [port_bits alloc_row*] [port_bits alloc_word*]]
  place_pin_row $writeback  $::pin_layer_north north 2.0 [expr {$width * 0.55}] 0.144
  place_pin_row $allocation $::pin_layer_north north [expr {$width * 0.58}] [expr {$width - 2.0}] 0.144

  # Clock, reset and scan
  set control [concat clk rst_n scan_en scan_mode]
  place_pin_row $control $::pin_layer_south south [expr {$width / 2 - 0.72}] [expr {$width / 2 + 0.72}] 0.48
  place_scan_pins $::pin_layer_south south $width
}

# Scan chains per clock port, with their first scan_in and scan_out bit
set scan_plan {clk {chains 4 first 0}}

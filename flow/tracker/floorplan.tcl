source flow/common/stage.tcl
source flow/common/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# partitions and SRAMs
set partitions [instances_of $::env(PARTITION)]
set srams [instances_of [lindex $::env(MACROS) 0]]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
  error "floorplan: [llength $partitions] partitions and [llength $srams] SRAMs, 4 of each expected"
}
set partition_master [$db findMaster $::env(PARTITION)]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set sram_master [$db findMaster [lindex $::env(MACROS) 0]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# outline
# Partitions stand on the 0.48 um grid of the vertical tracks, so that their
# pins line up with the top's own tracks.
set row_height 3.78
set south_margin [snap $::env(SOUTH_MARGIN) $row_height]
set partition_step [snap [expr {$partition_width + $::env(PLAIN_CHANNEL)}] 0.48]
set east_end_x [expr {3 * $partition_step + $partition_width}]
set die_width [snap [expr {$east_end_x + $::env(EAST_END_WIDTH)}] 0.48]
set die_height $::env(DIE_HEIGHT)
set bus_channel [expr {$die_height - $south_margin - $partition_height}]
puts [format "floorplan: partition %.2f x %.2f um, step %.2f um, die %.2f x %.2f um (%.3f mm2)" \
  $partition_width $partition_height $partition_step $die_width $die_height \
  [expr {$die_width * $die_height * 1e-6}]]
puts [format "floorplan: south margin %.2f um, bus channel %.2f um, east end %.2f um" \
  $south_margin $bus_channel [expr {$die_width - $east_end_x}]]
if {$die_width > $::env(DIE_WIDTH_LIMIT)} {
  error "floorplan: die width $die_width um is over $::env(DIE_WIDTH_LIMIT) um"
}
if {$bus_channel < $::env(BUS_CHANNEL_MIN)} {
  error "floorplan: bus channel $bus_channel um is under $::env(BUS_CHANNEL_MIN) um"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# partitions in a row from the west edge
set index 0
foreach name $partitions {
  set x [expr {$index * $partition_step}]
  place_macro -macro_name $name -location [list $x $south_margin] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at x %.2f y %.2f" $name $x $south_margin]
  incr index
}

# frame buffer column along the east edge
# Each SRAM stands above a channel for its read registers, and a strip along
# the east edge is left for the packetizer's port registers.
set sram_x [expr {floor(($die_width - $::env(SRAM_PIN_CHANNEL) - $sram_width) / 0.48) * 0.48}]
set y 0.0
foreach name $srams {
  set y [snap [expr {$y + $::env(SRAM_PIN_CHANNEL)}] $row_height]
  place_macro -macro_name $name -location [list $sram_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at x %.2f y %.2f" $name $sram_x $y]
  set y [expr {$y + $sram_height}]
}
# Rows stop short of the partitions by half a plain channel, so the plain
# channels keep no rows and carry no logic.
cut_rows -halo_width_x [expr {$::env(PLAIN_CHANNEL) / 2.0}] -halo_width_y $::env(MACRO_HALO)

# utilization of the top's own area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set own_area [expr {$die_width * $die_height - 4 * $partition_width * $partition_height \
  - 4 * $sram_width * $sram_height - 3 * ($partition_step - $partition_width) * $partition_height}]
puts [format "floorplan: top cells %.0f um2 over %.0f um2 of own rows, %.1f%%" \
  $cell_area $own_area [expr {100.0 * $cell_area / $own_area}]]

source flow/tracker/pins.tcl

swap_scan_flops $::env(SCAN_FLOP) scan_en

source flow/tracker/grid.tcl

report_stage
write_stage

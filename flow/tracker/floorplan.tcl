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
# Partitions stand on the 0.48 um grid of the vertical tracks and their
# bottom on a row and a Metal3 track, so that their pins line up with the
# top's own tracks. A west channel as wide as half a plain channel keeps
# u_feedline_0's west scan pins off the die edge, because its scan chains
# turn there from one half of its segments to the other.
set row_height 3.78
set south_margin [snap $::env(SOUTH_MARGIN) $row_height]
set west_channel [snap $::env(WEST_CHANNEL) 0.48]
set partition_step [snap [expr {$partition_width + $::env(PLAIN_CHANNEL)}] 0.48]
set east_end_x [expr {$west_channel + 3 * $partition_step + $partition_width}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set bus_channel [expr {$die_height - $south_margin - $partition_height}]
set east_end [expr {$die_width - $east_end_x}]
puts [format "floorplan: partition %.2f x %.2f um, step %.2f um, die %.2f x %.2f um (%.3f mm2)" \
  $partition_width $partition_height $partition_step $die_width $die_height \
  [expr {$die_width * $die_height * 1e-6}]]
puts [format "floorplan: south margin %.2f um, west channel %.2f um, bus channel %.2f um, east end %.2f um" \
  $south_margin $west_channel $bus_channel $east_end]
if {$bus_channel < $::env(BUS_CHANNEL_MIN)} {
  error "floorplan: bus channel $bus_channel um is under $::env(BUS_CHANNEL_MIN) um"
}
if {$east_end < $sram_width + $::env(MACRO_HALO) + $::env(PLAIN_CHANNEL) / 2.0} {
  error "floorplan: east end $east_end um does not hold the frame buffer column"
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
  set x [expr {$west_channel + $index * $partition_step}]
  place_macro -macro_name $name -location [list $x $south_margin] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at x %.2f y %.2f" $name $x $south_margin]
  incr index
}

# frame buffer columns in the east end
# The east end is barely wider than an SRAM, and a column of four upright
# SRAMs would leave the logic under them no way north. The SRAMs therefore
# lie on their side in two columns with their pin edges facing a channel
# between them, where the frame buffer logic stands. The west column keeps
# half a plain channel from u_feedline_3, the east one the macro halo from
# the die edge.
set sram_x_west [snap [expr {$east_end_x + $::env(PLAIN_CHANNEL) / 2.0}] 0.48]
set sram_x_east [expr {floor(($die_width - $::env(MACRO_HALO) - $sram_height) / 0.48) * 0.48}]
set sram_channel [expr {$sram_x_east - $sram_x_west - $sram_height}]
if {$sram_channel < $::env(SRAM_PIN_CHANNEL)} {
  error "floorplan: channel between the frame buffer columns is $sram_channel um"
}
set index 0
foreach name $srams {
  if {$index % 2 == 0} {
    set location [list $sram_x_west]
    set orientation R90
  } else {
    set location [list $sram_x_east]
    set orientation R270
  }
  set y [snap [expr {$row_height + ($index / 2) * ($sram_width + 2 * $::env(MACRO_HALO))}] $row_height]
  lappend location $y
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at x %.2f y %.2f %s" $name {*}$location $orientation]
  incr index
}
puts [format "floorplan: frame buffer channel %.2f um" $sram_channel]

# Rows stop short of the partitions by half a plain channel, so the plain
# channels keep no rows and carry no logic.
cut_rows -halo_width_x [expr {$::env(PLAIN_CHANNEL) / 2.0}] -halo_width_y $::env(MACRO_HALO)

# south margin rows
# The IQ port buffers stand in the south margin right above their pins, on
# rows under each partition only. The top row is left out to keep the macro
# halo.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMax]] <= $south_margin + 1e-3} {
    odb::dbRow_destroy $row
  }
}
set margin_rows [expr {int(($south_margin - $::env(MACRO_HALO)) / $row_height)}]
set site_width [$site getWidth]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  for {set index 0} {$index < $margin_rows} {incr index} {
    odb::dbRow_create $block "margin_${name}_$index" $site [$box xMin] \
      [ord::microns_to_dbu [expr {$index * $row_height}]] [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL \
      [expr {[$box dx] / $site_width}] $site_width
  }
}

# bus channel rows
# Each Metal1 rail in the channel is joined to the Metal4 straps by via
# stacks that block a Metal3 track for the long links. The repeaters and
# credit registers need only a few rows, so rows over the partitions stop
# after BUS_CHANNEL_ROWS, and only the east end keeps rows above them.
set row_ceiling [expr {$south_margin + $partition_height + $::env(MACRO_HALO) + $::env(BUS_CHANNEL_ROWS) * $row_height}]
set east_rows_x [snap [expr {$east_end_x + $::env(PLAIN_CHANNEL) / 2.0}] 0.48]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $row_ceiling - 1e-3 || [ord::dbu_to_microns [$box xMin]] >= $east_rows_x} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set x [ord::microns_to_dbu $east_rows_x]
  set sites [expr {([$box xMax] - $x) / $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block "${name}_east" $site $x $y $orient HORIZONTAL $sites $site_width
  }
}

# The bus channel over the partitions is kept for repeaters, which are
# legalized after global placement. Logic that global placement spread
# there would take tracks that the links need.
set um [ord::microns_to_dbu 1]
set blockage [odb::dbBlockage_create $block 0 [expr {round(($south_margin + $partition_height) * $um)}] \
  [expr {round($east_end_x * $um)}] [expr {round($die_height * $um)}]]
$blockage setSoft

# Global placement is kept out of the south margin as well, so its rows hold
# only the IQ buffers that are legalized into them.
set blockage [odb::dbBlockage_create $block 0 0 [expr {round($east_end_x * $um)}] \
  [expr {round($south_margin * $um)}]]
$blockage setSoft

# utilization of the top's own rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "floorplan: top cells %.0f um2 over %.0f um2 of rows, %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

source flow/tracker/pins.tcl

swap_scan_flops $::env(SCAN_FLOP) scan_en

source flow/tracker/grid.tcl

report_stage
write_stage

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
set sram_master [lindex $::env(MACROS) 0]

# core from the fixed die, utilization as the floorplan counts it
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_width [expr {floor(($die_width - 2 * $margin_x) / 0.48 + 1e-6) * 0.48}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / 3.78 + 1e-6) * 3.78}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The rows start on a whole row height from the die origin, so the core is
# taken as initialize_floorplan made it.
set core_box [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core_box yMin]]
set core_height [ord::dbu_to_microns [$core_box dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um from y %.2f um" \
  $die_width $die_height $core_width $core_height $core_y]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% against %s%%" \
  $cell_area $macro_area $utilization $::env(UTILIZATION_TARGET)]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM column along the west edge
# Lane 0's memories take the three southern slots. Each stands at the top
# of its slot, so that its pin edge faces the channel below it. An SRAM
# stands one Metal1 track under a row edge. On a row edge its top would lie
# 2.18 um under the next row, and a flipped row there brings its n-well
# within 1.79 um of the SRAM's own (NW.b1 wants 1.8 um). One track lower,
# the gap is 2.6 um.
set srams [lsort -dictionary $srams]
set slot [expr {$core_height / [llength $srams]}]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
set index 0
foreach name $srams {
  set top [expr {$core_y + ($index + 1) * $slot}]
  set rows [expr {floor(($top - $core_y - $sram_height) / 3.78)}]
  set y [expr {$core_y + $rows * 3.78 - 0.42}]
  set channel [expr {$y - $core_y - $index * $slot}]
  if {$channel < $::env(SRAM_PIN_CHANNEL)} {
    error "floorplan: channel under $name is $channel um"
  }
  place_macro -macro_name $name -location [list $margin_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s at y %.2f, channel %.2f um" $name $y $channel]
  incr index
}
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO)

# Each channel can only be left at its east mouth, which carries little
# more than the SRAM's own nets. The placer keeps other logic out, so the
# channel holds only the read registers and ties under the pins. The
# blockage reaches up to the SRAM, because free rows in the register band
# drew gates and registers of the lanes and of the shared datapath into
# the channel, whose nets then had to go round the SRAM above them.
set um [ord::microns_to_dbu 1]
set column_east [expr {$margin_x + [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]}]
set channel_floor $core_y
foreach name $srams {
  set sram_box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {round($margin_x * $um)}] [expr {round($channel_floor * $um)}] \
    [expr {round($column_east * $um)}] [$sram_box yMin]]
  $blockage setSoft
  set channel_floor [ord::dbu_to_microns [$sram_box yMax]]
}

source flow/feedline/pins.tcl

swap_scan_flops $::env(SCAN_FLOP) scan_en

# read registers
# Each SRAM output is registered with no logic in between, so its register
# is fixed in the two rows under the SRAM, as near its pin as the rows
# allow. Left to the placer, some were drawn hundreds of um away.
proc band_rows {block sram_box} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$sram_box yMin] && [$box xMin] <= [$sram_box xMin]
        && [$box yMin] >= [$sram_box yMin] - [ord::microns_to_dbu $::env(SRAM_REGISTER_BAND)]} {
      lappend rows [list $row [$box yMin]]
    }
  }
  return [lrange [lsort -integer -decreasing -index 1 $rows] 0 1]
}

set site [ord::microns_to_dbu 0.48]
set origin [ord::microns_to_dbu $margin_x]
foreach name $srams {
  set sram [$block findInst $name]
  set rows [band_rows $block [$sram getBBox]]
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend registers [list [$load getInst] $pin_x]
      }
    }
  }
  set free [lrepeat [llength $rows] 0]
  foreach register [lsort -integer -index 1 $registers] {
    lassign $register inst pin_x
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + round(($pin_x - $width / 2 - $origin) / double($site)) * $site}]
    set best 0
    for {set index 1} {$index < [llength $rows]} {incr index} {
      if {max($x, [lindex $free $index]) < max($x, [lindex $free $best])} {
        set best $index
      }
    }
    set x [expr {max($x, [lindex $free $best])}]
    lassign [lindex $rows $best] row row_y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lset free $best [expr {$x + $width}]
  }
  puts "floorplan: [llength $registers] read registers fixed under $name"
}

source flow/feedline/regions.tcl

source flow/feedline/grid.tcl

report_stage
write_stage

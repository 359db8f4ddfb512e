set banned_file $::env(BANNED_LIST)
if {![file readable $banned_file]} {
  puts "FAIL no list of banned cells at $banned_file"
  exit 1
}
set list_channel [open $banned_file]
set banned [lsort [split [string trim [read $list_channel]]]]
close $list_channel

read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]

# own instances by master
set own [dict create]
foreach cell $banned {
  dict set own $cell 0
}
set copies {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $own $master]} {
    dict incr own $master
  }
  if {[info exists ::env(PARTITION_MASTER)] && $master eq $::env(PARTITION_MASTER)} {
    lappend copies [$inst getName]
  }
}

set counts_channel [open $::env(COUNTS_OUT) w]
dict for {cell count} $own {
  puts $counts_channel "$cell $count"
}
close $counts_channel

# The partition copies hold what their master's own database holds, so the
# top adds the partition's counts once for each copy.
set partition [dict create]
if {[llength $copies] > 0} {
  if {![file readable $::env(PARTITION_COUNTS)]} {
    puts "FAIL $level holds [llength $copies] copies of $::env(PARTITION_MASTER) but no counts of it at $::env(PARTITION_COUNTS)"
    exit 1
  }
  set partition_channel [open $::env(PARTITION_COUNTS)]
  foreach {cell count} [read $partition_channel] {
    dict set partition $cell $count
  }
  close $partition_channel
}

puts "banned instances of $level in $::env(DATABASE)"
set header [format "%-18s %10s" cell $level]
foreach copy $copies {
  append header [format " %14s" $copy]
}
if {[llength $copies] > 0} {
  append header [format " %10s" total]
}
puts $header

set own_total 0
set grand_total 0
foreach cell $banned {
  set line [format "%-18s %10d" $cell [dict get $own $cell]]
  set row_total [dict get $own $cell]
  foreach copy $copies {
    set count [dict get $partition $cell]
    append line [format " %14d" $count]
    incr row_total $count
  }
  if {[llength $copies] > 0} {
    append line [format " %10d" $row_total]
  }
  puts $line
  incr own_total [dict get $own $cell]
  incr grand_total $row_total
}
puts [format "%-18s %10d" "all banned" $own_total]
if {[llength $copies] > 0} {
  puts "all banned with [llength $copies] partition copies: $grand_total"
}
puts "BANNED $level $grand_total"

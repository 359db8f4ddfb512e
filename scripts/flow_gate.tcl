# run by scripts/checks.mk with LEVEL, LEFS, LIBS, DEF, SDC, STAGE, TIMING_REPORT, ROUTER_REPORT and PENDING in the environment

proc pending_covers {check item} {
  if {![file exists $::env(PENDING)]} {
    return 0
  }
  set handle [open $::env(PENDING)]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    set key [lindex [split [string trim $row]] 0]
    if {$key eq "" || [string index $key 0] eq "#"} {
      continue
    }
    lassign [split $key :] name row_check row_item
    if {$name eq $::env(LEVEL) && $row_check eq $check && $row_item ne "run" && ($row_item eq "" || [string match $row_item $item])} {
      return 1
    }
  }
  return 0
}

set failed 0
proc verdict {ok check item text} {
  if {$ok} {
    puts "pass $text"
  } elseif {[pending_covers $check $item]} {
    puts "open $text (listed as $::env(LEVEL):$check)"
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

# design
foreach lef $env(LEFS) {
  read_lef $lef
}
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_def $env(DEF)
read_sdc $env(SDC)
set block [ord::get_db_block]

# macros
set bad_macros {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros [$inst getName]
  }
}
verdict [expr {[llength $bad_macros] == 0}] macros "*" "macros placed inside the die ([llength $bad_macros] off: [lrange $bad_macros 0 4])"

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict [expr {$loose == 0}] grid "*" "every supply pin on a supply net ($loose loose)"

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There are (\d+) unconstrained} [sta::redirect_string_end] all unconstrained
verdict [expr {$unconstrained == 0}] constrained "*" "no unconstrained endpoint"

# routing
if {$env(STAGE) eq "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  verdict [expr {$unrouted == 0}] routing opens "every signal net routed ($unrouted unrouted)"
  set markers -1
  if {[file exists $env(ROUTER_REPORT)]} {
    set handle [open $env(ROUTER_REPORT)]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  verdict [expr {$markers == 0}] routing "rules/*" "router DRC markers: $markers"
}

# slack as the flow's own timing report gives it, after extraction once the
# layout is routed
set setup ""
set hold ""
if {[file exists $env(TIMING_REPORT)]} {
  set handle [open $env(TIMING_REPORT)]
  set text [read $handle]
  close $handle
  regexp -line {^worst slack max (\S+)} $text all setup
  regexp -line {^worst slack min (\S+)} $text all hold
}
if {$setup eq "" || $hold eq ""} {
  puts "FAIL no worst slack in $env(TIMING_REPORT)"
  incr failed
} else {
  verdict [expr {$setup >= 0}] slack "setup/func/*" [format "setup slack %.3f ns, from %s" $setup $env(TIMING_REPORT)]
  verdict [expr {$hold >= 0}] slack "hold/func/*" [format "hold slack %.3f ns, from %s" $hold $env(TIMING_REPORT)]
}

puts "$failed failed"
exit [expr {$failed > 0}]

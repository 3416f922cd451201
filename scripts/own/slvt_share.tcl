# ----------------------------------------------------------------------
# slvt_share.tcl  Share of SLVT cells in each level's netlist
# ----------------------------------------------------------------------

# tclsh scripts/own/slvt_share.tcl LIMIT_PCT LEVEL NETLIST COPIES ...
#
# Counts the standard cells of each netlist by threshold flavour, the
# suffix of the master name (_R, _L, _SL). Fill, tap and decap cells and
# macros are not counted. The design's share counts each level as many
# times as it is placed (the bank four times).

proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

set limit [lindex $argv 0]
set levels [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $levels] == 0 || [llength $levels] % 3} {
  give_up "usage: slvt_share.tcl LIMIT_PCT LEVEL NETLIST COPIES ..."
}

set failed 0
set design_cells 0
set design_slvt 0

foreach {level netlist copies} $levels {
  if {![file readable $netlist]} { give_up "no netlist $netlist" }
  set counts [dict create R 0 L 0 SL 0]
  set input [open $netlist r]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(} $line -> cell flavour]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
    dict incr counts $flavour
  }
  close $input

  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} { give_up "no standard cells in $netlist" }
  set slvt [dict get $counts SL]
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-11s %7d cells: %6d RVT %6d LVT %6d SLVT, %.1f%% SLVT (%s)" \
          $level $cells [dict get $counts R] [dict get $counts L] $slvt $share $netlist]
  puts [format "FIGURE slvt_pct_%s %.2f" $level $share]
  if {$share > $limit} { incr failed }
  incr design_cells [expr {$copies * $cells}]
  incr design_slvt [expr {$copies * $slvt}]
}

set share [expr {100.0 * $design_slvt / $design_cells}]
puts [format "design      %7d cells as placed, %.1f%% SLVT, limit %s%%" $design_cells $share $limit]
puts [format "FIGURE slvt_pct %.2f" $share]
if {$failed || $share > $limit} {
  puts FAIL
  exit 1
}
puts PASS

# ----------------------------------------------------------------------
# boundary_clock.tcl  Clock arrival at registers across the bank boundary
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with the variables of levels.tcl, OWN_SDC
# (the top's functional SDC) and OWN_SKEW_PS (the skew allowance between
# the levels). Every boundary path runs from one register to another, so
# each bank pin gives a pair: a top register and a bank register. A
# register's clock arrival is the mean of its early and late arrival,
# with the derates of the SDC.

source scripts/own/levels.tcl

set sdc   [need_file OWN_SDC]
set limit $::env(OWN_SKEW_PS)

read_libraries {slow SS fast FF}
link_levels
read_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { give_up "$sdc: $message" }

# ----------------------------------------------------------------------
# Register pairs across the boundary
# ----------------------------------------------------------------------

proc clock_pin {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock [get_pins -quiet $cell/CLK]
  if {$clock eq ""} { give_up "[get_full_name $pin] is not on a register" }
  return $clock
}

# {launch capture ...} of the worst path to each endpoint through the pins
proc pairs {pins} {
  set found {}
  foreach path [find_timing_paths -through $pins -path_delay max -corner slow \
                  -group_path_count 10000 -endpoint_path_count 1] {
    lappend found [clock_pin [get_property $path startpoint]] [clock_pin [get_property $path endpoint]]
  }
  return $found
}

set issue  {}
set result {}
foreach bank $banks {
  set inputs  [get_pins $bank/* -filter "direction == input"]
  set outputs [get_pins $bank/* -filter "direction == output"]
  set inputs  [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(clk|scan_\w+(\[\d+\])?)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap pin $outputs { get_full_name $pin }] {/scan_out}]
  lappend issue  {*}[pairs [get_pins $inputs]]
  lappend result {*}[pairs [get_pins $outputs]]
}
if {![llength $issue] || ![llength $result]} { give_up "no register paths across the bank boundary" }
puts "[expr {[llength $issue] / 2}] issue pairs, [expr {[llength $result] / 2}] result pairs"

# ----------------------------------------------------------------------
# Clock arrival by corner
# ----------------------------------------------------------------------

proc arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    give_up "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set failed 0
foreach corner {slow fast} {
  set cache [dict create]
  set top_side  {}
  set bank_side {}
  set worst 0.0
  set worst_pair ""
  foreach {pairs top_first} [list $issue 1 $result 0] {
    foreach {launch capture} $pairs {
      foreach pin [list $launch $capture] {
        set name [get_full_name $pin]
        if {![dict exists $cache $name]} { dict set cache $name [arrival $pin $corner] }
      }
      set from [dict get $cache [get_full_name $launch]]
      set to   [dict get $cache [get_full_name $capture]]
      if {$top_first} {
        lappend top_side $from
        lappend bank_side $to
      } else {
        lappend bank_side $from
        lappend top_side $to
      }
      if {abs($from - $to) > abs($worst)} {
        set worst [expr {$from - $to}]
        set worst_pair "[get_full_name $launch] -> [get_full_name $capture]"
      }
    }
  }

  lassign [spread $top_side] top_min top_max
  lassign [spread $bank_side] bank_min bank_max
  puts [format "%-4s top port registers %.1f to %.1f ps, bank port registers %.1f to %.1f ps" \
          $corner $top_min $top_max $bank_min $bank_max]
  puts [format "%-4s largest skew across the boundary %.1f ps (launch minus capture), %s" $corner $worst $worst_pair]
  puts [format "FIGURE top_port_insertion_min_%s_ps %.1f" $corner $top_min]
  puts [format "FIGURE top_port_insertion_max_%s_ps %.1f" $corner $top_max]
  puts [format "FIGURE bank_port_insertion_min_%s_ps %.1f" $corner $bank_min]
  puts [format "FIGURE bank_port_insertion_max_%s_ps %.1f" $corner $bank_max]
  puts [format "FIGURE boundary_skew_%s_ps %.1f" $corner [expr {abs($worst)}]]
  if {abs($worst) > $limit} { incr failed }
}

if {$failed} {
  puts "skew across the boundary above $limit ps"
  puts FAIL
  exit 1
}
puts PASS

# ----------------------------------------------------------------------
# boundary_clock.tcl  Clock arrival at registers across the bank boundary
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with the variables of levels.tcl, OWN_SDC
# (the top's functional SDC) and OWN_SKEW_PS (the skew allowance between
# the levels). Every boundary path runs from one register to another, so
# each bank pin gives a pair: a top register and a bank register. A
# register's clock arrival is the mean of its early and late arrival,
# with the derates of the SDC. The skew is given for each bank, into it
# (issue) and out of it (result), at the slow and the fast corner.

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

# {launch capture ...} of the worst register path to each endpoint
# through the pins. A pin that a port also reaches (the bank reset) still
# has its register path, and only that one is a matter of skew.
proc pairs {pins} {
  set found {}
  foreach path [find_timing_paths -from [all_registers -clock_pins] -through $pins -path_delay max -corner slow \
                  -group_path_count 10000 -endpoint_path_count 1] {
    lappend found [clock_pin [get_property $path startpoint]] [clock_pin [get_property $path endpoint]]
  }
  return $found
}

# Issue pairs run from a top register into the bank, result pairs from
# the bank to a top register.
set pairs_of [dict create]
foreach bank $banks {
  set inputs  [get_pins $bank/* -filter "direction == input"]
  set outputs [get_pins $bank/* -filter "direction == output"]
  set inputs  [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(clk|scan_\w+(\[\d+\])?)$}]
  set outputs [lsearch -all -inline -not -regexp [lmap pin $outputs { get_full_name $pin }] {/scan_out}]
  dict set pairs_of $bank issue  [pairs [get_pins $inputs]]
  dict set pairs_of $bank result [pairs [get_pins $outputs]]
  foreach direction {issue result} {
    set count [expr {[llength [dict get $pairs_of $bank $direction]] / 2}]
    if {!$count} { give_up "no $direction register paths across the boundary of $bank" }
    puts "$bank $direction pairs $count"
  }
}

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
  set corner_worst 0.0
  set corner_pair ""
  set all_top  {}
  set all_bank {}

  foreach bank $banks {
    foreach direction {issue result} {
      set top_side  {}
      set bank_side {}
      set worst 0.0
      set worst_pair ""
      foreach {launch capture} [dict get $pairs_of $bank $direction] {
        foreach pin [list $launch $capture] {
          set name [get_full_name $pin]
          if {![dict exists $cache $name]} { dict set cache $name [arrival $pin $corner] }
        }
        set from [dict get $cache [get_full_name $launch]]
        set to   [dict get $cache [get_full_name $capture]]
        if {$direction eq "issue"} {
          lappend top_side $from
          lappend bank_side $to
        } else {
          lappend bank_side $from
          lappend top_side $to
        }
        if {abs($from - $to) > abs($worst) || $worst_pair eq ""} {
          set worst [expr {$from - $to}]
          set worst_pair "[get_full_name $launch] -> [get_full_name $capture]"
        }
      }

      lassign [spread $top_side] top_min top_max
      lassign [spread $bank_side] bank_min bank_max
      puts [format "%-4s %-7s %-6s top %.1f to %.1f ps, bank %.1f to %.1f ps, skew %+.1f ps, %s" \
              $corner $bank $direction $top_min $top_max $bank_min $bank_max $worst $worst_pair]
      puts [format "FIGURE boundary_skew_%s_%s_%s_ps %.1f" $bank $direction $corner [expr {abs($worst)}]]
      lappend all_top {*}$top_side
      lappend all_bank {*}$bank_side
      if {abs($worst) > abs($corner_worst)} {
        set corner_worst $worst
        set corner_pair $worst_pair
      }
    }
  }

  lassign [spread $all_top] top_min top_max
  lassign [spread $all_bank] bank_min bank_max
  puts [format "%-4s largest skew across the boundary %.1f ps (launch minus capture), %s" $corner $corner_worst $corner_pair]
  puts [format "FIGURE top_port_insertion_min_%s_ps %.1f" $corner $top_min]
  puts [format "FIGURE top_port_insertion_max_%s_ps %.1f" $corner $top_max]
  puts [format "FIGURE bank_port_insertion_min_%s_ps %.1f" $corner $bank_min]
  puts [format "FIGURE bank_port_insertion_max_%s_ps %.1f" $corner $bank_max]
  puts [format "FIGURE boundary_skew_%s_ps %.1f" $corner [expr {abs($corner_worst)}]]
  if {abs($corner_worst) > $limit} { incr failed }
}

if {$failed} {
  puts "skew across the boundary above $limit ps"
  puts FAIL
  exit 1
}
puts PASS

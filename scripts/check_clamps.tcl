# ----------------------------------------------------------------------
# check_clamps.tcl  Partition outputs drive their clamp gates alone
# ----------------------------------------------------------------------

# openroad -exit scripts/check_clamps.tcl, with DEF (a placed or routed
# top DEF) and BANK_LEF (the partition's abstract) in the environment.
# Exits 1 on any failed rule, and on a rule that can't be judged.

set def_file $::env(DEF)
set bank_lef $::env(BANK_LEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

# A clamp is a two-input AND gate whose other input carries the clamp
# enable of the design, and it stands within reach of its pin.
set bank_master   sf_bank
set clamp_masters {^AND2x[0-9]+_ASAP7_75t_(R|L|SL)$}
set clamp_reach   4.0

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
read_lef $bank_lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# What a clamp's enable input is made of: the nets found behind it
# through buffers, inverters and AND gates, each with its polarity. An
# AND gate may join the enable with other logic, since its output is
# still low whenever the enable is.
proc enable_roots {net {inverted 0} {gates 0} {steps 0}} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  set inputs [expr {$driver eq "" ? {} : [lmap pin [$driver getITerms] {
    expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
  }]}]
  incr steps
  if {$steps < 100 && [regexp {^(BUF|HB)} $master]} {
    return [enable_roots [lindex $inputs 0] $inverted $gates $steps]
  }
  if {$steps < 100 && [regexp {^INV} $master]} {
    return [enable_roots [lindex $inputs 0] [expr {!$inverted}] $gates $steps]
  }
  if {$gates < 4 && (([regexp {^AND} $master] && !$inverted) || ([regexp {^NAND} $master] && $inverted))} {
    set roots [list [list [$net getName] $inverted]]
    foreach input $inputs { lappend roots {*}[enable_roots $input 0 [expr {$gates + 1}] $steps] }
    return $roots
  }
  list [list [$net getName] $inverted]
}

set failures {}
proc fail {text} { lappend ::failures $text }

# ----------------------------------------------------------------------
# Partition outputs
# ----------------------------------------------------------------------

set banks   {}
set outputs 0
set clamps  0
set enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  lappend banks [$inst getName]
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }

  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] ne "OUTPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    incr outputs
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "$name is connected to no net"
      continue
    }

    set loads [lmap load [$net getITerms] { expr {$load eq $pin ? [continue] : $load} }]
    if {[llength [$net getBTerms]]} {
      fail "$name drives a port of the top"
    }
    if {[llength $loads] != 1} {
      set masters [lmap load $loads { [[$load getInst] getMaster] getName }]
      fail "$name drives [llength $loads] pins ([lrange $masters 0 3]), not one clamp input"
      continue
    }

    set load  [lindex $loads 0]
    set clamp [$load getInst]
    set master [[$clamp getMaster] getName]
    if {![regexp $clamp_masters $master]} {
      fail "$name drives [$clamp getName] ($master), which is no clamp gate"
      continue
    }
    incr clamps

    set others [lmap other [$clamp getITerms] {
      expr {$other ne $load && [$other isInputSignal] ? $other : [continue]}
    }]
    if {[llength $others] != 1 || [[lindex $others 0] getNet] eq "NULL"} {
      fail "$name: clamp [$clamp getName] has no enable input"
      continue
    }
    dict set enables $name [enable_roots [[lindex $others 0] getNet]]

    if {![$clamp isPlaced]} {
      fail "$name: clamp [$clamp getName] is not placed"
      continue
    }
    lassign [centre [$pin getBBox]] pin_x pin_y
    lassign [centre [$load getBBox]] clamp_x clamp_y
    set distance [um [expr {abs($pin_x - $clamp_x) + abs($pin_y - $clamp_y)}]]
    if {$distance > $clamp_reach} {
      fail "$name: clamp [$clamp getName] stands [format %.2f $distance] um from its pin, over $clamp_reach"
    }
  }
}

if {[llength $banks] != 4} { fail "found [llength $banks] instances of $bank_master, expected 4" }
if {$outputs == 0} { fail "no partition outputs found" }
# The clamp enable is the net behind the most clamps. Every clamp must
# have it behind its enable input, with the same polarity.
set counts {}
dict for {name roots} $enables {
  foreach root [lsort -unique $roots] { dict incr counts $root }
}
set enable ""
dict for {root count} $counts {
  if {$enable eq "" || $count > [dict get $counts $enable]} { set enable $root }
}
dict for {name roots} $enables {
  if {$enable ni $roots} { fail "$name: its clamp is not enabled from [lindex $enable 0]" }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts "read $def_file: banks $banks, $outputs partition outputs, $clamps clamps, enable [lindex $enable 0][expr {[lindex $enable 1] ? " (inverted)" : ""}]"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "CLAMPS FAIL: [llength $failures] faults"
  exit 1
}
puts "CLAMPS PASS"
exit 0

# ----------------------------------------------------------------------
# scan.tcl  Scan flop swap, test enable and chain stitching
# ----------------------------------------------------------------------

# The router has no scan commands, so the chains are made in the
# database. The kit's scan flop (SDFH) has QN only, like the DFFHQN that
# it replaces, so every chain inverts at each stage.

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  $bterm getNet
}

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------

proc scan_swap {enable_port} {
  set block  [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} { error "scan: no scan twin for [$master getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# ----------------------------------------------------------------------
# Clock gate test enable
# ----------------------------------------------------------------------

# Every clock gate must open in test mode, or its registers can't shift.
proc connect_test_enable {test_port} {
  set test [port_net $test_port]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $test} continue
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $test
    incr joined
  }
  puts "scan: $joined clock gates joined to $test_port"
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Flops are shared out by x into as many vertical strips as there are
# chains, with equal counts, and each strip is walked row band by row
# band, in alternate directions.
proc scan_stitch {chains {band_rows 8}} {
  set block [ord::get_db_block]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set band  [expr {$band_rows * $row_h}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set chain_count [llength $chains]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] in_port out_port
    set first [expr {$chain * $count / $chain_count}]
    set last  [expr {($chain + 1) * $count / $chain_count - 1}]

    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set level [expr {$y / $band}]
      set along [expr {$level % 2 ? -$x : $x}]
      lappend keyed [list $level $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set previous [port_net $in_port]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_out $out_port $previous
    puts "scan: chain $chain from $in_port to $out_port holds [llength $ordered] flops"
  }
}

# The RTL ties each scan output low, through a buffer or straight from a
# tie cell. The last flop takes the tie's place, and the tie goes once
# it drives nothing.
proc connect_scan_out {out_port last_net} {
  set block [ord::get_db_block]
  set net [port_net $out_port]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq ""} { error "scan: $out_port has no driver" }

  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    set tied 0
    foreach pin [$tie_net getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { error "scan: the buffer on $out_port is not driven by a tie" }
    $input disconnect
    $input connect $last_net
  } elseif {[string match TIE* $master]} {
    if {[llength [$net getITerms]] > 1} { error "scan: the tie on $out_port drives other pins too" }
    set tie_net "NULL"
    $driver disconnect
    odb::dbInst_destroy $inst
    set name [string map {[ _ ] ""} $out_port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] $name]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $net
  } else {
    error "scan: $out_port is driven by [$inst getName] ($master), not by a tie"
  }
  remove_idle_tie $tie_net
}

proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach pin [$net getITerms] { odb::dbInst_destroy [$pin getInst] }
  odb::dbNet_destroy $net
}

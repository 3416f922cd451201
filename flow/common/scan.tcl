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

# The clock port behind a flop's clock pin, through clock gates and
# buffers; before the tree is built these are the design's own.
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: no clock port behind [$flop getName]"
}

# A chain is {scan_in scan_out} or {scan_in scan_out clock}. The flops of
# a clock (all flops where no chain names one) are shared out by x into
# as many vertical strips as there are chains on it, with equal counts,
# and each strip is walked row band by row band, in alternate directions.
proc scan_stitch {chains {band_rows 8}} {
  set block [ord::get_db_block]
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  set band  [expr {$band_rows * $row_h}]

  set by_clock {}
  foreach chain $chains {
    dict lappend by_clock [lindex $chain 2] $chain
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [expr {[dict exists $by_clock ""] ? "" : [clock_port_of $inst]}]
    if {![dict exists $by_clock $clock]} { error "scan: no chain for the flops of $clock ([$inst getName])" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
  }

  dict for {clock clock_chains} $by_clock {
    set clock_flops [lsort -integer -index 0 [dict get $flops $clock]]
    set count [llength $clock_flops]
    set chain_count [llength $clock_chains]

    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [lindex $clock_chains $chain] in_port out_port
      set first [expr {$chain * $count / $chain_count}]
      set last  [expr {($chain + 1) * $count / $chain_count - 1}]

      set keyed {}
      foreach flop [lrange $clock_flops $first $last] {
        lassign $flop x y inst
        set level [expr {$y / $band}]
        set along [expr {$level % 2 ? -$x : $x}]
        lappend keyed [list $level $along $inst]
      }
      set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
      if {[info exists ::scan_order_by_gate] && $::scan_order_by_gate} {
        set ordered [group_by_clock_net $ordered]
      }
      set ordered [keep_synchronizer_off_end $ordered]

      set previous [port_net $in_port]
      foreach inst $ordered {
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
      puts "scan: chain from $in_port to $out_port holds [llength $ordered] flops[expr {$clock ne "" ? " of $clock" : ""}]"
    }
  }
}

# Flops behind one clock gate are clocked alike once the tree is built,
# while two gates' branches can differ by tens of ps. Each chain takes
# the flops of one gate in a row, the gates in the order in which the
# walk first meets them.
proc group_by_clock_net {ordered} {
  set groups {}
  foreach inst $ordered {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  concat {*}[dict values $groups]
}

# A chain that ended on the first stage of a synchronizer would make a
# second path into it, so the last flop that is not one goes to the end.
proc keep_synchronizer_off_end {ordered} {
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1_q* [[lindex $ordered $index] getName]]} {
      return [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }
  }
  return $ordered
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

# ----------------------------------------------------------------------
# check_place.tcl  Supply pins of a placed stage
# ----------------------------------------------------------------------

# The grid check follows shapes, so it passes a pin that no rule joined
# to its net. Every supply pin must be on a supply net of its own kind.
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    set kind [[$pin getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "open supply pin [$inst getName]/[[$pin getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  error "$open_pins supply pins are not on a supply net"
}

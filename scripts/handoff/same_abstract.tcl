# ----------------------------------------------------------------------
# same_abstract.tcl  Outline and pins of two abstracts compared
# ----------------------------------------------------------------------

# tclsh same_abstract.tcl REFERENCE.lef CANDIDATE.lef MACRO

proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

lassign $argv reference candidate macro
if {[llength $argv] != 3} { give_up "usage: same_abstract.tcl REFERENCE.lef CANDIDATE.lef MACRO" }

# Size, origin and class of the macro, and the direction, use and port
# shapes of each pin, as one text a pin
proc abstract_of {file macro} {
  if {![file readable $file]} { give_up "no file $file" }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set inside 0
  set pin ""
  set outline {}
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "MACRO $macro"} { set inside 1; continue }
    if {!$inside} continue
    if {$line eq "END $macro"} break
    if {$pin eq ""} {
      if {[regexp {^PIN\s+(\S+)} $line -> pin]} { dict set pins $pin {}; continue }
      if {[regexp {^(SIZE|ORIGIN|CLASS)\M} $line]} { lappend outline $line }
      continue
    }
    if {$line eq "END $pin"} { set pin ""; continue }
    dict lappend pins $pin [regsub -all {\s+} $line " "]
  }
  if {!$inside} { give_up "$file has no macro $macro" }
  if {![llength $outline] || ![dict size $pins]} { give_up "$file gives no outline or no pins of $macro" }
  list $outline $pins
}

lassign [abstract_of $reference $macro] reference_outline reference_pins
lassign [abstract_of $candidate $macro] candidate_outline candidate_pins

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set faults {}
if {$reference_outline ne $candidate_outline} {
  lappend faults "outline: [join $candidate_outline {, }] against [join $reference_outline {, }]"
}

set moved 0
set missing 0
dict for {name shapes} $reference_pins {
  if {![dict exists $candidate_pins $name]} {
    incr missing
    lappend faults "pin $name: missing"
  } elseif {[dict get $candidate_pins $name] ne $shapes} {
    incr moved
    lappend faults "pin $name: [join [dict get $candidate_pins $name] {, }] against [join $shapes {, }]"
  }
}
set extra 0
foreach name [dict keys $candidate_pins] {
  if {![dict exists $reference_pins $name]} {
    incr extra
    lappend faults "pin $name: not in the reference"
  }
}

puts "FIGURE abstract_pins [dict size $reference_pins]"
puts "FIGURE abstract_pins_changed $moved"
puts "FIGURE abstract_pins_missing $missing"
puts "FIGURE abstract_pins_extra $extra"
foreach fault [lrange $faults 0 19] { puts "FAIL $fault" }
if {[llength $faults]} {
  puts FAIL
  exit 1
}
puts "[file tail $candidate] has the outline and the [dict size $reference_pins] pins of [file tail $reference]"
puts PASS

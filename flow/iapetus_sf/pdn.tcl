# ----------------------------------------------------------------------
# pdn.tcl  Top power grid, VDD over the strip, VDD_SF over the banks
# ----------------------------------------------------------------------

# The partitions' own rail is VDD inside them and VDD_SF here.
add_global_connection -net VDD -inst_pattern {^(?!u_bank[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net $partition_supply -inst_pattern {^u_bank[0-3]$} -pin_pattern {^VDD$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power $partition_supply

# ----------------------------------------------------------------------
# Rails and lower straps
# ----------------------------------------------------------------------

# Rails, M5 and M6 follow the partition's grid, and M7 joins them to M8.
# All four stop at the partitions' edges, so in the channels they are on
# VDD, like the clamps and repeaters there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 10.8 -offset 2.0   -nets {VDD VSS}

# ----------------------------------------------------------------------
# Upper straps
# ----------------------------------------------------------------------

# M9 carries all three nets over the whole die. M8 carries VDD over the
# strip and the channel below it, and VDD_SF over the partitions, with
# VSS between them throughout. Each M9 strap joins only the M8 straps of
# its own net, so the rails meet nowhere and VSS is one net.

# M8 is 2.0 um wide at a 6 um pitch throughout, the widest the layer
# allows with 1 um to its neighbour over long runs. Each row of
# partitions has its own straps, which leaves the middle channel room
# for a VDD and VSS pair that joins its repeaters and clamps to M9.
set m8_pitch    6.0
set m8_width    2.0
set m8_spacing  1.0
set bank_straps [expr {int(($bank_h - 3 * $m8_width) / $m8_pitch)}]
foreach row_y [list $core_y0 $north_y] {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$row_y - $core_y0 + 2.0}] -number_of_straps $bank_straps -nets [list $partition_supply VSS]
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$north_y - $channel_h - $core_y0 + 2.5}] -number_of_straps 1 -nets {VDD VSS}

# The strip's straps go on from the northern partitions' at the same
# pitch up to the top of the core. A gap left there took pdngen's narrow
# repair straps, 60 nm apart, beside the snoop queue's M7 straps.
set strip_offset [expr {$north_y - $core_y0 + 2.0 + $bank_straps * $m8_pitch}]
set strip_straps [expr {int(($core_y1 - $core_y0 - $strip_offset - $m8_pitch / 2 - $m8_width) / $m8_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $strip_offset -number_of_straps $strip_straps -nets {VDD VSS}

# M9 repeats four times a bump pitch and is centred on the die like the
# bump array, so every pad has VDD_SF under its middle and two straps
# each of VDD and VSS. Three straps of 3.0 um with 1.16 um between them
# fill the 12.5 um repeat.
set m9_pitch [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 1.16 -pitch $m9_pitch \
  -offset [expr {fmod($centre_x - $core_x0, $m9_pitch)}] -nets [list $partition_supply VDD VSS]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen packs the cuts of wide straps closer than the DRC deck allows
# for stacked power vias from V5 up, so the pitch is set by hand.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# M7 drops from the M8 straps onto the partition's M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells [list $bank_master] -grid_over_boundary
set partition_pitch 10.8
if {[info exists partition_m7_pitch]} {
  set partition_pitch $partition_m7_pitch
}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.5 -pitch $partition_pitch -offset 2.0 \
  -nets [list $partition_supply VSS]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# ----------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------

# The macros bring their supply on M4 stripes. The core's M5 straps cross
# them only every 5.4 um, which left the attribute macros 17 mV below the
# cells around them, so each macro gets its own M5 straps at a fifth of
# that pitch, joined to the M4 stripes below and the M6 straps above.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo [list $macro_halo $bank_halo $macro_halo $bank_halo]
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6} -cut_pitch 0.078

# A faster grade draws more current through these small macros, which
# otherwise reach M8 only along M6 to the core's nearest M7 strap of
# their net, up to 10.8 um away. It may give them M7 straps of their own.
if {[info exists register_file_m7_pitch]} {
  add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.5 -pitch $register_file_m7_pitch -offset 0.3 \
    -nets {VDD VSS}
  add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid register_files -layers {M7 M8}
}

pdngen

# ----------------------------------------------------------------------
# picture.tcl  Layout picture of a stage, from its DEF
# ----------------------------------------------------------------------

# Run by openroad, which can't read the router's database.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}

# Abstracts of hardened blocks that the layout places
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

read_def $::env(DEF)

# Supply straps and fill would hide the cells.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE)

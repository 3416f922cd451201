# ----------------------------------------------------------------------
# clock.tcl  Top clock trees, with the partitions as timed sinks
# ----------------------------------------------------------------------

# The register files come off the tree and go back onto the register
# tree afterwards, each pin on a buffer of its own.
set sram_clocks {}
foreach pin $sram_clock_pins {
  dict set sram_clocks $pin [detach_sram_clocks $macro_masters $pin]
}

# The partitions' clock pins stay sinks. Their views give the insertion
# delay behind each pin, which the builder balances the top's registers
# against.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable

dict for {pin detached} $sram_clocks {
  attach_sram_clocks $detached $pin $sram_clock_buffer
}

# ----------------------------------------------------------------------
# clock.tcl  Bank partition clock tree
# ----------------------------------------------------------------------

set sram_clocks [detach_sram_clocks $sram_clock_masters $sram_clock_pin]

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable

attach_sram_clocks $sram_clocks $sram_clock_pin $sram_clock_buffer

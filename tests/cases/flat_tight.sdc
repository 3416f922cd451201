# ----------------------------------------------------------------------
# flat_tight.sdc  Top constraints with a clock too fast
# ----------------------------------------------------------------------

create_clock -name clk  -period 500  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

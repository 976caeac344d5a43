# Clock tree of the 1.0 GHz layouts, sourced by the tree stage (flow/cts.tcl)
# The tree builder makes every sink's place in the tree, the SRAMs' lead included.

# SRAM clocks ahead of the mean
# Each SRAM is clocked SRAM_CLOCK_LEAD ahead of the registers, which covers its
# 50 ps of input hold at every corner without delay cells. The tree builder
# makes that latency as skew and removes it from the pins.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
if {[llength $sram_clocks] != 20} {
  utl::error FLW 60 "[llength $sram_clocks] SRAM clock pins, expected 20"
}
set_clock_latency -$::env(SRAM_CLOCK_LEAD) $sram_clocks

clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(CTS_MAX_SKEW) {*}$::env(CTS_TOOL_ARGS)
unset_clock_latency $sram_clocks

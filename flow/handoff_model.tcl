# Timing model at one corner
source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)

# LIB_FILES holds this corner's libraries alone. With several corners loaded,
# every model would get the slow corner's clock-to-output.
open_stage $::env(HANDOFF_STAGE)
read_spef [file join $handoff $design.spef]
if {$::env(HANDOFF_PARASITICS) eq "extract"} {
  set ::clock_tree_built 1
}

# SDC_FILE is the functional mode without its port drivers. A driving cell on
# the clock port would count its delay into every arc of the model.
read_constraints

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $handoff ${design}_$corner.lib]

# Parasitics of the final layout, for the final timing and the hand-off
# This step runs in OpenROAD, whose extractor sign-off also uses: the router's
# own extraction read the slow corner's setup about 10 ps worse.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) final.def]

# The technology LEF gives the cuts no resistance here, so they take the
# platform's via values, as sign-off's extraction does.
set settings [open $::env(SET_RC_TCL)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) final.spef].partial
file rename -force [file join $::env(RESULTS_DIR) final.spef].partial [file join $::env(RESULTS_DIR) final.spef]

# Hand-off views of the routed block, one corner and one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PRC_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(PRC_VIEW_SPEF)
read_spef $spef

set mode $::env(PRC_VIEW_MODE)
set sdc $::env(PRC_FLOW_DIR)/constraints/prc_$mode.sdc
set kind $::env(PRC_VIEW_KIND)
set output $::env(PRC_VIEW_DIR)
file mkdir $output

# The SDC is read after the SPEF, since its port budgets count from the
# registers' mean clock arrival, and the SPEF is read again after it, since
# a load set after the parasitics is timed wrongly until they are read again.
# The flow leaves scan_en free for repair; the views take the modes as
# sign-off does, with scan_en held by case analysis.
proc read_constraints {file} {
  unset -nocomplain ::env(SCAN_EN_FREE)
  set ::clock_tree_built 1
  uplevel #0 [list source $file]
  read_spef $::spef
}

if {$kind eq "sdc"} {
  # Constraints as the block is timed
  read_constraints $sdc
  write_sdc -no_timestamp $output/prc_$mode.sdc
} else {
  # Timing model
  # write_timing_model counts the clock port's driving cell into every arc,
  # so the model is written from a copy of the SDC whose driving cell leaves
  # the clock out.
  set file [open $sdc]
  set text [read $file]
  close $file
  set count [regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
  if {$count == 0 || [regexp {set_driving_cell[^\n]*(\[all_inputs\]|clk_core)} $text]} {
    utl::error FLW 975 "Can't leave the clock out of the driving cells in $sdc."
  }
  set model_sdc $::env(OBJECTS_DIR)/views_$mode.sdc
  set file [open $model_sdc w]
  puts -nonewline $file $text
  close $file
  read_constraints $model_sdc

  set corner $::env(PRC_VIEW_CORNER)
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name prc_$corner -cell_name prc $output/prc_$corner.lib

  if {$kind eq "lib lef"} {
    write_abstract_lef -bloat_occupied_layers $output/prc.lef
  }
}

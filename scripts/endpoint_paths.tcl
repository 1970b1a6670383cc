source [file join [file dirname [info script]] .. flow common.tcl]

# a placed block with ideal clocks and estimated wires, or a finished one
# extracted behind its trees
read_libraries
read_db $::env(DB)
if {[info exists ::env(RCX_RULES)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(RC_SETTINGS)
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  read_sdc $::env(SDC)
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
}

# worst path of every failing endpoint
report_checks -path_delay $::env(CHECK) -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -format json > $::env(REPORT)
report_worst_slack -$::env(CHECK)
report_tns

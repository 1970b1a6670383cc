# parameters are NAME=VALUE words joined by commas, or - for none
lassign $argv kit_dir out_dir sdc threads parameters
set rtl_files [lrange $argv 5 end]
set top sepiolite_enc

set_thread_count $threads

# libraries: the slow corner sets the time unit, macros last
read_liberty $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro [split [string trim [read [open $kit_dir/macros.txt]]] "\n"] {
  read_liberty [glob $kit_dir/${macro}_*.lib]
  lappend macro_lefs $kit_dir/$macro.lef
}

# wires from the technology LEF, not the library's wire-load model
read_lef $kit_dir/sky130_fd_sc_hd.tlef
read_lef $kit_dir/sky130_fd_sc_hd_merged.lef
read_lef {*}$macro_lefs

# The scan swap in the layout replaces every plain flop, so synthesis must not
# take scan flops for their multiplexers. Probe and low-power cells follow the
# platform's list.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

set options {}
foreach parameter [split $parameters ,] {
  if {$parameter ne "-"} {
    lappend options -parameter $parameter
  }
}
read_rtl -top $top {*}$options {*}$rtl_files

# registers stay as written, so that signoff's register-by-register checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one group of cells for each module, for the counts by unit
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# scan_en reaches the clock gates unbuffered: the layout builds its tree from
# the port's loads, and a buffer pair here once hid 16 of them from it
set_dont_touch [get_nets scan_en]

# clock gates that are always enabled would otherwise be removed, and the
# revision's tie cells must stay one a bit for a metal-only change
foreach cell [get_cells -quiet -hierarchical *u_cell] {
  if {[get_property $cell ref_name] in {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__conb_1}} {
    set_dont_touch $cell
  }
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_worst_slack -max > $out_dir/slack.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v

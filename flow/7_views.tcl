source [file join [file dirname [info script]] common.tcl]

set backend_dir $::env(BACKEND_DIR)
set view_dir $backend_dir/views
set corner $::env(CORNER)
set mode $::env(MODE)
set name [expr {$mode eq "func" ? "" : "${mode}_"}]

# one corner a session
read_liberty $::env(LIB_[string toupper $corner])
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $backend_dir/6_final.odb

# each mode's view takes that mode's constraints without their input
# drivers, which would be counted into every arc of the model
set ::clock_tree_built 1
read_sdc $view_dir/${mode}_views.sdc
set_propagated_clock [all_clocks]

# the shift view reads the parasitics that the functional one extracted
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/sepiolite_enc_$corner.spef
}
read_spef $view_dir/sepiolite_enc_$corner.spef

set report $view_dir/$name$corner.timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
puts [exec head -n 4 $report]

write_timing_model -library_name sepiolite_enc_$name$corner $view_dir/sepiolite_enc_$name$corner.model.lib

# Clock-to-output arrivals at an ideal clock edge, with no derate and no
# outside load, to which the model's tables are shifted afterwards.
unset_timing_derate
set_input_transition 0 [get_ports {clk hk_clk}]
set_load 0 [all_outputs]
set out [open $view_dir/$name$corner.anchors w]
foreach clock {clk hk_clk} {
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -${edge}_to $port] 0]
        if {$path ne ""} {
          puts $out [format "%s %s %s %s %.6f" [get_name $port] $clock $edge $side [get_property $path arrival]]
        }
      }
    }
  }
}
close $out

# the libraries that the session timed with, for the view checks
set out [open $view_dir/$name$corner.libraries w]
foreach lib [get_libs *] {
  puts $out [get_name $lib]
}
close $out
if {$corner eq "typical" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sepiolite_enc.lef
}

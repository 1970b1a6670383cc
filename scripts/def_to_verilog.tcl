# files come from the environment, since the tool passes no script arguments
read_lef $::env(KIT_DIR)/sky130_fd_sc_hd.tlef
read_lef $::env(KIT_DIR)/sky130_fd_sc_hd_merged.lef
foreach macro [split [string trim [read [open $::env(KIT_DIR)/macros.txt]]] "\n"] {
  read_lef $::env(KIT_DIR)/$macro.lef
}
read_def $::env(DEF)
write_verilog $::env(NETLIST)

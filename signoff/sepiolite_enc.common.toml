# the idle clock gates, seen only through the design's own gate outputs, so
# this bench stays out of the netlist runs
[[extra_bench]]
top = "tb_clock_gating"
files = ["tb/models/sky130_fd_sc_hd__conb_1.v", "tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
         "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v", "tb/gating/gating_pkg.sv", "tb/gating/gate_probe.sv",
         "tb/gating/tb_clock_gating.sv"]
plusargs = [""]

# run-time LEF copies carry the antenna gate area that the kit's views lack
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views limit these pins to 0.04 ns, which no cell meets, and their tables end there. The SDC holds every pin to 0.75 ns, and the flow holds every SRAM input to 0.5 ns, the views' own default. At ss on the routed layout the address and mask pins reached 0.476 ns before the flow held them (run 18) and 0.300 ns after (run 19), and every SRAM input at most 0.331 ns, so the macros' timing at these pins is extrapolated to about eight times the tables' last slew."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# The interface ignores pixel bits 15:12, and no register holds write data
# above bit 5.
[[allow]]
what = "unread_input"
names = ["pix_tdata[12]", "pix_tdata[13]", "pix_tdata[14]", "pix_tdata[15]",
         "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits that the register and pixel interfaces define as ignored"

# crossings between clk and hk_clk, all inside the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.cfg_req", "u_reg_file.cfg_ack", "u_reg_file.cfg_want", "u_reg_file.stat_req", "u_reg_file.stat_ack"]
reason = "request, acknowledge and want levels, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.shadow", "u_reg_file.stat_held"]
reason = "the configuration shadow is copied behind the synchronized request, and the status snapshot is taken behind the synchronized acknowledge of its own request; neither is copied or captured for a request that was open when the core left reset"

# Shift mode is not searched for crossings, since it only shifts the chains,
# so the reset entry stands for the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hk_rst_n"]
modes = ["func"]
reason = "both resets are released through reset_sync"

# mode pins; the search takes scan_in as 0 and leaves the chains out, so no
# crossing starts at scan_in (run 93)
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held at 0 in functional use; in shift test_mode is held at 1 and scan_en switches only between shifts"

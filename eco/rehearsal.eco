# Rehearsal change on the 2.2 base: revision 0x03 in place of 0x05, and
# FRAME_ERR bit 15 becomes ERR_SEEN.
# Statements, one a line:
#   spare LABEL KIND near INSTANCE   the nearest unused spare of KIND to INSTANCE
#                                    (or to a spare taken above), known as LABEL
#   connect PIN pin INSTANCE/PIN     PIN joins the net that the other pin has in the base
#   connect PIN net NAME             PIN joins the new net NAME
# PIN is INSTANCE/PIN or LABEL/PIN, with names as the netlist writes them.
# Every pin not named keeps its net.

# revision bit 1 from LO to HI
connect u_reg_file.g_revision[1].u_tie.u_cell/HI pin u_reg_file.g_revision[1].u_tie.u_cell/LO
connect u_reg_file.g_revision[1].u_tie.u_cell/LO pin u_reg_file.g_revision[1].u_tie.u_cell/HI

# revision bit 2 from HI to LO
connect u_reg_file.g_revision[2].u_tie.u_cell/HI pin u_reg_file.g_revision[2].u_tie.u_cell/LO
connect u_reg_file.g_revision[2].u_tie.u_cell/LO pin u_reg_file.g_revision[2].u_tie.u_cell/HI

# err_seen <= err_seen | stat_frame_err[0], clocked and reset as the status handshake
spare flag dffr near u_reg_file.stat_ack$_DFFE_PP0P_
spare any_error nor2 near flag
spare next inv near flag

# The pixel receiver's error bit crosses the die to the register file, and a
# further branch to the gate above took that net's edge to 0.766 ns against
# 0.75 ns at ss (run 93), so a spare buffer beside its register relays it.
spare relay buf near u_pix_rx.stat_frame_err[0]$_DFFE_PP0P_
connect relay/A pin u_pix_rx.stat_frame_err[0]$_DFFE_PP0P_/Q
connect relay/X net u_reg_file.frame_err_relay

connect flag/CLK pin u_reg_file.stat_ack$_DFFE_PP0P_/CLK
connect flag/RESET_B pin u_reg_file.stat_ack$_DFFE_PP0P_/RESET_B
connect flag/D net u_reg_file.err_seen_next
connect flag/Q net u_reg_file.err_seen

connect any_error/A net u_reg_file.err_seen
connect any_error/B net u_reg_file.frame_err_relay
connect any_error/Y net u_reg_file.err_seen_none

connect next/A net u_reg_file.err_seen_none
connect next/Y net u_reg_file.err_seen_next

# the snapshot takes err_seen in place of stat_frame_err[15]
connect u_reg_file.stat_held[23]$_DFFE_PP_/D net u_reg_file.err_seen

# Release 2.1: revision 0x04 in place of 0x02, in metal only.
# Statements, one a line:
#   spare LABEL KIND near INSTANCE   the nearest unused spare of KIND to INSTANCE
#                                    (or to a spare taken above), known as LABEL
#   connect PIN pin INSTANCE/PIN     PIN joins the net that the other pin has in the base
#   connect PIN net NAME             PIN joins the new net NAME
# PIN is INSTANCE/PIN or LABEL/PIN, with names as the netlist writes them.
# Every pin not named keeps its net.

# revision bit 1 from HI to LO
connect u_reg_file.g_revision[1].u_tie.u_cell/HI pin u_reg_file.g_revision[1].u_tie.u_cell/LO
connect u_reg_file.g_revision[1].u_tie.u_cell/LO pin u_reg_file.g_revision[1].u_tie.u_cell/HI

# revision bit 2 from LO to HI
connect u_reg_file.g_revision[2].u_tie.u_cell/HI pin u_reg_file.g_revision[2].u_tie.u_cell/LO
connect u_reg_file.g_revision[2].u_tie.u_cell/LO pin u_reg_file.g_revision[2].u_tie.u_cell/HI

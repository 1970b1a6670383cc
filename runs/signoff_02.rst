Run 05: first whole sign-off
============================

The design of commit 161699e was synthesized (21,017 cells), placed,
routed and finished, and the whole sign-off ran on it in both modes at the
slow, typical and fast corners, in 23 minutes on eight cores.

::

    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    ERROR mutants      0 of 1 items passed
            error run: Yosys cannot read the RTL
    ERROR rtl          0 of 1 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sepiolite_enc
    figures: synth_cells=21017 setup_slack_ns=1.0148 hold_slack_ns=0.12731
    SIGNOFF FAIL sepiolite_enc (not signed off): 27 passed; failed: mutants, rtl, record

Twenty-seven checks passed, the layout checks among them: no router or
antenna violation, nothing from the kit's DRC deck, LVS clean with the two
SRAM macros as black boxes, and a static drop of 0.045%. Worst setup slack
was +1.01 ns at ss_100C_1v60 and worst hold slack +0.127 ns at
ff_n40C_1v95; both figures rest on the SRAMs' typical timing view with a
10% derate, so the SRAM paths are estimates.

The mutant and RTL checks could not read the RTL, because the design file
list lacked ``rtl/set_scan.sv``, which the set engine instantiates. The
file was added to the list (the project's design-file check catches the
omission, and was seen to). The record check had no recorded figures yet;
the next whole run records them.

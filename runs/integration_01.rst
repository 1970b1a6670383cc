Run 21: figures for the integration notes
=========================================

Commit 9ad0887 was built with ``make kit``, ``make synth THREADS=2`` and
``make final THREADS=2``, and the sign-off's power and drop analysis was run
alone on the result::

    signoff run signoff/sepiolite_enc.toml -j 2 --only power,ir --out build/signoff-ir

It reported 116.2 mW at tt_025C_1v80 and a static drop of 0.726 mV on VDD
(0.040%) and 0.812 mV on VSS (0.045%), estimates because the SRAMs'
power is the 6 mW budget. ``make integration-tables`` wrote the pin table
and the port constraint tables of the integration notes from the routed DEF
and the Liberty views. The scan chains held 862 flops in five chains, 861 in
three and 137 in the ``hk_clk`` chain.

The table generator was seen to fail on a DEF with one pin moved off the die
edge and on a document without its table markers.

The concurrent-request cases of the interface specification were counted
with a scratch monitor that wraps the unchanged top-level bench, in every
bench run of that commit; every run still passed. Three cases were met by no
run: a tile's first beat in the cycle a configuration copy lands, a register
request in the first ``hk_clk`` cycle after ``rst_n`` rises, and a reset of
either domain between a configuration request and the core's copy. Four
more were met but their outcome is not checked. The interface specification
lists them.

The run is on the design before the set engine's rework; its power, drop and
chain figures were not taken again on the later netlist.

Run 08: whole sign-off from a clean checkout
============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
47a60b2, from the memory set-up to the routed GDS and the whole sign-off,
and recorded the figures. The layout came out identical to run 05's (same
cell area, slack and wire length), so the flow repeats exactly.

::

    FAIL  rtl          5 of 6 items passed
            fail registers: 363 of 7009 registers' next states differ from
            the RTL: u_code_pack.cur_bit, u_code_pack.cur_end, ...
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL sepiolite_enc (not signed off): 28 passed; failed: rtl

Every register that differed reads the packer's event queue. The RTL wrote
the queue's slots through a variable index, so the comparison's reading of
the RTL turned the slots into a memory whose words it could not pair with
the netlist's flops, and everything read from them then differed. The
equivalence checker had proved the synthesized netlist equal to the RTL,
and sign-off's own equivalence check the final netlist equal to the
synthesized one, so the logic was not at fault. Each slot is now written
under its own select (commit 7df1a2b), which is the same logic with named
flops.

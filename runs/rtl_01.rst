Run 14: the RTL comparison without its register list
=====================================================

The sign-off's register-by-register RTL comparison was run alone
(``--only rtl``) on the layout of run 13, once with the ``[[retimed]]``
list taken out of the sign-off configuration and once with only the set
engine's ``u_quad.slot_check`` in it. Both runs failed the same way:

::

    FAIL  rtl          5 of 6 items passed, 330 s
            fail registers: 365 of 7011 registers' next states differ from the RTL:
              u_code_pack.cur_bit, u_code_pack.cur_end, u_code_pack.cur_head, ...
            note: 6 registers of the RTL have no partner: u_set_engine.u_quad.slot_check[2], ...
            note: 6 registers of the final netlist have no partner:
              u_set_engine.u_quad.slot_check[0][0], ...

The comparison reads the RTL's two-slot array of 3-bit counters in the
quad unit as six flat bits, while the netlist names them by slot and bit,
so those six are never paired; two bits of ``tb_tag_id`` are reported as
unmatched. Excusing the six counter bits left the 365 unchanged, so they
alone are not the cause of the report. The registers lie in the packer's
event queue and current event, the set engine's Q2 head and slots, its tile-buffer tags
and word registers, the significance list's counters, and the transform's
write port, channel flags and lifting outputs. By the synthesis register
report, synthesis kept every one of them under its own name with the same
polarity. That was checked for the 363 that the comparison's points file
lists as different (``u_code_pack.queue_read`` bit by bit); the file lists
no others apart from the unmatched and unpaired bits above.

The configuration in the repository was not changed. The equivalence
checker's proof of the synthesized netlist against the RTL stands, and
the cause of the comparison's report is still not found.

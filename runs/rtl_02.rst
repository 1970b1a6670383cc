Run 20: the RTL comparison pairs one-bit flag arrays in reverse
================================================================

The sign-off's register-by-register RTL comparison was run alone
(``--only rtl``) at commit bba2267 with the ``[[retimed]]`` list taken out
of the configuration. The layout of run 13 was not rebuilt, so the
comparison was given the synthesized netlist, linked into a database, as
its final netlist. The report matches run 14's, which counted 365 registers
on the layout:

::

    FAIL  rtl          5 of 6 items passed, 375 s
            fail registers: 363 of 7009 registers' next states differ from the RTL:
              u_code_pack.cur_bit, u_code_pack.cur_end, u_code_pack.cur_head, ...

Cause
-----

Each listed register holds or reads one of five arrays of one-bit flags: the
packer's ``queue_valid``, the transform's ``ch_valid`` and the Q2 unit's
``slot_filled``, ``slot_checked`` and ``slot_loaded``. The set engine's
tile-buffer registers and the significance list's ``pos_count`` and
``pos_read`` are there because they read the Q2 unit's request. All five
arrays are unpacked, declared with an ascending range (``[N]``, which is
``[0:N-1]``) and reset asynchronously. The comparison's SystemVerilog reader
keeps such an array as one vector with element 0 in its top bit, and the
failures fit a comparison that pairs element k of the RTL with element N-1-k
of the netlist. A next state that is the same when the elements are reversed
passes (see the reduced case). Synthesis names every element by its index,
as the language does. Registers that see the flags only through an OR of all
of them, such as the transform's ``post``, are not in the list.

Declared with a descending range (``[N-1:0]``), the same five arrays give
a synthesized netlist that is byte for byte the one of bba2267, and the
comparison then proves every register:

::

    PASS  rtl          6 of 6 items passed, 113 s
            note: compared only with scan_en = 0

The equivalence checker proved that netlist equal to the changed RTL, and
the top-level bench (11 runs) and the unit benches of the coder (12 runs),
the transform (3 lane counts) and the set engine (7 runs) passed on it in
Verilator.

Reduced case
------------

Ten flags rotated by one place, with an output that nothing drives
(``spare``), fail in the same way:

.. code-block:: systemverilog

    module rotate (
      input  logic clk,
      input  logic rst_n,
      input  logic step,
      input  logic first,
      output logic out_a,
      output logic out_b,
      output logic spare
    );

      logic valid [10];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int k = 0; k < 10; k++) begin
            valid[k] <= 1'b0;
          end
        end else if (step) begin
          for (int k = 0; k < 10; k++) begin
            valid[k] <= valid[(k+1)%10] ^ first;
          end
        end
      end

      assign out_a = valid[0] | valid[9];
      assign out_b = valid[4] & valid[5];

    endmodule

::

    FAIL  rtl          4 of 5 items passed, 4 s
            fail registers: 10 of 10 registers' next states differ from the RTL:
              valid[0], valid[1], valid[2], valid[3], valid[4] and 5 more

One change at a time decides it as the table shows. A depth that is not a
power of two, size casts, a variable index and reads past the end of the
array (guarded to read 0 or not) changed nothing when varied in the small
cases. SRAM read data is not needed for the fault either, and the block passes
with all of these in place once the declarations change. A queue of eight
flags read at its read pointer, like the packer's, fails with its pointer
listed whole, as ``u_code_pack.queue_read`` is.

.. list-table::
   :header-rows: 1

   * - Change to the reduced case
     - RTL comparison
   * - none
     - fails, 10 of 10 registers
   * - ``logic [9:0] valid``
     - passes
   * - ``logic valid [9:0]``
     - passes
   * - next state ``valid[9-k] ^ first``, which is the same when reversed
     - passes
   * - no reset, or a synchronous one
     - passes
   * - the spare output driven
     - passes
   * - 7, 8, 12 or 16 flags
     - fails
   * - 2 to 6 flags
     - passes

Descending declarations
-----------------------

The set engine's rework added many more ascending arrays, two-dimensional
ones (``tb_tag_id [2][3]``) and arrays inside generate blocks
(``g_front[0].u_quad.slot_busy``) among them. A whole sign-off at 8e0ee8b
reported 364 registers that differ, 506 on each side that the comparison
could not pair (``u_set_engine.u_dq.queue[159]``,
``u_set_engine.tb_tag_id[0][0]``, ``u_qbig.stored``) and 2,000 more whose
next states it could not match because they read those.

At d64810b every unpacked dimension in the RTL is declared descending
(``[N-1:0]``). The pyramid builder's ``read_valid [3:1]`` was descending
already and is unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - Declarations changed
     - Of them ports
   * - ``set_engine.sv``
     - 88 (5 of them two-dimensional)
     - 0
   * - ``xform_ctrl.sv``
     - 19
     - 0
   * - ``set_upper.sv``
     - 16 (3 two-dimensional)
     - 13
   * - ``set_qbig.sv``
     - 15 (2 of them localparams)
     - 4
   * - ``set_quad.sv``
     - 13 (3 two-dimensional)
     - 0
   * - ``arith_coder.sv``
     - 11
     - 0
   * - ``code_pack.sv``
     - 8
     - 0
   * - ``set_lsp.sv``
     - 7
     - 0
   * - ``set_q2.sv``, ``set_walker.sv``
     - 6 each
     - 0
   * - ``pix_rx.sv``
     - 5
     - 0
   * - ``out_fifo.sv``, ``set_dq.sv``
     - 3 each
     - 0
   * - ``lift_pipe.sv``, ``pyr_build.sv``
     - 1 each
     - 0
   * - total
     - 202 declarations, 213 dimensions
     - 17

The RTL was first searched for every construct whose meaning depends on the
direction: assignment patterns, streaming and casts of unpacked arrays,
``$left`` and the other range functions, ``foreach``, array methods, slices,
and whole-array assignments and comparisons. Only the large-set unit's
queue sizes needed more than the declaration. A positional assignment
pattern fills from the left, so ``SLOTS`` and ``WORDS`` are now written
``'{4, 8, 8}`` and ``'{4, 16, 64}`` to keep 8, 8 and 4 slots for Q4, Q8 and
Q16. The only whole-array uses are port connections from the set engine to
its upper-pyramid and large-set units, and both sides of each changed
together.

The synthesized netlists of the two commits are not byte-identical:

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ns)
   * - 8e0ee8b
     - 25,219
     - 8,311
     - 2,254,684.9
     - +0.32
   * - d64810b
     - 25,143
     - 8,311
     - 2,254,607.4
     - +0.30

Both hold the same 8,326 storage cells under the same instance names.
Synthesis names the elements of a one-dimensional array by index, but it
flattens the inner dimension of a two-dimensional array (the quad units'
``slot_idx``, ``slot_pixels`` and ``slot_psig``, the upper pyramid's
``nodes4``, ``nodes8`` and ``nodes16``) and an unpacked output port that a
register drives (the upper pyramid's ``sig4``, ``sig8`` and ``sig16``) into
one vector and names each register by its bit in that vector. Element 0
was at the top of that vector and is now at the bottom, so 1,736 registers
change names within their own arrays. Compared by name, the equivalence
checker reports 2,185 points that differ. With the old netlist's register
names permuted in the same way, it proved the two netlists equal register
by register from the first frame. The cell counts differ because synthesis
meets the same logic with its bits in another order. The checker also proved the
new netlist equal to the RTL of d64810b (``make equiv``).

On d64810b the benches pass:

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
   * - Top-level bench in Verilator (``make bench-verilator``)
     - 12 of 12 runs pass
   * - Top-level bench in the simulator (``make bench``)
     - 12 of 12 runs pass
   * - Set engine (``make unit-set-engine``)
     - 10 of 10 runs pass
   * - Coder (``make unit-coder``)
     - 12 of 12 runs pass
   * - Transform (``make unit-xform``)
     - passes at 2, 3 and 4 lanes
   * - Four-state reset check (``make xcheck``)
     - passes, 200 cycles with every control output known
   * - Clock gating (``make bench-gating``)
     - passes
   * - Design description (``make check-design``)
     - 0 problems

The comparison was run alone on the synthesized netlist of d64810b, linked
into a database as the final netlist, with the sign-off configuration
otherwise as committed:

::

    PASS  rtl          6 of 6 items passed, 101 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
            note: nothing fails under the pending row sepiolite_enc:rtl:registers in signoff 1.6d: remove the row if its fault is mended

It proved 8,316 of 8,316 registers' next states, clocks and resets, 68 of
68 outputs and 547 of 547 macro inputs equal to the RTL. No register was
left unpaired.

Outcome
-------

The ascending RTL was unambiguous and synthesis read it correctly, so the
report was a fault of the sign-off tool and not of the design. Whether the
comparison shows the fault depends on unrelated parts of the design, as the
reduced case and the narrowing down above found. Every unpacked array in
the RTL is now declared with a descending range, so an element's index and
its position agree in every reading, and the comparison passes on the
synthesized netlist with ``[[retimed]]`` removed from the sign-off
configuration, because no register was moved. New unpacked arrays must be
declared the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Netlist
     - RTL comparison
   * - 14
     - 89f1f8c, list taken out
     - layout of run 13
     - 365 registers differ
   * - 20
     - bba2267, list taken out
     - synthesized
     - 363 of 7009 registers differ, 375 s
   * - 20
     - bba2267 with the packer's and the transform's arrays declared
       ``[N-1:0]``
     - synthesized, identical to the one above
     - 124 of 7011 registers differ, all in the set engine, 688 s
   * - 20
     - bba2267 with the five arrays declared ``[N-1:0]``
     - synthesized, identical to the one above
     - passes, 6 of 6 items, 113 s
   * - whole sign-off, run 24
     - a301f58
     - layout
     - 364 registers differ, 506 unpaired on each side, 2,000 unmatched
   * - descending declarations
     - d64810b, every array declared ``[N-1:0]``
     - synthesized
     - passes, 6 of 6 items, 101 s

Not checked
-----------

The comparisons of run 20 and the one of d64810b used the synthesized
netlist, without scan. No layout or whole sign-off was run on d64810b, so
``make equiv-placed`` was not run either. The comparison shows the fault
only in some designs. In the small cases that takes an undriven net and at
least seven flags. In the block the transform fails only with the pyramid builder
and its clock gate present, and what exposes the fault there was not
narrowed down further. The benches of run 20's five changed arrays were run
in Verilator alone, not in the simulator.

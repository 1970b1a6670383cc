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

Outcome
-------

The RTL is unambiguous and synthesis reads it correctly, so the report is a
fault of the sign-off tool and not of the design. The RTL is left as it is,
and ``[[retimed]]`` is removed from the sign-off configuration because no
register was moved. With it gone the ``rtl`` check fails on the 363
registers. That failure stands in the pending list as a ``tool:`` item, with
the equivalence checker's proofs of the synthesized and the placed netlist
against the RTL (``make equiv``, ``make equiv-placed``) standing in. The
descending declarations above avoid the fault if the team prefers a clean
comparison to a pending item.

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

Not checked
-----------

The comparisons of run 20 used the synthesized netlist, without scan,
and no whole sign-off was run. The comparison shows the fault only in some
designs. In the small cases that takes an undriven net and at least seven
flags. In the block the transform fails only with the pyramid builder and
its clock gate present, and what exposes the fault there was not narrowed
down further. The benches of the changed RTL were run in Verilator
alone, not in the simulator.

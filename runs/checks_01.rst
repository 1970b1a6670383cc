Run 15: own checks on bad inputs
================================

The clock gating bench, the floorplan and scan check, the scan shift
simulation and the four-state reset check were each run on the design of
commit bba2267 and on bad inputs. The bad inputs were copies of RTL
files, of the placed DEF and of the placed netlist, made outside the
repository and never committed. The layout inputs came from
``make place THREADS=2`` on bba2267, whose synthesis gave 21,027 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on the bad input
     - Result on bba2267
   * - clock gating bench, a gate runs in traffic
     - column lane 3's gate enable tied to 0
     - ``column lane 3 clock never ran during traffic``
     - BENCH PASS
   * - clock gating bench, receiver runs when idle
     - receiver's gate closed when no beat is in hand
     - ``pixel receiver clock ran 0 edges in 2000 idle cycles``
     - BENCH PASS
   * - clock gating bench, idle gates stopped
     - run 11 (``mutants_01``)
     - failed and named the unit
     - BENCH PASS
   * - floorplan and scan check
     - a macro turned, a pin moved, a chain link cut
     - ``FAIL macro placement``, ``FAIL pins``, ``FAIL scan chains``
     - 15 passed, 0 failed
   * - scan shift simulation
     - run 07 (``scan_01``), and here a cut link and two exchanged outputs
     - ``SCAN SHIFT FAIL: 30 errors``, ``SCAN SHIFT FAIL: 785 errors``
     - SCAN SHIFT PASS
   * - four-state reset check
     - run 03 (``bench_01``), and here ``code_tlast`` without reset and
       resets never asserted
     - ``XCHECK FAIL: 200 of 200 cycles had an unknown control output``
     - XCHECK PASS

Clock gating bench
------------------

The bench's checks that a gate runs during traffic and that the pixel
receiver's clock runs when idle had not been seen to fail. Each was given
its own copy of the RTL:

* In ``rtl/xform_ctrl.sv`` column lane 3's enable was tied low
  (``.enable ((l == 3) ? 1'b0 : post)``). The lane's output then never
  changes, but both records still come out with 41 words, so the bench
  reaches its clock check.
* In ``rtl/pix_rx.sv`` the gate enable ``run | start_ok`` was ANDed with
  ``pix_tvalid | in_valid | in_tile | (held != 2'd0) | px_valid | px_abort``,
  so that the gate closes once no beat is in hand.

``make bench-gating`` ran in each copy and on bba2267. The lane copy
ended with:

::

    fault: column lane 3 clock never ran during traffic
    BENCH FAIL: column lane 3 clock never ran during traffic
    gating             FAIL     0.480 s  (build/bench/gating/run.log)

and the receiver copy with:

::

    fault: pixel receiver clock ran 0 edges in 2000 idle cycles
    BENCH FAIL: pixel receiver clock ran 0 edges in 2000 idle cycles
    gating             FAIL     0.447 s  (build/bench/gating/run.log)

``make bench-gating-verilator`` printed the same fault lines on both copies
and passed on bba2267. Its binaries were built with two jobs instead of the
target's four, with the target's command otherwise unchanged. The rising
edges of the two clocks concerned:

.. list-table::
   :header-rows: 1

   * - Gated clock
     - bba2267, traffic / idle
     - Lane 3 tied low
     - Receiver gated when idle
   * - column lane 3
     - 1,364 / 0
     - 0 / 0
     - 1,364 / 0
   * - pixel receiver
     - 4,304 / 2,000
     - 4,389 / 2,000
     - 2,735 / 0

The check that an idle gate stays stopped failed in run 11 on copies with a
column lane's test enable tied high and the packer's queue term forced
high, and on mutants 14 and 19, so it was not planted again.

Floorplan and scan check
------------------------

Neither the run records nor the history show this check failing. Three
copies of ``build/layout/3_place.def`` were made, each with one change that
leaves the outline and the flow settings alone:

* ``u_py.u_macro`` placed in orientation S instead of N,
* ``pix_tvalid`` moved from the west edge at (0.40, 570.18) um to the east
  edge at (3147.84, 570.18) um,
* the ``SCD`` pin of ``u_set_engine.u_q2.read_ptr[1]`` taken off net
  ``_0002_``, which cuts chain 6.

Each copy was checked with the command of ``make check-floorplan``
(``python3 scripts/check_floorplan.py --def COPY --settings flow/settings.tcl
--lef ...``). Every run exited with status 1, and the items that failed
were:

::

    FAIL macro placement: u_py faces S, not N
    14 passed, 1 failed

    FAIL pins: pix_tvalid at (3147.84, 570.18) on the east side
    14 passed, 1 failed

    FAIL scan chains: chain 6 ends at None, not scan_out[6]; 841 scan flops in no chain, such as u_arith_coder.credit[0]$_DFFE_PP_
    FAIL scan balance: clk chains hold 21 to 862 flops (within 5%)
    13 passed, 2 failed

``make check-floorplan`` on bba2267 passed all 15 items, with chains of 862
or 861 flops and 137 in the ``hk_clk`` chain.

Scan shift simulation
---------------------

Run 07 already saw this check fail with ``test_mode`` held at 0, with one
link cut and with a chain length changed in the stitching log. Here it ran
on the placed netlist (``build/eq/placed/sepiolite_enc.v``), since the
routed netlist was not built. The same cut as in the DEF above was made by
tying the flop's ``SCD`` to 0, and in a second copy the port buffers of
``scan_out[0]`` and ``scan_out[8]`` had their inputs exchanged. The command
was ``make scan-shift SCAN_NETLIST=COPY BACKEND_DIR=SCRATCH``, with the
simulator held to two threads through ``SIM_GATES``. The cut link gave:

::

    scan shift: chain 6 forks or breaks after \u_set_engine.u_dq.stat_set_latency[1]$_DFFE_PP0P_: it reaches nothing
    scan shift: chain 6: 0 flops traced, 862 stitched
    SCAN chain 6 cycle 868: scan_out 0, expected 1
    SCAN SHIFT FAIL: 30 errors

and the exchanged outputs:

::

    scan shift: chain 0 ends at scan_out[8]
    scan shift: chain 8 ends at scan_out[0]
    SCAN chain 8 cycle 136: scan_out x, expected 0
    SCAN SHIFT FAIL: 785 errors

On the placed netlist of bba2267 all nine chains traced to the stitched
lengths and the run ended with ``SCAN SHIFT PASS``.

Four-state reset check
----------------------

The check failed on its first run (run 03) because ``code_tlast`` had no
reset, and commit 49a48c4 notes that it fails when the resets are never
asserted. Both were repeated. A copy of the current ``rtl/out_fifo.sv``
whose reset branch holds ``code_tlast`` instead of clearing it gave, with
``make xcheck``:

::

    unknown control output at 612: pix_tready=0 code_tvalid=0 code_tlast=x reg_ack=0 reg_rdata=00000000 scan_out=000000000
    XCHECK FAIL: 200 of 200 cycles had an unknown control output

and bba2267 with the resets left high (``make xcheck XCHECK_ARGS=+no_reset``)
gave:

::

    unknown control output at 420: pix_tready=x code_tvalid=x code_tlast=x reg_ack=0 reg_rdata=00000000 scan_out=000000000
    XCHECK FAIL: 200 of 200 cycles had an unknown control output

Without the plusarg, bba2267 gave ``XCHECK PASS: 200 cycles with every
control output known``. The simulator's thread options were added to
``XCHECK_ARGS`` in all three runs.

Not checked
-----------

The scan shift simulation was not run on a routed netlist here, and the
clock gating bench's two new bad inputs were not run on the flattened
design of the mutant draw. The synthesis count of 21,027 cells differs
from the 21,017 of run 13 on the same RTL, and the difference was not
looked into.

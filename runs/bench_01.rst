Run 03: first top-level bench on the whole RTL
==============================================

The top-level bench, written from the interface specification, ran on the
integrated RTL for the first time. Three of its eleven runs failed, and the
four-state reset check failed once before it:

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause and fix
   * - reset check
     - ``code_tlast`` unknown after reset
     - the output register's last flag had no reset; it now resets to 0
   * - ``config``
     - a tile coded with the configuration of the cycle in which it started
     - a first beat held while no tile buffer was free took its settings
       late; the receiver now carries the settings of the transfer cycle
       with each held beat
   * - ``core_reset``
     - the first tile after a core reset coded with a value overwritten
       during the reset
     - a transfer still open from before the reset delivered its frozen
       shadow; the core now answers such a transfer without copying it, and
       its want level draws a fresh one
   * - ``hk_reset``
     - a first beat taken right after a tile's last beat while ``ENABLE``
       was 0
     - the registered ready allows this; the interface specification now
       says so, and the bench follows it

After the fixes all eleven runs pass in 2.6 s. The workload prints
``FIGURE tile_cycles 4014`` and ``FIGURE set_test_cycles 4``.

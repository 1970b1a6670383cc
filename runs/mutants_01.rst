Run 06: first mutant draw
=========================

The sign-off's mutant check drew 30 mutants over all modules and 20 in
control logic. The first draw passed its bars with six survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - What it changes
     - Test now
   * - 2
     - ``tile_state == T_DONE`` stuck at 0 in the set engine's early start
     - the next tile never starts early: 2 to 4 idle coder cycles at each
       tile switch
     - top-level bench (``workload``, ``extremes``): a tile's coding time
       against its decision count
   * - 101
     - ``check_active && check_known`` stuck at 1 in the quad unit's
       tile-buffer request
     - spurious tile-buffer reads take slots from the read-ahead: a few
       cycles more a tile
     - the same top-level check (``config``, ``extremes``, ``registers``)
   * - 95
     - bit 1 of the Q4 count stuck at 0 where the Q4 step starts
     - two Q4 entries go untested in a plane that starts with Q2 empty;
       no case tile reaches that state
     - set engine unit bench, directed tile with one significant 4x4 block
       in HH1 (458 wrong decisions)
   * - 14
     - a packer queue-valid bit stuck at 1 in its clock-gate enable
     - nothing observable: every flop behind the gate loads only under a
       term of the enable, so the open gate only costs power
     - none possible
   * - 19
     - column lane 0's clock-gate test enable stuck at 1
     - nothing observable: the lane's window is refilled before any output
       is used, so only power is lost
     - none possible
   * - 91
     - ``draining`` stuck at 0 in the early start
     - nothing observable: the take that allows an early start also clears
       the flag
     - none possible

The next draw, with the new checks, caught 28 of 30 and 18 of 20
(4 proved equivalent); 14, 19, 91 and 95 survive there, 95 because the
sign-off runs only the top-level bench. The timing bounds are the design's
measured figures with margins of one cycle to 5%, so a later change of the
schedule must measure them again.

A later tile of the reference model's cases, ``full_block`` (one 4x4 block
of HH1 whose 16 coefficients are all significant at the top plane, so that
every later plane starts with Q2 empty), now runs in the top-level bench's
``extremes`` run. With it the sign-off catches survivor 95: its record of
that tile shows 318 decisions where 336 are expected. Three survivors
remain, 14, 19 and 91, which change nothing observable.

The specification now states which gated clocks stop once the block is
idle, and a second bench of the same design, ``tb_clock_gating``, checks
it. It sends two tiles, waits for both records, and then counts the rising
edges of every unit's gated clock over 2,000 idle cycles through a probe
bound to each gate cell, so that it also runs on the flattened design that
the mutant draw simulates. Every gate named in the specification must have
run during traffic and stay stopped in the idle window, and the pixel
receiver's clock must run in every idle cycle. The sign-off lists it as an
extra bench, which counts for coverage and mutants but not for the netlist
runs. Before it joined the draw, it was run on copies of the RTL with a
column lane's test enable tied high and with the packer's queue term forced
high, and on the flattened design with mutants 14 and 19: each time it
failed and named the unit. Its other checks (each gate runs during
traffic, the receiver's clock runs when idle) have not been seen to fail.

With it (run 11, ``--only bench,coverage,mutants`` on the working tree of
commit 1c36e0a with the new bench), the draw caught 30 of 30 over all
modules and 19 of 20 in control logic, 4 proved equivalent. Mutant 91
alone survives. It drops ``!draining`` from the early-start condition, and
the condition also requires ``first_taken``, which is set only once the
new tile's first decision has been taken. That decision leaves the queue
after the old tile's last, whose take clears ``draining`` in the same
cycle, so the two are never 1 together. This is an argument read from the
RTL, not a proof; the sign-off's own proof did not decide it.

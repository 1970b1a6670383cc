Run 32: hand-overs close to the end of the tile ahead, and the bands pattern at the cap
=======================================================================================

The decision schedule bounds two cases by analysis only. A half handed
over less than 13 cycles before the end of the tile ahead is armed first,
and one handed over 13 to 21 cycles before it while the back's front holds
the pyramid port can launch up to 8 cycles late (findings 15 and 17 of the
review table). The ``bands`` tile, far below the cap, left the coder idle
for two cycles, and no tile had shown whether that happens at the cap.
Three plans were added to the set engine's unit bench. A lead of L means
that L decisions of the tile ahead are left when ``half_coder`` rises, as in
the plan ``lead``.

``handover`` hands over capped tiles 0 to 21 decisions before the end of a
capped tile ahead, and every other capped case at 13. It passes. A lead of
13 or more gives 4,096 cycles. A shorter lead delays the first take by 13
less the lead, with no idle cycle after it. No capped tile's front reads
the pyramid near its end (its last read comes 1,254 to 3,383 cycles before
the cap), because a front reads the pyramid only for a 4x4 set's first
split.

``handover_busy`` puts each lead after a ``noise`` tile stopped at its
budget inside the eight pyramid reads in a row that its front makes after
decision 912. The stops and capped cases are the costliest that a sweep of
twelve stop positions and eleven capped cases found. It fails::

    HANDOVER tile case         plane  lead reads refused launch first delay  idle  total  port
    HANDOVER   13 coarse3      p00     6     6       4      7     8     7     1   4104  ................##xxxx
    HANDOVER   27 sparse       p00    13     8       8      0     1     0     4   4100  ...........axxxxxxxxa.
    HANDOVER   29 smooth3      p00    14     8       8      4     5     4     0   4100  ..........xxxxxxxxaa..

.. list-table:: Plan ``handover_busy``, worst case at each lead
   :header-rows: 1

   * - Lead
     - 0
     - 5
     - 6 to 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18 to 21
   * - Cycles from the end of the tile ahead
     - 4,109
     - 4,104
     - 4,104
     - 4,102
     - 4,101
     - 4,100
     - 4,100
     - 4,099
     - 4,098
     - 4,097
     - 4,096
   * - Idle cycles after the first take
     - 0
     - 0
     - 1 to 3
     - 4
     - 4
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0

The 8-cycle case of finding 15 was not reproduced. The back's front holds
the port for at most eight cycles in a row (four quads fill its quad unit),
and the armed front would have had its first child about four cycles before
its 10-cycle wait ends, so eight refused cycles cost four. This is a sweep,
not a proof of the bound. At leads of 6 to 13 the tile has idle cycles
after its first take, which the decision schedule says cannot happen. The
case needs a budget stop inside a burst of pyramid reads, so it does not
arise among tiles at the cap sent back to back.

``bands`` runs ``bands_capped``, a tile of the ``bands`` pattern (few
coefficients in the level 1 and 2 bands) grown by the case generator until
it reaches the cap at lowest plane 0. It fails. The tile takes 4,098 cycles
from the end of the tile ahead at leads of 13 and 21 and when handed over
early. Its two idle cycles come after 548 and 868 decisions, while a quad
waits for its reads in the ``Q4`` step, so the octave walk is not their
cause. With the coder stalled in 30% of cycles it takes 4,096. The
original ``bands`` tile has six idle cycles in this bench, two of them in
the octave walk, where earlier records counted two.

Both failing plans stay in the unit bench. They are listed in
``signoff/pending``, and the unit bench target counts a listed plan that
fails as a listed miss and fails when a listed plan passes. Each new check
was seen to fail on a planted fault: an arming wait of 11 cycles fails
``handover`` at a lead of 13, and one of 3 gives idle cycles after the
first take.

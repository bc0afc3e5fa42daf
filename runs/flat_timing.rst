Flat timing of the routed levels
================================

``make flat-timing`` timed the whole hierarchy flat in OpenSTA from the sign-off outputs of the three levels: the slice's passing run, the update partition's run after its ECO, and the top's run after its first ECO. Each slice copy got the slice's parasitics by ``read_spef -path``. The table is in ``runs/flat_timing.txt``.

.. code-block:: text

   Corner Mode     Setup (ps)       TNS (ps)    Hold (ps)       TNS (ps) Core skew (ps)        No RC  Result
   SS     func           -2.6           -2.6         -5.1           -5.1          242.1         1959  FAIL
   FF     func          220.1            0.0         -3.4          -18.4          156.4         1959  FAIL

The check fails on three counts.

- Setup misses by 2.6 ps and hold by 5.1 ps at SS and 3.4 ps at FF, where each level alone passes. Flat timing reads a block's paths a few ps worse than the block's own run, and the slice was closed with +0.5 ps of hold.
- The core skew, taken as the spread of the ``clk`` latency over every register and SRAM of every level, is 242.1 ps at SS, from 448.9 ps at ``u_slice1/lane_4[120]`` to 691.0 ps at ``u_slice3/lane_4[184]``. Most of it lies inside a slice, whose own tree spreads its registers over about 190 ps between the gated and ungated branches. The partitions' mean arrivals sit within 50 ps of the top's, so the levels are balanced against each other, but the slice's tree must be rebuilt to meet 100 ps.
- 1,959 of 155,215 drivers have no parasitics, more than the 1% that the check allows. They were not traced to their nets in this run.

Not checked: the top's second ECO, which repairs slew, was not through sign-off when this ran, so it is not in these figures.

Eleventh pass: one make signoff from a clean checkout
=====================================================

This run is the first whole ``make -k -j2 signoff SIGNOFF_FLAGS="-j 4"`` call
from a fresh clone of ``a441a8d`` with an empty build folder. Its partition
gave SIGNOFF PASS. Its top was stopped in detailed routing, once the top of
the same flow, built from synthesis in a second checkout (run tenth_pass, at
``ee1a61a``, which differs from ``a441a8d`` only in run records), had failed
sign-off. Both tops were built from the same inputs at the same thread count,
so the stopped one would have repeated the failure. The project's own checks
were not reached in this run.

Partition
---------

The partition flow took about 1 h 30 min at seven threads, and its sign-off
4,067 s at ``-j 4`` beside the top's flow. The lock and record checks were
judged here, against the locked limits and the committed
``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 210 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cmp_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, fault

Its figures are run tenth_pass's: setup +10.8 ps at SS, hold +5.8 ps at FF
in ``func`` and +8.0 ps in ``shift``, 5,661 um2 of cells, 5.12 mW. The final
netlist, the three Liberty views and the latency file are byte for byte those
of run tenth_pass's partition; the database and GDS files differ and were not
compared further.

Not checked
-----------

The top's sign-off, the own checks at both levels and the hand-off views were
not reached. The top of the committed flow as changed after this run is
recorded in ``twelfth_pass.rst``.

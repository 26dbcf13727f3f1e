Fourteenth pass: the clean run stopped in the partition's repair
=================================================================

This run was the whole ``make -k -j2 signoff SIGNOFF_FLAGS="-j 4 --record"``
call from a clean checkout of ``6da9c26``, with an empty build folder, on a
newly installed machine. It was meant to sign off the top of the clock trim
(run thirteenth_pass) together with run eleventh_pass's partition. It
stopped in the partition's route stage, and the top was never started.

What stopped it
---------------

The partition went through synthesis, floorplan, placement, tree and global
routing as in run eleventh_pass. Detailed routing took 43 minutes on seven
threads, and the routed repair then stopped::

  [INFO DRT-0267] cpu time = 04:36:15, elapsed time = 00:43:00, memory = 13720.17 (MB), peak = 15369.84 (MB)
  [INFO FLW-0990] ECO before: setup -19.9 ps, hold 0.5 ps, 0 slew and capacitance misses.
  Error: detail_route.tcl, 73 can't read "::env(CHANNEL_LATENCY_PS)": no such variable

The routed repair (``flow/lib/eco.tcl``) is shared by both levels. Since
``73deb11`` it runs the clock trim, whose library reads the top's partition
latency, and run thirteenth_pass had reused an older partition, so the
partition's route stage had not run on it. ``5efe835`` keeps the trim, the
first round that always routes and the trimmed database to a level that sets
``CLOCK_TRIM`` (the top).

The route stage was run again on that commit (``make channel-final`` in the
same build folder). It routed the same partition in the same time and stopped
after the first repair round::

  [INFO FLW-0990] ECO round 1 repaired: setup -14.5 ps, hold 8.0 ps, 0 slew and capacitance misses.
  Error: detail_route.tcl, 73 invalid command name "place_only"

``place_only`` lies in ``flow/lib/evacuate.tcl``, which only the trim's
library had sourced since ``73deb11``. ``9ac2ec2`` sources it in the repair.
A session of the repair on the saved routed partition
(``5_2_route_unrepaired.odb``), with the router replaced by a stub, then ran
both repair rounds and the report to the end. Its slack figures mean nothing,
since the new cells were not routed.

Not run
-------

The partition's finish stage, views and sign-off, the whole top, its sign-off
and every own check. No figure of this run enters the README. The next run
(fifteenth_pass) lays out the repaired RTL on ``9ac2ec2`` and later commits.

Seventh pass: both levels from a clean checkout
===============================================

This run built both levels with ``make`` from a clean clone of the repository
at the flow committed with this record, the partition at ``NUM_CORES=7`` and
the top at ``NUM_CORES=8``. The partition came out the same as in run
sixth_pass, byte for byte in its final DEF, netlist and timing views, and its
whole ``signoff run`` on the clean build gave SIGNOFF PASS again. The top was
built from synthesis on those views. Two earlier top builds of this run
(variants a and b below) started from run sixth_pass's placement and found the
faults that the flow now mends.

Routed repair without a second route
------------------------------------

Run sixth_pass found that ``extract_parasitics`` rewrites every wire of its
session's database without the router's patches. The routed repair
(``flow/lib/eco.tcl``) extracted in the router's session, so every signal net
was routed again from its guides afterwards, and that second route moved hold
by about 9 ps. The repair now writes a copy of the routed database and
extracts it in a session of its own (``flow/lib/extract.tcl``), as the finish
stage already did. The router's own incremental routes of the repaired nets
then stand, and ``flow/lib/reroute.tcl`` is gone.

On variant a, three repair rounds left the routed top at setup +2.9 ps and
hold +5.2 ps with no slew or capacitance miss (the flow's figures). In run
sixth_pass the second route had taken hold from +5.1 ps to -3.8 ps.

Registers beside tree buffers
-----------------------------

``axi_wlast`` read 85.5 ps of clock-pin slew at TT in run sixth_pass. The
tree builder had hung it on a net that also feeds six leaf buffers of the
writer's gated clock, 63 um from the net's driver. Global routing takes any
net with a register pin as a leaf and keeps it off the clock layers, so that
net crossed its whole span in M2 and M3. ``flow/currant_cmp/clock.tcl`` now
gives the registers of such a net that lie farther than 30 um from its driver
a buffer of the driver's kind at their centre (37 registers on two nets,
``axi_wlast`` and 36 ring registers). The clocks check passed on variant a.

Finish-stage hold swaps
-----------------------

``flow/lib/vt_eco.tcl`` now also gives each cell on a hold path within the
level's margin the twin of the next slower Vt, a path at a time, and takes
the swaps back if setup falls under 3 ps. Tried on run sixth_pass's routed
top, one swap took the flow's hold from -3.8 ps to +3.5 ps, and sign-off's
slack check then passed in both modes at every corner. On variant a,
sign-off read the worst func hold at FF 4.9 ps under the finish stage's
figure (+0.3 ps on ``axi_awready`` into ``axi_awvalid``, whose budget counts
from the mean register arrival), so the top's margin is 10 ps. The
partition's is 3 ps, which it meets without a swap.

Shift-mode hold
---------------

Variant a judged the top whole. Besides the constraint trial below, it was
open on two shift-mode hold endpoints, ring registers into ``core_clk``
registers of the ring node (``packet[0][14]`` into ``request_address[6]``,
-18.1 ps at TT). The tree stage pads shift hold with 60 ps on hops between
two trees, but it listed only 5,000 paths a group under that margin. The hops
inside one tree, which keep the flow's 15 ps and are passed by, filled the
list, and this hop was never reached: it left the tree stage at +44.3 ps at
SS and lost 58 ps more in routing. ``flow/lib/shift_hold.tcl`` now lists every
endpoint under the margin, and the top keeps 90 ps on hops between trees.
The clean build's tree stage then put in 378 delay cells, against 179.

The flat shift-mode hold miss of run sixth_pass (82.6 ps at SS on the
``rx_rst_n_N`` inputs into each partition's rx reset synchronizer) is mended
at the top by two HB4xp67 delay cells ahead of each partition's pin, about
215 ps at SS. The path is a synchronizer input with a whole period in
``func``.

A constraint trial that failed
------------------------------

Variant a also took the top's shift-mode window for held inputs from 0 to
2 ns up to 2 to 3 ns, the window that the partition's own constraints give.
Sign-off's sdc check failed it: the locked limits require a held input's
minimum at most 0 and its maximum at least 2 ns against the mean clock
arrival. The window is back at 0 to 2 ns, and the delay cells above carry
the reset path instead. Variant b, with both changes, was stopped in
routing when the shift-hold listing fault was found.

Results
-------

The partition's clean build matched run sixth_pass in its final DEF, netlist
and the three Liberty views, LEF and latency file, and its sign-off run on
that build passed 26 checks (SIGNOFF PASS). The top's whole run on the clean
build:

===========================  ===============================  ===============================
check                        sixth_pass_a                     seventh_pass
===========================  ===============================  ===============================
setup, func, SS              +6.9 ps                          +21.5 ps
hold, func                   +5.4 ps at SS, -3.7 ps at FF     +12.3 ps at SS, +1.0 ps at FF
hold, shift                  +5.4 ps at SS, -3.7 ps at FF     +12.3 ps at SS, +0.8 ps at FF
slew over 320 ps             1 pin at SS (0.3305 ns)          none
clock pin slew, TT           85.5 ps on 1 pin                 66.0 ps on 1 pin
DRC, LVS, grid, IR           pass (IR 1.14%, an estimate)     pass (IR 1.14%, an estimate)
placed cells, cell area      35,718, 5,076.8 um2              35,729, 5,075.5 um2
power (estimate)             172.7 mW                         172.7 mW
checks passed                25                               27 (SIGNOFF OPEN)
===========================  ===============================  ===============================

From the top's sign-off log::

  SIGNOFF OPEN currant_cmp (not signed off): 27 passed; open: clocks, record
  fail slew/func/TT: 66.001 ps (at most 60), u_output_writer.row_address_b[17]$_DFF_P_/CLK; 1 of 4317 pins over
  hold/func/FF 0.000998 ns (at least 0), ls_data[118] to u_span_distributor.head_data[118]$_DFFE_PP_/D

The first finish of the clean build left the 16 rx reset delay cells without
their supply pins. The tree stage had held them dont_touch before its
``global_connect``, which passes held cells by (ODB-0383), and sign-off's grid
check failed on their 32 pins. The tree stage now holds them after it, and
the finish stage connects every held cell again. The top's finish was run
again on the same routed database with that step; its netlist came out the
same, and it is the database judged above.

The remaining clock pin is ``u_output_writer.row_address_b[17]``, 22.6 um
from the buffer of its leaf. The leaf was split at the tree stage, and this
half spans 24.5 um, under the 30 um at which a leaf is split again.

The project's own scripts on the clean build:

* flat timing, every limit met in both modes at SS and FF: func setup
  +20.2 ps at SS, func hold +12.3 ps at SS and +5.9 ps at FF, shift hold
  +12.3 ps at SS and +4.7 ps at FF. The ``rx_rst_n_N`` paths now meet hold.
* ``core_clk`` insertion 435.5 to 624.9 ps against 495 to 595 ps, and
  179.8 ps of spread after common-path pessimism removal (SRAM pins as
  estimates, 51 ps before 544 ps nominal); each partition spreads 44.4 ps.
* rx insertion at most 283.5 ps at SS, lane spread at most 3.7 ps at SS and
  2.6 ps at FF in all eight instances.
* scan shift through 4 of 4 partition chains and 8 of 8 top chains; the
  latency probe (at most 9 core cycles) and the four-state reset run pass.
* floorplan figures: SLVT 11.7% in the partition and 8.3% at the top,
  channels 11.6 um, no signal above M6 in the partition or above M7 at the
  top; the partition's utilization, 59.0%, misses the 58% limit.

Variant c
---------

Variant c took the clean build's placement with a leaf reach of 20 um, which
would split the leaf of the last clock pin again (121 leaves split, against
70). Its tree stage read setup -0.8 ps and hold +6.8 ps, but the routed
repair did not converge: after two rounds the flow read setup -5.8 ps, hold
-12.1 ps and one slew miss, and in the third round's incremental route the
router stopped on signal 11 in its pin access (``FlexPA::genPatternsGC``).
The committed flow keeps the 30 um reach. The same incremental route in the
router's session is part of the committed top flow, so such a crash can stop
a top build too.

Not done
--------

* Top: one clock pin at 66.0 ps of slew at TT. A leaf reach under 24 um at
  the tree stage would split its leaf again.
* Top placed timing with ideal clocks is still beyond 50 ps: the lanes read
  -130.7 ps at the clean build's placement, as in run fourth_pass.
* The flat ``core_clk`` insertion window and skew, and the partition's
  45.3 ps spread against the plan's 25 ps.
* The partition's utilization (59.0% against 58%) and both levels' cell
  counts against the plan.
* Hold in the scan capture cycle is not timed (design review S6).
* The single ``make -k signoff`` call was not run end to end. Both levels
  were built by their make targets in the clean clone (``channel-final``,
  ``channel-views``, ``top-final``), the top from its tree stage on three
  times as the faults above were mended and its finish once more on a copy.
  Sign-off and the own checks then ran by hand and by their make targets.
  Each call of ``channel-views`` writes the views again, which sends the top
  back to synthesis; the results came out the same.

Eighth pass: make signoff from a clean checkout, both levels signed off
=======================================================================

This run took both levels from a clean checkout to GDS and through sign-off
with one call, ``make -k -j2 signoff SIGNOFF_FLAGS="-j 7 --record"``, in the
project's own checkout at ``fb4e136`` with an empty build folder. Both whole
``signoff run`` calls gave SIGNOFF PASS: the partition on 26 checks and the
top on 29. The partition came out the same as in runs sixth_pass and
seventh_pass, byte for byte in its final DEF, netlist, database and the six
view files. A preview of the top (below) was built from run seventh_pass's
placement beside it and found the fault that ``fb4e136`` mends.

Split clock leaves
------------------

The last clock pin of run seventh_pass, ``u_output_writer.row_address_b[17]``
at 66.0 ps of slew at TT, hung on one half of a split leaf with four pins of
the writer's address queue. The tree stage put the half's buffer at the
centre of mass of its five pins, beside the four and 22.6 um from the fifth.
``flow/currant_cmp/clock.tcl`` now puts each buffer of a split leaf at the
middle of its half's span, so that no pin lies farther from it than half the
span. The same 70 leaves were split. Sign-off read the pin at 49.7 ps, the
worst of the top's 4,317 register clock pins, and the clocks check passed.

Routed repair: two rounds
-------------------------

The preview took run seventh_pass's placement (the same database that
``make`` builds at eight threads) through the tree stage with the split-leaf
change. In the routed repair, the third round's ``repair_timing -setup``
stopped on signal 11 at its first move, on
``u_span_distributor.bank_write_data[6]``, and took the stage with it::

  [INFO FLW-0990] ECO round 2 routed: setup -11.6 ps, hold 5.1 ps, 0 slew and capacitance misses.
  [INFO RSZ-0094] Found 5 endpoints with setup violations.
  Signal 11 received

``flow/lib/eco.tcl`` now stops after two rounds and leaves the rest to the
finish stage's Vt swaps. Run again from global routing, the preview repeated
the first two rounds to the figure, and the finish stage took the flow's
setup from -11.6 ps to +13.7 ps and hold from +5.1 ps to +8.0 ps (48 cells on
setup paths and 26 slew drivers on SLVT, 59 cells on hold paths on a slower
Vt). The top that ``make`` then built matched the preview in each of these
lines.

Make
----

* The first call of ``make -k -j2 signoff`` stopped at the partition's
  floorplan: under ``-j`` the platform's make missed the SDC that a floorplan
  step writes beside its database ("No rule to make target
  2_1_floorplan.sdc"). Each call of the platform's make, and the own checks,
  now run one job at a time; ``-j2`` runs the partition's sign-off beside the
  top's flow.
* Each level's flow runs on its recorded thread count, 7 for the partition
  and 8 for the top (``NUM_CORES_cmp_channel``, ``NUM_CORES_currant_cmp``),
  so that ``make`` repeats the recorded runs.
* ``SIGNOFF_FLAGS`` passes options to both whole runs.

The call took 3 h 35 min, from 21:25 to 01:00, beside the preview and a CI
trial. ``make`` ends in an error, because the own checks below that miss
fail their targets, as they should.

Results
-------

From the log of the call::

  SIGNOFF PASS cmp_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS currant_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the
figures to ``runs/signoff.csv``; the partition's figures came out as
recorded before.

===========================  ===============================  ===============================
top, sign-off                seventh_pass                     eighth_pass
===========================  ===============================  ===============================
setup, func, SS              +21.5 ps                         +14.6 ps
hold, func                   +12.3 ps at SS, +1.0 ps at FF    +11.2 ps at SS, +7.1 ps at FF
hold, shift                  +12.3 ps at SS, +0.8 ps at FF    +11.2 ps at SS, +6.7 ps at FF
slew over 320 ps             none                             none
clock pin slew, TT           66.0 ps on 1 pin                 49.7 ps, worst of 4,317 pins
port skew                    met                              74.4 ps, met
DRC, LVS, grid               pass                             pass
IR, VDD / VSS (estimate)     1.14%                            1.14% / 1.00%
placed cells, cell area      35,729, 5,075.5 um2              35,743, 5,077.4 um2
power (estimate)             172.7 mW                         172.7 mW
verdict                      SIGNOFF OPEN, 27 passed          SIGNOFF PASS, 29 passed
===========================  ===============================  ===============================

The project's own checks, run by the same call on both routed levels:

* flat timing, func: setup +14.3 ps at SS (+17.8 ps across the boundary),
  hold +11.2 ps at SS; at FF hold misses by 2.6 ps on 17 endpoints, all of
  them ``axi_wdata`` output ports driven from the writer's registers
  (TNS -22.9 ps). Sign-off's top run reads the same ports at +30.7 ps. The
  output budget counts from the mean ``core_clk`` arrival, which the flat
  netlist takes over every register of the eight partitions as well. Across
  the boundary hold is +2.4 ps at FF. Shift: hold +11.2 ps at SS and +2.4 ps
  at FF.
* ``core_clk`` insertion 435.0 to 628.0 ps against 495 to 595 ps, and
  185.3 ps of spread after common-path pessimism removal (SRAM pins as
  estimates); each partition spreads 44.4 ps nominal, the partition alone
  45.3 ps, against the plan's 25 ps.
* rx insertion at most 283.5 ps at SS, lane spread at most 3.7 ps at SS and
  2.6 ps at FF in all eight instances.
* scan shift through 4 of 4 partition chains and 8 of 8 top chains; the
  latency probe gives at most 9 core cycles; no control output is unknown
  after reset (0 of 99 at the top, 0 of 10 in the partition). Each of these
  three scripts failed its self-test input first, as it should.
* floorplan figures: SLVT 11.7% in the partition and 8.3% at the top,
  channels 11.6 um, no signal above M6 in the partition or above M7 at the
  top; the partition's utilization, 59.0%, misses the 58% limit.

Scan capture cycle
------------------

``scripts/flat_timing.tcl`` now also times the scan capture cycle (design
review S6): the shift constraints with ``scan_en`` held at 0, so that every
domain runs on the ``core_clk`` pin and the crossings are timed between the
trees of one clock. On run seventh_pass's routed levels hold was met, +12.3 ps
at SS and +4.7 ps at FF.

On this run's levels, timed after the call with the committed script:
setup +2,058.8 ps and hold +11.2 ps at SS (+58.6 ps across the partition
boundary); at FF the crossings meet hold at +2.4 ps, and two ``axi_wdata``
output ports miss by 0.5 ps (TNS -0.8 ps), the ports of the ``func`` miss
above. No delay cells were needed on the crossings.

CI
--

A clean clone of ``fb4e136`` passed ``.ci/run`` with an empty ``HOME`` in
34.2 minutes.

Variant c: bank ports
---------------------

The trial netlist asks for placed timing within 50 ps of the period at both
levels, and the top has missed it since. Run fourth_pass_a found ``core_clk`` at -80.8 ps on ``u_chan7``'s
write enable into its bank's address, through a port multiplexer that global
placement had put at the die centre, and every lane of the eight channels at
-130.7 ps, because with an ideal clock the timer takes the partition's own rx
tree off the capture edge. Variant c (``ec73842``) put the last two logic
levels before each merged bank's address, enable and select pins beside the
pins (120 cells, ``flow/currant_cmp/writer.tcl``), and the flow's constraints
time the forwarded clocks propagated from the start, since they have no tree
at the top. It was built with ``make top-final`` at eight threads on the same
partition views.

* Placed at SS with the flow's constraints: WNS +2.0 ps and TNS 0, against
  -130.7 ps and TNS -17,840 ps on the committed flow's placement (the same
  script on both databases). The lanes read +45.6 ps.
* The two routed repair rounds left setup +11.0 ps and hold +5.1 ps with no
  slew miss (the committed flow: -11.6 ps), and the finish stage +11.0 ps and
  +7.0 ps. Flat timing on it read func setup +7.2 ps and hold +19.6 ps at SS,
  and at FF hold -6.0 ps (-0.2 ps across the partition boundary); its other
  own checks were stopped there.
* Sign-off's whole run was stopped after its clocks check failed; the checks
  that had finished passed, slack at every corner in both modes among them::

    FAIL  clocks       10 of 13 items passed, 280 s
          fail slew/func/TT: 66.213 ps (at most 60), u_ring_reset_sync.stage1$_DFF_P_/CLK; 7 of 4317 pins over
          fail port_skew/func/FF/core_clk: 0.065915 ns (at most 0.05), u_span_distributor.lb_wr_ptr[3]$_SDFFE_PP0P_/CLK at 0.3975, mean 0.3315; 1 of 605 port registers over

  On the committed top the same ring pins read 48.4 ps and below. The
  change of placement moved the ring registers and a port register of the
  distributor against their trees; neither was looked into further in this
  run.

The change was taken back (``a9a07ee``), so the signed-off top is the one
above. It is the fix that the trial netlist's placed timing needs, once the
tree stage mends the ring leaves and the port register's tap.

Fifth pass: repair on the routed top
====================================

Run fourth_pass left the top with hold misses of up to 196 ps, 103 slew pins
and two setup endpoints, all of them found only once the top was routed. This
run adds a routed repair to the flow and a ring clock trunk to the top's clock
file, and rebuilds the top from its tree stage on the partition of run
fourth_pass. Synthesis, floorplan and placement take the same committed inputs
as in run fourth_pass, so the top restarts from that run's placed database.
Every run used eight threads.

Ring clock trunk
----------------

In run fourth_pass the tree builder hung the partitions' ``ring_clk`` pins on
the ring register tree. Those pins sit on each partition's west edge inside the
row, and the estimate drew the leaf wire to them straight through the
partitions. Once routed, ``u_chan0`` saw 386 ps of slew at its pin, and the
ring into it missed hold by 196 ps.

``flow/currant_cmp/clock.tcl`` now takes the partitions off the ring net
before the tree builder runs and gives them a trunk like the ``core_clk``
trunk: a balanced tree one row over the partition row, with a leaf in the
channel beside each ``ring_clk`` pin, fed from the ring clock's root buffer
through a repeated leg. At the tree stage every pin sees 22.7 ps of slew and
the eight pins lie within 1.3 ps of each other. The ring into ``u_chan0`` then
met hold at the tree stage by 45.3 ps at FF with the estimate.

The shift-hold step put its delay cells at the origin of the endpoint's
instance, which for an SRAM input is tens of um from the pin: those cells
drove up to 25.6 fF at 0.591 ns of slew in run fourth_pass. They now go at the
pin itself.

Routed repair
-------------

``flow/lib/eco.tcl`` runs after detailed routing, in the router's own session.
It extracts the routed database with the platform's RC rules, reads the result
at both corners, and repairs in three steps:

* the driver of each slew miss takes the SLVT twin of its cell, which has the
  same layout, so no wire changes;
* while misses remain, up to three rounds of ``repair_design``,
  ``repair_timing -hold`` (5 ps margin) and ``repair_timing -setup``, with
  every unchanged cell locked during legalization, then an incremental global
  route and a second ``detailed_route`` in the same session;
* the result is extracted again after each round.

Two other ways were tried first and stopped:

* A repair in a new session on ``5_2_route.odb``: the router took every net
  that had guides as new and routed the partition again over its own wires
  (406,264 violations at 30% of the first pass).
* The same with the guides of untouched nets removed: 649,893 violations at
  60%.

A placement estimate read ahead of the extracted parasitics stopped the repair
with EST-0104 and cost one 21-minute route.

Top, from the tree stage
------------------------

==============================  ============  =================  ===========================
step                            setup (ps)    hold (ps)          slew and capacitance misses
==============================  ============  =================  ===========================
routed, before repair           -48.4         -46.9              62
SLVT drivers (16 cells)         -48.4         -46.9              32
round 1 (406 cells), routed     -28.9         -2.6               20
round 2 (40 cells), routed      +2.4          +4.6               7
round 3 (8 cells), routed       +2.4          +5.0               6
==============================  ============  =================  ===========================

These are the repair session's own figures, at SS and FF in ``func`` with the
flow constraints.

The second ``detailed_route`` of a session writes its wires back in another
form: the DEF of the repaired databases has no patch rectangles (59,073 in run
fourth_pass), and some segments end in explicit zero extensions. The partition
was repaired this way as a trial (2 SLVT drivers and 2 buffers, all 14 slew
pins met, setup +18.4 ps, hold +5.5 ps), and sign-off then failed its DRC on
10,185 vias without their M2 enclosure (V1.M2.EN.2), 601 M3 and 86 M2 corner
spacings, and its LVS on 20 stubs of the database that the GDS lacks. A single
repair round of the top showed 3 such stubs. ``flow/lib/reroute.tcl`` therefore
clears every signal wire in a new session ahead of the filler cells and routes
the whole top again from the guides that the repair kept up to date.

Top: sign-off
-------------

The repaired and rerouted top (the ``make top-final`` flow committed with this
record), on the partition views of run fourth_pass, was judged by a whole
``signoff run``:

==========================  ===============================  ===============================================
check                       fourth_pass                      fifth_pass
==========================  ===============================  ===============================================
setup, func, SS             -23.0 ps, 2 endpoints            -7.9 ps, 1 endpoint (``advance`` to ``pending_a``)
hold, func                  -196.2 ps at FF, 124 endpoints   met at SS, TT and FF
hold, shift                 -196.2 ps at FF (the ring)       -35.4 ps at SS, -10.8 ps at FF, 2 endpoints
slew over 320 ps            103 pins at SS                   11 pins at SS, 9 at TT and FF
capacitance                 1 pin                            0
clock pin slew, TT          94.0 ps on 26 pins               127.4 ps on 38 pins
port skew, core_clk         64.9 ps at FF                    69.2 ps at FF (``lb_wr_ptr[3]``)
DRC, LVS                    pass, pass                       pass, pass
==========================  ===============================  ===============================================

Sign-off passed 25 checks, among them DRC (0 markers in the sampled windows),
LVS, equivalence, crossings, routing, gate-level simulation, IR (1.14% on VDD,
an estimate on the locked SRAM powers), bench, coverage and mutants. It is open
on slack, clocks, electrical, levels (the partition's own run is open) and the
record. The top has 35,016 placed cells and 5,021.2 um2 of cell area, and
draws 172.2 mW (estimate).

The routed repair met every ``func`` figure in its own session, and the
reroute from the guides gave back part of it: setup went from +2.4 ps to
-7.9 ps, and the slew misses from 6 in the repair session to 11 at
sign-off. The remaining slew misses sit on
repeater chains that cross the row of partitions, where the top has M7 alone.

The shift-mode miss is a hop from the ring register ``request_ring`` into its
``core_clk`` synchronizer. In shift the ring registers run on ``core_clk``
through the ring clock mux, and once routed that path reaches the launch
register at 442 ps, while the register tree reaches the capture register at
578 ps (SS, with the derates). The tree stage's estimate had put the mean of the
ring registers in shift 6 ps before that of the register tree. The repair times ``func`` alone.

The project's own scripts on the same databases:

* flat timing: func hold -2.1 ps at FF on one endpoint (``write_limit`` into
  ``u_chan2``'s bank packer), where run fourth_pass read -191.7 ps; shift hold
  -85.7 ps at SS and -70.5 ps at FF on ``rx_rst_n_N`` into each partition's
  reset synchronizer, as before; func setup -193.4 ps on ``scan_in[0]``, the
  path whose exception on a partition pin the flat session does not carry;
* ``core_clk`` insertion 472.4 to 636.5 ps against 495 to 595 ps, 150.9 ps of
  spread after common-path pessimism removal against 100 ps (SRAM pins as
  estimates);
* rx insertion 283.0 to 283.3 ps at SS, and lane spread at most 3.9 ps at SS
  and 2.4 ps at FF in all eight instances, as in run fourth_pass;
* scan shift through 4 of 4 partition chains and 8 of 8 top chains on the
  final netlists.

Partition
---------

The partition stays as built in run fourth_pass, and its repair is left out
of its flow until it can be run with the reroute, which takes about an hour
there. It is open on the same 14 scan enable pins at FF.

Not done
--------

* The partition's routed repair waits for a run with the reroute, so the
  partition keeps its 14 slew pins at FF.
* The routed repair does not time ``shift``; the shift-mode hold miss above
  and the tree stage's shift-hold margin are the next items.
* Clock-pin slew and port skew need the tree stage: a lower threshold for
  splitting wide leaves, and the port registers kept off the column taps.
* The router's session does not apply the flow's list of barred cells, so the
  repair used cells from it: 391 HB4xp67 and 21 HB1xp67 delay cells, among them
  ``load_slew15452``, an HB1xp67 that drives a slew miss at 0.377 ns. The list
  should be applied there, with the delay cells freed for hold alone.
* The remaining slew misses are repeater chains from the east edge that cross
  ``u_chan7`` and ``u_chan6`` with one repeater in each channel, 84.7 um apart
  (``wire1538`` to ``wire1537`` and the like), which no repair can shorten.
* The reroute costs a full detailed route (about 20 minutes here), and its
  result moves a few picoseconds from what the repair saw.

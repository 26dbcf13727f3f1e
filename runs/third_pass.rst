Third full pass
===============

This run rebuilt the partition from the RTL of the overlapped drain
(``1d316d9``) with the flow of ``5770881``, at eight threads, and ran
``signoff run`` whole on it. The top was then taken from synthesis on that partition's views.

Flow changes
------------

* Shift-mode hold is repaired after each tree, in two sessions: one in func
  writes every endpoint's setup slack, and one in shift puts an HB2xp67 delay
  cell ahead of each hold miss whose func setup slack keeps 30 ps beyond the
  cell (``flow/lib/shift_hold.tcl``). The partition got 10 cells and its worst
  shift hold at the tree stage went to +10.2 ps. On the old RTL's top the
  first attempt put 2,384 cells in, because a wrong SRAM clock pad (below)
  had moved the SRAM clocks 150 ps late. With that pad gone it put in 211,
  and 140 on this run's top.
* The top's grid has M7 straps at a 3.2 um pitch (12.8 before) and 2.0 um M8
  and M9 straps (1.6 before; pdngen's maximum on M8 is 2.0). A grid-only
  analysis with the kit's sheet resistances, the locked SRAM powers and the
  partitions at 5.72 mW read 3.20% on VDD for the old grid, as sign-off had
  (3.18%), 2.14% with M7 at 6.4 um and 1.67% with M7 at 3.2 um.
* A clock leaf whose sinks span more than 80 um gets a second buffer on the
  same input for the far half (five leaves on the top). The 72.6 ps clock
  slew at TT came from one leaf spread over 131 um of ``u_span_distributor``.
* After the top's tree, ``repair_design`` runs with a 30% margin and
  ``test_mode`` released, whose net had 2.5 ns of slew.

Tried and dropped:

* Repair on global-route parasitics. Resistance-aware routes stopped in
  ``repair_design`` with GRT-0183 (heap underflow) after 14,000 of 36,431 nets.
  Without the weighting it ran, but reached only half the nets in 25 minutes.
* Repair on placement parasitics after global routing, with a 60 um cap on the
  wire length: 5,076 repeaters, then a crash in ``addDirtyNet`` when detailed
  placement ran before the incremental route had started, and, in the right
  order, an incremental route that had not ended after 15 minutes.
* The same cap at the tree stage: global routing overflowed by 1,042, almost
  all on M5 beside ``u_mbank4``, where the writer's selection gathers the
  read data of all eight banks.
* Padding the SRAM clock pins on their own, one buffer below the column leaf:
  the first pad added 80 to 150 ps, so the fakeram inputs needed more hold
  buffers than the repair may insert (RSZ-0060).

A third finding cost a rebuild: the views step starts ORFS's ``finish``
target, which rebuilt the partition from synthesis when an RTL file had been
edited during the run, and that rebuild skipped the shift-hold step. The
routed database of the first build, which has the step, was kept, and the
later stages now take the tree and its step first.

Partition
---------

=====================================  ===================  ===================
figure                                 second_pass          third_pass
=====================================  ===================  ===================
cells at synthesis                     29,630               29,831
standard-cell area                     5,857 um2            5,884 um2
utilization (sign-off's figure)        58.6%                58.9%
setup WNS, func, SS                    +4.0 ps              +18.4 ps
hold WNS, func, FF                     met                  +5.5 ps
hold WNS, shift, SS                    -48.5 ps             +22.6 ps
slew pins over 320 ps                  0                    14 at FF, 3.7 ps over
static IR drop, VDD                    0.30%                0.28%
power, workload                        5.72 mW              5.86 mW
router violations, DRC                 0, 0                 0, 0
=====================================  ===================  ===================

The sign-off run passed every check but electrical, with bench, coverage (100%
of lines and branches) and mutants (28 of 30 and 18 of 20) among them. The
slack and gatesim checks failed only on pending rows that no longer had a
miss under them, which are removed. The slew miss is on the scan enable pins
of the peer expander's slot flip-flops, on one branch of the ``scan_en``
tree, at FF only.

Top
---

Global routing of the top on these views ended with an overflow of 1,999,
1,612 of it on M5, beside ``u_mbank4`` as in the trial above, although the
same flow had routed the old RTL's top with none. The writer of the
overlapped drain adds the write limits, the announcement hold and the re-read
to the same place. The run was repeated with global routing allowed to end
congested, to let detailed routing clear it.

Two further attempts did not route the top either:

* Global routing allowed to end congested (``-allow_congestion``) still
  stopped: the flow's incremental route after power recovery reports the same
  1,999 overflow as an error (GRT-0116).
* The writer's flip-flops other than the bank read registers (2,159) kept to
  the north band by an inclusive region, as the plan places the writer:
  detailed placement after repair then found no legal site for some cells
  (DPL-0036). The region is not kept.

With the M7 straps at a 6.4 um pitch instead, which the grid-only analysis
read at 2.14% on VDD against 1.67% at 3.2 um, global routing of the same top
ended with no overflow (10.6% of the resources used), and detailed routing
ended with 0 violations in 20 minutes at ten threads. That pitch is now the
flow's.

Sign-off's timing checks on this routed top (``--only slack,electrical,clocks``)
read far worse than run second_pass on the old RTL:

==========================  =====================================================
check                       third_pass top, final RTL
==========================  =====================================================
setup, func, SS             -602.6 ps, 745 endpoints, ``near_a`` to ``beat_a``
                            in ``u_output_writer``
hold, func, FF              -167.3 ps, 1,096 endpoints, worst
                            ``ring_out_data[0]`` into ``u_chan0``
slew over 320 ps, SS        1,402 pins, worst 1.089 ns
capacitance, SS             33 pins, worst 64.5 fF on a ``near_data_0`` flop
clock pin slew, TT          306 ps on ``near_data_0`` (limit 60), 116 pins
port skew, core_clk, SS     94.2 ps against 50 ps, 227 of 604 port registers
==========================  =====================================================

The writer's selection and its gated read registers now lie far from their
loads: the gated clocks of the read registers were left without a tree of
their own (306 ps of clock slew), and the long data nets carry the slew and
setup misses. These figures were not yet carried into ``signoff/pending``,
which keeps those of run second_pass as the best routed top.

Sign-off's IR check on this top, with the bumps regenerated by
``scripts/bumps.py``, read 2.66% on VDD and 2.13% on VSS (3.18% and 2.72% on the
old grid), worst by the writer's cells at the die centre rather than at the
west banks. It is still over the top's 2.0% share and an estimate on the
locked SRAM powers.

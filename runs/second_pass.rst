Second full pass, both levels
=============================

This run rebuilt the partition from the RTL at commit ``3a58f24`` with the flow
of ``9bf915f`` (``make channel-views``, six threads), then took the top from
synthesis to GDS on that partition's views with the flow of ``a2bd8ee``
(``make top-final``, eight threads). ``signoff run`` ran whole on both levels.
The project's own timing and clock scripts ran on both routed databases.

Partition
---------

Three causes from run first_pass were removed before the rebuild.

* The tree builder padded the ``core_clk`` leg of both clock muxes with 24
  delay buffers, about 290 ps, although the rx and ring trees follow the mux.
  In shift that put the rx and ring registers behind the core registers, and
  36 crossing paths missed hold by up to 301 ps. ``flow/cmp_channel/clock.tcl``
  now removes them after the tree. On the tree-stage database the worst shift
  hold went from -192 to -10 ps at FF.
* The flow SDC gave ``scan_en`` a minimum input delay of zero, so hold repair
  would have delayed every scan enable by the tree's whole latency (worst
  -274 ps, TNS -882 ns at the tree stage). It now arrives half a period after
  the edge.
* Supply pins of the lane padding cells were left open because the cells were
  marked dont_touch before ``global_connect``. The order is now the reverse,
  and the parasitics are estimated again afterwards, since repair stopped with
  EST-0104 without it.

The hold margin went from 5 to 10 ps, and repair at the tree stage then found
5,826 endpoints and inserted 6,438 hold buffers (3,587 at 5 ps). Placement
repair got a 20% slew margin.

=====================================  ===================  ===================
figure                                 first_pass           second_pass
=====================================  ===================  ===================
cells at synthesis                     29,403               29,630
standard-cell area                     5,634 um2            5,857 um2
utilization (own script)               56.4%                58.6%
SLVT share                             10.2%                9.4%
setup WNS, func, SS                    +13.4 ps             +4.0 ps
hold WNS, func, FF                     -8.8 ps              met
hold WNS, shift, SS                    -301 ps, 36          -48.5 ps, 1
slew pins over 320 ps, SS              34                   0
open supply pins                       306                  0
static IR drop, VDD / VSS              not run              0.30% / 0.26%
detailed route                         0 violations, 75 min 0 violations, 67 min
=====================================  ===================  ===================

The remaining shift miss runs from ``u_rx_fifo.link_reset_held`` to
``u_rx_fifo.u_link_reset_sync.stage1``, whose register is clocked through the
rx clock mux in shift. The flow repairs hold in func only, where the path has
``set_false_path -hold``.

``scripts/lane_skew.tcl`` on the partition gave an rx insertion of 260.7 ps at
SS and 144.2 ps at FF, and a lane spread of 4.6 ps at SS and 3.3 ps at FF.
``scripts/clock_insertion.tcl`` gave a mean ``Lp`` of 267.2 ps from the pin
with the port's driving cell and a nominal spread of 44.4 ps, still against
the plan's 25 ps. The views record 246.3 ps for a 20 ps edge at the pin, and
the top builds its trunk to that figure.

The sign-off run passed lock, placement, size, structure, design, grid, lvs,
parasitics, electrical, corners, equiv, crossings, constrained, clocks,
exceptions, sdc, routing, power, ir, drc and rtl. It failed only on three
pending rows that no longer had a miss under them (grid, electrical, ir),
which are now removed. Open: bench, coverage, mutants and gatesim, all on
covered_link (design review P2), the shift hold path above, and record.

Top
---

The trunk to the partition pins was first built in LVT. It reached the pins at
479 ps against the plan's ``544 - Lp``, so every register was padded to
719 ps. Repeaters every 70 um on the long segments made it slower (517 ps),
because each added its own delay. SLVT buffers in the trunk and the column
taps brought the pins to 300 ps. Two other clock faults were found at the tree
stage and fixed in ``flow/currant_cmp/clock.tcl``:

* The ring clock mux's test leg ran unbuffered 340 um from the branch (660 ps
  of slew). It now has a buffer every 70 um.
* The tree builder padded the ring register tree by ten delay buffers
  (270 ps) to meet the partitions' ring pins. They are removed, which took the
  ring flops in shift from 782 to 578 ps.

Global routing had no overflow (9.2% of the resources used), but the repair
after it stopped with GRT-0183, a heap underflow in the router's incremental
maze, so that repair is skipped. Detailed routing ended with 0 violations. The
stage times were 283 s for the tree and about 45 minutes for routing.

``reports/clock_final.rpt`` on the extracted top, nominal at SS:

======================  ======  ======  ======  ======  ======
sinks                   plan    mean    min     max     spread
======================  ======  ======  ======  ======  ======
partition pins          297.7   287.9   284.5   290.0   5.5
register tree           544.0   521.9   483.9   568.1   84.3
column taps, flops      544.0   525.5   524.1   528.1   4.0
SRAMs                   544.0   490.0   485.6   494.2   8.6
ring flops in shift     544.0   519.7   508.0   597.4   89.4
======================  ======  ======  ======  ======  ======

``scripts/clock_insertion.tcl`` on both levels flat, with the derates:
latest sink 596.5 ps (limit 595), earliest 447.8 ps (limit 495), spread after
common-path pessimism removal 136.7 ps (limit 100). These figures include the
SRAM pins, whose views are typical only, so they are estimates. The register
tree's own 84 ps and the partition's 44 ps both have to come down, and the
common path ends at the first buffer under the pin, so it removes only 3.7 ps.

``scripts/lane_skew.tcl`` flat over the eight placed instances: rx insertion
291.0 to 316.3 ps at SS and at most 171.9 ps at FF, lane spread at most 4.7 ps
at SS and 3.4 ps at FF, all 48 items within their limits.

The sign-off run on the top (55 minutes with eight cores) passed lock, size,
structure, design, equiv, parasitics, corners, placement, crossings, lvs,
constrained, exceptions, sdc, grid, power, macros, rtl, routing, drc (on 401 of
the die's 2001 windows) and goals. ``scripts/scan_shift.py`` shifted all 8 top
chains and all 4 partition chains on the final netlists. Its misses:

* slack: setup -38.1 ps at SS on 28 endpoints from ``u_tile_scheduler`` to
  ``u_output_writer``; hold -9.0 ps in func at SS on three endpoints; hold in
  shift down to -115.6 ps from ``ring_rst_n`` to ``u_ring_reset_sync.stage1``
  and on ring-to-core crossings (23 to 39 endpoints).
* electrical: 961 pins over the 320 ps slew limit at SS and 7 over their
  capacitance limit, led by the ``test_mode`` net into the ring clock mux
  (2.5 ns). No repair ran after routing.
* clocks: clock-pin slew 72.6 ps at TT on 7 pins of ``u_span_distributor``
  against 60.
* ir: static drop 3.18% on VDD and 2.72% on VSS, worst at the merged banks
  in the west columns, against the top's 2.0% share. The SRAM powers are the
  locked 4 and 5 mW, so the figure is an estimate.
* bench, coverage, mutants and gatesim: covered_link only (design review P2).
  levels and record follow from the partition's run and the missing record.
  The gate-level runs from random start states no longer stop on the span
  expander's assertion, which now starts at the first reset.

``scripts/flat_timing.tcl`` in func at SS reported -171.2 ps from
``scan_in[0]`` into ``u_chan0``'s falling-edge capture flops. That path is
bounded at the top by an exception on the partition pin ``u_chan*/scan_in[0]``,
which a flat session does not carry, so the script judged it by the
partition's own 1 ns crossing bound. Its other figures:

=======================  ===============  ===============
check                    SS               FF
=======================  ===============  ===============
setup, func              -171.2 ps        not judged
hold, func               -5.9 ps          -25.3 ps
setup, shift             +1,299.5 ps      not judged
hold, shift              -105.8 ps        -83.2 ps
=======================  ===============  ===============

The func hold at FF is 16 ps worse flat than sign-off reads it on the views,
which is the margin that the partition's hold repair has to allow for.

``scripts/floorplan_figures.tcl``: channels between partitions 11.6 um, SLVT
9.4% in the partition and 7.6% at the top, no signal above M6 in the partition
or above M7 at the top; the partition's 58.6% utilization is its one miss.

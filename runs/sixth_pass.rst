Sixth pass: partition signed off, top open on three pins
========================================================

This run rebuilt the partition from its tree stage and the top from its
placement, on the flow committed with this record. The partition reached
SIGNOFF PASS and its figures are recorded in ``runs/signoff.csv``. The top was
routed once on that flow (variant a, which the committed flow builds) and then
repaired in two other ways that were stopped. The top was built on the
partition's views as written before the partition's last finish; written
again afterwards, the views came out the same. Every flow step used seven or eight threads.

Partition
---------

Run fourth_pass left 14 scan enable pins of the peer expander at 0.3237 ns of
slew at FF, against 0.32 ns. They hang on one branch of the enable's buffer
tree, a BUFx24 with 99 loads, and an SLVT driver took the slew only to
0.3226 ns in a trial, since the wire sets it. ``flow/cmp_channel/clock.tcl``
now cuts every branch of that tree with more than 64 pins into groups of
neighbouring pins, each on a buffer of the branch driver's kind at its centre
(27 buffers). The partition was rebuilt from its tree stage on the placed
database of run fourth_pass.

===========================  ==================  ===================
figure (sign-off)            fourth_pass         sixth_pass
===========================  ==================  ===================
setup, func, SS              +18.4 ps            +19.8 ps
hold, func, FF               +5.5 ps             +5.4 ps
hold, shift, SS              +22.6 ps            +23.7 ps
slew over 320 ps             14 pins at FF       none
placed cells                 37,744              37,775
cell area                    5,884.4 um2         5,892.1 um2
utilization                  58.9%               59.0%
power (estimate)             5.86 mW             5.86 mW
IR drop, VDD                 0.28%               0.28%
verdict                      OPEN                SIGNOFF PASS
===========================  ==================  ===================

The views written from it give the same ``core_clk`` latency within 0.3 ps
(246.1 ps) and the same LEF.

Extraction drops the router's patches
-------------------------------------

The first finish of this partition failed sign-off's LVS on 20 stubs of the
database that the GDS lacks, the failure that run fifth_pass had put on the
router's second pass. This time no second pass had run. The cause is
``extract_parasitics``: it rewrites every wire of the database in its
session, without the router's patch rectangles and with some zero end
extensions. On the filled partition the DEF had 59,041 patches before an
extraction and none after it. The new finish-stage step extracted in the
flow's own session, so the partition's final database lost every patch,
and sign-off then also found 14,375 M2 minimum-area markers among its
routing rules.

``flow/lib/vt_eco.tcl`` now extracts the stage's input in a session of its
own (``flow/lib/extract.tcl``) and reads the SPEF. The partition's final DEF
then holds its 59,041 patches, and LVS, DRC and the routing rules pass. The
routed repair of the top (``flow/lib/eco.tcl``) still extracts in the router's
session, which is why the second route (``flow/lib/reroute.tcl``) is needed
after it; its comment now gives this cause.

Finish-stage SLVT swaps
-----------------------

``flow/lib/vt_eco.tcl`` runs ahead of the final report at both levels. It
gives the driver of each slew miss its SLVT twin, and each cell on a setup
path within 5 ps its twin, on the extracted routed database; the layouts are
the same, so no wire changes. The slew limit is taken 3% under the library's
320 ps there. Its first version swapped 24 slew drivers on the top and took
hold from -3.8 ps to -24.0 ps; each swap that brings hold below zero, or below
where it stood, is now taken back. On the top it then swapped 21 slew drivers
and 16 cells on setup paths, and setup went from +1.1 ps to +7.0 ps with hold
unchanged (the flow's figures). The partition needed no swap.

Top
---

The top was rebuilt from placement with these changes:

* Repeaters of nets that have pins on both sides of a partition move over the
  partition's north edge when they fall inside it (``flow/lib/evacuate.tcl``).
  The top routes only M7 over a partition, and M7 runs north to south, so
  such a net goes round the north edge; left in the channels, the repeaters of
  the ring and scan returns from ``u_chan7`` to the west pins drew the route
  down into every channel and back. 91 cells moved over the row at placement.
* Clock leaves whose pins span more than 30 um are split, the new buffer and
  the old one each at the centre of its half (70 leaves). Leaf nets get no
  clock layers in global routing, and a 36 um leaf had been routed 35 um out
  of its way on M2 and M3 (127.4 ps at TT in run fifth_pass).
* Port registers stay on the register tree rather than the column taps.
* The routed repair applies the flow's barred cells, with the delay cells
  freed for hold repair alone.
* Shift-mode hold padding keeps 60 ps on hops between two trees (ring or rx
  tree into the core tree) and the flow's 15 ps elsewhere. A first try with
  60 ps on every endpoint put in 12,992 delay cells and was stopped at the
  tree stage; the rule above put in 216.

Variant a (the flow above, the committed flow) was judged by a whole
``signoff run``:

===========================  ===============================  ===============================
check                        fifth_pass                       sixth_pass_a
===========================  ===============================  ===============================
setup, func, SS              -7.9 ps, 1 endpoint              +6.9 ps
hold, func                   met                              +5.4 ps at SS, -3.7 ps at FF (1)
hold, shift                  -35.4 ps at SS, 2 endpoints      +5.4 ps at SS, -3.7 ps at FF (1)
slew over 320 ps             11 pins at SS                    1 pin at SS (0.3305 ns)
clock pin slew, TT           127.4 ps on 38 pins              85.5 ps on 1 pin
port skew, core_clk          69.2 ps at FF                    met
DRC, LVS, equivalence, IR    pass                             pass (IR 1.14%, an estimate)
placed cells, cell area      35,016, 5,021.2 um2              35,718, 5,076.8 um2
power (estimate)             172.2 mW                         172.7 mW
===========================  ===============================  ===============================

Sign-off passed 25 checks and is open on slack, clocks, electrical and the
record. Its levels check passed on the partition and failed only on a pending
row for the partition's old misses that the run read before the row was
removed; the row is gone in this commit. All levels together hold 238,641
cells (sign-off's count, buffers and ties aside).

The hold miss is the ring into ``u_chan0`` (``ring_out_data[1]`` to its
``ring_in_data[1]`` pin), and the slew miss the input of ``wire1527``, behind a
BUFx2 that the routed repair had added on the return of the ring from
``u_chan7``. The clock pin is ``axi_wlast``, on a leaf of the output writer's
gated clock.

The project's own scripts on variant a:

* flat timing: func setup +3.3 ps at SS, func hold +5.4 ps at SS and +3.2 ps
  at FF, every limit met in ``func``; the ``scan_in[0]`` bound now reaches the
  flat session through the partition pin. Shift hold misses by 82.6 ps at SS
  and 66.6 ps at FF on the eight ``rx_rst_n_N`` inputs into each partition's rx
  reset synchronizer, which in shift runs on ``core_clk`` through the rx clock
  mux. The partition's timing views are written in ``func`` and do not show
  the top that path, so the top's own repair never sees it.
* ``core_clk`` insertion 437.9 to 622.0 ps against 495 to 595 ps, 174.3 ps of
  spread after common-path pessimism removal (SRAM pins as estimates). The
  SRAMs now arrive 57 ps before 544 ps nominal, since 137 flops went to the
  column taps (56 in run fifth_pass) and the taps are tuned on their mean.
* rx insertion at most 283.5 ps at SS; lane spread at most 3.7 ps at SS and
  2.6 ps at FF in all eight instances.
* scan shift through 4 of 4 partition chains and 8 of 8 top chains.

Two other repairs
-----------------

Both started from variant a's routed repair and were stopped; the committed
flow leaves them out.

* Variant b edited the repaired top in a new session ahead of the second
  route: two HB4xp67 delay cells at each partition's ``rx_rst_n`` pin for the
  flat shift miss, then ``repair_design`` with a 15% margin and hold repair
  with 10 ps on the extracted wires (183 cells). The second route moved the
  figures again: the flow read hold at -10.9 ps and setup at -1.2 ps after
  it, worse than variant a.
* Variant c repaired variant b's routed database in a new session, with the
  extraction in a session of its own and only the changed nets routed again:
  a buffer near the slow pins of 9 clock leaves, then hold repair (948 nets).
  The router first stopped on an SRAM input of an untouched net
  (``u_lbank6.u_ram/wd_in[38]``, DRT-1231); with that net's wire removed it ran
  to the end with 2,503 violations left (1,191 shorts, half of all markers
  on M3), many of them between a net that it had routed and one that it had
  not, and the stage then stopped on a fill variable that the stage does not
  keep.

A first try of variant b with the clock-leaf edit there named each new net
like its buffer, and the SPEF reader then placed the nodes of those nets on
the buffers (STA-1652); it was stopped.

Not done
--------

* Top: hold -3.7 ps at FF on the ring into ``u_chan0``, one slew pin at
  0.3305 ns, and one clock pin at 85.5 ps at TT. Each needs a wire change,
  and the second route after the repair moves the figures by several ps. The
  repair's extraction in the router's session is the reason for that second
  route; with the extraction in a session of its own, as in the finish stage,
  the repair's own incremental route could stand, which is the next change to
  try.
* Flat shift hold on the ``rx_rst_n_N`` inputs (82.6 ps at SS). The padding
  belongs in the partition, whose own shift-mode check can see the path, or
  in a shift-mode view of it.
* The flat ``core_clk`` insertion window and skew, and the partition's
  45.3 ps spread against the plan's 25 ps.
* Four mutant survivors in the partition (two in the control set), as in run
  fourth_pass.

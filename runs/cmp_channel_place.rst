Partition placement
===================

The partition ``cmp_channel`` was taken from RTL through global and detailed placement with ``make channel-place``
(synthesis at WC with LVT, RVT and SLVT, scan replacement after the floorplan, setup repair before detailed
placement). Timing is read with ``flow/lib/timing.tcl`` on the placed database against the committed
``constraints/cmp_channel.func.sdc`` at SS with the 5% derates and 30 ps of setup uncertainty, ideal clocks and
placement parasitics.

.. image:: cmp_channel_place.png
   :width: 45%

Outline
-------

The first synthesis, at ``MERGE_WIDTH`` 4, gave 41,316 cells, 5,961 um2 and 9,686 flip-flops. Placed in the
planned 62.1 x 124.2 um outline it reached 92% utilization (``Design area 6707 um^2 92% utilization``), so the
planned outline cannot hold it. After the merge width was set to 2 the partition synthesized to 27,689 cells and
4,180 um2 with 7,467 flip-flops, and the outline was derived again from these figures.

====================================== ==============
step                                   figure
====================================== ==============
cell area after synthesis              4,180 um2
scan replacement, 7,467 x 0.0729 um2   +544 um2
scan-inserted area                     4,724 um2
repair, tree and hold buffers, 15%     5,433 um2
core area at 58%                       9,373 um2
core, 1:2                              68.47 x 136.89 um
die, 1.08 um margin                    70.632 x 139.05 um
====================================== ==============

The floorplan step prints the same sum for every run (``FLW-0922 ... routed 58.0% expected``) and warns when the
expected routed utilization passes 60%. The top follows from this outline (see the top placement record).

Capture row
-----------

The capture flip-flops were first held by a fence region of four rows under the lanes. At the derived outline
global placement then stopped::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
   and the HPWL has significantly worsened.

The overflow of the small region stayed near 0.2 while the rest of the core was still at 0.9, and the wire length
grew 13% in 60 iterations. The region was dropped. The 34 flip-flops are now kept in a group without a region and
placed by ``flow/cmp_channel/place.tcl`` after global placement, each lane's input buffer in the first row over its
pin and its rising and falling flip-flops in the next two rows. Detailed placement legalizes them. The picture shows
them (green) along the bottom edge, between the lane pins.

Results
-------

======================================== ================= =================
figure                                   62.1 x 124.2, MW 4 70.6 x 139.1, MW 2
======================================== ================= =================
cells after synthesis                    41,316            27,689
placed cells (without taps)              not counted       26,741
placed utilization                       92%               50.2%
SLVT share                               not counted       10.0%
setup WNS (ps)                           +62 (flow)        +51.5
setup TNS (ps)                           0                 0
global placement                         passed            passed
======================================== ================= =================

The worst paths of each clock, with ideal clocks:

========== ============================================= =============================================== ======
clock      start                                         end                                             slack
========== ============================================= =============================================== ======
core_clk   ``u_local_decoder.item_start[2]``             ``u_local_decoder.partial_count[1]``            +51.5
core_clk   ``u_peer_decoder.item_start[7]``              ``u_peer_decoder.u_expander.out_stop[6]``       +64.0
rx_clk     ``rx_data[3]``                                ``u_rx_capture.capture_fall_data[3]``           +63.7
ring_clk   ``ring_in_valid``                             ``u_chan_regs.u_ring_node.packet[1][1]``        +6507
========== ============================================= =============================================== ======

The worst core path runs through 13 logic cells and 2 repair buffers (889 ps of arrival) inside the local decoder,
from the item start register to the count of pixels in the partial group. The peer decoder's path from its item start
into the span expander is the same shape. Both are in the RTL and leave about 50 ps for the clock tree and routing.
The rx path is the half-cycle capture of the falling edge, which depends on the forwarded clock's tree and on the
lane padding, neither of which is built yet.

Checks
------

``flow/lib/checks.tcl`` (the gate of ``make ci-flow``) fails on this database::

   FAIL setup: Warning: There are 1212 register/latch pins with multiple clocks.
   FAIL setup: Warning: There are 169 unconstrained endpoints.

The 1,212 pins are the rx_clk and ring_clk registers: the case analysis of ``test_mode`` does not stop ``core_clk``
at the AO22 of ``cmp_clk_mux``, so both clocks reach them. Of the unconstrained endpoints, 168 are the D and SI pins
of ``u_bank_packer.buffer`` and ``u_local_decoder.partial_lane[1]``, whose clock gates
(``u_bank_packer.slot[3].u_gate``, ``u_local_decoder.partial_lane[1].u_gate``) have their enable tied low after
synthesis, so these registers never load. The last is ``u_rx_reset_sync.stage1/D``, which the ``set_max_delay`` from
``rx_rst_n`` does not reach in check_setup. These are faults of the RTL and the constraints, and the gate stays red
until they are fixed.

``scripts/check_floorplan.py cmp_channel`` passes 956 checks (pins on their sides and layers, ``rx_clk`` and
``core_clk`` centred, 17 capture lanes within 4 um of their pins, outline 1:2, placed utilization inside 46 to 56%,
SLVT at most 28%, every flip-flop a scan flip-flop, routing up to M6, supply pins on M6). The chains are not
stitched yet (7,467 scan flip-flops with SI on their own output). With ``--self-test`` it spoils a copy of the
database and must fail::

   FAIL pin rx_clk on the north side, not south
   FAIL rx_clk is 10.01 um off the centre of the south edge
   FAIL capture flop u_rx_capture.capture_rise_frame$_DFF_P_ is 51.3 um from its pin
   self-test: the spoiled partition failed 3 checks, as it should

Given a database that does not exist, it exits with 1.

Not checked
-----------

No clock tree, routing, hold, IR drop or fast corner yet. The views in ``build/cmp_channel/views`` come from this
placed database without a clock tree, so their clock latencies are those of the unbuffered clock nets.

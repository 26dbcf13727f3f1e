Top placement
=============

The top ``currant_cmp`` was synthesized with the partition as a black box read from its placed views, floorplanned by
``flow/currant_cmp/floorplan.tcl`` and placed with ``make top-place``. Timing is read with ``flow/lib/timing.tcl``
against ``constraints/currant_cmp.func.sdc`` at SS with ideal clocks and placement parasitics.

.. image:: currant_cmp_place.png
   :width: 90%

The eight partitions stand along the south edge in R0 at a 82.512 um pitch (11.88 um channels), each with its merged
bank mirrored on the west of its column and its local bank on the east, pins facing the column's channel. The
channels carry soft blockages. The standard cells (23,350 with repair buffers) sit in the north band and between
the partitions and the banks, too small to show at this scale. The die is 668.25 x 295.11 um, sized from the
derived partition outline (see the partition placement record).

============================== =========
figure                         value
============================== =========
cells after synthesis          20,601 (24 macros)
flip-flops                     4,165
placed utilization             54.5% (macros included)
SLVT share                     6.4%
setup WNS, core_clk            +5.9 ps
setup WNS, rx_clk_N            -233.5 ps
setup TNS                      -30,605 ps
============================== =========

The core worst path runs from ``axi_wready`` (500 ps budget) through 4 logic cells and 5 buffers to
``u_output_writer.skid_data[165]``. Every failing path is an rx lane into ``u_chanN``, where the partition's view
counts 254 ps of clock latency on the unbuffered rx clock net and no lane padding. The partition's own analysis of
the same paths gives +63.7 ps.

Open: ``flow/lib/checks.tcl`` fails on the top (``PSM-0025`` on VDD and VSS, 75 registers with two clocks, 14
unconstrained endpoints, one SDC instance name that matches nothing), and ``scripts/check_floorplan.tcl`` looks the
banks up as ``u_mbankN`` while the flat netlist names them ``u_mbankN.u_ram``, so its 16 bank checks fail.

Aligner trial synthesis
=======================

The aligner's advance decision closes in one cycle through the run queues: the head registers feed the cursor
compare and the minimum, the pops select the next heads, and the cursor loads the new position. The aligner was
synthesized and timed alone before the rest of the partition, together with the run queue, the merge lane, the merge
array and the bank packer at ``MERGE_WIDTH`` 4.

Setup
-----

Synthesis is yosys 0.69 (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` with the speed script in
``runs/aligner_trial/abc_speed.script``) against the ASAP7 SS RVT and LVT libraries, without the ``x1p``, ``xp``,
``SDF``, ``ICG`` and ``DFFHQx4`` cells. Timing is OpenSTA 3.1.0 at 1000 ps with 30 ps setup uncertainty, a 5% late
derate and ideal clocks. There is no placement and no wire load, and hold was not checked.

The aligner is timed against a budget for the rest of the loop. Its head inputs arrive at 90 ps (clock to output of
the queue register and one inverter, measured on the run queue netlist), and ``peer_pop`` and ``local_pop`` must
arrive 220 ps before the edge, which covers the run queue's path from ``pop`` to its entry registers and clock gates
(208 ps including 53 ps of clock gate setup). The other units are timed with registered inputs at 60 ps.

The scripts are kept in ``runs/aligner_trial``. ``LIB_DIR`` names a folder with uncompressed copies of the SS RVT and
LVT liberty files and ``BUILD_DIR`` the output folder::

   TOP=aligner yosys -c runs/aligner_trial/synth.tcl
   TOP=aligner FOCUS_TO="peer_pop local_pop" sta -no_init -exit runs/aligner_trial/sta.tcl
   TOP=run_queue FOCUS_FROM=pop sta -no_init -exit runs/aligner_trial/sta.tcl
   TOP=merge_lane SDC=datapath.sdc sta -no_init -exit runs/aligner_trial/sta.tcl

Iterations
----------

The first synthesis used the default ``abc`` script, which does not buffer. The ``pop`` net of the run queue drove
486 loads from one gate and read 2.3 ns late::

   255  137.3  977.4  463.5  463.5 ^ pop (in)
   486  372.4 2734.5 2509.5 2973.0 v _2707_/Y (NAND2x1_ASAP7_75t_L)
                             -2297.1   slack (VIOLATED)

The speed script adds fanout buffering and sizing, after which the same path takes 155 ps.

In the first aligner the cursor limit (cursor plus ``MERGE_WIDTH``, capped at 256) was added and compared in the loop,
so the worst path ran from the cursor through that adder to ``local_pop``. The limit is now a register, and the next
limit and the segment length are formed for each candidate boundary from registered fields and picked with the same
selects as the cursor. The worst path then moved to the 8-bit compare of the two head stops, which ``abc`` kept as a
ripple of ``MAJx2`` cells. Mapping the carry chains as Kogge-Stone trees shortened it by 16 ps. The last row has the
lane values taken out of the head structure (for Icarus) and the measured 90 ps head delay in place of 60 ps.

.. list-table:: Aligner at ``MERGE_WIDTH`` 4
   :header-rows: 1

   * - run
     - change
     - cells
     - worst slack to a pop (ps)
     - worst register slack (ps)
   * - 1
     - limit added each cycle
     - 4,002
     - +172.8
     - +177.3
   * - 2
     - registered limit, per-candidate limit and length
     - 4,020
     - +173.7
     - +240.9
   * - 3
     - Kogge-Stone carry mapping
     - 4,039
     - +189.3
     - +325.3
   * - 4
     - final RTL, 90 ps head delay
     - 4,087
     - +217.7
     - +352.4

The final worst path runs from the peer head's stop field through the compare with the local stop to ``peer_pop``::

    90.0   90.0 v input external delay
    28.4  120.0 v _3181_/Y (BUFx3_ASAP7_75t_L)
    43.4  193.0 v _5956_/Y (MAJx2_ASAP7_75t_R)
    ...
    49.0  532.3 ^ _5966_/Y (AO32x1_ASAP7_75t_R)
                532.3 ^ peer_pop (out)
                217.7   slack (MET)

Results
-------

.. list-table:: Final figures, SS, ideal clocks
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - clock gates
     - worst slack (ps)
   * - ``aligner``
     - 4,087
     - 506
     - 1
     - +217.7
   * - ``run_queue``
     - 3,140
     - 976
     - 4
     - +713.9 (``pop`` path +762.1)
   * - ``merge_lane``
     - 2,210
     - 264
     - 3
     - +271.5
   * - ``merge_array``
     - 9,294
     - 1,143
     - 12
     - +241.7
   * - ``bank_packer``
     - 3,222
     - 417
     - 4
     - +490.5

The loop closes with about 218 ps to spare before placement, which is more than the 100 ps kept for placement and
OCV. The merge lane's worst path is the 8 by 8 multiply of stage 2. Cell counts include one inverter behind most
flip-flops, since the library's flip-flops have only an inverted output.

Not checked
-----------

Wire parasitics, clock tree latency and skew, hold, the FF corner and ``MERGE_WIDTH`` other than 4 were not timed.
The figures vary by up to about 40 ps between runs with small RTL changes, because ``abc`` maps the compares
differently.

Merge width trial
=================

The partition was synthesized once for each accepted merge width, with the
flow's own synthesis step (``make channel-synth``: Yosys with the slang front
end, ``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, empty adder map,
``SYNTH_ARGS = -noabc``) on the RTL as committed in ``a021e20``, with only ``MERGE_WIDTH``
changed in ``cmp_pkg``. The decoders were still being edited while the
sweep ran, so the figures can differ from that commit by a few hundred cells. Cells exclude nothing (the
partition has no macro). Flip-flops are counted before scan replacement.

==== ====== ============ ========== ============== ======
MW   cells  area (um2)   flip-flops clock gates    SLVT %
==== ====== ============ ========== ============== ======
2    27,646 4,179        7,467      97             16.6
3    34,015 5,006        8,573      103            15.7
4    41,316 5,961        9,686      109            18.4
5    47,950 6,831        10,792     115            19.6
6    55,057 7,734        11,898     121            17.8
==== ====== ============ ========== ============== ======

Each step of the merge width adds about 6,900 cells and 1,100 flip-flops:
one merge lane with its three stages, one pixel in each of the 4 entries of both
run queues, and one pixel of the aligner's and packer's registers. The width is
set to 2, the value nearest the planned 24,000 cells. The partition is still
15% above the estimate, because half of its area is flip-flops (open-box
tables of 16 entries in both decoders, the two run queues and the 32-entry
receive buffer), which the estimate did not count at this size.

Throughput at width 2 stays bound by the output writer. A run-length tile
takes 128 cycles to merge, and a channel then waits for its drain, so eight
channels offer 8 x 256 pixels in about 192 cycles against the writer's 256
cycles for eight tiles. Peak merge rate per channel is 2 pixels per cycle,
above the one pixel per cycle of the review's finding R9.

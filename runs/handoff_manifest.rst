Currant-CMP hand-off views
==========================

These are the views of the top ``currant_cmp`` and of its partition ``cmp_channel``, written by
``make handoff`` at commit ``05a32a1148cbfbdac89fd3669f924941931a3ba5``, from the routed databases of run
nineteenth_pass:

=====================================  ================================================================
database                               sha256
=====================================  ================================================================
build/cmp_channel/results/6_final.odb  52068164349970b5ef654be47ee2ae6e3ef1213091d4467b653c25fa7d643c29
build/currant_cmp/results/6_final.odb  60b8164397ff50f25b86ac533ee5948ab3648d6922d5485b2e3899e682792938
=====================================  ================================================================

=============================  ===========  =================================================  =========  ================================================================
file                           level        view                                               bytes      sha256
=============================  ===========  =================================================  =========  ================================================================
cmp_channel.gds                cmp_channel  layout                                             47726002   efa3f95b48a4041978ee864d8abcda1d0f8b479eb6f1e57c51a666a847c2eb5b
cmp_channel.lef                cmp_channel  abstract                                           76412      3af53590ae694f49ec59830bee5bfdd5e209b306d6537f06a1925c37f12ed894
cmp_channel_slow.lib           cmp_channel  timing model, slow                                 421741     e50f5878c343d0e7f62a61775c2ef9e5fcbb7cab446be47237003d1a59206df7
cmp_channel_typical.lib        cmp_channel  timing model, typical                              420879     e052ec748ae32a6f24e5e2e915b1dfc9d188aec7dd4b7a76a04b30a3d344b61e
cmp_channel_fast.lib           cmp_channel  timing model, fast                                 420328     269f11245a98f9309a985131e40868b74614f23c09f05394c9540de273ef17b0
cmp_channel.v                  cmp_channel  netlist                                            4585550    3edfcf0316676ec8719cd9fca47f7866c5dd2a6fe23ff67edcce628d8ef24ec5
cmp_channel.spef               cmp_channel  parasitics, every corner                           55515317   fb55ba51df69bfa8d5233a1dc70a1299e32bfd12d6c52b7557e6366463a54cd7
cmp_channel.func.slow.sdc      cmp_channel  constraints, func, slow                            6882       3994c8fed3b650ad0d150f46ed70f846523374ee77d277dd35c45646f49f0ca8
cmp_channel.func.typical.sdc   cmp_channel  constraints, func, typical                         6864       0f9263a989b1dfae246264e5697027b5d232d46e30b8db710e96d9845d903de1
cmp_channel.func.fast.sdc      cmp_channel  constraints, func, fast                            6896       3da426c6a858fa128842a3eb88d3a6b598a19dfa000a60f1dc695cfd8054a9be
cmp_channel.shift.slow.sdc     cmp_channel  constraints, shift, slow                           2345       4aaab85ea12f5589fbedfbfcc2ff0fee1ec5cff0c3df95b4783f45b559d25c79
cmp_channel.shift.typical.sdc  cmp_channel  constraints, shift, typical                        2345       2c9df4cecea061dff96a517c375a593436018fc573df31bc01896ebb9dfc8abe
cmp_channel.shift.fast.sdc     cmp_channel  constraints, shift, fast                           2342       9d26c91564eac4f2254f53e534d8409b6d803a3ca3f1e10c9d70fcebdc80ad8c
currant_cmp.gds                currant_cmp  layout                                             133654394  5e73b9de0d6812aa85ea792ecce6bcf69586a90bef1cc4442b045fd6b33549fa
currant_cmp.lef                currant_cmp  abstract                                           119120     43d38cf674cbbac710d6a764345745d450959dd51739c8ef58fc4e380a544223
currant_cmp_slow.lib           currant_cmp  timing model, slow, estimate (typical SRAM views)  604305     dd1e5dd2aaf9c4f55228f79ad46d6ce98e56dca75b6a57b4f6fdf888455b884c
currant_cmp_typical.lib        currant_cmp  timing model, typical                              603566     9ffcc87f84b64f3599c8ce3906aef12199e68e905a59ad013b0b2d9cfbf25223
currant_cmp_fast.lib           currant_cmp  timing model, fast, estimate (typical SRAM views)  602954     5d601301622f6afaf0f554c95f6fd9f65a9ef9f0a65f864cd6ce118feac73643
currant_cmp.v                  currant_cmp  netlist, partition as a cell                       4185031    cf501ce3209dc2971ee355ecf047704ba01a8a58f127a547aa42fcff137eec81
currant_cmp.spef               currant_cmp  parasitics, every corner                           73912460   0c51552513ffc049a6e9a411b43bcc24d696d4d068eb8442b3d7bd50b436eacf
currant_cmp.func.slow.sdc      currant_cmp  constraints, func, slow                            6919       88ec08c8e5e99b0365580c6c0fb687c1fb3681e1a516614c887511a55631f195
currant_cmp.func.typical.sdc   currant_cmp  constraints, func, typical                         6918       8d4cb5827e2ec019419ea04af69810abe5c29a60c2d136e52be739551a45d507
currant_cmp.func.fast.sdc      currant_cmp  constraints, func, fast                            6911       67bd913f0219413130330f4da5d761e81005908ac4e4a13915b78a057dd97ad8
currant_cmp.shift.slow.sdc     currant_cmp  constraints, shift, slow                           2455       e126d87f4f4affa928b293902fb8461f654041275abc570a889c33a9ffdb4820
currant_cmp.shift.typical.sdc  currant_cmp  constraints, shift, typical                        2458       9f98a20cbe878f6cab065424a3fa86e22263178da721666236137e27fbd0c116
currant_cmp.shift.fast.sdc     currant_cmp  constraints, shift, fast                           2450       80ac866c794b5f4e18c26d5effa18bd5ca81cb62763cfe4cf1bbeb700577cae4
currant_cmp_flat.v             both         flat netlist                                       59842005   34c57b9f6b678f8a23131e023ac876924d65fe3c9bfbc9c9c64de069a89747e7
=============================  ===========  =================================================  =========  ================================================================

Corners and parasitics
----------------------

Sign-off times the slow (SS), typical (TT) and fast (FF) corners, so the timing models and constraints come
once for each corner. The ASAP7 platform has one set of extraction rules, a single corner in
``rcx_patterns.rules``, so each level has one SPEF for every corner and no corner scaling is applied. Each
SPEF is extracted from the level's routed database by the flow's extraction script, in an openroad session of
its own.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that has one corner loaded, from the functional
constraints without the driving cell. The partition's models are those that the flow writes
(``make channel-views``), and the top's are written on them. The SRAMs have a typical view only, so the top's
slow and fast models are estimates.

Constraints
-----------

The committed constraints count port budgets from the mean clock arrival at the registers, which the sign-off
install measures when they are read. These copies carry that arrival as figures measured on the routed
database at each corner, with a comment at each clock that names the database, so they read without the
install. Each copy was read in a plain sta session with its level's netlist, the Liberty of its corner and the
SPEF, without a message.

The kit's clock gate view passes no rising edge while SE is held at 1, so a shift-mode session in OpenSTA
leaves the registers behind clock gates untimed. The shift figures were measured with ``scan_en`` free, so
that the mean counts every register, as in sign-off.

Where a path to an output is bounded by ``set_max_delay -ignore_clock_latency``, OpenSTA leaves the reference
arrival out of the output's budget, while these copies carry it in the figure. Such bounds read looser here by
the late arrival given in the comment at the clock. In the present constraints they are the bounds on the scan
outputs.

Layout and netlists
-------------------

The top's GDS was checked against the partition's layout and for its SRAM cells:

* cmp_channel: placed 8 times, and its cell matches the partition's layout in bounding box, in the number of shapes on each layer (349757 on 13 layers) and in the number of cell placements (464102)
* fakeram_256x128: placed 8 times as an empty cell
* fakeram7_64x256: placed 8 times as an empty cell

The ASAP7 platform has LEF abstracts of the two SRAMs and no layout, so their cells stay empty in the top's
GDS.

The flat netlist was written by Yosys from the two netlists, with the partition's instance names joined to its
cells by a slash (currant_cmp_flat.v holds 327953 cells, the top's 37673 and 8 times the partition's 36285).

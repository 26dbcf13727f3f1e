Runs
====

One row for each run that decided something. Timing is setup at SS with the 5% derates and 30 ps of setup
uncertainty; before the clock tree it uses ideal clocks. Hold, overflow and DRC are not measured before global
routing. Area is the standard-cell area after the stage.

=========================== ============ ========================= ========== ============ ====== ======== ===== ==========
run                         level        stage reached             WNS (ps)   TNS (ps)     hold   overflow DRC   area (um2)
=========================== ============ ========================= ========== ============ ====== ======== ===== ==========
aligner_trial               aligner      synthesis, alone          +217.7     0            n/a    n/a      n/a   n/a
merge_width_trial           cmp_channel  synthesis, widths 2 to 6  n/a        n/a          n/a    n/a      n/a   4,179 (w2)
cmp_channel_place (w4)      cmp_channel  detailed placement        +62        0            n/a    n/a      n/a   6,707
cmp_channel_place (w2)      cmp_channel  detailed placement        +51.5      0            n/a    n/a      n/a   4,768
currant_cmp_place           currant_cmp  detailed placement        -233.5     -30,605      n/a    n/a      n/a   see record
trial_netlist               cmp_channel  detailed placement        +40.1      0            n/a    n/a      n/a   5,051
trial_netlist               currant_cmp  detailed placement        -198.4     -26,923      n/a    n/a      n/a   see record
first_pass                  cmp_channel  GDS, sign-off run         +13.4      0            -8.8   0        0     5,634
second_pass                 cmp_channel  GDS, sign-off run         +4.0       0            met    0        0     5,857
second_pass                 currant_cmp  GDS, sign-off run         -38.1      -550         -5.8   0        0     see record
third_pass                  cmp_channel  GDS, sign-off run         +18.4      0            +5.5   0        0     5,884
third_pass                  currant_cmp  global route              n/a        n/a          n/a    1,999    n/a   see record
fourth_pass                 cmp_channel  GDS, sign-off run         +18.4      0            +5.5   0        0     5,884
fourth_pass_a               currant_cmp  GDS, partial sign-off     -1.6       -1.6         -207.1 0        0     see record
bank ports                  currant_cmp  GDS, partial sign-off     -50.4      -140.6       -207.4 0        0     see record
fourth_pass                 currant_cmp  GDS, sign-off run         -23.0      -26.5        -196.2 0        0     4,979
fifth_pass, repair trial    cmp_channel  GDS, partial sign-off     +18.4      0            +5.5   0        10,874 5,884
fifth_pass, one round       currant_cmp  GDS, partial sign-off     -26.8      -48.3        -2.9   0        n/a   see record
fifth_pass                  currant_cmp  GDS, sign-off run         -7.9       -7.9         -10.8  0        0     5,021
sixth_pass                  cmp_channel  GDS, sign-off run (PASS)  +19.8      0            +5.4   0        0     5,892
sixth_pass, variant a       currant_cmp  GDS, sign-off run         +6.9       0            -3.7   0        0     5,077
sixth_pass, variant b       currant_cmp  second route              -1.2       n/a          -10.9  0        0     see record
sixth_pass, variant c       currant_cmp  routed repair, stopped    n/a        n/a          n/a    n/a      2,503 see record
seventh_pass, variant a     currant_cmp  GDS, sign-off run         +12.8      0            -16.7  0        0     5,072
seventh_pass, variant b     currant_cmp  detailed route, stopped   n/a        n/a          n/a    n/a      n/a   see record
seventh_pass                cmp_channel  GDS, sign-off run (PASS)  +19.8      0            +5.4   0        0     5,892
seventh_pass                currant_cmp  GDS, sign-off run         +21.5      0            +0.8   0        0     5,076
seventh_pass, variant c     currant_cmp  routed repair, crashed    -5.8       n/a          n/a    n/a      n/a   see record
eighth_pass, preview        currant_cmp  routed repair, crashed    -11.6      n/a          +5.1   0        n/a   see record
eighth_pass                 cmp_channel  GDS, sign-off run (PASS)  +19.8      0            +5.4   0        0     5,892
eighth_pass                 currant_cmp  GDS, sign-off run (PASS)  +14.6      0            +6.7   0        0     5,077
eighth_pass, variant c      currant_cmp  detailed placement        +2.0       0            n/a    n/a      n/a   see record
eighth_pass, variant c      currant_cmp  GDS, partial sign-off     +11.0      n/a          +7.0   0        n/a   see record
ninth_pass                  currant_cmp  detailed placement        +2.0       0            n/a    n/a      n/a   see record
ninth_pass, ring NDR        currant_cmp  global route, stopped     n/a        n/a          n/a    n/a      n/a   see record
ninth_pass, double width    currant_cmp  detailed route, stopped   n/a        n/a          n/a    0        n/a   see record
ninth_pass, first finish    currant_cmp  GDS, partial sign-off     -0.1       -0.1         met    0        0     see record
ninth_pass                  currant_cmp  GDS, sign-off run (PASS)  +22.3      0            +8.8   0        0     5,078
tenth_pass                  cmp_channel  detailed placement        +43.1      0            n/a    n/a      n/a   5,135
tenth_pass, first route     cmp_channel  GDS, sign-off run (FAIL)  +19.2      0            -2.7   0        0     see record
tenth_pass                  cmp_channel  GDS, sign-off run (PASS)  +10.8      0            +5.8   0        0     5,661
tenth_pass                  currant_cmp  global route              +1.3       n/a          +15.0  0        n/a   see record
tenth_pass, routed top      currant_cmp  GDS, sign-off run (FAIL)  +20.6      0            -34.4  0        0     5,160
eleventh_pass               cmp_channel  GDS, sign-off run (PASS)  +10.8      0            +5.8   0        0     5,661
eleventh_pass               currant_cmp  detailed route, stopped   n/a        n/a          n/a    n/a      n/a   see record
twelfth_pass                currant_cmp  GDS, sign-off run (FAIL)  -11.1      -12.4        +1.0   0        0     5,177
thirteenth_pass             currant_cmp  routed repair, round 1    -59.5      n/a          -5.7   0        0     see record
fourteenth_pass             cmp_channel  routed repair, stopped    -19.9      n/a          +0.5   0        n/a   see record
fifteenth_pass              cmp_channel  GDS, sign-off run (PASS)  +26.6      0            +7.9   0        0     5,671
fifteenth_pass              currant_cmp  GDS, sign-off run (FAIL)  +31.0      0            +8.4   0        0     5,367
sixteenth_pass              cmp_channel  GDS, sign-off run (PASS)  +26.6      0            +7.9   0        0     5,671
sixteenth_pass, attempt 3   currant_cmp  finish, slew repair       +20.2      n/a          +0.5   0        0     see record
sixteenth_pass              currant_cmp  GDS, sign-off run (PASS)  +28.5      0            +3.1   0        0     5,367
seventeenth_pass            cmp_channel  GDS, sign-off run (PASS)  +20.6      0            +8.0   0        0     5,668
seventeenth_pass, round 1   currant_cmp  routed repair, stopped    -67.2      n/a          -2.9   0        n/a   see record
seventeenth_pass            currant_cmp  GDS, sign-off run (FAIL)  +6.9       0            +9.7   0        0     5,235
eighteenth_pass             currant_cmp  GDS, sign-off run (FAIL)  +17.6      0            +10.2  0        0     5,299
nineteenth_pass             currant_cmp  GDS, sign-off run (PASS)  +16.7      0            +8.7   0        0     5,299
=========================== ============ ========================= ========== ============ ====== ======== ===== ==========

The records are ``aligner_trial.rst``, ``merge_width_trial.rst``, ``cmp_channel_place.rst`` and
``currant_cmp_place.rst``, then ``trial_netlist.rst``, ``first_pass.rst``, ``second_pass.rst``, ``overlapped_drain.rst`` (the testbench on the
changed RTL), ``third_pass.rst``, ``fourth_pass.rst``, ``fifth_pass.rst``, ``sixth_pass.rst``, ``seventh_pass.rst``, ``eighth_pass.rst``, ``ninth_pass.rst``, ``tenth_pass.rst``, ``eleventh_pass.rst``, ``twelfth_pass.rst``, ``thirteenth_pass.rst``, ``fourteenth_pass.rst``, ``fifteenth_pass.rst``, ``sixteenth_pass.rst``, ``seventeenth_pass.rst``, ``eighteenth_pass.rst`` and ``nineteenth_pass.rst``. From first_pass
on, timing is after routing with extracted parasitics, hold is the worst at FF and DRC counts the router's
markers, except for the fifth_pass repair trial, whose figure is sign-off's DRC markers in its sampled windows
(the router reported none), for sixth_pass variant b, whose figures are the flow's own after its second
route, for the eighth_pass preview and variant c, for sixteenth_pass attempt 3 and for seventeenth_pass round 1, whose figures are the flow's own. The ninth_pass placement row is
the flow's own reading of the placed top.

.. ----------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ----------------------------------------------------------------------------

==================
Quiltra-DFTP Runs
==================

The table below holds one row for every run of the flow that decided something, failed runs
included, with the stage that it reached and its figures at that stage. Setup slack is in ps
at SS 0.63 V 100 C, with ideal clocks before the clock tree. Hold slack is at SS up to run
L4 and at the worse of SS and FF from then on. The record column names the run's record in
this directory.

The area column is the design area that OpenROAD reports after detailed placement, cells and
macros together, so the top's figure includes its eight lanes.

====  ==========  =====  ==========  ========  ======  =========  ========  =====  ========  ===========  ==========================
Run   Date        Level  Stage       WNS (ps)  TNS     Hold (ps)  Overflow  DRC    Area um2  Commit       Record
====  ==========  =====  ==========  ========  ======  =========  ========  =====  ========  ===========  ==========================
L1    2026-12-21  lane   placed      +2.0      0       +23.1      --        --     --        uncommitted  lane_trial_placement.rst
L2    2026-12-21  lane   placed      +13.6     0       +23.1      0 (1)     --     --        uncommitted  lane_trial_placement.rst
L3    2026-12-21  lane   placed      +0.9      0       +23.2      --        --     15,454    1560b5c      lane_trial_placement.rst
T1    2026-12-21  top    placed      -338.6    -5,361  --         --        --     --        uncommitted  top_trial_placement.rst
T2    2026-12-21  top    placed      +9.6      0       -7.3       --        --     --        uncommitted  top_trial_placement.rst
T3    2026-12-21  top    placed      -1.6      -1.6    -7.2       --        --     234,338   4555f48      top_trial_placement.rst
M1    2026-12-21  top    mutants     --        --      --         --        --     --        3988845      mutation_bench_mismatch.rst
M2    2026-12-21  top    mutants     --        --      --         --        --     --        ff9d638      mutation_bench_mismatch.rst
M3    2026-12-21  top    mutants     --        --      --         --        --     --        8daa72d      mutation_bench_mismatch.rst
L4    2026-12-21  lane   clock tree  +10.0     0       +12.0      --        --     --        uncommitted  lane_first_route.rst
L5    2026-12-21  lane   GDS         (2)       (2)     (2)        0         6      15,427    3e8efd8      lane_first_route.rst
L6    2026-12-21  lane   global rt.  -2.5      --      +10.0      0         --     --        c4977c6      lane_first_route.rst
T4    2026-12-21  top    clock tree  -647.1    --      --         --        --     --        c0ced1d      top_first_route.rst
T5    2026-12-21  top    global rt.  --        --      --         (3)       --     --        c0ced1d      top_first_route.rst
T6    2026-12-21  top    global rt.  -395.6    -9,772  -504.3     13,279    --     --        1e40483      top_first_route.rst
S1    2026-12-21  lane   sign-off    (2)       (2)     (2)        --        6      --        3e8efd8      signoff_first_pass.rst
S2    2026-12-21  top    sign-off    --        --      --         --        --     --        1e40483      signoff_first_pass.rst
L7    2026-12-22  lane   global rt.  -3.2      --      +10.0      0         --     15,369    1972e9d      lane_second_route.rst
L8    2026-12-22  lane   GDS         (2)       (2)     (2)        0         0      15,348    1972e9d      lane_second_route.rst
S3    2026-12-22  lane   sign-off    +16.3     0       +4.2       --        0      --        1972e9d      lane_second_route.rst
T7    2026-12-22  top    global rt.  -43.0     -93.5   +9.5       0         --     234,825   ef9b81f      top_spine_route.rst
T8    2026-12-22  top    clock tree  +0.2      0       -2.5       (3)       --     --        3338f34      top_spine_route.rst
L9    2026-12-22  lane   GDS         (2)       (2)     (2)        0         0      15,348    627267b      spine_density.rst
S4    2026-12-22  lane   sign-off    +16.3     0       +4.2       --        0      --        627267b      spine_density.rst
T9    2026-12-22  top    global rt.  --        --      --         22,793    --     --        627267b      spine_density.rst
T10   2026-12-22  top    global rt.  -26.1     -83.5   -20.6      0         --     234,507   d8029e1      spine_density.rst
R1    2026-12-22  lane   rtl check   +0.3      0       --         --        --     15,036    373b9e4      lane_rtl_names.rst
S5    2026-12-22  top    sign-off    -68.4     --      -430.1     --        0      --        d8029e1      top_first_signoff.rst
R2    2026-12-22  lane   rtl check   --        --      --         --        --     --        3d13784      lane_rtl_names.rst
P1    2026-12-22  top    IR trials   --        --      --         --        --     --        d70f8d8      top_grid_ir.rst
L10   2026-12-22  lane   global rt.  -17.3     --      +21.3      0         0      15,325    3d13784      lane_eco.rst
S6    2026-12-22  lane   sign-off    -0.9      -0.9    --         --        --     --        3d13784      lane_eco.rst
S7    2026-12-22  lane   sign-off    (4)       --      --         --        --     --        3d13784      lane_eco.rst
S8    2026-12-22  lane   sign-off    +7.7      0       +5.1       --        0      --        fe9e07b      lane_eco.rst
T11   2026-12-22  top    global rt.  (5)       --      --         --        --     --        3d13784      top_second_signoff.rst
T12   2026-12-22  top    global rt.  -23.1     -35.2   -33.7      0         --     234,412   fe9e07b      top_second_signoff.rst
S9    2026-12-23  top    sign-off    -22.8     --      -23.3      --        --     --        38efbca      top_second_signoff.rst
S10   2026-12-23  top    sign-off    -22.8     --      -23.3      --        0      --        38efbca      top_second_signoff.rst
F2    2026-12-23  both   flat        -63.0     -637.8  -62.8      --        --     --        38efbca      top_second_signoff.rst
F3    2026-12-23  both   flat        -63.0     -637.8  -5.2 (6)   --        --     --        0d55ca0      top_second_signoff.rst
T13   2026-12-23  top    patch       +7.4 (7)  0       --         --        (8)    --        2ee01e1      lane_views.rst
L11   2026-12-23  lane   patch       --        --      --         --        (8)    --        2ee01e1      lane_views.rst
S11   2026-12-23  top    sign-off    -55.8     -513.7  -45.9      --        0      --        718c4d2      lane_views.rst
S12   2026-12-23  lane   sign-off    +7.7      0       +5.1       --        0      --        718c4d2      lane_views.rst
S13   2026-12-23  top    power, IR   --        --      --         --        --     --        718c4d2      lane_views.rst
I1    2026-12-23  top    power, IR   --        --      --         --        --     --        4964eb6      top_third_route.rst
T14   2026-12-23  top    global rt.  -9.4      --      -16.2      0         --     234,529   4964eb6      top_third_route.rst
T15   2026-12-23  top    global rt.  -11.3     --      -26.8      0         --     --        uncommitted  top_third_route.rst
T16   2026-12-23  top    GDS         +1.8 (9)  0       -9.9 (9)   0         0      234,581   0694e10      top_third_route.rst
S14   2026-12-23  top    sign-off    -13.2     -78.4   -9.9       --        0      --        0694e10      top_third_route.rst
S15   2026-12-23  top    power, IR   --        --      --         --        --     --        8f0e83d      top_third_route.rst
F4    2026-12-23  both   flat        -44.1     -94.7   -20.1      --        --     --        0694e10      top_third_route.rst
R3    2026-12-23  lane   rtl check   --        --      --         --        --     --        0694e10      lane_rtl_names.rst
L12   2026-12-23  lane   det. route  (10)      --      --         --        --     --        0694e10      top_third_route.rst
E1    2026-12-23  top    ECO (11)    +18.2     0       +0.2       --        --     --        4cf2bac      top_fourth_route.rst
L13   2026-12-23  lane   GDS (12)    -9.0      --      +4.1       0         0      15,435    4cf2bac      top_fourth_route.rst
T17t  2026-12-23  top    global rt.  --        --      --         0         --     --        uncommitted  top_fourth_route.rst
L13b  2026-12-23  lane   ECO (12)    -2.3      --      +4.1       --        --     --        d9786b4      top_fourth_route.rst
S16   2026-12-23  lane   sign-off    -2.3      -2.3    +4.1       --        0      --        d9786b4      top_fourth_route.rst
T17   2026-12-23  top    GDS (12)    +24.9     0       -1.2       0         0      234,661   aed3882      top_fourth_route.rst
T17b  2026-12-23  top    ECO (11)    +24.9     0       +0.1       --        --     --        ff1b0d4      top_fourth_route.rst
S17   2026-12-23  top    sign-off    +24.9     0       +0.1       --        0      --        ff1b0d4      top_fourth_route.rst
S18   2026-12-23  top    crossings   --        --      --         --        --     --        2f3a258      top_fourth_route.rst
F5    2026-12-23  both   flat        -49.7     -240.9  -9.2       --        --     --        ff1b0d4      top_fourth_route.rst
T18   2026-12-23  top    GDS (12)    +25.3     0       +3.1       0         0      --        4f77043      top_fourth_route.rst
S19   2026-12-23  top    timing      +22.4     0       +3.1       --        --     --        4f77043      top_fourth_route.rst
M4    2026-12-24  top    mutants     --        --      --         --        --     --        f0d1505      fifth_pass.rst
M5    2026-12-24  top    mutants     --        --      --         --        --     --        d087a11      fifth_pass.rst
L13c  2026-12-24  lane   GDS (12)    -2.3      --      +4.1       0         0      --        f0d1505      fifth_pass.rst
L14a  2026-12-24  lane   det. route  -29.5     --      --         0         --     --        uncommitted  fifth_pass.rst
L14   2026-12-24  lane   GDS (12)    +0.4      --      +4.6       0         0      --        fba7db6      fifth_pass.rst
S20   2026-12-24  lane   sign-off    +0.4      0       +4.6       --        0      --        fba7db6      fifth_pass.rst
T19a  2026-12-24  top    clock tree  --        --      --         --        --     --        a728146      fifth_pass.rst
T19   2026-12-24  top    GDS (12)    +19.7     0       +1.1       0         0      --        fa1e85b      fifth_pass.rst
S21   2026-12-24  top    sign-off    +19.7     0       +1.1       --        0      --        fa1e85b      fifth_pass.rst
F6    2026-12-24  both   flat        +0.4      0       -16.7      --        --     --        fa1e85b      fifth_pass.rst
T20   2026-12-24  top    ECO (12)    +21.2     0       +3.2       0         0      --        aabd201      fifth_pass.rst
S22   2026-12-24  top    timing      --        --      --         --        --     --        aabd201      fifth_pass.rst
T21   2026-12-24  top    GDS (12)    +20.2     0       +4.7       0         0      --        8777a6a      sixth_pass.rst
S23   2026-12-24  top    timing      +20.2     0       +4.7       --        --     --        8777a6a      sixth_pass.rst
T21e  2026-12-24  top    ECO route   --        --      --         --        --     --        37291c1      sixth_pass.rst
T21f  2026-12-24  top    ECO (11)    +20.4     0       +3.6       --        32     --        37291c1      sixth_pass.rst
S24   2026-12-24  top    timing      +20.4     0       +3.6       --        --     --        37291c1      sixth_pass.rst
F7    2026-12-24  both   flat        +0.4      0       -8.0       --        --     --        e7c4d94      sixth_pass.rst
F8    2026-12-24  both   flat        +0.4      0       +4.3       --        --     --        8777a6a      sixth_pass.rst
S25   2026-12-24  lane   sign-off    +0.4      0       +4.6       --        0      --        af3bb72      seventh_pass.rst
T22   2026-12-24  top    global rt.  -15.4     -32.7   -4.6       0         --     234,879   uncommitted  seventh_pass.rst
T23   2026-12-24  top    GDS (11)    +26.8     0       +0.1       0         0      234,884   2b2fe01      seventh_pass.rst
S26   2026-12-24  top    timing      +26.8     0       +0.1       --        --     --        b313127      seventh_pass.rst
F9    2026-12-24  both   flat        +0.4      0       -1.5       --        --     --        b313127      seventh_pass.rst
G1    2026-12-24  lane   synth (13)  +26.6     --      --         --        --     --        8a2b0ba      eco_gain_rtl.rst
G2    2026-12-24  lane   synth (13)  +86.0     --      --         --        --     --        8586ab8      eco_gain_rtl.rst
M6    2026-12-24  top    mutants     --        --      --         --        --     --        afbfc6c      mutant_survivors.rst
M7    2026-12-25  top    mutants     --        --      --         --        --     --        10301a2      mutant_survivors.rst
T24   2026-12-25  top    GDS (14)    +23.6     0       +2.6       0         0      234,884   7072346      eighth_pass.rst
S27   2026-12-25  top    sign-off    +23.6     0       +2.6       --        0      --        7072346      eighth_pass.rst
F10   2026-12-25  both   flat        +0.4      0       +1.6       --        --     --        7072346      eighth_pass.rst
S28   2026-12-25  top    function    --        --      --         --        --     --        06fbe43      eighth_pass.rst
S29   2026-12-25  lane   function    --        --      --         --        --     --        06fbe43      eighth_pass.rst
C1    2026-12-25  both   CI          --        --      --         --        --     --        4693fd0      ci_time.rst
C2    2026-12-25  both   CI          --        --      --         --        --     --        9d131a5      ci_time.rst
C3    2026-12-25  both   CI          --        --      --         --        --     --        cc97e01      ci_time.rst
GB4   2026-12-25  top    bench (15)  --        --      --         --        --     --        7b9bb5e      eco_gain_bench.rst
L15a  2026-12-25  lane   ECO placed  -114.5    --      -6.6 (16)  --        --     --        uncommitted  lane_gain_eco.rst
L15   2026-12-25  lane   ECO GRT     -41.6     --      -24 (16)   0         --     --        4780337      lane_gain_eco.rst
S30   2026-12-25  lane   frozen      --        --      --         --        --     --        027e814      lane_gain_eco.rst
L16   2026-12-25  lane   GDS (12)    +0.4      --      +4.6       0         0      --        55a4695      ninth_pass.rst
S31   2026-12-25  top    bench       --        --      --         --        --     --        686b0aa      ninth_pass.rst
S32   2026-12-25  top    bench (15)  --        --      --         --        --     --        686b0aa      ninth_pass.rst
S33   2026-12-25  lane   sign-off    +0.4      0       +4.6       --        0      --        fc3592f      ninth_pass.rst
S34   2026-12-25  lane   function    --        --      --         --        --     --        686b0aa      ninth_pass.rst
T25   2026-12-25  top    GDS (12)    +11.9     0       +4.1       0         0      234,850   a843e70      ninth_pass.rst
S35   2026-12-25  top    sign-off    +2.5      0       +5.9       --        0      --        e418edf      ninth_pass.rst
F11   2026-12-25  both   flat        +0.4      0       +4.1       --        --     --        e418edf      ninth_pass.rst
S36   2026-12-25  lane   sign-off    +0.4      0       +4.6       --        0      --        a843e70      ninth_pass.rst
S37   2026-12-25  top    levels      --        --      --         --        --     --        a843e70      ninth_pass.rst
S38   2026-12-25  top    sign-off    +2.5      0       +5.9       --        0      --        2c9234d      ninth_pass.rst
L17f  2026-12-25  lane   ECO GRT     +7.8      --      +11.6(17)  0         --     --        25e16c2      lane_gain_eco.rst
L18   2026-12-25  lane   ECO DRT(3)  --        --      --         --        12,612 --        c940a8b      lane_gain_eco.rst
L19   2026-12-25  lane   ECO GRT     -20.5(18) --      +6.0       0         --     --        uncommitted  lane_gain_eco.rst
L20   2026-12-25  lane   ECO GDS     -14.8     --      +3.5       0         0      --        a085fc8      lane_gain_eco.rst
S39   2026-12-25  lane   ECO (20)    -14.8     -155    +3.5       --        0      --        a085fc8      ninth_pass.rst
T26   2026-12-25  top    ECO (19)    +20.0     0       +4.9       --        --     --        a085fc8      ninth_pass.rst
S40   2026-12-25  top    ECO (20)    +2.0      0       +5.9       --        0      --        13aa28c      ninth_pass.rst
F12   2026-12-25  both   ECO flat    -14.8     -1,240  +1.6       --        --     --        13aa28c      ninth_pass.rst
====  ==========  =====  ==========  ========  ======  =========  ========  =====  ========  ===========  ==========================

(1) Global routing without the clock net, which has no tree yet.
(2) From the sign-off run on the routed lane (S1 for L5, S3 for L8, S4 for L9), listed in its record.
(3) Stopped in its overflow iterations.
(4) Stopped after its LVS check failed, with setup met (36 of 36 items).
(5) Stopped in its hold repair, which made no step in 20 minutes.
(6) At SS; at FF F3 repeats F2's -62.8 ps.
(7) T13c's own figure after its repair and before its route, with the corrected lane views.
(8) Stopped in the detailed route (T13c with DRT-1231), see the record.
(9) T16's own figures after its ECO, on the flow's extraction.
(10) Stopped by the machine's memory in its detailed route, beside the top's sign-off.
(11) From a timing-only sign-off run on the ECO's database.
(12) The flow's own figures after its ECO, on its own extraction.
(13) The lane with the gain ECO's patches, after synthesis, timed at SS without wires.
(14) T23's routed wires, with the ECO, final and GDS stages run again; figures of S27.
(15) Sign-off's bench check on the copy with both gain ECO patches applied.
(16) A frozen SRAM input on estimated wires, which signs off at +4.6 ps in L14.
(17) The ECO's new paths; the lane's worst hold is a frozen SRAM input on estimated wires (-46.3 ps).
(18) Frozen engine paths on estimated wires, which repair may not change; stopped before the detailed route.
(19) T25's routed wires with the top's Vt stage run again on the gain ECO lane's views; the flow's figures.
(20) Sign-off in the gain ECO's configuration, every group.

From L4 on, setup is at SS and hold at FF, after the clock tree, with placement or global-route
parasitics until S1, which extracts the routed lane. The DRC column counts the router's
markers. T6 has no detailed route, so S2 times nothing and finds every signal net open.

Runs L1, L2, T1 and T2 were made on the RTL and scripts of the day before they were committed,
and L3 and T3 repeat the flow from the commits named. M1 stopped with the unmutated bench
failing, and M2 caught 25 of 30 mutants over all modules and 14 of 20 in control logic. M3,
with the bench's eleventh run and its checks of every lane, caught 27 of 30 and 16 of 20. M6
repeated that figure, and M7, with the stream ready check and the impulse blocks of the lanes
run, caught 28 of 30 and 17 of 20.

# Quiltra-DFTP

Quiltra-DFTP is the DFT transform precoder and subcarrier mapper of a base-station
test-signal generator, implemented in ASAP7 at 1,228.8 MHz. Eight lane partitions each take
one user's block of 16-bit I/Q samples on a valid/ready stream, run a mixed-radix DFT of any
size 12 x 2^a x 3^b x 5^c up to 960 points, normalize it to block floating point and scatter
every output to its subcarrier of a 4,096-subcarrier grid. The top holds the scatter
crossbar, the grid control, the readout that streams eight subcarriers per cycle to the IFFT,
and a register port on its own 100 MHz clock.

![Assembled top GDS: eight lanes in two rows facing the spine, M1 to M5; the SRAMs are the empty rectangles](doc/images/dftp_top_gds.png)

**Status: frozen design signed off at both levels; the gain ECO is not signed off.** The register port now keeps the completion of an access that the core half has
acknowledged across a core reset (commit fc3592f), so the top was laid out again as run T25
(`runs/ninth_pass.rst`). The lane's run L16 rebuilds L14 with the same results, and its
sign-off S36 (commit a843e70) ends SIGNOFF PASS with 28 items passed (setup +0.4 ps at SS,
hold +4.6 ps at FF). The top's sign-off S35, every group on T25's database (commit e418edf),
passed 28 items (setup +2.5 ps at SS, hold +5.9 ps at FF, DRC and LVS clean, IR drop 1.41%
of its 2.0% share) and failed only the levels check, because it read the lane's report of
S33, whose function groups had run before the bench's register reset run was repaired. S38,
every group again on the same database after S36 (commit 2c9234d), ends SIGNOFF PASS with 29
items passed and S35's figures. Flat timing F11 across both levels passes at SS and FF (hold +4.1 ps at FF).

The per-user gain ECO (`doc/eco.rst`, patches in `eco/`) shares T25's top. Its lane is routed
(run L20, 0 router violations, 2 frozen cells moved of the 2,079 allowed) and its sign-off
S39 passes every group but setup, which misses by 14.8 ps at SS on the final add of the gain
into `tx_word` (`runs/lane_gain_eco.rst`, section 11). The top's ECO T26 on T25's wires and
its sign-off S40 (commit 13aa28c) pass every group but frozen, whose exception for the leaf
buffers above the lanes was then added and passes (S42), and levels, which follows the
lane's miss (`runs/ninth_pass.rst`, section 9). Both misses stand in `signoff/pending`.

**RTL freeze: commit fb65ce9.** The lane's logic is that of commit 1560b5c; fb65ce9 only
holds two assertions of the engine until a reset has been seen. The top's logic is that of
commit c0ced1d with the register port's completion flag of commit fc3592f. Runs L8 and T7 are synthesized from fb65ce9. The die of the lane, at the outline that
54% utilization of its synthesized cells and macros gives, is 180.036 x 158.760 um
(28,583 um2, core 175.716 x 154.440 um). The top's die is 774.684 x 367.740 um
(284,882 um2). The synthesis of run R3, which keeps every register, adds cells, so at 54%
the lane's cells and macros of L14 would need a core of 181.818 x 160.110 um; the held outline
gives them 57.9% (run L14, 52 to 60% allowed).


## Targets and results

The targets of the specification are listed below with the measured results of the frozen
design. The lane's figures come from its sign-off runs S20 and S36 on runs L14 and L16, which
give the same database (extracted parasitics, SS 0.63 V 100 C, TT and FF, 5% OCV, 25 ps setup and 8 ps hold
uncertainty), and the top's from its sign-off runs S35 and S38 on run T25. The runs are
described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | slack >= 0 | +0.4 ps at SS, +148.4 ps at TT, +189.9 ps at FF | S36 |
| Hold, lane, SS and FF | slack >= 0 | +19.0 ps at SS, +4.6 ps at FF | S36 |
| Setup, top | slack >= 0 | +2.5 ps at SS, +123.1 ps at TT, +163.8 ps at FF | S35 |
| Hold, top, SS and FF | slack >= 0 | +27.1 ps at SS, +5.9 ps at FF | S35 |
| Setup and hold, flat across both levels | slack >= 0 | setup +0.4 ps at SS; hold +20.6 ps at SS, +4.1 ps at FF | F11 |
| Core clock `clk` | 0.8138 ns | met at both levels | S33, S35 |
| SLVT share of cells | at most 35% | lane 6.5% routed, top 12.9% routed | `check_targets.tcl` on L16 and T25 |
| Lane utilization | 54% | 57.9% at the held outline (52 to 60% allowed) | `check_targets.tcl` on L16 |
| Top channels between lanes | at most 12 um | 11.484 to 11.532 um | `check_targets.tcl` on T25 |
| Top aspect ratio | about 2 | 2.11 | `check_targets.tcl` on T25 |
| Static IR drop (top 2.0%, lane 1.0%) | at most 3% | lane 0.60% VDD; top 1.41% VDD, 1.34% VSS of its 2.0% share; 2.01% for both levels | S33, S35 |
| Scatter latency | at most 8 cycles | 5 cycles | `tests/latency` |
| Readout latency, `ifft_req` to first word | at most 11 cycles | 10 cycles | bench, every run |
| Grid readout rate | at least 7,467 subcarriers per 1,000 cycles | 7,846 with comb-1 users | bench `+test=workload` |
| 960-point transform, last sample to done | at most 1,500 cycles | 1,405 cycles | `tests/latency` |
| Cells, lane | plan 27,000, limit 81,000 | 63,690 at synthesis, 69,323 routed | S33, `check_targets.tcl` on L16 |
| Cells, top's own logic | plan 16,000, limit 48,000 | 23,617 at synthesis, 37,307 routed, lanes aside | S35, `check_targets.tcl` on T25 |

The gain ECO's results are listed below beside the frozen design's, from the ECO sign-off
runs S39 (lane, L20) and S40 (top, T26), flat timing F12 and the project's scripts on the
ECO databases and the patched copy.

| Target | Limit | Frozen design | Gain ECO | Run (ECO) |
|---|---|---|---|---|
| Setup, lane, SS | slack >= 0 | +0.4 ps | **-14.8 ps** (final add into `tx_word`) | S39 |
| Hold, lane, FF | slack >= 0 | +4.6 ps | +3.5 ps | S39 |
| Setup, top, SS | slack >= 0 | +2.5 ps | +2.0 ps | S40 |
| Hold, top, FF | slack >= 0 | +5.9 ps | +5.9 ps | S40 |
| Flat setup SS, hold FF | slack >= 0 | +0.4 ps, +4.1 ps | **-14.8 ps**, +1.6 ps | F12 |
| Frozen lane cells moved | at most 2,079 | -- | 2 | S39, `make lane-eco` |
| Outline, pins, macro placement | unchanged | -- | unchanged | S39 (frozen check) |
| Static IR drop, lane and top | 1.0% and 2.0% shares | 0.60%, 1.41% | 0.60%, 1.42% | S39, S40 |
| SLVT share | at most 35% | lane 6.5%, top 12.9% | lane 7.3%, top 12.9% | `check_targets.tcl` on L20, T26 |
| Lane utilization | 54% (52 to 60%) | 57.9% | 59.0% | `check_targets.tcl` on L20 |
| Scatter latency | at most 8 cycles | 5 | 5 | `tests/latency` on the patched copy |
| Readout latency | at most 11 cycles | 10 | 10 | bench, S40 |
| 960-point transform | at most 1,500 cycles | 1,405 | 1,405 | `tests/latency` on the patched copy |

The lane's clock tree has a mean insertion delay of 246.9 ps at SS on extracted wires over
its 9,582 flops (201.0 to 278.5 ps, the six early flops at the low end), measured by
`scripts/clock_report.tcl`, and 36.2 ps of clock slew at TT (S20). The top's tree reaches the
lanes' clock pins at 305.6 to 389.9 ps at SS and its own flops at a mean of 628.1 ps (546.5
to 703.4 ps) on the flow's extraction of T19, not measured again since. The lane draws 83.8 mW on the workload at TT,
60.2 mW of it in its SRAMs, and the top 690.1 mW (S35). The scan shift simulation passes
through all eight chains of the lane of L16 (9,582 flops) and of the top of T25 with the lane's
netlist (85,110 flops). The bench covers 99.5% of the RTL's lines and 99.1% of its branches.
The mutation checks pass at both levels (lane 100% and 100% in S34; top 28 of 30 and 17 of 20
in S35). Of the top's survivors, four are shown invisible at the ports by `make survivors`
(side-by-side runs and proofs in `tests/mutants/`), and one is open (below).

Open, with the runs that show them:

- Thin margins: lane setup +0.4 ps at SS (L14, repeated exactly by L16), top setup +2.5 ps at
  SS on the input `sym_valid[7]`, whose port reference in sign-off sits later than in the
  flow (T25, `runs/ninth_pass.rst`, section 5), and the worst lane input slew at 77.9 ps
  against 80 ps.
- The top ECO's lane clock walk (`flow/vt_swap.tcl`) reads the worst slack of one path group
  only where a lane's paths fall into several, so its checks of a lane's setup and hold can
  miss a path of another group. Read from the script, not shown on a run.
- Mutant `end_ok` inverted in `engine_idle` (lane 2) survives the top's mutation check. It
  breaks the credit hold rule of the Interface Specification, section 10, which
  `tests/mutants/run.sh --end-ok` judges inside the lane (the original keeps it, the mutant
  breaks it). At the ports it only moves one `sym_ready` cycle, at the start of a hold, which
  the specification does not state to the cycle (`runs/mutant_survivors.rst`).
- Section 10 of the Interface Specification says that blocks of 12 samples are not held, but
  the lane withholds their credits for about 10 cycles when one follows a block that ends
  while the engine is idle (side-by-side run of `tests/mutants/end_ok_tb.sv`). A block with
  a 12-point descriptor and too many samples may stay held until the engine is idle; this
  was read from the RTL and not simulated.
- CI passed in 1,123 s (run C3, beside a 6-thread route), 77 s inside the 20-minute aim, and
  took 2,079 s and 2,355 s (C1, C2) on a machine running about twice its core count
  (`runs/ci_time.rst`). The margin is small.
- The per-user gain ECO misses setup in its lane by 14.8 ps at SS (S39, 15 endpoints of
  `tx_word`). The path is the carry-propagate add of the carry-save product, with rounding and
  saturation, 708 ps of logic, launched from the gain leaf buffers 10 to 12 ps later than the
  frozen leaves that capture `tx_word`. The product stage before it has +1.6 ps, so no clock
  move closes it, and repair at global route reaches no more than +20.4 ps there before
  legalization and extraction take 35 ps (`runs/lane_gain_eco.rst`, section 11). The next
  step is a pipeline stage inside the add, a change of the RTL patch and its bench, then the
  lane ECO again. The top's levels check in the ECO configuration is open for the same
  reason. Design Review findings 3, 5, 6 and 7 of section 5 remain open. The hand-off views of
  the frozen design (`make handoff`) have not been written from T25, and the ECO has none.
- Release 1.0 (`make signoff` from a clean checkout with the ECO) has not been run.

## Test

CI runs `.ci/run`, which calls one command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench` and the coverage check on both levels, the
mutation check at the top, the reference model's checks, the latency and four-state reset
simulations, the lane flow through placement, `signoff run --early` on both levels and the
floorplan and scan checks. The top is synthesized and laid out on views of the lane's power
grid stage while the lane is placed, and its early run reads views of the placed lane. Only
a whole `signoff run` that ends in SIGNOFF PASS counts as sign-off. `make ci` starts the lane
flow and the mutation check first and runs up to ten jobs at a time (`CI_JOBS`). Both calls
of ORFS's synthesis run with `-j1`, because its two-target rule ran Yosys twice at once under
`-j3` and failed CI on commit e0318a7. The longest chain, the lane flow to placement and the
early runs after it, adds up to about 1,140 s from stage times measured alone. On a machine
running about twice as many threads as it has cores, CI runs C1 and C2 passed in 2,079 s
and 2,355 s, and run C3 of commit cc97e01, beside one 6-thread route, in 1,123 s
(`runs/ci_time.rst`).

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with
its ASAP7 platform, Yosys with the slang front end, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.
`.ci/run` installs the Debian packages that it finds missing.

## Building

Every result is rebuilt from the committed files by `make`. The thread count is pinned by
`NUM_CORES` (default 4).

| Command | Result |
|---|---|
| `make lane` | lane synthesis to GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/dftp_lane/views/`, routed picture |
| `make top` | top synthesis on the lane views, floorplan to GDS and pictures in `build/dftp_top/` |
| `make model` | reference model checks |
| `make bench` | bench runs on both levels through `signoff` |
| `make coverage` | coverage of the bench on both levels through `signoff` |
| `make mutants` | mutation check at the top |
| `make survivors` | side-by-side runs and proofs that the top's surviving mutants are invisible at the ports |
| `make latency` | latency simulation with internal probes |
| `make resetx` | four-state reset simulation in Icarus |
| `make scan` | scan shift simulation through every chain of both levels |
| `make unit` | unit tests of the engine, processing element, lane and top |
| `make early` | early sign-off of constraints and taps on both levels |
| `make check` | floorplan and scan checks on both levels |
| `make targets` | utilization, channels, aspect ratio and Vt mix on the final databases |
| `make flat` | flat timing across both levels from the sign-off netlists and SPEF |
| `make handoff` | hand-off views of both levels in `build/handoff/frozen/` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make top-gds-picture` | the README's picture from the top's assembled GDS |
| `make eco-source` | the copy of the project with the gain ECO's patches applied, in `build/eco/src` |
| `make signoff` | every level to GDS, the sign-off runs of both levels and the scripts above |
| `make clean` | removes the build outputs |

The top is built after the lane, because it reads the lane's LEF and Liberty views.
Detailed routing of the lane took 33 minutes on 8 threads (L14), and that of the top 64
minutes on 12 threads (T21). On the machine of runs T23 and T24 they took 74 and 146 minutes,
and the top's full sign-off S27 177 minutes on 8 threads. On the machine of runs L16 and T25
(15 cores) they took 47 minutes on 8 threads and 60 minutes on 12, and the top's sign-off S35
took 60 minutes on 10 jobs, nearly all of it in DRC.

## Layout

The picture at the head is drawn from the top's assembled GDS by `make top-gds-picture`
(`scripts/gds_picture.py`, KLayout). The placed and routed pictures of both levels are in
`doc/images/`: [routed lane](doc/images/dftp_lane_routed.png) (data banks to the west and in
the middle, grid banks to the north-east) and [routed top](doc/images/dftp_top_routed.png)
(lanes as abstracts, register-port wires up the lower channels).

## Documents

The design is specified in `doc/`: the block specification (`spec.rst`), the interface
specification (`interface.rst`), the transform engine specification (`transform.rst`), the
floorplan and port budgets (`floorplan.rst`), the verification plan (`verification.rst`), the
design review table (`design_review.rst`) and integration notes (`integration.rst`).

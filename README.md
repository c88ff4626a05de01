# Quiltra-DFTP

Quiltra-DFTP is the DFT transform precoder and subcarrier mapper of a base-station
test-signal generator, implemented in ASAP7 at 1,228.8 MHz. Eight lane partitions each take
one user's block of 16-bit I/Q samples on a valid/ready stream, run a mixed-radix DFT of any
size 12 x 2^a x 3^b x 5^c up to 960 points, normalize it to block floating point and scatter
every output to its subcarrier of a 4,096-subcarrier grid. The top holds the scatter
crossbar, the grid control, the readout that streams eight subcarriers per cycle to the IFFT,
and a register port on its own 100 MHz clock.

**Status: not signed off.** The lane is routed to GDS from the frozen RTL with register
arrays mapped to named flops before synthesis (run L10) and repaired after routing by
threshold-voltage swaps. Its sign-off runs S8 and S12 (the same database, streamed to GDS
again) end SIGNOFF OPEN with the same figures: setup, hold, IR drop, DRC and LVS pass, and the comparison of the final netlist with the RTL and the slew of two nets at FF
(2.6 ps over) stand in `signoff/pending`. The lane's timing views are now written on its
extraction read back from SPEF. Earlier views left the lane's clock net out of the model,
so the top saw the lane's clock pin at 2.4 fF instead of 13.6 fF and its latency 40 to 66 ps
short at SS (`runs/lane_views.rst`). The top is built on the lane of L10 from its floorplan, with
spine rows clear of the lanes' grid halo, M8 and M9 at a 6 um pitch, bump columns that
repeat with the lanes, a clock tree built on the corrected views with a driver beside every
slow lane or clock gate pin, and hold repaired again after the global route (run T16,
`runs/top_third_route.rst`). It is routed without a router violation and repaired after
routing by threshold-voltage swaps. Its sign-off run S14 passes DRC, LVS, equivalence, the
RTL comparison, crossings, routing, power, the IR-drop share, bench, gatesim, coverage and
mutants. Setup misses by 13.2 ps on the west stream inputs into their credit counters (10
endpoints), hold by 9.9 ps at FF on lane outputs wired straight to the readout's return
registers (72 endpoints), clock slew by 2.4 ps on two lockup latches, and eleven pins miss
the slew limit (488.2 ps). S14 ends SIGNOFF FAIL only because the pending row of the IR drop,
which now passes, was still listed; with the row removed, S15 (`--only power,ir`) passes it. Every miss stands in
`signoff/pending`, and `runs/` has the records.

**RTL freeze: commit fb65ce9.** The top's logic is that of commit c0ced1d and the lane's that
of commit 1560b5c; fb65ce9 only holds two assertions of the engine until a reset has been
seen. Runs L8 and T7 are synthesized from fb65ce9. The die of the lane, at the outline that
54% utilization of its synthesized cells and macros gives, is 180.036 x 158.760 um
(28,583 um2, core 175.716 x 154.440 um). The top's die is 774.684 x 367.740 um
(284,882 um2).

![Routed lane: data banks to the west and in the middle, grid banks to the north-east](doc/images/dftp_lane_routed.png)

## Targets and results

The targets of the specification are listed below with the measured results. The lane's
figures come from its sign-off run S8 on run L10 (extracted parasitics, SS 0.63 V 100 C, TT
and FF, 5% OCV, 25 ps setup and 8 ps hold uncertainty), the top's from its sign-off run S14
on run T16 (commit 0694e10), and from T12's own reports where marked. The runs are described
in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | slack >= 0 | +7.7 ps at SS, +110.8 ps at TT, +154.3 ps at FF | S8 |
| Hold, lane, SS and FF | slack >= 0 | +14.2 ps at SS, +5.1 ps at FF | S8 |
| Setup, top | slack >= 0 | -13.2 ps at SS (10 endpoints, `sym_valid` into the stream credit counters) | S14 |
| Hold, top, SS and FF | slack >= 0 | met at SS, -9.9 ps at FF (72 endpoints, lane outputs into `u_readout.return_data_q`) | S14 |
| Core clock `clk` | 0.8138 ns | met by the lane at 0.8138 ns | S8 |
| SLVT share of cells | at most 35% | lane 7.0% routed, top 12.3% routed | `check_targets.tcl` on L10 and T16 |
| Lane utilization | 54% | 54% at the outline, 56.0% routed | `check_targets.tcl` on L10 |
| Top channels between lanes | at most 12 um | 11.484 to 11.532 um | `check_targets.tcl` on T16 |
| Top aspect ratio | about 2 | 2.11 | `check_targets.tcl` on T16 |
| Static IR drop (top 2.0%, lane 1.0%) | at most 3% | lane 0.65% (4.5 mV); top 1.39% VDD, 1.32% VSS of its 2.0% share (S13 on T12: 2.11%), 2.04% for both levels | S12, S14 |
| Scatter latency | at most 8 cycles | 5 cycles | `tests/latency` |
| Readout latency, `ifft_req` to first word | at most 11 cycles | 10 cycles | bench, every run |
| Grid readout rate | at least 7,467 subcarriers per 1,000 cycles | 7,846 | bench `+test=workload` |
| 960-point transform, last sample to done | at most 1,500 cycles | 1,405 cycles | `tests/latency` |
| Cells, lane | plan 27,000, limit 81,000 | 60,445 at synthesis, 64,866 routed | S8 |
| Cells, top's own logic | plan 16,000, limit 48,000 | 34,310 routed, lanes aside | `check_targets.tcl` on T16 |

The lane's clock tree has a mean insertion delay of 236.5 ps at SS on extracted wires over
its 9,189 flops, measured by `scripts/clock_report.tcl` (204.7 to 269.9 ps), and 37.3 ps of
clock slew at TT. Its corrected timing model gives 183.2 to 241.1 ps from the clock pin at SS,
where the old one gave 142.7 to 175.1 ps. The top's tree reaches the lanes' clock pins at 283.7 to
364.8 ps at SS and its own flops at a mean of 529.9 ps (454.6 to 624.2 ps) on S9's parasitics,
so that a lane pin plus the lane's modelled insertion lands at 467 to 606 ps. The lane draws 82.7 mW on the workload at TT, 60.2 mW of it in
its SRAMs. The scan shift simulation passes through all eight chains of the lane of L10
(9,189 flops) and of the top of T12 with the lane's netlist (81,965 flops). The bench covers 99.5% of the RTL's lines and 99.0% of its branches. The
mutation checks pass at both levels.

Open, with the runs that show them:

- Top: S14 on T16 (`runs/top_third_route.rst`) misses setup by 13.2 ps at SS on the west
  stream inputs into their credit counters (10 endpoints), hold by 9.9 ps at FF on lane
  outputs wired straight to the readout's return registers (72 endpoints), clock slew by
  2.4 ps at TT on two lockup latches, and the slew limit on eleven pins at the far ends of
  long spine nets (488.2 ps). S14 ends SIGNOFF FAIL because the pending row of the IR drop,
  which passes now, was still listed; the row is removed, and S15 passes power and IR. S11 on T12 had missed setup by
  55.8 ps and hold by 45.9 ps on the crossbar words across the lane edges.
- Flat timing (run F4) fails setup by 44.1 ps at SS from a stream register of the top into
  `u_lane3`, whose west pin sees 272 ps of slew, and hold by 20.1 ps at FF from `u_lane5`'s
  readout flops into the return registers (F3 on T12: 63.0 ps and 62.8 ps).
- Lane: the comparison of the final netlist with the RTL lists 1,847 registers and 242 SRAM
  inputs as different (runs R2 and S8, `runs/lane_rtl_names.rst`). Register arrays now keep
  their element names, and the registers left without a partner are constant or merged bits
  and two-dimensional arrays, while equivalence with the synthesized netlist and every
  gate-level run pass. A synthesis recipe that maps every register to a named flop before the
  optimization passes proves every register and SRAM input on the synthesized netlist (run
  R3, 3,245 more cells); it waits for a lane layout.
- Lane: eight load pins of two nets are up to 2.6 ps over the 160 ps slew limit at FF (S8);
  the SLVT driver was not enough (`runs/lane_eco.rst`). A patch with one buffer (L11) needs a
  detailed route that sweeps the whole lane, 27 minutes a pass on 4 threads, so it waits for
  the lane's next route (`runs/lane_views.rst`).
- CI is above its 20-minute aim.

## Test

CI runs `.ci/run`, which calls one command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench` and the coverage check on both levels, the
mutation check at the top, the reference model's checks, the latency and four-state reset
simulations, the lane flow through placement, `signoff run --early` on both levels and the
floorplan and scan checks. The top is built on views of the placed lane there. Only a whole
`signoff run` that ends in SIGNOFF PASS counts as sign-off. `make ci` runs three of these
jobs at a time (`CI_JOBS`). A clean clone of commit 84eead9 passed `.ci/run` with an empty
HOME and a bare environment in 1,758 s (`NUM_CORES=8`), and commit 718c4d2 in 2,099 s beside
two sign-off runs, against 3,515 s for the sequential CI of commit 1af3eab. Both calls of ORFS's synthesis run with `-j1`, because its two-target
rule ran Yosys twice at once under `-j3` and failed CI on commit e0318a7. CI is still above
its 20-minute aim; the mutation check and the lane flow take most of it.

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
| `make latency` | latency simulation with internal probes |
| `make resetx` | four-state reset simulation in Icarus |
| `make scan` | scan shift simulation through every chain of both levels |
| `make unit` | unit tests of the engine, processing element, lane and top |
| `make early` | early sign-off of constraints and taps on both levels |
| `make check` | floorplan and scan checks on both levels |
| `make targets` | utilization, channels, aspect ratio and Vt mix on the final databases |
| `make flat` | flat timing across both levels from the sign-off netlists and SPEF |
| `make signoff` | every level to GDS, the sign-off runs of both levels and the scripts above |
| `make clean` | removes the build outputs |

The top is built after the lane, because it reads the lane's LEF and Liberty views.
Detailed routing of the lane took 26 minutes on 8 threads (L9), and the lane from the
checkout to GDS and views 42 minutes.

## Documents

The design is specified in `doc/`: the block specification (`spec.rst`), the interface
specification (`interface.rst`), the transform engine specification (`transform.rst`), the
floorplan and port budgets (`floorplan.rst`), the verification plan (`verification.rst`), the
design review table (`design_review.rst`) and integration notes (`integration.rst`).

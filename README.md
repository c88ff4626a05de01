# Quiltra-DFTP

Quiltra-DFTP is the DFT transform precoder and subcarrier mapper of a base-station
test-signal generator, implemented in ASAP7 at 1,228.8 MHz. Eight lane partitions each take
one user's block of 16-bit I/Q samples on a valid/ready stream, run a mixed-radix DFT of any
size 12 x 2^a x 3^b x 5^c up to 960 points, normalize it to block floating point and scatter
every output to its subcarrier of a 4,096-subcarrier grid. The top holds the scatter
crossbar, the grid control, the readout that streams eight subcarriers per cycle to the IFFT,
and a register port on its own 100 MHz clock.

**Status: not signed off.** The first full pass has been made. The lane is routed to GDS and
its sign-off run S1 ends SIGNOFF FAIL. Setup, hold, clocks, electrical limits but one,
equivalence, crossings, gate-level bench, power, IR drop, DRC, LVS and the lane's own mutation
draw pass there. What fails is two ports without a buffer, six router markers at the data
banks, the comparison of the final netlist with the RTL, and pending rows that the run showed
to be stale. The top is scan-stitched, clocked and globally routed, but its global route keeps
13,279 overflows and detailed routing was not run, so its GDS has no signal wires. Its sign-off run S2 went through every check but the DRC deck,
which had not finished when the pass was landed, and every timing, routing and LVS check of
the top is open. Every miss stands in `signoff/pending`, and `runs/` has the records.

**RTL freeze: commit fb65ce9.** The top's logic is that of commit c0ced1d, and the lane's
logic is unchanged since commit 1560b5c, on which the routed lane was built. Commit fb65ce9
only holds two assertions of the engine until a reset has been seen. The die of the lane, at
the outline that 54% utilization of its synthesized cells and macros gives, is
180.036 x 158.760 um (28,583 um2, core 175.716 x 154.440 um). The top's die is
774.684 x 367.740 um (284,882 um2).

![Routed lane: data banks to the west and in the middle, grid banks to the north-east](doc/images/dftp_lane_routed.png)

## Targets and results

The targets of the specification are listed below with the measured results. The lane's
figures come from its sign-off run S1 on run L5 (extracted parasitics, SS 0.63 V 100 C and
FF, 5% OCV, 25 ps setup and 8 ps hold uncertainty). The top's come from run T6 at global
route, with estimated parasitics and the lane's timing model. The runs are described in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | slack >= 0 | +8.5 ps at SS, +153.7 ps at TT, +185.3 ps at FF | S1 |
| Hold, lane, SS and FF | slack >= 0 | +14.5 ps at SS, +2.4 ps at FF | S1 |
| Setup, top | slack >= 0 | -395.6 ps at global route (stream 7 port to transport registers) | T6 |
| Hold, top, FF | slack >= 0 | -504.3 ps at global route (lane 7 readout into the top) | T6 |
| Core clock `clk` | 0.8138 ns | met by the lane at 0.8138 ns | S1 |
| SLVT share of cells | at most 35% | lane 6.6%, top 10.2% | `make targets` on L5 and T6 |
| Lane utilization | 54% | 54% at the outline, 56.4% routed | `make targets` on L5 |
| Top channels between lanes | at most 12 um | 11.484 to 11.532 um | `make targets` on T6 |
| Top aspect ratio | about 2 | 2.11 | `make targets` on T6 |
| Static IR drop (top 2.0%, lane 1.0%) | at most 3% | lane 0.62% (4.4 mV); top not measured | S1, S2 |
| Scatter latency | at most 8 cycles | 5 cycles | `tests/latency` |
| Readout latency, `ifft_req` to first word | at most 11 cycles | 10 cycles | bench, every run |
| Grid readout rate | at least 7,467 subcarriers per 1,000 cycles | 7,846 | bench `+test=workload` |
| 960-point transform, last sample to done | at most 1,500 cycles | 1,405 cycles | `tests/latency` |
| Cells, lane | plan 27,000, limit 81,000 | 61,054 at synthesis, 65,631 routed | L5 |
| Cells, top's own logic | plan 16,000, limit 48,000 | 23,541 at synthesis, 36,084 at global route | T6 |

The lane's clock tree has a mean insertion delay of 234.3 ps at SS (177.7 ps at TT) on
extracted wires, measured by `scripts/clock_report.tcl`, with 31 ps of skew and 42 ps of
clock slew at TT. The lane draws 82.8 mW on the workload at TT, 60.2 mW of it in its SRAMs. The scan shift simulation passes
through all eight chains of the routed lane (9,211 flops) and of the top with the lane's
netlist (82,141 flops and 58 lockup latches). The bench covers 99.5% of the RTL's lines and
99.1% of its branches at commit c0ced1d. The mutation checks pass at both levels in S1 and S2
(the lane's draw catches every mutant).

Open, with the runs that show them:

- Lane: six M4 spacing markers at `rd_out[0]` of the abutted data banks (S1). The
  floorplan now stands the banks apart (run L6, through global route only).
- Lane: `rdo_start` and `scan_out[4]` meet logic with no port buffer (S1).
- Top: global route overflow and no detailed route; the clock tree reaches the lanes at 367
  to 486 ps and the top's flops at 629 to 1,192 ps, far from the balance that the port
  registers need (T6).
- Top: the final netlist of T6 drives `scan_out` twice, so the gate-level, power and IR checks
  do not build it (S2); the stitching is mended, not yet rebuilt.
- Lane: the comparison of the final netlist with the RTL lists 124 registers as different,
  while equivalence with the synthesized netlist and the gate-level bench pass (S1).
- Flat timing across both levels (`make flat`) has no top parasitics to read until the top is
  routed, so it fails on the missing SPEF.

## Test

CI runs `.ci/run`, which calls one command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench` and the coverage check on both levels, the
mutation check at the top, the reference model's checks, the latency and four-state reset
simulations, the lane flow through placement, `signoff run --early` on both levels and the
floorplan and scan checks. The top is built on views of the placed lane there. Only a whole
`signoff run` that ends in SIGNOFF PASS counts as sign-off. A clean clone of commit 11aa4bb
passed `.ci/run` with an empty HOME in 54 minutes on six cores, of which the mutation check
took 23 and the lane flow most of the rest, so CI is well above its 20-minute aim.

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
Detailed routing of the lane took 2 h 53 min on 8 threads.

## Documents

The design is specified in `doc/`: the block specification (`spec.rst`), the interface
specification (`interface.rst`), the transform engine specification (`transform.rst`), the
floorplan and port budgets (`floorplan.rst`), the verification plan (`verification.rst`), the
design review table (`design_review.rst`) and integration notes (`integration.rst`).

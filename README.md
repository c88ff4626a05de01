# Quiltra-DFTP

Quiltra-DFTP is the DFT transform precoder and subcarrier mapper of a base-station
test-signal generator, implemented in ASAP7 at 1,228.8 MHz. Eight lane partitions each take
one user's block of 16-bit I/Q samples on a valid/ready stream, run a mixed-radix DFT of any
size 12 x 2^a x 3^b x 5^c up to 960 points, normalize it to block floating point and scatter
every output to its subcarrier of a 4,096-subcarrier grid. The top holds the scatter
crossbar, the grid control, the readout that streams eight subcarriers per cycle to the IFFT,
and a register port on its own 100 MHz clock.

**Status: not signed off.** Both levels are placed on their floorplans. Clock trees, routing,
GDS and the full sign-off run are not built yet, so every layout, extraction and final-timing
check is open in `signoff/pending`. The RTL is not frozen.

![Placed top level: eight lanes in two rows facing the spine](doc/images/dftp_top_placed.png)

## Targets and results

The targets of the specification are listed below with the measured results. Placement
figures are at SS 0.63 V 100 C with 5% OCV and 25 ps uncertainty, with ideal clocks and
placement parasitics, so they are estimates until the clock tree and extraction exist. The
runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, lane | slack >= 0 | +0.9 ps placed (-12.0 ps on global-route parasitics, earlier netlist) | lane placement, commit 1560b5c |
| Setup, top's own logic | slack >= 0 | -1.6 ps placed, one endpoint (`sym_valid[2]` to its credit counter); +9.6 ps in an earlier run of the same flow | top placement, commit 4555f48 |
| Hold at SS and FF | slack >= 0 | lane +23.2 ps at SS; top -7.2 ps at SS before hold repair; FF not run | same runs |
| Core clock `clk` | 0.8138 ns | constrained at 0.8138 ns, early sign-off passes | `make early` |
| SLVT share of cells | at most 35% | lane 4.9%, top 9.9% | count of the placed databases |
| Lane utilization | 54% | 54% at the floorplan, 56.9% after placement | lane placement |
| Top channels between lanes | at most 12 um | 11.5 um | top floorplan |
| Static IR drop (top 2.0%, lane 1.0%) | at most 3% | not measured | -- |
| Scatter latency | at most 8 cycles | 5 cycles | `tests/latency` |
| Readout latency, `ifft_req` to first word | at most 11 cycles | 10 cycles | bench, every run |
| Grid readout rate | at least 7,467 subcarriers per 1,000 cycles | 7,846 | bench `+test=workload` |
| 960-point transform, last sample to done | at most 1,500 cycles | 1,405 cycles | `tests/latency` |
| Cells, lane | plan 27,000, limit 81,000 | 61,054 at synthesis | lane synthesis |
| Cells, top's own logic | plan 16,000, limit 48,000 | 23,361 at synthesis | top synthesis |

The lane holds 2.3 times the planned cells, most of them in the processing element's four
complex multipliers, so the lane outline is 180.0 x 158.8 um and the top 774.7 x 367.7 um.
The bench covers 99.5% of the RTL's lines and 99.1% of its branches (before its eleventh run
was added). The mutation check at the top catches 27 of 30 mutants over all modules (bar 26)
and 16 of 20 in control logic (bar 14), and passes (commit 8daa72d). The eleven bench runs
take about 37 s together, close to their limit of 40 s.

## Test

CI runs `.ci/run`, which calls one command from the repository root:

    make ci

It runs `signoff run --only lock,design,bench` on both levels, the mutation check at the top,
the reference model's checks, the latency and four-state reset simulations, the lane flow
through placement, `signoff run --early` on both levels and the floorplan and scan checks.
Only a whole `signoff run` that ends in SIGNOFF PASS counts as sign-off. A clean clone of
commit 11aa4bb passed `.ci/run` with an empty HOME in 54 minutes on six cores, of which the
mutation check took 23 and the lane flow most of the rest, so CI is well above its 20-minute
aim.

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
| `make lane` | lane synthesis, floorplan, power grid, placement and abstract views in `build/dftp_lane/` |
| `make top` | top synthesis against the lane views, floorplan, pins, power grid, scan, placement, timing report and picture in `build/dftp_top/` |
| `make model` | reference model checks |
| `make bench` | bench runs on both levels through `signoff` |
| `make mutants` | mutation check at the top |
| `make latency` | latency simulation with internal probes |
| `make resetx` | four-state reset simulation in Icarus |
| `make unit` | unit tests of the engine, processing element, lane and top |
| `make early` | early sign-off of constraints and taps on both levels |
| `make check` | floorplan and scan checks on both levels |
| `make signoff` | every level to its latest stage, then the sign-off runs |
| `make clean` | removes the build outputs |

The top is built after the lane, because it reads the lane's LEF and Liberty views.

## Documents

The design is specified in `doc/`: the block specification (`spec.rst`), the interface
specification (`interface.rst`), the transform engine specification (`transform.rst`), the
floorplan and port budgets (`floorplan.rst`), the verification plan (`verification.rst`), the
design review table (`design_review.rst`) and integration notes (`integration.rst`).

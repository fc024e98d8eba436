# Taupo-DTM

Taupo-DTM is the SMPTE ST 2094-40 dynamic tone-mapping block of a TV
processor's display pipe. It takes two pixels of 16-bit linear RGB per cycle
on AXI4-Stream from the EOTF stage, maps each pixel's maxRGB through up to
two per-frame tone curves blended by elliptical window weights, applies one
saturation-weighted gain to all three channels, and passes two pixels per
cycle on to panel processing. Curves and window geometry come from in-band
configuration packets. The block is one flat ASAP7 hard macro, `taupo_dtm`,
clocked by `core_clk` at 1.125 GHz (889 ps), with five SRAMs
(`NUM_WINDOWS = 2`).

![Routed block](runs/routed.png)

The routed block above is from run 06: lane 0 and its two curve SRAMs in
the north half, lane 1 in the south half, the metadata SRAM in the
north-west, pixels entering on the west edge and leaving on the east.

## Status

The design is **not signed off**.

Run 07 was one `make signoff` in a clean checkout of commit cac2680 with
an empty build folder. It ran from the RTL to its verdict in two and a half
hours (detailed route 50 minutes on 12 threads) and ended
**SIGNOFF FAIL**: 26 checks passed, including setup (+19.7 ps at SS), hold
(+5.0 ps at FF, both modes), DRC, LVS, routing, IR, power, electrical,
gatesim, equiv, coverage and mutants, and every own check passed; two
checks failed on items that were not in `signoff/pending`:

- clocks: one register, which shared a BUFx4 clock leaf with the metadata
  SRAM's 25 fF clock pin, saw 65.3 ps of clock slew at TT (limit 60 ps).
  Commit 311833e gives the SRAM a BUFx12f of its own.
- rtl: four registers (`u_solver.iterations_left`) differ from the RTL from
  a free start, because synthesis moves the solver's code register to the
  output of its ROM. The change after the freeze removed the two registers
  that run 06 named, but not this cause. The item is back in
  `signoff/pending`.

Run 08, the same command in a clean checkout of commit 311833e, is running
at the time of this commit; its verdict is not yet known.

The figures below are from run 07 (commit cac2680, `NUM_CORES=12`,
`make signoff SIGNOFF_ARGS=--record`). `make ci` passed in a fresh clone of
commit 50deada with an empty home folder and `CI_CORES=3` (50 minutes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +19.7 ps WNS, TNS 0 | run 07, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met | run 07, sign-off |
| Hold at FF, func and shift | >= 0 | +5.0 ps | run 07, sign-off |
| Clock skew at the registers | 60 ps (physical plan) | 52.7 ps SS, 34.0 ps FF | run 07, `clock_report.tcl` |
| Clock-pin slew at TT | <= 60 ps | 65.3 ps on 1 pin (fixed in 311833e, not yet signed off) | run 07, sign-off (failed) |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 07, sign-off |
| Static IR drop | <= 2% per rail | 1.63% (11.4 mV) VDD, 1.07% VSS, fed at the M8 crossings | run 07, sign-off |
| Power, workload at 889 ps | reported | 44.8 mW at TT | run 07, sign-off |
| Leakage at TT, before and after recovery | reported | 0.844 mW, then 0.767 mW (9.2% less) | run 07, `leakage.tcl` |
| Vt mix, final | SLVT <= 28%, RVT >= 30% | SLVT 13.1%, RVT 83.1% | run 07, `vt_mix.tcl` |
| Scan | 8 chains, shift through each | all 8 shift | run 07, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization | frozen 198.936 x 125.280 um die, 194.616 x 120.960 um core; run 07 solved it 0.216 um wider | runs 03 and 07, floorplan |
| Size | about 50,000 cells | 83,196 synthesized, 88,238 placed and routed without fill | run 07 (pending) |

Known weaknesses: `m_axis_tuser` and `m_axis_tlast` are unknown after reset
until the first beat leaves, because the lanes' `sof` and `last` pipes have
no reset; `make reset-x` checks them only while `m_axis_tvalid` is high. The
cell count is about 65% over the plan. The gate-level simulations have no
delays. The clock leaves of the free-running registers are fed over long
wires from two central buffers (up to about 200 ps of slew at their inputs
at SS in the placement estimate); the sign-off judges the register pins,
not those inputs. An ECO that must add cells costs a second full detailed
route on this router version.

## RTL freeze

The RTL is frozen at commit afecf6b. Synthesis gives 82,981 standard cells
and five SRAMs, 10,602.4 um2 of cells and 1,861.4 um2 of SRAMs. At 56%
starting utilization and an aspect ratio of about 1.6, the die is
198.936 x 125.280 um and the core 194.616 x 120.960 um. These figures are
a fixed target from the freeze on, and a later RTL change needs a reason from
a report, a review finding or a failing test.

One change followed the freeze, in commit 25f2e55: the ellipse solver's
divider step count (25 or 24) keeps only its lowest bit in a register,
because synthesis removed the two constant bits above it and the sign-off
RTL check of run 06 found six registers unproved behind them. In run 07
the two registers of the divider were proved, but the solver's four
`iterations_left` registers still differ, for the cause given above, so the
check stays open. With the change the synthesized netlist has 83,196 cells
and 10,624.7 um2 of cells, and the flow holds the frozen outline
(`CORE_SIZE`), which then starts at 56.08% utilization.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only its `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, KLayout with its Python module
(`$PYTHON_EXE`), Icarus Verilog, Verilator, GNU Make and Python 3.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | the whole flow to GDS, the project's own checks, then `signoff run signoff/taupo_dtm.toml` in full |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement and reports |
| `make cts grt route eco final` | clock tree, global route, detailed route, ECO, leakage recovery and fill, each saving a database |
| `make own-checks` | floorplan, Vt mix, leakage, clock skew, IR feed points, scan shift and reset simulations, each with its planted fault where it has one |
| `python3 tests/gen_cases.py` | regenerates the bench's stimulus and expected beats from the model |

`build/` is a scratch folder and is not committed. Each flow stage saves a
database and runs again only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification, with the packet format, the
  arithmetic, the pipeline, reset, budgets and the RTL freeze.
- `doc/interface.rst`: the behaviour at the ports.
- `doc/physical.rst`: floorplan, pin channels, power grid, clock, scan, flow
  and sign-off.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: bench runs, figures, mutants, coverage and the
  gate-level simulations.
- `runs/`: the table of runs, a record of each run that decided something,
  the layout pictures and report excerpts.

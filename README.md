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

The routed block above is from run 08: lane 0 and its two curve SRAMs in
the north half, lane 1 in the south half, the metadata SRAM in the
north-west, pixels entering on the west edge and leaving on the east.

## Status

The design is **not signed off**. One `make signoff` from a clean checkout
(run 08: a fresh clone of commit 311833e, an empty build folder, the
default settings, `SIGNOFF_ARGS=--record`) rebuilt everything from the RTL
to GDS and ran to the verdict **SIGNOFF OPEN** in 2 h 51 min, with `make`
exiting 0. 27 checks of the sign-off command passed, among them setup and
hold in both modes at every corner, clocks, DRC, LVS, routing, IR, power,
electrical, gatesim, equiv, coverage and mutants. Every own check passed and
refused its planted fault.

Open, and listed in `signoff/pending`:

- rtl: four registers, `u_builder.u_solver.iterations_left[3:0]`, differ
  from the RTL from a free start. Synthesis moves the solver's code register
  to the output of its ROM (registers `u_solver.y_iterations[3:1]` exist
  only in the netlist), and `iterations_left` loads from them. Listing the
  ROM's address bits `code[12:9]` under `[[retimed]]` was tried on run 07's
  layout; the check answered that no listed register reaches those four, so
  the entry was not kept. `equiv` proves the final netlist equal to the
  synthesized one.
- size_plan (project row): 83,196 synthesized cells against the plan's
  about 50,000; the locked cells limit of 100,000 is twice the plan.

The run before it (run 07, clean checkout of cac2680) ended SIGNOFF FAIL on
one register's clock slew (65.3 ps at TT, shared leaf with the metadata
SRAM) and on the RTL check, whose row had been removed on a wrong reading
of run 06's notes; both are corrected in 311833e.

The figures below are from run 08 (commit 311833e, `NUM_CORES=12`).
`make ci` passed in a fresh clone of commit 50deada with an empty home
folder and `CI_CORES=3` (50 minutes); the later commits change the clock
tree stage, the floorplan outline setting and documents.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS, func | 889 ps, WNS >= 0 | +20.2 ps WNS, TNS 0 | run 08, sign-off |
| Setup at FF, and in shift mode | WNS >= 0 | met (shift +2,337 ps at SS) | run 08, sign-off |
| Hold at FF, func and shift | >= 0 | +2.5 ps | run 08, sign-off |
| Clock skew at the registers | 60 ps (physical plan) | 40.3 ps SS, 31.2 ps FF (sign-off: 38.6 ps) | run 08, `clock_report.tcl` |
| Clock-pin slew at TT | <= 60 ps | 33.0 ps worst | run 08, sign-off |
| Routing | no DRC, LVS or router marker | DRC, LVS and routing pass | run 08, sign-off |
| Static IR drop | <= 2% per rail | 1.64% (11.5 mV) VDD, 1.07% VSS, fed at the M8 crossings | run 08, sign-off |
| Power, workload at 889 ps | reported | 44.7 mW at TT | run 08, sign-off |
| Leakage at TT, before and after recovery | reported | 0.844 mW, then 0.757 mW (10.3% less) | run 08, `leakage.tcl` |
| Vt mix, final | SLVT <= 28%, RVT >= 30% | SLVT 12.1%, RVT 84.4% | run 08, `vt_mix.tcl` |
| Scan | 8 chains, shift through each | all 8 shift (1,053 or 1,054 flops) | run 08, `make scan-shift` |
| Throughput | 2 pixels per cycle | 2.0 | bench `test=workload` |
| Latency | <= 24 cycles | 17 cycles | bench `test=workload` |
| Table rebuild | <= 20,000 cycles | 9,232 (13,993 worst-case builder count) | bench `test=workload` |
| Coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | sign-off coverage, in CI |
| Outline | about 1.6:1, 56% starting utilization | 198.936 x 125.280 um die, 194.616 x 120.960 um core (frozen), 56.08% | run 08, floorplan |
| Size | about 50,000 cells | 83,196 synthesized, 87,872 placed and routed without fill | run 08 (pending) |

Known weaknesses: `m_axis_tuser` and `m_axis_tlast` are unknown after reset
until the first beat leaves, because the lanes' `sof` and `last` pipes have
no reset; `make reset-x` checks them only while `m_axis_tvalid` is high. The
cell count is about 65% over the plan. The gate-level simulations have no
delays. Hold at FF has 2.5 ps of margin. The clock leaves of the
free-running registers are fed over long wires from two central buffers (up
to about 200 ps of slew at their inputs at SS in the placement estimate);
the sign-off judges the register pins, not those inputs. An ECO that must
add cells costs a second full detailed route on this router version; in
runs 07 and 08 the routed block needed none.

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
check stays open (run 08). With the change the synthesized netlist has 83,196 cells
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
| `make ci` | the test command: `signoff run signoff/taupo_dtm.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement and scan stitching, then the floorplan check and `signoff run --early` on the stitched database |
| `make signoff` | the whole flow to both GDS files, `signoff run signoff/taupo_dtm.toml` in full for `taupo_dtm-base` and `taupo_dtm-recovered` (`-D variant=...`), the project's own checks on the recovered block and the hand-off views |
| `make synth` | ORFS synthesis into `build/flow/results/1_synth.v` |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair, detailed placement and reports |
| `make cts grt route eco final recover` | clock tree, global route, detailed route, ECO, fill (the base block) and the leakage recovery swap (the recovered block), each saving a database |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and SDC of the recovered block, into `build/flow/views/` |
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
- `doc/integration.rst`: what chip integration needs: pins, budgets, reset,
  supplies, layers, scan and the views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: bench runs, figures, mutants, coverage and the
  gate-level simulations.
- `runs/`: the table of runs, a record of each run that decided something,
  the layout pictures and report excerpts.

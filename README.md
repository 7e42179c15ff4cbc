# Kimball-PRC

Kimball-PRC is the weighted-MMSE sum-rate precoder of one component carrier
in a 64-antenna FDD massive-MIMO baseband. For every subband it reads the
channel of 8 single-layer users on 64 antenna ports, starts from
zero-forcing, runs a configured number of WMMSE iterations (default 4, with
8 bisection steps of the power multiplier each) and streams out the 64 x 8
precoder. It is built as one flat hard macro, `prc`, in ASAP7 at 1.125 GHz
(889 ps), with eight SRAMs.

![placed prc](runs/place-2/placed-small.png)

Placement place-2 (LANES = 3): SRAMs in blue, the scripted bit-slice
columns of the lanes and the register file in red.

The design is not signed off. It has been taken through placement and a
trial clock tree; routing, GDS and the whole sign-off run come next.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Subband throughput at defaults | 16,000 cycles | 24,770 at LANES = 3 (22,050 at 4, 22,188 at 5) | bench workload, 993c7c9 |
| Fixed-point sum rate against double precision | within 3% | within 0.01% at 0, 10, 20 and 30 dB, 1,230 channels | model acceptance, 9cc547e |
| Reciprocal | 24 bits after one Newton step | within 0.645 ulp over every mantissa | tests/test_recip.py, 9cc547e |
| Pivot recurrence | 14 cycles | 13 cycles, held by an RTL assertion | bench, 993c7c9 |
| Cells | about 50,000 planned | 97,335 at LANES = 3 (yosys, before scan and buffering); 144,340 at LANES = 4 in the flow's synthesis | timing-1, 993c7c9; place-1, 28050c7 |
| Setup at SS, 5% OCV, 25 ps uncertainty | WNS no worse than -45 ps after placement | -522 ps in global placement at LANES = 3 after pipelining (-1,188 before) | place-3, 993c7c9; place-2, 28050c7 |
| Clock insertion delay | 350 ps | 668 ps with the trunk, 554 ps with a stock tree (flow/scripts/clock_report.tcl) | trial trees on the LANES = 3 placement of 2b68355 |
| Clock skew | 80 ps | 310 ps with the trunk, 155 ps stock | same trial trees |
| Port registers around the mean arrival | 44 ps | 165 ps with the trunk, 81 ps stock | same trial trees |
| Utilization and band density | 52% at floorplan, each band at most 60% of its free area | 57.5% after placement; bands 39.7%, 57.5%, 42.3% | place-2, 28050c7 |
| SLVT share | 25% of cells | 0.8% (1,131 cells) after placement | placement of 2b68355 |
| Static IR drop | 2% per rail | estimate only: 12.9% on VDD and 12.0% on VSS at a vectorless 315 mW (TT, activity 0.2), not the workload's power | LANES = 3 placement of 2b68355, see the specification, Power grid |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs; 98.0% lines, 96.0% branches | signoff --only bench,coverage, 993c7c9 |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 | signoff --only mutants, 993c7c9 |

The run records are in runs/ (runs.csv and one .rst for each deciding run).

## Repository

| Folder | Contents |
|---|---|
| doc/ | the specification (spec.rst), the interface (interface.rst) and the plan review (design_review.rst) |
| rtl/ | SystemVerilog, one module per file; `prc` is the top |
| model/ | bit-exact Python model, double-precision reference, acceptance command and case generator |
| tb/ | top-level testbench and the SRAM simulation models |
| tests/ | model and reciprocal tests, the unit bench of prc_recip and prc_scalar, and the generated cases |
| flow/ | constraints by mode, synthesis, floorplan, power grid, scan, bit-slice placement, clock tree and checks |
| signoff/ | sign-off configuration, the locked limits and the open items (pending) |
| runs/ | run table and run records |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
required: only its SIGNOFF PASS signs the block off), OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator 5, Python 3.11 with NumPy, and pytest (installed by
`.ci/run`).

## Test

    make ci

runs the model and reciprocal tests, the unit bench of the scalar unit,
`signoff run signoff/prc.toml --only lock,design,bench,mutants`, the flow
through placement with its own checks, and `signoff run --early` on the
placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make checks`,
`make cts`, `make clock-report`, `make layout-image` (see `make help`).
`build/` holds every result; link it to a cache folder if you like.

## Status

Done: the specification, the model and its acceptance, the full RTL of
every unit, the testbench (twelve runs, bit-exact against the model's cases,
also at 4 and 5 lanes in a scratch build), constraints for both modes, and
the flow through placement with its checks.

Open items are listed with their figures in `signoff/pending`. The main ones
are the subband throughput (24,770 cycles against 16,000), placed timing
(about 0.7 to 1.1 ns short), the clock tree, the mutant score, the cell
count (about twice the plan's estimate, so the core grew to 244 x 195 um)
and a loss of rate on singular channels (see doc/design_review.rst).
Routing, GDS, the whole sign-off run, scan shift simulation and the
four-state reset simulation have not been run yet.

There is one level and no hierarchy, so flat timing across levels does not
apply.

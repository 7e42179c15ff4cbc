# Kimball-PRC

Kimball-PRC is the weighted-MMSE sum-rate precoder of one component carrier
in a 64-antenna FDD massive-MIMO baseband. For every subband it reads the
channel of 8 single-layer users on 64 antenna ports, starts from
zero-forcing, runs a configured number of WMMSE iterations (default 4, with
8 bisection steps of the power multiplier each) and streams out the 64 x 8
precoder. It is built as one flat hard macro, `prc`, in ASAP7 at 1.125 GHz
(889 ps), with eight SRAMs.

![placed prc](runs/place-5/placed-small.png)

Placement place-5 (LANES = 3): SRAMs in blue, the scripted bit-slice
columns of the lanes and the register file in red.

The design is not signed off. Run signoff-2 took it through the clock tree
(scan chains restitched by clock leaf, 706 hold buffers, -184 ps at SS),
global routing and two iterations of detailed routing (77,184 violations)
to a GDS that no sign-off group has judged yet; the whole sign-off run is
open.

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Subband throughput at defaults | 16,000 cycles | 24,764 at LANES = 3 (22,050 at 4 and 22,188 at 5 before the timing rework) | bench workload, 74723be; 993c7c9 |
| Fixed-point sum rate against double precision | within 3% | within 0.01% at 0, 10, 20 and 30 dB, 1,230 channels | model acceptance, 9cc547e |
| Reciprocal | 24 bits after one Newton step | within 0.645 ulp over every mantissa | tests/test_recip.py, 9cc547e |
| Pivot recurrence | 14 cycles | 13 cycles, held by an RTL assertion | bench, 993c7c9 |
| Cells | about 50,000 planned (sign-off's ceiling 150,000 logic cells in the synthesized netlist) | 134,059 after synthesis; 163,708 standard cells after the clock tree | signoff-1, 6c77476 |
| Setup at SS, 5% OCV, 25 ps uncertainty | WNS no worse than -45 ps | -253 ps after the clock tree's repair (-393 ps placed, before repair); -294 ps on 6c77476; -49 ps on the synthesized netlist without wires | place-6, 74723be; signoff-1, 6c77476 |
| Clock insertion delay | 350 ps | 403.6 ps at SS, 277.1 ps at FF | signoff-1, 17c9c1d |
| Clock skew | 80 ps | 56.9 ps at SS, 40.8 ps at FF | signoff-1, 17c9c1d |
| Port registers around the mean arrival | 44 ps | 18.0 ps at SS, 14.6 ps at FF | signoff-1, 17c9c1d |
| Utilization and band density | 52% at floorplan, each band at most 60% of its free area | 55.9% after placement; bands 41.3%, 54.4%, 51.4% | place-6, 74723be |
| SLVT share | 25% of cells | 6.2% after the clock tree (check_vt.tcl) | signoff-1, 17c9c1d |
| Static IR drop | 2% per rail | estimate 1.40% on VDD and 1.35% on VSS at the workload's 88 mW plus 25 mW for the SRAMs (check_ir.tcl); sign-off's own figure needs a routed database | trial-tree database of 12d11af, grid of 534f7e7 |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs; 98.1% lines, 96.2% branches | signoff --only bench,coverage, 6c77476 |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30, 15 of 20 in control | signoff --only mutants, 6c77476 with the sequencer edits of 74723be |
| Scan | 8 chains balanced within one flop | 2,673 or 2,674 flops a chain; every chain shifts (SCAN PASS) | place-6 (chains); tests/scan on place-3 |
| Reset | no control output unknown after reset | XPROP PASS, 7,592 cycles | tests/xprop, 74723be |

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
read_slang, Verilator 5, Icarus Verilog, Python 3.11 with NumPy, and pytest
(installed by `.ci/run`).

## Test

    make ci

runs the model and reciprocal tests, the unit bench of the reciprocal and
the scalar unit, the four-state reset run (`make test-xprop`),
`signoff run signoff/prc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its own checks, and `signoff run --early`
on the placed database.

The flow's stages are make targets: `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `finish` (GDS), `eco` and `views`; `make signoff` builds
the block to GDS and its views and then runs the whole sign-off and the own
checks of the routed database (`make own-checks DB=...`: scan flush through
every chain, SLVT share, bands and bit-slice slots). `make clock-report`
measures the tree at SS and FF. See `make help`. `build/` holds every
result; link it to a cache folder if you like.

Detailed routing of the full block grew to about 48 GB in its first
iteration at 12 threads (signoff-1), more than a 47 GB machine holds without
swap; it cannot share the machine with another large run.

## Status

Done: the specification, the model and its acceptance, the full RTL of
every unit, the testbench (twelve runs, bit-exact against the model's
cases), constraints for both modes, the flow through the clock tree and
global routing, the stages after it (detailed routing, fill, GDS, ECO,
views), and the own checks (scan flush, four-state reset, clock tree at
both corners, SLVT share, bands, bit-slice slots, static drop).

Open items are listed with their figures in `signoff/pending`, and the
design's known weaknesses in doc/design_review.rst. The main ones are the
subband throughput (24,764 cycles against 16,000), placed setup (-253 ps
after the clock tree's repair against -45 ps), the clock insertion delay
(403.6 ps against 350 ps), the mutant score (24 of 30), sign-off's rtl
check, which cannot yet pair the netlist's registers with the RTL, and a
loss of rate on singular channels. The whole sign-off run has not been made,
and the RTL is not frozen: the runs still call for RTL changes (placed setup,
the rtl check).

There is one level and no hierarchy, so flat timing across levels does not
apply.

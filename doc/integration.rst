Kimball-PRC integration notes
=============================

``prc`` is a flat hard macro in ASAP7, one instance per component carrier, so
the die carries two of them. Each instance takes channel packets from its
channel-reconstruction block on the west edge, returns precoder packets to
the weight applier on the east edge, and is framed by the slot strobe on the
south edge. Its only clock is clk_core at 1.125 GHz (889 ps), and its only
reset is rst_n. What the ports carry and when is specified in the interface
document; these notes cover what the top needs to place the two instances,
feed them and time them.

The block is not signed off. No routed database has converged yet (see
Status below), so the figures here come from the runs named beside them,
mostly the last clock tree (tree-17) and the last routed run (signoff-3).
Every figure that rests on the SRAMs' typical-only timing models or on
their stated power is an estimate.

Abstract
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 242.62 x 194.94 um, lower-left corner at (0, 0)
   * - Core
     - 238.30 x 190.62 um, inset 2.16 um on every side
   * - Orientations
     - R0, MY, MX, R180; never rotated by 90 degrees
   * - Signal layers inside the block
     - M1 to M7 (pins on M4 and M5)
   * - Supply layers
     - M8 horizontal straps and M9 vertical straps, the M9 straps being the
       supply pins
   * - Obstructions in the LEF
     - the whole outline on every layer from M1 to M9
   * - Suggested halo
     - 5.4 um of the top's rows on the west, east and south edges, 2.16 um
       on the north edge

The orientations follow from the SRAMs' supply. Each SRAM brings its supply
out on horizontal M4 stripes, which the block joins with vertical M5 straps,
and every layer from M1 to M7 of the kit takes wires only in its own
direction. A block turned by 90 degrees would have vertical M4 and
horizontal M5 wires, so only the four orientations without a turn are legal.
MX and R180 move the south pins, the clock among them, to the north edge.
The two instances can be mirrored against each other with MY, which puts
the clock pin at the southeast corner of the mirrored one and its channel
stream on the east edge.

The outline is the one fixed at RTL freeze, 242.622 x 194.940 um (47,297
um2, against the limit of 47,300). The floorplan takes it as given from
e8a797e on, and the floorplan check fails on any other die. Runs place-17,
place-18 and their trees were made before that, on a die of 243.32 x 195.48
um sized from the netlist of ee3780b.

The margin of 2.16 um inside the outline holds no cells, and the outer rows
of the core are cut 2 um around every SRAM. The halo is a suggestion, not a
derived figure: it leaves room for one column of the top's port buffers at
the 1.53 um pin pitch of the stream edges and for the top's M5 and M6
straps to end clear of the block. The north edge has no pins.

The LEF blocks the whole outline on M1 to M9, so the top routes no signal
over the block and places no M8 or M9 shape over it except on the M9 pins.
The top's Pad layer may cross the block, and the top can drop its supply
onto the M9 pins through V9 from there.

Pins
----

Every pin is 0.024 um wide and 0.24 um deep, on the die edge. Positions are
pin centres in um from the block's lower-left corner in R0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Position
   * - chan_data[0] to [31], chan_valid, chan_ready, chan_last,
       chan_data[32] to [63]
     - west, M4
     - y 46.91 to 148.00 in this order from the south, 1.53 um apart
       (chan_valid at 95.92)
   * - prec_data[0] to [31], prec_valid, prec_ready, prec_last,
       prec_data[32] to [63]
     - east, M4
     - the same y as the west edge, in the same order
   * - clk_core
     - south, M5
     - x 18.01, 18 um from the southwest corner
   * - rst_n
     - south, M5
     - x 22.00
   * - scan_en, slot_strobe, slot_done, slot_error
     - south, M5
     - x 136.81, 137.82, 138.83, 139.79, below the register file
   * - scan_in[i], scan_out[i]
     - south, M5
     - one pair 1 um apart about the middle of strip i, the core cut into
       eight strips of 29.79 um from the west (scan_in[0] at 16.57,
       scan_out[0] at 17.53, scan_out[7] at 226.09)
   * - VDD, VSS
     - M9, vertical
     - 23 stripes each, 1.6 um wide at a pitch of 10.8 um, VSS from x 4.36
       and VDD from x 7.56 (left edges), y 2.15 to 192.79

The positions are those of the floorplan scripts (flow/scripts/pins.tcl and
pdn.tcl) as written into the abstract by ``make view-files`` on the
clock-tree database of tree-16, which has the frozen outline. The routed
block keeps them, since no later stage moves a pin. Note that
scan_out[0] lies 0.48 um west of clk_core, so the top should route the two
apart or shield the clock as it leaves the pin.

Clock
-----

The top's spine must bring clk_core to the pin at the southwest corner. From
there the block drives its own tree: a trunk of four buffers on M6 and M7 to
a tap over the register file, then the tree builder's tree through the clock
gates to about 21,800 registers and the eight SRAMs. The port budgets below
count from the mean clock arrival at the block's registers, so the top must
deliver clk_core to the pin early by that mean latency, and the top's own
registers that talk to the block must see the clock at the block's mean. The
Liberty views carry the block's clock latency as the min and max clock tree
path of clk_core, so that the top's tree builder can balance the pin as a
sink with that delay.

.. list-table:: Clock tree inside the block
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
     - Run
   * - Insertion delay, longest (u_chan_sram1)
     - 350 ps
     - 420.6 ps
     - 290.1 ps
     - tree-17
   * - Mean register latency, the latency the top must balance
     -
     - 390.8 ps
     - 262.6 ps
     - tree-17
   * - Skew, registers and SRAMs (registers only)
     - 80 ps
     - 61.5 ps (49.2 ps)
     - 49.1 ps (41.5 ps)
     - tree-17
   * - Port registers, farthest from the mean
     - 44 ps
     - 25.9 ps
     - 19.9 ps
     - tree-17
   * - Capacitance of the clk_core pin
     -
     - 3.29 fF
     - 3.79 fF
     - tree-16, Liberty views

Every figure here comes from a clock-tree database with placement
parasitics, one corner a session. The tree-17 figures are those of ``make
clock-report`` (flow/scripts/clock_report.tcl), whose mean register latency
was read again from its 4_cts.odb for these notes. The capacitance comes
from ``make view-files VIEW_PARASITICS=placement`` on the 4_cts.odb of
tree-16 (flow e3e6feb), whose tree is within 3 ps of tree-17's. None is a
routed figure. The latest tree (tree-22, settings of 1696f62) reads
321.9 ps at SS on placement parasitics against the 350 ps limit, and the top
must allow for the routed figure, which no run has measured yet
(signoff/pending, clock_latency_ns).

Port budgets
------------

Each budget is the part of the 889 ps period that the path outside the
block takes, counted from the mean clock arrival at the block's registers.
Sign-off times the block against these budgets with a BUFx4 driving every
input and the load given on every output, at SS and FF with 5% OCV and the
limits' clock uncertainty of 25 ps for setup and 8 ps for hold. The values
are those of the specification's limits and of the constraints in
flow/constraints, which agree.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Outside delay, max / min
     - Driver, load
   * - chan_valid, chan_last, chan_data, chan_ready
     - the adjacent channel-reconstruction block
     - 400 / 0 ps
     - BUFx4, 10 fF
   * - prec_valid, prec_last, prec_data, prec_ready
     - the weight applier across the die
     - 445 / 0 ps
     - BUFx4, 20 fF on the outputs
   * - slot_strobe, slot_done, slot_error
     - the top's slot timing
     - 310 / 0 ps
     - BUFx4, 10 fF
   * - scan_en, scan_in, scan_out in func
     - the tester through the top
     - 445 / 0 ps
     - BUFx4, 10 fF
   * - every port in shift (10 ns), rst_n aside
     - the tester through the top
     - 4,000 / 0 ps
     - BUFx4, 10 fF
   * - rst_n, both modes
     - the top's reset
     - 445 / 0 ps, and at most 889 ps to the synchronizer
     - BUFx4

So the block assumes that chan_data leaves the channel-reconstruction block
within 400 ps of the clock edge, as seen at the block's mean register
arrival, and it settles prec_data within 419 ps of that edge (889 ps less
445 ps and the 25 ps of uncertainty), with 20 fF of wire and pin to drive
towards the weight applier. A top that needs more of the period outside must
take it from the neighbour, not from this block. rst_n is asynchronous at
the pin. Its bound of one period keeps its net short, and it has no hold
check.

The Liberty views hold the other side of these budgets: setup and hold of
every input and clock to output of every output against the clk_core pin,
with the block's tree included. They are written without the driving cells
of the constraints, so that the top times its own drivers.

Power
-----

The block is fed only through its M9 stripes, which run over the whole core
height, 23 for VDD and 23 for VSS. Inside, the grid steps down through M8
(horizontal, 1.6 um at 10.8 um), M7, M6 and M5 straps to the M1 and M2
rails, with M5 straps at half the core pitch over every SRAM. The top must
bring its own supply to every M9 stripe, either on M9 straps that continue
the block's stripes exactly or from the Pad layer through V9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the bench's workload at TT
     - 106.8 mW per instance (estimate)
     - signoff-3, sign-off power
   * - SRAM power assumed
     - 3.5 mW per 256x64 SRAM (six), 2.0 mW per 128x64 SRAM (two), 25 mW
       in all
     - specification's limits
   * - Static drop of the block, fed at its M9 pins
     - 0.85% on VDD, 0.83% on VSS (estimate)
     - signoff-3, sign-off ir
   * - Static drop left for the top's grid
     - 1.15% on VDD, 1.17% on VSS
     - 2% less the block's own

The limit of 2% per rail holds for the drop from the bumps to the block's
cells, so the block's own drop and the top's add. The top's grid, from its
bumps to these M9 pins, must stay within the 1.15% that is left, at the
block's current with the SRAMs as assumed above. The block's figure comes
from an unconverged route and will be measured again on the routed block.

Reset
-----

rst_n is active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. It must stay low for at least 4
cycles of clk_core. One such reset, from any state including power-up,
empties every channel and output buffer, restores the reset configuration
(4 iterations, 8 bisection steps, 35 subbands per slot, P of 1.0, sigma^2 of
2^-7) and closes the slot state. chan_ready rises on the third rising edge
after rst_n rises, and the channel source must then send a no-operation
packet before its first real packet. The interface document gives the
outcome of a reset in mid-packet on each stream. The two instances have no
state in common, so they can be reset together or apart.

Scan
----

The block has full scan in 8 chains, with scan_in[i] and scan_out[i] on the
south edge. In signoff-3, on the routed netlist, the chains held 2,670 or
2,671 flops each, and every chain shifted (SCAN PASS, 6,622 shift cycles,
``make own-checks``). Shift runs with scan_en high at 100 MHz (10 ns),
which opens every clock gate through its test enable, so one load takes
about 27 us. Capture runs in func with scan_en low.

The scan flops have only an inverted output, so a value inverts at every
flop of a chain: a bit reaches scan_out inverted once per flop, and the
pattern generator must take each chain's length and order from the routed
netlist (tests/scan/chains.tcl traces them from a database). The two
synchronizer flops are not on a chain. The top can run the chains of both
instances in parallel or in series, since each chain has its own ports.

Views
-----

``make views`` builds the flow to GDS and then every view from the routed
database of the hand-off variant (``HANDOFF=base``, or ``eco`` after the ECO
round) into build/prc/views. ``make view-files`` writes the views alone from
an existing database. Each corner is written in an OpenROAD session with
that corner's libraries alone, since a session with both corners gives the
fast model the slow clock to output.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
   * - prc.gds
     - layout, with the SRAM cells empty as the kit supplies them (it has
       LEF abstracts alone). The flow's merge fails on any other empty cell.
     - ``make finish``, copied by ``make views``
   * - prc.lef
     - abstract: outline, pins, M9 supply pins, M1 to M9 obstructions
     - ``make views``, views.tcl in the SS session
   * - prc_ss.lib, prc_ff.lib
     - timing models in func at SS and FF, with the SDC's driving cells
       left out
     - ``make views``, views.tcl in one session a corner
   * - prc.v, prc_physical.v
     - routed netlist without and with the physical-only cells (taps,
       fill, decap), the second with supply pins for LVS
     - ``make views``, views.tcl in the SS session
   * - prc_ss.spef, prc_ff.spef
     - parasitics extracted with the kit's rules
     - ``make views``, views.tcl in one session a corner
   * - prc_func.sdc, prc_shift.sdc
     - each mode's constraints as the block is timed, numbers only
     - ``make views``, views.tcl in one session a mode

The SRAMs have only a typical timing model, derated by 10% at SS and FF.
Every arc of the Liberty views that passes an SRAM, and any timing of the
top that rests on them, is therefore an estimate. The kit's ASAP7 extraction
rules have one set of parasitics, so the two SPEF files hold the same
values. The SDC views refer to the block's own register pins for their port
budgets (``-reference_pin``), as the constraints in flow/constraints do
through sign-off's helper.

Until a routed database exists, the views scripts have been run only on
clock-tree databases with placement parasitics (``make view-files
VIEW_DB=... VIEW_PARASITICS=placement``): that of tree-16, and the tree
built on place-18 (flow d96370a). Both runs wrote every view but the GDS,
and their timing figures are no hand-off figures.

Bit-slice placement
-------------------

flow/scripts/bitslice.tcl places the lanes' pipeline and accumulator
registers and the factor register file's entries in bit-ordered columns
before global placement, fixes them there, and writes their slots to
bitslice_slots.tsv beside the placed database. It runs inside ``make
place`` (PRE_GLOBAL_PLACE_TCL). The specification's section on bit slices
gives its columns, slots and the fold of the register file.

flow/scripts/check_bitslice.py reads a database and that file of slots. It
passes when every scripted register stands in its slot's row within two
sites (0.108 um) of its slot, and every register's bits run in ascending
order upward, then eastward where the register file is folded. Any
register that is missing, off its slot or out of order fails the check.

.. list-table::
   :header-rows: 1

   * - Where
     - Command
     - Database
   * - CI (``make ci``, from .ci/run)
     - ``make check-bitslice``
     - the placed design, build/prc/placed.odb
   * - ``make signoff``
     - ``make check-bitslice-db``, one of ``make own-checks`` in
       SIGNOFF_CHECKS
     - the routed database of the hand-off variant
   * - by hand
     - ``make check-bitslice-db DB=path.odb``
     - any placed, clock-tree or routed database

In signoff-3 every scripted register of the routed database stood on its
slot. The check was seen to fail on a register moved off its slot and on two
swapped bits (runs/checks-negative.rst).

Status
------

The RTL is frozen. On it the bench passes all 12 runs, with 98.5% of lines
and 98.0% of branches covered and 26 of 30 mutants caught (14 of 20 in
control), in sign-off's bench, coverage and mutant checks on 0c95324, and
signoff-3 passed gate simulation, equivalence, power, static drop, clocks
and the constraint checks on its routed database. Detailed routing has not
converged, so the layout checks fail with it. signoff/pending lists every
open item with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Routing, DRC, LVS
     - detailed routing not converged (229,503 violations after iteration
       0 in signoff-3), so the deck's markers and 3,368 shorts follow
   * - Setup and hold
     - -30.1 ps at SS after the tree (tree-17); -731 ps at SS on the
       stretched wires of signoff-3
   * - Electrical
     - 5,393 pins over the slew limit at SS on signoff-3's wires
   * - Clock insertion
     - 420.6 ps at SS against 350 ps (tree-17)
   * - Subband throughput
     - 24,764 cycles against 16,000 at LANES = 3
   * - Cells, band density
     - 131,919 cells after synthesis against a plan of 50,000; the center
       band at 60.4% of its free area against 60%

Until the block signs off, every view is provisional and will be written
again from the routed database that does.

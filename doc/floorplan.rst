Floorplan
=========

``bta`` is a strip between the FFT block to the north and the IFFT block to
the south, which take the die's width. Data enters along the north edge and
leaves along the south edge, so every lane is a column that runs from its 16
input bits down to its 16 output bits. The centre logic (unwrap, fit, commit,
burst control) is planned in a column of its own between lanes 3 and 4. The
MAC port is at the east end and the register port at the west end.

The flow scripts in flow/scripts build this floorplan by query from the
synthesized netlist, so you never edit coordinates by hand. ``make floorplan``
builds it and ``make place`` places the standard cells.

Core size
---------

The core holds the standard cells and the macros at 52% utilization in a
4:1 strip:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = 2\sqrt{A_{core}}, \qquad H = \frac{W}{4}

The standard-cell area is counted after the scan swap, so the scan flops are
inside the 52%. The macro area comes from the LEF outlines. The outline was
fixed at RTL freeze, and the figures are those of the frozen RTL as run
signoff-3 synthesized it (commit 47fc17a). The lock holds the die area
between 41,750 and 41,760 um2, so a synthesis that moves the outline fails
sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - standard cells from synthesis
     - 133,590
     - 16,167.8
   * - added by the scan swap (SDFH for DFFHQN)
     - 9,925 flops
     - 691.8
   * - fakeram7_256x32, 8.36 x 42.0 um
     - 8
     - 2,809.0
   * - fakeram7_64x28, 14.63 x 6.0 um
     - 5
     - 438.9
   * - fakeregfile_128x64, 8.36 x 33.6 um
     - 2
     - 561.8
   * - total
     -
     - 20,669.2
   * - core at 52%
     -
     - 39,748.5

This gives W = 398.741 um and H = 99.685 um, and with the 2 um margin a die
of 402.740 x 103.685 um (41,758 um2). The core edges then move inward to the
54 nm site grid and to whole rows of 0.27 um, which leaves a core of 398.682 x
99.360 um (7,383 sites by 368 rows, 39,613 um2) from (2.052, 2.160) to
(400.734, 101.520). The cells and macros fill 52.2% of it. The 72
synchronizer flops that the scan swap keeps are counted with the cells from
synthesis.

Timing repair at the floorplan and the tie cells on the unstitched scan
inputs raise the design area to 21,112 um2 (53.3%), and the tap cells to
21,264 um2 (53.7%) before placement. The tie cells go when the chains are
stitched. The routed design of run signoff-3 holds 21,957 um2 (55.4% of the
core), of which 17,995 um2 are standard cells without taps and fill.
runs/cells-by-unit.rst gives these cells by unit.

Changes after the freeze keep this outline, which the flow now sets with
``DIE_AREA`` and ``CORE_AREA`` instead of sizing it. The carry-save slope
fit and the quality rescale (run signoff-4) raise synthesis to 135,751
cells and 20,172 um2 with the macros, and the cells and macros fill 54.3% of
the core at the floorplan. ``make check-floorplan`` holds the die to the
frozen figures and the utilization at the floorplan between 50% and 56%.

Columns
-------

The eight lane columns share the core width less the centre column equally,
rounded down to the site grid, and the centre column takes the remainder.
flow/scripts/columns.tcl makes this split from the core that the floorplan
step built, with ``BTA_CENTRE_WIDTH`` at 54 um:

.. math::

   w_{lane} = 0.054 \left\lfloor \frac{398.682 - 54}{8 \times 0.054} \right\rfloor
   = 0.054 \times 797 = 43.038\ \mathrm{um}, \qquad
   w_{centre} = 398.682 - 8 \times 43.038 = 54.378\ \mathrm{um}

Lanes 0 to 3 therefore span x = 2.052 to 174.204 um, the centre column 174.204
to 228.582 um, and lanes 4 to 7 228.582 to 400.734 um. The macros and pins
are placed by these columns and the placement report counts by them, but no
region constraint holds the standard cells to them.

The centre column has been 54 um wide since the first placement (run
place-1), before the fit was split and mapped per module. At the frozen RTL the fit alone holds 5,416 um2 of cells (45,177
cells, runs/cells-by-unit.rst), and at the 56% density of placement it needs
about 9,700 um2, against 5,217 um2 of the centre column that the training
macro of bank 2 leaves free. Each lane holds 1,125 to 1,189 um2, which at the
same density needs about 2,100 um2 of the 3,290 to 3,820 um2 that a lane
column leaves free of macros. The fit therefore takes the centre column and
most of the columns of lanes 3 and 4, and the logic of lanes 1 to 6 is placed
about one column outward from its own, away from its table. Lanes 0 and 7 keep
their columns. The layout picture in the README shows this by unit.

The placement report (flow/scripts/place_report.tcl) gives the cell area in
each column and half of the core against the area that the macros and their
halos leave free. In run signoff-3 it gave these densities after detailed
placement, before the clock tree and the repairs that follow it.

.. list-table::
   :header-rows: 1

   * - column
     - south half
     - north half
   * - lane 0
     - 53.0%
     - 28.7%
   * - lane 1
     - 52.7%
     - 55.3%
   * - lane 2
     - 56.5%
     - 53.5%
   * - lane 3
     - 55.8%
     - 55.1%
   * - centre
     - 56.7%
     - 55.9%
   * - lane 4
     - 55.9%
     - 56.5%
   * - lane 5
     - 55.7%
     - 51.0%
   * - lane 6
     - 55.5%
     - 52.6%
   * - lane 7
     - 37.2%
     - 49.2%

The placer evens the density out to about 56% wherever the macros leave room.
Only the north half of lane 0 and the south half of lane 7, at the two ends of
the strip, stay well below it.

Macros
------

Every macro is found by its master, and its lane or bank by the index in its
instance name. Macros are fixed and keep a 2 um halo on every side, where
the rows are cut so that no standard cell comes closer. The fakeram and register file pins all lie on one short edge
on M4, so the orientation decides which way the pins face.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - reason
   * - cos/sin table of lane j (fakeram7_256x32)
     - against the south edge, at the outer side of lane j's column
     - MY in lanes 0 to 3, R0 in lanes 4 to 7
     - pins face the lane's own logic, and the table feeds the rotator whose output register drives the south pins
   * - payload buffer, lanes 0 to 3 (fakeregfile_128x64)
     - against the south edge, back to back with the table of lane 2, inside lane 1's column
     - R0
     - central to the four lanes that it serves, pins toward lane 1
   * - payload buffer, lanes 4 to 7
     - the mirror image, back to back with the table of lane 5, inside lane 6's column
     - MY
     - as above, pins toward lane 6
   * - training bank m (fakeram7_64x28)
     - a row with its lower edge at 60% of the core height, centred over the lane bits it holds
     - MY for banks 0 and 1, R0 for banks 2 to 4
     - bank m holds beat bits 28m to 28m + 27 and lane j uses bits 17j to 17j + 16, so banks 0, 1, 3 and 4 sit over lanes 0, 2, 5 and 7, and bank 2, which straddles lanes 3 and 4, sits in the centre column next to commit

Every macro's lower edge lies on a 2.16 um step from the core's lower edge,
which is a whole number of rows (0.27 um) and of M4 tracks (0.048 um). The
macros' pins are on M4, and a macro placed on a row but off that step has its
pins between tracks, which stopped detailed routing in run signoff-1. The
training row therefore stands at 60.48 um, the step nearest 60% of the core
height.

A table (42 um) and a payload macro (33.6 um) cannot stack in a 99.4 um core
with the training row above them, which is why the payload macros stand
beside the tables. Rotating a macro by 90 degrees is avoided because its M4
supply bars would then run parallel to the M5 straps that feed them.

Pins
----

North and south pins are on M5 and east and west pins on M4, all on the die
edge. The pin placer of the flow is not used.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - north
     - fft_data[16j+15:16j]
     - evenly over lane j's column, low bit to the west
   * - north
     - fft_valid, fft_sob, rst_dsp_n, test_mode, clk_dsp, scan_clk, fft_burst, fft_first
     - in this order over the centre column, so that clk_dsp and scan_clk meet at its middle
   * - south
     - ifft_data[16j+15:16j]
     - evenly under lane j's column, low bit to the west
   * - south
     - ifft_valid, ifft_sob, ifft_burst, ifft_first
     - under the centre column
   * - east
     - mac_desc_*, clk_mac, rst_mac_n, mac_res_*, scan_in[14], scan_out[14]
     - from north to south, above the table of lane 7
   * - west
     - cfg_*, clk_cfg, rst_cfg_n, scan_en, the other scan_in and scan_out pins
     - from north to south, above the table of lane 0

Chain 14 is the ``clk_mac`` chain, and every ``clk_mac`` flop is placed near
the east edge, so its two ports stand with the MAC port.

The east and west pins start 4 um above the tables, which stand against those
edges, and stop 2 um below the core's top edge.

Power grid
----------

Signals use M1 to M7. M8 carries only supply straps, and the M9 straps are the
block pins, so the chip feeds the block from above over them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails under the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - first strap, and the connection to each macro's M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - strap
   * - M7
     - vertical
     - 0.544
     - 10.8
     - strap
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - supply strap
   * - M9
     - vertical
     - 1.6
     - 21.6
     - supply strap and block pin

The V6 cuts between M6 and M7 are spaced at 78 nm and the V8 cuts between M8
and M9 at 114 nm, because the default via arrays break the deck's cut spacing
there. The platform gives M8 and M9 no resistance, so any drop analysis in the
flow must first set them (8.4 and 8.9 mohm/um are used here).

The limit is 3% static drop on each rail, 21 mV at the typical corner's
0.7 V, and the block owns the whole budget from its M9 pins down. Sign-off
counts each macro at its Liberty power plus the stated full-activity figure
(2.0 mW per 256x32, 1.0 mW per 64x28 and 3.5 mW per 128x64), so the macros
drew 81.4 mW of the 105.5 mW on the routed design of run signoff-2. The drop
figures are estimates, because the macro figures are stated ones and the SRAM
views are typical only.

The worst drop is at the 64x28 training macros in the north half. Such a macro
is 6 um tall, so it meets one M6 strap of each net, and only two or three M5
straps reach its M4 bars. An M5 strap that falls on the macro's edge misses
the bars (PDN-0110 on ``u_training_store/g_macro[4]``, VDD). The macro's
current runs down M7 to the M6 strap, along M6 to the M5 straps and down to
the bars. The table gives the worst VDD drop on the grid of run signoff-2 with
the resistance of one layer at a time set to zero, in the same static analysis
that the sign-off check runs.

.. list-table::
   :header-rows: 1

   * - layers at zero resistance
     - worst VDD drop (mV)
   * - none
     - 24.2
   * - M8 and V8
     - 22.1
   * - V7
     - 23.8
   * - M7
     - 19.9
   * - V6
     - 24.0
   * - M6
     - 15.9
   * - V5
     - 23.5
   * - M5
     - 12.2
   * - M4 and V4
     - 17.4

M5 and M6 hold most of the drop. Denser straps there would take tracks that
signal routing needs, because M6 carries most of the horizontal routing above
M4 and every M5 strap brings a via stack from the M2 rails that blocks M3 and
M4. The grid is therefore fed more often from above. M8 runs at a quarter of
the M9 pitch, so that no point of an M7 strap lies more than 2.7 um from an M8
feed. M7 runs at 10.8 um, so that a macro's current travels at most 5.4 um
along M6 to an M7 strap. The M7 straps block about 16% of the M7 tracks,
against 8% at a 21.6 um pitch, while signal routing used 0.6 mm of M7 in run
signoff-2.

The sign-off ir check gave these figures on the routed database of run
signoff-2, with M7 to M9 rebuilt by the grid script. The new M7 straps lie at
least 0.5 um from every M7 signal wire of that database, so its routing stood
as it was.

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - M8 pitch (um)
     - VDD drop
     - VSS drop
   * - 21.6
     - 21.6
     - 3.46% (24.2 mV)
     - 3.47% (24.3 mV)
   * - 21.6
     - 5.4
     - 2.69% (18.9 mV)
     - 2.92% (20.5 mV)
   * - 10.8
     - 5.4
     - 2.39% (16.8 mV)
     - 2.53% (17.7 mV)

In run signoff-3, the first one routed on this grid, the sign-off ir check
gave 2.48% (17.4 mV) as its worst figure.

The drop scales with current, so the grid holds the limit up to about 125 mW.

Clock roots
-----------

Each functional clock passes a root mux that selects scan_clk when test_mode
is high. clk_dsp, scan_clk and test_mode enter together at the middle of the
north edge, so the clk_dsp root is at its pins and shift-mode insertion on the
largest tree stays short. The clk_mac root is at the east end and the clk_cfg
root at the west end, and scan_clk runs about 190 um along the strip to each
of them. Note that synthesis maps each root to an AO21 cell fed by an AND2
of scan_clk and test_mode, and placement puts the three AND2 cells by the
scan_clk pin.

The flow's constraints hold scan_clk at 0, so no step buffers the scan clock
on its own. After the tree is built, flow/scripts/cts_post.tcl gives the
scan_clk pin a BUFx12f, moves each AND2 whose AO21 lies within 120 um of
the pin beside that AO21 (the clk_dsp one, which the tree step moves about
50 um into the core), and gives the AND2 outputs toward the far clk_mac and
clk_cfg roots a chain of BUFx12f buffers, one every 60 um or less. In run
signoff-4 the reach was 60 um and the clk_dsp AO21 stood 61 um from the pin,
so its AND2 stayed by the pin and scan_clk reached the clk_dsp root 42.6 ps
after the functional clock at SS, against 13.8 ps in signoff-3
(runs/cts-4).

The far domains' trees are small (about 230 registers each against about
10,000 on clk_dsp), so in shift mode their registers clocked 100 to 140 ps
before the clk_dsp registers in run signoff-4, and the crossings from them
into clk_dsp, such as the descriptor FIFO's memory into its read data, missed
hold by up to 61 ps at FF. The same step therefore puts BUFx2 delay buffers
on the scan input of the clk_mac and clk_cfg root muxes, beside the mux,
until the mean scan arrival at each far domain's registers comes within
10 ps of the clk_dsp registers' mean (placement estimate at SS). Only the
scan branch of each mux changes; the functional clocks keep their trees.

scan_en is held at 0 in the func constraints as well, and it reaches every
scan flop and clock gate. flow/scripts/cts_pre.tcl frees it for a design
repair that buffers it from the pin, before the clock tree is built.

Once the tree is built, flow/scripts/cts_post.tcl also frees test_mode and
clocks scan_clk as in shift mode, logically exclusive with the functional
clocks. Each root mux then carries both of its clocks, so that the repairs
after the tree see the shift-mode paths, the crossings into synchronizer
first stages among them, which the func constraints give no hold check. The
same step gives every port that meets logic a buffer of its own, except the
three functional clock ports, which feed their root muxes directly.

Scan chains
-----------

The scan swap before the floorplan turns every flop into an SDFH except both
stages of each synchronizer, reset synchronizers included, and ties every SI
pin low. flow/scripts/scan_stitch.tcl runs after global placement
(``POST_GLOBAL_PLACE_TCL``) and builds the 16 chains from the placed
positions. It replaces the tie cells on the SI pins and on ``scan_out`` with
the chain connections.

Each scan flop is given the functional clock that its CLK pin traces back to,
through buffers, inverters, the CLK pin of each clock gate and the root mux.
The trace must reach exactly one of ``clk_dsp``, ``clk_mac`` and ``clk_cfg``,
and nothing but ``scan_clk`` and ``test_mode`` besides. Every domain gets one
chain, and each further chain goes to the domain whose chains are longest at
that point, so the chains are shared in proportion to the flop counts. The
chains of ``clk_dsp`` are numbered first and are followed by the ``clk_mac``
and ``clk_cfg`` chains, so that with the present counts chains 0 to 13 are
``clk_dsp``, 14 is ``clk_mac`` and 15 is ``clk_cfg``. The func constraints
time each scan port against the clock of its chain on that numbering. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

Every chain starts and ends beside its ports, so that the port paths are
short and the hold repair can settle them. The two free flops of the domain
nearest ``scan_in[i]`` and ``scan_out[i]`` are taken first as the chain's
head and tail. The rest of the domain is cut into wedges around the mean
position of the domain's scan pins, with flop counts that differ by one at
most. The chains take the wedges in the order of their pins along the edge,
so that no two cross at the pins. Within its wedge a chain runs out along the
half on the side of ``scan_in`` and back along the other half. Each half is
ordered in serpentine rings about :math:`\sqrt{2 A / n}` deep, where
:math:`A` is the half's area and :math:`n` its flop count, so a ring holds
about two flops along the radius. runs/scan-order.rst compares the chain ends
with those of the earlier slab order.

The script stops with an error when it finds no scan flop, a flop without one
functional clock, a synchronizer stage among the scan flops, a chain that
mixes domains or ends on a first stage, or an SI pin left tied. It prints each
chain and each domain, and writes the chain list to build/flow/scan_chains.tsv
for the scan shift simulation.

In run place-5 the script gave the following chains.

.. list-table::
   :header-rows: 1

   * - domain
     - scan flops
     - chains
     - length
   * - clk_dsp
     - 9,440
     - 14
     - 674 to 675
   * - clk_mac
     - 210
     - 1
     - 210
   * - clk_cfg
     - 195
     - 1
     - 195

The longest chain sets the shift time: 675 cycles of ``scan_clk``, or 6.8 us
a load. The tie cells on the SI pins and on ``scan_out`` are removed.

``make check-floorplan`` follows each chain from ``scan_in[i]`` through
buffers and inverters to ``scan_out[i]``. It checks that every chain is
complete and in one domain, that lengths within a domain differ by one flop
at most, that no chain ends on a synchronizer stage, and that every SDFH is on
exactly one chain. The chain checks passed on the placed database of run
place-5 (92 of 92 checks), and failed as expected on copies of an earlier
stitched database with two SI pins swapped between chains, with one SI pin
opened and with a chain's last flop renamed as a first stage.

Running and checking
--------------------

``make synth``, ``make floorplan`` and ``make place`` run the stages with 8
threads. Each stage is redone only when the content of its inputs changes
(the RTL files named in design.json, flow/config.mk, the stage's scripts and
the functional constraints), and then every later stage is redone too. A
changed date alone redoes nothing.

``make eco`` closes what remains of timing on the routed database. It times
the final database in func and shift mode at the slow and fast corners, one
session each with the flow's SPEF read into that corner. One session with
both corners and the func constraints first checks the macro clock taps:
a tap whose input traces through buffers to a clock gate's output moves to
that gate's clock input net, and both nets lose their wires for the route
session (flow/scripts/eco_clock_taps.tcl; run signoff-5 had one such tap).
Each macro clock tap whose pin lies more than 15 ps from its schedule plan
at SS then takes the threshold twin nearest the plan
(flow/scripts/eco_clock_vt.tcl, doc/skew_schedule.rst). The session then
repairs by threshold voltage
(``ECO_REPAIR = vt``, flow/scripts/eco_vt.tcl): each cell on a path that
misses setup or comes within 5 ps of it is swapped for its SLVT twin (its
LVT twin where the SLVT share would pass 27% of the logic cells; the
specification allows 28%), a swap is undone where it takes a path through
the cell below the 10 ps hold margin or lowers the cell's own setup slack,
and the rounds repeat while setup gains, at most six times. Cells on paths
that miss hold get their next slower twin where setup through them keeps
25 ps. A path that still misses setup once its cells are SLVT gets useful
skew: the leaf buffer that clocks its capturing register, or the buffer
above that leaf, takes its next slower twin, with a full timing update
after each step. A step is kept where setup gains, hold through every
register below the buffer keeps 5 ps (the ECO times as sign-off does), and
no register below clocks after 315 ps at SS; a step that moves the worst
path elsewhere keeps the swaps that the rounds then make on the new path if
they gain, and is undone with them otherwise. In run signoff-6 the leaf and
branch buffers above lane 4's CORDIC pair registers went to LVT, and setup
went from -6.3 to +4.3 ps (runs/signoff-6). A twin has the same size, pins and layout, so the routed wires and
fillers stand. The session then repairs slew (flow/scripts/eco_slew.tcl):
for each net with a load pin over the kit's 320 ps limit at either corner,
the loads over 240 ps are taken worst first in groups of at most 16 within
10 um of the group's worst pin, and each group gets a BUFx4f buffer in front
of it at the group's centre, with only the new buffers legalized; the nets
it touches lose their wires for the route session. In run signoff-12 four
buffers took 62 of the 83 loads of a scan enable net of the commit unit's
divider, and
no pin missed slew after the route (runs/signoff-12). The route session then writes
build/eco/bta_eco.odb, its DEF, netlist and SPEF, and the GDS is streamed
from the DEF as the flow does. The stage times the result as before and
writes build/eco/report.txt with the figures before and after, and
build/eco/changes.tsv with every swap. When a tap moved, the route session
routes its two nets with the detailed router, which passes over the whole
design and needs up to 41 GB. It fails when any session stops or the router
leaves a violation.
Sign-off and the own checks read its output, and ``make signoff`` runs it.
The older repair by sizing and hold buffers with a route of the changes
stays as ``ECO_REPAIR = resize`` (flow/scripts/eco_resize.tcl); its one run
lost setup to delay cells on shared D pins (runs/eco-2).

``make check-floorplan`` holds the placed design to this plan. It checks the
utilization at the floorplan, the aspect ratio, all 15 macros (placed, fixed,
apart, inside the core, in their columns and orientations, with halos clear
of standard cells and a supply via over each), every pin on its edge and each
lane's data bits over its column, the routing and supply layers, and that
only synchronizer stages remain plain flops. It stops with a failure when it
cannot read its inputs.

Spare groups
------------

Release 1.4 adds 36 groups of spare cells on sites that were fill, with
every other cell in place (flow/scripts/spare_apply.tcl). The grid has 11
columns and 3 bands over the core, 36.2 um by 33.1 um, so that no register
lies more than 40 um (Manhattan) from a group. Each group's cells take the
free sites nearest its grid point, which for the groups that fall on a table
or payload macro lie beside the macro. Three more groups stand at the centre
of the cells of ingress, the payload buffer and burst control in the north
half, of the register port and table bridge, and of the MAC port. In run
spare-1 each group's cells lie within 4.1 um of its centre, and the farthest
register is 34.5 um from a group. The layout picture in the README marks
the groups, and the integration notes give their map.

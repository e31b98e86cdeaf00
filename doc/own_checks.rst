Own sign-off checks
===================

The ``signoff`` command does not measure the clock tree against the block's
own targets, the share of hold cells and SLVT cells, the outputs in a
four-state reset simulation, the scan chains, or the hand-off timing models.
Five short scripts in scripts/ cover these. Each one prints its progress as it runs and ends with
one line for each figure that it judges::

    CHECK clock_skew PASS 41.3 ps (clk_dsp, func, slow, limit 80)

A script exits with a non-zero status when any of its lines says FAIL. It
also fails when it cannot read its input, for example a missing database, an
unparsed line in a table or a session that stops. While a figure misses its
limit, it stands in signoff/pending under the key of its line, with the
figure that the line gives.

``make cell-shares``, ``make clock-report`` and ``make scan-shift`` read the
output of the ECO stage (build/eco/bta_eco.odb, its SPEF and its netlist),
which is what sign-off reads too. ``make own-checks-spare`` runs the checks
on the spare database of release 1.4 (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - script
     - key
     - limit
   * - clock_report.tcl
     - clock_insertion
     - at most 350 ps at every register and macro clock pin, in both modes
   * -
     - clock_port_window
     - north and south port registers from 280 to 350 ps
   * -
     - clock_skew
     - at most 80 ps among the unscheduled registers of one clock
   * -
     - clock_schedule
     - every macro clock pin within 25 ps of its planned offset (-35 ps) and within 60 ps of nominal
   * -
     - clock_tree_slew
     - every clock tree pin within the SDC's clock-path transition limit, at each corner and mode
   * - cell_shares.tcl
     - hold_cell_area
     - hold buffers and delay cells under 10% of standard-cell area
   * -
     - slvt_cell_share
     - SLVT at most 28% of cells
   * - reset_x.sh
     - reset_x
     - no unknown control output after reset
   * - scan_shift.sh
     - scan_shift
     - every chain gives its pattern back after exactly its length
   * - check_views.tcl
     - views
     - every model within 5 ps of the netlist at each port, at SS and FF

The limits are those of the specification, section Clock tree and skew
schedule, and of its section Floorplan.

Clock tree report
-----------------

scripts/clock_report.tcl runs one OpenROAD session for each mode and corner,
because a session holds one corner. The slow corner reads the SS Liberty of
the LVT, RVT and SLVT cells, the fast corner the FF Liberty, and both read the
Liberty of the three macro types. Each session reads the database, sets
``::clock_tree_built`` so that the SDC propagates the clocks, and reads
constraints/func.sdc or constraints/shift.sdc. Parasitics come from a SPEF
file when you name one for the corner, and are otherwise estimated from the
placement with the platform's layer RC. The estimate puts the clock wires on
M5, as the clock tree step does, so that a report on the tree's database
gives the figures that the flow saw. ``make clock-report`` names the SPEF
that sign-off extracted for each corner (build/signoff/bta/parasitics), so it
runs after ``signoff run``, as ``make signoff`` orders it. That extraction
writes the names of the clock buffers under a kept module with plain
slashes, where the database escapes them, so the script renames those
instances and nets in its session before it reads the SPEF.

The arrival at a clock pin is the late arrival of its rising edge, with the
SDC's derates applied. You can run the script on any database that has a
clock tree, after clock tree synthesis or after routing::

    CLOCK_ODB=build/flow/results/asap7/bta/base/4_cts.odb \
        openroad -exit -no_init scripts/clock_report.tcl

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - variable
     - meaning
   * - CLOCK_ODB
     - database, by default the final one
   * - CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST
     - SPEF for each corner, such as the parasitics that ``signoff`` extracts
   * - CLOCK_OUT
     - output folder, by default build/checks/clock_report
   * - CLOCK_CORNERS
     - corners to run, by default ``slow fast``

The figures are judged at the slow corner, where the targets stand. The fast
corner is measured and reported beside them. The checks work as follows:

* Insertion delay is the largest arrival over every register and macro
  clock pin, in each mode. A clock pin that no clock reaches also fails.
* Port registers are the registers in the fan-out of the ``fft_*`` inputs
  and in the fan-in of the ``ifft_*`` outputs. Their window is judged in the
  func mode, where the neighbouring blocks exchange data.
* Skew is the spread of arrivals among the registers of one functional clock.
  In the shift mode the registers are grouped by their functional clock as
  well, so that the three trees are not compared with each other. Macro clock
  pins are scheduled, so they are left out.
* Nominal is the mean arrival of the ``clk_dsp`` registers in the func mode.
  Every macro clock pin (17 pins, since each register file has a read and a
  write clock) is measured against it.
* The slew at every pin of each clock tree (ports, buffers, gates, muxes and
  clock pins) is read at each corner and mode. It is judged only where the
  SDC sets ``set_max_transition`` on a clock, with ``-clock_path`` or without
  ``-data_path``. Without such a limit the line gives the highest slew and
  passes.

The output folder holds the arrival at every clock pin
(arrivals_MODE_CORNER.tsv), the slew at every clock tree pin
(slews_MODE_CORNER.tsv), the schedule table skew_schedule.tsv, with the
planned and the achieved offset of each macro clock pin at each corner, and
the CHECK lines in verdicts.tsv. ``make integration-tables`` builds the
tables of the skew schedule and integration pages from these files.

The report does not cover the typical corner, the clock-pin slew and port
register alignment that ``signoff`` judges itself, or the enable pins of clock
gates. The plan has one scheduled group, the macro clock pins at -35 ps. A new
group needs its own entry in the script.

Hold cells and SLVT share
-------------------------

scripts/cell_shares.tcl reads a database and counts its logic cells, which
are the cells of LEF class CORE, including tie cells. Taps, fill, decap and
macros are left out. A hold cell is a buffer that ``repair_timing -hold``
inserted, which the resizer names ``holdN`` (inside a module too), a delay
cell that the ECO stage inserted (``hold_eco_N``), a delay cell that the
spare step inserted ahead of a hold endpoint (``hold_delay_N``), or any delay
cell. ASAP7 has four delay cells, HB1xp67 to HB4xp67, and no DLY cells. The
flow's don't-use list keeps the HB cells out, so the resizer inserts plain
buffers. Their area is
given as a share of the logic cells' area. The SLVT share is the number of
cells whose name ends in ``_ASAP7_75t_SL``, as a share of the logic cells::

    CELL_SHARES_ODB=build/eco/bta_eco.odb \
        openroad -exit -no_init scripts/cell_shares.tcl

A buffer that is inserted by hand under another name, for example with
``insert_buffer -buffer_name``, is not counted unless it is a delay cell.

Reset simulation
----------------

scripts/reset_x.sh compiles the RTL that design.json lists, the macro models
in tb/macros and tests/reset_x_tb.sv with Icarus (``iverilog -g2012``), and
runs it in four-state logic, so every register starts unknown. All clocks run
at their periods. Each reset is held low from time zero for its minimum
length (80 ns for ``rst_dsp_n`` and ``rst_cfg_n``, 20 ns for ``rst_mac_n``),
with every other input at 0 and scan off. From the second edge of its clock
after its reset pin rises, each domain's outputs are sampled in the middle of
every cycle for 2 us:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - control outputs
     - data, while its valid is high
   * - clk_dsp
     - ifft_valid, ifft_sob, ifft_burst, ifft_first
     - ifft_data
   * - clk_mac
     - mac_desc_ready, mac_res_valid
     - mac_res_tag, mac_res_int, mac_res_frac, mac_res_quality, mac_res_status
   * - clk_cfg
     - cfg_ack
     - cfg_rdata
   * - scan_clk
     - scan_out, once every domain is out of reset
     -

Every X or Z in a sample is a miss. Run it from the repository root::

    scripts/reset_x.sh design.json

Because the inputs stay at 0, no beat leaves the south port and the
``ifft_data`` check has nothing to judge. The reset result that follows
``rst_dsp_n`` exercises the ``mac_res_*`` check. Resets in mid-traffic, alone
and together, are the testbench's.

Scan shift
----------

scripts/scan_shift.sh simulates the final netlist with Icarus and shifts a
pseudo-random pattern through every chain. It reads the chain list that the
stitching script writes, build/flow/scan_chains.tsv. Its columns are chain,
length, first and last, separated by tabs, under an optional header line, and
lines that start with ``#`` are skipped. The chain number selects ``scan_in``
and ``scan_out``, and the list must have 16 chains. Both arguments are
optional::

    scripts/scan_shift.sh build/eco/bta_eco.v build/flow/scan_chains.tsv

Before it compiles, the script counts the SDFH cells in the netlist and fails
unless the lengths in the list add up to that count. The testbench
(tests/scan_shift_tb.sv) holds ``test_mode`` and ``scan_en`` high and the
resets inactive, and clocks ``scan_clk`` at 10 ns. The functional clocks run
at their own periods, so a root mux that lets one of them through corrupts
the shift. The bench shifts the longest chain's length plus 96 cycles and
checks that each ``scan_out`` gives back the bits of its ``scan_in`` exactly
its length later. Every SDFH stage inverts, because the cell has only QN, so
a chain of odd length must give back the complement and a chain of even
length the pattern itself. An unknown bit is a miss.

The bench prints its progress every 100 cycles. The script fails when the
netlist or the list is missing or malformed, when Icarus cannot compile, when
the simulation ends without its summary, and when it runs past
``SCAN_SHIFT_TIME_LIMIT`` seconds (1800 by default).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - variable
     - meaning
   * - SCAN_CHAIN_COUNT
     - chains that the list must hold, 16 by default
   * - SCAN_SHIFT_BUILD
     - work folder, by default build/checks/scan_shift
   * - SCAN_SHIFT_TIME_LIMIT
     - time limit of the simulation in seconds

The kit ships Verilog models of RVT cells only, so the script maps every LVT
and SLVT cell of a copy of the netlist onto the RVT name. The combinational
models are read in place from the platform's verilog/stdcell folder.
Flip-flops, latches and clock gates are modelled in tests/asap7_sequential.v
instead, because the kit's models update their outputs in the active region.
In a zero-delay simulation a stage whose clock passes more buffers than its
neighbour's then takes the neighbour's new bit. The macros use their models
in tb/macros.

The following runs were made on netlists written from the stitched global
placement of run place-4 (124,040 cells with taps, 9,315 scan flops), once as
stitched and once after ``repair_design`` and ``detailed_placement``. The
final netlist of the flow has not been simulated yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - input
     - result
     - time
   * - stitched netlist, chain list from the stitching script
     - PASS, 16 chains, 9,315 stages
     - 87 s (10 s to compile)
   * - the same netlist after repair and legalization
     - PASS, 16 chains, 9,315 stages
     - 104 s
   * - stitched netlist, lengths of chains 3 and 15 changed by one, same total
     - FAIL, 512 wrong bits
     - 83 s
   * - tests/cases/scan_shift_tiny, ``SCAN_CHAIN_COUNT=2``
     - PASS, 2 chains, 8 stages
     - 1 s

tests/cases/scan_shift_tiny holds a netlist with two short chains of SDFHx1
cells behind an uneven clock tree and a clock gate, with its chain list.

The simulation has no delays, so it shows how the chains are connected and
not their timing, which the shift mode's hold and setup checks cover. The
first and last columns of the chain list are not compared with the netlist,
and capture is not simulated.

Hand-off view check
-------------------

scripts/check_views.tcl runs as the last step of ``make views``. It first
reads bta_func.sdc and bta_shift.sdc as they stand on the netlist, in a
session without the constraints' helpers, and fails if a name in them
matches nothing. For each corner it then times the block twice in OpenROAD, in one session on bta.v with
its SPEF, and in one on the timing model, which a small top instantiates
under the LEF abstract. Both sessions read bta_func.sdc without the driving
cells and the reference pins, so that every port is timed against the clock
at the block's clock pin. The model's own instance is not derated again.

The script compares the setup and hold slack of every input, the latest
clock-to-output time of every output and the earliest and latest clock
latency of the port registers. A difference over 5 ps fails. The earliest
clock-to-output time, the reset pins and the scan outputs are reported and
not judged (see the integration notes, section Hand-off views). The table of
differences by port group is written to build/views/check/differences.tsv::

    check_views: ss, south  output_max    132 ports, max difference +2.32 ps at ifft_data[80]
    CHECK views PASS largest difference 2.32 ps (ss, ifft_data[80] output_max), limit 5 ps

The input and latency figures agree to within 0.01 ps because the model's
arcs are moved by the derates' share measured on the same ports. There they
show that the Liberty carries the figures and that both sessions read the
views alike. The output figures go through the model's load tables and are
an independent comparison.

Spare cells
-----------

Release 1.4 is release 1.3's routed database with groups of spare cells on
former fill sites (integration notes, section Spare cells). Every spare
instance name starts with ``spare_``. Each group contains two ``SDFHx1`` spare
flops whose ``D``, ``SI``, ``SE`` and ``CLK`` are tied low and whose ``QN`` is
open. The spare step also puts four ``BUFx2`` delay cells (``hold_delay_N``)
ahead of shift-mode hold endpoints, three of them on the ``SI`` pin of a scan
flop. The chain walk and the shift simulation pass through these buffers as
through any other.

``make own-checks-spare`` runs every own check on the spare step's output
(build/spare/timing/bta_spare.odb, bta_spare.v and bta_spare.spef) and writes
to build/spare/checks. The reset simulation reads release 1.3's patched RTL,
because the spare step changes no RTL. ``make check-floorplan-spare`` runs the
floorplan and scan check with the routed database as its placed design and
release 1.2's floorplan database for the utilization, since the spare step
moves no macro, pin or row. A routed database needs no other setting.
Release 1.3's routed database passes all 93 checks with the same lines as the
placed database.

A spare flop is a scan flop named ``spare_*`` whose clock pin is on a tie
cell. The scan and clock checks count the spare flops apart:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - script
     - spare flops
   * - check_floorplan.tcl
     - Left out of ``chain_cover``, which still fails on any other scan flop
       that no chain reaches. The line ``spare_flops`` gives their number and
       fails when the walk from a ``scan_in`` port reaches one of them. It is
       printed only when the database contains spare flops.
   * - scan_shift.sh
     - Left out of the flop count that must match the chain list. Before it
       compiles, the script fails when a spare flop's ``SI`` is not on a tie
       cell or its ``QN`` reaches an ``SI`` pin or ``scan_out`` port through
       buffers, inverters or assigns.
   * - clock_report.tcl
     - Left out of the registers, so they count neither as clock pins
       without a clock nor in the skew. Each session lists them in
       spares_MODE_CORNER.tsv, and the ``clock_insertion`` line gives their
       number.

A spare flop whose clock pin is open, or which has lost its prefix, counts as
an ordinary flop and fails the clock and chain checks. Once a fix clocks a
spare flop, it is an ordinary scan flop too, so it must be on a chain and in
the fix's chain list.

The cell shares keep their definitions. The spare cells are logic cells of
class CORE, all LVT, so they add to the cell count and area and not to the
SLVT count. The log also gives both shares without them. The four
``hold_delay_N`` cells count as hold cells.

The checks were run on a trial database with 5 of the groups (165 spare
cells, 10 spare flops and the four delay cells), placed, with the spare tie
nets not yet routed, and on a netlist written from it. The clock report read
release 1.3's SPEF, because the trial has no extraction of its own. Its
arrival, slew and schedule tables are then exactly release 1.3's. With
parasitics estimated from the placement instead, the trial and release 1.3's
database both give 354.3 ps of insertion and fail, so the estimate and not
the spares moves that figure. On release 1.2's and release 1.3's databases
the changed scripts give the same lines and tables as before.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - trial netlist
     - CHECK scan_shift PASS 16 chains, 10363 stages, 10 spare flops
       (spare_*) off the chains
   * - trial database
     - check_floorplan PASS, 94 of 94 checks, ``spare_flops`` 10 off the
       chains
   * - trial database, release 1.3's SPEF
     - CHECK clock_insertion PASS 340.5 ps (shift, slow, limit 350), 10
       spare flops (spare_*) with a tied clock left out. The other four lines
       as release 1.3's.
   * - trial database
     - CHECK hold_cell_area PASS 1.22% (3022 cells), CHECK slvt_cell_share
       PASS 25.49% (25.52% without the spares)
   * - trial netlist, ``spare_01_sdfh_0`` stitched into chain 13 with its
       clock left tied
     - CHECK scan_shift FAIL 1 of 10 spare flops (spare_*) on a chain
   * - trial netlist, the ``QN`` of ``spare_36_sdfh_0`` on a chain flop's
       ``SI`` net
     - CHECK scan_shift FAIL 1 of 10 spare flops (spare_*) on a chain
   * - trial netlist, ``spare_14_sdfh_0`` renamed without its prefix
     - CHECK scan_shift FAIL 10364 scan flops in the netlist, 10363 stages
       in the chain list
   * - trial database, ``spare_01_sdfh_0`` stitched into chain 13
     - FAIL spare_flops, 1 on a chain, and FAIL chain_domains
   * - trial database, ``spare_14_sdfh_0`` renamed without its prefix
     - FAIL chain_cover, 1 on none. CHECK clock_insertion FAIL, 1 clock pin
       without a rising clock edge in each mode.
   * - trial database, the clock pin of ``spare_34_sdfh_0`` opened
     - FAIL chain_cover, 1 on none. CHECK clock_insertion FAIL, 1 clock pin
       without a rising clock edge in each mode.
   * - trial database with 8000 ``BUFx16f`` cells named ``hold_delay_N``
     - CHECK hold_cell_area FAIL 13.49%, and PASS 1.07% with the same cells
       under another name

On release 1.4's database of run spare-1, every check passes and names the
spare flops apart:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - scan shift
     - CHECK scan_shift PASS 16 chains, 10363 stages, 72 spare flops
       (spare_*) off the chains
   * - floorplan and scan
     - PASS, 94 of 94 checks, ``spare_flops`` 72 off the chains, 0 on a
       chain
   * - clock report
     - CHECK clock_insertion PASS 340.6 ps (shift, slow, limit 350), 72
       spare flops (spare_*) with a tied clock left out. Port window, skew,
       schedule and tree slew pass.
   * - cell shares
     - CHECK hold_cell_area PASS 1.21% (3022 cells), CHECK slvt_cell_share
       PASS 25.31% (36508 of 144243 cells)
   * - reset
     - CHECK reset_x PASS 0 unknown samples

Faults
------

Each own check has a fault in signoff/bta.toml that plants a bad input in a
copy of the project and its build. A fault that edits a built file keeps
that file's date, so that make rebuilds nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - fault
     - planted input
     - message
   * - reset_x_gray_pointer
     - the descriptor FIFO's write Gray pointer loses its reset
       (tests/faults/reset_x_gray_pointer.patch)
     - CHECK reset_x FAIL
   * - slvt_share
     - every fifth LVT or RVT cell of the hand-off database swapped to its SLVT
       twin (tests/faults/slvt_share.tcl)
     - CHECK slvt_cell_share FAIL
   * - macro_clock
     - the clock pin of one SRAM disconnected in the hand-off database
       (tests/faults/macro_clock.tcl)
     - without a clock
   * - scan_break
     - the scan input of the 1000th scan flop of the hand-off netlist tied low
       (tests/faults/scan_break.sh)
     - CHECK scan_shift FAIL
   * - shifted_arc
     - the setup arc of ``fft_sob`` in the slow model moved by 20 ps
       (tests/faults/shift_arc.tcl)
     - differs by


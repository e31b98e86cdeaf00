Cells by unit
=============

The tables count the standard cells, registers and cell area of each unit of
``bta``. A unit is found by instance name (scripts/units.tcl): each lane is
split into its CORDIC, its complex multiplier and the rest (rotator, table
fold, registers), the slope fit into its stage modules, and the cells that the
flow inserts after synthesis (port buffers, clock tree, repair and hold
buffers, tap and fill cells) are counted by their names, wherever they sit in
the hierarchy. Registers are flops and latches by master name (DFF, SDF,
ASYNC_DFF, DHL, DLL), without the clock gates. Area is the LEF outline of the
cell. The totals leave out tap and fill cells.

Run signoff-3
-------------

``make cells-by-unit`` generated this table with scripts/unit_cells.tcl and
scripts/unit_table.tcl, from copies of the synthesized netlist of run
signoff-3 (1_2_yosys.v, RTL of commit 47fc17a) and of its final database
(6_final.odb). It is copied here unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - synthesis, cells
     - synthesis, registers
     - synthesis, area (um2)
     - final, cells
     - final, registers
     - final, area (um2)
   * - lane 0 CORDIC
     - 6,668
     - 310
     - 779.2
     - 6,190
     - 303
     - 762.6
   * - lane 0 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 0 other
     - 836
     - 153
     - 106.3
     - 789
     - 152
     - 113.8
   * - lane 1 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 789.8
   * - lane 1 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 1 other
     - 889
     - 153
     - 111.6
     - 837
     - 152
     - 118.8
   * - lane 2 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 789.9
   * - lane 2 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 2 other
     - 963
     - 153
     - 118.5
     - 903
     - 152
     - 124.9
   * - lane 3 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 789.9
   * - lane 3 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 3 other
     - 958
     - 153
     - 120.7
     - 902
     - 152
     - 127.5
   * - lane 4 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 790.5
   * - lane 4 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 4 other
     - 905
     - 153
     - 113.5
     - 848
     - 152
     - 120.0
   * - lane 5 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 791.1
   * - lane 5 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 5 other
     - 1,091
     - 153
     - 133.6
     - 1,023
     - 152
     - 139.0
   * - lane 6 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 789.8
   * - lane 6 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 6 other
     - 985
     - 153
     - 121.8
     - 929
     - 152
     - 128.6
   * - lane 7 CORDIC
     - 6,943
     - 310
     - 813.4
     - 6,407
     - 303
     - 789.9
   * - lane 7 multiplier
     - 1,877
     - 96
     - 239.2
     - 1,792
     - 96
     - 237.7
   * - lane 7 other
     - 1,128
     - 153
     - 136.1
     - 1,051
     - 152
     - 140.8
   * - fit unwrap
     - 9,450
     - 721
     - 1,142.4
     - 9,026
     - 721
     - 1,161.1
   * - fit beat sums
     - 2,975
     - 200
     - 367.2
     - 2,864
     - 200
     - 372.4
   * - fit block sums
     - 1,700
     - 114
     - 202.9
     - 1,629
     - 114
     - 204.6
   * - fit sum of squares
     - 10,235
     - 406
     - 1,225.2
     - 9,753
     - 406
     - 1,218.1
   * - fit slope products
     - 8,477
     - 431
     - 1,002.2
     - 8,026
     - 431
     - 1,005.0
   * - fit commit
     - 5,792
     - 649
     - 690.8
     - 5,331
     - 649
     - 701.6
   * - fit quality
     - 6,539
     - 648
     - 783.7
     - 6,179
     - 648
     - 800.3
   * - fit other
     - 9
     - 2
     - 1.1
     - 9
     - 2
     - 1.3
   * - burst control
     - 2,186
     - 331
     - 267.8
     - 1,892
     - 331
     - 266.2
   * - ingress
     - 967
     - 433
     - 155.4
     - 949
     - 433
     - 185.7
   * - payload buffer
     - 393
     - 58
     - 49.7
     - 468
     - 58
     - 55.7
   * - training store
     - 225
     - 3
     - 24.4
     - 204
     - 3
     - 22.5
   * - table bridge
     - 1,367
     - 332
     - 184.6
     - 1,182
     - 332
     - 194.4
   * - register port
     - 525
     - 73
     - 60.9
     - 422
     - 73
     - 58.4
   * - MAC port
     - 1
     - 0
     - 0.0
     - 0
     - 0
     - 0.0
   * - MAC port FIFOs
     - 3,789
     - 725
     - 514.8
     - 3,449
     - 725
     - 536.6
   * - clock muxes and reset synchronizers
     - 37
     - 14
     - 5.8
     - 41
     - 14
     - 7.0
   * - top
     - 883
     - 385
     - 140.1
     - 864
     - 385
     - 168.1
   * - port buffers
     - 0
     - 0
     - 0.0
     - 427
     - 0
     - 31.9
   * - clock tree
     - 0
     - 0
     - 0.0
     - 1,271
     - 0
     - 259.5
   * - repair buffers
     - 0
     - 0
     - 0.0
     - 14,779
     - 0
     - 1,301.4
   * - hold buffers
     - 0
     - 0
     - 0.0
     - 3,222
     - 0
     - 234.9
   * - tap cells
     - 0
     - 0
     - 0.0
     - 5,233
     - 0
     - 152.6
   * - fill and decap
     - 0
     - 0
     - 0.0
     - 167,448
     - 0
     - 15,573.3
   * - total without tap and fill cells
     - 133,590
     - 9,997
     - 16,167.8
     - 144,644
     - 9,933
     - 17,995.0

The lanes hold 78,040 of the 133,590 cells at synthesis (58%), 55,269 of
them in the eight CORDICs, and the fit holds 45,177 (34%). Between synthesis
and the final database the units lose 8,645 cells (6.5%) but keep their area
(16,167 um2), while the flow adds 19,699 cells: 14,779 repair buffers, 3,222
hold buffers, 1,271 clock tree cells and 427 port buffers.

The final database holds 64 registers fewer than the netlist: the seven CORDIC
valid stages and ``rot_valid`` of every lane. Their lane outputs
(``cv_valid``, ``rot_valid``) are left open at the top level, so they serve no
function. Per-module synthesis keeps them, because it cannot see that a module
output is unused, and the flow removes them later.

Where the 31,000 cells came from
--------------------------------

Run place-4 counted 102,538 cells at synthesis, which is the yosys figure and
includes the 15 macros. The 133,590 of run signoff-3 are standard cells only
(133,605 with the macros), so the rise is 31,067 standard cells. Three things
changed in between:

* synthesis maps each module on its own (``SYNTH_HIERARCHICAL``, commit
  89267f1)
* the fit was split into stage modules with new pipeline registers, and the
  unwrap's beat step and gap sums moved into modules of their own (89267f1 and
  831fc20, the RTL freeze)
* commit 47fc17a packed the lane arrays and cut the CORDIC angle registers

To tell them apart, the RTL of place-4 (commit 9307645) and of signoff-3 was
synthesized both ways, and the RTL freeze once. Each synthesis ran as ``make
synth FLOW_THREADS=2`` in a git worktree of its commit with a build folder of
its own, and took about 5.3 minutes in yosys:

.. list-table::
   :header-rows: 1

   * - column
     - commit
     - mapping
     - standard cells
   * - place-4, flat
     - 9307645 as committed
     - flat
     - 102,523 (102,538 with macros, as in place-4)
   * - place-4, per module
     - 9307645 with ``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0`` added to flow/config.mk
     - per module
     - 127,699
   * - 831fc20, per module
     - 831fc20 as committed
     - per module
     - 131,223 (131,238 with macros, as in place-6)
   * - 47fc17a, per module (signoff-3)
     - the netlist of run signoff-3
     - per module
     - 133,590
   * - 47fc17a, flat
     - 47fc17a with ``SYNTH_HIERARCHICAL = 0``
     - flat
     - 102,539

Both committed configurations gave their recorded counts again, so two
threads instead of eight did not change the mapping. Each netlist was counted
with scripts/unit_cells.tcl, and the tables were written with ``tclsh
scripts/unit_table.tcl -lanes``, which adds the eight lanes up. A flat mapping
names only its registers by hierarchy and calls its logic cells ``_N_`` at the
top. With ``UNIT_CELLS_FANOUT=1`` each such cell took the unit of the nearest
named cell that it drives (92,794 of 93,119 cells at place-4, 92,474 of 92,803 at
47fc17a, the rest stay under top). In the two flat columns the totals and the
registers are therefore measured, and the split of logic cells among the units
is an estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - place-4, flat, cells
     - place-4, per module, cells
     - 831fc20, per module, cells
     - 47fc17a, per module (signoff-3), cells
     - 47fc17a, flat, cells
   * - lanes 0 to 7, CORDIC
     - 37,269
     - 56,390
     - 53,558
     - 55,269
     - 34,398
   * - lanes 0 to 7, multiplier
     - 13,569
     - 15,016
     - 15,016
     - 15,016
     - 13,542
   * - lanes 0 to 7, other
     - 6,502
     - 7,755
     - 7,734
     - 7,755
     - 6,492
   * - fit unwrap
     - 7,298
     - 8,382
     - 8,530
     - 9,450
     - 7,484
   * - fit beat sums
     - 0
     - 0
     - 2,975
     - 2,975
     - 2,757
   * - fit block sums
     - 0
     - 0
     - 1,700
     - 1,700
     - 1,221
   * - fit sum of squares
     - 0
     - 0
     - 10,520
     - 10,235
     - 8,928
   * - fit slope products
     - 0
     - 0
     - 8,477
     - 8,477
     - 7,902
   * - fit commit
     - 4,693
     - 5,922
     - 5,792
     - 5,792
     - 4,594
   * - fit quality
     - 6,123
     - 6,539
     - 6,539
     - 6,539
     - 5,914
   * - fit other
     - 17,775
     - 17,442
     - 9
     - 9
     - 6
   * - burst control
     - 1,628
     - 2,186
     - 2,186
     - 2,186
     - 1,630
   * - ingress
     - 802
     - 967
     - 967
     - 967
     - 801
   * - payload buffer
     - 283
     - 393
     - 393
     - 393
     - 294
   * - training store
     - 14
     - 225
     - 225
     - 225
     - 14
   * - table bridge
     - 1,567
     - 1,365
     - 1,367
     - 1,367
     - 1,570
   * - register port
     - 351
     - 525
     - 525
     - 525
     - 349
   * - MAC port
     - 0
     - 1
     - 1
     - 1
     - 0
   * - MAC port FIFOs
     - 3,533
     - 3,671
     - 3,789
     - 3,789
     - 3,521
   * - clock muxes and reset synchronizers
     - 22
     - 37
     - 37
     - 37
     - 22
   * - top
     - 1,094
     - 883
     - 883
     - 883
     - 1,100
   * - total without tap and fill cells
     - 102,523
     - 127,699
     - 131,223
     - 133,590
     - 102,539

.. list-table::
   :header-rows: 1

   * - unit
     - place-4, flat, registers
     - place-4, per module, registers
     - 831fc20, per module, registers
     - 47fc17a, per module (signoff-3), registers
     - 47fc17a, flat, registers
   * - lanes 0 to 7, CORDIC
     - 2,488
     - 2,544
     - 2,544
     - 2,480
     - 2,424
   * - lanes 0 to 7, multiplier
     - 768
     - 768
     - 768
     - 768
     - 768
   * - lanes 0 to 7, other
     - 1,048
     - 1,224
     - 1,224
     - 1,224
     - 1,048
   * - fit unwrap
     - 708
     - 708
     - 720
     - 721
     - 709
   * - fit beat sums
     - 0
     - 0
     - 200
     - 200
     - 200
   * - fit block sums
     - 0
     - 0
     - 114
     - 114
     - 114
   * - fit sum of squares
     - 0
     - 0
     - 406
     - 406
     - 406
   * - fit slope products
     - 0
     - 0
     - 431
     - 431
     - 431
   * - fit commit
     - 649
     - 649
     - 649
     - 649
     - 649
   * - fit quality
     - 632
     - 648
     - 648
     - 648
     - 632
   * - fit other
     - 763
     - 763
     - 2
     - 2
     - 2
   * - burst control
     - 330
     - 331
     - 331
     - 331
     - 330
   * - ingress
     - 433
     - 433
     - 433
     - 433
     - 433
   * - payload buffer
     - 57
     - 58
     - 58
     - 58
     - 57
   * - training store
     - 3
     - 3
     - 3
     - 3
     - 3
   * - table bridge
     - 331
     - 331
     - 332
     - 332
     - 332
   * - register port
     - 73
     - 73
     - 73
     - 73
     - 73
   * - MAC port
     - 0
     - 0
     - 0
     - 0
     - 0
   * - MAC port FIFOs
     - 705
     - 725
     - 725
     - 725
     - 705
   * - clock muxes and reset synchronizers
     - 14
     - 14
     - 14
     - 14
     - 14
   * - top
     - 385
     - 385
     - 385
     - 385
     - 385
   * - total without tap and fill cells
     - 9,387
     - 9,657
     - 10,060
     - 9,997
     - 9,715

Measured, the rise splits as follows:

.. list-table::
   :header-rows: 1

   * - change
     - from
     - to
     - cells
   * - per-module mapping, place-4 RTL
     - 102,523
     - 127,699
     - +25,176
   * - fit split, unwrap split, pipeline registers (831fc20)
     - 127,699
     - 131,223
     - +3,524
   * - packed arrays, CORDIC angle (47fc17a)
     - 131,223
     - 133,590
     - +2,367
   * - per-module mapping, frozen RTL
     - 102,539
     - 133,590
     - +31,051
   * - all RTL changes, flat mapping
     - 102,523
     - 102,539
     - +16

Per-module synthesis is therefore the cause: 25,176 cells on the RTL of
place-4, and all of the rise on the frozen RTL, whose changes add 16 cells
under a flat mapping. The RTL changes add 5,891 cells only under per-module
mapping, and they are in the fit, which grows from 38,285 to 45,177 cells. The
new pipeline registers are few. The fit gains 403 (its split stages hold 1,153
against the 763 of the place-4 fit, and the unwrap 13 more), the CORDICs lose
64 with 47fc17a and the table bridge gains one. Per-module mapping also keeps
270 to 282 registers that a flat mapping merges or removes, the 64 open valid
stages among them.

Per-module mapping adds most in the CORDICs, 19,121 cells of the 25,176 on the
place-4 RTL (37,269 to 56,390, or 51%) and 20,871 of the 31,051 on the frozen
RTL (61%). The multipliers add 1,447, the rest of the lanes 1,253 and the fit
2,396 on the place-4 RTL and 6,371 on the frozen RTL (the flat figures being
estimates). No centre unit changes by more than 560 cells.

Why the CORDICs grow is inferred, not measured here. ABC, given one flat
netlist, maps for delay and then recovers area on every path up to the
design's longest one, which lies in the fit. Mapped on its own, a CORDIC is
held to its own shorter critical path and gets faster and larger adders.
runs/place-5 gives the timing that this bought (placed WNS -305.8 ps to
-136.3 ps). These syntheses were counted only, and their logic depth and
timing were not compared. A module boundary also stops constant propagation
and the removal of unused logic, which keeps the 64 open valid stages
(measured) and may keep more (not measured).

Note that the mapping of one module varies. The CORDIC's RTL did not change
from place-4 to 831fc20, yet its eight copies map to 6,822 to 7,472 cells in
one synthesis and 6,467 to 6,921 in the other, so a difference of up to about
1,000 cells in one CORDIC between syntheses is mapping noise. The CORDICs'
-2,832 cells from place-4 to 831fc20 and +1,711 cells at 47fc17a lie within
it, and so do the +118 cells of the MAC port FIFOs, whose RTL did not change.
Whether 47fc17a made the CORDIC smaller or larger cannot be told from these
runs. Each configuration was synthesized once.

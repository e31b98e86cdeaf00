Setup loss at global route
==========================

In run signoff-3 the worst setup slack at SS in func mode was -25.5 ps after
the clock tree and its repair, -45.1 ps after global route and its repairs,
and -21.7 ps at sign-off with extracted parasitics. This record finds where
the 20 ps went and changes the global-route stage to match.

Endpoints compared
------------------

The 200 worst setup endpoints of the global-routed database were timed again
on four databases of signoff-3. Each was loaded alone in OpenROAD with the
slow libraries, the stage's constraints, propagated clocks and the
platform's layer RC, with the wire estimate that its own stage used. They
are the slope fit's partial products and sums of squares, the unwrap and
beat sums and the lane CORDICs, 23 cells deep on average. The table gives
the mean over those 200 paths. The start arrival is the launch clock plus
the clock-to-output delay.

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - WNS
     - TNS
     - mean slack
     - start arrival
     - capture clock
     - cell delay
     - wire delay
   * - 4_cts, placement estimate (clock wires on M5)
     - -25.5
     - -2,461
     - -5.3
     - 368.4
     - 247.4
     - 740.1
     - 8.3
   * - 4_cts, global route, no repair
     - -59.5
     - -18,747
     - -34.5
     - 379.4
     - 255.5
     - 759.5
     - 15.7
   * - 5_1_grt, global route
     - -45.7
     - -11,140
     - -30.3
     - 378.6
     - 256.3
     - 757.9
     - 15.2
   * - 6_final, extracted
     - -21.7
     - -987
     - -3.1
     - 358.3
     - 239.8
     - 734.4
     - 14.5

All figures are in ps. The second row is the tree stage's own netlist,
globally routed with the stage's layer settings but without pin access
(801,199 um), and timed before any repair. The stage itself read -64.1 ps
there, after its slew repair.

Cause
-----

The loss lies in the global-route parasitics and not in the repairs. On the
same netlist, global-route parasitics cost the 200 paths 29 ps on average,
19 ps of it in cell delay and 7 ps in wire delay. The launch and capture
clocks both arrive 8 to 11 ps later, which costs 3 ps. The repairs at
global route then won back 4 ps, and extraction after detailed routing gave
back 27 ps on those paths, to 2 ps better than the tree stage's placement
estimate.

The cell delay grows because every net carries too much capacitance.
Global routes run between gcell centres, and they total 804,365 um against
600,384 um once detailed routing has run (5_1_grt.log, 5_2_route.log), a
third longer. Wire delay at global route came out close to the extracted
one all the same (15.2 against 14.5 ps), so the excess shows in the loads of
the cells.

The paths are local, with 67 um of wire on average, and only 3 of the 200
have a net longer than 50 um (68 um at most). The layers of the long nets
between the centre and the lanes therefore play no part here. Global route
used M5 for 2.8% of its resources, M6 for 8.6% and M7 for 0.1% (the stage
derates M2 to M7 by 25% and routes clocks on M4 to M7).

The setup repair at global route started from -64.1 ps with 782 failing
endpoints, held -45.4 ps from its 120th pass on, and ended at -45.1 ps
after 3,909 resizes (3,688 of them Vt swaps), 89 buffers and 8 clones, with
629 endpoints failing. Sign-off on the extracted layout found 137 failing.
The repair after the tree had made 3,719 resizes (3,516 Vt swaps), 29
buffers and 5 clones.

Fix
---

flow/scripts/grt_pre.tcl now sets the capacitance of M2 to M7 to 0.75 of the
platform's values before the timing repair at global route. The slew repair
ahead of it keeps the full values, because in run signoff-2 some long nets
were slower once routed than at global route. The scale was chosen by
timing 5_1_grt of signoff-3 again with scaled layer RC and comparing the 200
paths with their extracted slack. The error is the estimate less the
extracted slack, its spread is one standard deviation over the paths, and
the clock error is that of the mean launch and capture arrivals.

.. list-table::
   :header-rows: 1

   * - layer RC on 5_1_grt
     - WNS
     - TNS
     - mean slack
     - mean error
     - spread
     - clock error
   * - platform values
     - -45.7
     - -11,140
     - -30.3
     - -27.2
     - 5.5
     - +16 to +20
   * - resistance and capacitance at 0.85
     - -32.0
     - -3,178
     - -13.1
     - -10.0
     - 6.5
     - -1 to -2
   * - resistance and capacitance at 0.75
     - -24.1
     - -875
     - -2.0
     - +1.0
     - 8.3
     - -9 to -12
   * - capacitance at 0.75
     - -25.9
     - -1,345
     - -5.5
     - -2.4
     - 7.3
     - -4

Scaling the capacitance alone keeps the clocks within 4 ps of extraction and
leaves the estimate slightly pessimistic, so it was taken.

Rerun
-----

The global-route stage was run again from the clock-tree database of
signoff-3 (its 4_cts.odb with stamps, so that only this stage reran) with
``make grt THREADS=3 FLOW_THREADS=3``, in 31 minutes. The global routes came
out the same as before (804,365 um, no overflow), and the slew repair again
inserted 43 buffers in 36 nets. The repair table at the end of setup repair
(scaled capacitance)::

    Iter | Resized | Inserted |   WNS   |  StTNS  |  EnTNS  | Viol
       0 |       0 |        0 | -33.581 | -7460.0 | -3761.6 |  355
   final |    2782 |       81 | -20.533 | -1174.7 |  -401.6 |   89

The new database was then timed as the old one, with both estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - rerun
   * - failing setup endpoints when the repair starts, with the repair's own estimate
     - 782
     - 355
   * - WNS, scaled capacitance
     - -25.9
     - -20.5
   * - TNS, scaled capacitance
     - -1,345
     - -414
   * - WNS, platform values
     - -45.7
     - -82.1
   * - TNS, platform values
     - -11,140
     - -10,188
   * - mean slack of the 200 paths, scaled capacitance
     - -5.5
     - +4.3
   * - mean slack of the 200 paths, platform values
     - -30.3
     - -20.6
   * - worst of the 200 paths, platform values
     - -45.7
     - -48.6
   * - of the 200 paths still failing, scaled capacitance
     - 165
     - 68
   * - hold after repair (margin 10 ps)
     - +3.8, RSZ-0064
     - +10.0
   * - resized, of which Vt swaps
     - 3,909, 3,688
     - 2,782, 2,637
   * - setup and hold buffers
     - 89 and 1,372
     - 81 and 1,232
   * - cells
     - 144,644
     - 144,492

With the platform values the rerun is worse at its worst endpoint, on the
paths from ``u_table_bridge/br_flush`` to the read data of
``u_mac_port/u_descriptor_fifo`` (-82.1 ps at ``r_data[14]``). They pass two
nets of over 16 fF and a fanout of 32, and the hold repair of the rerun put
new hold buffers on that read data. With the scaled capacitance the worst of
them reads -10.8 ps. On the signoff-3 database the same class of path read
-13.1 ps with the platform values, +52.6 ps with the scaled capacitance and
+56.5 ps extracted, so the platform values overstate them by about 70 ps,
and the scaled figure is the one to trust there. The hold buffers still
cost those paths about 60 ps.

A variant that scaled resistance as well and ran the slew repair on the
scaled values too inserted no slew buffers, ended setup repair at -16.3 ps
(35 endpoints) and hold at +10.0 ps with 950 hold buffers. It was set aside
for the clock error above and the slew risk.

Not checked
-----------

* The rerun was not detailed-routed or extracted, so its sign-off slack is
  not known. The figures above are estimates at global route.
* The scale was fitted on signoff-3 alone, with the same 200 paths that
  judge it. Other runs may need another value.
* Hold was judged only by the flow's own repair at both corners. Neither
  the rerun's hold at FF nor the shift mode was timed separately.
* The 14 ps that the tree-stage changes cost at global route in the trial
  on the signoff-2 placement were not traced.
* The layer of each long net between the centre and the lanes was not
  listed, since no such net lies on the 200 paths.

Spare cells: run spare-1
========================

Release 1.4 is release 1.3's database with 36 groups of spare cells on sites
that were fill, so that later fixes can be made in metal alone, and with a
delay cell ahead of each shift hold endpoint under 5 ps. Run spare-1 built it
with ``make spare`` (flow/spare.mk) on the kept build folder of run signoff-8,
whose release 1.3 database has SHA-1
``3b3f2bbd1eb4092acce05277a70848741e5bc8b1``, 8 threads, on 2026-12-28. The
start database's SHA-1 was the same after the step, and build/eco and
build/eco1 were only read.

How it was run
--------------

The rule ran in pieces, because its recipe changed during the run:

* The groups were placed at 02:00 UTC and routed from 02:18 to 02:43 with the
  committed scripts. The recipe that followed the route then stopped on a
  shell syntax error (a two-line route macro inside an ``if``), so the route
  became a rule of its own and the timing, access check and GDS ran again at
  03:17 from the routed database.
* A comment was then added to flow/scripts/spare_route.tcl, which changed the
  step's stamp, and a ``make spare-map`` started at 03:28 rebuilt the step
  from the start and emptied build/spare before it was stopped. ``make
  spare`` was then run once more at commit 7f6e8d4 on the placement of
  03:30, which gave the same groups and change record as the first. The
  figures below are from that last pass. The two routes of the same
  placement gave the same router counts in every iteration.

.. list-table::
   :header-rows: 1

   * - part
     - time (UTC)
     - minutes
   * - placement of the groups and delay cells
     - 03:28 to 03:30
     - 1.9
   * - route session (read, pin access, scan for cut wires, detailed route, fill, extraction)
     - 04:08 to 04:40
     - 31.5, of which the detailed route 25.1 at a peak of 41.6 GB
   * - timing, four sessions side by side
     - 04:40 to 04:43
     - 2.3
   * - spare pin access
     - 04:43 to 04:47
     - 4.2
   * - GDS
     - 04:47 to 04:48
     - 0.7

Groups and ties
---------------

Each group holds the plan's 29 LVT logic cells (four NAND2x1, four NOR2x1,
four INVx2, two each of AND4x1, OR4x1, AO21x1, OA211x2, AOI22x1, XOR2x2,
BUFx2 and SDFHx1, and one BUFx4f) and four TIELOx1. The constraints set no
fanout limit, so each tie cell takes at most 20 of the group's 73 inputs.
The grid has 11 columns and 3 bands over the core; a centre that falls on a
macro takes the nearest free sites beside it. Three more groups stand at the
centre of the cells of ingress, the payload buffer and burst control in the
north half, of the register port and table bridge, and of the MAC port.

::

    spare_apply: 1188 spare cells in 36 groups, 1374 fillers taken out
    spare_apply: 10435 registers, the farthest 34.5 um from a group (u_ingress/write_data\[102\]$_DFF_P_)
    spare_apply: 4 wires destroyed on 152 touched nets

.. list-table::
   :header-rows: 1

   * - cells added
     - per group
     - in all
     - area (um2)
   * - logic spares
     - 29
     - 1,044
     - 120.7
   * - tie cells
     - 4
     - 144
     - 6.3
   * - delay cells (BUFx2_ASAP7_75t_R)
     - 
     - 4
     - 0.3

Every group's cells lie within 2.0 to 4.1 um of its centre (build/spare/patch/groups.tsv).
The spares take 127.0 um2, 0.70% of the 18,195.4 um2 of standard cells
without fill (doc/generated/spare_totals.rst), and leak 1.335 uW at the
typical corner against the block's 431.5 uW, 0.31% (``make
spare-leakage``, scripts/spare_leakage.tcl, with the inputs held low by
their ties).

Delay cells
-----------

Release 1.3 kept 3.5 ps of hold at FF in shift mode on its ports, short of
the 5 ps that its ECO aimed at, and threshold swaps could not close it. The
step reads ECO 1's timing of its start database, which used the same script
and settings, and puts a ``BUFx2_ASAP7_75t_R`` beside each endpoint under 5
ps, ahead of that pin alone:

::

    spare_apply: delay cell g_lane\[1\].u_lane/u_cordic/hold_delay_0 ahead of g_lane[1].u_lane/u_cordic/g_pair[2].y[2]$_DFF_P_/SI (4.0 ps)
    spare_apply: delay cell u_ingress/hold_delay_1 ahead of u_ingress/north_data[113]$_DFF_P_/D (4.8 ps)
    spare_apply: delay cell u_ingress/hold_delay_2 ahead of u_ingress/north_data[1]$_DFF_P_/SI (3.5 ps)
    spare_apply: delay cell u_ingress/hold_delay_3 ahead of u_ingress/north_data[6]$_DFF_P_/SI (4.3 ps)

Three of them are the first stage of a chain, fed from its ``scan_in``
port; the fourth is a north data input.

Route in one session
--------------------

ECO 1's route stops in its first session on DRT-1231 at
``u_slope_fit/u_product/total_pair[97]$_DFF_P_/D``, a pin that it did not
touch. A router session cuts a wire where it leaves a worker's box, and the
database keeps the cut as a vertex on that gcell line. On 64 nets of release
1.2's and release 1.3's databases such a vertex lies on an M2 pin a few
nanometres from the pin's only access point, which is on the other side of
the line (for ``total_next[97]`` the cut is at x = 228.570 um, 401 gcells of
570 nm, and the access point at 228.573 um). A later session draws its
workers on the same grid. From its third iteration it reworks nets that
already carry wires, and a worker whose box ends on such a line meets the
wire on the pin but not the access point, and stops. The router's internals
were not read, so the last step is inferred from the logs and the database.

The spare step's route (flow/scripts/spare_route.tcl) therefore finds every
net whose wire has a vertex on a gcell line inside one of its pins, with more
of the wire on the same pin off that line, and destroys its wires before the
detailed route, so the router routes those nets again from their pins. The
scan takes about 20 s. On ECO 1's patched database, the same route that
stopped in iteration 2 ran to 0 violations in one session with those 64 nets
destroyed (1,196, 342, 306, 12 and 0 violations by iteration, 42.2 GB peak).
Release 1.3's rule is left as it is, since its database must rebuild bit for
bit. The router cuts some of the rerouted nets on a pin again, so the scan
runs in every route session.

::

    spare_route: destroying the wires of 64 nets split on a pin at a gcell line
        Completing 100% with 778 violations.
        Completing 100% with 373 violations.
        Completing 100% with 361 violations.
        Completing 100% with 35 violations.
        Completing 100% with 0 violations.
    [INFO DRT-0267] cpu time = 02:52:39, elapsed time = 00:24:08, memory = 39716.21 (MB), peak = 41703.21 (MB)
    spare_route: 0 routing violations after 1 detailed route runs

Nets rerouted: the 152 nets whose pins changed (144 tie nets and the two
sides of each delay cell) and the 64 nets with a cut on a pin, 460 in all as
sign-off's frozen check counts them.

Timing
------

Each mode at each corner in a session of its own, before (ECO 1's timing of
release 1.3) and after the route, ps. No check missed after the route, so the
timing ECO's steps did not run.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - release 1.3
     - release 1.4
   * - func
     - SS
     - setup
     - +4.3
     - +4.3
   * - func
     - SS
     - hold
     - +16.3
     - +16.5
   * - func
     - FF
     - hold
     - +5.2
     - +5.0
   * - shift
     - SS
     - hold
     - +16.3
     - +16.5
   * - shift
     - FF
     - hold
     - +3.5
     - +5.0

Access to every spare pin
-------------------------

The step ends with the router's pin access on the whole block
(flow/scripts/spare_access.tcl), with each open spare output given a net of
its own for that session, since the router keeps access points only for
connected pins. It fails on a spare pin without an access point, or under a
routing obstruction, because the router judges one representative of each
unique instance and would pass a blockage over a single spare.

::

    spare_access: 3816 spare pins, 1044 of them open
    spare_access: 0 spare pins under an obstruction
    spare_access: 3816 of 3816 spare pins have an access point

It was seen to fail on scratch copies of a trial database with five groups:

* An obstruction on M1, V1 and M2 over ``spare_01_nand2_0``:
  ``spare_access: 12 spare pins lie under an obstruction, such as
  {spare_01_nand2_0/A under M1} ...``. The router's pin access alone found an
  access point on all 530 spare pins there.
* ``spare_14_nand2_1`` turned to R90 and ``spare_14_nor2_0`` moved onto
  another spare: ``spare_access: the router's pin access stopped
  (DRT-0073), pins without an access point: spare_14_nand2_1/B``.

Obstructions over all 35 AOI22x1 cells of the block left the router's access
points in place too, so the router's pin access does not read obstructions,
and the obstruction rule is what covers them. Wires of other nets over a
spare pin are not judged; a fix's route moves them if it must.

Trial and map
-------------

A trial database with groups 1, 14, 34, 35 and 36, placed with their ties
unrouted, passed ``signoff run signoff/bta_spare.toml --early``: lock,
placement, exceptions, constrained (19 of 19) and sdc. The spare flops'
clock pins are tied low, and the constrained check did not count them as
unclocked registers, so they keep their ties (design review, S2).

The spare map's script (``make spare-map``) failed as it must on two bad
inputs: with a reach of 1 um (``spare_map: FAIL group 01: no register of
clk_dsp, clk_mac, clk_cfg lies within 1 um``), and on a scratch database
where the clk_mac leaf buffers were renamed as delayed port branches
(``spare_map: FAIL group 36: clk_mac registers lie within 40 um (nearest 4.0
um), but no ungated, unscheduled clk_mac leaf net does (none at all)``).

Not done here
-------------

The step's own times inside a whole ``make signoff`` from an empty build
folder, which decide whether the three configurations fit in five and a half
hours, come from the record run, which was not made in this run. Adding this
run's parts to run signoff-8's stage times gives an estimate. The flow
stages and the timing ECO take 129 min, ECO 1's synthesis, patch, two route
sessions and timing steps 77 min, and the spare step about 41 min, of which
the route session is 31.5 min. The views take about 10 min for each
database, and a sign-off run 25 to 31 min. Routes run alone, and a sign-off
run cannot share the machine with a route (up to 27 GB against 41.6 GB of
47 GB), so the three sign-off runs and the three sets of views fill the gaps
of the chain where they can. That comes to about 310 min at run signoff-8's
speed, within the 330 min, and over it at run signoff-7's, whose flow
stages took 28 min longer.

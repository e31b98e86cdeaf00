Scan chain order: chains that start and end at their ports
==========================================================

Run scan-order is ``make place THREADS=4 FLOW_THREADS=4`` on the synthesis of
run signoff-3, with the new chain order and the ports of chain 14 moved to the
east edge. It stops at placement. The before figures are read from the placed
database of run signoff-3.

Cause
-----

The one hold miss of signoff-3 was the path from ``scan_in[2]`` through its
port buffer to the SI pin of ``g_lane[3].u_lane/operand_x[3]``, -6.4 ps at SS
in func and -12.6 ps at SS in shift. The port buffer drove the whole way into
lane 3 on one net::

     1   18.3783    0.0499    0.0254    0.2781 v port_buffer_scan_in_2/Y (BUFx4f_ASAP7_75t_L)
                    0.1023    0.0286    0.3067 v g_lane[3].u_lane/operand_x[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                       -0.0126   slack (VIOLATED)

The stitch cut each domain into slabs from west to east, one a chain, and
began each chain at the south-west flop of its slab. Every scan port stands
at the north end of the west edge (y 85 to 99 um), so chain ``k`` began
``k`` slabs east of its pin. The first link ran from 48 um (chain 15) to
460 um (chain 13), and the last link from 96 to 428 um. Chain 14 holds the
210 ``clk_mac`` flops, which are all placed at the east edge, so no order
could bring it near a west pin. Why the hold repair at global route left the
``scan_in[2]`` path short was not traced. A port net this long is timed
there on an estimate of its wire, and a short one leaves the repair only cell
delays to settle.

Fix
---

flow/scripts/scan_stitch.tcl now takes the two free flops of the domain
nearest ``scan_in[i]`` and ``scan_out[i]`` as the head and tail of chain
``i``. It cuts the rest of the domain into wedges around the mean position
of the domain's scan pins, with flop counts that differ by one at most, and
gives them to the chains in the order of their pins along the edge. A chain
runs out along the half of its wedge on the ``scan_in`` side and back along
the other half, in serpentine rings. The numbering (0 to 13 on ``clk_dsp``,
14 on ``clk_mac``, 15 on ``clk_cfg``) and the rule that no chain ends on a
synchronizer stage are kept. flow/scripts/floorplan.tcl places
``scan_in[14]`` and ``scan_out[14]`` at the south end of the east pins,
beside the MAC port, and scripts/check_floorplan.tcl expects them there.

Chain ends
----------

Distances are from the port pin to the centre of the first or last flop
(Manhattan), and wire is the sum of the half-perimeters of the nets between
them, port buffer included where one exists. Both databases are placed, not
routed. scripts/scan_ends.tcl prints the figures::

    SCAN_ENDS_ODB=build/flow/results/asap7/bta/base/3_place.odb openroad -exit -no_init scripts/scan_ends.tcl

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - in, signoff-3 (um)
     - in wire, signoff-3 (um)
     - out, signoff-3 (um)
     - out wire, signoff-3 (um)
     - in, scan-order (um)
     - in wire, scan-order (um)
     - out, scan-order (um)
     - out wire, scan-order (um)
   * - 0
     - clk_dsp
     - 92.6
     - 92.6
     - 96.8
     - 97.7
     - 17.6
     - 17.6
     - 20.1
     - 26.8
   * - 1
     - clk_dsp
     - 152.4
     - 152.4
     - 136.4
     - 151.9
     - 20.2
     - 20.2
     - 21.9
     - 25.2
   * - 2
     - clk_dsp
     - 143.7
     - 143.7
     - 201.9
     - 208.9
     - 19.1
     - 19.1
     - 24.6
     - 28.7
   * - 3
     - clk_dsp
     - 210.1
     - 210.1
     - 144.6
     - 145.0
     - 23.2
     - 23.2
     - 23.5
     - 26.0
   * - 4
     - clk_dsp
     - 226.7
     - 226.7
     - 162.8
     - 164.8
     - 26.7
     - 26.7
     - 25.4
     - 30.1
   * - 5
     - clk_dsp
     - 253.7
     - 253.7
     - 195.3
     - 196.9
     - 28.5
     - 28.5
     - 25.9
     - 30.9
   * - 6
     - clk_dsp
     - 278.7
     - 278.7
     - 286.4
     - 286.9
     - 28.5
     - 28.5
     - 25.9
     - 28.6
   * - 7
     - clk_dsp
     - 287.0
     - 287.0
     - 316.9
     - 317.7
     - 32.8
     - 32.8
     - 26.7
     - 32.2
   * - 8
     - clk_dsp
     - 326.1
     - 326.1
     - 267.8
     - 273.9
     - 32.9
     - 32.9
     - 26.5
     - 29.4
   * - 9
     - clk_dsp
     - 342.9
     - 342.9
     - 287.4
     - 291.1
     - 31.7
     - 31.7
     - 27.4
     - 31.2
   * - 10
     - clk_dsp
     - 367.1
     - 367.1
     - 384.4
     - 384.7
     - 33.3
     - 33.3
     - 27.4
     - 27.9
   * - 11
     - clk_dsp
     - 350.0
     - 350.0
     - 350.0
     - 350.0
     - 33.3
     - 33.3
     - 26.7
     - 27.9
   * - 12
     - clk_dsp
     - 423.6
     - 423.6
     - 381.9
     - 381.9
     - 32.5
     - 32.5
     - 27.4
     - 27.9
   * - 13
     - clk_dsp
     - 459.6
     - 459.6
     - 427.1
     - 427.1
     - 32.1
     - 32.1
     - 26.8
     - 30.3
   * - 14
     - clk_mac
     - 380.2
     - 380.2
     - 428.1
     - 430.0
     - 10.8
     - 10.8
     - 12.7
     - 12.8
   * - 15
     - clk_cfg
     - 48.2
     - 48.2
     - 131.3
     - 133.5
     - 30.3
     - 30.3
     - 23.5
     - 26.5

Every first link is now 11 to 34 um long and every last link 13 to 33 um
(wire 13 to 33 um), against 48 to 460 um and 96 to 428 um before. The heads
and tails of the ``clk_dsp`` chains are the flops of that domain nearest the
west pins, and they stand 18 to 33 um away. Lengths are unchanged (675 or
676 flops on ``clk_dsp``, 210 and 195). The links between flops add up to
23,852 um of wire, against 20,745 um with the slab order, because each chain
now goes out and back.

::

    scan_stitch: chain  2 clk_dsp    676 flops,  1546.1 um between flops, first u_ingress/north_data\[2\]$_DFF_P_ 20.5 um from scan_in, ...
    scan_stitch: chain 14 clk_mac    210 flops,   404.1 um between flops, first u_mac_port/u_result_fifo/r_data\[17\]$_SDFFE_PP0P_ 11.0 um from scan_in, ...
    scan_stitch: 9861 scan flops on 16 chains, 23852 um between flops, 9877 tie cells removed

Placement ended at -29.9 ps of setup slack and -2.43 ns of total slack after
its repair (-74.0 ps before it), against -32.9 ps and -2.65 ns in signoff-3.
The scan nets are stitched after global placement and carry no functional
path, so this difference is not credited to the new order.

``make check-floorplan`` passed all 92 checks on the new placement, and the
pin check failed as expected on the signoff-3 placement, whose
``scan_in[14]`` and ``scan_out[14]`` stand on the west edge. ``signoff run
--early`` on the placed database passed (constrained, sdc and exceptions).

Not checked
-----------

The run stops at placement, so the hold slack of the scan ports after the
tree and routing is not measured. Whether the hold repair now settles every
port path is left to the next whole run. The ``ci-signoff`` groups of
``make test`` were not run, since no RTL, testbench or constraint changed.

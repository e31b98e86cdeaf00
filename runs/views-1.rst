Hand-off views of the signoff-3 database
========================================

Run views-1 is ``make -j3 views`` with the scripts of commit 4ba7714, on a
copy of the routed run signoff-3. The build folder was copied with its stage
stamps, so no flow stage was run again, and every view comes from
signoff-3's final database and GDS. The figures below are those of that
database.

Models against the netlist
--------------------------

The first models came straight from ``write_timing_model``, written from the
functional SDC without ``set_driving_cell``. Against the netlist with its
SPEF, the slow model gave input slacks 7 to 35 ps better than the
netlist's, and output times up to 14 ps early. Timing the netlist without
derates gave the model's input and latency figures exactly, so
``write_timing_model`` leaves out ``set_timing_derate``. The outputs were then still 11.5 ps late at every
port of a group, because the SDC's 4 fF output load had gone into the
model's tables as well as onto the port.

The model's SDC now leaves out the loads too, and every arc is moved by the
derates' share, measured on the same port in the session that writes the
model. The model then carries the 5% OCV and the 10% SRAM derate, and a top
must not derate it again.

One trial gave every north input of the model the same setup slack of
502.0 ps. That session had read the macros' Liberty first, which is in ns,
so the SDC's times were taken as ns. The check now reads a Liberty in ps
first, and the integration notes tell the integrator to do the same.

Largest difference of the model from the netlist by port group, in ps, at
SS (model minus netlist, a slack or a latency):

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - first model
     - final model
   * - north
     - input setup
     - +23.1
     - 0.00
   * - north
     - input hold
     - +22.5
     - 0.00
   * - south
     - output, latest
     - +13.7
     - +2.32
   * - east
     - input setup
     - +35.5
     - 0.00
   * - east
     - output, latest
     - +7.5
     - +1.39
   * - west
     - input setup
     - +34.7
     - 0.00
   * - west
     - output, latest
     - +6.9
     - +1.45
   * - scan inputs
     - input setup
     - +27.5
     - 0.00
   * - clocks
     - latency of the port registers, latest
     - -13.8
     - 0.00
   * - clocks
     - latency of the port registers, earliest
     - +9.2
     - 0.00

The input and latency figures agree by construction, since the arcs are
moved by a share measured on the same ports. The outputs pass through the
model's load tables and are an independent comparison. The whole table by
corner is build/views/check/differences.tsv, and at FF the largest judged
difference is +2.14 ps (``ifft_data[80]``, latest clock-to-output).

Not judged
----------

These are reported by the check and not judged, for the reasons given:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - reason
   * - earliest clock-to-output
     - up to +118.4 (``cfg_ack``)
     - up to +61.8 (``cfg_ack``)
     - a model arc has one delay table, from the latest path
   * - reset pins, setup
     - +94.5 (``rst_cfg_n``)
     - +64.4 (``rst_cfg_n``)
     - ``set_max_delay -ignore_clock_latency`` has no Liberty form
   * - scan outputs, latest
     - +19.1 (``scan_out[8]``)
     - +19.4 (``scan_out[8]``)
     - the tables miss the long wire to the pin, no data in this mode

The scan outputs carry 32 fF of pin capacitance in the model, and their
tables start at 11.5 fF. At 11.5 fF the gap grew to 54 ps, while the other
outputs stayed within 5.8 ps, so the model's tables are flatter than the
netlist's. A long wire between each chain's last flop and its pin would do
this, and was not looked for.

Other views
-----------

bta.lef has the outline (402.74 x 103.685 um), every signal pin on M4 or M5
at its place, 19 VDD and 19 VSS pins on the M9 straps, and obstructions on
M1 to M9. ``write_abstract_lef -bloat_occupied_layers`` obstructs M9 over the
whole block, across the supply pins, so the M9 obstruction is rewritten to
cover only the gaps between the straps, 1.0 um from each. The abstract also
obstructs the threshold-voltage implant layers, as written.

bta_func.sdc holds 58 commands and bta_shift.sdc 26, each under the comment
of its source line. The check reads both on the netlist without the
constraints' helpers, and all 226 and 128 names in them are found. With one
reference pin misspelt, the func session stopped (STA-0130) and the check
failed. Each port budget refers to the register nearest the mean
arrival at both corners, as the constraints' helper chose it with both SPEF
files read. bta.v equals the flow's 6_final.v byte for byte, and bta_physical.v adds
the 172,681 fill, decap and tap cells and the supply pins.

``make -j3 views`` took 7 min 44 s, the check included. The LEF and both
models equal those of the run before it byte for byte, and
``signoff run --only rebuilt`` passed the three committed views (views/)
against them.

Faults
------

Each own check was run by hand on a copy of the project (a clone) and of
the build (copied with its dates), once clean and once with its fault
planted. ORFS was replaced on make's command line by a command that fails,
so that a stage that make wanted to redo would have shown. None was redone.

.. list-table::
   :header-rows: 1

   * - fault
     - clean copy
     - planted
   * - reset_x_gray_pointer
     - CHECK reset_x PASS 0 unknown samples
     - CHECK reset_x FAIL 1239 unknown samples (``mac_desc_ready is x``)
   * - slvt_share
     - CHECK slvt_cell_share PASS 25.00%
     - CHECK slvt_cell_share FAIL 39.96% (21,644 cells swapped)
   * - macro_clock
     - every clock report line PASS
     - CHECK clock_schedule FAIL ..., 1 without a clock, and clock_insertion
       FAIL with one clock pin without a rising edge in each mode
   * - scan_break
     - CHECK scan_shift PASS 16 chains, 9861 stages
     - CHECK scan_shift FAIL 45 wrong bits over 16 chains
   * - shifted_arc
     - CHECK views PASS largest difference 2.32 ps
     - fft_sob input_setup differs by -20.0 ps, CHECK views FAIL

The first trial of slvt_share stopped on a dont-touch port clock buffer
(ODB-0368), and the script now passes over dont-touch cells. The view rules
first depended on their scripts by date, so a cloned project rebuilt every
view. They now use a content stamp like the flow stages.

``signoff run signoff/bta.toml --only faults -j 3`` on the same build passed
all five faults in 631 s::

    PASS  faults       5 of 5 items passed, 631 s
            note: the project is over 3 GB, so its copies lack 34 built files of over 1 MB; a fault's needs = [paths] adds some

That run used the check before the SDC files were read back. The shifted
arc was run again by hand on the final check and failed as before.

Not checked
-----------

The views were not read by a top or by another tool. No model of shift mode
is written. The LEF was read only by the check's OpenROAD session, and its
obstructions were not tried against a top's router.

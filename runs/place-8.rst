Setup repair at placement
=========================

Run place-8 is ``make place`` from an empty build folder at commit a1142af,
with 8 flow threads. The RTL is the frozen one, and the placement before the
repair equals that of the second attempt of signoff-1 and of signoff-2 to the
last figure (-183.7 ps, TNS -14,517 ps), so the placer repeats at a pinned
thread count.

Cause
-----

The worst placed path started at an x1 scan flop in a lane's first CORDIC
stage. The scan swap gives every flop the x1 drive, and synthesis keeps
``SDF*`` off its cell list, so nothing sized the flops before the clock
tree::

    g_lane[2].u_lane/u_cordic/x_stage[0][11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)  22.5 fF  290.1 ps slew  165.2 ps
    ...
    g_lane[2].u_lane/u_cordic/y_stage[1][18]$_DFF_P_/D   required 831.0  arrival 1014.6  slack -183.7

Fix
---

flow/scripts/place_timing.tcl now sets the dont-use list again without
``SDF*`` and runs ``repair_timing -setup -repair_tns 10 -max_iterations 400``
before the placed report, then legalizes. The repair took 9 minutes, resized
2,766 cells (83 up in size, 2,683 to a faster threshold voltage), inserted 13
buffers and swapped pins on 41. Legalization moved cells by 1 um at most.
The faster Vt swaps are taken back by slack before the final report
(flow/scripts/vt_recover.tcl).

.. list-table::
   :header-rows: 1

   * - placed, SS, func
     - before repair
     - after repair
   * - worst setup slack (ps)
     - -183.7
     - -28.2
   * - total negative slack (ns)
     - -14.5
     - -1.9
   * - failing endpoints
     - 530
     - 218

Failing endpoints after the repair, by module (lanes together)::

    u_slope_fit/u_beat            15   -28.2
    g_lane/u_cordic              133   -27.2
    u_slope_fit/u_product         30   -25.8
    u_slope_fit/u_unwrap/u_step    4   -24.6
    u_slope_fit/u_squares         15   -14.8
    u_slope_fit/u_unwrap          21   -14.2

The placed slack meets the aim of -44 ps. In a trial on the same placement,
800 iterations with the hold repair as well reached -22.8 ps in 16 minutes,
so the bound of 400 gives up about 5 ps to keep the stage short. Density by
region is unchanged from place-6 within 0.2 points (doc/images/place.png).

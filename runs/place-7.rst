Scan flop sizes at the floorplan
================================

Run place-7 asked whether the scan flops, once free to grow before placement,
would bring the placed slack toward the aim of -44 ps. The flow of commit
edc8995 was changed in a scratch checkout so that only synthesis kept
``SDF*`` on its dont-use list, and synthesis, floorplan and placement were
run with 4 threads.

The setup repair of the floorplan stage found nothing to repair on the
unplaced netlist (15 s), so every scan flop stayed at x1. Placement came
out at -154.6 ps (TNS -18.8 ns), on the slope products::

    u_slope_fit/u_product/partial[53]$_DFF_P_/D   required 832.59   actual 987.23   slack -154.65

This is within the spread seen between placements of the same RTL (-80.0 ps
in place-6 with 10 threads, -183.7 ps in the second attempt of signoff-1),
and not a gain. The change was not adopted. The scan flops are sized by the
repairs from the clock tree on (runs/cts-3).

Placement of the frozen RTL
===========================

Run place-6 is the placement stage of the whole run of commit 831fc20, the
RTL freeze, made by ``make signoff`` from a clean checkout with 10 flow
threads. Against place-5 the RTL registers the commit busy flag before its
crossing, maps the unwrap's beat step and its carried gap and magnitude sums
as modules of their own, and forms each slope product from two narrower
arrays.

.. list-table::
   :header-rows: 1

   * - item
     - place-5
     - place-6
   * - standard cells at synthesis
     - 130,770
     - 131,238
   * - die (um)
     - 399.673 x 102.918
     - 399.980 x 102.995
   * - core (um)
     - 395.604 x 98.550
     - 395.928 x 98.820
   * - WNS at SS, ideal clocks, no setup repair (ps)
     - -136.3
     - -80.0
   * - TNS (ns)
     - -11.4
     - -9.6
   * - scan chains
     - 14 x 674/675, 210, 195
     - 14 x 679/680, 210, 195

Worst groups of endpoints (module, failing endpoints, worst slack in ps)::

    u_slope_fit/u_product    80  -80.0
    g_lane                  310  -68.1
    u_slope_fit/u_beat       10  -38.9
    u_slope_fit/u_unwrap     22  -22.8
    u_slope_fit/u_squares    35  -17.7

The unwrap left the top of the list (-136.3 to -22.8 ps). The slope products
still end in ripple-carry chains (``product_u_high[32]``, 27 cells deep),
since the five-operand sums in the same module set its mapping depth, and
the CORDIC stages of the lanes miss by up to 68 ps. The aim of -44 ps at
placement is missed by 36 ps, and the setup repair after the clock tree
takes it from here.

Density by region stays between 50 and 56% in the lanes and the centre
column, with the east end of lane 7 and the north-west corner of lane 0
lower (39% and 31%), where the pin rows and the MAC port leave room.

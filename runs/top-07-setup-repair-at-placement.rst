top-07: setup repair at placement, channels under 12 um
=======================================================

top-05 left the top 52.6 ps short at placement, on the merge's four-of-eight select into the result
and skid registers (about 550 ps of logic and 150 ps of wire to the east edge) and on one dispatch
path (-25 ps). Both cross the band on wires that only placement shows, and the place stage repaired
design rules only. It now runs ``repair_timing -setup`` where the level asks for it
(``PLACE_REPAIR_TIMING``, 1 at the top and 0 in the lane, which waits for its clock tree).

The same run takes the channel setting from 12.0 to 11.9 um. top-05's channels measured 12.024 um
on four of six gaps, because ``place_macro`` snaps each lane by up to 0.036 um after the channel is
rounded down to the site.

Run with ``make LEVEL=mariestad_hj OUT=build/topfix/top7 BLOCK_VIEWS=build/topfix/lane_views
THREADS=6 place``, on the same lane views as top-05 (from the placed lane). From
``reports/placed.txt``::

    die 788.184 x 225.720 um, core 786.024 x 223.560 um
    cells 50232 without 7180 taps, cell area 9619.2 um2 with taps, SRAM area 106380.3 um2
    threshold voltage: LVT 44651, RVT 5456, SLVT 125 (SLVT 0.2% of cells)
    wns max -13.43
    tns max -13.43

.. list-table::
   :header-rows: 1

   * - figure
     - top-05
     - top-07
   * - WNS (ps)
     - -52.6
     - -13.4
   * - TNS (ps)
     - -2,071.9
     - -13.4
   * - channels (um)
     - 11.880 to 12.024
     - 11.880
   * - standard cells
     - 50,239
     - 50,232

The one path left is the core reset register into the first stage of the configuration
crossing's synchronizer in node 0, bounded by ``set_max_delay 938``: ``core_rst`` sits near the
south middle of the die and node 0 in the west column. A copy of the reset register beside node 0
would remove it; that was not run. ``scripts/check_floorplan.py --level mariestad_hj`` passes on
this database (lanes, channels, pins, layer settings, SLVT 0.2%); routed layers were not checked,
since the top is not routed. Clock tree, hold and routing of the top were not run on this placement.

top-05: ingress reset copy between its pins
===========================================

This run is top-04 with ``ingress_rst`` held during global placement halfway between ``rst_n`` and
``in_tready``, on the band's south edge, so that neither of its two paths takes the whole distance.
From ``reports/placed.txt``, with ``scan_en`` held at 0::

    cells 50239 without 7180 taps, cell area 9622.0 um2 with taps, SRAM area 106380.3 um2
    threshold voltage: LVT 44774, RVT 5451, SLVT 14 (SLVT 0.0% of cells)
    wns max -52.64
    tns max -2071.92

.. list-table::
   :header-rows: 1

   * - area
     - top-01 (ps)
     - top-04 (ps)
     - top-05 (ps)
   * - sketch loop
     - +85
     - +149.6
     - +134.3
   * - into the dispatch
     - -6.4
     - -28.0
     - -24.9
   * - ``out_tready`` to gate enables
     - -65
     - +79.9
     - +79.8
   * - merge to ``out_tdata``
     - -108
     - +84.3
     - +73.6
   * - ``out_tvalid``
     - -225
     - +89.6
     - +89.0
   * - ``in_tready``
     - -244
     - -97.0
     - +131.1
   * - lane scan ports
     -
     - +22.0
     - +10.7
   * - top scan ports
     - -462
     - +318
     - +317
   * - merge select into the result and skid registers
     -
     - -73.0
     - -52.6

Every port path now passes. The worst path is the merge's select, from a queue's ``head_result``
through the lane count and the slot decode to the result flop, with 150 ps of wire at the end::

    79.4   v u_merge.g_lane[4].u_queue.head_result$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   683.6   v _51903_/Y (NAND2x1_ASAP7_75t_L)
   900.1   v place13496/Y (BUFx6f_ASAP7_75t_L)
   -52.6   slack (VIOLATED)

The next step is in the merge's RTL or a timing repair in the flow, neither of which this run
has. The dispatch misses by 25 ps into ``run_full``. Not run: the clock tree, hold, routing and
sign-off.

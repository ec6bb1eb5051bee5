top-04: port changes of top-03 without the fences
=================================================

This run placed the design as in top-02, with the result and skid flops held beside their east
pins and no fences, and kept the three port changes of top-03: ``in_tready`` and ``out_tvalid`` at
the south ends of their edges, a ``BUFx6f`` on every port, and SLVT on the 14 handshake gates.
Global placement ended at -32.9 ps, against -60.1 ps in top-02. From ``reports/placed.txt``::

    cells 50154 without 7180 taps, cell area 9605.0 um2 with taps, SRAM area 106380.3 um2
    threshold voltage: LVT 44689, RVT 5451, SLVT 14 (SLVT 0.0% of cells)
    wns max -97.04
    tns max -11330.52

.. list-table::
   :header-rows: 1

   * - area
     - top-02 (ps)
     - top-04 (ps)
   * - sketch loop
     - +127.3
     - +149.6
   * - into the dispatch
     - -27.8
     - -28.0
   * - ``out_tready`` to gate enables
     - +40.3
     - +79.9
   * - merge to ``out_tdata``
     - +94.7
     - +84.3
   * - ``out_tvalid``
     - -22.6
     - +89.6
   * - ``in_tready``
     - -68.4
     - -97.0
   * - lane scan ports
     - -156.5
     - +34.9 in, +22.0 out
   * - into the merge (select to skid)
     - -39.2
     - -73.0
   * - top scan ports
     - +319
     - +318

``in_tready`` is now the worst path. The placer put ``ingress_rst`` beside ``rst_n``, where its
input has 318 ps to spare, and 400 um from ``in_tready``::

    83.7   v ingress_rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   333.4   v place18230/Y (BUFx5_ASAP7_75t_L)
   522.1   v place18229/Y (BUFx3_ASAP7_75t_L)
   587.0   v in_tready (out)
   -97.0   slack (VIOLATED)

The next run holds ``ingress_rst`` halfway between the two pins during global placement. The merge
path runs from a queue's ``head_result`` flag through the lane count, the slot decode and the
four-of-eight multiplexer (about 550 ps of logic) and then 150 ps of wire to the skid flop on the
east edge. That is a matter for the merge's RTL or for repair in the flow, and neither is done here.
The worst dispatch path, into the mid-band credit register ``credit_mid``, is also left. Not run:
the clock tree, hold, routing and sign-off.

top-02: reset copies, chain ends at their ports, result register at the pins
===========================================================================

This run took the fixes of top-01 that need no fences. The RTL now keeps three copies of the core
reset register (``core_rst``, ``ingress_rst`` and a new ``result_rst``), each with a keep
attribute, because Yosys merges equal registers unless every copy carries one. ``out_tvalid`` is
masked with ``result_rst`` at the top, and the merge exports its raw valid. The twelve testbench
runs passed on this RTL. The columns were widened from 32 to 62 um (west) and 36 um (east), from the
unit areas of top-01: about 2,100 um2 of sketch, 1,600 um2 of ingress, classify and dispatch, and
3,800 um2 of merge.

The functional constraints now hold every ``SE`` pin at 0 besides the port, so the flow's reports
time ``func`` as sign-off does, and the chain stage frees those pins while it runs
``repair_design``, which buffers the enable net. The top's chains start and end at the flops
nearest to their ports, and the ports of ring_clk chains (lane chain 3 and top chain 47) are
budgeted against ``ring_clk``. The result and skid flops were held beside their east pins during
global placement. Run with ``make LEVEL=mariestad_hj place`` at 8 threads.

From ``reports/placed.txt``, with ``scan_en`` held at 0::

    cells 50290 without 7180 taps, cell area 9586.6 um2 with taps, SRAM area 106380.3 um2
    threshold voltage: LVT 44737, RVT 5545, SLVT 8 (SLVT 0.0% of cells)
    wns max -156.53
    tns max -3571.50

.. list-table::
   :header-rows: 1

   * - area
     - top-01 (ps)
     - top-02 (ps)
     - cause in top-02
   * - classify to dispatch
     - -6.4
     - -27.8
     - 17 levels from ``spare_valid`` to ``cold_credits``, spread over the band
   * - ``out_tready`` to gate enables
     - -65
     - +40.3
     - met
   * - merge to ``out_tdata``
     - -108
     - +94.7
     - met
   * - ``out_tvalid``
     - -225
     - -22.6
     - ``result_rst`` three buffers from the pin at the far end of the east edge
   * - ``in_tready``
     - -244
     - -68.4
     - ``ingress_rst`` 250 ps of wire from the pin at the far end of the west edge
   * - top scan ports
     - -462
     - +319
     - met
   * - lane scan ports
     -
     - -156.5
     - a ``BUFx2`` port buffer drives 200 um to the north lanes' ``scan_in``
   * - into the merge
     -
     - -39.2
     - select to the skid register, queues still under lanes 2 and 3

The chains now run 1,900 to 5,600 um from port to port, with heads and tails within 6 um of the
south-east corner. Holding the result register alone did not move the rest: the merge's queues
stayed at x 488 to 667 um and the sketch stayed in the band, 110 x 24 um. Each lane's ``scan_en``
pin has 5,228 fF in the lane's view, so the top's drivers of those pins break the capacitance
limit (BUFx24, 1,475 fF) and show 4.9 ns of slew. That load is inside the lane and needs a buffer
there.

The next run fences the units and moves ``in_tready`` and ``out_tvalid`` to the ends of their edges
nearest to ``rst_n``, with stronger port buffers. Not run: the clock tree, hold, routing and
sign-off.

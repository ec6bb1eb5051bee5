top-03: fences for the front, the sketch and the merge
=====================================================

This run fenced the units into the columns during global placement. Each unit was its registers
and clock gates, found by name, with the logic that feeds only them. The front (ingress, classify
and dispatch) stood in the west column up to the band's north edge, the sketch in a 62.1 x 73.4 um
box above it, and the merge in the east column, each sized for 45% of cell area. The band
registers, the transport registers and the reset copies were left free. The fences were taken off
after global placement, so that repair and legalization work as before. Besides the fences,
``in_tready`` and ``out_tvalid`` moved to the south ends of their edges, nearest to ``rst_n``, every
port got a ``BUFx6f`` buffer, and the 14 gates on the handshake paths were swapped to SLVT.

The first attempt stopped in global placement::

    [INFO GPL-0015] Region area:                  8040.112 um^2
    [INFO GPL-0017] Fixed instances area:         5865.009 um^2
    [INFO GPL-0019] Utilization:                   201.782 %
    [ERROR GPL-0301] Utilization 201.782 % exceeds 100%.

The placer counts every hard placement blockage against each fence, wherever it lies, and the six
channel blockages between the lanes make exactly 5,865 um2. The channels have no rows either, so the
blockages were lifted while global placement ran and put back after it.

The units then landed where the plan puts them: the sketch at x 7 to 54 and y 149 to 210 um, the
front at x 4 to 72, the merge's queues at x 706 to 779. Timing got worse, from ``reports/placed.txt``
and per area with ``scan_en`` held at 0::

    wns max -305.24
    tns max -120388.42

.. list-table::
   :header-rows: 1

   * - area
     - top-02 (ps)
     - top-03 (ps)
   * - sketch loop
     - +127.3
     - -111.4
   * - classify to dispatch
     - -27.8
     - -60.6
   * - into the merge (select to skid)
     - -39.2
     - -288.9
   * - ``out_tready`` to gate enables
     - +40.3
     - -19.6
   * - merge to ``out_tdata``
     - +94.7
     - -36.8
   * - ``out_tvalid``
     - -22.6
     - -177.2
   * - ``in_tready``
     - -68.4
     - +76.5
   * - lane scan ports
     - -156.5
     - +45.6
   * - top scan ports
     - +319
     - +284

Three causes stand out. The east fence kept out every cell that no unit owned, and the port
buffers and the ``out_tvalid`` gate were among them, so ``output938`` drove 40 fF of wire to its
pin (115 ps, 349 ps of slew). In a 36 um column the four-of-eight select gathers each result bit
from eight queues stacked over 223 um, where in top-02 the queues formed a compact block in the
band. The sketch box, filled to 57% with the placer's padding, stretched the loop from the key
register to ``below_level`` by 240 ps. The pins, port buffers and SLVT gates did what they were
meant to: ``in_tready`` and the lane scan ports now pass.

The fences were dropped for the next run, which keeps these three changes on the placement of
top-02. A fence for the merge needs its port buffers in the unit and a wider, shorter box, and the
sketch needs a lower fill. Not run: the clock tree, hold, routing and sign-off.

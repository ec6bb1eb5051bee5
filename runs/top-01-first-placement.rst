top-01: first placement of the top
==================================

The top was synthesized with the eight lanes as black boxes and placed with
``make LEVEL=mariestad_hj place`` (8 threads, about 15 minutes) on the first floorplan: a die of
754.5 x 225.7 um, lanes 0 to 3 north (R0) and 7 to 4 south (MX) of a 60.5 um band, channels of
12 um kept free of cells, and columns of 32 um at both ends. The lanes are timed by views written
from the placed lane of lane-01, so every lane figure rests on placement estimates with ideal clocks.

Synthesis gave 43,388 cells at the top (15,288 flops, 173 clock gates), which with eight lanes of
17,717 makes 185,124 cells against the 185,000 planned. ``HOT_KEYS`` stays at 8.

The flow's own report reads -3,000 ps, because the flow leaves ``scan_en`` free so that repair buffers
its 15,369 loads, and repair built a chain of 30 buffers. With ``scan_en`` held at 0, as sign-off
holds it in ``func``, the placed top misses by 462 ps:

.. list-table::
   :header-rows: 1

   * - area
     - worst slack (ps)
     - cause
   * - sketch loop
     - +85
     - met
   * - classify to dispatch
     - -6.4
     - core reset tree into ``control_state``
   * - ingress
     - +66
     - met
   * - band into lanes
     - +15
     - met
   * - ``out_tready`` to merge gate enables
     - -65
     - port about 100 um from the merge
   * - merge to ``out_tdata``
     - -108
     - result register about 100 um from the east pins
   * - ``out_tvalid``
     - -225
     - core reset tree
   * - ``in_tready``
     - -244
     - Yosys merged the port's copy of the reset register into ``core_rst``
   * - top scan ports
     - -462
     - chain ends far from their ports, held to 469 ps in ``func``

The placer left both columns nearly empty: the front spread over the band's west 270 um and the
merge under lanes 2 and 3, and the sketch came out 133 x 29 um. The next run fences the merge into
the east column and the sketch into a square region, keeps the reset copies with a keep attribute,
and starts and ends the top's chains near their ports. A scratch global route on M2 to M7 ended
with no overflow.

Integration notes
=================

mariestad-hj is delivered as one hardened block per LPDDR5X channel, so a chip carries four copies
of ``mariestad_hj``. Each copy is a self-contained macro with its own ingress and result streams,
its own register ring and its own scan chains. This page gives what chip integration needs beyond
the port list in the interface description.

Views
-----

The flow writes the hand-off views of each level under ``build/``, and ``make signoff`` builds all
of them. At each level, ``make LEVEL=NAME views`` writes the LEF and Liberty views, from the final
database once it exists, and ``make LEVEL=NAME spef`` writes the SPEF files from the final database.
The final netlists and GDS come from the routing and final stages, which the README's table of
results says have run or not.

.. list-table::
   :header-rows: 1

   * - view
     - lane (``hj_lane``)
     - top (``mariestad_hj``)
   * - netlist
     - ``build/hj_lane/final.v``
     - ``build/mariestad_hj/final.v``
   * - LEF
     - ``build/hj_lane/views/hj_lane.lef``
     - ``build/mariestad_hj/views/mariestad_hj.lef``
   * - Liberty (slow, typical, fast)
     - ``build/hj_lane/views/hj_lane_{slow,typical,fast}.lib``
     - ``build/mariestad_hj/views/mariestad_hj_{slow,typical,fast}.lib``
   * - GDS
     - ``build/hj_lane/final.gds``
     - ``build/mariestad_hj/final.gds``
   * - SPEF
     - ``build/hj_lane/final_{slow,fast}.spef``
     - ``build/mariestad_hj/final_{slow,fast}.spef``
   * - SDC
     - ``constraints/hj_lane.{func,shift}.sdc``
     - ``constraints/mariestad_hj.{func,shift}.sdc``

Each Liberty view is written in an OpenROAD session of its own, with one corner loaded, from a
constraint file without a driving cell. Loading several corners in one session gives the fast view
the slow clock-to-output, which would hide hold misses at the level above. The SRAMs have a typical
view only, so the timing of paths through them, and their power, are estimates.

The top's Liberty views time the lanes by the lane's view of the same corner. Paths through a lane
are therefore in the top's model, including those to the ports that a lane drives
(``ring_out_data``, ``ring_out_frame`` and ``scan_out[31:0]``) and from the scan inputs that a lane
reads (``scan_in[31:0]``). Without a lane view the top's views are not written.

Each SPEF file is extracted from the final database in an OpenROAD session of its own, with the
vias' resistance of the platform. ASAP7 has one set of extraction rules, so the slow and fast files
hold the same parasitics.

The timing model's setup and hold checks at the inputs are single values, taken with an ideal
edge at the pin, and the model writer gives the pins no slew limit. So the Liberty views
written from a final database give each input a ``max_transition``: the cells' limit of 320 ps
less what the level's own wire from the pin adds to an edge of 320 ps at its loads
(``views/*.input_limits.txt`` of each level lists them; the lane's clock pin's is about 290 ps, its
others 311 to 320 ps). A level above that keeps to them keeps the cells below within their limit.
How much a slower edge than the model's would cost the first path inside is seen only in flat
timing.

Clocks and resets
-----------------

``clk`` (938 ps) and ``ring_clk`` (10 ns) are asynchronous. Every path between them inside the block
goes through a two-flop synchronizer or through a held register that such a synchronizer qualifies,
and the SDC bounds these paths with ``set_max_delay`` rather than cutting them. The chip needs no
phase relation between the two clocks. The reset lengths below, and the bounds in ring cycles in
the interface description, hold at the rated clocks.

``rst_n`` and ``ring_rst_n`` are synchronous to their own clocks and active low. Each is registered
at the pins, so the reset source must meet the 50% input budget of its clock. Hold ``rst_n`` low for
at least 64 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles. With a slower
clock on either side, each reset must also last at least three cycles of the other clock. Either
reset can be applied alone, and ``in_tready`` stays low after a core reset until the ring side has
sent the configuration again, within ten ring cycles after both resets have ended.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers, so the chip's own clock
tree must deliver ``clk`` to the block pin with the insertion delay that the Liberty view gives.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside budget
   * - ``in_*``
     - west
     - 420 ps in, 420 ps out (``in_tready``)
   * - ``out_*``
     - east
     - 610 ps in (``out_tready``), 610 ps out
   * - ``ring_*``
     - south
     - 5 ns each way against ``ring_clk``
   * - ``scan_*``
     - south
     - 5 ns in scan shift
   * - ``rst_n``, ``scan_en`` (functional)
     - south
     - 469 ps

The result stream's budget leaves ``out_tready`` only 300 ps inside the block. Drive it from a
register near the east edge.

Power
-----

The block's supply pins are its M9 straps. The grid below them is built for the package bumps at a
50 um pitch, one VDD and one VSS site in each, and the block's static drop is held to 2% at the top
and 1% inside each lane, within 3% in all. The sites lie on the straps, 12.5 um (VSS) and
37.5 um (VDD) into each 50 um column from the die's west edge, in five rows 50 um apart centred on the
die's height (y = 12.86 um to 212.86 um). A VDD pad in the last column would overhang the east edge,
so there are 80 VSS and 75 VDD sites. Metal 8 and metal 9 inside the block carry no signals.

Scan
----

The block has 48 scan chains of at most 1,500 flops each. Bits 31:0 of ``scan_in`` and ``scan_out``
belong to the lanes (four chains each, lane ``n`` on bits ``4n+3:4n``), and bits 47:32 to the top.
Chains invert, because the scan flops have only an inverted output. Shift at 100 MHz with
``scan_en`` high on both clocks. Clock gates take ``scan_en`` on their test enable.

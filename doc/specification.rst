mariestad-hj specification
==========================

mariestad-hj is the hash-join engine of a query accelerator that has four of them, one per
LPDDR5X channel. It joins a build relation and a probe relation of 64-bit tuples (32-bit key,
32-bit row ID) that arrive four to a beat on a 256-bit AXI4-Stream, and it returns matches and
spills four to a beat on a 512-bit AXI4-Stream. The core runs at 1,066 MHz (938 ps), one eighth
of the channel's 8,533 MT/s, so that ingress keeps up with one x32 channel.

Skew is the engine's main concern. A few heavy keys would make one lane the bottleneck of both
build and probe, so a sketch finds them first and the engine treats them apart. Heavy ("hot")
keys are stored in every lane and served by whichever lane is free. All other ("cold") keys are
hash-partitioned to one owner lane each.

The design is ASAP7, in two levels. The join lane ``hj_lane`` is hardened once and placed eight
times around the shared top logic of ``mariestad_hj``. What is seen at the ports of both levels is
given in the interface description (doc/interface.rst). This document gives the plan behind it.

Operation
---------

A join is three passes over the ingress port, each ended by ``in_tlast``.

1. **Sketch pass.** The build relation streams in once. The top takes its keys one per cycle into
   a space-saving sketch of ``SKETCH_ENTRIES`` counters. At the end of the pass the sketch freezes
   its heaviest keys as the hot set, and each hot key gets a run of entries in the hot table. The
   top then clears every lane's tables and sends each lane the run bases.
2. **Build pass.** The build relation streams in again. Each tuple is compared with the hot keys
   and hashed. A hot tuple is broadcast to all eight lanes, each of which appends it to the key's
   run in its own copy of the hot table. A cold tuple goes to its owner lane, which stores it in a
   bucket of four slots.
3. **Probe pass.** Each probe is compared with the hot keys and hashed, four per cycle. A cold
   probe crosses the crossbar to its owner lane, which reads the bucket's four slots in one cycle
   and returns one result for each slot whose key matches. A hot probe goes to any lane that has a
   hot credit, and that lane reads the key's run, one entry and one result per cycle. Cold lookups
   go on meanwhile, because the hot and cold tables are separate SRAMs.

Results travel back from the lanes to a merge in the east column, which packs up to four of them
into each result beat. Each pass ends with a beat that has ``out_tlast`` set, sent after every lane
has returned its end-of-pass marker.

Each lane looks up one probe per cycle, so the probe pass sustains four probes per cycle when no
lane gets more than its share. A build beat with ``h`` hot tuples and at most ``c`` cold tuples for
any one lane needs at least ``h + c`` cycles, because a hot tuple occupies the input of all eight
lanes.

Sketch, freeze and runs
-----------------------

The sketch has ``SKETCH_ENTRIES = 4 * HOT_KEYS`` entries of key, count and error. A key already in
the sketch increments its count. A new key replaces the entry with the smallest count (the
lowest-numbered among equals), inherits that count as its error, and counts one more. This is the
space-saving rule, so any key that occurs more than ``N / SKETCH_ENTRIES`` times in a pass of ``N``
keys is still in the sketch at the end, and for every entry ``count - error`` is a lower bound and
``count`` an upper bound of the key's true count.

The inherited error matters for a build sorted by key. With 4,000 tuples and 32 entries, a key of
200 copies is evicted and re-inserted many times if entries are ranked by count alone, and the
sketch ends full of keys seen once whose counts were inherited. Ranking by ``count - error`` puts
the heavy keys first: every key above 125 copies is kept, and its ``count - error`` is at least its
copies after its last insertion.

The sketch takes ``HOT_MIN`` from the core's copy when a sketch pass's first beat is taken and holds
it through the pass and its freeze. The core's copy takes each value from the ring side as it arrives, so a value
that arrives during a pass applies from the next sketch pass. At the freeze an entry qualifies if
``count - error`` reaches that ``HOT_MIN``. The qualifying entries are ranked by ``count - error``
and taken in that order, at most ``HOT_KEYS`` of them and only while the hot table has room. Each
hot key gets a run of ``min(count, 256 - base)`` entries, in rank order from base 0, so the run
holds every copy that the sketch could have counted, up to the size of the hot table. Build tuples
of a hot key beyond its run are returned as hot spills. So every key above the guarantee is held by
the sketch, and the heaviest of them become hot until the hot table is full.

The match-and-increment is a one-cycle loop, so that a key repeated on every cycle never stalls.
The 32-bit compare of the next key against every entry runs one stage ahead and is corrected for
the entry that the current key replaces. The loop itself keeps only the hit vector, the choice of
entry, the increment, and the bitmap of entries at the smallest count, from which a priority
encoder picks the entry to replace. The array is placed as a compact, roughly square block because
this loop crosses it.

``HOT_KEYS`` is the parameter that moves area most. It sets the sketch, the top's compare array
(four keys against every hot key in one stage) and the run pointers in every lane. It was planned at
16 and is accepted from 8 to 32. The first synthesis at 16 gave 69,324 cells at the top alone, most
of them in the sketch's 64 entries, which with eight lanes of about 19,200 made about 223,000 cells.
At 8 the same RTL gave 43,388 cells at the top and 17,717 in each lane, 185,124 in all, so
``HOT_KEYS`` is set to 8 and ``SKETCH_ENTRIES`` is 32. The guarantee is then ``N / 32``: a sketch
pass of 4,000 keys keeps every key of more than 125 copies.

Pipeline and cold-probe latency
-------------------------------

The requirement is at most 15 cycles from the ingress register to the result register, without
contention. The ingress register captures ``in_tdata`` on the handshake edge and the result
register drives ``out_tdata``, so the testbench measures this at the ports.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - 0
     - ingress register
     - west column
   * - 1
     - hot compare and hash
     - west column
   * - 2
     - dispatch, credit check, bus launch
     - west column
   * - 3
     - bus register
     - mid band
   * - 4
     - per-lane queue write
     - band, in front of the lane
   * - 5
     - launch register to the lane (queue bypass when empty)
     - band, in front of the lane
   * - 6
     - lane input register, drives the SRAM address
     - lane port edge
   * - 7
     - SRAM read
     - lane
   * - 8
     - key compare, match register
     - lane
   * - 9
     - result queue (bypass when empty)
     - lane
   * - 10
     - lane output register
     - lane port edge
   * - 11
     - transport register
     - mid band
   * - 12
     - east result queue (bypass when empty)
     - east column
   * - 13
     - four-of-eight select into the result register
     - east column

That leaves two cycles in hand. A stage added anywhere must be taken out somewhere else.

Flow control
------------

Every channel across the lane boundary is registered on both sides and flow-controlled by credits,
and no stall signal travels along the band. The dispatch holds a cold and a hot credit counter for
each lane, and the merge gives each lane credits for its own queue in the east column. A queue must
hold at least as many entries as its credit round trip has cycles, or the sender idles while credits
are in flight. The round trips and depths are:

.. list-table::
   :header-rows: 1

   * - queue
     - round trip
     - depth
   * - lane cold and hot input queues
     - credit spent at dispatch (edge 2), operation in the lane (edge 6), credit out of the lane
       (edge 7), back through the band to the counter (edges 8 to 9)
     - 8 each
   * - east result queue of each lane
     - result out of the lane (edge 10), transport (11), queue (12), credit out of the merge (13),
       band (14), lane credit counter (15)
     - 8

A cold probe with several matches takes one cycle for each result at the lane's output, so the
lane's cold pipeline waits while its match register drains. A hot probe occupies the lane's hot
reader for one cycle for each entry of its run, while cold work continues.

Operations that must reach every lane in order with the rest (clear, run setup and the end-of-pass
flush) enter both input queues of each lane. The lane carries one out only when it heads both
queues and every earlier operation has put its results in the result queue, so nothing of the next
pass overtakes it. They use one cold and one hot credit each.

The merge stops reading a lane's queue at its end-of-pass marker. When all eight markers are at the
heads, it sends the pass's last beat and drops the markers, so results of the next pass always
follow the ``out_tlast`` beat.

Output timing
-------------

The result stream's budget is 610 ps outside the block, because the host DMA sits across the die.
That leaves ``out_tready`` 300 ps inside (938 - 610 - 28). It reaches the result register only
through the enables of clock gates on groups of about 32 bits, and that short tree may use SLVT. The
select never reads ``out_tready``. It works from a registered record of the skid buffer's space, so
the only path from the pin is the gate enable. ``in_tready`` comes straight from a register, which
the two-entry skid buffer at the ingress makes possible.

Lane budgets
------------

One constraint set serves all eight lane instances. Each top-to-lane path is split at the lane pin,
and the lane's input and output delays give the top's part, counted from the mean clock arrival at
the lane's registers. The two parts of every path sum to no more than 910 ps, the period less the
setup uncertainty. Ring ports have 5 ns each way against ``ring_clk``. The budget was revised once,
from the first flat run with extracted parasitics (run top-09, SS, ``func``), and is now frozen.

.. list-table::
   :header-rows: 1

   * - pins
     - version 1
     - version 2 (frozen)
     - reason for version 2
   * - core inputs (``rst_n``, ``tup_*``, ``res_credit``)
     - 469 ps
     - 640 ps
     - the top's share reached 612.5 ps (``rst_n``) and 588.3 ps (``tup_key``); the lane's own
       share is at most 161 ps, so 640 + 161 = 801 ps
   * - core outputs (``tup_credit``, ``res_*``)
     - 469 ps
     - 510 ps
     - the top's share reached 481.9 ps (``tup_credit``); the lane's own share is at most 243 ps
       (``res_valid``), so 510 + 243 = 753 ps
   * - test pins on ``clk`` (``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``)
     - 469 ps
     - 469 ps
     - unchanged: the top's share (734 ps in, 722 ps out) is its own scan ports' budget of
       469 ps plus the wire to the die's edge, an item of the top
   * - ring pins and ``scan_in[3]``, ``scan_out[3]``
     - 5,000 ps
     - 5,000 ps
     - unchanged: the 10 ns ring period leaves more than 4 ns on every path

Version 1 gave each side half the period, before any layout. Version 2 gives the top its measured
share and about 28 ps more, and the lane the rest. The lane is built against version 2, and the
port entries of its sign-off configuration hold its SDC to it, so a lane SDC with smaller delays
fails sign-off.

The flat run at SS holds the top to the budget at every pin of every lane
(``scripts/budget_shares.tcl``). It reads each pin's delay and clock from the lane's own SDC and
measures the top's share from the mean clock arrival at that lane's registers. For an input the
share is the latest arrival at the lane's first cells, and for an output it is the period less
the setup uncertainty less the required time at the lane's output driver. Both include the few um
of wire inside the lane, so they read slightly high. A share over the budget fails the run, and so
does a pin with no timed path, because its budget then holds for nothing that was measured. The
exception is a pin that the lane's SDC holds by case analysis (``scan_en``). The run writes each
pin's share and prints the worst share of each pin group in each lane.

On the top's final layout (run top-20, SS ``func``) the top's share is within the budget at every
core pin but lane 7's ``res_build_row[8]``, 513.0 ps against 510; the worst others are 605.1 ps
in (``rst_n``) and 509.2 ps out (``res_key``). The test pins read up to 698.7 ps in and 604.2 ps
out against 469 ps, the ring-clock scan pins up to 5,382.0 ps in and 5,121.7 ps out, and lane 7's
ring outputs 5,190.8 ps, against 5,000 ps. Those pins face a top port with no register between,
whose own budget equals the lane's, so the top's buffers and wire come on top of it. The sum of
the two measured shares is at most 851 ps. ``signoff/pending`` lists the 74 pins over the budget.

``scripts/check_budgets.py`` measures the lane's own share of each path on the routed lane, from
the slack of the lane's worst path at the pin, and holds it together with the budget to the
period less the setup uncertainty. Given the flat run's shares, it also holds the sum of the two
measured shares to that limit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - note
   * - ``clk``
     - ``clk``
     - 938 ps (10 ns in shift)
     - core
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to ``clk``

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. The modes are ``func`` and
``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1 by case analysis. In
``func`` it is 0. Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs, which have a typical view only. Figures that rest on that view
are estimates.

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their clocks at the pins, because no
ASAP7 scan flop has an asynchronous reset. Each level registers its resets at the pins before
fanning them out, and the first register on every input port takes no reset and sits at the same
depth, so a transfer in the first cycle after a reset is either taken whole or refused.

A core reset alone clears the engine and holds ``in_tready`` and ``out_tvalid`` low. The ring keeps
running, and a read of a core register returns the core-in-reset flag. After the reset the ring side
sends the configuration again, and ``in_tready`` stays low until the core has it. Without that, a
sketch pass started right after a core reset would freeze with the core's reset value of
``HOT_MIN`` while the ring still reads back the value that software wrote.

A ring reset alone returns the ring-side registers to their reset values, and the ring side then
sends ``HOT_MIN`` to the core again. The sketch reads it only when a sketch pass's first beat is
taken, so a ring reset never changes a pass in progress.

Both clock crossings use a request and acknowledge handshake with held data. The held data sits in a
shadow register that no reset clears and that loads only while request and acknowledge are both
low, and a side lowers its acknowledge only after it has seen the request fall, so neither a
reset on either side nor a new value can tear a word in flight (``scripts/cdc_formal.sh`` proves
both rules on every crossing). Each side sees the other's reset
through a synchronizer and restarts its handshakes only when both are out of reset.

The minimum reset lengths are 64 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk`` cycles for
``ring_rst_n``. A reset must outlast its own pin register and pipeline (two or three cycles of its
clock) and be seen by the synchronizer on the other clock for three of that clock's cycles. 64
core cycles are 60 ns, six ring cycles, and 8 ring cycles are 80 ns.

Scan
----

Every flop is a scan flop (``SDFHx*``, which has only an inverted output, so chains invert). Chains
hold at most 1,500 flops. The lane has four chains, and the top brings each lane chain to a port pair
of its own and adds chains of its own, 48 pairs in all. A chain that moves from one clock to the
other gets a ``DLLx1`` lockup latch. Clock gates take ``scan_en`` on their SE pin. No chain ends on
the first stage of a synchronizer.

Floorplan
---------

The lane is a 2:1 rectangle sized at 54% utilization, where utilization is the standard-cell area
(taps in, fill and decap out) plus the SRAM area over the core, on the placed lane after scan
insertion and repair. The first estimate was 3,000 um2 of cells and 3,511 um2 of SRAM (five
macros of 16.72 x 42.0 um), which gives 6,511 / 0.54 = 12,057 um2 and so about 155 x 78 um. The
outline is fixed from the first synthesis.

The five SRAMs stand upright along the north edge, away from the ports. Their signal pins are all on
the west side on M4, so the four cold SRAMs form two mirrored pairs whose pin sides face a shared
logic channel of about 14 um, and the hot SRAM stands at the east end with 12 um of logic west of
it. Each SRAM input needs room for about five hold buffers. The compare and result logic sits
between the SRAM row and the port edge. Every port is on the south edge, on M3 and M5, and lane
signals use M1 to M6. About 210 pins fit on a 155 um edge at two vertical layers.

At the top, lanes 0 to 3 stand in a row north of a shared band and lanes 4 to 7 in a row south of
it, placed R0 and MX so that every lane's port edge faces the band. Neighbouring lanes are 12 um
apart or less, and these channels hold no cells. A west column holds the ingress, sketch, classify
and dispatch logic, and an east column holds the merge queues, the select and the result registers.
Ingress pins run down the west edge, result pins down the east edge, and ring, clock and test pins
along the south edge.

The band is sized for the wires that cross its middle: the four tuples of the broadcast bus (about
80 bits each) and the eight result paths (about 100 bits each), about 1,200 in all. Horizontal
routing in the band uses M4 (48 nm pitch) and M6 (64 nm), about 36 tracks per um together, and at
half of those for through wires the band needs about 1,200 / 18 = 67 um. It starts at 60 um and is
set from the first congestion map. The die is then about 4 x 155 + 3 x 12 plus the two columns wide
(about 720 um) and 2 x 78 + 60 high (about 220 um).

``clk`` enters in the middle channel of the south row and runs north to the band. The eight lane
clock pins take a branch of their own along the band: a root in the middle, a buffer for each half
and a buffer for each column of two facing lanes, fed from the port by repeaters. A chain of buffers
at the port delays the branch until the lane pins see the clock one lane insertion delay (the
middle of the slow view's clock tree paths, 186 ps) before the mean arrival at the top's registers,
so that the lanes' registers see it with the top's. The top's registers and clock gates take the
tree builder's tree, with the gates' root delayed until they see the clock 60 ps before the
registers' mean, so that their gated registers follow it by about as much. ``ring_clk`` enters at
the west corner of the south edge, too far from the lanes for an early branch, so the top's ring
registers' tree is delayed to the lanes' ring clock instead (``flow/cts_top.tcl``). The routing
stages keep top signals on M2 to M6; the later ECO rounds take the ring and test ports' wires over
the south row on M7 (below).

Routed, the long branch and trunk nets come out faster than the placement estimates, by up to
80 ps, and neither estimate shows by how much. So the routed top is extracted, and an ECO stage
(``flow/eco_top.tcl``) delays each lane column to the registers' mean less the lane insertion
delay, delays the gates' root until the gated registers' mean meets the other registers' mean
(the gated registers are two thirds of the top's, so they set the mean as much), and delays the
merge's ``out_tready`` gates on their own while their registers stay within 30 ps after the mean
(the first three rounds; the fourth's rule is below).
It then repairs on the extracted wires and routes the design again.

That route moves the wires and the tree again, so the ECO stage runs in four rounds on one
script, each from the one before (``eco``, ``eco2``, ``eco3``, ``eco4``). The later rounds measure
the routed tree again, take out an earlier round's delay buffers where a column now comes late,
and repair with margins that the next route may use up: 15% on slew and capacitance, 15 ps on
setup, 10 ps on hold, 20 ps on the hold of the lanes' inputs and 20 ps on the merge gates'
enables. The third and fourth also give each lane input under 20 ps of hold delay buffers at its
pin, and space the buffers of a chain between a south edge port and a lane pin along the straight
line between them where the chain runs more than half as long again.

In the fourth round the merge's gates are bound by what their registers drive. A result gate's
registers feed the result stream's ports, and sign-off holds registers on port paths within 5% of
the period (46.9 ps) of the mean, so they may come up to 38 ps after it, which leaves about 9 ps
for their spread within the gate and for the next route. The skid gates' registers, but for group
0's, are on no port path, and the paths that they start had 520 ps or more to spare in a probe on
top-13's third round, so a gate with no register on a port path takes delay buffers while those
paths keep the enables' 20 ps.

The lane's views give each lane input a transition limit (the integration notes, section Views),
which the first four rounds do not hold: on top-18's layout the fourth round left 178 lane inputs
over 320 ps at SS. A round that routes every signal net again moves nets it has not touched, so the
fifth round (``flow/eco_held.sh``) changes only what is over a limit: the nets of the pins over
their slew or capacitance limit (every other net ``dont_touch``), the lane inputs under 20 ps of
hold and the registers under 0 ps, and on the paths under 5 ps of setup the round's own delay
buffers and the cells' sizes. Those nets, and the nets whose low wires lie over a cell that moved,
are routed alone with every other net's wires held, and the next pass judges them on those routes.
The router keeps only plain spacing to held wires, so a pass that finds nothing to change runs the
router's own check over the die, and on a finding beside a net routed with held wires the router
repairs the whole database with every wire kept, under all its rules; the next pass judges the
repair. The round ends with the first pass that changes nothing and finds nothing.

Flat timing reads paths that the top's own timing cannot. The lanes' views take their setup checks
as scalars at an ideal edge, so the delay that a slow edge on a long wire adds inside a lane is not
in them. The port budgets count from the mean clock arrival at the registers, which over the flat
netlist's registers, most of them the lanes', comes about 15 ps later at SS than over the top's
registers and the lanes' clock pins, so a port path into the top's own logic has that much less in
flat timing. The fifth round therefore resizes the cells of one list (``flow/eco5_flat_sizes.txt``)
and routes the nets of another again on M4 to M7, their pins' gcells excepted
(``flow/eco5_flat_layers.txt``), each entry with the flat run that calls for it. The entries name
instances of one layout, so the lists hold only those read off flat timing of the layout being
built. top-18's lists, which moved the ``out_tready`` nets to the merge unit's gate enables from M3
to M5, are in ``flow/top-18/`` (run record top-18). top-20's lists name the same kind of nets of
its own layout, there on M2 and M3, read off flat timing of its second and third rounds, the
repeaters of lane 7's result outputs whose top share was over the lane's output budget, and the
cells and nets that flat timing of the fifth round's own fourth pass still read short. A listed
driver's net that a pass changes is routed on its range again, and a delay buffer that a pass
keeps stays where it stood.

The south edge's ports are on M7, under the south row, whose lanes block M1 to M6. With signals
on M2 to M6, as in the flow's routing stages, a port's net ran from its buffer in the band down a
lane channel on M3 and back along the die edge under the lanes, about 270 um at 6 kohm for
``scan_out[8]``. The later rounds route signals on M2 to M7 and give each net between such a port
and one cell in the band guides of their own: M6 along the band to the port's column and M7
straight down over the lane, between the M7 straps. The global router, given M7, still took the
channels, which is why the guides are written by the script.

Power
-----

The lane's grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply pins, and M6
straps that are its power pins. The top adds M7 straps that land on the lanes' M6 pins, and an M8 and
M9 mesh. M8 and M9 carry no signals. The top is fed at points on its M9 straps that stand for the
package bumps, one VDD and one VSS site every 50 um, each spread over the straps under a 16 um pad.
M7 and M8 pair their rails every 5.4 um, the pitch of the lanes' M6 pins. Each lane draws about
37 mA, and with M7 and M8 at twice and four times that pitch the thin M7 straps and the M8 runs to
the nearest M9 strap dropped 25 to 28 mV at the lanes; at 5.4 um the top reads about 10 mV (1.5%).
The M7 straps take 2 x 0.544 um of every 5.4 um, about 20% of M7. M7 also carries signals in the
other 80%: the south edge's ports, the ECO rounds' routes on M2 to M7, and the nets that the fifth
round routes again on M4 to M7 for flat timing. A sparser M7 would give them more tracks, but it
missed the 2% drop limit at the lanes.

Static drop is held to 3% per rail. The two levels' drops add, so the limit is shared as 1% inside a
lane and 2% at the top. The requirements take each SRAM as 1.5 mW at full load. The SRAM's own view
gives more, about 3.0 mW at 1,066 MHz (1.345 pJ on each clock edge whatever ``ce_in`` does, and
0.13 mW of leakage), and the drop analysis uses that view, so the grid over the SRAM row is sized for
3.0 mW a macro. SRAM power and drop rest on a typical-only view and are estimates. SLVT stays within
35% of cells at each level.

Verification
------------

A Python reference model (``model/hj_model.py``) implements the rules of this document and the
interface description. It writes the testbench's expected results into ``tests/cases``. The
self-checking testbench drives the top from those files and from its own ring and reset sequences,
and checks each lane where it stands. Its runs are listed in the design review table
(doc/design_review.rst) beside the case each one covers.

RTL freeze
----------

The RTL is frozen at commit ``059179c``: ``rtl/`` has not changed since. The lane's files have not
changed since commit ``d7a6501``; at ``059179c`` the top's ingress takes ``HOT_MIN`` with each beat
taken at the port and hands a sketch pass's first beat's value to the sketch, which holds it through
the pass and its freeze, and the core side of its crossing applies each value as it arrives. The
skid clock gates' enables behind ``out_tready`` are mended in the layout, not the RTL: the gates'
clocks are delayed in the ECO rounds. Any later RTL change needs a reason from a report, a review or
a failing test, and is recorded with it.

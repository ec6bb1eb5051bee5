Interface of mariestad-hj
=========================

mariestad-hj joins a build relation and a probe relation of 64-bit tuples. The host streams
each relation into the ingress port as a sequence of passes, and the engine returns matches and
spills on the result port. A register ring on its own slow clock configures the engine and reads
its status. This document gives what can be seen at the ports of the top (``mariestad_hj``) and
of the join lane (``hj_lane``), in enough detail to write a testbench and a reference model.

Sizes used below come from the package ``hj_pkg``: ``HOT_KEYS`` (8), ``SKETCH_ENTRIES``
(``4 * HOT_KEYS``, 32), 8 lanes, 256 buckets of 4 slots per lane, and a hot table of 256
entries per lane.

Top-level ports
---------------

Every input is sampled and every output changes on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 938 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``in_tdata``
     - in
     - 256
     - ``clk``
     - four tuples, tuple ``i`` in bits ``64i+63:64i``
   * - ``in_tkeep``
     - in
     - 32
     - ``clk``
     - byte enables, bits ``8i+7:8i`` belong to tuple ``i``
   * - ``in_tuser``
     - in
     - 2
     - ``clk``
     - pass type, read on the first beat of a pass
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a pass
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high together with ``in_tvalid``, driven by a register
   * - ``out_tdata``
     - out
     - 512
     - ``clk``
     - four result slots, slot ``j`` in bits ``128j+127:128j``
   * - ``out_tkeep``
     - out
     - 64
     - ``clk``
     - bits ``16j+15:16j`` all high when slot ``j`` holds a result, all low otherwise
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a pass
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - host takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronous
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the host
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - high with the first byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte back to the host
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - high with the first byte of a returning frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 48
     - ``clk``, ``ring_clk``
     - scan chain inputs: lane ``n`` uses bits ``4n+3:4n``, the top bits ``47:32``; bits 47 and
       ``4n+3`` carry ``ring_clk`` chains, the rest ``clk`` chains
   * - ``scan_out``
     - out
     - 48
     - ``clk``, ``ring_clk``
     - scan chain outputs, same numbering and clocks

Both streams follow AXI4-Stream rules. A beat is transferred on a rising edge where ``tvalid``
and ``tready`` are both high. Once ``out_tvalid`` is high it stays high, with ``out_tdata``,
``out_tkeep`` and ``out_tlast`` unchanged, until the beat is taken.

Tuples and results
------------------

A tuple is ``{row[31:0], key[31:0]}``, with the key in the low half. A tuple in an ingress beat is
present when its eight ``in_tkeep`` bits are all high and absent when they are all low. Any other
pattern makes the tuple malformed. It is dropped, and the beat counts once in ``TKEEP_ERRORS``
however many of its tuples are malformed, in a pass of any type. Absent and malformed tuples take no part in the pass.
Tuples of a pass are taken in order of beats, and within a beat from tuple 0 to tuple 3.

A result slot holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - key
   * - 63:32
     - build row ID
   * - 95:64
     - probe row ID, zero for a spill
   * - 96
     - spill flag
   * - 97
     - hot flag
   * - 100:98
     - lane that made the result
   * - 127:101
     - zero

A slot whose ``out_tkeep`` bits are low holds zero. A beat may carry from none to four results,
in any slots. Only the beat with ``out_tlast`` may carry none.

Passes
------

The pass type is taken from ``in_tuser`` on the first beat of a pass, which is the first beat after
reset or after a beat with ``in_tlast``. ``in_tuser`` is ignored on later beats of the pass.

.. list-table::
   :header-rows: 1

   * - ``in_tuser``
     - pass
     - effect
   * - 0
     - sketch
     - Starts a new join. Keys feed the sketch. At the end the hot set is frozen, every table is
       cleared and the hot runs are allocated.
   * - 1
     - build
     - Hot tuples are stored in the hot runs and cold tuples in their owner lane's bucket.
       Tuples that find no room return as spills.
   * - 2
     - probe
     - Each probe returns one result for each stored build tuple with the same key.
   * - 3
     - none
     - Tuples are dropped.

Every pass, even one of a single empty beat, ends with exactly one result beat that has
``out_tlast`` high. Every result of a pass leaves before or in that beat, and no result of the
next pass leaves before it. A sketch pass and a pass of type 3 give no results, so their last beat
has ``out_tkeep`` all low. Passes can follow each other back to back. The engine holds
``in_tready`` low while it finishes work that the next pass depends on (freezing the hot set),
so the host needs no gap between passes. The engine can take the next pass's first two beats before
it holds ``in_tready`` low for the freeze.

A build pass adds to what earlier build passes stored. Nothing but a sketch pass or a core reset
clears the tables. Out-of-order passes are allowed and defined by the same rules. A probe pass
before any build finds empty tables, and a build pass after reset with no sketch pass has an
empty hot set, so every tuple is cold.

Hash
----

Each key is hashed with an H3 hash of 11 bits. Bit ``b`` of the hash is the XOR over every set bit
``i`` of the key of bit ``b`` of row ``i``. Hash bits 2:0 are the owner lane and bits 10:3 the
bucket.

.. list-table::
   :header-rows: 1

   * - key bits
     - rows (hexadecimal)
   * - 0 to 7
     - 63a 4ab 3ac 626 3af 123 01a 271
   * - 8 to 15
     - 76c 191 25d 731 618 23e 6bc 2d2
   * - 16 to 23
     - 7ef 751 422 49d 172 14f 4db 3d9
   * - 24 to 31
     - 66f 239 66e 6ae 32b 2c8 022 72f

For example the key ``0x00000003`` hashes to ``0x63a ^ 0x4ab = 0x291``, lane 1, bucket 82.

Sketch and hot set
------------------

The sketch has ``SKETCH_ENTRIES`` entries, each with a key, a count and an error, all counts
20 bits wide. It starts empty (every count and error zero) at the start of each sketch pass.
Each key of the pass, in order, is applied as follows.

1. If an entry with a count above zero holds the key, its count goes up by one.
2. Otherwise the entry with the smallest count is replaced, the lowest-numbered one among equals.
   It takes the key, its error becomes its old count, and its count becomes the old count plus one.

An empty entry has count zero, so empty entries fill first, lowest number first, with error zero.
A key that occurs more than ``N / SKETCH_ENTRIES`` times in a pass of ``N`` keys is guaranteed to
be in the sketch at the end of the pass, with ``count - error`` no more than its true count and
``count`` no less. A sketch pass holds at most 1,048,575 keys.

At the end of the pass the hot set is frozen. An entry qualifies when its count is above zero and
``count - error`` is at least ``HOT_MIN`` (a ring register, 2 after reset), so an empty entry never
qualifies, even with ``HOT_MIN`` at 0. Qualifying entries are ranked by ``count - error``,
highest first, and among equals by lower entry number. Hot keys are taken in rank order, at most
``HOT_KEYS`` of them, and key ``h`` (0 for the first) gets a run in the hot table with

* base ``b(h)``: 0 for the first key, and ``b(h-1) + len(h-1)`` after it,
* length ``len(h) = min(count, 256 - b(h))``.

Taking stops when ``HOT_KEYS`` keys are taken, no qualifying entry is left, or the hot table is full
(``b(h) = 256``). The same key can't appear in two entries, so hot keys are distinct. A key above the
guarantee is therefore always in the sketch, but it becomes hot only while there is room: with
heavy keys of 200, 150 and 130 copies, the first gets a run of 200, the second a run of 56 and the
third stays cold.

The freeze clears every table and replaces the hot set, even for an empty sketch pass, which
leaves the hot set empty. The ``HOT_MIN`` in force when a sketch pass's first beat is taken applies to
the whole pass and its freeze. Section Register ring gives which value that is.

Build
-----

A build tuple whose key is in the hot set is hot. If its key's run holds fewer tuples than its
length, the tuple is added at the end of the run in every lane. Otherwise it returns as a hot
spill. A cold build tuple goes to its owner lane and is written into the lowest free slot of its
bucket. If all four slots are full, it returns as a cold spill. A spill result carries the key,
the build row ID, a probe row ID of zero, the spill flag, and the hot flag for a hot spill.

Inserts take effect in tuple order. Two tuples for one bucket, in the same beat or in consecutive
cycles, take consecutive slots. Hot tuples and cold tuples of one beat are independent, because
they use separate tables.

Probe
-----

A probe whose key is in the hot set is a hot probe. It returns one hot match for each tuple in its
key's run, in run order. Any lane can serve it. The lane field of a hot result or a hot spill names
whichever lane served it, so each lane's ``MATCHES`` and ``SPILLS`` count the results with its
number. A cold spill carries its owner lane. A cold probe goes to its owner lane, reads its bucket,
and returns one cold match for each full slot whose key equals the probe key, in slot order. A
match carries the key, the build row ID and the probe row ID.

Order of results
----------------

Results of one lane leave in the order in which the lane made them. A lane takes its cold work in
tuple order and its hot work in tuple order, and it can interleave the two. Results of different
lanes interleave freely. So, for a given lane, the cold results are in the order of their tuples,
and the results of one hot probe are in run order. Spills and matches of a pass can be in any
slots of any beats up to the last beat of the pass.

Cold-probe latency
------------------

A cold probe whose beat is accepted on edge 0 has its first result loaded into the result register
on edge 13, when no other work is queued and ``out_tready`` is high, so it is seen on ``out_tdata``
after edge 13. The requirement is at most 15.

Throughput
----------

Each lane takes one cold or hot operation per cycle, and each lane returns one result per cycle.
A probe pass whose beats each hold four cold probes owned by four different lanes, each with one
match, runs at one beat per cycle with ``out_tready`` high. A build beat with ``h`` hot tuples and at
most ``c`` cold tuples for any one lane needs at least ``h + c`` cycles. A sketch pass takes one
cycle for each present key, and one for a beat without any, and the freeze at its end takes up to
200 cycles. Beside the freeze, what a pass boundary costs at the input is not specified.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. It runs from the ring ports through node 0 at
the top, then lanes 0 to 7, and back to ``ring_out_data``. A frame is seven bytes on consecutive
ring cycles, the first marked by ``ring_in_frame``.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - command: bit 7 write (1) or read (0), bits 3:0 hop count, bits 6:4 zero
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first
   * - 6
     - status: bit 0 done, bit 1 core in reset (reads of core registers only), bit 2 no such
       register; the host sends zero

A node acts only on a frame whose hop count is 0. It then sets the hop count to 15, so no later node
acts. A node passes a hop count of 15 unchanged and decrements any count from 1 to 14. So node
``n`` (0 for the top, ``n + 1`` for lane ``n``) is addressed with hop count ``n``. A frame that comes back with
a hop count other than 15 was addressed to no node, and its other bytes come back unchanged.

The acting node sets the done bit. A write stores bytes 2 to 5 in the register and passes them on.
A read replaces bytes 2 to 5 with the register's value. A write to a read-only register changes
nothing. An address that the node lacks sets the no-such-register bit beside the done bit, and the
data bytes pass unchanged.
A read of a core register while the core is in reset, as the ring side sees it, returns zero
data with the core-in-reset bit.

Each node registers every byte twice, once at its input and once at its output, so a frame returns
18 ring cycles after it is sent. Bytes that are not part of a frame pass through unchanged.
Frames may follow each other with no gap.

Top registers (node 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - read
     - 0x4d484a01
     - identifies the top
   * - 0x01
     - ``HOT_MIN``
     - read, write
     - 2
     - least ``count - error`` of a hot key, bits 19:0 (bits 31:20 read as zero)
   * - 0x02
     - ``SCRATCH``
     - read, write
     - 0
     - no function
   * - 0x03
     - ``STATUS``
     - read, core
     -
     - bits 15:0 passes whose last beat has gone to the lanes, counted before their results have
       left; bits 21:16 hot keys frozen; bit 24 pass in progress, input side only: set from a
       pass's first beat until its last beat has gone to the lanes, while its results can still be
       leaving; other bits read as zero
   * - 0x04
     - ``TKEEP_ERRORS``
     - read, core
     -
     - beats with a malformed tuple, 32 bits, wrapping

Lane registers (nodes 1 to 8):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - read
     - 0x4d484c01
     - identifies a lane
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0
     - no function
   * - 0x02
     - ``INSERTS``
     - read, core
     -
     - cold tuples stored since reset, 32 bits, wrapping
   * - 0x03
     - ``SPILLS``
     - read, core
     -
     - spills returned since reset, 32 bits, wrapping
   * - 0x04
     - ``MATCHES``
     - read, core
     -
     - matches returned since reset, 32 bits, wrapping

Core registers are counted on ``clk`` and copied to the ring side as a snapshot, by a request and
acknowledge handshake that repeats while both sides are out of reset. A read returns the latest
snapshot, which at the rated clocks is at most 12 ring cycles old when the frame passes its node.
After a ring reset alone, reads can return a snapshot taken before the reset for at most 12 ring
cycles after it ends.

Configuration (``HOT_MIN``) is held on the ring side and sent to the core by the same kind of
handshake, after every write and after either reset ends. A pass whose first beat is taken after a
``HOT_MIN`` write's frame has returned, or more than ten ring cycles after a ring reset ends, uses
the new value. An earlier one may use the value before it. The core applies each value as it
arrives, and the sketch takes the value in force when a sketch pass's first beat is taken and holds
it through the pass and its freeze, so a write or a ring reset never changes a pass in progress.

Resets
------

Both resets are synchronous and active low. Each is registered at the pins before it fans out. A
reset starts at the first edge of its clock that samples its pin low and ends at the first edge that
samples it high, and every bound in this document that counts from a reset's start or end counts
from those edges. The first register on every input port takes no reset and sits at the same depth
as the reset register, so a beat or a ring byte in the first cycle after a reset is either taken
whole or refused, never cut.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 64 ``clk`` cycles
     - Clears the engine: tables, hot set, sketch, queues, passes in progress and core counters.
       ``in_tready`` and ``out_tvalid`` are low from the first edge at which ``rst_n`` is sampled low.
       The ring keeps running, and reads of core registers return the core-in-reset bit.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Returns the ring-side registers (``HOT_MIN``, ``SCRATCH``) to their reset values and clears
       the ring pipeline. ``ring_out_frame`` is low from the third ``ring_clk`` edge that samples
       ``ring_rst_n`` low, and a frame on its way out when the reset starts is cut. The core keeps
       its passes and tables, and the reset value of ``HOT_MIN`` reaches it as section Register
       ring gives.

The minimum lengths cover the reset registers, the pipelines and a synchronizer on the other clock,
which must see the reset for at least three of its own cycles. 64 core cycles are 60 ns, six
ring cycles, and 8 ring cycles are 80 ns, 85 core cycles. These lengths hold at the rated clocks.
With a slower clock on either side, each reset must also last at least three cycles of the other
clock.

After ``rst_n`` rises, ``in_tready`` stays low until the core has received the configuration again
from the ring side, and it rises within ten ring cycles after both resets have ended. So the first
pass after a core reset uses the ``HOT_MIN`` that the ring reads back when ``in_tready`` rises,
unless a ``HOT_MIN`` write is on the ring then, or a write or a ring reset follows (section
Register ring). A ring frame sent in the first ring cycle after ``ring_rst_n`` rises is handled
like any other. Frames sent while ``ring_rst_n`` is low are lost.

Each side sees the other's reset through a synchronizer and restarts its handshakes only when both
are out of reset. Data crossing a clock boundary is held in a shadow register that no reset clears
and that loads only while request and acknowledge are both low. A ring write during a pending
transfer changes only the ring-side register, and the next transfer starts after the acknowledge
falls. From the moment the ring side sees a core reset, reads of core registers return the
core-in-reset bit until the first snapshot transfer that starts after both resets have ended. At
the rated clocks that is from at most five ring cycles after ``rst_n`` is first sampled low until
at most ten ring cycles after both resets have ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two cold inserts to one bucket, in one beat or consecutive cycles
     - they take consecutive free slots in tuple order
   * - a key repeated on consecutive sketch cycles
     - each occurrence counts, with no stall
   * - hot inserts beside cold inserts in one beat
     - independent; each table sees its own tuples in tuple order
   * - hot probe beside cold probes
     - independent; any lane may serve the hot probe
   * - results of different lanes
     - order free; a lane's own results keep their order
   * - next pass beside the end of the previous pass
     - all results of the previous pass leave first, its ``out_tlast`` beat next
   * - control operations beside queued work in a lane
     - clear, run setup and flush wait in both lane queues until all earlier work of the lane is done
   * - ring write during a pending configuration transfer
     - the ring register changes; the core gets the new value in the next transfer
   * - a beat in the first cycle after ``rst_n`` rises
     - refused (``in_tready`` is low)
   * - a ring byte in the first cycle after ``ring_rst_n`` rises
     - taken

Join lane ports
---------------

The lane sits in a row beside the top's band, with every port on one long edge. Every output is
driven by a register and every input is captured by a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset, from the top's reset register
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ring clock and reset, from the top's reset register
   * - ``tup_valid``
     - in
     - 1
     - one operation this cycle
   * - ``tup_op``
     - in
     - 3
     - operation code
   * - ``tup_slot``
     - in
     - 8
     - bucket, or hot key number
   * - ``tup_key``, ``tup_row``
     - in
     - 32, 32
     - tuple, or run base in ``tup_row[7:0]`` for run setup
   * - ``tup_credit``
     - out
     - 2
     - bit 0 returns one cold credit, bit 1 one hot credit
   * - ``res_valid``
     - out
     - 1
     - one result this cycle
   * - ``res_kind``
     - out
     - 3
     - result code
   * - ``res_key``, ``res_build_row``, ``res_probe_row``
     - out
     - 32 each
     - result fields
   * - ``res_credit``
     - in
     - 1
     - returns one result credit
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and chains

Operations (``tup_op``):

.. list-table::
   :header-rows: 1

   * - code
     - operation
     - queue
     - fields used
   * - 0
     - cold insert
     - cold
     - bucket, key, row
   * - 1
     - hot insert
     - hot
     - hot key number, key, row
   * - 2
     - cold probe
     - cold
     - bucket, key, row
   * - 3
     - hot probe
     - hot
     - hot key number, key, row
   * - 4
     - run setup
     - both
     - hot key number, base
   * - 5
     - clear
     - both
     - none
   * - 6
     - flush
     - both
     - none
   * - 7
     - spill
     - cold
     - key, row

The lane has a cold queue of 8 entries and a hot queue of 8. After reset the sender holds 8 cold
and 8 hot credits for each lane. An operation for one queue uses one credit of that queue, and an
operation for both queues uses one of each. The lane pulses ``tup_credit[0]`` or ``tup_credit[1]``
for one cycle each time it frees an entry of that queue. An operation of both queues is carried
out only when it is at the head of both, and after every earlier operation of the lane has
produced its results. So nothing of a later pass overtakes a flush marker, a clear or a run setup.

A hot insert writes the tuple at ``base + fill`` of its key's run and advances ``fill``. A hot probe
reads the run from ``base`` to ``base + fill - 1``. Run setup sets the key's base and sets its fill to
zero. Clear marks every bucket slot empty and sets every fill to zero. A spill returns the tuple as
a hot spill. A flush returns an end-of-pass result after every result of earlier operations.

Results (``res_kind``): 0 cold match, 1 hot match, 2 cold spill, 3 hot spill, 4 end of pass. An
end-of-pass result has zero in its other fields. A spill has a probe row of zero.

The lane may send a result only while it holds a result credit. It starts with 8 after reset and
spends one for each result it sends, end of pass included. The top pulses ``res_credit`` for one
cycle each time it frees an entry of that lane's result queue.

Scan
----

In scan shift (``scan_en`` high, both clocks at 100 MHz) every flop is on a chain. The chains
hold at most 1,500 flops each and invert, because the scan flops have only an inverted output.
A lane's chains come out on the top's ``scan_in`` and ``scan_out`` bits ``4n+3:4n`` for lane ``n``,
and the top's own chains on bits 47:32. Each chain stays on one clock: a lane's chain 3 and the
top's chain 47 hold the ``ring_clk`` flops, and the others the ``clk`` flops. In the RTL the
``scan_out`` ports are driven low. Chains are stitched in the netlist.

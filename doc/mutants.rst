Mutant survivors
================

Sign-off draws mutants of the RTL and runs every testbench run against each of them. This page
lists the mutants that survived the draws of the lane (``signoff/hj_lane.toml``, where every lane
instance carries the mutant) and of the top (``signoff/mariestad_hj.toml``), by the number that
sign-off gave them. We answer a survivor with a better test wherever some legal sequence at the
ports shows it. The others stay listed here, each with the reason why no port shows it.

Killed
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - survivor
     - mutant
     - run and check
   * - lane 9
     - ``hj_sync.sv:14``, stage 1 of the ring reset synchronizer in the counter snapshot stuck at
       0. The core side never sees a ring reset, so it starts a counter transfer during the reset,
       and the ring side copies that count once the reset ends.
     - ``ring_reset``. Lanes 0 to 2 return one match on every cycle while nine ring resets are
       applied, and MATCHES of one of them is read in the first ring cycle after each reset. A
       count that lies between the lane's count when the core side saw the reset and its count when
       the reset ended fails the run, because each side restarts its handshakes only when both are
       out of reset (mariestad-hj specification, section Clocks, resets and modes). Four of the
       nine reads fail with the mutant.
   * - top 27
     - ``hj_cold_table.sv:176``, ``clear_pending`` inverted in the reset of bucket 85 of lane 0.
       The bucket is emptied on every cycle except the one after a clear, so a tuple stored there
       is lost.
     - ``ring``. The cold join now stores one key in every bucket of every lane (2,048 keys) and
       probes each of them. The run checks every result against its own model of the buckets, and
       each lane's INSERTS and MATCHES. The mutant loses the match of the key in bucket 85. A probe
       pass of the same keys after the next sketch pass checks that the freeze emptied every bucket
       (Interface of mariestad-hj, section Passes).

Not killed
----------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - survivor
     - mutant
     - reason
   * - lane 8
     - ``hj_cdc_snapshot.sv:106``, the acknowledge falls one ring cycle after each copy, even
       while the request is still high.
     - Equivalent at the ports in a simulation without delays. While the synchronized request is
       still high the ring side copies the shadow again, and the core side, which has already
       lowered its request, can reload the shadow in the same ring cycle. On silicon that copy can
       mix old and new bits, but a simulation only ever copies a whole and recent value, and reads
       that return fresher counts are allowed (Interface of mariestad-hj, section Register ring).
       ``scripts/cdc_formal.sh`` fails on this change, with ``acknowledge_held`` in the snapshot
       crossing of the lane's and the top's ring node. Sign-off's mutant runs simulate the lane as
       one flat module that Yosys elaborates without assertions, so no check inside the lane takes
       part in them, and the ``crossings`` check judges only the synchronizer structure.
   * - lane 94
     - ``hj_hot_table.sv:107``, a hot insert starts while the run reader is busy or in the cycle
       after a run setup or a clear.
     - Not reachable from the top. A pass holds hot inserts or hot probes, never both, every pass
       ends with a flush, the freeze sends its clear and run setups followed by a flush, and a
       flush is carried out only when the hot table is idle (Interface of mariestad-hj, section
       Join lane ports). The lane is tested only where it stands in the top, so no run can give it
       this sequence.
   * - lane 96
     - ``hj_hot_table.sv:138``, a core reset loads the run base of hot key 3 with the held run
       setup value in place of 0.
     - Equivalent. After a core reset the hot set is empty, and the freeze sends a run setup for
       every hot key before any hot insert or probe reads its base (mariestad-hj specification,
       section Sketch, freeze and runs). The reset value is never read.
   * - lane 100
     - ``hj_ring_node.sv:79``, the last data byte of a frame is decoded even when the frame strobe
       is set.
     - Only a write frame cut short by the strobe of the next frame in place of its byte 5 shows
       it, because the node then stores a register. The interface defines a frame as seven bytes on
       consecutive ring cycles and does not say what a node does with a frame cut short (Interface
       of mariestad-hj, section Register ring), so no test can expect an outcome. Once the
       interface states one, the ``ring`` run can test it.
   * - lane 103
     - ``hj_sync.sv:15``, stage 2 of the request synchronizer in the counter snapshot resets to 1,
       so the ring side copies the shadow during its own reset.
     - Equivalent at the ports. The first copy after the reset replaces that value at the fourth
       ring edge after ``ring_rst_n`` is sampled high, and a frame sent in the first ring cycle
       after the reset reaches lane 0, the nearest lane, only at the fifth. A scratch run that
       reads lanes 0 to 2 after core resets placed inside long ring resets gave the same replies
       with and without the mutant, and the ``ring_reset`` check above does not fail on it.
   * - top 20
     - ``hj_sync.sv:14``, stage 2 of the ring reset synchronizer in the counter snapshot of lane 3
       stuck at 0.
     - The same change as lane survivor 9, in lane 3 alone. The count taken during the reset is
       replaced at the tenth ring edge after ``ring_rst_n`` is sampled high, and a read sent in the
       first ring cycle after the reset reaches lane 3 only at the eleventh. A scratch copy of the ``ring_reset`` check that
       streams matches through lane 3 and reads it first gave the same counts with and without
       the mutant. Lanes 0 to 2 are reached in time, which is why lane survivor 9 is killed.
   * - top 21
     - ``hj_clock_gate.sv:9``, the clock of the clock gate of entry 5 in lane 7's result queue is
       inverted, so the entry loads on the falling edge in place of the next rising edge.
     - Equivalent in simulation. The enable and the data come from registers that change only on
       the rising edge, so the entry loads the same value half a cycle early. The select reads an
       entry only after the rising edge that follows its write, and a credit keeps an entry that is
       still queued from being written.
   * - top 25
     - Yosys ``$memwr_v2`` address bit 0 inverted in the run bases of lane 7, so the run setup of
       hot key 0 writes the base of key 1.
     - Equivalent. The base of the first hot key is always 0 (Interface of mariestad-hj, section
       Sketch and hot set), which key 0's base holds from reset. Run setups are sent in key order,
       so the setup of key 1 overwrites the stray write before any use, or key 1 is not hot.

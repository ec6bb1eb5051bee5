lane-02: insert split and shallow enables
=========================================

lane-01 missed by 534 ps at placement, with every failing path starting at the cold table's control
and fanning out to the 1,024 valid-bit enables, the insert counter and the hot-queue entries. The
RTL was changed at those causes, keeping the lane's behaviour at its ports and its latency table:

- The cold insert is registered at issue without touching the valid bits. In the next cycle the
  registered bucket picks its four valid bits, ORs in the slot still being written when the buckets
  match, picks the lowest free slot and writes that SRAM. The valid bit is set one cycle later from a
  registered bucket and slot, so the 256 bucket enables come from a shallow decode.
- Queue entries are written at the write pointer whenever an operation arrives, since the credits
  guarantee the entry is free, and the hot reader and result buffers load every cycle without an
  enable from the deep decisions.
- ``count_inserts`` counts from the registered write with a carry tree in place of the chain of OR5
  gates.

The lane was placed three times while these went in (``make LEVEL=hj_lane place``, 4 threads):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - cells (no taps)
     - utilization
   * - lane-01
     - -534.5
     - -348.2
     - 20,668
     - 52.4%
   * - insert split, queue writes, hot reader
     - 0.0
     - 0.0
     - 19,439
     - 50.9%
   * - and fixed-front result buffers
     - -5.7
     - -0.11
     - 19,129
     - 51.1%
   * - and output queue, delayed run setup (committed)
     - -38.7
     - -0.12
     - 19,215
     - 51.0%

The flow repairs only design rules at placement, so slack moves by 30 to 40 ps from one netlist to
the next, and the committed RTL placed worse than the first round although each later change
shortened the path it aimed at. Its worst path runs from the hot queue head through the run base
and fill lookup and an 8-bit adder to the hot SRAM address (899 ps). A base-plus-fill address kept
per hot key would take the lookup and adder off it; that was not run.

Many listed endpoints start at ``scan_en``, which the flow leaves free so that repair buffers its
tree. Sign-off holds it by case analysis. All twelve bench runs pass on the committed RTL
(``probes_per_cycle`` 3.96, ``cold_latency_cycles`` 13). Utilization fell to 51.0% with the smaller
netlist, against 54% for the outline fixed at lane-01; it is measured again after the clock tree and
hold repair, which add cells.

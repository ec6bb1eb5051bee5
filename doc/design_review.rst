Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. A second review of the plan added cases S1 and S2. Each row gives the failing
case, its severity, the fix now in the design, and the testbench run (``+test=NAME``), script or
flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A hot key of 300 copies gets a run of 256. Build tuples 257 to 300, and every hot tuple of a
       second build pass, are spills made at the top's dispatch, which the merge never sees, so they
       are lost.
     - A spill operation: dispatch sends the tuple to a lane with a cold credit, which returns it as a
       hot spill ahead of its end-of-pass marker.
     - ``spills``
   * - R2
     - serious
     - A build of 8,000 tuples sorted by key: a key of 200 copies is evicted, and the sketch freezes
       keys seen once whose counts were inherited.
     - ``SKETCH_ENTRIES = 4 * HOT_KEYS``, each entry keeps the error it inherited, and keys are ranked
       by count less error. The guarantee (every key above N / ``SKETCH_ENTRIES``) is stated.
     - ``sketch`` (sorted build, model and RTL agree)
   * - R3
     - serious
     - Five transport registers are valid when the select takes four. Holding the fifth, or a host
       stall, needs a stop signal across most of the die in one cycle.
     - Transport stages never stall. Per-lane result queues stand in the east column, fed by credits
       that each lane holds.
     - ``random`` (random ``out_tready``); placed timing of the merge
   * - R4
     - serious
     - The host sends a command byte in the first ring cycle after ``ring_rst_n`` rises. Node 0's
       reset lags by its pin register, so the byte is dropped and the frame misparsed.
     - The first register on every input port takes no reset and sits at the reset register's depth.
     - ``ring``, ``ring_reset``, ``core_reset``
   * - R5
     - serious
     - Two writes of ``HOT_MIN`` during a pass, or a reset during a transfer, change the held data
       while a request is live, so the core can capture a mix of old and new bits.
     - Shadow registers that no reset clears and that load only while request and acknowledge are
       low. The acknowledge falls only after the synchronized request has fallen. A write during a
       transfer waits for the next one.
     - ``scripts/cdc_formal.sh`` (``shadow_stable`` and ``acknowledge_held`` proved on every
       crossing)
   * - R6
     - serious
     - A frame with hop 0 is acted on by node 0, which forwards hop 0, so every lane acts too.
     - A node acts only on hop 0 and sets hop 15. Others decrement 1 to 14 and pass 15.
     - ``ring`` (every node, and unaddressed frames)
   * - R7
     - moderate
     - A read of a core counter during a core reset: nothing in the command or data can say that the
       value is stale.
     - A seventh, status byte carries done, core in reset and no such register.
     - ``ring`` (read during a core reset)
   * - R8
     - moderate
     - ``res_kind`` could not say that a result came from a hot run, so the hot flag was never set.
     - Five result kinds: cold match, hot match, cold spill, hot spill, end of pass.
     - every run checks the hot flag against the model
   * - R9
     - moderate
     - One hot and three cold tuples a beat need 1.375 lane cycles a beat, not one.
     - The bound is stated: ``h`` hot and at most ``c`` cold tuples for one lane need ``h + c`` cycles.
     - ``skew`` (measured cycles against the bound)
   * - R10
     - moderate
     - Classify had two stages in one table and one in the other, leaving nothing in hand.
     - One classify stage, queue bypasses when empty, the latency table ends at edge 13.
     - ``latency`` (``FIGURE cold_latency_cycles``); placed timing of classify
   * - R11
     - moderate
     - ``out_tready`` has 300 ps inside and must reach about 580 register enables.
     - Clock gates on groups of about 32 bits take ``out_tready`` as enable, and the select never
       reads it.
     - placed and signed-off timing of ``out_tready`` at SS
   * - R12
     - moderate
     - The sketch loop needs about 760 ps before wire with 32 entries, and the plan doubles them.
     - The wide compare runs a stage ahead; the loop keeps hit vector, choice, increment and bitmap.
     - ``sketch`` (repeated and alternating keys, no stall); placed timing of the loop
   * - R13
     - moderate
     - The SRAM view gives 3.0 mW a macro, twice the 1.5 mW that the requirements assume.
     - The drop analysis uses the view's 3.0 mW. ``power.macro_mw`` is not set.
     - sign-off ``power`` and ``ir`` at both levels
   * - S1
     - serious
     - A probe pass ends with a hot probe of a 200-entry run and the next pass starts at once. With
       one marker in one lane queue, the next pass's hot or cold results overtake it.
     - Flush, clear and run setup enter both lane queues and wait at their heads until all earlier
       work of the lane has produced its results.
     - ``random`` (back-to-back passes case)
   * - S2
     - moderate
     - After ``HOT_MIN = 50`` reaches the core, ``rst_n`` alone clears the core's copy and the next
       sketch pass freezes with the reset value, while the ring still reads 50.
     - The ring side sends the configuration after every reset, and ``in_tready`` stays low until the
       core has it.
     - ``config_reset``

top-06: clock tree on the lanes' placement views (stopped)
==========================================================

The clock tree stage of the lane (``flow/cts.tcl``) was run on the top's top-05 placement, with the
lanes timed by the views written from the lane's placed database::

    make LEVEL=mariestad_hj OUT=build/topfix/top BLOCK_VIEWS=build/topfix/lane_views \
         -o build/topfix/top/placed.odb cts grt

The tree itself was built (5,321 sinks, 509 leaf buffers, depth 11 to 12 on ``clk``), but setup
repair started from -3,351 ps, every worst path ending at a register that captures a lane output
(``u_merge.g_lane[1].u_queue.transport_valid``), and hold repair then found 22,490 failing
endpoints, the worst at the lane inputs (``u_lane1/tup_row[21]``)::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -3350.865 | -6943809.5 | -3581935.2 |  13193 | u_merge.g_lane\[1\].u_queue.transport_valid$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 22490 endpoints with hold violations.

The run was stopped during hold repair. The cause is in the views, not in the top: they come from
the lane before its clock tree, so each lane's ``clk`` pin shows the 1.95 pF of its unbuffered
clock net and the arcs carry no insertion delay. The top's tree then drives eight such loads and
balances against a lane latency of zero. The lane is now routed (lane-03), and the views target
reads ``final.odb`` once it exists; the views must also be written with the clock tree taken as
built. The top's clock tree is to be run again on those views, which this record does not cover.

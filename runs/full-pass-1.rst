Run full-pass-1: first run past global placement
=================================================

``make final FLOW_WORK=build/flow_n1b NUM_CORES=8`` continued the place-n1
database (one round unit) with the flow's stock clock tree settings. It is a
first look at the later stages, not a result.

Detailed placement failed twice before it passed. First one buffer that
repair had left on top of ``u_key_tweak`` found no free site in the default
window of 27 µm::

    [INFO DPL-0035]  wire10519
    [ERROR DPL-0036] Detailed placement failed.

An 80 by 60 µm window (``DETAIL_PLACEMENT_ARGS``) let it out. Then the row
check failed on every end cap and tap under the partial blockages that keep
room for hold buffers in front of the SRAM pins::

    [WARNING DPL-0004] Placed in rows check failed (1846).

The same 1,846 cells already failed ``check_placement`` on the tap-cell
database, and none failed once the blockages were deleted there. The
blockages only steer global placement, so ``release_reserves.tcl`` now
removes them before detailed placement, which then passed (func setup WNS
-105.4 ps in the flow's own SDC, TNS -10.3 ns).

The clock tree stage read::

    cts final report_wns   wns max -265.41
    cts final report_tns   tns max -5548.38
    cts final report_clock_skew   285.31 setup skew
    [INFO RSZ-0032] Inserted 8881 hold buffers.

Two causes stand out in the reports. The gated branches of the tree arrive
far from the free ones: ``u_tweak.key_words[244]`` is clocked through the
tweak unit's clock gate at 316 ps of latency while its launching flop
``u_tweak.phase[1]`` sees 447 ps, so a path of about 750 ps of logic misses
by 105 ps. And hold repair added 8,881 buffers, nearly one for every scan
flop, on the scan inputs (``/SI``), because the stock tree leaves neighbours
in a chain up to a few hundred picoseconds apart. Both call for the clock
tree plan of the next step (tree buffers and wire layer, balancing of the
gated branches, the SRAM clock pins) rather than for more repair.

Global routing then ran with no overflow on any layer (M2 38%, M3 29%,
M4 18%, M6 22% of resources, 523,860 µm of wire), but the timing repair
that follows it inserted another buffer, and the legalization inside the
global-route step failed on it the same way, with the stock window::

    [INFO DPL-0035]  wire19466
    [ERROR DPL-0036] Detailed placement failed.
    Error: global_route.tcl, 121 DPL-0036

The two key SRAMs side by side make an obstruction of 68.7 by 46.8 µm, and
a repair buffer dropped near its middle is further than 27 µm from any free
site. The run stopped there. Next: keep repair buffers off the macros, or
give every legalization the wider window, before the clock tree plan.

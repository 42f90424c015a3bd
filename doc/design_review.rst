Design review of the sector packer
==================================

The plan of the block was reviewed before any design work by working
concrete cases through it: area and pins against the floorplan, budgets
across clocks and corners, resets, and the block's own ordering hazards.
Findings R1 to R11 come from that review, and S1 to S4 from a second
review of the plan together with *Interface of the sector packer*. H1 to
H3 come from a reading of release 1.0's hand-off views, documents and run
records, after that release, D1 to D7 from the work on the derivative
with two round units and on the ECO's length, after release 1.2, and P1
to P3 from cases worked at the ports of the design after that. Every
fix below is in the design as described in *Specification of the sector
packer* and the interface. No target was relaxed.

The last column names the testbench run or flow step that covers the case,
and the recorded run in which it passed (see the run table in ``runs/``).
A check that has not run yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - A key write to slot 9 waits behind the open sector's key fetch, so
       a raw block for key 9 right after it still finds the slot invalid
       and is rejected. An invalidation of slot 0 lets a later key-0 block
       through, and the tweak unit can read a tweak key in the cycle the
       new one lands, pairing an old tweak key with a new data key.
     - Valid bits change when the configuration packet is accepted. The
       keys wait in a staging register until every earlier sector has
       fetched both keys, and no key read passes an unwritten
       configuration entry.
     - run keys, passed in bench-n1
   * - R2
     - serious
     - With the fabric stalled, nine one-beat status packets overflow an
       eight-entry descriptor FIFO that the credit did not count, and the
       descriptor payload crosses the clocks with no bound.
     - No separate descriptor FIFO. Each packet is led by a descriptor
       entry in the data FIFO, counted in the credit, so only the Gray
       pointers, the handshake flags and the reset synchronizers cross.
     - run stall, passed in bench-n1; crossings check of sign-off,
       passed on the routed design in full-pass-3
   * - R3
     - serious
     - A core reset while beat 100 of a sector waits on a stalled fabric
       drops ``m_axis_tvalid`` without a handshake and runs the next
       packet into the cut one, giving a sector of 101 beats.
     - Each reset clears only its own domain. After a core reset the fab
       side completes the cut packet with aborted zero beats, and the
       FIFO pointers restart together through a handshake.
     - runs reset_core, reset_fab, reset_both and reset_sweep, passed in
       bench-n1
   * - R4
     - serious
     - The key SRAMs in the north 49 µm of the 65 x 135 µm engine column
       leave 60 to 67% local density for the round units before repair
       buffers, and their pins, on a vertical edge, cannot face the engine
       below them.
     - The key SRAMs sit above the east end of the bank with their pins
       facing out, and the engine column holds no macro. The fallback for
       a lower core was replaced by the fix of S4.
     - density map of the engine column and the floorplan check in
       place-n1
   * - R5
     - minor
     - A granule issued 14 cycles after the previous one to the same
       round unit meets a busy stage and waits, so it takes 34 cycles and
       leaves no margin.
     - Each unit gets granules 13 and 15 cycles apart in turn, which keeps
       14/N on average and a latency of 33.
     - latency assertion (exactly 33 cycles) in every run of bench-n1
   * - R6
     - minor
     - Block C with an early ``tlast`` inside the open sector of block A
       sends its status before A's sector, against arrival order.
     - The order rule states that an error status follows every sector
       closed before the error and may precede the open sector.
     - run errors, passed in bench-n1
   * - R7
     - minor
     - A rewound first block leaves an empty open sector, which later goes
       out as an all-zero sector for its slot.
     - A rewind that empties the open sector discards it.
     - run errors, passed in bench-n1
   * - R8
     - minor
     - At the first edge of a reset the registered ``s_axis_tready`` is
       still high and takes a beat, and a gated flop can miss its
       synchronous reset.
     - ``s_axis_tready`` is ANDed with the asynchronously asserted reset,
       and every clock-gate enable is forced on in reset.
     - runs reset_core and reset_both in bench-n1, four-state
       simulation (make fourstate)
   * - R9
     - minor
     - Choosing N by cell count alone can pick N = 1, which gives
       80.5 Gb/s for eight blocks against the DPU's 160 Gb/s.
     - N is the value from 1 to 3 whose placed-instance count lies nearest
       50,000, and the README states the eight-block throughput.
     - trial placements place-n2 and place-n1
   * - R10
     - minor
     - The timing plan assumed 80 ps of flop overhead and a 240 ps SRAM
       read at SS, against about 110 ps for SDFHx1 and a read nearer
       300 ps by the kit's own TT to SS slowdown.
     - About 720 ps of logic per cycle and 300 ps for an SRAM read, the
       latter marked as an estimate.
     - placed timing at SS in place-n1; extracted timing at SS in
       full-pass-3 (+11.6 ps setup) and in closure-3 (+4.2 ps setup)
   * - R11
     - minor
     - Two FIFO register files side by side with halos need 22.7 µm of
       the 20 µm egress strip, and one faces the other's back.
     - They are stacked north and south, both with pins east.
     - floorplan check in place-n1
   * - S1
     - serious
     - A flush timeout, or a sector that closes with one granule left,
       lets a later compressed block for the same slot open a second
       sector for that slot. It overwrites the first in storage and no
       error is raised.
     - The current-slot rule rejects such a block with error 0x04.
     - run errors, passed in bench-n1
   * - S2
     - serious
     - A fabric reset loses packets that the egress writer had finished
       but that had not left the port, status packets of configuration
       included.
     - The egress packet table keeps every packet until its last beat has
       left. After a fabric reset the status packets are sent again with
       bit 10 set, and the unfinished sectors are reported with 0x07.
     - run reset_fab, passed in bench-n1
   * - S3
     - serious
     - A core reset clears the Gray write pointer at once, so the fab side
       can see unequal pointers before the handshake and send a stale FIFO
       entry as good data.
     - Neither Gray pointer is cleared by its own reset. Both clear only in
       the both-down state of the handshake.
     - runs reset_core and reset_sweep, passed in bench-n1
   * - S4
     - serious
     - The planned core of (9,300 + 6,000) / 0.56 µm² at 3:2 is about
       135 µm tall, so the key SRAMs above the bank barely fit, and the
       fallback with both side by side in the 65 µm engine column needs
       about 70 µm and cannot fit.
     - A second arrangement for a core of about 125 µm puts the key SRAMs
       at the two ends of the engine column, the data key at the south
       against the bank and the tweak key at the north against the egress
       strip. The macro placement script picks the arrangement from the
       frozen height.
     - floorplan check in place-n1, on the first frozen outline
       (208.602 x 139.050 µm core) and on the 3:2 die of closure-1
       (210.438 x 137.430 µm core, main arrangement), and
       place-short (short-core arrangement at 125 µm, legal, func WNS
       +18.5 ps, engine column at 47% local density)
   * - H1
     - serious
     - Every mode held ``scan_en`` by case analysis (func and capture at
       0, shift at 1), so its buffer tree from the port to the ``SE`` pin
       of every scan flop and clock gate was timed in no mode, and the
       tester could not know how long it takes to settle before a
       launch-off-capture pattern.
     - shift leaves ``scan_en`` free and times it at 10 ns against its
       3 ns port budget; ``make path-reports`` gives its latest and
       earliest arrival after the port at SS and FF, and fails where no
       path from it is timed (``make path-reports-bad``, on func).
     - shift timing of sign-off (+844.1 ps from ``scan_en`` at SS) and
       ``make path-reports`` in release-3; in release-8, the run of
       release 1.2, +878.2 ps at SS and a latest arrival of 3,132.5 ps
       after the port
   * - H2
     - moderate
     - The placer packed the 219 west pins into 36 µm of a 146 µm edge,
       all on M4 and in no bit order, and the east pins the same way, so
       the parent had to unscramble both buses in a narrow stretch.
     - Each stream is one ordered group in bit order with its sideband,
       handshake, reset and clock beside it, spread at 8 M4 tracks over
       the stretch of edge that faces its port registers.
     - placement comparison in pins-1 (every port group above 80 ps of
       setup slack), and the pin table of release-3, which release-4 and
       release-8 wrote again unchanged
   * - H3
     - minor
     - The register skew of ``core_clk`` at SS met its 60 ps aim by only
       2.1 ps, so moving the ``core_clk`` pin could push it over.
     - ``core_clk`` stays at the north end of the west edge, 3.3 µm from
       its earlier place, and ``make clock-arrivals`` fails above 60 ps.
       Release-3 read 74.8 ps, with two tree buffers left across an SRAM
       from their loads; ``clock_relocate.tcl`` moves such buffers back
       after the tree (tree-1: 43.1 ps on placement parasitics). Release-4
       reads 68.4 ps, now set by gated branches that come out later routed
       than estimated. The ECO now starts with a clock pass that swaps the
       clock buffers of late gated branches to SLVT on the extraction
       (``eco_clock.tcl``). Clean run release-8, the run of release 1.2,
       carries it.
     - ``make clock-arrivals`` in release-4: 68.4 ps, a miss, open in
       ``signoff/pending``; ``clock_arrivals.tcl`` in eco-clock-1 (stage
       restart of the ECO on release-4's routed database): 55.1 ps; by
       hand and by ``make clock-arrivals`` on the final database of clean
       run release-8: 50.5 ps, a pass; release 1.2 (2097fa5) is made from
       that run
   * - D1
     - serious
     - Eight blocks with one round unit carry 80.5 Gb/s against the DPU's
       160 Gb/s.
     - The derivative ``auriga_cep_n2`` sets two round units behind the
       same ports, with its own outline, floorplan and sign-off
       configuration. Its rate and latency needed no RTL change.
     - bench-n2: 7.000 cycles per granule, latency 33, in all 11 runs;
       n2-place-1: placed, +32.1 ps at SS; not yet signed off
   * - D2
     - moderate
     - ``make fourstate LEVEL=auriga_cep_n2`` ignored the level and
       simulated ``auriga_cep``, so the derivative's four-state fault
       entry tested the other level.
     - The four-state bench takes its top from a define, and the make
       target passes the level.
     - bench-n2: the fault patch fails both levels with two unknown
       outputs
   * - D3
     - moderate
     - The ECO's second timing pass cannot mend slew misses, because its
       repair judges the nets it changes with wire load models, which the
       kit lacks (EST-0027). Release-8 spent a pass and a route on two
       misses it could not mend.
     - The pass estimates the nets it changes with the fitted RC table,
       buffers the slow loads of unchanged nets before routing, and
       routes only a clean estimate.
     - eco-restart-1: one timing pass, 0 slew misses after routing,
       sign-off setup +10.0 ps and hold +11.7 ps
   * - D4
     - moderate
     - The ECO's incremental route stops with DRT-1231 on the SE pin of
       ``u_config.tweak_key_high[45]``, a net the ECO did not touch, and
       a whole route is lost.
     - The ``scan_en`` wire ends on the pin just inside the edge of a clip
       of the router's third iteration while the pin's access points lie
       outside it. This is the router's own limit. Since 9f3fcd1 each ECO
       route takes every signal wire and routes from the guides. Avoided,
       not prevented.
     - eco-restart-1: the stop came where the database predicted, and the
       second attempt routed to 0 violations; release-9: two stops on
       other ``scan_en`` branches; release-10: the route of every net, 56
       minutes, no stop
   * - D5
     - minor
     - Every incremental detailed route walks the whole die in its first
       two iterations, about 21 minutes each on 8 threads.
     - ``detailed_route`` has no option that bounds it to a region, so the
       ECO routes as few times as it can. Not fixed.
     - eco-restart-1: route attempt 2 took 56 minutes, 43 of them in the
       first two iterations
   * - D6
     - moderate
     - The derivative keeps the bump lattice of ``auriga_cep``, which adds
       no bump on its larger die, and its east FIFO register file lies
       29.7 µm from the nearest VDD feed point.
     - Open. The estimate before routing puts the drop at about 2.9% on
       VDD against 3%, so a bump column or more strap metal over the
       east edge is the derivative's first closure item.
     - n2-ir-1: 2.50% estimated on VDD (auriga_cep 1.89%, 2.18% at
       sign-off)
   * - D7
     - minor
     - Release 1.2's worst path runs from the packer's ready into the load
       enable of the 128-bit ingress register, through two repair buffers
       with 24 and 32 loads (194 ps), and a larger block could lengthen it.
     - Judged at placement of both levels, where it is not among the worst
       paths, so the RTL was not changed. It is still release 1.2's worst
       routed path (+7.4 ps at SS).
     - n2-place-1: +101.1 ps on auriga_cep and +195.0 ps on the derivative
       at placement
   * - P1
     - serious
     - The flush timer ran on the packer's view of a block. A block whose
       first beat waited in the ingress stage for a staging buffer armed
       the timer thousands of cycles after its ``tlast`` moved, a joining
       block held behind a configuration packet ran the timer out, and an
       overlong block re-armed it at its overrun beat.
     - The ingress stage runs the timer on the beats as they move at the
       port. Each packet carries its gap since the last data ``tlast`` to
       its check, so an expiry closes the sector in port order however long
       the packet waits inside.
     - bench run ``flush_timer`` at N = 1 and 2 (fails on the earlier RTL)
   * - P2
     - serious
     - Three status packets after each sector filled the four-entry packet
       table, so the next sector's key fetch and tweak waited for the
       running sector to leave the port (14.44, 14.92 and 15.39 cycles per
       granule times N at N = 1, 2, 3). At N = 3 two statuses did not fit
       in the free write cycles between two sectors (14.03).
     - The table has eight entries and a ring of four status beats. At
       N = 2 and 3 the egress writer can hold one granule while the entries
       ahead of it are written, and the dispatcher counts the slot gap in
       its start rule.
     - bench run ``workload`` (status-rate phases) at N = 1 and 2 (fails on
       the earlier RTL)
   * - P3
     - moderate
     - The fab output read the FIFO only while at most one beat was held,
       so with the fabric ready it offered a beat every second cycle.
     - A two-entry skid buffer behind the port register. The read counts
       the beats held and in flight against three, so ``m_axis_tready``
       stays out of the read enable and a read issues every cycle.
     - bench run ``stall`` (100 beats in 100 cycles from a full FIFO) at
       N = 1 and 2 (fails on the earlier RTL)

Run release-9: the clean run of the mended RTL
==============================================

``make signoff NUM_CORES=10`` on a fresh clone of 0641e4d with no build
folder, from 18:56:53 UTC on 29 December. 0641e4d holds the three port
mends (flush timer in the ingress stage, eight-entry packet table with
status beats and a held granule at N > 1, skid buffer in the fab output)
on main's flow, which is release 1.2's up to the ECO and the ECO of
eco-restart-1 after it. Later commits of main change only the bench,
the documents and the run records.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
synthesis to placement     18:56 to 19:13; 53,226 cells at synthesis (49,496 on
                           07b40ad's RTL), 52,238 placed; setup at SS on placement
                           parasitics +8.5 ps in func and capture (tweak unit),
                           +736.7 ps in shift
clock tree                 to 19:19; +36.9 ps after repair against the 70 ps margin
                           (6 endpoints under it, the worst the tweak unit's state
                           clock gate), 741 hold buffers
global route               to 19:29; 82 launch flops to SDFHx2, 412 wide-net and 51
                           long-net drivers to twice the drive; +5.7 ps after
                           repair, 187 hold buffers; no overflow (22.1% of the
                           resources)
detailed route             19:29 to 20:34, 65 minutes, 0 violations after the
                           seventh pass (19,726, 2,365, 1,555, 35, 1, 1, 0),
                           474,147 µm of wire
ECO clock pass (pass 0)    20:39; 39 clock buffers to SLVT; core_clk register spread
                           at SS 55.4 to 43.9 ps on the pass's extraction, fab_clk
                           26.2 to 12.2 ps; setup -22.8 ps, hold -1.3 to -12.7 ps,
                           7 slew misses
ECO timing pass (pass 1)   repair: 18 buffers for 18 slew misses, 1 buffer, 1 resize
                           and a pin swap for 44 setup misses, 98 hold buffers for 270
                           endpoints; estimated 0 slew misses, setup +0.8 ps, hold
                           +12.0 ps; 571 nets rerouted. Route attempt 1 stopped with
                           DRT-1231 on ``u_fab.m_axis_tdata[23]``'s SE pin (a
                           ``scan_en`` branch, as in release-8), and attempt 2 took
                           that net's wires and routed from the guides
=========================  ==========================================================

The setup miss at the routed database
-------------------------------------

The routed and extracted database failed setup by 22.8 ps into the ingress
stage's gap queue (``u_ingress.pkt_slot[12]`` to ``gap_third[0]``). The
path runs through the slot compare, the check decision and a 24-load
buffer into the queue's shift, so it is one of the timer mend's new paths.
The ECO's timing pass repaired it. The same path with the fitted RC table
on the global-route guides, and then with OpenRCX, read (ps)::

    global-route estimate  launch clock 363.8  capture clock 348.3  arrival 1212.6  slack +15.3
    extracted              launch clock 335.2  capture clock 306.9  arrival 1206.8  slack -22.8

The data path is 23 ps longer extracted, and the capture clock 41 ps
earlier, against 29 ps for the launch clock. Most of the gap therefore lies
in the clock network at the ingress registers, which the routed clock nets
make faster than the estimate, and unevenly.

The RC correlation, run by hand (``make rc-correlation``) on ``5_route.odb``
of this run, read::

    mean |est-ext|/ext: 1.76 % (limit 5 %) pass
    95th percentile: 4.05 % (limit 10 %) pass
    WNS estimated at global route: +10.7 ps, extracted: -22.8 ps, difference 33.5 ps (limit 20 ps) FAIL

The two figures that the requirements set pass; the project's own WNS
figure fails on the path above.

The end of the run
------------------

Route attempt 2 of the ECO's timing pass, with the wires of
``u_fab.m_axis_tdata[23]``'s ``scan_en`` branch taken away, stopped again
with DRT-1231 about 78 minutes later, on the SE pin of
``u_egress.tweak_fifo[6][89]``, another ``scan_en`` branch that the pass
had not touched. Attempt 3 (every signal wire taken, the guides kept)
started at about 22:40, and the machine was shut down during it, so the run
gave no sign-off figures and no GDS.

What it decided
---------------

- Taking only the named nets' wires does not clear the DRT-1231 stop on
  this database: the ECO's second attempt now takes every signal wire and
  keeps the guides (``flow/scripts/eco_route.sh``), so a stop costs one
  whole route and not two.
- The next clean run (release-10) measures whether the gap-queue path and
  the WNS figure of the correlation repeat.

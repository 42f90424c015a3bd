Run place-n1: trial placement with one round unit
=================================================

The same flow as place-n2 ran with ROUND_UNITS = 1 (content of commit
f5327c2, eight threads, 20.4 minutes). It decided N = 1 and is the trial
placement of record.

Synthesis gave 49,496 cells. The floorplan script sized the core from the
cell area with every flop counted at its scan twin's size::

    Floorplan: cells 6928 um2 (8141 flops at scan size), macros 9292 um2
    Floorplan: core 208.602 x 139.050 um at 55.9% utilization

The core is 139.05 µm tall, above the 135 µm that the key SRAMs need over the
buffer bank, so the main arrangement was placed. After global placement and
scan stitching (seven core_clk chains and one fab_clk chain)::

    mode func: setup WNS 23.6 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    instances without taps and fill: 47962
    mode shift: setup WNS 720.2 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    mode capture: setup WNS -79.2 ps, TNS -3801.6 ps at the slow corner (placement parasitics)

The capture figure came from paths that start at ``core_rst_n``. In capture
``scan_mode`` bypasses the reset synchronizers, so the port drives the
synchronous reset of every flop through a tree that was not yet buffered,
for example 934.6 ps of arrival at ``u_egress.entry_key[18]`` against
855.4 ps required. At-speed capture patterns hold the resets inactive, so
capture.sdc now sets both reset ports to 1 with that reason, and the reset
network is timed in shift. The placement checks were run again on this
database in capture mode with that SDC::

    mode capture: setup WNS 23.6 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    placement checks passed in mode capture

Local density of the engine column (bins of 5 µm, ``make density-map``)::

    engine column x 121.4 to 193.8 um: 420 bins of 5.0 um, mean density 38.6%, 95th percentile 51.1%, peak 58.4%

.. image:: place-n1-density.png

The SLVT share is 0.0% (181 RVT cells, the rest LVT), since SLVT enters only
through repair, which has not run. ``signoff run --early`` on this database
passed lock, placement (taps), sdc, constrained and exceptions in every mode.

Not run: resize and detailed placement, the clock tree, routing and every
check that needs them. The func figure is within the 5% of the period
(-45 ps) that the trial placement must meet, but it has ideal clocks and
placement parasitics only.

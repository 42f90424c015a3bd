Run place-short: the short-core arrangement of the key SRAMs
=============================================================

This run checks the second review's case S4 at full size. The real design
comes out 139 µm tall at 56%, tall enough for the key SRAMs above the bank,
so the arrangement for a shorter core had never been placed. We forced a
shorter core by raising the utilization target on the command line, with
the content of commit f5327c2 and one round unit::

    make place FLOW_WORK=build/flow_short NUM_CORES=6 CORE_UTILIZATION_TARGET=0.69 PLACE_DENSITY=0.72

The floorplan script picked the short-core arrangement by itself::

    Floorplan: core 187.974 x 125.280 um at 68.9% utilization
    Macro placement: key SRAMs engine_ends (core 125.28 um tall, 134.96 needed above the bank)

``u_key_data`` went to the south end of the engine column (MY, pins east,
at x 123.52, y 4.32) and ``u_key_tweak`` to its north end (R0, pins west,
at x 137.72, y 82.80), with the FIFO register files east of them. Every
macro was legal and the placement checks passed in all four modes::

    mode func: setup WNS 18.5 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    mode capture: setup WNS 18.5 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    mode shift: setup WNS 731.4 ps, TNS 0.0 ps at the slow corner (placement parasitics)

The engine column is 51.8 µm wide here and its local density 47.3% by the
floorplan check. By the density map (bins of 5 µm) the mean is 40.7%, the
95th percentile 66.8% and the peak 72.2%, on a core filled to 68.6%. A core
of 125 µm at the target 56% would be wider and emptier than this. The
floorplan check failed only on utilization, as it must at 68.6% against 56%.

.. image:: place-short-density.png

Not run: anything after global placement.

Run place-n1-channel: trial placement with a channel between the key SRAMs
==========================================================================

Commit 574a6bd opens 10.8 µm of rows between the two key SRAMs, which stood
back to back in place-n1, because the legalization inside global routing
could not move a repair buffer off the 69 µm obstruction they made
(full-pass-1). The flow ran again from synthesis with
``make final FLOW_WORK=build/flow_n1c NUM_CORES=8``.

After global placement and scan stitching::

    mode func: setup WNS -9.2 ps, TNS -9.2 ps at the slow corner (placement parasitics)
    instances without taps and fill: 47872
    mode shift: setup WNS 747.4 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    mode capture: setup WNS -9.2 ps, TNS -9.2 ps at the slow corner (placement parasitics)

One endpoint misses by 9.2 ps, against +23.6 ps in place-n1. Both lie well
inside the 5% of the period (-45 ps) allowed at this stage, and global
placement moves by this much from one floorplan to the next, so we keep the
channel for the legalization it makes possible. The floorplan check passed
(key SRAMs above the bank, engine column 72.4 µm wide at 39.4% local
density), the SLVT share is 0.0%, and the density map reads::

    engine column x 121.4 to 193.8 um: 420 bins of 5.0 um, mean density 38.8%, 95th percentile 52.0%, peak 56.7%

.. image:: place-n1-channel-density.png

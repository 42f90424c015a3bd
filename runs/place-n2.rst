Run place-n2: first full-size placement, two round units
=========================================================

The RTL with two round units (ROUND_UNITS = 2) was taken through synthesis,
floorplan, scan swap, global placement and scan stitching with ``make place``
on eight threads, as of commit f082832. The run decided the number of round
units together with place-n1.

Synthesis at 909 ps gave 63,568 cells (17,032 µm² with the macros), 9,085
flops, 26 clock gates and 4 asynchronous reset flops. The floorplan script
sized a core of 219.13 x 146.07 µm, tall enough for the key SRAMs above the
buffer bank, and the placement checks passed in all four modes::

    mode func: setup WNS 28.9 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    instances without taps and fill: 60969
    mode capture: setup WNS 9.1 ps, TNS 0.0 ps at the slow corner (placement parasitics)
    mode shift: setup WNS 712.3 ps, TNS 0.0 ps at the slow corner (placement parasitics)

The engine column came out 82.9 µm wide at a mean local density of 38.9%
(95th percentile 51.8%, peak 60.8%, bins of 5 µm), under the 55% that the
plan allows there.

The 60,969 instances lie 10,969 above the planned 50,000. One round unit
removes about 14,000 of them, which is why place-n1 followed.

The run took 33 minutes, 18 of them in global placement. Repair, the clock
tree and routing were not run.

Run full-pass-2: the committed floorplan through global routing
================================================================

``make final FLOW_WORK=build/flow_n1c NUM_CORES=8`` on commit 574a6bd, with
the key SRAM channel and the hold-buffer reserves released before detailed
placement, continued past the stage where full-pass-1 stopped. The flow's
own SDC (scan_en and scan_mode free) and its slow and fast corners judge
every figure here, and the clock tree is still the stock one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - note
   * - detailed placement
     - -6.9
     -
     - legal
   * - clock tree and repair
     - -216.8
     - -11,451
     - 289 ps of skew, 8,134 hold buffers
   * - global route and repair
     - +0.58
     - 0
     - no overflow, 473 more hold buffers

Global routing used 37.5% of M2, 29.5% of M3, 16.8% of M4, 6.0% of M5 and
20.4% of M6, with 510,162 µm of wire and no overflow on any layer. After it
the design holds 58,533 instances with taps and fill aside, 0.5% of them
SLVT. The legalization inside global routing passed, which it did not in
full-pass-1.

The repair at global route closed the setup misses that the stock tree left
(in full-pass-1 a gated branch arrived about 130 ps from the free ones), at
the cost of 8,607 hold buffers in all; in full-pass-1 most of them sat on
scan inputs. The clock tree plan is still the next step, since it should remove
most of those buffers and the setup miss after the tree.

Detailed routing then ran its first pass for about 33 minutes and had
reached::

    Completing 90% with 10005 violations.

when the run was stopped, before any repair pass of the router. Not run:
detailed routing to completion, fill, GDS, extraction and every sign-off
check after placement.

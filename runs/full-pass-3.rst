Run full-pass-3: the first routed design and its sign-off
=========================================================

This is the first run of the block through every stage to GDS and through
the whole of ``signoff run``. It took the detailed placement of
full-pass-2 (commit 574a6bd, the same outline that ``make outline`` later
froze), the tree of cts-plan-1, global routing with the 10 ps margin, and
then ``do-5_2_route``, fill, the final report and ``do-gds`` on 12 threads
in ``build/flow_n1d``. The flow scripts match commit 9df6ec5.

Detailed routing converged in 66 minutes and 24 GB::

    [INFO DRT-0199]   Number of violations = 17998.     (first pass)
    [INFO DRT-0199]   Number of violations = 2222.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Sign-off, ``signoff run signoff/auriga_cep.toml -D work=build/flow_n1d
-D variant=base``, gave::

    SIGNOFF FAIL auriga_cep (not signed off): 27 passed; failed: electrical, faults, record

============================================  ==============================
figure (sign-off, extracted)                  value
============================================  ==============================
setup slack, func and capture, SS             +11.6 ps
setup slack, shift, SS                        +748.4 ps
hold slack, every mode, FF                    +2.8 ps
clock latency core_clk at SS                  316.8 ps
clock skew                                    109.9 ps
routing and DRC violations                    0 and 0
static IR drop, worst rail                    2.09% (14.6 mV)
power at 1.1 GHz, workload activity           80.1 mW, of which macros 56.1 mW
placed cells, utilization                     54,057, 58.4%
wire length                                   402,767 µm, none on M7 above 417 µm
============================================  ==============================

The three failures and their causes:

* ``electrical``: slew over the Liberty limit of 320 ps on 33 pins at SS
  and 50 at FF. The worst net is ``net8359``, a BUFx10 that drives 93 AO21
  inputs of the realigner's byte-lane select (0.358 ns at FF). The flow's
  repair judged slew with global-route estimates and did not see it. The
  ECO stage (``flow/scripts/eco.tcl``) repairs slew with the extracted
  wires at both corners.
* ``faults``: the four-state fault's ``says`` string, "unknown control
  output", is also part of the clean run's summary line ("0 unknown
  control outputs"), so the fault could not be told from a clean copy. The
  string is now "unknown control output at", which only a failure prints.
* ``record``: ``runs/signoff.csv`` did not exist yet. It is written by a
  run with ``--record``.

The flow predicted +10.9 ps at global route with the platform's RC table,
and the extracted figure is +11.6 ps, 0.7 ps apart. The project's own
checks on this database: the scan shift simulation passed in every chain
(``make scan-sim``, 1,090 flops in each of chains 0 to 6 and 511 in chain
7), and the SLVT share is 0.5% (268 of 53,923 cells). The RC fit and the
correlation are recorded in rc-fit-1.

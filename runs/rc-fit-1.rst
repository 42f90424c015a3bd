Run rc-fit-1: the first RC fit and correlation
==============================================

``make rc-fit`` and ``make rc-correlation`` ran on ``5_route.odb`` of
full-pass-3. The fit extracts the routed block with OpenRCX and the
platform's rules, and fits capacitance and resistance per µm on M2 to M6
(M1 and M7 carry too few nets and keep the platform's values) and
resistance per cut on V1 to V5, against the length of each net in its
global route. We fit to the global-route lengths because they are what the
estimate multiplies. They are 1.62 times the routed length on M2 and 1.27
times on M3, so the fitted values are effective ones and lie below the
physical ones.

The correlation times the 1,000 worst setup paths at SS in func mode once
with the extracted parasitics and once with ``estimate_parasitics
-global_routing`` under the RC table, and compares each path's data arrival
from the launch clock edge.

==================================  ============  =============  ============  ======
RC table                            mean error    95th perc.     WNS at GR     limit
==================================  ============  =============  ============  ======
platform table (stock)              5.55% fail    8.09% pass     +10.9 ps      
fit weighted by 1/sqrt(value)       4.05% pass    7.96% pass     +68.7 ps      
fit unweighted (committed)          1.55% pass    4.78% pass     +47.0 ps      
fit unweighted, nets over 10 µm     1.53% pass    4.66% pass     +46.4 ps      
fit unweighted, nets over 30 µm     1.54% pass    4.54% pass     +46.3 ps      
limits                              5%            10%            within 20 ps  
==================================  ============  =============  ============  ======

The extracted WNS is +11.6 ps in every case, so only the platform's table
predicts it within 20 ps (0.7 ps), and the committed fit misses by 35.4 ps.
The weighted fit left the total capacitance 11% under the extraction,
because short nets, whose global-route length is least like the routed
one, weighed most. The unweighted fit lets the long nets decide and comes
within 4.4% of the total. That is the table in ``flow/rc/auriga_cep_rc.tcl``.

The worst path runs from ``u_ingress.beat_first`` through ``net8359``, the
BUFx10 with 93 loads that also fails the slew limit, to the realigner's
output register. Its extracted delay is 1,139.7 ps, and the committed fit
estimates 1,075.2 ps, 64.5 ps short, while the platform's table gives
1,172.8 ps. A net of that fanout is routed longer than its Steiner tree,
and the per-layer figures cannot see it. The flow still uses the
platform's table, since the fitted one would make repair at global route
optimistic by about 35 ps. Both figures are listed as pending. The next
step is a fanout-dependent correction or a buffered ``beat_first``, and a
fit again after the ECO.

A third attempt left the short nets out of the fit
(``--minimum-length`` of 10 and 30 µm, on the same extraction), since their
global-route length is least reliable. The path errors barely moved and
the WNS gap stayed at 34.7 ps, so the gap is not a matter of the
per-layer values. Three fits have now missed the WNS figure, and it stays
listed with the best figure, 34.7 ps.

The ECO of eco-1 split ``net8359`` for slew. Its extracted setup slack
is +16.9 ps, 6.0 ps from the flow's own global-route figure of +10.9 ps;
no global route of the ECO netlist exists to compare the fitted table
with.

``make rc-correlation-bad`` reads the committed table with every
capacitance doubled and must fail; it did.

Run gr-margin-1: global-route margin 5 ps
=========================================

A stage restart of commit 241a5ca (global-route setup margin 5 ps instead
of 15 ps, otherwise release-4's flow) from release-4's database after the
tree, 10 threads, from 05:00 UTC on 28 December: a fresh clone, with
release-4's results up to ``4_cts`` copied in and ``make signoff
NUM_CORES=10`` continued from global routing. Release-6 showed that a
clean run of this flow at 10 threads writes ``4_cts.odb`` byte for byte as
release-4 did, so up to the routed database this is the clean run's
result. The run was stopped by hand at 06:27 in the ECO's first timing
pass, after the RC correlation had missed, to free the machine for
gr-long-1; no sign-off step ran.

Stages
------

=========================  ==========================================================
stage                      result
=========================  ==========================================================
global route               7 minutes; 48 launch flops swapped before it; 7
                           endpoints under the 5 ps margin after the estimate (worst
                           +2.4 ps, as in release-4), 2 gates resized, +11.8 ps
                           after repair; 116 hold buffers; no overflow
detailed route             62 minutes, 0 violations after the fifth pass (18,851,
                           2,360, 1,490, 26, 0), 433,290 µm of wire, 23.2 GB peak
ECO                        clock pass: 61 clock buffers to SLVT; on the pass's
                           extraction core_clk 68.6 to 53.8 ps and fab_clk 15.3 to
                           10.6 ps at SS; first timing pass stopped by hand
=========================  ==========================================================

Global-route usage: M2 38.6%, M3 32.2%, M4 17.3%, M5 6.7%, M6 21.8%,
M7 0.6%, 20.2% in all.

RC correlation
--------------

``flow/scripts/rc_correlation.tcl`` run by hand on ``base/5_route.odb``
(4 threads)::

    mean |est-ext|/ext: 1.63 % (limit 5 %) pass
    95th percentile: 3.18 % (limit 10 %) pass
    WNS estimated at global route: 11.8 ps, extracted: -8.3 ps, difference 20.1 ps (limit 20 ps) FAIL

The lower margin brought the WNS at global route from +15.1 to +11.8 ps,
since one repair move lifted all 7 paths under the margin past the next
worst path, but the extracted WNS came out 3.0 ps lower than release-4's.
The worst extracted paths are again ``u_packer.write_left[1]`` to
``u_ingress.main_user[31]`` and ``[36]`` (-8.3 and -7.9 ps); the next
are the ingress data registers from +4.8 ps.

Probe on the routed database
----------------------------

A script outside the repository (the timing probe of release-5's record,
restricted to long nets) swapped each driver of size 5 or less with under
150 ps of extracted setup slack whose net spans more than 80 µm between
its cells' origins to the smallest cell of twice its drive, in place with
the same wires and extraction, and timed both parasitics again:

=========================================  ==============  ==============
figure                                     release-4       gr-margin-1
=========================================  ==============  ==============
long nets: drivers swapped                 31              31
extracted WNS                              -5.3 to +9.6    -8.3 to +4.8
WNS at global route after                  +14.6           +5.2
WNS figure                                 20.3 to 5.0 ps  20.1 to 0.4 ps
long nets and nets of 16 or more loads:    541             534
drivers swapped
extracted WNS                              -5.3 to +22.8   -8.3 to +18.6
WNS at global route after                  +14.6           +5.2
WNS figure                                 20.3 to 8.2 ps  20.1 to 13.4 ps
                                           (extracted      (extracted
                                           above)          above)
long nets and nets of 8 or more loads:     1,208           1,190
drivers swapped
WNS figure                                 19.4 ps         5.0 ps
=========================================  ==============  ==============

The probe with both kinds of net lifts the extracted WNS above the
estimate on both databases, since it makes both families of lossy paths
stronger (see gr-long-1). The WNS at global route after the swap is the
probe's, with no repair; in the flow the repair would lift it to the
margin.

The BUFx3 repair buffers that drive the ingress load enable 115 to 122 µm
away to single loads are among the 31. This is a timing probe, not an
attempt; the flow change that follows it (commit b6d94c3) is judged in
gr-long-1 (``runs/gr-long-1.rst``), which missed by more.

Run rc-probe-1: stronger launch flops on the worst paths
========================================================

``make rc-probe`` on the routed database of release-1 (commit 52fc501's
build), with the band at 60 ps and SDFHx2. It asks whether the weak flops
that launch the worst extracted paths cause the RC correlation's WNS miss,
without routing again.

The probe swapped four SDFHx1 flops in place, neither legalized nor
rerouted, and ran ``rc_correlation.tcl`` on the same extraction::

    rc_probe: extracted WNS -31.6 ps, 4 flops swapped to SDFHx2
      u_tweak.block_out[9]$_DFF_P_
      u_round[0].u_unit.stage_a_valid$_SDFF_PN0_
      u_ingress.cfg_last$_DFFE_PP_
      u_tweak.block_out[20]$_DFF_P_
    WNS estimated at global route: 28.3 ps, extracted: 7.3 ps, difference 21.0 ps (limit 20 ps) FAIL
    mean |est-ext|/ext: 1.99 % (limit 5 %) pass
    95th percentile: 3.56 % (limit 10 %) pass

=======================  ==========  ==========  ==========  ==========
database                 est. WNS    extr. WNS   offset      mean error
=======================  ==========  ==========  ==========  ==========
release-1, routed        +28.3 ps    -31.6 ps    59.9 ps     1.90%
four flops to SDFHx2     +28.3 ps    +7.3 ps     21.0 ps     1.99%
four flops to SDFHx3     +28.3 ps    +7.3 ps     21.0 ps     2.00%
13 flops (100 ps band)   +28.3 ps    +7.3 ps     21.0 ps     2.01%
=======================  ==========  ==========  ==========  ==========

The last two rows came from a hand-run copy of the same swap with SIZE 3
and with BAND 100. The worst
extracted path then starts at ``u_tweak.block_out[10]`` and carries 0.5%
of estimate error; the estimate's worst path is a different one, the
enable of an order-queue entry gate. The offset that is left, 21.0 ps,
comes from the two timings ranking different paths worst.

So the weak launch flops explain 39 of the 60 ps. A repair at global
route that gives the launch flops of near-critical paths a stronger drive
is the next attempt, and it needs a new clean run to be judged, since the
swaps here were not legalized or routed.

Correction (from gr-flops-1)
----------------------------

The last paragraph but one is wrong about the 21.0 ps that is left. A
timing of this probe's database with ``report_checks`` shows the worst
extracted path, ``u_tweak.block_out[10]`` to ``u_tweak.key_words[234]``,
at +7.3 ps extracted and +37.6 ps estimated, 30 ps apart; it starts at
an SDFHx1 with 7 loads and a 187 ps edge, which the probe left because it
took only the flop of the worst path into each endpoint. See
``runs/gr-flops-1.rst``.

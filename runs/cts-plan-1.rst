Run cts-plan-1: the planned clock tree on the committed placement
==================================================================

The stock tree of full-pass-2 left 289 ps of skew, -216.8 ps of setup and
8,134 hold buffers. We rebuilt the tree on the same detailed placement
(``3_place.odb`` of full-pass-2, copied to ``build/flow_n1d``) with the
plan in ``flow/scripts/pre_cts.tcl`` and ``post_cts.tcl``: clock wires
estimated on M5, BUFx8 and BUFx12 only with a BUFx12 root, gated branches
balanced by level, and the SRAM clock pins taken off the tree and hung on
an early branch afterwards. ``make cts`` ran three times on 4 threads.

The first try stopped in ``post_cts.tcl``::

    Error: cts.tcl, 90 key "2" not known in dictionary

The script looked for tree buffers by their ``clkbuf`` name, and the
``core_clk`` port drives a repair buffer (``wire9935``) ahead of the tree.
The script now walks every buffer below the port. The second try picked
SRAM taps by arrival, and one SRAM was hung on the buffer just made for
another (``u_bypass1.u_ram/clk from sram_clkbuf_0``). The new buffers are
now left out of the candidates. The third try is the one kept.

==========================================  ================  ================
figure (SS, placement parasitics)           full-pass-2       cts-plan-1
==========================================  ================  ================
core_clk register clock arrival             187 to 357 ps     310 to 415 ps
mean core_clk register arrival              not recorded      363.8 ps
SRAM clock arrival (core_clk)               377 to 428 ps     255 to 274 ps
FIFO read clock arrival                     not recorded      90 to 94 ps
setup WNS after the tree, before repair     -216.8 ps         -153.9 ps
setup WNS after repair (flow SDC)           +0.33 ps          +28.5 ps
hold buffers                                8,134             3,828
==========================================  ================  ================

The worst setup after the tree is the enable of a clock gate, which sits
at the top of its branch and is clocked about 200 ps before the registers
that drive its enable::

    Clock core_clk
     376.38 source latency u_tweak.phase[1]$_SDFFE_PP0P_/CLK ^
    -164.57 target latency u_tweak.u_gate_key.u_icg/CLK ^

Repair after the tree had a 40 ps setup margin in this run and reached
+28.5 ps, with one endpoint short of the margin. The hold buffers, sorted
by what they feed (``flow/scripts/hold_loads.tcl`` on ``4_cts.odb`` of each run):

=====================  ============  ===========
hold buffers feeding   full-pass-2   cts-plan-1
=====================  ============  ===========
SRAM inputs            779           0
logic only             3,156         716
scan inputs only       2,864         2,848
both                   1,335         264
=====================  ============  ===========

Most of what is left feeds scan inputs. Stitching the chains again after
the tree, in the order of the leaf clock nets, is the next step for those,
and has not been tried.

Global routing of the same database then gave no overflow on any layer
(M2 36.7%, M3 29.0%, M4 16.5%, M5 5.7%, M6 20.8%, M7 0.1%). Setup read
-22.7 ps before repair, 51 ps worse than after the tree, and +10.9 ps after
repair with the 10 ps margin, with 220 more hold buffers.

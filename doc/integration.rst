Integration of the sector packer
================================

``auriga_cep`` is a hard block with two 128-bit AXI4-Stream ports, one per
clock, eight SRAM macros inside and one supply. Its ports, packet formats
and reset behaviour are specified in *Interface of the sector packer*, and
its inner design in *Specification of the sector packer*. These notes give
what the chip needs to place, connect, time and test it. The DPU carries
eight instances, one per write pipeline.

The block's outline is its die, a 3:2 rectangle of 219.078 x 146.070 µm
(32,000.7 µm²) with its origin at the lower left, fixed at RTL freeze. The
core inside it is 210.438 x 137.430 µm, 4.32 µm in from every edge. Every
figure below names the run that made it. Runs are recorded in ``runs/``.


Clocks
------

==============  =========  ====================  ====================================
clock           pin side   period                notes
==============  =========  ====================  ====================================
``core_clk``    west       0.909 ns (1.1 GHz)    ingress, packer and engine
``fab_clk``     east       1.000 ns (1.0 GHz)    egress port and the FIFO read side
==============  =========  ====================  ====================================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them beyond the reset lengths under Resets. Only the FIFO's Gray pointers and its handshake
flags cross, through two-flop synchronizers inside the block, so the chip
constraints should declare the two clocks asynchronous at this block. Both
clocks must run through every reset, because the FIFO handshake that
follows needs both sides. Either clock may stop outside a reset, and the
block then waits with nothing lost.

The block is timed with 25 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks. Scan shift runs both clocks at 100 MHz.

The chip balances its clocks against the block's insertion delay, the mean
arrival at the block's registers from its clock pin. The table gives it
per corner with the extracted parasitics of run release-12
(``clock_arrivals.tcl``, ``make clock-arrivals``), with the spread of the
registers' arrivals and the SRAM clocks, which arrive early on purpose.

============  ======  ===============  =================  =======  =================
clock         corner  insertion delay  register arrivals  spread   SRAM clock pins
============  ======  ===============  =================  =======  =================
``core_clk``  SS      337.6 ps         320.9 to 376.4 ps  55.4 ps  214.9 to 256.0 ps
              TT      256.6 ps         244.0 to 291.9 ps  47.9 ps  163.3 to 195.9 ps
              FF      210.7 ps         199.2 to 246.2 ps  47.1 ps  134.6 to 161.7 ps
``fab_clk``   SS      197.7 ps         192.0 to 203.6 ps  11.6 ps  88.9 to 89.1 ps
              TT      147.1 ps         141.1 to 152.5 ps  11.4 ps  64.0 to 65.9 ps
              FF      118.9 ps         112.7 to 124.1 ps  11.4 ps  50.0 to 53.2 ps
============  ======  ===============  =================  =======  =================


Resets
------

===============  ===========  ===================  =====================================================
reset            clock        minimum length       rule
===============  ===========  ===================  =====================================================
``core_rst_n``   core_clk     8 cycles (7.3 ns)    active low, asserted asynchronously, may be released
                                                   at any time, synchronized inside
``fab_rst_n``    fab_clk      8 fab_clk and 8      same
                              core_clk cycles
                              (8 ns at the rated
                              clocks)
===============  ===========  ===================  =====================================================

Each reset clears only its own domain, and the two can be used alone or
together in any order. Both clocks must run during the reset. While
``core_rst_n`` is low ``s_axis_tready`` is low, from the moment it falls,
and while ``fab_rst_n`` is low ``m_axis_tvalid`` is low from the first
``fab_clk`` edge. After a core reset every key slot is invalid, so keys
must be written again before data blocks can use them. What each reset
does to the packets in flight, and how the fabric sees it, is given in
*Interface of the sector packer*, section Resets.

In ``scan_mode`` the reset ports drive the internal resets directly, so
the tester controls them.


Port timing
-----------

The budgets below are the specification's. Outside delays are counted
from the mean arrival of the clock at the block's port registers, so the
chip should deliver the neighbour's clock aligned with that point. The
block's insertion delay to that mean is in the table under Clocks, and
the Liberty models count their port timing from there. Skew between the port registers is checked at
sign-off and comes out of the block's share.

====================================  ==========  =========  =========  =================
ports                                 clock       outside    inside     load, driver
====================================  ==========  =========  =========  =================
``s_axis_*`` inputs                   core_clk    320 ps     564 ps     BUFx4 driver
``s_axis_tready``                     core_clk    320 ps     564 ps     5 fF
``m_axis_*`` outputs                  fab_clk     500 ps     475 ps     10 fF
``m_axis_tready``                     fab_clk     500 ps     475 ps     BUFx4 driver
scan ports in shift                   both        3 ns       6.975 ns   BUFx4, 5 fF
====================================  ==========  =========  =========  =================

The inside figure is the period less the outside budget and 25 ps of
uncertainty. Every input goes straight to a register and every output
comes straight from one. The one exception is ``s_axis_tready``, which is
its register ANDed with the core reset so that it falls at once. That
makes ``core_rst_n`` to ``s_axis_tready`` a timed path through the
asynchronous clear of the reset synchronizer and one gate. The
compressor abuts the west edge, which is why ingress gets only 320 ps
outside. The fabric port sits across the storage cluster, which is why
egress gets 500 ps. ``scan_mode`` and ``scan_en`` are static in functional
use and must be tied low by the chip's test controller outside test.


Pins
----

=======  ==========================================================  =====
side     ports                                                       pins
=======  ==========================================================  =====
west     ``s_axis_*`` (217 pins), ``core_clk``, ``core_rst_n``       219
east     ``m_axis_*`` (187 pins), ``fab_clk``, ``fab_rst_n``         189
south    ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,               18
         ``scan_out[7:0]``
north    none
=======  ==========================================================  =====

Each stream lies on its edge in bit order from the south upward: on the
west edge ``s_axis_tdata[0]`` to ``[127]``, ``s_axis_tkeep[0]`` to
``[15]``, ``s_axis_tuser[0]`` to ``[69]``, ``s_axis_tlast``,
``s_axis_tvalid``, ``s_axis_tready``, ``core_rst_n`` and ``core_clk``, 219
pins from y = 58.332 to 142.044 µm; on the east edge ``m_axis_tdata[0]`` to ``[127]``,
``m_axis_tuser[0]`` to ``[55]``, ``m_axis_tlast``, ``m_axis_tvalid``,
``m_axis_tready``, ``fab_rst_n`` and ``fab_clk``, 189 pins from y = 28.380 to 100.572 µm,
measured from the die's lower left corner. Neighbouring pins stand 0.384
µm apart, 8 M4 tracks. Signal pins sit on M4 on the west and east edges
and on M5 on the south edge. Inside the block M2 to M7
carry signals and M8 and M9 carry power, so the chip cannot route over the
block. Every pin with its side, layer and position is listed in the pin
table below, which ``make handoff`` writes from the routed database
(run release-10; the scan ports on the south edge moved from release 1.2's places, and every other pin stands where it stood). The abstract LEF gives the same pins with their shapes.

.. include:: ../handoff/auriga_cep_pins.rst


Scan
----

=======  =============  ===========  =======================================
mode     ``scan_mode``  ``scan_en``  clocks
=======  =============  ===========  =======================================
func     0              0            functional periods
shift    1              1            both 10 ns (100 MHz)
capture  1              0            functional periods, at speed
=======  =============  ===========  =======================================

There are eight chains. Chains 0 to 6 shift on ``core_clk`` and chain 7
on ``fab_clk``, so both clocks must be pulsed in shift. ``scan_in[k]``
feeds chain ``k`` and ``scan_out[k]`` ends it. ``scan_out`` is held low
while ``scan_en`` is low. The two flops of each reset synchronizer are not
in a chain, and in ``scan_mode`` the reset ports reach the logic directly.
Chains 0 to 6 hold 1,138 or 1,139 flops each and chain 7 holds 699
(release-11). Every SDFH scan
flop has only a QN output, so each hop inverts. The hand-off's STIL file
gives each chain's ports, clock, length and flop order with the inversion
of each flop, and the set-up and load procedures.

``scan_en`` is timed in shift only, against both clocks at 10 ns with its
3 ns port budget; func and capture hold it at 0. After it changes at the
port it settles at every ``SE`` pin within the times below, measured on
the extracted ECO database of run release-12 (``make path-reports``, 8,699
timed endpoints). The tester must let it settle for the latest time
before the first clock edge that relies on it, in particular before the
launch edge of a launch-off-capture pattern.

======  ==================  ==================  ===================  ===================
corner  latest arrival      earliest arrival    worst setup slack    worst hold slack
        after the port      after the port      in shift             in shift
======  ==================  ==================  ===================  ===================
SS      3,492.6 ps          277.8 ps            +653.1 ps            +120.8 ps
FF      1,889.4 ps          142.0 ps            +2,164.7 ps          +30.1 ps
======  ==================  ==================  ===================  ===================

The latest arrival is at ``u_ingress.gap_entry0[0]``. The network
is a chain of repair buffers, not a balanced tree (22 in series on the
path to ``scan_out[0]`` in release-3; see Open items), so it is slow.
The worst setup slack from ``scan_en`` in shift is +603.9 ps at SS
(release-10).


Reading the egress
------------------

Every packet carries its kind in ``m_axis_tuser[1:0]``. A sector is 256
beats and a status packet is one beat, both ending with ``tlast``.

=================================  ==================================================================
what arrives                       what it means to the receiver
=================================  ==================================================================
kind 0 or 1, 256 beats             a packed or raw sector for the slot in ``tuser``, ready to store
kind 2, origin 0                   a data block in error, none of whose data is in any sector
kind 2, origin 1                   the answer to a configuration packet, with its tag in bits
                                   [127:64] and code 0 if it took effect
kind 2 with bit 10 set             a status sent again after a fabric reset, which may repeat one
                                   that arrived before the reset and is matched by tag or slot
kind 2, code 0x07, origin 2        a sector for that slot and key index that a fabric reset cut,
                                   whose blocks must be sent again
beats of kind 3 inside a sector    a sector cut by a core reset and completed with zero beats up
                                   to beat 255, to be discarded whole
=================================  ==================================================================

An error status may arrive before the sector that was open when the error
was found, because that sector closes later. After a core reset no status
reports the cut sector, since the core side has lost it, and every block
in flight at the core reset must be sent again. After a fabric reset the
resent statuses and the 0x07 reports come first, in their original order,
and then the packets that had not started.


Power
-----

The block has one supply pair (VDD, VSS) on M9 pins, the block's M9 straps
over the whole core (10.8 µm pitch). Static IR drop must stay within 3% on
each rail inside the block. Our figure assumes that the chip feeds the
block from flip-chip bumps as follows, and the chip's grid must feed it at
least that well.

=====  ==========================================  =======================
rail   bumps                                       feed into the block
=====  ==========================================  =======================
VDD    50 µm lattice from (25, 25) µm, 12 bumps    the M9 straps of the
       over the core                               rail under each 16 µm
VSS    50 µm lattice from (50, 50) µm, 8 bumps     pad, three points along
       over the core                               each strap
=====  ==========================================  =======================

The exact points are in the sign-off configuration's bump list, written by
``make power-sources``. The drop in the chip's grid up to the bumps comes
on top, so the chip must budget it from its own share.

=============================================  ============================  ===================
figure                                         value                         source
=============================================  ============================  ===================
four 256x128 buffers                           4 x 4 mW                      specification's
                                                                             limits
two 64x256 key SRAMs                           2 x 3 mW                      specification's
                                                                             limits
two 128x64 FIFO register files                 2 x 2 mW                      specification's
                                                                             limits
whole block, typical corner, workload          80.6 mW                       release-10
of which the eight macros                      56.1 mW (estimate)            release-10
of which standard cells                        24.5 mW, clock tree 8.4 mW    release-10
leakage, typical corner                        1.11 mW                       release-10
worst static drop, VDD                         2.17% (15.2 mV)               release-10
worst static drop, VSS                         1.70% (11.9 mV)               release-10
=============================================  ============================  ===================

Sign-off measured the whole block at 1.1 GHz with the activity of the
testbench's workload run, at the typical corner, and counted the SRAMs
from their Liberty views plus the specification's powers, so the SRAM
figures are estimates.


Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff/`` from the
ECO database that sign-off judged, and fails if any view is missing or
empty. The abstract LEF, the pin table and the Liberty models are also
kept in ``handoff/``, and sign-off checks that a build gives the same
files. The GDS, netlists and SPEF stay out of the repository.

===========================  ==========================================================
view                         contents
===========================  ==========================================================
``auriga_cep.gds``           the routed block with the kit's cell and macro layouts
                             merged in
``auriga_cep.v``             netlist without fill, tap and decap cells
``auriga_cep_physical.v``    netlist with every cell and the supply connections
``auriga_cep.lef``           abstract with the outline, pins and routing blockages
``auriga_cep_pins.rst``      pin table, included above
``auriga_cep_MODE.sdc``      constraints of func, shift and capture, each standing
                             alone with its port budgets as figures
``auriga_cep_CORNER.spef``   extracted parasitics under the names slow, typical and
                             fast. The kit's rules have one RC corner, so the three
                             files hold one OpenRCX extraction.
``auriga_cep_MODE_CORNER``   Liberty models of func and shift at SS, TT and FF, each
``.lib``                     written with only its own corner loaded and from an SDC
                             without driving cells
``auriga_cep_scan.stil``     chains, ports, clocks, flop order, ``scan_mode`` and
                             ``scan_en``
``timing/``                  summary per mode and corner (setup, hold, recovery,
                             removal, clock gating, pulse width) and the 20 worst setup
                             paths at SS and hold paths at FF of each mode
``ir/``                      worst static drop of each rail with its map, power by
                             group
``setup/``                   the generated technology set-up (cell lists), the fitted
                             RC table and the SLVT share, each naming its script
===========================  ==========================================================

The scan ports of the shift models are timed at 100 MHz. ``scan_mode``
carries no arc in any model, because every mode holds it by case
analysis. ``scan_en`` carries setup and hold arcs against both clocks in
the shift models only: shift times it, and func holds it at 0.


Open items
----------

- Hold inside the block is +12.6 ps at FF at sign-off (release-12); the
  hand-off's own timing report (``timing/paths_func_hold_fast.rpt``) reads
  +10.1 ps on a path from the port ``s_axis_tdata[11]`` to
  ``u_ingress.skid_data[11]``. Flat timing in the parent reads hold 4
  to 6 ps worse, which leaves about +4 to +8 ps there.
- ``scan_en`` settles slowly (3.5 ns at SS) because its network is a chain
  of buffers; the shift budget holds it.
- Eight blocks at N = 1 carry 80.5 Gb/s, half of the DPU's 160 Gb/s. N = 2
  needs a larger outline and a new run.
- The SRAM timing and power rest on typical-only views and are estimates.
- The views in ``handoff/`` were written by run release-12, on the flow
  of 6f709e0, and committed in fb2feb3. Run release-13, one ``make
  signoff`` in one go from 06493e6, wrote the same eight views and gave
  SIGNOFF PASS; the block is signed off at its own level, and the
  derivative ``auriga_cep_n2`` is not (README, Status). Release 1.3
  (e342109) holds the views of release-10.
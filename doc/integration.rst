Integration of the sector packer
================================

``auriga_cep`` is a hard block with two 128-bit AXI4-Stream ports, one per
clock, eight SRAM macros inside and one supply. Its ports, packet formats
and reset behaviour are specified in *Interface of the sector packer*, and
its inner design in *Specification of the sector packer*. These notes give
what the chip needs to place, connect, time and test it. The DPU carries
eight instances, one per write pipeline.

The outline is a 3:2 rectangle fixed at RTL freeze. The estimate is a core
of about 202 x 135 µm, and the frozen figure will replace it here.


Clocks
------

==============  =========  ====================  ====================================
clock           pin side   period                notes
==============  =========  ====================  ====================================
``core_clk``    west       0.909 ns (1.1 GHz)    ingress, packer and engine
``fab_clk``     east       1.000 ns (1.0 GHz)    egress port and the FIFO read side
==============  =========  ====================  ====================================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. Only the FIFO's Gray pointers and its handshake
flags cross, through two-flop synchronizers inside the block, so the chip
constraints should declare the two clocks asynchronous at this block. Both
clocks must run through every reset, because the FIFO handshake that
follows needs both sides. If ``fab_clk`` stops at another time, the egress
stalls and the credit holds the engine back, with nothing lost.

The block is timed with 25 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks. Scan shift runs both clocks at 100 MHz.


Resets
------

===============  ===========  ===================  =====================================================
reset            clock        minimum length       rule
===============  ===========  ===================  =====================================================
``core_rst_n``   core_clk     8 cycles (7.3 ns)    active low, asserted asynchronously, may be released
                                                   at any time, synchronized inside
``fab_rst_n``    fab_clk      8 cycles (8 ns)      same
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
block's insertion delay from its clock pin to that mean will be given in
the Liberty model. Skew between the port registers is checked at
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

The west edge carries 219 pins along about 135 µm, one every 0.6 µm,
which leaves plenty of tracks. Signal pins sit on layers between M2 and
M7, and the exact positions and layers are in the LEF. Inside the block M2 to M7 carry
signals and M8 and M9 carry power, so the chip cannot route over the
block. Power comes in on M9 pins over the whole block.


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
The chain lengths will be stated here once the chains are stitched.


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

The block has one supply pair (VDD, VSS) on M9 pins. Static IR drop must
stay within 3% on each rail inside the block. We analyse it fed from bumps
on 50 µm lattices over the M9 straps (see *Specification of the sector
packer*, Power grid and IR drop). The drop in the chip's grid up to the
bumps comes on top, so the chip must budget it from its own share.

=============================================  ======================  ==============================
figure                                         value                   source
=============================================  ======================  ==============================
four 256x128 buffers                           4 x 4 mW                specification's limits
two 64x256 key SRAMs                           2 x 3 mW                specification's limits
two 128x64 FIFO register files                 2 x 2 mW                specification's limits
whole block, SRAMs as Liberty states them      80.1 mW, SRAMs 56.1 mW  sign-off of eco-1
static IR drop, worst rail                     2.09% (14.6 mV)         sign-off of eco-1
=============================================  ======================  ==============================

The specification's limits give the macros 26 mW. Sign-off measured the
whole block at 1.1 GHz with the activity of the testbench's workload run,
at the typical corner, and counted 56.1 mW for the SRAMs from their
Liberty views and those limits, so the SRAM figures are estimates.


Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout into
``build/handoff/``. None of them is kept in the repository.

=============  ==========================================================
view           contents
=============  ==========================================================
GDS            the routed block with the kit's cell and macro layouts
               merged in
LEF            abstract with the outline, pins and routing blockages
Liberty        timing model of the ports in func mode at SS, TT and FF,
               each written with only its own corner loaded
netlist        final Verilog netlist after routing
SPEF           extracted parasitics of the routed block, one extraction
               under the three corner names (the kit's rules have one
               RC corner)
SDC            constraints for func, shift and capture
=============  ==========================================================

The views come from the ECO database of the flow variant ``eco``.
``signoff run`` passes on it (eco-1), and the README states what is still
open. The clock latency inside the block is 318 ps on ``core_clk`` at SS
(eco-1), and the port timing in the Liberty models counts from there.

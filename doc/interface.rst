Interface of the sector packer
==============================

The sector packer ``auriga_cep`` takes compressed blocks and configuration
packets on one 128-bit AXI4-Stream in the core clock, and sends encrypted
4 KiB sectors and status packets on a second 128-bit AXI4-Stream in the
fabric clock. This document gives everything that can be seen at the ports:
signals, packet formats, the order of packets, errors, resets and the
outcome wherever two requests meet on one resource. It is the reference for
the testbench and the reference model.

Byte ``k`` of a 128-bit word is bits ``[8k+7:8k]``. Multi-byte fields are
little-endian. Reserved fields are sent as zero and ignored on input.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     -
     - fabric clock, 1.0 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - async
     - fabric reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - core_clk
     - ingress data
   * - ``s_axis_tkeep[15:0]``
     - in
     - core_clk
     - ingress byte enables, bit ``k`` for byte ``k``
   * - ``s_axis_tuser[69:0]``
     - in
     - core_clk
     - ingress sideband, read on the first beat of a packet
   * - ``s_axis_tlast``
     - in
     - core_clk
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - core_clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - core_clk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata[127:0]``
     - out
     - fab_clk
     - egress data
   * - ``m_axis_tuser[55:0]``
     - out
     - fab_clk
     - egress sideband, constant through a packet except for aborted beats
   * - ``m_axis_tlast``
     - out
     - fab_clk
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - fab_clk
     - beat valid
   * - ``m_axis_tready``
     - in
     - fab_clk
     - beat accepted when high with ``m_axis_tvalid``
   * - ``scan_mode``
     - in
     - static
     - test mode: resets come straight from the ports, 0 in functional use
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional use
   * - ``scan_in[7:0]``
     - in
     - core_clk, fab_clk
     - scan chain inputs; chain 7 is clocked by ``fab_clk``
   * - ``scan_out[7:0]``
     - out
     - core_clk, fab_clk
     - scan chain outputs, held low while ``scan_en`` is low

Both streams follow AXI4-Stream: a beat moves on a rising clock edge at
which ``tvalid`` and ``tready`` are both high, and once ``m_axis_tvalid`` is
raised, the beat and its sideband do not change until it has moved.
``s_axis_tready`` can be low for many cycles, for example while both
staging buffers are full. Every input is sampled by a register, and every
output except ``s_axis_tready`` comes straight from a register.
``s_axis_tready`` is also forced low at once by ``core_rst_n``.


Ingress packets
---------------

``s_axis_tuser`` is read on the first beat of a packet and ignored on the
others.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [1:0]
     - type
     - 0 data block, 1 configuration packet, 2 and 3 unknown (error)
   * - [2]
     - incompressible
     - the block is a whole sector that skips the packer
   * - [8:3]
     - key index
     - key slot for the block, or the slot that a configuration packet names
   * - [21:9]
     - length
     - block length in bytes
   * - [69:22]
     - slot
     - physical slot of the block (48 bits)

Data blocks
~~~~~~~~~~~

A data block is sent as one packet. Its bytes are the kept bytes of its
beats in order, byte 0 first. The first beat may start at any byte offset,
and every later beat starts at byte 0. The kept bytes of a beat are
contiguous, and every beat but the first and the last keeps all 16 bytes.
A short block can start and end in one beat. The packer counts the kept
bytes (``tkeep`` ones) and does not check the shape of ``tkeep``. A beat
whose kept bytes are not contiguous gives unspecified data in that block
only.

A compressed block is 1 to 4080 bytes long. An incompressible block is
exactly 4096 bytes long.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

``tkeep`` and the length field are ignored. Beat 0 carries the command.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - beat 0 bits
     - field
     - meaning
   * - [7:0]
     - opcode
     - see the table of opcodes
   * - [63:32]
     - value
     - argument of the opcode
   * - [127:64]
     - tag
     - returned unchanged in the status packet

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - opcode
     - name
     - beats
     - effect
   * - 0x01
     - key write
     - 5
     - beats 1 and 2 hold the data key (bytes 0 to 15, then 16 to 31),
       beats 3 and 4 the tweak key, both AES-256 keys in the byte order of
       IEEE Std 1619. The slot named by the key index becomes valid.
   * - 0x02
     - key invalidate
     - 1
     - the slot named by the key index becomes invalid
   * - 0x03
     - set flush timeout
     - 1
     - value[23:0] is the flush timeout in core cycles, 0 turns it off
   * - 0x04
     - status request
     - 1
     - changes no key or setting and, like every configuration packet that
       takes effect, closes the open sector; the status packet returns the
       flush timeout

An unknown opcode is answered with 0x06, whatever its length.
A configuration packet with another opcode, or whose ``tlast`` does not
fall on its last beat, is answered with an error status and has no other
effect: it changes no key slot or setting and leaves the open sector open.
Its status can therefore leave before the open sector.

Sector settings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - setting
     - bits
     - reset
     - meaning
   * - flush timeout
     - 24
     - 0 (off)
     - core cycles that an open packed sector waits for its next block
       before it closes

The timer of the open sector starts from the full timeout when the
``tlast`` beat of a block that joined it moves at the port, also when that
block is then rewound. It does not count while a data block arrives, from
the move of its first beat to the move of its ``tlast``. Other packets do
not stop it. If it runs out while one of them arrives, the sector closes
after that packet's ``tlast``. Key slots and sector settings can only be
written. Every key slot is invalid
after a core reset.


Packing
-------

A packed sector holds 256 granules of 16 bytes. Each block in it takes one
header granule followed by its bytes, padded with zeros to a whole granule,
so a block of ``L`` bytes takes ``1 + ceil(L/16)`` granules. Blocks follow
each other without gaps in arrival order, and the sector is padded with zero
granules to 256.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - header bytes
     - field
     - meaning
   * - 1:0
     - length
     - block length in bytes, 1 to 4080
   * - 2
     - flags
     - bit 0 is 1 (header present), bits 7:1 are 0
   * - 3
     - index
     - position of the block in the sector, from 0
   * - 15:4
     -
     - zero

A reader finds the blocks by walking the headers from granule 0 until a
zero granule or the end of the sector.

The packer has one open packed sector at most. A compressed block joins the
open sector when it has the same slot and key index and fits in the
granules left. The open sector closes:

1. when a data block for another slot is accepted, or an incompressible
   block for any slot;
2. when a configuration packet takes effect;
3. when fewer than two granules remain after a block;
4. when the flush timeout expires.

A packed sector is encrypted under the slot and key index of its blocks.
An incompressible block becomes a raw sector of its 4096 bytes, encrypted
under its own slot and key index.

The current slot is the slot of the open sector, or of the last packed
sector that closed while no data block for another slot has been accepted
since. A compressed block for the current slot is accepted only if the open
sector has its key index and room for it. Otherwise it is rejected with
error 0x04 (does not fit), because a second packed sector for one slot
would overwrite the first in storage. An incompressible block for the
current slot is accepted and sent as a raw sector after the packed one.
A block counts as accepted once it passes the checks on its first beat,
even if its length turns out wrong at the end. When a rewind discards a
sector, there is no current slot until the next block is accepted.


Errors
------

A block in error leaves no data in any sector and is answered with one
status packet. The rest of its packet is taken and dropped.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - code
     - name
     - cause
   * - 0x00
     - ok
     - a configuration packet that took effect
   * - 0x01
     - length range
     - a compressed block of 0 or over 4080 bytes, or an incompressible one
       of other than 4096 bytes
   * - 0x02
     - length mismatch
     - ``tlast`` before or after the stated length, or on the wrong beat of
       a configuration packet
   * - 0x03
     - key invalid
     - a data block whose key slot is not valid
   * - 0x04
     - does not fit
     - a compressed block for the current slot with another key index, or
       with more granules than the open sector has left, or after that
       slot's sector closed
   * - 0x05
     - unknown type
     - packet type 2 or 3
   * - 0x06
     - unknown opcode
     - a configuration opcode not in the table
   * - 0x07
     - sector cut
     - a fabric reset cut a sector that had not left the egress port whole

The checks of length range, key, fit and type are made on the first beat,
in this order: type, length range, key, fit. A block that fails one of them
changes nothing in the packer: the open sector stays open. A length
mismatch is found on the beat that ends the block or passes its stated
length, and the block is then removed from the open sector (rewound). If it was the only block there, the sector is
discarded and never sent. An incompressible block in error frees its
bypass buffer.


Egress packets
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``m_axis_tuser``
     - field
     - meaning
   * - [1:0]
     - kind
     - 0 packed sector, 1 raw sector, 2 status, 3 aborted
   * - [7:2]
     - key index
     - key slot of the sector or of the request answered
   * - [55:8]
     - slot
     - physical slot of the sector or of the block answered; 0 for a
       configuration packet

A sector is exactly 256 beats, the XTS-AES-256 ciphertext of its 4096
bytes under the data key and tweak key of its key slot, with the slot as
the data unit number (IEEE Std 1619, clause 5.1) and beat ``j`` as block
``j`` of the data unit. ``tlast`` is on beat 255. A status packet is one
beat with ``tlast``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - status bits
     - field
     - meaning
   * - [7:0]
     - code
     - see the table of errors
   * - [9:8]
     - origin
     - 0 data block (also a packet of unknown type), 1 configuration
       packet, 2 egress
   * - [10]
     - resent
     - this status packet was sent again after a fabric reset
   * - [31:16]
     - detail
     - the length field of ``s_axis_tuser`` for a data block (also for
       code 0x05), the opcode for a configuration packet, 0 for code 0x07
   * - [63:32]
     - value
     - for a status request the flush timeout, else 0
   * - [127:64]
     - tag
     - the tag of a configuration packet, else 0

Order
-----

Packets leave in the order in which their cause arrived. A sector leaves
in the order in which it closed, a raw sector in the order of its block,
and a configuration packet's status after every sector that closed before
it. An error status leaves after every sector that closed before the error
was found. It can leave before the open sector, which closes later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - key write or invalidate of slot ``k`` while sectors under ``k``
       wait for encryption
     - The valid bit changes when the configuration packet is accepted, so
       every block after it is checked against the new state. Sectors that
       closed before the packet are encrypted with the old key, and those
       after it with the new key.
   * - tweak key of the next sector read early
     - No key read passes an unwritten key write, so a sector never pairs
       an old tweak key with a new data key.
   * - two configuration packets back to back
     - The second waits at ingress until the first has been written.
       ``s_axis_tready`` can take up to three beats of it before falling.
       Packets behind the second are checked when the wait ends.
   * - a block in error behind an open sector
     - The error status can leave before the open sector. A rewound only
       block discards its sector.
   * - flush timeout against the next block for the same slot
     - If the block arrives first, it joins the sector. If the timer
       expires first, the block is rejected with 0x04. When the block's
       first beat moves within three cycles of the expiry, either outcome
       can happen.
   * - order of equal events in one cycle
     - none can meet: one ingress beat is taken per cycle, and a sector
       closes before the block that closed it opens the next one.


Resets
------

Both resets are active low and asynchronous. Each clears its own domain,
and neither port accepts a transfer while the logic behind it is in reset.
The clocks run during and after every reset. core_rst_n must be held for
at least 8 core_clk cycles, and fab_rst_n for at least 8 fab_clk cycles and
8 core_clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - its own side
     - the other side
   * - ``core_rst_n``
     - ``s_axis_tready`` falls at once. Sectors, blocks and keys in flight
       are lost, and every key slot becomes invalid. After release, ingress
       can take a beat in the first cycle after ``s_axis_tready`` rises.
     - The fab side ends the packet that it has started on egress with
       zero beats of kind 3 (aborted), each with the same slot and key, and
       ``tlast`` on beat 255. A beat that was already offered keeps its
       data. It then drops the rest of the FIFO. No egress packet that had
       not started is sent. The fab side sees the reset within 2 core_clk
       and 6 fab_clk cycles of its start, and a packet whose first beat it
       offers before then counts as started.
   * - ``fab_rst_n``
     - ``m_axis_tvalid`` is low from the first ``fab_clk`` edge in reset.
       The packet on egress is dropped.
     - Ingress is not disturbed. Every status packet that had not left the
       egress port whole is sent again with bit 10 set, and every sector that
       had not left whole is reported by a status packet with code 0x07 and
       the sector's slot and key index. These come first after the fab side
       is back, in their original order, followed by the packets that had
       not started.
   * - both
     - cleared
     - cleared

After ``fab_rst_n`` is released, egress resumes once the FIFO handshake
has passed both ways and the core side has dropped the granules still in
its pipeline, at most 60 core cycles after the release of a reset of the
minimum length, at the rated clocks.

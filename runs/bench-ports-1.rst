Run bench-ports-1: the flush timer, status packets between sectors and the egress rate
=======================================================================================

Three faults were worked at the ports of 07b40ad, at N = 1, 2 and 3. The
flush timer ran on the packer's view of a block rather than on the beats at
the port. Status packets between two sectors filled the four-entry packet
table, so the next sector started late. The fab output read the FIFO every
second cycle, so the port offered a beat every second cycle.

The bench got one new run and two new phases, written from the interface
and the specification (commit 475cdf0):

================  =============================================================
run               what it checks
================  =============================================================
``flush_timer``   (a) a block held behind two full sectors, (b) a joining block
                  held behind a 0x08 packet, (b) again with a two-beat set
                  flush timeout packet, (c) an overlong block with idle cycles
``workload``      two phases of 14 raw sectors with statuses between them;
                  cycles per granule times N from sector 4 to 14, limit 14.014
``stall``         a phase with ``m_axis_tready`` low while three raw sectors
                  fill the FIFO, then high: 100 beats must take 100 cycles
================  =============================================================

The RTL mends are in 8e46f20 (timer, in the ingress stage), 0825b7e
(eight-entry packet table, status beats, held granule at N > 1) and
9f4d952 (skid buffer in the fab output). Main has all of them with the
bench at 56255a9.

Results
-------

``make bench`` and ``make bench-n2`` (``signoff run ... --only
lock,design,bench -j 3``), on the RTL of 07b40ad with the new bench, and
on 56255a9. N = 3 was run with a wrapper at ``ROUND_UNITS = 3`` outside
the repository, on 07b40ad's RTL only.

===============================================  ==========  ==========  ==========  ==========  ==========
figure                                           07b40ad     07b40ad     07b40ad     56255a9     56255a9
                                                 N = 1       N = 2       N = 3       N = 1       N = 2
===============================================  ==========  ==========  ==========  ==========  ==========
three type-2 packets after every sector          14.438      14.913      15.389      14.000      14.000
one type-2 packet, a status request every third  14.000      13.998      14.023      14.000      14.000
fab_clk cycles for 100 beats from a full FIFO    200         200         200         100         100
``flush_timer``, cases (a), (b), (b), (c)        fail        fail        fail        pass        pass
bench items passed                               13 of 16    13 of 16                16 of 16    16 of 16
===============================================  ==========  ==========  ==========  ==========  ==========

The status-rate figures are cycles per granule times N. The second case
fails only at N = 3 on 07b40ad, as the fault was found. In the stall run on
56255a9 the fourth beat moved 3 fab_clk cycles after ``tready`` rose, and
the next 100 beats took 100 cycles. The flush timer run at N = 1 printed::

    INFO flush timer (a): A1 tlast at cycle 559, expiry at 659
    INFO flush timer (a): A2 offered from cycle 759, first beat moved at 3952
    INFO flush timer (b), opcode 0x08: B1 tlast at cycle 11923, expiry at 11973, B2 from 11925 to 15504, held 3400 cycles
    INFO flush timer (c): A2 from cycle 34576 to 34717, A3 at 34718
    INFO run flush_timer: 0 errors, 6 packed and 4 raw sectors and 16 status packets expected

Mutants and coverage on 56255a9 (``make mutants``, ``make coverage``):
90% of all mutants and 90% of control mutants killed, 100% of lines and
99.51% of branches. The five survivors:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - mutant
     - set
     - note
   * - ``packer.v:231``, a constant bit in ``blk_kind == KIND_RAW``
     - all
     - staging-buffer alternation, a known survivor
   * - ``dispatcher.v:275``, ``!next_started`` stuck at 1
     - all
     - the new start rule, needs a better test
   * - ``ingress_stage.v:445``, ``act_data & overrun`` stuck at 0
     - all
     - dropping after an overrun, needs a test
   * - ``packer.v:229``, ``blk_start & (blk_kind == KIND_NEW)`` stuck at 1
     - control
     - staging-buffer alternation, a known survivor
   * - ``clock_gate.v:14``, ``~rst_n`` stuck at 1
     - control
     - clock gates open in reset, a known survivor

At N = 2 (``make mutants-n2``, ``make coverage-n2`` on the same tree)
26 of 30 mutants and 17 of 20 control mutants were killed, against the
derivative's limits of 26 and 14, with 100% of lines and 99.52% of
branches. Its seven survivors are in ``egress_writer.v:350``
(``entry_complete``), ``clock_gate.v:12``, ``ingress_stage.v:445``
(``dropping``), ``ingress_stage.v:494`` (the reset value of
``timer_base`` after a joined block), ``dispatcher.v:315`` (``quiet``),
``packer.v:231`` and ``packer.v:331`` (``!oq_full``).

More stimulus for the survivors
-------------------------------

Commits a0346c4 and 826e8d9 (merged at 8322aea) add four phases to
existing runs, since both levels have the 12 runs that sign-off allows:
``stall`` fills the four status beats and then the order queue behind a
stalled fabric and closes a sector into the full queue, ``reset_core``
sends statuses and raw sectors in pairs from table entry 0 after a core
reset, ``flush_timer`` gets a case (e) in which only the timer may close a
sector after refused one-beat packets and an overlong first beat, and
``workload`` measures the rate with four statuses between sectors (14.000
at N = 1, 14.001 at N = 2). Each was seen to fail on a hand-made copy of
the RTL with the fault in (``packer.v:331``, ``egress_writer.v:350`` in
entry 0, ``ingress_stage.v:445`` with ``!check_last`` stuck).

On 8322aea, ``make mutants`` gives 90% and 90% with the same five
survivors at N = 1, and ``make mutants-n2`` 27 of 30 and 18 of 20 (was 26
and 17), with five survivors: ``egress_writer.v:350`` (another bit of the
same table write), ``clock_gate.v:12``, ``ingress_stage.v:494``,
``dispatcher.v:315`` and ``packer.v:231``. By reading the RTL, the
survivors ``dispatcher.v:275``, ``ingress_stage.v:445`` (``act_data &
overrun``), ``packer.v:229`` and ``231``, both clock-gate faults and the
reset value of ``timer_base`` change nothing that the ports can show.
That reasoning was not proved, and ``dispatcher.v:315`` has no test yet.

What was not run
----------------

The bench has no N = 3 level, so N = 3 after the mends was run only in the
RTL engineers' own scratch benches, which are not in the repository: three
type-2 packets after every sector read 13.999, one with a status request
every third 13.995. The bench's own model flags a data block within 8
cycles of an expiry as undecided, which is wider than the interface's
three cycles. No run refuses a data block on its first beat while the
timer runs.

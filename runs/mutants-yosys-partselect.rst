Run mutants-1: mutant check failed on the RTL as Yosys reads it
=================================================================

The first ``signoff run --only mutants`` (commit 059b4de) stopped before
drawing any mutant, because the unmutated design failed the workload run::

    error run: with no mutant on, run test=workload of auriga_cep_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at 20045.125 ns:
    no egress beat for 20 us while #2 status 00 kind 2 slot 000000000000 key 2 waits

The same bench passed on the RTL in Verilator, so we compared the two. The
design was read with the check's own Yosys script, written out as Verilog
with names kept, and both versions were simulated with the bench and a probe
of the egress writer. The first difference was at 43 ns, where a descriptor
for table entry 1 was written into entry 0 of the flattened version:
``entry_kind[2 * tail[1:0] +: 2] <= desc_kind``. A four-line test showed that
Yosys writes a variable part-select write as a shifted read with a negative
index and a bit mask, which Icarus simulates correctly and Verilator does not
(``z=00000010`` against the expected ``10011110``). Single-bit variable
writes are not affected.

The fix rewrites the egress packet table writes as loops over constant
indices (commit f082832). The flattened version then passed all nine
directed runs, and the next mutant run (mutants-2) drew its mutants and
passed: 26 of 30 over all modules and 16 of 20 in control logic.

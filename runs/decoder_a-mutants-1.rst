decoder_a-mutants-1
===================

The partition's mutation run (``signoff run signoff/decoder_a.toml --only
bench,mutants`` at commit 53f52e5, four processes) passed with 29 of 30
mutants caught (bar 85%) and 20 of 20 in control logic, plus one that the
command proved equivalent. The survivor is the one listed in
``decoder_a-eco-1``: bit 10 of ``~group_mask`` held at 1 in
``rtl/decoder_row.sv`` line 220, row 14's merge.

Why no test sees it
-------------------

The mutation turns the merge of edge 10's stored sign into
``running.sign[10] | sign[1]`` in group 3, where the design writes
``sign[1]``. The OR changes the result only if ``running.sign[10]`` is
already 1 when group 3 arrives, and it never is: group 0 of every layer
merges from the start value, whose signs are all 0, groups 1 and 2 pass bit
10 through, the scheduler issues only whole layers (the active flag, the set
and the one-hot group change only at layer boundaries or at reset, and reset
flushes the tag pipeline), and the row's clock gate stays open while a stage
holds a set write.

A harness in a scratch folder drove the real scheduler into row 14 and into
a copy with the mutation, from a zero start with free reset, stall, credit,
APP, state and first-group inputs, and asserted equal outputs in every
cycle. abc pdr proved them equal (an invariant of 1,155 clauses, 19 s). The
same harness caught a different change to bit 10 at frame 77, so it sees the
bit. The harness clocks the row without its clock gate, so the gate's part of
the argument rests on reasoning only; a run with the gate's model reached 91
frames without a difference before it was stopped. The command's own check
of this mutant in an earlier run reported it not equivalent at frame 92, and
what that result rests on was not found. The harness is not in the
repository, and no test was added, since no port shows the mutation.

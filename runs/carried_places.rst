.. ==============================================================
.. carried_places.rst
.. Batch time with carried groups at chosen list places
.. ==============================================================

=========================================
Carried groups at one lane's list places
=========================================

1 Runs
======

The specification, section 2, held every batch of 16-row groups to
5,400 cycles also when some of its groups are carried, with the
carried_quads batch of the orders run as the case. These runs test that
statement against other list places of the carried groups.

Five scratch copies of the repository at commit ``eac7df8`` were made.
In each, the block of ``case_orders`` in model/make_cases.py that builds
the last two batches was changed, the orders case was generated again
from the reference model, and the orders run was made in the simulator
with ``tools/bench_run.sh orders`` (seed 1). The copies are not kept,
because the change that followed was to the documents only.

The next-to-last batch of each copy carries 64 groups, sent two a beat
in the order g0 to g63, so that they take entries 0 to 63 and group q
is placed in lane q mod 4, 16 in each lane. Four groups end in it. The
last batch holds 256 groups, the 64 carried ones and 192 new ones, two
rows in every beat, with four fractions and the result port always
ready. Its first 128 beats give the groups their entries, carried group
q at entry 4q + p(q), and the first round offers entry i to lane
i mod 4. The copies differ in p(q) and in the rows of a carried group,
as the table below gives with the figures that the run printed for the
last batch. The committed carried_quads batch is listed for comparison.

.. table:: Last batch of the orders run, by list place of the carried groups

   ==============  ===============  =======  ========  ========  =====  =======  ======
   Batch           Place p(q)       Carried  New rows  Pass one  Plan   Batch    Result
                                    keys
   ==============  ===============  =======  ========  ========  =====  =======  ======
   carried_quads   q mod 4          1        16        2,047     162    5,399    pass
   copy a          0                1        16        2,047     435    5,671    fail
   copy b          (q + 1) mod 4    1        16        2,047     162    5,399    pass
   copy c          (q + 1) mod 4    8        8         1,791     162    4,896    pass
   copy d          0                8        8         1,791     435    5,169    pass
   copy e          0                1        15        2,015     435    5,593    fail
   ==============  ===============  =======  ========  ========  =====  =======  ======

Every result beat of every copy matched the reference model. The two
failing runs failed only the batch limit::

   carried_quads order: pass one 2047 cycles, plan 435 cycles
   55196.852 ns ERROR carried_quads order took 5671 cycles, limit 5400
   BENCH FAIL: 1 errors

   carried_quads order: pass one 2015 cycles, plan 435 cycles
   55125.950 ns ERROR carried_quads order took 5593 cycles, limit 5400
   BENCH FAIL: 1 errors

2 Diagnosis
===========

The first round offers entries by list place, whatever room a lane has
left. With p(q) = 0 every carried entry takes a list place of lane 0,
so lane 0 is offered no new group, and lanes 1 to 3 are each offered 64
new groups beside their 16 carried ones. Each refuses 16, and the 48
refused groups are placed in the next three rounds. A later round takes
one cycle an unsettled entry, a quad with none still taking one, and
starts about 12 cycles after the round before (microarchitecture
datasheet, section 11.7), so the three rounds add 273 cycles to the plan
phase of 162. Where each lane's carried groups and offers come to 64, as
in carried_quads and copy b, the first round places every group.

Copies d and e both have 16 rows in every group, carried keys included.
Copy d's 8 carried keys a group shorten each pass by 256 beats, which
more than covers the later rounds. Copy e's one carried key shortens
each pass by 32 beats, and the batch misses the limit by 193 cycles.

3 Outcome
=========

The specification, section 2, the verification plan, sections 4.1 and
7, and the README now say that a batch with carried groups meets 5,400
cycles where its first round places every group, and give the figures of
copies a and e. No RTL, test or constraint was changed.

Copy e is a batch whose groups have 16 rows with their carried keys, and
copy a one whose groups have 16 rows of the batch, so under either
reading of a batch of 16-row groups some batch with carried groups
misses 5,400 cycles. The item stays open. It is not in the bench and
has no row in tb/pending. A first round that offers a refused group to
the next lane with room, or later rounds that visit only unsettled
entries, would shorten such batches. Neither has been built.

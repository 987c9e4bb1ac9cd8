.. ==============================================================
.. function.rst
.. Exact function of the aggregator
.. ==============================================================

=================================
Percentile aggregator: function
=================================

1 Batches
=========

A batch is a set of rows, each with a group ID and a key. It is sent
twice on the row stream (interface, section 2). For every group that ends
in the batch the block returns PERCENTILE_CONT and PERCENTILE_DISC at each
configured fraction. MEDIAN is PERCENTILE_CONT at 0.5, which is the reset
configuration.

A batch moves through five phases: pass one, plan, pass two, final pass
and results. Pass one of the next batch can start once pass two of the
current batch has ended.

2 Pass one: counting
====================

Every row present in pass one is counted for its group, separately for
each beat slot: ``n0`` rows in slot 0 and ``n1`` rows in slot 1. The
counts saturate at 2047. A group is continuing when any of its counted
pass-one rows has the continue bit set.

2.1 Counter organisation
------------------------

The counter has a directory of 256 entries, each holding one group.
Rows are taken in arrival order, slot 0 before slot 1 within a beat. A
row whose group has an entry is counted in it, in the count of its
slot. A row whose group has no entry yet takes the next entry. Entries
are given from 0 upward, so entry ``i`` holds the ``(i + 1)``-th
distinct group of the batch in that order. Every batch starts with an
empty directory.

Two rows of one group in a beat are one row in each slot. When the
group has no entry, the slot-0 row takes the entry and the slot-1 row
is counted in it. When the two rows of a beat are of two groups that
both take new entries, slot 0 takes the lower one.

For example, a batch whose first beat holds group 0x1234 in both slots
and whose second beat holds 0x0042 in slot 0 and 0x1234 in slot 1 gives
0x1234 entry 0 with ``n0 = 1`` and ``n1 = 2``, and 0x0042 entry 1 with
``n0 = 1`` and ``n1 = 0``.

Each slot keeps its counts in two register files of its own, one for
the even and one for the odd entries. The banks are numbered as in the
table below, which is also their MBIST order.

.. table:: Counter banks

   ======  ======  ==========
   Bank    Slot    Entries
   ======  ======  ==========
   0       0       even
   1       0       odd
   2       1       even
   3       1       odd
   ======  ======  ==========

2.2 Counts after pass one
-------------------------

When pass one has ended, each entry holds its group's two counts and
continue bit as section 2 defines them. A group with no row in a slot
has a count of zero there. The list of section 3.1 is read from the
entries as they stand, with no step between pass one and the plan.

2.3 Capacity
------------

Every row of the first 256 distinct groups of a batch is counted,
whatever the group IDs and the row order. A row of a later group finds
no entry and is lost. It is counted in DROPPED_ROWS and sets
STATUS.COUNTER_FULL. No other row is lost in pass one.

Entries are never freed within a batch, so a group beyond the 256th
loses every one of its rows, in both slots. It has no result beats,
because its ID is not kept, and in pass two no lane claims its rows
(section 7). A carried group beyond the 256th is planned with counts of
zero, so its lane drops its pass-two rows and it ends with MISMATCH.

2.4 Group ID sets
-----------------

Each entry holds the whole group ID, and every row is compared with
every entry. No set of up to 256 group IDs therefore loses a row, in
any row order.

3 Plan: capacity rule
=====================

The planner assigns each counted group to one of the four lanes. Each
lane has 1,024 words of two keys, in two sides of 512 words. Side 0
holds the rows of slot 0 and side 1 those of slot 1. The words that a
group takes on side ``s`` are ``w_s = ceil(n_s / 2)``.

W is the sorter width, 8. A group of more than ``2W`` rows needs merge
space of ``ceil(n / 2)`` words during its final pass. Here
``n = n0 + n1`` counts this batch's rows only, also for a carried group,
both in the merge space and in the test of more than ``2W`` rows.

A lane accepts a group while all of the following hold after adding it:

1. the lane holds at most 64 groups;
2. on each side, carried words plus the sum of ``w_s`` over the lane's
   groups are at most 512;
3. carried words, plus the sum of ``w_0 + w_1`` over the lane's groups,
   plus the largest merge space of its groups, are at most 1,024.

Carried words are those of the lane's carry area (section 6), all on
side 0.

3.1 Order of placement
----------------------

Carried groups are planned first, in carry-table order, each into the
lane that holds its carried keys. A carried group that also has a
counter entry is taken with its counts. It keeps its index in the list
below, so the index is counted, but the entry is not offered to any
lane.

The other groups follow in the order of the counter's list, which holds
the counter's entries in entry order (0, 1, 2 and so on, section 2.1),
each with its counts ``n0`` and ``n1``. A group's index in the list is
therefore its entry number.

The ``i``-th group of the list (from 0) is offered to lane ``i mod 4``. A
group that its lane refuses is offered to the next lane, ``+1 mod 4``, in
the next round, and each round takes the groups that the last one
refused in list order. After four refusals the group is UNPLACED. Within
one lane, offers are decided in the order of rounds and, within a round,
in list order. Plan order is the order of the decisions: carried groups
in carry-table order, then each round in list order. The reference model
applies exactly this order.

A carried group that its lane refuses is loaded with status UNPLACED: its
new rows are dropped, its carried keys released, and its beats carry zero
data. Its carried words stay charged to side 0 of its lane, and it
counts among the lane's 64 groups, for the rest of the plan phase.

3.2 Batches always placed
-------------------------

A batch of at most 256 groups, each of at most 16 rows and none
continuing, is always placed. The round-robin gives each lane at most 64
groups, each side at most ``64 x 8 = 512`` words, and no group needs
merge space. Larger groups are placed as the rule allows, and the
reference model decides each case.

4 Pass two: writing the keys
============================

Each lane holds a table of its groups with their side regions. Side 0
regions are given upward from word 0 (after the carry area), side 1
regions downward from word 1023, in plan order. A region of ``w_s``
words is filled in arrival order, two keys a word, the first key of a
word in bits [31:0]. A word with one key holds the pad key 0xFFFFFFFF
in bits [63:32]. A row beyond its region's count is dropped and marks
the group MISMATCH.

Word ``a`` of a lane (0 to 1023) lies in key-store macro
``2 * a[9] + a[0]`` at address ``a[8:1]``.

5 Final pass: sorting and rank selection
========================================

Once pass two has ended, each lane takes its groups in plan order. It
reads the keys of a group, drops pads by count, sorts blocks of W keys,
merges the sorted runs and streams the sorted keys, ``x[0] <= ... <=
x[n-1]``, to rank selection. A group with a MISMATCH, or with no rows in
this batch and not carried, gives zero data with its status.

5.1 PERCENTILE_CONT
-------------------

For fraction ``F`` (``F`` clamped to 32768) and ``n`` rows:

* ``R = F * (n - 1)``, exact;
* ``lo = R >> 15``, ``hi = min(lo + 1, n - 1)``, ``f = (R & 0x7FFF) / 32768``;
* if ``f`` is 0, the result is ``x[lo]`` decoded, bit for bit;
* otherwise ``d = x[hi] - x[lo]``, ``m = f * d``, ``r = x[lo] + m``, each
  an FP32 operation rounded to nearest, ties to even.

When ``x[lo]`` and ``x[hi]`` differ in sign, neither is infinite or NaN,
and one of them has the exponent field 254 (a magnitude of at least
``2^127``), the three operations take ``x[lo] / 2`` and ``x[hi] / 2`` in
place of the keys, and ``r`` is then doubled. Halving and doubling are
FP32 products by 0.5 and 2 under the rules below. This is the only case
in which the difference of two finite keys can pass the FP32 range.

Subnormal operands of the three operations are flushed to zero of the
same sign before the operation. Each result is rounded as in IEEE 754
binary32, on the subnormal grid where it falls there, and a result that
is then subnormal is flushed to zero of the same sign. A NaN operand or an invalid operation
(infinity minus infinity) gives 0x7FC00000.

For finite keys the result is finite and, with subnormal values read as
zero, lies between ``x[lo]`` and ``x[hi]``. A zero ``f`` never reaches
the operations, so it gives ``x[lo]`` bit for bit, NaN payloads and
subnormal keys included. The reasons are as follows:

* Keys of one sign give ``|d| <= max(|x[lo]|, |x[hi]|)``. Keys of
  opposite sign that are both below ``2^127`` give ``|d|`` at most
  ``2 (2^127 - 2^103)``, the largest finite value, and halved keys are
  at most half of it, so ``d`` never overflows.
* The keys are sorted, so ``d >= 0`` and ``m >= 0``, and flushing ``d``
  or ``m`` only lowers them. Because ``f`` is at most ``1 - 2^-15`` and
  each rounding adds at most ``2^-24`` of its value,
  ``x[lo] <= x[lo] + m <= x[hi]`` holds before the last rounding.
  Rounding is monotonic and keeps ``x[lo]`` and ``x[hi]``, so ``r`` lies
  between them and cannot overflow. Flushing a result that lies between two keys, each zero or
  normal, keeps it between them. In the halved case the same holds for
  the halved keys, and doubling ``r``, which is then at most half the
  largest finite value, is exact.
* In the halved case ``d`` is at least ``2^126`` and ``m`` at least
  ``2^111``, and the final sum is zero or at least ``2^87`` in magnitude.
  Every rounding therefore stays in the normal range, where halving the
  operands halves the rounded result, so ``r`` equals the result of the
  order without halving wherever that is finite. A key below ``2^-125``,
  which halving flushes to zero, lies below half a unit in the last
  place of ``d`` and ``m`` and has no effect in either order. A zero
  arises there only from an exact cancellation, as +0.
* Infinite and NaN keys never take the halved case. An infinite
  ``x[hi]`` with a finite ``x[lo]`` gives infinity, and an infinite
  ``x[lo]`` gives 0x7FC00000 through infinity minus infinity.

5.2 PERCENTILE_DISC
-------------------

``i = max(ceil(F * n / 32768) - 1, 0)``, and the result is ``x[i]``
decoded, bit for bit.

5.3 Decoding
------------

A key ``k`` decodes to ``k ^ 0x80000000`` when ``k[31]`` is 1, and to
``k ^ 0xFFFFFFFF`` otherwise.

6 Groups that continue
======================

A continuing group that its lane has placed takes an entry in the
64-entry carry table: group ID, lane, and its total row count minus one.
The carry table is rebuilt in every plan phase. Continuing groups are
written to entries 0, 1, 2 and so on, in plan order. In the final pass a
continuing group's sorted keys are not ranked but written to the lane's
carry area, which starts at word 0 and is packed in plan order once every
group of the batch has been read. It gives no result beats in this batch.
In the next batch it is planned first into the same lane. Its carried keys
are merged with its new rows, and it ends in the first batch in which none
of its rows has the continue bit set, or in which it has no rows at all.

A continuing group ends in this batch with status CARRY_FULL when the
carry table already has 64 entries, when its total would pass 1,024 rows,
or when its lane's carry area would pass 512 words.

A continuing group whose rows in this batch give MISMATCH is still
carried, because its carry entry is written in the plan phase, before
pass two. It gives no beats in this batch, and its lane keeps it marked.
In the batch in which it ends it gives MISMATCH with zero data, whatever
its new rows are, and its carried words are released.

The carry area lies on side 0 only. A carried group whose new rows do
not fit its lane in the next batch is UNPLACED (section 3.1) and loses its
carried keys. This can happen to a group that filled the carry area: one
of 1,024 rows that continues takes all 512 words, and the next batch
then has no side-0 word for it.

7 Pass mismatch
===============

A pass-two row whose group no lane holds is dropped, counted in
DROPPED_ROWS and sets STATUS.MISMATCH. This includes the rows of an
UNPLACED group that is not carried, whose passes may well match, and the
rows of a group that is not carried and lost its pass-one rows (section
2.3). The rows of
a refused carried group are claimed by its lane and dropped there
without being counted. A side of a group that receives more rows than
its count drops the extra rows without counting them. A group with any
side that received more or fewer rows than its count gives MISMATCH.

8 Batch time
============

For a batch of 4,096 rows in 256 groups of 16, with four fractions, sent
back to back with tready honoured, the time from the first accepted
pass-one beat to the last result beat is at most 5,400 clk cycles. This
holds for a batch without carried groups. A batch with carried groups
meets it only where the first round of the plan places every group
(section 3), which the specification, section 2, states with the
figures of a batch that misses it.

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
counts saturate at 2047. A group is continuing when any of its pass-one
rows has the continue bit set.

2.1 Counter organisation
------------------------

The counter has four banks of 64 words, each word with two ways. A way
holds an 8-bit tag, ``n0``, ``n1``, the continue bit and a bit that says
whether it is the group's second-choice set. Valid bits are in flops.

For group ``g`` the hash is ``h = {g[15:8], g[7:0] ^ g[15:8]}``. The
primary set is bank ``h[1:0]``, word ``h[7:2]``. The second-choice set is
bank ``h[1:0] ^ 2``, word ``h[7:2] ^ h[13:8]``. The tag is ``h[15:8]``.
Both maps can be inverted, so the group ID is rebuilt from the place and
the tag.

Rows are taken in arrival order, slot 0 before slot 1 within a beat. A
group is counted where it is found, in its primary set, its second set or
the overflow store. A new group takes the first free way of its primary
set (way 0 first), else of its second set, else the first free entry of
the 32-entry overflow store, else it is lost. A lost group's rows are
counted in DROPPED_ROWS and set STATUS.COUNTER_FULL, and it has no result
beats. Two rows of one group in one beat make a single request that adds
to both counts. The hardware gives exactly the placement of this
sequential rule.

3 Plan: capacity rule
=====================

The planner assigns each counted group to one of the four lanes. Each
lane has 1,024 words of two keys, in two sides of 512 words. Side 0
holds the rows of slot 0 and side 1 those of slot 1. The words that a
group takes on side ``s`` are ``w_s = ceil(n_s / 2)``.

W is the sorter width, 8. A group of more than ``2W`` rows needs merge
space of ``ceil(n / 2)`` words during its final pass, where
``n = n0 + n1``.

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
lane that holds its carried keys. The other groups follow in the order of
their counter entries: bank, word and way, then the overflow store in
entry order. A carried group that also has a counter entry is taken with
its carried entry and skipped in this list.

The ``i``-th group of the list (from 0) is offered to lane ``i mod 4``. A
group that its lane refuses is offered to the next lane, ``+1 mod 4``, in
the next round, and each round takes the groups that the last one
refused in list order. After four refusals the group is UNPLACED. Within
one lane, offers are decided in the order of rounds and, within a round,
in list order. The reference model applies exactly this order.

A carried group that its lane refuses is loaded with status UNPLACED: its
new rows are dropped, its carried keys released, and its beats carry zero
data.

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

Subnormal operands of the three operations are flushed to zero of the
same sign before the operation. Each result is rounded as in IEEE 754
binary32, on the subnormal grid where it falls there, and a result that
is then subnormal is flushed to zero of the same sign. A NaN operand or an invalid operation
(infinity minus infinity) gives 0x7FC00000. An overflow gives infinity
of the result's sign.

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
rows of a group lost in pass one. The rows of a refused carried group are
claimed by its lane and dropped there without being counted. A side of a group that receives more rows than its count
drops the extra rows. A group with any side that received more or fewer
rows than its count gives MISMATCH.

8 Batch time
============

For a batch of 4,096 rows in 256 groups of 16, with four fractions, sent
back to back with tready honoured, the time from the first accepted
pass-one beat to the last result beat is at most 5,400 clk cycles.

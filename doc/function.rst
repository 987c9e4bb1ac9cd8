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

Each beat slot counts its own rows in a table of its own. A slot's
table has 64 buckets of six ways, three in each of its two register
files, and the two slots share a 48-entry overflow store. The banks are
numbered as in the table below, which is also their MBIST order.

.. table:: Counter banks

   ======  ======  =======================
   Bank    Slot    Macro within the slot
   ======  ======  =======================
   0       0       0
   1       0       1
   2       1       0
   3       1       1
   ======  ======  =======================

For group ``g`` the tag is ``t = g[15:6]`` and the bucket is
``b = g[5:0] ^ F(t)``, where bit ``i`` of the tag function ``F`` is

``F[i] = ^(t & L[i]) ^ (^(t & P[i]) & ^(t & Q[i]))``

with the 10-bit masks of the table below. Each bit is a parity of the
tag, XOR the AND of two other parities, so the bucket depends on every
bit of the group ID. The hash is ``h = {t, b}``.

.. table:: Masks of the tag function

   =====  ========  ========  ========
   Bit    L         P         Q
   =====  ========  ========  ========
   0      0x150     0x322     0x01A
   1      0x1B4     0x003     0x001
   2      0x0C6     0x005     0x322
   3      0x199     0x040     0x020
   4      0x19A     0x248     0x020
   5      0x110     0x21A     0x140
   =====  ========  ========  ========

The tag holds the high ten bits of the ID unchanged, so the ID is
rebuilt from the bucket and the tag by the same function:
``g[15:6] = t`` and ``g[5:0] = b ^ F(t)``. The 64 IDs of one tag fall
in 64 different buckets. The primary macro is ``t[0]`` and the other
macro of the slot is the second choice, at the same bucket. A group's
bucket is the same in both slots. For example, group 0x1234 has tag
0x048 and ``F(t) = 0x3D``, so its bucket is ``0x34 ^ 0x3D = 0x09`` and
``h = 0x1209``.

Rows are taken in arrival order, slot 0 before slot 1 within a beat. A
row of group ``g`` in slot ``s`` is counted in the first of these
places that applies:

1. the valid way of slot ``s`` in bucket ``b`` whose tag is ``t``;
2. the overflow entry of ``g``, in its count for slot ``s``;
3. a new way of slot ``s`` in bucket ``b``, the first free way (way 0
   first) of the primary macro, else of the other macro;
4. a new overflow entry, the lowest free one.

A row that finds none of these is lost. It is counted in DROPPED_ROWS
and sets STATUS.COUNTER_FULL.

Two rows of one group in a beat are one row in each slot. When the
slot-0 row takes a new overflow entry for the group, the slot-1 row is
counted in that entry only if slot 1 has no valid way of the group in
its bucket. Otherwise the slot-1 row is counted in its way by rule 1.
When the two rows of a beat are of different groups and both take new
entries, slot 0 takes the lower one. The hardware gives exactly the
placement of this sequential rule.

2.2 Merged counts
-----------------

When pass one has ended, every overflow entry whose count for one slot
is zero takes over its group's way in that slot, if the group has one.
The way's count moves into the entry, its continue bit is ORed into
the entry's, and the way is freed. After this step each group is held either in one entry or in at
most one way of each slot, and its counts are those of section 2. A
group that has a way in only one slot has a count of zero in the other.

2.3 Capacity
------------

Ways and entries are never freed during pass one. A slot's table
therefore holds, in each bucket, the first six groups to arrive in that
slot that had no overflow entry at their arrival. The overflow store
holds the other groups in the order in which a first row of each found
no way, over both slots.

A group takes a new entry when its first row in a slot finds no way
of its group, no entry of its group and six valid ways in its bucket of
that slot. No row is lost in a batch in which at most 48 groups do so,
counting a group that does so in both slots once. In particular no row
is lost when no bucket of either slot has more than six groups. More
than 48 such groups is a bound, not the loss condition: a group whose
first row in a slot finds the entry that the other slot made is
counted there and takes no new entry. Rows are lost only when a group
needs a new entry after all 48 are taken, for example with 64 groups of
one bucket in slot 0.

A group loses either all or none of its rows in a slot, because a slot
that has no place for its first row has none for the later ones.

* A group that loses its rows in one slot and keeps a count in the
  other is planned with a count of zero for the slot it lost. In pass
  two its rows in that slot exceed that count, so its lane drops them
  and the group ends with MISMATCH (section 7). Its continue bit is
  taken from the rows that were counted.
* A group that keeps no count in either slot has no result beats,
  because its ID is not kept. In pass two no lane claims its rows
  (section 7).

2.4 Group ID sets
-----------------

A bucket that holds at most six groups of the batch never needs an
entry, whatever the row order. A bucket of ``k > 6`` groups sends at
most ``k - 6`` of them to the overflow store from each slot. A batch in
which the groups beyond six, summed over the buckets, come to at most
24 therefore needs at most 48 entries and loses no row in any row order.

The tag function was chosen so that every ID set in the table below
stays within this bound. 256 consecutive IDs span at most five tags, and
the 64 IDs of one tag fall in 64 buckets, so no bucket holds more than
five of them at any offset. The largest entries needed are taken over
three row orders of 256 groups of 16 rows (seeds 0 to 2).

.. table:: ID sets that never lose rows

   ===============================================  ===============  ==============
   ID set of up to 256 groups                       Groups beyond 6  Entries needed
   ===============================================  ===============  ==============
   any 256 consecutive IDs                          0                0
   composites ``(H << 8) | L``, either byte order,  at most 24       at most 44
   ``H < 2^a``, ``L < 2^b``, ``a + b = 8``
   multiples ``x * s`` of each ``s`` from 1 to      at most 24       at most 41
   1,023, ``x`` from 0 to 255
   ``x * 0x0101`` for ``x`` below 256               16               30
   ===============================================  ===============  ==============

The composites include the 16 x 16, 8 x 32, 32 x 8 and 4 x 64 sets
(for example ``0x0R0P`` for region ``R`` and product ``P``). The
multiples are taken as ``(x * s) & 0xFFFF``. Taken for ``x`` from 1 to
256 instead, no stride loses a row either, and strides 375, 663 and 773
need the most entries, 43 (the reference model's counter, three row
orders of each stride).

The sets below need the most entries. They were found by running every
set of the table above through the reference model's counter in three
row orders: the 1,023 strides, the 18 composites, ``x * 0x0101`` and
256 consecutive offsets 257 apart. The other consecutive offsets were
judged by their bucket loads, which never exceed five. None of these
sets loses a row. The plan cycles are those of the merge and the
read-out (microarchitecture datasheet, section 11.7), at most 135. The
planner's latency of about 25 cycles comes on top, so the plan phase of
the first set is about 160 cycles, as long as that of the crossed split
groups. The order run measures its batch time (specification,
section 2).

.. table:: ID sets that need the most entries

   ===========================================  ===============  ==============  ===========
   ID set                                       Groups beyond 6  Entries needed  Plan cycles
   ===========================================  ===============  ==============  ===========
   composite 2 x 128, bytes swapped             24               44              135
   composite 128 x 2                            24               43              134
   the first 256 multiples of 430               23               41              124
   the first 256 multiples of 163, 259, 502,    22 to 24         40              120 to 127
   514, 773, 947 or 1,002
   ===========================================  ===============  ==============  ===========

No fixed hash with 48 entries holds every set of 256 IDs. A set of 55
groups in one bucket, each with rows in slot 0, always loses rows, and
the collisions run builds such sets from the bucket and the tag.

With 256 distinct random group IDs of 16 rows each, sent in random
order, a batch needs 20.4 overflow entries on average. The figures below
come from the reference model's counter over 10,000 such batches (seeds
0 to 9,999, IDs drawn without repeats, rows shuffled and packed two a
beat). Entries needed are counted with an unbounded store. The store is
sized from them.

.. table:: Overflow entries needed by 10,000 random batches

   ====================  ==========
   Entries needed        Batches
   ====================  ==========
   more than 32          396
   more than 40          29
   more than 48          2
   largest               53
   ====================  ==========

With 48 entries two of these batches lose rows. A 32-entry store would
lose rows in 4.0% of them. Every hash that rebuilds the ID from bucket
and tag maps random distinct IDs to random distinct buckets and tags,
so these figures depend on the draw and not on the tag function. The
same seeds gave a largest of 45 and no loss under the hash of release
1.0 (``python3 model/counter_statistics.py --jobs 4`` at commit
``847a4ed``), which is a different draw of the same distribution.

The ID-set and random figures of this section are printed by
``python3 model/hash_search.py --jobs 4`` at commit ``847a4ed``, and again
by ``python3 model/counter_statistics.py --jobs 4`` once the model
holds the tag function.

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

The other groups follow in the order of the counter's list, which is
read after the merge of section 2.2:

1. buckets 0 to 63 in order;
2. within a bucket, first the valid ways of slot 0 in the order bank 0
   ways 0 to 2, then bank 1 ways 0 to 2. Each is joined with the valid
   slot-1 way of the same tag in that bucket, which gives its ``n1``,
   else ``n1`` is 0;
3. then the valid slot-1 ways of that bucket whose tag has no valid
   slot-0 way,
   bank 2 ways 0 to 2, then bank 3 ways 0 to 2, with ``n0`` of 0;
4. after bucket 63, the overflow entries in entry order.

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
rows of a group that kept no count in pass one. The rows of a refused carried group are
claimed by its lane and dropped there without being counted. A side of
a group that receives more rows than its count drops the extra rows
without counting them, which includes the rows of a slot that the group
lost in pass one. A group with any side that received more or fewer
rows than its count gives MISMATCH.

8 Batch time
============

For a batch of 4,096 rows in 256 groups of 16, with four fractions, sent
back to back with tready honoured, the time from the first accepted
pass-one beat to the last result beat is at most 5,400 clk cycles.

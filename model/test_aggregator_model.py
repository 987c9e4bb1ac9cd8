# ==============================================================
# test_aggregator_model.py
# Unit tests of the reference model
# ==============================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aggregator_model as model  # noqa: E402
from aggregator_model import Aggregator, Row, float_bits, encode_key, pack_rows  # noqa: E402


def keys_of(values):
    return sorted(encode_key(float_bits(value)) for value in values)


def run_one_batch(rows, control=4, fraction01=0x4000_2000, fraction23=0x8000_6000, slots=None,
                  block=None):
    block = block or Aggregator()
    block.control = control
    block.fraction01 = fraction01
    block.fraction23 = fraction23
    results = None
    for beat in pack_rows(rows, False, slots) + pack_rows(rows, True, slots):
        results = block.accept(beat)
    return block, results


def beats_by_group(results):
    return {beats[0].group: beats for beats in results}


def group_at(index):
    """Group that takes counter entry index (bank major) when its tag is zero."""
    return (index % 64) << 2 | index // 64


# --------------------------------------------------------------
# Key coding
# --------------------------------------------------------------

def test_key_order():
    values = [float("-inf"), -2.5, -1e-40, -0.0, 0.0, 1e-40, 1.0, 3.0e38, float("inf")]
    keys = [encode_key(float_bits(value)) for value in values]
    assert keys == sorted(keys)
    for value in values:
        assert model.decode_key(encode_key(float_bits(value))) == float_bits(value)


def test_pad_key_value():
    assert encode_key(0x7FFFFFFF) == model.PAD_KEY


# --------------------------------------------------------------
# Hand-worked rank selection
# --------------------------------------------------------------

def test_median_of_one_to_fifteen():
    keys = keys_of(range(1, 16))
    assert model.percentile_cont(keys, 16384) == float_bits(8.0)
    assert model.percentile_disc(keys, 16384) == float_bits(8.0)


def test_two_keys():
    keys = keys_of([2.0, 1.0])
    assert model.percentile_cont(keys, 16384) == float_bits(1.5)
    assert model.percentile_disc(keys, 16384) == float_bits(1.0)
    assert model.percentile_cont(keys, 32768) == float_bits(2.0)
    assert model.percentile_disc(keys, 32768) == float_bits(2.0)
    assert model.percentile_cont(keys, 0) == float_bits(1.0)
    assert model.percentile_disc(keys, 0) == float_bits(1.0)


def test_quarter_of_four():
    keys = keys_of([1.0, 2.0, 3.0, 4.0])
    assert model.percentile_cont(keys, 8192) == float_bits(1.75)
    # ceil(8192 * 4 / 32768) - 1 = 0
    assert model.percentile_disc(keys, 8192) == float_bits(1.0)
    # ceil(8193 * 4 / 32768) - 1 = 1
    assert model.percentile_disc(keys, 8193) == float_bits(2.0)


def test_fraction_clamped():
    keys = keys_of([1.0, 2.0, 3.0])
    assert model.percentile_cont(keys, 0xFFFF) == float_bits(3.0)
    assert model.percentile_disc(keys, 0xFFFF) == float_bits(3.0)


def test_cont_rounding():
    # 0.1 between 1 and 2 at f = 0.5: 1 + 0.5 * (1.1 - 1) in FP32 steps
    keys = keys_of([1.0, 1.1])
    one = float_bits(1.0)
    difference = model.fp32_sub(float_bits(1.1), one)
    expected = model.fp32_add(one, model.fp32_mul(float_bits(0.5), difference))
    assert model.percentile_cont(keys, 16384) == expected


# --------------------------------------------------------------
# Special values
# --------------------------------------------------------------

def test_infinities_and_nan():
    inf = float_bits(float("inf"))
    minus_inf = float_bits(float("-inf"))
    assert model.percentile_cont(sorted([encode_key(minus_inf), encode_key(inf)]), 16384) == model.QUIET_NAN
    assert model.percentile_cont(keys_of([1.0, float("inf")]), 16384) == inf
    assert model.percentile_cont(sorted([encode_key(inf), encode_key(inf)]), 16384) == model.QUIET_NAN
    nan = 0x7FC12345
    keys = sorted([encode_key(float_bits(1.0)), encode_key(nan)])
    assert model.percentile_cont(keys, 16384) == model.QUIET_NAN
    assert model.percentile_disc(keys, 32768) == nan
    assert model.percentile_cont(keys, 32768) == nan


def test_flush_to_zero():
    tiny = 0x00000010
    keys = sorted([encode_key(tiny), encode_key(float_bits(1.0))])
    # x[lo] flushed: 0 + 0.5 * 1 = 0.5
    assert model.percentile_cont(keys, 16384) == float_bits(0.5)
    # f = 0 returns the key bit for bit
    assert model.percentile_cont(keys, 0) == tiny
    # A subnormal product is flushed to zero of its sign
    keys = sorted([encode_key(0x00800000), encode_key(0x00800001)])
    assert model.percentile_cont(keys, 16384) == 0x00800000
    negative = sorted([encode_key(0x80800001), encode_key(0x80800000)])
    assert model.percentile_cont(negative, 16384) == 0x80800001


def test_overflow_to_infinity():
    big = float_bits(3.4e38)
    keys = sorted([encode_key(float_bits(-3.4e38)), encode_key(big)])
    # difference overflows to +inf, the product is +inf, -3.4e38 + inf is +inf
    assert model.percentile_cont(keys, 16384) == float_bits(float("inf"))


def test_signed_zero():
    keys = sorted([encode_key(0x80000000), encode_key(0x00000000)])
    assert model.percentile_cont(keys, 16384) == 0x00000000
    assert model.percentile_disc(keys, 16384) == 0x80000000


# --------------------------------------------------------------
# Counter placement
# --------------------------------------------------------------

def test_hash_sets():
    assert model.group_hash(0x0105) == 0x0104
    assert model.primary_set(0x0105) == (0, 1)
    assert model.second_set(0x0105) == (2, 1 ^ 1)


def test_counter_overflow_and_loss():
    counter = model.HashCounter()
    # Tags 0 to 3 of h[7:0] = 0 share both sets (h[13:8] = 0), tags 64 apart
    colliding = [(tag << 8) | tag for tag in (0, 64, 128, 192)]
    for group in colliding:
        assert counter.count(group, 1, 0, False)
    assert [entry.group for entry in counter.entries()] == [0x0000, 0x4040, 0x8080, 0xC0C0]
    assert counter.ways[2][0][0].second
    extra = [(tag << 8) | tag for tag in range(1, 64)]
    for group in extra:
        counter.count(group, 1, 0, False)
    assert len(counter.overflow) <= model.OVERFLOW_ENTRIES


def test_lost_group():
    block = Aggregator()
    groups = [(tag << 8) | tag for tag in range(256)]
    rows = [Row(group, encode_key(float_bits(1.0))) for group in groups]
    block, results = run_one_batch(rows, control=1, slots=[0] * len(rows), block=block)
    # Two ways of the primary set, 64 second sets of two ways, 32 overflow entries
    lost = len(groups) - (2 + 64 * 2 + 32)
    assert block.status & model.STICKY_COUNTER_FULL
    assert block.status & model.STICKY_MISMATCH
    # Counted once in pass one and once as unclaimed in pass two
    assert block.dropped_rows == 2 * lost
    assert len(results) == len(groups) - lost


# --------------------------------------------------------------
# Planner
# --------------------------------------------------------------

def test_side_words_refusal():
    rows = []
    slots = []
    sizes = [511, 3, 3, 3, 513]
    for index, size in enumerate(sizes):
        rows += [Row(group_at(index), encode_key(float_bits(float(value)))) for value in range(size)]
        slots += [0] * size
    block, results = run_one_batch(rows, control=1, slots=slots)
    lanes = {beats[0].group: beats[0].lane for beats in results}
    statuses = {beats[0].group: beats[0].status for beats in results}
    assert statuses == {group_at(index): model.STATUS_OK for index in range(5)}
    assert lanes[group_at(0)] == 0
    # 256 + 257 words pass 512 on side 0 of lane 0, so the group moves on
    assert lanes[group_at(4)] == 1


def test_sixty_five_groups_a_lane():
    # Four groups share way 1 of bank 3, words 60 to 63, with the last four
    groups = [group_at(index) for index in range(256)] + [0x0100 | (group_at(252 + index) ^ 1) for index in range(4)]
    rows = [Row(group, encode_key(float_bits(1.0))) for group in groups]
    block, results = run_one_batch(rows, control=1)
    statuses = {beats[0].group: beats[0].status for beats in results}
    unplaced = [group for group, status in statuses.items() if status == model.STATUS_UNPLACED]
    # Counter positions 256 to 259 are the 65th offer of each lane
    assert len(unplaced) == 4
    assert sorted(unplaced) == sorted([groups[254], groups[255], groups[258], groups[259]])
    assert block.group_count == 260
    assert block.status & model.STICKY_UNPLACED


def test_batch_of_small_groups_always_placed():
    rows = [Row(group, encode_key(float_bits(float(value)))) for group in range(256) for value in range(16)]
    block, results = run_one_batch(rows)
    assert len(results) == 256
    assert all(beat.status == model.STATUS_OK for beats in results for beat in beats)
    assert block.status == 0
    assert block.dropped_rows == 0


# --------------------------------------------------------------
# Batches through the stream
# --------------------------------------------------------------

def test_median_through_stream():
    rows = [Row(0x1234, encode_key(float_bits(float(value)))) for value in range(15, 0, -1)]
    block, results = run_one_batch(rows, control=1, fraction01=0x4000)
    [beats] = results
    assert len(beats) == 1
    assert beats[0].cont == float_bits(8.0)
    assert beats[0].disc == float_bits(8.0)
    assert beats[0].last
    assert block.batch_count == 1


def test_four_fractions():
    rows = [Row(7, encode_key(float_bits(value))) for value in (4.0, 2.0, 3.0, 1.0)]
    _, results = run_one_batch(rows, control=4, fraction01=0x4000_2000, fraction23=0x8000_6000)
    [beats] = results
    assert [beat.fraction_index for beat in beats] == [0, 1, 2, 3]
    assert [beat.last for beat in beats] == [False, False, False, True]
    assert beats[0].cont == float_bits(1.75)
    assert beats[1].cont == float_bits(2.5)
    assert beats[3].cont == float_bits(4.0)


def test_fraction_count_codes():
    assert model.fraction_count(0) == 1
    assert model.fraction_count(4) == 4
    assert model.fraction_count(7) == 4


def test_mismatch():
    rows = [Row(9, encode_key(float_bits(1.0))), Row(9, encode_key(float_bits(2.0)))]
    block = Aggregator()
    for beat in pack_rows(rows, False):
        block.accept(beat)
    results = None
    for beat in pack_rows(rows[:1], True):
        results = block.accept(beat)
    [beats] = results
    assert beats[0].status == model.STATUS_MISMATCH
    assert beats[0].cont == 0
    assert block.status == model.STICKY_MISMATCH


def test_protocol_beat_dropped():
    block = Aggregator()
    wrong = model.Beat([Row(1, 5), None], True, True)
    assert block.accept(wrong) is None
    assert block.status == model.STICKY_PROTOCOL
    assert not block.expect_pass_two


def test_carry_across_batches():
    block = Aggregator()
    first = [Row(3, encode_key(float_bits(float(value))), True) for value in (5, 1, 3)]
    _, results = run_one_batch(first + [Row(4, encode_key(float_bits(1.0)))], control=1, block=block)
    assert [beats[0].group for beats in results] == [4]
    assert block.registers()["CARRY_COUNT"] == 1
    second = [Row(3, encode_key(float_bits(float(value)))) for value in (2, 4)]
    _, results = run_one_batch(second, control=1, fraction01=0x4000, block=block)
    [beats] = results
    assert beats[0].cont == float_bits(3.0)
    assert block.registers()["CARRY_COUNT"] == 0


def test_continuing_mismatch():
    block = Aggregator()
    block.control = 1
    block.fraction01 = 0x4000
    continuing = [Row(3, encode_key(float_bits(float(value))), True) for value in (5, 1, 3)]
    other = [Row(4, encode_key(float_bits(1.0)))]
    results = None
    slots = [0, 1, 0, 1]
    for beat in (pack_rows(continuing + other, False, slots)
                 + pack_rows(continuing[1:] + other, True, slots[1:])):
        results = block.accept(beat)
    assert [beats[0].group for beats in results] == [4]
    [entry] = block.carry
    assert entry.marked and entry.rows == 3
    assert block.status == 0

    # Continues again with matching rows: still marked, no beats
    again = [Row(3, encode_key(float_bits(2.0)), True), Row(3, encode_key(float_bits(4.0)), True)]
    _, results = run_one_batch(again + [Row(5, encode_key(float_bits(1.0)))], control=1,
                               fraction01=0x4000, block=block)
    assert [beats[0].group for beats in results] == [5]
    [entry] = block.carry
    assert entry.marked and entry.rows == 5

    # Ends with matching rows: MISMATCH with zero data
    _, results = run_one_batch([Row(3, encode_key(float_bits(7.0)))], control=1, fraction01=0x4000,
                               block=block)
    [beats] = results
    assert beats[0].group == 3 and beats[0].status == model.STATUS_MISMATCH
    assert beats[0].cont == 0 and beats[0].disc == 0
    assert block.status == model.STICKY_MISMATCH
    assert block.registers()["CARRY_COUNT"] == 0


def test_carry_table_full():
    block = Aggregator()
    groups = [group_at(index) for index in range(66)]
    rows = [Row(group, encode_key(float_bits(1.0)), True) for group in groups]
    _, results = run_one_batch(rows, control=1, block=block)
    statuses = {beats[0].group: beats[0].status for beats in results}
    assert statuses == {groups[64]: model.STATUS_CARRY_FULL, groups[65]: model.STATUS_CARRY_FULL}
    assert block.registers()["CARRY_COUNT"] == 64
    assert block.status == model.STICKY_CARRY_FULL


# --------------------------------------------------------------
# Runner without pytest
# --------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

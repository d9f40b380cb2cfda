import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import make_cases  # noqa: E402
import rc_model as m  # noqa: E402


def place(levels_by_index, n=4):
    """Block with the given levels at 4x4 scan indices (one group)."""
    block = [[0] * n for _ in range(n)]
    scan = m.diag_scan(4)
    for index, level in levels_by_index.items():
        x, y = scan[index]
        block[y][x] = level
    return block


def controller(base_qp=30, row_target=400, height8_m1=7, width_m1=0, buffer_size=1000,
               target_level=500, gain_shift=2, hist_reset=0, epoch=0, rc=None):
    rc = rc or m.RateController(lanes=6)
    rc.write_register(m.REGISTERS["BUFFER_SIZE"], buffer_size)
    rc.write_register(m.REGISTERS["TARGET_LEVEL"], target_level)
    rc.write_register(m.REGISTERS["GAIN"], gain_shift)
    rc.frame_start(m.encode_command(row_target, height8_m1, width_m1, base_qp, hist_reset, epoch))
    return rc


# SCAN AND PAIRS

def test_diag_scan_4x4():
    assert m.diag_scan(4) == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
                              (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)]


def test_group_order_8x8():
    groups = m.scan_groups(8)
    assert [g[0] for g in groups] == [(0, 0), (0, 4), (4, 0), (4, 4)]


@pytest.mark.parametrize("log2_size", [2, 3, 4, 5])
def test_scan_covers_block(log2_size):
    n = 1 << log2_size
    positions = [p for group in m.scan_groups(n) for p in group]
    assert sorted(positions) == [(x, y) for x in range(n) for y in range(n)]


def test_block_pairs_4x4():
    block = [[y * 4 + x for x in range(4)] for y in range(4)]
    pairs = m.block_pairs(block, 2)
    assert len(pairs) == 8
    assert pairs[0] == (15, 11, (3 << 5) | 3, (2 << 5) | 3, 15, 1, 0, 1, 0)
    assert pairs[7] == (4, 0, (1 << 5) | 0, 0, 1, 0, 1, 0, 1)


def test_block_pairs_group_flags_16x16():
    pairs = m.block_pairs([[0] * 16 for _ in range(16)], 4)
    assert len(pairs) == 128
    assert sum(p[5] for p in pairs) == 16 and sum(p[6] for p in pairs) == 16
    assert [p[7] for p in pairs].index(1) == 0 and [p[8] for p in pairs].index(1) == 127
    assert pairs[0][2] == (15 << 5) | 15


# QUANTIZER

def test_quantize_hand_values():
    # 1000 * 26214 + (171 << 14) = 29,015,664, and 29,015,664 >> 23 = 3
    assert m.quantize(-1000, 30, 3, 171) == 3
    # 32768 * 26214 + (171 << 7) = 859,002,240, and that >> 16 = 13107
    assert m.quantize(-32768, 0, 5, 171) == 13107
    assert m.quantize(-32768, 0, 5, 511) < (1 << 14)
    assert m.quantize(0, 51, 2, 511) == 0


def test_lane_qps_clip():
    assert m.lane_qps(30, lanes=6) == [28, 29, 30, 31, 32, 33]
    assert m.lane_qps(0, lanes=6) == [0, 0, 0, 1, 2, 3]
    assert m.lane_qps(50, lanes=6) == [48, 49, 50, 51, 51, 51]
    assert m.lane_qps(63, lanes=6) == [49, 50, 51, 51, 51, 51]
    assert m.lane_qps(30, lanes=4) == [29, 30, 31, 32]
    assert m.lane_qps(50, lanes=4) == [49, 50, 51, 51]
    assert m.lane_qps(0, lanes=4) == [0, 0, 1, 2]


# LEVEL STATISTICS

def test_counts_hand_4x4():
    # Reverse order: idx 12:1, 10:2, 8:4, 6:1, 5:3, 4:7, 2:15, 1:5, 0:40.
    # rem, Rice parameter in brackets: 4 -> 2 [0 -> 1], 3 -> 2 [1], 7 -> 4 [1 -> 2],
    # 15 -> 6 [2 -> 3], 5 -> 4 [3], 40 -> q 4, 3 + 2 + 3 = 8 [3 -> 4]; total 26.
    # Last position is idx 12 at (3, 1): f(3) + f(1) = 4 + 2.
    levels = place({12: 1, 10: 2, 8: 4, 6: 1, 5: 3, 4: 7, 2: 15, 1: 5, 0: 40})
    assert m.block_counts(levels, 2) == [9, 7, 6, 26, 12, 0, 6, 1]


def test_counts_hand_8x8_groups():
    # Last position in group 2 at (4, 0), scan index 0; group 1 empty; group 0 coded.
    levels = [[0] * 8 for _ in range(8)]
    levels[0][4] = 1
    levels[0][0] = 2
    assert m.block_counts(levels, 3) == [2, 1, 0, 0, 16, 1, 7, 1]


def test_counts_all_zero_block():
    assert m.block_counts([[0] * 16 for _ in range(16)], 4) == [0, 0, 0, 0, 0, 0, 0, 1]


def test_last_length_table():
    assert [m._last_length(v) for v in (0, 1, 3, 4, 5, 8, 16, 31)] == [1, 2, 4, 6, 6, 9, 12, 13]


def test_remainder_escape():
    assert m.remainder_length(3 + 4, 0) == 3 + 2 * 1
    assert m.remainder_length(3 + (100 << 4), 4) == 3 + 2 * (97).bit_length() + 4


def test_row_estimate_weights():
    counts = [[1, 2, 3, 4, 5, 6, 7, 8], [1, 1, 1, 1, 1, 1, 1, 1]]
    packed = 0x1010100C << 32 | 0x10101018
    expected = 0x18 * 2 + 0x10 * 3 + 0x10 * 4 + 0x10 * 5 + 0x0C * 6 + 0x10 * 7 + 0x10 * 8 + 0x10 * 9
    assert m.row_estimate(counts, packed) == expected
    assert m.row_estimate(counts, m.unpack_weights(packed)) == expected


# FRAME COMMANDS

def test_command_derived_fields():
    fields = m.decode_command(m.encode_command(40000, 269, 119, 32, 1, 1))
    assert (fields["rows"], fields["last_quarters"], fields["width"]) == (68, 2, 120)
    assert m.row_target_bits(fields, 0) == 40000
    assert m.row_target_bits(fields, 67) == 20000
    fields = m.decode_command(m.encode_command(40000, 7, 0, 32))
    assert (fields["rows"], fields["last_quarters"]) == (2, 4)
    assert m.row_target_bits(fields, 1) == 40000


# CONTROLLER

def test_decision_hand_tie_to_higher_lane():
    # D = 6400 + ((8000 - 0) >> 2) = 8400; lanes 1 and 2 are both 200 away.
    rc = controller()
    word = rc.decide([9000, 8600, 8200, 7800, 7400, 7000])
    assert m.decode_decision(word) == {"estimate": 8200 >> 4, "qp": 30, "offset": 0, "row": 0,
                                       "parity": 0, "epoch": 0, "tag": 0}
    assert rc.fullness == 8200 - 6400


def test_decision_over_and_negative_shift():
    # F = 15001: D = 6400 + (-7001 >> 2) = 6400 - 1751 = 4649. Lanes above 7399 overflow.
    rc = controller()
    rc.fullness = 15001
    rc.decide([9000, 8600, 8200, 7800, 7400, 7399])
    assert rc.last_decision["demand"] == 4649
    assert rc.last_decision["lane"] == 5
    rc = controller()
    rc.fullness = 15001
    rc.decide([9000, 8600, 8200, 7800, 7500, 7450])
    assert rc.last_decision["lane"] == 5
    assert rc.fullness == 16000


def test_clipped_qp_tie_at_base_50():
    # Lanes 3 to 5 all run at QP 51 and give one estimate; the highest index wins.
    rc = controller(base_qp=50, row_target=100, target_level=0)
    rc.decide([4000, 3500, 3000, 1600, 1600, 1600])
    decision = m.decode_decision(rc.last_decision["word"])
    assert rc.last_decision["lane"] == 5
    assert (decision["qp"], decision["offset"]) == (51, 1)


def test_base_qp_above_51():
    rc = controller(base_qp=63, row_target=100, target_level=0)
    rc.decide([4000, 3500, 1600, 1600, 1600, 1600])
    decision = m.decode_decision(rc.last_decision["word"])
    assert (decision["qp"], decision["offset"]) == (51, 0)


def test_ratio_rounding():
    rc = controller()
    rc.written_rows[1] = 1
    rc.history[1][0] = 0x6000
    rc.decide([3, 3, 3, 3, 3, 3])
    assert rc.last_decision["corrected"] == [5] * 6


def next_frame(rc, **fields):
    return controller(rc=rc, **fields)


def test_zero_estimate_ratio():
    rc = controller()
    rc.decide([0] * 6)
    rc.decide([500] * 6)
    assert rc.book_count(m.encode_count(200, m.make_tag(0, 0, 0)))
    assert rc.book_count(m.encode_count(200, m.make_tag(0, 0, 1)))
    assert rc.history[0][:2] == [0x4000, 0xFFFF]
    assert rc.written_rows == [2, 0]
    next_frame(rc)
    assert rc.parity == 1
    assert rc.ratio(0) == 0x4000 and rc.ratio(1) == 0xFFFF


def test_ratio_value():
    rc = controller()
    rc.decide([1000] * 6)
    rc.book_count(m.encode_count(100, 0))
    assert rc.history[0][0] == (100 << 18) // 1000 == 26214


def test_count_for_excluded_entry():
    rc = controller()
    rc.decide([8000] * 6)
    rc.decide([8000] * 6)
    next_frame(rc, hist_reset=1)
    fullness = rc.fullness
    assert rc.book_count(m.encode_count(600, m.make_tag(0, 0, 0)))
    assert rc.fullness == min(max(fullness + (600 << 4) - 8000, 0), 16000)
    assert rc.written_rows == [0, 0]
    assert rc.history[0][0] is None


def test_same_parity_entries_excluded_without_clear():
    rc = controller()
    rc.decide([1000] * 6)
    next_frame(rc)
    rc.decide([1000] * 6)
    next_frame(rc)
    assert [e.excluded for e in rc.outstanding] == [True, False]
    rc.book_count(m.encode_count(80, m.make_tag(0, 0, 0)))
    rc.book_count(m.encode_count(80, m.make_tag(0, 1, 0)))
    assert rc.written_rows == [0, 1]
    assert rc.ratio(0) == (80 << 18) // 1000


def test_stale_epoch_count_dropped():
    rc = controller(epoch=0)
    rc.decide([1000] * 6)
    fullness = rc.fullness
    assert not rc.book_count(m.encode_count(100, m.make_tag(1, 0, 0)))
    assert rc.dropped_counts == 1 and rc.fullness == fullness and len(rc.outstanding) == 1
    assert not rc.book_count(m.encode_count(100, m.make_tag(0, 0, 1)))
    assert rc.book_count(m.encode_count(100, m.make_tag(0, 0, 0)))
    assert not rc.book_count(m.encode_count(100, m.make_tag(0, 0, 0)))
    assert rc.dropped_counts == 3


def test_core_reset_drops_old_counts():
    rc = controller(epoch=0)
    rc.decide([1000] * 6)
    rc.reset()
    controller(rc=rc, epoch=1)
    assert rc.parity == 0 and rc.fullness == 0
    assert not rc.book_count(m.encode_count(100, m.make_tag(0, 0, 0)))


def test_history_not_used_beyond_written_rows():
    rc = controller(height8_m1=11)
    for _ in range(3):
        rc.decide([1000] * 6)
    rc.book_count(m.encode_count(200, m.make_tag(0, 0, 0)))
    next_frame(rc, height8_m1=11)
    assert rc.ratio(0) != 0x4000 and rc.ratio(1) == 0x4000


def test_size_change_clears_history():
    rc = controller()
    rc.decide([1000] * 6)
    rc.book_count(m.encode_count(200, 0))
    next_frame(rc, width_m1=1)
    assert rc.written_rows == [0, 0] and rc.ratio(0) == 0x4000


def test_table_full():
    rc = controller(height8_m1=200)
    for _ in range(32):
        rc.decide([100] * 6)
    with pytest.raises(RuntimeError):
        rc.decide([100] * 6)


# RATIO FLOOR

def booked_ratio(estimate, count):
    rc = controller()
    rc.decide([estimate] * 6)
    assert rc.book_count(m.encode_count(count, m.make_tag(0, 0, 0)))
    assert rc.written_rows == [1, 0]
    return rc.history[0][0]


def test_floor_count_zero():
    # 0 * 2^18 / 1000 = 0, raised to 0x1000
    assert booked_ratio(1000, 0) == 0x1000


@pytest.mark.parametrize("count, ratio", [(3071, 0x1000), (3072, 0x1000), (3073, 0x1001)])
def test_floor_edge(count, ratio):
    # E = 3 * 2^16, so Q = floor(4 * count / 3): 3071 -> 4094, 3072 -> 4096, 3073 -> 4097
    assert booked_ratio(3 * 2**16, count) == ratio


def test_floor_estimate_one():
    # 4 * 0 < 1 goes through the divider and gives 0, and 4 * 1 >= 1 saturates
    assert booked_ratio(1, 0) == 0x1000
    assert booked_ratio(1, 1) == 0xFFFF


def test_floor_leaves_zero_estimate():
    assert booked_ratio(0, 0) == 0x4000
    assert booked_ratio(0, 500) == 0x4000


def test_floor_leaves_saturation():
    # 249 * 2^18 / 1000 = 65,273.856, and 4 * 250 >= 1000 saturates
    assert booked_ratio(1000, 249) == 65273
    assert booked_ratio(1000, 250) == 0xFFFF


def test_floor_excluded_entry_writes_nothing():
    rc = controller()
    rc.decide([1000] * 6)
    next_frame(rc, hist_reset=1)
    assert rc.book_count(m.encode_count(0, m.make_tag(0, 0, 0)))
    assert rc.written_rows == [0, 0]
    assert rc.history[0][0] is None


def test_floored_ratio_read_back():
    # C = (1000 * 0x1000 + 0x2000) >> 14 = 4,104,192 >> 14 = 250
    rc = controller()
    rc.decide([1000] * 6)
    rc.book_count(m.encode_count(0, m.make_tag(0, 0, 0)))
    next_frame(rc)
    rc.decide([1000] * 6)
    assert rc.last_decision["ratio"] == 0x1000
    assert rc.last_decision["corrected"] == [250] * 6


# REGISTERS

def test_id_metal_revision():
    rc = m.RateController(lanes=6)
    assert rc.read_register(m.REGISTERS["ID"]) == 0x52430002
    assert rc.read_register(m.REGISTERS["ID"]) & 0xFF == 2


# STREAM AND SCENARIOS

def test_ctu_structure():
    rng = m.random.Random(5)
    for mix in ["all4", "all8", "all16", "all32", "realistic"]:
        ctu = m.generate_ctu(rng, mix, 300)
        beats = m.ctu_beats(ctu, True)
        assert len(beats) == 768
        assert [b >> 40 for b in beats].count(1) == 1 and beats[-1] >> 40 == 1
        assert ctu[-1][0] == m.COMP_CR and ctu[-2][0] == m.COMP_CB and ctu[-1][1] <= 4
    ctu = m.generate_ctu(rng, "all4", 300)
    assert [c for c, _, _ in ctu[:6]] == [0, 0, 0, 0, 1, 2]


def test_partial_height_ctu():
    ctu = m.generate_ctu(m.random.Random(1), "all32", 300, visible_lines=8)
    assert [(c, s) for c, s, _ in ctu] == [(0, 3), (1, 2), (2, 2)] * 4


def test_beats_round_trip():
    rng = m.random.Random(2)
    ctu = m.generate_ctu(rng, "realistic", 2000, extremes=1.0)
    parsed = m.ctus_from_beats(m.ctu_beats(ctu, True))
    assert [(c, s, b) for c, s, b, _ in parsed[0]] == ctu
    assert parsed[0][0][3]


def test_lag_protocol_books_every_count():
    scenario = {"seed": 3, "lag": 3, "frames": [
        {"width": 1, "height8_m1": 7, "base_qp": 30, "row_target": 300, "repeat": 3}]}
    result = m.run_scenario(scenario)
    assert len(result["decisions"]) == 6 and len(result["count_words"]) == 6
    assert result["controller"].dropped_counts == 0
    assert not result["controller"].outstanding
    assert m.run_scenario(scenario)["decisions"] == result["decisions"]


# CASE GENERATORS

@pytest.mark.parametrize("qp", [0, 14, 27, 45, 50, 51])
@pytest.mark.parametrize("log2_size", [2, 3, 4, 5])
def test_threshold_magnitudes(qp, log2_size):
    steps = make_cases.threshold_magnitudes(qp, log2_size, 171)
    assert steps and steps[-1] <= 32768
    for level, magnitude in enumerate(steps, 1):
        assert m.quantize(magnitude, qp, log2_size, 171) == level
        assert m.quantize(magnitude - 1, qp, log2_size, 171) == level - 1
    assert m.quantize(32768, qp, log2_size, 171) == len(steps)


def test_steps_choose_the_steered_lane():
    scenario = {"seed": 5, "lag": 1,
                "ring": [{"addr": "BUFFER_SIZE", "data": 1000000}, {"addr": "TARGET_LEVEL", "data": 0},
                         {"addr": "GAIN", "data": 15}],
                "steps": [{"base_qp": 30, "mix": "all4", "steer": lane} for lane in range(4)]}
    result = make_cases.run_steps(scenario)
    offsets = [m.decode_decision(word)["offset"] for word in result["decisions"]]
    assert offsets == [-1, 0, 1, 2]


def test_zero_row_estimate_follows_block_weight():
    blocks = [(5, [[0] * 32 for _ in range(32)])] + [(4, [[0] * 16 for _ in range(16)])] * 2
    weights = 0xFB10100C << 32 | 0x10101018
    assert m.lane_row_estimates(blocks, 30, 171, weights) == [3 * 0xFB] * 4

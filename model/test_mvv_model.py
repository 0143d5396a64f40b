"""Hand-worked cases for the MVV reference model."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mvv_model import (  # noqa: E402
    EMPTY_ENTRY, Config, Header, Validator, Vector, best_offset, candidate_cost,
    global_minimum, l1_distance, local_minimum_count, offset_means, pack_header, pack_row,
    pack_vector, resolve, ring_minimum, unpack_header, unpack_row, unpack_vector,
)


# surfaces
def grid(function):
    return [function(r, c) for r in range(8) for c in range(16)]


def rows_of(sads):
    return [sads[16 * r:16 * r + 16] for r in range(8)]


def twin(base=1600):
    """Equal minima at (4, 4) and (4, 12), period 8 along x, so L = 2 and R = G."""
    return grid(lambda r, c: base + 320 * abs(c % 8 - 4) + 160 * abs(r - 4))


def single(slope=50):
    """One minimum at (4, 12), index 76, so L = 1 and the surface is never periodic."""
    return grid(lambda r, c: 1000 + slope * (abs(r - 4) + abs(c - 12)))


def run(block, x, y, sads, config=Config(), **fields):
    header = Header(x=x, y=y, direction=fields.pop("direction", 0),
                    cx=fields.pop("cx", 0), cy=fields.pop("cy", 0), **fields)
    return unpack_vector(block.process(header, rows_of(sads), config))


def returned(vector):
    return vector.vx, vector.vy


# header and vector words
def test_header_word_fields():
    header = Header(x=5, y=3, direction=1, cx=-1, cy=2, tx=-1024, ty=1023, temporal_valid=1)
    expected = (5 | 3 << 10 | 1 << 20 | 0x3FF << 21 | 2 << 31 | 0x400 << 41 | 0x3FF << 52
                | 1 << 63)
    assert pack_header(header) == expected
    assert unpack_header(expected) == header


def test_header_signed_extremes():
    header = Header(x=959, y=539, direction=0, cx=-512, cy=511, tx=1023, ty=-1, temporal_valid=0)
    expected = 959 | 539 << 10 | 0x200 << 21 | 0x1FF << 31 | 0x3FF << 41 | 0x7FF << 52
    assert pack_header(header) == expected
    assert unpack_header(expected) == header


def test_vector_word_fields():
    vector = Vector(vx=-4, vy=3, confidence=255, periodic=1, period_dx=-2, period_dy=2,
                    x=959, y=539, direction=1)
    expected = (0x7FC | 3 << 11 | 255 << 22 | 1 << 30 | 0x1E << 32 | 2 << 37 | 959 << 40
                | 539 << 50 | 1 << 60)
    assert pack_vector(vector) == expected
    assert unpack_vector(expected) == vector


def test_row_lane_order():
    lanes = [0] * 16
    lanes[0] = 1
    lanes[15] = 0x1234
    assert pack_row(lanes) == 1 | 0x1234 << 240
    assert unpack_row(1 | 0x1234 << 240) == lanes


# periodicity
def test_means_single_spike_floor_and_ties():
    # t = 1000 at (0, 15) and 0 elsewhere, so each offset sums 1000 over one pair or none
    sads = [15] * 128
    sads[15] = 16 * 1000 + 15
    means = offset_means(sads, 16)
    assert means == [1000 // 120, 1000 // 112, 1000 // 112, 1000 // 104, 1000 // 96,
                     1000 // 96, 1000 // 88, 1000 // 80, 1000 // 80, 1000 // 72,
                     1000 // 64, 1000 // 64, 0, 1000 // 105, 0, 1000 // 84]
    assert means[:3] == [8, 8, 8]
    assert best_offset(offset_means(sads, 12)) == (0, 8)
    assert best_offset(offset_means(sads, 13)) == (12, 0)
    assert best_offset(means) == (12, 0)


def test_means_horizontal_ramp():
    sads = grid(lambda r, c: 16 * c)
    assert offset_means(sads, 16) == [1, 2, 0, 3, 4, 0, 5, 6, 0, 7, 8, 0, 1, 1, 2, 2]
    assert best_offset(offset_means(sads, 8)) == (2, 0)


def test_means_twin_surface():
    # t = 100 + 20 |c mod 8 - 4| + 10 |r - 4|
    means = offset_means(twin(), 12)
    assert means[0] == 20
    assert means[1] == 8 * 20 * 22 // 112
    assert means[2] == 10
    assert means[10] == 0
    assert best_offset(means) == (10, 0)


# minima
def test_global_minimum_tie_takes_lower_index():
    sads = [900] * 128
    sads[3 * 16 + 5] = 7
    sads[1 * 16 + 2] = 7
    assert global_minimum(sads) == (18, 7)


def test_ring_minimum_skips_the_ring():
    sads = [900] * 128
    sads[4 * 16 + 8] = 10
    sads[3 * 16 + 7] = 11
    sads[5 * 16 + 9] = 12
    sads[4 * 16 + 9] = 11
    sads[4 * 16 + 10] = 40
    sads[6 * 16 + 6] = 35
    assert global_minimum(sads) == (72, 10)
    assert ring_minimum(sads, 72) == 35


def test_ring_minimum_at_corner():
    sads = [900] * 128
    sads[0] = 1
    sads[17] = 2
    sads[2] = 3
    assert ring_minimum(sads, 0) == 3


def test_local_minima_at_edges_and_corners():
    sads = [100] * 128
    for r, c, value in [(0, 0, 5), (7, 15, 5), (0, 15, 50), (0, 8, 5), (5, 0, 5), (3, 7, 5),
                        (2, 15, 5), (3, 0, 4), (5, 10, 6), (5, 11, 6)]:
        sads[16 * r + c] = value
    # (2, 15) and (3, 0) follow each other in raster order but are not neighbours;
    # the equal pair at (5, 10) and (5, 11) does not count
    assert local_minimum_count(sads) == 8


def test_local_minimum_corner_has_three_neighbours():
    assert local_minimum_count(grid(lambda r, c: 10 * (r + c))) == 1
    assert local_minimum_count(grid(lambda r, c: 10 * (7 - r + 15 - c))) == 1
    assert local_minimum_count([100] * 128) == 0


# resolver
def test_cost_saturates_and_truncates():
    assert candidate_cost(65000, 17, 255) == 65535
    assert candidate_cost(65535, 0, 0) == 65535
    assert candidate_cost(100, 3, 5) == 103
    assert l1_distance((-1024, -1024), (1023, 1023)) == 4094


def test_resolve_saturated_costs():
    header = Header(x=0, y=0, direction=0, cx=0, cy=0)
    sads = [65535] * 128
    sads[5] = 65000
    sads[127] = 65534
    # V(5) = (-3, -4) is 17 from (7, 3) and saturates, V(127) = (7, 3) keeps 65534
    assert resolve(sads, header, [(7, 3)], 255) == 127
    # every cost at the limit, so the lowest index wins
    sads[127] = 65535
    assert resolve(sads, header, [(7, 3)], 255) == 0


def test_resolve_nearest_prediction_counts():
    header = Header(x=0, y=0, direction=0, cx=0, cy=0)
    # V(68) = (-4, 0), V(76) = (4, 0)
    assert resolve(twin(), header, [(-2, 0), (4, 0)], 4) == 76
    assert resolve(twin(), header, [(-3, 0), (4, 1)], 4) == 68
    assert resolve(twin(), header, [None, None, None, None], 4) == 68


# temporal prediction at a scene cut (R7)
# The twin surface repeats every 8 lanes, so these use the full 12-offset table
def test_scene_cut_without_temporal_prediction():
    vector = run(Validator(12), 0, 0, twin(), cx=-100, cy=0, tx=0, ty=0, temporal_valid=0)
    assert vector == Vector(vx=-104, vy=0, confidence=0, periodic=1, period_dx=8, period_dy=0,
                            x=0, y=0, direction=0)


def test_scene_cut_with_temporal_prediction():
    # D(68) = 104 and D(76) = 96 from (0, 0), so 76 wins by 8
    vector = run(Validator(12), 0, 0, twin(), cx=-100, cy=0, tx=0, ty=0, temporal_valid=1)
    assert vector == Vector(vx=-96, vy=0, confidence=0, periodic=1, period_dx=8, period_dy=0,
                            x=0, y=0, direction=0)


# each prediction alone
def test_temporal_alone():
    assert returned(run(Validator(), 3, 0, twin(), tx=4, ty=0, temporal_valid=1)) == (4, 0)
    assert returned(run(Validator(), 3, 0, twin(), tx=4, ty=0, temporal_valid=0)) == (-4, 0)


def test_left_alone():
    block = Validator()
    assert returned(run(block, 2, 0, single())) == (4, 0)
    assert returned(run(block, 3, 0, twin())) == (4, 0)


def test_left_needs_same_direction_and_row():
    block = Validator()
    run(block, 2, 0, single(), direction=1)
    assert returned(run(block, 3, 0, twin())) == (-4, 0)

    block = Validator()
    run(block, 2, 0, single())
    run(block, 6, 5, single(), direction=1)
    assert returned(run(block, 3, 0, twin())) == (4, 0)

    block = Validator()
    run(block, 2, 1, single())
    assert returned(run(block, 3, 0, twin())) == (-4, 0)


def test_left_is_raw_best_not_validated_vector():
    block = Validator()
    first = twin()
    first[4 * 16 + 12] -= 1
    # g = 76 gives raw best (4, 0), the temporal pull returns (-4, 0)
    assert returned(run(block, 2, 0, first, tx=-4, ty=0, temporal_valid=1)) == (-4, 0)
    assert returned(run(block, 3, 0, twin())) == (4, 0)


def test_above_alone():
    block = Validator()
    config = Config(width=8)
    run(block, 7, 0, single(), config)
    assert returned(run(block, 7, 1, twin(), config)) == (4, 0)


def test_above_right_alone():
    block = Validator()
    run(block, 1, 0, single())
    # (0, 0) was never decided, so word 0 has an empty even half
    assert block.line_buffer.entry(0, 0) == EMPTY_ENTRY
    assert returned(run(block, 0, 1, twin())) == (4, 0)


def test_line_buffer_direction_is_separate():
    block = Validator()
    run(block, 3, 0, single(), direction=1)
    assert returned(run(block, 3, 1, twin())) == (-4, 0)


# line-buffer entries
def test_stale_row_tag():
    block = Validator()
    run(block, 3, 0, single())
    assert returned(run(block, 3, 2, twin())) == (-4, 0)

    block = Validator()
    run(block, 3, 0, single())
    assert returned(run(block, 3, 1, twin())) == (4, 0)


def test_paired_word():
    block = Validator()
    run(block, 2, 0, single(), cy=0)
    run(block, 3, 0, single(), cx=-8, cy=5)
    assert block.line_buffer.entry(0, 2) == 4
    assert block.line_buffer.entry(0, 3) == 0x7FC | 5 << 11


def test_pending_even_column_waits_for_next_decision():
    block = Validator()
    config = Config(width=10)
    run(block, 2, 0, single(), config)
    assert block.line_buffer.entry(0, 2) == EMPTY_ENTRY
    # the next decided block is in another row, so its read still sees the old word
    assert returned(run(block, 2, 1, twin(), config)) == (-4, 0)
    assert block.line_buffer.entry(0, 2) == 4
    assert block.line_buffer.entry(0, 3) == EMPTY_ENTRY


def test_partial_word_when_next_block_moves_on():
    block = Validator()
    run(block, 2, 0, single())
    run(block, 5, 0, single(), cx=-8)
    assert block.line_buffer.entry(0, 2) == 4
    assert block.line_buffer.entry(0, 3) == EMPTY_ENTRY
    assert block.line_buffer.entry(0, 4) == EMPTY_ENTRY
    assert block.line_buffer.entry(0, 5) == 0x7FC
    assert returned(run(block, 2, 1, twin())) == (4, 0)


def test_last_column_even_written_at_once():
    block = Validator()
    config = Config(width=9)
    run(block, 8, 0, single(), config)
    assert block.line_buffer.entry(0, 8) == 4
    assert block.line_buffer.entry(0, 9) == EMPTY_ENTRY
    assert returned(run(block, 8, 1, twin(), config)) == (4, 0)


def test_width_8_above_right_at_last_column():
    for width, expected in [(8, (-4, 0)), (10, (4, 0))]:
        block = Validator()
        config = Config(width=width)
        run(block, 8, 0, single(), config)
        run(block, 9, 0, single(), config)
        assert block.line_buffer.entry(0, 8) == 4
        assert returned(run(block, 7, 1, twin(), config)) == expected


def test_width_8_above_right_inside_row():
    block = Validator()
    config = Config(width=8)
    run(block, 7, 0, single(), config)
    assert returned(run(block, 6, 1, twin(), config)) == (4, 0)


def test_reset_clears_line_buffer_and_left():
    block = Validator()
    run(block, 3, 0, single())
    block.reset()
    assert returned(run(block, 3, 1, twin())) == (-4, 0)
    assert returned(run(block, 4, 1, twin())) == (-4, 0)


# decision
def test_non_periodic_returns_raw_best():
    vector = run(Validator(), 9, 4, single(slope=200), cx=10, cy=-20, direction=1,
                 tx=100, ty=100, temporal_valid=1)
    # R - G = 400 at distance 2, capped to 255
    assert vector == Vector(vx=14, vy=-20, confidence=255, periodic=0, period_dx=0,
                            period_dy=0, x=9, y=4, direction=1)


def test_min_count_boundary():
    assert run(Validator(), 0, 0, twin(), Config(min_count=2)).periodic == 1
    vector = run(Validator(), 0, 0, twin(), Config(min_count=3), tx=4, temporal_valid=1)
    assert (vector.periodic, returned(vector), vector.period_dx) == (0, (-4, 0), 0)


def test_per_thresh_boundary():
    sads = twin()
    for r in range(8):
        sads[16 * r + 15] += 128
    # only the pairs (r, 15) and (r, 7) of offset (0, 8) differ, by 8 each: 64 / 64 = 1
    assert best_offset(offset_means(sads, 12)) == (10, 1)
    assert run(Validator(12), 0, 0, sads, Config(per_thresh=1)).periodic == 1
    assert run(Validator(12), 0, 0, sads, Config(per_thresh=0)).periodic == 0


def test_margin_boundary():
    sads = twin()
    sads[4 * 16 + 12] += 7
    vector = run(Validator(), 0, 0, sads, Config(margin=7))
    assert (vector.periodic, vector.confidence) == (1, 7)
    vector = run(Validator(), 0, 0, sads, Config(margin=6))
    assert (vector.periodic, vector.confidence) == (0, 7)


def anti_diagonal():
    """Valley along c + r = 10 with zeros at (1, 9) and (5, 5), invariant under (1, -1)."""
    sads = grid(lambda r, c: 160 * abs(c + r - 10) if c + r != 10 else 5)
    sads[1 * 16 + 9] = 0
    sads[5 * 16 + 5] = 0
    return sads


def test_negative_period_dx():
    sads = anti_diagonal()
    assert local_minimum_count(sads) == 2
    assert global_minimum(sads) == (25, 0)
    assert best_offset(offset_means(sads, 16)) == (13, 0)

    block = Validator(n_offsets=16)
    word = block.process(Header(x=1, y=0, direction=0, cx=0, cy=0), rows_of(sads), Config())
    assert (word >> 32) & 0x1F == 0x1F
    assert (word >> 37) & 0x7 == 1
    assert unpack_vector(word) == Vector(vx=1, vy=-3, confidence=0, periodic=1, period_dx=-1,
                                         period_dy=1, x=1, y=0, direction=0)


@pytest.mark.parametrize("n_offsets", [8, 12, 13])
def test_fewer_offsets_take_the_first_table_entries(n_offsets):
    # every shift along c + r changes each pair by 10, so offsets 0 and 2 tie at 10
    sads = anti_diagonal()
    assert best_offset(offset_means(sads, n_offsets)) == (0, 10)
    vector = unpack_vector(Validator(n_offsets).process(
        Header(x=1, y=0, direction=0, cx=0, cy=0), rows_of(sads), Config()))
    assert (vector.periodic, vector.period_dx, vector.period_dy) == (1, 1, 0)


def test_raw_words_in():
    header = 2 | 1 << 10 | 0x3F0 << 21
    rows = [pack_row(row) for row in rows_of(single())]
    vector = unpack_vector(Validator().process(header, rows, Config()))
    assert (vector.vx, vector.vy, vector.x, vector.y, vector.periodic) == (-12, 0, 2, 1, 0)


def test_header_outside_geometry_is_processed():
    block = Validator()
    config = Config(width=8, height=3)
    vector = run(block, 12, 5, single(), config)
    assert (vector.x, vector.y, returned(vector)) == (12, 5, (4, 0))

# ============================================================================
# test_model.py   Checks of the Queenfish-ICE reference model
# ============================================================================

import random

import pytest

import icov_model as model

# ----------------------------------------------------------------------------
# Gold sequence
# ----------------------------------------------------------------------------

CINITS = [0, 1, 0x12345, 0x2AAAAAAA, model.MASK31,
          model.c_init(19, 13, 65535, 1), model.c_init(0, 2, 0, 0)]


@pytest.mark.parametrize("cinit", CINITS)
@pytest.mark.parametrize("crb", [0, 1, 500, 511])
def test_gold_jump_matches_stepped(cinit, crb):
    start = 12 * crb
    assert model.gold_jump(cinit, start, 96) == model.gold_stepped(cinit, start, 96)


def test_gold_jump_random_offsets():
    rng = random.Random(7)
    for _ in range(10):
        cinit = rng.getrandbits(31)
        start = rng.randrange(0, 7000)
        assert model.gold_jump(cinit, start, 40) == model.gold_stepped(cinit, start, 40)


def test_jump_of_x1_alone():
    # x1 after N steps, stepped bit by bit and jumped at once
    state = 1
    for _ in range(2000):
        state = model._step(state, model.X1_POLY)
    assert model.jump_state(1, 2000, model.X1_POLY) == state


def test_c_init_examples():
    assert model.c_init(0, 2, 0, 0) == 3 << 17
    assert model.c_init(1, 11, 5, 1) == ((1 << 17) * 26 * 11 + 11) % (1 << 31)
    # 2^17 x 280 x 131071 + 131071 is 36569089 short of 2240 x 2^31
    assert model.c_init(19, 13, 65535, 1) == (1 << 31) - 36569089


def test_hypothesis_word_occ():
    # port q = 1 flips both sign bits where j is odd
    config = model.Config(nid=[0x00010002 * (c + 1) for c in range(8)])
    words = model.hypothesis_words(config, 3, 4)
    for b in range(model.BEATS):
        _, _, _, _, j = model.beat_fields(b)
        for l0 in range(0, 32, 2):
            even = (words[b] >> (2 * l0)) & 3
            odd = (words[b] >> (2 * l0 + 2)) & 3
            assert odd == (even ^ 3 if j % 2 else even)


def test_hypothesis_word_follows_sequence():
    config = model.Config(nid=[1000 + c for c in range(8)], dmrs_symbols=0x93)
    crb0, slot = 37, 9
    words = model.hypothesis_words(config, crb0, slot, model.gold_stepped)
    cell, scid, d = 5, 0, 1
    bits = model.gold_stepped(model.c_init(slot, 9, 1005, 0), 0, 12 * (crb0 + 8))
    for p in range(8):
        for j in range(6):
            m = 6 * (crb0 + p) + j
            b = model.beat_index(d, p, 2 * j)
            l = 4 * cell + 2 * scid
            assert (words[b] >> (2 * l)) & 1 == bits[2 * m]
            assert (words[b] >> (2 * l + 1)) & 1 == bits[2 * m + 1]


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 3),
    (-5, 1, -2),
    (-3, 1, -1),
    (-384, 8, -1),
    (-385, 8, -2),
    (-128, 8, 0),
    (-129, 8, -1),
    (127, 8, 0),
    (128, 8, 1),
    (-7, 0, -7),
    (1 << 40, 24, 1 << 16),
])
def test_round_half_up(value, shift, expected):
    assert model.round_shift(value, shift) == expected


def test_saturation():
    assert model.saturate(40000, 16) == 32767
    assert model.saturate(-40000, 16) == -32768
    assert model.saturate(-32768, 16) == -32768
    assert model.saturate(1 << 30, 24) == (1 << 23) - 1
    assert model.saturate(-(1 << 30), 24) == -(1 << 23)


# ----------------------------------------------------------------------------
# Subbands worked by hand
# ----------------------------------------------------------------------------

def planted(config, crb0, slot, h, amplitude, antennas=range(4)):
    """Samples carrying exactly amplitude times hypothesis h, zero elsewhere."""
    words = model.hypothesis_words(config, crb0, slot)
    g, l = divmod(h, 32)
    samples = []
    for b in range(model.BEATS):
        _, _, _, group, _ = model.beat_fields(b)
        s_i, s_q = model.hypothesis_symbol(words[b], l)
        beat = []
        for a in range(4):
            if group == g and a in antennas:
                beat.append((amplitude * s_i, amplitude * s_q))
            else:
                beat.append((0, 0))
        samples.append(beat)
    return samples


def test_single_interferer_by_hand():
    config = model.Config(threshold=0x1000, cell_enable=1 << 2, cov_shift=24,
                          nid=[0x0101 * (c + 3) for c in range(8)])
    h = model.hypothesis_index(0, 2, 0, 0)
    result = model.process_subband(planted(config, 40, 6, h, 100), 40, 6, config)

    # S_I = 12 x 2 x 100, S_Q = 0, over 8 PRBs and 4 antennas
    assert result.total_energy == 96 * 4 * 2 * 100 ** 2
    assert result.energies[h] == 32 * 2400 ** 2
    assert result.energies[h + 1] == 0
    assert result.final == [h]
    assert result.detected == 0x80 | h

    # (2731 x 2400 + 128) >> 8 = 25603, residual -3 sI rounds to 0
    assert result.channels[0, 0, 0] == (25603, 0)
    assert result.residual_energy == [0] * 8

    # 25603^2 = 655513609, then (x + 2^23) >> 24 = 39
    expected = [39] * 4 + [39, 0] * 6
    for word in result.words:
        assert model.entry_values(word) == expected


def test_channel_saturation_and_negative_residual():
    config = model.Config(threshold=0x1000, cell_enable=1, cov_shift=40,
                          nid=[7 + c for c in range(8)])
    h = model.hypothesis_index(1, 0, 1, 0)
    samples = planted(config, 500, 19, h, 32767, antennas=[0])
    result = model.process_subband(samples, 500, 19, config)
    lane = result.lanes.index(h)

    # 2731 x 786408 / 256 exceeds 2^23 - 1
    assert result.channels[lane, 3, 0] == ((1 << 23) - 1, 0)

    # 256 x 32767 - 8388607 = -255, so each residual is -1 or +1 on I and Q
    assert result.residual_energy[3] == 12 * 2


def test_full_scale_negative_channel():
    config = model.Config(threshold=0x1000, cell_enable=1, cov_shift=40,
                          nid=[7 + c for c in range(8)])
    h = model.hypothesis_index(0, 0, 0, 0)
    words = model.hypothesis_words(config, 8, 2)
    samples = []
    for b in range(model.BEATS):
        _, _, _, group, _ = model.beat_fields(b)
        s_i, s_q = model.hypothesis_symbol(words[b], 0)
        value = (-32768 if s_i > 0 else 32767, -32768 if s_q > 0 else 32767)
        samples.append([value if group == 0 else (0, 0)] + [(0, 0)] * 3)
    result = model.process_subband(samples, 8, 2, config)
    lane = result.lanes.index(h)

    # S_I is about -12 x 65535, scaled below -2^23
    assert result.channels[lane, 0, 0][0] == -(1 << 23)


def test_covariance_saturates_and_tags():
    config = model.Config(threshold=0x1000, cell_enable=1 << 2, cov_shift=0,
                          nid=[0x0101 * (c + 3) for c in range(8)])
    h = model.hypothesis_index(0, 2, 0, 0)
    result = model.process_subband(planted(config, 40, 6, h, 100), 40, 6, config)
    assert model.entry_values(result.words[0]) == [32767] * 4 + [32767, 0] * 6

    beats = result.beats
    assert len(beats) == 16
    assert beats[0][1] == (6 << 10) | (40 << 1) | 1
    assert all(tuser == (6 << 10) | (40 << 1) for _, tuser, _ in beats[1:])
    assert [tlast for _, _, tlast in beats] == [0] * 15 + [1]
    assert beats[3][0] == result.words[1] >> 128


# ----------------------------------------------------------------------------
# Detection
# ----------------------------------------------------------------------------

def test_ties_go_to_lower_index():
    # every cell has the same identity, so cells 0 to 7 tie
    config = model.Config(threshold=0x0100, nid=[0x00050005] * 8)
    h = model.hypothesis_index(1, 0, 1, 1)
    result = model.process_subband(planted(config, 16, 3, h, 300), 16, 3, config)
    assert result.final == [h, h + 4, h + 8, h + 12]
    assert result.lanes == [h, h + 4, h + 8, h + 12]


def test_cell_enable_masks():
    config = model.Config(threshold=0x0100, cell_enable=0xFF & ~(1 << 3),
                          nid=[0x0101 * (c + 9) for c in range(8)])
    h = model.hypothesis_index(0, 3, 1, 0)
    result = model.process_subband(planted(config, 24, 1, h, 300), 24, 1, config)
    assert h not in result.final
    assert h in [x for x in range(64) if result.energies[x] == max(result.energies)]


def test_lane_assignment_keeps_candidates():
    lanes = model.assign_lanes([5, 2, 9, 1], [40, 2, 33, 1])
    assert lanes == [40, 2, 33, 1]
    assert model.assign_lanes([5, 2], [5, 35]) == [5, 35, None, None]
    assert model.assign_lanes([], []) == [None] * 4


# ----------------------------------------------------------------------------
# Sample stream: settings copy and drops
# ----------------------------------------------------------------------------

CONFIG_A = model.Config(threshold=0x1000, cell_enable=0xFF, dmrs_symbols=0xB2, cov_shift=24,
                        nid=[0x0101 * (c + 3) for c in range(8)])
CONFIG_B = model.Config(threshold=0x1000, cell_enable=0xFB, dmrs_symbols=0x93, cov_shift=20,
                        nid=[0x0203 * (c + 5) for c in range(8)])
PLANTED = model.hypothesis_index(0, 2, 0, 0)


def subband(config, crb0, slot=6):
    samples = planted(config, crb0, slot, PLANTED, 100)
    return samples, model.input_beats(samples, crb0, slot)


def write_all(ingress, config):
    for address, value in config.registers():
        ingress.write(address, value)


def same(result, expected):
    return result.words == expected.words and result.final == expected.final


@pytest.mark.parametrize("write_after", [1, 101, 192])
def test_write_takes_effect_at_next_first_beat(write_after):
    first_samples, first = subband(CONFIG_A, 40)
    second_samples, second = subband(CONFIG_A, 48)
    ingress = model.Ingress(CONFIG_A)
    ingress.beats(first[:write_after])
    write_all(ingress, CONFIG_B)
    ingress.beats(first[write_after:] + second)
    results = ingress.results()
    assert len(results) == 2

    # the first subband keeps the settings of its first beat
    old = model.process_subband(first_samples, 40, 6, CONFIG_A)
    new = model.process_subband(first_samples, 40, 6, CONFIG_B)
    assert same(results[0], old)
    assert not same(results[0], new)
    assert results[0].final == [PLANTED]

    # CELL_ENABLE of the copy leaves cell 2 out of the second subband
    assert same(results[1], model.process_subband(second_samples, 48, 6, CONFIG_B))
    assert PLANTED not in results[1].final


def test_copy_is_not_shared_with_the_registers():
    _, first = subband(CONFIG_A, 40)
    ingress = model.Ingress(CONFIG_A)
    ingress.beats(first)
    ingress.write(model.ADDR_NID + 2, 0x1234)
    assert ingress.received[0].config.nid == CONFIG_A.nid


def mark(beat, first=None, last=None):
    tdata, tuser, tlast = beat
    if first is not None:
        tuser = (tuser | 1) if first else (tuser & ~1)
    if last is not None:
        tlast = int(last)
    return tdata, tuser, tlast


def framing_case(name, first):
    if name == "replaced":
        return first[:60], 1, 1
    if name == "one_beat_in_subband":
        return first[:60] + [mark(first[0], last=True)], 2, 1
    if name == "one_beat_alone":
        return [mark(first[0], last=True)], 1, 1
    if name == "early_tlast":
        return first[:99] + [mark(first[99], last=True)], 1, 1
    if name == "missing_tlast":
        return first[:191] + [mark(first[191], last=False)], 1, 1
    if name == "orphans":
        return [mark(beat, first=False) for beat in first[5:8]], 0, 1
    raise ValueError(name)


@pytest.mark.parametrize("name", ["replaced", "one_beat_in_subband", "one_beat_alone",
                                  "early_tlast", "missing_tlast", "orphans"])
def test_bad_marks_then_good_subband(name):
    _, first = subband(CONFIG_A, 40)
    second_samples, second = subband(CONFIG_A, 48)
    bad, drops, frame_error = framing_case(name, first)
    ingress = model.Ingress(CONFIG_A)
    ingress.beats(bad + second)

    # the dropped subband leaves nothing behind for the next one
    results = ingress.results()
    assert len(results) == 1
    assert same(results[0], model.process_subband(second_samples, 48, 6, CONFIG_A))
    assert ingress.drops == drops
    assert ingress.frame_error == frame_error


def test_dropped_subband_copy_is_discarded():
    _, first = subband(CONFIG_A, 40)
    second_samples, second = subband(CONFIG_A, 48)
    ingress = model.Ingress(CONFIG_A)
    ingress.beats(first[:191] + [mark(first[191], last=False)])
    write_all(ingress, CONFIG_B)
    ingress.beats(second)
    results = ingress.results()
    assert len(results) == 1
    assert same(results[0], model.process_subband(second_samples, 48, 6, CONFIG_B))


def test_frame_error_cleared_by_writing_one():
    _, first = subband(CONFIG_A, 40)
    ingress = model.Ingress(CONFIG_A)
    ingress.beats(first[:10] + [mark(first[10], last=True)])
    assert (ingress.drops, ingress.frame_error) == (1, 1)
    ingress.write(model.ADDR_STATUS, 0xFFFFFFFE)
    assert ingress.frame_error == 1
    ingress.write(model.ADDR_STATUS, 1)
    assert ingress.frame_error == 0

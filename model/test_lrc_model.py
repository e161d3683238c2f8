from pathlib import Path

import pytest

import gen_vectors
from lrc_model import (
    LANES,
    Beat,
    Descriptor,
    LrcUpdater,
    Profile,
    flush,
    gf_mul,
    gf_mul16,
    parity_set,
    slot_and_set,
    update,
    REG_ERROR,
    REG_ID,
    REG_PROF_ADDR,
    REG_PROF_COMMIT,
    REG_PROF_DATA0,
    REG_PROF_PART0,
)


def beat(deltas, lane_mask=0xFFFF, last=True, old=None):
    old = old or [0] * LANES
    new = [(deltas[lane] ^ old[lane]) & 0xFFFF for lane in range(LANES)]
    return Beat(new, old, lane_mask, last)


def single_lane(lane, delta, last=True):
    deltas = [0] * LANES
    deltas[lane] = delta
    return beat(deltas, 1 << lane, last)


def uniform_profile(coefficient=0x01, engine_mask=0xF, group_of=lambda lane: lane % 4):
    return Profile(
        coefficients=[[coefficient] * LANES for _ in range(4)],
        member=[True] * LANES,
        group=[group_of(lane) for lane in range(LANES)],
        engine_mask=engine_mask,
    )


def row_profile(rows, engine_mask=0xF):
    return Profile(
        coefficients=[[rows[row]] * LANES for row in range(4)],
        member=[True] * LANES,
        group=[lane % 4 for lane in range(LANES)],
        engine_mask=engine_mask,
    )


# GF(2^8) by hand

def test_gf_double_with_reduction():
    # 0x80 * x = 0x100, reduced by 0x11D to 0x01D
    assert gf_mul(0x02, 0x80) == 0x1D


def test_gf_shift_and_add():
    # 0x53 * x^k: 0x53, 0xA6, 0x14C^0x11D=0x51, 0xA2, 0x144^0x11D=0x59, 0xB2, 0x164^0x11D=0x79, 0xF2
    # 0xCA has bits 1, 3, 6 and 7: 0xA6 ^ 0xA2 ^ 0x79 ^ 0xF2 = 0x8F
    assert gf_mul(0x53, 0xCA) == 0x8F
    assert gf_mul(0xCA, 0x53) == 0x8F


def test_gf_small_products():
    # (x + 1)^2 = x^2 + 1
    assert gf_mul(0x03, 0x03) == 0x05
    # 0x8E * x = 0x11C, and 0x11C ^ 0x11D = 0x01, so 0x8E is the inverse of 0x02
    assert gf_mul(0x02, 0x8E) == 0x01
    assert gf_mul(0x00, 0xFF) == 0x00
    assert gf_mul(0x01, 0xB7) == 0xB7


def test_gf_bytes_multiply_separately():
    # byte 1 is 0x80 and byte 0 is 0x53
    assert gf_mul16(0x02, 0x8053) == (0x1D << 8) | 0xA6


def test_gf_field_properties():
    for a in range(256):
        assert gf_mul(a, 1) == a
        for b in (0x02, 0x1D, 0x53, 0xCA, 0xFF):
            assert gf_mul(a, b) == gf_mul(b, a)
            assert gf_mul(a, b ^ 0x35) == gf_mul(a, b) ^ gf_mul(a, 0x35)
    nonzero_products = {gf_mul(0x02, a) for a in range(1, 256)}
    assert len(nonzero_products) == 255


# slots and parity sets

@pytest.mark.parametrize(
    "engines, pass_number, engine, slot, pset",
    [
        (4, 0, 0, 0, 0), (4, 0, 3, 3, 0), (4, 1, 0, 0, 1), (4, 3, 2, 2, 3),
        (2, 0, 0, 0, 0), (2, 0, 1, 1, 0), (2, 1, 0, 2, 0), (2, 1, 1, 3, 0),
        (2, 2, 0, 0, 1), (2, 3, 1, 3, 1),
        (3, 0, 0, 0, 0), (3, 0, 2, 2, 0), (3, 1, 0, 0, 1), (3, 1, 2, 2, 1),
    ],
)
def test_slot_and_set(engines, pass_number, engine, slot, pset):
    assert slot_and_set(engines, pass_number, engine) == (slot, pset)


@pytest.mark.parametrize("engines", [2, 3, 4])
def test_no_slot_collision_within_a_set(engines):
    used = {}
    for pass_number in range(4):
        for engine in range(engines):
            slot, pset = slot_and_set(engines, pass_number, engine)
            parity = engines * pass_number + engine
            assert (pset, slot) not in used, f"parity {parity} collides with {used.get((pset, slot))}"
            used[(pset, slot)] = parity
    if engines == 3:
        assert all(slot != 3 for _, slot in used)


def test_six_parities_on_three_engines():
    model = LrcUpdater(engines=3)
    model.load_profile(0, row_profile([0x01, 0x02, 0x03, 0x00]))
    model.load_profile(1, row_profile([0x04, 0x05, 0x06, 0x00]))
    delta = [0] * LANES
    delta[5] = 0x0101

    model.update(update(0, 0, 0, 10, 1), [beat(delta)])
    first = model.flush(0)
    model.update(update(0, 1, 1, 10, 1), [beat(delta, lane_mask=1 << 5)])
    second = model.flush(0)

    assert [first[0].slot(s) for s in range(4)] == [0x0101, 0x0202, 0x0303, 0]
    assert first[0].parity_set == 0
    assert [second[0].slot(s) for s in range(4)] == [0x0404, 0x0505, 0x0606, 0]
    assert second[0].parity_set == 1
    assert second[0].groups == 0
    assert model.errors == 0


def test_four_parities_on_two_engines_share_one_set():
    model = LrcUpdater(engines=2)
    model.load_profile(0, row_profile([0x01, 0x02, 0, 0]))
    model.load_profile(1, row_profile([0x03, 0x04, 0, 0]))
    delta = [0] * LANES
    delta[0] = 0x0001

    model.update(update(1, 0, 0, 0, 1), [beat(delta)])
    model.update(update(1, 1, 1, 0, 1), [beat(delta)])
    rows = model.flush(1)

    assert len(rows) == 1
    assert [rows[0].slot(s) for s in range(4)] == [0x01, 0x02, 0x03, 0x04]
    assert rows[0].parity_set == 0
    assert model.errors == 0


# updates

def test_global_and_local_deltas():
    model = LrcUpdater()
    model.load_profile(3, uniform_profile(coefficient=0x02))
    deltas = [0] * LANES
    deltas[0] = 0x8080
    deltas[1] = 0x0001
    old = [0x1234] * LANES

    model.update(update(0, 3, 0, 200, 1), [beat(deltas, lane_mask=0x0003, old=old)])
    (row,) = model.flush(0)

    # 0x02 * 0x80 = 0x1D per byte of lane 0, and 0x02 * 0x01 = 0x02 in byte 0 of lane 1
    for slot in range(4):
        assert row.slot(slot) == 0x1D1D ^ 0x0002
    assert row.local(0) == 0x8080
    assert row.local(1) == 0x0001
    assert row.local(2) == 0 and row.local(3) == 0
    assert row.offset == 200 and row.window == 0
    assert row.lanes == 0x0003 and row.groups == 0x3
    assert row.tlast and not row.empty


def test_masked_lanes_and_engines():
    model = LrcUpdater()
    profile = uniform_profile(coefficient=0x01, engine_mask=0x5)
    profile.member[2] = False
    model.load_profile(0, profile)
    deltas = [0x0F0F] * LANES

    model.update(update(0, 0, 0, 0, 1), [beat(deltas, lane_mask=0x0006)])
    (row,) = model.flush(0)

    # lanes 1 and 2 cancel in every engine, lane 2 is no group member
    assert [row.slot(s) for s in range(4)] == [0, 0, 0, 0]
    assert row.local(1) == 0x0F0F
    assert row.local(2) == 0
    assert row.groups == 0x2
    assert row.lanes == 0x0006


def test_engine_mask_leaves_slot_alone():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile(coefficient=0x01, engine_mask=0x5))
    (row,) = model.run([update(0, 0, 0, 0, 1), flush(0)], [single_lane(4, 0x00FF)])
    assert [row.slot(s) for s in range(4)] == [0x00FF, 0, 0x00FF, 0]


def test_local_groups_only_on_pass_zero():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    rows = model.run([update(1, 0, 1, 7, 1), flush(1)], [single_lane(3, 0x4242)])
    assert rows[0].local(3) == 0
    assert rows[0].groups == 0
    assert rows[0].lanes == 1 << 3
    assert rows[0].parity_set == 1


def test_updates_of_one_row_accumulate():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    descriptors = [update(0, 0, 0, 5, 1), update(0, 0, 0, 5, 1), update(0, 0, 0, 5, 1), flush(0)]
    (row,) = model.run(descriptors, [single_lane(0, 0x0011), single_lane(1, 0x0022), single_lane(0, 0x0011)])
    assert row.slot(0) == 0x0022
    assert row.local(0) == 0
    assert row.local(1) == 0x0022


def test_flush_order_masks_and_clearing():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    beats = [single_lane(lane, 0x0101 * (lane + 1), last=lane == 2) for lane in range(3)]
    model.update(update(0, 0, 0, 6, 3), beats)
    model.update(update(0, 0, 0, 200, 1), [single_lane(9, 0x0001)])
    rows = model.flush(0)

    assert [row.offset for row in rows] == [6, 7, 8, 200]
    assert [row.tlast for row in rows] == [False, False, False, True]
    # offsets 6 and 7 share block 0, offset 8 starts block 1
    assert rows[0].lanes == rows[1].lanes == 0x0003
    assert rows[2].lanes == 0x0004
    assert rows[3].lanes == 1 << 9

    again = model.flush(0)
    assert len(again) == 1 and again[0].empty and again[0].tlast
    assert again[0].tdata == 0 and again[0].offset == 0 and again[0].lanes == 0
    assert all(value == 0 for value in model.windows[0].rows)


def test_flush_of_one_window_leaves_the_other():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    model.update(update(0, 0, 0, 1, 1), [single_lane(0, 1)])
    model.update(update(1, 0, 0, 1, 1), [single_lane(0, 2)])
    (row,) = model.flush(1)
    assert row.window == 1 and row.slot(0) == 2
    (row,) = model.flush(0)
    assert row.window == 0 and row.slot(0) == 1


def test_empty_flush_beat():
    model = LrcUpdater()
    (row,) = model.flush(1)
    assert row.empty and row.tlast and row.window == 1
    assert row.tuser == (1 << 8) | (1 << 11)


def test_old_data_gives_delta():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile(coefficient=0x03))
    new = [0] * LANES
    old = [0] * LANES
    new[0] = 0xAAAA
    old[0] = 0xA0A0
    (row,) = model.run([update(0, 0, 0, 0, 1), flush(0)], [Beat(new, old, 0x0001, True)])
    # delta 0x0A per byte, 0x03 * 0x0A = 0x0A ^ 0x14 = 0x1E
    assert row.slot(0) == 0x1E1E


# parity-set latch

def test_second_pass_without_flush_is_refused():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    model.update(update(0, 0, 0, 3, 1), [single_lane(0, 0x0001)])
    accepted = model.update(update(0, 0, 1, 3, 1), [single_lane(0, 0x0100)])

    assert not accepted
    assert model.error_set("parity_set")
    (row,) = model.flush(0)
    assert row.slot(0) == 0x0001 and row.parity_set == 0


def test_second_pass_after_flush_is_accepted():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    model.update(update(0, 0, 0, 3, 1), [single_lane(0, 0x0001)])
    first = model.flush(0)
    accepted = model.update(update(0, 0, 1, 3, 1), [single_lane(0, 0x0100)])
    second = model.flush(0)

    assert accepted and model.errors == 0
    assert first[0].parity_set == 0 and first[0].slot(0) == 0x0001
    assert second[0].parity_set == 1 and second[0].slot(0) == 0x0100


def test_second_pass_on_other_window_is_accepted():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    model.update(update(0, 0, 0, 3, 1), [single_lane(0, 1)])
    assert model.update(update(1, 0, 1, 3, 1), [single_lane(0, 1)])
    assert model.errors == 0


def test_update_after_flush_keeps_flush_label():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    descriptors = [update(0, 0, 2, 0, 2), flush(0), update(0, 0, 3, 0, 1), flush(0)]
    beats = [single_lane(0, 1, last=False), single_lane(0, 2), single_lane(0, 4)]
    rows = model.run(descriptors, beats)

    assert [(row.offset, row.parity_set) for row in rows] == [(0, 2), (1, 2), (0, 3)]
    assert rows[2].slot(0) == 4
    assert model.errors == 0


def test_refused_update_leaves_latch():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    model.update(update(0, 60, 1, 0, 1), [single_lane(0, 1)])
    assert model.windows[0].latch is None
    assert model.update(update(0, 0, 0, 0, 1), [single_lane(0, 1)])


# errors

def test_profile_error():
    model = LrcUpdater()
    assert not model.update(update(0, 48, 0, 0, 1), [single_lane(0, 1)])
    assert model.errors == 1 << 0
    assert model.flush(0)[0].empty


def test_range_error():
    model = LrcUpdater()
    beats = [single_lane(0, 1, last=False), single_lane(0, 1)]
    assert not model.update(update(0, 0, 0, 255, 2), beats)
    assert model.errors == 1 << 1
    assert model.flush(0)[0].empty


def test_range_at_the_last_offset_is_accepted():
    model = LrcUpdater()
    assert model.update(update(0, 0, 0, 255, 1), [single_lane(0, 1)])
    assert model.errors == 0


def test_opcode_error_consumes_no_beat():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    descriptors = [Descriptor(2, 0), Descriptor(3, 1), update(0, 0, 0, 0, 1), flush(0)]
    (row,) = model.run(descriptors, [single_lane(0, 0x0007)])
    assert model.errors == 1 << 2
    assert row.slot(0) == 0x0007


def test_parity_set_error_flag():
    model = LrcUpdater(engines=2)
    model.update(update(1, 0, 1, 0, 1), [single_lane(0, 1)])
    model.update(update(1, 0, 2, 0, 1), [single_lane(0, 1)])
    assert model.errors == 1 << 3


@pytest.mark.parametrize("lasts", [(True, True), (False, False), (True, False)])
def test_tlast_error(lasts):
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    beats = [single_lane(0, 1, last=lasts[0]), single_lane(0, 2, last=lasts[1])]
    assert model.update(update(0, 0, 0, 0, 2), beats)
    assert model.errors == 1 << 4
    assert [row.offset for row in model.flush(0)] == [0, 1]


def test_tlast_error_on_refused_update():
    model = LrcUpdater()
    assert not model.update(update(0, 50, 0, 0, 1), [single_lane(0, 1, last=False)])
    assert model.errors == (1 << 0) | (1 << 4)


def test_every_failing_check_sets_its_flag():
    model = LrcUpdater()
    model.update(update(0, 0, 0, 0, 1), [single_lane(0, 1)])
    beats = [single_lane(0, 1, last=False), single_lane(0, 1, last=False)]
    model.update(update(0, 63, 1, 255, 2), beats)
    assert model.errors == 0b11011


def test_commit_error_and_profile_word_window():
    model = LrcUpdater()
    model.register_write(REG_PROF_ADDR, 12)
    for part in range(4):
        model.register_write(REG_PROF_PART0 + part, 0x11111111 * (part + 1))
    assert model.register_read(REG_PROF_COMMIT) == 0x1F
    model.register_write(REG_PROF_COMMIT, 1)
    assert model.errors == 0
    assert model.profile_store[12] == 0x44444444_33333333_22222222_11111111
    assert model.register_read(REG_PROF_DATA0 + 2) == 0x33333333

    model.register_write(REG_PROF_PART0, 0xDEADBEEF)
    model.register_write(REG_PROF_COMMIT, 1)
    assert model.errors == 1 << 5
    assert model.profile_store[12] == 0x44444444_33333333_22222222_11111111
    assert model.register_read(REG_PROF_COMMIT) == 0

    model.register_write(REG_ERROR, 1 << 5)
    assert model.errors == 0


def test_core_reset_keeps_profiles_and_clears_state():
    model = LrcUpdater()
    model.load_profile(0, uniform_profile())
    model.update(update(0, 0, 1, 0, 1), [single_lane(0, 1)])
    model.update(update(0, 60, 0, 0, 1), [single_lane(0, 1)])
    model.core_reset()
    assert model.errors == 0
    assert model.flush(0)[0].empty
    assert model.profile(0) == uniform_profile()


def test_identification_register():
    assert LrcUpdater(engines=3).register_read(REG_ID) == 0x4C524303


# encodings

def test_descriptor_fields():
    descriptor = update(1, 47, 3, 200, 56)
    value = descriptor.encode()
    assert value == 1 << 2 | 47 << 3 | 3 << 9 | 200 << 11 | 55 << 19
    assert Descriptor.decode(value | 0xABC << 27) == descriptor
    assert flush(1).encode() == 0b101


def test_beat_lane_placement():
    new = list(range(0x100, 0x110))
    old = list(range(0x200, 0x210))
    data = Beat(new, old).tdata
    assert (data >> 32 * 5) & 0xFFFF == 0x105
    assert (data >> (32 * 5 + 16)) & 0xFFFF == 0x205
    assert Beat.from_tdata(data, 0x00FF, True) == Beat(new, old, 0x00FF, True)


def test_profile_words_round_trip():
    profile = Profile(
        coefficients=[[(row * 16 + lane) & 0xFF for lane in range(LANES)] for row in range(4)],
        member=[lane % 3 != 0 for lane in range(LANES)],
        group=[lane % 4 for lane in range(LANES)],
        engine_mask=0x9,
    )
    words = profile.words()
    assert (words[0] >> 8) & 0xFF == 1
    assert (words[4] >> 3) & 0x7 == 0b101
    assert (words[4] >> 48) & 0xF == 0x9
    assert Profile.from_words(words) == profile


def test_engines_outside_range_rejected():
    with pytest.raises(ValueError):
        LrcUpdater(engines=5)
    assert parity_set(4, 2) == 2


# generated vectors

VECTORS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"


def read_hex(name):
    return (VECTORS / name).read_text().split()


def test_vectors_are_current():
    for name, lines in gen_vectors.build().items():
        assert read_hex(name) == lines, f"{name} is stale, rerun model/gen_vectors.py"


def test_vectors_replay_through_the_model():
    counts = [int(line, 16) for line in read_hex("count.hex")]
    descriptors = [Descriptor.decode(int(line, 16)) for line in read_hex("dsc.hex")]
    ingress = read_hex("ing.hex")
    egress = read_hex("egr.hex")
    words = read_hex("profile.hex")
    assert counts == [len(descriptors), len(ingress), len(egress), len(words)]
    assert all(len(line) == 16 for line in read_hex("dsc.hex"))
    assert all(len(line) == 133 for line in ingress)
    assert all(len(line) == 41 for line in egress)
    assert all(len(line) == 34 for line in words)

    model = LrcUpdater(engines=4)
    for line in words:
        model.profile_store[int(line[:2], 16)] = int(line[2:], 16)
    beats = [Beat.from_tdata(int(line[5:], 16), int(line[1:5], 16), line[0] == "1") for line in ingress]
    rows = model.run(descriptors, beats)

    assert [f"{int(row.tlast):01x}{row.tuser:08x}{row.tdata:032x}" for row in rows] == egress
    assert model.errors == 0
    assert sum(row.empty for row in rows) >= 1
    assert {row.window for row in rows} == {0, 1}
    assert len({row.parity_set for row in rows}) >= 3

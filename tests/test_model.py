"""Checks of the Gemlik-CT reference model against hand-worked examples."""

import copy
import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gemlik_ct as gct  # noqa: E402
import gen_cases  # noqa: E402
from gemlik_ct import ICMP, MASK32, RST, SYN, SYN_ACK, Model, Record  # noqa: E402
from gen_cases import Conn, KeyFactory, ts_of  # noqa: E402

CASES = ("random_a", "random_b", "displace", "order", "overflow", "timeout", "counters", "chain")


def crc64_reference(data):
    # byte-wise CRC-64/ECMA-182, written apart from the model's bit-serial loop
    crc = 0
    for byte in data:
        crc ^= byte << 56
        for _ in range(8):
            crc = ((crc << 1) ^ gct.CRC_POLY) if crc >> 63 else (crc << 1)
            crc &= gct.MASK64
    return crc


def fresh(timeout=1000, epoch=500):
    model = Model()
    model.apb_write(gct.REG_TIMEOUT, timeout)
    model.apb_write(gct.REG_EPOCH, epoch)
    return model


def settle(model):
    model.idle(gct.SETTLE_CYCLES)


def flush(model):
    model.idle(model.flush_cycles())


def stat(model, name):
    value, error = model.apb_read(gct.STAT_ADDRESS[name])
    assert not error
    return value


def counts(model, src):
    model.apb_write(gct.REG_CNT_SOURCE, src)
    return (model.apb_read(gct.REG_CNT_SUCCESS)[0], model.apb_read(gct.REG_CNT_FAILURE)[0])


# Hashes and keys

def test_crc_check_value():
    check = int.from_bytes(b"123456789", "big")
    assert gct.crc64(check, 72) == 0x6C40DF5F0B497347
    assert crc64_reference(b"123456789") == 0x6C40DF5F0B497347


def test_crc_matches_bytewise_reference_on_keys():
    rng = random.Random(1)
    for _ in range(50):
        key = rng.getrandbits(128)
        assert gct.crc64(key) == crc64_reference(key.to_bytes(16, "big"))


def test_crc_is_linear_so_keys_can_be_solved():
    rng = random.Random(2)
    for _ in range(20):
        a, b = rng.getrandbits(128), rng.getrandbits(128)
        assert gct.crc64(a ^ b) == gct.crc64(a) ^ gct.crc64(b)


def test_normalization_hand_example():
    key, sender_low = gct.normalize(0x0000_0000_0002, 0x0000_0000_0001, 80, 443)
    assert sender_low == 0
    assert key == (0x1 << 80) | (0x2 << 32) | (443 << 16) | 80
    back, back_low = gct.normalize(0x0000_0000_0001, 0x0000_0000_0002, 443, 80)
    assert back == key and back_low == 1


def test_normalization_both_directions_random():
    rng = random.Random(3)
    for _ in range(200):
        a, b = rng.getrandbits(48), rng.getrandbits(48)
        p, q = rng.getrandbits(16), rng.getrandbits(16)
        if rng.random() < 0.2:
            b = a
        forward, forward_low = gct.normalize(a, b, p, q)
        reverse, reverse_low = gct.normalize(b, a, q, p)
        assert forward == reverse
        if (a, p) == (b, q):
            assert forward_low == reverse_low == 1
        else:
            assert forward_low != reverse_low


def test_port_only_breaks_the_address_tie():
    _, low = gct.normalize(5, 5, 1000, 999)
    assert low == 0
    _, low = gct.normalize(5, 6, 65535, 0)
    assert low == 1


def test_hash_fields_and_alt_rule():
    key = 0x0123_4567_89AB_CDEF_FEDC_BA98_7654_3210
    crc = gct.crc64(key)
    i0, i1, fp = gct.key_hashes(key)
    assert i0 == crc & 0x3FF
    assert fp == (crc >> 10) & ((1 << 40) - 1)
    fold = (fp ^ (fp >> 10) ^ (fp >> 20) ^ (fp >> 30)) & 0x3FF
    assert i1 == i0 ^ (fold or 1)
    assert gct.alt(0) == 1
    assert gct.alt(0x3FF << 10 | 0x3FF) == 1
    assert gct.alt(1 << 32) == 0x004
    assert gct.alt((1 << 10) | 1) == 1


def test_source_bucket_hand_examples():
    assert gct.source_bucket(0xFFFF_FFFF_FFFF) == 0x0FF
    assert gct.source_bucket(0x0000_0000_0001) == 0x001
    assert gct.source_bucket(0x0100_0000_0000) == 0x001
    assert gct.source_bucket(0x0000_0000_0400) == 0x001


def test_record_layout():
    record = Record(SYN_ACK, 0xAAAA_BBBB_CCCC, 0x1111_2222_3333, 0x4444, 0x5555, 0x6666)
    word = record.word()
    assert word >> 144 == SYN_ACK
    assert (word >> 96) & ((1 << 48) - 1) == 0xAAAA_BBBB_CCCC
    assert (word >> 48) & ((1 << 48) - 1) == 0x1111_2222_3333
    assert (word >> 32) & 0xFFFF == 0x4444
    assert (word >> 16) & 0xFFFF == 0x5555
    assert word & 0xFFFF == 0x6666
    assert Record.from_word(word) == record


def test_key_solver_hits_requested_buckets():
    keys = KeyFactory(4)
    for fold in (0, 1, 0x155):
        i0 = keys.free_bucket(keys.used_i0)
        i1 = i0 ^ (fold or 1)
        conn = keys.conn(i0, i1, 0x2AA, fold=fold)
        assert (conn.i0, conn.i1, conn.src) == (i0, i1, 0x2AA)
        record = conn.syn(0)
        assert record.hashes().key == conn.key
        assert record.hashes().sender_low == conn.init_low


# Connection rules

@pytest.fixture
def keys():
    return KeyFactory(10)


def test_syn_inserts_and_refreshes(keys):
    model = fresh()
    conn = keys.single([0x10])
    model.record(0, conn.syn(ts_of(5)))
    model.record(1, conn.syn_reverse(ts_of(9)))
    settle(model)
    assert stat(model, "syn_new") == 1 and stat(model, "syn_refresh") == 1
    entry = model.entries[(conn.i0, conn.fp)]
    assert entry.stamp == 9 and entry.init_low == conn.init_low and entry.src == 0x10


def test_close_rules_table(keys):
    model = fresh()
    rows = [
        (SYN_ACK, False, "success"),
        (SYN_ACK, True, "unmatched"),
        (RST, False, "failure"),
        (RST, True, "unmatched"),
        (ICMP, False, "failure"),
        (ICMP, True, "unmatched"),
    ]
    for rtype, wrong_side, result in rows:
        conn = keys.single([0x20])
        model.record(0, conn.syn(ts_of(1)))
        before = dict((name, model.stats[name][0]) for name in ("success", "failure", "unmatched"))
        model.record(1, conn.close(rtype, ts_of(1), wrong_side=wrong_side))
        for name in ("success", "failure", "unmatched"):
            assert model.stats[name][0] - before[name] == (name == result)
        assert (model.entry_state(conn.key) is None) == (result != "unmatched")


def test_closes_without_entry_are_unmatched(keys):
    model = fresh()
    conn = keys.single([0x30])
    for rtype in (SYN_ACK, RST, ICMP):
        model.record(0, conn.close(rtype, ts_of(1)))
    settle(model)
    assert stat(model, "unmatched") == 3 and stat(model, "success") == 0


def test_other_types_move_now_and_count(keys):
    model = fresh()
    conn = keys.single([0x40])
    for rtype in (0x0000, 0x0005, 0xFFFF):
        model.record(0, conn.other(rtype, 0x1234))
    settle(model)
    assert model.now == 0x123
    assert stat(model, "other") == 3 and stat(model, "events") == 3 and stat(model, "syn_new") == 0


def test_close_counts_against_the_syn_source(keys):
    model = fresh()
    conn = keys.conn(*keys.pair(), 0x155)
    model.record(0, conn.syn(ts_of(1)))
    model.record(1, conn.syn_reverse(ts_of(2)))
    model.record(1, conn.rst(ts_of(3)))
    settle(model)
    assert counts(model, 0x155) == (0, 1)
    responder_src = gct.source_bucket(conn.responder[0])
    if responder_src != 0x155:
        assert counts(model, responder_src) == (0, 0)


def test_alias_keys_share_one_entry(keys):
    model = fresh()
    original = keys.single([0x50])
    alias_key = keys.solver.key(keys.rng, i0=original.i0, fp=original.fp, src=0x60, init_low=1)
    alias = Conn(alias_key, 1)
    assert alias.key != original.key
    model.record(0, original.syn(ts_of(1)))
    model.record(0, alias.syn(ts_of(2)))
    settle(model)
    assert stat(model, "syn_refresh") == 1 and stat(model, "syn_new") == 1


def test_same_endpoints_key():
    model = fresh()
    conn = Conn((7 << 80) | (7 << 32) | (9 << 16) | 9, 1)
    model.record(0, conn.syn(ts_of(1)))
    model.record(0, conn.syn_ack(ts_of(1)))
    model.record(0, conn.rst(ts_of(1)))
    model.record(0, conn.icmp(ts_of(1)))
    settle(model)
    assert stat(model, "unmatched") == 2 and stat(model, "failure") == 1


# Capacity

def fill(model, conns, lane=0, now=1, settle_each=False):
    for conn in conns:
        model.record(lane, conn.syn(ts_of(now)))
        if settle_each:
            settle(model)


def test_room_while_fewer_than_four_use_the_buckets(keys):
    model = fresh()
    group = keys.group(4, [0x1])
    fill(model, group[:3])
    assert model.capacity(group[3].i0, group[3].i1) == ("room", False)
    fill(model, group[3:])
    assert model.capacity(group[0].i0, group[0].i1) == ("room", True)


def test_twelve_fit_and_the_thirteenth_is_dropped(keys):
    model = fresh()
    group = keys.group(13, [0x2])
    for index, conn in enumerate(group):
        model.record(0, conn.syn(ts_of(1)), no_wait=index < 12)
    settle(model)
    assert stat(model, "syn_new") == 12 and stat(model, "overflow") == 1
    assert model.stash_count() == 8
    assert model.entry_state(group[12].key) is None
    assert model.notes == []


def test_settled_chains_end_in_the_stash(keys):
    model = fresh()
    group = keys.group(6, [0x3])
    fill(model, group, settle_each=True)
    assert stat(model, "chain_stash") == 2
    assert model.stash_count() == 2


def test_stash_is_shared_between_pairs(keys):
    model = fresh()
    first, second, third = keys.group(8, [0x4]), keys.group(8, [0x4]), keys.group(5, [0x4])
    fill(model, first + second + third[:4], settle_each=True)
    assert model.stash_count() == 8
    assert model.capacity(third[4].i0, third[4].i1)[0] == "drop"
    model.record(1, first[0].syn_ack(ts_of(1)))
    assert model.capacity(third[4].i0, third[4].i1)[0] == "unsure"
    settle(model)
    assert model.capacity(third[4].i0, third[4].i1)[0] == "room"


def test_unsure_capacity_is_reported(keys):
    model = fresh()
    first, second, third = keys.group(8, [0x5]), keys.group(8, [0x5]), keys.group(5, [0x5])
    fill(model, first + second + third[:4], settle_each=True)
    model.record(1, first[0].syn_ack(ts_of(1)))
    model.record(0, third[4].syn(ts_of(1)))
    assert any("may or may not find room" in text for text in model.notes)
    settle(model)
    assert stat(model, "syn_new") is None and stat(model, "overflow") is None


# Timeouts

def test_age_rules():
    assert gct.age(10, 4) == 6
    assert gct.age(5, 4095) == 6
    assert gct.age(0x100, 0x101) == 0
    assert gct.age(0, 2048) == 0
    assert gct.age(0, 2049) == 2047
    assert gct.age(2047, 0) == 2047
    assert gct.age(2048, 0) == 0


def test_close_one_unit_before_timeout_is_a_success(keys):
    model = fresh(timeout=100, epoch=40)
    conn = keys.single([0x6])
    model.record(0, conn.syn(ts_of(300)))
    model.record(1, conn.syn_ack(ts_of(399)))
    settle(model)
    assert stat(model, "success") == 1 and model.notes == []


def test_close_at_timeout_is_ambiguous(keys):
    model = fresh(timeout=100, epoch=40)
    conn = keys.single([0x6])
    model.record(0, conn.syn(ts_of(300)))
    model.record(1, conn.syn_ack(ts_of(400)))
    settle(model)
    assert any("possible timeout" in text for text in model.notes)
    assert stat(model, "success") is None and stat(model, "unmatched") is None
    assert model.entry_state(conn.key) is None


def test_flush_times_out_stale_entries_only(keys):
    model = fresh(timeout=100, epoch=40)
    old, young = keys.single([0x7]), keys.single([0x8])
    model.record(0, old.syn(ts_of(600)))
    model.record(0, young.syn(ts_of(650)))
    model.record(1, old.other(5, ts_of(720)))
    assert model.entry_state(old.key) == "stale"
    flush(model)
    assert model.entry_state(old.key) is None and model.entry_state(young.key) == "live"
    assert stat(model, "timeout") == 1
    assert counts(model, 0x7) == (0, 1)


def test_short_idle_or_small_jump_leaves_timeout_open(keys):
    model = fresh(timeout=100, epoch=40)
    conn = keys.single([0x7])
    model.record(0, conn.syn(ts_of(600)))
    model.record(1, conn.other(5, ts_of(720)))
    model.idle(gct.FLUSH_CYCLES // 4)
    assert model.entry_state(conn.key) == "stale"
    assert stat(model, "timeout") is None


def test_timeout_zero_turns_timeouts_off(keys):
    model = fresh(timeout=0, epoch=40)
    conn = keys.single([0x9])
    model.record(0, conn.syn(ts_of(600)))
    model.record(1, conn.other(5, ts_of(2600)))
    flush(model)
    assert model.entry_state(conn.key) == "live"
    assert stat(model, "timeout") == 0


def test_stamp_ahead_of_now_stays_young(keys):
    model = fresh(timeout=100, epoch=40)
    flush(model)
    conn = keys.single([0xA])
    model.record(0, conn.syn(0x1010))
    model.record(1, conn.other(5, 0x100F))
    flush(model)
    assert model.entry_state(conn.key) == "live"
    model.record(0, conn.syn_ack(0x1000))
    settle(model)
    assert stat(model, "success") == 1 and stat(model, "timeout") == 0


def test_chain_step_closes_a_stale_victim(keys):
    model = fresh(timeout=25, epoch=400)
    spare = keys.single([0xB])
    model.record(1, spare.other(5, ts_of(600)))
    flush(model)
    group = keys.group(5, [0xC])
    model.record(0, group[0].syn(ts_of(601)))
    for conn in group[1:4]:
        model.record(0, conn.syn(ts_of(606)))
    settle(model)
    model.record(1, group[4].syn(ts_of(633)))
    assert model.entry_state(group[0].key) == "doomed"
    assert all(model.entry_state(conn.key) == "held" for conn in group[1:4])
    settle(model)
    assert stat(model, "timeout") == 1 and model.entry_state(group[0].key) is None
    for conn in group[1:]:
        model.record(0, conn.syn_ack(ts_of(633)))
    settle(model)
    assert stat(model, "success") == 4 and model.notes == []


def lifted_setup(keys, way):
    """A full pair whose oldest entry has its other bucket full of an older, stale entry and a young one."""
    model = fresh(timeout=25, epoch=400)
    spare = keys.single([0x11])
    model.record(1, spare.other(5, ts_of(500)))
    flush(model)
    model.apb_write(gct.STAT_ADDRESS["bg_drops"], 0)
    a, b = keys.pair()
    if way:
        c = keys.free_bucket(keys.used_i1 | {b})
        d = keys.free_bucket(keys.used_i0 | {a})
        x = keys.free_bucket(keys.used_i1 | {b, c})
        fillers = [keys.conn(d, x, 0x12) for _ in range(2)]
        stale, young = [keys.conn(d, c, 0x13) for _ in range(2)]
        moved = keys.conn(a, c, 0x14)
        stream = keys.conn(d, keys.free_bucket(keys.used_i1 | {b, c, x}), 0x15)
    else:
        c = keys.free_bucket(keys.used_i0 | {a})
        y = keys.free_bucket(keys.used_i1 | {b})
        fillers = []
        stale, young = [keys.conn(c, y, 0x13) for _ in range(2)]
        moved = keys.conn(c, b, 0x14)
        stream = keys.conn(keys.free_bucket(keys.used_i0 | {a, c}), y, 0x15)
    residents = [keys.conn(a, b, 0x16) for _ in range(3)]
    syn = keys.conn(a, b, 0x17)
    for conn in fillers + [stale]:
        model.record(0, conn.syn(ts_of(501)))
    model.record(0, young.syn(ts_of(507)))
    model.record(0, moved.syn(ts_of(511)))
    for conn in residents:
        model.record(0, conn.syn(ts_of(519)))
    settle(model)
    return model, stale, moved, syn, stream, fillers + [young, moved] + residents


@pytest.mark.parametrize("way", (0, 1))
def test_chain_step_closes_a_stale_lifted_entry(keys, way):
    model, stale, moved, syn, stream, others = lifted_setup(keys, way)
    assert model.entry_state(stale.key) == "live"
    model.record(0, syn.syn(ts_of(527)), no_wait=True)
    for _ in range(6):
        model.record(0, stream.other(5, ts_of(527)), no_wait=True)
    model.sync()
    assert model.entry_state(stale.key) == "doomed"
    entry = model.entries[(moved.i0, moved.fp)]
    assert entry.place[:2] == ((1, moved.i1) if way else (0, moved.i0))
    settle(model)
    assert stat(model, "timeout") == 1 and stat(model, "bg_drops") == 0 and stat(model, "chain_stash") == 0
    assert model.apb_read(gct.REG_STATUS) == (1, False)
    model.record(1, stale.syn_ack(ts_of(527)))
    for conn in others + [syn]:
        model.record(0, conn.syn_ack(ts_of(527)))
    settle(model)
    assert stat(model, "unmatched") == 1 and stat(model, "success") == len(others) + 1
    assert model.notes == []


def test_record_on_the_moving_entry_leaves_the_chain_open(keys):
    model, stale, moved, syn, _, _ = lifted_setup(keys, 1)
    model.record(0, syn.syn(ts_of(527)), no_wait=True)
    model.record(0, moved.other(5, ts_of(527)))
    assert model.entry_state(stale.key) == "stale"
    settle(model)
    assert stat(model, "bg_drops") is None and stat(model, "chain_stash") is None
    assert stat(model, "timeout") is None


def test_lifted_check_gone_is_caught(monkeypatch):
    monkeypatch.setattr(Model, "_lifted_stale", lambda self, entry: False)
    problems, _ = gct.replay(case_words("chain"))
    assert problems != []


def test_first_pass_ends_on_time_after_reset():
    model = Model()
    flush(model)
    assert stat(model, "sweep_passes") == 1 and stat(model, "sweep_late") == 0
    flush(model)
    assert stat(model, "sweep_passes") == 1 and model.notes == []


def test_first_pass_count_is_open_after_a_record_or_epoch_write(keys):
    model = Model()
    model.apb_write(gct.REG_EPOCH, 0)
    flush(model)
    assert stat(model, "sweep_passes") is None and stat(model, "sweep_late") is None
    model = Model()
    model.record(0, keys.single([0x10]).other(5, ts_of(0)))
    flush(model)
    assert stat(model, "sweep_passes") is None


def test_large_forward_step_is_reported(keys):
    model = fresh(timeout=1000, epoch=40)
    conn = keys.single([0xD])
    model.record(0, conn.other(5, ts_of(10)))
    model.record(0, conn.other(5, ts_of(1100)))
    assert any("steps forward" in text for text in model.notes)


def test_reset_epoch_keeps_early_jump_uncertain(keys):
    model = fresh(timeout=100, epoch=40)
    conn = keys.single([0xE])
    model.record(0, conn.syn(ts_of(100)))
    model.record(1, conn.other(5, ts_of(300)))
    flush(model)
    assert model.entry_state(conn.key) == "stale"
    model.record(1, conn.other(5, ts_of(700)))
    flush(model)
    assert model.entry_state(conn.key) is None


# Counters and alarms

def test_ratio_boundary_is_exact():
    assert gct.ratio_passes(100, 100, 16, 128)
    assert not gct.ratio_passes(101, 100, 16, 128)
    assert gct.ratio_passes(0, 16, 16, 255)
    assert not gct.ratio_passes(0, 15, 16, 0)
    assert gct.ratio_passes(MASK32 - 1, MASK32, 1, 128)
    assert not gct.ratio_passes(MASK32, MASK32, 1, 0)


def test_alarm_spacing():
    due = [failure for failure in range(3, 20) if gct.alarm_due(failure, 3, 2)]
    assert due == [3, 7, 11, 15, 19]
    assert gct.alarm_due(MASK32, 3, 4)
    assert [f for f in range(16, 20) if gct.alarm_due(f, 16, 0)] == [16, 17, 18, 19]


def test_alarm_word_layout():
    word = gct.alarm_word(0x3FF, 0xABC, 0x200000, 5)
    assert word >> 54 == 0x3FF
    assert (word >> 42) & 0xFFF == 0xABC
    assert (word >> 21) & 0x1FFFFF == 0x1FFFFF
    assert word & 0x1FFFFF == 5


def failures(model, keys, src, count, now=1, kind=RST):
    for _ in range(count):
        conn = keys.conn(*keys.pair(), src)
        model.record(0, conn.syn(ts_of(now)))
        model.record(1, conn.close(kind, ts_of(now)))


def test_alarms_on_fail_min_then_every_rearm_step(keys):
    model = fresh()
    for address, value in ((gct.REG_FAIL_MIN, 3), (gct.REG_REARM, 2), (gct.REG_RATIO, 128)):
        model.apb_write(address, value)
    failures(model, keys, 0x44, 8, now=9)
    settle(model)
    words = model.take_alarms()
    assert [word & 0x1FFFFF for word in words] == [3, 7]
    assert all((word >> 42) & 0xFFF == 9 and word >> 54 == 0x44 for word in words)


def test_saturated_success_blocks_the_check(keys):
    model = fresh()
    model.apb_write(gct.REG_FAIL_MIN, 1)
    model.apb_write(gct.REG_REARM, 0)
    model.apb_write(gct.REG_RATIO, 0)
    model.apb_write(gct.REG_CNT_SOURCE, 0x45)
    model.apb_write(gct.REG_CNT_SUCCESS, MASK32 - 1)
    failures(model, keys, 0x45, 1)
    conn = keys.conn(*keys.pair(), 0x45)
    model.record(0, conn.syn(ts_of(1)))
    model.record(1, conn.syn_ack(ts_of(1)))
    failures(model, keys, 0x45, 2)
    settle(model)
    assert len(model.take_alarms()) == 1
    assert counts(model, 0x45) == (MASK32, 3)


def test_saturated_failure_alarms_on_every_pass(keys):
    model = fresh()
    model.apb_write(gct.REG_CNT_SOURCE, 0x46)
    model.apb_write(gct.REG_CNT_SUCCESS, 5)
    model.apb_write(gct.REG_CNT_FAILURE, MASK32 - 1)
    failures(model, keys, 0x46, 3)
    settle(model)
    words = model.take_alarms()
    assert len(words) == 3 and all(word & 0x1FFFFF == 0x1FFFFF for word in words)
    assert counts(model, 0x46) == (5, MASK32)


def test_full_alarm_queue_drops(keys):
    model = fresh()
    model.apb_write(gct.REG_FAIL_MIN, 1)
    model.apb_write(gct.REG_REARM, 0)
    model.set_alarm_ready(0)
    failures(model, keys, 0x47, 6)
    settle(model)
    assert stat(model, "alarms") == 4 and stat(model, "alarm_drops") == 2
    assert model.take_alarms() == []
    model.set_alarm_ready(1)
    assert [word & 0x1FFFFF for word in model.take_alarms()] == [1, 2, 3, 4]


def test_indirect_write_then_outcome_adds(keys):
    model = fresh()
    model.apb_write(gct.REG_CNT_SOURCE, 0x48)
    model.apb_write(gct.REG_CNT_SUCCESS, 10)
    model.apb_write(gct.REG_CNT_FAILURE, 0)
    conn = keys.conn(*keys.pair(), 0x48)
    model.record(0, conn.syn(ts_of(1)))
    model.record(1, conn.syn_ack(ts_of(1)))
    assert counts(model, 0x48) == (None, None)
    model.idle(gct.DRAIN_CYCLES)
    assert counts(model, 0x48) == (11, 0)


def test_success_count_saturates(keys):
    model = fresh()
    model.apb_write(gct.REG_CNT_SOURCE, 0x49)
    model.apb_write(gct.REG_CNT_SUCCESS, MASK32)
    conn = keys.conn(*keys.pair(), 0x49)
    model.record(0, conn.syn(ts_of(1)))
    model.record(1, conn.syn_ack(ts_of(1)))
    settle(model)
    assert counts(model, 0x49) == (MASK32, 0)


# Registers

def test_register_access():
    model = Model()
    assert model.apb_read(gct.REG_ID) == (0x47435401, False)
    assert model.apb_write(gct.REG_ID, 0) is False
    assert model.apb_read(gct.REG_ID) == (0x47435401, False)
    assert model.apb_write(gct.REG_TIMEOUT, 0xFFFFFFFF) is False
    assert model.apb_read(gct.REG_TIMEOUT) == (0x7FF, False)
    assert model.apb_read(gct.REG_RATIO) == (128, False)
    assert model.apb_write(0x00C, 1) is True
    assert model.apb_read(0x0C0)[1] is True
    assert model.apb_read(gct.REG_EPOCH | 3) == (500, False)


def test_statistics_clear_on_any_write(keys):
    model = fresh()
    conn = keys.single([0x4A])
    model.record(0, conn.syn(ts_of(1)))
    settle(model)
    assert stat(model, "events") == 1
    model.apb_write(gct.STAT_ADDRESS["events"], 0x5A5A)
    assert stat(model, "events") == 0


# Free order and ambiguity

def test_same_cycle_syn_and_close_are_ambiguous(keys):
    model = fresh()
    conn = keys.single([0x4B])
    model.record(0, conn.syn(ts_of(1)), no_wait=True)
    model.record(1, conn.syn_ack(ts_of(1)))
    assert any("same cycle" in text for text in model.notes)
    settle(model)
    assert stat(model, "success") is None


def test_independent_two_lane_batch_is_determined(keys):
    model = fresh()
    conns = [keys.single([0x4C]) for _ in range(6)]
    for conn in conns[:3]:
        model.record(0, conn.syn(ts_of(1)))
    for index in range(3):
        model.record(0, conns[3 + index].syn(ts_of(1)), no_wait=True)
        model.record(1, conns[index].syn_ack(ts_of(1)), no_wait=index < 2)
    settle(model)
    assert model.notes == []
    assert stat(model, "success") == 3 and stat(model, "syn_new") == 6


def test_order_burst_then_other_lane_close(keys):
    model = fresh()
    burst = [keys.single([0x4D]) for _ in range(8)]
    for index, conn in enumerate(burst):
        model.record(0, conn.syn(ts_of(1)), no_wait=index < 7)
    model.record(1, burst[-1].syn_ack(ts_of(1)))
    settle(model)
    assert stat(model, "success") == 1 and model.notes == []


def test_alarm_now_is_uncertain_when_now_moves_at_once(keys):
    model = fresh()
    model.apb_write(gct.REG_FAIL_MIN, 1)
    failures(model, keys, 0x4E, 1, now=3)
    model.record(0, keys.single([0x4F]).other(5, ts_of(4)))
    assert any("alarm check" in text for text in model.notes)
    settle(model)
    with pytest.raises(gct.Ambiguous):
        model.take_alarms()


# Case files

@pytest.mark.parametrize("name", CASES)
def test_case_file_replays(name):
    path = os.path.join(ROOT, "tests", "cases", f"{name}.hex")
    problems, _ = gct.replay(gct.read_case(path))
    assert problems == []


def test_replay_catches_a_wrong_expectation():
    path = os.path.join(ROOT, "tests", "cases", "overflow.hex")
    words = gct.read_case(path)
    for index, word in enumerate(words):
        if word >> 248 == gct.OP_APB_READ and not (word >> 46) & 1 and (word >> 32) & 0xFFF == 0x0A0:
            words[index] = word ^ 1
            break
    else:
        pytest.fail("no compared STAT_OVERFLOW read in the case")
    problems, _ = gct.replay(words)
    assert len(problems) == 1


def test_generator_reproduces_the_case_files(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in CASES + ("keys",):
        assert filecmp.cmp(tmp_path / f"{name}.hex", os.path.join(ROOT, "tests", "cases", f"{name}.hex"),
                           shallow=False), name


def test_keys_file_layout():
    path = os.path.join(ROOT, "tests", "cases", "keys.hex")
    groups = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            word = int(line, 16)
            key = word & ((1 << 128) - 1)
            i0, i1, _ = gct.key_hashes(key)
            assert (word >> 128) & 0x3FF == i0 and (word >> 138) & 0x3FF == i1
            conn = Conn(key, (word >> 168) & 1)
            assert (word >> 148) & 0x3FF == conn.src
            groups.setdefault((word >> 160) & 0xFF, set()).add((i0, i1))
    assert all(len(pairs) == 1 for group, pairs in groups.items() if group)
    assert len(groups[0]) == 192


# Each check can fail: a wrong model is caught

def wrong_age(now, stamp):
    return (now - stamp) % gct.NOW_MOD


def wrong_ratio(success, failure, fail_min, ratio):
    return failure >= fail_min and 256 * failure >= ratio * (success + failure)


def wrong_alt(fp):
    return gct.fold10(fp)


def wrong_normalize(src_addr, dst_addr, src_port, dst_port):
    key = (src_addr << 80) | (dst_addr << 32) | (src_port << 16) | dst_port
    return key, 1


def wrong_due(failure, fail_min, rearm):
    return (failure - fail_min) % (1 << rearm) == 0


MUTANTS = [
    ("age", wrong_age, [test_age_rules, test_stamp_ahead_of_now_stays_young]),
    ("ratio_passes", wrong_ratio, [test_ratio_boundary_is_exact, test_saturated_success_blocks_the_check]),
    ("alt", wrong_alt, [test_hash_fields_and_alt_rule]),
    ("normalize", wrong_normalize, [test_normalization_hand_example, test_normalization_both_directions_random]),
    ("alarm_due", wrong_due, [test_saturated_failure_alarms_on_every_pass, test_alarm_spacing]),
]


@pytest.mark.parametrize("name,mutant,checks", MUTANTS, ids=[item[0] for item in MUTANTS])
def test_wrong_model_is_caught(monkeypatch, name, mutant, checks):
    monkeypatch.setattr(gct, name, mutant)
    for check in checks:
        arguments = [KeyFactory(10)] if check.__code__.co_argcount else []
        with pytest.raises(AssertionError):
            check(*arguments)


def test_wrong_capacity_rule_is_caught(monkeypatch):
    original = Model.capacity

    def always_room(self, i0, i1):
        verdict = original(self, i0, i1)
        return ("room", verdict[1]) if verdict[0] == "drop" else verdict

    monkeypatch.setattr(Model, "capacity", always_room)
    with pytest.raises(AssertionError):
        test_twelve_fit_and_the_thirteenth_is_dropped(KeyFactory(10))


def test_wrong_side_rule_is_caught(monkeypatch):
    original = Model._close

    def any_side(self, rtype, hashes, entry):
        if entry is not None:
            flipped = copy.copy(entry)
            flipped.init_low = hashes.sender_low ^ (rtype != ICMP)
            self.entries[(entry.i0, entry.fp)] = flipped
            entry = flipped
        return original(self, rtype, hashes, entry)

    monkeypatch.setattr(Model, "_close", any_side)
    with pytest.raises(AssertionError):
        test_close_rules_table(KeyFactory(10))


# A concrete table, run with one legal timing

class ConcreteTable:
    """Buckets, stash and displacement with every chain and retry finished at once."""

    def __init__(self):
        self.ways = [[[None, None] for _ in range(1024)] for _ in range(2)]
        self.stash = [None] * gct.STASH_SLOTS
        self.now = 0
        self.timeout = 0
        self.results = {"syn_new": 0, "syn_refresh": 0, "overflow": 0, "chain_stash": 0,
                        "success": 0, "failure": 0, "unmatched": 0, "timeout": 0}
        self.counts = {}

    def _stale(self, entry):
        return self.timeout != 0 and gct.age(self.now, entry["stamp"]) >= self.timeout

    def _outcome(self, entry, kind):
        self.results[kind] += 1
        success, failure = self.counts.get(entry["src"], (0, 0))
        if kind == "success":
            success = min(success + 1, MASK32)
        else:
            failure = min(failure + 1, MASK32)
        self.counts[entry["src"]] = (success, failure)

    def sweep(self):
        for way in (0, 1):
            for row in self.ways[way]:
                for slot in (0, 1):
                    if row[slot] and self._stale(row[slot]):
                        self._outcome(row[slot], "timeout")
                        row[slot] = None
        for index, entry in enumerate(self.stash):
            if entry not in (None, "reserved") and self._stale(entry):
                self._outcome(entry, "timeout")
                self.stash[index] = None

    def _slots(self, i0, i1):
        return [(0, i0, 0), (0, i0, 1), (1, i1, 0), (1, i1, 1)]

    def _find(self, hashes):
        for way, bucket, slot in self._slots(hashes.i0, hashes.i1):
            entry = self.ways[way][bucket][slot]
            if entry and (entry["i0"], entry["fp"]) == (hashes.i0, hashes.fp):
                return ("bucket", way, bucket, slot), entry
        for index, entry in enumerate(self.stash):
            if entry and (entry["i0"], entry["fp"]) == (hashes.i0, hashes.fp):
                return ("stash", index), entry
        return None, None

    def _empty(self, i0, i1):
        for way, bucket, slot in self._slots(i0, i1):
            if self.ways[way][bucket][slot] is None:
                return way, bucket, slot
        return None

    def _chain(self, entry, way, bucket, reserved):
        for _ in range(gct.MAX_CHAIN):
            if self._stale(entry):
                self._outcome(entry, "timeout")
                self.stash[reserved] = None
                return
            way = 1 - way
            bucket = bucket ^ gct.alt(entry["fp"])
            row = self.ways[way][bucket]
            for slot in (0, 1):
                if row[slot] is None:
                    row[slot] = entry
                    self.stash[reserved] = None
                    return
            ages = [gct.age(self.now, row[slot]["stamp"]) for slot in (0, 1)]
            slot = 1 if ages[1] > ages[0] else 0
            row[slot], entry = entry, row[slot]
            if self._stale(entry):
                self._outcome(entry, "timeout")
                self.stash[reserved] = None
                return
        self.stash[reserved] = entry
        self.results["chain_stash"] += 1

    def _retry(self):
        for index, entry in enumerate(self.stash):
            if entry is None or entry == "reserved":
                continue
            if self._stale(entry):
                self._outcome(entry, "timeout")
                self.stash[index] = None
                continue
            place = self._empty(entry["i0"], entry["i1"])
            if place:
                way, bucket, slot = place
                self.ways[way][bucket][slot] = entry
                self.stash[index] = None

    def issue(self, record):
        self.now = record.ts >> 4
        hashes = record.hashes()
        where, entry = self._find(hashes)
        if record.rtype == SYN:
            if entry:
                entry["stamp"] = self.now
                self.results["syn_refresh"] += 1
            else:
                self._insert(hashes)
        elif record.rtype in gct.CLOSE_TYPES:
            right = (hashes.sender_low == entry["init_low"]) == (record.rtype == ICMP) if entry else False
            if not right:
                self.results["unmatched"] += 1
            else:
                self._outcome(entry, "success" if record.rtype == SYN_ACK else "failure")
                if where[0] == "stash":
                    self.stash[where[1]] = None
                else:
                    self.ways[where[1]][where[2]][where[3]] = None
        self._retry()

    def _insert(self, hashes):
        entry = {"i0": hashes.i0, "i1": hashes.i1, "fp": hashes.fp,
                 "init_low": hashes.sender_low, "stamp": self.now, "src": hashes.src}
        place = self._empty(hashes.i0, hashes.i1)
        if place:
            way, bucket, slot = place
            self.ways[way][bucket][slot] = entry
            self.results["syn_new"] += 1
            return
        if None not in self.stash:
            self.results["overflow"] += 1
            return
        slots = self._slots(hashes.i0, hashes.i1)
        ages = [gct.age(self.now, self.ways[w][b][s]["stamp"]) for w, b, s in slots]
        way, bucket, slot = slots[ages.index(max(ages))]
        victim = self.ways[way][bucket][slot]
        self.ways[way][bucket][slot] = entry
        reserved = self.stash.index(None)
        self.stash[reserved] = "reserved"
        self.results["syn_new"] += 1
        self._chain(victim, way, bucket, reserved)

    def stash_count(self):
        return sum(entry is not None for entry in self.stash)


@pytest.mark.parametrize("seed", range(6))
def test_certain_predictions_hold_for_a_concrete_table(seed):
    rng = random.Random(100 + seed)
    keys = KeyFactory(200 + seed)
    sources = [0x101, 0x202]
    conns = []
    for size in (13, 9, 6, 5):
        conns += keys.group(size, sources)
    anchor = conns[0]
    conns += [keys.conn(anchor.i0, keys.free_bucket(keys.used_i1 | {anchor.i0}), 0x101) for _ in range(3)]
    conns += [keys.single(sources) for _ in range(6)]
    model = fresh(timeout=0)
    table = ConcreteTable()
    checked = {"room": 0, "drop": 0}
    for step in range(400):
        conn = rng.choice(conns)
        now = 1 + step // 20
        if model.entry_state(conn.key) is None and rng.random() < 0.85:
            record = conn.syn(ts_of(now))
            verdict = model.capacity(conn.i0, conn.i1)[0]
        else:
            record = conn.close(rng.choice((SYN_ACK, RST, ICMP)), ts_of(now), wrong_side=rng.random() < 0.2)
            verdict = None
        before = dict(table.results)
        model.record(rng.randint(0, 1), record)
        table.issue(record)
        if verdict == "room":
            assert table.results["syn_new"] == before["syn_new"] + 1
            checked["room"] += 1
        elif verdict == "drop":
            assert table.results["overflow"] == before["overflow"] + 1
            checked["drop"] += 1
        if rng.random() < 0.3:
            settle(model)
            stash = model.stash_count()
            if stash is not None:
                assert stash == table.stash_count()
            for name, result in table.results.items():
                lo, hi = model.stats[name]
                assert lo <= result and (hi is None or result <= hi), name
    assert checked["room"] > 50


def replay_concrete(words, table=None, overtake=False):
    """Replays a case on the concrete table and returns the compared reads it disagrees with."""
    table = table or ConcreteTable()
    epoch, last_start, pass_due, quiet = 500, 0, False, 0
    cnt_source = 0
    problems = []
    held = None
    stat_names = {address: name for name, address in gct.STAT_ADDRESS.items()}
    for index, word in enumerate(words):
        opcode = word >> 248
        address = (word >> 32) & 0xFFC
        data = word & MASK32
        if opcode == gct.OP_RECORD:
            lane = (word >> 240) & 1
            record = Record.from_word(word & ((1 << 160) - 1))
            # with overtake set, a record issues ahead of the one just taken on the other lane
            if held and overtake and held[0] != lane:
                order, held = [record, held[1]], None
            else:
                order, held = ([held[1]] if held else []), (lane, record)
            for item in order:
                table.issue(item)
                if (table.now - last_start) % gct.NOW_MOD >= epoch:
                    pass_due = True
            quiet = 0
            continue
        if held:
            table.issue(held[1])
            if (table.now - last_start) % gct.NOW_MOD >= epoch:
                pass_due = True
            held = None
        if opcode == gct.OP_IDLE:
            quiet += data
            if quiet >= gct.FLUSH_CYCLES and pass_due:
                table.sweep()
                last_start, pass_due = table.now, False
        elif opcode == gct.OP_APB_WRITE:
            if address == gct.REG_TIMEOUT:
                table.timeout = data & 0x7FF
            elif address == gct.REG_EPOCH:
                epoch = data & 0x7FF
            elif address == gct.REG_CNT_SOURCE:
                cnt_source = data & 0x3FF
            elif address in (gct.REG_CNT_SUCCESS, gct.REG_CNT_FAILURE):
                success, failure = table.counts.get(cnt_source, (0, 0))
                table.counts[cnt_source] = ((data, failure) if address == gct.REG_CNT_SUCCESS
                                            else (success, data))
            elif stat_names.get(address) in table.results:
                table.results[stat_names[address]] = 0
        elif opcode == gct.OP_APB_READ and not (word >> 46) & 1 and not (word >> 47) & 1:
            if address == gct.REG_STATUS:
                actual = 1 | (table.stash_count() << 8)
            elif address in (gct.REG_CNT_SUCCESS, gct.REG_CNT_FAILURE):
                actual = table.counts.get(cnt_source, (0, 0))[address == gct.REG_CNT_FAILURE]
            elif stat_names.get(address) in table.results:
                actual = table.results[stat_names[address]]
            else:
                continue
            if actual != data:
                problems.append(f"command {index}: read of 0x{address:03x} expects {data}, table gives {actual}")
    return problems


@pytest.mark.parametrize("name", CASES)
def test_case_file_agrees_with_a_concrete_table(name):
    path = os.path.join(ROOT, "tests", "cases", f"{name}.hex")
    assert replay_concrete(gct.read_case(path)) == []


def case_words(name):
    return gct.read_case(os.path.join(ROOT, "tests", "cases", f"{name}.hex"))


def test_cases_catch_a_nine_slot_stash():
    table = ConcreteTable()
    table.stash = [None] * (gct.STASH_SLOTS + 1)
    assert replay_concrete(case_words("overflow"), table) != []


def test_cases_catch_a_chain_step_without_the_stale_check(monkeypatch):
    chain = ConcreteTable._chain

    def unchecked(self, entry, way, bucket, reserved):
        timeout, self.timeout = self.timeout, 0
        chain(self, entry, way, bucket, reserved)
        self.timeout = timeout

    monkeypatch.setattr(ConcreteTable, "_chain", unchecked)
    assert replay_concrete(case_words("timeout")) != []


def test_overflow_case_catches_retries_stuck_on_one_slot(monkeypatch):
    def first_slot_only(self):
        for index, entry in enumerate(self.stash):
            if entry is None or entry == "reserved":
                continue
            place = self._empty(entry["i0"], entry["i1"])
            if place:
                way, bucket, slot = place
                self.ways[way][bucket][slot] = entry
                self.stash[index] = None
            return

    monkeypatch.setattr(ConcreteTable, "_retry", first_slot_only)
    assert replay_concrete(case_words("overflow")) != []


def test_timeout_case_catches_passes_run_back_to_back(monkeypatch):
    original = Model._flush

    def back_to_back(self):
        first = self.reset_pass
        original(self)
        if first:
            self._bump("sweep_passes")
            self._bump("sweep_late")

    monkeypatch.setattr(Model, "_flush", back_to_back)
    problems, _ = gct.replay(case_words("timeout"))
    assert len(problems) == 2


def test_order_case_catches_a_close_overtaking_its_syn():
    assert replay_concrete(case_words("order")) == []
    assert replay_concrete(case_words("order"), overtake=True) != []

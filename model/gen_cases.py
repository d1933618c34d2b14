#!/usr/bin/env python3
"""Writes the Gemlik-CT testbench cases in tests/cases from the reference model."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gemlik_ct as gct  # noqa: E402
from gemlik_ct import (ICMP, RST, SYN, SYN_ACK, Record, crc64, key_hashes,  # noqa: E402
                       source_bucket)

COMMAND = "python3 model/gen_cases.py"
OTHER_TYPES = (0x0000, 0x0005, 0x0011, 0x8001, 0xFFFF)


class GenerationError(Exception):
    pass


# Keys with chosen hashes

class KeySolver:
    """Solves for 128-bit ordered keys with given hash bits over GF(2)."""

    def __init__(self):
        columns = [crc64(1 << bit) for bit in range(128)]
        self.rows = [sum(((columns[bit] >> row) & 1) << bit for bit in range(128))
                     for row in range(64)]

    def equations(self, i0=None, fold=None, fp=None, src=None, init_low=1):
        equations = [(1 << 127, 0), (1 << 79, 1)]
        if i0 is not None:
            equations += [(self.rows[bit], (i0 >> bit) & 1) for bit in range(10)]
        if fold is not None:
            for bit in range(10):
                mask = (self.rows[10 + bit] ^ self.rows[20 + bit] ^ self.rows[30 + bit]
                        ^ self.rows[40 + bit])
                equations.append((mask, (fold >> bit) & 1))
        if fp is not None:
            equations += [(self.rows[10 + bit], (fp >> bit) & 1) for bit in range(40)]
        if src is not None:
            base = 80 if init_low else 32
            for bit in range(10):
                mask = 0
                for slice_start in range(0, 48, 10):
                    if bit + slice_start < 48:
                        mask |= 1 << (base + bit + slice_start)
                equations.append((mask, (src >> bit) & 1))
        return equations

    @staticmethod
    def solve(equations, rng):
        pivots = {}
        for mask, value in equations:
            for bit, (pivot_mask, pivot_value) in pivots.items():
                if (mask >> bit) & 1:
                    mask ^= pivot_mask
                    value ^= pivot_value
            if mask == 0:
                if value:
                    raise GenerationError("hash constraints are inconsistent")
                continue
            bit = mask.bit_length() - 1
            for other, (other_mask, other_value) in list(pivots.items()):
                if (other_mask >> bit) & 1:
                    pivots[other] = (other_mask ^ mask, other_value ^ value)
            pivots[bit] = (mask, value)
        solution = rng.getrandbits(128)
        for bit in pivots:
            solution &= ~(1 << bit)
        for bit, (mask, value) in pivots.items():
            rest = mask & ~(1 << bit) & solution
            if value ^ (bin(rest).count("1") & 1):
                solution |= 1 << bit
        return solution

    def key(self, rng, **constraints):
        return self.solve(self.equations(**constraints), rng)


class Conn:
    """One connection attempt: an ordered key and the side that opens it."""

    def __init__(self, key, init_low, group=0):
        self.key = key
        self.init_low = init_low
        self.group = group
        low = (key >> 80, (key >> 16) & 0xFFFF)
        high = ((key >> 32) & ((1 << 48) - 1), key & 0xFFFF)
        self.initiator, self.responder = (low, high) if init_low else (high, low)
        self.i0, self.i1, self.fp = key_hashes(key)
        self.src = source_bucket(self.initiator[0])

    def _record(self, rtype, sender, receiver, ts):
        return Record(rtype, sender[0], receiver[0], sender[1], receiver[1], ts & 0xFFFF)

    def syn(self, ts):
        return self._record(SYN, self.initiator, self.responder, ts)

    def syn_reverse(self, ts):
        return self._record(SYN, self.responder, self.initiator, ts)

    def syn_ack(self, ts):
        return self._record(SYN_ACK, self.responder, self.initiator, ts)

    def rst(self, ts):
        return self._record(RST, self.responder, self.initiator, ts)

    def icmp(self, ts):
        return self._record(ICMP, self.initiator, self.responder, ts)

    def close(self, rtype, ts, wrong_side=False):
        if rtype == ICMP:
            sender, receiver = self.initiator, self.responder
        else:
            sender, receiver = self.responder, self.initiator
        if wrong_side:
            sender, receiver = receiver, sender
        return self._record(rtype, sender, receiver, ts)

    def other(self, rtype, ts):
        return self._record(rtype, self.initiator, self.responder, ts)


class KeyFactory:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.solver = KeySolver()
        self.used_i0 = set()
        self.used_i1 = set()
        self.idents = set()

    def free_bucket(self, used, low=0, high=1023):
        while True:
            bucket = self.rng.randint(low, high)
            if bucket not in used:
                return bucket

    def conn(self, i0, i1, src, init_low=None, group=0, fold=None):
        if init_low is None:
            init_low = self.rng.randint(0, 1)
        if fold is None:
            fold = i0 ^ i1
        key = self.solver.key(self.rng, i0=i0, fold=fold, src=src, init_low=init_low)
        conn = Conn(key, init_low, group)
        if (conn.i0, conn.i1, conn.src) != (i0, i1, src):
            raise GenerationError("key solver gave a key with the wrong hashes")
        if (conn.i0, conn.fp) in self.idents:
            raise GenerationError("two generated keys share an entry")
        self.idents.add((conn.i0, conn.fp))
        self.used_i0.add(i0)
        self.used_i1.add(i1)
        return conn

    def pair(self, low=0, high=1023):
        i0 = self.free_bucket(self.used_i0, low, high)
        i1 = self.free_bucket(self.used_i1 | {i0}, low, high)
        self.used_i0.add(i0)
        self.used_i1.add(i1)
        return i0, i1

    def group(self, size, sources, group=0, pair=None):
        i0, i1 = pair if pair else self.pair()
        return [self.conn(i0, i1, self.rng.choice(sources), group=group) for _ in range(size)]

    def single(self, sources, group=0):
        i0, i1 = self.pair()
        return self.conn(i0, i1, self.rng.choice(sources), group=group)


# Case files

def hex_line(word):
    return f"{word:064x}"


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.model = gct.Model()
        self.lines = []
        self.commands = 0
        self.records = 0
        self.cycles = 0
        self.strict = True
        self.predicted = []

    # bookkeeping

    def _checked(self, action):
        before = len(self.model.notes)
        result = action()
        if self.strict and (len(self.model.notes) > before or self.model.poisoned):
            raise GenerationError(f"{self.name}: {'; '.join(self.model.notes[before:])}")
        return result

    def _emit(self, word, cycles):
        self.lines.append(hex_line(word))
        self.commands += 1
        self.cycles += cycles

    def comment(self, text):
        self.lines.append(f"// {text}")

    # commands

    def record(self, lane, record, no_wait=False):
        self._checked(lambda: self.model.record(lane, record, no_wait))
        self._emit((gct.OP_RECORD << 248) | (int(no_wait) << 244) | (lane << 240) | record.word(), 4)
        self.records += 1

    def idle(self, cycles):
        self._checked(lambda: self.model.idle(cycles))
        self._emit((gct.OP_IDLE << 248) | cycles, cycles)

    def sync(self):
        self._checked(self.model.sync)
        self._emit(gct.OP_SYNC << 248, 10)

    def drain(self):
        self.idle(gct.DRAIN_CYCLES)

    def settle(self):
        self.idle(gct.SETTLE_CYCLES)

    def flush(self):
        self.idle(self.model.flush_cycles())

    def write(self, address, data):
        error = self._checked(lambda: self.model.apb_write(address, data))
        self._emit((gct.OP_APB_WRITE << 248) | (int(error) << 47) | (address << 32) | data, 100)
        return error

    def read(self, address, compare=True):
        value, error = self._checked(lambda: self.model.apb_read(address))
        skip = (not compare) or value is None or error
        word = ((gct.OP_APB_READ << 248) | (int(error) << 47) | (int(skip) << 46)
                | (address << 32) | (0 if skip else value))
        self._emit(word, 100)
        return value

    def alarm_ready(self, level):
        self._checked(lambda: self.model.set_alarm_ready(level))
        self._emit((gct.OP_ALARM_READY << 248) | level, 1)

    def alarms(self, wait=0):
        words = self._checked(self.model.take_alarms)
        for word in words:
            self._emit((gct.OP_ALARM << 248) | (wait << 64) | word, 1)
        self.predicted.extend(words)
        return words

    def no_alarm(self):
        if self.model.alarms:
            raise GenerationError(f"{self.name}: alarms left before NO_ALARM")
        self._emit(gct.OP_NO_ALARM << 248, 1)

    def end(self):
        self._emit(gct.OP_END << 248, 0)

    # groups of commands

    def counters(self, src):
        self.write(gct.REG_CNT_SOURCE, src)
        success = self.read(gct.REG_CNT_SUCCESS)
        failure = self.read(gct.REG_CNT_FAILURE)
        return success, failure

    def stats(self, names=gct.STAT_NAMES):
        return {name: self.read(gct.STAT_ADDRESS[name]) for name in names}

    def checkpoint(self):
        self.settle()
        self.alarms()
        self.no_alarm()

    def text(self):
        header = [
            f"// Generated by model/gen_cases.py from the reference model; do not edit.",
            f"// Command: {COMMAND}",
            f"// Case {self.name}: {self.purpose}",
            f"// {self.commands} commands, {self.records} records, "
            f"about {self.cycles} clk cycles",
        ]
        return "\n".join(header + self.lines) + "\n"


def try_commands(case, actions):
    """Runs actions on a copy of the case model and tells whether all stays determined."""
    trial = copy.deepcopy(case.model)
    before = len(trial.notes)
    try:
        for action in actions:
            action(trial)
    except gct.Ambiguous:
        return False
    return len(trial.notes) == before and not trial.poisoned


def ts_of(now, rng=None):
    return ((now % gct.NOW_MOD) << 4) | (rng.randint(0, 15) if rng else 0)


# order.hex

def case_order():
    case = Case("order", "records are taken in lane acceptance order (review finding R4)")
    keys = KeyFactory(0x0D01)
    rng = random.Random(0x0D02)
    sources = [0x011, 0x122, 0x233, 0x344]
    now = 3

    case.comment("lane 0 takes eight records ending with SYN X, and lane 1 takes the close of X next. "
                 "X waits for its acceptance, so the close is taken after it whatever the FIFO depth")
    for lane, close in ((0, SYN_ACK), (1, RST), (0, ICMP), (1, SYN_ACK)):
        burst = [keys.single(sources) for _ in range(7)]
        target = keys.single(sources)
        for conn in burst:
            case.record(lane, conn.syn(ts_of(now, rng)), no_wait=True)
        case.record(lane, target.syn(ts_of(now, rng)))
        case.record(1 - lane, target.close(close, ts_of(now, rng)))
        case.checkpoint()
        case.stats(("success", "failure", "syn_new", "unmatched"))
        for index, conn in enumerate(burst):
            case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
        now += 1

    case.comment("a SYN then its close on the other lane in the next command, one pair after another")
    pairs = [keys.single(sources) for _ in range(8)]
    for index, conn in enumerate(pairs):
        lane = index & 1
        case.record(lane, conn.syn(ts_of(now, rng)))
        case.record(1 - lane, conn.close((SYN_ACK, RST, ICMP)[index % 3], ts_of(now, rng)))
    case.checkpoint()

    case.comment("two-lane bursts whose records touch different entries, so their order is free")
    opened = [keys.single(sources) for _ in range(6)]
    for conn in opened:
        case.record(0, conn.syn(ts_of(now, rng)))
    fresh = [keys.single(sources) for _ in range(6)]
    for index in range(6):
        case.record(0, fresh[index].syn(ts_of(now, rng)), no_wait=True)
        case.record(1, opened[index].syn_ack(ts_of(now, rng)), no_wait=index < 5)
    case.checkpoint()
    for index in range(6):
        case.record(1, fresh[index].rst(ts_of(now, rng)), no_wait=True)
        case.record(0, opened[index].syn_ack(ts_of(now, rng)), no_wait=index < 5)
    case.checkpoint()

    case.comment("wrong-side closes across lanes leave the entry open")
    last = keys.single(sources)
    case.record(0, last.syn(ts_of(now, rng)))
    case.record(1, last.close(SYN_ACK, ts_of(now, rng), wrong_side=True))
    case.record(0, last.close(RST, ts_of(now, rng), wrong_side=True))
    case.record(1, last.close(ICMP, ts_of(now, rng), wrong_side=True))
    case.record(1, last.syn_ack(ts_of(now, rng)))
    case.checkpoint()

    case.read(gct.REG_STATUS)
    case.stats()
    for src in sorted(case.model.counters):
        case.counters(src)
    case.end()
    return case


# overflow.hex

def case_overflow():
    case = Case("overflow", "capacity of a bucket pair, the global stash and the chain bound")
    keys = KeyFactory(0x0F01)
    rng = random.Random(0x0F02)
    sources = [0x055, 0x166, 0x277]
    now = 2
    case.write(gct.REG_TIMEOUT, 0)

    case.comment("thirteen SYNs on one bucket pair in one burst: twelve fit and the thirteenth is dropped")
    group = keys.group(13, sources, group=1)
    for index, conn in enumerate(group):
        case.record(0, conn.syn(ts_of(now, rng)), no_wait=index < 12)
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats(("syn_new", "overflow", "chain_stash"))
    for index, conn in enumerate(group):
        case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats(("success", "unmatched", "overflow"))
    for name in gct.STAT_NAMES:
        case.write(gct.STAT_ADDRESS[name], 0)
    now += 1

    case.comment("the same pair again with the block settled after each SYN: every SYN past the fourth "
                 "starts a chain that ends in the stash")
    for index, conn in enumerate(group):
        case.record(0, conn.syn(ts_of(now, rng)))
        case.settle()
        if index >= 4:
            case.read(gct.STAT_ADDRESS["chain_stash"])
    case.read(gct.REG_STATUS)
    case.stats(("syn_new", "overflow", "chain_stash"))
    for index, conn in enumerate(reversed(group)):
        case.record(index & 1, conn.rst(ts_of(now, rng)))
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats(("failure", "unmatched"))
    for name in gct.STAT_NAMES:
        case.write(gct.STAT_ADDRESS[name], 0)
    now += 1

    case.comment("chain bound: five keys on one pair, the fifth bounces MAX_CHAIN times into the stash")
    five = keys.group(5, sources, group=2)
    for conn in five[:4]:
        case.record(0, conn.syn(ts_of(now, rng)))
    case.settle()
    case.record(1, five[4].syn(ts_of(now, rng)))
    case.settle()
    case.read(gct.REG_STATUS)
    case.stats(("syn_new", "chain_stash", "overflow"))
    for index, conn in enumerate(five):
        case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
    case.checkpoint()
    case.stats(("success", "unmatched"))
    now += 1

    case.comment("the stash is shared: two pairs of eight fill it, then a fifth SYN on a third full pair "
                 "is dropped until one stash slot frees")
    first = keys.group(8, sources, group=3)
    second = keys.group(8, sources, group=4)
    third = keys.group(5, sources, group=5)
    for conn in first + second:
        case.record(0, conn.syn(ts_of(now, rng)))
        case.settle()
    for conn in third[:4]:
        case.record(1, conn.syn(ts_of(now, rng)))
    case.settle()
    case.read(gct.REG_STATUS)
    case.record(0, third[4].syn(ts_of(now, rng)))
    case.settle()
    case.stats(("overflow", "syn_new"))
    case.record(1, first[0].syn_ack(ts_of(now, rng)))
    case.settle()
    case.read(gct.REG_STATUS)
    case.record(0, third[4].syn(ts_of(now, rng)))
    case.settle()
    case.read(gct.REG_STATUS)
    case.stats(("overflow", "syn_new"))
    for index, conn in enumerate(first + second + third):
        case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats()
    now += 1

    case.comment("stash retries take the slots in turn: an entry of a pair that stays full never holds "
                 "back one whose pair has room again. Each key of the second pair is closed and opened "
                 "again, and the stash count follows")
    blocked = keys.group(5, sources, group=6)
    moving = keys.group(5, sources, group=7)
    for conn in blocked + moving:
        case.record(0, conn.syn(ts_of(now, rng)))
        case.settle()
    case.read(gct.REG_STATUS)
    for index, conn in enumerate(moving):
        case.record(index & 1, conn.rst(ts_of(now, rng)))
        case.settle()
        case.read(gct.REG_STATUS)
        case.record(1 - (index & 1), conn.syn(ts_of(now, rng)))
        case.settle()
        case.read(gct.REG_STATUS)
    case.stats(("syn_new", "failure", "chain_stash", "overflow"))
    for index, conn in enumerate(blocked + moving):
        case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats()
    for src in sorted(case.model.counters):
        case.counters(src)
    case.end()
    return case


# timeout.hex

def case_timeout():
    case = Case("timeout", "timeout rules, young stamps ahead of now and the chain-step check")
    keys = KeyFactory(0x7101)
    rng = random.Random(0x7102)
    sources = [0x0A1, 0x1B2, 0x2C3]
    spare = keys.single(sources)

    def step_now(now, lane=1, kind=0x0005):
        case.record(lane, spare.other(kind, ts_of(now, rng)))

    case.comment("the first pass starts when the clear pass ends and no other starts while now stays at 0, "
                 "so after the flush one pass has ended and it was not late")
    case.flush()
    case.stats(("sweep_passes", "sweep_late"))
    case.write(gct.REG_TIMEOUT, 100)
    case.write(gct.REG_EPOCH, 40)
    case.read(gct.REG_TIMEOUT)
    case.read(gct.REG_EPOCH)

    case.comment("a stamp one unit ahead of now reads age 0: SYN at ts 0x1010, then now 0x100 from lane 1")
    case.comment("its bucket is way-0 1023, so the pass that the SYN starts reaches it long after now is back at 0x100")
    ahead = keys.conn(1023, 1022, sources[0], group=1)
    case.record(0, ahead.syn(0x1010))
    case.record(1, spare.other(0x0005, 0x100F))
    case.flush()
    case.record(0, ahead.syn_ack(0x1003))
    case.checkpoint()
    case.stats(("success", "timeout"))

    case.comment("a close one unit before TIMEOUT is a success")
    early = keys.single(sources)
    case.record(0, early.syn(ts_of(272)))
    for now in (300, 340, 371):
        step_now(now)
    case.record(1, early.syn_ack(ts_of(371)))
    case.checkpoint()
    case.stats(("success", "timeout"))

    case.comment("well past TIMEOUT + 2 * EPOCH and a full pass the entry has timed out")
    late = keys.single(sources)
    case.record(0, late.syn(ts_of(380)))
    step_now(580)
    case.flush()
    case.alarms()
    case.no_alarm()
    case.stats(("timeout", "sweep_passes"))
    case.record(0, late.syn_ack(ts_of(580)))
    case.checkpoint()
    case.stats(("success", "timeout", "unmatched"))
    case.counters(late.src)

    case.comment("a refreshed entry lives on while one stamped with it times out, and a SYN from "
                 "the responder keeps the initiator's side")
    kept = keys.single(sources)
    dropped = keys.single(sources)
    reverse_ok = keys.single(sources)
    reverse_icmp = keys.single(sources)
    for conn in (kept, dropped, reverse_ok, reverse_icmp):
        case.record(0, conn.syn(ts_of(590)))
    case.record(1, kept.syn(ts_of(640)))
    case.record(1, reverse_ok.syn_reverse(ts_of(640)))
    case.record(0, reverse_icmp.syn_reverse(ts_of(640)))
    case.checkpoint()
    step_now(695)
    case.flush()
    case.alarms()
    case.no_alarm()
    case.stats(("timeout", "syn_refresh"))
    case.record(0, kept.syn_ack(ts_of(695)))
    case.record(1, dropped.syn_ack(ts_of(695)))
    case.record(0, reverse_ok.syn_ack(ts_of(695)))
    case.record(1, reverse_icmp.icmp(ts_of(695)))
    case.checkpoint()
    case.stats(("success", "failure", "timeout", "unmatched"))

    case.comment("TIMEOUT = 0 turns timeouts off")
    case.write(gct.REG_TIMEOUT, 0)
    never = keys.single(sources)
    case.record(0, never.syn(ts_of(700)))
    step_now(2200)
    case.flush()
    case.record(1, never.syn_ack(ts_of(2200)))
    case.checkpoint()
    case.stats(("success", "timeout"))
    case.write(gct.REG_TIMEOUT, 100)

    case.comment("a chain step checks the entry it moves: with EPOCH 400 no pass runs, four stale "
                 "entries sit in a full pair, and a fifth SYN displaces the oldest")
    case.write(gct.REG_EPOCH, 400)
    case.write(gct.REG_TIMEOUT, 25)
    step_now(2650)
    case.flush()
    for name in ("sweep_passes", "sweep_late", "sweep_skips", "bg_drops"):
        case.write(gct.STAT_ADDRESS[name], 0)
    group = keys.group(5, sources, group=2)
    case.record(0, group[0].syn(ts_of(2651)))
    for conn in group[1:4]:
        case.record(0, conn.syn(ts_of(2656)))
    case.settle()
    case.record(1, group[4].syn(ts_of(2683)))
    case.checkpoint()
    case.stats(("timeout", "chain_stash", "sweep_passes"))
    case.comment("the other three are stale but no check has reached them, so they still close as successes")
    for index, conn in enumerate(group):
        case.record(index & 1, conn.syn_ack(ts_of(2683)))
    case.checkpoint()
    case.stats(("success", "unmatched", "timeout"))

    case.read(gct.REG_STATUS)
    case.stats()
    for src in sorted(case.model.counters):
        case.counters(src)
    case.end()
    return case


# counters.hex

def case_counters():
    case = Case("counters", "counter saturation, the ratio check, alarm spacing and the indirect access")
    keys = KeyFactory(0xC001)
    rng = random.Random(0xC002)
    now = 5
    state = {"lane": 0}

    def outcome(conn, kind):
        lane = state["lane"]
        state["lane"] ^= 1
        case.record(lane, conn.syn(ts_of(now, rng)))
        if kind == "success":
            close = conn.syn_ack(ts_of(now, rng))
        elif kind == "rst":
            close = conn.rst(ts_of(now, rng))
        else:
            close = conn.icmp(ts_of(now, rng))
        case.record(1 - lane, close)

    def source_conns(src, count):
        return [keys.conn(*keys.pair(), src) for _ in range(count)]

    case.comment("register access: identifier, reset values, field masks, read-only and unused addresses")
    for address in (gct.REG_ID, gct.REG_STATUS, gct.REG_TIMEOUT, gct.REG_EPOCH, gct.REG_FAIL_MIN,
                    gct.REG_RATIO, gct.REG_REARM, gct.REG_CNT_SOURCE):
        case.read(address)
    case.write(gct.REG_ID, 0x12345678)
    case.write(gct.REG_STATUS, 0xFFFFFFFF)
    case.read(gct.REG_ID)
    case.read(gct.REG_STATUS)
    for address in (gct.REG_TIMEOUT, gct.REG_EPOCH, gct.REG_RATIO, gct.REG_REARM, gct.REG_CNT_SOURCE):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(gct.REG_TIMEOUT, 0)
    case.write(gct.REG_EPOCH, 500)
    for address in (0x008, 0x00C, 0x024, 0x03C, 0x04C, 0x07C, 0x0C0, 0x100, 0xFFC):
        case.write(address, 0xA5A5A5A5)
        case.read(address)
    case.read(gct.REG_ID | 0x3)
    case.read(gct.STAT_ADDRESS["events"] | 0x2)

    case.comment("indirect access: preset, outcomes add to the written value, a write of 0 clears")
    first = 0x2A5
    conns = source_conns(first, 4)
    case.write(gct.REG_CNT_SOURCE, first)
    case.write(gct.REG_CNT_SUCCESS, 5)
    case.write(gct.REG_CNT_FAILURE, 7)
    case.read(gct.REG_CNT_SUCCESS)
    case.read(gct.REG_CNT_FAILURE)
    case.read(gct.REG_CNT_SOURCE)
    outcome(conns[0], "success")
    case.checkpoint()
    case.counters(first)
    case.write(gct.REG_CNT_SUCCESS, 0)
    case.write(gct.REG_CNT_FAILURE, 0)
    outcome(conns[1], "rst")
    outcome(conns[2], "success")
    case.checkpoint()
    case.counters(first)
    case.comment("the neighbours in the same counter word stay untouched")
    for neighbour in (first ^ 1, first ^ 2, first ^ 3):
        case.counters(neighbour)

    case.comment("alarm spacing: FAIL_MIN 3, REARM 2, RATIO 128")
    case.write(gct.REG_FAIL_MIN, 3)
    case.write(gct.REG_REARM, 2)
    case.write(gct.REG_RATIO, 128)
    spaced = 0x0C7
    pattern = (["rst", "icmp", "rst", "rst", "icmp", "rst", "rst"] + ["success"] * 8
               + ["rst", "icmp", "rst", "rst"] + ["success"] * 12 + ["icmp"] * 4)
    for kind in pattern:
        outcome(keys.conn(*keys.pair(), spaced), kind)
        now += 1
        case.checkpoint()
    case.counters(spaced)
    case.stats(("alarms", "failure", "success"))

    case.comment("FAIL_MIN reached while the ratio is short: the next alarm waits for the REARM step")
    short = 0x3D0
    for kind in ["success"] * 6 + ["rst"] * 9:
        outcome(keys.conn(*keys.pair(), short), kind)
        case.checkpoint()
    case.counters(short)

    case.comment("success near saturation with RATIO 26: alarms stop once the success count saturates")
    case.write(gct.REG_RATIO, 26)
    case.write(gct.REG_REARM, 0)
    rich = 0x155
    case.write(gct.REG_CNT_SOURCE, rich)
    case.write(gct.REG_CNT_SUCCESS, 0xFFFFFFFD)
    case.write(gct.REG_CNT_FAILURE, 0x20000000)
    for kind in ("rst", "success", "icmp", "success", "rst", "icmp", "success", "rst"):
        outcome(keys.conn(*keys.pair(), rich), kind)
        now += 1
        case.checkpoint()
    case.counters(rich)

    case.comment("failure preset to 0xFFFFFFFE with the ratio holding: alarms go on after it saturates")
    case.write(gct.REG_RATIO, 128)
    case.write(gct.REG_FAIL_MIN, 16)
    case.write(gct.REG_REARM, 4)
    scanner = 0x3FF
    case.write(gct.REG_CNT_SOURCE, scanner)
    case.write(gct.REG_CNT_SUCCESS, 5)
    case.write(gct.REG_CNT_FAILURE, 0xFFFFFFFE)
    for kind in ("rst", "icmp", "success", "rst", "rst"):
        outcome(keys.conn(*keys.pair(), scanner), kind)
        now += 1
        case.checkpoint()
    case.counters(scanner)

    case.comment("RATIO 128 with the counts summing past 2**31: the top bits of the product decide, "
                 "so a failure count just below the success count never alarms and one equal to it does")
    case.write(gct.REG_RATIO, 128)
    case.write(gct.REG_FAIL_MIN, 16)
    case.write(gct.REG_REARM, 0)
    for src, success, failure in ((0x2B1, 0x80000010, 0x1F), (0x2B2, 0xA0000000, 0x3FFFFFFF),
                                  (0x2B3, 0x80000000, 0x7FFFFFFF)):
        case.write(gct.REG_CNT_SOURCE, src)
        case.write(gct.REG_CNT_SUCCESS, success)
        case.write(gct.REG_CNT_FAILURE, failure)
        outcome(keys.conn(*keys.pair(), src), "rst")
        now += 1
        case.checkpoint()
        case.counters(src)

    case.comment("alarm_ready low: four alarms wait in the queue, later ones are dropped and counted")
    case.write(gct.REG_FAIL_MIN, 1)
    case.write(gct.REG_REARM, 0)
    case.write(gct.STAT_ADDRESS["alarms"], 0)
    case.write(gct.STAT_ADDRESS["alarm_drops"], 0)
    case.alarm_ready(0)
    noisy = 0x201
    for _ in range(7):
        outcome(keys.conn(*keys.pair(), noisy), "rst")
    case.settle()
    case.stats(("alarms", "alarm_drops"))
    case.alarm_ready(1)
    case.checkpoint()
    case.stats(("alarms", "alarm_drops"))
    case.counters(noisy)
    case.comment("a write clears its own statistic and no other")
    for name in gct.STAT_NAMES:
        if name not in ("alarms", "alarm_drops"):
            case.write(gct.STAT_ADDRESS[name], 0)
    case.stats(("alarms", "alarm_drops"))
    case.write(gct.STAT_ADDRESS["alarm_drops"], 0)
    case.stats(("alarms", "alarm_drops"))

    case.comment("timeouts count as failures and run the check: two stale entries of one source")
    case.write(gct.REG_TIMEOUT, 50)
    case.write(gct.REG_EPOCH, 20)
    now = 40
    stale = 0x0F0
    stale_conns = source_conns(stale, 2)
    for conn in stale_conns:
        case.record(0, conn.syn(ts_of(now, rng)))
    case.settle()
    now = 700
    case.record(1, keys.single([0x001]).other(0x0005, ts_of(now, rng)))
    case.flush()
    case.alarms()
    case.no_alarm()
    case.counters(stale)

    case.comment("statistics clear on any write")
    case.checkpoint()
    case.stats(("events", "other", "success", "failure", "timeout"))
    for name in ("events", "success", "failure"):
        case.write(gct.STAT_ADDRESS[name], 0x1234)
        case.read(gct.STAT_ADDRESS[name])

    case.read(gct.REG_STATUS)
    case.stats()
    for src in sorted(case.model.counters):
        case.counters(src)
    case.end()
    return case


# displace.hex

def case_displace():
    case = Case("displace", "background work on one bucket, events against moving entries "
                            "(review findings R1, R2, R3)")
    keys = KeyFactory(0xD501)
    rng = random.Random(0xD502)
    sources = [0x0E1, 0x1E2, 0x2E3]
    race_sources = [0x3E4, 0x3E5]
    spare = keys.single(sources)
    case.write(gct.REG_TIMEOUT, 0)
    case.write(gct.REG_EPOCH, 1)
    case.write(gct.REG_FAIL_MIN, 1000)
    now = 10

    case.comment("R1: a pair on low buckets, visited early in each pass, and keys that share one of "
                 "its buckets. Now moves on every record, so passes, chains and stash retries overlap")
    pair = (2, 3)
    keys.used_i0.add(pair[0])
    keys.used_i1.add(pair[1])
    group = [keys.conn(pair[0], pair[1], rng.choice(sources), group=1) for _ in range(7)]
    links = [keys.conn(pair[0], keys.free_bucket(keys.used_i1 | {pair[0]}), rng.choice(sources))
             for _ in range(2)]
    links += [keys.conn(keys.free_bucket(keys.used_i0 | {pair[1]}), pair[1], rng.choice(sources))
              for _ in range(2)]
    members = group + links
    for round_index in range(3):
        order = members[:]
        rng.shuffle(order)
        for index, conn in enumerate(order):
            now += 1
            case.record(index & 1, conn.syn(ts_of(now, rng)))
        case.comment("closes while entries sit in buckets, in the stash and in flight")
        for index, conn in enumerate(order[::2]):
            now += 1
            kind = (SYN_ACK, RST, ICMP)[(index + round_index) % 3]
            case.record((index + 1) & 1, conn.close(kind, ts_of(now, rng)))
        now += 1
        for index, conn in enumerate(order[::2]):
            case.record(index & 1, conn.syn(ts_of(now, rng)), no_wait=index < 2)
        for index, conn in enumerate(order[1::2]):
            now += 1
            case.record(index & 1, conn.close(SYN_ACK, ts_of(now, rng), wrong_side=True))
            case.record((index + 1) & 1, conn.syn_reverse(ts_of(now, rng)))
        for index, conn in enumerate(order):
            now += 1
            case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
        case.comment("a second close of every key finds nothing: no entry was lost or duplicated")
        for index, conn in enumerate(order):
            case.record(index & 1, conn.rst(ts_of(now, rng)))
        case.checkpoint()
        case.read(gct.REG_STATUS)
        case.stats(("syn_new", "syn_refresh", "success", "failure", "unmatched", "overflow"))

    case.comment("R2: a chain starts on a pair whose way-0 bucket is 0, then both lanes hit that pair "
                 "at full rate with refreshes and wrong-side closes")
    case.write(gct.REG_EPOCH, 1)
    busy_pair = (0, keys.free_bucket(keys.used_i1 | {0}))
    keys.used_i0.add(0)
    busy = [keys.conn(busy_pair[0], busy_pair[1], rng.choice(sources), group=2) for _ in range(5)]
    for conn in busy[:4]:
        now += 1
        case.record(0, conn.syn(ts_of(now, rng)))
    case.settle()
    now += 1
    case.record(1, busy[4].syn(ts_of(now, rng)))
    now += 1
    for index in range(12):
        conn = busy[index % 5]
        case.record(0, conn.syn(ts_of(now, rng)), no_wait=True)
        other = busy[(index + 2) % 5]
        close = other.close((SYN_ACK, RST, ICMP)[index % 3], ts_of(now, rng), wrong_side=True)
        case.record(1, close, no_wait=index < 11)
    case.checkpoint()
    case.stats(("syn_refresh", "unmatched", "bg_drops", "sweep_skips", "chain_stash"))
    for index, conn in enumerate(busy):
        case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats(("success", "unmatched"))

    case.comment("R3: seven entries on one pair, three of them in the stash or in flight, turn stale "
                 "with the first close, so each close races with a timeout and only the sum is fixed")
    case.write(gct.REG_TIMEOUT, 20)
    case.write(gct.REG_EPOCH, 4)
    race = keys.group(7, race_sources, group=3)
    now += 5
    for index, conn in enumerate(race):
        case.record(index & 1, conn.syn(ts_of(now, rng)))
    now += 20
    case.strict = False
    for index, conn in enumerate(race):
        case.record((index + 1) & 1, conn.syn_ack(ts_of(now, rng)))
    case.settle()
    now += 40
    case.record(0, spare.other(0x0005, ts_of(now, rng)))
    case.flush()
    case.stats(("success", "timeout", "unmatched"))
    case.alarms()
    case.no_alarm()
    for name in gct.STAT_NAMES:
        case.write(gct.STAT_ADDRESS[name], 0)
    for src in race_sources:
        case.write(gct.REG_CNT_SOURCE, src)
        case.write(gct.REG_CNT_SUCCESS, 0)
        case.write(gct.REG_CNT_FAILURE, 0)
    case.strict = True
    case.comment("after the race every entry is gone exactly once: a second close finds nothing")
    for index, conn in enumerate(race):
        case.record(index & 1, conn.syn_ack(ts_of(now, rng)))
        case.record((index + 1) & 1, conn.icmp(ts_of(now, rng)))
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats()
    for src in race_sources:
        case.counters(src)
    case.flush()
    case.stats(("timeout", "success", "failure"))

    case.read(gct.REG_STATUS)
    for src in sorted(case.model.counters):
        case.counters(src)
    case.end()
    return case


# chain.hex

def case_chain():
    case = Case("chain", "chain steps: the age check of a lifted entry, the first frame of the commit "
                         "window, the in-flight compare and refreshes in the stash")
    keys = KeyFactory(0x1F01)
    rng = random.Random(0x1F02)
    sources = [0x0D1, 0x1D2, 0x2D3, 0x3D4]
    spare = keys.single(sources)
    stream_length = 24

    def lifted_scenario(base, way, slot, stale_check):
        """A full pair (a, b) whose oldest entry has its other bucket c full, with the older
        entry of c in the given way and slot. Returns the entries and the stream key."""
        a, b = keys.pair()
        if way:
            c = keys.free_bucket(keys.used_i1 | {b})
            d = keys.free_bucket(keys.used_i0 | {a})
            x = keys.free_bucket(keys.used_i1 | {b, c})
            fillers = [keys.conn(d, x, rng.choice(sources)) for _ in range(2)]
            pair = [keys.conn(d, c, rng.choice(sources)) for _ in range(2)]
            moved = keys.conn(a, c, rng.choice(sources))
            stream = keys.conn(d, keys.free_bucket(keys.used_i1 | {b, c, x}), rng.choice(sources))
        else:
            c = keys.free_bucket(keys.used_i0 | {a})
            y = keys.free_bucket(keys.used_i1 | {b})
            fillers = []
            pair = [keys.conn(c, y, rng.choice(sources)) for _ in range(2)]
            moved = keys.conn(c, b, rng.choice(sources))
            stream = keys.conn(keys.free_bucket(keys.used_i0 | {a, c}), y, rng.choice(sources))
        residents = [keys.conn(a, b, rng.choice(sources)) for _ in range(3)]
        syn = keys.conn(a, b, rng.choice(sources))
        older, younger = pair if slot == 0 else pair[::-1]
        age_text = "a stale entry" if stale_check else "an entry"
        case.comment(f"way-{way} bucket {c} holds {age_text} in slot {slot} and a younger one, and the "
                     f"oldest entry of the full pair ({a}, {b}) has its other bucket there")
        for conn in fillers:
            case.record(0, conn.syn(ts_of(base)))
        case.record(0, pair[0].syn(ts_of(base)))
        case.record(0, pair[1].syn(ts_of(base + 6 * (1 - slot))))
        if slot:
            case.record(1, younger.syn(ts_of(base + 6)))
        case.record(1, moved.syn(ts_of(base + 10)))
        for conn in residents:
            case.record(0, conn.syn(ts_of(base + 18)))
        case.settle()
        return older, fillers + [younger, moved] + residents + [syn], syn, stream

    def close_all(conns, now):
        for number, conn in enumerate(conns):
            case.record(number & 1, conn.close((SYN_ACK, RST, ICMP)[number % 3], ts_of(now)))
        case.checkpoint()

    case.comment("TIMEOUT 25 and EPOCH 400: a pass ends at now 500, and no other starts before the "
                 "last section")
    case.write(gct.REG_TIMEOUT, 25)
    case.write(gct.REG_EPOCH, 400)
    case.record(1, spare.other(0x0005, ts_of(500)))
    case.flush()
    for name in ("sweep_passes", "sweep_late", "sweep_skips", "bg_drops"):
        case.write(gct.STAT_ADDRESS[name], 0)

    for index, (way, slot) in enumerate(((1, 0), (1, 1), (0, 0), (0, 1))):
        base = 501 + 40 * index
        now = base + 26
        stale, others, syn, stream = lifted_scenario(base, way, slot, True)
        case.comment("a SYN displaces the oldest entry, whose chain step closes the stale entry that it "
                     "lifts. Records of another type on that entry's other bucket follow, and they would "
                     "cancel any further step that carried it on")
        case.record(0, syn.syn(ts_of(now)), no_wait=True)
        for number in range(stream_length):
            case.record(0, stream.other(OTHER_TYPES[number % len(OTHER_TYPES)], ts_of(now)),
                        no_wait=number < stream_length - 1)
        case.checkpoint()
        case.stats(("bg_drops", "timeout", "chain_stash", "syn_new"))
        case.read(gct.REG_STATUS)
        case.comment("the stale entry is gone, and every other entry is found where the chain left it")
        case.record(1, stale.syn_ack(ts_of(now)))
        close_all(others, now)
        case.stats(("success", "failure", "unmatched", "timeout", "bg_drops"))
        case.read(gct.REG_STATUS)

    case.comment("TIMEOUT 0: the lifted entry is never stale, so the chain carries it on")
    case.write(gct.REG_TIMEOUT, 0)
    now = 700
    for way, slot in ((1, 0), (1, 1), (0, 0), (0, 1)):
        lifted, others, syn, _ = lifted_scenario(now - 26, way, slot, False)
        case.record(0, syn.syn(ts_of(now)))
        case.checkpoint()
        case.stats(("timeout", "chain_stash", "syn_new"))
        case.read(gct.REG_STATUS)
        close_all([lifted] + others, now)
        case.stats(("success", "failure", "unmatched", "timeout"))

    case.comment("first frame of the commit window: the oldest entry of a full pair sits in way 1, and "
                 "its way-0 bucket has one free slot. A SYN on that bucket follows the displacing SYN "
                 "after a few idle cycles, so in one of the trials it is issued in the frame before the "
                 "chain step and must cancel it")
    for gap in range(6):
        a, b = keys.pair()
        target = keys.free_bucket(keys.used_i0 | {a}, 0, 127) | (gap & 1) << 9
        while target in keys.used_i0:
            target = keys.free_bucket(keys.used_i0 | {a}, 0, 127) | (gap & 1) << 9
        other = keys.free_bucket(keys.used_i1 | {b})
        tenants = [keys.conn(target, other, rng.choice(sources)) for _ in range(2)]
        moved = keys.conn(target, b, rng.choice(sources))
        residents = [keys.conn(a, b, rng.choice(sources)) for _ in range(3)]
        syn = keys.conn(a, b, rng.choice(sources))
        late = keys.conn(target, keys.free_bucket(keys.used_i1 | {b, other}), rng.choice(sources))
        for conn in tenants + [moved]:
            case.record(0, conn.syn(ts_of(now - 10)))
        case.record(1, tenants[1].syn_ack(ts_of(now)))
        for conn in residents:
            case.record(0, conn.syn(ts_of(now)))
        case.settle()
        case.record(0, syn.syn(ts_of(now)), no_wait=True)
        if gap:
            case.idle(gap)
        case.record(0, late.syn(ts_of(now)))
        case.checkpoint()
        case.stats(("syn_new", "timeout"))
        close_all([late, moved, tenants[0]] + residents + [syn], now)
        case.stats(("success", "failure", "unmatched"))

    case.comment("in-flight compare: keys with the fingerprint of each entry of a bouncing chain but "
                 "other buckets are new entries, not refreshes")
    group = keys.group(5, sources)
    twins = []
    for conn in group:
        while True:
            i0 = keys.free_bucket(keys.used_i0 | {group[0].i0})
            init_low = keys.rng.randint(0, 1)
            key = keys.solver.key(keys.rng, i0=i0, fp=conn.fp, src=rng.choice(sources), init_low=init_low)
            twin = Conn(key, init_low)
            if twin.i1 not in keys.used_i1 and twin.i1 != group[0].i1:
                break
        keys.used_i0.add(twin.i0)
        keys.used_i1.add(twin.i1)
        keys.idents.add((twin.i0, twin.fp))
        twins.append(twin)
    for conn in group[:4]:
        case.record(0, conn.syn(ts_of(now)))
    case.settle()
    case.record(0, group[4].syn(ts_of(now)), no_wait=True)
    for number, twin in enumerate(twins):
        case.record(0, twin.syn(ts_of(now)), no_wait=number < len(twins) - 1)
    case.checkpoint()
    case.stats(("syn_new", "syn_refresh", "overflow"))
    close_all(twins + group, now)
    case.stats(("success", "failure", "unmatched", "syn_new", "syn_refresh"))
    case.read(gct.REG_STATUS)

    case.comment("refreshes in the stash: twelve entries on one pair fill the stash, all are refreshed, "
                 "and now moves to a point where only the first stamps would be stale")
    case.write(gct.REG_TIMEOUT, 100)
    case.write(gct.REG_EPOCH, 40)
    crowd = keys.group(12, sources)
    for conn in crowd:
        case.record(0, conn.syn(ts_of(800)))
        case.settle()
    case.read(gct.REG_STATUS)
    for number, conn in enumerate(crowd):
        case.record(number & 1, conn.syn(ts_of(860)))
    case.settle()
    case.record(1, spare.other(0x0005, ts_of(950)))
    case.flush()
    case.stats(("timeout", "syn_refresh"))
    close_all(crowd, 950)
    case.stats(("success", "failure", "unmatched", "timeout"))
    case.read(gct.REG_STATUS)

    case.stats()
    for src in sorted(case.model.counters):
        case.counters(src)
    case.end()
    return case


# random_a.hex and random_b.hex

CLOSE_KINDS = (SYN_ACK, RST, ICMP)


class Traffic:
    def __init__(self, case, conns, rng, bad_sources, spare):
        self.case = case
        self.conns = conns
        self.rng = rng
        self.bad = set(bad_sources)
        self.spare = spare
        self.rejected = 0

    def propose(self, now, lane=None):
        rng = self.rng
        conn = rng.choice(self.conns)
        state = self.case.model.entry_state(conn.key)
        if lane is None:
            lane = rng.randint(0, 1)
        ts = ts_of(now, rng)
        roll = rng.random()
        if roll < 0.05:
            return lane, conn.other(rng.choice(OTHER_TYPES), ts)
        if state is None:
            if roll < 0.8:
                return lane, conn.syn(ts) if rng.random() < 0.9 else conn.syn_reverse(ts)
            return lane, conn.close(rng.choice(CLOSE_KINDS), ts, wrong_side=rng.random() < 0.5)
        bad = conn.src in self.bad
        choices = [
            ("syn_ack", 0.10 if bad else 0.45),
            ("rst", 0.35 if bad else 0.10),
            ("icmp", 0.25 if bad else 0.05),
            ("wrong", 0.10),
            ("refresh", 0.12),
            ("reverse", 0.05),
        ]
        pick = rng.random() * sum(weight for _, weight in choices)
        for name, weight in choices:
            pick -= weight
            if pick <= 0:
                break
        if name == "syn_ack":
            return lane, conn.syn_ack(ts)
        if name == "rst":
            return lane, conn.rst(ts)
        if name == "icmp":
            return lane, conn.icmp(ts)
        if name == "wrong":
            return lane, conn.close(rng.choice(CLOSE_KINDS), ts, wrong_side=True)
        if name == "refresh":
            return lane, conn.syn(ts)
        return lane, conn.syn_reverse(ts)

    def step(self, now, attempts=60):
        for _ in range(attempts):
            lane, record = self.propose(now)
            if try_commands(self.case, [lambda model: model.record(lane, record)]):
                self.case.record(lane, record)
                return True
            self.rejected += 1
        return False

    def burst(self, now):
        rng = self.rng
        commands = []
        for lane in (0, 1):
            for _ in range(rng.randint(2, 4)):
                commands.append(self.propose(now, lane))
        actions = [lambda model, lane=lane, record=record, last=index == len(commands) - 1:
                   model.record(lane, record, no_wait=not last)
                   for index, (lane, record) in enumerate(commands)]
        if not try_commands(self.case, actions):
            self.rejected += 1
            return False
        for index, (lane, record) in enumerate(commands):
            self.case.record(lane, record, no_wait=index < len(commands) - 1)
        return True

    def timeout_jump(self, now, most=8):
        case = self.case
        model = case.model
        timeout = model.config["timeout"]
        candidates = []
        for stamp in sorted({entry.stamp for entry in model.entries.values()}):
            for extra in (0, 1, 3):
                target = (stamp + timeout + extra) % gct.NOW_MOD
                step = (target - now) % gct.NOW_MOD
                if 0 < step <= gct.HALF - 1 - timeout:
                    candidates.append(target)
        self.rng.shuffle(candidates)
        for target in candidates:
            record = self.spare.other(self.rng.choice(OTHER_TYPES), ts_of(target, self.rng))
            trial = copy.deepcopy(model)
            before = len(trial.notes)
            expired = trial.stats["timeout"][0]
            trial.record(1, record)
            trial.idle(trial.flush_cycles())
            expired = trial.stats["timeout"][0] - expired
            if (len(trial.notes) > before or not trial.alarms_ready() or not 0 < expired <= most
                    or any(entry.state != "live" for entry in trial.entries.values())):
                continue
            case.comment(f"timeouts: now jumps to {target}, and in the flush that follows the "
                         f"sweep closes {expired} of the entries")
            case.record(1, record)
            case.flush()
            case.alarms()
            case.no_alarm()
            case.stats(("timeout",))
            return target
        raise GenerationError(f"{case.name}: no unambiguous timeout jump from now {now}")


def random_case(name, seed, config, later_config, start_now, steps, build_keys, phases, jumps):
    case = Case(name, "random traffic over a small key space checked against the reference model")
    rng = random.Random(seed)
    keys = KeyFactory(seed + 1)
    sources = sorted(rng.sample(range(1024), 6))
    bad = sources[:2]
    conns, spare = build_keys(keys, sources, rng)
    traffic = Traffic(case, conns, rng, bad, spare)
    for address, value in config:
        case.write(address, value)
        case.read(address)
    now = start_now
    case.comment(f"{len(conns)} keys in groups on shared bucket pairs, {len(sources)} sources")
    for phase in range(phases):
        now = (now + rng.randint(*steps)) % gct.NOW_MOD
        for _ in range(rng.randint(10, 22)):
            traffic.step(now)
        if rng.random() < 0.5:
            traffic.burst(now)
        case.checkpoint()
        if phase == phases // 2:
            case.comment("configuration change in mid-run")
            for address, value in later_config:
                case.write(address, value)
                case.read(address)
        if phase % 4 == 3:
            case.stats(rng.sample(gct.STAT_NAMES, 4))
            touched = sorted(case.model.counters)
            if touched:
                case.counters(rng.choice(touched))
        if phase % 6 == 5:
            case.write(gct.STAT_ADDRESS[rng.choice(("unmatched", "other", "syn_refresh"))], 0)
        if phase in jumps:
            now = traffic.timeout_jump(now)
            case.comment("refresh what survived the jump, so that no entry turns stale between jumps")
            refreshed = set()
            for conn in traffic.conns:
                ident = (conn.i0, conn.fp)
                if case.model.entry_state(conn.key) == "live" and ident not in refreshed:
                    refreshed.add(ident)
                    record = conn.syn(ts_of(now, rng)) if rng.random() < 0.7 else conn.syn_reverse(ts_of(now, rng))
                    case.record(rng.randint(0, 1), record)
            case.checkpoint()
    case.checkpoint()
    case.read(gct.REG_STATUS)
    case.stats()
    for src in sorted(case.model.counters):
        case.counters(src)
    case.comment(f"{traffic.rejected} proposed records were left out because their outcome was not determined")
    case.end()
    return case


def keys_random_a(keys, sources, rng):
    conns = []
    conns += keys.group(7, sources, group=1)
    anchor = conns[0]
    conns += keys.group(6, sources, group=2)
    i0, _ = keys.pair()
    odd_pair = (i0, i0 ^ 1)
    keys.used_i1.add(odd_pair[1])
    conns += [keys.conn(odd_pair[0], odd_pair[1], rng.choice(sources), group=3, fold=0)]
    conns += [keys.conn(odd_pair[0], odd_pair[1], rng.choice(sources), group=3) for _ in range(4)]
    for _ in range(3):
        i1 = keys.free_bucket(keys.used_i1 | {anchor.i0})
        conns.append(keys.conn(anchor.i0, i1, rng.choice(sources)))
    conns += [keys.single(sources) for _ in range(14)]
    return conns, keys.single(sources)


def keys_random_b(keys, sources, rng):
    conns = []
    conns += keys.group(6, sources, group=1)
    anchor = conns[0]
    conns += keys.group(5, sources, group=2)
    for _ in range(2):
        i0 = keys.free_bucket(keys.used_i0 | {anchor.i1})
        conns.append(keys.conn(i0, anchor.i1, rng.choice(sources)))
    conns += [keys.single(sources) for _ in range(16)]
    original = keys.single(sources)
    init_low = keys.rng.randint(0, 1)
    alias_key = keys.solver.key(keys.rng, i0=original.i0, fp=original.fp,
                                src=rng.choice(sources), init_low=init_low)
    alias = Conn(alias_key, init_low)
    if (alias.i0, alias.fp) != (original.i0, original.fp) or alias.key == original.key:
        raise GenerationError("alias key does not share its entry")
    conns += [original, alias]
    while True:
        address = keys.rng.getrandbits(48)
        port = keys.rng.getrandbits(16)
        key = (address << 80) | (address << 32) | (port << 16) | port
        same = Conn(key, 1)
        if same.i0 not in keys.used_i0 and same.i1 not in keys.used_i1:
            keys.used_i0.add(same.i0)
            keys.used_i1.add(same.i1)
            break
    conns.append(same)
    return conns, keys.single(sources)


def case_random_a():
    config = [(gct.REG_TIMEOUT, 400), (gct.REG_EPOCH, 8), (gct.REG_FAIL_MIN, 3),
              (gct.REG_RATIO, 128), (gct.REG_REARM, 1)]
    later = [(gct.REG_RATIO, 96), (gct.REG_REARM, 2)]
    return random_case("random_a", 0xA0A1, config, later, 120, (1, 3), keys_random_a, 16, (5, 12))


def case_random_b():
    config = [(gct.REG_TIMEOUT, 1200), (gct.REG_EPOCH, 30), (gct.REG_FAIL_MIN, 2),
              (gct.REG_RATIO, 171), (gct.REG_REARM, 0)]
    later = [(gct.REG_FAIL_MIN, 5), (gct.REG_REARM, 1), (gct.REG_RATIO, 140)]
    return random_case("random_b", 0xB0B1, config, later, 3600, (40, 80), keys_random_b, 16, (6, 13))


# keys.hex

KEYS_LAYOUT = [
    "one key a line, 256 bits as 64 hex digits:",
    "  [127:0] ordered key K, [137:128] i0, [147:138] i1, [157:148] src of the initiator,",
    "  [167:160] group (0 for a key alone on its buckets), [168] init_low (1: the initiator",
    "  is the lower endpoint, so a SYN goes from K's first address and port to its second)",
    "groups 1 to 32 hold five keys on one bucket pair each, and group 33 holds thirteen.",
    "No two groups or single keys share a bucket.",
]


def write_keys(path):
    keys = KeyFactory(0x4B01)
    conns = []
    for group in range(1, 33):
        sources = [keys.rng.randrange(1024)]
        conns += keys.group(5, sources, group=group)
    conns += keys.group(13, [keys.rng.randrange(1024)], group=33)
    for _ in range(192):
        conns.append(keys.single([keys.rng.randrange(1024)]))
    lines = [
        "// Generated by model/gen_cases.py from the reference model; do not edit.",
        f"// Command: {COMMAND}",
        "// Keys for the workload run, " + f"{len(conns)} lines.",
    ]
    lines += [f"// {text}" for text in KEYS_LAYOUT]
    for conn in conns:
        word = (conn.key | (conn.i0 << 128) | (conn.i1 << 138) | (conn.src << 148)
                | (conn.group << 160) | (conn.init_low << 168))
        lines.append(hex_line(word))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(conns)


CASES = {
    "order": case_order,
    "overflow": case_overflow,
    "timeout": case_timeout,
    "counters": case_counters,
    "displace": case_displace,
    "chain": case_chain,
    "random_a": case_random_a,
    "random_b": case_random_b,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    names = args.names or list(CASES) + ["keys"]
    for name in names:
        if name == "keys":
            count = write_keys(os.path.join(args.out, "keys.hex"))
            print(f"keys: {count} keys")
            continue
        case = CASES[name]()
        path = os.path.join(args.out, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write(case.text())
        print(f"{name}: {case.commands} commands, {case.records} records, "
              f"about {case.cycles} clk cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

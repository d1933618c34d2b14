#!/usr/bin/env python3
"""Gemlik-CT reference model at the level of the interface document."""

import copy
import sys
from dataclasses import dataclass, field, fields, is_dataclass

# Record types
SYN = 0x0001
SYN_ACK = 0x0002
RST = 0x0003
ICMP = 0x0004
CLOSE_TYPES = (SYN_ACK, RST, ICMP)

# Sizes
CRC_POLY = 0x42F0E1EBA9EA3693
MASK64 = (1 << 64) - 1
MASK32 = 0xFFFFFFFF
NOW_MOD = 4096
HALF = 2048
STASH_SLOTS = 8
MAX_CHAIN = 8
ALARM_QUEUE = 4
BLOCK_ID = 0x47435401

# Quiet times, in clk cycles with both lane queues empty and no record issued.
# A pass has 2,048 visits and 8 stash checks of at most three frames each, and
# stash retries can take every other background turn. A flush waits for the
# pass in progress and one whole pass after it.
DRAIN_CYCLES = 300
SETTLE_CYCLES = 1000
PASS_CYCLES = (2048 + STASH_SLOTS) * 3 * 3
FLUSH_CYCLES = 40000
FLUSH_CYCLES_STASH = 80000

# Register map
REG_ID = 0x000
REG_STATUS = 0x004
REG_TIMEOUT = 0x010
REG_EPOCH = 0x014
REG_FAIL_MIN = 0x018
REG_RATIO = 0x01C
REG_REARM = 0x020
REG_CNT_SOURCE = 0x040
REG_CNT_SUCCESS = 0x044
REG_CNT_FAILURE = 0x048
STAT_BASE = 0x080
STAT_NAMES = (
    "events", "other", "syn_new", "syn_refresh", "success", "failure",
    "timeout", "unmatched", "overflow", "chain_stash", "bg_drops",
    "sweep_passes", "sweep_late", "sweep_skips", "alarms", "alarm_drops",
)
STAT_ADDRESS = {name: STAT_BASE + 4 * index for index, name in enumerate(STAT_NAMES)}
CONFIG_FIELDS = {
    REG_TIMEOUT: ("timeout", 0x7FF, 1000),
    REG_EPOCH: ("epoch", 0x7FF, 500),
    REG_FAIL_MIN: ("fail_min", MASK32, 16),
    REG_RATIO: ("ratio", 0xFF, 128),
    REG_REARM: ("rearm", 0x1F, 4),
}


# Hashes

def crc64(value, bits=128):
    crc = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 63) ^ (value >> position)) & 1
        crc = (crc << 1) & MASK64
        if feedback:
            crc ^= CRC_POLY
    return crc


def fold10(value):
    result = 0
    while value:
        result ^= value & 0x3FF
        value >>= 10
    return result


def alt(fp):
    return fold10(fp) or 1


def source_bucket(address):
    return fold10(address & ((1 << 48) - 1))


def normalize(src_addr, dst_addr, src_port, dst_port):
    sender = (src_addr << 16) | src_port
    receiver = (dst_addr << 16) | dst_port
    sender_low = int(sender <= receiver)
    low, high = (sender, receiver) if sender_low else (receiver, sender)
    key = ((low >> 16) << 80) | ((high >> 16) << 32) | ((low & 0xFFFF) << 16) | (high & 0xFFFF)
    return key, sender_low


@dataclass(frozen=True)
class Hashes:
    key: int
    sender_low: int
    i0: int
    i1: int
    fp: int
    src: int


def key_hashes(key):
    crc = crc64(key)
    i0 = crc & 0x3FF
    fp = (crc >> 10) & ((1 << 40) - 1)
    return i0, i0 ^ alt(fp), fp


@dataclass(frozen=True)
class Record:
    rtype: int
    src_addr: int
    dst_addr: int
    src_port: int
    dst_port: int
    ts: int

    def word(self):
        return ((self.rtype << 144) | (self.src_addr << 96) | (self.dst_addr << 48)
                | (self.src_port << 32) | (self.dst_port << 16) | self.ts)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 144) & 0xFFFF, (word >> 96) & ((1 << 48) - 1),
                   (word >> 48) & ((1 << 48) - 1), (word >> 32) & 0xFFFF,
                   (word >> 16) & 0xFFFF, word & 0xFFFF)

    def hashes(self):
        key, sender_low = normalize(self.src_addr, self.dst_addr, self.src_port, self.dst_port)
        i0, i1, fp = key_hashes(key)
        return Hashes(key, sender_low, i0, i1, fp, source_bucket(self.src_addr))


def age(now, stamp):
    value = (now - stamp) % NOW_MOD
    return 0 if value >= HALF else value


def ratio_passes(success, failure, fail_min, ratio):
    return (success != MASK32 and failure >= fail_min
            and 256 * failure >= ratio * (success + failure))


def alarm_due(failure, fail_min, rearm):
    return failure == MASK32 or (failure - fail_min) % (1 << rearm) == 0


def alarm_word(src, now, success, failure):
    return ((src << 54) | (now << 42) | (min(success, 0x1FFFFF) << 21)
            | min(failure, 0x1FFFFF))


# State

@dataclass
class Entry:
    i0: int
    i1: int
    fp: int
    init_low: int
    src: int
    stamp: int
    key: int
    # An entry is live (present and young), held (present and stale, but out of
    # reach of every check), stale (perhaps timed out already), doomed (a chain
    # step will time it out) or unsure (its presence or fields depend on timing).
    state: str = "live"
    in_bucket: bool = False
    # (way, bucket, slot) where the entry is known to sit, with slot None where only the
    # bucket is known, or None
    place: tuple = None
    stale_nows: set = field(default_factory=set)
    order_free: bool = False
    may_timeout: bool = False


@dataclass
class Count:
    success: int = 0
    failure: int = 0
    known: bool = True
    pending: int = 0
    mixed: bool = False
    failure_bound: int = 0


class Ambiguous(Exception):
    pass


class Model:
    def __init__(self):
        self.step = 0
        self.notes = []
        self.poisoned = False
        self.config = {name: reset for name, _, reset in CONFIG_FIELDS.values()}
        self.cnt_source = 0
        self.now = 0
        self.entries = {}
        self.counters = {}
        self.stats = {name: [0, 0] for name in STAT_NAMES}
        # the first pass starts when the clear pass ends, with now at 0, and nothing says when it ends
        for name in ("sweep_passes", "sweep_late"):
            self.stats[name] = [0, None]
        self.reset_pass = True
        self.alarms = []
        self.alarm_ready = True
        self.queue = []
        self.queue_count = 0
        self.tentative = []
        self.recent_sources = set()
        self.recent_alarm = False
        self.batch = []
        self.quiet = 0
        self.drained = True
        self.settled = True
        self.flushed = False
        self.risky = 0
        self.settle_max = 0
        self.touched = {}
        # chains worked out step by step since the last settle, the buckets their
        # operations touch and the now their age checks use
        self.exact_chains = 0
        self.exact_reach = set()
        self.exact_now = None
        self.pending_chains = []
        self.stretch = 0
        # possible starts of the latest pass, each with the EPOCH values it may have latched
        self.sweep_starts = {(0, -1): {self.config["epoch"]}, (0, 0): {self.config["epoch"]}}
        self.sweep_idle = False
        self.clean_pass = False
        self.records_issued = 0

    # Notes

    def _note(self, text):
        self.notes.append(f"command {self.step}: {text}")

    def _poison(self, text):
        self._note(text)
        self.poisoned = True

    # Statistics

    def _bump(self, name, lo=1, hi=1):
        interval = self.stats[name]
        interval[0] = min(interval[0] + lo, MASK32)
        if interval[1] is not None:
            interval[1] = min(interval[1] + hi, MASK32)

    def _widen(self, name):
        self.stats[name][1] = None

    def stat(self, name):
        lo, hi = self.stats[name]
        if not self._settled_enough() or lo != hi:
            return None
        return lo

    # Timing

    def _is_stale(self, stamp):
        timeout = self.config["timeout"]
        return timeout != 0 and age(self.now, stamp) >= timeout

    # The next pass may be paced by the EPOCH latched at the previous start or by the current one.
    def _certain_start(self, value, epochs):
        distance = (self.now - value) % NOW_MOD
        return max(epochs | {self.config["epoch"]}) <= distance < HALF and distance > 0

    def _possible_start(self, value, epochs):
        distance = (self.now - value) % NOW_MOD
        return distance >= min(epochs | {self.config["epoch"]})

    def _add_start(self):
        epochs = self.sweep_starts.setdefault((self.now, self.stretch), set())
        epochs.add(self.config["epoch"])

    def _set_now(self, value):
        if value == self.now:
            return
        step = (value - self.now) % NOW_MOD
        timeout = self.config["timeout"]
        if step < HALF and step > HALF - 1 - timeout:
            self._note(f"now steps forward by {step}, more than 2047 - TIMEOUT")
        if self.tentative:
            self._note("now changes before the alarm check of an earlier outcome is certain to be done")
            for record in self.tentative:
                record[1] = None
            self.tentative = []
        self.now = value
        self.stretch += 1
        if self.sweep_idle:
            previous = [(start, epochs) for (start, _), epochs in self.sweep_starts.items()]
            if all(self._certain_start(start, epochs) for start, epochs in previous):
                self.sweep_idle = False
                self.clean_pass = True
                self._add_start()
                self._bump("sweep_passes", 0, 1)
            elif any(self._possible_start(start, epochs) for start, epochs in previous):
                self.sweep_idle = False
                self.clean_pass = False
                self._add_start()
                self._sweep_unknown()
        else:
            self.clean_pass = False
            self._add_start()
            self._sweep_unknown()

    def _sweep_unknown(self):
        for name in ("sweep_passes", "sweep_late", "sweep_skips", "bg_drops"):
            self._widen(name)

    def _activity(self):
        self.quiet = 0
        self.drained = False
        self.settled = False
        self.flushed = False

    # Components of the bucket graph

    def _components(self, entries):
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for entry in entries:
            a = find((0, entry.i0))
            b = find((1, entry.i1))
            if a != b:
                parent[a] = b
        groups = {}
        for entry in entries:
            root = find((0, entry.i0))
            members, buckets = groups.setdefault(root, ([], set()))
            members.append(entry)
            buckets.update(((0, entry.i0), (1, entry.i1)))
        return [groups[root] for root in sorted(groups)]

    def _component_of(self, i0, i1, entries):
        for members, buckets in self._components(entries):
            if (0, i0) in buckets or (1, i1) in buckets:
                yield members, buckets

    def _stash_upper(self):
        return min(self.settle_max + self.risky, len(self.entries), STASH_SLOTS)

    def stash_count(self):
        if self.poisoned or not self.settled:
            return None
        total = 0
        for members, buckets in self._components(list(self.entries.values())):
            if any(entry.state not in ("live", "held") for entry in members):
                return None
            if all(entry.place is not None for entry in members):
                continue
            if len(members) > 4:
                if len(buckets) != 2:
                    return None
                total += len(members) - 4
        return total

    def flush_cycles(self):
        return FLUSH_CYCLES_STASH if self._stash_upper() > 0 else FLUSH_CYCLES

    # Capacity

    def capacity(self, i0, i1):
        if self.poisoned:
            return "unsure", True
        possible = list(self.entries.values())
        users = [entry for entry in possible if entry.i0 == i0 or entry.i1 == i1]
        if len(users) < 4:
            return "room", False
        if min(self.settle_max + self.risky, len(possible) - 4) < STASH_SLOTS:
            return "room", True
        certain = [entry for entry in possible if entry.state in ("live", "held")]
        components = self._components(certain)
        stash_min = sum(max(0, len(members) - 2 * len(buckets)) for members, buckets in components)
        if stash_min >= STASH_SLOTS:
            full = set()
            for members, buckets in components:
                if len(members) >= 2 * len(buckets):
                    full.update(buckets)
            if (0, i0) in full and (1, i1) in full:
                return "drop", True
        return "unsure", True

    # Staleness

    def _component_in_bucket(self, entry):
        for members, _ in self._component_of(entry.i0, entry.i1, list(self.entries.values())):
            if not all(member.in_bucket for member in members):
                return False
        return True

    def _make_stale(self, entry):
        entry.state = "stale"
        entry.order_free = self.recent_alarm
        count = self._count(entry.src)
        if entry.src in self.recent_sources:
            count.mixed = True
        count.pending += 1
        self._bump("timeout", 0, 1)

    def _update_staleness(self):
        for entry in self.entries.values():
            stale = self._is_stale(entry.stamp)
            if entry.state == "live" and stale:
                entry.stale_nows = {self.now}
                if self.sweep_idle and self._component_in_bucket(entry):
                    entry.state = "held"
                else:
                    self._make_stale(entry)
            elif entry.state == "held":
                if not stale:
                    entry.state = "live"
                    entry.stale_nows = set()
                elif not self.sweep_idle or not self._component_in_bucket(entry):
                    entry.stale_nows.add(self.now)
                    self._make_stale(entry)
                else:
                    entry.stale_nows.add(self.now)
            elif entry.state in ("stale", "doomed"):
                entry.stale_nows.add(self.now)
            elif entry.state == "unsure" and stale and not entry.may_timeout:
                entry.may_timeout = True
                self._bump("timeout", 0, 1)
                count = self._count(entry.src)
                count.known = False
                count.failure_bound = min(count.failure_bound + 1, MASK32)

    # Counters and alarms

    def _count(self, src):
        return self.counters.setdefault(src, Count())

    def _could_alarm(self, count):
        if min(count.failure_bound + count.pending, MASK32) < self.config["fail_min"]:
            return False
        if not count.known:
            return True
        for extra in range(count.pending + 1):
            failure = min(count.failure + extra, MASK32)
            if ratio_passes(count.success, failure, self.config["fail_min"], self.config["ratio"]):
                return True
        return False

    def _apply(self, src, kind, now, tentative):
        count = self._count(src)
        if kind == "success":
            count.success = min(count.success + 1, MASK32)
            return None
        count.failure = min(count.failure + 1, MASK32)
        count.failure_bound = min(count.failure_bound + 1, MASK32)
        if not count.known or count.mixed:
            if self._could_alarm(count):
                return "unknown"
            return None
        if not ratio_passes(count.success, count.failure, self.config["fail_min"], self.config["ratio"]):
            return None
        if not alarm_due(count.failure, self.config["fail_min"], self.config["rearm"]):
            return None
        record = [src, now, count.success, count.failure]
        if tentative:
            self.tentative.append(record)
        return record

    def _event_outcome(self, entry, kind):
        count = self._count(entry.src)
        if count.pending:
            count.mixed = True
        self.recent_sources.add(entry.src)
        self._bump(kind)
        record = self._apply(entry.src, kind, self.now, True)
        if record == "unknown":
            self._note(f"alarm check of source {entry.src} depends on the order of pending timeouts")
            self._deliver({"kind": "unknown"})
        elif record is not None:
            self.recent_alarm = True
            for pending in self.entries.values():
                if pending.state in ("stale", "doomed"):
                    pending.order_free = True
            self._deliver({"kind": "set", "records": [record]})

    def _resolve_timeouts(self, entries):
        records = []
        unknown = False
        for src in sorted({entry.src for entry in entries}):
            own = [entry for entry in entries if entry.src == src]
            nows = set()
            for entry in own:
                nows |= entry.stale_nows
            now = next(iter(nows)) if len(nows) == 1 else None
            order_free = any(entry.order_free for entry in own)
            for entry in own:
                del self.entries[(entry.i0, entry.fp)]
                count = self._count(src)
                if entry.state == "held":
                    count.pending += 1
                    self._bump("timeout", 0, 1)
                self._bump("timeout", 1, 0)
                count.pending -= 1
                record = self._apply(src, "failure", now, False)
                if record == "unknown" or (record is not None and (now is None or order_free)):
                    unknown = True
                elif record is not None:
                    records.append(record)
            count = self._count(src)
            if count.pending == 0:
                count.mixed = False
        if unknown:
            self._note("alarms from timeouts are not determined (order or now at the check)")
            self._deliver({"kind": "unknown"})
        elif records:
            self._deliver({"kind": "set", "records": records})

    def _deliver(self, item):
        if item["kind"] == "unknown":
            self._widen("alarms")
            if not self.alarm_ready:
                self._widen("alarm_drops")
                self.queue_count = None
                self.queue.append(item)
            else:
                self.alarms.append(item)
            return
        total = len(item["records"])
        if self.alarm_ready:
            self._bump("alarms", total, total)
            self.alarms.append(item)
            return
        if self.queue_count is None:
            self._widen("alarms")
            self._widen("alarm_drops")
            self.queue.append({"kind": "unknown"})
            return
        space = ALARM_QUEUE - self.queue_count
        kept = min(space, total)
        self._bump("alarms", kept, kept)
        self._bump("alarm_drops", total - kept, total - kept)
        self.queue_count += kept
        sources = {record[0] for record in item["records"]}
        if kept == total or len(sources) == 1:
            if kept:
                self.queue.append({"kind": "set", "records": item["records"][:kept]})
        else:
            self._note("alarms dropped on a full queue depend on the order of timeouts")
            self.queue.append({"kind": "unknown"})

    def alarms_ready(self):
        for item in self.alarms:
            if item["kind"] == "unknown":
                return False
            if len({record[0] for record in item["records"]}) > 1:
                return False
            if any(record[1] is None for record in item["records"]):
                return False
        return not self.poisoned

    def take_alarms(self):
        if not self.alarms_ready():
            raise Ambiguous("alarm order or content is not determined")
        words = [alarm_word(*record) for item in self.alarms for record in item["records"]]
        self.alarms = []
        return words

    # Events

    def _touch(self, hashes):
        for bucket in ((0, hashes.i0), (1, hashes.i1)):
            self.touched[bucket] = self.touched.get(bucket, 0) + 1

    def _issue(self, record):
        self._activity()
        self.reset_pass = False
        self.records_issued += 1
        hashes = record.hashes()
        if self.exact_chains and ((record.ts >> 4) != self.exact_now
                                  or {(0, hashes.i0), (1, hashes.i1)} & self.exact_reach):
            self._disturb_exact()
        self._set_now(record.ts >> 4)
        self._bump("events")
        self._touch(hashes)
        if not self.sweep_idle:
            self._widen("sweep_skips")
            self._widen("bg_drops")
        if self.risky > self.exact_chains or min(self.settle_max, len(self.entries)) > 0:
            self._widen("bg_drops")
        self._update_staleness()
        if record.rtype not in (SYN,) + CLOSE_TYPES:
            self._bump("other")
            return
        entry = self.entries.get((hashes.i0, hashes.fp))
        if record.rtype == SYN:
            self._syn(hashes, entry)
        else:
            self._close(record.rtype, hashes, entry)

    def _syn(self, hashes, entry):
        if entry is None:
            self._insert(hashes)
            return
        if entry.state in ("live", "held"):
            entry.stamp = self.now
            entry.state = "live"
            entry.stale_nows = set()
            self._bump("syn_refresh")
            return
        self._note(f"SYN for an entry in state {entry.state}: refresh or a new insert depends on timing")
        self._bump("syn_refresh", 0, 1)
        self._bump("syn_new", 0, 1)
        self._bump("overflow", 0, 1)
        self._forget(entry)
        entry.state = "unsure"
        entry.stamp = self.now
        self._count(hashes.src).known = False

    def _forget(self, entry):
        entry.place = None
        count = self._count(entry.src)
        if entry.state in ("stale", "doomed"):
            count.pending -= 1
        count.known = False
        count.mixed = False
        count.failure_bound = min(count.failure_bound + 1, MASK32)

    def _close(self, rtype, hashes, entry):
        if entry is None:
            self._bump("unmatched")
            return
        if entry.state == "unsure":
            self._note("close of an entry whose presence depends on timing")
            self._bump("unmatched", 0, 1)
            self._bump("success" if rtype == SYN_ACK else "failure", 0, 1)
            self._forget(entry)
            return
        if rtype == ICMP:
            right = hashes.sender_low == entry.init_low
        else:
            right = hashes.sender_low != entry.init_low
        if not right:
            self._bump("unmatched")
            return
        kind = "success" if rtype == SYN_ACK else "failure"
        if entry.state in ("live", "held"):
            del self.entries[(entry.i0, entry.fp)]
            self._event_outcome(entry, kind)
            return
        self._note(f"close against a possible timeout of an entry in state {entry.state}")
        self._bump(kind, 0, 1)
        self._bump("unmatched", 0, 1)
        self._forget(entry)
        del self.entries[(entry.i0, entry.fp)]
        self.recent_sources.add(entry.src)

    def _insert(self, hashes):
        verdict, risky = self.capacity(hashes.i0, hashes.i1)
        if verdict == "drop":
            self._bump("overflow")
            return
        entry = Entry(hashes.i0, hashes.i1, hashes.fp, hashes.sender_low, hashes.src,
                      self.now, hashes.key)
        if verdict == "unsure":
            self._note(f"SYN to buckets ({hashes.i0}, {hashes.i1}) may or may not find room")
            self._bump("syn_new", 0, 1)
            self._bump("overflow", 0, 1)
            entry.state = "unsure"
            self._forget(entry)
            self._risky_unknown(hashes)
            self.entries[(hashes.i0, hashes.fp)] = entry
            return
        self._bump("syn_new")
        place = self._free_place(hashes.i0, hashes.i1)
        if place not in (None, "full"):
            entry.place = place
            entry.in_bucket = True
        elif place == "full" and self._exact_chain(hashes, entry):
            pass
        elif risky:
            self._risky_insert(hashes, entry)
        else:
            entry.in_bucket = True
        self.entries[(hashes.i0, hashes.fp)] = entry

    # Placement, known while every entry that may use a bucket was put there by a known step

    def _occupants(self, way, bucket):
        slots = {}
        for entry in self.entries.values():
            if (entry.i1 if way else entry.i0) != bucket:
                continue
            if entry.place is None or entry.place[2] is None or entry.state not in ("live", "held"):
                return None
            if entry.place[:2] == (way, bucket):
                slots[entry.place[2]] = entry
        return slots

    def _free_place(self, i0, i1):
        for way, bucket in ((0, i0), (1, i1)):
            slots = self._occupants(way, bucket)
            if slots is None:
                return None
            for slot in (0, 1):
                if slot not in slots:
                    return (way, bucket, slot)
        return "full"

    def _lifted_stale(self, entry):
        return self._is_stale(entry.stamp)

    # A record that may cancel a step or change the age it checks leaves the chain open
    def _disturb_exact(self):
        self._bump("chain_stash", 0, self.exact_chains)
        self._widen("bg_drops")
        for members, buckets in self._components(list(self.entries.values())):
            if not buckets & self.exact_reach:
                continue
            for member in members:
                member.in_bucket = False
                member.place = None
                if member.state == "held":
                    self._make_stale(member)
                elif member.state == "doomed":
                    member.state = "stale"
        self.exact_chains = 0
        self.exact_reach = set()
        self.exact_now = None

    def _exact_chain(self, hashes, entry):
        """Works out a chain whose every step is fixed by known places, and applies it."""
        if (self.risky or self.settle_max or self.poisoned
                or not (self.sweep_idle or self.config["timeout"] == 0)):
            return False
        order = [(0, hashes.i0, 0), (0, hashes.i0, 1), (1, hashes.i1, 0), (1, hashes.i1, 1)]
        residents = {}
        for way, bucket in ((0, hashes.i0), (1, hashes.i1)):
            for slot, member in self._occupants(way, bucket).items():
                residents[(way, bucket, slot)] = member
        ages = [age(self.now, residents[place].stamp) for place in order]
        victim_place = order[ages.index(max(ages))]
        places = {member.key: member.place for member in self.entries.values() if member.place}
        by_place = {place: key for key, place in places.items()}
        moving = residents[victim_place]
        del places[moving.key]
        places[entry.key] = victim_place
        by_place[victim_place] = entry.key
        keyed = {member.key: member for member in self.entries.values()}
        keyed[entry.key] = entry
        doomed = []
        reach = set()
        where = victim_place
        for _ in range(MAX_CHAIN):
            reach |= {(0, moving.i0), (1, moving.i1)}
            if self._is_stale(moving.stamp):
                doomed.append(moving)
                break
            way = 1 - where[0]
            bucket = moving.i1 if way else moving.i0
            slots = self._occupants(way, bucket)
            if slots is None:
                return False
            filled = {slot: keyed[by_place[(way, bucket, slot)]]
                      for slot in (0, 1) if (way, bucket, slot) in by_place}
            if len(filled) < 2:
                # the slot taken in an empty bucket is not fixed, so that place stays unknown
                if filled:
                    slot = 1 - next(iter(filled))
                    places[moving.key] = (way, bucket, slot)
                    by_place[(way, bucket, slot)] = moving.key
                else:
                    places[moving.key] = (way, bucket, None)
                moving = None
                break
            slot = 1 if age(self.now, filled[1].stamp) > age(self.now, filled[0].stamp) else 0
            lifted = filled[slot]
            places[moving.key] = (way, bucket, slot)
            by_place[(way, bucket, slot)] = moving.key
            if self._lifted_stale(lifted):
                del places[lifted.key]
                doomed.append(lifted)
                moving = None
                break
            moving = lifted
            where = (way, bucket, slot)
        else:
            return False
        for member in self.entries.values():
            if member.place is not None:
                member.place = places.get(member.key)
            if member.key in places:
                member.in_bucket = True
        entry.place = places[entry.key]
        entry.in_bucket = True
        for victim in doomed:
            victim.place = None
            victim.state = "doomed"
            victim.stale_nows = {self.now}
            count = self._count(victim.src)
            count.pending += 1
            if victim.src in self.recent_sources:
                count.mixed = True
            victim.order_free = self.recent_alarm
            self._bump("timeout", 0, 1)
        self.risky += 1
        self.exact_chains += 1
        self.exact_reach |= reach
        self.exact_now = self.now
        return True

    def _risky_unknown(self, hashes):
        self.risky += 1
        self._bump("chain_stash", 0, 1)
        self._widen("bg_drops")
        for members, _ in self._component_of(hashes.i0, hashes.i1, list(self.entries.values())):
            for member in members:
                member.in_bucket = False
                member.place = None
                if member.state == "held":
                    self._make_stale(member)

    def _risky_insert(self, hashes, entry):
        members = []
        for group, _ in self._component_of(hashes.i0, hashes.i1, list(self.entries.values())):
            members.extend(group)
        pair_group = all(member.i0 == hashes.i0 and member.i1 == hashes.i1 for member in members)
        calm = (pair_group and self.risky == 0 and len(members) >= 4
                and all(member.state in ("live", "held") for member in members)
                and self.touched.get((0, hashes.i0)) == 1
                and self.touched.get((1, hashes.i1)) == 1
                and self._stash_upper() < STASH_SLOTS)
        if calm and len(members) == 4:
            oldest = max(age(self.now, member.stamp) for member in members)
            tied = [member for member in members if age(self.now, member.stamp) == oldest]
            if len(tied) == 1 and tied[0].state == "held":
                # the first chain step finds the victim stale and ends the chain
                victim = tied[0]
                victim.state = "doomed"
                victim.stale_nows = {self.now}
                count = self._count(victim.src)
                count.pending += 1
                if victim.src in self.recent_sources:
                    count.mixed = True
                victim.order_free = self.recent_alarm
                self._bump("timeout", 0, 1)
                self.risky += 1
                self._widen("bg_drops")
                entry.in_bucket = True
                entry.place, victim.place = victim.place, None
                return
        if calm and all(member.state == "live" for member in members):
            self.risky += 1
            self._widen("bg_drops")
            self.pending_chains.append((hashes.i0, hashes.i1))
            self._bump("chain_stash", 0, 1)
            for member in members:
                member.in_bucket = False
                member.place = None
            return
        self._risky_unknown(hashes)

    # Quiet periods

    def _drain(self):
        self.drained = True
        self.tentative = []
        self.recent_sources = set()
        self.recent_alarm = False

    def _settle(self):
        self.settled = True
        doomed = [entry for entry in self.entries.values() if entry.state == "doomed"]
        if doomed:
            self._resolve_timeouts(doomed)
        for i0, i1 in self.pending_chains:
            group = [entry for entry in self.entries.values() if entry.i0 == i0 and entry.i1 == i1]
            if (self.touched.get((0, i0)) == 1 and self.touched.get((1, i1)) == 1
                    and all(entry.state == "live" for entry in group)):
                self._bump("chain_stash", 1, 0)
        self.pending_chains = []
        self.touched = {}
        self.risky = 0
        self.exact_chains = 0
        self.exact_reach = set()
        self.exact_now = None
        components = self._components(list(self.entries.values()))
        self.settle_max = sum(min(sum(member.place is None for member in members), max(0, len(members) - 4))
                              for members, _ in components)
        for members, _ in components:
            for member in members:
                member.in_bucket = len(members) <= 4 or member.place is not None

    def _flush(self):
        self.flushed = True
        if self.sweep_idle:
            return
        if self.reset_pass:
            # With no record, EPOCH write or sweep statistic write since reset, the first pass has ended
            # at now 0 on time, and no second pass can start until now moves by EPOCH.
            self.reset_pass = False
            for name, extra in (("sweep_passes", 1), ("sweep_late", 0)):
                low = min(self.stats[name][0] + extra, MASK32)
                self.stats[name] = [low, low]
            self.sweep_starts = {(self.now, self.stretch): {self.config["epoch"]}}
            self.clean_pass = False
            self.sweep_idle = True
            return
        previous = [(start, epochs) for (start, stretch), epochs in self.sweep_starts.items()
                    if stretch != self.stretch]
        certain = bool(previous) and all(self._certain_start(start, epochs)
                                         for start, epochs in previous)
        if certain:
            closing = [entry for entry in self.entries.values()
                       if entry.state in ("stale", "held") and self._is_stale(entry.stamp)]
            for entry in [entry for entry in self.entries.values()
                          if entry.state == "unsure" and self._is_stale(entry.stamp)]:
                self._forget(entry)
                del self.entries[(entry.i0, entry.fp)]
            if closing:
                self._resolve_timeouts(closing)
            self.sweep_starts = {(self.now, self.stretch): {self.config["epoch"]}}
            self._bump("sweep_passes", 1, 0)
            if not self.clean_pass:
                self._widen("sweep_passes")
                self._widen("sweep_late")
        else:
            self._add_start()
        self.clean_pass = False
        self.sweep_idle = True

    def _quiet(self, cycles):
        self.quiet += cycles
        if self.quiet >= DRAIN_CYCLES and not self.drained:
            self._drain()
        if self.quiet >= SETTLE_CYCLES and not self.settled:
            self._settle()
        if self.quiet >= self.flush_cycles() and not self.flushed:
            self._flush()

    # Batches of records whose cross-lane order is free

    def _signature(self, skip=("notes", "step", "batch"), blind=()):
        def canon(value):
            if is_dataclass(value):
                return tuple(canon(getattr(value, item.name)) for item in fields(value)
                             if item.name not in blind)
            if isinstance(value, dict):
                return tuple(sorted((canon(key), canon(item)) for key, item in value.items()))
            if isinstance(value, (set, frozenset)):
                return tuple(sorted((canon(item) for item in value), key=repr))
            if isinstance(value, (list, tuple)):
                return tuple(canon(item) for item in value)
            return value
        return tuple((name, canon(value)) for name, value in sorted(vars(self).items())
                     if name not in skip)

    def _barrier(self):
        batch = self.batch
        self.batch = []
        if not batch:
            return
        lanes = [[record for lane, record in batch if lane == 0],
                 [record for lane, record in batch if lane == 1]]
        if not lanes[0] or not lanes[1]:
            for record in lanes[0] or lanes[1]:
                self._issue(record)
            return
        cells = {(0, 0): [self]}
        limit = 16
        for total in range(1, len(lanes[0]) + len(lanes[1]) + 1):
            for first in range(max(0, total - len(lanes[1])), min(total, len(lanes[0])) + 1):
                second = total - first
                reached = {}
                sources = []
                if first > 0:
                    sources += [(model, lanes[0][first - 1]) for model in cells[(first - 1, second)]]
                if second > 0:
                    sources += [(model, lanes[1][second - 1]) for model in cells[(first, second - 1)]]
                for model, record in sources:
                    branch = copy.deepcopy(model)
                    branch._issue(record)
                    reached.setdefault(branch._signature(), branch)
                if len(reached) > limit:
                    self._poison("too many outcomes for the free order of a two-lane batch")
                    for record in lanes[0] + lanes[1]:
                        self._issue(record)
                    return
                cells[(first, second)] = self._merge_places(list(reached.values()))
        finals = cells[(len(lanes[0]), len(lanes[1]))]
        notes = list(self.notes)
        for branch in finals:
            for text in branch.notes[len(self.notes):]:
                if text not in notes:
                    notes.append(text)
        result = finals[0] if len(finals) == 1 else self._join(finals)
        self.__dict__.update(copy.deepcopy(result.__dict__))
        self.notes = notes
        if len(finals) > 1:
            self._note("the outcome depends on the order of records taken in the same cycle on both lanes")

    # Orders that differ only in where entries sit leave those places unknown
    @staticmethod
    def _merge_places(branches):
        groups = {}
        for branch in branches:
            groups.setdefault(branch._signature(blind=("place", "in_bucket")), []).append(branch)
        merged = []
        for group in groups.values():
            base = group[0]
            for ident, entry in base.entries.items():
                versions = [other.entries[ident] for other in group]
                if any(version.place != entry.place for version in versions):
                    entry.place = None
                entry.in_bucket = all(version.in_bucket for version in versions)
            merged.append(base)
        return merged

    def _join(self, branches):
        base = copy.deepcopy(branches[0])
        signatures = [dict(branch._signature()) for branch in branches]
        for name in signatures[0]:
            if all(signature[name] == signatures[0][name] for signature in signatures):
                continue
            values = [getattr(branch, name) for branch in branches]
            if name == "stats":
                for stat in STAT_NAMES:
                    lows = [value[stat][0] for value in values]
                    highs = [value[stat][1] for value in values]
                    base.stats[stat] = [min(lows), None if None in highs else max(highs)]
            elif name == "counters":
                for src in set().union(*values):
                    counts = [value.get(src, Count()) for value in values]
                    if any(count != counts[0] for count in counts):
                        merged = base._count(src)
                        merged.known = False
                        merged.pending = max(count.pending for count in counts)
                        merged.failure_bound = max(count.failure_bound for count in counts)
            elif name == "entries":
                for ident in set().union(*values):
                    versions = [value.get(ident) for value in values]
                    if any(version != versions[0] for version in versions):
                        present = next(version for version in versions if version is not None)
                        entry = copy.deepcopy(present)
                        entry.state = "unsure"
                        base.entries[ident] = entry
                        base._count(entry.src).known = False
            elif name == "alarms":
                common = 0
                while all(len(value) > common and value[common] == values[0][common] for value in values):
                    common += 1
                base.alarms = copy.deepcopy(values[0][:common]) + [{"kind": "unknown"}]
            elif name == "queue":
                base.queue = [{"kind": "unknown"}]
                base.queue_count = None
            elif name in ("queue_count",):
                base.queue_count = None
            elif name == "risky":
                base.risky = max(values)
            elif name in ("recent_sources",):
                base.recent_sources = set().union(*values)
            elif name == "recent_alarm":
                base.recent_alarm = any(values)
            elif name == "tentative":
                base.tentative = [record for value in values for record in value]
                for record in base.tentative:
                    record[1] = None
            elif name == "pending_chains":
                base.pending_chains = []
            elif name == "exact_reach":
                base.exact_reach = set().union(*values)
            else:
                base.poisoned = True
        return base

    # Commands

    def record(self, lane, record, no_wait=False):
        self.step += 1
        if isinstance(record, int):
            record = Record.from_word(record)
        self.batch.append((lane, record))
        if not no_wait:
            self._barrier()

    def sync(self):
        self.step += 1
        self._barrier()

    def idle(self, cycles):
        self.step += 1
        if self.batch:
            flowing = 3 * len(self.batch) + 100
            if cycles < flowing:
                return
            self._barrier()
            cycles -= flowing
        self._quiet(cycles)

    def set_alarm_ready(self, level):
        self.step += 1
        if not self.drained or self.batch:
            self._note("alarm_ready changes while alarms may be in flight")
            self.queue_count = None
        self.alarm_ready = bool(level)
        if self.alarm_ready:
            self.alarms.extend(self.queue)
            self.queue = []
            self.queue_count = 0

    def _settled_enough(self):
        return self.drained and not self.batch and not self.poisoned

    def apb_write(self, address, data):
        self.step += 1
        address &= 0xFFC
        data &= MASK32
        quiet = self._settled_enough()
        if address in (REG_ID, REG_STATUS):
            return False
        if address in CONFIG_FIELDS:
            name, mask, _ = CONFIG_FIELDS[address]
            if not quiet:
                self._note(f"{name.upper()} written while outcomes may be in flight")
            self.config[name] = data & mask
            if name == "timeout":
                self._update_staleness()
            if name == "epoch":
                self.reset_pass = False
                if self.sweep_idle and any(self._possible_start(start, epochs)
                                           for (start, _), epochs in self.sweep_starts.items()):
                    self.sweep_idle = False
                    self._add_start()
                    self._sweep_unknown()
                    self._update_staleness()
            return False
        if address == REG_CNT_SOURCE:
            self.cnt_source = data & 0x3FF
            return False
        if address in (REG_CNT_SUCCESS, REG_CNT_FAILURE):
            count = self._count(self.cnt_source)
            if address == REG_CNT_SUCCESS:
                count.success = data
            else:
                count.failure = data
                count.failure_bound = data
            if count.pending or (not quiet and self.cnt_source in self.recent_sources) or self.batch:
                self._note(f"counter write to source {self.cnt_source} races with its outcomes")
                count.known = False
                count.failure_bound = MASK32
            else:
                count.known = True
                count.mixed = False
            return False
        if STAT_BASE <= address < STAT_BASE + 4 * len(STAT_NAMES):
            name = STAT_NAMES[(address - STAT_BASE) // 4]
            hi = self.stats[name][1]
            if name in ("sweep_passes", "sweep_late"):
                self.reset_pass = False
            if quiet:
                self.stats[name] = [0, 0]
                if name in ("sweep_passes", "sweep_late") and not self.sweep_idle:
                    self.stats[name] = [0, None]
            else:
                self.stats[name] = [0, hi]
            return False
        return True

    def apb_read(self, address):
        self.step += 1
        address &= 0xFFC
        quiet = self._settled_enough()
        if address == REG_ID:
            return BLOCK_ID, False
        if address == REG_STATUS:
            stash = self.stash_count() if quiet else None
            if stash is None:
                return None, False
            return 1 | (stash << 8), False
        if address in CONFIG_FIELDS:
            return self.config[CONFIG_FIELDS[address][0]], False
        if address == REG_CNT_SOURCE:
            return self.cnt_source, False
        if address in (REG_CNT_SUCCESS, REG_CNT_FAILURE):
            return self.counter(self.cnt_source, address == REG_CNT_SUCCESS), False
        if STAT_BASE <= address < STAT_BASE + 4 * len(STAT_NAMES):
            return self.stat(STAT_NAMES[(address - STAT_BASE) // 4]), False
        return None, True

    def counter(self, src, success):
        count = self.counters.get(src, Count())
        if self.poisoned or not count.known or count.pending or self.batch:
            return None
        if not self.drained and src in self.recent_sources:
            return None
        return count.success if success else count.failure

    def entry_state(self, key):
        i0, _, fp = key_hashes(key)
        entry = self.entries.get((i0, fp))
        return None if entry is None else entry.state


# Case files

OP_RECORD = 0x01
OP_IDLE = 0x02
OP_APB_WRITE = 0x03
OP_APB_READ = 0x04
OP_ALARM = 0x05
OP_NO_ALARM = 0x06
OP_ALARM_READY = 0x07
OP_SYNC = 0x09
OP_END = 0xFF


def read_case(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 64:
                raise ValueError(f"{path}:{number}: expected 64 hex digits")
            words.append(int(text, 16))
    return words


def replay(words):
    """Run a case through a fresh model and return the list of mismatches."""
    model = Model()
    expected_alarms = []
    problems = []
    ended = False
    for index, word in enumerate(words):
        opcode = word >> 248
        if opcode == OP_RECORD:
            model.record((word >> 240) & 1, word & ((1 << 160) - 1), bool((word >> 244) & 1))
        elif opcode == OP_IDLE:
            model.idle(word & MASK32)
        elif opcode == OP_SYNC:
            model.sync()
        elif opcode == OP_APB_WRITE:
            error = model.apb_write((word >> 32) & 0xFFF, word & MASK32)
            if error != bool((word >> 47) & 1):
                problems.append(f"command {index}: write error flag {error}")
        elif opcode == OP_APB_READ:
            value, error = model.apb_read((word >> 32) & 0xFFF)
            if error != bool((word >> 47) & 1):
                problems.append(f"command {index}: read error flag {error}")
            if not (word >> 46) & 1 and not error and value != word & MASK32:
                problems.append(f"command {index}: read of 0x{(word >> 32) & 0xFFF:03x} "
                                f"expects 0x{word & MASK32:08x}, model gives {value}")
        elif opcode == OP_ALARM:
            if not expected_alarms:
                model.step += 1
                try:
                    expected_alarms = model.take_alarms()
                except Ambiguous as error:
                    problems.append(f"command {index}: {error}")
            if not expected_alarms or expected_alarms[0] != word & MASK64:
                problems.append(f"command {index}: alarm 0x{word & MASK64:016x} not predicted")
            else:
                expected_alarms.pop(0)
        elif opcode == OP_NO_ALARM:
            model.step += 1
            if expected_alarms:
                problems.append(f"command {index}: predicted alarms left unmatched")
            try:
                if model.take_alarms():
                    problems.append(f"command {index}: model predicts alarms not in the case")
            except Ambiguous as error:
                problems.append(f"command {index}: {error}")
        elif opcode == OP_ALARM_READY:
            model.set_alarm_ready(word & 1)
        elif opcode == OP_END:
            ended = True
            break
        else:
            problems.append(f"command {index}: unknown opcode 0x{opcode:02x}")
    if not ended:
        problems.append("case has no END")
    return problems, model


def main(argv):
    status = 0
    for path in argv[1:]:
        problems, model = replay(read_case(path))
        for text in problems:
            print(f"{path}: {text}")
        print(f"{path}: {len(problems)} mismatches, {len(model.notes)} ambiguity notes")
        status |= bool(problems)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))

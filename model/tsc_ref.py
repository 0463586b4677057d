#!/usr/bin/env python3
"""Kasese-TSC reference model"""

import argparse
import collections
import sys

LAYERS = 256
COUNT_MAX = 255
TRACKER_ENTRIES = 32
SETS = 256
WAYS = 2
CORES = 4
TENSORS = 1024

FETCH, PRODUCE, SCRATCH = 0, 1, 2
LOOKUP, CONSUME, LAYER_END = 0, 1, 2

FAULTS = {
    "wrong-serial": "layers compared as plain numbers",
    "wrong-window": "prefetch window without the late rule",
    "hash-placement": "slices placed by a mixing hash",
    "no-overflow-hold": "count wraps on reuse instead of holding the descriptor",
    "no-release-cancel": "expansion goes on after its tensor enters release",
    "credit-leak": "produce lookups keep their tracker credit",
    "no-retry": "a slice that found its set full never retries",
}


# Layer serial numbers

def layer_behind(a, b, fault=None):
    """True when layer a is behind layer b."""
    if fault == "wrong-serial":
        return a < b
    difference = (b - a) & 0xFF
    return difference != 0 and not difference & 0x80


def layer_later(a, b, fault=None):
    """The later of two layers."""
    return b if layer_behind(a, b, fault) else a


def in_window(first, current, distance, fault=None):
    """True when a descriptor at the queue head may issue."""
    difference = (first - current) & 0xFF
    if fault == "wrong-window":
        return difference <= distance
    return difference <= distance or bool(difference & 0x80)


# Placement

def place(tensor, slice_number, banks, fault=None):
    """Bank and set of a slice."""
    places = SETS * banks
    if fault == "hash-placement":
        mixed = (tensor * 0x9E3779B1 + slice_number * 0x85EBCA6B) & 0xFFFFFFFF
        position = (mixed >> 13) % places
    else:
        position = (slice_number + 2 * tensor) % places
    return position % banks, position // banks


def l2_index(bank, set_index, way):
    return (bank << 9) | (set_index << 1) | way


# Formats

class Descriptor:
    def __init__(self, tensor, consumers, count, first, last, slices, kind, reserved=0):
        self.tensor = tensor
        self.consumers = consumers
        self.count = count
        self.first = first
        self.last = last
        self.slices = slices
        self.kind = kind
        self.reserved = reserved

    def encode(self):
        slices = self.slices & 0x1FFF
        return (self.tensor | self.consumers << 10 | self.count << 14 | self.first << 22
                | self.last << 30 | slices << 38 | self.kind << 51 | self.reserved << 53)

    @classmethod
    def decode(cls, word):
        return cls(word & 0x3FF, word >> 10 & 0xF, word >> 14 & 0xFF, word >> 22 & 0xFF,
                   word >> 30 & 0xFF, word >> 38 & 0x1FFF, word >> 51 & 0x3, word >> 53)


def core_word(op, tensor=0, slice_number=0, tag=0):
    return op | tensor << 2 | slice_number << 12 | tag << 24


class Way:
    def __init__(self):
        self.state = "invalid"
        self.tensor = None
        self.slice = None
        self.kind = None
        self.consumers = 0
        self.entry = None


class Record:
    def __init__(self):
        self.state = "free"
        self.count = 0
        self.last = 0
        self.slices = 0
        self.kind = FETCH
        self.consumers = 0


class Lookup:
    def __init__(self, op, tensor, slice_number, core=None, tag=None, credit=None,
                 kind=FETCH, consumers=0):
        self.op = op
        self.tensor = tensor
        self.slice = slice_number
        self.core = core
        self.tag = tag
        self.credit = credit
        self.kind = kind
        self.consumers = consumers


# Block model

class TscModel:
    """Transaction-level model: every input is handled at once, and the intake
    then runs until it can make no further progress."""

    def __init__(self, banks=8, fault=None):
        assert banks in (4, 8)
        self.banks = banks
        self.fault = fault
        self.max_slices = SETS * WAYS * banks
        self.clk_reset()

    # Reset of the clk domain

    def clk_reset(self):
        self.distance = 2
        self.cores_enabled = 0xF
        self.current = 0
        self.marks = set()
        self.directory = {(b, s): [Way(), Way()] for b in range(self.banks) for s in range(SETS)}
        self.parked = collections.defaultdict(list)
        self.free_credits = list(range(TRACKER_ENTRIES))
        self.tracker = {}
        self.mc_requests = []
        self.fills = []
        self.queue = collections.deque()
        self.expander = None
        self.waiting = None
        self.freed_banks = set()
        self.release_queue = collections.deque()
        self.walk = None
        self.prefetch_parked = collections.Counter()
        self.ports = [collections.deque() for _ in range(CORES)]
        self.answers = [[] for _ in range(CORES)]
        self.counters = collections.Counter()
        self.irq = set()
        self.records = [Record() for _ in range(TENSORS)]
        self.flushing = True

    def mc_flush_ready(self):
        self.flushing = False
        self._settle()

    # Inputs

    def descriptor(self, word):
        self.queue.append(Descriptor.decode(word))
        self._settle()

    def core_request(self, core, word):
        self.ports[core].append(word)
        self._serve_port(core)
        self._settle()

    def fill_done(self, entry):
        """Every beat of the entry's fill has reached every destination."""
        if self.flushing:
            return
        job = self.tracker.get(entry)
        if job is None or job[0] != "fill":
            self._error("MC_ERROR")
            return
        _, tensor, slice_number, bank, set_index, way_number = job
        way = self.directory[(bank, set_index)][way_number]
        way.state = "valid"
        way.entry = None
        cores = way.consumers & self.cores_enabled
        self.fills.append((tensor, slice_number, l2_index(bank, set_index, way_number), cores))
        self.counters["CNT_FILL"] += 1
        self._finish_entry(entry)
        self._settle()

    def writeback_done(self, entry):
        if self.flushing:
            return
        job = self.tracker.get(entry)
        if job is None or job[0] != "writeback":
            self._error("MC_ERROR")
            return
        _, _, _, bank, set_index, way_number = job
        self.directory[(bank, set_index)][way_number] = Way()
        self.freed_banks.add(bank)
        self.counters["CNT_WRITEBACK"] += 1
        self._finish_entry(entry)
        self._settle()

    # Helpers

    def _error(self, name):
        self.irq.add(name)
        self.counters["CNT_ERROR"] += 1

    def _take_credit(self):
        return self.free_credits.pop(0) if self.free_credits else None

    def _return_credit(self, credit):
        if credit is not None:
            assert credit not in self.free_credits
            self.free_credits.append(credit)
            self.free_credits.sort()

    def _finish_entry(self, entry):
        del self.tracker[entry]
        self._return_credit(entry)
        for lookup in self.parked.pop(entry, []):
            if lookup.op == "prefetch":
                self.prefetch_parked[lookup.tensor] -= 1
            self._bank_lookup(lookup)

    def _find(self, tensor, slice_number):
        bank, set_index = place(tensor, slice_number, self.banks, self.fault)
        ways = self.directory[(bank, set_index)]
        for number, way in enumerate(ways):
            if way.state != "invalid" and way.tensor == tensor and way.slice == slice_number:
                return bank, set_index, number, way
        return bank, set_index, None, None

    # Directory bank

    def _bank_lookup(self, lookup):
        """Handle one lookup. Returns False when a set-full prefetch must wait."""
        bank, set_index, number, way = self._find(lookup.tensor, lookup.slice)

        if way is not None and way.state in ("filling", "writing"):
            self.parked[way.entry].append(lookup)
            if lookup.op == "prefetch":
                self.prefetch_parked[lookup.tensor] += 1
            return True

        if lookup.op == "core":
            if way is not None:
                self.answers[lookup.core].append((lookup.tag, 1, l2_index(bank, set_index, number)))
                self.counters["CNT_HIT"] += 1
            else:
                self.answers[lookup.core].append((lookup.tag, 0, 0))
                self.counters["CNT_MISS"] += 1
            return True

        if lookup.op == "release":
            if way is not None and way.kind == PRODUCE:
                way.state = "writing"
                way.entry = lookup.credit
                self._start_job(lookup.credit, "writeback", lookup, bank, set_index, number)
            else:
                if way is not None:
                    self.directory[(bank, set_index)][number] = Way()
                    self.freed_banks.add(bank)
                self._return_credit(lookup.credit)
            return True

        # Prefetch
        if way is not None:
            self._return_credit(lookup.credit)
            return True
        ways = self.directory[(bank, set_index)]
        free = [n for n, w in enumerate(ways) if w.state == "invalid"]
        if not free:
            self._return_credit(lookup.credit)
            self.counters["CNT_SET_FULL"] += 1
            self.irq.add("SET_FULL")
            return False
        number = free[0]
        way = ways[number]
        way.tensor = lookup.tensor
        way.slice = lookup.slice
        way.kind = lookup.kind
        way.consumers = lookup.consumers
        if lookup.kind == FETCH:
            way.state = "filling"
            way.entry = lookup.credit
            self._start_job(lookup.credit, "fill", lookup, bank, set_index, number)
        else:
            way.state = "valid"
            if self.fault != "credit-leak":
                self._return_credit(lookup.credit)
        return True

    def _start_job(self, entry, job, lookup, bank, set_index, number):
        assert entry is not None and entry not in self.tracker
        self.tracker[entry] = (job, lookup.tensor, lookup.slice, bank, set_index, number)
        self.mc_requests.append((entry, job == "writeback", lookup.tensor, lookup.slice,
                                 l2_index(bank, set_index, number)))

    # Core ports

    def _serve_port(self, core):
        port = self.ports[core]
        while port:
            word = port[0]
            op = word & 0x3
            tensor = word >> 2 & 0x3FF
            if op == LAYER_END and core in self.marks:
                return
            port.popleft()
            if op == LOOKUP:
                slice_number = word >> 12 & 0xFFF
                self._bank_lookup(Lookup("core", tensor, slice_number, core=core, tag=word >> 24 & 0xFF))
            elif op == CONSUME:
                self._consume(tensor)
            elif op == LAYER_END:
                self._layer_end(core)
            else:
                self._error("REQ_ERROR")

    def _consume(self, tensor):
        record = self.records[tensor]
        if record.state != "active":
            self._error("CONSUME_ERROR")
            return
        record.count -= 1
        if record.count == 0:
            self._enter_release(tensor)

    def _enter_release(self, tensor):
        self.records[tensor].state = "releasing"
        self.release_queue.append(tensor)
        if self.fault == "no-release-cancel":
            return
        if self.expander is not None and self.expander["tensor"] == tensor:
            self.expander = None
        if self.waiting is not None and self.waiting["tensor"] == tensor:
            self.waiting = None

    def _layer_end(self, core):
        self.marks.add(core)
        enabled = {k for k in range(CORES) if self.cores_enabled >> k & 1}
        if not enabled <= self.marks:
            return
        self.marks = set()
        self.current = (self.current + 1) % LAYERS

        # Expiry sweep
        for tensor, record in enumerate(self.records):
            if record.state == "active" and layer_behind(record.last, self.current, self.fault):
                self.irq.add("EXPIRY")
                self.counters["CNT_EXPIRY"] += 1
                self._enter_release(tensor)
        for other in range(CORES):
            self._serve_port(other)

    # Intake

    def _settle(self):
        while not self.flushing and self._intake_step():
            pass

    def _intake_step(self):
        # Releases first
        if self.walk is None and self.release_queue:
            tensor = self.release_queue[0]
            if self.prefetch_parked[tensor] == 0 or self.fault == "no-release-cancel":
                self.release_queue.popleft()
                record = self.records[tensor]
                self.walk = {"tensor": tensor, "next": 0, "slices": record.slices,
                             "kind": record.kind}
                return True
        if self.walk is not None:
            walk = self.walk
            if walk["next"] < walk["slices"]:
                credit = None
                if walk["kind"] == PRODUCE:
                    credit = self._take_credit()
                if walk["kind"] != PRODUCE or credit is not None:
                    lookup = Lookup("release", walk["tensor"], walk["next"], credit=credit)
                    walk["next"] += 1
                    self._bank_lookup(lookup)
                    return True
            elif self._parked_releases(walk["tensor"]) == 0:
                self.records[walk["tensor"]] = Record()
                self.walk = None
                return True

        # A waiting slice retries once a way in its bank is freed
        if self.waiting is not None:
            slice_owner = self.waiting
            if slice_owner["bank"] not in self.freed_banks or self.fault == "no-retry":
                return False
            self.waiting = None
            if self._prefetch(slice_owner, slice_owner["slice"]) == "busy":
                self.waiting = slice_owner
                return False
            return True

        if self.expander is not None:
            expander = self.expander
            outcome = self._prefetch(expander, expander["next"])
            if outcome == "busy":
                return False
            expander["next"] += 1
            if expander["next"] >= expander["slices"]:
                self.expander = None
            return True

        return self._issue_head()

    def _parked_releases(self, tensor):
        return sum(1 for lookups in self.parked.values() for lookup in lookups
                   if lookup.op == "release" and lookup.tensor == tensor)

    def _prefetch(self, source, slice_number):
        """Issue one prefetch lookup for the expander or the waiting slice.
        Returns busy when no credit is free, full when the slice now waits."""
        credit = None
        if source["kind"] == FETCH or self.fault == "credit-leak":
            credit = self._take_credit()
            if credit is None:
                return "busy"
        tensor = source["tensor"]
        bank, _ = place(tensor, slice_number, self.banks, self.fault)
        self.freed_banks.discard(bank)
        lookup = Lookup("prefetch", tensor, slice_number, credit=credit,
                        kind=source["kind"], consumers=source["consumers"])
        if self._bank_lookup(lookup):
            return "done"
        self.waiting = {"tensor": tensor, "slice": slice_number, "bank": bank,
                        "kind": source["kind"], "consumers": source["consumers"]}
        return "full"

    def _issue_head(self):
        if not self.queue:
            return False
        head = self.queue[0]
        if head.kind == 3 or head.count == 0 or head.slices == 0 \
                or head.slices > self.max_slices or head.reserved:
            self.queue.popleft()
            self._error("DESC_ERROR")
            return True
        if not in_window(head.first, self.current, self.distance, self.fault):
            return False

        record = self.records[head.tensor]
        if record.state == "releasing":
            return False
        if record.state == "active":
            if record.kind != head.kind or record.slices != head.slices:
                self.queue.popleft()
                self._error("DESC_ERROR")
                return True
            total = record.count + head.count
            if total > COUNT_MAX:
                self.irq.add("COUNT_OVERFLOW")
                if self.fault != "no-overflow-hold":
                    return False
                total &= 0xFF
            record.count = total
            record.last = layer_later(record.last, head.last, self.fault)
        else:
            record.state = "active"
            record.count = head.count
            record.last = head.last
            record.slices = head.slices
            record.kind = head.kind
            record.consumers = head.consumers
        self.queue.popleft()
        self.expander = {"tensor": head.tensor, "next": 0, "slices": record.slices,
                         "kind": record.kind, "consumers": record.consumers}
        return True

    # Checks

    def invariant_errors(self):
        errors = []
        in_use = len(self.tracker) + sum(
            1 for lookups in self.parked.values() for lookup in lookups if lookup.credit is not None)
        if len(self.free_credits) + in_use != TRACKER_ENTRIES:
            errors.append(f"credits: {len(self.free_credits)} free + {in_use} in use")
        for (bank, set_index), ways in self.directory.items():
            live = [(w.tensor, w.slice) for w in ways if w.state != "invalid"]
            if len(live) != len(set(live)):
                errors.append(f"bank {bank} set {set_index} holds one tag twice")
            for way in ways:
                if way.state in ("valid", "filling") and self.records[way.tensor].state == "free":
                    errors.append(f"slice {way.slice} of free tensor {way.tensor} is live")
        return errors

    def crowded_places(self):
        """Places that hold more than two slices of active or releasing tensors, the compiler's rule."""
        counts = collections.Counter()
        for tensor, record in enumerate(self.records):
            if record.state != "free":
                counts.update(place(tensor, s, self.banks, self.fault) for s in range(record.slices))
        return sorted(where for where, count in counts.items() if count > 2)

    def live_slices(self, tensor):
        return sum(1 for ways in self.directory.values() for w in ways
                   if w.state != "invalid" and w.tensor == tensor)


# Self-test

def check_serial_table(fault):
    mismatches = 0
    for a in range(LAYERS):
        ahead = {(a + k) % LAYERS for k in range(1, 128)}
        for b in range(LAYERS):
            if layer_behind(a, b, fault) != (b in ahead):
                mismatches += 1
    return [f"{mismatches} of 65,536 layer pairs disagree with the rule"] if mismatches else []


def check_window_table(fault):
    mismatches = 0
    for distance in range(16):
        for current in range(LAYERS):
            allowed = {(current + k) % LAYERS for k in range(distance + 1)}
            late = {(current - k) % LAYERS for k in range(1, 129)}
            for first in range(LAYERS):
                if in_window(first, current, distance, fault) != (first in allowed or first in late):
                    mismatches += 1
    return [f"{mismatches} window cases disagree with the rule"] if mismatches else []


def check_set_occupancy(fault):
    errors = []
    for banks in (8, 4):
        slices = SETS * WAYS * banks
        for tensor in range(TENSORS):
            counts = collections.Counter(place(tensor, s, banks, fault) for s in range(slices))
            (where, most), = counts.most_common(1)
            if most > 2:
                errors.append(f"{banks} banks: tensor {tensor} puts {most} slices on bank {where[0]} set {where[1]}")
                break
    return errors


def new_model(fault):
    model = TscModel(fault=fault)
    model.mc_flush_ready()
    return model


def complete_requests(model):
    while model.mc_requests:
        entry, write, _, _, _ = model.mc_requests.pop(0)
        if write:
            model.writeback_done(entry)
        else:
            model.fill_done(entry)


def end_layer(model):
    for core in range(CORES):
        model.core_request(core, core_word(LAYER_END))


def check_fetch_and_produce(fault):
    errors = []
    model = new_model(fault)
    model.descriptor(Descriptor(5, 0b0011, 2, 0, 0, 4, FETCH).encode())
    model.descriptor(Descriptor(9, 0b0100, 1, 0, 0, 3, PRODUCE).encode())
    model.descriptor(Descriptor(12, 0b1000, 1, 0, 0, 2, SCRATCH).encode())
    fills = [r for r in model.mc_requests if not r[1]]
    if len(fills) != 4:
        errors.append(f"{len(fills)} fill requests for a 4-slice fetch tensor")
    if model.crowded_places() or model.counters["CNT_SET_FULL"]:
        errors.append(f"sets over two live slices {model.crowded_places()} with three tensors apart")
    complete_requests(model)
    bank, set_index = place(5, 2, 8)
    model.core_request(0, core_word(LOOKUP, 5, 2, tag=7))
    if model.answers[0] != [(7, 1, l2_index(bank, set_index, 0))]:
        errors.append(f"lookup of slice 2 answered {model.answers[0]}")
    if any(cores != 0b0011 for _, _, _, cores in model.fills):
        errors.append("fill beats went to cores outside the consumer mask")
    for core in (0, 1):
        model.core_request(core, core_word(CONSUME, 5))
    model.core_request(2, core_word(CONSUME, 9))
    model.core_request(3, core_word(CONSUME, 12))
    writebacks = [r for r in model.mc_requests if r[1]]
    if len(writebacks) != 3:
        errors.append(f"{len(writebacks)} writebacks for a 3-slice produce and a scratch tensor")
    complete_requests(model)
    for tensor in (5, 9, 12):
        if model.records[tensor].state != "free" or model.live_slices(tensor):
            errors.append(f"tensor {tensor} not freed")
    errors += model.invariant_errors()
    return errors


def check_count_overflow(fault):
    errors = []
    model = new_model(fault)
    model.descriptor(Descriptor(7, 0b0001, 200, 0, 5, 2, FETCH).encode())
    model.descriptor(Descriptor(7, 0b0001, 100, 0, 6, 2, FETCH).encode())
    if "COUNT_OVERFLOW" not in model.irq or len(model.queue) != 1:
        errors.append("200 + 100 references did not hold the reuse descriptor")
    for _ in range(45):
        model.core_request(0, core_word(CONSUME, 7))
    record = model.records[7]
    if model.queue or record.count != 255 or record.last != 6:
        errors.append(f"after 45 consumes: queue {len(model.queue)}, count {record.count}, last {record.last}")
    return errors


def check_late_window(fault):
    errors = []
    model = new_model(fault)
    for _ in range(10):
        end_layer(model)
    model.descriptor(Descriptor(3, 0b0001, 1, 5, 20, 1, FETCH).encode())
    if model.queue:
        errors.append("a late descriptor (first use 5 at layer 10) did not issue at once")
        return errors
    model.descriptor(Descriptor(4, 0b0001, 1, 13, 20, 1, FETCH).encode())
    if not model.queue:
        errors.append("a descriptor 3 layers ahead issued with distance 2")
    end_layer(model)
    if model.queue:
        errors.append("a descriptor 2 layers ahead did not issue with distance 2")
    return errors


def check_wrap(fault):
    errors = []
    model = new_model(fault)
    for _ in range(250):
        end_layer(model)
    model.descriptor(Descriptor(11, 0b0001, 1, 250, 3, 1, FETCH).encode())
    complete_requests(model)
    for layer in range(251, 256 + 4):
        end_layer(model)
        if model.records[11].state != "active":
            errors.append(f"tensor living to layer 3 expired at layer {layer % 256}")
            return errors
    end_layer(model)
    if "EXPIRY" not in model.irq or model.records[11].state == "active":
        errors.append("tensor living to layer 3 did not expire at layer 4")
    return errors


def check_release_during_expansion(fault):
    errors = []
    model = new_model(fault)
    model.descriptor(Descriptor(20, 0b0001, 1, 0, 0, 40, FETCH).encode())
    if len(model.mc_requests) != TRACKER_ENTRIES:
        errors.append(f"{len(model.mc_requests)} fills started with {TRACKER_ENTRIES} credits")
    model.core_request(0, core_word(CONSUME, 20))
    complete_requests(model)
    if model.records[20].state != "free" or model.live_slices(20):
        errors.append(f"tensor released during its expansion left {model.live_slices(20)} live slices")
    if model.counters["CNT_FILL"] != TRACKER_ENTRIES:
        errors.append(f"{model.counters['CNT_FILL']} fills for a tensor released after 32")
    errors += model.invariant_errors()
    return errors


def check_set_full(fault):
    errors = []
    model = new_model(fault)

    # Slice 4 of tensor 0, slice 2 of tensor 1 and slice 0 of tensor 2 share a set
    model.descriptor(Descriptor(0, 0b0001, 1, 0, 0, 5, PRODUCE).encode())
    model.descriptor(Descriptor(1, 0b0001, 1, 0, 0, 3, PRODUCE).encode())
    model.descriptor(Descriptor(2, 0b0001, 1, 0, 0, 1, PRODUCE).encode())
    if model.counters["CNT_SET_FULL"] != 1 or model.waiting is None \
            or (model.waiting["tensor"], model.waiting["slice"]) != (2, 0):
        errors.append("the third slice on one set did not wait")
    if model.crowded_places() != [place(2, 0, 8)]:
        errors.append(f"the set occupancy check names {model.crowded_places()}, not the shared set")
    model.core_request(0, core_word(CONSUME, 0))
    complete_requests(model)
    if model.waiting is not None or model.live_slices(2) != 1:
        errors.append("the waiting slice did not retry after the release in its bank")
    errors += model.invariant_errors()
    return errors


CHECKS = [
    ("serial compare table", check_serial_table),
    ("prefetch window table", check_window_table),
    ("set occupancy", check_set_occupancy),
    ("fetch and produce tensors", check_fetch_and_produce),
    ("count overflow hold", check_count_overflow),
    ("late descriptor and window", check_late_window),
    ("lifetime across the layer wrap", check_wrap),
    ("release during expansion", check_release_during_expansion),
    ("set full and retry", check_set_full),
]


def selftest(fault):
    if fault:
        print(f"injected fault: {fault} ({FAULTS[fault]})")
    failed = 0
    for name, check in CHECKS:
        errors = check(fault)
        print(f"{name}: {'FAIL' if errors else 'PASS'}")
        for error in errors:
            print(f"  {error}")
        failed += bool(errors)
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    parser.add_argument("--inject", choices=sorted(FAULTS), help="inject a fault into the model")
    args = parser.parse_args()
    if not args.selftest:
        parser.error("nothing to do without --selftest")
    return selftest(args.inject)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Update schedule generator

import argparse
import dataclasses
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fp32
import kf_update
import reference

ROOT = pathlib.Path(__file__).resolve().parent.parent
ROM_PATH = ROOT / 'rtl' / 'kf_schedule_rom.sv'

ENTRIES = 32
LANE_LATENCY = 6
MEMORY_LATENCY = 4
CONVERT_LATENCY = 1
RECIPROCAL_LATENCY = 11
BIN_LATENCY = 2
DRIVE_SEND_GAP = 2
SLOT_OVERHEAD = 2
CAVITIES = 8
STEP_BITS = 10

UPDATE_LIMIT = 420
ROUND_LIMIT = 3400
CHOSEN_LANES = 2

SELECT_PORT = 0
SELECT_AUX = 1
SELECT_BYPASS = 2
SELECT_CONSTANT = 7

AUX_CODE = {'aux:zero': 0, 'aux:one': 1, 'aux:two': 2, 'aux:T': 3, 'aux:base': 4, 'aux:scale': 5}
AUX_GAIN = 6
AUX_STATE = 10
AUX_SAMPLE = 12

SOURCE_NONE = 0
SOURCE_STATE_LOW = 1
SOURCE_STATE_HIGH = 2
SOURCE_RECIPROCAL = 3
SOURCE_SAMPLE = 4

SAMPLE_SELECT = {'probe_i': 0, 'probe_q': 1, 'forward_i': 2, 'forward_q': 3}

LANE_FIELDS = (
    ('issue', 1), ('select_a', 3), ('select_b', 3), ('select_c', 3),
    ('negate_product', 1), ('negate_addend', 1), ('read_a', 5), ('read_b', 5),
    ('aux', 4), ('write', 1), ('destination', 5),
)
SHARED_FIELDS = (
    ('shared_read', 5), ('load_source', 3), ('load_destination', 5),
    ('state_request', 1), ('state_write', 1), ('state_word', 5), ('state_halves', 2),
    ('gain_request', 1), ('gain_word', 2), ('snapshot', 1), ('convert', 1), ('convert_select', 2),
    ('reciprocal_start', 1), ('reciprocal_destination', 5),
    ('drive_load', 1), ('drive_component', 1), ('drive_send', 1), ('bin_load', 1), ('push', 1),
    ('capture', 1), ('capture_index', 3), ('commit', 1),
)
LANE_WIDTH = sum(width for _, width in LANE_FIELDS)
SHARED_WIDTH = sum(width for _, width in SHARED_FIELDS)


class SchedulingError(Exception):
    pass


@dataclasses.dataclass(frozen=True)
class Options:
    """Heuristic settings; the generator keeps the shortest schedule over a few of them."""
    unit_slack: int = 6
    split_margin: int | None = None
    crowded: int = 2
    admission: int = ENTRIES


OPTION_SETS = (
    Options(6, None, 2, 32), Options(0, 0, 3, 32), Options(0, 6, 3, 36), Options(0, 6, 3, 38),
    Options(0, 6, 3, 40), Options(0, 24, 0, 38), Options(0, 24, 0, 40), Options(0, 6, 2, 36),
)


def word_width(lanes):
    return lanes * LANE_WIDTH + SHARED_WIDTH


def encode_word(fields, lanes):
    word = 0
    position = 0
    for k in range(lanes):
        for name, width in LANE_FIELDS:
            value = fields['lanes'][k].get(name, 0)
            assert 0 <= value < 1 << width, (name, value)
            word |= value << position
            position += width
    for name, width in SHARED_FIELDS:
        value = fields.get(name, 0)
        assert 0 <= value < 1 << width, (name, value)
        word |= value << position
        position += width
    return word


def decode_word(word, lanes):
    fields = {'lanes': []}
    position = 0
    for _ in range(lanes):
        lane = {}
        for name, width in LANE_FIELDS:
            lane[name] = (word >> position) & ((1 << width) - 1)
            position += width
        fields['lanes'].append(lane)
    for name, width in SHARED_FIELDS:
        fields[name] = (word >> position) & ((1 << width) - 1)
        position += width
    return fields


def read_use(fields, lanes):
    """Read ports whose data a step takes: port a and b of each lane, then the shared port."""
    use = 0
    shared = any(fields[name] for name in ('drive_load', 'bin_load', 'push', 'capture', 'reciprocal_start'))
    shared = shared or bool(fields['state_request'] and fields['state_write'])
    for k, lane in enumerate(fields['lanes']):
        if lane['issue']:
            use |= (lane['select_a'] == SELECT_PORT) << 2 * k
            use |= (lane['select_b'] == SELECT_PORT) << 2 * k + 1
            shared = shared or lane['select_c'] == SELECT_PORT
    return use | int(shared) << 2 * lanes


# Operands and values

def is_constant_one(operand):
    return operand in ('one', 'aux:one')


class Value:
    def __init__(self, name):
        self.name = name
        self.producer = None
        self.consumers = set()
        self.unscheduled = 0
        self.bypass_time = None
        self.bypass_lane = None
        self.write_time = None
        self.written = None
        self.last_read = -1
        self.entry = None
        self.file_readers = False


class Item:
    def __init__(self, kind, order, op=None):
        self.kind = kind
        self.order = order
        self.op = op
        self.inputs = []
        self.outputs = []
        self.after = []
        self.time = None
        self.height = 0
        self.lane = None
        self.routes = None
        self.aux = None
        self.parent = None
        self.depth = 0

    def name(self):
        if self.op is not None and self.op.name is not None:
            return self.op.name
        return self.kind


class Unit:
    """Lane ops linked by single-use results, placed together so that every inner result
    is taken from the bypass exactly six cycles after its issue and never needs an entry."""

    def __init__(self, root, order):
        self.kind = 'unit'
        self.root = root
        self.order = order
        self.members = []
        self.height = 0

    def add(self, item, depth):
        item.depth = depth
        self.members.append(item)

    def finish(self):
        self.depth = max(item.depth for item in self.members)
        self.members.sort(key=lambda item: (-item.depth, item.order))
        self.height = max(item.height + LANE_LATENCY * (self.depth - item.depth) for item in self.members)
        inner = {item.outputs[0] for item in self.members if item is not self.root}
        self.inner = inner
        self.inputs = [value for item in self.members for value in item.inputs if value not in inner]
        self.after = [pair for item in self.members for pair in item.after]

    def name(self):
        return self.root.name()


class Read:
    def __init__(self, request, key, uses):
        self.request = request
        self.key = key
        self.uses = list(uses)


class Journal:
    """Undo log, so that a group of placements can be tried and withdrawn."""

    def __init__(self):
        self.entries = []

    def mark(self):
        return len(self.entries)

    def rollback(self, mark):
        while len(self.entries) > mark:
            self.entries.pop()()

    def setitem(self, target, key, value):
        if key in target:
            old = target[key]
            self.entries.append(lambda target=target, key=key, old=old: target.__setitem__(key, old))
        else:
            self.entries.append(lambda target=target, key=key: target.pop(key, None))
        target[key] = value

    def setattr(self, target, name, value):
        old = getattr(target, name)
        self.entries.append(lambda target=target, name=name, old=old: setattr(target, name, old))
        setattr(target, name, value)

    def add(self, target, value):
        if value not in target:
            self.entries.append(lambda target=target, value=value: target.discard(value))
            target.add(value)

    def replace(self, target, items):
        old = list(target)
        self.entries.append(lambda target=target, old=old: target.__setitem__(slice(None), old))
        target[:] = items


class Channel:
    """One read data register fed by requests of fixed latency, held until the next read."""

    def __init__(self, latency, cycles, port_name, journal):
        self.latency = latency
        self.cycles = cycles
        self.port_name = port_name
        self.journal = journal
        self.reads = []
        self.earliest = 0

    def _neighbours(self, request):
        before = None
        after = None
        for read in self.reads:
            if read.request < request:
                before = read
            elif read.request > request and after is None:
                after = read
        return before, after

    def covering(self, t):
        found = None
        for read in self.reads:
            if read.request + self.latency <= t:
                found = read
        return found

    def claim(self, key, uses, requests):
        first = min(uses)
        last = max(uses)
        holder = self.covering(first)
        if holder is not None and holder.key == key:
            _, after = self._neighbours(holder.request)
            if after is None or last < after.request + self.latency:
                self.journal.replace(holder.uses, holder.uses + list(uses))
                return holder.request
        for request in requests:
            if request < self.earliest or request < 0:
                continue
            if self.cycles[request].get(self.port_name) is not None:
                continue
            if request + self.latency > first:
                continue
            before, after = self._neighbours(request)
            if before is not None and before.uses and max(before.uses) >= request + self.latency:
                continue
            if after is not None and last >= after.request + self.latency:
                continue
            reads = sorted(self.reads + [Read(request, key, uses)], key=lambda read: read.request)
            self.journal.replace(self.reads, reads)
            self.journal.setitem(self.cycles[request], self.port_name, ('read', key))
            return request
        return None


class Cycles(dict):
    def __missing__(self, t):
        slot = {'lanes': {}, 'load': None}
        self[t] = slot
        return slot


class Scheduler:
    def __init__(self, ops, lanes, options=Options()):
        self.lanes = lanes
        self.ops = ops
        self.options = options
        self.journal = Journal()
        self.cycles = Cycles()
        self.values = {}
        self.items = []
        self.tracked = set()
        self.occupant = [None] * ENTRIES
        self.freed_at = [-1] * ENTRIES
        self.state_channel = Channel(MEMORY_LATENCY, self.cycles, 'state', self.journal)
        self.gain_channel = Channel(MEMORY_LATENCY, self.cycles, 'gain', self.journal)
        self.convert_channel = Channel(CONVERT_LATENCY, self.cycles, 'convert', self.journal)
        self.convert_channel.earliest = 1
        self.progress = {'reciprocal_free': 0}
        self.noise = {}
        self.samples = {}
        self.aux_samples = set()
        self._build()

    # Graph to items

    def value(self, name):
        if name not in self.values:
            self.values[name] = Value(name)
        return self.values[name]

    def is_file_operand(self, operand):
        if operand in kf_update.LANE_CONSTANTS or operand in kf_update.AUX_OPERANDS:
            return False
        if operand.startswith(('gain_i:', 'gain_q:', 'noise:')):
            return False
        return operand not in self.aux_samples

    def _aux_free_for(self, op, name):
        others = [operand for position, operand in enumerate(op.operands) if operand != name and not (
            (operand == 'minus_zero' and position == 2) or (is_constant_one(operand) and position < 2))]
        return not any(operand.startswith(('aux:', 'gain_i:', 'gain_q:', 'noise:')) for operand in others)

    def _build(self):
        order = 0

        # Keep a sample out of the file when every consumer has its aux free for it
        for op in self.ops:
            if op.kind == 'sample':
                self.samples[op.name] = SAMPLE_SELECT[op.which]
            elif op.kind == 'noise':
                self.noise[op.name] = (op.word, op.half)
        for name in self.samples:
            users = [op for op in self.ops if name in op.operands]
            if users and all(op.kind == 'lane' and self._aux_free_for(op, name) for op in users):
                self.aux_samples.add(name)

        # Group loads by word, first reads apart from second reads
        words = {}
        for op in self.ops:
            if op.kind == 'load':
                words.setdefault((op.word, '@' in op.name), []).append(op)
        self.reloads = []
        for key in sorted(words):
            item = Item('load', order)
            order += 1
            item.word = key[0]
            item.halves = []
            for op in sorted(words[key], key=lambda op: op.half):
                item.halves.append(op.half)
                value = self.value(op.name)
                value.producer = item
                item.outputs.append(value)
            self.items.append(item)
            if key[1]:
                self.reloads.append(item)

        for name, select in self.samples.items():
            if name in self.aux_samples:
                continue
            item = Item('sample', order)
            order += 1
            item.select = select
            value = self.value(name)
            value.producer = item
            item.outputs.append(value)
            self.items.append(item)

        gain_users = []
        drives = []
        histories = []
        reciprocals = []
        for op in self.ops:
            if op.kind in ('load', 'noise', 'sample', 'gain_fetch'):
                continue
            item = Item(op.kind, order, op)
            order += 1
            if op.kind == 'lane':
                for operand in op.operands:
                    if self.is_file_operand(operand):
                        item.inputs.append(self.value(operand))
                    if operand.startswith(('gain_i:', 'gain_q:')):
                        gain_users.append(item)
            else:
                item.inputs = [self.value(operand) for operand in op.operands]
            if op.name is not None and op.kind in ('lane', 'recip'):
                value = self.value(op.name)
                value.producer = item
                item.outputs.append(value)
            if op.kind == 'bin':
                self.bin_item = item
            elif op.kind == 'drive':
                drives.append(item)
            elif op.kind == 'history':
                histories.append(item)
            elif op.kind == 'recip':
                reciprocals.append(item)
            self.items.append(item)

        for item in gain_users:
            item.after.append((self.bin_item, BIN_LATENCY + MEMORY_LATENCY))
        for item in self.reloads:
            item.after.append((reciprocals[0], 0))

        # Read a word a second time before the update overwrites it
        stores = {(item.op.word, item.op.half): item for item in self.items if item.kind == 'store'}
        for item in self.reloads:
            for half in item.halves:
                stores[(item.word, half)].after.append((item, 1))
        self.send_item = Item('send', order)
        self.send_item.after = [(item, DRIVE_SEND_GAP) for item in drives]
        self.commit_item = Item('commit', order + 1)
        self.commit_item.after = [(self.send_item, 1)] + [(item, 1) for item in histories]
        self.items += [self.send_item, self.commit_item]

        for item in self.items:
            for value in set(item.inputs):
                value.consumers.add(item)
        for value in self.values.values():
            value.unscheduled = len(value.consumers)
            if value.producer is None:
                raise SchedulingError(f'value {value.name} has no producer')
        self._heights()
        self._units()

    def _latency(self, item, value):
        if item.kind == 'lane':
            return LANE_LATENCY
        if item.kind == 'recip':
            return RECIPROCAL_LATENCY
        if item.kind == 'load':
            return MEMORY_LATENCY + item.outputs.index(value)
        return CONVERT_LATENCY

    def _heights(self):
        successors = {id(item): [] for item in self.items}
        for item in self.items:
            for value in set(item.inputs):
                successors[id(value.producer)].append((item, self._latency(value.producer, value)))
            for before, latency in item.after:
                successors[id(before)].append((item, latency))
        done = {}

        def height(item):
            if id(item) not in done:
                best = 1 if item.kind == 'send' else 0
                for successor, latency in successors[id(item)]:
                    best = max(best, latency + height(successor))
                done[id(item)] = best
            return done[id(item)]

        for item in self.items:
            item.height = height(item)

    def _earliest(self):
        done = {}

        def earliest(item):
            if id(item) not in done:
                best = 0
                for value in set(item.inputs):
                    best = max(best, earliest(value.producer) + self._latency(value.producer, value))
                for before, latency in item.after:
                    best = max(best, earliest(before) + latency)
                done[id(item)] = best
            return done[id(item)]

        for item in self.items:
            item.earliest = earliest(item)

    def _units(self):
        self._earliest()
        lane_items = [item for item in self.items if item.kind == 'lane']
        for item in lane_items:
            result = item.outputs[0]
            if len(result.consumers) == 1:
                consumer = next(iter(result.consumers))
                # Leave a link to the file when the consumer must wait for other operands anyway
                tight = consumer.earliest <= item.earliest + LANE_LATENCY + self.options.unit_slack
                if consumer.kind == 'lane' and consumer.inputs.count(result) == 1 and tight:
                    item.parent = consumer
        children = {id(item): [] for item in lane_items}
        for item in lane_items:
            if item.parent is not None:
                children[id(item.parent)].append(item)

        # Cut branches that would need more lanes or shared reads in one cycle than there are
        def levels(root):
            found = {}
            stack = [(root, 0)]
            while stack:
                item, depth = stack.pop()
                found.setdefault(depth, []).append(item)
                stack.extend((child, depth + 1) for child in children[id(item)])
            return found

        def subtree_size(item):
            return 1 + sum(subtree_size(child) for child in children[id(item)])

        self.children = children
        self.levels = levels
        self.subtree_size = subtree_size
        roots = []
        for root in [item for item in lane_items if item.parent is None]:
            roots += self.fit(root)
        self.units = [self.make_unit(root) for root in roots]

    def fit(self, root):
        """Cut branches off a tree until no cycle needs more lanes or shared reads than there are."""
        roots = [root]
        position = 0
        while position < len(roots):
            top = roots[position]
            while True:
                overfull = None
                for _, members in sorted(self.levels(top).items()):
                    shared = set()
                    for item in members:
                        addend = item.op.operands[2]
                        if self.is_file_operand(addend) and self.values[addend].producer.parent is not item:
                            shared.add(addend)
                    if len(members) > self.lanes or len(shared) > 1:
                        overfull = members
                        break
                if overfull is None:
                    break
                cut = min((item for item in overfull if item is not top), key=self.subtree_size)
                self.children[id(cut.parent)].remove(cut)
                cut.parent = None
                roots.append(cut)
            position += 1
        return roots

    def make_unit(self, root):
        unit = Unit(root, root.order)
        for depth, members in self.levels(root).items():
            for item in members:
                unit.add(item, depth)
        unit.finish()
        return unit

    def late(self, item, t, inner):
        for value in item.inputs:
            if value in inner:
                continue
            if value.producer.time is None:
                return True
            available = value.bypass_time if value.bypass_time is not None else value.write_time
            if available > t + self.options.split_margin:
                return True
        return any(before.time is None or before.time + latency > t + self.options.split_margin
                   for before, latency in item.after)

    def split_waiting(self, pending, t):
        """Start the ready lower part of a unit whose upper part waits for late operands.

        The cut result is written to the file, which costs an entry but lets the chains
        below it run instead of holding their own operands until the whole tree can start.
        """
        for unit in [task for task in pending if task.kind == 'unit' and len(task.members) > 1]:
            for member in unit.members:
                if not self.late(member, t + LANE_LATENCY * (unit.depth - member.depth), unit.inner):
                    continue
                if member.depth == unit.depth:
                    break
                roots = [unit.root]
                for kid in list(self.children[id(member)]):
                    self.children[id(member)].remove(kid)
                    kid.parent = None
                    roots.append(kid)
                pending.remove(unit)
                for root in roots:
                    pending.extend(self.make_unit(part) for part in self.fit(root))
                break

    # Register pressure

    def occupancy(self, horizon):
        """Largest number of entries in use at or after horizon, counting a value with
        consumers still to be placed as live for ever."""
        events = []
        for value in self.tracked:
            if value.written is False:
                continue
            end = value.last_read if value.unscheduled == 0 else None
            if end is not None and end < horizon:
                continue
            events.append((max(value.write_time, horizon), 1))
            if end is not None:
                events.append((end + 1, -1))
        events.sort()
        count = 0
        peak = 0
        for _, step in events:
            count += step
            peak = max(peak, count)
        return peak

    def pressure_fine(self, horizon):
        return self.occupancy(horizon) + self.reserve <= self.options.admission

    def growth(self, task):
        outputs = [task.root.outputs[0]] if task.kind == 'unit' else task.outputs
        killed = sum(1 for value in set(task.inputs) if value.unscheduled == 1)
        return len(outputs) - killed

    # Placement

    def ready(self, task, t):
        for before, latency in task.after:
            if before.time is None or before.time + latency > t:
                return False
        for value in task.inputs:
            if value.producer.time is None:
                return False
        return True

    def available(self, value, t):
        if value.bypass_time is not None and value.bypass_time > t:
            return False
        return value.write_time is not None and value.write_time <= t

    def file_readable(self, value, t):
        return self.available(value, t) and value.written is not False

    def shared_free(self, t, value):
        current = self.cycles[t].get('shared')
        return current is None or current is value

    def read_value(self, item, value, t, file_read):
        journal = self.journal
        journal.setattr(value, 'unscheduled', value.unscheduled - 1)
        journal.setattr(value, 'last_read', max(value.last_read, t))
        if file_read:
            journal.setattr(value, 'file_readers', True)

    def aux_claim(self, operand, t):
        if operand in AUX_CODE:
            return AUX_CODE[operand]
        if operand.startswith('noise:'):
            word, half = self.noise[operand]
            requests = range(t - MEMORY_LATENCY, t - MEMORY_LATENCY - 3, -1)
            if self.state_channel.claim(word, [t], requests) is None:
                return None
            return AUX_STATE + half
        if operand.startswith(('gain_i:', 'gain_q:')):
            index = int(operand.split(':')[1])
            component = 0 if operand.startswith('gain_i:') else 1
            requests = range(t - MEMORY_LATENCY, t - MEMORY_LATENCY - 3, -1)
            if self.gain_channel.claim(index // 2, [t], requests) is None:
                return None
            return AUX_GAIN + 2 * component + index % 2
        if operand in self.aux_samples:
            requests = range(t - CONVERT_LATENCY, t - CONVERT_LATENCY - 3, -1)
            if self.convert_channel.claim(self.samples[operand], [t], requests) is None:
                return None
            return AUX_SAMPLE
        raise SchedulingError(f'unknown aux operand {operand}')

    def place_lane(self, item, t, inner):
        slot = self.cycles[t]
        lanes = [lane for lane in range(self.lanes) if lane not in slot['lanes']]
        if not lanes:
            return False
        op = item.op
        routes = []
        aux_operand = None
        shared = None
        reads = []
        for position, operand in enumerate(op.operands):
            if position == 2 and operand == 'minus_zero':
                routes.append((SELECT_CONSTANT, None))
            elif position < 2 and is_constant_one(operand):
                routes.append((SELECT_CONSTANT, None))
            elif not self.is_file_operand(operand):
                if aux_operand not in (None, operand):
                    return False
                aux_operand = operand
                routes.append((SELECT_AUX, None))
            else:
                value = self.values[operand]
                if value in inner or value.bypass_time == t:
                    if value.bypass_time != t:
                        return False
                    routes.append((SELECT_BYPASS + value.bypass_lane, value))
                    reads.append((value, False))
                elif self.file_readable(value, t):
                    if position == 2:
                        if shared not in (None, value) or not self.shared_free(t, value):
                            return False
                        shared = value
                    routes.append((SELECT_PORT, value))
                    reads.append((value, True))
                else:
                    return False
        aux = None
        if aux_operand is not None:
            aux = self.aux_claim(aux_operand, t)
            if aux is None:
                return False
        journal = self.journal
        lane = lanes[0]
        journal.setitem(slot['lanes'], lane, item)
        if shared is not None:
            journal.setitem(slot, 'shared', shared)
        journal.setattr(item, 'time', t)
        journal.setattr(item, 'lane', lane)
        journal.setattr(item, 'routes', routes)
        journal.setattr(item, 'aux', aux)
        merged = {}
        for value, file_read in reads:
            merged[value] = merged.get(value, False) or file_read
        for value, file_read in merged.items():
            self.read_value(item, value, t, file_read)
        result = item.outputs[0]
        journal.setattr(result, 'bypass_time', t + LANE_LATENCY)
        journal.setattr(result, 'bypass_lane', lane)
        journal.setattr(result, 'write_time', t + LANE_LATENCY)
        if result in inner:
            journal.setattr(result, 'written', False)
        else:
            journal.add(self.tracked, result)
        return True

    def place_unit(self, unit, t):
        for member in unit.members:
            if not self.place_lane(member, t + LANE_LATENCY * (unit.depth - member.depth), unit.inner):
                return False
        return self.pressure_fine(unit.root.time + LANE_LATENCY)

    def place_reciprocal(self, item, t):
        value = item.inputs[0]
        if t < self.progress['reciprocal_free'] or not self.file_readable(value, t):
            return False
        if not self.shared_free(t, value):
            return False
        done = t + RECIPROCAL_LATENCY
        if self.cycles[done]['load'] is not None:
            return False
        journal = self.journal
        slot = self.cycles[t]
        journal.setitem(slot, 'shared', value)
        journal.setitem(slot, 'reciprocal', item)
        journal.setattr(item, 'time', t)
        journal.setitem(self.progress, 'reciprocal_free', done)
        self.read_value(item, value, t, True)
        result = item.outputs[0]
        journal.setattr(result, 'write_time', done)
        journal.setitem(self.cycles[done], 'load', (SOURCE_RECIPROCAL, result))
        journal.add(self.tracked, result)
        return self.pressure_fine(done)

    def place_load(self, item, t):
        if self.cycles[t].get('state') is not None:
            return False
        writes = []
        cycle = t + MEMORY_LATENCY
        for _ in item.outputs:
            while self.cycles[cycle]['load'] is not None:
                cycle += 1
            writes.append(cycle)
            cycle += 1
        if writes[-1] > t + MEMORY_LATENCY + 3:
            return False
        if self.state_channel.claim(item.word, writes, [t]) is None:
            return False
        journal = self.journal
        journal.setattr(item, 'time', t)
        for value, cycle, half in zip(item.outputs, writes, item.halves):
            source = SOURCE_STATE_HIGH if half else SOURCE_STATE_LOW
            journal.setitem(self.cycles[cycle], 'load', (source, value))
            journal.setattr(value, 'write_time', cycle)
            journal.add(self.tracked, value)
        return self.pressure_fine(writes[0])

    def place_sample(self, item, t):
        cycle = t + CONVERT_LATENCY
        if self.cycles[cycle]['load'] is not None:
            return False
        if self.convert_channel.claim(item.select, [cycle], [t]) is None:
            return False
        journal = self.journal
        journal.setattr(item, 'time', t)
        value = item.outputs[0]
        journal.setitem(self.cycles[cycle], 'load', (SOURCE_SAMPLE, value))
        journal.setattr(value, 'write_time', cycle)
        journal.add(self.tracked, value)
        return self.pressure_fine(cycle)

    def place_sink(self, item, t):
        value = item.inputs[0]
        slot = self.cycles[t]
        kind = item.kind
        if not self.file_readable(value, t) or not self.shared_free(t, value):
            return False
        if kind == 'store' and slot.get('state') is not None:
            return False
        if kind in ('drive', 'bin') and slot.get('convert_input') is not None:
            return False
        if kind in slot.get('sinks', {}):
            return False
        journal = self.journal
        journal.setitem(slot, 'shared', value)
        sinks = dict(slot.get('sinks', {}))
        sinks[kind] = item
        journal.setitem(slot, 'sinks', sinks)
        if kind == 'store':
            journal.setitem(slot, 'state', ('write', item.op.word, item.op.half))
        if kind in ('drive', 'bin'):
            journal.setitem(slot, 'convert_input', item)
        if kind == 'bin':
            journal.setattr(self.gain_channel, 'earliest', t + BIN_LATENCY)
        journal.setattr(item, 'time', t)
        self.read_value(item, value, t, True)
        return True

    def place(self, task, t):
        mark = self.journal.mark()
        self.reserve = sum(len(item.outputs) for item in self.first_loads
                           if item is not task and item.time is None)
        if task.kind == 'unit':
            placed = self.place_unit(task, t)
        elif task.kind == 'recip':
            placed = self.place_reciprocal(task, t)
        elif task.kind == 'load':
            placed = self.place_load(task, t)
        elif task.kind == 'sample':
            placed = self.place_sample(task, t)
        elif task.kind in ('send', 'commit'):
            self.journal.setitem(self.cycles[t], task.kind, task)
            self.journal.setattr(task, 'time', t)
            placed = True
        else:
            placed = self.place_sink(task, t)
        if not placed:
            self.journal.rollback(mark)
        return placed

    # Write decisions and entry allocation

    def finalize(self, t):
        for value in sorted(self.tracked, key=lambda value: value.name):
            if value.write_time != t:
                continue
            if value.bypass_time == t and value.written is None:
                value.written = value.unscheduled > 0 or value.file_readers
                if not value.written:
                    self.tracked.discard(value)
                    continue
            value.written = True
            self.allocate(value, t)
        for value in list(self.tracked):
            if value.written and value.unscheduled == 0 and value.last_read <= t:
                self.tracked.discard(value)
        self.journal.entries.clear()

    def entry_free(self, entry, t):
        value = self.occupant[entry]
        return value is None or (value.unscheduled == 0 and value.last_read < t)

    def allocate(self, value, t):
        free = [entry for entry in range(ENTRIES) if self.entry_free(entry, t)]
        if not free:
            raise SchedulingError(f'no free entry for {value.name} at cycle {t}')
        for entry in free:
            old = self.occupant[entry]
            if old is not None:
                self.freed_at[entry] = old.last_read
                self.occupant[entry] = None
        entry = min(free, key=lambda e: (self.freed_at[e], e))
        self.occupant[entry] = value
        value.entry = entry

    def priority(self, task, crowded):
        first_load = task.kind == 'load' and task not in self.reloads
        return (not first_load, self.growth(task) if crowded else 0, -task.height, task.order)

    def run(self):
        pending = self.units + [item for item in self.items if item.kind != 'lane']
        self.first_loads = [item for item in self.items if item.kind == 'load' and item not in self.reloads]
        self.reserve = 0
        self.cycles[0]['snapshot'] = True
        t = 0
        stalled = 0
        while pending:
            if self.options.split_margin is not None:
                self.split_waiting(pending, t)
            crowded = self.occupancy(t + LANE_LATENCY) >= self.options.admission - self.options.crowded
            candidates = sorted((task for task in pending if self.ready(task, t)),
                                key=lambda task: self.priority(task, crowded))
            placed = [task for task in candidates if self.place(task, t)]
            for task in placed:
                pending.remove(task)
            self.finalize(t)
            stalled = 0 if placed else stalled + 1
            if stalled > 200:
                names = ', '.join(task.name() for task in pending[:8])
                raise SchedulingError(f'no progress at cycle {t}; waiting: {names}')
            t += 1
        while any(value.write_time is not None and value.write_time >= t for value in self.tracked):
            self.finalize(t)
            t += 1
        self.length = max(t for t, slot in self.cycles.items() if self._used(slot)) + 1
        return self

    @staticmethod
    def _used(slot):
        return any(value for key, value in slot.items() if key != 'load') or slot['load'] is not None

    # Results

    def peak_live(self):
        usage = [0] * (self.length + RECIPROCAL_LATENCY)
        for value in self.values.values():
            if value.written:
                for t in range(value.write_time, max(value.write_time, value.last_read) + 1):
                    usage[t] += 1
        return max(usage)

    def drive_cycle(self):
        return self.send_item.time + 1

    def first_load(self):
        return min(item.time for item in self.items if item.kind == 'load')

    def update_cycles(self):
        return self.drive_cycle() - self.first_load() + 1

    def period(self):
        return self.length + SLOT_OVERHEAD

    def round_cycles(self):
        return CAVITIES * self.period()

    def lane_ops(self):
        return sum(1 for item in self.items if item.kind == 'lane')

    # Microinstructions

    def fields(self):
        steps = []
        for t in range(self.length):
            slot = self.cycles.get(t, {'lanes': {}, 'load': None})
            fields = {'lanes': [{} for _ in range(self.lanes)]}
            for lane, item in slot['lanes'].items():
                op = item.op
                lane_fields = fields['lanes'][lane]
                lane_fields['issue'] = 1
                lane_fields['negate_product'] = int(op.negate_product)
                lane_fields['negate_addend'] = int(op.negate_addend)
                for position, (select, value) in enumerate(item.routes):
                    name = 'select_' + 'abc'[position]
                    lane_fields[name] = select
                    if select == SELECT_PORT and value is not None and position < 2:
                        lane_fields['read_' + 'ab'[position]] = value.entry
                if item.aux is not None:
                    lane_fields['aux'] = item.aux
                result = item.outputs[0]
                if result.written:
                    lane_fields['write'] = 1
                    lane_fields['destination'] = result.entry
            if slot.get('shared') is not None:
                fields['shared_read'] = slot['shared'].entry
            if slot.get('load') is not None:
                source, value = slot['load']
                fields['load_source'] = source
                fields['load_destination'] = value.entry
            state = slot.get('state')
            if state is not None:
                fields['state_request'] = 1
                if state[0] == 'write':
                    fields['state_write'] = 1
                    fields['state_word'] = state[1]
                    fields['state_halves'] = 2 if state[2] else 1
                else:
                    fields['state_word'] = state[1]
            gain = slot.get('gain')
            if gain is not None:
                fields['gain_request'] = 1
                fields['gain_word'] = gain[1]
            if slot.get('snapshot'):
                fields['snapshot'] = 1
            convert = slot.get('convert')
            if convert is not None:
                fields['convert'] = 1
                fields['convert_select'] = convert[1]
            if slot.get('reciprocal') is not None:
                fields['reciprocal_start'] = 1
                fields['reciprocal_destination'] = slot['reciprocal'].outputs[0].entry
            sinks = slot.get('sinks', {})
            if 'drive' in sinks:
                fields['drive_load'] = 1
                fields['drive_component'] = 0 if sinks['drive'].op.component == 'i' else 1
            if 'bin' in sinks:
                fields['bin_load'] = 1
            if 'detune' in sinks:
                fields['push'] = 1
            if 'history' in sinks:
                fields['capture'] = 1
                fields['capture_index'] = sinks['history'].op.index
            if slot.get('send') is not None:
                fields['drive_send'] = 1
            if slot.get('commit') is not None:
                fields['commit'] = 1
            steps.append(fields)
        return steps


def split_reloads(ops):
    """Load a prior value a second time for its uses after the first reciprocal.

    The state memory keeps the prior values until the update stores its own results, so a
    value needed both before and after the corrections is read twice instead of holding an
    entry through the whole covariance prediction.
    """
    late = set()
    for op in ops:
        if op.kind == 'recip' or any(operand in late for operand in op.operands):
            if op.name is not None:
                late.add(op.name)
    late_users = {}
    early_users = {}
    for op in ops:
        for operand in op.operands:
            target = late_users if (op.kind == 'recip' or op.name in late or op.name is None) else early_users
            target.setdefault(operand, []).append(op)
    renamed = {}
    result = []
    for op in ops:
        result.append(op)
        if op.kind == 'load' and op.name in late_users and op.name in early_users:
            renamed[op.name] = op.name + '@2'
            result.append(dataclasses.replace(op, name=renamed[op.name]))
    rewritten = []
    for op in result:
        if op.kind != 'load' and any(operand in renamed for operand in op.operands) and (
                op.kind == 'recip' or op.name in late or op.name is None):
            operands = tuple(renamed.get(operand, operand) for operand in op.operands)
            op = dataclasses.replace(op, operands=operands)
        rewritten.append(op)
    return rewritten


def build(lanes, ops=None):
    ops = split_reloads(ops if ops is not None else kf_update.update_graph())
    best = None
    for options in OPTION_SETS:
        try:
            schedule = Scheduler(ops, lanes, options).run()
        except SchedulingError:
            continue
        if schedule.peak_live() > ENTRIES:
            continue
        if best is None or (schedule.length, schedule.update_cycles()) < (best.length, best.update_cycles()):
            best = schedule
    if best is None:
        raise SchedulingError(f'no schedule found for {lanes} lanes')
    return best


# ROM text

def rom_text(schedules):
    step_range = f'[{STEP_BITS - 1}:0]'
    word_range = f'[{LANE_WIDTH}*LANES+{SHARED_WIDTH - 1}:0]'
    use_range = '[2*LANES:0]'
    width_column = max(len(step_range), len(word_range), len(use_range))
    lines = [
        '// Generated by model/schedule.py from the update graph of model/kf_update.py; do not edit',
        '// Schedule ROM',
        '',
        'module kf_schedule_rom #(',
        '  parameter int LANES = 2',
        ') (',
        f'  input  logic {step_range:{width_column}} step,',
        f'  output logic {word_range:{width_column}} word,',
        f'  output logic {step_range:{width_column}} last_step,',
        f'  output logic {use_range:{width_column}} next_read_use',
        ');',
        '',
    ]
    names = {1: 'gen_one_lane', 2: 'gen_two_lanes', 3: 'gen_three_lanes'}
    for index, lanes in enumerate(sorted(schedules)):
        schedule = schedules[lanes]
        width = word_width(lanes)
        digits = (width + 3) // 4
        if index == 0:
            opening = f'  if (LANES == {lanes}) begin : {names[lanes]}'
        elif index == len(schedules) - 1:
            opening = f'  end else begin : {names[lanes]}'
        else:
            opening = f'  end else if (LANES == {lanes}) begin : {names[lanes]}'
        lines.append(opening)
        lines.append(f"    assign last_step = {STEP_BITS}'d{schedule.length - 1};")
        lines.append('')
        lines.append('    always_comb begin')
        lines.append('      case (step)')
        for t, fields in enumerate(schedule.fields()):
            word = encode_word(fields, lanes)
            if word:
                lines.append(f"        {STEP_BITS}'d{t}: word = {width}'h{word:0{digits}x};")
        lines.append("        default: word = '0;")
        lines.append('      endcase')
        lines.append('    end')
        lines.append('')
        lines.append('    // Flag the read ports that the following step takes')
        lines.append('    always_comb begin')
        lines.append('      case (step)')
        steps = [decode_word(encode_word(fields, lanes), lanes) for fields in schedule.fields()]
        ports = 2 * lanes + 1
        for t in range(len(steps) - 1):
            use = read_use(steps[t + 1], lanes)
            if use:
                lines.append(f"        {STEP_BITS}'d{t}: next_read_use = {ports}'h{use:x};")
        lines.append("        default: next_read_use = '0;")
        lines.append('      endcase')
        lines.append('    end')
        lines.append('')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def read_rom(path, lanes):
    names = {1: 'gen_one_lane', 2: 'gen_two_lanes', 3: 'gen_three_lanes'}
    words = {}
    last = None
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.strip()
        if text.endswith(f': {names[lanes]}'):
            inside = True
            continue
        if inside and text.startswith('end'):
            break
        if not inside:
            continue
        if text.startswith('assign last_step'):
            last = int(text.split("'d")[1].rstrip(';'))
        elif "'d" in text and ': word = ' in text:
            step = int(text.split("'d")[1].split(':')[0])
            words[step] = int(text.split("'h")[1].rstrip(';'), 16)
    if last is None:
        raise SchedulingError(f'no schedule for LANES={lanes} in {path}')
    return [words.get(step, 0) for step in range(last + 1)]


# Replay against the graph

def random_case(seed):
    generator = random.Random(seed)

    def number(low, high):
        return fp32.encode(generator.uniform(low, high))

    case = {
        'T': fp32.encode(1 / 35000),
        'base': number(20.0, 40.0),
        'scale': number(0.5, 2.0),
        'samples': [generator.randint(-120000, 120000) for _ in range(4)],
        'state': {},
        'gain_i': {},
        'gain_q': {},
    }
    values = {
        'VI': number(-60000, 60000), 'VQ': number(-60000, 60000),
        'BI': number(-500, 500), 'BQ': number(-500, 500),
        'dw': number(-300, 300), 'wh': number(20, 120),
    }
    scales = (100.0, 100.0, 10.0, 10.0, 5.0, 1.0)
    factor = [[generator.gauss(0, 1) * scales[i] for i in range(6)] for _ in range(8)]
    for i in range(6):
        for j in range(i, 6):
            total = sum(row[i] * row[j] for row in factor)
            values[kf_update.covariance_name(i, j)] = fp32.encode(total)
    for name in kf_update.NOISE:
        values[name] = number(0.5, 50.0)
    words = {}
    for name, (word, half) in kf_update.LAYOUT.items():
        low, high = words.get(word, (0, 0))
        if half:
            high = values[name]
        else:
            low = values[name]
        words[word] = (low, high)
    case['state'] = {word: (high << 32) | low for word, (low, high) in words.items()}
    for address in range(512):
        case['gain_i'][address] = (number(-2, 2) << 32) | number(-2, 2)
        case['gain_q'][address] = (number(-2, 2) << 32) | number(-2, 2)
    return case


def expected_outputs(case):
    """Outputs of one update as the model evaluates its graph."""
    region = [case['state'].get(word, 0) for word in range(kf_update.WORDS_PER_CAVITY)]
    gains_i = [case['gain_i'][address] for address in range(512)]
    gains_q = [case['gain_q'][address] for address in range(512)]
    parameters = {'T': case['T'], 'base': case['base'], 'scale': case['scale']}
    region, outputs = reference.run_update(region, reference.Sample(*case['samples']), parameters,
                                           gains_i, gains_q)
    stored = kf_update.STATES + kf_update.COVARIANCE
    return {
        'stores': {kf_update.LAYOUT[name]: reference.half_of(region[kf_update.LAYOUT[name][0]],
                                                             kf_update.LAYOUT[name][1])
                   for name in stored},
        'drive_i': outputs['drive_i'] & 0x3FFFF,
        'drive_q': outputs['drive_q'] & 0x3FFFF,
        'detune': outputs['detune'],
        'bin': outputs['bin'],
        'faults': int(any(outputs['faults'])),
        'history': dict(enumerate(outputs['history'])),
    }


def replay(words, lanes, case):
    """Run the microinstructions cycle by cycle with the latencies of the RTL."""
    steps = [decode_word(word, lanes) for word in words]
    horizon = len(steps) + 20
    memory = dict(case['state'])
    registers = [None] * ENTRIES
    lane_results = {}
    state_data = {}
    gain_data = {}
    convert_data = {}
    bin_register = {}
    drive_hold = {0: {}, 1: {}}
    reciprocal_done = {}
    reciprocal_busy_until = 0
    snapshot = None
    out = {'stores': {}, 'history': {}, 'faults': 0, 'drives': []}
    holding = {}
    drive_output = None
    errors = []
    constants = {0: 0, 1: fp32.ONE, 2: 0x40000000, 3: case['T'], 4: case['base'], 5: case['scale']}

    def latest(table, t):
        known = [cycle for cycle in table if cycle <= t]
        return table[max(known)] if known else None

    def half(word, upper):
        if word is None:
            return None
        return (word >> (32 * upper)) & 0xFFFFFFFF

    for t in range(horizon):
        fields = steps[t] if t < len(steps) else decode_word(0, lanes)

        # write ports of this cycle (lane k on port k, loads on port LANES)
        writes = []
        for k in range(lanes):
            result = lane_results.get((t, k))
            if result is not None and result[1]:
                writes.append((k, result[2], result[0]))
        source = fields['load_source']
        if source != SOURCE_NONE:
            if source in (SOURCE_STATE_LOW, SOURCE_STATE_HIGH):
                data = half(latest(state_data, t), source == SOURCE_STATE_HIGH)
            elif source == SOURCE_RECIPROCAL:
                done = reciprocal_done.get(t)
                if done is None:
                    errors.append(f'step {t}: reciprocal result written without a done')
                    data = None
                else:
                    data = done
            elif source == SOURCE_SAMPLE:
                data = latest(convert_data, t)
            else:
                errors.append(f'step {t}: load source {source} unknown')
                data = None
            writes.append((lanes, fields['load_destination'], data))
        elif t in reciprocal_done:
            errors.append(f'step {t}: reciprocal result dropped')
        targets = [entry for _, entry, _ in writes]
        if len(targets) != len(set(targets)):
            errors.append(f'step {t}: two write ports write one entry')

        def read(entry):
            for _, target, data in sorted(writes, reverse=True):
                if target == entry:
                    return data
            return registers[entry]

        def aux_value(code):
            if code in constants:
                return constants[code]
            if code in (6, 7, 8, 9):
                word = latest(gain_data, t)
                pair = word[(code - 6) // 2] if word is not None else None
                return half(pair, code % 2)
            if code in (10, 11):
                return half(latest(state_data, t), code == 11)
            if code == 12:
                return latest(convert_data, t)
            errors.append(f'step {t}: aux code {code} unknown')
            return None

        shared = read(fields['shared_read'])
        uses_shared = [name for name in ('state_write', 'drive_load', 'bin_load', 'push', 'capture')
                       if fields[name]]
        if shared is None and uses_shared:
            errors.append(f'step {t}: {uses_shared[0]} reads an undefined value')
            continue

        # lane issue
        for k, lane in enumerate(fields['lanes']):
            if not lane['issue']:
                continue
            operands = []
            for position in range(3):
                select = lane['select_' + 'abc'[position]]
                if select == SELECT_PORT:
                    value = shared if position == 2 else read(lane['read_' + 'ab'[position]])
                elif select == SELECT_AUX:
                    value = aux_value(lane['aux'])
                elif SELECT_BYPASS <= select < SELECT_BYPASS + lanes:
                    result = lane_results.get((t, select - SELECT_BYPASS))
                    value = result[0] if result is not None else None
                elif select == SELECT_CONSTANT:
                    value = fp32.MINUS_ZERO if position == 2 else fp32.ONE
                else:
                    value = 0
                operands.append(value)
            if None in operands:
                errors.append(f'step {t}: lane {k} reads an undefined operand {operands}')
                result = None
            else:
                result = fp32.lane(*operands, lane['negate_product'], lane['negate_addend'])
            lane_results[(t + LANE_LATENCY, k)] = (result, lane['write'], lane['destination'])

        # units fed by the shared read port
        if fields['reciprocal_start']:
            if t < reciprocal_busy_until:
                errors.append(f'step {t}: reciprocal started while busy')
            if shared is None:
                errors.append(f'step {t}: reciprocal operand undefined')
            else:
                result, fault = fp32.reciprocal(shared)
                reciprocal_done[t + RECIPROCAL_LATENCY] = result
                out['faults'] |= fault
            reciprocal_busy_until = t + RECIPROCAL_LATENCY
        if fields['state_request']:
            address = fields['state_word']
            if fields['state_write']:
                if fields['state_halves'] not in (1, 2):
                    errors.append(f'step {t}: store halves {fields["state_halves"]}')
                upper = fields['state_halves'] == 2
                out['stores'][(address, int(upper))] = shared
                old = memory.get(address, 0)
                mask = 0xFFFFFFFF << (32 * upper)
                memory[address] = (old & ~mask) | ((shared or 0) << (32 * upper))
            else:
                state_data[t + MEMORY_LATENCY] = memory.get(address)
        if fields['gain_request']:
            bin_value = latest(bin_register, t)
            if bin_value is None:
                errors.append(f'step {t}: gain read before the bin')
            else:
                address = bin_value * 4 + fields['gain_word']
                gain_data[t + MEMORY_LATENCY] = (case['gain_i'][address], case['gain_q'][address])
        if fields['snapshot']:
            snapshot = list(case['samples'])
        if fields['convert']:
            if snapshot is None:
                errors.append(f'step {t}: convert before the snapshot')
            else:
                convert_data[t + CONVERT_LATENCY] = fp32.from_int18(snapshot[fields['convert_select']])
        if fields['drive_load'] and fields['bin_load']:
            errors.append(f'step {t}: drive and bin load together')
        if fields['drive_load']:
            drive_hold[fields['drive_component']][t + 2] = fp32.float_to_int(shared, False)
        if fields['bin_load']:
            bin_register[t + BIN_LATENCY] = fp32.float_to_int(shared, True)
            out['bin'] = bin_register[t + BIN_LATENCY]
        if fields['drive_send']:
            drive_output = (latest(drive_hold[0], t), latest(drive_hold[1], t))
            out['drives'].append((t + 1, drive_output))
        if fields['push']:
            out['detune'] = shared
        if fields['capture']:
            holding[fields['capture_index']] = (t, shared)
        if fields['commit']:
            out['history'] = {index: value for index, (cycle, value) in holding.items() if cycle < t}
            out['record_drive'] = drive_output
            if drive_output is None:
                errors.append(f'step {t}: commit before the drive was sent')

        for _, target, data in writes:
            registers[target] = data

    return out, errors


def compare(expected, observed, errors):
    problems = list(errors)
    for key, value in expected['stores'].items():
        if observed['stores'].get(key) != value:
            got = observed['stores'].get(key)
            problems.append(f'store word {key[0]} half {key[1]}: expected {value:08x}, got '
                            + ('none' if got is None else f'{got:08x}'))
    extra = set(observed['stores']) - set(expected['stores'])
    if extra:
        problems.append(f'unexpected stores {sorted(extra)}')
    if len(observed['drives']) != 1:
        problems.append(f'{len(observed["drives"])} drive outputs')
    else:
        drive = observed['drives'][0][1]
        if drive != (expected['drive_i'], expected['drive_q']):
            problems.append(f'drive {drive}, expected {(expected["drive_i"], expected["drive_q"])}')
        if observed.get('record_drive') != drive:
            problems.append('history record drive differs from the output')
    for key in ('detune', 'bin', 'faults'):
        if observed.get(key) != expected.get(key):
            problems.append(f'{key}: expected {expected.get(key)}, got {observed.get(key)}')
    if observed['history'] != expected['history']:
        problems.append('history record states differ')
    return problems


def check(words, lanes, cases):
    failures = 0
    for seed in range(cases):
        case = random_case(seed)
        expected = expected_outputs(case)
        observed, errors = replay(words, lanes, case)
        problems = compare(expected, observed, errors)
        if problems:
            failures += 1
            if failures <= 2:
                print(f'  case {seed}: ' + '; '.join(problems[:4]))
    return failures


def broken_variants(words, lanes):
    """Schedules with one deliberate fault each, for checking the checker."""
    variants = []
    steps = [decode_word(word, lanes) for word in words]

    for t, fields in enumerate(steps):
        lane = fields['lanes'][0]
        if lane['issue'] and lane['select_a'] == SELECT_PORT:
            broken = [dict(step, lanes=[dict(x) for x in step['lanes']]) for step in steps]
            broken[t]['lanes'][0]['read_a'] = (lane['read_a'] + 1) % ENTRIES
            variants.append(('operand read from the wrong entry', broken))
            break

    for t, fields in enumerate(steps):
        lane = fields['lanes'][0]
        if lane['issue'] and t + 1 < len(steps) and not steps[t + 1]['lanes'][0]['issue']:
            if any(step['lanes'][k]['issue'] and step['lanes'][k][name] == SELECT_BYPASS
                   for step in steps[t + LANE_LATENCY:t + LANE_LATENCY + 1]
                   for k in range(lanes) for name in ('select_a', 'select_b', 'select_c')):
                broken = [dict(step, lanes=[dict(x) for x in step['lanes']]) for step in steps]
                broken[t + 1]['lanes'][0] = dict(lane)
                broken[t]['lanes'][0] = {name: 0 for name, _ in LANE_FIELDS}
                variants.append(('lane op issued one cycle late', broken))
                break

    for t, fields in enumerate(steps):
        if fields['reciprocal_start']:
            broken = [dict(step, lanes=[dict(x) for x in step['lanes']]) for step in steps]
            broken[t]['shared_read'] = (fields['shared_read'] + 3) % ENTRIES
            variants.append(('reciprocal operand from the wrong entry', broken))
            break

    return [(name, [encode_word(step, lanes) for step in broken]) for name, broken in variants]


# Command line

def main():
    parser = argparse.ArgumentParser(description='Schedule the Kalman update and write the schedule ROM.')
    parser.add_argument('--write', action='store_true', help='write rtl/kf_schedule_rom.sv')
    parser.add_argument('--check', action='store_true', help='replay the ROM against the graph')
    parser.add_argument('--self-test', action='store_true',
                        help='show that the replay rejects broken schedules')
    parser.add_argument('--cases', type=int, default=8)
    parser.add_argument('--rom', default=str(ROM_PATH))
    arguments = parser.parse_args()

    ops = kf_update.update_graph()
    problems = kf_update.check_graph(ops)
    if problems:
        for problem in problems:
            print('graph:', problem)
        return 1

    failed = False
    schedules = {}
    print('lanes  lane ops  ROM steps  update  period  round  peak entries')
    for lanes in (1, 2, 3):
        schedule = build(lanes, ops)
        schedules[lanes] = schedule
        print(f'{lanes:5d}  {schedule.lane_ops():8d}  {schedule.length:9d}  {schedule.update_cycles():6d}'
              f'  {schedule.period():6d}  {schedule.round_cycles():5d}  {schedule.peak_live():12d}')
        if schedule.peak_live() > ENTRIES:
            print(f'FAIL: {lanes} lanes need {schedule.peak_live()} entries')
            failed = True
    chosen = schedules[CHOSEN_LANES]
    if chosen.update_cycles() > UPDATE_LIMIT:
        print(f'FAIL: update takes {chosen.update_cycles()} cycles, limit {UPDATE_LIMIT}')
        failed = True
    if chosen.round_cycles() > ROUND_LIMIT:
        print(f'FAIL: round takes {chosen.round_cycles()} cycles, limit {ROUND_LIMIT}')
        failed = True

    text = rom_text(schedules)
    if arguments.write:
        pathlib.Path(arguments.rom).write_text(text)
        print(f'wrote {arguments.rom}')
    elif arguments.check:
        rom = pathlib.Path(arguments.rom)
        if not rom.exists() or rom.read_text() != text:
            print(f'FAIL: {arguments.rom} differs from the generated schedule (run with --write)')
            failed = True

    if arguments.check or arguments.self_test:
        for lanes in (1, 2, 3):
            words = read_rom(arguments.rom, lanes)
            if arguments.check:
                print(f'replaying {len(words)} steps with {lanes} lanes over {arguments.cases} cases')
                failures = check(words, lanes, arguments.cases)
                if failures:
                    print(f'FAIL: {failures} of {arguments.cases} cases differ from the graph')
                    failed = True
            if arguments.self_test:
                for name, broken in broken_variants(words, lanes):
                    failures = check(broken, lanes, 2)
                    verdict = 'rejected' if failures else 'NOT rejected'
                    print(f'broken schedule, {lanes} lanes, {name}: {verdict}')
                    if not failures:
                        failed = True

    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Testbench case generator"""

import itertools
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import meridian_model as model

MAGIC = 0x4D414351
CONSTANT, NOISE, EXPLICIT = 0, 1, 2
SKEW_LIMIT = 0xFF

# Action codes shared with the testbench
WRITE, READ_CHECK, COMMAND, ARM, READOUT, STOP_FORCED, STOP_IDLE, STOP_READOUT = range(1, 9)
READY_HIGH, READY_RANDOM, READY_LONG_LOW = 0, 1, 2
STOP_HELD, STOP_STREAMING, STOP_LAST_HELD = 0, 1, 2

APPLY, ARM_BIT, READ, CLEAR = 1, 2, 8, 32
TRIGGER, DECIMATION, PRE, POST = 0x08, 0x09, 0x0A, 0x0B
STATUS = 0x02
SLICE_MAP = 0x10

FRAME_WORDS = 52
WINDOW = 48


def slice_map_registers(slice_map):
    return [sum(slice_map[4 * q + e] << (8 * e) for e in range(4)) for q in range(8)]


class Case:
    def __init__(self, name):
        self.name = name
        self.params = [0] * 64
        self.last_deadline = 0
        self.segments = []
        self.position = 0
        self.actions = []
        self.records = []
        self.trigger_schedule = [(0, model.TriggerConfig())]
        self.map_schedule = [(0, list(model.DEFAULT_SLICE_MAP))]
        self.reset_points = []
        self.apply_points = []
        self.signatures = []
        self.encodings = []
        self.slice_map = list(model.DEFAULT_SLICE_MAP)
        self.trigger = model.TriggerConfig()

    # Stream building
    def constant(self, length, value):
        self.segments.append((self.position, length, CONSTANT, value, 0, 0, None))
        self.position += length

    def noise(self, length, seed, low, high):
        self.segments.append((self.position, length, NOISE, seed, low, high, None))
        self.position += length

    def words(self, sample_words, length=None):
        """Explicit sample words, repeated over length words when it is given"""
        lane_words = []
        for samples in sample_words:
            input_bytes = [0] * 32
            for p, sample in enumerate(samples):
                input_bytes[self.slice_map[p]] = sample
            lane_words.append(input_bytes)
        period = 0 if length is None else len(lane_words)
        length = len(lane_words) if length is None else length
        self.segments.append((self.position, length, EXPLICIT, 0, 0, period, lane_words))
        self.position += length

    def input_bytes(self, index):
        for start, length, kind, a, b, c, data in self.segments:
            if start <= index < start + length or (start + length == self.position and index >= start):
                if kind == CONSTANT:
                    return [a] * 32
                if kind == NOISE:
                    return [model.noise_byte(a, index, i, b, c) for i in range(32)]
                if c:
                    return data[(index - start) % c]
                return data[index - start] if index < start + length else data[-1]
        raise ValueError(index)

    # Actions
    def action(self, op, a=0, b=0, c=0, budget=FRAME_WORDS):
        deadline = max(self.position, self.last_deadline) + budget
        self.last_deadline = deadline
        self.actions.append((self.position, deadline, op, a, b, c))

    def write(self, address, value):
        self.action(WRITE, address, value)

    def command(self, bits, budget=3 * FRAME_WORDS):
        self.action(COMMAND, bits, budget=budget)

    def read_check(self, address, mask, value):
        self.action(READ_CHECK, address, mask, value)

    def neutral_value(self, configs):
        for value in list(range(0x7C, 0x80)) + list(range(256)):
            if all(config.classify(value) is None or not config.enable for config in configs):
                return value
        raise ValueError("no neutral value")

    def apply(self, trigger=None, slice_map=None, record=None, gap_extra=0, fill=None):
        """Write and apply a configuration inside a gap that has no trigger event, or one of fill"""
        old_trigger = self.trigger
        new_trigger = trigger or self.trigger
        start = self.position
        writes = 0
        if trigger:
            self.write(TRIGGER, trigger.register())
            writes += 1
        if slice_map:
            for q, value in enumerate(slice_map_registers(slice_map)):
                self.write(SLICE_MAP + q, value)
                writes += 1
        if record:
            self.write(DECIMATION, record.mode | (record.shift << 4))
            self.write(PRE, record.pre)
            self.write(POST, record.post)
            writes += 3
        self.command(APPLY)
        gap = (writes + 4) * FRAME_WORDS + gap_extra
        self.constant(gap, self.neutral_value([old_trigger, new_trigger]) if fill is None else fill)
        switch = start + gap - FRAME_WORDS
        if trigger:
            self.trigger = trigger
            self.trigger_schedule.append((switch, trigger))
        if slice_map:
            self.slice_map = list(slice_map)
            self.map_schedule.append((switch, list(slice_map)))
        if not (record and record.refused()):
            self.apply_points.append(switch)
        return gap

    def settle(self, low=0x00, high=0x7B, seed=0x5E77):
        """Pad the stream until every action so far has finished"""
        if self.last_deadline > self.position:
            self.noise(self.last_deadline - self.position, seed + self.position, low, high)

    def readout_budget(self, index, ready):
        config = self.records[index][0]
        words = 8 * (config.pre + config.post + 1)
        scale = {READY_HIGH: 1.0, READY_RANDOM: 2.5, READY_LONG_LOW: 2.5}[ready]
        return int(1.1 * (words * scale + (400 if ready == READY_LONG_LOW else 0))) + 8 * FRAME_WORDS

    def skip(self, words):
        self.constant(words, self.neutral_value([self.trigger]))

    # Model
    def config_at(self, schedule, index):
        current = schedule[0][1]
        for switch, value in schedule:
            if switch <= index:
                current = value
        return current

    def run_model(self):
        self.samples = []
        self.fires = []
        self.events = []
        trigger = model.Trigger()
        resets = set(self.reset_points)
        applies = set(self.apply_points)
        for index in range(self.position):
            if index in resets:
                assert not trigger.armed, "reset point {} with the trigger armed".format(index)
                trigger = model.Trigger()
            if index in applies:
                trigger.armed = False
            samples = model.apply_slice_map(self.input_bytes(index), self.config_at(self.map_schedule, index))
            fire, fraction = trigger.step(samples, self.config_at(self.trigger_schedule, index))
            self.samples.append(samples)
            self.fires.append(fire)
            if fire is not None:
                self.events.append((index, fire, fraction))

    def add_record(self, config, target, window=WINDOW):
        self.records.append((config, target, window))
        return len(self.records) - 1

    def arm(self, config, target, window=WINDOW):
        """Arm so that record word 0 is near stream word target"""
        index = self.add_record(config, target, window)
        assert target - 70 >= self.last_deadline, "arm of record {} before earlier actions end".format(index)
        self.actions.append((target - 60, target - 20, ARM, index, 0, 0))
        self.last_deadline = max(self.last_deadline, target + FRAME_WORDS)
        return index

    def readout(self, index, ready=READY_HIGH, at=None, budget=None):
        self.action(READOUT, index, ready, budget=self.readout_budget(index, ready))

    def record_candidates(self, index):
        config, target, window = self.records[index]
        entries = []
        for start in range(target - window, target + window):
            words = self.samples[start:]
            fires = self.fires[start:]
            result = model.record(words, fires, config, start)
            entries.append((start, result))
        return entries

    # Output
    def write_file(self, directory):
        self.run_model()
        out = [MAGIC, len(self.params)] + self.params
        out.append(len(self.segments))
        for start, length, kind, a, b, c, data in self.segments:
            out += [start, length, kind, a, b, c]
            if kind == EXPLICIT:
                for input_bytes in data:
                    out += [sum(input_bytes[4 * k + j] << (8 * j) for j in range(4)) for k in range(8)]
        out.append(len(self.events))
        for index, position, fraction in self.events:
            out += [index, position | (fraction << 8)]
        out.append(len(self.actions))
        for action in self.actions:
            out += list(action)
        variants = []
        variant_index = {}
        out.append(len(self.records))
        for number in range(len(self.records)):
            config, target, window = self.records[number]
            entries = self.record_candidates(number)
            out += [target, target - window, len(entries), (config.mode << 8) | config.shift]
            for start, result in entries:
                if result is None:
                    out += [0xFFFFFFFF, 0, 0, 0]
                    continue
                descriptor, readout = result
                key = tuple(readout)
                if key not in variant_index:
                    variant_index[key] = len(variants)
                    variants.append(readout)
                word0, word1, _, _ = model.descriptor_registers(descriptor)
                out += [variant_index[key], word0, word1, descriptor["trigger_offset"]]
        out.append(len(variants))
        for readout in variants:
            out += [len(readout)] + readout
        out.append(len(self.signatures))
        for signature in self.signatures:
            out.append(len(signature))
            for offset, position, fraction in signature:
                out += [offset, position | (fraction << 8)]
        out.append(len(self.encodings))
        for entry in self.encodings:
            out += entry
        out.append(MAGIC)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/make_cases.py: {} run\n".format(self.name))
            handle.write("".join("{:08x}\n".format(value & 0xFFFFFFFF) for value in out))
        print("wrote {} ({} words, {} events, {} actions, {} records, {} variants)".format(
            path, len(out), len(self.events), len(self.actions), len(self.records), len(variants)))


def stop_parameters(config, wait):
    """Words to wait between arm and stop, with the record's decimation"""
    return wait | (config.mode << 16) | (config.shift << 20)


def sine_words(period, words, phase):
    """Rising through 0x80 once a period, repeating after the given words"""
    return [[int(round(128 + 100 * math.sin(2 * math.pi * (32 * w + p - phase) / period))) for p in range(32)]
            for w in range(words)]


def edge_word(low, high, position, ramp=0):
    """Samples low before position and high from it on"""
    return [low + ramp * p if p < position else high for p in range(32)]


def lane_setup(case, slips, skews, marker_period=0, seed=1):
    case.params[0:8] = slips
    case.params[8:16] = skews
    case.params[16] = marker_period
    case.params[17] = seed


def make_workload():
    case = Case("workload")
    lane_setup(case, [3, 17, 0, 39, 22, 8, 31, 12], [0, 1, 2, 1, 0, 2, 1, 0], seed=11)
    case.noise(200, 0x1234, 0x00, 0x7B)
    target = 140
    record = case.arm(model.RecordConfig(256, 255), target)
    case.noise(target + 330 - case.position, 0x2345, 0x00, 0x7B)
    case.words([edge_word(0x10, 0xE0, 13, 3)])
    case.noise(300, 0x3456, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=9000)
    case.noise(4400, 0x4567, 0x00, 0x7B)
    case.params[18] = case.position
    return case


def make_trigger():
    case = Case("trigger")
    lane_setup(case, [1, 0, 38, 5, 20, 9, 27, 33], [1, 0, 2, 0, 1, 2, 0, 1], marker_period=6, seed=3)
    case.skip(40)
    # Check rising edges with hysteresis
    case.words([
        edge_word(0x20, 0x90, 5),
        [0x90] * 16 + [0x7D] * 16,
        [0x7D] * 8 + [0x81] + [0x7B] * 10 + [0x85] * 13,
        [0x40] * 31 + [0x10],
        [0xFF] + [0x10] * 31,
        [0x7F] * 32,
        [0x81] * 32,
        [0x00, 0x80, 0x00, 0x80] * 8,
        [0x7C, 0x80] * 16,
        [0x60] * 32,
        [0x80] + [0x7B] * 31,
        [0x7B] * 31 + [0x80],
        [0x7B] * 31 + [0x7B],
        [0x80] * 32,
    ])
    # Sweep every arm and fire pair through the prefix, entering each word disarmed
    sweep = []
    for arm_position in range(31):
        for fire_position in range(arm_position + 1, 32):
            samples = [0x7D] * 32
            samples[arm_position] = 0x10
            samples[fire_position] = 0xC0
            sweep.append(samples)
    case.words(sweep)
    case.noise(300, 0x51, 0x00, 0xFF)
    case.noise(200, 0x52, 0x70, 0x90)
    # Check falling edges
    falling = model.TriggerConfig(0x60, 0x10, True, True)
    case.skip(4)
    case.apply(trigger=model.TriggerConfig(0x60, 0x10, True, False))
    case.apply(trigger=falling)
    case.words([
        edge_word(0xF0, 0x20, 7),
        [0x20] * 16 + [0x65] * 16,
        [0x65] * 4 + [0x60] + [0x71] * 5 + [0x40] * 22,
        [0x90] * 31 + [0xE0],
        [0x60] + [0xE0] * 31,
        [0x00] + [0xFF] * 31,
    ])
    case.noise(300, 0x53, 0x00, 0xFF)
    case.noise(200, 0x54, 0x50, 0x78)
    # Check a reversed slice map
    case.skip(4)
    case.apply(slice_map=[model.DEFAULT_SLICE_MAP[31 - p] for p in range(32)])
    case.words([edge_word(0x10, 0x20, 9), edge_word(0x70, 0x10, 22)])
    case.noise(200, 0x57, 0x00, 0xFF)
    case.skip(4)
    case.apply(slice_map=model.DEFAULT_SLICE_MAP)
    # Check hysteresis larger than the level
    case.skip(4)
    case.apply(trigger=model.TriggerConfig(0x10, 0x20, False, False))
    case.apply(trigger=model.TriggerConfig(0x10, 0x20, False, True))
    case.words([[0x00, 0xFF] * 16, [0x0F] * 32, [0x10] * 32])
    case.noise(100, 0x55, 0x00, 0xFF)
    # Check disabled trigger clears the armed state
    case.skip(4)
    case.apply(trigger=model.TriggerConfig(0x80, 0x08, False, False))
    case.apply(trigger=model.TriggerConfig(0x80, 0x08, False, True))
    case.words([[0x10] * 32, [0x7C] * 32])
    case.apply(trigger=model.TriggerConfig(0x80, 0x08, False, False))
    case.apply(trigger=model.TriggerConfig(0x80, 0x08, False, True))
    case.words([[0x90] * 32, [0x10] * 32, [0x90] * 32])
    case.noise(300, 0x56, 0x00, 0xFF)
    case.skip(100)
    # Take the first crossing after a long prefill of a periodic signal, then with decimation
    sine = sine_words(280, 35, 11.6)
    for config in (model.RecordConfig(400, 100), model.RecordConfig(24, 8, 2, 4)):
        ratio = 1 << config.shift if config.mode else 1
        case.apply(record=config)
        case.settle(high=0x77)
        target = case.position + 120
        case.words(sine, length=target + WINDOW + (config.pre + config.post + 2) * ratio + 80 - case.position)
        record = case.arm(config, target)
        case.readout(record, READY_HIGH)
        case.settle()
    case.skip(100)
    # Check that an apply disarms a trigger that the old settings left armed
    case.apply(trigger=model.TriggerConfig(100, 10, False, False))
    case.apply(trigger=model.TriggerConfig(100, 10))
    case.constant(40, 80)
    config = model.RecordConfig(0, 8)
    case.apply(trigger=model.TriggerConfig(60, 10), record=config, fill=80)
    target = case.position + 80
    record = case.arm(config, target)
    case.constant(target + WINDOW + 150 - case.position, 80)
    case.words([[80] * 8 + [30] * 8 + [40, 44, 48, 52, 56, 59, 63, 70] + [80] * 8])
    case.constant(40, 80)
    case.readout(record, READY_HIGH)
    case.constant(case.last_deadline - case.position + 100, 80)
    case.params[18] = case.position
    return case


def make_decimation():
    case = Case("decimation")
    lane_setup(case, [0, 11, 29, 39, 4, 16, 35, 23], [0, 2, 1, 0, 2, 1, 0, 1], seed=5)
    case.noise(100, 0x61, 0x00, 0x7B)
    # The bench picks the arm cycle of each record to cover both word parities
    plans = [(0, 0, 2, 2, 50)] + [(1, 1, 2, 3, 50)] * 3 + [(2, 1, 2, 3, 50)] * 3 + [(1, 8, 0, 2, 258)] * 3 + [(2, 8, 0, 2, 258)] * 3
    seed = 0x100
    for mode, shift, pre, post, fire_offset in plans:
        config = model.RecordConfig(pre, post, mode, shift)
        case.noise(20, seed, 0x00, 0x7B)
        seed += 1
        case.apply(record=config)
        case.noise(120, seed, 0x00, 0x7B)
        seed += 1
        case.settle(high=0x7B)
        target = case.position + 80
        record = case.arm(config, target)
        window = WINDOW
        fire_index = target + fire_offset
        case.noise(fire_index - case.position, seed, 0x00, 0x7B)
        seed += 1
        case.words([edge_word(0x05, 0xC0 + fire_offset % 7, 3 + fire_offset % 29, 2)])
        ratio = 1 << shift if mode else 1
        span = (post + 3) * ratio + window + 40
        case.noise(span, seed, 0x00, 0x7B)
        seed += 1
        case.words([edge_word(0x05, 0xD0, 9)])
        case.noise((post + 2) * ratio + 40, seed, 0x00, 0x7B)
        seed += 1
        case.readout(record, READY_HIGH, budget=3000)
        case.noise(300, seed, 0x00, 0x7B)
        seed += 1
    case.params[18] = case.position
    return case


def make_record_limits():
    case = Case("record_limits")
    lane_setup(case, [7, 0, 14, 21, 28, 35, 39, 2], [2, 2, 1, 1, 0, 0, 1, 2], seed=7)
    case.noise(60, 0x71, 0x00, 0x7B)
    # Check the 511-word clamp
    clamp = model.RecordConfig(300, 211)
    case.apply(record=clamp)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(clamp, target)
    case.noise(target + 380 - case.position, 0x72, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xF0, 29, 1)])
    case.noise(260, 0x73, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=9000)
    case.noise(5000, 0x74, 0x00, 0x7B)
    # Stop early in a long prefill, right after the clamped record filled every address
    early_stop = model.RecordConfig(400, 100, 1, 2)
    case.apply(record=early_stop)
    case.noise(40, 0x7D, 0x00, 0x7B)
    case.action(STOP_FORCED, early_stop.pre, early_stop.post, stop_parameters(early_stop, 0), budget=5000)
    case.settle()
    # Check a trigger before pre words are written
    early = model.RecordConfig(100, 3)
    case.apply(record=early)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(early, target)
    case.noise(target + 45 - case.position, 0x75, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xF0, 0)])
    case.noise(150, 0x76, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xA0, 17)])
    case.noise(60, 0x77, 0x00, 0x7B)
    case.readout(record, READY_RANDOM, budget=4000)
    case.noise(400, 0x78, 0x00, 0x7B)
    # Check refused counts leave the configuration unchanged
    for refused in (model.RecordConfig(100, 0), model.RecordConfig(300, 212), model.RecordConfig(4, 4, 3, 0),
                    model.RecordConfig(4, 4, 1, 9)):
        assert refused.refused()
        case.write(TRIGGER, model.TriggerConfig(0x20, 0x04).register())
        case.apply(record=refused, gap_extra=FRAME_WORDS)
        case.read_check(STATUS, 1 << 16, 1 << 16)
        case.skip(FRAME_WORDS)
        case.command(CLEAR)
        case.skip(3 * FRAME_WORDS)
        case.read_check(STATUS, 1 << 16, 0)
        case.skip(FRAME_WORDS)
    case.write(TRIGGER, model.TriggerConfig().register())
    case.skip(FRAME_WORDS)
    case.noise(100, 0x79, 0x00, 0x7B)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(early, target)
    case.noise(target + 130 - case.position, 0x7A, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xA0, 31)])
    case.noise(60, 0x7B, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=2000)
    case.noise(500, 0x7C, 0x00, 0x7B)
    case.params[18] = case.position
    return case


def make_stop():
    case = Case("stop")
    lane_setup(case, [9, 18, 27, 36, 5, 14, 23, 32], [0, 0, 1, 1, 2, 2, 0, 1], seed=9)
    case.noise(60, 0x81, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xB0, 12)])
    case.noise(20, 0x80, 0x00, 0x7B)
    # Stop during prefill and during wait trigger
    for pre, post in ((200, 5), (10, 6)):
        config = model.RecordConfig(pre, post)
        case.apply(record=config)
        case.noise(40, 0x82 + pre, 0x00, 0x7B)
        start = case.position
        case.action(STOP_FORCED, pre, post, stop_parameters(config, 60),
                    budget=int(2.75 * 8 * (pre + post + 1)) + 12 * FRAME_WORDS)
        case.settle()
        # Stop in state done has no effect
        case.action(STOP_IDLE, budget=14 * FRAME_WORDS)
        case.settle()
    # Stop a stalled readout, refuse arm and read where they do not apply
    config = model.RecordConfig(20, 40)
    case.params[25:27] = [config.pre, config.post]
    case.apply(record=config)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(config, target)
    case.noise(target + 30 - case.position, 0x88, 0x00, 0x7B)
    case.command(READ)
    case.read_check(STATUS, (1 << 18) | (1 << 7), 1 << 18)
    case.noise(40, 0x89, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xB0, 21)])
    case.noise(160, 0x8A, 0x00, 0x7B)
    case.command(CLEAR)
    case.noise(3 * FRAME_WORDS, 0x8B, 0x00, 0x7B)
    # Stop a readout while it streams, read the record again, then stop with the last word on offer
    case.action(STOP_READOUT, record, STOP_STREAMING, budget=12 * FRAME_WORDS)
    case.settle()
    case.readout(record, READY_HIGH, budget=1500)
    case.noise(700, 0x8D, 0x00, 0x7B)
    case.action(STOP_READOUT, record, STOP_LAST_HELD, budget=16 * FRAME_WORDS + 1000)
    case.settle()
    # Stop a stalled readout with a full FIFO, arm while only the end word is left, and force that record
    case.action(STOP_READOUT, record, STOP_HELD, budget=30 * FRAME_WORDS + 2000)
    case.settle()
    # Change the configuration while recording
    config = model.RecordConfig(4, 60)
    case.apply(record=config)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(config, target)
    case.noise(target + 20 - case.position, 0x8E, 0x00, 0x7B)
    changed = model.RecordConfig(2, 3, 2, 1)
    case.apply(record=changed)
    case.noise(60, 0x8F, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xB0, 3)])
    case.noise(120, 0x90, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=1500)
    case.noise(700, 0x91, 0x00, 0x7B)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(changed, target)
    case.noise(target + 50 - case.position, 0x92, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xB0, 30)])
    case.noise(80, 0x93, 0x00, 0x7B)
    case.readout(record, READY_RANDOM, budget=1500)
    case.noise(600, 0x94, 0x00, 0x7B)
    case.params[18] = case.position
    return case


def make_readout():
    case = Case("readout")
    lane_setup(case, [39, 38, 1, 2, 19, 20, 21, 0], [2, 0, 0, 1, 1, 2, 2, 0], seed=13)
    case.noise(60, 0xA1, 0x00, 0x7B)
    config = model.RecordConfig(20, 30)
    case.apply(record=config)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(config, target)
    case.noise(target + 60 - case.position, 0xA2, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xC0, 15)])
    case.noise(100, 0xA3, 0x00, 0x7B)
    case.readout(record, READY_RANDOM, budget=2500)
    case.noise(2500, 0xA4, 0x00, 0x7B)
    case.readout(record, READY_LONG_LOW, budget=3500)
    case.noise(3500, 0xA5, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=1200)
    case.noise(1200, 0xA6, 0x00, 0x7B)
    # Record once both word counters have carried into their third byte
    case.noise(66000 - case.position, 0xA7, 0x00, 0x7B)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(config, target)
    case.noise(target + 40 - case.position, 0xA8, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xC0, 26)])
    case.noise(100, 0xA9, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=1200)
    case.noise(1200, 0xAA, 0x00, 0x7B)
    case.params[18] = case.position
    return case


def make_ring():
    case = Case("ring")
    lane_setup(case, [0, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 0], seed=17)
    case.noise(6000, 0xB1, 0x00, 0x7B)
    case.params[18] = case.position
    return case


def make_core_reset():
    case = Case("core_reset")
    lane_setup(case, [5, 10, 15, 20, 25, 30, 35, 39], [1, 0, 2, 1, 0, 1, 2, 0], marker_period=4, seed=19)
    case.noise(100, 0xC1, 0x00, 0xFF)
    case.words([[0xFF] * 32])
    # Reset during a recording; the bench writes the trigger level while the core is in reset
    config = model.RecordConfig(40, 40)
    case.apply(record=config)
    case.command(ARM_BIT)
    # Load a slice map that only an apply withdrawn by the core reset carries
    withdrawn = [(3 * p + 5) % 32 for p in range(32)]
    for q, value in enumerate(slice_map_registers(withdrawn)):
        case.write(SLICE_MAP + q, value)
    case.skip(case.last_deadline - case.position + FRAME_WORDS)
    case.params[20] = case.position
    case.reset_points.append(case.position + 20)
    # The bench writes this map while the core is in reset, and the automatic apply takes it
    reset_map = [(11 * p + 7) % 32 for p in range(32)]
    case.params[40:48] = slice_map_registers(reset_map)
    case.map_schedule.append((case.position + 20, reset_map))
    case.slice_map = reset_map
    changed = model.TriggerConfig(0x82, 0x06)
    case.constant(1500, case.neutral_value([case.trigger, changed]))
    case.trigger = changed
    case.trigger_schedule.append((case.position - 10, changed))
    case.noise(300, 0xC2, 0x00, 0xFF)
    case.words([[0xFF] * 32])
    case.skip(10)
    # Record after the reset, then reset during its readout
    case.apply(record=config)
    case.settle(high=0x7B)
    target = case.position + 80
    record = case.arm(config, target)
    case.noise(target + 70 - case.position, 0xC3, 0x00, 0x7B)
    case.words([edge_word(0x30, 0xB0, 11)])
    case.noise(60, 0xC4, 0x00, 0x7B)
    case.readout(record, READY_HIGH, budget=1600)
    case.noise(1600, 0xC5, 0x00, 0x7B)
    case.words([[0xFF] * 32])
    case.skip(10)
    case.params[21] = case.position
    case.reset_points.append(case.position + 40)
    case.constant(1500, case.neutral_value([case.trigger]))
    case.noise(200, 0xC6, 0x00, 0xFF)
    case.words([[0xFF] * 32])
    case.skip(100)
    case.params[18] = case.position
    return case


def make_ring_reset():
    case = Case("ring_reset")
    lane_setup(case, [12, 24, 36, 8, 3, 39, 0, 17], [0, 1, 2, 0, 1, 2, 0, 1], seed=23)
    case.noise(60, 0xD1, 0x00, 0x7B)
    changed = model.TriggerConfig(0x7E, 0x10)
    config = model.RecordConfig(100, 100)
    case.apply(trigger=changed, record=config)
    case.settle(high=0x6D)
    target = case.position + 80
    record = case.arm(config, target)
    case.noise(target + 40 - case.position, 0xD2, 0x00, 0x6D)
    case.params[20] = case.position
    case.noise(400, 0xD3, 0x00, 0x6D)
    case.words([edge_word(0x30, 0x9A, 25)])
    case.noise(60, 0xD4, 0x00, 0x6D)
    case.words([edge_word(0x30, 0x75, 2)])
    case.noise(150, 0xD5, 0x00, 0x6D)
    case.readout(record, READY_RANDOM, budget=4000)
    case.noise(3000, 0xD6, 0x00, 0x6D)
    case.params[18] = case.position
    return case


def make_lane_errors():
    case = Case("lane_errors")
    lane_setup(case, [2, 37, 0, 15, 30, 6, 21, 39], [0, 1, 2, 0, 1, 2, 0, 1], marker_period=4, seed=29)
    case.constant(20, 0x7E)
    case.apply(trigger=model.TriggerConfig(0x80, 0x04, False, False))
    case.params[20] = case.position
    case.constant(9000, 0x7E)
    case.params[18] = case.position
    # Reference encodings for the bench encoder
    negative = [True] * 8
    scramblers = [model.Scrambler() for _ in range(8)]
    for word in range(12):
        marker = word % 5 == 0
        input_bytes = [(37 * word + 11 * i) & 0xFF for i in range(32)]
        entry = [int(marker)] + [sum(input_bytes[4 * k + j] << (8 * j) for j in range(4)) for k in range(8)]
        for lane in range(8):
            if marker:
                encoded, negative[lane] = model.marker_word(lane, negative[lane], scramblers[lane])
            else:
                encoded, negative[lane] = model.lane_word(input_bytes[4 * lane:4 * lane + 4], negative[lane],
                                                          scramblers[lane])
            entry += [encoded & 0xFFFFFFFF, encoded >> 32]
        case.encodings.append(entry)
    return case


def make_align():
    case = Case("align")
    lane_setup(case, [0, 39, 13, 26, 1, 38, 20, 7], [0, SKEW_LIMIT, 1, SKEW_LIMIT, 0, 2, SKEW_LIMIT, 1],
               marker_period=3, seed=31)
    case.noise(400, 0xE1, 0x00, 0xFF)
    case.words([[0xFF] * 32])
    case.skip(10)
    case.params[20] = case.position
    case.constant(1200, case.neutral_value([case.trigger]))
    case.noise(400, 0xE2, 0x00, 0xFF)
    case.skip(60)
    case.params[18] = case.position
    return case


def probe_words(map_a, map_b):
    """Low word, one high byte at a position in every map register of both maps, then a high word"""
    words = [[0x00] * 32]
    for slice_map in (map_a, map_b):
        for q in range(8):
            input_byte = slice_map[4 * q + (q % 4)]
            lane_bytes = [0x20 + (i % 5) for i in range(32)]
            lane_bytes[input_byte] = 0xF0
            words.append(lane_bytes)
    words.append([0xFF] * 32)
    return words


def signature(words, slice_map, trigger_config):
    trigger = model.Trigger()
    events = []
    for offset, lane_bytes in enumerate(words):
        fire, fraction = trigger.step(model.apply_slice_map(lane_bytes, slice_map), trigger_config)
        if fire is not None:
            events.append((offset, fire, fraction))
    return events


def make_apply_reset():
    case = Case("apply_reset")
    lane_setup(case, [4, 8, 12, 16, 24, 28, 32, 36], [0, 1, 0, 1, 0, 1, 0, 1], seed=37)
    trigger_a = model.TriggerConfig(0x84, 0x10)
    trigger_b = model.TriggerConfig(0x7E, 0x30)
    map_a = [(5 * p + 3) % 32 for p in range(32)]
    map_b = [(7 * p + 11) % 32 for p in range(32)]
    words = probe_words(map_a, map_b)
    signature_a = signature(words, map_a, trigger_a)
    signature_b = signature(words, map_b, trigger_b)
    # Check that every mix of old, new and reset registers shows a third signature
    registers = {
        "a": [trigger_a.register()] + slice_map_registers(map_a),
        "b": [trigger_b.register()] + slice_map_registers(map_b),
        "d": [model.TriggerConfig().register()] + slice_map_registers(model.DEFAULT_SLICE_MAP),
    }
    for choice in itertools.product("abd", repeat=9):
        if len(set(choice)) == 1 and choice[0] != "d":
            continue
        values = [registers[c][r] for r, c in enumerate(choice)]
        trigger_value = values[0]
        mixed_trigger = model.TriggerConfig(trigger_value & 0xFF, (trigger_value >> 8) & 0xFF,
                                            bool(trigger_value >> 16 & 1), bool(trigger_value >> 17 & 1))
        mixed_map = [(values[1 + p // 4] >> (8 * (p % 4))) & 0x1F for p in range(32)]
        mixed = signature(words, mixed_map, mixed_trigger)
        assert mixed != signature_a and mixed != signature_b, choice
    case.signatures = [signature_a, signature_b]
    neutral = case.neutral_value([trigger_a, trigger_b, model.TriggerConfig()])
    iterations = 28
    iteration_words = 16 * FRAME_WORDS
    case.params[20] = neutral
    case.params[21] = len(words)
    case.params[22] = iterations
    case.params[23] = iteration_words
    case.params[32:41] = registers["a"]
    case.params[41:50] = registers["b"]
    case.constant(100, neutral)
    case.params[24] = case.position
    # Probe at the end of the first apply and of every iteration
    for iteration in range(iterations + 2):
        case.constant(iteration_words - len(words), neutral)
        case.segments.append((case.position, len(words), EXPLICIT, 0, 0, 0, [list(w) for w in words]))
        case.position += len(words)
    case.constant(100, neutral)
    case.params[18] = case.position
    case.trigger_schedule = [(0, model.TriggerConfig(0x80, 0x04, False, False))]
    return case


def check_coding():
    """Round-trip every code through the decoder and look for false commas"""
    for negative in (True, False):
        for byte in range(256):
            field, after = model.encode_symbol(byte, negative)
            decoded = model.decode_symbol(field, negative)
            assert decoded == (byte, False, False, False, after), (byte, negative, decoded)
    negative = True
    scrambler = model.Scrambler()
    bits = ""
    for word in range(400):
        if word % 31 == 0:
            encoded, negative = model.marker_word(word % 8, negative, scrambler)
        else:
            encoded, negative = model.lane_word([(word * 7 + j * 61) & 0xFF for j in range(4)], negative, scrambler)
        bits += model.from_field(encoded, 40)
    commas = {offset % 40 for offset in range(len(bits) - 10)
              if model.to_field(bits[offset:offset + 10]) in (model.K28_5_NEGATIVE, model.K28_5_POSITIVE)}
    assert commas == {0}, commas
    print("8b/10b: 512 data codes decode, commas only at symbol 0 of markers")


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.relpath(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    os.makedirs(directory, exist_ok=True)
    check_coding()
    makers = [make_workload, make_align, make_trigger, make_decimation, make_record_limits, make_stop,
              make_readout, make_ring, make_core_reset, make_ring_reset, make_lane_errors, make_apply_reset]
    for maker in makers:
        case = maker()
        print("case {}".format(case.name))
        case.write_file(directory)


if __name__ == "__main__":
    main()

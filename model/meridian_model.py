"""Meridian-ACQ reference model"""

# 8b/10b sub-block codes for running disparity negative, written abcdei and fghj
CODE_5B6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE_3B4B = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
ALTERNATE_7 = "0111"
K28_6B = "001111"

K28_5_NEGATIVE = 0x17C
K28_5_POSITIVE = 0x283

DEFAULT_SLICE_MAP = [4 * (p % 8) + p // 8 for p in range(32)]


def invert(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def disparity(bits):
    return 2 * bits.count("1") - len(bits)


def to_field(bits):
    return sum(1 << index for index, bit in enumerate(bits) if bit == "1")


def from_field(value, width):
    return "".join("1" if (value >> index) & 1 else "0" for index in range(width))


def encode_6b(value, negative):
    code = CODE_5B6B[value]
    if negative:
        return code
    if disparity(code) != 0 or value == 7:
        return invert(code)
    return code


def encode_4b(value, low, negative):
    # Use the alternate 7 where the standard one would make a run of five
    if value == 7:
        if (negative and low in (17, 18, 20)) or (not negative and low in (11, 13, 14)):
            code = ALTERNATE_7
        else:
            code = CODE_3B4B[7]
    else:
        code = CODE_3B4B[value]
    if negative:
        return code
    if disparity(code) != 0 or value == 3 or code == ALTERNATE_7:
        return invert(code)
    return code


def next_disparity(bits, negative):
    balance = disparity(bits)
    if balance > 0:
        return False
    if balance < 0:
        return True
    return negative


def encode_symbol(byte, negative):
    """Encode one data byte; returns (10-bit field, running disparity negative)"""
    low = byte & 31
    high = byte >> 5
    six = encode_6b(low, negative)
    negative = next_disparity(six, negative)
    four = encode_4b(high, low, negative)
    negative = next_disparity(four, negative)
    return to_field(six + four), negative


def encode_comma(negative):
    field = K28_5_NEGATIVE if negative else K28_5_POSITIVE
    return field, not negative


def build_decode_table():
    table = {}
    for byte in range(256):
        for negative in (True, False):
            field, _ = encode_symbol(byte, negative)
            table.setdefault(field, set()).add((byte, False, negative))
    for negative in (True, False):
        field = K28_5_NEGATIVE if negative else K28_5_POSITIVE
        table.setdefault(field, set()).add((0xBC, True, negative))
    return table


DECODE_TABLE = build_decode_table()


def decode_symbol(field, negative):
    """Decode one symbol; returns (byte, is_k, code_error, disparity_error, negative)"""
    six = from_field(field, 10)[:6]
    four = from_field(field, 10)[6:]
    after_six = next_disparity(six, negative)
    after_four = next_disparity(four, after_six)
    entries = DECODE_TABLE.get(field)
    if not entries:
        return 0, False, True, False, after_four
    matching = [entry for entry in entries if entry[2] == negative]
    if matching:
        byte, is_k, _ = matching[0]
        return byte, is_k, False, False, after_four
    byte, is_k, _ = next(iter(entries))
    return byte, is_k, False, True, after_four


class Scrambler:
    """16-bit LFSR x^16+x^15+x^13+x^4+1, seeded at each marker"""

    def __init__(self):
        self.state = 0xFFFF

    def reseed(self):
        self.state = 0xFFFF

    def key_byte(self):
        key = 0
        for bit in range(8):
            key |= ((self.state >> 15) & 1) << bit
            feedback = ((self.state >> 15) ^ (self.state >> 14) ^ (self.state >> 12) ^ (self.state >> 3)) & 1
            self.state = ((self.state << 1) | feedback) & 0xFFFF
        return key


def lane_word(bytes_in, negative, scrambler):
    """Encode four sample bytes of one lane as a 40-bit data word"""
    word = 0
    for symbol, byte in enumerate(bytes_in):
        field, negative = encode_symbol(byte ^ scrambler.key_byte(), negative)
        word |= field << (10 * symbol)
    return word, negative


def marker_word(lane, negative, scrambler):
    field, negative = encode_comma(negative)
    word = field
    for symbol, byte in enumerate((lane, 0, 0)):
        data_field, negative = encode_symbol(byte, negative)
        word |= data_field << (10 * (symbol + 1))
    scrambler.reseed()
    return word, negative


def apply_slice_map(input_bytes, slice_map):
    return [input_bytes[slice_map[p]] for p in range(32)]


def noise_byte(seed, index, position, low, high):
    value = ((index * 32 + position) * 0x9E3779B1 + seed) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 13
    return low + (((value >> 24) * (high - low + 1)) >> 8)


class TriggerConfig:
    def __init__(self, level=0x80, hysteresis=0x04, falling=False, enable=True):
        self.level = level
        self.hysteresis = hysteresis
        self.falling = falling
        self.enable = enable

    def register(self):
        return self.level | (self.hysteresis << 8) | (int(self.falling) << 16) | (int(self.enable) << 17)

    def classify(self, sample):
        """Return 1 for an arming event, 0 for a disarming one, None for no event"""
        if self.falling:
            below = sample > self.level + self.hysteresis
            above = sample <= self.level
        else:
            below = sample < self.level - self.hysteresis
            above = sample >= self.level
        if above:
            return 0
        if below:
            return 1
        return None


class Trigger:
    """Edge trigger with hysteresis and interpolated fraction"""

    def __init__(self):
        self.armed = False
        self.previous_last = 0

    def step(self, samples, config):
        fire_position = None
        if config.enable:
            armed = self.armed
            for position, sample in enumerate(samples):
                event = config.classify(sample)
                if event == 0 and armed and fire_position is None:
                    fire_position = position
                if event is not None:
                    armed = bool(event)
            self.armed = armed
        else:
            self.armed = False
        fraction = 0
        if fire_position is not None:
            current = samples[fire_position]
            previous = samples[fire_position - 1] if fire_position > 0 else self.previous_last
            if config.falling:
                fraction = (256 * (config.level - current)) // (previous - current)
            else:
                fraction = (256 * (current - config.level)) // (current - previous)
        self.previous_last = samples[31]
        return fire_position, fraction


class RecordConfig:
    def __init__(self, pre=256, post=255, mode=0, shift=0):
        self.pre = pre
        self.post = post
        self.mode = mode
        self.shift = shift

    def refused(self):
        return self.post < 1 or self.pre + self.post > 511 or self.mode == 3 or self.shift > 8


def decimate(words, fires, mode, shift):
    """Yield (output samples, tag position or None) from input words since the arm"""
    ratio = 1 if mode == 0 else 1 << shift
    shift_used = 0 if mode == 0 else shift
    tags = {}
    for index, fire in enumerate(fires):
        if fire is not None:
            decimated = (32 * index + fire) >> shift_used
            tags.setdefault(decimated >> 5, (decimated & 31, index, fire))
    output = 0
    while (output + 1) * ratio <= len(words):
        flat = [sample for word in words[output * ratio:(output + 1) * ratio] for sample in word]
        if mode == 2:
            samples = [sum(flat[m * ratio:(m + 1) * ratio]) // ratio for m in range(32)]
        else:
            samples = [flat[m * ratio] for m in range(32)]
        yield samples, tags.get(output)
        output += 1


def rotate(previous, current, position):
    return [previous[position + s] if s < 32 - position else current[s - (32 - position)] for s in range(32)]


def record(words, fires, config, start_word, forced_word=None):
    """Record from the arm; returns (descriptor, readout words) or None if it never ends"""
    memory = [None] * 512
    ratio = 1 if config.mode == 0 else 1 << config.shift
    trigger_address = None
    position = 0
    input_word = 0
    input_position = 0
    previous = None
    for address, (samples, tag) in enumerate(decimate(words, fires, config.mode, config.shift)):
        if trigger_address is None:
            memory[address % 512] = samples
            if forced_word is not None and address == forced_word:
                trigger_address = address
                input_word = address * ratio
            elif tag is not None and address >= config.pre:
                trigger_address = address
                position, input_word, input_position = tag
        else:
            memory[address % 512] = rotate(previous, samples, position)
            if address == trigger_address + config.post:
                break
        previous = samples
    else:
        return None
    pre_words = min(config.pre, trigger_address)
    first = trigger_address - pre_words
    readout = []
    for address in range(first, trigger_address + config.post + 1):
        samples = memory[address % 512]
        for bank in range(8):
            readout.append(sum(samples[4 * bank + j] << (8 * j) for j in range(4)))
    descriptor = {
        "trigger_address": (trigger_address + 1) % 512,
        "trigger_position": position,
        "pre_words": pre_words,
        "post_words": config.post,
        "mode": config.mode,
        "shift": config.shift,
        "forced": forced_word is not None,
        "start_word": start_word,
        "trigger_offset": input_word,
        "trigger_input_position": input_position,
    }
    return descriptor, readout


def descriptor_registers(descriptor):
    """DESCRIPTOR0 to DESCRIPTOR3 of a record whose word 0 has the ts_word index start_word"""
    word0 = (descriptor["trigger_address"] | (descriptor["trigger_position"] << 9) | (descriptor["shift"] << 14)
             | (descriptor["mode"] << 18) | (int(descriptor["forced"]) << 20) | (1 << 21)
             | (descriptor["trigger_input_position"] << 22))
    word1 = descriptor["pre_words"] | (descriptor["post_words"] << 16)
    word2 = descriptor["start_word"]
    word3 = (descriptor["start_word"] + descriptor["trigger_offset"]) & 0xFFFFFFFF
    return word0, word1, word2, word3

# Refinement-pass decoder reference model

from dataclasses import dataclass, field

LANES = 5

KIND_DESCRIPTOR = 0
KIND_PLANE = 1
KIND_SEGMENT = 2
KIND_RESERVED = 3

DESC_RANGE = 1 << 0
BAD_DEST = 1 << 1
ROTATION = 1 << 2
PLANE_LENGTH = 1 << 3
SEGMENT_LENGTH = 1 << 4
BAD_KIND = 1 << 5

MAX_SIZE = 64
MAX_LENGTH = 2048
SEGMENT_BEAT_BYTES = 16


def ceil_div(value, divisor):
    return -(-value // divisor)


# Bit readers

class ForwardReader:
    """SigProp bits, forward from byte 0, with 0xFF unstuffing."""

    def __init__(self, segment, length):
        self.segment = segment
        self.length = length
        self.position = 0
        self.after_ff = False
        self.buffer = 0
        self.count = 0

    def _load(self):
        if self.position >= self.length:
            self.buffer = 0
            self.count = 8
            return
        value = self.segment[self.position]
        self.position += 1
        if self.after_ff:
            self.buffer = value & 0x7F
            self.count = 7
        else:
            self.buffer = value
            self.count = 8
        self.after_ff = value == 0xFF

    def bit(self):
        if self.count == 0:
            self._load()
        result = self.buffer & 1
        self.buffer >>= 1
        self.count -= 1
        return result


class BackwardReader:
    """MagRef bits, backward from byte L-1, with reverse unstuffing."""

    def __init__(self, segment, length):
        self.segment = segment
        self.position = length - 1
        self.previous_big = True
        self.buffer = 0
        self.count = 0

    def _load(self):
        if self.position < 0:
            self.buffer = 0
            self.count = 8
            return
        value = self.segment[self.position]
        self.position -= 1
        if self.previous_big and (value & 0x7F) == 0x7F:
            self.buffer = value & 0x7F
            self.count = 7
        else:
            self.buffer = value
            self.count = 8
        self.previous_big = value > 0x8F

    def bit(self):
        if self.count == 0:
            self._load()
        result = self.buffer & 1
        self.buffer >>= 1
        self.count -= 1
        return result


# Bit writers (inverse of the readers)

def encode_forward(bits):
    """Pack SigProp bits into bytes for the segment start."""
    output = []
    index = 0
    after_ff = False
    while index < len(bits):
        width = 7 if after_ff else 8
        value = 0
        for offset in range(width):
            if index + offset < len(bits) and bits[index + offset]:
                value |= 1 << offset
        index += width
        output.append(value)
        after_ff = value == 0xFF
    return bytes(output)


def encode_backward(bits):
    """Pack MagRef bits into bytes for the segment end, in address order."""
    output = []
    index = 0
    previous_big = True
    while index < len(bits):
        low = bits[index:index + 7]
        if previous_big and len(low) == 7 and all(low):
            value = 0x7F
            index += 7
        else:
            value = 0
            for offset in range(8):
                if index + offset < len(bits) and bits[index + offset]:
                    value |= 1 << offset
            index += 8
        output.append(value)
        previous_big = value > 0x8F
    output.reverse()
    return bytes(output)


# Column decoder

def scan_block(width, height, magref, causal, plane, sigprop_bit, magref_bit, sign_bit=None):
    """Decode one block with the given bit sources.

    plane is a list of height row masks (bit c = column c). Sign bits come from
    the SigProp stream. sign_bit only lets an encoder draw them differently.
    Returns (bits, signs) as lists of row masks.
    """
    if sign_bit is None:
        sign_bit = sigprop_bit
    cleanup = [[(plane[row] >> column) & 1 for column in range(width)] for row in range(height)]
    updated = [list(line) for line in cleanup]
    bits = [0] * height
    signs = [0] * height

    for top in range(0, height, 4):
        stripe_rows = range(top, min(top + 4, height))

        def significant(row, column, current_row, current_column):
            if row < 0 or row >= height or column < 0 or column >= width:
                return 0
            if row < top:
                return updated[row][column]
            if row >= top + 4:
                return 0 if causal else cleanup[row][column]
            visited = column < current_column or (column == current_column and row < current_row)
            if visited:
                return updated[row][column]
            return cleanup[row][column]

        for group in range(0, width, 4):
            new_samples = []
            for column in range(group, min(group + 4, width)):
                for row in stripe_rows:
                    if cleanup[row][column]:
                        if magref and magref_bit():
                            bits[row] |= 1 << column
                        continue
                    candidate = False
                    for row_step in (-1, 0, 1):
                        for column_step in (-1, 0, 1):
                            if row_step == 0 and column_step == 0:
                                continue
                            if significant(row + row_step, column + column_step, row, column):
                                candidate = True
                    if not candidate:
                        continue
                    if sigprop_bit():
                        bits[row] |= 1 << column
                        updated[row][column] = 1
                        new_samples.append((row, column))
            for row, column in new_samples:
                if sign_bit():
                    signs[row] |= 1 << column
    return bits, signs


def pack_beats(width, height, bits, signs):
    """Pack bit and sign masks into 64-bit output words, TLAST on the last."""
    beats = []
    for top in range(0, height, 4):
        for base in range(0, width, 8):
            value = 0
            for column_offset in range(8):
                column = base + column_offset
                if column >= width:
                    continue
                for row_offset in range(4):
                    row = top + row_offset
                    if row >= height:
                        continue
                    position = 8 * column_offset + 2 * row_offset
                    value |= ((bits[row] >> column) & 1) << position
                    value |= ((signs[row] >> column) & 1) << (position + 1)
            beats.append(value)
    return beats


def decode_block(width, height, magref, causal, plane, segment, length=None):
    """Decode one block from its plane and segment into output words."""
    if length is None:
        length = len(segment)
    forward = ForwardReader(segment, length)
    backward = BackwardReader(segment, length)
    bits, signs = scan_block(width, height, magref, causal, plane, forward.bit, backward.bit)
    return pack_beats(width, height, bits, signs)


def zero_beat_count(width, height):
    if 1 <= width <= MAX_SIZE and 1 <= height <= MAX_SIZE:
        return ceil_div(height, 4) * ceil_div(width, 8)
    return 1


# Block generation by encoding random decisions

class RecordingSource:
    """Bit source that draws random bits and records them in stream order."""

    def __init__(self, generator, probability_one, sign_probability=0.5):
        self.generator = generator
        self.probability_one = probability_one
        self.sign_probability = sign_probability
        self.bits = []

    def _draw(self, probability):
        value = 1 if self.generator.random() < probability else 0
        self.bits.append(value)
        return value

    def bit(self):
        return self._draw(self.probability_one)

    def sign(self):
        return self._draw(self.sign_probability)


def encode_block(width, height, magref, causal, plane, generator,
                 sigprop_probability=0.5, magref_probability=0.5, filler=b"",
                 sign_probability=0.5):
    """Draw random pass decisions for a plane and encode them as a segment.

    Returns (segment, expected output words).
    """
    forward, backward, expected = encode_parts(width, height, magref, causal, plane, generator,
                                               sigprop_probability, magref_probability,
                                               sign_probability)
    return forward + bytes(filler) + backward, expected


def encode_parts(width, height, magref, causal, plane, generator,
                 sigprop_probability=0.5, magref_probability=0.5, sign_probability=0.5):
    """Return the SigProp bytes, the MagRef bytes and the expected output words."""
    sigprop = RecordingSource(generator, sigprop_probability, sign_probability)
    refinement = RecordingSource(generator, magref_probability)
    bits, signs = scan_block(width, height, magref, causal, plane,
                             sigprop.bit, refinement.bit, sigprop.sign)
    forward = encode_forward(sigprop.bits)
    backward = encode_backward(refinement.bits)
    return forward, backward, pack_beats(width, height, bits, signs)


# Stream beats

@dataclass
class Beat:
    data: int = 0
    keep: int = 0xFFFF
    dest: int = 0
    kind: int = KIND_DESCRIPTOR
    last: int = 1
    sequence: int = 0

    def to_hex(self):
        value = self.data & ((1 << 128) - 1)
        value |= (self.keep & 0xFFFF) << 128
        value |= (self.dest & 0x7) << 144
        value |= (self.kind & 0x3) << 147
        value |= (self.last & 1) << 149
        value |= (self.sequence & 0xFFFF) << 160
        return f"{value:044X}"

    @classmethod
    def from_hex(cls, text):
        value = int(text, 16)
        return cls(data=value & ((1 << 128) - 1),
                   keep=(value >> 128) & 0xFFFF,
                   dest=(value >> 144) & 0x7,
                   kind=(value >> 147) & 0x3,
                   last=(value >> 149) & 1,
                   sequence=(value >> 160) & 0xFFFF)


@dataclass
class OutputBeat:
    data: int
    last: int
    sequence: int

    def to_hex(self):
        value = self.data & ((1 << 64) - 1)
        value |= (self.last & 1) << 64
        value |= (self.sequence & 0xFFFF) << 80
        return f"{value:024X}"

    @classmethod
    def from_hex(cls, text):
        value = int(text, 16)
        return cls(data=value & ((1 << 64) - 1), last=(value >> 64) & 1,
                   sequence=(value >> 80) & 0xFFFF)


def descriptor_word(width, height, magref, causal, length, reserved_low=0, reserved_high=0):
    value = width & 0xFF
    value |= (height & 0xFF) << 8
    value |= (magref & 1) << 16
    value |= (causal & 1) << 17
    value |= (reserved_low & 0x3FFF) << 18
    value |= (length & 0xFFFF) << 32
    value |= (reserved_high & ((1 << 80) - 1)) << 48
    return value


def plane_beat_data(plane, height, garbage_rows=None):
    """Split row masks into quad-row beats (two rows a beat)."""
    beats = []
    for quad in range(ceil_div(height, 2)):
        value = 0
        for half in range(2):
            row = 2 * quad + half
            if row < height:
                mask = plane[row]
            elif garbage_rows is not None:
                mask = garbage_rows[quad]
            else:
                mask = 0
            value |= (mask & ((1 << 64) - 1)) << (64 * half)
        beats.append(value)
    return beats


def segment_beat_data(segment, tail_garbage=0):
    """Split segment bytes into 16-byte beats as (data, keep, last)."""
    beats = []
    count = max(1, ceil_div(len(segment), SEGMENT_BEAT_BYTES))
    for index in range(count):
        chunk = segment[SEGMENT_BEAT_BYTES * index:SEGMENT_BEAT_BYTES * (index + 1)]
        value = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        if len(chunk) < SEGMENT_BEAT_BYTES:
            unused = tail_garbage & ~((1 << (8 * len(chunk))) - 1) & ((1 << 128) - 1)
            value |= unused
        beats.append((value, keep, 1 if index == count - 1 else 0))
    return beats


# Stream model

@dataclass
class Packet:
    beats: list = field(default_factory=list)
    byte_count: int = 0


@dataclass
class BlockRecord:
    sequence: int
    width: int
    height: int
    magref: int
    causal: int
    length: int
    descriptor_fault: int
    faulty_geometry: bool
    data_fault: int = 0
    output: list = field(default_factory=list)


class StreamModel:
    """Beat-level model of the array: input beats in, output beats and STATUS out."""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.status = 0
        self.sequence = 0
        self.blocks = []
        self.dropping = {KIND_PLANE: False, KIND_SEGMENT: False}
        self.open_packets = {}
        self.packets = {(lane, kind): [] for lane in range(lanes) for kind in (KIND_PLANE, KIND_SEGMENT)}

    def accept(self, beat):
        if beat.kind == KIND_RESERVED:
            self.status |= BAD_KIND
            return
        if beat.kind == KIND_DESCRIPTOR:
            self._descriptor(beat)
            return
        self._data(beat)

    def _descriptor(self, beat):
        if beat.dest >= self.lanes:
            self.status |= BAD_DEST
            return
        width = beat.data & 0xFF
        height = (beat.data >> 8) & 0xFF
        magref = (beat.data >> 16) & 1
        causal = (beat.data >> 17) & 1
        length = (beat.data >> 32) & 0xFFFF
        fault = 0
        faulty_geometry = not (1 <= width <= MAX_SIZE and 1 <= height <= MAX_SIZE)
        if faulty_geometry or length > MAX_LENGTH:
            fault |= DESC_RANGE
        if beat.dest != self.sequence % self.lanes:
            fault |= ROTATION
        self.status |= fault
        self.blocks.append(BlockRecord(self.sequence, width, height, magref, causal, length,
                                       fault, faulty_geometry))
        self.sequence += 1

    def _data(self, beat):
        kind = beat.kind
        if self.dropping[kind]:
            if beat.last:
                self.dropping[kind] = False
            return
        if beat.dest >= self.lanes:
            self.status |= BAD_DEST
            if not beat.last:
                self.dropping[kind] = True
            return
        key = (beat.dest, kind)
        packet = self.open_packets.setdefault(key, Packet())
        packet.beats.append(beat.data)
        if kind == KIND_SEGMENT:
            packet.byte_count += bin(beat.keep).count("1") if beat.last else SEGMENT_BEAT_BYTES
        if beat.last:
            self.packets[key].append(packet)
            del self.open_packets[key]

    def run(self, beats):
        for beat in beats:
            self.accept(beat)
        return self.finish()

    def finish(self):
        """Decode every block whose data is complete, in sequence order.

        Returns the output beats. Decoding stops at the first block whose plane
        or segment has not arrived, as the hardware would wait there.
        """
        taken = {lane: 0 for lane in range(self.lanes)}
        output = []
        for block in self.blocks:
            lane = block.sequence % self.lanes
            index = taken[lane]
            planes = self.packets[(lane, KIND_PLANE)]
            segments = self.packets[(lane, KIND_SEGMENT)]
            if index >= len(planes) or index >= len(segments):
                break
            taken[lane] += 1
            plane_packet = planes[index]
            segment_packet = segments[index]
            block.output = self._decode(block, plane_packet, segment_packet)
            self.status |= block.data_fault
            for position, word in enumerate(block.output):
                output.append(OutputBeat(word, 1 if position == len(block.output) - 1 else 0,
                                         block.sequence & 0xFFFF))
        return output

    def _decode(self, block, plane_packet, segment_packet):
        if block.descriptor_fault:
            return [0] * zero_beat_count(block.width, block.height)
        if len(plane_packet.beats) != ceil_div(block.height, 2):
            block.data_fault |= PLANE_LENGTH
        received = segment_packet.byte_count
        if received != block.length or received > MAX_LENGTH:
            block.data_fault |= SEGMENT_LENGTH
        if block.data_fault:
            return [0] * zero_beat_count(block.width, block.height)
        row_mask = (1 << block.width) - 1
        plane = []
        for row in range(block.height):
            beat = plane_packet.beats[row // 2]
            plane.append((beat >> (64 * (row % 2))) & row_mask)
        segment = b"".join(data.to_bytes(16, "little") for data in segment_packet.beats)
        return decode_block(block.width, block.height, block.magref, block.causal,
                            plane, segment, block.length)


# Case files

def compare_outputs(expected, actual):
    """List the differences between two lists of output beats."""
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        have = actual[index] if index < len(actual) else None
        if want != have:
            mismatches.append((index, want, have))
    return mismatches


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(folder):
    """Read a case folder back into input beats, output beats and meta words."""
    in_lines = read_hex(f"{folder}/in.hex")
    out_lines = read_hex(f"{folder}/out.hex")
    meta = [int(line, 16) for line in read_hex(f"{folder}/meta.hex")]
    if in_lines[-1] != "F" * 44 or out_lines[-1] != "F" * 24:
        raise ValueError(f"{folder}: end marker missing")
    beats = [Beat.from_hex(line) for line in in_lines[:-1]]
    outputs = [OutputBeat.from_hex(line) for line in out_lines[:-1]]
    return beats, outputs, meta


def sender_rule_violations(beats, lanes=LANES):
    """List breaches of sender rules 1, 3, 4 and 5 in a beat order.

    Beats that name no lane or carry the reserved kind are skipped, because the
    array drops them.
    """
    problems = []
    described = set()
    complete = {}
    current = {}
    oldest = 0
    descriptors = 0
    dropping = {KIND_PLANE: False, KIND_SEGMENT: False}
    for index, beat in enumerate(beats):
        if beat.kind == KIND_RESERVED:
            continue
        if beat.kind == KIND_DESCRIPTOR:
            if beat.dest >= lanes:
                continue
            while oldest in complete and len(complete[oldest]) == 2:
                oldest += 1
            if descriptors - oldest > 63:
                problems.append((index, f"descriptor {descriptors} runs ahead of block {oldest}"))
            described.add(descriptors)
            descriptors += 1
            continue
        if dropping[beat.kind]:
            dropping[beat.kind] = not beat.last
            continue
        if beat.dest >= lanes:
            dropping[beat.kind] = not beat.last
            continue
        sequence = beat.sequence
        if sequence not in described:
            problems.append((index, f"data of block {sequence} before its descriptor"))
        lane = beat.dest
        previous = current.get(lane)
        if previous is not None and previous != sequence:
            if len(complete.get(previous, ())) != 2:
                problems.append((index, f"lane {lane} starts block {sequence} before block {previous} is sent"))
        current[lane] = sequence
        if beat.last:
            complete.setdefault(sequence, set()).add(beat.kind)
    for sequence in range(descriptors):
        if len(complete.get(sequence, ())) != 2:
            problems.append((len(beats), f"block {sequence} lacks a plane or a segment"))
    return problems

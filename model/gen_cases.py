#!/usr/bin/env python3
# Standard test case writer

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

from rpd_model import (
    BAD_DEST, BAD_KIND, DESC_RANGE, KIND_DESCRIPTOR, KIND_PLANE, KIND_RESERVED,
    KIND_SEGMENT, LANES, MAX_SIZE, PLANE_LENGTH, ROTATION, SEGMENT_LENGTH, Beat,
    StreamModel, ceil_div, decode_block, descriptor_word, encode_block, encode_parts,
    plane_beat_data, segment_beat_data, zero_beat_count,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")
CASE_NAMES = ("workload", "random1", "random2", "directed", "errors", "mixed", "small", "runahead",
              "segments")


@dataclass
class BlockSpec:
    width: int
    height: int
    magref: int = 1
    causal: int = 0
    length: int = 0
    plane: list = field(default_factory=list)
    segment: bytes = b""
    expected: list = None
    fault: int = 0
    descriptor_dest: int = None
    descriptor_last: int = 1
    reserved_low: int = 0
    reserved_high: int = 0
    plane_words: list = None
    plane_garbage: bool = False
    side_keep: int = 0xFFFF
    tail_garbage: int = 0
    before_data: list = field(default_factory=list)


# Plane and segment drawing

def random_plane(generator, width, height, density):
    rows = []
    for _ in range(height):
        mask = 0
        for column in range(width):
            if generator.random() < density:
                mask |= 1 << column
        rows.append(mask)
    return rows


def encoded_block(generator, width, height, density, magref=1, causal=0,
                  sigprop_probability=0.5, magref_probability=0.5,
                  sign_probability=0.5, filler=b"", plane=None):
    if plane is None:
        plane = random_plane(generator, width, height, density)
    segment, expected = encode_block(width, height, magref, causal, plane, generator,
                                     sigprop_probability, magref_probability, filler,
                                     sign_probability)
    return BlockSpec(width, height, magref, causal, len(segment), plane, segment, expected)


def raw_block(width, height, plane, segment, magref=1, causal=0):
    expected = decode_block(width, height, magref, causal, plane, segment)
    return BlockSpec(width, height, magref, causal, len(segment), plane, segment, expected)


def faulty_block(generator, width, height, fault, length=None, plane_beats=None):
    """Block whose descriptor is out of range. Its data is still sent."""
    if length is None:
        length = generator.randint(1, 40)
    if plane_beats is None:
        plane_beats = max(1, ceil_div(min(height, MAX_SIZE), 2))
    words = [generator.getrandbits(128) for _ in range(plane_beats)]
    segment = bytes(generator.getrandbits(8) for _ in range(length))
    spec = BlockSpec(width, height, 1, 0, length, [], segment, None, fault)
    spec.plane_words = words
    return spec


# Beat lists

def descriptor_beat(spec, sequence, lanes=LANES):
    dest = sequence % lanes if spec.descriptor_dest is None else spec.descriptor_dest
    data = descriptor_word(spec.width, spec.height, spec.magref, spec.causal, spec.length,
                           spec.reserved_low, spec.reserved_high)
    return Beat(data, spec.side_keep, dest, KIND_DESCRIPTOR, spec.descriptor_last, sequence)


def data_beats(spec, sequence, generator, lanes=LANES):
    lane = sequence % lanes
    beats = list(spec.before_data)
    if spec.plane_words is not None:
        words = spec.plane_words
    else:
        garbage = None
        if spec.plane_garbage:
            garbage = [generator.getrandbits(64) for _ in range(ceil_div(spec.height, 2))]
        words = plane_beat_data(spec.plane, spec.height, garbage)
        if spec.plane_garbage:
            outside = ((1 << 64) - 1) ^ ((1 << spec.width) - 1)
            noisy = []
            for word in words:
                low = generator.getrandbits(64) & outside
                high = generator.getrandbits(64) & outside
                noisy.append(word | low | (high << 64))
            words = noisy
    for index, word in enumerate(words):
        beats.append(Beat(word, spec.side_keep, lane, KIND_PLANE,
                          1 if index == len(words) - 1 else 0, sequence))
    for word, keep, last in segment_beat_data(spec.segment, spec.tail_garbage):
        beats.append(Beat(word, keep, lane, KIND_SEGMENT, last, sequence))
    return beats


def sending_order(specs, generator, run_ahead, lanes=LANES):
    """List beats with descriptors up to run_ahead blocks ahead of the data.

    A run-ahead of at most 63 keeps sender rule 4, because every block older
    than the one whose data is being sent has all of its data sent.
    """
    if run_ahead > 63:
        raise ValueError("descriptors would break the run-ahead rule")
    beats = []
    next_descriptor = 0
    for sequence, spec in enumerate(specs):
        while next_descriptor < len(specs) and next_descriptor <= sequence + run_ahead:
            beats.append(descriptor_beat(specs[next_descriptor], next_descriptor, lanes))
            next_descriptor += 1
        beats.extend(data_beats(spec, sequence, generator, lanes))
    return beats


# Case writing

def expected_output(spec):
    if spec.fault:
        if spec.fault & DESC_RANGE and not (1 <= spec.width <= MAX_SIZE and 1 <= spec.height <= MAX_SIZE):
            return [0]
        return [0] * zero_beat_count(spec.width, spec.height)
    return spec.expected


def write_case(root, name, specs, generator, run_ahead, extra_status=0, lanes=LANES):
    beats = sending_order(specs, generator, run_ahead, lanes)
    model = StreamModel(lanes)
    outputs = model.run(beats)

    # cross-check the stream model against the generator
    status = extra_status
    position = 0
    for sequence, spec in enumerate(specs):
        status |= spec.fault
        words = expected_output(spec)
        for index, word in enumerate(words):
            beat = outputs[position]
            last = 1 if index == len(words) - 1 else 0
            if (beat.data, beat.last, beat.sequence) != (word, last, sequence):
                raise AssertionError(f"{name}: block {sequence} beat {index} differs")
            position += 1
    if position != len(outputs):
        raise AssertionError(f"{name}: {len(outputs) - position} extra output beats")
    if model.status != status:
        raise AssertionError(f"{name}: STATUS {model.status:#x}, expected {status:#x}")

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "in.hex"), "w") as handle:
        for beat in beats:
            handle.write(beat.to_hex() + "\n")
        handle.write("F" * 44 + "\n")
    with open(os.path.join(folder, "out.hex"), "w") as handle:
        for beat in outputs:
            handle.write(beat.to_hex() + "\n")
        handle.write("F" * 24 + "\n")
    full_size = sum(1 for spec in specs if not spec.fault and spec.width == 64 and spec.height == 64)
    meta = [len(beats), len(outputs), len(specs), model.status, full_size, 0, 0, 0]
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        for word in meta:
            handle.write(f"{word:08X}\n")
    print(f"{name}: {len(specs)} blocks, {len(beats)} input beats, "
          f"{len(outputs)} output beats, STATUS {model.status:#04x}")


# Standard cases

def workload_case(generator):
    specs = []
    for _ in range(60):
        density = generator.uniform(0.25, 0.35)
        spec = encoded_block(generator, 64, 64, density)
        if spec.length >= 1024:
            raise AssertionError("workload segment over 1 KB")
        specs.append(spec)
    return specs, 5


def random_case(generator, noisy_side_bits):
    sizes = [(1, 1), (64, 64), (1, 64), (64, 1), (3, 37), (13, 6), (64, 21), (7, 64)]
    specs = []
    for index in range(40):
        if index < len(sizes):
            width, height = sizes[index]
        else:
            width = generator.randint(1, 64)
            height = generator.randint(1, 64)
        choice = generator.random()
        if choice < 0.1:
            density = 0.0
        elif choice < 0.2:
            density = 1.0
        else:
            density = generator.random()
        magref = generator.randint(0, 1)
        causal = generator.randint(0, 1)
        if generator.random() < 0.25:
            plane = random_plane(generator, width, height, density)
            length = generator.randint(0, 300)
            segment = bytes(generator.getrandbits(8) for _ in range(length))
            spec = raw_block(width, height, plane, segment, magref, causal)
        else:
            filler = bytes(generator.getrandbits(8) for _ in range(generator.randint(0, 8)))
            spec = encoded_block(generator, width, height, density, magref, causal,
                                 generator.random(), generator.random(),
                                 generator.random(), filler)
        spec.reserved_low = generator.getrandbits(14)
        spec.reserved_high = generator.getrandbits(80)
        spec.descriptor_last = generator.randint(0, 1)
        spec.plane_garbage = True
        spec.tail_garbage = generator.getrandbits(128)
        if noisy_side_bits:
            spec.side_keep = generator.getrandbits(16)
        specs.append(spec)
    return specs


def has_stuffing(forward, backward):
    """True when both streams hold the patterns that trigger unstuffing."""
    forward_hit = any(value == 0xFF for value in forward[:-1])
    backward_hit = any(backward[index + 1] > 0x8F and (backward[index] & 0x7F) == 0x7F
                       for index in range(len(backward) - 1))
    return forward_hit and backward_hit


def directed_case(generator):
    specs = []

    # R1 bit string: only row 3 column 0 significant, SigProp 0,0,0 then 1,0,0,0,1
    specs.append(raw_block(8, 8, [0, 0, 0, 1, 0, 0, 0, 0], bytes([0x88, 0x01])))

    # boundary sizes
    for width, height in ((64, 37), (5, 64)):
        specs.append(encoded_block(generator, width, height, 0.3))
    specs.append(encoded_block(generator, 1, 1, 0.0, plane=[1]))
    for width, height in ((64, 1), (1, 64), (3, 5)):
        specs.append(encoded_block(generator, width, height, 0.3))

    # all significant and all empty
    specs.append(encoded_block(generator, 64, 64, 1.0))
    specs.append(raw_block(64, 64, [0] * 64, bytes(generator.getrandbits(8) for _ in range(24))))

    # stuffing in both streams
    while True:
        plane = random_plane(generator, 32, 32, 0.3)
        forward, backward, expected = encode_parts(32, 32, 1, 0, plane, generator, 0.97, 0.9, 0.97)
        if has_stuffing(forward, backward):
            break
    segment = forward + backward
    specs.append(BlockSpec(32, 32, 1, 0, len(segment), plane, segment, expected))

    # hand-made stuffing bytes
    hand = bytes([0xFF, 0xFF, 0x7F, 0xFF, 0x80, 0x12, 0x34, 0x9A, 0x7F, 0xC0, 0xFF, 0x7F, 0xFF])
    specs.append(raw_block(16, 8, random_plane(generator, 16, 8, 0.4), hand))

    # zero-length segment on a plane with candidates
    specs.append(raw_block(16, 16, random_plane(generator, 16, 16, 0.3), b""))

    # magref off with a tail that must not be read
    spec = encoded_block(generator, 24, 20, 0.4, magref=0)
    tail = bytes(generator.getrandbits(8) for _ in range(12))
    specs.append(raw_block(24, 20, spec.plane, spec.segment + tail, magref=0))

    # causal mode, then the same data decoded without it
    causal = encoded_block(generator, 16, 16, 0.3, causal=1)
    specs.append(causal)
    specs.append(raw_block(16, 16, causal.plane, causal.segment, causal=0))

    # streams crossing in a short segment
    specs.append(raw_block(16, 16, random_plane(generator, 16, 16, 0.5), bytes([0x5A, 0xFF, 0xA5])))
    return specs, 0


def errors_case(generator, lanes=LANES):
    specs = []
    extra_status = 0

    def good(count):
        for _ in range(count):
            width = generator.choice([4, 8, 13, 16, 24, 32, 64])
            height = generator.choice([3, 8, 16, 19, 32, 64])
            specs.append(encoded_block(generator, width, height, generator.uniform(0.1, 0.5)))

    good(3)

    # descriptor range
    specs.append(faulty_block(generator, 65, 16, DESC_RANGE))
    good(5)
    specs.append(faulty_block(generator, 128, 32, DESC_RANGE))
    good(5)
    specs.append(faulty_block(generator, 16, 0, DESC_RANGE))
    good(5)
    spec = faulty_block(generator, 32, 32, DESC_RANGE, length=2049)
    specs.append(spec)
    good(5)

    # rotation
    sequence = len(specs)
    spec = encoded_block(generator, 16, 8, 0.3)
    spec.descriptor_dest = (sequence + 1) % lanes
    spec.fault = ROTATION
    specs.append(spec)
    good(5)

    # data beat with TDEST 7, then two more plane beats up to TLAST
    good(1)
    sequence = len(specs) - 1
    lane = sequence % lanes
    stray = [Beat(generator.getrandbits(128), 0xFFFF, 7, KIND_PLANE, 0, sequence),
             Beat(generator.getrandbits(128), 0xFFFF, lane, KIND_PLANE, 0, sequence),
             Beat(generator.getrandbits(128), 0xFFFF, lane, KIND_PLANE, 1, sequence)]
    specs[-1].before_data = stray
    extra_status |= BAD_DEST
    good(5)

    # reserved kind
    good(1)
    sequence = len(specs) - 1
    specs[-1].before_data = [Beat(generator.getrandbits(128), 0xFFFF, sequence % lanes,
                                  KIND_RESERVED, 1, sequence)]
    extra_status |= BAD_KIND
    good(5)

    # plane 33 beats for 64x64
    spec = encoded_block(generator, 64, 64, 0.3)
    spec.plane_words = plane_beat_data(spec.plane, 64) + [generator.getrandbits(128)]
    spec.fault = PLANE_LENGTH
    specs.append(spec)
    good(5)

    # plane one beat short
    spec = encoded_block(generator, 20, 20, 0.3)
    spec.plane_words = plane_beat_data(spec.plane, 20)[:-1]
    spec.fault = PLANE_LENGTH
    specs.append(spec)
    good(5)

    # segment of 2,064 bytes
    spec = encoded_block(generator, 32, 32, 0.3)
    spec.segment = spec.segment + bytes(generator.getrandbits(8) for _ in range(2064 - len(spec.segment)))
    spec.length = 2048
    spec.fault = SEGMENT_LENGTH
    specs.append(spec)
    good(5)

    # segment shorter than L
    spec = encoded_block(generator, 24, 24, 0.3)
    spec.length = len(spec.segment) + 10
    spec.fault = SEGMENT_LENGTH
    specs.append(spec)
    good(5)

    # segment beat with TDEST 6, then two more segment beats up to TLAST
    good(1)
    sequence = len(specs) - 1
    lane = sequence % lanes
    stray = [Beat(generator.getrandbits(128), 0xFFFF, 6, KIND_SEGMENT, 0, sequence),
             Beat(generator.getrandbits(128), 0xFFFF, lane, KIND_SEGMENT, 0, sequence),
             Beat(generator.getrandbits(128), 0x00FF, lane, KIND_SEGMENT, 1, sequence)]
    specs[-1].before_data = stray
    extra_status |= BAD_DEST
    good(5)

    # plane of 70 beats for 64x64, over twice the longest plane
    spec = encoded_block(generator, 64, 64, 0.3)
    spec.plane_words = plane_beat_data(spec.plane, 64) + [generator.getrandbits(128) for _ in range(38)]
    spec.fault = PLANE_LENGTH
    specs.append(spec)
    good(5)

    # segment of 4,200 bytes, over twice the largest L
    spec = encoded_block(generator, 16, 16, 0.3)
    spec.segment = spec.segment + bytes(generator.getrandbits(8) for _ in range(4200 - len(spec.segment)))
    spec.length = 2048
    spec.fault = SEGMENT_LENGTH
    specs.append(spec)
    good(5)
    return specs, 0, extra_status


def mixed_case(generator):
    specs = []
    for index in range(50):
        size = 64 if index % 6 == 0 else 8
        specs.append(encoded_block(generator, size, size, generator.uniform(0.2, 0.4)))
    return specs, 5


def small_case(generator):
    specs = [encoded_block(generator, 32, 32, generator.uniform(0.25, 0.35)) for _ in range(60)]
    return specs, 5


def runahead_case(generator):
    specs = [encoded_block(generator, 16, 16, generator.uniform(0.2, 0.4)) for _ in range(70)]
    return specs, 63


def padded_block(generator, width, height, density, length, magref=1, causal=0,
                 sigprop_probability=0.5):
    """Encoded block whose SigProp and MagRef parts sit at the two ends of L bytes."""
    plane = random_plane(generator, width, height, density)
    forward, backward, expected = encode_parts(width, height, magref, causal, plane, generator,
                                               sigprop_probability)
    filler = bytes(generator.getrandbits(8) for _ in range(length - len(forward) - len(backward)))
    segment = forward + filler + backward
    if len(segment) != length:
        raise AssertionError("encoded parts longer than the segment")
    return BlockSpec(width, height, magref, causal, length, plane, segment, expected)


def segments_case(generator):
    """Segments of 1.5 to 2 KB, so that each lane's ring fills and wraps."""
    specs = []
    for index in range(30):
        if index % 4 == 0:
            length = generator.choice([2048, 2048, 2047, 2046, 2045])
        else:
            length = generator.randint(1536, 2048)
        shape = index % 3
        if shape == 0:
            spec = padded_block(generator, 64, 64, generator.uniform(0.2, 0.6), length,
                                generator.randint(0, 1), generator.randint(0, 1),
                                generator.uniform(0.3, 0.9))
        elif shape == 1:
            plane = random_plane(generator, 64, 64, generator.uniform(0.1, 0.9))
            segment = bytes(generator.getrandbits(8) for _ in range(length))
            spec = raw_block(64, 64, plane, segment, generator.randint(0, 1), generator.randint(0, 1))
        else:
            width, height = generator.choice([(8, 8), (16, 4), (3, 5), (1, 1), (33, 12)])
            spec = padded_block(generator, width, height, 0.4, length)
        spec.tail_garbage = generator.getrandbits(128)
        specs.append(spec)
    return specs, 5


def build(name, lanes=LANES):
    generator = random.Random(f"bullhead-rpd-{name}")
    extra_status = 0
    if name == "workload":
        specs, run_ahead = workload_case(generator)
    elif name == "random1":
        specs, run_ahead = random_case(generator, False), 3
    elif name == "random2":
        specs, run_ahead = random_case(generator, True), 40
    elif name == "directed":
        specs, run_ahead = directed_case(generator)
    elif name == "errors":
        specs, run_ahead, extra_status = errors_case(generator, lanes)
    elif name == "mixed":
        specs, run_ahead = mixed_case(generator)
    elif name == "small":
        specs, run_ahead = small_case(generator)
    elif name == "runahead":
        specs, run_ahead = runahead_case(generator)
    elif name == "segments":
        specs, run_ahead = segments_case(generator)
    else:
        raise ValueError(name)
    return specs, generator, run_ahead, extra_status


README = """Test cases
==========

The files in this folder are generated by ``model/gen_cases.py`` from fixed
seeds. Do not edit them by hand. To regenerate every case, run this from the
repository root::

    python3 model/gen_cases.py

To regenerate some of them, name them::

    python3 model/gen_cases.py directed errors

Each case folder holds ``in.hex`` (input beats in a legal sending order),
``out.hex`` (expected output beats) and ``meta.hex`` (beat and block counts,
expected STATUS, number of fault-free 64x64 blocks). The formats are given
in the specification, section "Reference model and test cases".
"""

LANES_README = """{title}
{underline}

The files in this folder are generated by ``model/gen_cases.py`` from the same
fixed seeds as the five-lane cases, for an array of {lanes} lanes. Do not edit
them by hand. To regenerate them, run ``make {target}``, or this from the
repository root::

    python3 model/gen_cases.py --lanes {lanes} --output tests/cases/lanes{lanes}

The bench reads this folder when it is built with ``RPD_LANES`` = {lanes}. The
input beats follow the lane count in their TDEST and sending order.
"""


def readme(lanes):
    if lanes == LANES:
        return README
    title = f"Test cases at {lanes} lanes"
    return LANES_README.format(title=title, underline="=" * len(title), lanes=lanes,
                               target=f"cases-lanes{lanes}")


def main():
    parser = argparse.ArgumentParser(description="Write the standard test cases.")
    parser.add_argument("names", nargs="*", default=list(CASE_NAMES))
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--lanes", type=int, choices=range(3, 7), default=LANES,
                        help="lanes of the array the cases are sent to")
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in CASE_NAMES:
            parser.error(f"unknown case {name}")
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
        handle.write(readme(arguments.lanes))
    for name in arguments.names:
        specs, generator, run_ahead, extra_status = build(name, arguments.lanes)
        write_case(arguments.output, name, specs, generator, run_ahead, extra_status, arguments.lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())

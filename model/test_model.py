# Reference model tests

import os
import random
import unittest

import gen_cases
from rpd_model import (
    BAD_DEST, BAD_KIND, DESC_RANGE, KIND_DESCRIPTOR, KIND_PLANE, KIND_RESERVED,
    KIND_SEGMENT, LANES, PLANE_LENGTH, ROTATION, SEGMENT_LENGTH, BackwardReader, Beat,
    ForwardReader, OutputBeat, StreamModel, compare_outputs, decode_block, encode_backward,
    encode_block, encode_forward, pack_beats, read_case, scan_block, sender_rule_violations,
)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_bits(reader, count):
    return [reader.bit() for _ in range(count)]


def byte_bits(value, count=8):
    return [(value >> index) & 1 for index in range(count)]


def list_source(bits):
    iterator = iter(bits)
    return lambda: next(iterator)


class BitOrderTest(unittest.TestCase):

    def test_r1_bit_string(self):
        # only row 3, column 0 significant in an 8x8 block
        plane = [0, 0, 0, 1, 0, 0, 0, 0]

        # Stripe 0 candidates in scan order: (2,0) has (3,0) below, (2,1) has it
        # down-left, (3,1) has it left. They take 0,0,0.
        # Stripe 1, group 0: (4,0) sees (3,0) in the row above and takes 1.
        # (5,0) sees (4,0), which became significant, and takes 0.
        # (4,1) sees (3,0) up-left and (4,0) left, takes 0.
        # (5,1) sees (4,0) up-left, takes 0.
        # (6,0), (7,0), (6,1), (7,1) and columns 2..7 have no significant neighbor.
        # After column 3 the sign of (4,0) takes the last bit, 1.
        sigprop = [0, 0, 0, 1, 0, 0, 0, 1]
        first_byte = sum(bit << index for index, bit in enumerate(sigprop))
        self.assertEqual(first_byte, 0x88)

        # (3,0) is cleanup significant and takes MagRef bit 1
        segment = bytes([first_byte, 0x01])
        beats = decode_block(8, 8, 1, 0, plane, segment)

        # stripe 0: bit of (row 3, column 0) at 8*0 + 2*3
        # stripe 1: bit and sign of (row 4, column 0) at 0 and 1
        self.assertEqual(beats, [1 << 6, (1 << 0) | (1 << 1)])

    def test_r1_bit_count(self):
        # the block takes exactly the 8 SigProp bits and 1 MagRef bit
        plane = [0, 0, 0, 1, 0, 0, 0, 0]
        sigprop = iter([0, 0, 0, 1, 0, 0, 0, 1])
        magref = iter([1])
        scan_block(8, 8, 1, 0, plane, lambda: next(sigprop), lambda: next(magref))
        self.assertIsNone(next(sigprop, None))
        self.assertIsNone(next(magref, None))

    def test_sign_after_group(self):
        # row 3 significant at columns 0 and 4 of an 8x8 block
        plane = [0, 0, 0, 0b10001, 0, 0, 0, 0]

        # Stripe 0 has 8 candidates, (2,0) (2,1) (3,1) (2,3) (3,3) (2,4) (2,5) (3,5), all 0.
        # Stripe 1, group 0: (4,0)=1 (5,0)=0 (4,1)=0 (5,1)=0 (4,3)=0, then sign of (4,0)=1.
        # Group 1: (4,4)=1 (5,4)=0 (4,5)=0 (5,5)=0, then sign of (4,4)=0.
        stream = [0] * 8 + [1, 0, 0, 0, 0, 1] + [1, 0, 0, 0, 0]
        source = iter(stream)
        bits, signs = scan_block(8, 8, 0, 0, plane, lambda: next(source), lambda: 0)
        self.assertIsNone(next(source, None))
        self.assertEqual(bits[4], 0b10001)
        self.assertEqual(signs[4], 0b00001)
        self.assertEqual(bits[5] | signs[5] | bits[2] | bits[3], 0)

    def test_magref_scan_order(self):
        # 4x4 all significant: MagRef bits go column by column, top to bottom
        plane = [0xF] * 4
        bits, signs = scan_block(4, 4, 1, 0, plane, list_source([]), list_source(
            [1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1]))
        self.assertEqual(bits, [0b0001, 0b0010, 0b0100, 0b1000])
        self.assertEqual(signs, [0, 0, 0, 0])

    def test_magref_off(self):
        plane = [0xF] * 4
        beats = decode_block(4, 4, 0, 0, plane, bytes([0xFF, 0xFF]))
        self.assertEqual(beats, [0])


class UnstuffingTest(unittest.TestCase):

    def test_forward_plain(self):
        reader = ForwardReader(bytes([0x35, 0x80]), 2)
        self.assertEqual(read_bits(reader, 16), byte_bits(0x35) + byte_bits(0x80))

    def test_forward_after_ff(self):
        # 0x80 after 0xFF gives its 7 low bits only
        reader = ForwardReader(bytes([0xFF, 0x80, 0x03]), 3)
        expected = byte_bits(0xFF) + byte_bits(0x00, 7) + byte_bits(0x03)
        self.assertEqual(read_bits(reader, 23), expected)

    def test_forward_ff_chain(self):
        # a second 0xFF gives 7 bits and still stuffs the byte after it
        reader = ForwardReader(bytes([0xFF, 0xFF, 0xAA]), 3)
        expected = byte_bits(0xFF) + byte_bits(0x7F, 7) + byte_bits(0x2A, 7)
        self.assertEqual(read_bits(reader, 22), expected)

    def test_forward_past_end(self):
        reader = ForwardReader(bytes([0xFF, 0xEE]), 1)
        self.assertEqual(read_bits(reader, 20), [1] * 8 + [0] * 12)

    def test_backward_first_byte(self):
        # first byte read counts as preceded by a byte above 0x8F
        reader = BackwardReader(bytes([0x00, 0x7F]), 2)
        self.assertEqual(read_bits(reader, 15), [1] * 7 + [0] * 8)
        reader = BackwardReader(bytes([0x00, 0x7E]), 2)
        self.assertEqual(read_bits(reader, 16), byte_bits(0x7E) + [0] * 8)

    def test_backward_after_big_byte(self):
        # 0x7F after 0x90 gives 7 bits, after 0x8F gives 8
        reader = BackwardReader(bytes([0x01, 0x7F, 0x90]), 3)
        expected = byte_bits(0x90) + byte_bits(0x7F, 7) + byte_bits(0x01)
        self.assertEqual(read_bits(reader, 23), expected)
        reader = BackwardReader(bytes([0x01, 0x7F, 0x8F]), 3)
        expected = byte_bits(0x8F) + byte_bits(0x7F) + byte_bits(0x01)
        self.assertEqual(read_bits(reader, 24), expected)

    def test_backward_ff_bytes(self):
        # 0xFF with a big byte before it also gives 7 bits
        reader = BackwardReader(bytes([0xFF, 0xFF]), 2)
        self.assertEqual(read_bits(reader, 18), [1] * 14 + [0] * 4)

    def test_backward_past_start(self):
        reader = BackwardReader(bytes([0x12]), 1)
        self.assertEqual(read_bits(reader, 12), byte_bits(0x12) + [0] * 4)
        reader = BackwardReader(b"", 0)
        self.assertEqual(read_bits(reader, 5), [0] * 5)


class RoundTripTest(unittest.TestCase):

    def test_forward_round_trip(self):
        generator = random.Random(11)
        for trial in range(300):
            probability = generator.choice([0.05, 0.5, 0.95, 1.0])
            bits = [int(generator.random() < probability) for _ in range(generator.randint(0, 200))]
            data = encode_forward(bits)
            reader = ForwardReader(data, len(data))
            self.assertEqual(read_bits(reader, len(bits)), bits, f"trial {trial}")

    def test_backward_round_trip(self):
        generator = random.Random(12)
        for trial in range(300):
            probability = generator.choice([0.05, 0.5, 0.9, 1.0])
            bits = [int(generator.random() < probability) for _ in range(generator.randint(0, 200))]
            data = encode_backward(bits)
            reader = BackwardReader(data, len(data))
            self.assertEqual(read_bits(reader, len(bits)), bits, f"trial {trial}")

    def test_encoder_stuffs(self):
        self.assertEqual(encode_forward([1] * 15), bytes([0xFF, 0x7F]))
        self.assertEqual(encode_backward([1] * 7), bytes([0x7F]))
        self.assertEqual(encode_backward([1] * 15), bytes([0xFF, 0x7F]))
        self.assertEqual(encode_backward([1] * 22), bytes([0x7F, 0xFF, 0x7F]))

    def test_block_round_trip(self):
        generator = random.Random(13)
        for trial in range(120):
            width = generator.randint(1, 64)
            height = generator.randint(1, 64)
            density = generator.random()
            plane = gen_cases.random_plane(generator, width, height, density)
            magref = generator.randint(0, 1)
            causal = generator.randint(0, 1)
            filler = bytes(generator.getrandbits(8) for _ in range(generator.randint(0, 4)))
            segment, expected = encode_block(width, height, magref, causal, plane, generator,
                                             generator.random(), generator.random(), filler)
            self.assertEqual(decode_block(width, height, magref, causal, plane, segment), expected,
                             f"trial {trial}: {width}x{height}")


class StripeTest(unittest.TestCase):

    def test_partial_stripe(self):
        # 3x5 block, only (4,1) significant, every SigProp bit 1
        plane = [0, 0, 0, 0, 0b010]
        requests = []

        def sigprop():
            requests.append(1)
            return 1

        bits, signs = scan_block(3, 5, 0, 0, plane, sigprop, lambda: 0)

        # Stripe 0: (3,0) sees (4,1) down-right in the row below the stripe.
        # From it (2,1) (3,1) (1,2) (2,2) (3,2) follow, 6 bits and 6 signs.
        # (0,1) and (1,1) come before (2,1) in the scan and stay out.
        # Stripe 1 is row 4 alone: (4,0) and (4,2), 2 bits and 2 signs.
        self.assertEqual(len(requests), 16)
        self.assertEqual(bits, [0, 0b100, 0b110, 0b111, 0b101])
        self.assertEqual(signs, bits)

    def test_partial_stripe_causal(self):
        # in causal mode stripe 0 ignores row 4, stripe 1 is unchanged
        plane = [0, 0, 0, 0, 0b010]
        bits, signs = scan_block(3, 5, 0, 1, plane, lambda: 1, lambda: 0)
        self.assertEqual(bits, [0, 0, 0, 0, 0b101])
        self.assertEqual(signs, [0, 0, 0, 0, 0b101])

    def test_causal_row_below(self):
        # One column, (4,0) significant. (3,0) is a candidate only without causal.
        # New significance spreads down the column, never up.
        plane = [0, 0, 0, 0, 1, 0, 0, 0]
        bits, _ = scan_block(1, 8, 0, 0, plane, lambda: 1, lambda: 0)
        self.assertEqual(bits, [0, 0, 0, 1, 0, 1, 1, 1])
        bits, _ = scan_block(1, 8, 0, 1, plane, lambda: 1, lambda: 0)
        self.assertEqual(bits, [0, 0, 0, 0, 0, 1, 1, 1])

    def test_causal_keeps_row_above(self):
        # one column, (3,0) significant: stripe 1 sees it in causal mode too
        plane = [0, 0, 0, 1, 0, 0, 0, 0]
        bits, _ = scan_block(1, 8, 0, 1, plane, lambda: 1, lambda: 0)
        self.assertEqual(bits, [0, 0, 1, 0, 1, 1, 1, 1])

    def test_right_column_uses_cleanup(self):
        # 3x4 block, only (2,2) significant, every SigProp bit 1
        plane = [0, 0, 0b100, 0]
        bits, _ = scan_block(3, 4, 0, 0, plane, lambda: 1, lambda: 0)

        # Column 0 sees only cleanup in column 1, so it stays out although
        # (1,1) and (2,1) become significant later in the scan.
        self.assertEqual(bits, [0b100, 0b110, 0b010, 0b110])

    def test_packing_width_5(self):
        width, height = 5, 6
        bits = [1 << (row % 5) for row in range(height)]
        signs = [1 << 4] * height
        beats = pack_beats(width, height, bits, signs)
        self.assertEqual(len(beats), 2)
        expected = 0
        for row in range(4):
            expected |= 1 << (8 * row + 2 * row)
            expected |= 1 << (8 * 4 + 2 * row + 1)
        self.assertEqual(beats[0], expected)
        expected = (1 << (8 * 4 + 0)) | (1 << (8 * 0 + 2)) | (1 << (8 * 4 + 1)) | (1 << (8 * 4 + 3))
        self.assertEqual(beats[1], expected)

    def test_packing_width_64(self):
        bits = [1 << 63] + [0] * 63
        signs = [0] * 63 + [1 << 63]
        beats = pack_beats(64, 64, bits, signs)
        self.assertEqual(len(beats), 128)
        self.assertEqual(beats[7], 1 << 56)
        self.assertEqual(beats[127], 1 << 63)
        self.assertEqual(sum(1 for beat in beats if beat), 2)


def block_stream(specs, run_ahead=0):
    generator = random.Random(5)
    return gen_cases.sending_order(specs, generator, run_ahead)


def good_blocks(count, seed):
    generator = random.Random(seed)
    return [gen_cases.encoded_block(generator, generator.choice([8, 13, 32]),
                                    generator.choice([5, 8, 16]), 0.3) for _ in range(count)]


def output_by_block(outputs):
    blocks = {}
    for beat in outputs:
        blocks.setdefault(beat.sequence, []).append(beat)
    return blocks


class StreamErrorTest(unittest.TestCase):

    def check(self, specs, run_ahead=0, extra_status=0, beats=None):
        if beats is None:
            beats = block_stream(specs, run_ahead)
        model = StreamModel(LANES)
        outputs = model.run(beats)
        blocks = output_by_block(outputs)
        self.assertEqual(len(blocks), len(specs))
        status = extra_status
        for sequence, spec in enumerate(specs):
            status |= spec.fault
            words = [beat.data for beat in blocks[sequence]]
            lasts = [beat.last for beat in blocks[sequence]]
            self.assertEqual(words, gen_cases.expected_output(spec), f"block {sequence}")
            self.assertEqual(lasts, [0] * (len(lasts) - 1) + [1])
        self.assertEqual(model.status, status)
        return model, outputs

    def around(self, faulty, seed):
        return good_blocks(4, seed) + [faulty] + good_blocks(6, seed + 1)

    def test_clean_stream(self):
        model, _ = self.check(good_blocks(12, 1), run_ahead=7)
        self.assertEqual(model.status, 0)

    def test_width_out_of_range(self):
        generator = random.Random(2)
        for width, height in ((0, 8), (65, 8), (128, 32), (8, 0), (8, 65)):
            spec = gen_cases.faulty_block(generator, width, height, DESC_RANGE)
            model, outputs = self.check(self.around(spec, 20))
            self.assertEqual(len(output_by_block(outputs)[4]), 1)

    def test_length_out_of_range(self):
        generator = random.Random(3)
        spec = gen_cases.faulty_block(generator, 16, 8, DESC_RANGE, length=2049)
        _, outputs = self.check(self.around(spec, 30))
        self.assertEqual(len(output_by_block(outputs)[4]), 4)

    def test_rotation(self):
        specs = self.around(good_blocks(1, 40)[0], 41)
        specs[4].descriptor_dest = 0
        specs[4].fault = ROTATION
        self.check(specs)

    def test_descriptor_bad_dest(self):
        # dropped descriptor takes no sequence number
        specs = good_blocks(8, 50)
        beats = block_stream(specs)
        stray = Beat(beats[0].data, 0xFFFF, 6, KIND_DESCRIPTOR, 1, 0)
        self.check(specs, extra_status=BAD_DEST, beats=[stray] + beats)

    def test_data_bad_dest_drops_to_tlast(self):
        # later beats with a good lane are dropped too, up to TLAST
        for kind in (KIND_PLANE, KIND_SEGMENT):
            specs = good_blocks(9, 60)
            stray = [Beat(0x1234, 0xFFFF, 7, kind, 0, 5),
                     Beat(0x5678, 0xFFFF, 0, kind, 0, 5),
                     Beat(0x9ABC, 0xFFFF, 0, kind, 1, 5)]
            specs[5].before_data = stray
            self.check(specs, extra_status=BAD_DEST)

    def test_bad_dest_single_beat(self):
        specs = good_blocks(7, 61)
        specs[2].before_data = [Beat(0x1, 0xFFFF, 5, KIND_SEGMENT, 1, 2)]
        self.check(specs, extra_status=BAD_DEST)

    def test_reserved_kind(self):
        specs = good_blocks(7, 70)
        specs[3].before_data = [Beat(0x77, 0xFFFF, 3, KIND_RESERVED, 0, 3),
                                Beat(0x78, 0xFFFF, 3, KIND_RESERVED, 1, 3)]
        self.check(specs, extra_status=BAD_KIND)

    def test_plane_too_long(self):
        generator = random.Random(80)
        spec = gen_cases.encoded_block(generator, 64, 64, 0.3)
        spec.plane_words = gen_cases.plane_beat_data(spec.plane, 64) + [0, 1, 2]
        spec.fault = PLANE_LENGTH
        self.check(self.around(spec, 81))

    def test_plane_far_too_long(self):
        # beats past 32 are dropped, however many come
        generator = random.Random(84)
        spec = gen_cases.encoded_block(generator, 64, 64, 0.3)
        spec.plane_words = gen_cases.plane_beat_data(spec.plane, 64) + list(range(38))
        spec.fault = PLANE_LENGTH
        self.check(self.around(spec, 85))

    def test_plane_too_short(self):
        generator = random.Random(82)
        spec = gen_cases.encoded_block(generator, 9, 9, 0.3)
        spec.plane_words = gen_cases.plane_beat_data(spec.plane, 9)[:-1]
        spec.fault = PLANE_LENGTH
        self.check(self.around(spec, 83))

    def test_segment_lengths(self):
        generator = random.Random(90)
        for extra, length in ((0, 1), (0, -1), (2064, 2048)):
            spec = gen_cases.encoded_block(generator, 16, 16, 0.3)
            if extra:
                spec.segment = spec.segment + bytes(extra - len(spec.segment))
                spec.length = length
            else:
                spec.length = len(spec.segment) + length
            spec.fault = SEGMENT_LENGTH
            self.check(self.around(spec, 91))

    def test_segment_over_4_kb(self):
        generator = random.Random(92)
        spec = gen_cases.encoded_block(generator, 16, 16, 0.3)
        spec.segment = spec.segment + bytes(4200 - len(spec.segment))
        spec.length = 2048
        spec.fault = SEGMENT_LENGTH
        _, outputs = self.check(self.around(spec, 93))
        self.assertEqual(len(output_by_block(outputs)[4]), 8)

    def test_faulty_descriptor_skips_data_checks(self):
        generator = random.Random(95)
        spec = gen_cases.faulty_block(generator, 16, 8, DESC_RANGE, length=2100, plane_beats=7)
        spec.segment = spec.segment[:5]
        self.check(self.around(spec, 96))

    def test_missing_data_stops_output(self):
        specs = good_blocks(6, 97)
        beats = [beat for beat in block_stream(specs) if not (beat.sequence == 2 and beat.kind == KIND_SEGMENT)]
        model = StreamModel(LANES)
        outputs = model.run(beats)
        self.assertEqual(sorted(output_by_block(outputs)), [0, 1])


class CompareTest(unittest.TestCase):

    def test_corrupted_beat_is_reported(self):
        generator = random.Random(99)
        spec = gen_cases.encoded_block(generator, 16, 16, 0.4)
        expected = [OutputBeat(word, 0, 0) for word in spec.expected]
        actual = [OutputBeat(beat.data, beat.last, beat.sequence) for beat in expected]
        self.assertEqual(compare_outputs(expected, actual), [])
        actual[3] = OutputBeat(actual[3].data ^ (1 << 17), 0, 0)
        mismatches = compare_outputs(expected, actual)
        self.assertEqual([index for index, _, _ in mismatches], [3])
        self.assertEqual(len(compare_outputs(expected, expected[:-1])), 1)

    def test_sender_check_reports_breach(self):
        specs = good_blocks(7, 100)
        beats = block_stream(specs)
        self.assertEqual(sender_rule_violations(beats), [])
        moved = [beats[1]] + [beats[0]] + beats[2:]
        self.assertTrue(sender_rule_violations(moved))


@unittest.skipUnless(os.path.isdir(CASES), "tests/cases not generated")
class CaseFileTest(unittest.TestCase):

    def test_cases(self):
        for name in gen_cases.CASE_NAMES:
            with self.subTest(case=name):
                folder = os.path.join(CASES, name)
                beats, outputs, meta = read_case(folder)
                print(f"\n  case {name}: {len(beats)} in, {len(outputs)} out", end="", flush=True)
                self.assertEqual(sender_rule_violations(beats), [])
                model = StreamModel(LANES)
                produced = model.run(beats)
                self.assertEqual(compare_outputs(outputs, produced), [])
                self.assertEqual(meta[0], len(beats))
                self.assertEqual(meta[1], len(outputs))
                self.assertEqual(meta[2], model.sequence)
                self.assertEqual(meta[3], model.status)
                self.assertEqual(meta[5:], [0, 0, 0])
        print()

    def test_runahead_uses_the_allowance(self):
        beats, _, _ = read_case(os.path.join(CASES, "runahead"))
        leading = 0
        for beat in beats:
            if beat.kind != KIND_DESCRIPTOR:
                break
            leading += 1
        self.assertEqual(leading, 64)

    def test_segments_fill_the_ring(self):
        beats, _, meta = read_case(os.path.join(CASES, "segments"))
        lengths = [(beat.data >> 32) & 0xFFFF for beat in beats if beat.kind == KIND_DESCRIPTOR]
        self.assertTrue(all(1536 <= length <= 2048 for length in lengths))
        self.assertIn(2048, lengths)
        self.assertEqual({length % 4 for length in lengths}, {0, 1, 2, 3})
        self.assertEqual(meta[3], 0)

    def test_errors_hold_long_runs(self):
        beats, _, _ = read_case(os.path.join(CASES, "errors"))
        runs = {KIND_PLANE: [], KIND_SEGMENT: []}
        count = {KIND_PLANE: 0, KIND_SEGMENT: 0}
        for beat in beats:
            if beat.kind in runs:
                count[beat.kind] += 1
                if beat.last:
                    runs[beat.kind].append(count[beat.kind])
                    count[beat.kind] = 0
        self.assertGreaterEqual(max(runs[KIND_PLANE]), 64)
        self.assertGreater(max(runs[KIND_SEGMENT]) * 16, 4096)
        bad_segment = [beat for beat in beats if beat.kind == KIND_SEGMENT and beat.dest >= LANES]
        self.assertTrue(bad_segment)

    def test_directed_starts_with_r1(self):
        beats, outputs, _ = read_case(os.path.join(CASES, "directed"))
        self.assertEqual(beats[0].data & 0xFFFF, 0x0808)
        self.assertEqual([beat.data for beat in outputs[:2]], [0x40, 0x03])


if __name__ == "__main__":
    unittest.main(verbosity=2)

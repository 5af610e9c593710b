import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import foyer_t2_model as model  # noqa: E402

CASES = sorted(path for path in (ROOT / "tests" / "cases").iterdir() if path.is_dir())


def bits_of(writer):
    """Bits written so far, before any flush, as a string."""
    data = "".join(f"{byte:08b}" for byte in writer.data)
    current = f"{writer.buffer & 0xFF:08b}"[:8 - writer.free]
    return data + current


def tag_tree(width, height, values):
    tree = model.TagTree(width, height)
    for leaf, value in enumerate(values):
        tree.set_value(leaf, value)
    return tree


# PASS COUNTS, LBLOCK AND LENGTHS

@pytest.mark.parametrize("passes, codeword", [
    (1, "0"),
    (2, "10"),
    (3, "1100"),
    (5, "1110"),
    (6, "111100000"),
    (36, "111111110"),
    (37, "1111111110000000"),
    (164, "1111111111111111"),
])
def test_pass_count_codewords(passes, codeword):
    value, width = model.pass_count_code(passes)
    assert f"{value:0{width}b}" == codeword


def test_lblock_example():
    # 12 bytes in 1 pass need 4 bits against Lblock 3, so one increment.
    assert model.length_code(3, 1, 12) == (1, 4)
    # 40 bytes in 5 passes fit Lblock 4 plus floor(log2 5) = 6 bits.
    assert model.length_code(4, 5, 40) == (0, 6)
    # 300 bytes in 2 passes need 9 bits against 4 + 1.
    assert model.length_code(4, 2, 300) == (4, 9)
    assert model.length_code(3, 1, 0) == (0, 3)


def test_lblock_across_layers():
    # One code-block (zero bit-planes 2) adds 1 pass and 12 bytes in layer 0,
    # 5 passes and 40 bytes in layer 1, and 2 passes and 300 bytes in layer 2.
    #   layer 0: 1 | incl 1 | zbp 001 | passes 0 | Lblock 10 | length 1100
    #   layer 1: 1 | incl 1 | passes 1110 | Lblock 0 | length 101000
    #   layer 2: 1 | incl 1 | passes 10 | Lblock 11110 | length 100101100
    state = model.CodeblockState(0, 0, 2, [(1, 12), (6, 52), (8, 352)], [1, 2, 3])
    packets = model.code_precinct([((1, 1), [0])], {0: state}, 3)
    assert [packet[1].hex() for packet in packets] == ["cac0", "f940", "ef4b00"]
    assert state.lblock == 8
    descriptors = [packet[2][0] for packet in packets]
    assert [(d.offset, d.length, d.last) for d in descriptors] == [
        (0, 12, True), (12, 40, True), (52, 300, True)]


# TAG TREES

def test_tag_tree_standard_example():
    # Leaf values of the tag-tree example in ISO/IEC 15444-1, B.10.2 (six by
    # three leaves), each coded until known.
    values = [1, 3, 2, 3, 2, 3,
              2, 2, 1, 4, 3, 2,
              2, 2, 2, 2, 1, 2]
    tree = tag_tree(6, 3, values)
    codes = []
    for leaf in (0, 1, 2):
        writer = model.BitWriter()
        tree.encode(writer, leaf, model.TAG_TREE_UNBOUNDED)
        codes.append(bits_of(writer))
    assert codes == ["01111", "001", "101"]


def test_tag_tree_threshold_keeps_state():
    # A single leaf of value 2 coded against thresholds 1, 2 and 3 gives one
    # bit per layer, and nothing once known.
    tree = tag_tree(1, 1, [2])
    codes = []
    for threshold in (1, 2, 3, 4):
        writer = model.BitWriter()
        tree.encode(writer, 0, threshold)
        codes.append(bits_of(writer))
    assert codes == ["0", "0", "1", ""]


def stateless_inclusion(tree, leaf, layer, visited):
    bits = ""
    for node in tree.path(leaf):
        value = tree.value[node]
        first_visit = node not in visited
        visited.add(node)
        if value > layer:
            bits += "0" if first_visit else ""
            break
        if value == layer and first_visit:
            bits += "1"
    return bits


def test_inclusion_is_stateless_when_every_packet_is_coded():
    rng = random.Random(15444)
    for _ in range(400):
        width = rng.randint(1, 4)
        height = rng.randint(1, 4)
        layers = rng.randint(1, 8)
        values = [rng.choice(list(range(layers)) + [model.NEVER_INCLUDED])
                  for _ in range(width * height)]
        stateful = tag_tree(width, height, values)
        reference = tag_tree(width, height, values)
        for layer in range(layers):
            visited = set()
            for leaf, value in enumerate(values):
                if value < layer:
                    continue
                writer = model.BitWriter()
                stateful.encode(writer, leaf, layer + 1)
                expected = stateless_inclusion(reference, leaf, layer, visited)
                assert bits_of(writer) == expected, (width, height, values, layer, leaf)


# BIT STUFFING

def test_stuffing_after_ff():
    writer = model.BitWriter()
    writer.put_bits(0xFFFF, 16)
    assert writer.flush().hex() == "ff7f80"


def test_trailing_ff_gets_zero_byte():
    writer = model.BitWriter()
    writer.put_bits(0xFF, 8)
    assert writer.flush().hex() == "ff00"


def test_seven_bits_after_ff_end_cleanly():
    writer = model.BitWriter()
    writer.put_bits(0xFF, 8)
    writer.put_bits(0x7F, 7)
    assert writer.flush().hex() == "ff7f"


# LOG-SLOPE

@pytest.mark.parametrize("value, expected", [
    (1, 0),
    (2, 16),
    (3, 25),
    (5, 37),
    (17, 65),
    (1000, 159),
    (4095, 191),
    (0xFFFFFFFF, 511),
])
def test_lg(value, expected):
    assert model.lg(value) == expected


@pytest.mark.parametrize("delta_length, delta_distortion, expected", [
    (4, 1024, 256),
    (10, 1000, 234),
    (0, 5, 511),
    (4095, 1, 0),
    (1, 1 << 31, 511),
])
def test_slope(delta_length, delta_distortion, expected):
    assert model.slope(delta_length, delta_distortion) == expected


# HULL

def test_hull_pops_drops_and_zero_length():
    passes = [(0, 4, 64), (1, 8, 96), (2, 12, 160), (3, 12, 160), (4, 12, 170)]
    hull = model.build_hull(passes, 16)
    # Pass 2 pops pass 1 (192 >= 176), pass 3 adds no distortion, and pass 4
    # (zero length, slope 511) pops pass 2 and lands at 187 against pass 0.
    assert [(p.slope, p.passes, p.length) for p in hull] == [(192, 1, 4), (187, 5, 12)]


def test_hull_forced_pop():
    # Unit lengths and halving distortion give slopes 511, 496, ..., 320, so
    # the 13th pass finds a full stack of 12, pops pass 11 and lands at 329
    # against pass 10 (2 bytes, 12,288 more distortion).
    passes = []
    distortion = 0
    for number in range(13):
        distortion += 1 << (24 - number)
        passes.append((number, number + 1, distortion))
    hull = model.build_hull(passes, 12)
    assert [p.slope for p in hull] == [511] + [496 - 16 * k for k in range(10)] + [329]
    assert [p.passes for p in hull] == list(range(1, 12)) + [13]
    assert len(model.build_hull(passes, 16)) == 13


def test_histogram_point_cost():
    histogram = [0] * model.HISTOGRAM_BINS
    model.add_to_histogram(histogram, [model.HullPoint(300, 2, 40), model.HullPoint(200, 5, 100)])
    assert histogram[300] == 51
    assert histogram[200] == 71
    assert sum(histogram) == 122


# THRESHOLD SEARCH

def test_search_small_histogram():
    histogram = [0] * model.HISTOGRAM_BINS
    histogram[500] = 10
    histogram[300] = 20
    histogram[100] = 30
    # One packet per layer: E_l = BUDGET_l - 12 * (l + 1) is 9, 10, 60 and -1.
    budgets = [21, 34, 96, 47]
    assert model.search_thresholds(histogram, budgets, 4, 1) == [501, 301, 0, 0]


def test_search_forces_monotonic_thresholds():
    histogram = [0] * model.HISTOGRAM_BINS
    histogram[400] = 50
    histogram[200] = 50
    # The second budget alone would give 201; it keeps the first layer's 0.
    assert model.search_thresholds(histogram, [124, 74], 2, 1) == [0, 0]
    assert model.raw_threshold(histogram, 50) == 201


# SPILL SLOTS AND LAYERS

def test_slot_words_and_readback():
    hull = [model.HullPoint(0x1A5, 7, 0x123), model.HullPoint(0x0C0, 9, 0x456),
            model.HullPoint(0x010, 11, 0xFFF)]
    beats = model.slot_beats(hull, 3, 16)
    assert len(beats) == 8
    assert beats[0] == (0x0C0 << 55) | (9 << 49) | (3 << 44) | (0x456 << 32) | \
        (0x1A5 << 23) | (7 << 17) | (3 << 12) | 0x123
    assert beats[1] == (0x010 << 23) | (11 << 17) | (3 << 12) | 0xFFF
    assert beats[2:] == [0] * 6
    assert len(model.slot_beats(hull, 3, 17)) == 16
    points, zero_planes = model.read_slot(beats)
    assert [(p.slope, p.passes, p.length) for p in points] == [(s.slope, s.passes, s.length)
                                                               for s in hull]
    assert zero_planes == 3
    assert model.read_slot([0] * 8) == ([], 0)


def test_layer_ends_and_first_layer():
    points = [model.HullPoint(400, 2, 30), model.HullPoint(300, 4, 90), model.HullPoint(100, 7, 200)]
    ends = model.layer_ends(points, [512, 350, 300, 0])
    assert ends == [(0, 0), (2, 30), (4, 90), (7, 200)]
    assert model.first_layer(ends) == 1
    assert model.first_layer([(0, 0)] * 3) == model.NEVER_INCLUDED


# GEOMETRY, CONFIGURATION AND OUTPUT WORDS

def test_codeblock_numbering_and_orders():
    config = model.FrameConfig(budgets=(0,) * 8, components=2, resolutions=2, precincts=2,
                               widths=(1, 2, 1, 1, 1, 1), heights=(1, 1, 1, 1, 1, 1))
    geometry = model.Geometry(config)
    # S_0 = 1, S_1 = 3 * 2 * 1 = 6, N = 2 * 1 + 2 * 6 = 14.
    assert geometry.codeblocks == 28
    assert geometry.index(1, 1, 1, 2, 0, 1) == 14 + 2 + 6 + 4 + 1
    assert geometry.precinct_subbands(0, 1, 0) == [((2, 1), [2, 3]), ((2, 1), [4, 5]),
                                                   ((2, 1), [6, 7])]
    assert geometry.precinct_order(model.ORDER_RPCL)[:3] == [(0, 0, 0), (1, 0, 0), (0, 0, 1)]
    assert geometry.precinct_order(model.ORDER_PCRL)[:3] == [(0, 0, 0), (0, 1, 0), (1, 0, 0)]
    assert geometry.precinct_order(model.ORDER_CPRL)[:3] == [(0, 0, 0), (0, 1, 0), (0, 0, 1)]


def test_configuration_registers():
    writes = [(0 << 24) | (0x14 << 16) | 0x2215, (0 << 24) | (0x10 << 16) | 0x5ABC,
              (0 << 24) | (0x16 << 16) | 0x00E4, (1 << 24) | (0x02 << 16) | 0x1234,
              (1 << 24) | (0x03 << 16) | 0x0000]
    first, second = model.frame_configs(writes, 2)
    assert (first.layers, first.order, first.components, first.resolutions) == (5, 1, 2, 2)
    assert first.spill_base0 == 0x5000
    assert first.spill_base1 == 0x00400000
    assert (first.widths[:2], first.heights[:2]) == ((1, 3), (2, 4))
    assert first.budgets[1] == 0xFFFFFFFF
    assert second.budgets[1] == 0x1234


def test_header_words_and_descriptor():
    words = model.header_words(bytes(range(1, 12)), 3, True)
    assert [(w.count, w.last, w.descriptors, w.end_of_frame) for w in words] == [
        (8, False, 3, False), (3, True, 3, True)]
    assert words[0].data == 0x0102030405060708
    assert words[1].encode() == (1 << 75) | (1 << 74) | (3 << 68) | (3 << 64) | (0x090A0B << 40)
    descriptor = model.Descriptor(True, 5, 0x7ABC, 0x1FFFF, 0xFFFF)
    assert descriptor.encode() == (1 << 51) | (5 << 48) | (0x7ABC << 33) | (0x1FFFF << 16) | 0xFFFF
    assert model.Descriptor.decode(descriptor.encode()) == descriptor


def test_sender_rules_are_checked():
    record = model.Record(model.KIND_EMPTY, 0).encode()
    end = model.Record(model.KIND_FRAME_END).encode()
    config = [(0x14 << 16) | 0x1101]
    with pytest.raises(model.ModelError, match="sent twice"):
        model.run_case([[record, record, end], [end], [end], [end]], config)
    with pytest.raises(model.ModelError, match="missing"):
        model.run_case([[end], [end], [end], [end]], config)


# HEADER DECODING

class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.buffer = 0
        self.left = 0

    def _byte_in(self):
        self.buffer = (self.buffer << 8) & 0xFFFF
        self.left = 7 if self.buffer == 0xFF00 else 8
        if self.position < len(self.data):
            self.buffer |= self.data[self.position]
        self.position += 1

    def bit(self):
        if self.left == 0:
            self._byte_in()
        self.left -= 1
        return (self.buffer >> self.left) & 1

    def bits(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def bytes_used(self):
        if (self.buffer & 0xFF) == 0xFF:
            self._byte_in()
        return self.position


class TagTreeDecoder:
    def __init__(self, width, height):
        self.path = model.TagTree(width, height).path
        size = len(model.TagTree(width, height).parent)
        self.value = [model.TAG_TREE_UNBOUNDED] * size
        self.low = [0] * size

    def decode(self, reader, leaf, threshold):
        low = 0
        for node in self.path(leaf):
            low = max(low, self.low[node])
            while low < threshold and low < self.value[node]:
                if reader.bit():
                    self.value[node] = low
                else:
                    low += 1
            self.low[node] = low
        return self.value[leaf] < threshold


def decode_pass_count(reader):
    if not reader.bit():
        return 1
    if not reader.bit():
        return 2
    value = reader.bits(2)
    if value != 3:
        return 3 + value
    value = reader.bits(5)
    if value != 31:
        return 6 + value
    return 37 + reader.bits(7)


def decode_frame_packets(result, words, zero_planes):
    """Decode a frame's headers; yields layer, code-blocks, last word and contributions."""
    geometry = result.geometry
    for component, resolution, precinct in geometry.precinct_order(result.config.order):
        subbands = geometry.precinct_subbands(component, resolution, precinct)
        trees = [(TagTreeDecoder(*shape), TagTreeDecoder(*shape)) for shape, _ in subbands]
        state = {}
        for layer in range(result.config.layers):
            header = b""
            while True:
                word = next(words)
                header += word.data.to_bytes(8, "big")[:word.count]
                if word.last:
                    break
            reader = BitReader(header)
            assert reader.bit() == 1
            contributions = []
            for (_, codeblocks), (inclusion, planes) in zip(subbands, trees):
                for leaf, index in enumerate(codeblocks):
                    codeblock = state.setdefault(index, {"lblock": 3, "length": 0})
                    if "zero_planes" in codeblock:
                        included = reader.bit()
                    else:
                        included = inclusion.decode(reader, leaf, layer + 1)
                    if not included:
                        continue
                    if "zero_planes" not in codeblock:
                        threshold = 0
                        while not planes.decode(reader, leaf, threshold):
                            threshold += 1
                        codeblock["zero_planes"] = threshold - 1
                        assert codeblock["zero_planes"] == zero_planes[index]
                    passes = decode_pass_count(reader)
                    while reader.bit():
                        codeblock["lblock"] += 1
                    length = reader.bits(codeblock["lblock"] + passes.bit_length() - 1)
                    contributions.append((index, codeblock["length"], length, passes))
                    codeblock["length"] += length
            assert reader.bytes_used() == len(header)
            order = [index for _, codeblocks in subbands for index in codeblocks]
            yield layer, order, word, contributions


@pytest.mark.parametrize("folder", CASES, ids=[folder.name for folder in CASES])
def test_headers_decode_to_layer_assignment(folder):
    # Decode every header with the decoder's side of Annex B and compare with
    # hulls rebuilt from the ingest records, the search result and the descriptors.
    case = model.read_case(folder)
    hull_points = case["counts"][9]
    results = model.run_case(case["ports"], case["config"], case["errors"], hull_points)
    words = iter(model.HeaderWord.decode(word) for word in case["header"])
    descriptors = iter(model.Descriptor.decode(word) for word in case["descriptors"])
    read_errors = {(word >> 16) & 0xFF: set() for word in case["errors"]}
    for word in case["errors"]:
        if word >> 28 == model.ERROR_READ:
            read_errors[(word >> 16) & 0xFF].add(word & 0xFFFF)
    for result, records in zip(results, model.split_frames(case["ports"])):
        codeblocks = model.collect_codeblocks(records, result.geometry.codeblocks)
        zero_planes = {index: planes for index, (planes, _) in codeblocks.items()}
        ends = {}
        for index, (_, passes) in codeblocks.items():
            hull = [] if index in read_errors.get(result.index, ()) else \
                model.build_hull(passes, hull_points)
            ends[index] = [(0, 0)]
            for threshold in result.thresholds:
                included = [point for point in hull if point.slope >= threshold]
                ends[index].append((included[-1].passes, included[-1].length) if included
                                   else (0, 0))
        for layer, order, last_word, contributions in decode_frame_packets(result, words,
                                                                            zero_planes):
            expected = [(index, ends[index][layer][1],
                         ends[index][layer + 1][1] - ends[index][layer][1],
                         ends[index][layer + 1][0] - ends[index][layer][0])
                        for index in order if ends[index][layer + 1] != ends[index][layer]]
            assert contributions == expected
            assert last_word.descriptors == len(contributions)
            for number, (index, offset, length, _) in enumerate(contributions):
                descriptor = next(descriptors)
                assert descriptor == model.Descriptor(number == len(contributions) - 1, layer,
                                                      index, offset, length)
    assert next(words, None) is None
    assert next(descriptors, None) is None


# PLT CODING AND TABLE

@pytest.mark.parametrize("length, coded", [
    (0, [0x00]),
    (1, [0x01]),
    (127, [0x7F]),
    (128, [0x81, 0x00]),
    (300, [0x82, 0x2C]),
    (16383, [0xFF, 0x7F]),
    (16384, [0x81, 0x80, 0x00]),
    (2**21 - 1, [0xFF, 0xFF, 0x7F]),
    (2**21, [0x81, 0x80, 0x80, 0x00]),
    (2**28 - 1, [0xFF, 0xFF, 0xFF, 0x7F]),
])
def test_plt_code_examples(length, coded):
    assert list(model.plt_code(length)) == coded
    assert model.plt_decode(model.plt_code(length)) == [length]


def test_plt_code_single_byte_range():
    for length in range(128):
        assert model.plt_code(length) == bytes([length])


def test_plt_code_group_rules():
    rng = random.Random(15444)
    lengths = [rng.randrange(2**rng.randrange(1, 30)) for _ in range(2000)]
    data = b"".join(model.plt_code(length) for length in lengths)
    assert model.plt_decode(data) == lengths
    for length in lengths:
        coded = model.plt_code(length)
        assert len(coded) == max(1, (length.bit_length() + 6) // 7)
        assert all(byte & 0x80 for byte in coded[:-1]) and not coded[-1] & 0x80
        assert coded[0] != 0x80 or len(coded) == 1


def test_plt_code_rejects_negative():
    with pytest.raises(ValueError):
        model.plt_code(-1)


def test_plt_beats_layout():
    table = bytes(range(1, 12))
    beats = model.plt_beats(0x1000_002D, table)
    assert beats == {
        0x1000_0028: 11,
        0x1000_0030: 0x0807060504030201,
        0x1000_0038: 0x00000000000B0A09,
    }
    assert model.plt_beats(0x40, b"") == {0x40: 0}


@pytest.mark.parametrize("base, size, expected", [
    (0x0000, 0, [(0x0000, 1)]),
    (0x0000, 1, [(0x0008, 1), (0x0000, 1)]),
    (0x0000, 24, [(0x0008, 3), (0x0000, 1)]),
    (0x0000, 25, [(0x0008, 3), (0x0020, 1), (0x0000, 1)]),
    (0x0018, 64, [(0x0020, 4), (0x0040, 4), (0x0018, 1)]),
    (0x0FF0, 40, [(0x0FF8, 1), (0x1000, 4), (0x0FF0, 1)]),
])
def test_plt_bursts(base, size, expected):
    bursts = model.plt_bursts(base, bytes(size))
    assert bursts == expected
    for address, beats in bursts:
        assert 1 <= beats <= 4
        assert address // 32 == (address + 8 * beats - 1) // 32
    data_beats = sum(beats for _, beats in bursts[:-1])
    assert data_beats == (size + 7) // 8


@pytest.mark.parametrize("folder", CASES, ids=[folder.name for folder in CASES])
def test_plt_table_matches_packets(folder):
    # The table of each frame decodes to the header and body bytes of its packets,
    # and each frame has a table base of its own.
    case = model.read_case(folder)
    results = model.run_case(case["ports"], case["config"], case["errors"], case["counts"][9])
    words = iter(model.HeaderWord.decode(word) for word in case["header"])
    descriptors = iter(model.Descriptor.decode(word) for word in case["descriptors"])
    lines = iter(case["plt"])
    bases = set()
    for result in results:
        lengths = []
        for _ in result.packets:
            total = 0
            while True:
                word = next(words)
                total += word.count
                if word.last:
                    break
            for _ in range(word.descriptors):
                total += next(descriptors).length
            lengths.append(total)
        size = next(lines)
        table = bytes(next(lines) for _ in range(size))
        assert model.plt_decode(table) == lengths
        assert max(lengths) < 2**18
        bases.add(result.config.plt_base & 0xFFFFFFF8)
    assert next(lines, None) is None
    assert len(bases) == len(results)


# COMMITTED CASES

@pytest.mark.parametrize("folder", CASES, ids=[folder.name for folder in CASES])
def test_committed_case_matches_model(folder):
    assert (folder / "GENERATED").read_text().startswith("generated by model/gen_cases.py")
    results, problems = model.check_case(folder)
    assert problems == []
    assert results


def test_all_cases_present():
    assert {folder.name for folder in CASES} == {
        "workload", "orders", "small", "errors", "short_frames", "full_hulls", "ring_midframe",
        "rpcl_latency", "single_packets"}

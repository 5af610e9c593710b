import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

# CONSTANTS
POINT_HEADER_BYTES = 11
PACKET_HEADER_BYTES = 12
MAX_LAYERS = 8
HISTOGRAM_BINS = 512
NEVER_INCLUDED = 15
DEFAULT_HULL_POINTS = 12
LG_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)
TAG_TREE_UNBOUNDED = 999

KIND_PASS = 0
KIND_LAST_PASS = 1
KIND_EMPTY = 2
KIND_FRAME_END = 3

ORDER_RPCL = 0
ORDER_PCRL = 1
ORDER_CPRL = 2
ORDER_NAMES = ("RPCL", "PCRL", "CPRL")

ERROR_READ = 1
ERROR_WRITE = 2

RECORD_BITS = 77
HEADER_WORD_BITS = 76
DESCRIPTOR_BITS = 52


class ModelError(Exception):
    pass


class BudgetError(ModelError):
    pass


# LOG-SLOPE

def lg(value):
    if value < 1:
        raise ValueError(f"lg() of {value}")
    msb = value.bit_length() - 1
    if msb >= 4:
        fraction = (value >> (msb - 4)) & 0xF
    else:
        fraction = (value << (4 - msb)) & 0xF
    return 16 * msb + LG_FRACTION[fraction]


def slope(delta_length, delta_distortion):
    if delta_length == 0:
        return HISTOGRAM_BINS - 1
    raw = lg(delta_distortion) - lg(delta_length) + 128
    return min(max(raw, 0), HISTOGRAM_BINS - 1)


# HULL

@dataclass(frozen=True)
class HullPoint:
    slope: int
    passes: int
    length: int
    distortion: int = 0


def _slope_from_top(stack, length, distortion):
    if stack:
        return slope(length - stack[-1].length, distortion - stack[-1].distortion)
    return slope(length, distortion)


def _pop_until_convex(stack, length, distortion):
    point_slope = _slope_from_top(stack, length, distortion)
    while stack and point_slope >= stack[-1].slope:
        stack.pop()
        point_slope = _slope_from_top(stack, length, distortion)
    return point_slope


def build_hull(passes, hull_points=DEFAULT_HULL_POINTS):
    """Hull of (pass index, cumulative length, cumulative distortion) triples."""
    stack = []
    for pass_index, length, distortion in passes:
        top_distortion = stack[-1].distortion if stack else 0
        if distortion - top_distortion <= 0:
            continue
        point_slope = _pop_until_convex(stack, length, distortion)
        if len(stack) == hull_points:
            stack.pop()
            point_slope = _pop_until_convex(stack, length, distortion)
        stack.append(HullPoint(point_slope, pass_index + 1, length, distortion))
    return stack


def add_to_histogram(histogram, hull):
    previous_length = 0
    for point in hull:
        histogram[point.slope] += point.length - previous_length + POINT_HEADER_BYTES
        previous_length = point.length


# THRESHOLD SEARCH

def effective_budget(budget, packets, layer):
    return budget - PACKET_HEADER_BYTES * packets * (layer + 1)


def raw_threshold(histogram, budget):
    if budget < 0:
        return HISTOGRAM_BINS
    total = 0
    for bin_index in range(HISTOGRAM_BINS - 1, -1, -1):
        total += histogram[bin_index]
        if total > budget:
            return bin_index + 1
    return 0


def search_thresholds(histogram, budgets, layers, packets):
    thresholds = []
    for layer in range(layers):
        raw = raw_threshold(histogram, effective_budget(budgets[layer], packets, layer))
        thresholds.append(raw if layer == 0 else min(raw, thresholds[-1]))
    return thresholds


# SPILL SLOTS

def slot_bytes(hull_points):
    if not 12 <= hull_points <= 20:
        raise ModelError(f"HULL_POINTS {hull_points} outside 12 to 20")
    return 64 if hull_points <= 16 else 128


def point_word(point, zero_planes):
    return (point.slope << 23) | (point.passes << 17) | (zero_planes << 12) | point.length


def slot_beats(hull, zero_planes, hull_points):
    words = [point_word(point, zero_planes) for point in hull]
    words += [0] * (slot_bytes(hull_points) // 4 - len(words))
    return [(words[2 * beat + 1] << 32) | words[2 * beat] for beat in range(len(words) // 2)]


def read_slot(beats):
    """Points and zero bit-plane count of a slot; zero-pass words are not points."""
    points = []
    zero_planes = None
    for beat in beats:
        for word in (beat & 0xFFFFFFFF, beat >> 32):
            passes = (word >> 17) & 0x3F
            if passes == 0:
                continue
            if zero_planes is None:
                zero_planes = (word >> 12) & 0x1F
            points.append(HullPoint((word >> 23) & 0x1FF, passes, word & 0xFFF))
    return points, zero_planes or 0


# LAYER ASSIGNMENT

def layer_ends(points, thresholds):
    ends = []
    for threshold in thresholds:
        end = (0, 0)
        for point in points:
            if point.slope >= threshold:
                end = (point.passes, point.length)
        ends.append(end)
    return ends


def first_layer(ends):
    for layer, (passes, _) in enumerate(ends):
        if passes > 0:
            return layer
    return NEVER_INCLUDED


# CONFIGURATION

REGISTER_RESET = {address: 0xFFFF for address in range(0x10)}
REGISTER_RESET.update({
    0x10: 0x0000, 0x11: 0x0000, 0x12: 0x0000, 0x13: 0x0040,
    0x14: 0x0001, 0x15: 0x0001, 0x16: 0x0000, 0x17: 0x0000,
    0x18: 0x0000, 0x19: 0x0000,
})
SPILL_BASE_LOW = (0x10, 0x12)


@dataclass(frozen=True)
class FrameConfig:
    budgets: tuple
    spill_base0: int = 0
    spill_base1: int = 0x00400000
    plt_base: int = 0
    layers: int = 1
    order: int = ORDER_RPCL
    components: int = 1
    resolutions: int = 1
    precincts: int = 1
    widths: tuple = (1,) * 6
    heights: tuple = (1,) * 6

    @classmethod
    def from_registers(cls, registers):
        budgets = tuple(registers[2 * layer] | (registers[2 * layer + 1] << 16)
                        for layer in range(MAX_LAYERS))
        frame = registers[0x14]
        grid = registers[0x16] | (registers[0x17] << 16)
        return cls(
            budgets=budgets,
            spill_base0=(registers[0x11] << 16) | (registers[0x10] & 0xF000),
            spill_base1=(registers[0x13] << 16) | (registers[0x12] & 0xF000),
            plt_base=(registers[0x19] << 16) | registers[0x18],
            layers=frame & 0xF,
            order=(frame >> 4) & 0x3,
            components=(frame >> 8) & 0x3,
            resolutions=(frame >> 12) & 0x7,
            precincts=registers[0x15] & 0xFFF,
            widths=tuple(((grid >> (4 * r)) & 0x3) + 1 for r in range(6)),
            heights=tuple(((grid >> (4 * r + 2)) & 0x3) + 1 for r in range(6)),
        )

    def registers(self):
        grid = 0
        for r in range(6):
            grid |= ((self.heights[r] - 1) << (4 * r + 2)) | ((self.widths[r] - 1) << (4 * r))
        registers = {}
        for layer, budget in enumerate(self.budgets):
            registers[2 * layer] = budget & 0xFFFF
            registers[2 * layer + 1] = budget >> 16
        registers.update({
            0x10: self.spill_base0 & 0xF000, 0x11: self.spill_base0 >> 16,
            0x12: self.spill_base1 & 0xF000, 0x13: self.spill_base1 >> 16,
            0x14: (self.resolutions << 12) | (self.components << 8) | (self.order << 4) | self.layers,
            0x15: self.precincts,
            0x16: grid & 0xFFFF, 0x17: grid >> 16,
            0x18: self.plt_base & 0xFFFF, 0x19: self.plt_base >> 16,
        })
        return registers

    def check(self):
        problems = []
        if not 1 <= self.layers <= MAX_LAYERS:
            problems.append(f"layers {self.layers}")
        if self.order not in (ORDER_RPCL, ORDER_PCRL, ORDER_CPRL):
            problems.append(f"order {self.order}")
        if not 1 <= self.components <= 3:
            problems.append(f"components {self.components}")
        if not 1 <= self.resolutions <= 6:
            problems.append(f"resolutions {self.resolutions}")
        if not 1 <= self.precincts <= 4095:
            problems.append(f"precincts {self.precincts}")
        if problems:
            raise ModelError("invalid configuration: " + ", ".join(problems))
        if Geometry(self).codeblocks > 32768:
            raise ModelError("more than 32,768 code-blocks")

    def spill_base(self, frame):
        return self.spill_base1 if frame % 2 else self.spill_base0


def frame_configs(config_writes, frames):
    """Configuration of each frame: every write of that frame and earlier, in file order."""
    registers = dict(REGISTER_RESET)
    writes_by_frame = {}
    for word in config_writes:
        writes_by_frame.setdefault(word >> 24, []).append(((word >> 16) & 0xFF, word & 0xFFFF))
    if writes_by_frame and max(writes_by_frame) >= frames:
        raise ModelError(f"configuration write for frame {max(writes_by_frame)} of {frames}")
    configs = []
    for frame in range(frames):
        for address, data in writes_by_frame.get(frame, []):
            if address in registers:
                registers[address] = data & 0xF000 if address in SPILL_BASE_LOW else data
        config = FrameConfig.from_registers(registers)
        config.check()
        configs.append(config)
    return configs


# GEOMETRY

class Geometry:
    def __init__(self, config):
        self.components = config.components
        self.resolutions = config.resolutions
        self.precincts = config.precincts
        self.widths = config.widths[:self.resolutions]
        self.heights = config.heights[:self.resolutions]
        self.subbands = [1] + [3] * (self.resolutions - 1)
        self.precinct_size = [self.subbands[r] * self.widths[r] * self.heights[r]
                              for r in range(self.resolutions)]
        self.resolution_base = []
        offset = 0
        for r in range(self.resolutions):
            self.resolution_base.append(offset)
            offset += self.precincts * self.precinct_size[r]
        self.per_component = offset
        self.codeblocks = self.components * self.per_component
        self.packets_per_layer = self.components * self.resolutions * self.precincts

    def index(self, component, resolution, precinct, subband, row, column):
        width = self.widths[resolution]
        return (component * self.per_component + self.resolution_base[resolution]
                + precinct * self.precinct_size[resolution]
                + subband * width * self.heights[resolution] + row * width + column)

    def precinct_subbands(self, component, resolution, precinct):
        """Grid shape and raster-order code-block indices of each subband of a precinct."""
        width = self.widths[resolution]
        height = self.heights[resolution]
        return [((width, height),
                 [self.index(component, resolution, precinct, subband, row, column)
                  for row in range(height) for column in range(width)])
                for subband in range(self.subbands[resolution])]

    def precinct_order(self, order):
        C, R, P = self.components, self.resolutions, self.precincts
        if order == ORDER_RPCL:
            return [(c, r, p) for r in range(R) for p in range(P) for c in range(C)]
        if order == ORDER_PCRL:
            return [(c, r, p) for p in range(P) for c in range(C) for r in range(R)]
        if order == ORDER_CPRL:
            return [(c, r, p) for c in range(C) for p in range(P) for r in range(R)]
        raise ModelError(f"order {order}")


# BIT WRITER

class BitWriter:
    """Packet header bit writer with the bit stuffing of ISO/IEC 15444-1, B.10.1."""

    def __init__(self):
        self.data = bytearray()
        self.buffer = 0
        self.free = 8
        self.bits = 0

    def _byte_out(self):
        self.buffer = (self.buffer << 8) & 0xFFFF
        self.free = 7 if self.buffer == 0xFF00 else 8
        self.data.append(self.buffer >> 8)

    def put_bit(self, bit):
        if self.free == 0:
            self._byte_out()
        self.free -= 1
        self.buffer |= (bit & 1) << self.free
        self.bits += 1

    def put_bits(self, value, width):
        for position in range(width - 1, -1, -1):
            self.put_bit((value >> position) & 1)

    def flush(self):
        self._byte_out()
        if self.free == 7:
            self._byte_out()
        return bytes(self.data)


# TAG TREE

class TagTree:
    def __init__(self, width, height):
        sizes = [(width, height)]
        while sizes[-1] != (1, 1):
            level_width, level_height = sizes[-1]
            sizes.append(((level_width + 1) // 2, (level_height + 1) // 2))
        offsets = []
        count = 0
        for level_width, level_height in sizes:
            offsets.append(count)
            count += level_width * level_height
        self.parent = [-1] * count
        for level in range(len(sizes) - 1):
            level_width, level_height = sizes[level]
            parent_width = sizes[level + 1][0]
            for row in range(level_height):
                for column in range(level_width):
                    node = offsets[level] + row * level_width + column
                    self.parent[node] = offsets[level + 1] + (row // 2) * parent_width + column // 2
        self.value = [TAG_TREE_UNBOUNDED] * count
        self.low = [0] * count
        self.known = [False] * count

    def set_value(self, leaf, value):
        node = leaf
        while node != -1 and self.value[node] > value:
            self.value[node] = value
            node = self.parent[node]

    def path(self, leaf):
        nodes = []
        node = leaf
        while node != -1:
            nodes.append(node)
            node = self.parent[node]
        return nodes[::-1]

    def encode(self, writer, leaf, threshold):
        low = 0
        for node in self.path(leaf):
            if low > self.low[node]:
                self.low[node] = low
            else:
                low = self.low[node]
            while low < threshold:
                if low >= self.value[node]:
                    if not self.known[node]:
                        writer.put_bit(1)
                        self.known[node] = True
                    break
                writer.put_bit(0)
                low += 1
            self.low[node] = low


# PACKET HEADER FIELDS

def pass_count_code(passes):
    """Codeword of Table B.4 as (value, width)."""
    if passes == 1:
        return 0b0, 1
    if passes == 2:
        return 0b10, 2
    if passes <= 5:
        return 0b1100 | (passes - 3), 4
    if passes <= 36:
        return (0b1111 << 5) | (passes - 6), 9
    if passes <= 164:
        return (0b111111111 << 7) | (passes - 37), 16
    raise ModelError(f"{passes} passes in one contribution")


def length_code(lblock, passes, length):
    """Lblock increment and length field width for one codeword segment."""
    base_width = lblock + passes.bit_length() - 1
    increment = max(0, length.bit_length() - base_width)
    return increment, base_width + increment


# PACKET BUILDING

@dataclass
class CodeblockState:
    index: int
    first_layer: int
    zero_planes: int
    ends: list
    point_counts: list
    lblock: int = 3


@dataclass(frozen=True)
class HeaderWord:
    data: int
    count: int
    last: bool
    descriptors: int
    end_of_frame: bool

    def encode(self):
        return ((int(self.end_of_frame) << 75) | (int(self.last) << 74)
                | (self.descriptors << 68) | (self.count << 64) | self.data)

    @classmethod
    def decode(cls, word):
        return cls(word & ((1 << 64) - 1), (word >> 64) & 0xF, bool((word >> 74) & 1),
                   (word >> 68) & 0x3F, bool((word >> 75) & 1))


@dataclass(frozen=True)
class Descriptor:
    last: bool
    layer: int
    codeblock: int
    offset: int
    length: int

    def encode(self):
        return ((int(self.last) << 51) | (self.layer << 48) | (self.codeblock << 33)
                | (self.offset << 16) | self.length)

    @classmethod
    def decode(cls, word):
        return cls(bool((word >> 51) & 1), (word >> 48) & 0x7, (word >> 33) & 0x7FFF,
                   (word >> 16) & 0x1FFFF, word & 0xFFFF)


@dataclass
class Packet:
    component: int
    resolution: int
    precinct: int
    layer: int
    header: bytes
    descriptors: list
    contribution_bits: int = 0
    contribution_points: int = 0

    @property
    def body_bytes(self):
        return sum(descriptor.length for descriptor in self.descriptors)


def code_precinct(subbands, states, layers):
    """Packet headers and descriptors of every layer of one precinct."""
    trees = []
    for shape, codeblocks in subbands:
        inclusion = TagTree(*shape)
        zero_planes = TagTree(*shape)
        for leaf, index in enumerate(codeblocks):
            inclusion.set_value(leaf, states[index].first_layer)
            zero_planes.set_value(leaf, states[index].zero_planes)
        trees.append((codeblocks, inclusion, zero_planes))

    packets = []
    for layer in range(layers):
        writer = BitWriter()
        writer.put_bit(1)
        descriptors = []
        contribution_bits = 0
        contribution_points = 0
        for codeblocks, inclusion, zero_planes in trees:
            for leaf, index in enumerate(codeblocks):
                state = states[index]
                previous_passes, previous_length = state.ends[layer - 1] if layer else (0, 0)
                passes, length = state.ends[layer]
                added = passes - previous_passes
                bits_before = writer.bits

                if state.first_layer < layer:
                    writer.put_bit(1 if added else 0)
                else:
                    inclusion.encode(writer, leaf, layer + 1)
                if added == 0:
                    continue

                if state.first_layer == layer:
                    zero_planes.encode(writer, leaf, TAG_TREE_UNBOUNDED)
                writer.put_bits(*pass_count_code(added))
                increment, width = length_code(state.lblock, added, length - previous_length)
                writer.put_bits((1 << (increment + 1)) - 2, increment + 1)
                state.lblock += increment
                writer.put_bits(length - previous_length, width)

                contribution_bits += writer.bits - bits_before
                contribution_points += state.point_counts[layer] - (
                    state.point_counts[layer - 1] if layer else 0)
                descriptors.append(Descriptor(False, layer, index, previous_length,
                                              length - previous_length))
        if descriptors:
            closing = descriptors[-1]
            descriptors[-1] = Descriptor(True, closing.layer, closing.codeblock,
                                         closing.offset, closing.length)
        packets.append((layer, writer.flush(), descriptors, contribution_bits, contribution_points))
    return packets


def header_words(header, descriptors, end_of_frame):
    words = []
    for offset in range(0, len(header), 8):
        chunk = header[offset:offset + 8]
        last = offset + 8 >= len(header)
        words.append(HeaderWord(int.from_bytes(chunk.ljust(8, b"\0"), "big"), len(chunk),
                                last, descriptors, last and end_of_frame))
    return words


# INGEST RECORDS

@dataclass(frozen=True)
class Record:
    kind: int
    codeblock: int = 0
    pass_index: int = 0
    zero_planes: int = 0
    length: int = 0
    distortion: int = 0
    reserved: int = 0

    def encode(self):
        return ((self.kind << 75) | (self.codeblock << 60) | (self.pass_index << 54)
                | (self.zero_planes << 49) | (self.reserved << 44) | (self.length << 32)
                | self.distortion)

    @classmethod
    def decode(cls, word):
        return cls((word >> 75) & 0x3, (word >> 60) & 0x7FFF, (word >> 54) & 0x3F,
                   (word >> 49) & 0x1F, (word >> 32) & 0xFFF, word & 0xFFFFFFFF,
                   (word >> 44) & 0x1F)


def split_frames(port_words):
    """Records of each frame on each port, frame-end records removed."""
    per_port = []
    for port, words in enumerate(port_words):
        frames = [[]]
        for word in words:
            record = Record.decode(word)
            if record.kind == KIND_FRAME_END:
                frames.append([])
            else:
                frames[-1].append(record)
        if frames.pop():
            raise ModelError(f"port {port}: records after the last frame end")
        per_port.append(frames)
    if len({len(frames) for frames in per_port}) != 1:
        raise ModelError("ports end different numbers of frames")
    return [[frames[frame] for frames in per_port] for frame in range(len(per_port[0]))]


def collect_codeblocks(port_records, total):
    """Zero bit-planes and (pass, length, distortion) list of every code-block."""
    codeblocks = {}
    for port, records in enumerate(port_records):
        open_index = None
        for record in records:
            index = record.codeblock
            if open_index is not None and index != open_index:
                raise ModelError(f"port {port}: code-block {open_index} not closed")
            if open_index is None:
                if index in codeblocks:
                    raise ModelError(f"code-block {index} sent twice")
                if index >= total:
                    raise ModelError(f"code-block {index} outside the frame's {total}")
                codeblocks[index] = (record.zero_planes, [])
            zero_planes, passes = codeblocks[index]
            if record.kind == KIND_EMPTY:
                if open_index is not None:
                    raise ModelError(f"code-block {index}: empty record after passes")
                continue
            if record.zero_planes != zero_planes:
                raise ModelError(f"code-block {index}: zero bit-planes change")
            if passes:
                previous_pass, previous_length, previous_distortion = passes[-1]
                if (record.pass_index <= previous_pass or record.length < previous_length
                        or record.distortion < previous_distortion):
                    raise ModelError(f"code-block {index}: pass {record.pass_index} out of order")
            if record.pass_index > 62:
                raise ModelError(f"code-block {index}: more than 63 passes")
            passes.append((record.pass_index, record.length, record.distortion))
            open_index = None if record.kind == KIND_LAST_PASS else index
        if open_index is not None:
            raise ModelError(f"port {port}: code-block {open_index} not closed at frame end")
    if len(codeblocks) != total:
        missing = sorted(set(range(total)) - set(codeblocks))
        raise ModelError(f"{len(missing)} code-blocks missing, first {missing[0]}")
    return codeblocks


# FRAMES

@dataclass
class FrameResult:
    index: int
    config: FrameConfig
    geometry: Geometry
    histogram: list
    thresholds: list
    packets: list = field(default_factory=list)
    header_words: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    header_bytes: list = field(default_factory=list)
    body_bytes: list = field(default_factory=list)
    checked_layers: list = field(default_factory=list)
    points: int = 0
    read_errors: int = 0

    def cumulative_bytes(self):
        total = 0
        result = []
        for header, body in zip(self.header_bytes, self.body_bytes):
            total += header + body
            result.append(total)
        return result


def budget_guaranteed(budgets, packets, layer):
    """The bound of the interface note holds for nested budgets that cover the packet allowance."""
    nested = all(budgets[j] <= budgets[j + 1] for j in range(layer))
    return nested and effective_budget(budgets[layer], packets, layer) >= 0


def run_frame(index, config, port_records, read_errors, hull_points, memory):
    geometry = Geometry(config)
    codeblocks = collect_codeblocks(port_records, geometry.codeblocks)
    base = config.spill_base(index)
    size = slot_bytes(hull_points)

    # HULLS, HISTOGRAM AND SPILL
    histogram = [0] * HISTOGRAM_BINS
    hull_total = 0
    for codeblock, (zero_planes, passes) in codeblocks.items():
        hull = build_hull(passes, hull_points)
        hull_total += len(hull)
        add_to_histogram(histogram, hull)
        for beat, data in enumerate(slot_beats(hull, zero_planes, hull_points)):
            memory[base + size * codeblock + 8 * beat] = data

    # SEARCH
    packets_per_layer = geometry.packets_per_layer
    thresholds = search_thresholds(histogram, config.budgets, config.layers, packets_per_layer)
    result = FrameResult(index, config, geometry, histogram, thresholds,
                         points=hull_total, read_errors=len(read_errors))

    # READBACK AND LAYER ASSIGNMENT
    states = {}
    for codeblock in range(geometry.codeblocks):
        if codeblock in read_errors:
            points, zero_planes = [], 0
        else:
            address = base + size * codeblock
            points, zero_planes = read_slot([memory[address + 8 * beat] for beat in range(size // 8)])
        ends = layer_ends(points, thresholds)
        point_counts = [sum(1 for point in points if point.slope >= threshold)
                        for threshold in thresholds]
        states[codeblock] = CodeblockState(codeblock, first_layer(ends), zero_planes, ends,
                                           point_counts)

    # PACKETS
    precincts = geometry.precinct_order(config.order)
    for number, (component, resolution, precinct) in enumerate(precincts):
        subbands = geometry.precinct_subbands(component, resolution, precinct)
        coded = code_precinct(subbands, states, config.layers)
        for layer, header, descriptors, bits, points in coded:
            end_of_frame = number == len(precincts) - 1 and layer == config.layers - 1
            result.packets.append(Packet(component, resolution, precinct, layer, header,
                                         descriptors, bits, points))
            result.header_words += header_words(header, len(descriptors), end_of_frame)
            result.descriptors += descriptors

    # BUDGETS
    result.header_bytes = [0] * config.layers
    result.body_bytes = [0] * config.layers
    for packet in result.packets:
        result.header_bytes[packet.layer] += len(packet.header)
        result.body_bytes[packet.layer] += packet.body_bytes
    return result


# PLT TABLE

PLT_BLOCK_BYTES = 32


def plt_code(length):
    """Iplt bytes of one packet length: 7-bit groups, most significant first, bit 7 on all but the last."""
    if length < 0:
        raise ValueError(f"packet length {length}")
    groups = [length & 0x7F]
    length >>= 7
    while length:
        groups.append(length & 0x7F)
        length >>= 7
    groups.reverse()
    return bytes([0x80 | group for group in groups[:-1]] + [groups[-1]])


def plt_decode(data):
    """Packet lengths back from Iplt bytes."""
    lengths = []
    value = 0
    for byte in data:
        value = (value << 7) | (byte & 0x7F)
        if not byte & 0x80:
            lengths.append(value)
            value = 0
    if value:
        raise ValueError("Iplt bytes end inside a length")
    return lengths


def packet_length(packet):
    return len(packet.header) + packet.body_bytes


def plt_table(result):
    return b"".join(plt_code(packet_length(packet)) for packet in result.packets)


def plt_beats(base, table):
    """Table beats by address: the byte count at the base, then the bytes, the last beat padded."""
    base &= 0xFFFFFFF8
    beats = {base: len(table)}
    padded = table + bytes(-len(table) % 8)
    for offset in range(0, len(padded), 8):
        beats[base + 8 + offset] = int.from_bytes(padded[offset:offset + 8], "little")
    return beats


def plt_bursts(base, table):
    """Write bursts of one table, (address, beats) in issue order, the count beat last."""
    base &= 0xFFFFFFF8
    address = base + 8
    end = address + len(table) + (-len(table) % 8)
    bursts = []
    while address < end:
        block_end = (address // PLT_BLOCK_BYTES + 1) * PLT_BLOCK_BYTES
        stop = min(block_end, end)
        bursts.append((address, (stop - address) // 8))
        address = stop
    bursts.append((base, 1))
    return bursts


def plt_lines(results):
    """plt.hex: per frame, its byte count and then one line per byte."""
    lines = []
    for result in results:
        table = plt_table(result)
        lines += [len(table)] + list(table)
    return lines


def check_budgets(result):
    budgets = result.config.budgets
    packets = result.geometry.packets_per_layer
    result.checked_layers = []
    for layer, total in enumerate(result.cumulative_bytes()):
        if not budget_guaranteed(budgets, packets, layer):
            continue
        result.checked_layers.append(layer)
        if total > budgets[layer]:
            raise BudgetError(f"frame {result.index} layer {layer}: {total} bytes over "
                              f"budget {budgets[layer]}")


def spill_area(config, frame, codeblocks, hull_points):
    base = config.spill_base(frame)
    return base, base + slot_bytes(hull_points) * codeblocks


def run_case(port_words, config_writes, errors=(), hull_points=DEFAULT_HULL_POINTS,
             enforce_budgets=True):
    frame_records = split_frames(port_words)
    configs = frame_configs(config_writes, len(frame_records))
    read_errors = {}
    for word in errors:
        kind, frame, codeblock = word >> 28, (word >> 16) & 0xFF, word & 0xFFFF
        if kind not in (ERROR_READ, ERROR_WRITE) or frame >= len(frame_records):
            raise ModelError(f"error entry {word:08x}")
        if kind == ERROR_READ:
            read_errors.setdefault(frame, set()).add(codeblock)

    # Frames f and f+1 are live together (spill of f+1 during readback of f), so
    # their areas must not overlap; the model reads each frame right after its spill.
    memory = {}
    results = []
    previous_area = None
    for index, (config, records) in enumerate(zip(configs, frame_records)):
        area = spill_area(config, index, Geometry(config).codeblocks, hull_points)
        if area[1] > 1 << 32:
            raise ModelError(f"frame {index}: spill area past 4 GB")
        if previous_area and area[0] < previous_area[1] and previous_area[0] < area[1]:
            raise ModelError(f"frame {index}: spill area overlaps frame {index - 1}")
        previous_area = area
        result = run_frame(index, config, records, read_errors.get(index, set()),
                           hull_points, memory)
        if enforce_budgets:
            check_budgets(result)
        results.append(result)
    return results


def expected_streams(results):
    header = [word.encode() for result in results for word in result.header_words]
    descriptors = [descriptor.encode() for result in results for descriptor in result.descriptors]
    return header, descriptors


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_case(folder):
    folder = Path(folder)
    counts = read_hex(folder / "counts.hex")
    return {
        "counts": counts,
        "ports": [read_hex(folder / f"ing{port}.hex") for port in range(4)],
        "config": read_hex(folder / "config.hex"),
        "errors": read_hex(folder / "errors.hex"),
        "header": read_hex(folder / "hdr.hex"),
        "descriptors": read_hex(folder / "dsc.hex"),
        "budgets": read_hex(folder / "budgets.hex"),
        "layers": read_hex(folder / "layers.hex"),
        "plt": read_hex(folder / "plt.hex"),
    }


def check_case(folder):
    """Re-run the model on a case folder; returns a list of mismatches."""
    case = read_case(folder)
    counts = case["counts"]
    results = run_case(case["ports"], case["config"], case["errors"], hull_points=counts[9])
    header, descriptors = expected_streams(results)
    problems = []
    plt = plt_lines(results)
    expected_counts = [len(results)] + [len(words) for words in case["ports"]] + [
        len(header), len(descriptors), len(case["config"]), len(case["errors"]), counts[9],
        len(plt)]
    if len(counts) != len(expected_counts):
        problems.append(f"counts.hex has {len(counts)} lines, {len(expected_counts)} expected")
    for line, (stored, computed) in enumerate(zip(counts, expected_counts)):
        if stored != computed:
            problems.append(f"counts.hex line {line}: {stored} in the file, {computed} computed")
    for name, stored, computed in (("hdr.hex", case["header"], header),
                                   ("dsc.hex", case["descriptors"], descriptors),
                                   ("plt.hex", case["plt"], plt)):
        if stored != computed:
            mismatch = next((line for line, (a, b) in enumerate(zip(stored, computed)) if a != b),
                            min(len(stored), len(computed)))
            problems.append(f"{name}: first difference at line {mismatch} "
                            f"({len(stored)} lines in the file, {len(computed)} computed)")
    budgets = [budget for result in results for budget in result.config.budgets]
    layers = [(result.config.layers << 28) | result.geometry.packets_per_layer
              for result in results]
    if case["budgets"] != budgets:
        problems.append("budgets.hex differs")
    if case["layers"] != layers:
        problems.append("layers.hex differs")
    return results, problems


def frame_summary(result):
    config = result.config
    cumulative = result.cumulative_bytes()
    lines = [f"frame {result.index}: {result.geometry.codeblocks} code-blocks, "
             f"{result.points} hull points, {ORDER_NAMES[config.order]}, "
             f"{config.layers} layers, {len(result.packets)} packets, "
             f"{len(result.header_words)} header words, {len(result.descriptors)} descriptors, "
             f"PLT table of {len(plt_table(result))} bytes at 0x{result.config.plt_base & 0xFFFFFFF8:08x}"]
    for layer in range(config.layers):
        mark = "checked" if layer in result.checked_layers else "not guaranteed"
        lines.append(f"  layer {layer}: threshold {result.thresholds[layer]:3d}, header "
                     f"{result.header_bytes[layer]:7d}, body {result.body_bytes[layer]:8d}, "
                     f"total {cumulative[layer]:8d} of {config.budgets[layer]:10d} ({mark})")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the Foyer-T2 model.")
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        try:
            results, problems = check_case(folder)
        except ModelError as error:
            results, problems = [], [f"model error: {error}"]
        status = "FAIL" if problems else "ok"
        print(f"{folder.name}: {status}, {len(results)} frames")
        for problem in problems:
            print(f"  {problem}")
        if arguments.verbose:
            for result in results:
                print(frame_summary(result))
        failed += bool(problems)
    print(f"{len(arguments.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

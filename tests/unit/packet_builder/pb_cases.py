#!/usr/bin/env python3
# Writes stimulus and expected streams for tb_packet_builder: pb_cases.py NAME OUT_DIR
import random
import sys
from pathlib import Path

ORDER_RPCL, ORDER_PCRL, ORDER_CPRL = 0, 1, 2


# GEOMETRY

class Geometry:
    def __init__(self, cfg):
        self.cfg = cfg
        self.bands = [1 if r == 0 else 3 for r in range(cfg["resolutions"])]
        self.width = cfg["widths"]
        self.height = cfg["heights"]
        self.cbs = [self.bands[r] * self.width[r] * self.height[r] for r in range(cfg["resolutions"])]
        self.base = []
        total = 0
        for r in range(cfg["resolutions"]):
            self.base.append(total)
            total += cfg["precincts"] * self.cbs[r]
        self.per_component = total
        self.total = total * cfg["components"]

    def first_cb(self, c, r, p):
        return c * self.per_component + self.base[r] + p * self.cbs[r]

    def precincts(self):
        comps = range(self.cfg["components"])
        ress = range(self.cfg["resolutions"])
        precs = range(self.cfg["precincts"])
        order = self.cfg["order"]
        if order == ORDER_PCRL:
            return [(c, r, p) for p in precs for c in comps for r in ress]
        if order == ORDER_CPRL:
            return [(c, r, p) for c in comps for p in precs for r in ress]
        return [(c, r, p) for r in ress for p in precs for c in comps]


# TAG TREE WITH STORED NODE STATE, AS IN ISO/IEC 15444-1 B.10.2

class TagTree:
    def __init__(self, width, height):
        self.parent = []
        self.value = []
        levels = [(width, height)]
        while levels[-1][0] * levels[-1][1] > 1:
            w, h = levels[-1]
            levels.append(((w + 1) // 2, (h + 1) // 2))
        offsets = []
        count = 0
        for w, h in levels:
            offsets.append(count)
            count += w * h
        self.parent = [None] * count
        for level in range(len(levels) - 1):
            w, h = levels[level]
            pw = levels[level + 1][0]
            for y in range(h):
                for x in range(w):
                    self.parent[offsets[level] + y * w + x] = offsets[level + 1] + (y // 2) * pw + x // 2
        self.value = [999] * count
        self.low = [0] * count
        self.known = [False] * count

    def set_value(self, leaf, value):
        node = leaf
        while node is not None and self.value[node] > value:
            self.value[node] = value
            node = self.parent[node]

    def encode(self, bits, leaf, threshold):
        path = []
        node = leaf
        while node is not None:
            path.append(node)
            node = self.parent[node]
        low = 0
        for node in reversed(path):
            if low > self.low[node]:
                self.low[node] = low
            else:
                low = self.low[node]
            while low < threshold:
                if low >= self.value[node]:
                    if not self.known[node]:
                        bits.append(1)
                        self.known[node] = True
                    break
                bits.append(0)
                low += 1
            self.low[node] = low


# PACKET HEADER BITS

def passes_codeword(bits, n):
    if n == 1:
        bits.append(0)
    elif n == 2:
        bits += [1, 0]
    elif n <= 5:
        bits += [1, 1] + [(n - 3) >> i & 1 for i in (1, 0)]
    elif n <= 36:
        bits += [1] * 4 + [(n - 6) >> i & 1 for i in range(4, -1, -1)]
    else:
        bits += [1] * 9 + [(n - 37) >> i & 1 for i in range(6, -1, -1)]


def floor_log2(value):
    result = 0
    while value > 1:
        value >>= 1
        result += 1
    return result


def stuffed_bytes(bits):
    """Bytes of one packet header as OpenJPEG's bio writes them."""
    out = []
    current = 0
    room = 8
    for bit in bits:
        if room == 0:
            out.append(current)
            room = 7 if current == 0xFF else 8
            current = 0
        room -= 1
        current |= bit << room
    out.append(current)
    if current == 0xFF:
        out.append(0)
    return out


def encode_frame(cfg, cbdata):
    geo = Geometry(cfg)
    layers = cfg["layers"]
    packets = []
    for c, r, p in geo.precincts():
        first = geo.first_cb(c, r, p)
        w, h = geo.width[r], geo.height[r]
        incl = []
        zbp = []
        for b in range(geo.bands[r]):
            incl.append(TagTree(w, h))
            zbp.append(TagTree(w, h))
            for leaf in range(w * h):
                data = cbdata[first + b * w * h + leaf]
                incl[b].set_value(leaf, data["v"])
                zbp[b].set_value(leaf, data["zbp"])
        lblock = {}
        for layer in range(layers):
            bits = [1]
            descs = []
            for b in range(geo.bands[r]):
                for leaf in range(w * h):
                    index = b * w * h + leaf
                    cb = first + index
                    data = cbdata[cb]
                    passes_now, length_now = data["ends"][layer]
                    passes_before, length_before = data["ends"][layer - 1] if layer else (0, 0)
                    n = passes_now - passes_before
                    if data["v"] >= layer:
                        incl[b].encode(bits, leaf, layer + 1)
                    else:
                        bits.append(1 if n else 0)
                    if n == 0:
                        continue
                    if data["v"] == layer:
                        zbp[b].encode(bits, leaf, 999)
                        lblock[cb] = 3
                    passes_codeword(bits, n)
                    size = length_now - length_before
                    increment = max(0, size.bit_length() - lblock[cb] - floor_log2(n))
                    bits += [1] * increment + [0]
                    lblock[cb] += increment
                    width = lblock[cb] + floor_log2(n)
                    bits += [size >> i & 1 for i in range(width - 1, -1, -1)]
                    descs.append((index, cb, length_before, size))
            packets.append((layer, stuffed_bytes(bits), descs))
    return packets


# STIMULUS

def make_cbdata(rng, cfg, total, style):
    cbdata = []
    layers = cfg["layers"]
    for _ in range(total):
        zbp = rng.randint(0, 6) if rng.random() < 0.8 else rng.randint(7, 31)
        if rng.random() < style["empty"]:
            points = []
        else:
            count = rng.randint(1, style["points"])
            passes = sorted(rng.sample(range(1, 64), count))
            lengths = sorted(rng.randint(0, style["length"]) for _ in range(count))
            points = list(zip(passes, lengths))
        included = sorted(rng.randint(0, len(points)) for _ in range(layers))
        if style["late"] and points and rng.random() < 0.3:
            included = [0] * (layers // 2) + included[layers // 2:]
        ends = [points[k - 1] if k else (0, 0) for k in included]
        ends += [(0, 0)] * (8 - layers)
        v = next((l for l in range(layers) if ends[l][0] > 0), 15)
        cbdata.append({"v": v, "zbp": zbp, "ends": ends})
    return cbdata


def config(layers, order, components, widths, heights, precincts):
    return {"layers": layers, "order": order, "components": components,
            "resolutions": len(widths), "precincts": precincts,
            "widths": widths, "heights": heights}


CASES = {
    # full-rate run on a workload-like frame, for the cycles per code-block-layer
    "throughput": ([config(8, ORDER_RPCL, 3, [2, 4, 4], [2, 4, 4], 6)],
                   {"empty": 0.1, "points": 12, "length": 4095, "late": False}),
    # every order, small and single-code-block precincts, few layers
    "orders": ([config(3, ORDER_RPCL, 2, [1, 2, 3], [1, 1, 2], 3),
                config(2, ORDER_PCRL, 3, [2, 1, 4, 3], [1, 2, 4, 1], 2),
                config(5, ORDER_CPRL, 2, [1, 3], [2, 3], 4),
                config(1, ORDER_RPCL, 1, [1], [1], 5),
                config(8, ORDER_PCRL, 1, [1, 2], [1, 1], 3)],
               {"empty": 0.2, "points": 10, "length": 4095, "late": True}),
    # long headers with many 0xFF bytes: many passes and long lengths
    "dense": ([config(8, ORDER_CPRL, 1, [4, 4], [4, 4], 2)],
              {"empty": 0.0, "points": 16, "length": 4095, "late": False}),
}


def pack_cfg(cfg):
    grid = 0
    for r in range(6):
        w = cfg["widths"][r] if r < cfg["resolutions"] else 1
        h = cfg["heights"][r] if r < cfg["resolutions"] else 1
        grid |= ((h - 1) << 2 | (w - 1)) << (4 * r)
    return (cfg["layers"] << 43 | cfg["order"] << 41 | cfg["components"] << 39 |
            cfg["resolutions"] << 36 | cfg["precincts"] << 24 | grid)


def main():
    name, out = sys.argv[1], Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(name)
    configs, style = CASES[name]
    frames, cbwords, hdr, dsc, cbls = [], [], [], [], []
    cb_base = 0
    for cfg in configs:
        geo = Geometry(cfg)
        cbdata = make_cbdata(rng, cfg, geo.total, style)
        frames.append(pack_cfg(cfg) << 16 | cb_base)
        cb_base += geo.total
        cbls.append(geo.total * cfg["layers"])
        for data in cbdata:
            record = 0
            for l, (passes, length) in enumerate(data["ends"]):
                record |= (passes << 12 | length) << (18 * l)
            cbwords += [record >> (32 * w) & 0xFFFFFFFF for w in range(5)]
            cbwords.append(data["v"] << 5 | data["zbp"])
        packets = encode_frame(cfg, cbdata)
        for number, (layer, header, descs) in enumerate(packets):
            words = [header[k:k + 8] for k in range(0, len(header), 8)]
            for k, chunk in enumerate(words):
                last = k == len(words) - 1
                eof = last and number == len(packets) - 1
                data = int.from_bytes(bytes(chunk + [0] * (8 - len(chunk))), "big")
                hdr.append(eof << 75 | last << 74 | len(descs) << 68 | len(chunk) << 64 | data)
            for k, (_, cb, offset, size) in enumerate(descs):
                last = k == len(descs) - 1
                dsc.append(last << 51 | layer << 48 | cb << 33 | offset << 16 | size)
    (out / "frames.hex").write_text("".join(f"{v:016x}\n" for v in frames))
    (out / "cbs.hex").write_text("".join(f"{v:08x}\n" for v in cbwords))
    (out / "hdr.hex").write_text("".join(f"{v:019x}\n" for v in hdr))
    (out / "dsc.hex").write_text("".join(f"{v:013x}\n" for v in dsc))
    counts = [len(frames), len(hdr), len(dsc)] + cbls
    (out / "counts.hex").write_text("".join(f"{v:08x}\n" for v in counts))
    print(f"{name}: {len(frames)} frames, {len(hdr)} header words, {len(dsc)} descriptors, "
          f"{sum(cbls)} code-block-layers")


if __name__ == "__main__":
    main()

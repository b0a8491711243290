#!/usr/bin/env python3
"""Packet streams, expected groups and expected buffer words for the unpacker test."""
import argparse
import os
import random

REGION_WORDS = 962
PACKET_BASE = (0, 60, 91, 122, 182, 212)
FAULTS = ("count_range", "count_ones", "count_ones_last", "count_ones_next", "count_long", "count_short",
          "data_long", "data_short", "data_unused", "abort")
COUNT_FAULTS = ("count_range", "count_ones", "count_ones_last", "count_ones_next")

# Long vertical codes, complete with their zero bit: ones and group from the end
LONG_CODES = {"count_ones_last": (62, 1), "count_ones_next": (32, 2)}


def pad4(n):
    return (n + 3) & ~3


def o1(w):
    return 2 * pad4(w >> 5) + pad4(w >> 4) + pad4(w >> 3) + pad4(w >> 2)


def comp_size(w):
    return o1(w) + pad4(w >> 1)


def comp_base(width, comp):
    return (0, comp_size(width), comp_size(width) + comp_size(width >> 1))[comp]


def band_length(w, band):
    return (w >> 5, w >> 5, w >> 4, w >> 3, w >> 2, w >> 1, w >> 1, w >> 1)[band]


def packet_groups(width, k):
    """(band, word offset in the region) of every group of packet k."""
    line, comp = divmod(k, 3)
    w = width if comp == 0 else width >> 1
    base = comp_base(width, comp)
    result = []
    if line == 0:
        offset = base
        for band in range(6):
            for g in range((band_length(w, band) + 3) // 4):
                result.append((band, (offset + 4 * g) // 4))
            offset += pad4(band_length(w, band))
    else:
        for band, start in ((6, 0), (7, o1(w))):
            for g in range((band_length(w, band) + 3) // 4):
                result.append((band, (base + start + 4 * g) // 4))
    return result


class Bits:
    def __init__(self):
        self.text = []

    def put(self, value, count):
        if count:
            self.text.append(format(value, "0%db" % count))

    def ones(self, count):
        self.text.append("1" * count)

    def length(self):
        return sum(len(t) for t in self.text)

    def words(self, extra=0):
        text = "".join(self.text)
        count = (len(text) + 63) // 64 + extra
        text = text.ljust(64 * count, "0")
        return [int(text[64 * i:64 * i + 64], 2) for i in range(count)]


class Stream:
    def __init__(self):
        self.desc = []
        self.cw = []
        self.dr = []
        self.gr = []
        self.dq = []


def dequantize(a, t, negative):
    if a == 0:
        return 0
    v = (a << t) + ((1 << (t - 1)) if t > 0 else 0)
    assert v <= 32767
    return (-v if negative else v) & 0xFFFF


def pick_counts(rng, groups, prediction, style):
    """Counts with zero runs and runs equal to the prediction."""
    counts = []
    for g in range(groups):
        if g % 8 == 0:
            run = rng.random()
        if style == "max":
            counts.append(15)
        elif run < 0.3:
            counts.append(prediction[g])
        elif run < 0.4:
            counts.append(0)
        else:
            counts.append(rng.choice((0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 15)))
    return counts


def encode_counts(bits, counts, prediction, vertical, sig, rng, fault=None):
    bad = len(counts) // 2
    if fault in LONG_CODES:
        bad = len(counts) - LONG_CODES[fault][1]
    for g, m in enumerate(counts):
        if sig and g % 8 == 0:
            run = range(g, min(g + 8, len(counts)))
            base = [prediction[i] if vertical else 0 for i in run]
            skip = [counts[i] for i in run] == base and rng.random() < 0.8
            if fault in COUNT_FAULTS and bad in run:
                skip = False
            bits.put(1 if skip else 0, 1)
        if sig and skip:
            continue
        if fault == "count_ones" and g == bad:
            bits.ones(31)
            return
        if fault in LONG_CODES and g == bad:
            bits.ones(LONG_CODES[fault][0])
            bits.put(0, 1)
            continue
        if fault == "count_range" and g == bad:
            delta = 16 - prediction[g] if prediction[g] > 0 else -1 - prediction[g]
        elif vertical:
            delta = m - prediction[g]
        else:
            bits.put(m, 4)
            continue
        z = 2 * delta if delta >= 0 else -2 * delta - 1
        bits.ones(z)
        bits.put(0, 1)


def make_picture(stream, rng, width, precincts, slice_height, state, style, fault=None):
    """Append one picture; state carries the buffer half and role bits."""
    previous = None
    fault_packet = rng.randrange(6)
    for p in range(precincts):
        slice_first = p % slice_height == 0
        if slice_first:
            previous = None
        trunc = [rng.randrange(16) if style != "max" else rng.choice((0, 0, 1, 15))
                 for _ in range(24)]
        if style == "lossless" or fault in ("data_short", "data_long"):
            trunc = [0] * 24
        first_pic = p == 0
        last_pic = p == precincts - 1
        counts_all = []
        for k in range(6):
            comp = k % 3
            groups = packet_groups(width, k)
            prediction = previous[k] if previous else [0] * len(groups)
            counts = pick_counts(rng, len(groups), prediction, style)
            if fault == "data_unused" and k == fault_packet:
                counts = [0] * len(groups)
            if fault == "data_short" and k == fault_packet:
                counts[0] = 15
            counts_all.append(counts)
            vertical = rng.random() < 0.5
            sig = rng.random() < 0.5
            if fault in COUNT_FAULTS and k == fault_packet:
                vertical = True
            packet_trunc = [trunc[8 * comp + b] for b in ((0, 1, 2, 3, 4, 5) if k < 3 else (6, 7))]
            band_trunc = {b: trunc[8 * comp + b] for b in range(8)}

            cbits = Bits()
            this_fault = fault if k == fault_packet else None
            encode_counts(cbits, counts, prediction, vertical, sig, rng, this_fault)
            extra = 1 if this_fault == "count_long" else 0
            cwords = cbits.words(extra)
            if this_fault == "count_short":
                cwords = cwords[:-1]

            dbits = Bits()
            for g, (band, word) in enumerate(groups):
                t = band_trunc[band]
                planes = max(counts[g] - t, 0)
                mags = [rng.randrange(1 << planes) for _ in range(4)]
                if style == "max" and planes:
                    mags = [(1 << planes) - 1 - rng.randrange(2) for _ in range(4)]
                signs = [rng.randrange(2) for _ in range(4)]
                if planes:
                    for j in range(planes - 1, -1, -1):
                        for i in range(4):
                            dbits.put((mags[i] >> j) & 1, 1)
                    for i in range(4):
                        dbits.put(signs[i], 1)
                else:
                    signs = [0] * 4
                last0 = k == 2 and g == len(groups) - 1
                last = k == 5 and g == len(groups) - 1
                stream.gr.append((mags, signs, t, k // 3, word, last, first_pic, last_pic))

                data = 0
                for i in range(4):
                    data |= dequantize(mags[i], t, signs[i]) << (16 * i)
                half = state["half"]
                role = state["role"][half]
                region = role ^ (k // 3)
                stream.dq.append((data, word + REGION_WORDS * region, half, role, last, first_pic, last_pic,
                                  last0))
            if this_fault == "data_unused":
                dbits = Bits()
                dbits.put(0, 1)
                dwords = dbits.words()
            else:
                dwords = dbits.words(1 if this_fault == "data_long" else 0)
            if this_fault == "data_short":
                dwords = dwords[:-1]

            desc = (k | (vertical << 3) | (sig << 4) | (len(cwords) << 5) | (len(dwords) << 21)
                    | (sum(t << (4 * j) for j, t in enumerate(packet_trunc)) << 37)
                    | (slice_first << 61) | (first_pic << 62) | (last_pic << 63))
            stream.desc.append(desc)
            stream.cw.extend(cwords)
            stream.dr.extend((w, i == len(dwords) - 1) for i, w in enumerate(dwords))
            if this_fault:
                return
        previous = counts_all
        half = state["half"]
        state["role"][half] ^= 1
        state["half"] ^= 1


def write(directory, name, stream, fault_kind):
    os.makedirs(directory, exist_ok=True)

    def dump(file, lines):
        with open(os.path.join(directory, name + "_" + file + ".hex"), "w") as f:
            for line in lines:
                f.write(line + "\n")

    dump("desc", ["%016x" % d for d in stream.desc])
    dump("cw", ["%016x" % w for w in stream.cw])
    dump("dr", ["%017x" % (w | (last << 64)) for w, last in stream.dr])
    gr = []
    for mags, signs, t, line, word, last, first_pic, last_pic in stream.gr:
        value = sum(m << (15 * i) for i, m in enumerate(mags))
        value |= sum(s << (60 + i) for i, s in enumerate(signs))
        value |= (t << 64) | (line << 68) | (word << 69) | (last << 79) | (first_pic << 80) | (last_pic << 81)
        gr.append("%021x" % value)
    dump("gr", gr)
    dq = []
    for data, addr, half, role, last, first_pic, last_pic, last0 in stream.dq:
        value = data | (addr << 64) | (half << 75) | (role << 76) | (last << 77) | (first_pic << 78) | (last_pic << 79)
        value |= last0 << 80
        dq.append("%021x" % value)
    dump("dq", dq)
    dump("meta", ["%08x" % v for v in (len(stream.desc), len(stream.cw), len(stream.dr),
                                       len(stream.gr), len(stream.dq), fault_kind)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--pictures", type=int, default=2)
    parser.add_argument("--precincts", type=int, default=3)
    parser.add_argument("--slice", type=int, default=2)
    parser.add_argument("--style", default="random", choices=("random", "max", "lossless"))
    parser.add_argument("--fault", default=None, choices=FAULTS)
    parser.add_argument("--prelude-width", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.fault:
        prelude = Stream()
        prelude_width = args.prelude_width or args.width
        if args.fault == "abort":
            for _ in range(2):
                make_picture(prelude, rng, prelude_width, 3, 2, {"half": 0, "role": [0, 0]}, "random")
            kind = 0
        else:
            make_picture(prelude, rng, prelude_width, 2, 2, {"half": 0, "role": [0, 0]}, "random", args.fault)
            kind = 1 if args.fault in COUNT_FAULTS else 2
        write(args.out, "prelude", prelude, kind)

    stream = Stream()
    state = {"half": 0, "role": [0, 0]}
    for _ in range(args.pictures):
        make_picture(stream, rng, args.width, args.precincts, args.slice, state, args.style)
    write(args.out, "main", stream, 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Word streams and expected parser output for the vdec_csin and vdec_hdr unit tests."""
import argparse
import os
import random

MAGIC_COUNT = 0xC0C0C0C0DEAD0001
MAGIC_DATA = 0xDADADADADEAD0002


def pad4(n):
    return (n + 3) & ~3


def comp_size(w):
    return 2 * pad4(w >> 5) + pad4(w >> 4) + pad4(w >> 3) + pad4(w >> 2) + pad4(w >> 1)


def groups(w, line):
    return comp_size(w) // 4 if line == 0 else pad4(w >> 1) // 2


def truncation(q, r, gain, priority):
    return max(0, min(15, q - gain - (1 if priority < r else 0)))


class Picture:
    def __init__(self, rng, width, height, slice_height, max_lcnt=4, max_ldat=8, zero_ldat=0.0):
        self.width = width
        self.height = height
        self.slice_height = slice_height
        self.marker = 0xFF10
        self.end_marker = 0xFF11
        self.weights = [(rng.randrange(16), rng.randrange(256)) for _ in range(24)]
        self.slice_offset = {}
        self.fault = None
        self.truncate_at = None
        self.reset_at = None
        self.precincts = []
        for _ in range(max(height // 2, 1)):
            packets = []
            for k in range(6):
                w = width if k % 3 == 0 else width // 2
                limit = max(groups(w, k // 3), 1)
                lcnt = rng.randint(1, max_lcnt)
                ldat = 0 if rng.random() < zero_ldat else rng.randint(1, min(limit, max_ldat))
                packets.append({
                    "lcnt": lcnt, "ldat": ldat, "lsgn": 0,
                    "mode": rng.randrange(2), "sig": rng.randrange(2),
                    "count": [rng.getrandbits(64) for _ in range(lcnt)],
                    "data": [rng.getrandbits(64) for _ in range(ldat)],
                })
            self.precincts.append({"q": rng.randrange(32), "r": rng.randrange(256),
                                   "lprc_offset": 0, "packets": packets})

    def words(self):
        out = [(1, self.marker << 48 | self.width << 32 | self.height << 16 | self.slice_height << 8)]
        for i in range(6):
            word = 0
            for e in range(4):
                gain, priority = self.weights[4 * i + e]
                word |= (gain << 12 | priority) << (48 - 16 * e)
            out.append((0, word))
        for n, precinct in enumerate(self.precincts):
            if self.slice_height and n % self.slice_height == 0:
                index = n // self.slice_height + self.slice_offset.get(n // self.slice_height, 0)
                out.append((0, 0xFF20 << 48 | (index & 0xFFFF) << 32))
            lprc = sum(1 + p["lcnt"] + p["ldat"] + p["lsgn"] for p in precinct["packets"])
            lprc += precinct["lprc_offset"]
            out.append((0, lprc << 40 | precinct["q"] << 35 | precinct["r"] << 27))
            for p in precinct["packets"]:
                out.append((0, p["lcnt"] << 48 | p["ldat"] << 32 | p["lsgn"] << 16
                            | p["mode"] << 15 | p["sig"] << 14))
                out += [(0, w) for w in p["count"]]
                out += [(0, w) for w in p["data"]]
                out += [(0, 0)] * p["lsgn"]
        out.append((0, self.end_marker << 48))
        return out

    def expected(self):
        if self.fault:
            return [self.fault]
        lines = ["GOOD"]
        last = len(self.precincts) - 1
        for n, precinct in enumerate(self.precincts):
            trunc = [truncation(precinct["q"], precinct["r"], g, p) for g, p in self.weights]
            for k, p in enumerate(precinct["packets"]):
                c = k % 3
                if k < 3:
                    value = sum(trunc[8 * c + j] << 4 * j for j in range(6))
                else:
                    value = trunc[8 * c + 6] | trunc[8 * c + 7] << 4
                slice_first = int(n % self.slice_height == 0)
                lines.append("PK %d %d %d %d %d %06x %d %d %d" % (
                    k, p["mode"], p["sig"], p["lcnt"], p["ldat"], value,
                    slice_first, int(n == 0), int(n == last)))
                lines += ["CW %016x" % w for w in p["count"]]
                lines += ["DR %016x %d" % (w, int(i == p["ldat"] - 1)) for i, w in enumerate(p["data"])]
        lines.append("PICDONE %d" % self.width)
        return lines


class Case:
    def __init__(self, name, seed, width=64, height=4, **options):
        self.name = name
        self.rng = random.Random(seed)
        self.width = width
        self.height = height
        self.items = []
        self.expect = []
        self.args = {"seed": seed, "cfg_width": width, "cfg_height": height}
        self.args.update(options)

    def picture(self, width=None, height=None, slice_height=1, **options):
        return Picture(self.rng, width or self.width, height or self.height, slice_height, **options)

    def add(self, picture):
        words = picture.words()
        if picture.truncate_at is not None:
            words = words[:picture.truncate_at]
        for i, (sop, word) in enumerate(words):
            if picture.reset_at == i:
                self.items.append("R")
            self.items.append("W %d %016x" % (sop, word))
        self.expect += picture.expected()

    def junk(self, count):
        self.items += ["W 0 %016x" % self.rng.getrandbits(64) for _ in range(count)]

    def pause(self, cycles):
        self.items.append("P %d" % cycles)

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stream.txt"), "w") as f:
            f.write("\n".join(self.items + ["E"]) + "\n")
        with open(os.path.join(folder, "expect.txt"), "w") as f:
            f.write("\n".join(self.expect) + "\n")
        with open(os.path.join(folder, "args.txt"), "w") as f:
            f.write(" ".join("+%s=%s" % kv for kv in self.args.items()) + "\n")


STALLS = {"in_gap": 30, "pk_stall": 40, "cw_stall": 40, "dr_stall": 40}


def build_cases():
    cases = []

    c = Case("basic", 1)
    for _ in range(3):
        c.add(c.picture())
    cases.append(c)

    for seed in range(2, 6):
        c = Case("stalls_%d" % seed, seed, bist_windows=1, **STALLS)
        for _ in range(4):
            c.add(c.picture(max_lcnt=6, max_ldat=12, zero_ldat=0.1))
        cases.append(c)

    c = Case("slices", 7, width=128, height=10, **STALLS)
    c.add(c.picture(slice_height=2))
    c.add(c.picture(slice_height=3))
    c.add(c.picture(slice_height=255))
    cases.append(c)

    # A full-width precinct with segments and count runs longer than the FIFO
    c = Case("wide", 8, width=1920, height=2, dr_stall=20, cw_stall=10)
    c.add(c.picture(max_lcnt=300, max_ldat=480))
    c.add(c.picture(max_lcnt=20, max_ldat=480))
    cases.append(c)

    # A slow unpacker keeps the FIFO full for long stretches
    c = Case("full_fifo", 12, width=1920, height=2, dr_stall=85, pk_stall=50)
    c.add(c.picture(max_lcnt=40, max_ldat=480))
    c.add(c.picture(max_lcnt=40, max_ldat=480))
    cases.append(c)

    c = Case("zero_data", 9)
    c.add(c.picture(zero_ldat=0.6))
    c.add(c.picture(zero_ldat=1.0))
    cases.append(c)

    # Unmarked words after reset are dropped silently
    c = Case("reset_discard", 10, **STALLS)
    c.junk(40)
    c.add(c.picture())
    c.add(c.picture())
    cases.append(c)

    # Several small pictures wait in the FIFO behind a slow picture end
    c = Case("marked_queue", 11, height=2, done_delay=3000)
    for _ in range(8):
        c.add(c.picture(max_lcnt=1, max_ldat=1))
    cases.append(c)

    def fault_case(name, seed, flag, change, **options):
        c = Case(name, seed, **options)
        c.add(c.picture())
        bad = c.picture()
        change(c, bad)
        bad.fault = "ABORT " + flag
        c.add(bad)
        c.add(c.picture())
        return c

    def set_marker(c, p):
        p.marker = 0xFF12

    def set_end(c, p):
        p.end_marker = 0xFF01

    def set_slice(c, p):
        p.slice_offset = {1: 1}

    def set_width(c, p):
        p.width = 128

    def set_sign(c, p):
        p.precincts[1]["packets"][2]["lsgn"] = 1

    def set_sign_last(c, p):
        p.precincts[0]["packets"][5]["lsgn"] = 1

    def set_lprc(c, p):
        p.precincts[0]["lprc_offset"] = 1

    def set_ldat(c, p):
        packet = p.precincts[1]["packets"][4]
        packet["ldat"] = groups(c.width // 2, 1) + 1
        packet["data"] = [c.rng.getrandbits(64) for _ in range(packet["ldat"])]

    def set_lcnt(c, p):
        packet = p.precincts[0]["packets"][3]
        packet["lcnt"] = 0
        packet["count"] = []

    def set_count_error(c, p):
        p.precincts[1]["packets"][1]["count"][0] = MAGIC_COUNT

    def set_length_error(c, p):
        p.precincts[1]["packets"][5]["data"][0] = MAGIC_DATA

    cases.append(fault_case("picture_marker", 20, "marker", set_marker, **STALLS))
    cases.append(fault_case("end_marker", 21, "marker", set_end, **STALLS))
    cases.append(fault_case("slice_index", 22, "marker", set_slice, height=8, **STALLS))
    cases.append(fault_case("size_mismatch", 23, "size", set_width, **STALLS))
    cases.append(fault_case("sign", 24, "sign", set_sign, **STALLS))
    cases.append(fault_case("sign_last", 35, "sign", set_sign_last, width=128, **STALLS))
    cases.append(fault_case("precinct_length", 25, "length", set_lprc, **STALLS))
    cases.append(fault_case("data_length", 26, "length", set_ldat, **STALLS))
    cases.append(fault_case("count_length", 27, "length", set_lcnt, **STALLS))
    cases.append(fault_case("unpack_count", 28, "count", set_count_error, **STALLS))
    cases.append(fault_case("unpack_length", 29, "length", set_length_error, **STALLS))

    # Truncated pictures: the next marked word is met by the front reader in a header,
    # by the front reader in a count subpacket, or inside a data segment
    for name, seed, cut in (("cut_header", 30, 4), ("cut_count", 31, None), ("cut_data", 32, None)):
        c = Case(name, seed, **STALLS)
        c.add(c.picture())
        bad = c.picture(max_lcnt=6, max_ldat=12)
        words = bad.words()
        if name == "cut_count":
            packet = bad.precincts[1]["packets"][1]
            packet["lcnt"] = 6
            packet["count"] = [c.rng.getrandbits(64) for _ in range(6)]
            words = bad.words()
            cut = next(i for i, (_, w) in enumerate(words) if w == packet["count"][3])
        if name == "cut_data":
            packet = bad.precincts[1]["packets"][4]
            packet["ldat"] = groups(c.width // 2, 1)
            packet["data"] = [c.rng.getrandbits(64) for _ in range(packet["ldat"])]
            words = bad.words()
            cut = next(i for i, (_, w) in enumerate(words) if w == packet["data"][2])
        bad.truncate_at = cut
        bad.fault = "ABORT marker"
        c.add(bad)
        c.add(c.picture())
        cases.append(c)

    # Unmarked words between pictures are skipped without a flag
    c = Case("stray_words", 33, **STALLS)
    c.add(c.picture())
    c.junk(3)
    c.add(c.picture())
    c.junk(300)
    c.add(c.picture())
    cases.append(c)

    # The error is found early and the rest of the picture arrives later
    c = Case("resync_late", 34, height=8, in_gap=10)
    c.add(c.picture())
    bad = c.picture(max_lcnt=8, max_ldat=16)
    bad.precincts[0]["packets"][0]["lsgn"] = 3
    bad.fault = "ABORT sign"
    words = bad.words()
    for sop, word in words[:20]:
        c.items.append("W %d %016x" % (sop, word))
    c.pause(400)
    for sop, word in words[20:]:
        c.items.append("W %d %016x" % (sop, word))
    c.expect.append(bad.fault)
    c.add(c.picture())
    cases.append(c)

    # Illegal sizes, each matching the registers
    for name, seed, width, height, slice_height in (
            ("width_illegal", 35, 96, 4, 1), ("height_odd", 36, 64, 3, 1),
            ("width_large", 37, 1984, 2, 1), ("slice_zero", 38, 64, 4, 0)):
        c = Case(name, seed, width=width, height=height)
        bad = c.picture(slice_height=slice_height)
        bad.fault = "ABORT size"
        c.add(bad)
        cases.append(c)

    # Core reset in the middle of a picture
    c = Case("core_reset", 39, **STALLS)
    c.add(c.picture())
    c.pause(3000)
    bad = c.picture()
    bad.reset_at = 30
    bad.fault = "RESET"
    c.add(bad)
    c.add(c.picture())
    cases.append(c)

    c = Case("bist_access", 40, bist_test=1)
    c.expect.append("BIST")
    c.add(c.picture())
    cases.append(c)

    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    args = parser.parse_args()
    names = []
    for case in build_cases():
        case.write(args.root)
        names.append(case.name)
    with open(os.path.join(args.root, "cases.txt"), "w") as f:
        f.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()

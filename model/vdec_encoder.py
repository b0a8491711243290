"""Stream encoder for Sivash-VDEC test cases."""

from dataclasses import dataclass, field
from typing import Callable, Optional, Sequence, Union

import numpy as np

from vdec_model import (
    END_MARKER,
    MAX_COUNT,
    PACKET_COMPONENT,
    PICTURE_MARKER,
    SLICE_MARKER,
    packet_shapes,
    truncations,
)

# Luma, Cb and Cr bands in the order LL5, HL5, HL4, HL3, HL2, HL1, LH1, HH1
DEFAULT_GAINS = (
    4, 4, 3, 2, 1, 0, 1, 0,
    3, 3, 2, 1, 0, 0, 0, 0,
    3, 3, 2, 1, 0, 0, 0, 0,
)
DEFAULT_PRIORITIES = (
    0, 1, 4, 7, 10, 16, 13, 19,
    2, 5, 8, 11, 17, 21, 14, 22,
    3, 6, 9, 12, 18, 20, 15, 23,
)

RAW = 0
VERTICAL = 1

PerPacket = Union[int, Sequence[int], Callable[[int, int], int]]


def per_packet(setting, precinct, packet):
    if callable(setting):
        return int(setting(precinct, packet))
    if isinstance(setting, (list, tuple)):
        return int(setting[packet])
    return int(setting)


def per_precinct(setting, precinct):
    if isinstance(setting, (list, tuple)):
        return int(setting[precinct])
    return int(setting)


@dataclass
class EncodeParams:
    slice_height: int = 1
    gains: Sequence[int] = DEFAULT_GAINS
    priorities: Sequence[int] = DEFAULT_PRIORITIES
    q: Union[int, Sequence[int]] = 0
    r: Union[int, Sequence[int]] = 0
    target_bpp: Optional[float] = None
    count_mode: PerPacket = RAW
    significance: PerPacket = 0


# Forward transform

def forward_1d(x):
    """Forward 5/3 step along the last axis: 2m values give s and d of length m."""
    x = np.asarray(x, dtype=np.int64)
    even = x[..., 0::2]
    odd = x[..., 1::2]
    next_even = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    high = odd - ((even + next_even) >> 1)
    previous_high = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    low = even + ((previous_high + high + 2) >> 2)
    return low, high


def forward_2d(samples):
    """Bands of one component, a list per precinct of the eight bands.

    samples are 10-bit values, one row per picture line.
    """
    x = 4 * (np.asarray(samples, dtype=np.int64) - 512)
    low, high = forward_1d(x.T)
    low = low.T
    high = high.T

    line0 = []
    for _ in range(5):
        low, detail = forward_1d(low)
        line0.insert(0, detail)
    line0.insert(0, low)
    line1 = list(forward_1d(high))

    bands = line0 + line1
    return [[band[n] for band in bands] for n in range(x.shape[0] // 2)]


# Coded picture

@dataclass
class CodedPacket:
    index: int
    groups: np.ndarray
    group_band: np.ndarray
    counts: np.ndarray
    mode: int = RAW
    significance: int = 0
    extra_count_words: int = 0
    sign_words: int = 0
    # Counts the count subpacket declares, when they differ from the data's
    declared_counts: Optional[np.ndarray] = None


@dataclass
class CodedPrecinct:
    q: int
    r: int
    packets: list
    length_offset: int = 0


@dataclass
class CodedPicture:
    width: int
    height: int
    slice_height: int
    gains: Sequence[int]
    priorities: Sequence[int]
    precincts: list
    marker: int = PICTURE_MARKER
    header_width: Optional[int] = None
    header_height: Optional[int] = None
    end_word: bool = True
    layout: list = field(default_factory=list)

    def band_truncation(self, precinct):
        return truncations(self.gains, self.priorities, precinct.q, precinct.r)

    def serialize(self):
        """Words and cs_sop marks of the picture.

        layout receives, for every packet, the word positions of its header,
        count subpacket and data subpacket.
        """
        width = self.width if self.header_width is None else self.header_width
        height = self.height if self.header_height is None else self.header_height
        words = [(self.marker << 48) | (width << 32) | (height << 16) | (self.slice_height << 8)]
        for first in range(0, 24, 4):
            word = 0
            for slot in range(4):
                entry = (self.gains[first + slot] << 12) | self.priorities[first + slot]
                word |= entry << (48 - 16 * slot)
            words.append(word)

        self.layout = []
        previous = None
        for number, precinct in enumerate(self.precincts):
            if number % self.slice_height == 0:
                words.append((SLICE_MARKER << 48) | ((number // self.slice_height) << 32))
                previous = None
            body = []
            band_truncation = self.band_truncation(precinct)
            for packet in precinct.packets:
                prediction = previous[packet.index].counts if previous else None
                count_words = pack_bits(count_bits(packet, prediction))
                count_words += [0] * packet.extra_count_words
                trunc = np.array(band_truncation)[8 * PACKET_COMPONENT[packet.index]
                                                   + packet.group_band]
                data_words = pack_bits(data_bits(packet, trunc))
                header = ((len(count_words) << 48) | (len(data_words) << 32)
                          | (packet.sign_words << 16) | (packet.mode << 15)
                          | (packet.significance << 14))
                base = len(words) + 1 + len(body)
                self.layout.append({
                    "precinct": number,
                    "packet": packet.index,
                    "header": base,
                    "count": base + 1,
                    "count_words": len(count_words),
                    "data": base + 1 + len(count_words),
                    "data_words": len(data_words),
                })
                body.append(header)
                body.extend(count_words)
                body.extend(data_words)
                body.extend([0] * packet.sign_words)
            length = len(body) + precinct.length_offset
            words.append((length << 40) | (precinct.q << 35) | (precinct.r << 27))
            words.extend(body)
            previous = precinct.packets

        if self.end_word:
            words.append(END_MARKER << 48)
        sops = [1] + [0] * (len(words) - 1)
        return words, sops


def pack_bits(bits):
    bits = "".join(bits)
    total = (len(bits) + 63) // 64
    bits = bits.ljust(64 * total, "0")
    return [int(bits[64 * n:64 * n + 64], 2) for n in range(total)]


def zigzag(delta):
    return 2 * delta if delta >= 0 else -2 * delta - 1


def count_bits(packet, prediction):
    """Bit strings of the count subpacket."""
    declared = packet.counts if packet.declared_counts is None else packet.declared_counts
    counts = [int(count) for count in declared]
    if prediction is None:
        prediction = [0] * len(counts)
    if packet.mode == VERTICAL:
        base = [int(count) for count in prediction]
        codes = ["1" * zigzag(count - pred) + "0" for count, pred in zip(counts, base)]
    else:
        base = [0] * len(counts)
        for count in counts:
            if not 0 <= count <= MAX_COUNT:
                raise ValueError(f"raw count {count} does not fit 4 bits")
        codes = [format(count, "04b") for count in counts]

    if not packet.significance:
        return codes
    bits = []
    for first in range(0, len(counts), 8):
        run = range(first, min(first + 8, len(counts)))
        if all(counts[g] == base[g] for g in run):
            bits.append("1")
        else:
            bits.append("0")
            bits.extend(codes[g] for g in run)
    return bits


def data_bits(packet, trunc):
    """Bit strings of the data subpacket."""
    magnitudes = np.abs(packet.groups) >> trunc[:, None]
    negative = (packet.groups < 0) & (magnitudes > 0)
    bits = []
    for group, count in enumerate(packet.counts):
        planes = int(count) - int(trunc[group])
        if planes <= 0:
            continue
        lanes = [format(int(a), f"0{planes}b") for a in magnitudes[group]]
        if any(len(lane) > planes for lane in lanes):
            raise ValueError(f"group {group} of packet {packet.index} exceeds its count")
        bits.append("".join("".join(plane) for plane in zip(*lanes)))
        bits.append("".join("1" if sign else "0" for sign in negative[group]))
    return bits


def bit_counts(groups):
    """Count M of each group: bits of its largest magnitude."""
    largest = np.abs(groups).max(axis=-1)
    return np.frexp(largest.astype(np.float64))[1].astype(np.int64)


# Rate

def count_cost(counts, prediction, mode, significance):
    if mode == VERTICAL:
        delta = counts - prediction
        cost = np.where(delta >= 0, 2 * delta, -2 * delta - 1) + 1
        base = prediction
    else:
        cost = np.full(len(counts), 4)
        base = np.zeros_like(counts)
    if not significance:
        return int(cost.sum())
    runs = (len(counts) + 7) // 8
    pad = 8 * runs - len(counts)
    coded = np.pad(counts != base, (0, pad)).reshape(runs, 8).any(axis=1)
    cost = np.pad(cost, (0, pad)).reshape(runs, 8).sum(axis=1)
    return runs + int(cost[coded].sum())


def precinct_words(picture, precinct, prediction):
    """Words a precinct takes after its header, as serialize() will write them."""
    band_truncation = np.array(picture.band_truncation(precinct))
    total = 0
    for packet in precinct.packets:
        pred = prediction[packet.index].counts if prediction else np.zeros_like(packet.counts)
        count_total = count_cost(packet.counts, pred, packet.mode, packet.significance)
        trunc = band_truncation[8 * PACKET_COMPONENT[packet.index] + packet.group_band]
        planes = np.maximum(packet.counts - trunc, 0)
        data_total = int((4 * planes + 4 * (planes > 0)).sum())
        total += 1 + (count_total + 63) // 64 + (data_total + 63) // 64
    return total


def choose_rate(picture, precinct, prediction, budget):
    """Smallest Q, then largest R, whose precinct fits the word budget."""
    for q in range(32):
        precinct.q = q
        precinct.r = 0
        if precinct_words(picture, precinct, prediction) <= budget:
            break
    if precinct.q == 0:
        return
    best = 0
    for r in sorted({min(priority + 1, 255) for priority in picture.priorities}):
        precinct.r = r
        if precinct_words(picture, precinct, prediction) > budget:
            break
        best = r
    precinct.r = best


# Building

def build_from_bands(components, width, height, params):
    """Coded picture from band coefficients.

    components holds, for Y, Cb and Cr, a list per precinct of the eight bands.
    """
    shapes = packet_shapes(width)
    picture = CodedPicture(width, height, params.slice_height,
                           tuple(params.gains), tuple(params.priorities), [])
    budget = None
    if params.target_bpp is not None:
        budget = params.target_bpp * 4 * width / 64

    previous = None
    for number in range(height // 2):
        if number % params.slice_height == 0:
            previous = None
        packets = []
        for index, shape in enumerate(shapes):
            component = PACKET_COMPONENT[index]
            bands = components[component][number]
            bands = bands[:6] if index < 3 else bands[6:]
            groups = shape.join([np.asarray(band, dtype=np.int64) for band in bands])
            packets.append(CodedPacket(
                index=index,
                groups=groups,
                group_band=shape.group_band,
                counts=bit_counts(groups),
                mode=per_packet(params.count_mode, number, index),
                significance=per_packet(params.significance, number, index),
            ))
        precinct = CodedPrecinct(per_precinct(params.q, number),
                                 per_precinct(params.r, number), packets)
        if budget is not None:
            choose_rate(picture, precinct, previous, budget)
        picture.precincts.append(precinct)
        previous = packets
    return picture


def build(luma, blue, red, params):
    """Coded picture from Y, Cb and Cr arrays of 10-bit samples."""
    luma = np.asarray(luma)
    height, width = luma.shape
    components = [forward_2d(luma), forward_2d(blue), forward_2d(red)]
    return build_from_bands(components, width, height, params)


def encode(luma, blue, red, params):
    """Words and cs_sop marks of one picture."""
    return build(luma, blue, red, params).serialize()

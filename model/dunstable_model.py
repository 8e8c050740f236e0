#!/usr/bin/env python3

import argparse
import functools
import pathlib
import sys
import types

import numpy as np

# The block's butterfly and twiddle width, chosen after trial synthesis.
BFLY_WIDTH = 14

# REGISTERS
REGISTER_DEFAULTS = {
    0x04: 0x0013,
    0x05: 264,
    0x06: 288,
    0x07: 416,
    0x08: 0x056A,
    0x09: 0x7F5B,
    0x0A: 0,
    0x0B: 0,
    0x10: 0x7FFF,
    0x11: 0,
    0x12: 0,
    0x13: 0,
    0x14: 0,
    0x15: 0,
    0x16: 0x7FFF,
    0x17: 0,
}
CARRIER_REGISTERS = sorted(REGISTER_DEFAULTS)
CONTROL_ADDRESS = 0x01
CONTROL_APPLY = 0x0002

# DESCRIPTOR FIELDS
# name, lowest bit, width
DESCRIPTOR_FIELDS = (
    ("slot_tag", 0, 8),
    ("symbol", 8, 4),
    ("cp_long", 12, 1),
    ("dmrs_symbol", 13, 1),
    ("ptrs_symbol", 14, 1),
    ("csirs_symbol", 15, 1),
    ("ssb_kind", 16, 2),
    ("prg_size", 18, 2),
    ("ptrs_every4", 20, 1),
    ("ptrs_offset", 21, 4),
    ("pdsch_start_rb", 25, 9),
    ("pdsch_rbs", 34, 9),
    ("csirs_start_rb", 43, 9),
    ("csirs_rbs", 52, 9),
    ("csirs_k0", 61, 4),
    ("dmrs_cinit", 65, 31),
    ("ptrs_rb_offset", 96, 2),
    ("pbch_last", 98, 1),
    ("csirs_cinit", 128, 31),
    ("pbch_dmrs_cinit", 160, 31),
)

SSB_NONE = 0
SSB_PSS = 1
SSB_PBCH = 2
SSB_SSS = 3

# RE CLASSES
RE_NONE = 0
RE_SSB_ZERO = 1
RE_PSS = 2
RE_SSS = 3
RE_PBCH_DMRS = 4
RE_PBCH_DATA = 5
RE_CSIRS = 6
RE_DMRS = 7
RE_DMRS_ZERO = 8
RE_PTRS = 9
RE_PDSCH_DATA = 10

SSB_CLASSES = (RE_SSB_ZERO, RE_PSS, RE_SSS, RE_PBCH_DMRS, RE_PBCH_DATA)
PDSCH_CLASSES = (RE_DMRS, RE_DMRS_ZERO, RE_PTRS, RE_PDSCH_DATA)
DATA_CLASSES = (RE_PBCH_DATA, RE_PDSCH_DATA)

SSB_SUBCARRIERS = 240
IDENTITY_WEIGHTS = ((0x7FFF, 0), (0, 0), (0, 0), (0x7FFF, 0))

# The SSB's one PBCH DMRS sequence gives 60 values to a PBCH symbol and 24 to the SSS symbol.
PBCH_DMRS_FIRST_SSS = 60
PBCH_DMRS_FIRST_LAST = 84


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(i_value, q_value):
    return ((int(i_value) & 0xFFFF) << 16) | (int(q_value) & 0xFFFF)


def unpack_complex(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def pack_code(i_value, q_value):
    return ((int(i_value) & 0xFF) << 8) | (int(q_value) & 0xFF)


def unpack_code(code):
    return to_signed(code >> 8, 8), to_signed(code, 8)


def saturate16(values):
    values = np.asarray(values, dtype=np.int64)
    clipped = np.clip(values, -32768, 32767)
    return clipped, int(np.count_nonzero(clipped != values))


def round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


# CARRIER SETTINGS
class Carrier:
    def __init__(self, registers=None):
        values = dict(REGISTER_DEFAULTS)
        if registers:
            values.update(registers)
        self.registers = values
        self.fft_size = values[0x04] & 0x3
        self.rate_log2 = (values[0x04] >> 4) & 0x7
        self.carrier_rbs = values[0x05] & 0x1FF
        self.cp_length = values[0x06] & 0xFFF
        self.cp_length_long = values[0x07] & 0xFFF
        self.scale = values[0x08] & 0xFFF
        self.rs_amplitude = values[0x09] & 0x7F
        self.sync_amplitude = (values[0x09] >> 8) & 0x7F
        self.ssb_start = values[0x0A] & 0xFFF
        self.cell_id = values[0x0B] & 0x3FF
        self.ssb_weights = tuple(
            (to_signed(values[0x10 + 2 * i], 16), to_signed(values[0x11 + 2 * i], 16)) for i in range(4)
        )

    @property
    def n_points(self):
        return 512 << self.fft_size

    @property
    def log2_points(self):
        return 9 + self.fft_size

    @property
    def subcarriers(self):
        return 12 * self.carrier_rbs

    @property
    def grid_lines(self):
        return (self.subcarriers + 15) // 16

    def pass_radices(self):
        radix4_passes = self.log2_points // 2
        return [4] * radix4_passes + ([2] if self.log2_points % 2 else [])

    def pass_shifts(self):
        return [(self.scale >> (2 * p)) & 0x3 for p in range(len(self.pass_radices()))]

    def register_writes(self):
        writes = [(address, self.registers[address]) for address in CARRIER_REGISTERS]
        writes.append((CONTROL_ADDRESS, CONTROL_APPLY))
        return writes


def prg_count(carrier_rbs, prg_size):
    if prg_size == 0:
        return (carrier_rbs + 1) // 2
    if prg_size == 1:
        return (carrier_rbs + 3) // 4
    return 1


def prg_of_rb(rb, prg_size):
    if prg_size == 0:
        return rb // 2
    if prg_size == 1:
        return rb // 4
    return 0


# DESCRIPTORS
def decode_descriptor(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}


def encode_descriptor(fields):
    value = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        field = fields.get(name, 0)
        if field >> width:
            raise ValueError(f"descriptor field {name} = {field} does not fit {width} bits")
        value |= field << low
    return value


def parse_descriptor_packet(beats, carrier):
    allocation = (beats[1] << 128) | beats[0] if len(beats) > 1 else (beats[0] if beats else 0)
    desc = decode_descriptor(allocation)
    phase = unpack_complex(beats[2] & 0xFFFFFFFF) if len(beats) > 2 else (0, 0)
    weights = []
    for g in range(prg_count(carrier.carrier_rbs, desc["prg_size"])):
        # Missing weight beats are taken as zero weights.
        beat = beats[3 + g] if 3 + g < len(beats) else 0
        weights.append(tuple(unpack_complex(beat >> (32 * i)) for i in range(4)))
    return desc, phase, weights


# GOLD SEQUENCE
@functools.lru_cache(maxsize=256)
def _gold_bits(c_init, length):
    total = length + 1600
    x1 = [1] + [0] * 30 + [0] * total
    x2 = [(c_init >> i) & 1 for i in range(31)] + [0] * total
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + 1600] ^ x2[n + 1600] for n in range(length))


def gold_sequence(c_init, length):
    return np.array(_gold_bits(c_init & 0x7FFFFFFF, length), dtype=np.int64)


def qpsk_values(c_init, count, amplitude):
    bits = gold_sequence(c_init, 2 * count)
    i_values = (1 - 2 * bits[0::2]) * amplitude
    q_values = (1 - 2 * bits[1::2]) * amplitude
    return i_values, q_values


# PSS AND SSS
@functools.lru_cache(maxsize=8)
def pss_sequence(n_id2):
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(127 - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return tuple(1 - 2 * x[(n + 43 * n_id2) % 127] for n in range(127))


@functools.lru_cache(maxsize=64)
def sss_sequence(n_id1, n_id2):
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x0.append((x0[i + 4] + x0[i]) % 2)
        x1.append((x1[i + 1] + x1[i]) % 2)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return tuple((1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127))


# RESOURCE-GRID MAPPING
def pbch_dmrs_first(desc):
    if desc["ssb_kind"] == SSB_SSS:
        return PBCH_DMRS_FIRST_SSS
    if desc["ssb_kind"] == SSB_PBCH and desc["pbch_last"]:
        return PBCH_DMRS_FIRST_LAST
    return 0


def classify(carrier, desc):
    """RE class of every subcarrier 0 .. K-1 by the first mapping rule that applies."""
    classes = np.full(carrier.subcarriers, RE_NONE, dtype=np.int64)
    pdsch_end = desc["pdsch_start_rb"] + desc["pdsch_rbs"]
    csirs_end = desc["csirs_start_rb"] + desc["csirs_rbs"]
    ptrs_step = 4 if desc["ptrs_every4"] else 2
    pbch_dmrs_offset = carrier.cell_id % 4
    for k in range(carrier.subcarriers):
        rb, j = divmod(k, 12)
        m = k - carrier.ssb_start
        if desc["ssb_kind"] != SSB_NONE and 0 <= m < SSB_SUBCARRIERS:
            kind = desc["ssb_kind"]
            pbch = kind == SSB_PBCH or (kind == SSB_SSS and (m <= 47 or m >= 192))
            if kind == SSB_PSS and 56 <= m <= 182:
                classes[k] = RE_PSS
            elif kind == SSB_SSS and 56 <= m <= 182:
                classes[k] = RE_SSS
            elif pbch:
                classes[k] = RE_PBCH_DMRS if m % 4 == pbch_dmrs_offset else RE_PBCH_DATA
            else:
                classes[k] = RE_SSB_ZERO
        elif (
            desc["csirs_symbol"]
            and desc["csirs_start_rb"] <= rb < csirs_end
            and j in (desc["csirs_k0"], desc["csirs_k0"] + 1)
        ):
            classes[k] = RE_CSIRS
        elif desc["pdsch_start_rb"] <= rb < pdsch_end:
            if desc["dmrs_symbol"]:
                classes[k] = RE_DMRS if k % 2 == 0 else RE_DMRS_ZERO
            elif (
                desc["ptrs_symbol"]
                and (rb - desc["pdsch_start_rb"]) % ptrs_step == desc["ptrs_rb_offset"] % ptrs_step
                and j == desc["ptrs_offset"]
            ):
                classes[k] = RE_PTRS
            else:
                classes[k] = RE_PDSCH_DATA
    return classes


def allocate(carrier, desc, pairs, classes=None):
    """Layer codes of every subcarrier as arrays (K, 2) of I and Q, and the RE classes.

    pairs holds one 32-bit RE pair per data RE in ascending subcarrier order.
    """
    if classes is None:
        classes = classify(carrier, desc)
    k_total = carrier.subcarriers
    layer0 = np.zeros((k_total, 2), dtype=np.int64)
    layer1 = np.zeros((k_total, 2), dtype=np.int64)
    amplitude = carrier.rs_amplitude
    sync_amplitude = carrier.sync_amplitude
    subcarrier = np.arange(k_total)

    # data REs
    data_positions = np.flatnonzero(np.isin(classes, DATA_CLASSES))
    for index, k in enumerate(data_positions):
        pair = pairs[index] if index < len(pairs) else 0
        layer0[k] = unpack_code(pair & 0xFFFF)
        if classes[k] == RE_PDSCH_DATA:
            layer1[k] = unpack_code(pair >> 16)

    # SSB
    n_id2 = carrier.cell_id % 3
    n_id1 = carrier.cell_id // 3
    for cls, sequence in ((RE_PSS, pss_sequence(n_id2)), (RE_SSS, sss_sequence(n_id1, n_id2))):
        positions = np.flatnonzero(classes == cls)
        if positions.size:
            values = np.array(sequence)[positions - carrier.ssb_start - 56]
            layer0[positions, 0] = values * sync_amplitude
    positions = np.flatnonzero(classes == RE_PBCH_DMRS)
    if positions.size:
        first = pbch_dmrs_first(desc)
        i_values, q_values = qpsk_values(desc["pbch_dmrs_cinit"], first + positions.size, amplitude)
        layer0[positions, 0] = i_values[first:]
        layer0[positions, 1] = q_values[first:]

    # CSI-RS
    positions = np.flatnonzero(classes == RE_CSIRS)
    if positions.size:
        i_values, q_values = qpsk_values(desc["csirs_cinit"], 2 * carrier.carrier_rbs, amplitude)
        second = positions % 12 - desc["csirs_k0"]
        index = 2 * (positions // 12) + second
        sign = 1 - 2 * second
        layer0[positions, 0] = i_values[index]
        layer0[positions, 1] = q_values[index]
        layer1[positions, 0] = sign * i_values[index]
        layer1[positions, 1] = sign * q_values[index]

    # DMRS and PTRS
    positions = np.flatnonzero((classes == RE_DMRS) | (classes == RE_PTRS))
    if positions.size:
        i_values, q_values = qpsk_values(desc["dmrs_cinit"], (k_total + 1) // 2, amplitude)
        index = positions // 2
        layer0[positions, 0] = i_values[index]
        layer0[positions, 1] = q_values[index]
        dmrs = classes[positions] == RE_DMRS
        sign = np.where(subcarrier[positions] % 4 == 0, 1, -1)
        layer1[positions, 0] = np.where(dmrs, sign * i_values[index], 0)
        layer1[positions, 1] = np.where(dmrs, sign * q_values[index], 0)
    return layer0, layer1, classes


def grid_line_words(layer):
    """Grid lines of one layer as 256-bit integers."""
    k_total = layer.shape[0]
    lines = []
    for line in range((k_total + 15) // 16):
        word = 0
        for i in range(16):
            k = 16 * line + i
            if k < k_total:
                word |= pack_code(layer[k, 0], layer[k, 1]) << (16 * i)
        lines.append(word)
    return lines


# PRECODER
def fold_weights(weights, phase):
    """Multiply a weight set by the symbol's phase. Returns the set and its saturation count."""
    folded = []
    saturations = 0
    p_i, p_q = phase
    for w_i, w_q in weights:
        values, count = saturate16(
            [
                (w_i * p_i - w_q * p_q + (1 << 14)) >> 15,
                (w_i * p_q + w_q * p_i + (1 << 14)) >> 15,
            ]
        )
        saturations += count
        folded.append((int(values[0]), int(values[1])))
    return tuple(folded), saturations


def precode(carrier, desc, classes, layer0, layer1, folded_prg, folded_ssb, folded_identity):
    """Bins of both ports, arrays (2, N) of I and of Q, and the saturation count."""
    k_total = carrier.subcarriers
    weights = np.zeros((k_total, 4, 2), dtype=np.int64)
    ssb = np.isin(classes, SSB_CLASSES)
    weights[ssb] = np.array(folded_ssb)
    weights[classes == RE_CSIRS] = np.array(folded_identity)
    pdsch = np.isin(classes, PDSCH_CLASSES)
    prg_table = np.array(folded_prg, dtype=np.int64).reshape(-1, 4, 2)
    rbs = np.arange(k_total) // 12
    groups = np.array([prg_of_rb(rb, desc["prg_size"]) for rb in range(carrier.carrier_rbs)], dtype=np.int64)[rbs]
    weights[pdsch] = prg_table[groups[pdsch]]

    x0_i, x0_q = layer0[:, 0], layer0[:, 1]
    x1_i, x1_q = layer1[:, 0], layer1[:, 1]
    out_i = np.zeros((2, carrier.n_points), dtype=np.int64)
    out_q = np.zeros((2, carrier.n_points), dtype=np.int64)
    bins = (np.arange(k_total) - k_total // 2) % carrier.n_points
    saturations = 0
    for port in range(2):
        wa_i, wa_q = weights[:, 2 * port, 0], weights[:, 2 * port, 1]
        wb_i, wb_q = weights[:, 2 * port + 1, 0], weights[:, 2 * port + 1, 1]
        sum_i = wa_i * x0_i - wa_q * x0_q + wb_i * x1_i - wb_q * x1_q
        sum_q = wa_i * x0_q + wa_q * x0_i + wb_i * x1_q + wb_q * x1_i
        y_i, count_i = saturate16((sum_i + 128) >> 8)
        y_q, count_q = saturate16((sum_q + 128) >> 8)
        saturations += count_i + count_q
        out_i[port, bins] = y_i
        out_q[port, bins] = y_q
    return out_i, out_q, saturations


# IFFT
@functools.lru_cache(maxsize=8)
def twiddle_tables(bfly_width):
    magnitude = (1 << (bfly_width - 1)) - 1
    index = np.arange(513)
    cosine = np.floor(magnitude * np.cos(2 * np.pi * index / 4096) + 0.5).astype(np.int64)
    sine = np.floor(magnitude * np.sin(2 * np.pi * index / 4096) + 0.5).astype(np.int64)
    return cosine, sine


def twiddle(e4, bfly_width):
    """Twiddle W(e) for exponents e4 at 4,096 points, as arrays of I and Q."""
    cosine, sine = twiddle_tables(bfly_width)
    e4 = np.asarray(e4, dtype=np.int64)
    quadrant = e4 >> 10
    r = e4 & 1023
    low = r <= 512
    mirror = np.where(low, 0, 1024 - r)
    c = np.where(low, cosine[np.minimum(r, 512)], sine[mirror])
    s = np.where(low, sine[np.minimum(r, 512)], cosine[mirror])
    w_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    w_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return w_i, w_q


def butterfly(inputs_i, inputs_q, position, stride, radix, shift, n_points, bfly_width):
    """Outputs of DIF butterflies at offsets position within the stride, and the saturation count.

    inputs_i and inputs_q hold one array per butterfly input, in input order.
    """
    saturations = 0
    if radix == 2:
        (a_i, b_i), (a_q, b_q) = inputs_i, inputs_q
        sums = [(a_i + b_i, a_q + b_q), (a_i - b_i, a_q - b_q)]
    else:
        a_i, b_i, c_i, d_i = inputs_i
        a_q, b_q, c_q, d_q = inputs_q
        ac_i, ac_q = a_i - c_i, a_q - c_q
        bd_i, bd_q = b_i - d_i, b_q - d_q
        sums = [
            (a_i + b_i + c_i + d_i, a_q + b_q + c_q + d_q),
            (ac_i - bd_q, ac_q + bd_i),
            ((a_i + c_i) - (b_i + d_i), (a_q + c_q) - (b_q + d_q)),
            (ac_i + bd_q, ac_q - bd_i),
        ]
    outputs_i = []
    outputs_q = []
    for q, (u_i, u_q) in enumerate(sums):
        t_i, count_i = saturate16(round_shift(u_i, shift))
        t_q, count_q = saturate16(round_shift(u_q, shift))
        saturations += count_i + count_q
        if q == 0 or radix == 2:
            outputs_i.append(t_i)
            outputs_q.append(t_q)
            continue
        exponent = q * position * n_points // (4 * stride)
        w_i, w_q = twiddle(exponent * (4096 // n_points), bfly_width)
        bias = 1 << (bfly_width - 2)
        y_i, count_i = saturate16((t_i * w_i - t_q * w_q + bias) >> (bfly_width - 1))
        y_q, count_q = saturate16((t_i * w_q + t_q * w_i + bias) >> (bfly_width - 1))
        saturations += count_i + count_q
        outputs_i.append(y_i)
        outputs_q.append(y_q)
    return outputs_i, outputs_q, saturations


def ifft_pass(values_i, values_q, stride, radix, shift, n_points, bfly_width):
    """One in-place DIF pass over the whole buffer. Returns I, Q and the saturation count."""
    group_i = values_i.reshape(-1, radix, stride)
    group_q = values_q.reshape(-1, radix, stride)
    outputs_i, outputs_q, saturations = butterfly(
        [group_i[:, q] for q in range(radix)],
        [group_q[:, q] for q in range(radix)],
        np.arange(stride),
        stride,
        radix,
        shift,
        n_points,
        bfly_width,
    )
    result_i = np.stack(outputs_i, axis=1)
    result_q = np.stack(outputs_q, axis=1)
    return result_i.reshape(-1), result_q.reshape(-1), saturations


def ifft(carrier, bins_i, bins_q, bfly_width=BFLY_WIDTH, keep_passes=False):
    """In-place integer IFFT of one port. Returns position-order I, Q, saturations, passes."""
    n_points = carrier.n_points
    values_i = np.array(bins_i, dtype=np.int64)
    values_q = np.array(bins_q, dtype=np.int64)
    saturations = 0
    passes = []
    stride = n_points
    for radix, shift in zip(carrier.pass_radices(), carrier.pass_shifts()):
        stride //= radix
        values_i, values_q, count = ifft_pass(values_i, values_q, stride, radix, shift, n_points, bfly_width)
        saturations += count
        if keep_passes:
            passes.append((values_i.copy(), values_q.copy()))
    return values_i, values_q, saturations, passes


# OUTPUT ORDER
def time_to_position(t, fft_size):
    log2_points = 9 + fft_size
    position = 0
    if log2_points % 2:
        digits = (log2_points - 1) // 2
        position = (t >> (2 * digits)) & 1
        for j in range(digits):
            position |= ((t >> (2 * j)) & 3) << (1 + 2 * (digits - 1 - j))
    else:
        digits = log2_points // 2
        for j in range(digits):
            position |= ((t >> (2 * j)) & 3) << (2 * (digits - 1 - j))
    return position


@functools.lru_cache(maxsize=8)
def position_table(fft_size):
    return np.array([time_to_position(t, fft_size) for t in range(512 << fft_size)], dtype=np.int64)


def with_cyclic_prefix(time_i, time_q, cp_length):
    n_points = time_i.shape[-1]
    order = np.concatenate([np.arange(n_points - cp_length, n_points), np.arange(n_points)])
    return time_i[..., order], time_q[..., order]


# STREAMS
def split_packets(beats):
    """Packets of a stream of (tlast, data) beats. A trailing open packet is dropped."""
    packets = []
    current = []
    for tlast, data in beats:
        current.append(data)
        if tlast:
            packets.append(current)
            current = []
    return packets


def re_stream_is_ahead(re_tag, re_symbol, desc_tag, desc_symbol):
    distance = (re_tag - desc_tag) % 256
    return 1 <= distance <= 127 or (distance == 0 and re_symbol > desc_symbol)


def run_symbol(carrier, index, desc, phase, prg_weights, re_packet, bfly_width=BFLY_WIDTH, keep_passes=False):
    result = types.SimpleNamespace()
    result.index = index
    result.side = index % 2
    result.desc = desc
    result.phase = phase
    classes = classify(carrier, desc)
    result.data_res = int(np.count_nonzero(np.isin(classes, DATA_CLASSES)))
    data_beats = re_packet[1:]
    result.stream_error = len(data_beats) != (result.data_res + 1) // 2
    pairs = []
    for beat in data_beats:
        pairs.extend([beat & 0xFFFFFFFF, (beat >> 32) & 0xFFFFFFFF])
    pairs = pairs[: result.data_res]
    result.layer0, result.layer1, result.classes = allocate(carrier, desc, pairs, classes)

    result.folded_prg = []
    phase_saturations = 0
    for weights in prg_weights:
        folded, count = fold_weights(weights, phase)
        result.folded_prg.append(folded)
        phase_saturations += count
    result.folded_ssb, count = fold_weights(carrier.ssb_weights, phase)
    phase_saturations += count
    result.folded_identity, count = fold_weights(IDENTITY_WEIGHTS, phase)
    phase_saturations += count

    result.bins_i, result.bins_q, precoder_saturations = precode(
        carrier, desc, classes, result.layer0, result.layer1,
        result.folded_prg, result.folded_ssb, result.folded_identity,
    )
    result.position_i = np.zeros_like(result.bins_i)
    result.position_q = np.zeros_like(result.bins_q)
    result.passes = []
    ifft_saturations = 0
    for port in range(2):
        values_i, values_q, count, passes = ifft(
            carrier, result.bins_i[port], result.bins_q[port], bfly_width, keep_passes
        )
        result.position_i[port] = values_i
        result.position_q[port] = values_q
        result.passes.append(passes)
        ifft_saturations += count
    positions = position_table(carrier.fft_size)
    time_i = result.position_i[:, positions]
    time_q = result.position_q[:, positions]
    cp_length = carrier.cp_length_long if desc["cp_long"] else carrier.cp_length
    result.samples_i, result.samples_q = with_cyclic_prefix(time_i, time_q, cp_length)
    result.saturations = {
        "phase": phase_saturations,
        "precoder": precoder_saturations,
        "ifft": ifft_saturations,
    }
    return result


class StreamResult:
    def __init__(self):
        self.symbols = []
        self.realigned = 0
        self.stream_errors = 0

    def saturation_totals(self):
        totals = {"phase": 0, "precoder": 0, "ifft": 0}
        for symbol in self.symbols:
            for key, value in symbol.saturations.items():
                totals[key] += value
        return totals

    def output_words(self):
        words = []
        for symbol in self.symbols:
            for n in range(symbol.samples_i.shape[1]):
                tx0 = pack_complex(symbol.samples_i[0, n], symbol.samples_q[0, n])
                tx1 = pack_complex(symbol.samples_i[1, n], symbol.samples_q[1, n])
                words.append((tx1 << 32) | tx0)
        return words


def run_streams(carrier, desc_beats, re_beats, bfly_width=BFLY_WIDTH, keep_passes=False):
    """Model of the block from the two input streams to the output samples."""
    result = StreamResult()
    desc_packets = split_packets(desc_beats)
    re_packets = split_packets(re_beats)
    d = 0
    r = 0
    while d < len(desc_packets) and r < len(re_packets):
        desc, phase, weights = parse_descriptor_packet(desc_packets[d], carrier)
        header = re_packets[r][0]
        re_tag = header & 0xFF
        re_symbol = (header >> 8) & 0xF
        if re_tag == desc["slot_tag"] and re_symbol == desc["symbol"]:
            symbol = run_symbol(
                carrier, len(result.symbols), desc, phase, weights, re_packets[r], bfly_width, keep_passes
            )
            result.stream_errors += symbol.stream_error
            result.symbols.append(symbol)
            d += 1
            r += 1
        elif re_stream_is_ahead(re_tag, re_symbol, desc["slot_tag"], desc["symbol"]):
            result.realigned += 1
            d += 1
        else:
            result.realigned += 1
            r += 1
    return result


# CASE FILES
def read_hex_lines(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_case(directory, name):
    directory = pathlib.Path(directory)
    registers = {}
    for word in read_hex_lines(directory / f"{name}_cfg.hex"):
        address, data = word >> 16, word & 0xFFFF
        if address in REGISTER_DEFAULTS:
            registers[address] = data
    desc_beats = [(word >> 128, word & ((1 << 128) - 1)) for word in read_hex_lines(directory / f"{name}_desc.hex")]
    re_beats = [(word >> 64, word & ((1 << 64) - 1)) for word in read_hex_lines(directory / f"{name}_re.hex")]
    return Carrier(registers), desc_beats, re_beats


def write_hex(path, header, values, digits):
    lines = [header] + [f"{value:0{digits}x}" for value in values]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def dump_case(carrier, result, directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for symbol in result.symbols:
        stem = f"sym{symbol.index}"
        side = "AB"[symbol.side]
        lines = [f"{key} {value}" for key, value in symbol.desc.items()]
        lines += [
            f"side {side}",
            f"phase {symbol.phase[0]} {symbol.phase[1]}",
            f"data_res {symbol.data_res}",
            f"stream_error {int(symbol.stream_error)}",
        ]
        lines += [f"saturations_{key} {value}" for key, value in symbol.saturations.items()]
        (directory / f"{stem}_summary.txt").write_text("\n".join(lines) + "\n")

        for layer_index, layer in enumerate((symbol.layer0, symbol.layer1)):
            write_hex(
                directory / f"{stem}_grid_side{side}_layer{layer_index}.hex",
                f"// grid side {side} layer {layer_index}, line 0 first",
                grid_line_words(layer),
                64,
            )

        weight_sets = list(symbol.folded_prg) + [symbol.folded_ssb, symbol.folded_identity]
        words = []
        for weights in weight_sets:
            word = 0
            for i, (w_i, w_q) in enumerate(weights):
                word |= pack_complex(w_i, w_q) << (32 * i)
            words.append(word)
        write_hex(directory / f"{stem}_weights.hex", "// folded weights: PRGs, SSB, identity", words, 32)

        for port in range(2):
            bins = [pack_complex(i, q) for i, q in zip(symbol.bins_i[port], symbol.bins_q[port])]
            write_hex(directory / f"{stem}_bins_port{port}.hex", f"// port {port} bins 0 to N-1", bins, 8)
            for number, (values_i, values_q) in enumerate(symbol.passes[port]):
                words = [pack_complex(i, q) for i, q in zip(values_i, values_q)]
                write_hex(
                    directory / f"{stem}_pass{number}_port{port}.hex",
                    f"// port {port} after pass {number}, position order",
                    words,
                    8,
                )
            words = [pack_complex(i, q) for i, q in zip(symbol.position_i[port], symbol.position_q[port])]
            write_hex(
                directory / f"{stem}_transform_port{port}.hex",
                f"// port {port} transform output, position order",
                words,
                8,
            )

        words = []
        for n in range(symbol.samples_i.shape[1]):
            tx0 = pack_complex(symbol.samples_i[0, n], symbol.samples_q[0, n])
            tx1 = pack_complex(symbol.samples_i[1, n], symbol.samples_q[1, n])
            words.append((tx1 << 32) | tx0)
        write_hex(directory / f"{stem}_out.hex", "// output samples, CP then body", words, 16)


# COMMAND LINE
DUMP_FORMAT = """\
The model reads a case's register writes, descriptor stream and RE stream
(the files written by gen_cases.py) and produces the samples of both antenna
ports in output order. The dump command writes the intermediate results of
every symbol so that each unit can be compared on its own:

  symS_summary.txt              descriptor fields, grid side, D, saturation counts
  symS_grid_sideX_layerL.hex    grid lines 0 .. ceil(K/16)-1 of side X (A or B)
                                and layer L, 64 hex digits each, RE code
                                {I[7:0], Q[7:0]} of subcarrier 16*line+i in
                                bits 16i+15:16i
  symS_weights.hex              weight sets after the phase fold, 32 hex digits
                                {w11, w10, w01, w00}, each {I[15:0], Q[15:0]}:
                                one line per PRG in PRG order, then the SSB set,
                                then the CSI-RS identity set
  symS_bins_portP.hex           precoder output for port P, N lines of 8 hex
                                digits {I, Q}, bin 0 to N-1 (the transform's
                                input, position equal to bin)
  symS_passK_portP.hex          buffer contents after IFFT pass K, position order
  symS_transform_portP.hex      transform output, position order (time sample t
                                is at position time_to_position(t))
  symS_out.hex                  output samples of the symbol, CP then body,
                                16 hex digits {tx1_data, tx0_data}

S counts the symbols in stream order from 0 and the grid side is S mod 2
(side A first after reset). Every .hex file starts with one comment line.
"""


def main(argv=None):
    default_cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(
        description="Bit-exact model of Dunstable-OFDM: check a test case or dump its intermediates.",
        epilog=DUMP_FORMAT,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("--cases", default=str(default_cases), help="case folder (default tests/cases)")
    parser.add_argument("--bfly-width", type=int, default=BFLY_WIDTH, help="butterfly and twiddle width B (default 14)")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="run a case and compare with its NAME_out.hex")
    check.add_argument("name")
    dump = commands.add_parser("dump", help="write the intermediates of a case into a folder")
    dump.add_argument("name")
    dump.add_argument("folder")
    arguments = parser.parse_args(argv)

    carrier, desc_beats, re_beats = read_case(arguments.cases, arguments.name)
    result = run_streams(carrier, desc_beats, re_beats, arguments.bfly_width, arguments.command == "dump")
    print(
        f"{arguments.name}: {len(result.symbols)} symbols, realigned {result.realigned}, "
        f"stream errors {result.stream_errors}, saturations {result.saturation_totals()}"
    )
    if arguments.command == "dump":
        dump_case(carrier, result, arguments.folder)
        print(f"intermediates written to {arguments.folder}")
        return 0
    expected = read_hex_lines(pathlib.Path(arguments.cases) / f"{arguments.name}_out.hex")
    produced = result.output_words()
    mismatches = sum(1 for a, b in zip(expected, produced) if a != b) + abs(len(expected) - len(produced))
    print(f"{len(produced)} samples, {mismatches} differ from {arguments.name}_out.hex")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())

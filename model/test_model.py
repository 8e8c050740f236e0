import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dunstable_model as model  # noqa: E402
import gen_cases  # noqa: E402
import ifft_schedule  # noqa: E402

CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# GOLD SEQUENCE
# Word-parallel form: 28 new bits of each register per step from the 31 held.
def gold_word_parallel(c_init, length):
    mask28 = (1 << 28) - 1
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    held = 31
    while held < length + 1600 + 28:
        low1 = x1 >> (held - 31)
        low2 = x2 >> (held - 31)
        new1 = (low1 ^ (low1 >> 3)) & mask28
        new2 = (low2 ^ (low2 >> 1) ^ (low2 >> 2) ^ (low2 >> 3)) & mask28
        x1 |= new1 << held
        x2 |= new2 << held
        held += 28
    c = (x1 ^ x2) >> 1600
    return [(c >> n) & 1 for n in range(length)]


# Jump form: the x2 state after 1600 steps from the GF(2) transition matrix power.
def gold_matrix_jump(c_init, length):
    step = np.zeros((31, 31), dtype=np.int64)
    for row in range(30):
        step[row, row + 1] = 1
    step[30, [0, 1, 2, 3]] = 1

    def power(matrix, exponent):
        result = np.eye(31, dtype=np.int64)
        while exponent:
            if exponent & 1:
                result = (result @ matrix) % 2
            matrix = (matrix @ matrix) % 2
            exponent >>= 1
        return result

    jump = power(step, 1600)
    x2 = (jump @ np.array([(c_init >> i) & 1 for i in range(31)])) % 2
    step1 = step.copy()
    step1[30] = 0
    step1[30, [0, 3]] = 1
    x1 = (power(step1, 1600) @ np.array([1] + [0] * 30)) % 2
    bits = []
    x1 = list(x1)
    x2 = list(x2)
    for _ in range(length):
        bits.append(x1[0] ^ x2[0])
        x1 = x1[1:] + [x1[0] ^ x1[3]]
        x2 = x2[1:] + [x2[0] ^ x2[1] ^ x2[2] ^ x2[3]]
    return bits


@pytest.mark.parametrize("c_init", [1, 0x5A5A5A5, gen_cases.dmrs_cinit(501, 2), 0x7FFFFFFF])
def test_gold_sequence_two_ways(c_init):
    expected = gold_word_parallel(c_init, 200)
    assert gold_matrix_jump(c_init, 200) == expected
    assert list(model.gold_sequence(c_init, 200)) == expected


# c(0) .. c(31), as both methods above give them
GOLD_FIRST_BITS = {
    1: "00000010100000110000001101110100",
    0x3C0603EA: "11110110111111000110000011001010",
}


@pytest.mark.parametrize("c_init", sorted(GOLD_FIRST_BITS))
def test_gold_sequence_first_bits(c_init):
    assert "".join(str(b) for b in model.gold_sequence(c_init, 32)) == GOLD_FIRST_BITS[c_init]


# PSS AND SSS
def m_sequence(taps, initial, length=127):
    """Fibonacci register: bit j of state holds x(i + j), x(i + 7) is the XOR of the taps."""
    state = initial
    out = []
    for _ in range(length):
        out.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 6)
    return out


def pss_reference(n_id2):
    # TS 38.211 clause 7.4.2.2.1: x(i+7) = (x(i+4) + x(i)) mod 2, [x(6) .. x(0)] = [1 1 1 0 1 1 0]
    x = m_sequence((4, 0), 0b1110110)
    return [1 - 2 * x[(n + 43 * n_id2) % 127] for n in range(127)]


def sss_reference(cell_id):
    # TS 38.211 clause 7.4.2.3.1
    n_id1, n_id2 = divmod(cell_id, 3)
    x0 = m_sequence((4, 0), 0b0000001)
    x1 = m_sequence((1, 0), 0b0000001)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return [(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127)]


def test_pss_against_formula():
    assert list(model.pss_sequence(0))[:10] == [1, -1, -1, 1, -1, -1, -1, -1, 1, 1]
    for n_id2 in range(3):
        assert list(model.pss_sequence(n_id2)) == pss_reference(n_id2)


def test_sss_against_formula():
    seen = set()
    for cell_id in range(1008):
        sequence = tuple(model.sss_sequence(cell_id // 3, cell_id % 3))
        assert list(sequence) == sss_reference(cell_id)
        seen.add(sequence)
    assert len(seen) == 1008


def test_ssb_mapping():
    carrier = model.Carrier({0x05: 40, 0x0A: 100, 0x0B: 622, 0x09: 0x6A33})
    for kind, reference in ((model.SSB_PSS, pss_reference(622 % 3)), (model.SSB_SSS, sss_reference(622))):
        desc = model.decode_descriptor(model.encode_descriptor({"ssb_kind": kind, "pdsch_rbs": 40}))
        layer0, layer1, classes = model.allocate(carrier, desc, [0x7F7F7F7F] * 480)
        ssb = slice(100 + 56, 100 + 183)
        assert list(layer0[ssb, 0]) == [0x6A * d for d in reference]
        assert not layer0[ssb, 1].any()
        assert not layer1[100:340].any()
        assert not layer0[100 + 48 : 100 + 56].any() and not layer0[100 + 183 : 100 + 192].any()
    desc = model.decode_descriptor(model.encode_descriptor({"ssb_kind": model.SSB_SSS}))
    classes = model.classify(carrier, desc)
    m = np.arange(240)
    pbch = (m <= 47) | (m >= 192)
    assert np.array_equal(classes[100:340] == model.RE_PBCH_DMRS, pbch & (m % 4 == 622 % 4))
    assert np.count_nonzero(classes == model.RE_PBCH_DATA) == 72


# REFERENCE SIGNALS
# QPSK values from the word-parallel Gold sequence above, apart from the model's.
def qpsk_reference(c_init, count, amplitude):
    bits = gold_word_parallel(c_init, 2 * count)
    return [((1 - 2 * bits[2 * i]) * amplitude, (1 - 2 * bits[2 * i + 1]) * amplitude) for i in range(count)]


def test_csirs_mapping():
    carrier = model.Carrier({0x04: 0x0011, 0x05: 40, 0x09: 0x7F5B})
    c_init = gen_cases.csirs_cinit(301, 3)
    desc = model.decode_descriptor(
        model.encode_descriptor(
            {"csirs_symbol": 1, "csirs_start_rb": 0, "csirs_rbs": 40, "csirs_k0": 4, "csirs_cinit": c_init}
        )
    )
    layer0, layer1, classes = model.allocate(carrier, desc, [])
    r = qpsk_reference(c_init, 80, 0x5B)
    for n in range(40):
        assert tuple(layer0[12 * n + 4]) == r[2 * n] and tuple(layer0[12 * n + 5]) == r[2 * n + 1]
        assert tuple(layer1[12 * n + 4]) == r[2 * n]
        assert tuple(layer1[12 * n + 5]) == (-r[2 * n + 1][0], -r[2 * n + 1][1])
    assert np.count_nonzero(classes == model.RE_CSIRS) == 80
    assert np.count_nonzero(layer0.any(axis=1)) == 80


def test_pbch_dmrs_over_three_symbols():
    cell_id = 622
    carrier = model.Carrier({0x05: 40, 0x0A: 60, 0x0B: cell_id, 0x09: 0x7F5B})
    c_init = gen_cases.pbch_dmrs_cinit(cell_id)
    values = []
    counts = []
    for kind, last in ((model.SSB_PBCH, 0), (model.SSB_SSS, 0), (model.SSB_PBCH, 1)):
        desc = model.decode_descriptor(
            model.encode_descriptor({"ssb_kind": kind, "pbch_last": last, "pbch_dmrs_cinit": c_init})
        )
        layer0, layer1, classes = model.allocate(carrier, desc, [])
        positions = np.flatnonzero(classes == model.RE_PBCH_DMRS)
        assert all(60 <= k < 300 and (k - 60) % 4 == cell_id % 4 for k in positions)
        counts.append(positions.size)
        values += [tuple(layer0[k]) for k in positions]
        assert not layer1[positions].any()
    assert counts == [60, 24, 60]
    r = qpsk_reference(c_init, 144, 0x5B)
    assert values[:60] == r[0:60]
    assert values[60:84] == r[60:84]
    assert values[84:] == r[84:144]


@pytest.mark.parametrize("every4, rb_offset, ptrs_rbs", [(0, 1, [4, 6, 8, 10, 12, 14]), (1, 3, [6, 10, 14])])
def test_ptrs_rb_offset(every4, rb_offset, ptrs_rbs):
    carrier = model.Carrier({0x05: 40, 0x09: 0x7F5B})
    c_init = gen_cases.dmrs_cinit(17, 1)
    fields = {
        "ptrs_symbol": 1, "ptrs_every4": every4, "ptrs_offset": 7, "ptrs_rb_offset": rb_offset,
        "pdsch_start_rb": 3, "pdsch_rbs": 12, "dmrs_cinit": c_init,
    }
    desc = model.decode_descriptor(model.encode_descriptor(fields))
    layer0, layer1, classes = model.allocate(carrier, desc, [])
    positions = np.flatnonzero(classes == model.RE_PTRS)
    assert list(positions) == [12 * n + 7 for n in ptrs_rbs]
    r = qpsk_reference(c_init, 240, 0x5B)
    assert [tuple(layer0[k]) for k in positions] == [r[k // 2] for k in positions]
    assert not layer1[positions].any()

    # the offset is taken modulo the spacing
    fields["ptrs_rb_offset"] = rb_offset + 2 if not every4 else rb_offset
    desc = model.decode_descriptor(model.encode_descriptor(fields))
    assert list(np.flatnonzero(model.classify(carrier, desc) == model.RE_PTRS)) == list(positions)


# TWIDDLES
@pytest.mark.parametrize("bfly_width", [14, 16, 18])
def test_twiddles(bfly_width):
    magnitude = 2 ** (bfly_width - 1) - 1
    e4 = np.arange(4096)
    w_i, w_q = model.twiddle(e4, bfly_width)
    exact = magnitude * np.exp(2j * np.pi * e4 / 4096)
    assert np.abs(w_i - exact.real).max() <= 0.5 and np.abs(w_q - exact.imag).max() <= 0.5
    assert (w_i[0], w_q[0]) == (magnitude, 0) and (w_i[1024], w_q[1024]) == (0, magnitude)


# IFFT AGAINST FLOAT
# Mean-square error of one pass's roundings per component, including the bias
# of the round-half-up shift, taken with a margin over the measured 0.21.
PASS_ERROR_POWER = 0.5


def error_bounds(carrier, bfly_width=16):
    radices = carrier.pass_radices()
    shifts = carrier.pass_shifts()
    power = 0.0
    worst = 0.0
    coefficient_error = (np.sqrt(2) * 0.5 + 1) / 2 ** (bfly_width - 1)
    for p in range(len(radices)):
        power_gain = 1.0
        amplitude_gain = 1.0
        for later in range(p + 1, len(radices)):
            power_gain *= radices[later] / 4 ** shifts[later]
            amplitude_gain *= radices[later] / 2 ** shifts[later]
        # Twiddle rounding adds at most a full-scale sample times the coefficient error.
        power += (PASS_ERROR_POWER + (32768 * coefficient_error) ** 2) * power_gain
        worst += (1.0 + 32768 * np.sqrt(2) * coefficient_error) * amplitude_gain
    return np.sqrt(2 * power), np.sqrt(2) * worst


def float_reference(carrier, bins_i, bins_q):
    total_shift = sum(carrier.pass_shifts())
    return np.fft.ifft(bins_i + 1j * bins_q) * carrier.n_points / 2**total_shift


def matches_float(carrier, time_i, time_q, bins_i, bins_q, bfly_width=16):
    rms_bound, max_bound = error_bounds(carrier, bfly_width)
    error = np.abs(time_i + 1j * time_q - float_reference(carrier, bins_i, bins_q))
    return np.sqrt(np.mean(error**2)) <= rms_bound and error.max() <= max_bound


@pytest.mark.parametrize("fft_size", [0, 1, 2, 3])
@pytest.mark.parametrize("total_shift", ["low", "high"])
def test_ifft_against_float(fft_size, total_shift):
    rng = np.random.default_rng(17 + fft_size)
    passes = len(model.Carrier({0x04: 0x10 | fft_size}).pass_radices())
    shift = passes if total_shift == "low" else 2 * passes - 1
    carrier = model.Carrier({0x04: 0x10 | fft_size, 0x08: gen_cases.scale_for(shift, passes)})
    amplitude = 32000 >> (carrier.log2_points - shift) // 2 + 1
    bins_i = rng.integers(-amplitude, amplitude, carrier.n_points)
    bins_q = rng.integers(-amplitude, amplitude, carrier.n_points)
    values_i, values_q, saturations, _ = model.ifft(carrier, bins_i, bins_q)
    assert saturations == 0
    positions = model.position_table(fft_size)
    assert matches_float(carrier, values_i[positions], values_q[positions], bins_i, bins_q)


def test_whole_chain_against_float():
    spec = gen_cases.CASES["mixed"]
    registers, desc_beats, re_beats = gen_cases.build_streams(spec)
    carrier = model.Carrier({**registers, 0x08: 0x556})
    result = model.run_streams(carrier, desc_beats, re_beats)
    assert len(result.symbols) == 2
    for symbol in result.symbols:
        cp_length = carrier.cp_length_long if symbol.desc["cp_long"] else carrier.cp_length
        assert symbol.samples_i.shape[1] == carrier.n_points + cp_length
        for port in range(2):
            body_i = symbol.samples_i[port, cp_length:]
            body_q = symbol.samples_q[port, cp_length:]
            assert np.array_equal(symbol.samples_i[port, :cp_length], body_i[-cp_length:])
            assert np.array_equal(symbol.samples_q[port, :cp_length], body_q[-cp_length:])
            assert matches_float(carrier, body_i, body_q, symbol.bins_i[port], symbol.bins_q[port], model.BFLY_WIDTH)


# OUTPUT ORDER
def float_in_place_dif(values, radices):
    """Float DIF with exact twiddles, in place, returning the buffer in position order."""
    n_points = len(values)
    buffer = np.array(values, dtype=complex)
    stride = n_points
    for radix in radices:
        stride //= radix
        for base in range(0, n_points, radix * stride):
            for x in range(stride):
                inputs = [buffer[base + x + q * stride] for q in range(radix)]
                for q in range(radix):
                    total = sum(inputs[l] * np.exp(2j * np.pi * l * q / radix) for l in range(radix))
                    buffer[base + x + q * stride] = total * np.exp(2j * np.pi * q * x / (radix * stride))
    return buffer


@pytest.mark.parametrize("fft_size", [0, 1, 2, 3])
def test_output_order(fft_size):
    carrier = model.Carrier({0x04: 0x10 | fft_size})
    n_points = carrier.n_points
    positions = model.position_table(fft_size)
    assert sorted(positions) == list(range(n_points))

    # Every time sample of a float in-place DIF sits where time_to_position says.
    rng = np.random.default_rng(5)
    values = rng.normal(size=n_points) + 1j * rng.normal(size=n_points)
    buffer = float_in_place_dif(values, carrier.pass_radices())
    reference = np.fft.ifft(values) * n_points
    assert np.allclose(buffer[positions], reference)

    # One subcarrier through the integer transform comes out as its tone, in time order.
    bins_i = np.zeros(n_points, dtype=np.int64)
    bins_q = np.zeros(n_points, dtype=np.int64)
    bins_i[3] = 4096
    values_i, values_q, _, _ = model.ifft(carrier, bins_i, bins_q)
    tone = float_reference(carrier, bins_i, bins_q)
    assert np.abs(values_i[positions] + 1j * values_q[positions] - tone).max() < 4


# PRECODER
def scalar_precode(weights, phase, x0, x1):
    folded = []
    for w_i, w_q in weights:
        folded.append(
            (
                max(-32768, min(32767, (w_i * phase[0] - w_q * phase[1] + (1 << 14)) >> 15)),
                max(-32768, min(32767, (w_i * phase[1] + w_q * phase[0] + (1 << 14)) >> 15)),
            )
        )
    ports = []
    for port in range(2):
        (a_i, a_q), (b_i, b_q) = folded[2 * port], folded[2 * port + 1]
        y_i = a_i * x0[0] - a_q * x0[1] + b_i * x1[0] - b_q * x1[1]
        y_q = a_i * x0[1] + a_q * x0[0] + b_i * x1[1] + b_q * x1[0]
        ports.append(tuple(max(-32768, min(32767, (v + 128) >> 8)) for v in (y_i, y_q)))
    return ports


def test_weight_sources():
    spec = gen_cases.CASES["mixed"]
    registers, desc_beats, re_beats = gen_cases.build_streams(spec)
    carrier = model.Carrier({**registers, 0x08: 0x556})
    result = model.run_streams(carrier, desc_beats, re_beats)
    symbol = result.symbols[0]
    desc = symbol.desc
    prg_weights = model.parse_descriptor_packet(model.split_packets(desc_beats)[0], carrier)[2]
    seen = set()
    for k in range(carrier.subcarriers):
        cls = symbol.classes[k]
        if cls in model.SSB_CLASSES:
            weights = carrier.ssb_weights
        elif cls == model.RE_CSIRS:
            weights = model.IDENTITY_WEIGHTS
        elif cls in model.PDSCH_CLASSES:
            weights = prg_weights[k // 12 // 4]
        else:
            weights = ((0, 0),) * 4
        seen.add(cls)
        expected = scalar_precode(weights, symbol.phase, symbol.layer0[k], symbol.layer1[k])
        b = (k - carrier.subcarriers // 2) % carrier.n_points
        for port in range(2):
            assert (symbol.bins_i[port, b], symbol.bins_q[port, b]) == expected[port], (k, cls)
    assert {model.RE_CSIRS, model.RE_SSS, model.RE_PBCH_DATA, model.RE_PDSCH_DATA, model.RE_NONE} <= seen
    assert desc["csirs_symbol"] and desc["ssb_kind"] == model.SSB_SSS


# STREAMS AND FILES
def test_descriptor_fields():
    value = model.encode_descriptor({"dmrs_cinit": 1, "csirs_cinit": 1, "pbch_dmrs_cinit": 1, "csirs_k0": 1})
    assert value == (1 << 65) | (1 << 128) | (1 << 160) | (1 << 61)
    assert model.decode_descriptor(value)["dmrs_cinit"] == 1
    value = model.encode_descriptor({"ptrs_rb_offset": 2, "pbch_last": 1})
    assert value == (1 << 97) | (1 << 98)
    assert model.decode_descriptor(1 << 96)["ptrs_rb_offset"] == 1


def test_realignment():
    registers, desc_beats, re_beats = gen_cases.build_streams(gen_cases.CASES["scs120_512"])
    carrier = model.Carrier(registers)
    re_packets = model.split_packets(re_beats)
    skipped = [(int(n == len(re_packets[1]) - 1), beat) for n, beat in enumerate(re_packets[1])]
    result = model.run_streams(carrier, desc_beats, skipped)
    assert result.realigned == 1 and len(result.symbols) == 1
    assert result.symbols[0].desc["symbol"] == 1


def test_cp_lengths():
    assert gen_cases.cp_lengths(60, 4096) == (288, 416)
    assert gen_cases.cp_lengths(15, 2048) == (144, 160)
    assert gen_cases.cp_lengths(120, 512) == (36, 68)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files(name):
    if not (CASE_FOLDER / f"{name}_out.hex").exists():
        pytest.fail(f"{name} case files missing, run python3 model/gen_cases.py")
    first_lines = {
        kind: (CASE_FOLDER / f"{name}_{kind}.hex").read_text().splitlines()[0]
        for kind in ("cfg", "desc", "re", "out", "len")
    }
    assert set(first_lines.values()) == {f"// generated by model/gen_cases.py, case {name}"}
    carrier, desc_beats, re_beats = model.read_case(CASE_FOLDER, name)
    result = model.run_streams(carrier, desc_beats, re_beats)
    expected = model.read_hex_lines(CASE_FOLDER / f"{name}_out.hex")
    assert result.output_words() == expected
    counts = model.read_hex_lines(CASE_FOLDER / f"{name}_len.hex")
    assert counts[3] == len(expected) == sum(counts[5:])
    assert counts[4] == len(result.symbols) == len(counts) - 5


# IFFT SCHEDULE
@pytest.mark.parametrize("fft_size", [0, 1, 2, 3])
def test_ifft_schedule(fft_size):
    n_points = 512 << fft_size
    schedule = ifft_schedule.build_schedule(fft_size)
    report = ifft_schedule.check(schedule)
    assert report.latency <= ifft_schedule.LATENCY_TARGET
    passes = len(schedule.passes)
    assert report.total_cycles <= 2 * passes * n_points // 4 + ifft_schedule.CYCLE_MARGIN
    assert report.fill_cycles <= n_points + 8
    assert report.writes == 2 * passes * n_points // 8
    if fft_size == 3:
        assert report.total_cycles <= 12400


def test_ifft_schedule_on_a_case():
    carrier, desc_beats, re_beats = model.read_case(CASE_FOLDER, "scs120_2048")
    symbol = model.run_streams(carrier, desc_beats, re_beats).symbols[0]
    schedule = ifft_schedule.build_schedule(carrier.fft_size)
    report = ifft_schedule.check(schedule, carrier, symbol.bins_i, symbol.bins_q)
    assert report.latency <= ifft_schedule.LATENCY_TARGET


@pytest.mark.parametrize("fft_size", [0, 1, 2, 3])
def test_placement_forms(fft_size):
    schedule = ifft_schedule.build_schedule(fft_size)
    table = ifft_schedule.final_position_map(schedule)
    n_points = 512 << fft_size
    assert len({tuple(row) for row in table}) == n_points
    assert table[:, 1].max() < n_points // 16
    bits = ifft_schedule.log2_points(fft_size)
    for stage in schedule.stages:
        assert ifft_schedule.xor_form(stage, bits, 0) is not None
        assert ifft_schedule.xor_form(stage, bits, 1) is not None



# The RTL's layout package is generated from these schedules and must match them.
def test_layout_package_is_current(tmp_path):
    root = pathlib.Path(__file__).resolve().parent.parent
    sys.path.insert(0, str(root / "scripts"))
    import gen_buffer_layout

    assert gen_buffer_layout.main([str(root / "rtl" / "buffer_layout_pkg.sv"), "--check"]) == 0
    stale = tmp_path / "buffer_layout_pkg.sv"
    stale.write_text((root / "rtl" / "buffer_layout_pkg.sv").read_text().replace("12'h020", "12'h040", 1))
    assert gen_buffer_layout.main([str(stale), "--check"]) == 1

# Each broken schedule must be refused by the check named beside it.
def break_bank(schedule):
    read = schedule.reads[40]
    other = next(r for r in schedule.reads if r.port == read.port and r.bank == read.bank and r.cycle != read.cycle)
    read.cycle = other.cycle


def break_overwrite(schedule):
    write = next(w for w in schedule.writes[8:] if w.cycle % 8 == 9 % 8 and w.port == 0)
    later = next(r for r in schedule.reads if r.cycle > write.cycle + 8 and r.bank == write.bank and r.port == 0)
    write.address = later.address


def break_operands(schedule):
    operands = schedule.issues[20].butterflies[0].operands
    operands[1], operands[2] = operands[2], operands[1]


def break_latency(schedule):
    write = next(w for w in schedule.writes[8:] if w.cycle % 8 == (ifft_schedule.FIRST_ISSUE + 10) % 8)
    write.cycle += 2


def break_timing(schedule):
    write = next(w for w in schedule.writes[8:] if w.cycle % 8 == (ifft_schedule.FIRST_ISSUE + 6) % 8)
    write.cycle -= 2


def break_final_map(schedule):
    placement = schedule.stages[-1].placement
    first, second = sorted(placement)[:2]
    placement[first], placement[second] = placement[second], placement[first]


def break_fill(schedule):
    schedule.fill_start = 1


@pytest.mark.parametrize(
    "mutation, message",
    [
        (break_bank, "bank conflict"),
        (break_overwrite, "before its last read"),
        (break_operands, "wrong inputs"),
        (break_latency, "latency 11 exceeds 9"),
        (break_timing, "takes a result issued"),
        (break_final_map, "not where the final map puts it"),
        (break_fill, "is not whole"),
    ],
)
def test_broken_schedule_is_caught(mutation, message):
    schedule = ifft_schedule.build_schedule(0)
    mutation(schedule)
    with pytest.raises(ifft_schedule.ScheduleError, match=message):
        ifft_schedule.check(schedule)


def test_broken_form_is_caught():
    schedule = ifft_schedule.build_schedule(0)
    stage = schedule.stages[2]
    first, second = sorted(stage.placement)[1:3]
    stage.placement[first], stage.placement[second] = stage.placement[second], stage.placement[first]
    assert ifft_schedule.xor_form(stage, ifft_schedule.log2_points(0), 1) is None


def test_wrong_transform_is_caught():
    carrier = model.Carrier({0x04: 0x10})
    rng = np.random.default_rng(9)
    bins_i = rng.integers(-12000, 12000, (2, carrier.n_points))
    bins_q = rng.integers(-12000, 12000, (2, carrier.n_points))
    values = np.zeros((2, carrier.n_points, 2), dtype=np.int64)
    for port in (0, 1):
        values[port, :, 0], values[port, :, 1], _, _ = model.ifft(carrier, bins_i[port], bins_q[port])
    ifft_schedule.compare_with_model(values, carrier, bins_i, bins_q)
    values[1, 77, 1] += 1
    with pytest.raises(ifft_schedule.ScheduleError, match="port 1: transform differs"):
        ifft_schedule.compare_with_model(values, carrier, bins_i, bins_q)


# A DELIBERATELY WRONG INPUT
def test_wrong_input_is_caught():
    # Bit-reversed order is wrong for 4,096 points, so the float check must fail on it.
    carrier = model.Carrier({0x08: 0x556})
    rng = np.random.default_rng(3)
    bins_i = rng.integers(-2000, 2000, carrier.n_points)
    bins_q = rng.integers(-2000, 2000, carrier.n_points)
    values_i, values_q, _, _ = model.ifft(carrier, bins_i, bins_q)
    bit_reversed = np.array([int(f"{t:012b}"[::-1], 2) for t in range(carrier.n_points)])
    assert matches_float(carrier, values_i[model.position_table(3)], values_q[model.position_table(3)], bins_i, bins_q)
    assert not matches_float(carrier, values_i[bit_reversed], values_q[bit_reversed], bins_i, bins_q)

    # One RE code changed in the stream changes the output, so the case comparison must fail on it.
    name = "scs30_512"
    carrier, desc_beats, re_beats = model.read_case(CASE_FOLDER, name)
    tlast, data = re_beats[5]
    re_beats[5] = (tlast, data ^ 0x0100)
    result = model.run_streams(carrier, desc_beats, re_beats)
    assert result.output_words() != model.read_hex_lines(CASE_FOLDER / f"{name}_out.hex")

#!/usr/bin/env python3

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dunstable_model as model  # noqa: E402

CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SLOT = 5
WEIGHT_RADIUS = 0.7


# CYCLIC PREFIX
# TS 38.211 clause 5.3.1 at N points and 15 * 2^mu kHz: the normal prefix is
# 144 * kappa * 2^-mu Tc and the long one adds 16 * kappa Tc, which is
# 144 N / 2048 and (144 + 16 * 2^mu) N / 2048 samples.
def cp_lengths(spacing_khz, n_points):
    mu = int(math.log2(spacing_khz // 15))
    normal = 144 * n_points // 2048
    return normal, normal + 16 * (1 << mu) * n_points // 2048


# SEQUENCE INITIALIZATION
# TS 38.211 clauses 7.4.1.1.1 (PDSCH DMRS, n_SCID 0), 7.4.1.5.2 (CSI-RS) and
# 7.4.1.4.1 (PBCH DMRS, SSB index 0, L_max 4), with the cell ID as scrambling ID.
def dmrs_cinit(cell_id, symbol):
    return ((1 << 17) * (14 * SLOT + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id) % (1 << 31)


def csirs_cinit(cell_id, symbol):
    return ((1 << 10) * (14 * SLOT + symbol + 1) * (2 * cell_id + 1) + cell_id) % (1 << 31)


def pbch_dmrs_cinit(cell_id):
    ssb_index = 0
    return (1 << 11) * (ssb_index + 1) * (cell_id // 4 + 1) + (1 << 6) * (ssb_index + 1) + cell_id % 4


# CASES
# Symbol 0 of every case but the stop cases has cp_long set, so that each of them plays CP_LONG once.
# A symbol may also set its phase, some PRG weight sets, its number of weight
# beats and some data RE pairs (by data RE index) instead of random values.
STREAM_KEYS = ("phase", "weights", "weight_beats", "codes")
HEAVY_WEIGHTS = ((0x7FFF, 0x7FFF), (-0x8000, 0x7FFF), (0x7FFF, -0x8000), (-0x8000, -0x8000))


def full(rbs, **fields):
    fields.setdefault("pdsch_start_rb", 0)
    fields.setdefault("pdsch_rbs", rbs)
    return fields


CASES = {
    "workload": dict(
        seed=1001, spacing=60, fft_size=3, rbs=264, rate=1, cell_id=501, ssb_start=1200,
        amplitude=0x7F5B, ssb_weights="random",
        symbols=[
            full(264, cp_long=1, ssb_kind=1, ptrs_symbol=1, ptrs_offset=0, ptrs_rb_offset=1, prg_size=0),
            full(264, ssb_kind=2, ptrs_symbol=1, ptrs_offset=0, prg_size=0),
            full(264, ssb_kind=3, dmrs_symbol=1, prg_size=0),
            full(264, ssb_kind=2, pbch_last=1, ptrs_symbol=1, ptrs_offset=0, ptrs_rb_offset=3, prg_size=0,
                 csirs_symbol=1, csirs_start_rb=0, csirs_rbs=264, csirs_k0=4),
        ],
    ),
    "scs15_512": dict(
        seed=1002, spacing=15, fft_size=0, rbs=25, rate=6, cell_id=10, ssb_start=36,
        amplitude=0x6040, ssb_weights="random",
        symbols=[
            full(25, cp_long=1, ssb_kind=1, dmrs_symbol=1, prg_size=1),
            dict(ssb_kind=3, ptrs_symbol=1, ptrs_every4=1, ptrs_offset=7, ptrs_rb_offset=3, prg_size=0,
                 pdsch_start_rb=1, pdsch_rbs=23,
                 csirs_symbol=1, csirs_start_rb=2, csirs_rbs=20, csirs_k0=8),
        ],
    ),
    "scs15_4096": dict(
        seed=1003, spacing=15, fft_size=3, rbs=270, rate=3, cell_id=777, ssb_start=2004, scale=0x595,
        amplitude=0x7F5B, ssb_weights="random",
        symbols=[
            full(270, cp_long=1, ssb_kind=2, pbch_last=1, ptrs_symbol=1, ptrs_offset=11, ptrs_rb_offset=1,
                 prg_size=2),
        ],
    ),
    "scs30_512": dict(
        seed=1004, spacing=30, fft_size=0, rbs=24, rate=5, cell_id=3, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity",
        symbols=[
            dict(cp_long=1, ssb_kind=3, dmrs_symbol=1, prg_size=0, pdsch_start_rb=2, pdsch_rbs=20,
                 csirs_symbol=1, csirs_start_rb=0, csirs_rbs=24, csirs_k0=10),
        ],
    ),
    "scs30_4096": dict(
        seed=1005, spacing=30, fft_size=3, rbs=273, rate=2, cell_id=250, ssb_start=3036, scale=0x15A,
        amplitude=0x7F5B, ssb_weights="random",
        symbols=[
            full(273, cp_long=1, ssb_kind=1, ptrs_symbol=1, ptrs_every4=1, ptrs_offset=5, ptrs_rb_offset=1,
                 prg_size=1),
        ],
    ),
    "scs120_512": dict(
        seed=1006, spacing=120, fft_size=0, rbs=32, rate=3, cell_id=999, ssb_start=144,
        amplitude=0x7F5B, ssb_weights="random",
        symbols=[
            full(32, cp_long=1, ssb_kind=2, dmrs_symbol=1, prg_size=0),
            full(32, ssb_kind=3, ptrs_symbol=1, ptrs_offset=3, ptrs_rb_offset=1, prg_size=2,
                 csirs_symbol=1, csirs_start_rb=4, csirs_rbs=8, csirs_k0=0),
        ],
    ),
    "scs120_2048": dict(
        seed=1007, spacing=120, fft_size=2, rbs=132, rate=1, cell_id=60, ssb_start=600, scale=0x856,
        amplitude=0x7F5B, ssb_weights="random",
        symbols=[
            full(132, cp_long=1, dmrs_symbol=1, prg_size=1,
                 csirs_symbol=1, csirs_start_rb=0, csirs_rbs=132, csirs_k0=6),
            full(132, ssb_kind=1, ptrs_symbol=1, ptrs_offset=9, ptrs_rb_offset=2, prg_size=0),
        ],
    ),
    # Symbol 0 holds CSI-RS, SSB and PDSCH together. The SSB is not aligned to
    # an RB and straddles PRGs, and the CSI-RS also covers RBs without PDSCH,
    # so a wrong weight source shows on both.
    "mixed": dict(
        seed=1008, spacing=60, fft_size=3, rbs=264, rate=1, cell_id=1007, ssb_start=1206,
        amplitude=0x7F5B, ssb_weights="random",
        symbols=[
            dict(cp_long=1, ssb_kind=3, prg_size=1, pdsch_start_rb=8, pdsch_rbs=248,
                 csirs_symbol=1, csirs_start_rb=0, csirs_rbs=264, csirs_k0=2),
            full(264, ssb_kind=2, pbch_last=1, ptrs_symbol=1, ptrs_every4=1, ptrs_offset=6, ptrs_rb_offset=2,
                 prg_size=2),
        ],
    ),
    "short": dict(
        seed=1009, spacing=60, fft_size=3, rbs=264, rate=1, cell_id=0, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity",
        symbols=[full(264, cp_long=1, dmrs_symbol=1, prg_size=0)] + [full(264, prg_size=0) for _ in range(5)],
    ),
    # Every descriptor packet carries one weight beat more than the carrier has
    # PRGs. The model reads only the PRGs of the carrier, so the extra beat
    # changes no output.
    "surplus": dict(
        seed=1010, spacing=120, fft_size=0, rbs=32, rate=3, cell_id=41, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity", surplus_weights=1,
        symbols=[full(32, cp_long=1, dmrs_symbol=1, prg_size=0)] + [full(32, prg_size=0) for _ in range(4)],
    ),
    # Saturation in one stage each. sat_precoder is the register defaults with one
    # wideband PRG whose w00 and w01 are 0x7fff_7fff and one data RE of 0x7f80 on
    # both layers: y0 I is about 65,276 before the clip. sat_precoder_port1 clips
    # port 1's Q low instead. sat_phase folds weights of magnitude 1.4 with a phase
    # of 45 or 135 degrees, so each weight loses one part to the clip, and its codes
    # stay small enough for the precoder. sat_ifft has too little shift in its
    # last two passes.
    "sat_precoder": dict(
        seed=1011, spacing=60, fft_size=3, rbs=264, rate=1, cell_id=0, ssb_start=0, scale=0x56A,
        amplitude=0x7F5B, ssb_weights="identity", saturates="precoder",
        symbols=[
            dict(cp_long=1, prg_size=2, pdsch_start_rb=0, pdsch_rbs=1, phase=(0x7FFF, 0),
                 weights={0: ((0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF), (0x4000, 0), (0, 0))},
                 codes={n: 0x7F807F80 if n == 0 else 0 for n in range(12)}),
        ],
    ),
    "sat_precoder_port1": dict(
        seed=1012, spacing=120, fft_size=0, rbs=32, rate=1, cell_id=0, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity", saturates="precoder",
        symbols=[
            dict(cp_long=1, prg_size=2, pdsch_start_rb=5, pdsch_rbs=1, phase=(0x7FFF, 0),
                 weights={0: ((0x2000, 0), (0, 0x2000), (0x7FFF, 0x7FFF), (0x7FFF, 0x7FFF))},
                 codes={n: 0x80808080 if n == 7 else 0 for n in range(12)}),
        ],
    ),
    "sat_phase": dict(
        seed=1013, spacing=120, fft_size=0, rbs=32, rate=1, cell_id=17, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="random", code_limit=60, saturates="phase",
        symbols=[
            full(32, cp_long=1, prg_size=0, phase=(23170, 23170), weights={3: HEAVY_WEIGHTS}),
            full(32, prg_size=1, phase=(-23170, 23170), weights={5: HEAVY_WEIGHTS}),
        ],
    ),
    "sat_ifft": dict(
        seed=1014, spacing=120, fft_size=0, rbs=32, rate=1, cell_id=17, ssb_start=0, scale=0x015,
        amplitude=0x7F5B, ssb_weights="random", saturates="ifft",
        symbols=[full(32, cp_long=1, dmrs_symbol=1, prg_size=0), full(32, prg_size=0)],
    ),
    # Descriptor packets of the wrong length. short_desc sends no weight beat in
    # symbol 0 and 5 of 8 in its last symbol, whose missing PRGs get zero weights.
    # no_prg has no RBs, so its packets need no weight beat, and symbol 1 carries
    # two surplus beats. long_desc sends 6, 9 and 5 beats beyond P, more than the
    # weight FIFO holds.
    "short_desc": dict(
        seed=1015, spacing=120, fft_size=0, rbs=32, rate=1, cell_id=5, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity",
        symbols=[
            full(32, cp_long=1, ssb_kind=1, dmrs_symbol=1, prg_size=0, weight_beats=0),
            full(32, prg_size=0),
            full(32, prg_size=1, weight_beats=5),
        ],
    ),
    "no_prg": dict(
        seed=1016, spacing=120, fft_size=0, rbs=0, rate=1, cell_id=5, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity",
        symbols=[dict(cp_long=1, prg_size=0), dict(prg_size=1, weight_beats=2), dict(prg_size=0)],
    ),
    "long_desc": dict(
        seed=1017, spacing=120, fft_size=0, rbs=32, rate=1, cell_id=5, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity",
        symbols=[
            full(32, cp_long=1, dmrs_symbol=1, prg_size=0, weight_beats=22),
            full(32, prg_size=1, weight_beats=17),
            full(32, prg_size=2, weight_beats=6),
        ],
    ),
    # A carrier with no RB, so every packet is the phase beat alone (P is 0) and
    # every sample is 0. stop_cp41 is the same stream under CP_LEN 41, for the
    # symbols that play after the bench's second apply.
    "stop": dict(
        seed=1018, spacing=120, fft_size=0, rbs=0, rate=3, cell_id=0, ssb_start=0, scale=0x155,
        cp=(36, 416), amplitude=0x7F5B, ssb_weights="identity",
        symbols=[dict(prg_size=0) for _ in range(7)],
    ),
    "stop_cp41": dict(
        seed=1018, spacing=120, fft_size=0, rbs=0, rate=3, cell_id=0, ssb_start=0, scale=0x155,
        cp=(41, 416), amplitude=0x7F5B, ssb_weights="identity",
        symbols=[dict(prg_size=0) for _ in range(7)],
    ),
    "rate_zero": dict(
        seed=1019, spacing=120, fft_size=0, rbs=32, rate=0, cell_id=9, ssb_start=0,
        amplitude=0x7F5B, ssb_weights="identity",
        symbols=[full(32, cp_long=1, dmrs_symbol=1, prg_size=0), full(32, prg_size=1)],
    ),
}


# RANDOM VALUES
# Python's random module is used because its sequences are fixed across versions.
def random_code(rng, limit=127):
    return model.pack_code(rng.randint(-limit, limit), rng.randint(-limit, limit))


def random_weight(rng):
    radius = WEIGHT_RADIUS * math.sqrt(rng.random())
    angle = 2 * math.pi * rng.random()
    return round(radius * math.cos(angle) * 32768), round(radius * math.sin(angle) * 32768)


def random_phase(rng):
    angle = 2 * math.pi * rng.random()
    return round(32767 * math.cos(angle)), round(32767 * math.sin(angle))


# STREAMS
def descriptor_packet(desc, phase, weights):
    allocation = model.encode_descriptor(desc)
    beats = [allocation & ((1 << 128) - 1), allocation >> 128, model.pack_complex(*phase)]
    for weight_set in weights:
        beat = 0
        for i, weight in enumerate(weight_set):
            beat |= model.pack_complex(*weight) << (32 * i)
        beats.append(beat)
    return [(int(n == len(beats) - 1), beat) for n, beat in enumerate(beats)]


def re_packet(carrier, desc, rng, limit=127, codes=None):
    classes = model.classify(carrier, desc)
    data = [k for k in range(carrier.subcarriers) if classes[k] in model.DATA_CLASSES]

    # PBCH REs and an odd last pair still carry random layer 1 codes, which the block must ignore.
    pairs = [random_code(rng, limit) | (random_code(rng, limit) << 16) for _ in data]
    if len(pairs) % 2:
        pairs.append(random_code(rng, limit) | (random_code(rng, limit) << 16))
    for index, pair in (codes or {}).items():
        pairs[index] = pair
    beats = [desc["slot_tag"] | (desc["symbol"] << 8)]
    beats += [pairs[n] | (pairs[n + 1] << 32) for n in range(0, len(pairs), 2)]
    return [(int(n == len(beats) - 1), beat) for n, beat in enumerate(beats)]


def registers(spec, scale, rng):
    n_points = 512 << spec["fft_size"]
    cp_normal, cp_long = spec.get("cp") or cp_lengths(spec["spacing"], n_points)
    values = {
        0x04: spec["fft_size"] | (spec["rate"] << 4),
        0x05: spec["rbs"],
        0x06: cp_normal,
        0x07: cp_long,
        0x08: scale,
        0x09: spec["amplitude"],
        0x0A: spec["ssb_start"],
        0x0B: spec["cell_id"],
    }
    if spec["ssb_weights"] == "random":
        ssb_weights = [random_weight(rng) for _ in range(4)]
    else:
        ssb_weights = [(0x7FFF, 0), (0, 0), (0, 0), (0x7FFF, 0)]
    for i, (w_i, w_q) in enumerate(ssb_weights):
        values[0x10 + 2 * i] = w_i & 0xFFFF
        values[0x11 + 2 * i] = w_q & 0xFFFF
    return values


def build_streams(spec):
    rng = random.Random(spec["seed"])
    carrier_registers = registers(spec, 0, rng)
    carrier = model.Carrier(carrier_registers)
    desc_beats = []
    re_beats = []
    for number, fields in enumerate(spec["symbols"]):
        desc = {name: value for name, value in fields.items() if name not in STREAM_KEYS}
        desc["slot_tag"] = SLOT
        desc["symbol"] = number
        desc["dmrs_cinit"] = dmrs_cinit(spec["cell_id"], number)
        desc["csirs_cinit"] = csirs_cinit(spec["cell_id"], number)
        desc["pbch_dmrs_cinit"] = pbch_dmrs_cinit(spec["cell_id"])
        desc = model.decode_descriptor(model.encode_descriptor(desc))
        phase = random_phase(rng)
        beats = model.prg_count(spec["rbs"], desc["prg_size"]) + spec.get("surplus_weights", 0)
        weights = [tuple(random_weight(rng) for _ in range(4)) for _ in range(fields.get("weight_beats", beats))]

        # set values of a symbol, for the saturation cases
        if "phase" in fields:
            phase = fields["phase"]
        for prg, weight_set in fields.get("weights", {}).items():
            weights[prg] = weight_set

        desc_beats += descriptor_packet(desc, phase, weights)
        re_beats += re_packet(carrier, desc, rng, spec.get("code_limit", 127), fields.get("codes"))
    return carrier_registers, desc_beats, re_beats


# SCALING
# The total shift is spread over the passes, earlier passes first. The model takes the
# smallest total at which nothing saturates and the output peak stays at or
# below half of full scale. A case with its own SCALE puts a shift of 2 or 0
# in a later pass instead.
def scale_for(total_shift, passes):
    scale = 0
    for p in range(passes):
        shift = total_shift // passes + (1 if p < total_shift % passes else 0)
        scale |= shift << (2 * p)
    return scale


def output_peak(result):
    peak = 0
    for symbol in result.symbols:
        peak = max(peak, int(abs(symbol.samples_i).max()), int(abs(symbol.samples_q).max()))
    return peak


def choose_scale(carrier_registers, desc_beats, re_beats, fixed_scale=None, saturates=None):
    if fixed_scale is not None:
        carrier = model.Carrier({**carrier_registers, 0x08: fixed_scale})
        return fixed_scale, carrier, model.run_streams(carrier, desc_beats, re_beats)
    passes = len(model.Carrier(carrier_registers).pass_radices())
    for total_shift in range(2 * passes + 1):
        scale = scale_for(total_shift, passes)
        carrier = model.Carrier({**carrier_registers, 0x08: scale})
        result = model.run_streams(carrier, desc_beats, re_beats)
        others = sum(count for stage, count in result.saturation_totals().items() if stage != saturates)
        if others == 0 and output_peak(result) <= 16384:
            return scale, carrier, result
    return scale, carrier, result


# FILES
def write_case(name, spec, folder, bfly_width):
    carrier_registers, desc_beats, re_beats = build_streams(spec)
    scale, carrier, _ = choose_scale(carrier_registers, desc_beats, re_beats, spec.get("scale"), spec.get("saturates"))
    header = f"// generated by model/gen_cases.py, case {name}"

    writes = carrier.register_writes()
    model.write_hex(folder / f"{name}_cfg.hex", header, [(a << 16) | d for a, d in writes], 8)
    model.write_hex(folder / f"{name}_desc.hex", header, [(t << 128) | d for t, d in desc_beats], 33)
    model.write_hex(folder / f"{name}_re.hex", header, [(t << 64) | d for t, d in re_beats], 17)

    # The expected output comes from the files just written, so the check covers their formats too.
    carrier, desc_read, re_read = model.read_case(folder, name)
    result = model.run_streams(carrier, desc_read, re_read, bfly_width)
    outputs = result.output_words()
    model.write_hex(folder / f"{name}_out.hex", header, outputs, 16)
    counts = [len(writes), len(desc_beats), len(re_beats), len(outputs), len(result.symbols)]
    counts += [symbol.samples_i.shape[1] for symbol in result.symbols]
    model.write_hex(folder / f"{name}_len.hex", header, counts, 8)

    if len(result.symbols) != len(spec["symbols"]) or result.realigned or result.stream_errors:
        raise RuntimeError(f"case {name}: streams do not decode as generated")
    totals = result.saturation_totals()
    stage = spec.get("saturates")
    if any(count for other, count in totals.items() if other != stage) or (stage and totals[stage] == 0):
        raise RuntimeError(f"case {name}: saturations {totals}, expected in {stage or 'no stage'} alone")
    sizes = sum((folder / f"{name}_{kind}.hex").stat().st_size for kind in ("cfg", "desc", "re", "out", "len"))
    data_res = " ".join(str(symbol.data_res) for symbol in result.symbols)
    print(
        f"{name}: N {carrier.n_points}, N_RB {carrier.carrier_rbs}, SCALE 0x{scale:03x} "
        f"(shifts {carrier.pass_shifts()}), peak {output_peak(result)}, "
        f"saturations {result.saturation_totals()}, D {data_res}, {sizes} bytes"
    )
    return sizes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--folder", default=str(CASE_FOLDER), help="output folder (default tests/cases)")
    parser.add_argument(
        "--bfly-width", type=int, default=model.BFLY_WIDTH, help="butterfly width of the expected output (default: the block's)"
    )
    arguments = parser.parse_args(argv)
    folder = pathlib.Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    total = 0
    for name in arguments.names or CASES:
        total += write_case(name, CASES[name], folder, arguments.bfly_width)
    print(f"total {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

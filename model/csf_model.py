#!/usr/bin/env python3
import random
import struct
import sys
from dataclasses import dataclass
from fractions import Fraction

MASK32 = 0xFFFFFFFF
SATURATION = (1 << 41) - 1
WEIGHT_TOTAL = 9 << 16
TAPS = 16
BANKS = 8

# face: (ma axis, ma sign), (sc axis, sc sign), (tc axis, tc sign)
FACE_TABLE = (
    ((0, 1), (2, -1), (1, -1)),
    ((0, -1), (2, 1), (1, -1)),
    ((1, 1), (0, 1), (2, 1)),
    ((1, -1), (0, 1), (2, -1)),
    ((2, 1), (0, 1), (1, -1)),
    ((2, -1), (0, -1), (1, -1)),
)

SEED = tuple((1 << 19) // (513 + 2 * index) for index in range(256))


@dataclass
class Descriptor:
    depth_a: int = 0
    depth_b: int = 0
    bias: int = 0
    face_log2: int = 0
    enable: bool = False


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def make_request(x, y, z, light, tag):
    return (x & MASK32) | (y & MASK32) << 32 | (z & MASK32) << 64 | (light & 7) << 96 | (tag & 0xFFFF) << 112


def split_fp32(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def pack_fields(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


# request word

def parse_request(req_data):
    components = [(req_data >> (32 * axis)) & MASK32 for axis in range(3)]
    light = (req_data >> 96) & 7
    tag = (req_data >> 112) & 0xFFFF
    return components, light, tag


def is_null(components, descriptor):
    fields = [split_fp32(bits) for bits in components]
    if any(exponent == 255 for _, exponent, _ in fields):
        return True
    if all(exponent == 0 for _, exponent, _ in fields):
        return True
    if not descriptor.enable:
        return True
    return not 4 <= (descriptor.face_log2 & 0xF) <= 11


# face select

def magnitude_key(bits):
    _, exponent, fraction = split_fp32(bits)
    if exponent == 0:
        return 0
    return exponent << 23 | fraction


def select_face(components):
    keys = [magnitude_key(bits) for bits in components]
    if keys[0] >= keys[1] and keys[0] >= keys[2]:
        axis = 0
    elif keys[1] >= keys[2]:
        axis = 1
    else:
        axis = 2
    sign = split_fp32(components[axis])[0]
    return 2 * axis + sign


# reciprocal

def reciprocal(bits):
    _, exponent, fraction = split_fp32(bits)
    if exponent == 0:
        return {"RM": 0, "e": exponent, "zero": True}
    mantissa = (1 << 23) + fraction
    seed = SEED[fraction >> 15]
    product = mantissa * seed
    correction = (1 << 34) - product
    truncated = correction >> 9
    value = (seed * truncated) >> 10
    return {"RM": value, "e": exponent, "zero": False, "seed": seed, "P": product, "Q": correction, "Qt": truncated}


# face coordinates

def face_coordinate(component_bits, table_sign, major_bits, major_inverse, log2):
    sign, exponent, fraction = split_fp32(component_bits)
    _, major_exponent, _ = split_fp32(major_bits)
    product = ((1 << 23) + fraction) * major_inverse
    shift = 40 + major_exponent - exponent - log2
    if exponent == 0 or shift >= 48:
        magnitude = 0
    else:
        magnitude = product >> shift
    negative = sign ^ (table_sign < 0)
    signed = -magnitude if negative else magnitude
    return signed + (1 << (log2 + 7)) - 128


# reference depth

def saturate(magnitude):
    return SATURATION if magnitude >= (1 << 41) else magnitude


def depth_a_term(bits):
    sign, exponent, fraction = split_fp32(bits)
    if exponent == 0:
        return 0
    if exponent == 255:
        magnitude = SATURATION
    else:
        mantissa = (1 << 23) + fraction
        shift = exponent - 118
        if shift >= 0:
            magnitude = saturate(mantissa << shift)
        elif -shift >= 24:
            magnitude = 0
        else:
            magnitude = mantissa >> -shift
    return -magnitude if sign else magnitude


def depth_b_term(bits, inverse):
    sign, exponent, fraction = split_fp32(bits)
    if exponent == 0:
        return 0
    if exponent == 255 or inverse["zero"]:
        magnitude = SATURATION
    else:
        product = ((1 << 23) + fraction) * inverse["RM"]
        shift = exponent - inverse["e"] - 15
        if shift >= 0:
            magnitude = saturate(product << shift)
        elif -shift >= 48:
            magnitude = 0
        else:
            magnitude = saturate(product >> -shift)
    return -magnitude if sign else magnitude


def unorm16(depth):
    clamped = min(max(depth, 0), 1 << 32)
    return (clamped * 65535 + (1 << 31)) >> 32


def reference_depths(descriptor, inverses):
    term_a = depth_a_term(descriptor.depth_a & MASK32)
    bias = descriptor.bias & 0xFFFF
    terms_b = []
    sums = []
    depths = []
    refs = []
    for axis in range(3):
        term_b = depth_b_term(descriptor.depth_b & MASK32, inverses[axis])
        total = term_a + term_b
        depth = unorm16(total)
        terms_b.append(term_b)
        sums.append(total)
        depths.append(depth)
        refs.append(max(depth - bias, 0))
    return {"TA": term_a, "TB": terms_b, "D": sums, "d16": depths, "refs": refs}


# footprint

def footprint(u8, v8):
    fu = u8 >> 8
    fv = v8 >> 8
    fx = u8 & 0xFF
    fy = v8 & 0xFF
    column_weights = (256 - fx, 256, 256, fx)
    row_weights = (256 - fy, 256, 256, fy)
    taps = []
    for t in range(TAPS):
        column = t & 3
        row = t >> 2
        taps.append({
            "t": t,
            "i": fu - 1 + column,
            "j": fv - 1 + row,
            "weight": column_weights[column] * row_weights[row],
        })
    return taps, fx, fy


# edge remap

def texel_point(face, i, j, size):
    (ma_axis, ma_sign), (sc_axis, sc_sign), (tc_axis, tc_sign) = FACE_TABLE[face]
    point = [0, 0, 0]
    point[ma_axis] = ma_sign * size
    point[sc_axis] = sc_sign * (2 * i + 1 - size)
    point[tc_axis] = tc_sign * (2 * j + 1 - size)
    return point


def point_to_texel(face, point, size):
    _, (sc_axis, sc_sign), (tc_axis, tc_sign) = FACE_TABLE[face]
    i = (sc_sign * point[sc_axis] + size - 1) // 2
    j = (tc_sign * point[tc_axis] + size - 1) // 2
    return min(max(i, 0), size - 1), min(max(j, 0), size - 1)


def remap_tap(face, i, j, size):
    if 0 <= i < size and 0 <= j < size:
        return face, i, j, 0
    (ma_axis, ma_sign), (sc_axis, _), (tc_axis, _) = FACE_TABLE[face]
    point = texel_point(face, i, j, size)
    over_u = abs(point[sc_axis]) - size
    over_v = abs(point[tc_axis]) - size
    if over_u > 0 and (over_v <= 0 or over_u >= over_v):
        axis = sc_axis
        overshoot = over_u
        pass_id = 1
    else:
        axis = tc_axis
        overshoot = over_v
        pass_id = 2
    sign = 1 if point[axis] > 0 else -1
    moved = list(point)
    moved[axis] = sign * size
    moved[ma_axis] = ma_sign * (size - overshoot)
    new_face = 2 * axis + (1 if sign < 0 else 0)
    x, y = point_to_texel(new_face, moved, size)
    return new_face, x, y, pass_id


# window, banks, keys and selects

def make_key(light, face, tile_y, tile_x):
    return (light & 7) << 17 | (face & 7) << 14 | (tile_y & 0x7F) << 7 | (tile_x & 0x7F)


def bank_plan(x0, y0):
    word0 = x0 >> 2
    rows = []
    words = []
    enables = 0
    key_index = []
    address_low = []
    for bank in range(BANKS):
        row = y0 + (((bank >> 1) - (y0 & 3)) & 3)
        word = word0 if (word0 & 1) == (bank & 1) else word0 + 1
        if (word0 & 1) == (bank & 1) or (x0 & 3) != 0:
            enables |= 1 << bank
        tile_row_offset = int((row >> 4) != (y0 >> 4))
        tile_column_offset = int((word >> 2) != (x0 >> 4))
        rows.append(row)
        words.append(word)
        key_index.append(tile_row_offset << 1 | tile_column_offset)
        address_low.append(((row >> 2) & 3) << 1 | ((word >> 1) & 1))
    return rows, words, enables, key_index, address_low


def crossbar_select(x, y):
    return (y & 3) << 3 | (x & 7)


def build_pass(light, face, ref, members, taps, size, pass_id):
    x0 = min(min(taps[t]["x"] for t in members), size - 4)
    y0 = min(min(taps[t]["y"] for t in members), size - 4)
    rows, words, enables, key_index, address_low = bank_plan(x0, y0)
    keys = []
    for k in range(4):
        keys.append(make_key(light, face, (y0 >> 4) + (k >> 1), (x0 >> 4) + (k & 1)))
    key_used = 0
    for bank in range(BANKS):
        if enables >> bank & 1:
            key_used |= 1 << key_index[bank]
    selects = [0] * TAPS
    mask = 0
    for t in members:
        selects[t] = crossbar_select(taps[t]["x"], taps[t]["y"])
        mask |= 1 << t
    return {
        "id": pass_id,
        "face": face,
        "ref": ref,
        "x0": x0,
        "y0": y0,
        "bank_row": rows,
        "bank_word": words,
        "bank_en": enables,
        "bank_key": key_index,
        "bank_alow": address_low,
        "keys": keys,
        "key_used": key_used,
        "sel": selects,
        "mask": mask,
        "null": False,
    }


def null_pass(face):
    return {
        "id": 0,
        "face": face,
        "ref": 0,
        "x0": 0,
        "y0": 0,
        "bank_row": [0] * BANKS,
        "bank_word": [0] * BANKS,
        "bank_en": 0,
        "bank_key": [0] * BANKS,
        "bank_alow": [0] * BANKS,
        "keys": [0] * 4,
        "key_used": 0,
        "sel": [0] * TAPS,
        "mask": (1 << TAPS) - 1,
        "null": True,
    }


# compare and reduction

def final_factor(total):
    return (65535 * total + WEIGHT_TOTAL // 2) // WEIGHT_TOTAL


def texel(light, face, x, y, gen):
    h = ((light << 27) | (face << 24) | (gen << 16)) ^ (x * 0x9E37) ^ ((y * 0x79B9) << 8)
    h &= MASK32
    h = ((h ^ (h >> 13)) * 0x5BD1E995) & MASK32
    h ^= h >> 15
    return h & 0xFFFF


def make_texel_fn(gens):
    generations = list(gens)

    def texel_fn(light, face, x, y):
        return texel(light, face, x, y, generations[light] & 0xFF)

    return texel_fn


# lookup

def lookup(req_data, descs, texel_fn):
    components, light, tag = parse_request(req_data)
    descriptor = descs[light]
    null = is_null(components, descriptor)
    face = select_face(components)
    inverses = [reciprocal(bits) for bits in components]
    depth = reference_depths(descriptor, inverses)
    (ma_axis, _), (sc_axis, sc_sign), (tc_axis, tc_sign) = FACE_TABLE[face]
    pass_refs = [depth["refs"][ma_axis], depth["refs"][sc_axis], depth["refs"][tc_axis]]
    log2 = descriptor.face_log2 & 0xF

    result = {
        "tag": tag,
        "light": light,
        "null": null,
        "face": face,
        "log2": log2,
        "RM": [inverse["RM"] for inverse in inverses],
        "e": [inverse["e"] for inverse in inverses],
        "zero": [inverse["zero"] for inverse in inverses],
        "TA": depth["TA"],
        "TB": depth["TB"],
        "D": depth["D"],
        "d16": depth["d16"],
        "refs": depth["refs"],
        "pass_refs": pass_refs,
    }

    u8 = 0
    v8 = 0
    if not null:
        major_bits = components[ma_axis]
        major_inverse = inverses[ma_axis]["RM"]
        u8 = face_coordinate(components[sc_axis], sc_sign, major_bits, major_inverse, log2)
        v8 = face_coordinate(components[tc_axis], tc_sign, major_bits, major_inverse, log2)
    taps, fx, fy = footprint(u8, v8)
    result.update({"u8": u8, "v8": v8, "fx": fx, "fy": fy})

    if null:
        for tap in taps:
            tap.update({"pass": 0, "face": face, "x": 0, "y": 0, "texel": None, "lit": True})
        passes = [null_pass(face)]
    else:
        size = 1 << log2
        for tap in taps:
            new_face, x, y, pass_id = remap_tap(face, tap["i"], tap["j"], size)
            tap.update({"pass": pass_id, "face": new_face, "x": x, "y": y})
        passes = []
        for pass_id in range(3):
            members = [tap["t"] for tap in taps if tap["pass"] == pass_id]
            if members:
                pass_face = taps[members[0]]["face"]
                passes.append(build_pass(light, pass_face, pass_refs[pass_id], members, taps, size, pass_id))
        for tap in taps:
            tap["texel"] = texel_fn(light, tap["face"], tap["x"], tap["y"])
            tap["lit"] = pass_refs[tap["pass"]] <= tap["texel"]
    result["taps"] = taps
    result["passes"] = passes

    total = sum(tap["weight"] for tap in taps if tap["lit"])
    result["S"] = total
    result["factor"] = final_factor(total)
    result["res_data"] = tag << 16 | result["factor"]
    return result


def tile_keys(result):
    keys = []
    for one_pass in result["passes"]:
        for k in range(4):
            if one_pass["key_used"] >> k & 1:
                keys.append(one_pass["keys"][k])
    return keys


# tile memory layout

def fill_beats(light, face, tile_y, tile_x, texel_fn):
    beats = []
    for beat in range(16):
        data = 0
        for row in range(4):
            for lane in range(4):
                x = tile_x * 16 + 4 * (beat & 3) + lane
                y = tile_y * 16 + 4 * (beat >> 2) + row
                data |= texel_fn(light, face, x, y) << (64 * row + 16 * lane)
        beats.append(data)
    return beats


def fill_writes(slot, beat, data):
    writes = []
    for row in range(4):
        bank = row << 1 | (beat & 1)
        address = slot << 3 | ((beat >> 2) & 3) << 1 | ((beat >> 1) & 1)
        writes.append((bank, address, (data >> (64 * row)) & ((1 << 64) - 1)))
    return writes


# command line

def format_trace(result, descs, req_data):
    lines = []
    components, _, _ = parse_request(req_data)
    lines.append(f"request   {req_data:032x}")
    for axis, name in enumerate("xyz"):
        sign, exponent, fraction = split_fp32(components[axis])
        lines.append(f"  {name}  {components[axis]:08x}  s={sign} e={exponent} f={fraction:06x}")
    descriptor = descs[result["light"]]
    lines.append(f"light     {result['light']}  A={descriptor.depth_a:08x} B={descriptor.depth_b:08x} "
                 f"bias={descriptor.bias:04x} log2={descriptor.face_log2} enable={int(descriptor.enable)}")
    lines.append(f"tag       {result['tag']:04x}")
    lines.append(f"null      {int(result['null'])}")
    lines.append(f"face      {result['face']}")
    for axis in range(3):
        lines.append(f"RM[{axis}]     {result['RM'][axis]:06x}  e={result['e'][axis]} zero={int(result['zero'][axis])}")
    lines.append(f"TA        {result['TA']}")
    for axis in range(3):
        lines.append(f"axis {axis}    TB={result['TB'][axis]} D={result['D'][axis]} "
                     f"d16={result['d16'][axis]:04x} ref={result['refs'][axis]:04x}")
    lines.append(f"pass refs {[f'{ref:04x}' for ref in result['pass_refs']]}")
    lines.append(f"u8 v8     {result['u8']} {result['v8']}  fx={result['fx']} fy={result['fy']}")
    for tap in result["taps"]:
        texel_text = "-" if tap["texel"] is None else f"{tap['texel']:04x}"
        lines.append(f"tap {tap['t']:2d}    home=({tap['i']},{tap['j']}) w={tap['weight']} pass={tap['pass']} "
                     f"face={tap['face']} at=({tap['x']},{tap['y']}) texel={texel_text} lit={int(tap['lit'])}")
    for index, one_pass in enumerate(result["passes"]):
        lines.append(f"pass {index}    face={one_pass['face']} ref={one_pass['ref']:04x} "
                     f"x0={one_pass['x0']} y0={one_pass['y0']} mask={one_pass['mask']:04x}")
        lines.append(f"  bank_en={one_pass['bank_en']:02x} bank_key={one_pass['bank_key']} "
                     f"bank_alow={one_pass['bank_alow']}")
        lines.append(f"  keys={[f'{key:05x}' for key in one_pass['keys']]} key_used={one_pass['key_used']:x}")
        lines.append(f"  sel={one_pass['sel']}")
        lines.append(f"  packed p_key={pack_fields(one_pass['keys'], 20):020x} p_bank_key={pack_fields(one_pass['bank_key'], 2):04x} "
                     f"p_bank_alow={pack_fields(one_pass['bank_alow'], 3):06x} p_sel={pack_fields(one_pass['sel'], 5):020x}")
    lines.append(f"tile keys {[f'{key:05x}' for key in tile_keys(result)]}")
    lines.append(f"S         {result['S']}")
    lines.append(f"factor    {result['factor']:04x}")
    lines.append(f"res_data  {result['res_data']:08x}")
    return "\n".join(lines)


def parse_descriptor(text):
    fields = text.split(":")
    if len(fields) != 5:
        raise ValueError(f"descriptor {text!r} is not A:B:BIAS:LOG2:ENABLE")
    return Descriptor(int(fields[0], 16), int(fields[1], 16), int(fields[2], 16), int(fields[3]), fields[4] not in ("0", ""))


def trace_command(arguments):
    gens = [0] * 8
    positional = []
    index = 0
    while index < len(arguments):
        if arguments[index] == "--gens":
            gens = [int(value, 0) for value in arguments[index + 1].split(",")]
            index += 2
        else:
            positional.append(arguments[index])
            index += 1
    if not positional or len(positional) > 9 or len(gens) != 8:
        print("usage: csf_model.py trace REQ_HEX [A:B:BIAS:LOG2:ENABLE ...] [--gens g0,...,g7]", file=sys.stderr)
        return 2
    req_data = int(positional[0], 16)
    if req_data >> 128:
        print("request word is wider than 128 bits", file=sys.stderr)
        return 2
    descs = [parse_descriptor(text) for text in positional[1:]]
    descs += [Descriptor() for _ in range(8 - len(descs))]
    result = lookup(req_data, descs, make_texel_fn(gens))
    print(format_trace(result, descs, req_data))
    return 0


# self test

RECIPROCAL_BOUND = Fraction(1, 110000)


def coordinate_bound(log2):
    return 1 + RECIPROCAL_BOUND * (1 << (log2 + 7))


def exact_value(bits):
    sign, exponent, fraction = split_fp32(bits)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) + fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def round_half_up(value):
    return (value + Fraction(1, 2)).__floor__()


class Checker:
    def __init__(self):
        self.failures = []
        self.failed = 0
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failed += 1
            if len(self.failures) < 50:
                self.failures.append(message)


def check_reciprocal(checker, fraction):
    inverse = reciprocal(127 << 23 | fraction)
    mantissa = (1 << 23) + fraction
    checker.expect(512 <= inverse["seed"] <= 1022, f"seed width at f={fraction:06x}")
    checker.expect(inverse["P"] < 1 << 34, f"P width at f={fraction:06x}")
    checker.expect(0 < inverse["Q"] < 1 << 35, f"Q width at f={fraction:06x}")
    checker.expect(inverse["Qt"] < 1 << 26, f"Qt width at f={fraction:06x}")
    checker.expect(1 << 23 <= inverse["RM"] < 1 << 24, f"RM width at f={fraction:06x}")
    error = 1 - Fraction(inverse["RM"] * mantissa, 1 << 47)
    checker.expect(0 <= error < RECIPROCAL_BOUND, f"reciprocal error {float(error):.3g} at f={fraction:06x}")


def random_component(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.02:
        return sign
    if choice < 0.03:
        return sign | rng.getrandbits(23)
    if choice < 0.035:
        return sign | 255 << 23
    if choice < 0.04:
        return sign | 255 << 23 | (rng.getrandbits(23) or 1)
    if choice < 0.05:
        return sign | rng.choice((1, 254)) << 23 | rng.getrandbits(23)
    return sign | rng.randint(112, 140) << 23 | rng.getrandbits(23)


def shrink(bits, rng, span):
    magnitude = bits & 0x7FFFFFFF
    magnitude = max(magnitude - rng.randint(0, span), 0)
    return (bits & 0x80000000) | magnitude


def random_direction(rng):
    mode = rng.random()
    if mode < 0.35:
        return [random_component(rng) for _ in range(3)]
    major = rng.randint(100, 150) << 23 | rng.getrandbits(23)
    axes = [0, 1, 2]
    rng.shuffle(axes)
    signs = [rng.getrandbits(1) << 31 for _ in range(3)]
    components = [0, 0, 0]
    components[axes[0]] = major
    if mode < 0.6:
        span = rng.choice((0, 4, 1 << 16, 1 << 20, 3 << 21))
        components[axes[1]] = shrink(major, rng, span)
        components[axes[2]] = shrink(major, rng, 1 << 23)
    elif mode < 0.85:
        for axis in axes[1:]:
            span = rng.choice((0, 0, 2, 1 << 18, 1 << 20, 3 << 21))
            components[axis] = shrink(major, rng, span)
    elif mode < 0.95:
        components[axes[1]] = shrink(major, rng, 3 << 22)
        components[axes[2]] = rng.choice((0, 1, shrink(major, rng, 1 << 23)))
    else:
        components[axes[1]] = rng.choice((0, 0x80000000, rng.getrandbits(23)))
        components[axes[2]] = rng.choice((0, 0x80000000, rng.getrandbits(23)))
    return [bits ^ sign for bits, sign in zip(components, signs)]


def random_depth(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.05:
        return sign
    if choice < 0.08:
        return sign | 255 << 23 | rng.choice((0, rng.getrandbits(23)))
    if choice < 0.12:
        return sign | rng.choice((1, 254, 160, 90)) << 23 | rng.getrandbits(23)
    return sign | rng.randint(110, 132) << 23 | rng.getrandbits(23)


def random_descriptor(rng):
    log2 = rng.randint(4, 11) if rng.random() < 0.93 else rng.choice((0, 1, 2, 3, 12, 13, 14, 15))
    bias = rng.choice((0, 0xFFFF, rng.getrandbits(16), rng.getrandbits(8)))
    return Descriptor(random_depth(rng), random_depth(rng), bias, log2, rng.random() < 0.97)


def read_pass(one_pass, slots, light, texel_fn, size):
    memory = {}
    for k in range(4):
        if not one_pass["key_used"] >> k & 1:
            continue
        key = one_pass["keys"][k]
        slot = slots[key]
        face = (key >> 14) & 7
        tile_y = (key >> 7) & 0x7F
        tile_x = key & 0x7F
        if tile_x * 16 >= size or tile_y * 16 >= size:
            continue
        for beat, data in enumerate(fill_beats(light, face, tile_y, tile_x, texel_fn)):
            for bank, address, word in fill_writes(slot, beat, data):
                memory[bank, address] = word
    read_data = 0
    for bank in range(BANKS):
        if one_pass["bank_en"] >> bank & 1:
            slot = slots[one_pass["keys"][one_pass["bank_key"][bank]]]
            read_data |= memory[bank, slot << 3 | one_pass["bank_alow"][bank]] << (64 * bank)
    return read_data


def check_lookup(checker, req_data, descs, gens):
    texel_fn = make_texel_fn(gens)
    result = lookup(req_data, descs, texel_fn)
    components, light, tag = parse_request(req_data)
    descriptor = descs[light]
    label = f"req={req_data:032x} desc={descriptor}"
    expect = checker.expect

    expect(sum(tap["weight"] for tap in result["taps"]) == WEIGHT_TOTAL, f"weight sum {label}")
    expect(0 <= result["S"] <= WEIGHT_TOTAL, f"S range {label}")
    expect(0 <= result["factor"] <= 0xFFFF, f"factor range {label}")
    expect(result["factor"] == round_half_up(Fraction(65535 * result["S"], WEIGHT_TOTAL)), f"factor rounding {label}")
    expect(result["res_data"] == tag << 16 | result["factor"], f"res_data {label}")

    for axis in range(3):
        clamped = min(max(result["D"][axis], 0), 1 << 32)
        exact = round_half_up(Fraction(clamped, 1 << 32) * 65535)
        expect(result["d16"][axis] == exact, f"unorm16 rounding axis {axis} {label}")
        expect(-(1 << 42) <= result["D"][axis] < 1 << 42, f"D width axis {axis} {label}")
        expected_ref = max(exact - (descriptor.bias & 0xFFFF), 0)
        expect(result["refs"][axis] == expected_ref, f"ref axis {axis} {label}")

    fields = [split_fp32(bits) for bits in components]
    magnitudes = [abs(exact_value(bits)) for bits in components]
    special = any(exponent == 255 for _, exponent, _ in fields)
    if not special:
        largest = max(magnitudes)
        major_axis = [axis for axis in range(3) if magnitudes[axis] == largest][0]
        expect(result["face"] // 2 == major_axis, f"face axis {label}")
        if largest != 0:
            expect(result["face"] & 1 == fields[major_axis][0], f"face sign {label}")

    log2 = descriptor.face_log2 & 0xF
    expected_null = special or max(magnitudes) == 0 or not descriptor.enable or not 4 <= log2 <= 11
    expect(result["null"] == expected_null, f"null rule {label}")
    if result["null"]:
        one_pass = result["passes"][0]
        expect(len(result["passes"]) == 1, f"null pass count {label}")
        expect(one_pass["mask"] == 0xFFFF and one_pass["bank_en"] == 0 and one_pass["key_used"] == 0, f"null pass {label}")
        expect(result["factor"] == 0xFFFF, f"null factor {label}")
        expect(tile_keys(result) == [], f"null keys {label}")
        return result

    size = 1 << log2
    face = result["face"]
    (ma_axis, ma_sign), (sc_axis, sc_sign), (tc_axis, tc_sign) = FACE_TABLE[face]
    for axis, value in ((sc_axis, result["u8"]), (tc_axis, result["v8"])):
        table_sign = sc_sign if axis == sc_axis else tc_sign
        ratio = table_sign * exact_value(components[axis]) / magnitudes[ma_axis]
        exact = ((ratio + 1) / 2 * size - Fraction(1, 2)) * 256
        expect(abs(value - exact) < coordinate_bound(log2), f"coordinate error {float(value - exact):.3g} {label}")
        expect(-(1 << 20) <= value < 1 << 20, f"coordinate width {label}")
        expect(-128 < value < 256 * size - 128, f"coordinate off the face {label}")
    for axis in range(3):
        if not result["zero"][axis]:
            mantissa = (1 << 23) + split_fp32(components[axis])[2]
            error = 1 - Fraction(result["RM"][axis] * mantissa, 1 << 47)
            expect(0 <= error < RECIPROCAL_BOUND, f"reciprocal error {label}")

    for tap in result["taps"]:
        i = tap["i"]
        j = tap["j"]
        x = tap["x"]
        y = tap["y"]
        expect(0 <= x < size and 0 <= y < size, f"tap {tap['t']} out of range {label}")
        home = [0, 0, 0]
        home[ma_axis] = ma_sign * size
        home[sc_axis] = sc_sign * (2 * i + 1 - size)
        home[tc_axis] = tc_sign * (2 * j + 1 - size)
        if 0 <= i < size and 0 <= j < size:
            expect(tap["pass"] == 0 and tap["face"] == face and (x, y) == (i, j), f"tap {tap['t']} moved {label}")
            continue
        over_u = abs(home[sc_axis]) - size
        over_v = abs(home[tc_axis]) - size
        axis = sc_axis if over_u >= over_v else tc_axis
        overshoot = max(over_u, over_v)
        third = 3 - axis - ma_axis
        expect(tap["pass"] == (1 if axis == sc_axis else 2), f"tap {tap['t']} pass id {label}")
        expect(tap["face"] == 2 * axis + (home[axis] < 0), f"tap {tap['t']} face {label}")
        (new_ma, new_ma_sign), (new_sc, new_sc_sign), (new_tc, new_tc_sign) = FACE_TABLE[tap["face"]]
        point = [0, 0, 0]
        point[new_ma] = new_ma_sign * size
        point[new_sc] = new_sc_sign * (2 * x + 1 - size)
        point[new_tc] = new_tc_sign * (2 * y + 1 - size)
        expect(point[ma_axis] == ma_sign * (size - overshoot), f"tap {tap['t']} depth from edge {label}")
        expect(point[third] == min(max(home[third], 1 - size), size - 1), f"tap {tap['t']} along edge {label}")

    pass_ids = [one_pass["id"] for one_pass in result["passes"]]
    expect(pass_ids == sorted(set(tap["pass"] for tap in result["taps"])), f"pass order {label}")
    if all(0 <= tap["i"] < size and 0 <= tap["j"] < size for tap in result["taps"]):
        expect(pass_ids == [0], f"interior pass count {label}")
    slots = {key: slot for slot, key in enumerate(tile_keys(result))}
    expect(len(slots) == len(tile_keys(result)), f"duplicate tile keys {label}")
    refs = result["refs"]

    for one_pass in result["passes"]:
        members = [tap for tap in result["taps"] if tap["pass"] == one_pass["id"]]
        pass_face = one_pass["face"]
        expect(all(tap["face"] == pass_face for tap in members), f"pass {one_pass['id']} faces {label}")
        expect(one_pass["ref"] == refs[FACE_TABLE[pass_face][0][0]], f"pass {one_pass['id']} ref {label}")
        expect(one_pass["ref"] == refs[(ma_axis, sc_axis, tc_axis)[one_pass["id"]]], f"pass {one_pass['id']} ref axis {label}")
        expect(one_pass["mask"] == sum(1 << tap["t"] for tap in members), f"pass {one_pass['id']} mask {label}")
        x0 = one_pass["x0"]
        y0 = one_pass["y0"]
        expect(0 <= x0 <= size - 4 and 0 <= y0 <= size - 4, f"window origin {label}")
        needed_words = {(x0 + column) >> 2 for column in range(4)}
        expected_enables = 0
        for bank in range(BANKS):
            if one_pass["bank_word"][bank] in needed_words:
                expected_enables |= 1 << bank
        expect(one_pass["bank_en"] == expected_enables, f"bank enables {label}")
        expect(bin(one_pass["bank_en"]).count("1") <= BANKS, f"bank count {label}")
        expect(bin(one_pass["key_used"]).count("1") <= 4, f"key count {label}")

        read_data = read_pass(one_pass, slots, light, texel_fn, size)
        for tap in members:
            x = tap["x"]
            y = tap["y"]
            expect(x0 <= x <= x0 + 3 and y0 <= y <= y0 + 3, f"window misses tap {tap['t']} {label}")
            bank = (y & 3) << 1 | (x >> 2) & 1
            expect(one_pass["bank_en"] >> bank & 1, f"tap {tap['t']} bank disabled {label}")
            expect(one_pass["bank_row"][bank] == y and one_pass["bank_word"][bank] == x >> 2, f"tap {tap['t']} bank word {label}")
            key = one_pass["keys"][one_pass["bank_key"][bank]]
            expect(key == make_key(light, pass_face, y >> 4, x >> 4), f"tap {tap['t']} key {label}")
            expect(one_pass["key_used"] >> one_pass["bank_key"][bank] & 1, f"tap {tap['t']} key unused {label}")
            select = one_pass["sel"][tap["t"]]
            value = (read_data >> (64 * (select >> 2) + 16 * (select & 3))) & 0xFFFF
            expect(value == texel_fn(light, pass_face, x, y) == tap["texel"], f"tap {tap['t']} texel read {label}")

    total = 0
    for tap in result["taps"]:
        ref = refs[(ma_axis, sc_axis, tc_axis)[tap["pass"]]]
        if ref <= texel_fn(light, tap["face"], tap["x"], tap["y"]):
            total += tap["weight"]
    expect(total == result["S"], f"S sum {label}")
    return result


def directed_checks(checker):
    one = fp32_bits(1.0)
    half = fp32_bits(0.5)
    descs = [Descriptor(half, 0, 0, 4, True)] + [Descriptor() for _ in range(7)]
    texel_fn = make_texel_fn([0] * 8)

    result = lookup(make_request(one, 0, 0, 0, 0x1234), descs, texel_fn)
    checker.expect(result["face"] == 0 and result["u8"] == 1920 and result["v8"] == 1920, "directed +X centre")
    checker.expect(result["fx"] == 128 and result["refs"] == [32768] * 3, "directed fraction and depth")
    checker.expect(result["res_data"] >> 16 == 0x1234 and len(result["passes"]) == 1, "directed tag and passes")

    result = lookup(make_request(one | 1 << 31, one, 0, 0, 0), descs, texel_fn)
    checker.expect(result["face"] == 1, "directed x over y tie")
    result = lookup(make_request(0, one, one | 1 << 31, 0, 0), descs, texel_fn)
    checker.expect(result["face"] == 2, "directed y over z tie")

    result = lookup(make_request(one, one, one, 0, 0), descs, texel_fn)
    checker.expect(result["face"] == 0 and [p["id"] for p in result["passes"]] == [0, 1, 2], "directed corner passes")
    corner = [tap for tap in result["taps"] if tap["t"] == 0][0]
    checker.expect(corner["pass"] == 1 and corner["face"] == 4, "directed corner tie goes to u")
    checker.expect((corner["x"], corner["y"]) == (14, 0), "directed corner tap position")

    result = lookup(make_request(one, 0, 0, 1, 0xBEEF), descs, texel_fn)
    checker.expect(result["null"] and result["res_data"] == 0xBEEFFFFF, "directed disabled light")
    checker.expect(final_factor(WEIGHT_TOTAL // 2) == 32768 and final_factor(1) == 0, "directed factor rounding")
    checker.expect(texel(0, 0, 0, 0, 0) == 0 and texel(1, 2, 3, 4, 5) == texel(1, 2, 3, 4, 5), "directed texel")


def selftest(count=20000, seed=1):
    rng = random.Random(seed)
    checker = Checker()
    directed_checks(checker)

    for index in range(256):
        for fraction in (index << 15, index << 15 | 0x7FFF, index << 15 | rng.getrandbits(15)):
            check_reciprocal(checker, fraction)

    passes_seen = [0, 0, 0, 0]
    nulls = 0
    for _ in range(count):
        components = random_direction(rng)
        light = rng.getrandbits(3)
        descs = [random_descriptor(rng) for _ in range(8)]
        gens = [rng.getrandbits(8) for _ in range(8)]
        req_data = make_request(*components, light, rng.getrandbits(16))
        req_data |= rng.getrandbits(13) << 99
        result = check_lookup(checker, req_data, descs, gens)
        if result["null"]:
            nulls += 1
        else:
            passes_seen[len(result["passes"])] += 1

    print(f"lookups {count}: null {nulls}, one pass {passes_seen[1]}, two {passes_seen[2]}, three {passes_seen[3]}")
    print(f"checks {checker.count}, failures {checker.failed}")
    for message in checker.failures:
        print(f"FAIL {message}")
    if checker.failed or min(passes_seen[1:]) == 0 or nulls == 0:
        print("SELFTEST FAIL")
        return 1
    print("SELFTEST PASS")
    return 0


def accuracy(samples=20000, seed=2):
    worst_low = 0
    worst_high = -(1 << 47)
    for fraction in range(1 << 23):
        mantissa = (1 << 23) + fraction
        seed_value = SEED[fraction >> 15]
        value = (seed_value * (((1 << 34) - mantissa * seed_value) >> 9)) >> 10
        error = value * mantissa - (1 << 47)
        worst_low = min(worst_low, error)
        worst_high = max(worst_high, error)
    print(f"reciprocal relative error over all mantissas: {worst_low / 2 ** 47:.4g} .. {worst_high / 2 ** 47:.4g}")

    rng = random.Random(seed)
    worst = {log2: (Fraction(0), Fraction(0)) for log2 in range(4, 12)}
    for _ in range(samples):
        components = random_direction(rng)
        if any(split_fp32(bits)[1] in (0, 255) for bits in components):
            continue
        log2 = rng.randint(4, 11)
        descs = [Descriptor(0, 0, 0, log2, True)] * 8
        result = lookup(make_request(*components, 0, 0), descs, lambda *arguments: 0)
        face = result["face"]
        (ma_axis, _), (sc_axis, sc_sign), _ = FACE_TABLE[face]
        ratio = sc_sign * exact_value(components[sc_axis]) / abs(exact_value(components[ma_axis]))
        exact = ((ratio + 1) / 2 * (1 << log2) - Fraction(1, 2)) * 256
        low, high = worst[log2]
        worst[log2] = (min(low, result["u8"] - exact), max(high, result["u8"] - exact))
    for log2, (low, high) in worst.items():
        print(f"u8 error at FACE_LOG2 {log2}: {float(low):.6f} .. {float(high):.6f} (1/256 texel)")

    worst_code = 0
    for _ in range(samples):
        depth_a = rng.randint(0, 0x3F7FFFFF)
        depth_b = rng.getrandbits(1) << 31 | rng.randint(0x3A800000, 0x3F7FFFFF)
        component = rng.randint(0x3F800000, 0x437FFFFF)
        total = depth_a_term(depth_a) + depth_b_term(depth_b, reciprocal(component))
        exact = exact_value(depth_a) + exact_value(depth_b) / exact_value(component)
        exact_code = round_half_up(min(max(exact, 0), 1) * 65535)
        worst_code = max(worst_code, abs(unorm16(total) - exact_code))
    print(f"d16 error against exact A + B/|v| for 0 <= A < 1, |B| < 1, 1 <= |v| < 256: {worst_code} code")
    return 0


def main(arguments):
    if not arguments:
        print("usage: csf_model.py trace|selftest|accuracy ...", file=sys.stderr)
        return 2
    if arguments[0] == "trace":
        return trace_command(arguments[1:])
    if arguments[0] == "selftest":
        count = int(arguments[1]) if len(arguments) > 1 else 20000
        return selftest(count)
    if arguments[0] == "accuracy":
        return accuracy()
    print(f"unknown command {arguments[0]}", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

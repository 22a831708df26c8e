#!/usr/bin/env python3
# Arcosolium-TESS reference model

import argparse
import math
import sys
from fractions import Fraction
from functools import lru_cache

MAX_FACTOR = 64
PREFIX_COUNT = 32
LANES = 16
FRACTION_BITS = 14
ONE = 1 << FRACTION_BITS
CENTRE_COORDINATE = 0x1555
INDEX_MODULUS = 1 << 21

# patch word fields
PATCH_ID_LSB = 0
PATCH_BASE_LSB = 16
PATCH_FACTOR_LSB = 37
PATCH_RESERVED_LSB = 44

# table word fields
TABLE_PREFIX_BITS = 13
TABLE_FACTOR_LSB = 416
TABLE_ID_LSB = 423
TABLE_BASE_LSB = 439

# record fields
COORDINATE_BITS = 15
RECORD_INDEX_LSB = 90
RECORD_FACTOR_LSB = 111
RECORD_RING_LSB = 118
RECORD_INNER_LSB = 123
RECORD_VALID_BIT = 126
RECORD_LAST_BIT = 127


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# rings and prefix sums

def total(n):
    return (3 * n * n) // 2


def prefix_sum(n, r):
    if r <= n // 2:
        return 6 * r * (n - r)
    return total(n)


def segments(n, r):
    return n - 2 * r


@lru_cache(maxsize=None)
def ring_of(n, t):
    return sum(1 for j in range(1, PREFIX_COUNT + 1) if prefix_sum(n, j) <= t)


# patch word decode

def decode_patch(word):
    factor = field(word, PATCH_FACTOR_LSB, 7)
    return {
        "id": field(word, PATCH_ID_LSB, 16),
        "base": field(word, PATCH_BASE_LSB, 21),
        "factor": min(factor, MAX_FACTOR),
        "culled": factor == 0,
        "clamped": factor > MAX_FACTOR,
        "reserved_error": field(word, PATCH_RESERVED_LSB, 20) != 0,
    }


def patch_word(patch_id, base, factor, reserved=0):
    return (patch_id << PATCH_ID_LSB) | (base << PATCH_BASE_LSB) | (factor << PATCH_FACTOR_LSB) | (reserved << PATCH_RESERVED_LSB)


# table word

def table_word(n, patch_id, base):
    word = 0
    for j in range(1, PREFIX_COUNT + 1):
        word |= prefix_sum(n, j) << (TABLE_PREFIX_BITS * (j - 1))
    word |= n << TABLE_FACTOR_LSB
    word |= patch_id << TABLE_ID_LSB
    word |= base << TABLE_BASE_LSB
    return word


# vertices of a triangle
#
# A vertex is (side, position, segments, inner): position a on side s of a
# ring of K segments, inner set when it lies on the strip's inner ring.

def triangle_vertices(n, t):
    r = ring_of(n, t)
    k = segments(n, r)
    if k == 1:
        return r, [(0, 0, 1, False), (1, 0, 1, False), (2, 0, 1, False)]
    offset = t - prefix_sum(n, r)
    strip = 2 * (k - 1)
    side = offset // strip
    position = offset - side * strip
    if position % 2 == 0 or position == 2 * k - 3:
        i = (position + 1) // 2
        vertices = [(side, i, k, False), (side, i + 1, k, False), (side, min(i, k - 2), k - 2, True)]
    else:
        j = position // 2
        vertices = [(side, j + 1, k - 2, True), (side, j, k - 2, True), (side, j + 1, k, False)]
    return r, vertices


def ring_coordinates(side, a, big_k):
    if big_k == 0:
        return None
    if side == 0:
        return Fraction(big_k - a, big_k), Fraction(a, big_k)
    if side == 1:
        return Fraction(0), Fraction(big_k - a, big_k)
    return Fraction(a, big_k), Fraction(0)


# rounding to unsigned 1.14

def round_fixed(value):
    scaled = value * ONE
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    tie = remainder == Fraction(1, 2)
    if remainder > Fraction(1, 2) or (tie and whole % 2 == 1):
        whole += 1
    return whole, tie


@lru_cache(maxsize=None)
def fixed_coordinates(side, a, big_k):
    exact = ring_coordinates(side, a, big_k)
    if exact is None:
        return CENTRE_COORDINATE, CENTRE_COORDINATE
    result = []
    for quotient in exact:
        rounded, tie = round_fixed(quotient)
        assert not tie, f"tie at {quotient} with K = {big_k}"
        result.append(rounded)
    return tuple(result)


# record packing

def record(n, base, t):
    r, vertices = triangle_vertices(n, t)
    word = 0
    for number, (side, a, big_k, inner) in enumerate(vertices):
        u, v = fixed_coordinates(side, a, big_k)
        word |= u << (2 * number * COORDINATE_BITS)
        word |= v << ((2 * number + 1) * COORDINATE_BITS)
        word |= int(inner) << (RECORD_INNER_LSB + number)
    word |= ((base + t) % INDEX_MODULUS) << RECORD_INDEX_LSB
    word |= n << RECORD_FACTOR_LSB
    word |= r << RECORD_RING_LSB
    word |= 1 << RECORD_VALID_BIT
    word |= int(t == total(n) - 1) << RECORD_LAST_BIT
    return word


def unpack_record(word):
    coordinates = [field(word, COORDINATE_BITS * j, COORDINATE_BITS) for j in range(6)]
    return {
        "vertices": [(coordinates[0], coordinates[1]), (coordinates[2], coordinates[3]), (coordinates[4], coordinates[5])],
        "index": field(word, RECORD_INDEX_LSB, 21),
        "factor": field(word, RECORD_FACTOR_LSB, 7),
        "ring": field(word, RECORD_RING_LSB, 5),
        "inner": [field(word, RECORD_INNER_LSB + j, 1) for j in range(3)],
        "valid": field(word, RECORD_VALID_BIT, 1),
        "last": field(word, RECORD_LAST_BIT, 1),
    }


# waves and counters

def patch_waves(n, base):
    count = total(n)
    waves = []
    for first in range(0, count, LANES):
        waves.append([record(n, base, t) if t < count else 0 for t in range(first, first + LANES)])
    return waves


def run(patch_words):
    counters = {"patches": 0, "culled": 0, "clamped": 0, "triangles": 0, "waves": 0, "reserved_error": 0}
    waves = []
    for word in patch_words:
        patch = decode_patch(word)
        counters["patches"] += 1
        counters["reserved_error"] |= int(patch["reserved_error"])
        if patch["clamped"]:
            counters["clamped"] += 1
        if patch["culled"]:
            counters["culled"] += 1
            continue
        counters["triangles"] += total(patch["factor"])
        waves.extend(patch_waves(patch["factor"], patch["base"]))
    counters["waves"] = len(waves)
    return waves, counters


# placement in the patch
#
# The patch corners are P0 = (0, 0), P1 = (1, 0) and P2 = (0, 1). Any
# counter-clockwise affine image tiles the same way.

CENTROID = (Fraction(1, 3), Fraction(1, 3))
PATCH_AREA = Fraction(1, 2)


def place(n, big_k, u, v):
    scale = Fraction(big_k, n)
    x = CENTROID[0] + scale * (v - CENTROID[0])
    y = CENTROID[1] + scale * ((1 - u - v) - CENTROID[1])
    return x, y


def signed_area(a, b, c):
    return ((b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])) / 2


def decode_vertex(n, fields, number):
    u, v = fields["vertices"][number]
    k = segments(n, fields["ring"])
    big_k = k - 2 if fields["inner"][number] else k
    if big_k == 0:
        if (u, v) != (CENTRE_COORDINATE, CENTRE_COORDINATE):
            raise AssertionError(f"centre point coded as {u:#x}, {v:#x}")
        return CENTROID
    return place(n, big_k, Fraction(u, ONE), Fraction(v, ONE))


# self-checks

class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def check_rounding():
    require(round_fixed(Fraction(1, 2 * ONE)) == (0, True), "tie at 0.5 ulp must round to even 0")
    require(round_fixed(Fraction(3, 2 * ONE)) == (2, True), "tie at 1.5 ulp must round to even 2")
    require(round_fixed(Fraction(5, 2 * ONE))[0] == 2, "tie at 2.5 ulp must round to even 2")
    require(round_fixed(Fraction(1, 3))[0] == CENTRE_COORDINATE, "1/3 must round to 0x1555")
    ties = [(x, big_k) for big_k in range(1, MAX_FACTOR + 1) for x in range(big_k + 1) if round_fixed(Fraction(x, big_k))[1]]
    require(not ties, f"ties for K <= 64: {ties[:4]}")
    for big_k in range(1, MAX_FACTOR + 1):
        for x in range(big_k + 1):
            rounded = round_fixed(Fraction(x, big_k))[0]
            require(abs(Fraction(rounded, ONE) - Fraction(x, big_k)) <= Fraction(1, 2 * ONE), f"rounding error at {x}/{big_k}")
    require(round_fixed(Fraction(1))[0] == 0x4000, "1.0 must be 0x4000")


def check_prefix_sums(n):
    running = 0
    for r in range(PREFIX_COUNT + 1):
        require(prefix_sum(n, r) == running, f"n = {n}: S({r}) = {prefix_sum(n, r)}, ring sum {running}")
        k = segments(n, r)
        if k >= 2:
            running += 6 * (k - 1)
        elif k == 1:
            running += 1
    require(running == total(n), f"n = {n}: rings hold {running}, T = {total(n)}")
    require(prefix_sum(n, PREFIX_COUNT) == total(n), f"n = {n}: S(32) differs from T")
    expected_total = Fraction(3, 2) * n * n - (Fraction(1, 2) if n % 2 else 0)
    require(total(n) == expected_total, f"n = {n}: T = {total(n)}")
    word = table_word(n, 0xBEEF, 0x1ABCDE)
    for j in range(1, PREFIX_COUNT + 1):
        require(field(word, 13 * j - 13, 13) == prefix_sum(n, j), f"n = {n}: table S({j})")
    require(field(word, TABLE_FACTOR_LSB, 7) == n, "table factor")
    require(field(word, TABLE_ID_LSB, 16) == 0xBEEF, "table patch ID")
    require(field(word, TABLE_BASE_LSB, 21) == 0x1ABCDE, "table base")
    require(word >> 460 == 0, "table upper bits must be zero")


def scaled_point(point, scale):
    x, y = point[0] * scale, point[1] * scale
    require(x.denominator == 1 and y.denominator == 1, f"point {point} is not on the grid of 1/{scale}")
    return int(x), int(y)


def doubled_area(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def check_patch(n, base):
    # Points are held as integers over 3n * 2^14, which holds both the exact
    # and the decoded vertices, so that edges compare and hash quickly.
    scale = 3 * n * ONE
    exact_points = {}
    decoded_points = {}
    decoded_of_exact = {}
    exact_edges = set()
    decoded_edges = set()
    exact_area = 0
    decoded_area = 0

    for t in range(total(n)):
        r, vertices = triangle_vertices(n, t)
        require(0 <= r <= 31, f"n = {n}, t = {t}: ring {r}")

        # place the exact vertices
        exact = []
        for vertex in vertices:
            side, a, big_k, inner = vertex
            require(0 <= a <= big_k and 0 <= side <= 2, f"n = {n}, t = {t}: vertex {vertex}")
            if vertex not in exact_points:
                coordinates = ring_coordinates(side, a, big_k)
                point = CENTROID if coordinates is None else place(n, big_k, *coordinates)
                exact_points[vertex] = scaled_point(point, scale)
            exact.append(exact_points[vertex])

        # decode the record
        fields = unpack_record(record(n, base, t))
        require(fields["factor"] == n and fields["ring"] == r, f"n = {n}, t = {t}: factor or ring field")
        require(fields["index"] == (base + t) % INDEX_MODULUS, f"n = {n}, t = {t}: index field")
        require(fields["valid"] == 1 and fields["last"] == int(t == total(n) - 1), f"n = {n}, t = {t}: valid or last flag")
        decoded = []
        for number in range(3):
            key = (fields["ring"], fields["inner"][number], fields["vertices"][number])
            if key not in decoded_points:
                decoded_points[key] = scaled_point(decode_vertex(n, fields, number), scale)
            decoded.append(decoded_points[key])

        # winding and area
        area = doubled_area(*exact)
        require(area > 0, f"n = {n}, t = {t}: exact triangle is not counter-clockwise ({area})")
        require(doubled_area(*decoded) > 0, f"n = {n}, t = {t}: decoded triangle is not counter-clockwise")
        exact_area += area
        decoded_area += doubled_area(*decoded)

        # vertex error and shared edges
        for number in range(3):
            point = exact[number]
            error = (abs(decoded[number][0] - point[0]), abs(decoded[number][1] - point[1]))
            require(2 * error[0] <= scale // ONE and error[1] <= scale // ONE, f"n = {n}, t = {t}: vertex {number} placed off by {error} / {scale}")
            previous = decoded_of_exact.setdefault(point, decoded[number])
            require(previous == decoded[number], f"n = {n}, t = {t}: vertex {number} decodes differently in another record")
            exact_edge = (point, exact[(number + 1) % 3])
            decoded_edge = (decoded[number], decoded[(number + 1) % 3])
            require(exact_edge not in exact_edges, f"n = {n}, t = {t}: edge {number} is used twice in one direction")
            require(decoded_edge not in decoded_edges, f"n = {n}, t = {t}: decoded edge {number} is used twice")
            exact_edges.add(exact_edge)
            decoded_edges.add(decoded_edge)

    # coverage of the patch
    require(exact_area == scale * scale, f"n = {n}: triangles cover {Fraction(exact_area, 2 * scale * scale)}, patch {PATCH_AREA}")
    outline = [edge for edge in exact_edges if (edge[1], edge[0]) not in exact_edges]
    require(len(outline) == 3 * n, f"n = {n}: {len(outline)} unshared edges, {3 * n} expected")
    for start, end in outline:
        for x, y in (start, end):
            require(x == 0 or y == 0 or x + y == scale, f"n = {n}: unshared edge {start} to {end} lies inside the patch")
    decoded_outline = [edge for edge in decoded_edges if (edge[1], edge[0]) not in decoded_edges]
    require(len(decoded_outline) == 3 * n, f"n = {n}: decoded records leave {len(decoded_outline)} unshared edges")
    require(abs(decoded_area - scale * scale) <= 6 * n * scale * scale // ONE, f"n = {n}: decoded area {decoded_area / (2 * scale * scale)}")


def find_vertex(n, ring, inner, side, a):
    for t in range(prefix_sum(n, ring), prefix_sum(n, ring + 1)):
        r, vertices = triangle_vertices(n, t)
        for number, vertex in enumerate(vertices):
            if vertex == (side, a, vertex[2], inner):
                return record(n, 0, t), number
    raise CheckFailure(f"n = {n}: no record holds ring {ring} side {side} position {a}")


def check_factor_in_record():
    word_16, number_16 = find_vertex(16, 1, False, 0, 7)
    word_18, number_18 = find_vertex(18, 1, False, 0, 8)
    fields_16 = unpack_record(word_16)
    fields_18 = unpack_record(word_18)
    coordinates = fields_16["vertices"][number_16]
    require(coordinates == fields_18["vertices"][number_18] == (0x2000, 0x2000), "mid-side coordinates of n = 16 and 18")
    point_16 = decode_vertex(16, fields_16, number_16)
    point_18 = decode_vertex(18, fields_18, number_18)
    require(point_16 != point_18, "n = 16 and n = 18 mid-side vertices decode to one point")
    return point_16, point_18


def check_patch_decode():
    cases = [
        (patch_word(7, 100, 0), 0, True, False, False),
        (patch_word(7, 100, 1), 1, False, False, False),
        (patch_word(7, 100, 64), 64, False, False, False),
        (patch_word(7, 100, 65), 64, False, True, False),
        (patch_word(7, 100, 127), 64, False, True, False),
        (patch_word(7, 100, 17, 1), 17, False, False, True),
        (patch_word(0xFFFF, (1 << 21) - 1, 33, (1 << 20) - 1), 33, False, False, True),
    ]
    for word, factor, culled, clamped, reserved in cases:
        patch = decode_patch(word)
        require((patch["factor"], patch["culled"], patch["clamped"], patch["reserved_error"]) == (factor, culled, clamped, reserved), f"patch word {word:#018x}")
    require(decode_patch(cases[-1][0])["base"] == (1 << 21) - 1, "patch base field")


def check_waves():
    words = [patch_word(1, 10, 3), patch_word(2, 20, 0), patch_word(3, (1 << 21) - 5, 100, 4), patch_word(4, 0, 1), patch_word(5, 99, 16)]
    waves, counters = run(words)
    expected_waves = math.ceil(13 / 16) + math.ceil(6144 / 16) + 1 + math.ceil(384 / 16)
    require(counters == {"patches": 5, "culled": 1, "clamped": 1, "triangles": 13 + 6144 + 1 + 384, "waves": expected_waves, "reserved_error": 1}, f"counters {counters}")
    require(len(waves) == expected_waves, "wave count")
    first = waves[0]
    require(all(first[lane] == record(3, 10, lane) for lane in range(13)) and first[13:] == [0, 0, 0], "first wave lanes")
    clamped = waves[1:1 + 384]
    require(clamped[0][0] == record(64, (1 << 21) - 5, 0), "clamped patch record")
    require(unpack_record(clamped[0][5])["index"] == 0, "output index wraps at 2^21")
    require(unpack_record(clamped[-1][15])["last"] == 1, "last flag of the clamped patch")
    require(all(lane == 0 for lane in waves[385][1:]), "factor 1 wave lanes")
    require(len(waves[386:]) == 24 and all(unpack_record(lane)["valid"] for wave in waves[386:] for lane in wave), "factor 16 waves are full")


def self_check():
    print("check: rounding to 1.14, ties to even")
    check_rounding()
    print("check: patch word decode")
    check_patch_decode()
    print("check: waves and counters")
    check_waves()
    print("check: R1 mid-side vertices of n = 16 and n = 18")
    point_16, point_18 = check_factor_in_record()
    print(f"  n = 16 at ({float(point_16[0]):.6f}, {float(point_16[1]):.6f}), n = 18 at ({float(point_18[0]):.6f}, {float(point_18[1]):.6f})")
    triangles = 0
    for n in range(1, MAX_FACTOR + 1):
        check_prefix_sums(n)
        check_patch(n, (n * 40503) % INDEX_MODULUS)
        triangles += total(n)
        if n % 8 == 0:
            print(f"check: tiling of factors 1 to {n}, {triangles} triangles")


def main():
    parser = argparse.ArgumentParser(description="Arcosolium-TESS reference model")
    parser.add_argument("--check", action="store_true", help="run the model's self-checks")
    parser.add_argument("--record", nargs=3, type=int, metavar=("N", "BASE", "T"), help="print one record in hex")
    arguments = parser.parse_args()
    if arguments.record:
        n, base, t = arguments.record
        print(f"{record(n, base, t):032x}")
        return 0
    if not arguments.check:
        parser.print_help()
        return 2
    try:
        self_check()
    except (CheckFailure, AssertionError) as failure:
        print(f"MODEL CHECK FAIL: {failure}")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

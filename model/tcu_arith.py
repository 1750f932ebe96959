import argparse
import math
import random
import struct
import sys
from fractions import Fraction

FP32 = 23  # fraction bits
F20 = 11
NAN32 = 0x7FC00000
NAN20 = 0x7FC00
BIAS = 127


# DECODE AND ROUND

def decode(x, fbits):
    sign = (x >> (fbits + 8)) & 1
    exponent = (x >> fbits) & 0xFF
    fraction = x & ((1 << fbits) - 1)
    if exponent == 0:
        return ("zero", sign, 0, 0)
    if exponent == 0xFF:
        return ("nan", 0, 0, 0) if fraction else ("inf", sign, 0, 0)
    return ("num", sign, (1 << fbits) | fraction, exponent - BIAS - fbits)


def encode(value, fbits):
    kind, sign, magnitude, scale = value
    if kind == "nan":
        return NAN32 if fbits == FP32 else NAN20
    top = sign << (fbits + 8)
    if kind == "inf":
        return top | (0xFF << fbits)
    if kind == "zero":
        return top
    return round_pack(sign, magnitude, scale, fbits)


def round_pack(sign, magnitude, scale, fbits):
    shift = magnitude.bit_length() - (fbits + 1)
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> (fbits + 1):
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    exponent = scale + shift + fbits + BIAS

    # range applied after rounding, as if the exponent were unbounded
    top = sign << (fbits + 8)
    if exponent < 1:
        return top
    if exponent > 254:
        return top | (0xFF << fbits)
    return top | (exponent << fbits) | (kept & ((1 << fbits) - 1))


# EXACT PRODUCT AND SUM

def product(a, b):
    if a[0] == "nan" or b[0] == "nan":
        return ("nan", 0, 0, 0)
    sign = a[1] ^ b[1]
    if a[0] == "inf" or b[0] == "inf":
        if a[0] == "zero" or b[0] == "zero":
            return ("nan", 0, 0, 0)
        return ("inf", sign, 0, 0)
    if a[0] == "zero" or b[0] == "zero":
        return ("zero", sign, 0, 0)
    return ("num", sign, a[2] * b[2], a[3] + b[3])


def negate(a):
    return a if a[0] == "nan" else (a[0], a[1] ^ 1, a[2], a[3])


def total(a, b):
    if a[0] == "nan" or b[0] == "nan":
        return ("nan", 0, 0, 0)
    if a[0] == "inf" and b[0] == "inf":
        return a if a[1] == b[1] else ("nan", 0, 0, 0)
    if a[0] == "inf":
        return a
    if b[0] == "inf":
        return b
    terms = [t for t in (a, b) if t[0] == "num"]
    if not terms:
        return ("zero", 0, 0, 0)
    scale = min(t[3] for t in terms)
    exact = sum((-1 if t[1] else 1) * (t[2] << (t[3] - scale)) for t in terms)
    if exact == 0:
        return ("zero", 0, 0, 0)
    return ("num", int(exact < 0), abs(exact), scale)


# OPERATIONS

def fma2(a, b, c, d):
    left = product(decode(a, FP32), decode(b, FP32))
    right = product(decode(c, FP32), decode(d, FP32))
    return encode(total(left, right), FP32)


def fadd(a, b):
    return encode(total(decode(a, FP32), decode(b, FP32)), FP32)


def fmul(a, b):
    return encode(product(decode(a, FP32), decode(b, FP32)), FP32)


def f20_fms(a, b, c):
    term = negate(product(decode(b, F20), decode(c, F20)))
    return encode(total(decode(a, F20), term), F20)


def f20_mul(a, b):
    return encode(product(decode(a, F20), decode(b, F20)), F20)


def cvt20(x):
    return encode(decode(x, FP32), F20)


def row(matrix, r, x):
    m = matrix[4 * r:4 * r + 4]
    return fadd(fma2(m[0], x[0], m[1], x[1]), fma2(m[2], x[2], m[3], x[3]))


# RECIPROCAL

SEED = [(2**22 + 513 + 2 * i) // (2 * (513 + 2 * i)) for i in range(256)]


def recip(q):
    kind, sign, significand, _ = decode(q, FP32)
    if kind == "nan":
        return NAN32
    if kind == "zero":
        return (sign << 31) | 0x7F800000
    if kind == "inf":
        return sign << 31
    exponent = (q >> 23) & 0xFF
    seed = SEED[(q >> 15) & 0xFF]
    error = 2**36 - significand * seed
    refined = seed * error
    lead = refined.bit_length() - 1
    assert lead in (45, 46), hex(q)
    shift = lead - 23
    kept = refined >> shift
    rest = refined & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    result_exponent = (253 if lead == 46 else 252) - exponent
    if rest > half or (rest == half and kept & 1):
        kept += 1
        if kept >> 24:
            kept >>= 1
            result_exponent += 1
    if result_exponent < 1:
        return sign << 31
    return (sign << 31) | (result_exponent << 23) | (kept & 0x7FFFFF)


# SELF-TEST

def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def exact(x, fbits=FP32):
    kind, sign, magnitude, scale = decode(x, fbits)
    assert kind in ("num", "zero"), hex(x)
    return (-1 if sign else 1) * Fraction(magnitude) * Fraction(2) ** scale


def self_test(flip):
    failures = 0

    def expect(name, got, want):
        nonlocal failures
        if got != want:
            failures += 1
            print(f"FAIL {name}: got {got:#x}, expected {want:#x}")

    one, two, three = f32(1.0), f32(2.0), f32(3.0)
    ulp = 2.0**-23

    # known values
    expect("fadd 1+2", fadd(one, two), f32(3.0) ^ (1 if flip else 0))
    expect("fmul 2*3", fmul(two, three), f32(6.0))
    expect("fma2 1*2+2*3", fma2(one, two, two, three), f32(8.0))
    expect("fadd -0+-0", fadd(0x80000000, 0x80000000), 0)
    expect("fadd x-x", fadd(three, three | 0x80000000), 0)
    expect("fmul -0*1", fmul(0x80000000, one), 0x80000000)
    expect("fmul -2*0", fmul(two | 0x80000000, 0), 0x80000000)
    expect("fma2 -0*1+-0*1", fma2(0x80000000, one, 0x80000000, one), 0)

    # single rounding in fma2: (1+2^-23)^2 - 1 keeps the 2^-46 term
    a = f32(1.0 + ulp)
    expect("fma2 exact square", fma2(a, a, f32(-1.0), one), f32(2 * ulp + ulp * ulp))
    # exact cancellation a*b = -c*d gives +0
    expect("fma2 cancel", fma2(a, three, a | 0x80000000, three), 0)
    # a naive float would round a*b first and lose the sticky bit
    b = f32(1.0 - ulp / 2)
    expect("fma2 sticky", fma2(a, b, f32(-1.0), one), f32(ulp / 2 - ulp * ulp / 2))

    # ties to even
    expect("fadd tie even down", fadd(one, f32(ulp / 2)), one)
    expect("fadd tie even up", fadd(f32(1.0 + ulp), f32(ulp / 2)), f32(1.0 + 2 * ulp))
    expect("fadd above tie", fadd(one, f32(ulp / 2 + ulp / 2**20)), f32(1.0 + ulp))
    expect("f20 tie", f20_fms(0x3F800, 0xB9800, 0x3F800), 0x3F800)
    expect("f20 tie odd", f20_fms(0x3F801, 0xB9800, 0x3F800), 0x3F802)

    # overflow and flush
    big = 0x7F7FFFFF
    expect("fadd overflow", fadd(big, big), 0x7F800000)
    expect("fmul overflow neg", fmul(big, f32(-2.0)), 0xFF800000)
    expect("fmul flush", fmul(0x00800000, f32(0.5)), 0)
    expect("fmul flush neg", fmul(0x00800000, f32(-0.5)), 0x80000000)
    tiny = f32(2.0**-80)
    expect("fma2 rounds up to min normal", fma2(0x00800000, one, tiny | 1 << 31, tiny), 0x00800000)
    expect("fma2 below min normal", fma2(0x00800000, one, f32(-2.0**-70), f32(2.0**-70)), 0)
    expect("fadd subnormal input", fadd(0x00000001, one), one)
    expect("fmul subnormal input", fmul(0x80000001, one), 0x80000000)
    expect("fma2 small terms exact", fma2(0x00800000, f32(0.5), 0x00800000, f32(0.5)), 0x00800000)

    # infinities and NaN
    inf, ninf = 0x7F800000, 0xFF800000
    expect("inf*0", fmul(inf, 0), NAN32)
    expect("inf*subnormal", fmul(inf, 0x00000005), NAN32)
    expect("inf-inf", fadd(inf, ninf), NAN32)
    expect("inf+inf", fadd(inf, inf), inf)
    expect("inf+1", fadd(ninf, one), ninf)
    expect("nan", fadd(0x7F800001, one), NAN32)
    expect("nan sign", fmul(0xFFFFFFFF, one), NAN32)
    expect("fma2 inf products", fma2(inf, one, inf, f32(-1.0)), NAN32)
    expect("fma2 inf*0 term", fma2(one, one, inf, 0), NAN32)
    expect("fma2 inf", fma2(one, one, ninf, two), ninf)
    expect("f20 nan", f20_mul(0x7F801, 0x3F800), NAN20)
    expect("f20 inf-inf", f20_fms(0x7F800, 0x7F800, 0x3F800), NAN20)
    expect("f20 inf+inf", f20_fms(0x7F800, 0xFF800, 0x3F800), 0x7F800)

    # cvt20
    expect("cvt20 1", cvt20(one), 0x3F800)
    expect("cvt20 -0", cvt20(0x80000000), 0x80000)
    expect("cvt20 subnormal", cvt20(0x80000123), 0x80000)
    expect("cvt20 nan", cvt20(0xFFC00001), NAN20)
    expect("cvt20 -inf", cvt20(ninf), 0xFF800)
    expect("cvt20 tie down", cvt20(0x3F800800), 0x3F800)
    expect("cvt20 tie up", cvt20(0x3F801800), 0x3F802)
    expect("cvt20 carry", cvt20(0x3FFFF800), 0x40000)
    expect("cvt20 overflow", cvt20(0x7F7FF800), 0x7F800)
    expect("cvt20 max", cvt20(0x7F7FF7FF), 0x7F7FF)

    # reciprocal
    # the seed for 1.0 is 4088/4096, so one step leaves 1 - 2^-18
    expect("recip 1", recip(one), 0x3F7FFFC0)
    expect("recip -2", recip(f32(-2.0)), 0xBEFFFFC0)
    expect("recip +0", recip(0), inf)
    expect("recip -0", recip(0x80000000), ninf)
    expect("recip -inf", recip(ninf), 0x80000000)
    expect("recip nan", recip(0x7FC00001), NAN32)
    expect("recip huge", recip(0x7F7FFFFF), 0)
    expect("recip huge neg", recip(0xFF000000), 0x80000000)
    third = exact(recip(three))
    if abs(third - Fraction(1, 3)) > Fraction(1, 3) * Fraction(1, 2**16):
        failures += 1
        print(f"FAIL recip 3: {float(third)}")

    # every seed interval, at both ends, the middle and random points
    worst = Fraction(0)
    rng = random.Random(7)
    for i in range(256):
        low = (127 << 23) | (i << 15)
        for q in (low, low | 0x7FFF, low | 0x4000, low | rng.getrandbits(15)):
            for exponent in (1, 127, 200):
                q = (q & 0x807FFFFF) | (exponent << 23)
                got = recip(q)
                if (got >> 23) & 0xFF == 0:
                    failures += 1
                    print(f"FAIL recip {q:#x} flushed")
                    continue
                truth = 1 / exact(q)
                worst = max(worst, abs(exact(got) - truth) / truth)
    if worst > Fraction(1, 2**16):
        failures += 1
        print(f"FAIL recip error {float(worst):.3g}")
    print(f"recip worst relative error 2^{math.log2(worst):.2f}")

    # leading bit of Y over every significand end point
    for i in range(256):
        for significand in (2**23 + (i << 15), 2**23 + (i << 15) + 0x7FFF):
            refined = SEED[i] * (2**36 - significand * SEED[i])
            if refined.bit_length() - 1 not in (45, 46):
                failures += 1
                print(f"FAIL recip lead bit for seed {i}")

    # random cross-check of fma2 and fadd against exact fractions
    for _ in range(2000):
        x = [rng.getrandbits(32) & 0xBFFFFFFF | 0x30000000 for _ in range(4)]
        value = exact(x[0]) * exact(x[1]) + exact(x[2]) * exact(x[3])
        got = fma2(*x)
        if value == 0:
            expect("fma2 random zero", got, 0)
            continue
        error = abs(exact(got) - value)
        neighbour = abs(exact(got + 1) - exact(got))
        if error * 2 > neighbour:
            failures += 1
            print(f"FAIL fma2 random {[hex(v) for v in x]}")

    # fmul against the host's own float32 rounding, where the result is normal
    for _ in range(5000):
        x, y = (rng.getrandbits(32) & 0x87FFFFFF | 0x38000000 for _ in range(2))
        host = f32(struct.unpack("<f", struct.pack("<I", x))[0] * struct.unpack("<f", struct.pack("<I", y))[0])
        expect(f"fmul host {x:#x} {y:#x}", fmul(x, y), host)

    print("self-test", "FAILED" if failures else "passed", f"({failures} failures)")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--flip", action="store_true", help="corrupt one expected value")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.flip) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()

from tcu_arith import cvt20, f20_fms, f20_mul, fmul, recip, row

MASK32 = (1 << 32) - 1
MASK20 = (1 << 20) - 1
RECORD = 216
SEQUENCE_BITS = 39


# FIELDS

def lanes(beat):
    return [(beat >> (32 * k)) & MASK32 for k in range(8)]


def coefficients(matrix, gradient):
    values = lanes(gradient)
    axes = (values[0:4], values[4:8])
    word = [row(matrix, r, axes[a]) for a in range(2) for r in range(4)]
    c = [cvt20(w) for w in word]
    bus = sum(c[k] << (20 * k) for k in range(8))
    return word, bus


def unpack_bus(bus):
    return [(bus >> (20 * k)) & MASK20 for k in range(8)]


# PIXEL

def pixel(matrix, c, p):
    s, t, r, q = (row(matrix, k, p) for k in range(4))
    rq = recip(q)
    projected = [fmul(s, rq), fmul(t, rq), fmul(r, rq)]
    rq20 = cvt20(rq)
    narrow = [cvt20(x) for x in projected]
    derivatives = [f20_mul(f20_fms(c[4 * a + k], narrow[k], c[4 * a + 3]), rq20)
                   for a in range(2) for k in range(3)]
    record = projected[0] | projected[1] << 32 | projected[2] << 64
    for n, d in enumerate(derivatives):
        record |= d << (96 + 20 * n)
    return record


def beat(matrix, gradient, quad):
    """Coefficient word, coefficient bus and the pixel A and B records of one quad beat."""
    word, bus = coefficients(matrix, gradient)
    c = unpack_bus(bus)
    values = lanes(quad)
    return word, bus, pixel(matrix, c, values[0:4]), pixel(matrix, c, values[4:8])


# OUTPUT BEAT

def pack_output(record_a, record_b, slot, half, last, sequence):
    assert 0 <= slot < 128 and half in (0, 1) and last in (0, 1)
    return (record_a | record_b << RECORD | slot << 432 | half << 439 | last << 440
            | (sequence % (1 << SEQUENCE_BITS)) << 441)


def unpack_output(data):
    mask = (1 << RECORD) - 1
    return {
        "record_a": data & mask,
        "record_b": (data >> RECORD) & mask,
        "slot": (data >> 432) & 0x7F,
        "beat": (data >> 439) & 1,
        "last": (data >> 440) & 1,
        "sequence": data >> 441,
    }


def unpack_record(record):
    fields = {"u": record & MASK32, "v": (record >> 32) & MASK32, "w": (record >> 64) & MASK32}
    names = ["du_dx", "dv_dx", "dw_dx", "du_dy", "dv_dy", "dw_dy"]
    for n, name in enumerate(names):
        fields[name] = (record >> (96 + 20 * n)) & MASK20
    return fields

"""GF(2^10) arithmetic"""

POLY = 0x409
ORDER = 1023

EXP = [0] * (2 * ORDER)
LOG = [0] * 1024

# Build the tables
_value = 1
for _i in range(ORDER):
    EXP[_i] = _value
    LOG[_value] = _i
    _value <<= 1
    if _value & 0x400:
        _value ^= POLY
for _i in range(ORDER, 2 * ORDER):
    EXP[_i] = EXP[_i - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def alpha(n):
    return EXP[n % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for c in reversed(coefficients):
        result = mul(result, x) ^ c
    return result


def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        if a == 0:
            continue
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result

"""RS(528,514) encoder and decoder"""

from dataclasses import dataclass, field

import gf

N = 528
K = 514
PARITY = N - K
T = PARITY // 2


def generator():
    """Generator polynomial, lowest degree first."""
    g = [1]
    for i in range(PARITY):
        g = gf.poly_mul(g, [gf.alpha(i), 1])
    return g


GENERATOR = generator()


def encode(message, g=GENERATOR):
    """Return the 528 codeword symbols for 514 message symbols."""
    if len(message) != K:
        raise ValueError("message must hold %d symbols" % K)
    remainder = [0] * PARITY

    # Divide m(x) x^14 by g(x), highest degree first
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for j in range(PARITY - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ gf.mul(feedback, g[j])
        remainder[0] = gf.mul(feedback, g[0])

    parity = [remainder[PARITY - 1 - i] for i in range(PARITY)]
    return list(message) + parity


def syndromes(codeword):
    """S_i = c(a^i) for i = 0 to 13, symbol k weighing x^(527-k)."""
    result = []
    for i in range(PARITY):
        point = gf.alpha(i)
        value = 0
        for symbol in codeword:
            value = gf.mul(value, point) ^ symbol
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Error locator, lowest degree first, and its register length."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, last_discrepancy)
        updated = locator[:]
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= gf.mul(scale, previous[i])
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def degree(poly):
    for i in range(len(poly) - 1, -1, -1):
        if poly[i]:
            return i
    return -1


@dataclass
class Verdict:
    uncorrectable: bool
    positions: list = field(default_factory=list)
    values: list = field(default_factory=list)
    locator_degree: int = 0
    roots: int = 0

    @property
    def error_count(self):
        return 0 if self.uncorrectable else len(self.positions)

    @property
    def lane_errors(self):
        counts = [0, 0, 0, 0]
        if not self.uncorrectable:
            for k in self.positions:
                counts[k % 4] += 1
        return counts


def decode(received):
    """Correct a received word in place; return the verdict."""
    syndrome = syndromes(received)
    if not any(syndrome):
        return Verdict(False)

    locator, _ = berlekamp_massey(syndrome)
    locator_degree = degree(locator)

    # Find the roots among the 528 positions
    positions = []
    for k in range(N):
        inverse_locator = gf.alpha(-(N - 1 - k))
        if gf.poly_eval(locator, inverse_locator) == 0:
            positions.append(k)

    if locator_degree > T or len(positions) != locator_degree:
        return Verdict(True, locator_degree=locator_degree, roots=len(positions))

    # Compute the error values (first root a^0)
    evaluator = gf.poly_mul(syndrome, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    values = []
    for k in positions:
        x = gf.alpha(N - 1 - k)
        x_inverse = gf.inv(x)
        numerator = gf.mul(x, gf.poly_eval(evaluator, x_inverse))
        value = gf.div(numerator, gf.poly_eval(derivative, x_inverse))
        values.append(value)
        received[k] ^= value

    return Verdict(False, positions, values, locator_degree, len(positions))

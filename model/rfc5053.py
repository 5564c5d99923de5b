"""RFC 5053 constraint matrix and a direct systematic encoder, the reference for the schedule."""

import math
import os

import numpy as np

TABLE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "fixtures",
                          "rfc5053_tables.txt")

K_MIN = 4
K_MAX = 256
N_REPAIR = 64

# RFC 5053, section 5.4.4.2
DEGREE_LIMITS = (0, 10241, 491582, 712794, 831695, 948446, 1032189, 1048576)
DEGREES = (1, 2, 3, 4, 10, 11, 40)

# RFC 5053, section 5.4.4.4
Q = 65521


def load_tables(path=TABLE_FILE):
    """Return V0, V1 (lists of 256) and J (dict K -> J(K)) from the fixture file."""
    v0 = []
    v1 = []
    j_table = {}
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("["):
                section = line
                continue
            fields = line.split()
            if section == "[V0]" and len(fields) == 1:
                v0.append(int(fields[0]))
            elif section == "[V1]" and len(fields) == 1:
                v1.append(int(fields[0]))
            elif section == "[J]" and len(fields) == 2:
                j_table[int(fields[0])] = int(fields[1])
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    if len(v0) != 256 or len(v1) != 256:
        raise ValueError(f"{path}: V0 has {len(v0)} and V1 {len(v1)} values, 256 expected")
    if sorted(j_table) != list(range(K_MIN, K_MAX + 1)):
        raise ValueError(f"{path}: J(K) must cover K = {K_MIN} to {K_MAX}")
    for value in v0 + v1:
        if not 0 <= value < 1 << 32:
            raise ValueError(f"{path}: table value {value} is not 32-bit")
    return v0, v1, j_table


V0, V1, J = load_tables()


def is_prime(n):
    if n < 2:
        return False
    for d in range(2, math.isqrt(n) + 1):
        if n % d == 0:
            return False
    return True


def next_prime(n):
    while not is_prime(n):
        n += 1
    return n


def params(k):
    """RFC 5053, section 5.4.2.3: S, H, H', L, L' and X for K source symbols."""
    x = 1
    while x * (x - 1) < 2 * k:
        x += 1
    s = next_prime(-(-k // 100) + x)
    h = 1
    while math.comb(h, -(-h // 2)) < k + s:
        h += 1
    hp = -(-h // 2)
    l = k + s + h
    lp = next_prime(l)
    return {"S": s, "H": h, "HP": hp, "L": l, "LP": lp, "X": x}


def rand(y, i, m, v0=None, v1=None):
    """RFC 5053, section 5.4.4.1."""
    v0 = V0 if v0 is None else v0
    v1 = V1 if v1 is None else v1
    return (v0[(y + i) % 256] ^ v1[((y >> 8) + i) % 256]) % m


def deg(v):
    """RFC 5053, section 5.4.4.2."""
    for index in range(1, len(DEGREE_LIMITS)):
        if v < DEGREE_LIMITS[index]:
            return DEGREES[index - 1]
    raise ValueError(f"degree argument {v} out of range")


def trip(k, x, j=None, v0=None, v1=None):
    """RFC 5053, section 5.4.4.4: (d, a, b) for encoding symbol ID X."""
    j = J[k] if j is None else j
    p = params(k)
    a_seed = (53591 + j * 997) % Q
    b_seed = 10267 * (j + 1) % Q
    y = (b_seed + x * a_seed) % Q
    v = rand(y, 0, 1 << 20, v0, v1)
    d = deg(v)
    a = 1 + rand(y, 1, p["LP"] - 1, v0, v1)
    b = rand(y, 2, p["LP"], v0, v1)
    return d, a, b


def lt_row(k, x, j=None, v0=None, v1=None):
    """RFC 5053, section 5.4.4.3: intermediate symbol indices of ESI X, in the order LTEnc visits them."""
    p = params(k)
    l = p["L"]
    lp = p["LP"]
    d, a, b = trip(k, x, j, v0, v1)
    while b >= l:
        b = (b + a) % lp
    columns = [b]
    for _ in range(1, min(d, l)):
        b = (b + a) % lp
        while b >= l:
            b = (b + a) % lp
        columns.append(b)
    return columns


def ldpc_rows(k, i):
    """RFC 5053, section 5.4.2.3: the three LDPC rows that source column i enters."""
    s = params(k)["S"]
    a = 1 + (i // s) % (s - 1)
    b = i % s
    return [b, (b + a) % s, (b + 2 * a) % s]


def gray_codes(k):
    """RFC 5053, section 5.4.2.3: m[0..K+S-1], the Gray codes with exactly H' bits set."""
    p = params(k)
    count = k + p["S"]
    codes = []
    g_index = 0
    while len(codes) < count:
        g = g_index ^ (g_index >> 1)
        if bin(g).count("1") == p["HP"]:
            codes.append(g)
        g_index += 1
    return codes


def constraint_matrix(k, j=None, v0=None, v1=None):
    """A (L x L, uint8): S LDPC rows, H half rows, then the LT rows of ESI 0 to K-1."""
    p = params(k)
    s = p["S"]
    h = p["H"]
    l = p["L"]
    a = np.zeros((l, l), dtype=np.uint8)

    # LDPC rows
    for i in range(k):
        for row in ldpc_rows(k, i):
            a[row, i] ^= 1
    for row in range(s):
        a[row, k + row] = 1

    # Half rows
    for column, code in enumerate(gray_codes(k)):
        for row in range(h):
            if code >> row & 1:
                a[s + row, column] = 1
    for row in range(h):
        a[s + row, k + s + row] = 1

    # LT rows of the source symbols
    for esi in range(k):
        for column in lt_row(k, esi, j, v0, v1):
            a[s + h + esi, column] ^= 1
    return a


def solve_gf2(a, d):
    """Solve A C = D over GF(2) for uint32 symbols by Gaussian elimination, or raise if A is singular."""
    a = a.copy()
    d = d.copy()
    n = a.shape[0]
    for column in range(n):
        candidates = np.nonzero(a[column:, column])[0]
        if candidates.size == 0:
            raise ValueError(f"constraint matrix is singular at column {column}")
        pivot = column + int(candidates[0])
        if pivot != column:
            a[[column, pivot]] = a[[pivot, column]]
            d[[column, pivot]] = d[[pivot, column]]
        rows = np.nonzero(a[:, column])[0]
        rows = rows[rows != column]
        a[rows] ^= a[column]
        d[rows] ^= d[column]
    return d


def intermediate_symbols(k, source, j=None, v0=None, v1=None):
    """RFC 5053, section 5.4.2.4: C with A C = D, D being S + H zeros then the source symbols."""
    p = params(k)
    source = np.asarray(source, dtype=np.uint32)
    if source.shape != (k,):
        raise ValueError(f"{k} source slices expected, got shape {source.shape}")
    d = np.zeros(p["L"], dtype=np.uint32)
    d[p["S"] + p["H"]:] = source
    return solve_gf2(constraint_matrix(k, j, v0, v1), d)


def encode(k, source, n_repair=N_REPAIR, j=None, v0=None, v1=None):
    """Repair slices of ESI K to K+n_repair-1 (RFC 5053, section 5.4.3), found without the schedule."""
    c = intermediate_symbols(k, source, j, v0, v1)
    repair = np.zeros(n_repair, dtype=np.uint32)
    for r in range(n_repair):
        value = np.uint32(0)
        for column in lt_row(k, k + r, j, v0, v1):
            value ^= c[column]
        repair[r] = value
    return repair


def _self_check():
    rng = np.random.default_rng(1)
    for k in (4, 5, 100, 256):
        source = rng.integers(0, 1 << 32, size=k, dtype=np.uint32)
        c = intermediate_symbols(k, source)
        # Systematic property: the LT rows of ESI 0 to K-1 give back the source
        for esi in range(k):
            value = np.uint32(0)
            for column in lt_row(k, esi):
                value ^= c[column]
            assert value == source[esi], (k, esi)
    p = params(256)
    assert (p["S"], p["H"], p["L"], p["LP"]) == (29, 11, 296, 307), p
    print("rfc5053 self-check passed")


if __name__ == "__main__":
    _self_check()

"""Bit-exact reference model of the Chiayi-DE detail enhancer.

Readings where the specification leaves room:

* Borders replicate per quantity. q outside the frame is q of the nearest
  pixel inside it, and the coefficients outside the frame are those of the
  nearest coefficient pixel inside it.
* ``x[hi:lo]`` is the unsigned bit field of the two's complement value.
* ``round`` in the tables TD and TG is round-half-up. No ties occur.
* e is taken as it reaches the datapath (1 to 65535). The register stores a
  written 0 as 1, which is the caller's business here.
"""

from fractions import Fraction
import math

__all__ = [
    "SpecBoundError", "TD", "TG", "K_SHIFT", "RB", "guide2", "box_sum",
    "window_sums", "covariances", "reciprocal", "regression", "pack",
    "unpack", "average", "reconstruct", "compute_frame", "enhance_frame",
]


class SpecBoundError(AssertionError):
    """A bound stated by the specification does not hold."""


def _check(cond, what, **values):
    if not cond:
        detail = ", ".join(f"{k}={v}" for k, v in values.items())
        raise SpecBoundError(f"{what} ({detail})")


def _bits(v, hi, lo):
    """Unsigned bit field v[hi:lo] of the two's complement value v."""
    return (v >> lo) & ((1 << (hi - lo + 1)) - 1)


def _round(fr):
    """round() of the specification: half up (ties never occur in the tables)."""
    return math.floor(fr + Fraction(1, 2))


# Tables and constants, built from the specification's formulas.
TD = [_round(Fraction(1024) / (1 + Fraction(2 * i + 1, 256))) for i in range(128)]
TG = [_round(Fraction(512) / (1 + Fraction(2 * j + 1, 256))) for j in range(128)]
_check(TD[0] == 1020 and TD[127] == 513, "TD endpoints", first=TD[0], last=TD[127])
_check(TG[0] == 510 and TG[127] == 257, "TG endpoints", first=TG[0], last=TG[127])
_check(all(0 <= t < 1 << 10 for t in TD), "TD entries are 10 bits")
_check(all(TD[i] >= TD[i + 1] for i in range(127)), "TD decreasing")
_check(all(TG[i] >= TG[i + 1] for i in range(127)), "TG decreasing")

K_SHIFT = {2: 10, 1: 7}
RB = {2: 83886, 1: 233017}
for _r in (1, 2):
    _check(RB[_r] == _round(Fraction(1 << 30, 512 * (2 * _r + 1) ** 2)),
           "RB = round(2^30 / (512 N))", radius=_r, RB=RB[_r])


def _n(radius):
    _check(radius in K_SHIFT, "radius is 1 or 2", radius=radius)
    return (2 * radius + 1) ** 2


def _sign(v):
    return (v > 0) - (v < 0)


def _clamp(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def _check_frame(frame, name="frame"):
    _check(isinstance(frame, (list, tuple)) and len(frame) >= 1, f"{name}: H >= 1")
    w = len(frame[0])
    _check(1 <= w <= 1280, f"{name}: W in 1..1280", W=w)
    for y, row in enumerate(frame):
        _check(len(row) == w, f"{name}: rows of equal width", y=y, width=len(row), W=w)
        for x, v in enumerate(row):
            _check(isinstance(v, int) and 0 <= v <= 1023, f"{name}: pixel in 0..1023",
                   y=y, x=x, value=v)


# ---------------------------------------------------------------- guide, sums

def guide2(frame):
    """Second guide channel q = (p(x-1) + 2 p(x) + p(x+1) + 2) >> 2, columns clamped."""
    out = []
    for row in frame:
        w = len(row)
        out.append([(row[max(x - 1, 0)] + 2 * row[x] + row[min(x + 1, w - 1)] + 2) >> 2
                    for x in range(w)])
    return out


def box_sum(frame, radius):
    """(2R+1)^2 box sum with replicated borders, computed separably."""
    h, w = len(frame), len(frame[0])
    horiz = []
    for row in frame:
        padded = [row[0]] * radius + list(row) + [row[-1]] * radius
        acc = sum(padded[:2 * radius + 1])
        sums = [acc]
        for x in range(1, w):
            acc += padded[x + 2 * radius] - padded[x - 1]
            sums.append(acc)
        horiz.append(sums)
    out = []
    for c in range(h):
        rows = [horiz[_clamp(c + i, 0, h - 1)] for i in range(-radius, radius + 1)]
        out.append([sum(col) for col in zip(*rows)])
    return out


def window_sums(frame, radius, q=None):
    """Window sums (s1, s2, s11, s22, s12) of p = frame and q = guide2(frame),
    each a frame, for every coefficient pixel (c, x)."""
    _n(radius)
    p = frame
    if q is None:
        q = guide2(p)
    pp = [[a * a for a in row] for row in p]
    qq = [[b * b for b in row] for row in q]
    pq = [[a * b for a, b in zip(ra, rb)] for ra, rb in zip(p, q)]
    sums = tuple(box_sum(f, radius) for f in (p, q, pp, qq, pq))
    for name, s, bits in zip(("s1", "s2", "s11", "s22", "s12"), sums, (15, 15, 25, 25, 25)):
        for c, row in enumerate(s):
            for x, v in enumerate(row):
                _check(0 <= v < 1 << bits, f"{name} is at most {bits} bits", c=c, x=x, value=v)
    return sums


def covariances(s1, s2, s11, s22, s12, radius):
    """Scaled covariances (v11, v22, v12) of one pixel."""
    n, k = _n(radius), K_SHIFT[radius]
    v11 = (n * s11 - s1 * s1) >> k
    v22 = (n * s22 - s2 * s2) >> k
    c12 = n * s12 - s1 * s2
    v12 = _sign(c12) * (abs(c12) >> k)
    _check(0 <= v11 < 1 << 18, "v11 in [0, 2^18)", v11=v11, s1=s1, s11=s11)
    _check(0 <= v22 < 1 << 18, "v22 in [0, 2^18)", v22=v22, s2=s2, s22=s22)
    _check(-(1 << 18) < v12 < 1 << 18, "v12 in (-2^18, 2^18)", v12=v12)
    return v11, v22, v12


# ---------------------------------------------------------------- regression

def reciprocal(det):
    """Normalized reciprocal of det: returns (k, dn, y1), y1 ~ 2^16 / (dn / 2^35)."""
    _check(1 <= det < 1 << 36, "1 <= det < 2^36", det=det)
    k = det.bit_length() - 1
    _check(0 <= k <= 35, "k in 0..35", k=k)
    dn = det << (35 - k)
    _check(dn >> 35 == 1, "dn is 36 bits with bit 35 set", dn=dn)
    y0 = TD[_bits(dn, 34, 28)]
    uh = _bits(dn, 35, 18)
    e1 = ((1 << 28) - uh * y0) >> 10
    _check(0 <= e1 < 1 << 18, "e1 is 18 bits", e1=e1, det=det)
    y1 = (y0 * e1) >> 11
    _check(0 <= y1 < 1 << 17, "y1 is 17 bits", y1=y1, det=det)
    return k, dn, y1


def _top18(v, k):
    """(v << (35 - k))[35:18] for 0 <= v < det, i.e. v normalized like det."""
    w = v << (35 - k)
    _check(0 <= w < 1 << 36, "normalized numerator fits 36 bits", value=v, k=k)
    return _bits(w, 35, 18)


def regression(v11, v22, v12, s1, s2, eps, radius):
    """Gains a1, a2 (9 fraction bits) and offset b of one coefficient pixel."""
    _check(isinstance(eps, int) and 1 <= eps <= 65535, "e in 1..65535", e=eps)
    n = _n(radius)
    d11 = v11 + eps
    d22 = v22 + eps
    det = d11 * d22 - v12 * v12
    _check(1 <= det < 1 << 36, "1 <= det < 2^36",
           det=det, v11=v11, v22=v22, v12=v12, e=eps)
    n1 = d22 * v11 - v12 * v12
    n2 = eps * v12
    k, _dn, y1 = reciprocal(det)

    if n1 <= 0:
        a1 = 0
    else:
        h = _top18(n1, k)
        a1 = min((h * y1 + (1 << 23)) >> 24, 512)

    m = abs(n2)
    if m >= det:
        a2 = 511 if v12 > 0 else -512
    else:
        h = _top18(m, k)
        t = (h * y1 + (1 << 23)) >> 24
        a2 = _clamp(_sign(v12) * t, -512, 511)

    x = (512 - a1) * s1 - a2 * s2
    _check(-(1 << 25) <= x < 1 << 25, "X is signed 26 bits", X=x, a1=a1, a2=a2, s1=s1, s2=s2)
    b = _clamp((x * RB[radius] + (1 << 29)) >> 30, -2048, 2047)
    _check(0 <= a1 <= 512 and -512 <= a2 <= 511 and -2048 <= b <= 2047,
           "coefficient field ranges", a1=a1, a2=a2, b=b)
    return a1, a2, b


def pack(a1, a2, b):
    """32-bit coefficient word: b in 31:20, a2 in 19:10, a1 in 9:0."""
    _check(0 <= a1 <= 512, "a1 in 0..512", a1=a1)
    _check(-512 <= a2 <= 511, "a2 in -512..511", a2=a2)
    _check(-2048 <= b <= 2047, "b in -2048..2047", b=b)
    return ((b & 0xFFF) << 20) | ((a2 & 0x3FF) << 10) | a1


def unpack(word):
    """Inverse of pack: (a1, a2, b)."""
    _check(0 <= word < 1 << 32, "word is 32 bits", word=word)
    a1 = word & 0x3FF
    a2 = (word >> 10) & 0x3FF
    b = (word >> 20) & 0xFFF
    a2 -= (a2 & 0x200) << 1
    b -= (b & 0x800) << 1
    _check(a1 <= 512, "a1 field in 0..512", a1=a1)
    return a1, a2, b


# ---------------------------------------------------------------- average

def _binomial3(frame):
    """3x3 sum with weights (2-|i|)(2-|j|), rows and columns clamped."""
    h, w = len(frame), len(frame[0])
    horiz = [[row[max(x - 1, 0)] + 2 * row[x] + row[min(x + 1, w - 1)] for x in range(w)]
             for row in frame]
    return [[a + 2 * b + c for a, b, c in
             zip(horiz[max(y - 1, 0)], horiz[y], horiz[min(y + 1, h - 1)])]
            for y in range(h)]


def average(a1, a2, b):
    """Binomial 3x3 averages (A1, A2, B) of the coefficient frames a1, a2, b."""
    out = tuple(_binomial3(f) for f in (a1, a2, b))
    for name, f, lo, hi in zip(("A1", "A2", "B"), out,
                               (0, -8192, -32768), (8192, 8176, 32752)):
        for y, row in enumerate(f):
            for x, v in enumerate(row):
                _check(lo <= v <= hi, f"{name} in {lo}..{hi}", y=y, x=x, value=v)
    return out


# ---------------------------------------------------------------- reconstruct

def reconstruct(p, q, A1, A2, B, gain_fine, gain_medium):
    """Output pixel from p, q, the averaged coefficients and the gains."""
    _check(0 <= p <= 1023 and 0 <= q <= 1023, "p and q are 10 bits", p=p, q=q)
    _check(0 <= A1 <= 8192 and -8192 <= A2 <= 8176 and -32768 <= B <= 32752,
           "averaged coefficient ranges", A1=A1, A2=A2, B=B)
    _check(0 <= gain_fine <= 255 and 0 <= gain_medium <= 255, "gains are 8 bits",
           gf=gain_fine, gm=gain_medium)
    base = _clamp((A1 * p + A2 * q + 512 * B + 4096) >> 13, 0, 1023)
    df = p - q
    dm = q - base
    uf = (gain_fine - 64) * df
    um = (gain_medium - 64) * dm
    _check(abs(uf) < 1 << 18 and abs(um) < 1 << 18, "abs(uf), abs(um) < 2^18", uf=uf, um=um)
    g1 = A1 >> 4
    g2 = A2 >> 4
    _check(0 <= g1 <= 512 and -512 <= g2 <= 511, "g ranges", g1=g1, g2=g2)
    P = uf * g1 + um * g2
    G = g1 * g1 + g2 * g2
    S = g1 + g2
    _check(abs(P) < 1 << 28, "abs(P) < 2^28", P=P)
    if G != 0 and P * dm < 0:
        k2 = G.bit_length() - 1
        _check(0 <= k2 <= 19, "k2 in 0..19", k2=k2, G=G)
        gn = G << (19 - k2)
        _check(gn >> 19 == 1, "gn is 20 bits with bit 19 set", gn=gn)
        T = (abs(P) * TG[_bits(gn, 18, 12)]) >> (9 + k2)
        _check(T < 1 << 19, "T < 2^19", T=T, P=P, G=G)
        r = _sign(P) * T * S
        _check(abs(r) < 1 << 20, "abs(r) < 2^20", r=r, T=T, S=S)
    else:
        r = 0
    return _clamp(p + ((uf + um - r + 32) >> 6), 0, 1023)


# ---------------------------------------------------------------- frame

def compute_frame(frame, eps=256, gain_fine=64, gain_medium=64, radius=2):
    """All intermediate frames of the enhancer (no bypass): a dict with q, the
    window sums, v11/v22/v12, a1/a2/b, the packed words, A1/A2/B and out."""
    _check_frame(frame)
    _check(isinstance(eps, int) and 1 <= eps <= 65535, "e in 1..65535", e=eps)
    p = [list(row) for row in frame]
    q = guide2(p)
    s1, s2, s11, s22, s12 = window_sums(p, radius, q)
    h, w = len(p), len(p[0])
    v11 = [[0] * w for _ in range(h)]
    v22 = [[0] * w for _ in range(h)]
    v12 = [[0] * w for _ in range(h)]
    a1 = [[0] * w for _ in range(h)]
    a2 = [[0] * w for _ in range(h)]
    b = [[0] * w for _ in range(h)]
    words = [[0] * w for _ in range(h)]
    for c in range(h):
        for x in range(w):
            cv = covariances(s1[c][x], s2[c][x], s11[c][x], s22[c][x], s12[c][x], radius)
            v11[c][x], v22[c][x], v12[c][x] = cv
            co = regression(*cv, s1[c][x], s2[c][x], eps, radius)
            a1[c][x], a2[c][x], b[c][x] = co
            words[c][x] = pack(*co)
    A1, A2, B = average(a1, a2, b)
    out = [[reconstruct(p[y][x], q[y][x], A1[y][x], A2[y][x], B[y][x], gain_fine, gain_medium)
            for x in range(w)] for y in range(h)]
    return dict(p=p, q=q, s1=s1, s2=s2, s11=s11, s22=s22, s12=s12, v11=v11, v22=v22,
                v12=v12, a1=a1, a2=a2, b=b, words=words, A1=A1, A2=A2, B=B, out=out)


def enhance_frame(frame, eps=256, gain_fine=64, gain_medium=64, bypass=False, radius=2):
    """Output frame of the enhancer for one input frame and parameter set."""
    if bypass:
        _check_frame(frame)
        return [list(row) for row in frame]
    return compute_frame(frame, eps, gain_fine, gain_medium, radius)["out"]


def main(argv=None):
    """IN and OUT are text frames: one row per line, pixels as decimal ints."""
    import argparse
    ap = argparse.ArgumentParser(description="Chiayi-DE reference model. " + main.__doc__)
    ap.add_argument("input")
    ap.add_argument("output")
    ap.add_argument("--eps", type=int, default=256)
    ap.add_argument("--gain-fine", type=int, default=64)
    ap.add_argument("--gain-medium", type=int, default=64)
    ap.add_argument("--bypass", action="store_true")
    ap.add_argument("--radius", type=int, default=2)
    a = ap.parse_args(argv)
    with open(a.input) as f:
        frame = [[int(t) for t in line.split()] for line in f if line.strip()]
    out = enhance_frame(frame, a.eps, a.gain_fine, a.gain_medium, a.bypass, a.radius)
    with open(a.output, "w") as f:
        f.writelines(" ".join(map(str, row)) + "\n" for row in out)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())

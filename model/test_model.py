"""Tests of the Chiayi-DE reference model.  Run from the project root:
python3 -m pytest -q model
"""

import math
import os
import random
import sys
import time

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chiayi_de_model as m  # noqa: E402


# ------------------------------------------------------------------ direct formulas

def clamp(v, lo, hi):
    return max(lo, min(hi, v))


TD_F = [math.floor(1024 / (1 + (i + 0.5) / 128) + 0.5) for i in range(128)]
TG_F = [math.floor(512 / (1 + (j + 0.5) / 128) + 0.5) for j in range(128)]


def sgn(v):
    return (v > 0) - (v < 0)


def direct_regression(v11, v22, v12, s1, s2, eps, R):
    """a1, a2, b written directly from the specification (floor division,
    float-built table, bit fields by division and modulo)."""
    d11, d22 = v11 + eps, v22 + eps
    det = d11 * d22 - v12 * v12
    n1 = d22 * v11 - v12 * v12
    n2 = eps * v12
    k = len(bin(det)) - 3
    dn = det * 2 ** (35 - k)
    y0 = TD_F[(dn // 2 ** 28) % 128]
    uh = dn // 2 ** 18
    e1 = (2 ** 28 - uh * y0) // 2 ** 10
    y1 = (y0 * e1) // 2 ** 11
    if n1 <= 0:
        a1 = 0
    else:
        h = (n1 * 2 ** (35 - k)) // 2 ** 18
        a1 = min((h * y1 + 2 ** 23) // 2 ** 24, 512)
    mm = abs(n2)
    if mm >= det:
        a2 = 511 if v12 > 0 else -512
    else:
        h = (mm * 2 ** (35 - k)) // 2 ** 18
        t = (h * y1 + 2 ** 23) // 2 ** 24
        a2 = clamp(sgn(v12) * t, -512, 511)
    X = (512 - a1) * s1 - a2 * s2
    RBc = {2: 83886, 1: 233017}[R]
    b = clamp((X * RBc + 2 ** 29) // 2 ** 30, -2048, 2047)
    return a1, a2, b


def direct_reconstruct(p, q, A1, A2, B, gf, gm):
    base = clamp((A1 * p + A2 * q + 512 * B + 4096) // 8192, 0, 1023)
    df, dm = p - q, q - base
    uf, um = (gf - 64) * df, (gm - 64) * dm
    g1, g2 = A1 // 16, A2 // 16
    Pr = uf * g1 + um * g2
    G = g1 * g1 + g2 * g2
    S = g1 + g2
    if G != 0 and Pr * dm < 0:
        k2 = len(bin(G)) - 3
        gn = G * 2 ** (19 - k2)
        T = (abs(Pr) * TG_F[(gn // 2 ** 12) % 128]) // 2 ** (9 + k2)
        r = sgn(Pr) * T * S
    else:
        r = 0
    return clamp(p + (uf + um - r + 32) // 64, 0, 1023)


def direct_pixel(frame, y, x, eps=256, gf=64, gm=64, R=2):
    """Output pixel (y, x) written directly from the specification's formulas:
    2-D loops and explicit clamping of every reference."""
    H, W = len(frame), len(frame[0])
    N = (2 * R + 1) ** 2
    K = {2: 10, 1: 7}[R]

    def P(r, c):
        return frame[clamp(r, 0, H - 1)][clamp(c, 0, W - 1)]

    def Q(r, c):
        r, c = clamp(r, 0, H - 1), clamp(c, 0, W - 1)
        return (P(r, c - 1) + 2 * P(r, c) + P(r, c + 1) + 2) // 4

    def coef(c, xx):
        s1 = s2 = s11 = s22 = s12 = 0
        for i in range(-R, R + 1):
            for j in range(-R, R + 1):
                a, b = P(c + i, xx + j), Q(c + i, xx + j)
                s1 += a
                s2 += b
                s11 += a * a
                s22 += b * b
                s12 += a * b
        v11 = (N * s11 - s1 * s1) // 2 ** K
        v22 = (N * s22 - s2 * s2) // 2 ** K
        c12 = N * s12 - s1 * s2
        v12 = sgn(c12) * (abs(c12) // 2 ** K)
        return direct_regression(v11, v22, v12, s1, s2, eps, R)

    A1 = A2 = B = 0
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            w = (2 - abs(i)) * (2 - abs(j))
            a1, a2, b = coef(clamp(y + i, 0, H - 1), clamp(x + j, 0, W - 1))
            A1 += w * a1
            A2 += w * a2
            B += w * b
    return direct_reconstruct(P(y, x), Q(y, x), A1, A2, B, gf, gm)


def random_window(rng, n):
    """Consistent window sums of n random (p, q) pairs."""
    lo = rng.randrange(1024)
    spread = rng.choice((1, 3, 20, 1024))
    vals = [(clamp(lo + rng.randrange(-spread, spread + 1), 0, 1023),
             clamp(lo + rng.randrange(-spread, spread + 1), 0, 1023)) for _ in range(n)]
    if rng.random() < 0.3:  # q correlated with p
        vals = [(a, clamp(a + rng.randrange(-spread // 4 - 1, spread // 4 + 2), 0, 1023))
                for a, _ in vals]
    return (sum(a for a, _ in vals), sum(b for _, b in vals), sum(a * a for a, _ in vals),
            sum(b * b for _, b in vals), sum(a * b for a, b in vals))


def step_frame(lo, hi, col, W=16, H=5):
    return [[lo if x < col else hi for x in range(W)] for _ in range(H)]


def negate(frame):
    return [[1023 - v for v in row] for row in frame]


def random_frame(rng, W, H, kind):
    if kind == "uniform":
        return [[rng.randrange(1024) for _ in range(W)] for _ in range(H)]
    if kind == "binary":
        return [[rng.choice((0, 1023)) for _ in range(W)] for _ in range(H)]
    if kind == "noise":
        lo = rng.randrange(1000)
        return [[lo + rng.randrange(24) for _ in range(W)] for _ in range(H)]
    if kind == "edges":  # smooth areas with random steps
        out = []
        base = [rng.randrange(1024) for _ in range(W)]
        for _ in range(H):
            out.append([clamp(v + rng.randrange(-3, 4), 0, 1023) for v in base])
        return out
    raise ValueError(kind)


# ------------------------------------------------------------------ tables

def test_table_endpoints():
    assert len(m.TD) == 128 and len(m.TG) == 128
    assert m.TD[0] == 1020 and m.TD[127] == 513
    assert m.TG[0] == 510 and m.TG[127] == 257
    for i in range(128):
        assert m.TD[i] == math.floor(1024 / (1 + (i + 0.5) / 128) + 0.5)
        assert m.TG[i] == math.floor(512 / (1 + (i + 0.5) / 128) + 0.5)
        assert 513 <= m.TD[i] <= 1020 and 257 <= m.TG[i] <= 510
    assert m.RB == {2: 83886, 1: 233017}
    assert m.K_SHIFT == {2: 10, 1: 7}


def test_reciprocal_brute_force():
    # y1 depends on dn only through uh = dn[35:18]: every uh value, both ends
    # of its dn range, plus random det over the whole legal range.
    rng = random.Random(11)
    dets = [uh << 18 for uh in range(1 << 17, 1 << 18)]
    dets += [((uh + 1) << 18) - 1 for uh in range(1 << 17, 1 << 18, 7)]
    dets += [rng.randrange(1, 1 << 36) for _ in range(20000)]
    dets += list(range(1, 4096))
    worst = 0.0
    for det in dets:
        k, dn, y1 = m.reciprocal(det)
        assert dn == det << (35 - k) and dn >> 35 == 1
        exact = 2 ** 16 / (dn / 2 ** 35)
        rel = abs(y1 - exact) / exact
        worst = max(worst, rel)
        assert rel <= 2 ** -14, (det, y1, exact)
    assert worst > 2 ** -16  # the check is not vacuous


def test_reciprocal_rejects_out_of_range():
    for det in (0, -1, 1 << 36):
        with pytest.raises(m.SpecBoundError):
            m.reciprocal(det)


# ------------------------------------------------------------------ pack

def test_pack_unpack():
    rng = random.Random(5)
    cases = [(0, 0, 0), (512, -512, -2048), (512, 511, 2047), (1, -1, -1)]
    cases += [(rng.randint(0, 512), rng.randint(-512, 511), rng.randint(-2048, 2047))
              for _ in range(2000)]
    for c in cases:
        w = m.pack(*c)
        assert 0 <= w < 1 << 32
        assert m.unpack(w) == c
    assert m.pack(512, -512, -2048) == (0x800 << 20) | (0x200 << 10) | 512
    assert m.pack(3, -1, -1) == 0xFFFFFC03
    for bad in ((513, 0, 0), (-1, 0, 0), (0, 512, 0), (0, -513, 0), (0, 0, 2048), (0, 0, -2049)):
        with pytest.raises(m.SpecBoundError):
            m.pack(*bad)


# ------------------------------------------------------------------ DR-6

@pytest.mark.parametrize("lo,hi,col", [(0, 1023, 8), (100, 900, 7)])
def test_step_edge_negative_symmetry(lo, hi, col):
    f = step_frame(lo, hi, col)
    n = negate(f)
    a, b = m.compute_frame(f), m.compute_frame(n)
    assert a["a1"] == b["a1"]
    assert a["a2"] == b["a2"]
    assert any(v for row in a["a1"] for v in row)  # the edge gives non-zero gains
    for fr, res in ((f, a), (n, b)):
        for (y, x) in ((2, col - 2), (2, col - 1), (2, col), (2, col + 1), (0, 0), (4, 15), (0, col)):
            assert res["out"][y][x] == direct_pixel(fr, y, x), (y, x)
    # far from the edge the frame is flat and passes unchanged
    assert a["out"][2][0] == lo and a["out"][2][15] == hi


def test_step_edge_direct_other_params():
    f = step_frame(0, 1023, 8)
    for fr in (f, negate(f)):
        for R, eps, gf, gm in ((1, 256, 64, 64), (2, 16, 200, 30), (2, 65535, 0, 255)):
            out = m.enhance_frame(fr, eps, gf, gm, radius=R)
            for x in range(5, 11):
                assert out[1][x] == direct_pixel(fr, 1, x, eps, gf, gm, R), (R, eps, x)


# ------------------------------------------------------------------ special frames

@pytest.mark.parametrize("level", [0, 1023])
def test_saturated(level):
    f = [[level] * 12 for _ in range(4)]
    for radius in (1, 2):
        res = m.compute_frame(f, eps=256, gain_fine=255, gain_medium=255, radius=radius)
        assert res["out"] == f
        assert all(v == 0 for row in res["a1"] + res["a2"] for v in row)
        assert all(v == level for row in res["b"] for v in row)


def test_flat_region_eps1():
    f = [[300] * 10 for _ in range(4)]
    for radius in (1, 2):
        res = m.compute_frame(f, eps=1, gain_fine=255, gain_medium=0, radius=radius)
        for c in range(4):
            for x in range(10):
                v11, v22, v12 = res["v11"][c][x], res["v22"][c][x], res["v12"][c][x]
                assert (v11, v22, v12) == (0, 0, 0)
                assert (v11 + 1) * (v22 + 1) - v12 * v12 == 1  # det = 1, the smallest
        assert all(v == 0 for row in res["A1"] + res["A2"] for v in row)  # g = 0
        assert res["out"] == f


def test_horizontal_ramp_eps1():
    W = 64
    f = [[4 * x + 10 for x in range(W)] for _ in range(5)]
    for radius in (1, 2):
        res = m.compute_frame(f, eps=1, gain_fine=64, gain_medium=64, radius=radius)
        for c in range(5):
            for x in range(W):
                v11, v22, v12 = res["v11"][c][x], res["v22"][c][x], res["v12"][c][x]
                det = (v11 + 1) * (v22 + 1) - v12 * v12
                assert 1 <= det < 1 << 36
        # interior: q = p, so v11 = v22 = v12 = v, a1 = a2 = v / (2v + 1) in Q9
        for x in range(radius + 1, W - radius - 1):
            v = res["v11"][2][x]
            assert v == res["v22"][2][x] == res["v12"][2][x] > 0
            for a in (res["a1"][2][x], res["a2"][2][x]):
                assert abs(a - 512 * v / (2 * v + 1)) <= 1
        for x in (0, 1, 31, 62, 63):
            assert res["out"][2][x] == direct_pixel(f, 2, x, 1, 64, 64, radius)
        m.enhance_frame(f, eps=1, gain_fine=255, gain_medium=255, radius=radius)


def test_unity_gains_are_identity():
    rng = random.Random(21)
    for kind in ("uniform", "noise", "edges"):
        f = random_frame(rng, 20, 6, kind)
        out = m.enhance_frame(f, eps=rng.randint(1, 4000), gain_fine=64, gain_medium=64)
        assert out == f

def test_bypass():
    rng = random.Random(3)
    f = random_frame(rng, 33, 5, "uniform")
    assert m.enhance_frame(f, eps=1, gain_fine=255, gain_medium=0, bypass=True) == f
    assert m.enhance_frame(f, bypass=True, radius=1) == f
    assert m.enhance_frame(f, gain_fine=160, gain_medium=96) != f


@pytest.mark.parametrize("radius", [1, 2])
def test_radius_direct(radius):
    rng = random.Random(100 + radius)
    f = random_frame(rng, 12, 5, "uniform")
    gf, gm, eps = 150, 90, 77
    out = m.enhance_frame(f, eps, gf, gm, radius=radius)
    for (y, x) in ((0, 0), (0, 11), (4, 0), (4, 11), (2, 5), (1, 1), (3, 10)):
        assert out[y][x] == direct_pixel(f, y, x, eps, gf, gm, radius)
    assert out != m.enhance_frame(f, eps, gf, gm, radius=3 - radius)


def test_random_frames_direct():
    """Every pixel of random frames against the direct formulas."""
    rng = random.Random(77)
    for i in range(8):
        kind = ("uniform", "binary", "noise", "edges")[i % 4]
        radius = 1 + (i // 4)
        f = random_frame(rng, 10, 4, kind)
        eps = rng.choice((2, 30, 256, 5000, 65535))
        gf, gm = rng.randrange(256), rng.randrange(256)
        out = m.enhance_frame(f, eps, gf, gm, radius=radius)
        for y in range(4):
            for x in range(10):
                assert out[y][x] == direct_pixel(f, y, x, eps, gf, gm, radius), (i, y, x)


def test_regression_against_direct():
    rng = random.Random(31)
    for i in range(30000):
        R = 1 + i % 2
        s = random_window(rng, (2 * R + 1) ** 2)
        v = m.covariances(*s, R)
        eps = rng.choice((2, 3, 17, 256, 4095, 65535, rng.randint(2, 65535)))
        assert m.regression(*v, s[0], s[1], eps, R) == direct_regression(*v, s[0], s[1], eps, R)


def test_reconstruct_against_direct():
    rng = random.Random(32)
    for i in range(40000):
        if i % 3 == 0:
            A1, A2 = rng.randint(0, 8192), rng.randint(-8192, 8176)
        else:  # small gradients: small k2, where T rounding matters most
            A1, A2 = rng.randint(0, 200), rng.randint(-200, 200)
        args = (rng.randrange(1024), rng.randrange(1024), A1, A2,
                rng.randint(-32768, 32752), rng.randrange(256), rng.randrange(256))
        assert m.reconstruct(*args) == direct_reconstruct(*args), args


def test_radius_rejected():
    with pytest.raises(m.SpecBoundError):
        m.enhance_frame([[0] * 8] * 3, radius=3)


# ------------------------------------------------------------------ borders

def padded_reference(frame, eps, gf, gm, R):
    """The enhancer computed on explicitly padded copies: p padded by R for the
    window, q computed with p padded by one column and then padded itself, the
    coefficient frames padded by one for the average.  No clamped indices."""
    H, W = len(frame), len(frame[0])

    def pad(f, n):
        rows = [[r[0]] * n + list(r) + [r[-1]] * n for r in f]
        return [rows[0]] * n + rows + [rows[-1]] * n

    q = []
    for row in frame:
        pr = [row[0]] + list(row) + [row[-1]]
        q.append([(pr[x] + 2 * pr[x + 1] + pr[x + 2] + 2) >> 2 for x in range(W)])
    pp, qp = pad(frame, R), pad(q, R)
    a1 = [[0] * W for _ in range(H)]
    a2 = [[0] * W for _ in range(H)]
    b = [[0] * W for _ in range(H)]
    n = 2 * R + 1
    for c in range(H):
        for x in range(W):
            wp = [v for r in pp[c:c + n] for v in r[x:x + n]]
            wq = [v for r in qp[c:c + n] for v in r[x:x + n]]
            s1, s2 = sum(wp), sum(wq)
            s11 = sum(v * v for v in wp)
            s22 = sum(v * v for v in wq)
            s12 = sum(u * v for u, v in zip(wp, wq))
            cv = m.covariances(s1, s2, s11, s22, s12, R)
            a1[c][x], a2[c][x], b[c][x] = m.regression(*cv, s1, s2, eps, R)
    a1p, a2p, bp = pad(a1, 1), pad(a2, 1), pad(b, 1)
    wts = [[1, 2, 1], [2, 4, 2], [1, 2, 1]]
    out = [[0] * W for _ in range(H)]
    for y in range(H):
        for x in range(W):
            A1 = sum(wts[i][j] * a1p[y + i][x + j] for i in range(3) for j in range(3))
            A2 = sum(wts[i][j] * a2p[y + i][x + j] for i in range(3) for j in range(3))
            B = sum(wts[i][j] * bp[y + i][x + j] for i in range(3) for j in range(3))
            out[y][x] = m.reconstruct(frame[y][x], q[y][x], A1, A2, B, gf, gm)
    return out


@pytest.mark.parametrize("radius", [1, 2])
def test_border_replication(radius):
    rng = random.Random(40 + radius)
    for kind in ("uniform", "edges", "binary"):
        f = random_frame(rng, 9, 4, kind)
        out = m.enhance_frame(f, 40, 180, 120, radius=radius)
        ref = padded_reference(f, 40, 180, 120, radius)
        assert out == ref
        for (y, x) in ((0, 0), (0, 8), (3, 0), (3, 8)):  # corners, direct too
            assert out[y][x] == direct_pixel(f, y, x, 40, 180, 120, radius)


def test_degenerate_sizes():
    # the block needs W >= 8 and H >= 3, the model does not care
    for f in ([[5]], [[0, 1023, 7]], [[100], [900], [3]], [[1023] * 1280]):
        out = m.enhance_frame(f)
        assert len(out) == len(f) and len(out[0]) == len(f[0])
    assert m.enhance_frame([[5]]) == [[5]]


def test_input_checks():
    for bad in ([[1024] * 8] * 3, [[-1] * 8] * 3, [[0] * 1281], [], [[0] * 8, [0] * 7]):
        with pytest.raises(m.SpecBoundError):
            m.enhance_frame(bad)
    for kw in (dict(eps=0), dict(eps=65536), dict(gain_fine=256), dict(gain_medium=-1)):
        with pytest.raises(m.SpecBoundError):
            m.enhance_frame([[1, 500, 3, 900, 5, 6, 7, 8]] * 3, **kw)


# ------------------------------------------------------------------ bounds

def test_random_frames_bounds():
    """Every stated bound is checked inside the model: any violation raises."""
    rng = random.Random(2024)
    for i in range(60):
        kind = ("uniform", "binary", "noise", "edges")[i % 4]
        radius = 1 + i % 2
        f = random_frame(rng, rng.randint(8, 24), rng.randint(3, 6), kind)
        eps = rng.choice((2, 3, 256, 65535, rng.randint(2, 65535)))
        gf = rng.choice((0, 64, 255, rng.randrange(256)))
        gm = rng.choice((0, 64, 255, rng.randrange(256)))
        res = m.compute_frame(f, eps, gf, gm, radius)
        for row in res["s1"] + res["s2"]:
            assert all(0 <= v < 1 << 15 for v in row)
        for row in res["s11"] + res["s22"] + res["s12"]:
            assert all(0 <= v < 1 << 25 for v in row)
        for r11, r22, r12 in zip(res["v11"], res["v22"], res["v12"]):
            for v11, v22, v12 in zip(r11, r22, r12):
                assert 0 <= v11 < 1 << 18 and 0 <= v22 < 1 << 18
                assert -(1 << 18) <= v12 < 1 << 18
                assert 1 <= (v11 + eps) * (v22 + eps) - v12 * v12 < 1 << 36
        for row in res["words"]:
            assert all(0 <= w < 1 << 32 for w in row)
        for row in res["A1"]:
            assert all(0 <= v <= 8192 for v in row)
        for row in res["A2"]:
            assert all(-8192 <= v <= 8176 for v in row)
        for row in res["B"]:
            assert all(-32768 <= v <= 32752 for v in row)
        for row in res["out"]:
            assert all(0 <= v <= 1023 for v in row)


def test_reconstruct_bounds_full_argument_range():
    """P, T and r bounds over arbitrary arguments in the stated ranges,
    including small gradients (|g| = 1, 2) where T is largest."""
    rng = random.Random(9)
    for i in range(40000):
        if i % 2:
            A1, A2 = rng.randint(0, 8192), rng.randint(-8192, 8176)
        else:
            A1, A2 = rng.randint(0, 40), rng.randint(-40, 40)
        p, q = rng.choice((0, 1023, rng.randrange(1024))), rng.choice((0, 1023, rng.randrange(1024)))
        gf, gm = rng.choice((255, rng.randrange(256))), rng.choice((255, rng.randrange(256)))
        out = m.reconstruct(p, q, A1, A2, rng.randint(-32768, 32752), gf, gm)
        assert 0 <= out <= 1023


def test_regression_bounds_extremes():
    rng = random.Random(13)
    for radius in (1, 2):
        n = (2 * radius + 1) ** 2
        for _ in range(4000):
            # consistent statistics from a random window of p and q values
            vals = [(rng.choice((0, 1023, rng.randrange(1024))), rng.choice((0, 1023, rng.randrange(1024))))
                    for _ in range(n)]
            s1 = sum(a for a, _ in vals)
            s2 = sum(b for _, b in vals)
            s11 = sum(a * a for a, _ in vals)
            s22 = sum(b * b for _, b in vals)
            s12 = sum(a * b for a, b in vals)
            cv = m.covariances(s1, s2, s11, s22, s12, radius)
            for eps in (2, rng.randint(2, 65535), 65535):
                a1, a2, b = m.regression(*cv, s1, s2, eps, radius)
                assert m.unpack(m.pack(a1, a2, b)) == (a1, a2, b)


# ------------------------------------------------------------------ smallest regularization

# With v12 floored, this 8 x 3 frame gave v11 = v22 = 0, v12 = -1 and det = 0
# at e = 1. Rounding v12 toward zero keeps det at 1 or more.
LOW_CONTRAST_FRAME = [[512, 512, 512, 512, 512, 514, 513, 514]] * 3


@pytest.mark.parametrize("radius", [1, 2])
def test_low_contrast_at_eps1(radius):
    m.enhance_frame(LOW_CONTRAST_FRAME, eps=1, radius=radius)


def test_low_contrast_covariances():
    s = [x[0][7] for x in m.window_sums(LOW_CONTRAST_FRAME, 2)]
    assert s == [12845, 12845, 6599765, 6599765, 6599760]
    assert m.covariances(*s, 2) == (0, 0, 0)


def test_eps1_random_low_noise():
    rng = random.Random(31)
    for _ in range(300):
        base = rng.randrange(1020)
        f = [[base + rng.randrange(4) for _ in range(8)] for _ in range(3)]
        m.enhance_frame(f, eps=1, radius=rng.choice((1, 2)))


# ------------------------------------------------------------------ speed, cli

def test_speed_1280x8():
    rng = random.Random(8)
    f = random_frame(rng, 1280, 8, "uniform")
    t = time.perf_counter()
    m.enhance_frame(f)
    assert time.perf_counter() - t < 5.0


def test_cli(tmp_path):
    f = step_frame(0, 1023, 8, W=12, H=3)
    src, dst = tmp_path / "in.txt", tmp_path / "out.txt"
    src.write_text("".join(" ".join(map(str, r)) + "\n" for r in f))
    assert m.main([str(src), str(dst), "--eps", "100", "--gain-fine", "128"]) == 0
    got = [[int(t) for t in line.split()] for line in dst.read_text().splitlines()]
    assert got == m.enhance_frame(f, eps=100, gain_fine=128)

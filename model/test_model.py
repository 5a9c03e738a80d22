# ==========================================================================
# test_model.py : self-tests of the reference model
# ==========================================================================
import cmath
import math
import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases as gc  # noqa: E402
import pmi_model as pm  # noqa: E402
from pmi_tables import LOG_BITS, LOG_MANT  # noqa: E402

SIGMA = np.array(pm.SIGMA, dtype=float).T


# ==========================================================================
# Floating-point references
# ==========================================================================
def log_table_error():
    """Largest |L(x)/4096 - log2(x)| over a mantissa bin, table rounding included."""
    worst = 0.0
    for i, value in enumerate(LOG_MANT):
        for edge in (i / (1 << LOG_BITS), (i + 1) / (1 << LOG_BITS)):
            worst = max(worst, abs(value / 4096 - math.log2(1 + edge)))
    return worst


def complex_of(z):
    return complex(z[0], z[1])


def own_block(rec):
    e01 = complex_of(rec["E01"])
    return np.array([[rec["E00"], e01], [e01.conjugate(), rec["E11"]]])


def q_matrix(rec):
    q = np.zeros((4, 4), complex)
    for i in range(4):
        q[i, i] = rec["Q%d%d" % (i, i)]
    for i, j in pm.UPPER:
        q[i, j] = complex_of(rec["Q%d%d" % (i, j)])
        q[j, i] = q[i, j].conjugate()
    return q


def float_grams(records, c, partners, noise, hyp):
    """Layer Gram over the noise for every i2, built from the precoder columns."""
    rec = records[c]
    rank, i13 = pm.hypothesis(hyp)
    grams = []
    if rank == 1:
        for i2 in range(4):
            w = np.array([[1], [1j ** i2]])
            grams.append(w.conj().T @ own_block(rec) @ w / noise[1])
    elif rank == 2:
        cross = np.array([complex_of(z) for z in pm.cross_block(rec, i13)]).reshape(2, 2)
        block = np.block([[own_block(rec), cross],
                          [cross.conj().T, own_block(records[partners[c][i13][1]])]])
        for i2 in range(2):
            phi = 1j ** i2
            w = np.array([[1, 0], [phi, 0], [0, 1], [0, -phi]])
            grams.append(w.conj().T @ block @ w / noise[2])
    else:
        theta = cmath.exp(1j * math.pi * i13 / 4)
        for i2 in range(2):
            phi = 1j ** i2
            w = np.diag([1, theta, phi, phi * theta]) @ SIGMA[:, :rank]
            grams.append(w.conj().T @ q_matrix(rec) @ w / (4 * noise[rank]))
    return grams


def mmse_caps(gram):
    error = np.linalg.inv(np.eye(gram.shape[0]) + gram)
    return [min(max(-math.log2(error[k, k].real), 0.0), 65535 / 4096) for k in range(gram.shape[0])]


def layer_tolerance(rank, n_scaled):
    """Per-layer bound in bits: the log terms plus the rotation rounding (rank 3 and 4).

    Each cap adds or subtracts at most three L() values. In ranks 3 and 4 the
    theta_p rotation rounds four off-diagonal entries by at most 1/2 per part, so
    a rotated form moves by at most 4 units. q is at least 4 n'^3 and the
    rank-3 minor at least 64 n' times its largest diagonal (guarded units), which
    bounds the relative errors below. The rounding of the scaled matrix moves each
    entry by at most 1/2 step, which the floor of three steps on n' keeps small.
    """
    terms = 2 if rank == 1 else 3
    bound = terms * log_table_error() + 0.001
    if rank >= 3:
        bound += -math.log2(1 - 4 / (4 * n_scaled ** 3))
    if rank == 3:
        bound += -math.log2(1 - (16 + 32 / n_scaled) / (64 * n_scaled))
    return bound


def random_report(seed, n_sb, k):
    rng = random.Random(seed)
    l0 = rng.randrange(32)
    paths = [gc.random_path(rng, (l0 + rng.randint(-3, 3)) % 32, rng.randrange(8), rng.choice([40, 150, 400]))
             for _ in range(rng.randint(1, 6))]
    noise = rng.choice([0.5, 6, 40, 200, 900])
    beats, _ = gc.channel_report(n_sb, paths, noise, rng)
    return pm.run_stream(beats, k)[0]


# ==========================================================================
# Number formats
# ==========================================================================
def test_rne_negative_halves():
    cases = {(-1, 1): 0, (-3, 1): -2, (-5, 1): -2, (-7, 1): -4, (-2, 2): 0, (-6, 2): -2, (-10, 2): -2,
             (-14, 2): -4, (1, 1): 0, (3, 1): 2, (5, 1): 2, (-3, 2): -1, (-5, 2): -1, (-7, 0): -7}
    for (x, k), expected in cases.items():
        assert pm.rne(x, k) == expected, (x, k)
    rng = random.Random(1)
    for _ in range(2000):
        x, k = rng.randrange(-1 << 40, 1 << 40), rng.randrange(1, 20)
        assert pm.rne(-x, k) == -pm.rne(x, k)
        assert abs(pm.rne(x, k) - x / (1 << k)) <= 0.5


def test_log_table():
    # half a bin of log2(1 + x) at x = 0 plus the table's own rounding
    assert log_table_error() < 1 / (1 << LOG_BITS) / math.log(2) / 2 + 0.5 / 4096 + 1e-9
    rng = random.Random(2)
    for _ in range(2000):
        x = rng.randrange(1, 1 << 66)
        assert abs(pm.log2q(x) / 4096 - math.log2(x)) <= log_table_error()
    assert pm.log2q(0) == 0 and pm.log2q(-5) == 0 and pm.log2q(1) == LOG_MANT[0]


# ==========================================================================
# FFT
# ==========================================================================
def test_fft_against_float():
    rng = random.Random(3)
    for _ in range(20):
        ports = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
        ys = pm.vector_beams(ports)
        for b in rng.sample(range(256), 24):
            l, m = divmod(b, 8)
            exact = sum(complex(*ports[2 * n1 + n2]) * cmath.exp(2j * math.pi * (l * n1 / 32 + m * n2 / 8))
                        for n1 in range(8) for n2 in range(2)) / 2
            # twiddles carry 8 fractional bits and two rounding steps follow
            assert abs(complex(*ys[b]) - exact) < 24 + abs(exact) * 0.01
            assert pm.beam_value(ports, l, m, 0, 8) == ys[b]
            assert max(abs(ys[b][0]), abs(ys[b][1])) < 1 << 15


# ==========================================================================
# Adjugate
# ==========================================================================
def test_adjugate_against_inverse():
    rng = np.random.default_rng(4)
    for _ in range(50):
        a = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
        m = a.conj().T @ a
        m = m * (60000 / m.diagonal().real.max()) + 3 * np.eye(4)
        mi = [[(int(round(m[i, j].real)), int(round(m[i, j].imag))) for j in range(4)] for i in range(4)]
        for i in range(4):
            mi[i][i] = (mi[i][i][0], 0)
            for j in range(i):
                mi[i][j] = pm.conj(mi[j][i])
        adj, det = pm.adjugate(mi)
        assert det[1] == 0 and det[0] > 0
        for i in range(4):
            for j in range(4):
                assert adj[i][j] == pm.conj(adj[j][i])
                row = [pm.cmul(mi[i][t], adj[t][j]) for t in range(4)]
                assert (sum(z[0] for z in row), sum(z[1] for z in row)) == ((det[0], 0) if i == j else (0, 0))
        mf = np.array([[complex(*z) for z in row] for row in mi])
        af = np.array([[complex(*z) for z in row] for row in adj])
        assert np.allclose(af / det[0], np.linalg.inv(mf), rtol=1e-9, atol=1e-12)


# ==========================================================================
# Capacity against floating-point MMSE
# ==========================================================================
@pytest.mark.parametrize("seed", range(6))
def test_capacity_against_float_mmse(seed):
    result = random_report(seed, 2, 8)
    _, n, _ = result["noise"]
    seen = set()
    for sub in result["subbands"]:
        records = sub["records"]
        for c in range(len(records)):
            caps = pm.evaluate(records, c, result["partners"], result["noise"])
            # ranks 3 and 4 see the noise term of the scaled matrix, floored at three steps
            scaled = {v: pm.scaled_noise(records[c], n[v]) for v in (3, 4)}
            n_eff = list(n)
            for v, (e, n_scaled) in scaled.items():
                n_eff[v] = n_scaled << e
            for hyp in range(pm.HYPS):
                rank = pm.hypothesis(hyp)[0]
                tol = layer_tolerance(rank, scaled[rank][1] if rank >= 3 else n[rank])
                for i2, gram in enumerate(float_grams(records, c, result["partners"], n_eff, hyp)):
                    reference = mmse_caps(gram)
                    assert len(caps[hyp][i2]) == rank
                    for layer, value in enumerate(caps[hyp][i2]):
                        assert abs(value / 4096 - reference[layer]) <= tol, (c, hyp, i2, layer)
                    seen.add(rank)
    assert seen == {1, 2, 3, 4}


def precoder(b, rank, i13, i2):
    """Normalized Type I precoder of 32 ports, (N1, N2) = (8, 2), (O1, O2) = (4, 4)."""
    def beam(l, m, length, oversampled):
        return np.kron(np.exp(2j * math.pi * l * np.arange(length) / oversampled),
                       np.array([1, cmath.exp(2j * math.pi * m / 8)]))

    l1, m = divmod(b, 8)
    phi = 1j ** i2
    v = beam(l1, m, 8, 32)
    if rank == 1:
        return np.concatenate([v, phi * v])[:, None] / math.sqrt(32)
    if rank == 2:
        lp, mp = divmod(pm.partner_beam(b, i13), 8)
        vp = beam(lp, mp, 8, 32)
        return np.stack([np.concatenate([v, phi * v]), np.concatenate([vp, -phi * vp])], 1) / 8
    vt = beam(l1 // 2, m, 4, 16)
    theta = cmath.exp(1j * math.pi * i13 / 4)
    columns = [np.concatenate([vt, s[1] * theta * vt, s[2] * phi * vt, s[3] * phi * theta * vt])
               for s in pm.SIGMA[:rank]]
    return np.stack(columns, 1) / math.sqrt(32 * rank)


@pytest.mark.parametrize("seed", range(3))
def test_capacity_against_precoders(seed):
    """End to end from the channel: FFT, coefficients, covariance and noise scaling.

    The noise is set to an exact multiple of the noise step, so that nb carries
    no rounding. The 0.02-bit allowance over the per-layer bound is for the
    twiddle and 10-bit coefficient rounding. It is a margin, not a derived
    bound: on these three channels the largest error is 0.027 bit, still inside
    the per-layer bound alone.
    """
    rng = random.Random(seed + 40)
    l0 = rng.randrange(32)
    paths = [gc.random_path(rng, (l0 + rng.randint(-2, 2)) % 32, rng.randrange(8), 300)
             for _ in range(rng.randint(2, 5))]
    h = gc.channel(1, paths, 0, rng)
    words = gc.channel_words(h)
    s_c = pm.run_stream(gc.report(0, 1, 0xF, gc.ALL_BEAMS, words), 8)[0]["s_c"]
    nb = rng.choice([200, 1000, 5000])
    result = pm.run_stream(gc.report(nb << (2 * s_c + 3), 1, 0xF, gc.ALL_BEAMS, words), 8)[0]
    assert result["noise"][0] == nb
    channel = np.array([[complex(*h[0][r][p]) for p in range(32)] for r in range(4)])
    records = result["subbands"][0]["records"]
    checked = 0
    for c in range(8):
        caps = pm.evaluate(records, c, result["partners"], result["noise"])
        for hyp in range(pm.HYPS):
            rank, i13 = pm.hypothesis(hyp)
            if rank == 2 and not result["partners"][c][i13][0]:
                continue
            tol = layer_tolerance(rank, result["noise"][1][rank]) + 0.02
            for i2 in range(len(caps[hyp])):
                w = precoder(result["beams"][c], rank, i13, i2)
                reference = mmse_caps(w.conj().T @ channel.conj().T @ channel @ w / (nb << (2 * s_c + 3)))
                for layer, value in enumerate(caps[hyp][i2]):
                    assert abs(value / 4096 - reference[layer]) <= tol, (c, hyp, i2, layer)
                    checked += 1
    assert checked > 500


# ==========================================================================
# Selection
# ==========================================================================
def test_selection_tie_rule():
    k = 16
    power = [(7 << 12) | (b * 13 % 4096) for b in range(256)]
    for b in (200, 40, 3):
        power[b] = 9 << 12
    for b in (250, 100):
        power[b] = 0xFFFFFFFF
    beams, valid, few, _ = pm.select(power, gc.ALL_BEAMS, 0xF, k)
    # equal keys go to the lower index, whatever the low 12 bits
    assert beams == [100, 250, 3, 40, 200, 0, 1, 2] + list(range(4, 12))
    assert all(valid) and not few

    # restricted beams sort below every selectable one
    bitmap = gc.ALL_BEAMS & ~(1 << 100) & ~(1 << 0)
    beams, valid, few, _ = pm.select(power, bitmap, 0x3, k)
    assert beams == [250, 3, 40, 200, 1, 2] + list(range(4, 14))

    # fewer selectable beams than K: the weakest allowed come first, then restricted ones by index
    weak = [0] * 256
    weak[17] = 5000
    bitmap = (1 << 17) | (1 << 30) | (1 << 9)
    beams, valid, few, _ = pm.select(weak, bitmap, 0x1, k)
    assert beams[:3] == [17, 9, 30] and beams[3:] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 11, 12, 13]
    assert valid == [1, 1, 1] + [0] * 13 and few


# ==========================================================================
# Rank 3 at its own scale
# ==========================================================================
def test_rank3_own_scale():
    gram = np.array(gc.R1_GRAM, dtype=float)
    rank4 = sum(mmse_caps(gram))
    rank3 = sum(mmse_caps(gram[:3, :3] * 4 / 3))
    read_from_rank4 = sum(mmse_caps(gram)[:3])
    assert rank3 > rank4 > read_from_rank4
    assert abs(rank3 - 6.966) < 0.01 and abs(rank4 - 6.059) < 0.01

    n_sb = 2
    _, result = gc.r1_report(n_sb, 8)
    best = gc.best_by_rank(result)
    assert result["rank"] == 3 and result["status"] == pm.ST_OK
    assert best[3] > best[4]
    tol = 4 * layer_tolerance(4, result["noise"][1][4]) + 0.05
    assert abs(best[3] / 4096 / n_sb - rank3) < tol
    assert abs(best[4] / 4096 / n_sb - rank4) < tol


# ==========================================================================
# Stream, report and re-evaluation
# ==========================================================================
def stream_status(beats):
    return [(r["status"], r["latency"]) for r in pm.run_stream(beats, 8)]


def test_stream_status():
    words = [0] * 64
    good = gc.report(100, 2, 0xF, gc.ALL_BEAMS, words)
    assert stream_status(good) == [(pm.ST_OK, pm.latency(2, 8))]
    assert stream_status(gc.report(100, 2, 0xF, gc.ALL_BEAMS, words, tlast_at=40)) == [(pm.ST_ERR_SHORT, 8)]
    for extra in (1, 7):
        long_words = words + [0] * extra
        assert stream_status(gc.report(100, 2, 0xF, gc.ALL_BEAMS, long_words)) == [(pm.ST_ERR_LONG, 8)]
    assert stream_status(good[:2] + good[3:]) == [(pm.ST_ERR_CONFIG, 8)]
    assert stream_status(good[:3] + [good[0]] + good[3:]) == [(pm.ST_ERR_CONFIG, 8)]
    # a configuration beat among channel beats cuts the report and begins the next one
    assert stream_status(good[:10] + [good[0]] + good[10:]) == [(pm.ST_ERR_SHORT, 8), (pm.ST_ERR_CONFIG, 8)]
    # a missing TLAST closes the report at its last beat; the next report is kept
    assert stream_status(gc.report(100, 2, 0xF, gc.ALL_BEAMS, words + [0] * 3)[:-3] + [pm.Beat(0, 0, 0)] * 2 + good) \
        == [(pm.ST_ERR_LONG, 8), (pm.ST_OK, pm.latency(2, 8))]
    assert stream_status(gc.report(100, 0, 0xF, gc.ALL_BEAMS, words)) == [(pm.ST_ERR_RANGE, 8)]
    assert stream_status(gc.report(100, 19, 0xF, gc.ALL_BEAMS, words)) == [(pm.ST_ERR_RANGE, 8)]
    assert stream_status(gc.report(100, 2, 0x0, gc.ALL_BEAMS, words)) == [(pm.ST_NO_PMI, pm.latency(2, 8))]
    # tlast on a configuration beat, alone and with a range error
    cut = [pm.Beat(1, 0, good[0].data), pm.Beat(1, 1, good[1].data)]
    assert stream_status(cut) == [(pm.ST_ERR_SHORT, 8)]
    bad = gc.report(100, 25, 0xF, gc.ALL_BEAMS, words)
    assert stream_status([pm.Beat(1, 1, bad[0].data)]) == [(pm.ST_ERR_RANGE, 8)]
    # a range error is detected before a later repeated configuration
    assert stream_status(bad[:3] + [bad[0]] + bad[3:]) == [(pm.ST_ERR_RANGE, 8)]
    # an early tlast does not touch the next report
    early = gc.report(100, 2, 0xF, gc.ALL_BEAMS, words, tlast_at=5)
    assert stream_status(early + good) == [(pm.ST_ERR_SHORT, 8), (pm.ST_OK, pm.latency(2, 8))]


def test_report_fields():
    result = pm.run_stream(gc.report(100, 25, 0xF, gc.ALL_BEAMS, [0] * 32), 8)[0]
    assert result["beats"] == [(0xC5A1 << 48) | (11 << 36) | (25 << 18), 0, 0]
    result = random_report(11, 3, 8)
    header = result["beats"][0]
    assert header >> 48 == 0xC5A1 and (header >> 40) & 0xFF == 0
    assert (header >> 33) & 7 == result["rank"] and (header >> 18) & 0x1F == 3
    assert header & 0x3FFFF == 0
    assert result["beats"][1] >> 6 == 0


def test_reevaluation_matches_search():
    result = random_report(12, 3, 8)
    g = result["winner"]
    c, hyp = divmod(g, pm.HYPS)
    for s, (i2, caps) in enumerate(result["reeval"]):
        assert (i2, sum(caps)) == result["subbands"][s]["best"][g]
    assert sum(sum(caps) for _, caps in result["reeval"]) == result["sums"][g]
    mean = [min(65535, (v * pm.RECIP_NSB[3] + 32768) >> 16) for v in result["layer_sums"]]
    assert result["beats"][2] == sum(v << (16 * k) for k, v in enumerate(mean))


def test_latency():
    assert pm.latency(18, 16) == 20219
    for k in range(8, 21):
        assert pm.latency(18, k) <= 21000 + 500 * (k - 16)


# ==========================================================================
# Cases of the second review
# ==========================================================================
def diagonal_record(q):
    rec = {"E00": q, "E11": q, "E01": (0, 0)}
    for i in range(4):
        rec["Q%d%d" % (i, i)] = q
    for i, j in pm.UPPER:
        rec["Q%d%d" % (i, j)] = (0, 0)
    return rec


def test_layer_sums_do_not_saturate():
    # Four equal orthogonal layers at SINR 63: rank 4 gives 4 x 6 = 24 bits,
    # rank 3 gives 3 x log2(85) = 19.2; a Q4.12 total would hold neither.
    noise = pm.noise_terms(4 << 3, 0)
    assert noise[1][4] == 4
    rec = diagonal_record(63 * 4)
    inv = pm.inverses(rec, noise)
    total4 = max(sum(layers) for layers in pm.rank4(inv, noise).values())
    total3 = max(sum(layers) for layers in pm.rank3(inv, noise).values())
    assert total4 > 65535 and total3 > 65535
    assert abs(total4 / 4096 - 24.0) < 0.05 and abs(total3 / 4096 - 3 * math.log2(85)) < 0.1
    assert total4 > total3


def test_rounded_covariance_stays_definite():
    # One antenna sees 100 and 101 on the two polarizations: the rounded
    # entries 156, 159 and 158 make I + G indefinite without a noise floor.
    noise = pm.noise_terms(0, 0)
    assert noise[1][2] == 2 * pm.NOISE_FLOOR
    rec = {"E00": 156, "E11": 159, "E01": (158, 0)}
    x = pm.cross_block(rec, 0)
    rank2 = pm.rank2(rec, rec, x, noise)
    rank1 = pm.rank1(rec, noise)
    for i2 in range(2):
        n = noise[1][2]
        a = n + 156 + 159 + 2 * pm.phase((158, 0), i2)[0]
        b = n + 156 + 159 - 2 * pm.phase((158, 0), i2)[0]
        c = (156 - 159 - pm.phase((158, 0), i2)[0] + pm.conj(pm.phase((158, 0), i2))[0],
             -pm.phase((158, 0), i2)[1] + pm.conj(pm.phase((158, 0), i2))[1])
        assert a * b - (c[0] ** 2 + c[1] ** 2) > 0
    # the channel has rank 1, so rank 2 must not beat it
    assert max(sum(layers) for layers in rank2) < max(sum(layers) for layers in rank1)


def half_record(half):
    """Q fields of the (half, pol) coefficient vectors half[i][r]."""
    rec = {"Q%d%d" % (i, i): pm.entry(half[i], half[i])[0] for i in range(4)}
    for i, j in pm.UPPER:
        rec["Q%d%d" % (i, j)] = pm.entry(half[i], half[j])
    return rec


def test_scaled_matrix_error_bounds():
    # delta_e bounds every part of M' - n' I - S / 2^(6 + e); c3 and c4 bound the
    # largest eigenvalue over the corners of that box, for 3x3 and 4x4 matrices.
    delta = []
    for e in range(6):
        period = 1 << (e + 8)
        delta.append(max(abs(pm.rne(pm.rne(s, 6), e) - s / (1 << (6 + e))) for s in range(-period, period)))
    assert delta[:3] == [0.5, 95 / 128, 5 / 8]
    assert all(delta[e] == 0.5 + 2.0 ** -(e + 1) for e in range(2, 6))
    corner = {}
    for n in (3, 4):
        pairs = [(i, j) for i in range(n) for j in range(i + 1, n)]
        worst = 0.0
        for signs in np.ndindex(*([4] * len(pairs))):
            m = np.eye(n, dtype=complex)
            for (i, j), k in zip(pairs, signs):
                m[i, j] = (1 - 2 * (k & 1)) + 1j * (1 - (k & 2))
                m[j, i] = np.conj(m[i, j])
            worst = max(worst, np.linalg.eigvalsh(m)[-1])
        corner[n] = worst
    assert abs(corner[3] - (2 + math.sqrt(3))) < 1e-9 and corner[4] < 5.028
    assert corner[3] * delta[1] < 3
    assert corner[4] * delta[0] < 3 and corner[4] * (0.5 + 1 / 16) < 3
    assert corner[4] * delta[1] < 4 and corner[4] * delta[2] < 4


def test_scaled_matrix_can_be_indefinite():
    # One antenna, nb = 4: e = 1 and n' = 3 at both ranks. M' has a negative
    # eigenvalue, its diagonal adjugate components stay positive, and the shift
    # from the diagonal still equals the shift over all components.
    column = [(-228, 72), (-56, 356), (-87, 93), (-279, -483)]
    rec = half_record([[column[i], (0, 0), (0, 0), (0, 0)] for i in range(4)])
    noise = pm.noise_terms(0, 0)
    for rank, (e, mp, _, det, e_adj, _) in pm.inverses(rec, noise).items():
        assert e == 1 and pm.scaled_noise(rec, noise[1][rank]) == (1, 3)
        assert det < 0
        assert np.linalg.eigvalsh(np.array([[complex(*z) for z in row] for row in mp]))[0] < -0.3
        exact, _ = pm.adjugate(mp)
        diagonal = [exact[i][i][0] for i in range(4)]
        assert min(diagonal) > 0
        assert e_adj == max(0, max(diagonal).bit_length() - (pm.ADJ_BITS - 1))


def test_ranks_3_and_4_only():
    # Columns 5 and 9 barred, one path at l1 = 7: a rank-3 or rank-4 PMI must
    # still be found, from a beam whose half-aperture vector is allowed.
    item = gc.ranks34_only(8)[0]
    result = item["results"][0]
    assert result["status"] in (pm.ST_OK, pm.ST_OK_FEW) and result["rank"] in (3, 4)
    l1, m = divmod(result["beam"], 8)
    assert pm.vt_ok(item["beats"][1].data | (item["beats"][2].data << 128), l1 // 2, m)

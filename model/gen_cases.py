#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : writes the testbench cases from the model
# ==========================================================================
"""Writes tests/cases from seeded channels and the reference model.

Each case is NAME.in.hex (input beats for $readmemh), NAME.out.hex (the three
expected report beats) and NAME.meta; index.txt lists the cases in order.
"""

import argparse
import cmath
import math
import multiprocessing
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pmi_model as pm  # noqa: E402

LINES = 1024
NSB = 18
ALL_BEAMS = (1 << 256) - 1


# ==========================================================================
# Channel model
# ==========================================================================
class Path:
    """One propagation path: beam (l, m), gain per receive antenna, phase of polarization 1."""

    def __init__(self, l, m, gains, pol, delay=0.0, xpr=1.0):
        self.l = l
        self.m = m
        self.gains = gains
        self.pol = pol
        self.delay = delay
        self.xpr = xpr


def random_path(rng, l, m, amplitude, delay_max=2.0):
    gains = [amplitude * complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) for _ in range(4)]
    return Path(l, m, gains, cmath.exp(2j * math.pi * rng.random()), delay_max * rng.random(),
                0.5 + rng.random())


def channel(n_sb, paths, noise_std, rng, levels=None):
    """h[s][r][port] as 12-bit (re, im), saturated; levels scales the paths of each subband."""
    h = []
    for s in range(n_sb):
        level = levels[s] if levels else 1.0
        per_rx = []
        for r in range(4):
            ports = []
            for port in range(32):
                pol, q = divmod(port, 16)
                n1, n2 = divmod(q, 2)
                acc = 0j
                for path in paths:
                    steer = cmath.exp(-2j * math.pi * (path.l * n1 / 32 + path.m * n2 / 8 + path.delay * s / NSB))
                    weight = path.pol * path.xpr if pol else 1.0
                    acc += path.gains[r] * weight * steer
                acc *= level
                if noise_std:
                    acc += complex(rng.gauss(0, noise_std), rng.gauss(0, noise_std))
                ports.append((max(-2048, min(2047, round(acc.real))), max(-2048, min(2047, round(acc.imag)))))
            per_rx.append(ports)
        h.append(per_rx)
    return h


def lane(value, junk):
    return (value & 0xFFF) | ((junk if junk is not None else (0xF if value < 0 else 0)) << 12)


def channel_words(h, junk_rng=None):
    words = []
    for per_rx in h:
        for ports in per_rx:
            for group in range(8):
                word = 0
                for k in range(4):
                    re, im = ports[4 * group + k]
                    jr = junk_rng.randrange(16) if junk_rng else None
                    ji = junk_rng.randrange(16) if junk_rng else None
                    word |= (lane(re, jr) | (lane(im, ji) << 16)) << (32 * k)
                words.append(word)
    return words


def noise_var_of(noise_std):
    return round(2 * noise_std * noise_std + 1 / 6)


def report(noise_var, n_sb, rank_mask, bitmap, words, tlast_at=None, reserved=0):
    beats = pm.config_beats(noise_var, n_sb, rank_mask, bitmap, reserved)
    last = len(words) - 1 if tlast_at is None else tlast_at
    beats += [pm.Beat(0, int(j == last), w) for j, w in enumerate(words[:last + 1])]
    return beats


def bar_columns(bitmap, columns):
    for l in columns:
        for m in range(8):
            bitmap &= ~(1 << (8 * l + m))
    return bitmap


def random_bitmap(rng, density):
    value = 0
    for b in range(256):
        if rng.random() < density:
            value |= 1 << b
    return value


# ==========================================================================
# Constructed channel of the rank-3 scale check
# ==========================================================================
R1_GRAM = [[3, 0, 0, 1], [0, 3, 0, 0], [0, 0, 3, 0], [1, 0, 0, 0.5]]


def cholesky(a):
    n = len(a)
    low = [[0.0] * n for _ in range(n)]
    for i in range(n):
        for j in range(i + 1):
            s = a[i][j] - sum(low[i][k] * low[j][k] for k in range(j))
            low[i][j] = math.sqrt(s) if i == j else s / low[j][j]
    return low


def random_unitary(rng, n):
    rows = []
    for _ in range(n):
        v = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(n)]
        for u in rows:
            dot = sum(x.conjugate() * y for x, y in zip(u, v))
            v = [y - dot * x for x, y in zip(u, v)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in v))
        rows.append([x / norm for x in v])
    return rows


def gram_channel(n_sb, gram, noise_cov, s_c, rng, l1=8, m=2, levels=None):
    """Channel whose half-aperture covariance at beam (l1, m), theta_0 and i2 = 0 is noise_cov * V gram V^T.

    V is the rank-4 column set over 2, so the rank-4 Gram over the noise is `gram`, scaled by
    levels[s]^2 in subband s when levels is given.
    Returns h and the noise variance that makes nb = noise_cov at shift s_c.
    """
    sigma = [[pm.SIGMA[k][r] for k in range(4)] for r in range(4)]
    target = [[noise_cov * sum(sigma[i][k] * gram[k][q] * sigma[j][q] for k in range(4) for q in range(4)) / 4
               for j in range(4)] for i in range(4)]
    low = cholesky(target)
    mix = random_unitary(rng, 4)
    # coefficient f[r][basis] = 8 * (mix * low^T)[r][basis], port value c = f * 2^s_c / 8; the
    # coefficients are then half of f, so the covariance is target / 4 and nb is noise_cov / 4
    f = [[8 * sum(mix[r][t] * low[basis][t] for t in range(4)) for basis in range(4)] for r in range(4)]
    lh = 2 * (l1 // 2)
    h = []
    for s in range(n_sb):
        level = levels[s] if levels else 1.0
        per_rx = []
        for r in range(4):
            ports = []
            for port in range(32):
                pol, q = divmod(port, 16)
                n1, n2 = divmod(q, 2)
                half, local = divmod(n1, 4)
                value = level * f[r][2 * pol + half] * (1 << s_c) / 8
                value *= cmath.exp(-2j * math.pi * (lh * local / 32 + m * n2 / 8))
                ports.append((max(-2048, min(2047, round(value.real))), max(-2048, min(2047, round(value.imag)))))
            per_rx.append(ports)
        h.append(per_rx)
    return h, (noise_cov >> 2) << (2 * s_c + 3)


def r1_report(n_sb, k, seed=7, noise_cov=1000, gram=R1_GRAM, rank_mask=0xF, levels=None):
    """Beats of the constructed report and the model's result; s_c found by iteration."""
    s_c = 3
    for _ in range(4):
        h, noise_var = gram_channel(n_sb, gram, noise_cov, s_c, random.Random(seed), levels=levels)
        beats = report(noise_var, n_sb, rank_mask, ALL_BEAMS, channel_words(h))
        result = pm.run_stream(beats, k)[0]
        if result["s_c"] == s_c:
            return beats, result
        s_c = result["s_c"]
    raise RuntimeError("coefficient shift did not settle")


# ==========================================================================
# Helpers on model results
# ==========================================================================
def best_by_rank(result):
    best = {}
    for g, s in enumerate(result["sums"]):
        if result["unmasked"][g]:
            rank = pm.hypothesis(g % pm.HYPS)[0]
            best[rank] = max(best.get(rank, -1), s)
    return best


def forced_pair_sum(words, result, c, i13):
    """Capacity sum of rank-2 hypothesis (c, i13) computed as if its partner were a candidate."""
    n_sb = result["n_sb"]
    h = pm.unpack_channel(words, n_sb)
    b = result["beams"][c]
    beams = [b, pm.partner_beam(b, i13)]
    partners = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    rows = pm.reevaluate(h, beams, partners, 0, 1 + i13, result["s_c"], result["noise"])
    return sum(sum(caps) for _, caps in rows)


def absent_pairs(result):
    """(c, i13) of rank-2 hypotheses masked only by an absent partner."""
    config = result["config"]
    out = []
    if not (config.rank_mask >> 1) & 1:
        return out
    for c, b in enumerate(result["beams"]):
        for i13 in range(1, 4):
            if (result["valid"][c] and pm.bit(config.bitmap, b) and not result["partners"][c][i13][0]
                    and pm.bit(config.bitmap, pm.partner_beam(b, i13))):
                out.append((c, i13))
    return out


def channel_report(n_sb, paths, noise_std, rng, rank_mask=0xF, bitmap=ALL_BEAMS, junk=None, reserved=0):
    h = channel(n_sb, paths, noise_std, rng)
    words = channel_words(h, junk)
    return report(noise_var_of(noise_std), n_sb, rank_mask, bitmap, words, reserved=reserved), words


# ==========================================================================
# Cases
# ==========================================================================
def case(name, beats, k, extra=None, note=""):
    start = time.time()
    results = pm.run_stream(beats, k)
    return {"name": name, "beats": beats, "results": results, "extra": extra or {},
            "seconds": time.time() - start, "note": note}


def find(k, seed, limit, make, accept):
    """First seed from `seed` whose report the model accepts; make(rng) gives (beats, words)."""
    for s in range(seed, seed + limit):
        beats, words = make(random.Random(s))
        result = pm.run_stream(beats, k)[0]
        if accept(result, words):
            return s, beats, words
    raise RuntimeError("no seed found from %d" % seed)


def workload(k):
    rng = random.Random(1001)
    carriers = [
        dict(paths=3, spread=3, amp=220, noise=25, mask=0xF, density=1.0, interference=0),
        dict(paths=5, spread=2, amp=120, noise=8, mask=0xF, density=0.7, interference=0),
        dict(paths=2, spread=6, amp=300, noise=60, mask=0x7, density=0.9, interference=400000, junk=True),
        dict(paths=4, spread=1, amp=160, noise=15, mask=0xB, density=0.8, interference=600000000),
    ]
    cases = []
    for index, carrier in enumerate(carriers):
        l0, m0 = rng.randrange(32), rng.randrange(8)
        paths = [random_path(rng, (l0 + rng.randint(-carrier["spread"], carrier["spread"])) % 32,
                             (m0 + rng.randint(-1, 1)) % 8, carrier["amp"]) for _ in range(carrier["paths"])]
        bitmap = ALL_BEAMS if carrier["density"] == 1.0 else random_bitmap(rng, carrier["density"])
        junk = random.Random(77) if carrier.get("junk") else None
        reserved = 0xABCD << 48 if carrier.get("junk") else 0
        # the configured noise includes interference that the estimates do not carry
        h = channel(NSB, paths, carrier["noise"], rng)
        noise_var = noise_var_of(carrier["noise"]) + carrier["interference"]
        beats = report(noise_var, NSB, carrier["mask"], bitmap, channel_words(h, junk), reserved=reserved)
        extra = {"carrier": index}
        if index < len(carriers) - 1:
            extra["then"] = "workload%d" % (index + 1)
        note = "ignored bits set" if junk else ""
        cases.append(case("workload%d" % index, beats, k, extra, note))
    return cases


RANK_SEARCH = {
    1: dict(mask=0xD, paths=(1, 1), amp=(40, 120), noise=(40, 120), spread=0, seed=100),
    2: dict(mask=0xB, paths=(2, 3), amp=(100, 300), noise=(10, 40), spread=4, seed=200),
    3: dict(mask=0x7, paths=(3, 5), amp=(100, 300), noise=(2, 20), spread=2, seed=300),
    4: dict(mask=0xE, paths=(4, 6), amp=(150, 400), noise=(1, 10), spread=2, seed=400),
}


def rank_case(k, rank):
    spec = RANK_SEARCH[rank]
    n_sb = 8

    def make(rng):
        l0, m0 = rng.randrange(32), rng.randrange(8)
        paths = [random_path(rng, (l0 + rng.randint(-spec["spread"], spec["spread"])) % 32,
                             (m0 + rng.randint(-1, 1)) % 8, rng.uniform(*spec["amp"]))
                 for _ in range(rng.randint(*spec["paths"]))]
        # bar a band of columns away from the paths
        bitmap = bar_columns(random_bitmap(rng, 0.9), [(l0 + 12 + i) % 32 for i in range(4)])
        return channel_report(n_sb, paths, rng.uniform(*spec["noise"]), rng, spec["mask"], bitmap)

    seed, beats, _ = find(k, spec["seed"], 400, make, lambda r, w: r["status"] == pm.ST_OK and r["rank"] == rank)
    return [case("rank%d" % rank, beats, k, {"seed": seed})]


def rank3_over_rank4(k):
    beats, result = r1_report(4, k)
    best = best_by_rank(result)
    extra = {"sum_rank3": best[3], "sum_rank4": best[4], "margin": best[3] - best[4]}
    return [case("rank3_over_rank4", beats, k, extra)]


def diagonal_gram(q, noise_cov):
    """Gram whose (half, pol) covariance target in gram_channel is diag(q)."""
    sigma = pm.SIGMA
    return [[sum(sigma[i][t] * q[t] * sigma[t][j] for t in range(4)) / (4 * noise_cov) for j in range(4)]
            for i in range(4)]


def winner_inverses(beats, result):
    """Per subband, the model's scaled matrices and adjugates of the winner's record."""
    c = result["slot"]
    h = pm.unpack_channel([beat.data for beat in beats if not beat.tuser], result["n_sb"])
    local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    out = []
    for s in range(result["n_sb"]):
        coef = pm.coefficients(h[s], [result["beams"][c]] * 2, result["s_c"])
        out.append(pm.inverses(pm.covariance(coef, local)[0], result["noise"]))
    return out


def adjugate_shifts(beats, result):
    """Per subband, the winner's adjugate shift and whether its largest component stands alone.

    Alone means that no component, the largest included, has the bit below the largest's top
    bit set, so a shift one too small would overflow the 24-bit entries.
    """
    out = []
    for inverses in winner_inverses(beats, result):
        _, scaled, _, _, e_adj, _ = inverses[result["rank"]]
        exact, _ = pm.adjugate(scaled)
        parts = [abs(v) for row in exact for z in row for v in z]
        top = max(parts).bit_length() - 1
        out.append((e_adj, top >= 1 and all(not (v >> (top - 1)) & 1 for v in parts)))
    return out


def rank34_sweep(k):
    """Ranks 3 and 4 over a level that falls 0.5 dB a subband, with one weak (half, pol) direction.

    The adjugate of the winner's matrix is then led by one entry, and every shift from 1 to 7
    occurs in a subband where that entry stands alone.
    """
    levels = [2 ** (-s / 12) for s in range(NSB)]
    cases = []
    for rank in (3, 4):
        for top in range(4000, 2000, -100):
            gram = diagonal_gram([top, 0.9 * top, 0.8 * top, 0.05], 16)
            beats, result = r1_report(NSB, k, noise_cov=16, gram=gram, rank_mask=1 << (rank - 1), levels=levels)
            shifts = adjugate_shifts(beats, result)
            if result["rank"] == rank and {e for e, alone in shifts if alone} >= set(range(1, 8)):
                break
        else:
            raise RuntimeError("no level gives every adjugate shift at rank %d" % rank)
        extra = {"top": top, "shifts": "".join("%d" % e for e, _ in shifts)}
        cases.append(case("rank%d_sweep" % rank, beats, k, extra))
    return cases


def mixed_gram(q, rotation, noise_cov):
    """Gram whose (half, pol) covariance target in gram_channel is rotation^T diag(q) rotation."""
    sigma = pm.SIGMA
    target = [[sum(rotation[t][i] * q[t] * rotation[t][j] for t in range(4)) for j in range(4)] for i in range(4)]
    return [[sum(sigma[i][a] * target[a][b] * sigma[b][j] for a in range(4) for b in range(4)) / (4 * noise_cov)
             for j in range(4)] for i in range(4)]


def random_rotation(rng, n):
    rows = []
    for _ in range(n):
        v = [rng.gauss(0, 1) for _ in range(n)]
        for u in rows:
            dot = sum(x * y for x, y in zip(u, v))
            v = [y - dot * x for x, y in zip(u, v)]
        norm = math.sqrt(sum(x * x for x in v))
        rows.append([x / norm for x in v])
    return rows


def rank4_full(k):
    """Rank 4 over four strong, unequal and mixed (half, pol) directions.

    The winner's M4' is well conditioned with off-diagonal entries in every row, so det(M4')
    reaches 2^36 or more in every subband and the determinant's sums use the upper bits of
    their 50-bit width, which the winners of the other rank-4 cases (2^24 to 2^32) leave idle.
    """
    rotation = random_rotation(random.Random(1800), 4)
    levels = [2 ** (-s / 24) for s in range(8)]
    for top in range(12000, 24001, 1000):
        gram = mixed_gram([top, 0.85 * top, 0.7 * top, 0.55 * top], rotation, 16)
        h, noise_var = gram_channel(8, gram, 16, 3, random.Random(7), levels=levels)
        beats = report(noise_var, 8, 0xF, ALL_BEAMS, channel_words(h))
        result = pm.run_stream(beats, k)[0]
        dets = [inverses[4][3] for inverses in winner_inverses(beats, result)]
        if result["rank"] == 4 and min(dets) >= 1 << 36:
            return [case("rank4_full", beats, k, {"top": top})]
    raise RuntimeError("no level gives a rank-4 winner with every determinant above 2^36")


def rank4_round(k):
    """One-subband rank-4 report whose winner needs one more shift at rank 4 than at rank 3.

    The noise term puts n3 + max Q_ii below 4,096 and n4 + max Q_ii at or above it, so e3 = 0
    and e4 = 1, and M4' takes RNE by 1 of every entry. An entry of the winner's Q that is 1
    modulo 4 is then a tie that rounds down to even, and the case asks for four such entries.
    """
    rotation = random_rotation(random.Random(2100), 4)
    local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    nb = 3000
    for top in range(20000, 27000, 500):
        gram = mixed_gram([top, 0.8 * top, 0.6 * top, 0.45 * top], rotation, 16)
        h, _ = gram_channel(1, gram, 16, 3, random.Random(7))
        words = channel_words(h)
        s_c = pm.run_stream(report(nb, 1, 0x8, ALL_BEAMS, words), k)[0]["s_c"]
        beats = report(nb << (2 * s_c + 3), 1, 0x8, ALL_BEAMS, words)
        result = pm.run_stream(beats, k)[0]
        if result["status"] != pm.ST_OK or result["noise"][0] != nb:
            continue
        coef = pm.coefficients(pm.unpack_channel(words, 1)[0], [result["beams"][result["slot"]]] * 2, s_c)
        record = pm.covariance(coef, local)[0]
        entries = [record["Q%d%d" % (i, i)] for i in range(4)]
        entries += [part for i, j in pm.UPPER for part in record["Q%d%d" % (i, j)]]
        ties = sum(1 for value in entries if value % 4 == 1)
        inverses = pm.inverses(record, result["noise"])
        if result["rank"] == 4 and inverses[3][0] == 0 and inverses[4][0] == 1 and ties >= 4:
            return [case("rank4_round", beats, k, {"top": top, "ties": ties})]
    raise RuntimeError("no level puts the winner's M3' and M4' at shifts 0 and 1")


def ties_weak(k):
    n_sb = 1

    def make(rng):
        paths = [random_path(rng, rng.randrange(32), rng.randrange(8), rng.uniform(7.0, 11.0), 0)]
        return channel_report(n_sb, paths, 0.8, rng)

    def accept(result, words):
        above = sum(1 for p in result["power"] if p >> 12)
        return 1 <= above < k and result["status"] == pm.ST_OK

    seed, beats, _ = find(k, 500, 400, make, accept)
    result = pm.run_stream(beats, k)[0]
    extra = {"seed": seed, "keys_above_zero": sum(1 for p in result["power"] if p >> 12)}
    return [case("ties_weak", beats, k, extra)]


def ties_sat(k):
    def make(rng):
        # one in-phase path beyond full scale, so the clipped ports saturate many beams
        gain = 3000 * cmath.exp(2j * math.pi * rng.random())
        paths = [Path(rng.randrange(32), rng.randrange(8), [gain] * 4, 1.0, 0.0, 1.0)]
        return channel_report(NSB, paths, 4, rng, 0xF, ALL_BEAMS)

    def accept(result, words):
        return sum(1 for p in result["power"] if p == 0xFFFFFFFF) >= k // 2 and result["status"] == pm.ST_OK

    seed, beats, _ = find(k, 600, 100, make, accept)
    result = pm.run_stream(beats, k)[0]
    extra = {"seed": seed, "saturated_keys": sum(1 for p in result["power"] if p == 0xFFFFFFFF)}
    return [case("ties_sat", beats, k, extra)]


def two_path(rng, n_sb, i13, ratio, mask):
    k1, k2 = pm.PARTNER_OFFSET[i13]
    l0, m0 = rng.randrange(32), rng.randrange(8)
    amp = rng.uniform(150, 300)
    paths = [random_path(rng, l0, m0, amp, 0.5),
             random_path(rng, (l0 + k1) % 32, (m0 + k2) % 8, amp * ratio, 0.5)]
    return channel_report(n_sb, paths, rng.uniform(4, 15), rng, mask, ALL_BEAMS)


def partner_present(k):
    def make(rng):
        return two_path(rng, 6, rng.choice([1, 3]), rng.uniform(0.6, 1.0), 0x3)

    def accept(result, words):
        return result["status"] == pm.ST_OK and result["rank"] == 2 and result["i13"] != 0

    seed, beats, _ = find(k, 700, 400, make, accept)
    result = pm.run_stream(beats, k)[0]
    return [case("partner_present", beats, k, {"seed": seed, "i13": result["i13"],
                                                "partner_slot": result["partner_slot"]})]


def second_layer_term(words, result):
    """b of the winning rank-2 hypothesis in subband 0 at its reported i2."""
    c, i13 = result["slot"], result["i13"]
    h = pm.unpack_channel(words, result["n_sb"])
    partner = result["partners"][c][i13][1]
    local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    coef = pm.coefficients(h[0], [result["beams"][c], result["beams"][partner]], result["s_c"])
    record = pm.covariance(coef, local)[1 if i13 else 0]
    i2 = result["reeval"][0][0]
    return result["noise"][1][2] + record["E00"] + record["E11"] - 2 * pm.phase(record["E01"], i2)[0]


def weak_pairs(k):
    """Single-subband rank-2 reports of a weak channel, one for each i1,3 and i2.

    The beam's polarizations are co-phased for the wanted i2 and those of the partner, a weak
    path, are opposed, so the second layer's term b stays below 64, where every step of b moves
    the logarithm table index. Only the pair is selectable, which keeps the weak partner among
    the candidates.
    """
    cases = []
    for i13 in range(4):
        for i2 in range(2):
            phi = 1j ** i2

            def make(rng):
                k1, k2 = pm.PARTNER_OFFSET[i13]
                l0, m0 = rng.randrange(32), rng.randrange(8)
                amp = rng.uniform(8, 25)
                gains = [amp * complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) for _ in range(4)]
                paths = [Path(l0, m0, gains, phi.conjugate() * cmath.exp(1j * rng.uniform(-0.5, 0.5)))]
                if i13:
                    weak = rng.uniform(0.8, 2.5)
                    gains = [weak * complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) for _ in range(4)]
                    paths.append(Path((l0 + k1) % 32, (m0 + k2) % 8, gains, -phi.conjugate()))
                bitmap = (1 << (8 * l0 + m0)) | (1 << pm.partner_beam(8 * l0 + m0, i13))
                return channel_report(1, paths, 0.3, rng, 0x2, bitmap)

            def accept(result, words):
                return (result["status"] == pm.ST_OK_FEW and result["i13"] == i13 and result["reeval"][0][0] == i2
                        and result["s_c"] == 0 and second_layer_term(words, result) < 64)

            seed, beats, words = find(k, 3000 + 1000 * i13 + 500 * i2, 500, make, accept)
            result = pm.run_stream(beats, k)[0]
            extra = {"seed": seed, "b": second_layer_term(words, result)}
            cases.append(case("weak_pair%d%d" % (i13, i2), beats, k, extra))
    return cases


def partner_absent(k):
    found = {}

    def make(rng):
        return two_path(rng, 6, rng.choice([1, 3]), rng.uniform(0.25, 0.6), 0x2)

    def accept(result, words):
        if result["status"] != pm.ST_OK or result["rank"] != 2:
            return False
        win = result["sums"][result["winner"]]
        for c, i13 in absent_pairs(result):
            forced = forced_pair_sum(words, result, c, i13)
            if forced > win:
                found.update(beam=result["beams"][c], i13=i13, forced=forced, winner_sum=win)
                return True
        return False

    seed, beats, _ = find(k, 800, 600, make, accept)
    extra = {"seed": seed, "absent_beam": found["beam"], "absent_i13": found["i13"],
             "absent_sum": found["forced"], "winner_sum": found["winner_sum"]}
    return [case("partner_absent", beats, k, extra)]


def restriction_bits(bitmap, b):
    """The seven restriction bits that the capacity unit looks up for a candidate beam.

    Own beam, the rank-2 partners for i1,3 = 1 to 3, then the three beams of the half-aperture vector.
    """
    l1, m = b // 8, b % 8
    lt = l1 // 2
    own = [pm.bit(bitmap, b)] + [pm.bit(bitmap, pm.partner_beam(b, i13)) for i13 in range(1, 4)]
    return own + [pm.bit(bitmap, 8 * ((2 * lt + d) % 32) + m) for d in (-1, 0, 1)]


def masks_from_bits(result, bits):
    """Hypothesis masks as the capacity unit forms them from each slot's restriction bits."""
    config = result["config"]
    out = []
    for c in range(len(result["beams"])):
        for h in range(pm.HYPS):
            rank, i13 = pm.hypothesis(h)
            allowed = result["valid"][c] & (config.rank_mask >> (rank - 1)) & 1
            if rank == 1:
                allowed &= bits[c][0]
            elif rank == 2:
                allowed &= bits[c][0] & (bits[c][i13] & result["partners"][c][i13][0] if i13 else 1)
            else:
                allowed &= bits[c][4] & bits[c][5] & bits[c][6]
            out.append(allowed)
    return out


def reported_choice(result, winner):
    """Rank, i1,1, i1,2 and i1,3 that a winning hypothesis puts in the report header."""
    if winner is None:
        return None
    c, h = divmod(winner, pm.HYPS)
    rank, i13 = pm.hypothesis(h)
    b = result["beams"][c]
    return rank, b // 8 if rank <= 2 else b // 16, b % 8, i13


def choice_with_bits(result, bits):
    return reported_choice(result, pm.decide(result["sums"], masks_from_bits(result, bits), result["beams"]))


def restricted_wins(k):
    """Reports in which the restriction bits of the candidates decide the winner.

    Ranks 1 to 4 are allowed and a random bitmap restricts some beams, so a candidate can be
    selectable for ranks 1 and 2 while its half-aperture vector is restricted. In the first report
    a restricted hypothesis would win if the bits were not applied. In the second, the winner
    changes when slot 5 takes the restriction bits of slot 4.
    """
    n_sb = 2

    def make(rng):
        l0, m0 = rng.randrange(32), rng.randrange(8)
        paths = [random_path(rng, (l0 + rng.randint(-2, 2)) % 32, (m0 + rng.randint(-1, 1)) % 8,
                             rng.uniform(150, 400)) for _ in range(rng.randint(3, 6))]
        return channel_report(n_sb, paths, rng.uniform(1, 15), rng, 0xF, random_bitmap(rng, rng.uniform(0.6, 0.9)))

    def bits_of(result):
        bits = [restriction_bits(result["config"].bitmap, b) for b in result["beams"]]
        if masks_from_bits(result, bits) != result["unmasked"]:
            raise RuntimeError("restriction bits do not give the model's masks")
        return bits

    def unapplied(result, words):
        if result["status"] != pm.ST_OK:
            return False
        bits_of(result)
        return choice_with_bits(result, [[1] * 7] * k) != reported_choice(result, result["winner"])

    def neighbour(result, words):
        if result["status"] != pm.ST_OK:
            return False
        bits = bits_of(result)
        bits[5] = bits[4]
        return choice_with_bits(result, bits) != reported_choice(result, result["winner"])

    cases = []
    for name, seed, accept in (("restricted_win", 1800, unapplied), ("restricted_slot", 1900, neighbour)):
        seed, beats, _ = find(k, seed, 400, make, accept)
        result = pm.run_stream(beats, k)[0]
        bits = bits_of(result)
        unrestricted = choice_with_bits(result, [[1] * 7] * k)
        bits[5] = bits[4]
        swapped = choice_with_bits(result, bits)
        extra = {"seed": seed, "all_allowed": "/".join("%d" % v for v in unrestricted) if unrestricted else "none",
                 "slot5_as_slot4": "/".join("%d" % v for v in swapped) if swapped else "none"}
        cases.append(case(name, beats, k, extra))
    return cases


def nsb_case(k, n_sb, name, seed):
    rng = random.Random(seed)
    paths = [random_path(rng, rng.randrange(32), rng.randrange(8), 200) for _ in range(3)]
    beats, _ = channel_report(n_sb, paths, 20, rng, 0xF, random_bitmap(rng, 0.85))
    return [case(name, beats, k)]


def ranks34_only(k):
    rng = random.Random(900)
    bitmap = bar_columns(ALL_BEAMS, [5, 9])
    paths = [random_path(rng, 7, 0, 250, 1.0)]
    beats, _ = channel_report(8, paths, 10, rng, 0xC, bitmap)
    return [case("ranks34_only", beats, k)]


def simple_words(rng, n_sb):
    paths = [random_path(rng, rng.randrange(32), rng.randrange(8), 150) for _ in range(2)]
    return channel_words(channel(n_sb, paths, 10, rng))


def malformed(k):
    cases = []
    rng = random.Random(1100)

    # early tlast, then a good report at once
    words = simple_words(rng, NSB)
    cases.append(case("early_tlast", report(500, NSB, 0xF, ALL_BEAMS, words, tlast_at=100), k,
                      {"then": "early_tlast_next"}))
    words = simple_words(rng, 6)
    cases.append(case("early_tlast_next", report(500, 6, 0xF, ALL_BEAMS, words), k, {"after": "early_tlast"}))

    # late tlast
    words = simple_words(rng, 5)
    cases.append(case("late_tlast", report(500, 4, 0xF, ALL_BEAMS, words, tlast_at=4 * 32 + 13), k))

    # two configuration beats only
    words = simple_words(rng, 2)
    beats = report(500, 2, 0xF, ALL_BEAMS, words)
    cases.append(case("missing_config", beats[:2] + beats[3:], k))

    # a fourth configuration beat
    beats = report(500, 2, 0xF, ALL_BEAMS, words)
    cases.append(case("repeated_config", beats[:3] + [pm.Beat(1, 0, beats[2].data)] + beats[3:], k))

    # a configuration beat among the channel beats: the report is cut there, and that beat
    # begins the next report, which follows at once
    cut = report(500, 2, 0xF, ALL_BEAMS, words)[:53]
    next_words = simple_words(rng, 2)
    following = report(700, 2, 0xF, ALL_BEAMS, next_words)
    first, second = pm.run_stream(cut + following, k)
    second["close"] -= len(cut)
    cases.append({"name": "config_among_channel", "beats": cut, "results": [first],
                  "extra": {"then": "config_among_channel_next", "close": "next"}, "seconds": 0.0, "note": ""})
    cases.append({"name": "config_among_channel_next", "beats": following, "results": [second],
                  "extra": {"after": "config_among_channel"}, "seconds": 0.0, "note": ""})

    # TLAST on a configuration beat
    beats = report(500, 2, 0xF, ALL_BEAMS, words)
    cases.append(case("tlast_on_config", [beats[0], pm.Beat(1, 1, beats[1].data)], k))

    # subband count out of range
    words = simple_words(rng, 1)
    cases.append(case("nsb0", report(500, 0, 0xF, ALL_BEAMS, words), k))
    words = simple_words(rng, 19)
    cases.append(case("nsb19", report(500, 19, 0xF, ALL_BEAMS, words), k))

    # everything restricted
    words = simple_words(rng, 3)
    cases.append(case("rank_mask0", report(500, 3, 0x0, ALL_BEAMS, words), k))
    cases.append(case("bitmap_zero", report(500, 3, 0xF, 0, words), k))

    # fewer selectable beams than K
    words = simple_words(rng, 3)
    bitmap = 0
    for b in random.Random(1200).sample(range(256), k // 2):
        bitmap |= 1 << b
    cases.append(case("few_beams", report(500, 3, 0x3, bitmap, words), k))
    return cases


def half_aperture(k):
    """Only half 0 of both polarizations lit, equally on every antenna, at 45 degrees.

    The full beams then stay inside the coefficient shift's range while the half-aperture
    coefficients nearly double, so the winner's rank-3 or rank-4 matrix needs the scaling e >= 1
    and its noise term drops to the floor of three.
    """
    local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    for amplitude in range(60, 90):
        value = amplitude * cmath.exp(0.25j * math.pi)
        ports = [(round(value.real), round(value.imag)) if (port % 16) // 2 < 4 else (0, 0) for port in range(32)]
        words = channel_words([[ports] * 4])
        beats = report(0, 1, 0xC, ALL_BEAMS, words)
        result = pm.run_stream(beats, k)[0]
        if result["status"] != pm.ST_OK:
            continue
        h = pm.unpack_channel(words, 1)
        coef = pm.coefficients(h[0], [result["beams"][result["slot"]]] * 2, result["s_c"])
        record = pm.covariance(coef, local)[0]
        scale = pm.inverses(record, result["noise"])[result["rank"]][0]
        if scale >= 1:
            return [case("half_aperture", beats, k, {"amplitude": amplitude, "e": scale})]
    raise RuntimeError("no amplitude scales the winner's matrix")


def silent(k):
    """A report of zero channel estimates: every beam power, key and capacity is zero, so the
    candidates and the winner follow from the tie rules alone."""
    return [case("silent", report(0, NSB, 0xF, ALL_BEAMS, [0] * (32 * NSB)), k)]


def noise_ceiling(k):
    """A moderate channel under the largest noise variance, which holds nb at 2^23 - 1."""
    rng = random.Random(1700)
    paths = [random_path(rng, rng.randrange(32), rng.randrange(8), 20) for _ in range(2)]
    words = channel_words(channel(4, paths, 2, rng))
    item = case("noise_ceiling", report(0xFFFFFFFF, 4, 0xF, ALL_BEAMS, words), k)
    if item["results"][0]["noise"][0] != (1 << 23) - 1:
        raise RuntimeError("noise term below its ceiling")
    return [item]


def flat_key(k):
    """One port lit on every antenna and polarization, so all 256 beams have one power.

    That power is set one below a key step, so any excess in a beam's power lifts its key above
    all others, while the right sum leaves the candidates and the winner to the tie rules.
    """
    target = 8 * (4096 * 100 + 4095)
    value = 450
    rest = target - 14 * value * value
    for first in range(math.isqrt(rest // 2), math.isqrt(rest)):
        last = math.isqrt(rest - first * first - 1) + 1
        if first * first + last * last <= rest + 7:
            break
    parts = [value] * 14 + [first, last]
    words = [0] * 32
    for vector in range(8):
        re, im = 2 * parts[2 * vector], 2 * parts[2 * vector + 1]
        words[4 * vector] = lane(re, None) | (lane(im, None) << 16)
    beats = report(500, 1, 0xF, ALL_BEAMS, words)
    item = case("flat_key", beats, k)
    power = item["results"][0]["power"]
    if len(set(power)) != 1 or power[0] % 4096 != 4095:
        raise RuntimeError("beam powers are not flat one below a key step")
    return [item]


def fullscale(k):
    """Inputs near full scale, which drive the wide datapaths to their top bits."""
    rng = random.Random(1500)
    paths = [random_path(rng, rng.randrange(32), rng.randrange(8), rng.uniform(500, 900), 1.5) for _ in range(5)]
    beats_paths, _ = channel_report(6, paths, 20, rng, 0xF, ALL_BEAMS)
    words = [sum((rng.getrandbits(12) | (rng.getrandbits(12) << 16)) << (32 * lane) for lane in range(4))
             for _ in range(32 * 4)]
    beats_noise = report(1 << 20, 4, 0xF, ALL_BEAMS, words)
    return [case("fullscale_paths", beats_paths, k), case("fullscale_noise", beats_noise, k)]


BUILDERS = [
    ("workload", workload),
    ("rank1", lambda k: rank_case(k, 1)),
    ("rank2", lambda k: rank_case(k, 2)),
    ("rank3", lambda k: rank_case(k, 3)),
    ("rank4", lambda k: rank_case(k, 4)),
    ("rank3_over_rank4", rank3_over_rank4),
    ("rank34_sweep", rank34_sweep),
    ("rank4_full", rank4_full),
    ("rank4_round", rank4_round),
    ("ties_weak", ties_weak),
    ("ties_sat", ties_sat),
    ("partner_present", partner_present),
    ("partner_absent", partner_absent),
    ("weak_pairs", weak_pairs),
    ("nsb1", lambda k: nsb_case(k, 1, "nsb1", 1300)),
    ("nsb18", lambda k: nsb_case(k, NSB, "nsb18", 1400)),
    ("ranks34_only", ranks34_only),
    ("malformed", malformed),
    ("fullscale", fullscale),
    ("half_aperture", half_aperture),
    ("silent", silent),
    ("noise_ceiling", noise_ceiling),
    ("flat_key", flat_key),
    ("restricted_wins", restricted_wins),
]


# ==========================================================================
# Files
# ==========================================================================
def in_lines(beats):
    if len(beats) > LINES:
        raise ValueError("%d beats exceed %d lines" % (len(beats), LINES))
    lines = ["%x%032x" % (8 | (beat.tuser << 1) | beat.tlast, beat.data) for beat in beats]
    return lines + ["0" * 33] * (LINES - len(beats))


def meta_line(item, k):
    result = item["results"][-1]
    fields = {"n_sb": (result["beats"][0] >> 18) & 0x1F, "k": k, "latency": result["latency"],
              "status": result["status"], "rank": result["rank"]}
    if "noise" in result:
        fields["nb"] = result["noise"][0]
    if "beam" in result:
        fields.update(beam=result["beam"], i13=result["i13"], slot=result["slot"],
                      sum=result["sums"][result["winner"]])
    fields["close"] = result["close"]
    fields.update(item["extra"])
    return " ".join("%s=%s" % pair for pair in fields.items())


def build(job):
    name, k = job
    start = time.time()
    items = dict(BUILDERS)[name](k)
    return name, items, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, default=16)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    with multiprocessing.Pool(min(4, args.jobs)) as pool:
        built = pool.map(build, [(name, args.k) for name, _ in BUILDERS])

    names = []
    for group, items, seconds in built:
        for item in items:
            if len(item["results"]) != 1:
                raise RuntimeError("%s holds %d reports" % (item["name"], len(item["results"])))
            result = item["results"][0]
            name = item["name"]
            names.append(name)
            (out / (name + ".in.hex")).write_text("\n".join(in_lines(item["beats"])) + "\n")
            (out / (name + ".out.hex")).write_text("".join("%016x\n" % beat for beat in result["beats"]))
            (out / (name + ".meta")).write_text("# generated by model/gen_cases.py\n" + meta_line(item, args.k) + "\n")
            print("%-22s status %2d rank %d latency %6d  model %5.2f s  %s"
                  % (name, result["status"], result["rank"], result["latency"], item["seconds"], item["note"]))
        print("%-22s built in %.1f s" % ("(" + group + ")", seconds))
    (out / "index.txt").write_text("".join(name + "\n" for name in names))
    (out / "README.txt").write_text(
        "Generated by model/gen_cases.py from model/pmi_model.py; do not edit by hand.\n"
        "Regenerate with: python3 model/gen_cases.py --k K --out tests/cases\n"
        "The cases depend on K (here %d). NAME.in.hex holds the input beats, NAME.out.hex the\n"
        "expected report beats with sequence number 0, NAME.meta the latency and status.\n" % args.k)
    print("total %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()

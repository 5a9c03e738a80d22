#!/usr/bin/env python3
# ==========================================================================
# pmi_model.py : bit-exact reference model of the search engine
# ==========================================================================
"""Bit-exact model of LAJES-PMI in Python integers.

Every stage of the engine is one function, so that a unit can be compared
against the value it should hold. `run_stream` takes the input beats of one or
more reports and returns one result per report, with the expected report
beats, the latency and every intermediate value.

Usage::

    python3 model/pmi_model.py run  CASE
    python3 model/pmi_model.py dump CASE --out DIR [--k K]

CASE is a case name in tests/cases or the path of a NAME.in.hex file. `dump`
writes the intermediates of each report in the case to DIR (to DIR/report1,
DIR/report2 ... when the case holds more than one report). Every number is
lower-case hexadecimal without a prefix, fields are separated by one space,
and signed values are written in two's complement at the width given.

=================  ======================================================
file               contents, one line per row
=================  ======================================================
status.txt         key=value lines: status, n_sb, rank_mask, noise_var,
                   latency; for a searched report also maxabs, s_c, nb,
                   n1..n4, few
beam_power.hex     256 rows, row b: power[b] (8 digits), key[b] (5 digits),
                   sel(b) (1 digit)
candidates.hex     K rows, row c: u_cand word {beam, key} (7 digits), beam
                   (2), valid (1)
partners.hex       K rows, row c: for i13 = 1, 2, 3 the pair present (1),
                   slot (2); an absent partner shows slot c
coef_sNN.hex       subband NN (decimal), 2K rows: coefficient bank word at
                   address 2c + w (64 digits, bit 255 first)
cov_sNN.hex        subband NN, 6K rows: covariance bank word at address
                   6c + w (32 digits)
hyp_sNN.hex        subband NN, 13K rows, row g = 13c + h: best i2 (1),
                   total of that i2 (5)
inv_sNN.hex        subband NN, K rows, row c: e_3 (1), e_4 (1), det4
                   (17 digits), then the adjugate shifts of rank 3 and
                   rank 4 (2 digits each)
sums.hex           13K rows, row g: S[g] (8), unmasked (1)
winner.txt         key=value lines: slot, beam, rank, i13, partner slot,
                   S, or rank=0 for NO_PMI
reeval.hex         n_sb rows, row s: i2 (1), then cap_0..cap_3 (4 each,
                   0 for layers at and above the rank)
report.hex         the three report beats (16 digits), sequence number 0
=================  ======================================================
"""

import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pmi_tables import TWIDDLE32, TWIDDLE8, LOG_BITS, LOG_MANT, RECIP_NSB, ROT_C  # noqa: E402

# ==========================================================================
# Constants
# ==========================================================================
NSB_MAX = 18
BEAMS = 256
LAT_ERR = 8
SYNC_PATTERN = 0xC5A1
HYPS = 13

ST_OK = 0
ST_OK_FEW = 1
ST_NO_PMI = 2
ST_ERR_SHORT = 8
ST_ERR_LONG = 9
ST_ERR_CONFIG = 10
ST_ERR_RANGE = 11

PARTNER_OFFSET = [(0, 0), (4, 0), (0, 4), (8, 0)]
SIGMA = [(1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1)]
UPPER = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# The rank-3 minors are formed from 16 * M'_3, so that the rounding of the
# theta_p rotation stays well below the log table error at the noise floor.
X_GUARD = 4

# The exact adjugate is rounded to 24-bit entries with one shift per matrix
# before the quadratic forms; the forms then lose under 0.002 bit.
ADJ_BITS = 24

# The rank-3 and rank-4 matrices are scaled to 12-bit diagonals before the
# exact adjugate, which keeps its products at 13 x 26 bits.
M_BITS = 12

# Each subband's beam power (eight vectors) drops three bits before the
# saturating sum, so only a beam within about 0.5 dB of full scale saturates
# (144 terms at 12-bit inputs would reach 2^36).
POWER_SHIFT = 3

# One floor for the noise term of every rank keeps the rank ratios 1 : 2 : 3/4 : 1
# and stays above three covariance steps at rank 3.
NOISE_FLOOR = 4


def latency(n_sb, k):
    return 512 * n_sb + (n_sb + 2) * (25 * k + 136) + 12 * k + 91


# ==========================================================================
# Number formats
# ==========================================================================
def rne(x, k):
    if k == 0:
        return x
    q = x >> k
    r = x - (q << k)
    half = 1 << (k - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return -top - 1 if x < -top - 1 else top if x > top else x


def bitlen(x):
    return x.bit_length()


def log2q(x):
    """L(x): log2 in Q.12 from the 256-entry mantissa table, 0 below 1."""
    if x < 1:
        return 0
    e = x.bit_length() - 1
    idx = ((x << LOG_BITS) >> e) - (1 << LOG_BITS)
    return 4096 * e + LOG_MANT[idx]


def clamp_q(v):
    return 0 if v < 0 else 65535 if v > 65535 else v


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


# Widths of the capacity datapath, filled while WIDTHS.enabled is set
class WidthLog:
    def __init__(self):
        self.enabled = False
        self.top = {}
        self.low = {}

    def note(self, name, value):
        self.top[name] = max(self.top.get(name, 0), abs(value))
        self.low[name] = min(self.low.get(name, 0), value)

    def bits(self, name):
        """Signed width (bits) that holds every value seen."""
        return max(self.top.get(name, 0), -self.low.get(name, 0)).bit_length() + 1


WIDTHS = WidthLog()


# ==========================================================================
# Input stream
# ==========================================================================
class Beat:
    __slots__ = ("tuser", "tlast", "data")

    def __init__(self, tuser, tlast, data):
        self.tuser = tuser
        self.tlast = tlast
        self.data = data


class Config:
    def __init__(self):
        self.noise_var = 0
        self.n_sb = 0
        self.rank_mask = 0
        self.bitmap = 0


def config_beats(noise_var, n_sb, rank_mask, bitmap, reserved=0):
    c0 = (noise_var & 0xFFFFFFFF) | ((n_sb & 0x1F) << 32) | ((rank_mask & 0xF) << 40) | reserved
    return [Beat(1, 0, c0), Beat(1, 0, bitmap & ((1 << 128) - 1)), Beat(1, 0, bitmap >> 128)]


def parse_stream(beats):
    """Splits the beats into reports and gives each its status.

    Returns a list of (status, config, channel words, index of the beat that closed the report).
    A report closes at its TLAST beat, or at the beat where an error is found; the error report
    leaves then, and the rest of that report is discarded up to and including its TLAST beat, or
    up to a configuration beat that follows a channel beat, which begins the next report.
    A configuration beat that follows channel beats always begins a new report.
    """
    reports = []
    config, cfg_count, words = Config(), 0, []
    tail, tail_channel = False, False

    def close(status, index):
        nonlocal config, cfg_count, words
        reports.append((status, config, words, index))
        config, cfg_count, words = Config(), 0, []

    for index, beat in enumerate(beats):
        if tail:
            if beat.tuser and tail_channel:
                tail = False
            else:
                tail_channel = tail_channel or not beat.tuser
                if beat.tlast:
                    tail = False
                continue

        if cfg_count == 3 and beat.tuser and words:
            # configuration after channel beats: the report was cut, this beat begins the next
            close(ST_ERR_SHORT, index)

        if beat.tuser and cfg_count < 3:
            if cfg_count == 0:
                config.noise_var = beat.data & 0xFFFFFFFF
                config.n_sb = (beat.data >> 32) & 0x1F
                config.rank_mask = (beat.data >> 40) & 0xF
            elif cfg_count == 1:
                config.bitmap = beat.data & ((1 << 128) - 1)
            else:
                config.bitmap |= (beat.data & ((1 << 128) - 1)) << 128
            cfg_count += 1
            if cfg_count == 1 and not 1 <= config.n_sb <= NSB_MAX:
                close(ST_ERR_RANGE, index)
                tail, tail_channel = not beat.tlast, False
            elif beat.tlast:
                close(ST_ERR_SHORT, index)
        elif beat.tuser:
            # a fourth configuration beat
            close(ST_ERR_CONFIG, index)
            tail, tail_channel = not beat.tlast, False
        elif cfg_count < 3:
            # channel beat before the configuration is complete
            close(ST_ERR_CONFIG, index)
            tail, tail_channel = not beat.tlast, True
        else:
            words.append(beat.data)
            last = 32 * config.n_sb - 1
            j = len(words) - 1
            if beat.tlast:
                close(ST_OK if j == last else ST_ERR_SHORT, index)
            elif j == last:
                close(ST_ERR_LONG, index)
                tail, tail_channel = True, True
    return reports


def unpack_channel(words, n_sb):
    """h[s][r][pol] is a list of 16 (re, im) ports, index q = 2*n1 + n2."""
    h = [[[[None] * 16 for _ in range(2)] for _ in range(4)] for _ in range(n_sb)]
    for j, word in enumerate(words):
        s, r, group = j // 32, (j // 8) % 4, j % 8
        for lane in range(4):
            port = 4 * group + lane
            re = to_signed(word >> (32 * lane), 12)
            im = to_signed(word >> (32 * lane + 16), 12)
            h[s][r][port // 16][port % 16] = (re, im)
    return h


# ==========================================================================
# FFT (pass 1 and pass 2)
# ==========================================================================
def beam_value(ports, l, m, first, count):
    """y of beam (l, m) over n1 = first .. first+count-1, phase from n1-first."""
    z = []
    for n2 in range(2):
        sr = si = 0
        for n1 in range(first, first + count):
            hr, hi = ports[2 * n1 + n2]
            tr, ti = TWIDDLE32[(l * (n1 - first)) % 32]
            sr += hr * tr - hi * ti
            si += hr * ti + hi * tr
        z.append((rne(sr, 8), rne(si, 8)))
    tr, ti = TWIDDLE8[m]
    return (rne(z[0][0] * 256 + z[1][0] * tr - z[1][1] * ti, 9),
            rne(z[0][1] * 256 + z[1][0] * ti + z[1][1] * tr, 9))


def vector_beams(ports):
    """y of all 256 beams of one vector, index b = 8l + m."""
    z = []
    for l in range(32):
        pair = []
        for n2 in range(2):
            sr = si = 0
            for n1 in range(8):
                hr, hi = ports[2 * n1 + n2]
                tr, ti = TWIDDLE32[(l * n1) & 31]
                sr += hr * tr - hi * ti
                si += hr * ti + hi * tr
            pair.append((rne(sr, 8), rne(si, 8)))
        z.append(pair)
    out = [None] * BEAMS
    for l in range(32):
        (z0r, z0i), (z1r, z1i) = z[l]
        for m in range(8):
            tr, ti = TWIDDLE8[m]
            out[8 * l + m] = (rne(z0r * 256 + z1r * tr - z1i * ti, 9),
                              rne(z0i * 256 + z1r * ti + z1i * tr, 9))
    return out


def pass1(h, n_sb):
    """Beam power (saturating 32-bit), key and maxabs over every pass-1 y."""
    power = [0] * BEAMS
    maxabs = 0
    for s in range(n_sb):
        block = [0] * BEAMS
        for r in range(4):
            for pol in range(2):
                ys = vector_beams(h[s][r][pol])
                for b in range(BEAMS):
                    yr, yi = ys[b]
                    block[b] += yr * yr + yi * yi
                    a = max(abs(yr), abs(yi))
                    if a > maxabs:
                        maxabs = a
        for b in range(BEAMS):
            power[b] += block[b] >> POWER_SHIFT
    power = [min(p, 0xFFFFFFFF) for p in power]
    return power, maxabs


def coef_shift(maxabs):
    # one guard bit: a half-aperture coefficient can exceed the largest full beam
    return max(0, bitlen(maxabs) - 8)


# ==========================================================================
# Selection, candidate list and partner table
# ==========================================================================
def bit(bitmap, b):
    return (bitmap >> b) & 1


def vt_ok(bitmap, lt, m):
    return (bit(bitmap, 8 * ((2 * lt - 1) % 32) + m) & bit(bitmap, 8 * (2 * lt) + m)
            & bit(bitmap, 8 * (2 * lt + 1) + m))


def selectable(bitmap, rank_mask, b):
    r12 = (rank_mask & 1) | ((rank_mask >> 1) & 1)
    r34 = ((rank_mask >> 2) & 1) | ((rank_mask >> 3) & 1)
    l, m = b // 8, b % 8
    return (r12 & bit(bitmap, b)) | (r34 & vt_ok(bitmap, l // 2, m))


def sort_key(power, sel, b):
    return (sel << 28) | ((power >> 12) << 8) | (~b & 0xFF)


def select(power, bitmap, rank_mask, k):
    """The K largest 29-bit sort keys, slot 0 first."""
    sel = [selectable(bitmap, rank_mask, b) for b in range(BEAMS)]
    keys = sorted((sort_key(power[b], sel[b], b) for b in range(BEAMS)), reverse=True)[:k]
    beams = [(~key) & 0xFF for key in keys]
    valid = [key >> 28 for key in keys]
    few = sum(sel) < k
    return beams, valid, few, sel


def partner_table(beams):
    """part[c][i13] = (present, slot) for i13 = 1..3; entry 0 is c itself."""
    where = {b: c for c, b in enumerate(beams)}
    table = []
    for c, b in enumerate(beams):
        l1, m = b // 8, b % 8
        row = [(1, c)]
        for i13 in range(1, 4):
            k1, k2 = PARTNER_OFFSET[i13]
            partner = 8 * ((l1 + k1) % 32) + (m + k2) % 8
            row.append((1, where[partner]) if partner in where else (0, c))
        table.append(row)
    return table


def partner_beam(b, i13):
    k1, k2 = PARTNER_OFFSET[i13]
    return 8 * ((b // 8 + k1) % 32) + (b % 8 + k2) % 8


# ==========================================================================
# Stage A: candidate coefficients
# ==========================================================================
def coefficients(h_sub, beams, s_c):
    """coef[c][r][pol] = [full, half0, half1], each (re, im) 10-bit."""
    out = []
    for b in beams:
        l1, m = b // 8, b % 8
        lh = 2 * (l1 // 2)
        per_rx = []
        for r in range(4):
            per_pol = []
            for pol in range(2):
                ports = h_sub[r][pol]
                values = (beam_value(ports, l1, m, 0, 8), beam_value(ports, lh, m, 0, 4),
                          beam_value(ports, lh, m, 4, 4))
                per_pol.append([(sat(rne(v[0], s_c), 10), sat(rne(v[1], s_c), 10)) for v in values])
            per_rx.append(per_pol)
        out.append(per_rx)
    return out


def coef_words(coef):
    words = []
    for per_rx in coef:
        for w in range(2):
            word = 0
            for ra in range(2):
                for pol in range(2):
                    for kind in range(3):
                        i = (ra * 2 + pol) * 3 + kind
                        re, im = per_rx[2 * w + ra][pol][kind]
                        word |= (to_field(re, 10) | (to_field(im, 10) << 10)) << (20 * i)
            words.append(word)
    return words


# ==========================================================================
# Stage B: covariance
# ==========================================================================
def entry(a, b):
    sr = si = 0
    for r in range(4):
        ar, ai = a[r]
        br, bi = b[r]
        sr += ar * br + ai * bi
        si += ar * bi - ai * br
    return (sat(rne(sr, 6), 16), sat(rne(si, 6), 16))


def covariance(coef, partners):
    """One record of 44 fields per slot, as a dict."""
    records = []
    for c, per_rx in enumerate(coef):
        g = [[per_rx[r][pol][0] for r in range(4)] for pol in range(2)]
        f = [[per_rx[r][pol][half + 1] for r in range(4)] for pol in range(2) for half in range(2)]
        rec = {"E00": entry(g[0], g[0])[0], "E11": entry(g[1], g[1])[0], "E01": entry(g[0], g[1])}
        for i in range(4):
            rec["Q%d%d" % (i, i)] = entry(f[i], f[i])[0]
        for i, j in UPPER:
            rec["Q%d%d" % (i, j)] = entry(f[i], f[j])
        for i13 in range(1, 4):
            partner = partners[c][i13][1]
            gp = [[coef[partner][r][pol][0] for r in range(4)] for pol in range(2)]
            for p in range(2):
                for q in range(2):
                    rec["X%d_%d%d" % (i13, p, q)] = entry(g[p], gp[q])
        records.append(rec)
    return records


def cov_fields(rec):
    def pair(z):
        return [z[0], z[1]]

    x = []
    for i13 in range(1, 4):
        for pq in ("00", "01", "10", "11"):
            x += pair(rec["X%d_%s" % (i13, pq)])
    fields = ([rec["E00"], rec["E11"]] + pair(rec["E01"]) + [rec["Q%d%d" % (i, i)] for i in range(4)])
    for i, j in UPPER:
        fields += pair(rec["Q%d%d" % (i, j)])
    fields += x + [0, 0, 0, 0]
    return fields


def cov_words(records):
    words = []
    for rec in records:
        fields = cov_fields(rec)
        for w in range(6):
            word = 0
            for f in range(8):
                word |= to_field(fields[8 * w + f], 16) << (16 * f)
            words.append(word)
    return words


# ==========================================================================
# Stage C: capacity
# ==========================================================================
def noise_terms(noise_var, s_c):
    nb = min(max(rne(noise_var, 2 * s_c + 3), NOISE_FLOOR), (1 << 23) - 1)
    n = [None, nb, 2 * nb, rne(3 * nb, 2), nb]
    return nb, n, [None] + [log2q(v) for v in n[1:]]


def phase(z, n):
    """j^n * z."""
    re, im = z
    return [(re, im), (-im, re), (-re, -im), (im, -re)][n % 4]


def rank1(rec, noise):
    n, ln = noise[1][1], noise[2][1]
    caps = []
    for i2 in range(4):
        a = rec["E00"] + rec["E11"] + 2 * phase(rec["E01"], i2)[0]
        caps.append([clamp_q(log2q(n + a) - ln)])
    return caps


def rank2(rec, own_partner, x, noise):
    """x: X00, X01, X10, X11 of the pair; own_partner: the partner's record."""
    n, ln = noise[1][2], noise[2][2]
    caps = []
    for i2 in range(2):
        a = n + rec["E00"] + rec["E11"] + 2 * phase(rec["E01"], i2)[0]
        b = n + own_partner["E00"] + own_partner["E11"] - 2 * phase(own_partner["E01"], i2)[0]
        t1 = phase(x[1], i2)
        t2 = phase(x[2], -i2)
        cr = x[0][0] - t1[0] + t2[0] - x[3][0]
        ci = x[0][1] - t1[1] + t2[1] - x[3][1]
        det = a * b - (cr * cr + ci * ci)
        if WIDTHS.enabled:
            WIDTHS.note("rank2_det", det)
        ldet = log2q(det)
        caps.append([clamp_q(ldet - log2q(b) - ln), clamp_q(ldet - log2q(a) - ln)])
    return caps


def hermitian(rec, n):
    m = [[None] * 4 for _ in range(4)]
    for i in range(4):
        m[i][i] = (n + rec["Q%d%d" % (i, i)], 0)
    for i, j in UPPER:
        z = rec["Q%d%d" % (i, j)]
        m[i][j] = z
        m[j][i] = conj(z)
    return m


def scaled_noise(rec, n_v):
    """Shift of the rank-3/4 matrix and its noise term after scaling (floored at 3)."""
    e = max(0, bitlen(max(n_v + rec["Q%d%d" % (i, i)] for i in range(4))) - M_BITS)
    return e, max(rne(n_v, e), 3)


def det3(a):
    def sub(p, q, r, s):
        x, y = cmul(p, q), cmul(r, s)
        return (x[0] - y[0], x[1] - y[1])

    t0 = cmul(a[0][0], sub(a[1][1], a[2][2], a[1][2], a[2][1]))
    t1 = cmul(a[0][1], sub(a[1][0], a[2][2], a[1][2], a[2][0]))
    t2 = cmul(a[0][2], sub(a[1][0], a[2][1], a[1][1], a[2][0]))
    return (t0[0] - t1[0] + t2[0], t0[1] - t1[1] + t2[1])


def adjugate(m):
    """Exact adjugate and determinant of a 4x4 complex integer matrix."""
    adj = [[None] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            minor = [[m[r][c] for c in range(4) if c != i] for r in range(4) if r != j]
            d = det3(minor)
            adj[i][j] = d if (i + j) % 2 == 0 else (-d[0], -d[1])
    det = (0, 0)
    for j in range(4):
        t = cmul(m[0][j], adj[j][0])
        det = (det[0] + t[0], det[1] + t[1])
    return adj, det


def rot(z, p):
    re, im = z
    if p == 0:
        return z
    if p == 1:
        return (rne((re - im) * ROT_C, 16), rne((re + im) * ROT_C, 16))
    if p == 2:
        return (-im, re)
    return (rne((-re - im) * ROT_C, 16), rne((re - im) * ROT_C, 16))


def rotc(z, p):
    return conj(rot(conj(z), p))


def rotated(y, p, n):
    """P_rc for r < c of Hermitian y under theta_p and phi_n."""
    return {(0, 1): rot(y[0][1], p), (0, 2): phase(y[0][2], n), (0, 3): phase(rot(y[0][3], p), n),
            (1, 2): phase(rotc(y[1][2], p), n), (1, 3): phase(y[1][3], n), (2, 3): rot(y[2][3], p)}


def form(y, rp, i, j):
    si, sj = SIGMA[i], SIGMA[j]
    re = sum(si[r] * sj[r] * y[r][r][0] for r in range(4))
    im = 0
    for (r, c), z in rp.items():
        a, b = si[r] * sj[c], sj[r] * si[c]
        re += (a + b) * z[0]
        im += (a - b) * z[1]
    return (re, im)


def inverses(rec, noise):
    """Scaled matrices, adjugates and det4 of the rank-3 and rank-4 scales.

    Q is scaled so that the largest diagonal of n + Q fits M_BITS bits, and the
    noise term after scaling is floored at three steps. The floor keeps every
    3x3 principal submatrix of M' positive definite, but at e = 1 or 2 M'
    itself can have one negative eigenvalue.
    """
    out = {}
    for v in (3, 4):
        e, n_scaled = scaled_noise(rec, noise[1][v])
        mp = [[None] * 4 for _ in range(4)]
        for i in range(4):
            mp[i][i] = (rne(rec["Q%d%d" % (i, i)], e) + n_scaled, 0)
        for i, j in UPPER:
            z = rec["Q%d%d" % (i, j)]
            mp[i][j] = (rne(z[0], e), rne(z[1], e))
            mp[j][i] = conj(mp[i][j])
        adj, det = adjugate(mp)
        if WIDTHS.enabled:
            WIDTHS.note("det%d" % v, det[0])
            for row in adj:
                for z in row:
                    WIDTHS.note("adj%d" % v, z[0])
                    WIDTHS.note("adj%d" % v, z[1])
        top = max(max(abs(z[0]), abs(z[1])) for row in adj for z in row)
        e_adj = max(0, bitlen(top) - (ADJ_BITS - 1))
        adj = [[(rne(z[0], e_adj), rne(z[1], e_adj)) for z in row] for row in adj]
        out[v] = (e, mp, adj, det[0], e_adj, log2q(n_scaled))
    return out


def rank4(inv, noise):
    _, _, adj, det, e_adj, l_noise = inv[4]
    ldet = log2q(det) + 4096 * (2 - e_adj) - l_noise
    caps = {}
    for p in range(4):
        for i2 in range(2):
            rp = rotated(adj, p, i2)
            layer = []
            for k in range(4):
                q = form(adj, rp, k, k)[0]
                if WIDTHS.enabled:
                    WIDTHS.note("q_k", q)
                layer.append(clamp_q(ldet - log2q(q)))
            caps[(p, i2)] = layer
    return caps


def rank3(inv, noise):
    _, mp, adj, _, e_adj, l_noise = inv[3]
    guarded = [[(z[0] << X_GUARD, z[1] << X_GUARD) for z in row] for row in mp]
    caps = {}
    for p in range(4):
        for i2 in range(2):
            q3 = form(adj, rotated(adj, p, i2), 3, 3)[0]
            rp = rotated(guarded, p, i2)
            x = {(i, j): form(guarded, rp, i, j) for i in range(3) for j in range(i, 3)}
            lq = log2q(q3) + 4096 * (2 + 2 * X_GUARD + e_adj) - l_noise
            layer = []
            for k in range(3):
                i, j = [t for t in range(3) if t != k]
                xij = x[(i, j)]
                det2 = x[(i, i)][0] * x[(j, j)][0] - (xij[0] * xij[0] + xij[1] * xij[1])
                if WIDTHS.enabled:
                    WIDTHS.note("q3", q3)
                    WIDTHS.note("det2_k", det2)
                    for z in x.values():
                        WIDTHS.note("x_ij", z[0])
                        WIDTHS.note("x_ij", z[1])
                layer.append(clamp_q(lq - log2q(det2)))
            caps[(p, i2)] = layer
    return caps


def cross_block(rec, i13):
    if i13 == 0:
        return [(rec["E00"], 0), rec["E01"], conj(rec["E01"]), (rec["E11"], 0)]
    return [rec["X%d_%s" % (i13, pq)] for pq in ("00", "01", "10", "11")]


def evaluate(records, c, partners, noise, hyps=range(HYPS)):
    """Per-layer caps of every i2 of the chosen wideband hypotheses of slot c.

    Returns {h: [caps of i2 = 0, 1, ...]}.
    """
    rec = records[c]
    out = {}
    if 0 in hyps:
        out[0] = rank1(rec, noise)
    for i13 in range(4):
        if 1 + i13 in hyps:
            partner = records[partners[c][i13][1]]
            out[1 + i13] = rank2(rec, partner, cross_block(rec, i13), noise)
    if any(h >= 5 for h in hyps):
        inv = inverses(rec, noise)
        r3 = rank3(inv, noise)
        r4 = rank4(inv, noise)
        for p in range(4):
            if 5 + p in hyps:
                out[5 + p] = [r3[(p, i2)] for i2 in range(2)]
            if 9 + p in hyps:
                out[9 + p] = [r4[(p, i2)] for i2 in range(2)]
    return out


def best_i2(caps):
    best, total = 0, sum(caps[0])
    for i2 in range(1, len(caps)):
        t = sum(caps[i2])
        if t > total:
            best, total = i2, t
    return best, total


# ==========================================================================
# Reductions, masks and decision
# ==========================================================================
def hypothesis(h):
    """(rank, i13) of local hypothesis index h."""
    if h == 0:
        return 1, 0
    if h < 5:
        return 2, h - 1
    if h < 9:
        return 3, h - 5
    return 4, h - 9


def masks(beams, valid, partners, bitmap, rank_mask):
    out = []
    for c, b in enumerate(beams):
        l1, m = b // 8, b % 8
        vt = vt_ok(bitmap, l1 // 2, m)
        for h in range(HYPS):
            rank, i13 = hypothesis(h)
            allowed = valid[c] & (rank_mask >> (rank - 1)) & 1
            if rank == 1:
                allowed &= bit(bitmap, b)
            elif rank == 2:
                allowed &= bit(bitmap, b) & partners[c][i13][0] & bit(bitmap, partner_beam(b, i13))
            else:
                allowed &= vt
            out.append(allowed)
    return out


def decide(sums, unmasked, beams):
    best = None
    for g, s in enumerate(sums):
        if not unmasked[g]:
            continue
        c, h = divmod(g, HYPS)
        rank, i13 = hypothesis(h)
        order = (-s, rank, beams[c], i13)
        if best is None or order < best[0]:
            best = (order, g)
    return None if best is None else best[1]


# ==========================================================================
# Report
# ==========================================================================
def header(status, rank, i11, i12, i13, n_sb_field, sequence=0):
    return ((SYNC_PATTERN << 48) | ((sequence & 0xFF) << 40) | (status << 36) | (rank << 33)
            | (i11 << 28) | (i12 << 25) | (i13 << 23) | ((n_sb_field & 0x1F) << 18))


def error_result(status, config):
    beats = [header(status, 0, 0, 0, 0, config.n_sb), 0, 0]
    return {"status": status, "latency": LAT_ERR, "beats": beats, "config": config, "n_sb": config.n_sb,
            "rank": 0}


# ==========================================================================
# One report
# ==========================================================================
def search(config, words, k):
    """Runs every stage for a well-formed report and returns the trace."""
    n_sb = config.n_sb
    h = unpack_channel(words, n_sb)
    power, maxabs = pass1(h, n_sb)
    s_c = coef_shift(maxabs)
    beams, valid, few, sel = select(power, config.bitmap, config.rank_mask, k)
    partners = partner_table(beams)
    noise = noise_terms(config.noise_var, s_c)

    # subband pipeline
    sums = [0] * (HYPS * k)
    subbands = []
    for s in range(n_sb):
        coef = coefficients(h[s], beams, s_c)
        records = covariance(coef, partners)
        best = []
        for c in range(k):
            caps = evaluate(records, c, partners, noise)
            for hyp in range(HYPS):
                i2, total = best_i2(caps[hyp])
                best.append((i2, total))
                sums[HYPS * c + hyp] += total
        subbands.append({"coef": coef, "records": records, "best": best})

    # decision
    unmasked = masks(beams, valid, partners, config.bitmap, config.rank_mask)
    winner = decide(sums, unmasked, beams)
    trace = {"config": config, "n_sb": n_sb, "power": power, "maxabs": maxabs, "s_c": s_c, "sel": sel,
             "beams": beams, "valid": valid, "few": few, "partners": partners, "noise": noise,
             "subbands": subbands, "sums": sums, "unmasked": unmasked, "winner": winner,
             "latency": latency(n_sb, k), "k": k}
    if winner is None:
        trace.update(status=ST_NO_PMI, rank=0, reeval=[], beats=[header(ST_NO_PMI, 0, 0, 0, 0, n_sb), 0, 0])
        return trace

    # re-evaluation and report
    c, hyp = divmod(winner, HYPS)
    rank, i13 = hypothesis(hyp)
    reeval = reevaluate(h, beams, partners, c, hyp, s_c, noise)
    layer_sums = [sum(caps[layer] for _, caps in reeval) for layer in range(4)]
    sinr = [min(65535, (total * RECIP_NSB[n_sb] + 32768) >> 16) for total in layer_sums]
    b = beams[c]
    i11 = b // 8 if rank <= 2 else b // 16
    status = ST_OK_FEW if few else ST_OK
    i2_beat = sum(i2 << (2 * s) for s, (i2, _) in enumerate(reeval))
    sinr_beat = sum(value << (16 * layer) for layer, value in enumerate(sinr))
    trace.update(status=status, rank=rank, i13=i13, slot=c, beam=b, partner_slot=partners[c][i13][1],
                 reeval=reeval, layer_sums=layer_sums, sinr=sinr,
                 beats=[header(status, rank, i11, b % 8, i13, n_sb), i2_beat, sinr_beat])
    return trace


def reevaluate(h, beams, partners, c, hyp, s_c, noise):
    """Winner only: per subband the best i2 (ties to the lower) and its four layer caps."""
    rank, i13 = hypothesis(hyp)
    partner = partners[c][i13][1] if rank == 2 else c
    local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    rows = []
    for s in range(len(h)):
        coef = coefficients(h[s], [beams[c], beams[partner]], s_c)
        records = covariance(coef, local)
        caps = evaluate(records, 0, local, noise, hyps=(hyp,))[hyp]
        i2, _ = best_i2(caps)
        rows.append((i2, caps[i2] + [0] * (4 - rank)))
    return rows


def run_stream(beats, k):
    """Each report's result; "close" is the index of the beat that closed it."""
    results = []
    for status, config, words, index in parse_stream(beats):
        if status != ST_OK:
            result = error_result(status, config)
        else:
            result = search(config, words, k)
        result["close"] = index
        results.append(result)
    return results


# ==========================================================================
# Case files
# ==========================================================================
def read_in_hex(path):
    beats = []
    for line in pathlib.Path(path).read_text().split():
        flags, data = int(line[0], 16), int(line[1:], 16)
        if flags & 8:
            beats.append(Beat((flags >> 1) & 1, flags & 1, data))
    return beats


def case_path(case):
    path = pathlib.Path(case)
    if path.suffix == ".hex":
        return path
    root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    return root / (case + ".in.hex")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def dump(result, out):
    out.mkdir(parents=True, exist_ok=True)
    config = result["config"]
    status = ["status=%d" % result["status"], "n_sb=%d" % config.n_sb, "rank_mask=%x" % config.rank_mask,
              "noise_var=%08x" % config.noise_var, "latency=%d" % result["latency"]]
    if "power" in result:
        nb, n, _ = result["noise"]
        status += ["maxabs=%04x" % result["maxabs"], "s_c=%x" % result["s_c"], "nb=%x" % nb,
                   "n1=%06x" % n[1], "n2=%06x" % n[2], "n3=%06x" % n[3], "n4=%06x" % n[4],
                   "few=%d" % result["few"]]
    write_lines(out / "status.txt", status)
    write_lines(out / "report.hex", ["%016x" % b for b in result["beats"]])
    if "power" not in result:
        return

    write_lines(out / "beam_power.hex", ["%08x %05x %x" % (p, p >> 12, result["sel"][b])
                                         for b, p in enumerate(result["power"])])
    write_lines(out / "candidates.hex", ["%07x %02x %x" % ((b << 20) | (result["power"][b] >> 12), b, v)
                                         for b, v in zip(result["beams"], result["valid"])])
    write_lines(out / "partners.hex", [" ".join("%x %02x" % row[i] for i in range(1, 4))
                                       for row in result["partners"]])
    for s, sub in enumerate(result["subbands"]):
        write_lines(out / ("coef_s%02d.hex" % s), ["%064x" % w for w in coef_words(sub["coef"])])
        write_lines(out / ("cov_s%02d.hex" % s), ["%032x" % w for w in cov_words(sub["records"])])
        write_lines(out / ("hyp_s%02d.hex" % s), ["%x %05x" % row for row in sub["best"]])
        rows = []
        for rec in sub["records"]:
            inv = inverses(rec, result["noise"])
            rows.append("%x %x %017x %02x %02x" % (inv[3][0], inv[4][0], inv[4][3], inv[3][4], inv[4][4]))
        write_lines(out / ("inv_s%02d.hex" % s), rows)
    write_lines(out / "sums.hex", ["%08x %x" % (s, u) for s, u in zip(result["sums"], result["unmasked"])])
    if result["winner"] is None:
        write_lines(out / "winner.txt", ["rank=0"])
    else:
        write_lines(out / "winner.txt", ["slot=%d" % result["slot"], "beam=%02x" % result["beam"],
                                         "rank=%d" % result["rank"], "i13=%d" % result["i13"],
                                         "partner_slot=%d" % result["partner_slot"],
                                         "sum=%08x" % result["sums"][result["winner"]]])
    write_lines(out / "reeval.hex", ["%x " % i2 + " ".join("%04x" % v for v in caps)
                                     for i2, caps in result["reeval"]])


def main():
    parser = argparse.ArgumentParser(description="LAJES-PMI reference model")
    parser.add_argument("command", choices=["run", "dump"])
    parser.add_argument("case")
    parser.add_argument("--out")
    parser.add_argument("--k", type=int, default=16)
    args = parser.parse_args()

    beats = read_in_hex(case_path(args.case))
    start = time.time()
    results = run_stream(beats, args.k)
    elapsed = time.time() - start
    for index, result in enumerate(results):
        print("report %d: status %d rank %d latency %d" % (index, result["status"], result["rank"],
                                                            result["latency"]))
        for beat in result["beats"]:
            print("  %016x" % beat)
    print("model time %.2f s" % elapsed)
    if args.command == "dump":
        if not args.out:
            parser.error("dump needs --out")
        out = pathlib.Path(args.out)
        for index, result in enumerate(results):
            dump(result, out if len(results) == 1 else out / ("report%d" % (index + 1)))


if __name__ == "__main__":
    main()

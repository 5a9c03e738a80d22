#!/usr/bin/env python3
# ==========================================================================
# gen_capacity_vectors.py : capacity unit test vectors from the model
# ==========================================================================
"""Writes tests/cases/capacity/NAME.hex for tests/unit/pmi_capacity_tb.sv.

The model runs the first report of tests/cases/NAME.in.hex. The file holds
128-bit words, one per line, for $readmemh:

    0                  noise_var [31:0], n_sb [36:32], rank_mask [43:40], s_c [50:48]
    1, 2               subset bitmap [127:0], [255:128]
    3 + c              candidate c: beam [7:0], valid [8], partner present
                       [11:9], partner slots [16:12] [21:17] [26:22]
    23 + 6Ks + a       covariance bank word a of subband s (s < 18)
    RE + 7s + w        re-evaluation words of subband s: the winner's record
                       (w = 0..5) and word 0 of its rank-2 partner (w = 6)
    EXP + 13Ks + g     running sum S[g] after subband s, bit 31 the mask
    WIN                winner: rank [2:0], slot [7:3], i13 [9:8], beam
                       [17:10], partner slot [22:18], status [27:24]
    WIN + 1            report beat 1 [63:0] and beat 2 [127:64]
    SCL + 4Ks + 4c + v scaled matrices of slot c in subband s, M3' (v = 0, 1)
                       and M4' (v = 2, 3): 14-bit entries Q00 to Q33, then
                       re and im of Q01, Q02, Q03, Q12, Q13, Q23, in [223:0]
                       of the pair, with n' [108:96] and the shift e
                       [115:112] of the second word

with RE = 23 + 6K*18, EXP = RE + 7*18, WIN = EXP + 13K*18 and SCL = WIN + 2.

With --limits, limitsN.hex is built the same way from random 10-bit
coefficients (seed N) instead of a channel case. Full-scale and correlated
half-aperture coefficients and noise variances from 0 to 2^32 - 1 drive the
rank-2 determinants, the scaling shift, the adjugate and the rank-3 minors
near the widths of the datapath, which the channel cases do not reach.

With --records, NAME.hex is built from tests/unit/capacity_records/NAME.json,
which gives covariance fields directly. Its keys are seed, noise_var, s_c,
n_sb, rank_mask (15 when absent) and slots, a list of field sets: set i is
written over the record of slot i mod len(slots) in every subband, and the
fields it does not name come from random coefficients (seed), as with
--limits. Field names are those of the model's records (Q00, Q01 as [re, im],
E01 and so on). A field set may instead give half, the four (half, pol)
coefficient vectors over the four antennas as [re, im] pairs, and its Q fields
are then the covariance entries of those vectors, as the covariance unit forms
them. The expected sums, winner and report come from the model's own evaluate,
best_i2, masks and decide on the records as written.
"""

import json

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import pmi_model as pm  # noqa: E402

NSB = 18


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--limits", type=int, nargs="*", default=[], metavar="SEED")
    parser.add_argument("--records", nargs="*", default=[], metavar="NAME")
    parser.add_argument("--k", type=int, default=16)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "capacity")
    args = parser.parse_args()
    k = args.k
    out_dir = args.out
    out_dir.mkdir(parents=True, exist_ok=True)

    for name in args.names:
        beats = pm.read_in_hex(pm.case_path(name))
        status, config, words, _ = next(iter(pm.parse_stream(beats)))
        if status != pm.ST_OK:
            raise SystemExit("%s: not a searched report" % name)
        trace = pm.search(config, words, k)

        re_base = 23 + 6 * k * NSB
        exp_base = re_base + 7 * NSB
        win_base = exp_base + 13 * k * NSB
        mem = [0] * (win_base + 2 + 4 * k * NSB)

        mem[0] = (config.noise_var | (config.n_sb << 32) | (config.rank_mask << 40)
                  | (trace["s_c"] << 48))
        mem[1] = config.bitmap & ((1 << 128) - 1)
        mem[2] = config.bitmap >> 128
        for c in range(k):
            word = trace["beams"][c] | (trace["valid"][c] << 8)
            for i13 in range(1, 4):
                present, slot = trace["partners"][c][i13]
                word |= present << (8 + i13)
                word |= slot << (12 + 5 * (i13 - 1))
            mem[3 + c] = word

        running = [0] * (13 * k)
        for s, sub in enumerate(trace["subbands"]):
            for a, word in enumerate(pm.cov_words(sub["records"])):
                mem[23 + 6 * k * s + a] = word
            for g, (_, total) in enumerate(sub["best"]):
                running[g] += total
                mem[exp_base + 13 * k * s + g] = running[g] | (trace["unmasked"][g] << 31)
            for c, rec in enumerate(sub["records"]):
                place(mem, win_base + 2 + 4 * (k * s + c), scaled_words(rec, trace["noise"]))

        if trace["winner"] is not None:
            c, hyp = divmod(trace["winner"], pm.HYPS)
            rank, i13 = pm.hypothesis(hyp)
            partner = trace["partners"][c][i13][1] if rank == 2 else c
            local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
            for s in range(config.n_sb):
                coef = pm.coefficients(trace_h(words, config.n_sb)[s], [trace["beams"][c], trace["beams"][partner]],
                                       trace["s_c"])
                rec = pm.cov_words(pm.covariance(coef, local))
                for w in range(6):
                    mem[re_base + 7 * s + w] = rec[w]
                mem[re_base + 7 * s + 6] = rec[6]
            mem[win_base] = (rank | (c << 3) | (i13 << 8) | (trace["beams"][c] << 10) | (partner << 18)
                             | (trace["status"] << 24))
        else:
            mem[win_base] = trace["status"] << 24
        mem[win_base + 1] = trace["beats"][1] | (trace["beats"][2] << 64)

        write(out_dir / (name + ".hex"), mem)
        print("%s: status %d rank %d, %d words" % (name, trace["status"], trace["rank"], len(mem)))

    for seed in args.limits:
        mem, rank = limits(seed, k)
        write(out_dir / ("limits%d.hex" % seed), mem)
        print("limits%d: rank %d, %d words" % (seed, rank, len(mem)))

    for name in args.records:
        given = json.loads((ROOT / "tests" / "unit" / "capacity_records" / (name + ".json")).read_text())
        mem, rank = limits(given["seed"], k, given)
        write(out_dir / (name + ".hex"), mem)
        print("%s: rank %d, %d words" % (name, rank, len(mem)))


def write(path, mem):
    head = "// Generated by tests/unit/gen_capacity_vectors.py from model/pmi_model.py; do not edit.\n"
    path.write_text(head + "".join("%032x\n" % w for w in mem))


def place(mem, base, words):
    mem[base:base + len(words)] = words


def scaled_words(rec, noise):
    """M3' and M4' of a record, two words each, as the capacity unit loads them."""
    words = []
    inverses = pm.inverses(rec, noise)
    for v in (3, 4):
        e, scaled, _, _, _, _ = inverses[v]
        parts = [scaled[i][i][0] for i in range(4)]
        for i, j in pm.UPPER:
            parts += list(scaled[i][j])
        bus = sum((part & 0x3FFF) << (14 * f) for f, part in enumerate(parts))
        n_scaled = max(pm.rne(noise[1][v], e), 3)
        words += [bus & ((1 << 128) - 1), (bus >> 128) | (n_scaled << 96) | (e << 112)]
    return words


def random_coefficients(rng, style):
    """coef[r][pol] = [full, half0, half1] of one candidate."""
    def value():
        if style == 0:
            return (rng.choice([-512, 511]), rng.choice([-512, 511]))
        if style == 1:
            return (rng.randint(-512, 511), rng.randint(-512, 511))
        return (rng.randint(-8, 8), rng.randint(-8, 8))

    common = [value() for _ in range(4)]
    per_rx = []
    for r in range(4):
        per_pol = []
        for _ in range(2):
            full, half0 = value(), value()
            # Equal half apertures give an off-diagonal as large as its diagonal.
            half1 = half0 if rng.random() < 0.5 else value()
            if rng.random() < 0.3:
                half0 = common[r]
            per_pol.append([full, half0, half1])
        per_rx.append(per_pol)
    return per_rx


def half_fields(half):
    """Q fields of the (half, pol) coefficient vectors half[i][r] = [re, im]."""
    f = [[tuple(z) for z in column] for column in half]
    fields = {"Q%d%d" % (i, i): pm.entry(f[i], f[i])[0] for i in range(4)}
    for i, j in pm.UPPER:
        fields["Q%d%d" % (i, j)] = pm.entry(f[i], f[j])
    return fields


def overwrite(record, fields):
    """The record with the given fields written over it."""
    out = dict(record)
    for key, value in fields.items():
        if key == "half":
            out.update(half_fields(value))
        else:
            out[key] = tuple(value) if isinstance(value, list) else value
    return out


def limits(seed, k, given=None):
    rng = random.Random(seed)
    beams = rng.sample(range(pm.BEAMS), k)
    for c in range(0, k - 1, 3):
        partner = pm.partner_beam(beams[c], rng.randint(1, 3))
        if partner not in beams:
            beams[c + 1] = partner
    partners = pm.partner_table(beams)
    valid = [int(rng.random() < 0.9) for _ in range(k)]
    bitmap = (1 << pm.BEAMS) - 1
    rank_mask = 0xF if given is None else given.get("rank_mask", 0xF)
    s_c = rng.randint(0, 7)
    noise_var = rng.choice([0, 1, 37, rng.randint(0, 1 << 16), rng.randint(0, (1 << 32) - 1), (1 << 32) - 1])
    n_sb = NSB
    slots = []
    if given is not None:
        noise_var, s_c, n_sb, slots = given["noise_var"], given["s_c"], given["n_sb"], given["slots"]
    noise = pm.noise_terms(noise_var, s_c)
    styles = [rng.choice([0, 1, 1, 2]) for _ in range(k)]
    coef = [[random_coefficients(rng, styles[c] if rng.random() < 0.8 else rng.randint(0, 2)) for c in range(k)]
            for _ in range(NSB)]

    re_base = 23 + 6 * k * NSB
    exp_base = re_base + 7 * NSB
    win_base = exp_base + 13 * k * NSB
    mem = [0] * (win_base + 2 + 4 * k * NSB)
    mem[0] = noise_var | (n_sb << 32) | (rank_mask << 40) | (s_c << 48)
    mem[1] = bitmap & ((1 << 128) - 1)
    mem[2] = bitmap >> 128
    for c in range(k):
        word = beams[c] | (valid[c] << 8)
        for i13 in range(1, 4):
            present, slot = partners[c][i13]
            word |= present << (8 + i13)
            word |= slot << (12 + 5 * (i13 - 1))
        mem[3 + c] = word

    # subband pipeline
    unmasked = pm.masks(beams, valid, partners, bitmap, rank_mask)
    sums = [0] * (pm.HYPS * k)
    def fields(c):
        return slots[c % len(slots)] if slots else {}

    for s in range(n_sb):
        records = [overwrite(rec, fields(c)) for c, rec in enumerate(pm.covariance(coef[s], partners))]
        for a, word in enumerate(pm.cov_words(records)):
            mem[23 + 6 * k * s + a] = word
        for c in range(k):
            place(mem, win_base + 2 + 4 * (k * s + c), scaled_words(records[c], noise))
            caps = pm.evaluate(records, c, partners, noise)
            for hyp in range(pm.HYPS):
                sums[pm.HYPS * c + hyp] += pm.best_i2(caps[hyp])[1]
        for g in range(pm.HYPS * k):
            mem[exp_base + pm.HYPS * k * s + g] = sums[g] | (unmasked[g] << 31)

    # decision and re-evaluation
    winner = pm.decide(sums, unmasked, beams)
    c, hyp = divmod(winner, pm.HYPS)
    rank, i13 = pm.hypothesis(hyp)
    partner = partners[c][i13][1] if rank == 2 else c
    local = [[(1, 0)] + [(1, 1)] * 3, [(1, 1)] * 4]
    rows = []
    for s in range(n_sb):
        records = pm.covariance([coef[s][c], coef[s][partner]], local)
        records = [overwrite(records[0], fields(c)), overwrite(records[1], fields(partner))]
        words = pm.cov_words(records)
        for w in range(7):
            mem[re_base + 7 * s + w] = words[w]
        caps = pm.evaluate(records, 0, local, noise, hyps=(hyp,))[hyp]
        i2, _ = pm.best_i2(caps)
        rows.append((i2, caps[i2] + [0] * (4 - rank)))
    layer_sums = [sum(caps[layer] for _, caps in rows) for layer in range(4)]
    sinr = [min(65535, (total * pm.RECIP_NSB[n_sb] + 32768) >> 16) for total in layer_sums]
    mem[win_base] = rank | (c << 3) | (i13 << 8) | (beams[c] << 10) | (partner << 18)
    beat1 = sum(i2 << (2 * s) for s, (i2, _) in enumerate(rows))
    beat2 = sum(value << (16 * layer) for layer, value in enumerate(sinr))
    mem[win_base + 1] = beat1 | (beat2 << 64)
    return mem, rank


_H = {}


def trace_h(words, n_sb):
    key = id(words)
    if key not in _H:
        _H[key] = pm.unpack_channel(words, n_sb)
    return _H[key]


if __name__ == "__main__":
    main()

"""Trials of restart rules on the model's arithmetic, for the run records of
the returning scenes (runs/returning_scenes.rst and
runs/returning_after_scene.rst).

Each rule decides, from P before the pass, y^H P y, E and the clipping of
the gain, whether the pass is out of range (no update; W and P restart) and
whether a clipped gain restarts W with P. Rule "taken" is the one of
model/arithmetic.py; rule "raised" the one before it (c9863a6), and rule
"former" the one before that (97b2a27). Every run starts
from reset and sends: nothing (reset), 1,000 zero snapshots (zeros), 1,000
snapshots of noise alone at RMS 0.01 (noise), or 400 snapshots of another
scene and 1,000 zero snapshots (new); then 400 snapshots of a scene of four
plane waves (model/stimulus.py's Scene, or a planar 8 x 8 array with
--planar). It reports, per rule and stretch, the runs whose residual energy
over snapshots 49 to 64 of the scene exceeds 5% of their input energy (run
adapt's criterion), those over it at 136 to 150, those whose largest
principal angle sine at the end exceeds 0.2, those with P not positive
definite, and the restarts after the 64th snapshot of the scene.

    python3 model/restart_trials.py --rules former,raised,taken --seeds 11-60 \
        --amplitudes 0.3,0.4,0.5 --stretches zeros,noise,new,reset --jobs 14
"""
import argparse
import itertools
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arithmetic as A  # noqa: E402
from stimulus import Scene, quantise  # noqa: E402
from tracking import eigenvalues, subspace_error  # noqa: E402

BETAS = {"0.97": (0x7C29, 0x41FB), "0.99": (0x7EB8, 0x40A5)}
HALF = 1 << 23


def held(matrix):
    return not all(0 <= p < 1 << 27 for p in matrix.diagonal)


def any_at_least(matrix, level):
    return any(p >= level for p in matrix.diagonal)


def all_at_least(matrix, level):
    return all(p >= level for p in matrix.diagonal)


# (out of range, clipped gain restarts W too) from P, y^H P y, E and clipping
RULES = {
    "former": lambda m, e, x, c: (held(m) and x >= 25, False),
    "held-e24": lambda m, e, x, c: (held(m) and x >= 24, False),
    "clip-w": lambda m, e, x, c: (held(m) and x >= 25, True),
    "held-e24-clip-w": lambda m, e, x, c: (held(m) and x >= 24, True),
    "any4-e24": lambda m, e, x, c: (any_at_least(m, 1 << 26) and x >= 24, False),
    "any4-loud": lambda m, e, x, c: (any_at_least(m, 1 << 26) and e >= HALF, False),
    "all4-loud": lambda m, e, x, c: (held(m) and x >= 25 or all_at_least(m, 1 << 26) and e >= HALF, False),
    "all4-loud-0.375": lambda m, e, x, c: (held(m) and x >= 25 or all_at_least(m, 1 << 26) and e >= 3 << 21, False),
    "all4-loud-clip-any4": lambda m, e, x, c: (held(m) and x >= 25 or all_at_least(m, 1 << 26) and e >= HALF,
                                               any_at_least(m, 1 << 26)),
    "raised": lambda m, e, x, c: (held(m) and x >= 25 or all_at_least(m, 1 << 26) and e >= HALF, held(m)),
    "raised-any4-e26": lambda m, e, x, c: (held(m) and x >= 25 or all_at_least(m, 1 << 26) and e >= HALF
                                           or any_at_least(m, 1 << 26) and x >= 26, held(m)),
    "high4": lambda m, e, x, c: ((held(m) or any_at_least(m, 1 << 26)) and x >= 25
                                 or all_at_least(m, 1 << 26) and e >= HALF, held(m)),
    "taken": lambda m, e, x, c: ((held(m) or any_at_least(m, 1 << 25)) and x >= 25
                                 or all_at_least(m, 1 << 26) and e >= HALF, held(m)),
}


def gain(rule, matrix, y, beta, inv_beta):
    y_real, y_imag = y
    h_real, h_imag = [], []
    for r in range(A.RANKS):
        sum_real = sum_imag = 0
        for c in range(A.RANKS):
            p_real, p_imag = matrix.entry(r, c)
            sum_real += p_real * y_real[c] - p_imag * y_imag[c]
            sum_imag += p_real * y_imag[c] + p_imag * y_real[c]
        h_real.append(A.rnd(sum_real, 12))
        h_imag.append(A.rnd(sum_imag, 12))
    overflow = any(A.sat(p, 32) != p for p in h_real + h_imag)
    h_real = [A.sat(p, 32) for p in h_real]
    h_imag = [A.sat(p, 32) for p in h_imag]
    energy = A.rnd(sum(y_real[r] * h_real[r] + y_imag[r] * h_imag[r] for r in range(A.RANKS)), 12)
    total = beta * (1 << 9) + energy
    overflow = overflow or total >= 1 << 32
    d = A.usat(total, 32) or 1
    q, exponent = A.reciprocal(d)
    g_real = [A.rnd(h_real[r] * q, exponent) for r in range(A.RANKS)]
    g_imag = [A.rnd(h_imag[r] * q, exponent) for r in range(A.RANKS)]
    clipped = any(A.sat(p, 16) != p for p in g_real + g_imag)
    out, clip_w = RULES[rule](matrix, energy, exponent, clipped)
    overflow = overflow or out
    update = not overflow
    restart = overflow or update and clipped
    weight_restart = overflow or update and clipped and clip_w
    if update:
        g_real = [A.sat(p, 16) for p in g_real]
        g_imag = [A.sat(p, 16) for p in g_imag]
    else:
        g_real = g_imag = [0] * A.RANKS
    return A.Gain((h_real, h_imag), (g_real, g_imag), exponent, update, inv_beta, restart, weight_restart)


class Planar:
    # element i at column i mod 8 and row i div 8, four equal-power sources at
    # random direction cosines in [-0.8, 0.8], noise 3% of the amplitude
    def __init__(self, rng, amplitude):
        self.rng = rng
        u = rng.uniform(-0.8, 0.8, 4)
        v = rng.uniform(-0.8, 0.8, 4)
        i = np.arange(64)
        self.steering = np.exp(1j * np.pi * (np.outer(i % 8, u) + np.outer(i // 8, v)))
        self.power = amplitude * amplitude / 4
        self.noise = 0.03 * amplitude

    def snapshot(self):
        s = (self.rng.standard_normal(4) + 1j * self.rng.standard_normal(4)) / np.sqrt(2)
        x = self.steering @ (s * np.sqrt(self.power))
        x += self.noise * (self.rng.standard_normal(64) + 1j * self.rng.standard_normal(64)) / np.sqrt(2)
        return quantise(x)


def run(job):
    rule, stretch, beta_name, amplitude, seed, planar = job
    beta, inv_beta = BETAS[beta_name]
    if planar:
        scene = Planar(np.random.default_rng(seed), amplitude)
        first = Planar(np.random.default_rng([seed, 2]), amplitude)
    else:
        scene = Scene(np.random.default_rng(seed), amplitude=amplitude, noise=0.01)
        first = Scene(np.random.default_rng([seed, 2]), amplitude=amplitude, noise=0.01)
    noise = np.random.default_rng([seed, 1])
    before, quiet, level = {"reset": (0, 0, 0), "zeros": (0, 1000, 0), "noise": (0, 1000, 0.01),
                            "new": (400, 1000, 0)}[stretch]
    weights, matrix = A.Weights.initial(), A.Matrix.initial()
    zero = np.zeros(64, dtype=np.int64)
    residual, energy = [], []
    lowest, steady_restarts = np.inf, 0
    for n in range(1, before + quiet + 401):
        if before < n <= before + quiet:
            if level:
                parts = noise.standard_normal((2, 64))
                x_real, x_imag = quantise(level * (parts[0] + 1j * parts[1]) / np.sqrt(2))
            else:
                x_real, x_imag = zero, zero
        elif n <= before:
            x_real, x_imag = first.snapshot()
        else:
            x_real, x_imag = scene.snapshot()
        y = A.project(weights, x_real, x_imag)
        snapshot_gain = gain(rule, matrix, y, beta, inv_beta)
        weights, matrix, _, r = A.update_pass(weights, matrix, x_real, x_imag, y, snapshot_gain)
        k = n - before - quiet
        if k > 0:
            residual.append(int(r.sum()))
            energy.append(int(((x_real * x_real + x_imag * x_imag) >> 8).sum()))
            steady_restarts += k > 64 and snapshot_gain.restart
            if k % 50 == 0 or k == 64:
                lowest = min(lowest, eigenvalues(matrix)[0])
    residual, energy = np.array(residual), np.array(energy)
    share64 = residual[48:64].sum() / energy[48:64].sum()
    share150 = residual[135:150].sum() / energy[135:150].sum()
    sine = subspace_error(weights, scene.steering)[0]
    return job, share64, share150, sine, lowest, steady_restarts


def span(text):
    if "-" in text:
        low, high = text.split("-")
        return list(range(int(low), int(high) + 1))
    return [int(part) for part in text.split(",")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", default="former,raised,taken")
    parser.add_argument("--seeds", default="11-60")
    parser.add_argument("--amplitudes", default="0.3,0.4,0.5")
    parser.add_argument("--stretches", default="zeros,noise,new,reset")
    parser.add_argument("--planar", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    rules = args.rules.split(",")
    stretches = args.stretches.split(",")
    jobs = list(itertools.product(rules, stretches, BETAS, [float(a) for a in args.amplitudes.split(",")],
                                  span(args.seeds), [args.planar]))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run, jobs, chunksize=2)
    print(f"{'rule':<20} {'stretch':<7} {'runs':>5} {'>5% @64':>8} {'>5% @150':>9} {'sine>0.2':>9} "
          f"{'not PD':>7} {'restarts':>9}")
    for rule in rules:
        for stretch in stretches:
            rows = [row for row in results if row[0][0] == rule and row[0][1] == stretch]
            print(f"{rule:<20} {stretch:<7} {len(rows):>5} {sum(r[1] > 0.05 for r in rows):>8} "
                  f"{sum(r[2] > 0.05 for r in rows):>9} {sum(r[3] > 0.2 for r in rows):>9} "
                  f"{sum(r[4] <= 0 for r in rows):>7} {sum(r[5] for r in rows):>9}")


if __name__ == "__main__":
    main()

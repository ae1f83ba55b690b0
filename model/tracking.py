import argparse
import sys

import numpy as np

import arithmetic
from stimulus import Scene, quantise


def eigenvalues(matrix):
    full = np.zeros((arithmetic.RANKS, arithmetic.RANKS), dtype=complex)
    for r in range(arithmetic.RANKS):
        for c in range(arithmetic.RANKS):
            real, imag = matrix.entry(r, c)
            full[r, c] = real + 1j * imag
    return np.linalg.eigvalsh(full) / 2 ** 24


def subspace_error(weights, steering):
    basis = weights.real + 1j * weights.imag
    q_w, _ = np.linalg.qr(basis)
    q_a, _ = np.linalg.qr(steering)
    singular = np.linalg.svd(q_w.conj().T @ q_a, compute_uv=False)
    cosines = np.clip(singular, 0.0, 1.0)
    return float(np.sqrt(max(0.0, 1.0 - cosines.min() ** 2))), float(np.sqrt(np.sum(1.0 - cosines ** 2)))


class Reference:
    # the same recursion in double precision, from the same initial state
    def __init__(self, beta):
        initial = arithmetic.Weights.initial()
        self.beta = beta / 32768
        self.weights = (initial.real + 1j * initial.imag) / 32768
        self.matrix = np.eye(arithmetic.RANKS, dtype=complex)

    def step(self, x_real, x_imag):
        x = (x_real + 1j * x_imag) / 32768
        y = self.weights.conj().T @ x
        h = self.matrix @ y
        d = self.beta + np.vdot(y, h).real
        g = h / d
        self.matrix = (self.matrix - np.outer(g, h.conj())) / self.beta
        self.matrix = (self.matrix + self.matrix.conj().T) / 2
        e = x - self.weights @ y
        self.weights = self.weights + np.outer(e, g.conj())

    def error(self, steering):
        return subspace_error(self.weights, steering)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snapshots", type=int, default=400)
    parser.add_argument("--beta", type=lambda text: int(text, 0), default=0x7EB8)
    parser.add_argument("--inv-beta", type=lambda text: int(text, 0), default=0x40A5)
    parser.add_argument("--adapt", type=int, default=1)
    parser.add_argument("--amplitude", type=float, default=0.1)
    parser.add_argument("--noise", type=float, default=0.01)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--limit", type=float, default=0.2)
    parser.add_argument("--residual-limit", type=float, default=None,
                        help="largest residual energy of snapshots 49 to 64 after the quiet stretch (or from "
                             "reset), as a share of their input energy, as run adapt judges a returning scene")
    parser.add_argument("--quiet-after", type=int, default=0,
                        help="snapshots of signal ahead of the quiet stretch")
    parser.add_argument("--quiet", type=int, default=0, help="zero snapshots in the quiet stretch")
    parser.add_argument("--quiet-noise", type=float, default=0.0,
                        help="noise alone in the quiet stretch instead of zero snapshots")
    parser.add_argument("--new-scene", action="store_true",
                        help="another scene after the quiet stretch, against which the run is judged")
    args = parser.parse_args()

    scene = Scene(np.random.default_rng(args.seed), amplitude=args.amplitude, noise=args.noise)
    first_scene = scene
    if args.new_scene:
        first_scene = Scene(np.random.default_rng([args.seed, 2]), amplitude=args.amplitude, noise=args.noise)
    weights = arithmetic.Weights.initial()
    matrix = arithmetic.Matrix.initial()
    reference = Reference(args.beta)
    start = subspace_error(weights, scene.steering)
    zero = np.zeros(arithmetic.ELEMENTS, dtype=np.int64)
    noise = np.random.default_rng([args.seed, 1])

    # the quiet stretch takes snapshots quiet_after + 1 to quiet_after + quiet
    quiet_end = args.quiet_after + args.quiet
    marks = {25, 50, 100, 200, args.snapshots}
    if args.quiet:
        marks |= {args.quiet_after, quiet_end}
        marks |= {quiet_end + k for k in (1, 10, 50, 100, 200, 400, 1000)}

    checkpoints = {}
    # residual and input energy of the 49th to 64th snapshots of the scene that the run is judged on
    window = range(quiet_end + 49, quiet_end + 65)
    window_residual = 0
    window_energy = 0
    exponents = []
    restarts = 0
    lowest = np.inf
    highest = -np.inf
    largest_diagonal = 0
    for n in range(1, args.snapshots + 1):
        if args.quiet_after < n <= quiet_end and args.quiet_noise:
            parts = noise.standard_normal((2, arithmetic.ELEMENTS))
            x_real, x_imag = quantise(args.quiet_noise * (parts[0] + 1j * parts[1]) / np.sqrt(2))
        elif args.quiet_after < n <= quiet_end:
            x_real, x_imag = zero, zero
        elif n <= args.quiet_after:
            x_real, x_imag = first_scene.snapshot()
        else:
            x_real, x_imag = scene.snapshot()
        y = arithmetic.project(weights, x_real, x_imag)
        snapshot_gain = arithmetic.gain(matrix, y, args.beta, args.inv_beta, args.adapt, 0)
        exponents.append(snapshot_gain.exponent)
        restarts += snapshot_gain.restart
        weights, matrix, _, residual = arithmetic.update_pass(weights, matrix, x_real, x_imag, y, snapshot_gain)
        if n in window:
            window_residual += int(residual.sum())
            window_energy += int(((x_real * x_real + x_imag * x_imag) >> 8).sum())
        reference.step(x_real, x_imag)
        spectrum = eigenvalues(matrix)
        lowest = min(lowest, spectrum[0])
        highest = max(highest, spectrum[-1])
        largest_diagonal = max(largest_diagonal, max(matrix.diagonal) / 2 ** 24)
        if n in marks:
            checkpoints[n] = subspace_error(weights, scene.steering) + reference.error(scene.steering)[:1]

    column_norms = np.sqrt(((weights.real ** 2 + weights.imag ** 2).sum(axis=0))) / 32768
    print(f"sources {np.degrees(scene.angles).round(1).tolist()} deg, amplitude {args.amplitude}, noise {args.noise}")
    print(f"beta 0x{args.beta:04X}, inv_beta 0x{args.inv_beta:04X}, adapt {args.adapt}")
    if args.quiet:
        kind = f"noise {args.quiet_noise} alone" if args.quiet_noise else "zero snapshots"
        print(f"{kind} {args.quiet_after + 1} to {quiet_end}")
    if args.new_scene:
        print(f"another scene ahead of the stretch, sources {np.degrees(first_scene.angles).round(1).tolist()} deg")
    print(f"{'snapshots':>10} {'largest sin':>12} {'projector':>10} {'reference':>10}")
    print(f"{0:>10} {start[0]:>12.4f} {start[1]:>10.4f} {start[0]:>10.4f}")
    for n, (largest, frobenius, floating) in sorted(checkpoints.items()):
        print(f"{n:>10} {largest:>12.4f} {frobenius:>10.4f} {floating:>10.4f}")
    print(f"column norms {column_norms.round(3).tolist()}, exponent range {min(exponents)} to {max(exponents)}")
    print(f"P over the run: largest diagonal part {largest_diagonal:.3f}, eigenvalues {lowest:.4g} to {highest:.4g}, "
          f"{restarts} restarts")

    share = window_residual / window_energy if window_energy else float("nan")
    print(f"residual energy of snapshots {window.start} to {window.stop - 1}: {share:.4f} of their input energy")
    final = checkpoints[args.snapshots][0]
    if args.residual_limit is not None and not share <= args.residual_limit:
        print(f"FAIL: residual energy {share:.4f} of the input above {args.residual_limit} by the 64th snapshot")
        return 1
    if lowest <= 0:
        print(f"FAIL: P is not positive definite (smallest eigenvalue {lowest:.4g})")
        return 1
    if final > args.limit:
        print(f"FAIL: largest principal angle sine {final:.4f} above {args.limit}")
        return 1
    print(f"PASS: largest principal angle sine {final:.4f} within {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

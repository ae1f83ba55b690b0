import numpy as np

ELEMENTS = 64
FULL_SCALE = 32767


class Scene:
    # plane waves on a half-wavelength linear array
    def __init__(self, rng, sources=4, amplitude=0.1, noise=0.01):
        self.rng = rng
        self.angles = rng.uniform(-0.8, 0.8, sources)
        self.powers = rng.uniform(0.5, 1.0, sources)
        self.powers *= amplitude * amplitude / self.powers.sum()
        self.noise = noise
        positions = np.arange(ELEMENTS)
        self.steering = np.exp(1j * np.pi * np.outer(positions, np.sin(self.angles)))
        self.dead = set()
        self.noisy = {}

    def snapshot(self):
        count = len(self.angles)
        symbols = (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count)) / np.sqrt(2)
        x = self.steering @ (symbols * np.sqrt(self.powers))
        x += self.noise * (self.rng.standard_normal(ELEMENTS) + 1j * self.rng.standard_normal(ELEMENTS)) / np.sqrt(2)
        for element, level in self.noisy.items():
            x[element] += level * (self.rng.standard_normal() + 1j * self.rng.standard_normal()) / np.sqrt(2)
        for element in self.dead:
            x[element] = 0
        return quantise(x)


def quantise(x):
    real = np.clip(np.round(x.real * 32768), -32768, FULL_SCALE).astype(np.int64)
    imag = np.clip(np.round(x.imag * 32768), -32768, FULL_SCALE).astype(np.int64)
    return real, imag


def pack_beats(real, imag):
    beats = []
    for b in range(16):
        word = 0
        for k in range(4):
            i = 4 * b + k
            field = (int(real[i]) & 0xFFFF) | ((int(imag[i]) & 0xFFFF) << 16)
            word |= field << (32 * k)
        beats.append(word)
    return beats

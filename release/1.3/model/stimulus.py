"""Received PRACH occasions built from the LTE time-domain preamble."""

import numpy as np

from model.prach_model import NUM_SUBCARRIERS, pack_iq

SAMPLES = np.arange(NUM_SUBCARRIERS)


def root_sequence(u):
    """x_u(n) = exp(-j pi u n (n+1) / 839)."""
    n = SAMPLES.astype(np.float64)
    return np.exp(-1j * np.pi * u * n * (n + 1) / NUM_SUBCARRIERS)


def preamble(u, cyclic_shift):
    """x_u((n + C_v) mod 839)."""
    return root_sequence(u)[(SAMPLES + cyclic_shift) % NUM_SUBCARRIERS]


class Arrival:
    """One preamble arrival.

    delay and doppler may be fractional (samples, subcarriers). amplitude is
    the rms subcarrier magnitude in LSB, phases the carrier phase per antenna
    in radians."""

    def __init__(self, u, cyclic_shift, delay, doppler=0.0, amplitude=1000.0, phases=(0.0, 0.0)):
        self.u = u
        self.cyclic_shift = cyclic_shift
        self.delay = delay
        self.doppler = doppler
        self.amplitude = amplitude
        self.phases = phases

    def time_signal(self):
        """Delayed and Doppler-shifted preamble, unit power per sample."""
        spectrum = np.fft.fft(preamble(self.u, self.cyclic_shift))
        k = SAMPLES.astype(np.float64)
        spectrum = spectrum * np.exp(-2j * np.pi * k * self.delay / NUM_SUBCARRIERS)
        signal = np.fft.ifft(spectrum)
        return signal * np.exp(2j * np.pi * self.doppler * SAMPLES / NUM_SUBCARRIERS)

    def subcarriers(self):
        """Per-antenna subcarrier values (complex, LSB)."""
        spectrum = np.fft.fft(self.time_signal()) / np.sqrt(NUM_SUBCARRIERS)
        return [self.amplitude * spectrum * np.exp(1j * phase) for phase in self.phases]


def occasion_words(arrivals, noise_rms, seed, clip=32767):
    """Rx words of one occasion: antenna 0 k = 0..838, then antenna 1.

    noise_rms is the rms magnitude of the complex Gaussian noise per subcarrier."""
    rng = np.random.RandomState(seed)
    antennas = [np.zeros(NUM_SUBCARRIERS, dtype=np.complex128) for _ in range(2)]
    for arrival in arrivals:
        for a, values in enumerate(arrival.subcarriers()):
            antennas[a] += values
    words = []
    for a in range(2):
        noise = rng.standard_normal(NUM_SUBCARRIERS) + 1j * rng.standard_normal(NUM_SUBCARRIERS)
        values = antennas[a] + noise * (noise_rms / np.sqrt(2.0))
        real = np.clip(np.floor(values.real + 0.5), -clip - 1, clip).astype(np.int64)
        imag = np.clip(np.floor(values.imag + 0.5), -clip - 1, clip).astype(np.int64)
        words.extend(int(w) for w in pack_iq(real, imag))
    return words

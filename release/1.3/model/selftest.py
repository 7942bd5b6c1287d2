"""Quick checks of the reference model against floating point (python3 -m model.selftest)."""

import argparse
import math
import sys

import numpy as np

from model import prach_model as pm
from model import stimulus


def check_cordic(inject):
    theta = np.concatenate([np.arange(512) << 10, pm.zc_theta(np.arange(2 * pm.NUM_SUBCARRIERS))])
    if inject:
        theta = theta + 64
    real, imag = pm.cordic(theta)
    angle = np.concatenate([np.arange(512) / 1024.0, np.arange(2 * pm.NUM_SUBCARRIERS) / 1678.0]) * 2 * math.pi
    error = max(np.abs(real - 32767 * np.cos(angle)).max(), np.abs(imag - 32767 * np.sin(angle)).max())
    return error <= 2.0, "cordic max error %.2f LSB over twiddle and reference angles (limit 2)" % error


def check_recursion(inject):
    for u, q in [(129, 826), (344, 100), (838, 838), (1, 1)]:
        direct = pm.zc_phase_index(u, q)
        recursive = pm.zc_phase_index_recursive(u, q + 1 if inject else q)
        if not np.array_equal(direct, recursive):
            return False, "phase recursion differs from direct form for u=%d" % u
    return True, "phase recursion equals direct form"


def check_reference(inject):
    u, q = 129, 826
    z_real, z_imag = pm.reference(u, q + 1 if inject else q)
    spectrum = np.fft.fft(stimulus.root_sequence(u))
    ratio = spectrum / (z_real + 1j * z_imag)[:pm.NUM_SUBCARRIERS]
    spread = np.abs(np.angle(ratio / ratio[0])).max()
    return spread < 1e-3, "reference phase against DFT of x_u, max deviation %.2e rad" % spread


def check_fft(inject):
    rng = np.random.RandomState(5)
    real = rng.randint(-2000, 2000, pm.FFT_POINTS)
    imag = rng.randint(-2000, 2000, pm.FFT_POINTS)
    ram_real, ram_imag = pm.load_fft_ram(real, imag)
    if inject:
        ram_real[3] += 8000
    y_real, y_imag = pm.ifft(ram_real, ram_imag, 0x3FF)
    expected = np.fft.ifft(real + 1j * imag)
    error = np.abs(y_real + 1j * y_imag - expected).max()
    return error <= 5.0, "ifft max error %.2f LSB against numpy (limit 5)" % error


def check_detection(inject):
    u, q = 129, 826
    ncs, group, dstart = 13, 1, 39
    preamble, delay = 3, 6.0
    offset = pm.window_offsets(preamble + 1, ncs, group, dstart)[preamble]
    arrival = stimulus.Arrival(u, offset, delay, 0.0, 400.0, (0.3, 2.0))
    words = stimulus.occasion_words([arrival], 1200.0, seed=7)
    top = pm.PrachTop()
    top.write(pm.REG_ROOTS, 1)
    top.write(pm.REG_ROOT_U, pm.root_u_value(u, q if not inject else 1))
    top.write(pm.REG_ROOT_WIN, pm.root_win_value(8, group, dstart))
    reports = [pm.decode_word(w) for w in top.receive(words)]
    found = [r for r in reports if not r["end"]]
    ok = (len(found) == 1 and found[0]["preamble"] == preamble and found[0]["doppler"] == 0
          and abs(found[0]["position"] - delay * 1024) < 1024 and reports[-1]["end"])
    return ok, "one arrival, reports %s" % [(r["preamble"], r["doppler"], r["position"]) for r in found]


def check_doppler_image(inject):
    """Bank d sees an arrival with Doppler D at (delay - C_v + (D - d) * u^-1) mod 839."""
    u, q = 344, 100
    offset, delay, doppler = 26, 5.0, 1.0
    arrival = stimulus.Arrival(u, offset, delay, doppler, 2000.0, (0.0, 1.0))
    x0, x1 = pm.split_occasion(stimulus.occasion_words([arrival], 0.0, seed=1))
    z_real, z_imag = pm.reference(u, q)
    worst = 0.0
    for d in (-2, -1, 0, 1):
        bins, _ = pm.profile(x0, x1, z_real, z_imag, d + (1 if inject else 0), 0x3FF)
        found = int(np.argmax(bins)) * pm.NUM_SUBCARRIERS / pm.FFT_POINTS
        expected = (delay - offset + (doppler - d) * q) % pm.NUM_SUBCARRIERS
        distance = abs((found - expected + pm.NUM_SUBCARRIERS / 2) % pm.NUM_SUBCARRIERS - pm.NUM_SUBCARRIERS / 2)
        worst = max(worst, distance)
    return worst <= 0.5, "Doppler image at delay - C_v + (D - d) u^-1, worst distance %.2f samples" % worst


CHECKS = [check_cordic, check_recursion, check_reference, check_fft, check_detection, check_doppler_image]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", action="store_true", help="corrupt every check's input")
    args = parser.parse_args()
    failed = 0
    for check in CHECKS:
        ok, message = check(args.inject)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", check.__name__, message))
        failed += not ok
    print("SELFTEST %s" % ("PASS" if failed == 0 else "FAIL (%d)" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bias and SNR loss of the lags against floating point, for the inverse halving schedules."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ddm_model as ddm  # noqa: E402

POINTS = 256
WINDOWS = 4000
SIGMA = 2.5
LEVEL = 0.5
LAG = 5
SEED = 2046


def code_phases():
    # the code phase moves by 224 chips a slot, as it does between windows
    return (224 * np.arange(WINDOWS))[:, None] + np.arange(POINTS)[None, :]


def make_windows(rng, chips):
    noise = rng.normal(0, SIGMA, (WINDOWS, POINTS)) + 1j * rng.normal(0, SIGMA, (WINDOWS, POINTS))
    code = chips[(code_phases() - LAG) % POINTS]
    value = noise + LEVEL * (1 + 1j) / np.sqrt(2) * code
    i_part = np.clip(np.rint(value.real), -8, 7).astype(np.int64)
    q_part = np.clip(np.rint(value.imag), -8, 7).astype(np.int64)
    return i_part, q_part


def replica(chips):
    spectrum = np.fft.fft(chips[code_phases() % POINTS], axis=-1)
    largest = np.maximum(np.abs(spectrum.real).max(axis=-1), np.abs(spectrum.imag).max(axis=-1))
    spectrum = spectrum * 511 / largest[:, None]
    return np.rint(spectrum.real).astype(np.int64), np.rint(spectrum.imag).astype(np.int64)


def fixed_lags(i_part, q_part, spectrum_replica, halving):
    re, im = ddm.engine(i_part << 7, q_part << 7, inverse=False, points=POINTS)
    spectrum = ddm.to_bin_order(re, im, POINTS)
    lag_re, lag_im = ddm.correlate_lags(spectrum, spectrum_replica, POINTS, halving)
    order = np.argsort(ddm.lag_of_position(POINTS))
    return (lag_re + 1j * lag_im)[:, order]


def float_lags(i_part, q_part, spectrum_replica, gain):
    spectrum = np.fft.fft((i_part + 1j * q_part) * 128, axis=-1) / POINTS
    replica_value = spectrum_replica[0] + 1j * spectrum_replica[1]
    product = np.conj(spectrum) * replica_value / 256
    return np.conj(np.fft.fft(product, axis=-1) * gain)[:, :32]


def noise_power(lags):
    return (np.abs(np.delete(lags, [0, LAG], axis=1)) ** 2).mean()


def main():
    rng = np.random.default_rng(SEED)
    chips = rng.choice([-1.0, 1.0], POINTS)
    i_part, q_part = make_windows(rng, chips)
    spectrum_replica = replica(chips)

    schedules = [("alternate stages (1/16)", None, 1 / 16),
                 ("every stage (1/256)", [True] * 8, 1 / 256)]
    print("%d windows, 4-bit noise sigma %.1f, code %.1f at lag %d, replica peak 511"
          % (WINDOWS, SIGMA, LEVEL, LAG))
    print("%-24s %9s %9s %17s %10s %10s %10s %8s" % (
        "inverse halving", "noise", "error", "lag 0 bias", "bias/noise", "other bias",
        "peak SNR", "loss"))

    # deterministic error counts as noise, so the peak signal is taken from floating point
    for name, halving, gain in schedules:
        fixed = fixed_lags(i_part, q_part, spectrum_replica, halving)
        exact = float_lags(i_part, q_part, spectrum_replica, gain)
        error = fixed - exact
        bias = error.mean(axis=0)
        signal = np.abs(exact[:, LAG].mean()) ** 2
        loss = 10 * np.log10(noise_power(fixed) / noise_power(exact))
        noise = np.sqrt(noise_power(exact) / 2)
        print("%-24s %5.2f LSB %5.2f LSB %+6.2f %+6.2fj LSB %10.2f %6.2f LSB %7.2f dB %5.2f dB" % (
            name, noise, np.sqrt(noise_power(error) / 2), bias[0].real, bias[0].imag,
            abs(bias[0].real) / noise, np.abs(bias[1:]).max(),
            10 * np.log10(signal / noise_power(exact)), loss))


if __name__ == "__main__":
    main()

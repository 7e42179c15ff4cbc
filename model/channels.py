"""Channel draws for the acceptance run and the test cases, and their Q1.15 quantization."""

import numpy as np

USERS = 8
ANTENNAS = 64
MODELS = ("iid", "clustered", "correlated")


def steering(angles):
    """Half-wavelength uniform linear array responses, one column per angle (radians)."""
    n = np.arange(ANTENNAS)[:, None]
    return np.exp(1j * np.pi * n * np.sin(angles)[None, :])


def draw(rng, model, spread_db=0.0):
    """One 8 x 64 channel with unit-variance entries for the strongest user.

    User gains are spread evenly in dB over [-spread_db, 0] in random order.
    """
    if model == "iid":
        h = (rng.standard_normal((USERS, ANTENNAS)) + 1j * rng.standard_normal((USERS, ANTENNAS))) / np.sqrt(2)
    elif model == "clustered":
        # Three scattering clusters of 10 paths with 5 degrees of spread; every user sees one of them
        centres = rng.uniform(-np.pi / 3, np.pi / 3, 3)
        h = np.zeros((USERS, ANTENNAS), dtype=complex)
        for k in range(USERS):
            centre = centres[rng.integers(3)]
            angles = centre + np.deg2rad(5.0) * rng.standard_normal(10)
            paths = (rng.standard_normal(10) + 1j * rng.standard_normal(10)) / np.sqrt(20)
            h[k] = steering(angles) @ paths
    elif model == "correlated":
        # Exponential transmit correlation with coefficient 0.9
        index = np.arange(ANTENNAS)
        correlation = 0.9 ** np.abs(index[:, None] - index[None, :])
        root = np.linalg.cholesky(correlation)
        white = (rng.standard_normal((USERS, ANTENNAS)) + 1j * rng.standard_normal((USERS, ANTENNAS))) / np.sqrt(2)
        h = white @ root.T
    else:
        raise ValueError(model)
    gains_db = -np.linspace(0.0, spread_db, USERS)
    rng.shuffle(gains_db)
    return h * (10.0 ** (gains_db / 20.0))[:, None]


def block_exponent(h):
    """E_H that puts the largest component magnitude in [0.5, 1) of the Q1.15 range."""
    largest = max(np.abs(h.real).max(), np.abs(h.imag).max())
    exponent = 16 + int(np.floor(np.log2(largest))) + 1
    if not 0 <= exponent <= 31:
        raise ValueError(f"channel magnitude {largest} outside the E_H range")
    return exponent


def quantize(h, exponent=None):
    """Integer samples (re, im) and E_H; the value of a sample is (re + j im) 2^(E_H - 31)."""
    if exponent is None:
        exponent = block_exponent(h)
    step = 2.0 ** (exponent - 31)
    re = np.clip(np.round(h.real / step), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(h.imag / step), -32768, 32767).astype(np.int64)
    return re, im, exponent


def dequantize(re, im, exponent):
    return (re + 1j * im) * 2.0 ** (exponent - 31)


def sum_rate(h, v, sigma2):
    """Sum over users of log2(1 + SINR_k) for precoder columns v_k (64 x 8)."""
    received = np.abs(h @ v) ** 2
    signal = received.diagonal()
    interference = received.sum(axis=1) - signal
    return float(np.sum(np.log2(1.0 + signal / (interference + sigma2))))

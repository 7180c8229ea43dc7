import math
import sys

import numpy as np

# Usage: false_detection.py PREFIX SAMPLES SEED THRESHOLDS (comma-separated, in sixteenths)

# SAMPLES
# The bench's random data: 4096 points on a circle of radius sqrt(976.5 * 65536).
POINTS = 4096
RADIUS = math.sqrt(976.5 * 65536)
NSYM = 1024

prefix = int(sys.argv[1])
count = int(float(sys.argv[2]))
seed = int(sys.argv[3])
thresholds = [int(text) for text in sys.argv[4].split(",")]

angles = (np.arange(POINTS) + 0.5) * 2 * math.pi / POINTS
table_i = np.floor(RADIUS * np.cos(angles) + 0.5).astype(np.int64)
table_q = np.floor(RADIUS * np.sin(angles) + 0.5).astype(np.int64)
picks = np.random.default_rng(seed).integers(0, POINTS, count + NSYM)
sample_i = table_i[picks]
sample_q = table_q[picks]

# METRIC
def delayed(values, delay):
    return np.concatenate([np.zeros(delay, np.int64), values[:-delay]])

def saturate(values):
    return np.clip(values, -32768, 32767)

old_i = delayed(sample_i, NSYM)
old_q = delayed(sample_q, NSYM)
product_real = saturate((sample_i * old_i + sample_q * old_q) >> 16)
product_imag = saturate((sample_q * old_i - sample_i * old_q) >> 16)
sum_real = np.cumsum(product_real - delayed(product_real, prefix))
sum_imag = np.cumsum(product_imag - delayed(product_imag, prefix))

power = np.minimum((sample_i * sample_i + sample_q * sample_q) >> 16, 32767)
energy = np.zeros_like(power)
accumulator = 0
for n, value in enumerate(power):
    accumulator = accumulator - (accumulator >> 6) + int(value)
    energy[n] = accumulator

# The detectors are armed and the energy has settled from here on.
settled = NSYM + prefix + 2000
metric = (np.abs(sum_real) + np.abs(sum_imag))[settled:]
energy = energy[settled:]
length = len(metric)

# PEAK DETECTOR
# Groups of six, the best group sum, a count to eight, and a hold until a group sums to zero.
for threshold in thresholds:
    above = 16 * metric >= threshold * ((energy * prefix) >> 6)
    groups = np.where(above, metric, 0)[:length // 6 * 6].reshape(-1, 6).sum(1)
    best = 0
    waited = 0
    holding = False
    peaks = 0
    for group in groups:
        if holding:
            holding = group != 0
            continue
        if group > best:
            best = group
            waited = 0
        elif best > 0:
            waited += 1
            if waited == 8:
                peaks += 1
                best = 0
                waited = 0
                holding = True
    crossings = np.count_nonzero(above[1:] & ~above[:-1])
    rate = f", one in {length / peaks:.0f} samples" if peaks else ""
    print(f"L={prefix} thr={threshold}: samples {length}, above {above.mean():.3e} a sample, "
          f"{crossings} crossings, {peaks} peaks declared{rate}")

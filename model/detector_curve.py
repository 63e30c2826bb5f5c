#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# detector_curve.py
# Phase detector response against a fixed phase error
# ---------------------------------------------------------------------------

import argparse

import numpy as np

from channel import Channel
from cpr_model import (LANE_INN_W, PHASE_MOD, PHASE_NUMERATOR, SCALE_W, divide, lane_block,
                       saturate)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snr", type=float, default=16.0)
    parser.add_argument("--blocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    # The gain is held at the channel's own, so only the phase error and
    # the noise act on the detector.
    gain = 30 * 256
    channel = Channel(linewidth_hz=0.0, offset_hz=0.0, snr_db=args.snr, gain=30.0,
                      gain_drift=0.0, start_phase=0.0, seed=args.seed)
    blocks = [channel.block()[0] for _ in range(args.blocks)]
    scale = divide(PHASE_NUMERATOR, gain, 0, SCALE_W) >> 2

    print(f"snr {args.snr:.1f} dB, {args.blocks} blocks of four lanes, seed {args.seed}")
    print("error (deg)   mean v (deg)   rms spread (deg)")
    for degrees in (0, 2, 5, 8, 11, 14, 17, 20, 25, 30, 35, 40):
        theta = int(round(-degrees / 360.0 * PHASE_MOD)) % PHASE_MOD
        values = []
        for words in blocks:
            lanes, _ = lane_block(words, theta, 0, gain, 0)
            total = sum(lane[0] for lane in lanes)
            values.append(saturate((total * scale) >> 16, LANE_INN_W) * 360.0 / PHASE_MOD)
        print(f"{degrees:11d}   {np.mean(values):12.2f}   {np.std(values):16.2f}")


if __name__ == "__main__":
    main()

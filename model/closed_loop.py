#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# closed_loop.py
# Closed-loop tracking run of the model
# ---------------------------------------------------------------------------

import argparse
import math

import numpy as np

from channel import Channel
from cpr_model import CprModel, PHASE_MOD, DRIFT_INIT_SHIFT

QUARTER = math.pi / 2.0


def phase_settings(linewidth_hz, clock_hz=1.175e9):
    units = PHASE_MOD / (2.0 * math.pi)
    variance = 2.0 * math.pi * linewidth_hz / clock_hz * units * units
    return int(round(variance / 1024.0))


def drift_preset(offset_hz, clock_hz=1.175e9):
    """Drift preset setting for a frequency offset, 16 phase units per LSB."""
    step = offset_hz / clock_hz * PHASE_MOD / (1 << DRIFT_INIT_SHIFT)
    return int(round(step)) & 0xFFFF


def run(blocks, linewidth_hz, offset_hz, snr_db, gap, seed, settle, settings, ramp=0,
        ramp_start=0):
    channel = Channel(linewidth_hz=linewidth_hz, offset_hz=offset_hz, snr_db=snr_db,
                      ramp_blocks=ramp, ramp_start=ramp_start, seed=seed)
    model = CprModel(settings)
    rng = np.random.default_rng(seed + 1)
    true_phase = []
    used_phase = []
    pending = None

    while len(true_phase) < blocks:
        valid = rng.random() >= gap
        words = None
        if valid:
            words, phase, _ = channel.block(model.settings["rate_half"])
        outputs = model.step(int(valid), words)
        if pending is not None:
            true_phase.append(pending)
            used_phase.append(outputs["eq_phase"])
        pending = phase if valid else None

    used = np.array(used_phase) * (2.0 * math.pi / PHASE_MOD)
    error = np.unwrap(used - np.array(true_phase))

    # A slip is a change of the quarter-turn that the error sits on, judged
    # on a 256-block mean so that noise near the decision edge is not counted.
    window = 256
    kernel = np.ones(window) / window
    smooth = np.convolve(error, kernel, mode="valid")
    quadrant = np.round(smooth / QUARTER).astype(int)
    steady = quadrant[settle:]
    slips = int(np.count_nonzero(np.diff(steady)))

    offset = error[settle:] - QUARTER * np.round(error[settle:] / QUARTER)
    rms = math.degrees(math.sqrt(float(np.mean(offset ** 2))))

    inside = np.abs(error - QUARTER * np.round(error / QUARTER)) < math.radians(10.0)
    run_length = np.convolve(inside.astype(int), np.ones(64, dtype=int), mode="valid")
    locked = np.nonzero(run_length == 64)[0]
    acquire = int(locked[0]) if locked.size else -1

    # slips from the acquisition on, to catch a loss before the settle block
    slips_locked = int(np.count_nonzero(np.diff(quadrant[acquire:]))) if acquire >= 0 else -1
    return rms, slips, acquire, slips_locked, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=100000)
    parser.add_argument("--linewidth", type=float, default=100e3)
    parser.add_argument("--offset", type=float, default=0.0)
    parser.add_argument("--snr", type=float, default=16.0)
    parser.add_argument("--ramp", type=int, default=0)
    parser.add_argument("--ramp-start", type=int, default=10000)
    parser.add_argument("--gap", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--settle", type=int, default=10000)
    parser.add_argument("--q-drift", type=int, default=1)
    parser.add_argument("--preset", type=float, default=0.0)
    parser.add_argument("--half", action="store_true")
    args = parser.parse_args()

    settings = {"q_phase": phase_settings(args.linewidth), "q_drift": args.q_drift, "q_gain": 4,
                "r_floor": 16, "p_init": 8192, "drift_init": drift_preset(args.preset),
                "rate_half": int(args.half)}
    rms, slips, acquire, slips_locked, model = run(
        args.blocks, args.linewidth, args.offset, args.snr, args.gap, args.seed, args.settle,
        settings, args.ramp, args.ramp_start)
    print("settings  " + " ".join(f"{key}={value}" for key, value in settings.items()))
    print(f"channel   linewidth={args.linewidth:.0f} Hz offset={args.offset:.0f} Hz "
          f"ramp={args.ramp} blocks from {args.ramp_start} snr={args.snr:.1f} dB gap={args.gap:.2f} "
          f"seed={args.seed}")
    print(f"blocks    {args.blocks}")
    print(f"acquire   {acquire} blocks")
    print(f"rms       {rms:.2f} degrees after block {args.settle}")
    print(f"slips     {slips} after block {args.settle}, {slips_locked} from acquisition")


if __name__ == "__main__":
    main()

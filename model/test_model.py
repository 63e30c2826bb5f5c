#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py
# Hand-computed checks of the tracker model
# ---------------------------------------------------------------------------

import cpr_model as model


def check(name, value, expected):
    assert value == expected, f"{name}: got {value}, expected {expected}"
    print(f"pass  {name}")


def test_sine_table():
    check("table ends", (int(model.SINE_TABLE[0]), int(model.SINE_TABLE[256])), (0, 255))
    check("table at 45 degrees", int(model.SINE_TABLE[128]), 180)
    angles = list(range(1024))
    sines = model.sine(angles)
    check("odd symmetry", all(sines[a] == -sines[(a + 512) % 1024] for a in angles), True)
    check("cosine at zero", int(model.cosine(0)), 255)


def test_derotation():
    words = [0] * model.SYMBOLS
    words[0] = 100
    lanes, out = model.lane_block(words, 1 << 18, 0, 8192, 0)
    r_i = out[0] & 0xFF
    r_q = (out[0] >> 8) & 0xFF
    check("derotation by 90 degrees", (r_i, r_q - 256), (0, -100))


def test_slicer():
    levels = model.slice_level([64, 63, 0, -1, -64, -65], 8192)
    check("slicer decisions", [int(x) for x in levels], [3, 1, 1, -1, -1, -3])


def test_ring_class():
    check("ring limits at gain 30", model.ring_limits(7680), (5400, 12600))
    check("ring limits at gain 32", model.ring_limits(8192), (6144, 14336))
    levels = model.ring_level([30, 90, 90, 0], [30, 30, 90, 73], 7680)
    check("ring levels", [int(x) for x in levels], [1, 0, 3, 1])


def test_ring_phase_term():
    words = [0] * model.SYMBOLS
    words[0] = 110 | (40 << 8)
    lanes, _ = model.lane_block(words, 0, 0, 7680, 0)
    check("outer-ring phase term", lanes[0][0], 3 * 40 - 3 * 110)
    words[0] = 90 | (50 << 8)
    lanes, _ = model.lane_block(words, 0, 0, 7680, 0)
    check("middle ring left out", (lanes[0][0], lanes[0][1] > 0), (0, True))


def test_state_update():
    prior = (1000 << 8, 10 << 8, 8192 << 8)
    phase, drift, gain = model.look_ahead_update(prior, (32768, 655, 0), (16384, 0, 0),
                                                 (100, 0), (40, 0))
    check("look-ahead step", (phase, drift, gain >> 8), (276480, 2815, 8192))


def test_drift_preset():
    check("preset of +1", model.preset_drift(1), 1 << 12)
    check("preset of -1", model.preset_drift(0xFFFF), -(1 << 12))
    tracker = model.CprModel({"drift_init": 0x0100})
    tracker.step(0)
    check("preset loaded into both chains", [drift for _, drift, _ in tracker.chain], [1 << 20] * 2)


def test_preset_pair():
    tracker = model.CprModel()
    tracker.active = dict(model.reset_coefficients(), f1=512, b1=512, e0=40000, f0=30000, b0=20000)
    tracker.scaled = {"measured": True, "present": 0xF, "count": 4, "error": 0, "rate": 0,
                      "theta": 3000, "phase_inn": 200, "gain_meas": 8192, "gain_b": 8192,
                      "out": [0] * model.SYMBOLS}
    tracker.previous = (2000, 8192, True)
    tracker.settings["drift_init"] = 0x0100
    tracker.step(0)
    check("preset pair without drift coefficients",
          (tracker.look_ahead["coef_ahead"][1], tracker.look_ahead["coef_inn"][1]), (0, 0))
    tracker.step(0)
    check("preset pair writes the preset drift", tracker.chain[tracker.newest][1], 1 << 20)


def test_acceptance():
    words = [0] * model.SYMBOLS
    tracker = model.CprModel({"rate_half": 1})
    tracker.step(1, words, accept_enable=0)
    tracker.settings["rate_half"] = 0
    tracker.step(1, words)
    tracker.settings["rate_half"] = 1
    tracker.step(1, words)
    tracker.drain()
    check("blocks from the first accepting cycle, with its rate",
          [block["rate"] for block in tracker.blocks_out], [0, 1])


def test_division():
    check("gain division", model.divide(1, 2, 16, 17), 32768)
    check("saturated division", model.divide(5, 2, 16, 17), (1 << 17) - 1)


if __name__ == "__main__":
    for test in (test_sine_table, test_derotation, test_slicer, test_ring_class,
                 test_ring_phase_term, test_state_update,
                 test_drift_preset, test_preset_pair, test_acceptance, test_division):
        test()

# ---------------------------------------------------------------------------
# cpr_model.py
# Bit-exact cycle model of the tracker datapath
# ---------------------------------------------------------------------------

import math
from collections import deque

import numpy as np

# ===== Sizes =====

N = 10
LANES = 4
SYMBOLS = LANES * N

PHASE_W = 20
PHASE_MOD = 1 << PHASE_W
RECIP_FULL = (65536 + 2 * N) // (4 * N)
RECIP_HALF = (65536 + N) // (2 * N)

# ===== Loop formats =====

FRACTION = 8                      # extra bits of the internal state
STATE_W = PHASE_W + FRACTION
STATE_MOD = 1 << STATE_W
INNOVATION_W = 18                 # quarter-turn phase innovation
LANE_INN_W = 18                   # lane phase innovation, a quarter turn
COEF_W = 18                       # signed Q2.16
COEF_FRACTION = 16
GAIN_RESET = 8192                 # 32.0 in Q8.8
GAIN_MIN = 2048
GAIN_MAX = 16383
NOISE_SHIFT = 6
GAIN_INTERVAL = 256
DRIFT_GAIN_MAX = 512              # 1/128 in Q2.16
DRIFT_INIT_W = 16                 # ring setting, signed
DRIFT_INIT_SHIFT = 4              # one setting LSB is 16 phase units per block
P00_SHIFT = 24
P11_SHIFT = 12
P22_SHIFT = 12
P_W = 48
SCALE_W = 24

# ===== Lane count constants =====

PHASE_NUMERATOR = ((1 << 43) * 113 + 1775 * N) // (3550 * N)   # round(2^44 / (20 pi N)), pi = 355/113
GAIN_MEASURE = [((1 << 25) + 20 * N * count) // (40 * N * count) for count in range(1, 5)]
ERROR_WEIGHT = [((1 << 20) + N * count) // (2 * N * count) for count in range(1, 5)]
LANE_WEIGHT = [65536, 32768, 21845, 16384]
GAIN_NOISE_A = ((1 << 22) + 50 * N) // (100 * N)     # round(0.32 * 2^18 / (2 N))
GAIN_NOISE_B = ((1 << 29) + 10 * N) // (20 * N)      # round(204.8 * 2^18 / (2 N))

# ===== Ring limits =====

RING_INNER = 6                    # |y|^2 / g^2 between the inner and middle rings
RING_OUTER = 14                   # and between the middle and outer rings

# ===== Sine table =====

SINE_TABLE = np.array([math.floor(255.0 * math.sin(2.0 * math.pi * i / 1024.0) + 0.5)
                       for i in range(257)], dtype=np.int64)


def wrap_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def sine(angle):
    angle = np.asarray(angle, dtype=np.int64)
    quadrant = (angle >> 8) & 3
    index = angle & 255
    direct = SINE_TABLE[index]
    mirror = SINE_TABLE[256 - index]
    magnitude = np.where((quadrant & 1) == 1, mirror, direct)
    return np.where(quadrant >= 2, -magnitude, magnitude)


def cosine(angle):
    return sine((np.asarray(angle, dtype=np.int64) + 256) & 1023)


def ring_limits(gain):
    """Squared-magnitude limits of the inner and outer rings, in input LSB^2."""
    square = gain * gain
    return ((RING_INNER * square + 65535) >> 16, (RING_OUTER * square + 65535) >> 16)


def ring_level(real, imag, gain):
    inner, outer = ring_limits(gain)
    magnitude = np.asarray(real, dtype=np.int64) ** 2 + np.asarray(imag, dtype=np.int64) ** 2
    return np.where(magnitude < inner, 1, np.where(magnitude >= outer, 3, 0))


def slice_level(component, gain):
    scaled = 256 * np.asarray(component, dtype=np.int64)
    return np.where(scaled >= 2 * gain, 3,
                    np.where(scaled >= 0, 1,
                             np.where(scaled >= -2 * gain, -1, -3)))


def unpack_words(eq_data_words):
    if isinstance(eq_data_words, int):
        words = [(eq_data_words >> (32 * s)) & 0xFFFFFFFF for s in range(SYMBOLS)]
        return np.array(words, dtype=np.int64)
    return np.asarray(eq_data_words, dtype=np.int64) & 0xFFFFFFFF


def pack_words(words):
    value = 0
    for s, word in enumerate(words):
        value |= (int(word) & 0xFFFFFFFF) << (32 * s)
    return value


def signed_byte(words, shift):
    byte = (words >> shift) & 0xFF
    return np.where(byte >= 128, byte - 256, byte)


# ===== Lane arithmetic =====

def lane_block(words, theta, omega, gain, rate_half):
    """Innovation sums and derotated words of one block in all four lanes."""
    words = np.asarray(words, dtype=np.int64)
    position = np.arange(SYMBOLS, dtype=np.int64)
    recip = RECIP_HALF if rate_half else RECIP_FULL
    phase = (theta + ((omega * position * recip) >> 16)) & (PHASE_MOD - 1)
    angle = phase >> 10
    sin_value = sine(angle)
    cos_value = cosine(angle)

    components = [signed_byte(words, shift) for shift in (0, 8, 16, 24)]
    rotated = []
    levels = []
    for real, imag in ((components[0], components[1]), (components[2], components[3])):
        rotated.append(((real * cos_value + imag * sin_value + 128) >> 8,
                        (imag * cos_value - real * sin_value + 128) >> 8))
        levels.append(ring_level(real, imag, gain))

    inn_phase = np.zeros(SYMBOLS, dtype=np.int64)
    inn_amp = np.zeros(SYMBOLS, dtype=np.int64)
    inn_err = np.zeros(SYMBOLS, dtype=np.int64)
    for (r_i, r_q), level in zip(rotated, levels):
        d_i = slice_level(r_i, gain)
        d_q = slice_level(r_q, gain)
        g_i = (gain * d_i + 128) >> 8
        g_q = (gain * d_q + 128) >> 8
        q_i = np.where(r_i >= 0, level, -level)
        q_q = np.where(r_q >= 0, level, -level)
        inn_phase += r_q * q_i - r_i * q_q
        inn_amp += r_i * d_i + r_q * d_q
        inn_err += (r_i - g_i) ** 2 + (r_q - g_q) ** 2

    phase_sum = inn_phase.reshape(LANES, N).sum(axis=1)
    amp_sum = inn_amp.reshape(LANES, N).sum(axis=1)
    err_sum = inn_err.reshape(LANES, N).sum(axis=1)

    out = np.zeros(SYMBOLS, dtype=np.int64)
    for pol, (r_i, r_q) in enumerate(rotated):
        out |= (np.clip(r_i, -128, 127) & 0xFF) << (16 * pol)
        out |= (np.clip(r_q, -128, 127) & 0xFF) << (16 * pol + 8)

    lanes = []
    for lane in range(LANES):
        lanes.append((wrap_signed(int(phase_sum[lane]), 16),
                      wrap_signed(int(amp_sum[lane]), 16),
                      int(err_sum[lane]) & 0xFFFFFF))
    return lanes, out


# ===== Gain unit sequence =====

def divide(numerator, denominator, shift, width):
    top = (1 << width) - 1
    dividend = numerator << shift
    if dividend >= (denominator << width):
        return top
    return dividend // denominator


def multiply(a, b, shift):
    return min((a * b) >> shift, (1 << P_W) - 1)


def add(*terms):
    return min(sum(terms), (1 << P_W) - 1)


def subtract(a, b):
    return max(a - b, 0)


def initial_covariance(p_init):
    return {"p00": p_init << P00_SHIFT, "p01": 0, "p11": p_init << P11_SHIFT,
            "p22": p_init << P22_SHIFT, "p02": 0, "p12": 0}


def reset_coefficients():
    scale_one = PHASE_NUMERATOR // GAIN_RESET
    half = 1 << (COEF_FRACTION - 1)
    return {"f0": half, "f1": 0, "fg": 0, "b0": half >> 1, "b1": 0, "bg": 0, "e0": half,
            "scale": [scale_one, scale_one >> 1, (scale_one * 21845) >> 16, scale_one >> 2]}


def gain_step(cov, settings, gain, noise, count):
    """One covariance step; returns the new coefficient set and updates cov."""
    noise = max(noise, settings["r_floor"])

    # inverse gain per lane count
    scale_one = divide(PHASE_NUMERATOR, gain, 0, SCALE_W)
    scale = [scale_one, scale_one >> 1, multiply(scale_one, 21845, 16), scale_one >> 2]
    scale_held = scale[count - 1]

    # measurement noise
    r_phase = multiply(multiply(multiply(scale_held, scale_held, 20), noise, 4), 10 * N * count, 4)
    r_gain = multiply(add(multiply(gain * gain, GAIN_NOISE_A, 0),
                          multiply(noise, GAIN_NOISE_B, 0)) >> 10,
                      LANE_WEIGHT[count - 1], 16)

    # prediction to the next block
    cov["p00"] = add(cov["p00"], cov["p01"], cov["p01"], cov["p11"], settings["q_phase"] << 18)
    cov["p01"] = add(cov["p01"], cov["p11"])
    cov["p02"] = add(cov["p02"], cov["p12"])
    cov["p11"] = add(cov["p11"], settings["q_drift"])
    cov["p22"] = add(cov["p22"], settings["q_gain"] << 4)

    # Kalman gain
    s_phase = add(cov["p00"], r_phase)
    s_gain = add(cov["p22"], r_gain)
    k_phase = divide(cov["p00"], s_phase, 16, 17)
    k_drift = min(divide(cov["p01"], s_phase, 16, 17), DRIFT_GAIN_MAX)
    k_gain = divide(cov["p22"], s_gain, 16, 17)

    # a posteriori covariance
    cov["p11"] = subtract(cov["p11"], multiply(cov["p01"], k_drift, 16))
    cov["p12"] = subtract(cov["p12"], multiply(cov["p02"], k_drift, 16))
    cov["p01"] = subtract(cov["p01"], multiply(cov["p01"], k_phase, 16))
    cov["p02"] = subtract(cov["p02"], multiply(cov["p02"], k_phase, 16))
    cov["p00"] = subtract(cov["p00"], multiply(cov["p00"], k_phase, 16))
    cov["p22"] = subtract(cov["p22"], multiply(cov["p22"], k_gain, 16))

    # look-ahead coefficients
    f0 = k_phase + k_drift
    e0 = f0 + k_drift
    return {
        "f0": saturate(f0, COEF_W),
        "f1": saturate(k_drift, COEF_W),
        "fg": saturate(k_gain, COEF_W),
        "e0": saturate(e0, COEF_W),
        "b0": saturate(e0 - ((f0 * f0) >> 16), COEF_W),
        "b1": saturate(k_drift - ((k_drift * f0) >> 16), COEF_W),
        "bg": saturate(k_gain - ((k_gain * k_gain) >> 16), COEF_W),
        "scale": scale,
    }


# ===== State update =====

def preset_drift(setting):
    """Internal drift of the ring's drift preset."""
    return wrap_signed(setting, DRIFT_INIT_W) << (DRIFT_INIT_SHIFT + FRACTION)


def predict_pair(prior):
    """F^2 x(k-1), on the 20.8 state."""
    phase, drift, gain = prior
    return ((phase + 2 * drift) % STATE_MOD, drift, gain)


def correct_pair(base, coef_ahead, coef_inn, ahead, inn):
    """base + c_a a(k-1) + c_v v(k-1), on the 20.8 state."""
    phase, drift, gain = base
    correction_phase = (coef_ahead[0] * ahead[0] + coef_inn[0] * inn[0]) >> 8
    correction_drift = (coef_ahead[1] * ahead[0] + coef_inn[1] * inn[0]) >> 8
    correction_gain = (coef_ahead[2] * ahead[1] + coef_inn[2] * inn[1]) >> 8
    return ((phase + correction_phase) % STATE_MOD,
            wrap_signed(drift + correction_drift, STATE_W),
            wrap_signed(gain + correction_gain, STATE_W))


def look_ahead_update(prior, coef_ahead, coef_inn, ahead, inn):
    """x(k+1) = F^2 x(k-1) + c_a a(k-1) + c_v v(k-1), on the 20.8 state."""
    return correct_pair(predict_pair(prior), coef_ahead, coef_inn, ahead, inn)


# ===== Tracker =====

class CprModel:
    """Cycle model at the ports of the tracker's datapath.

    step() is one clock cycle. Its outputs are the register values held in
    that cycle; its inputs are sampled at the edge that ends it.
    """

    def __init__(self, settings=None):
        self.settings = {"q_phase": 14544, "q_drift": 1, "q_gain": 4,
                         "r_floor": 16, "p_init": 8192, "drift_init": 0, "rate_half": 0}
        if settings:
            self.settings.update(settings)
        self.reset()

    def reset(self):
        self.cycle = 0
        self.west = None
        self.state = (0, 0, GAIN_RESET)
        self.lane_pipe = deque([None] * 9, maxlen=9)
        self.combine_in = None
        self.combined = None
        self.scaled = None
        self.look_ahead = None
        self.post_stage = None
        self.post = None
        self.chain = [(0, 0, GAIN_RESET << FRACTION)] * 2
        self.newest = 0
        self.drift_seen = 0
        self.in_flight = 0
        self.parity = 0
        self.previous = (0, 0, 0)
        self.noise_acc = 0
        self.count_held = LANES
        self.covariance = initial_covariance(self.settings["p_init"])
        self.active = reset_coefficients()
        self.pending = None
        self.gain_count = 0
        self.blocks_out = []

    # ----- helpers -----

    def _noise(self):
        return self.noise_acc >> NOISE_SHIFT

    def _post_state(self, prior):
        phase, drift, gain = prior
        return (((phase - drift) % STATE_MOD) >> FRACTION,
                (drift >> FRACTION) & (PHASE_MOD - 1),
                clamp(gain >> FRACTION, GAIN_MIN, GAIN_MAX))

    # ----- one cycle -----

    def step(self, eq_valid, eq_data_words=None, lane_present_mask=0xF,
             rail_fault=0, update_hold=0, accept_enable=1):
        # The lane mask belongs to the block given in this call and acts at
        # its innovation clamps nine cycles later. rail_fault, update_hold
        # and accept_enable act in this cycle. The block given in this call
        # is accepted only if accept_enable is 1 in the same call.
        settings = self.settings
        coef = self.active
        fault_mask = 0b0011 if rail_fault else 0b1111

        # A changed drift preset replaces every drift the filter holds at
        # the edge that ends this cycle. The pair that starts in this cycle
        # takes the preset as its drift and drops its drift correction.
        preset_load = settings["drift_init"] != self.drift_seen
        preset = preset_drift(settings["drift_init"])

        # west input registers and block tag at c
        block = None
        if self.west is not None and self.west["valid"]:
            block = self.west
        in_count = 1 if block is not None else 0
        busy = (in_count or self.in_flight or self.post_stage is not None
                or self.post is not None)
        outputs = {"eq_phase": self.state[0], "eq_drift": self.state[1],
                   "st_gain": self.state[2], "post": self.post, "loop_busy": int(bool(busy))}

        # lanes, results at c+9
        lane_result = None
        if block is not None:
            phase, drift, gain = self.state
            lanes, out_words = lane_block(block["words"], phase, wrap_signed(drift, PHASE_W),
                                          gain, block["rate"])
            carries = 0b0011 if block["rate"] else 0b1111
            lane_result = {"lanes": lanes, "valid": carries & block["mask"],
                           "rate": block["rate"], "out": out_words,
                           "theta": phase, "gain_b": gain}
        lane_out = self.lane_pipe[0]
        self.lane_pipe.append(lane_result)

        # clamp and combiner input registers (c+10)
        next_in = None
        if lane_out is not None:
            present = lane_out["valid"] & fault_mask
            values = [lane_out["lanes"][l] if present >> l & 1 else (0, 0, 0)
                      for l in range(LANES)]
            next_in = dict(lane_out, present=present, values=values)

        # combined sums (c+11)
        next_combined = None
        if self.combine_in is not None:
            record = self.combine_in
            present = record["present"] & fault_mask
            used = [record["values"][l] if present >> l & 1 else (0, 0, 0)
                    for l in range(LANES)]
            count = bin(present).count("1")
            next_combined = dict(record, present=present,
                                 sum_phase=sum(v[0] for v in used),
                                 sum_amp=sum(v[1] for v in used),
                                 sum_err=sum(v[2] for v in used),
                                 count=count,
                                 scale=coef["scale"][count - 1] if count else 0)

        # scaled innovation, gain measurement, error power (c+12)
        next_scaled = None
        if self.combined is not None:
            record = self.combined
            present = record["present"] & fault_mask
            count = record["count"]
            measured = count > 0 and not rail_fault
            if measured:
                phase_inn = saturate((record["sum_phase"] * record["scale"]) >> 16, LANE_INN_W)
                gain_meas = (record["sum_amp"] * GAIN_MEASURE[count - 1]) >> 16
                error = min((record["sum_err"] * ERROR_WEIGHT[count - 1]) >> 16, 65535)
            else:
                phase_inn = gain_meas = error = 0
            next_scaled = dict(record, present=present, measured=measured,
                               phase_inn=phase_inn, gain_meas=gain_meas, error=error)

        # look-ahead innovations (c+13), noise estimate
        next_look = None
        next_previous = self.previous
        next_parity = self.parity
        next_noise = self.noise_acc
        next_count_held = self.count_held
        if self.scaled is not None:
            record = self.scaled
            measured = record["measured"] and not rail_fault and not update_hold
            present = record["present"] & fault_mask
            if measured:
                next_noise = self.noise_acc + record["error"] - (self.noise_acc >> NOISE_SHIFT)
                next_count_held = record["count"]
            select = self.parity ^ 1
            phase, drift, gain = self.chain[select]
            h_phase = phase >> FRACTION
            hf_phase = ((phase + drift) % STATE_MOD) >> FRACTION
            h_gain = gain >> FRACTION
            measure = (record["theta"] + record["phase_inn"]) & (PHASE_MOD - 1)
            prev_measure, prev_gain_meas, prev_measured = self.previous
            if measured:
                ahead_phase = saturate(wrap_signed(measure - hf_phase, PHASE_W), INNOVATION_W)
                ahead_gain = saturate(record["gain_meas"] - h_gain, INNOVATION_W)
            else:
                ahead_phase = ahead_gain = 0
            if prev_measured:
                inn_phase = saturate(wrap_signed(prev_measure - h_phase, PHASE_W), INNOVATION_W)
                inn_gain = saturate(prev_gain_meas - h_gain, INNOVATION_W)
            else:
                inn_phase = inn_gain = 0
            if prev_measured and measured:
                coef_inn = (coef["b0"], coef["b1"], coef["bg"])
            elif prev_measured:
                coef_inn = (coef["e0"], coef["f1"], coef["fg"])
            else:
                coef_inn = (0, 0, 0)
            coef_ahead = (coef["f0"], coef["f1"], coef["fg"]) if measured else (0, 0, 0)
            base = predict_pair(self.chain[select])
            if preset_load:
                base = (base[0], preset, base[2])
                coef_ahead = (coef_ahead[0], 0, coef_ahead[2])
                coef_inn = (coef_inn[0], 0, coef_inn[2])
            next_look = {"select": select, "base": base,
                         "inn_phase": inn_phase, "ahead_phase": ahead_phase,
                         "inn_gain": inn_gain, "ahead_gain": ahead_gain,
                         "coef_inn": coef_inn, "coef_ahead": coef_ahead,
                         "post": {"present": present, "rate": record["rate"],
                                  "out": record["out"],
                                  "inn_phase": record["phase_inn"] if measured else 0,
                                  "inn_gain": saturate(record["gain_meas"] - record["gain_b"], 16)
                                  if measured else 0,
                                  "noise": next_noise >> NOISE_SHIFT}}
            next_previous = (measure, record["gain_meas"], measured)
            next_parity = self.parity ^ 1

        # lagged a priori state (c+14)
        next_chain = list(self.chain)
        next_newest = self.newest
        completed = 0
        next_post_stage = None
        if self.look_ahead is not None:
            look = self.look_ahead
            next_chain[look["select"]] = correct_pair(
                look["base"], look["coef_ahead"], look["coef_inn"],
                (look["ahead_phase"], look["ahead_gain"]), (look["inn_phase"], look["inn_gain"]))
            next_newest = look["select"]
            completed = 1
            next_post_stage = dict(look["post"], select=look["select"])

        # a posteriori outputs (c+15)
        next_post = None
        if self.post_stage is not None:
            record = self.post_stage
            phase, drift, gain = self._post_state(self.chain[record["select"]])
            next_post = {"valid": 1, "lanes": record["present"], "rate": record["rate"],
                         "phase": phase, "drift": drift, "gain": gain,
                         "noise": record["noise"], "inn_phase": record["inn_phase"],
                         "inn_gain": record["inn_gain"]}
            data = [int(w) if record["present"] >> (s // N) & 1 else 0
                    for s, w in enumerate(record["out"])]
            self.blocks_out.append({"data": data, "lanes": record["present"],
                                    "rate": record["rate"], "gain": gain,
                                    "noise_var": record["noise"]})

        # broadcast prediction into the state registers
        ahead = self.in_flight + in_count
        phase, drift, gain = self.chain[self.newest]
        next_state = ((((phase + ahead * drift) % STATE_MOD) >> FRACTION),
                      (drift >> FRACTION) & (PHASE_MOD - 1),
                      clamp(gain >> FRACTION, GAIN_MIN, GAIN_MAX))

        # gain unit
        next_active = self.active
        next_gain_count = self.gain_count
        if not accept_enable:
            self.covariance = initial_covariance(settings["p_init"])
            next_active = reset_coefficients()
            next_gain_count = 0
        else:
            if self.gain_count == 0:
                self.pending = gain_step(self.covariance, settings, self.state[2],
                                         self._noise(), self.count_held)
            if self.gain_count == GAIN_INTERVAL - 1:
                next_active = self.pending
            next_gain_count = (self.gain_count + 1) % GAIN_INTERVAL

        # clock edge
        self.west = None
        if eq_valid and accept_enable:
            self.west = {"valid": 1, "words": unpack_words(eq_data_words),
                         "rate": settings["rate_half"], "mask": lane_present_mask}
        self.combine_in = next_in
        self.combined = next_combined
        self.scaled = next_scaled
        self.look_ahead = next_look
        self.previous = next_previous
        self.parity = next_parity
        self.noise_acc = next_noise
        self.count_held = next_count_held
        if preset_load:
            next_chain = [(phase, preset, gain) for phase, _, gain in next_chain]
        self.chain = next_chain
        self.drift_seen = settings["drift_init"]
        self.newest = next_newest
        self.in_flight = self.in_flight + in_count - completed
        self.post_stage = next_post_stage
        self.post = next_post
        self.state = next_state
        self.active = next_active
        self.gain_count = next_gain_count
        self.cycle += 1
        return outputs

    def drain(self, cycles=20):
        for _ in range(cycles):
            self.step(0)

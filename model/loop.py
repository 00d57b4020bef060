import math
from multiprocessing import Pool

import numpy as np

import asrc_model as model
from gen_coeffs import ideal_phase, load_tables

LANES_PER_GROUP = 8
BLOCK = 64
STEP_PPM = 600
STEP_CYCLE = 20000
STEP_CYCLES = 200000
CM_CYCLES = 600000
ENABLE_CYCLE = 100
CORE_TO_ADC = model.ADC_MHZ / model.CORE_MHZ

KP_CORNERS = (17, 21)
KI_CORNERS = (4, 9)
CM_CORNERS = (7, 12)


NOMINAL_RATIO = model.ROW_SAMPLES * CORE_TO_ADC / model.SLOTS


def expected_ratio(ppm):
    return NOMINAL_RATIO * (1.0 + ppm * 1e-6) * 2 ** 31


# INTERPOLATION ERROR
def test_signals(length, seed=7):
    random = np.random.default_rng(seed)
    tones = 200
    frequencies = random.uniform(0.002, 0.45, tones)
    phases = random.uniform(0.0, 2 * np.pi, tones)
    amplitude = 8.0 * math.sqrt(2.0 / tones)

    def noise(positions):
        total = np.zeros_like(positions, dtype=float)
        for frequency, phase in zip(frequencies, phases):
            total += amplitude * np.cos(2 * np.pi * frequency * positions + phase)
        return total

    def tone(positions):
        return 24.0 * np.cos(2 * np.pi * 0.25 * positions + 0.3)

    return {"band-limited 0.45 fs, 8 LSB rms": noise, "tone 0.25 fs, 24 LSB": tone}


def nco_positions(beats, ratio):
    ratio27 = ratio >> 4
    step = model.SLOTS * ratio27
    accumulator = 0
    row = 4
    rows, accumulators = [], []
    for _ in range(beats):
        rows.append(row)
        accumulators.append(accumulator)
        accumulator += step
        row += accumulator >> 32
        accumulator %= model.A_MODULUS
    return np.array(rows, dtype=np.int64), np.array(accumulators, dtype=np.int64), ratio27


def interpolate_fixed(quantized, rows, accumulators, ratio27, table):
    table = np.array(table, dtype=np.int64)
    taps = table.shape[1]
    slots = np.arange(model.SLOTS, dtype=np.int64)
    positions = accumulators[:, None] + slots[None, :] * ratio27
    base = model.ROW_SAMPLES * rows[:, None] + (positions >> 27) + model.first_tap(taps)
    phase = (positions >> 22) & 31
    total = np.zeros(base.shape, dtype=np.int64)
    for tap in range(taps):
        total += table[phase, tap] * quantized[base + tap]
    return np.clip((total + 32) >> 6, -32, 31)


def interpolate_float(values, rows, accumulators, ratio27, taps, exact_phase):
    slots = np.arange(model.SLOTS, dtype=np.int64)
    positions = accumulators[:, None] + slots[None, :] * ratio27
    base = model.ROW_SAMPLES * rows[:, None] + (positions >> 27) + model.first_tap(taps)
    if exact_phase:
        delay = (positions % (1 << 27)) / 2.0 ** 27
    else:
        delay = ((positions >> 22) & 31) / 32.0
    total = np.zeros(base.shape)
    grid = np.linspace(0.0, 1.0, 1025)
    weights = np.array([ideal_phase(taps, d) for d in grid])
    index = np.rint(delay * 1024).astype(int)
    for tap in range(taps):
        total += weights[index, tap] * values[base + tap]
    return total


def interpolation_study(_=None):
    tables = load_tables()
    beats = 3000
    rows, accumulators, ratio27 = nco_positions(beats, model.R_NOM)
    length = model.ROW_SAMPLES * (rows[-1] + 4)
    exact = (model.ROW_SAMPLES * rows[:, None]
             + (accumulators[:, None] + np.arange(model.SLOTS)[None, :] * ratio27) / 2.0 ** 27)
    sample_index = np.arange(length, dtype=float)
    results = []
    for name, signal in test_signals(length).items():
        values = signal(sample_index)
        quantized = np.clip(np.rint(values), -32, 31).astype(np.int64)
        ideal = signal(exact)
        ideal_shifted = signal(exact - 1.0 / 64.0)
        power = np.mean(ideal ** 2)
        for taps, table in sorted(tables.items()):
            output = interpolate_fixed(quantized, rows, accumulators, ratio27, table)
            error = output - ideal
            shifted = output - ideal_shifted
            approximation = interpolate_float(values, rows, accumulators, ratio27, taps, True) - ideal
            results.append({
                "signal": name,
                "taps": taps,
                "rms": math.sqrt(np.mean(error ** 2)),
                "snr": 10 * math.log10(power / np.mean(error ** 2)),
                "rms_shifted": math.sqrt(np.mean(shifted ** 2)),
                "snr_shifted": 10 * math.log10(power / np.mean(shifted ** 2)),
                "rms_filter": math.sqrt(np.mean(approximation ** 2)),
            })

    # fixed-point check against the model's own beat interpolator
    table = tables[6]
    quantized = np.clip(np.rint(test_signals(length)["tone 0.25 fs, 24 LSB"](sample_index)), -32, 31).astype(np.int64)
    vector = interpolate_fixed(quantized, rows[:50], accumulators[:50], ratio27, table)
    scalar = [model.interpolate_beat(quantized, int(rows[k]), int(accumulators[k]), int(ratio27), 0, table)
              for k in range(50)]
    assert np.array_equal(vector, np.array(scalar)), "vector interpolator differs from the model"
    return results


# LINEAR LOOP MODEL
def loop_matrices(kp, ki, cm_shift=None, latency=model.TRACKER_LATENCY):
    """Per-cycle state matrices of one lane's loop, with the common mode when cm_shift is given.

    Units are samples for positions and samples per cycle for rates, so S = 20 R.
    States: read position, err, P, I, sum, R, S, then the tracker's input
    pipeline, cm_corr and its output pipeline.
    """
    gain_p = 2.0 ** (kp - 31)
    gain_i = 2.0 ** (ki - 31)
    input_stages = (latency - 2) // 2
    output_stages = latency - 2 - input_stages
    tracker = cm_shift is not None
    size = 7 + (input_stages + 1 + output_stages if tracker else 0)
    position, err, proportional, integral, loop_sum, ratio, step = range(7)
    first_input = 7
    corr = first_input + input_stages
    first_output = corr + 1

    plain = np.zeros((size, size))
    plain[position, position] = 1.0
    plain[position, step] = 1.0
    plain[err, position] = -1.0
    plain[proportional, err] = gain_p
    plain[integral, integral] = 1.0
    plain[integral, err] = gain_i
    plain[loop_sum, proportional] = 1.0
    plain[loop_sum, integral] = 1.0
    plain[ratio, loop_sum] = 1.0
    plain[step, ratio] = model.SLOTS
    if not tracker:
        return plain, plain

    source = integral
    for stage in range(input_stages):
        plain[first_input + stage, source] = 1.0
        source = first_input + stage
    plain[corr, corr] = 1.0
    source = corr
    for stage in range(output_stages):
        plain[first_output + stage, source] = 1.0
        source = first_output + stage
    plain[loop_sum, source] = 1.0

    update = plain.copy()
    tracker_input = first_input + input_stages - 1 if input_stages else integral
    update[corr, tracker_input] += 2.0 ** -cm_shift
    return plain, update


def loop_poles(kp, ki, cm_shift=None, latency=model.TRACKER_LATENCY):
    """Poles per core cycle, from the product of one tracker period of cycle matrices."""
    plain, update = loop_matrices(kp, ki, cm_shift, latency)
    period = model.TRACKER_PERIOD if cm_shift is not None else 1
    product = np.eye(plain.shape[0])
    for cycle in range(period):
        matrix = update if cycle == period - 1 else plain
        product = matrix @ product
    multipliers = np.linalg.eigvals(product)
    multipliers = multipliers[np.abs(multipliers) > 1e-12]
    radius = np.max(np.abs(multipliers))
    poles = np.log(multipliers.astype(complex)) / period
    slowest = np.max(poles.real)

    # least damped oscillating pair of the loop itself; the pipeline's own poles
    # lie near a quarter of the clock and decay within a few cycles
    loop_band = np.abs(poles) < 0.03
    oscillating = poles[loop_band & (np.abs(poles.imag) > 1e-9)]
    damping = float("inf")
    if oscillating.size:
        damping = float(np.min(-oscillating.real / np.abs(oscillating)))
    return radius, damping, -1.0 / slowest if slowest < 0 else float("inf")


def linear_step(kp, ki, ppm, cycles=600000):
    """Step response of the linear lane loop to a write-rate step, in samples and ratio units."""
    plain, _ = loop_matrices(kp, ki)
    rate = model.ROW_SAMPLES * CORE_TO_ADC * ppm * 1e-6
    state = np.zeros(plain.shape[0])
    err = np.empty(cycles)
    ratio = np.empty(cycles)
    for cycle in range(cycles):
        state = plain @ state
        state[1] += rate * (cycle + 1)
        err[cycle] = state[1]
        ratio[cycle] = state[5]
    final = rate / model.SLOTS
    peak = np.max(np.abs(err))
    overshoot = max(0.0, np.max(ratio * np.sign(final)) / abs(final) - 1.0)
    return {
        "peak": peak,
        "overshoot": overshoot,
        "ratio_settle": settle_block(ratio, final, 0.05 * abs(final)),
        "err_settle": settle_block(err, 0.0, 0.1 * peak),
    }


def continuous_damping(kp, ki):
    return 20 * 2.0 ** (kp - 31) / (2 * math.sqrt(20 * 2.0 ** (ki - 31)))


# BIT-EXACT SIMULATION
class Recorder:
    def __init__(self, lanes):
        self.err_sum = np.zeros(lanes)
        self.ratio_sum = np.zeros(lanes)
        self.err_blocks = []
        self.ratio_blocks = []
        self.count = 0

    def add(self, lanes):
        self.err_sum += lanes.err
        self.ratio_sum += lanes.ratio
        self.count += 1
        if self.count == BLOCK:
            self.err_blocks.append(self.err_sum / BLOCK)
            self.ratio_blocks.append(self.ratio_sum / BLOCK)
            self.err_sum[:] = 0
            self.ratio_sum[:] = 0
            self.count = 0

    def arrays(self):
        return np.array(self.err_blocks), np.array(self.ratio_blocks)


def run_lanes(lanes, clock, cycles, schedule=None, tracker=None, tail=8192, chunk=4096):
    """Run lanes from a disabled start, enabling them at ENABLE_CYCLE.

    schedule maps a cycle to a new ppm array for the ADC clocks. Returns the
    block averages, lock and slip history, buffer margins and position jitter.
    """
    schedule = schedule or {}
    count = lanes.lanes
    recorder = Recorder(count)
    first_lock = np.full(count, -1)
    lost_lock = np.zeros(count, dtype=bool)
    margin_empty = np.full(count, 10 ** 6)
    margin_full = np.full(count, 10 ** 6)
    select_faults = np.zeros(count, dtype=np.int64)
    tail_positions = []
    written_now = None
    cycle = 0
    while cycle < cycles:
        if cycle in schedule:
            clock.ppm = np.asarray(schedule[cycle], dtype=float)
        later = [start for start in schedule if start > cycle]
        length = min([chunk, cycles - cycle] + [start - cycle for start in later])
        written, gray = clock.run(length)
        if written_now is None:
            written_now = written[0] - 1
        for index in range(length):
            go = cycle >= ENABLE_CYCLE
            if tracker is not None:
                delivered = tracker.step(lanes.integral.reshape(tracker.groups, -1),
                                         lanes.eligible.reshape(tracker.groups, -1))
                cm_corr = np.repeat(delivered, count // tracker.groups)
            else:
                cm_corr = 0
            lanes.step(gray[index], go, cm_corr)

            beat = lanes.beat_valid
            if beat.any():
                fetch = lanes.beat_row + 2
                margin_empty = np.where(beat, np.minimum(margin_empty, written_now - 1 - fetch), margin_empty)
                margin_full = np.where(beat, np.minimum(margin_full, fetch + model.BUFFER_ROWS - written[index]),
                                       margin_full)
                last = model.SLOTS - 1
                select = (((lanes.beat_accumulator + last * lanes.beat_ratio27) >> 27)
                          - (lanes.beat_accumulator >> 27) - last)
                select_faults += beat & ((select < -1) | (select > 1))
            written_now = written[index]

            newly = lanes.locked & (first_lock < 0)
            first_lock = np.where(newly, cycle, first_lock)
            lost_lock |= (first_lock >= 0) & ~lanes.locked
            recorder.add(lanes)
            if cycle >= cycles - tail:
                tail_positions.append(model.ROW_SAMPLES * lanes.beat_row + lanes.beat_accumulator / 2.0 ** 27)
            cycle += 1

    err_blocks, ratio_blocks = recorder.arrays()
    positions = np.array(tail_positions)
    time = np.arange(positions.shape[0])
    jitter = np.zeros(count)
    for lane in range(count):
        fit = np.polyfit(time, positions[:, lane], 1)
        jitter[lane] = np.std(positions[:, lane] - np.polyval(fit, time))
    return {
        "err": err_blocks,
        "ratio": ratio_blocks,
        "first_lock": first_lock,
        "lost_lock": lost_lock,
        "slips": lanes.slip_count.copy(),
        "margin_empty": margin_empty,
        "margin_full": margin_full,
        "select_faults": select_faults,
        "jitter": jitter,
        "final_ratio": lanes.ratio.copy(),
        "final_integral": lanes.integral.copy(),
    }


def settle_block(trace, target, band):
    outside = np.nonzero(np.abs(trace - target) >= band)[0]
    if outside.size == 0:
        return 0
    if outside[-1] == trace.size - 1:
        return None
    return outside[-1] + 1


# LANE STEP RESPONSE
def step_configurations():
    gains = [(19, 9)] + [(kp, ki) for kp in KP_CORNERS for ki in KI_CORNERS]
    return [(kp, ki, sign * STEP_PPM) for kp, ki in gains for sign in (1, -1)]


def step_study(_=None):
    configurations = step_configurations()
    kp = [c[0] for c in configurations]
    ki = [c[1] for c in configurations]
    final_ppm = np.array([c[2] for c in configurations], dtype=float)
    count = len(configurations)
    lanes = model.LaneArray(count, kp=kp, ki=ki)
    clock = model.AdcClock(np.zeros(count), phase=np.linspace(0.05, 0.95, count))
    run = run_lanes(lanes, clock, STEP_CYCLES, schedule={STEP_CYCLE: final_ppm})

    step_block = STEP_CYCLE // BLOCK
    smooth = np.ones(16) / 16
    results = []
    for lane, (kp_value, ki_value, ppm) in enumerate(configurations):
        err = np.convolve(run["err"][:, lane], smooth, mode="valid")
        ratio = run["ratio"][:, lane]
        err_before = err[step_block - 64:step_block - 16].mean()
        peak = np.max(np.abs(err[step_block - 15:] - err_before))
        ratio_after = ratio[-256:].mean()
        radius, damping, time_constant = loop_poles(kp_value, ki_value)
        linear = linear_step(kp_value, ki_value, ppm)
        results.append({
            "kp": kp_value, "ki": ki_value, "ppm": ppm,
            "radius": radius, "damping": damping, "zeta": continuous_damping(kp_value, ki_value),
            "time_constant": time_constant,
            "linear_peak": linear["peak"], "overshoot": linear["overshoot"],
            "ratio_settle": linear["ratio_settle"], "err_settle": linear["err_settle"],
            "peak": peak,
            "ratio_error_ppm": (ratio_after / expected_ratio(ppm) - 1.0) * 1e6,
            "lock": int(run["first_lock"][lane]) - ENABLE_CYCLE,
            "lost_lock": bool(run["lost_lock"][lane]),
            "slips": int(run["slips"][lane]),
            "margin_empty": int(run["margin_empty"][lane]),
            "margin_full": int(run["margin_full"][lane]),
            "select_faults": int(run["select_faults"][lane]),
            "jitter": run["jitter"][lane],
        })
    return results


# BOTH LOOPS
def common_mode_groups():
    return [(19, 9, 8)] + [(kp, ki, shift) for kp in KP_CORNERS for ki in KI_CORNERS for shift in CM_CORNERS]


def common_mode_study(groups):
    count = len(groups) * LANES_PER_GROUP
    spread = np.linspace(0.0, STEP_PPM, LANES_PER_GROUP)
    common = 100.0
    ppm = np.tile(spread + common, len(groups))
    kp = np.repeat([g[0] for g in groups], LANES_PER_GROUP)
    ki = np.repeat([g[1] for g in groups], LANES_PER_GROUP)
    lanes = model.LaneArray(count, kp=kp, ki=ki)
    clock = model.AdcClock(ppm, phase=np.linspace(0.03, 0.97, count))
    tracker = model.Tracker(len(groups), cm_shift=[g[2] for g in groups])
    run = run_lanes(lanes, clock, CM_CYCLES, tracker=tracker)

    target = (expected_ratio(spread + common).mean() - expected_ratio(0.0)) + (expected_ratio(0.0) - model.R_NOM)
    results = []
    for group, (kp_value, ki_value, shift) in enumerate(groups):
        members = slice(group * LANES_PER_GROUP, (group + 1) * LANES_PER_GROUP)
        radius, damping, time_constant = loop_poles(kp_value, ki_value, shift)
        err = run["err"][:, members]
        late = err[-len(err) // 4:]
        results.append({
            "kp": kp_value, "ki": ki_value, "cm_shift": shift,
            "radius": radius, "damping": damping, "time_constant": time_constant,
            "routh": 20 * 2.0 ** (kp_value - 31) / (2.0 ** -shift / model.TRACKER_PERIOD),
            "cm_corr": int(tracker.cm_corr[group]),
            "cm_fraction": tracker.cm_corr[group] / target,
            "integral_mean": float(run["final_integral"][members].mean()),
            "peak_err": float(np.max(np.abs(err[ENABLE_CYCLE // BLOCK + 40:]))),
            "late_err": float(np.max(np.abs(late))),
            "lost_lock": bool(run["lost_lock"][members].any()),
            "slips": int(run["slips"][members].sum()),
            "lock": int(run["first_lock"][members].max()) - ENABLE_CYCLE,
            "margin_empty": int(run["margin_empty"][members].min()),
            "margin_full": int(run["margin_full"][members].min()),
            "select_faults": int(run["select_faults"][members].sum()),
        })
    return results


def stability_sweep(_=None):
    rows = []
    for kp in range(model.KP_RANGE[0], model.KP_RANGE[1] + 1):
        for ki in range(model.KI_RANGE[0], model.KI_RANGE[1] + 1):
            lane = loop_poles(kp, ki)
            for shift in range(model.CM_SHIFT_RANGE[0], model.CM_SHIFT_RANGE[1] + 1):
                both = loop_poles(kp, ki, shift)
                rows.append((kp, ki, shift, lane, both))
    margin = {}
    for latency in (12, 24, 48, 96, 192, 384, 768):
        margin[latency] = max(loop_poles(kp, ki, 7, latency)[0] for kp in KP_CORNERS for ki in KI_CORNERS)
    return rows, margin


# LOCK TIME AND SLIPS
def lock_study(_=None):
    phases = np.linspace(0.02, 0.98, 16)
    offsets = (0.0, float(STEP_PPM))
    ppm = np.repeat(offsets, phases.size)
    count = ppm.size
    lanes = model.LaneArray(count)
    clock = model.AdcClock(ppm, phase=np.tile(phases, len(offsets)))
    run = run_lanes(lanes, clock, 6000, tail=512)
    lock = run["first_lock"] - ENABLE_CYCLE
    results = []
    for index, offset in enumerate(offsets):
        members = slice(index * phases.size, (index + 1) * phases.size)
        results.append({"ppm": offset, "min": int(lock[members].min()), "max": int(lock[members].max()),
                         "unlocked": int(np.sum(run["first_lock"][members] < 0))})
    return results


def slip_study(_=None):
    cases = [
        ("empty end, loop off, R_nom 1.0", 0x80000000, 0.0),
        ("full end, loop off, R_nom 0.96", 0x7AE147AE, 0.0),
        ("full end, loop off, R_nom below R_MIN", 0x79000000, 600.0),
    ]
    count = len(cases)
    lanes = model.LaneArray(count, ratio_nom=[c[1] for c in cases], loop_enable=False)
    clock = model.AdcClock([c[2] for c in cases], phase=[0.2, 0.5, 0.8])
    run = run_lanes(lanes, clock, 40000, tail=512)
    return [{"case": case[0], "slips": int(run["slips"][index]),
             "margin_empty": int(run["margin_empty"][index]), "margin_full": int(run["margin_full"][index]),
             "select_faults": int(run["select_faults"][index])} for index, case in enumerate(cases)]


# REPORT
def cycles_text(value):
    if value is None:
        return "> window"
    if value == float("inf"):
        return "none"
    return f"{value:,.0f}"


def damping_text(value):
    return "real" if value == float("inf") else f"{value:.2f}"


def print_interpolation(results):
    print("Interpolation error against the ideal value at the exact slot position (6-bit LSB)")
    print(f"{'signal':34} {'TAPS':>4} {'rms':>6} {'SNR dB':>7} {'rms*':>6} {'SNR* dB':>8} {'filter':>7}")
    for row in results:
        print(f"{row['signal']:34} {row['taps']:4d} {row['rms']:6.3f} {row['snr']:7.2f} "
              f"{row['rms_shifted']:6.3f} {row['snr_shifted']:8.2f} {row['rms_filter']:7.3f}")
    print("rms*, SNR*: against the position 1/64 sample earlier (mean delay of the truncated phase)")
    print("filter: windowed-sinc taps unquantized, exact phase, unquantized input and output")
    print()


def print_steps(results):
    print(f"Lane loop, frequency step of +-{STEP_PPM} ppm at cycle {STEP_CYCLE}")
    print(f"{'':24}{'linear loop with the exact pipeline':>52}   {'bit-exact model':>31}")
    print(f"{'kp':>3} {'ki':>3} {'ppm':>5} {'radius':>9} {'zeta':>5} {'zeta c':>6} {'tau':>8} {'err pk':>6} "
          f"{'R over':>6} {'R settle':>8} {'err settle':>10}   {'err pk':>6} {'R ppm':>6} {'lock':>5} "
          f"{'lost':>4} {'slip':>4} {'wander':>6}")
    for row in results:
        print(f"{row['kp']:3d} {row['ki']:3d} {row['ppm']:+5.0f} {row['radius']:9.6f} "
              f"{damping_text(row['damping']):>5} {row['zeta']:6.2f} {cycles_text(row['time_constant']):>8} "
              f"{row['linear_peak']:6.2f} {100 * row['overshoot']:5.1f}% {cycles_text(row['ratio_settle']):>8} "
              f"{cycles_text(row['err_settle']):>10}   {row['peak']:6.2f} {row['ratio_error_ppm']:6.1f} "
              f"{row['lock']:5d} {'yes' if row['lost_lock'] else 'no':>4} {row['slips']:4d} {row['jitter']:6.3f}")
    print("radius: largest pole magnitude per cycle (< 1 is stable); zeta: least damped loop pole pair")
    print("('real': none oscillates); zeta c: 20kp / (2 sqrt(20ki)); tau: slowest time constant, cycles")
    print("err pk: peak occupancy error, samples (bit-exact: 1,024-cycle average); R over: ratio overshoot")
    print("R settle: cycles to stay within 5 % of the ratio step; err settle: to stay within 10 % of err pk")
    print("R ppm: mean ratio over the last 16,384 cycles against the ADC rate; lock: enable to lock, cycles")
    print("wander: rms read position about a straight line over the last 8,192 cycles, samples")
    print()


def print_common_mode(results):
    print(f"Both loops: 8 lanes at +100 to +700 ppm, tracker latency {model.TRACKER_LATENCY}, "
          f"{CM_CYCLES:,} cycles")
    print(f"{'kp':>3} {'ki':>3} {'cm':>3} {'20kp/kc':>7} {'radius/64':>10} {'zeta':>6} {'tau':>8} "
          f"{'cm done':>7} {'err pk':>7} {'err late':>8} {'lock':>5} {'lost':>4} {'slip':>4}")
    for row in results:
        print(f"{row['kp']:3d} {row['ki']:3d} {row['cm_shift']:3d} {row['routh']:7.1f} {row['radius']:10.6f} "
              f"{damping_text(row['damping']):>6} {cycles_text(row['time_constant']):>8} "
              f"{100 * row['cm_fraction']:6.1f}% {row['peak_err']:7.2f} {row['late_err']:8.2f} "
              f"{row['lock']:5d} {'yes' if row['lost_lock'] else 'no':>4} {row['slips']:4d}")
    print("20kp/kc: Routh margin of s^3 + 20kp s^2 + 20ki s + 20 ki kc (stable above 1)")
    print("radius/64: largest Floquet multiplier over one tracker period; cm done: cm_corr as a share of the mean offset")
    print()


def print_sweep(sweep):
    rows, margin = sweep
    lane_radius = max(row[3][0] for row in rows)
    both_radius = max(row[4][0] for row in rows)
    lane_damping = min(row[3][1] for row in rows)
    both_damping = min(row[4][1] for row in rows)
    worst = min(rows, key=lambda row: row[4][1])
    print("Linear sweep over kp 17..21, ki 4..9, cm_shift 7..12 (180 settings)")
    print(f"  lane loop: largest pole radius {lane_radius:.6f}, least damping {lane_damping:.2f}")
    print(f"  both loops: largest multiplier {both_radius:.6f}, least damping {both_damping:.2f} "
          f"at kp {worst[0]}, ki {worst[1]}, cm_shift {worst[2]}")
    text = ", ".join(f"{latency}: {radius:.6f}" for latency, radius in margin.items())
    print(f"  tracker latency against largest multiplier at cm_shift 7, kp/ki corners: {text}")
    print()


def print_lock(results):
    print("Enable to lock, default gains, 16 ADC phases each (core cycles)")
    for row in results:
        print(f"  {row['ppm']:+5.0f} ppm: {row['min']} to {row['max']}, never locked: {row['unlocked']}")
    print()


def print_buffer(step, common, slips):
    print("Buffer margins in rows (read row rn+2 against the write row) and 3-way select faults")
    empty = min(row["margin_empty"] for row in step + common)
    full = min(row["margin_full"] for row in step + common)
    faults = sum(row["select_faults"] for row in step + common)
    print(f"  locked runs: empty end {empty}, full end {full}, select faults {faults}")
    for row in slips:
        print(f"  {row['case']}: slips {row['slips']}, empty end {row['margin_empty']}, "
              f"full end {row['margin_full']}, select faults {row['select_faults']}")
    print(f"  slot 19 select at R_MIN with A = 0: {model.slot_select(0, model.R_MIN >> 4, 19)}")
    print()


def run_job(job):
    name, argument = job
    return name, globals()[name](argument)


def main(workers=4):
    groups = common_mode_groups()
    jobs = [
        ("common_mode_study", groups[:5]),
        ("common_mode_study", groups[5:]),
        ("step_study", None),
        ("interpolation_study", None),
        ("stability_sweep", None),
        ("lock_study", None),
        ("slip_study", None),
    ]
    with Pool(workers) as pool:
        finished = pool.map(run_job, jobs, chunksize=1)
    results = {}
    for name, value in finished:
        if name in results:
            results[name] = results[name] + value
        else:
            results[name] = value

    print_interpolation(results["interpolation_study"])
    print_steps(results["step_study"])
    print_common_mode(results["common_mode_study"])
    print_sweep(results["stability_sweep"])
    print_lock(results["lock_study"])
    print_buffer(results["step_study"], results["common_mode_study"], results["slip_study"])
    return results


if __name__ == "__main__":
    main()

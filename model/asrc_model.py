import math
from collections import deque

import numpy as np

# RATES AND FORMATS
CORE_MHZ = 1350.0
ADC_MHZ = 830.08
ROW_SAMPLES = 32
SLOTS = 20
BUFFER_ROWS = 64
POINTER_MODULUS = 128

R_NOM = 0x7DED097B
R_MIN = 0x79435E60
R_MAX = 0x86BCA1AE
KP_RANGE = (17, 21)
KI_RANGE = (4, 9)
CM_SHIFT_RANGE = (7, 12)
KP_RESET = 19
KI_RESET = 9
CM_SHIFT_RESET = 8
SETPOINT_RESET = 1024

ERR_LIMIT = 1 << 10
INTEGRAL_LIMIT = 1 << 27
A_MODULUS = 1 << 32

PRIME_CYCLES = 4
EMPTY_ROWS = 4
FULL_ROWS = 60
SLIP_COUNT_MAX = 65535
LOCK_ERR = 64
LOCK_CYCLES = 1024

TRACKER_PERIOD = 64
TRACKER_LATENCY = 12

OFF, WAIT, PRIME, RUN = 0, 1, 2, 3


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def sat6(value):
    return max(-32, min(31, value))


def recip(count):
    return int(math.floor(2 ** 15 / count + 0.5))


RECIP = np.array([0] + [recip(count) for count in range(1, 9)], dtype=np.int64)


# ADC SIDE
class AdcClock:
    """ADC write side of a set of lanes, as seen at the core clock edges.

    The ADC phase is counted in ADC cycles and advanced by the clock ratio at
    every core edge, so a change of ppm takes effect from the next edge on.
    wr_ptr counts the rows written and wr_gray follows it one ADC edge later.
    The first synchronizer flop takes the wr_gray count settled at the core
    edge, which is how a Gray count behaves when exactly one bit is changing.
    """

    def __init__(self, ppm, phase=0.0):
        self.ppm = np.atleast_1d(np.asarray(ppm, dtype=float)).copy()
        self.fraction = np.broadcast_to(np.asarray(phase, dtype=float), self.ppm.shape).copy()
        self.whole = np.zeros(self.ppm.shape, dtype=np.int64)

    def run(self, cycles):
        """Return rows written and wr_gray count at each of the next core edges."""
        increment = ADC_MHZ / CORE_MHZ * (1.0 + self.ppm * 1e-6)
        phases = self.fraction + increment * np.arange(1, cycles + 1)[:, None]
        edges = np.floor(phases).astype(np.int64)
        written = self.whole + edges
        self.whole = written[-1].copy()
        self.fraction = phases[-1] - edges[-1]
        return written, np.maximum(written - 1, 0)


# LANE READ SIDE
class LaneArray:
    """Core side of a set of independent lanes, one cycle per call of step().

    Every register is a numpy array with one entry per lane. Pointers are kept
    unwrapped so that the model can index the sample stream directly, and every
    comparison that the hardware makes on 7-bit pointers is made modulo 128.
    """

    def __init__(self, lanes, kp=KP_RESET, ki=KI_RESET, setpoint=SETPOINT_RESET,
                 ratio_nom=R_NOM, loop_enable=True):
        shape = (lanes,)
        self.lanes = lanes

        # settings
        self.kp = np.broadcast_to(np.asarray(kp, dtype=np.int64), shape).copy()
        self.ki = np.broadcast_to(np.asarray(ki, dtype=np.int64), shape).copy()
        self.setpoint = np.broadcast_to(np.asarray(setpoint, dtype=np.int64), shape).copy()
        self.ratio_nom = np.broadcast_to(np.asarray(ratio_nom, dtype=np.int64), shape).copy()
        self.loop_enable = np.broadcast_to(np.asarray(loop_enable, dtype=bool), shape).copy()

        # pointer synchronizer
        self.ws1 = np.zeros(shape, dtype=np.int64)
        self.ws2 = np.zeros(shape, dtype=np.int64)
        self.write_row = np.zeros(shape, dtype=np.int64)

        # loop pipeline
        self.occ = np.zeros(shape, dtype=np.int64)
        self.err = np.zeros(shape, dtype=np.int64)
        self.proportional = np.zeros(shape, dtype=np.int64)
        self.integral = np.zeros(shape, dtype=np.int64)
        self.sum = np.full(shape, R_NOM, dtype=np.int64)
        self.ratio = np.full(shape, R_NOM, dtype=np.int64)
        self.ratio27 = self.ratio >> 4
        self.step_size = SLOTS * self.ratio27

        # NCO and control
        self.state = np.full(shape, OFF, dtype=np.int64)
        self.prime_count = np.zeros(shape, dtype=np.int64)
        self.read_row = np.zeros(shape, dtype=np.int64)
        self.accumulator = np.zeros(shape, dtype=np.int64)
        self.start_row = np.zeros(shape, dtype=np.int64)
        self.slip_count = np.zeros(shape, dtype=np.int64)
        self.lock_count = np.zeros(shape, dtype=np.int64)
        self.locked = np.zeros(shape, dtype=bool)

        # beat issued in the last step
        self.beat_valid = np.zeros(shape, dtype=bool)
        self.beat_row = np.zeros(shape, dtype=np.int64)
        self.beat_accumulator = np.zeros(shape, dtype=np.int64)
        self.beat_ratio27 = np.zeros(shape, dtype=np.int64)
        self.beat_start_row = np.zeros(shape, dtype=np.int64)
        self.slip = np.zeros(shape, dtype=bool)

    @property
    def eligible(self):
        return (self.state == RUN) & self.loop_enable

    def step(self, gray_count, go, cm_corr=0):
        go = np.broadcast_to(np.asarray(go, dtype=bool), (self.lanes,))
        cm_corr = np.broadcast_to(np.asarray(cm_corr, dtype=np.int64), (self.lanes,))
        running = self.state == RUN
        depth = (self.write_row - self.read_row) % POINTER_MODULUS

        # occupancy and error
        occ = ROW_SAMPLES * depth - (self.accumulator >> 27)
        err = saturate(occ - self.setpoint, -ERR_LIMIT, ERR_LIMIT - 1)

        # proportional and integral
        proportional = np.where(self.loop_enable, self.err << self.kp, 0)
        integral = saturate(self.integral + (self.err << self.ki), -INTEGRAL_LIMIT, INTEGRAL_LIMIT - 1)
        integral = np.where(running & self.loop_enable, integral, self.integral)
        integral = np.where(self.state == OFF, 0, integral)

        # ratio
        loop_sum = self.ratio_nom + self.proportional + self.integral + cm_corr
        loop_sum = np.where(self.loop_enable, loop_sum, self.ratio_nom)
        ratio = saturate(self.sum, R_MIN, R_MAX)
        ratio27 = self.ratio >> 4
        step_size = SLOTS * ratio27

        # NCO
        advanced = self.accumulator + self.step_size
        read_row = self.read_row + (advanced >> 32)
        accumulator = advanced % A_MODULUS
        start_row = self.start_row

        # start and slip
        state = self.state.copy()
        prime_count = self.prime_count.copy()
        empty = running & (depth < EMPTY_ROWS)
        full = running & (depth > FULL_ROWS)
        slip = empty | full
        beat = running & ~slip

        read_row = np.where(running, read_row, self.read_row)
        accumulator = np.where(running, accumulator, self.accumulator)

        read_row = np.where(empty, self.read_row + 2, read_row)
        recenter = self.write_row - (self.setpoint + ROW_SAMPLES - 1) // ROW_SAMPLES
        read_row = np.where(full, recenter, read_row)
        accumulator = np.where(slip, 0, accumulator)
        state = np.where(slip, WAIT, state)

        primed = (self.state == PRIME) & (self.prime_count == PRIME_CYCLES - 1)
        state = np.where(primed, RUN, state)
        start_row = np.where(primed, self.read_row, start_row)
        prime_count = np.where(self.state == PRIME, self.prime_count + 1, 0)

        filled = (self.state == WAIT) & (ROW_SAMPLES * depth >= self.setpoint)
        state = np.where(filled, PRIME, state)

        starting = self.state == OFF
        state = np.where(starting, WAIT, state)

        state = np.where(go, state, OFF)
        read_row = np.where(~go | starting, self.write_row, read_row)
        accumulator = np.where(~go | starting, 0, accumulator)

        slip_count = np.minimum(self.slip_count + (slip & go), SLIP_COUNT_MAX)

        # lock
        good = running & (np.abs(self.err) < LOCK_ERR)
        lock_count = np.where(good, np.minimum(self.lock_count + 1, LOCK_CYCLES), 0)
        locked = good & (self.lock_count + 1 >= LOCK_CYCLES)

        # beat of this cycle
        self.beat_valid = beat & go
        self.beat_row = self.read_row.copy()
        self.beat_accumulator = self.accumulator.copy()
        self.beat_ratio27 = self.ratio27.copy()
        self.beat_start_row = self.start_row.copy()
        self.slip = slip & go

        # clock edge
        self.write_row = self.ws2
        self.ws2 = self.ws1
        self.ws1 = np.broadcast_to(np.asarray(gray_count, dtype=np.int64), (self.lanes,)).copy()
        self.occ = occ
        self.err = err
        self.proportional = proportional
        self.integral = integral
        self.sum = loop_sum
        self.ratio = ratio
        self.ratio27 = ratio27
        self.step_size = step_size
        self.state = state
        self.prime_count = prime_count
        self.read_row = read_row
        self.accumulator = accumulator
        self.start_row = start_row
        self.slip_count = slip_count
        self.lock_count = lock_count
        self.locked = locked


# COMMON-MODE TRACKER
class Tracker:
    """Common-mode tracker for groups of lanes.

    integral and eligible are given as (groups, lanes) arrays of the lanes'
    register outputs. The latency from a lane's I register to its sum register
    is split into input and output pipeline stages around the cm_corr register.
    """

    def __init__(self, groups, cm_shift=CM_SHIFT_RESET, enable=True, latency=TRACKER_LATENCY):
        self.groups = groups
        self.cm_shift = np.broadcast_to(np.asarray(cm_shift, dtype=np.int64), (groups,)).copy()
        self.enable = enable
        self.cm_corr = np.zeros(groups, dtype=np.int64)
        self.cycle = 0
        input_stages = (latency - 2) // 2
        output_stages = latency - 2 - input_stages
        self.input_pipe = deque([None] * input_stages)
        self.output_pipe = deque([np.zeros(groups, dtype=np.int64)] * output_stages)

    def step(self, integral, eligible):
        """Return the cm_corr seen by the lanes' sum stage in this cycle, then clock."""
        self.input_pipe.append((integral.copy(), eligible.copy()))
        sample = self.input_pipe.popleft()
        self.output_pipe.append(self.cm_corr.copy())
        delivered = self.output_pipe.popleft()

        if not self.enable:
            self.cm_corr[:] = 0
        elif self.cycle % TRACKER_PERIOD == TRACKER_PERIOD - 1 and sample is not None:
            lane_integral, lane_eligible = sample
            count = lane_eligible.sum(axis=1)
            total = np.where(lane_eligible, lane_integral, 0).sum(axis=1)
            update = (total * RECIP[count]) >> (15 + self.cm_shift)
            updated = saturate(self.cm_corr + update, -INTEGRAL_LIMIT, INTEGRAL_LIMIT - 1)
            self.cm_corr = np.where(count > 0, updated, self.cm_corr)
        self.cycle += 1
        return delivered


# INTERPOLATOR
def first_tap(taps):
    return -((taps - 1) // 2)


def slot_positions(accumulator, ratio27):
    """Offset from the start of the current row and phase of each slot."""
    positions = [accumulator + slot * ratio27 for slot in range(SLOTS)]
    return [(position >> 27, (position >> 22) & 31) for position in positions]


def slot_select(accumulator, ratio27, slot):
    return ((accumulator + slot * ratio27) >> 27) - (accumulator >> 27) - slot


def interpolate_beat(samples, row, accumulator, ratio27, start_row, table):
    taps = len(table[0])
    offset = first_tap(taps)
    first_valid = ROW_SAMPLES * start_row
    beat = []
    for integer, phase in slot_positions(accumulator, ratio27):
        base = ROW_SAMPLES * row + integer + offset
        total = 0
        for tap in range(taps):
            index = base + tap
            sample = int(samples[index]) if index >= first_valid else 0
            total += table[phase][tap] * sample
        beat.append(sat6((total + 32) >> 6))
    return beat


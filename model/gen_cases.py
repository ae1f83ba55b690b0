import copy
import os
import sys

import numpy as np

from stimulus import Scene, pack_beats
from timing import CLK_HALF, PASS, PCLK_HALF, SAMPLE, clk_time, pclk_time
from top import RESET_APB, RESET_MAIN, Model, Stimulus

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

RELEASE = 300100
FIRST_ACCESS = 34
TAIL = 64

ID = 0x000
CTRL = 0x004
BETA = 0x008
DEAD_THRESH = 0x00C
NOISY_THRESH = 0x010
FAULT_LIMIT = 0x014
INIT = 0x018
SNAPSHOTS = 0x020
DROPPED = 0x024
WINDOWS = 0x028
LANE_CFG = 0x040
FAULT_STATUS = 0x080
DEAD_FLAGS = 0x088
NOISY_FLAGS = 0x090
FAULT_COUNT = 0x0C0


def clk_after(time):
    return (time + CLK_HALF) // (2 * CLK_HALF) + 1


def pclk_after_time(time):
    return (time + PCLK_HALF) // (2 * PCLK_HALF) + 1


def pclk_after(edge):
    return pclk_after_time(clk_time(edge))


def check_time(time):
    if time % CLK_HALF == 0 or time % PCLK_HALF == 0:
        raise ValueError(f"reset edge at {time} ps falls on a clock edge")
    return time


def new_stimulus():
    stimulus = Stimulus()
    stimulus.rst_release = check_time(RELEASE)
    stimulus.preset_release = check_time(RELEASE)
    return stimulus


def finish(stimulus):
    stimulus.last_edge = 1000000
    model = Model(stimulus).run(until_idle=True)
    if model.idle_edge is None:
        raise RuntimeError("run does not reach idle")
    if None in model.apb_results:
        raise RuntimeError("an apb access did not complete")
    if None in model.beat_edges:
        raise RuntimeError("a stream beat was not accepted")
    last = max([edge for edge, _ in model.m_axis] + [edge for edge, _ in model.irq_changes]
               + [edge for edge in model.beat_edges] + [1])
    for entry in model.access_log:
        if "complete" in entry:
            last = max(last, clk_after(pclk_time(entry["complete"])))
        if "dropped" in entry:
            last = max(last, clk_after(entry["dropped"]))
    stimulus.last_edge = last + TAIL
    return Model(stimulus).run()


def write_case(name, stimulus, model):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)

    def dump(filename, words, digits):
        with open(os.path.join(folder, filename), "w") as handle:
            for word in words or [0]:
                handle.write(f"{word:0{digits}x}\n")

    beats = [(earliest << 152) | (tlast << 148) | (tuser << 128) | data
             for earliest, tlast, tuser, data in stimulus.beats]
    tready = [(value << 32) | length for value, length in stimulus.tready]
    apb_in = [(earliest << 48) | (write << 44) | (address << 32) | data
              for earliest, write, address, data in stimulus.accesses]
    apb_exp = [(compare << 36) | (error << 32) | data for compare, error, data in model.apb_results]
    resets = [(kind << 64) | (fall << 32) | rise for kind, fall, rise in stimulus.pulses]
    m_axis = [(edge << 64) | data for edge, data in model.m_axis]
    irq = [(value << 32) | edge for edge, value in model.irq_changes]
    params = [len(beats), len(tready), len(apb_in), len(resets), len(m_axis), len(irq),
              stimulus.last_edge, stimulus.rst_release, stimulus.preset_release, stimulus.workload,
              *stimulus.phases, 0, 0]

    dump("params.hex", params, 8)
    dump("axis_in.hex", beats, 46)
    dump("tready.hex", tready, 9)
    dump("apb_in.hex", apb_in, 20)
    dump("apb_exp.hex", apb_exp, 10)
    dump("resets.hex", resets, 17)
    dump("m_axis_exp.hex", m_axis, 24)
    dump("irq_exp.hex", irq, 9)
    return params


class Carrier:
    def __init__(self, seed, amplitude=0.1, noise=0.01):
        rng = np.random.default_rng(seed)
        self.scenes = [Scene(rng, amplitude=amplitude, noise=noise) for _ in range(64)]

    def beats(self, subband):
        real, imag = self.scenes[subband].snapshot()
        return pack_beats(real, imag)

    def inject(self, dead=(), noisy=None):
        for scene in self.scenes:
            scene.dead = set(dead)
            scene.noisy = dict(noisy or {})


def timed_access(stimulus, edge, write, address, data=0):
    stimulus.add_access(pclk_after(edge), write, address, data)


def setup_for(edge, earliest=1):
    # an isolated access reaches the registers three clk edges after the first clk edge past its setup
    setup = pclk_after(edge - 4)
    if setup >= earliest and clk_after(pclk_time(setup)) + 3 == edge:
        return setup
    return None


def add_stream(stimulus, subband, symbol, beats, start):
    for k, snapshot in enumerate(beats):
        stimulus.add_snapshot(start if k == 0 else 0, subband, symbol, snapshot)


def lane_decisions(model, lane, after):
    return [edge for edge, event, _ in model.lanes[lane].events
            if event in ("project", "update") and edge > after]


def preset_ready(rise):
    return pclk_after_time(rise) + 3


def lane_events(model, lane, kind):
    return [edge for edge, event, _ in model.lanes[lane].events if event == kind]


def report_edges(model, kind=1):
    return [edge for edge, word in model.m_axis if word >> 62 == kind]


# runs

def workload():
    carrier = Carrier(101)
    stimulus = new_stimulus()
    stimulus.workload = 1
    rounds = 3
    for k in range(64 * rounds):
        subband = k % 64
        stimulus.add_snapshot(0, subband, 1 + k // 64, carrier.beats(subband))
    first_phase = 64 * rounds
    repeated = [lane + 8 * lane for lane in range(8)]
    for k in range(64 * rounds):
        subband = repeated[k % 8]
        stimulus.add_snapshot(0, subband, 1 + rounds + k // 64, carrier.beats(subband))
    stimulus.add_access(FIRST_ACCESS, 0, ID)

    model = finish(stimulus)
    phase_edges = {1: [], 2: []}
    count = {lane: 0 for lane in range(8)}
    for edge, word in model.m_axis:
        if word >> 62 != 1:
            continue
        lane = (word >> 56) & 7
        phase = 1 if count[lane] < first_phase // 8 else 2
        phase_edges[phase].append(edge)
        count[lane] += 1
    stimulus.phases = (min(phase_edges[1]), max(phase_edges[1]), min(phase_edges[2]), max(phase_edges[2]))
    stimulus.add_access(pclk_after(stimulus.phases[3]) + 10, 0, SNAPSHOTS)
    stimulus.add_access(0, 0, DROPPED)
    return stimulus


def wake():
    carrier = Carrier(202)

    def build(extra):
        stimulus = new_stimulus()
        snapshots = [(450 + 120 * lane, lane + 8 * lane) for lane in range(8)]
        snapshots += [(2080, 21), (2180, 10)] + extra
        for earliest, subband in sorted(snapshots):
            stimulus.add_snapshot(earliest, subband, 1, beats[subband])
        return stimulus

    beats = {subband: carrier.beats(subband) for subband in range(64)}
    model = finish(build([]))

    # a second snapshot queued exactly at the update decision of lane 3, and one edge late on lane 4
    updates = {lane: lane_events(model, lane, "project")[0] + PASS for lane in (3, 4)}
    stimulus = build([(updates[3] - 20, 11), (updates[4] - 19, 12)])
    model = finish(stimulus)
    if ([event for _, event, _ in model.lanes[3].events[1:]] != ["project", "update", "update"]
            or [event for _, event, _ in model.lanes[4].events[1:]] != ["project", "update", "project", "update"]):
        raise RuntimeError("commit boundary missed")
    stimulus.add_access(pclk_after(model.stimulus.last_edge), 0, SNAPSHOTS)
    return stimulus


def backpressure():
    carrier = Carrier(303)
    stimulus = new_stimulus()
    stimulus.add_access(FIRST_ACCESS, 1, CTRL, 0x00000001)
    stimulus.add_access(0, 1, NOISY_THRESH, 0x00001000)
    for k in range(96):
        subband = (k * 5) % 64
        stimulus.add_snapshot(0, subband, 1 + k // 32, carrier.beats(subband))

    # short random toggles between long stalls
    rng = np.random.default_rng(304)
    runs = []
    for stall in (250, 1500, 320, 0):
        toggled = 0
        while toggled < 300:
            length = int(rng.integers(1, 10))
            runs.append((int(rng.random() < 0.6), length))
            toggled += length
        if stall:
            runs.append((0, stall))
    stimulus.tready = runs
    return stimulus


def malformed():
    carrier = Carrier(404)
    stimulus = new_stimulus()
    good = [0] * 15 + [1]

    def send(subband, tlast, symbol=1, count=16, earliest=0):
        beats = carrier.beats(subband)
        beats = (beats * 2)[:count]
        stimulus.add_snapshot(earliest, subband, symbol, beats, tlast)

    send(0, good, earliest=450)
    send(1, [1], count=1)
    send(2, good)
    send(3, [0] * 6 + [1], count=7)
    send(3, good)
    send(4, [0] * 16)
    send(5, good)
    send(4, good)
    send(5, good)
    send(6, [0, 1], count=2)
    send(9, [0] * 16 + [1], count=17)
    send(9, good)
    send(7, [1], symbol=2, count=1)
    send(7, good)
    send(8, [0] * 14 + [1], count=15)
    send(8, good)
    send(10, [0] * 15 + [0], count=16)
    send(11, [1], count=1)
    send(12, good)
    send(13, good)
    model = finish(stimulus)
    edge = pclk_after(model.stimulus.last_edge)
    stimulus.add_access(edge, 0, SNAPSHOTS)
    stimulus.add_access(0, 0, DROPPED)
    stimulus.add_access(0, 0, WINDOWS)
    return stimulus


def adapt():
    carrier = Carrier(505)
    stimulus = new_stimulus()
    stimulus.add_access(FIRST_ACCESS, 1, LANE_CFG, 0x00000000)
    for k in range(16):
        subband = (0, 1, 8, 9)[k % 2 + 2 * (k // 8)]
        stimulus.add_snapshot(450 if k == 0 else 0, subband, 1, carrier.beats(subband))
    model = finish(stimulus)

    # flip adapt between the samples of a same-subband pair on each lane
    samples = {lane: [edge + SAMPLE for edge in lane_events(model, lane, "project")[:1]
                      + lane_events(model, lane, "update")] for lane in (0, 1)}
    timed_access(stimulus, samples[0][2] + 20, 1, LANE_CFG, 0x00000001)
    timed_access(stimulus, samples[1][1] + 20, 1, LANE_CFG + 4, 0x00000000)
    timed_access(stimulus, samples[1][4] + 20, 1, LANE_CFG + 4, 0x00001F01)
    timed_access(stimulus, samples[0][5] + 20, 1, LANE_CFG, 0x00000000)
    model = finish(stimulus)

    # lane 2 takes a write two edges before a sample, lane 3 not one a single edge before
    start = model.stimulus.last_edge
    streams = {lane: [carrier.beats(lane) for _ in range(4)] for lane in (2, 3)}
    trial = copy.deepcopy(stimulus)
    add_stream(trial, 2, 1, streams[2], start)
    add_stream(trial, 3, 1, streams[3], start + 64)
    trial_model = finish(trial)
    samples = {lane: [edge + SAMPLE for edge in lane_decisions(trial_model, lane, start)] for lane in (2, 3)}
    floor = pclk_after(start)
    shift = {}
    targets = []
    for lane, offset, index in ((2, 2, 1), (3, 1, 2)):
        for delta in range(16):
            target = samples[lane][index] + sum(shift.values()) + delta - offset
            setup = setup_for(target, floor)
            if setup:
                shift[lane] = delta
                targets.append(target)
                stimulus.add_access(setup, 1, LANE_CFG + 4 * lane, 0x00000000)
                floor = setup + 10
                break
        else:
            raise RuntimeError("no setup edge lands on the sample boundary")
    add_stream(stimulus, 2, 1, streams[2], start + shift[2])
    add_stream(stimulus, 3, 1, streams[3], start + 64 + shift[2] + shift[3])
    model = finish(stimulus)
    if [log["clk_edge"] for log in model.access_log[-2:]] != targets:
        raise RuntimeError("sample boundary missed")

    edge = pclk_after(model.stimulus.last_edge)
    stimulus.add_access(edge, 0, LANE_CFG)
    stimulus.add_access(0, 0, LANE_CFG + 4)
    return stimulus


def init():
    carrier = Carrier(606)
    stimulus = new_stimulus()
    for k in range(4):
        stimulus.add_snapshot(450 if k == 0 else 0, 2, 1, carrier.beats(2))
        stimulus.add_snapshot(0, 3 + 8 * (k % 2), 1, carrier.beats(3 + 8 * (k % 2)))
    model = finish(stimulus)

    # subband 2 while its second pass runs and the third is queued
    updates = lane_events(model, 2, "update")
    timed_access(stimulus, updates[1] + 100, 1, INIT, 0x00000100 | 2)
    # subband 27 while a pass of subband 3 projects the next subband 3
    updates = lane_events(model, 3, "update")
    timed_access(stimulus, updates[1] + 150, 1, INIT, 0x00000100 | 27)
    model = finish(stimulus)

    # subband 11 while a pass of subband 3 projects it
    passes = [(edge, subband) for edge, event, subband in model.lanes[3].events if event == "update"]
    edge = next(first for (first, local), (_, following) in zip(passes, passes[1:])
                if local == 0 and following == 1 and first > model.access_log[-1]["clk_edge"])
    timed_access(stimulus, edge + 150, 1, INIT, 0x00000100 | 11)
    model = finish(stimulus)

    # every subband while all lanes are busy, with bit 8 also set
    start = model.stimulus.last_edge - 200
    for k in range(16):
        stimulus.add_snapshot(start if k == 0 else 0, k, 2, carrier.beats(k))
    model = finish(stimulus)
    updates = lane_events(model, 0, "update")
    timed_access(stimulus, updates[-2] + 120, 1, INIT, 0x00000300 | 5)
    model = finish(stimulus)

    # lane 6 sees a request pending at a decision edge, lane 7 one edge after it
    start = model.stimulus.last_edge
    streams = {lane: [carrier.beats(lane) for _ in range(3)] for lane in (6, 7)}
    trial = copy.deepcopy(stimulus)
    add_stream(trial, 6, 3, streams[6], start)
    add_stream(trial, 7, 3, streams[7], start + 48)
    trial_model = finish(trial)
    decisions = {lane: lane_decisions(trial_model, lane, start) for lane in (6, 7)}
    floor = pclk_after(start)
    shift = {}
    targets = []
    for lane, offset, index in ((6, 2, 1), (7, 1, 2)):
        for delta in range(16):
            target = decisions[lane][index] + sum(shift.values()) + delta - offset
            setup = setup_for(target, floor)
            if setup:
                shift[lane] = delta
                targets.append(target)
                stimulus.add_access(setup, 1, INIT, 0x00000100 | lane)
                floor = setup + 10
                break
        else:
            raise RuntimeError("no setup edge lands on the decision boundary")
    add_stream(stimulus, 6, 3, streams[6], start + shift[6])
    add_stream(stimulus, 7, 3, streams[7], start + 48 + shift[6] + shift[7])
    model = finish(stimulus)
    inits = {lane: [edge for edge, event, _ in model.lanes[lane].events if event == "init" and edge > start]
             for lane in (6, 7)}
    if ([log["clk_edge"] for log in model.access_log[-2:]] != targets
            or inits[6][0] != targets[0] + 2 or inits[7][0] != targets[1] + 1 + PASS):
        raise RuntimeError("decision boundary missed")

    # an idle lane
    timed_access(stimulus, model.stimulus.last_edge - 40, 1, INIT, 0x00000100 | 14)
    stimulus.add_snapshot(model.stimulus.last_edge + 100, 14, 2, carrier.beats(14))
    return stimulus


def faults():
    carrier = Carrier(707)
    dead = (5, 50)
    noisy = {40: 0.2, 41: 0.2}
    carrier.inject(dead, noisy)
    state = carrier.scenes[0].rng.bit_generator.state

    def build(dead_thresh, noisy_thresh):
        carrier.scenes[0].rng.bit_generator.state = state
        stimulus = new_stimulus()
        access = stimulus.add_access
        access(FIRST_ACCESS, 1, BETA, 0x66665000)
        access(0, 1, CTRL, 0x00010001)
        access(0, 1, DEAD_THRESH, dead_thresh)
        access(0, 1, NOISY_THRESH, noisy_thresh)
        access(0, 1, FAULT_LIMIT, 2)
        for symbol, count in ((1, 6), (2, 3), (3, 3), (4, 3)):
            for k in range(8 * count):
                stimulus.add_snapshot(450 if symbol == 1 and k == 0 else 0, k % 8, symbol, carrier.beats(k % 8))
        stimulus.add_snapshot(0, 0, 5, carrier.beats(0))
        return stimulus

    # thresholds halfway between the faulty and the healthy chains after the first window
    model = finish(build(0, 0xFFFFFFFF))
    sums = model.windows_log[1:]
    live = [j for j in range(64) if j not in dead and j not in noisy]
    dead_high = max(window["leverage"][j] for window in sums for j in dead)
    live_low = min(window["leverage"][j] for window in sums for j in live + list(noisy))
    noisy_low = min(window["residual"][j] for window in sums for j in noisy)
    live_high = max(window["residual"][j] for window in sums for j in live + list(dead))
    if not (dead_high < live_low and live_high < noisy_low):
        raise RuntimeError(f"faults do not separate: {dead_high} {live_low} {live_high} {noisy_low}")
    stimulus = build((dead_high + live_low) // 2, (live_high + noisy_low) // 2)
    model = finish(stimulus)

    # status, counters and flags after each window, and clearing of the status
    for window, edge in enumerate(report_edges(model, 3)):
        access_edge = pclk_after(edge) + 2
        for address in (FAULT_STATUS, FAULT_STATUS + 4, DEAD_FLAGS, NOISY_FLAGS + 4, FAULT_COUNT,
                        FAULT_COUNT + 20):
            stimulus.add_access(access_edge, 0, address)
            access_edge = 0
        if window >= 2:
            stimulus.add_access(0, 1, FAULT_STATUS, 0xFFFFFFFF)
            stimulus.add_access(0, 1, FAULT_STATUS + 4, 0xFFFFFFFF)
            stimulus.add_access(0, 0, FAULT_STATUS + 4)
        if window == 2:
            # noisy chains pass the last window, so their counters return to zero
            stimulus.add_access(0, 1, NOISY_THRESH, 0xFFFFFFFF)
    return stimulus


def windows():
    carrier = Carrier(808)
    stimulus = new_stimulus()
    stimulus.add_access(FIRST_ACCESS, 1, CTRL, 0x00000001)
    stimulus.add_access(0, 1, NOISY_THRESH, 0)
    stimulus.add_access(0, 1, DEAD_THRESH, 1)

    def send(subbands, symbol, earliest=0):
        for k, subband in enumerate(subbands):
            stimulus.add_snapshot(earliest if k == 0 else 0, subband, symbol, carrier.beats(subband))

    # idle lanes 4 to 7, then lanes 0 and 3 idle for two windows
    send((0, 1, 2, 3), 1, 450)
    send((1, 2, 9), 2)
    # overlapping windows on column 1: lane 1 busy, lane 5 ring full
    send((1, 9, 17), 9)
    send((5, 13, 21, 29), 10)
    send((2,), 11)
    send((3,), 12)
    # every lane closes together
    send(tuple(range(8)), 13)
    send((4,), 14)
    return stimulus


def reset_clk():
    carrier = Carrier(909)
    stimulus = new_stimulus()
    stimulus.add_access(FIRST_ACCESS, 1, CTRL, 0x00010001)
    stimulus.add_access(0, 1, NOISY_THRESH, 0)
    stimulus.add_access(0, 1, FAULT_LIMIT, 1)
    for k in range(8):
        stimulus.add_snapshot(450 if k == 0 else 0, k, 1, carrier.beats(k))
    stimulus.add_snapshot(700, 8, 2, carrier.beats(8))

    def pulse(fall, width=60000):
        fall = check_time(fall)
        rise = check_time(fall + width)
        stimulus.pulses.append((RESET_MAIN, fall, rise))
        stimulus.add_access(pclk_after_time(rise), 0, CTRL)
        stimulus.add_access(pclk_after_time(rise) + 6, 0, CTRL)
        return clk_after(rise)

    def burst(first, symbol, count=12):
        for k in range(count):
            subband = (symbol * 16 + k) % 64
            stimulus.add_snapshot(first if k == 0 else 0, subband, symbol, carrier.beats(subband))

    # mid-snapshot, with passes in flight and irq high: just after beat 7 of a snapshot is taken
    burst(1600, 2)
    model = finish(stimulus)
    raised = model.irq_changes[0][0]
    beat = next(k for k in range(len(model.beat_edges)) if k % 16 == 7 and model.beat_edges[k] > raised + 4)
    first = pulse(clk_time(model.beat_edges[beat]) + 300)
    burst(first, 3)
    model = finish(stimulus)

    # mid-report: reports held back until the report queue is full
    reports = [edge for edge in report_edges(model) if edge > first]
    hold = reports[0] - 1
    stimulus.tready = [(1, hold - 1), (0, 60)]
    fall = clk_time(hold + 40) + 200
    first = pulse(fall)
    burst(first, 4)
    model = finish(stimulus)

    # during an access, with the request on its way to the clk side
    reports = [edge for edge in report_edges(model) if edge > first]
    stimulus.add_access(pclk_after(reports[3]), 1, CTRL, 0x00000003)
    model = finish(stimulus)
    setup = model.access_log[-1]["setup"]
    first = pulse(pclk_time(setup) + 1700)
    burst(first, 5, 8)
    model = finish(stimulus)

    # lanes idle and gated
    fall = clk_time(model.stimulus.last_edge) + 100
    first = pulse(fall, 52000)
    burst(first, 6, 4)
    return stimulus


def reset_apb():
    carrier = Carrier(1010)
    stimulus = new_stimulus()
    for k in range(24):
        stimulus.add_snapshot(450 if k == 0 else 0, (k * 3) % 64, 1, carrier.beats((k * 3) % 64))
    access = stimulus.add_access
    access(FIRST_ACCESS, 1, DEAD_THRESH, 0x11111111)
    access(0, 0, DEAD_THRESH)
    access(0, 1, NOISY_THRESH, 0x22222222)
    model = finish(stimulus)

    def pulse(fall, width=50000):
        fall = check_time(fall)
        rise = check_time(fall + width)
        stimulus.pulses.append((RESET_APB, fall, rise))
        return preset_ready(rise)

    # mid-access, after the request has reached the clk side
    setup = model.access_log[2]["setup"]
    ready = pulse(pclk_time(setup + 2) + 1300)
    access(ready, 0, NOISY_THRESH)
    access(0, 1, DEAD_THRESH, 0x33333333)
    model = finish(stimulus)

    # in the setup cycle, before the request is raised
    setup = model.access_log[-1]["setup"]
    ready = pulse(pclk_time(setup) - 1200)
    access(ready, 0, DEAD_THRESH)
    model = finish(stimulus)

    # mid-traffic with the bridge idle
    edge = model.access_log[-1]["complete"] + 15
    ready = pulse(pclk_time(edge) + 2500)
    access(ready, 1, FAULT_LIMIT, 0x00000007)
    access(0, 0, FAULT_LIMIT)
    access(0, 0, SNAPSHOTS)
    return stimulus


def reset_both():
    carrier = Carrier(1111)
    stimulus = new_stimulus()
    for k in range(8):
        stimulus.add_snapshot(450 if k == 0 else 0, k * 7 % 64, 1, carrier.beats(k * 7 % 64))
    stimulus.add_access(FIRST_ACCESS, 0, ID)
    model = finish(stimulus)
    edge = model.access_log[-1]["complete"] + 4

    # fall within each pclk cycle of a write, from its setup cycle to its last access cycle
    for offset in (-2500, 1500, 4200, 9000, 19000, 29000, 39000, 47000):
        stimulus.add_access(edge, 1, DEAD_THRESH, 0xA0000000 | (offset & 0xFFFFF))
        model = finish(stimulus)
        setup = model.access_log[-1]["setup"]
        fall = check_time(pclk_time(setup) + offset)
        rise = check_time(fall + 50000)
        stimulus.pulses.append((RESET_MAIN, fall, rise))
        stimulus.pulses.append((RESET_APB, fall, rise))
        ready = preset_ready(rise)
        stimulus.add_access(ready, 0, DEAD_THRESH)
        first = clk_after(rise)
        stimulus.add_snapshot(first, offset % 64, 2, carrier.beats(offset % 64))
        model = finish(stimulus)
        edge = model.access_log[-1]["complete"] + 25
    stimulus.add_access(edge, 0, DEAD_THRESH)
    return stimulus


def registers():
    stimulus = new_stimulus()
    access = stimulus.add_access

    # reset values
    for address in (ID, CTRL, BETA, DEAD_THRESH, NOISY_THRESH, FAULT_LIMIT, INIT, SNAPSHOTS, DROPPED,
                    WINDOWS, FAULT_STATUS, FAULT_STATUS + 4, DEAD_FLAGS + 4, NOISY_FLAGS, LANE_CFG,
                    LANE_CFG + 28, FAULT_COUNT, FAULT_COUNT + 28):
        access(FIRST_ACCESS, 0, address)

    # unmapped addresses
    for address in (0x01C, 0x03C, 0x098, 0x0E0, 0xFFC):
        access(0, 0, address)
    access(0, 1, 0x01C, 0xFFFFFFFF)

    # read and write, with reserved bits and byte offsets
    for address, pattern in ((CTRL, 0xFFFFFFFF), (BETA, 0xA5A5A5A5), (DEAD_THRESH, 0x5A5A5A5A),
                             (NOISY_THRESH, 0x00000000), (FAULT_LIMIT, 0xFFFFFFF5), (LANE_CFG + 12, 0xFFFFFFFF),
                             (LANE_CFG + 20, 0xFFFFE0FE)):
        access(0, 1, address, pattern)
        access(0, 0, address)
    access(0, 1, CTRL + 2, 0x00000007)
    access(0, 0, CTRL + 3)

    # read-only and write-only registers
    for address in (ID, SNAPSHOTS, FAULT_COUNT + 12):
        access(0, 1, address, 0xFFFFFFFF)
        access(0, 0, address)

    # defaults back, then a window that flags every chain noisy
    access(0, 1, CTRL, 0x00010001)
    access(0, 1, BETA, 0x40A57EB8)
    access(0, 1, NOISY_THRESH, 0)
    access(0, 1, FAULT_LIMIT, 1)
    for k in (3, 5):
        access(0, 1, LANE_CFG + 4 * k, 1)
    model = finish(stimulus)
    start = model.access_log[-1]["clk_edge"] + 8

    carrier = Carrier(1212)
    for k in range(16):
        stimulus.add_snapshot(start if k == 0 else 0, k, 5 + k // 8, carrier.beats(k))
    model = finish(stimulus)
    summary = report_edges(model, 3)[0]

    # write-one-to-clear
    edge = pclk_after(summary) + 2
    for address in (FAULT_STATUS, FAULT_STATUS + 4, NOISY_FLAGS + 4, WINDOWS, SNAPSHOTS, FAULT_COUNT):
        access(edge, 0, address)
        edge = 0
    access(0, 1, FAULT_STATUS, 0x0000FFFF)
    access(0, 0, FAULT_STATUS)
    access(0, 1, FAULT_STATUS + 4, 0x80000001)
    access(0, 0, FAULT_STATUS + 4)
    access(0, 1, FAULT_STATUS + 1, 0xFFFFFFFF)
    access(0, 1, FAULT_STATUS + 4, 0xFFFFFFFF)
    access(0, 0, FAULT_STATUS + 4)
    return stimulus


RUNS = {
    "workload": workload,
    "wake": wake,
    "backpressure": backpressure,
    "malformed": malformed,
    "faults": faults,
    "windows": windows,
    "adapt": adapt,
    "init": init,
    "reset_clk": reset_clk,
    "reset_apb": reset_apb,
    "reset_both": reset_both,
    "registers": registers,
}


def main():
    selected = sys.argv[1:] or list(RUNS)
    print(f"{'run':<14} {'edges':>7} {'beats':>6} {'apb':>5} {'resets':>6} {'m_axis':>7} {'irq':>4}")
    total = 0
    for name in selected:
        stimulus = RUNS[name]()
        model = finish(stimulus)
        params = write_case(name, stimulus, model)
        total += params[6]
        print(f"{name:<14} {params[6]:>7} {params[0]:>6} {params[2]:>5} {params[3]:>6} {params[4]:>7} {params[5]:>4}")
    print(f"{'total':<14} {total:>7}")


if __name__ == "__main__":
    main()

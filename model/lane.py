from collections import deque

import numpy as np

import arithmetic
from timing import (CREDIT_LOAD, HEALTH_READ, INIT, LANE_OUT_DEPTH, PASS, REPORT,
                    SAMPLE, TOKEN, COMMIT)

LOCAL_SUBBANDS = 8
SUM_MAX = (1 << 32) - 1
HEALTH_WORDS = 64

KIND_REPORT = 0
KIND_HEALTH = 1


class Snapshot:
    def __init__(self, subband, symbol, beats, ready):
        self.subband = subband
        self.symbol = symbol
        self.x_real, self.x_imag = arithmetic.split_beats(beats)
        self.ready = ready
        self.projected = None
        self.y = None
        self.sample = None


class Token:
    def __init__(self, ready):
        self.ready = ready


class Lane:
    def __init__(self, index, config, revision_b=False):
        self.index = index
        self.config = config
        self.revision_b = revision_b
        self.weights = [arithmetic.Weights.initial() for _ in range(LOCAL_SUBBANDS)]
        self.matrices = [arithmetic.Matrix.initial() for _ in range(LOCAL_SUBBANDS)]
        self.leverage = np.zeros(64, dtype=np.int64)
        self.residual = np.zeros(64, dtype=np.int64)
        self.events = []
        self.reset(1)

    def reset(self, first_decision):
        self.queue = []
        self.inits = [(first_decision, "reset")]
        self.next_decision = first_decision
        self.sweep = None
        self.output = deque()
        self.pushes = {}
        self.credits = []

    # requests from the top

    def commit(self, forward_edge, subband, symbol, beats):
        self.queue.append(Snapshot(subband, symbol, beats, forward_edge + COMMIT))

    def close(self, issue_edge):
        self.queue.append(Token(issue_edge + TOKEN))

    def request_init(self, ready, kind):
        self.inits.append((ready, kind))

    # one clk edge

    def step(self, edge, pop):
        count = len(self.output)
        if self.sweep is None and edge >= self.next_decision:
            self.decide(edge, count)
        if self.sweep is not None:
            self.sweep_read(edge, count)

        word = self.output.popleft() if pop else None
        entry = self.pushes.pop(edge, None)
        if entry is not None:
            self.output.append(entry)
        return word

    def decide(self, edge, count):
        ready_inits = [kind for ready, kind in self.inits if ready <= edge]
        if ready_inits:
            self.initialise(edge, ready_inits)
            return

        if not self.queue or self.queue[0].ready > edge:
            return
        head = self.queue[0]
        if isinstance(head, Token):
            self.queue.pop(0)
            self.sweep = {"word": 0, "reads": deque(), "start": edge + 1}
            self.events.append((edge, "sweep", None))
            return
        if head.projected is not None:
            if count < LANE_OUT_DEPTH:
                self.update_pass(edge, head)
            return
        self.projection_pass(edge, head)

    def initialise(self, edge, kinds):
        if "reset" in kinds or "all" in kinds:
            subbands = list(range(LOCAL_SUBBANDS))
            self.inits = [(ready, kind) for ready, kind in self.inits if ready > edge]
            if "reset" in kinds:
                self.leverage[:] = 0
                self.residual[:] = 0
        else:
            lowest = min(kinds)
            subbands = [lowest]
            self.inits = [(ready, kind) for ready, kind in self.inits if ready > edge or kind != lowest]
        for s in subbands:
            self.weights[s] = arithmetic.Weights.initial()
            self.matrices[s] = arithmetic.Matrix.initial()
        for entry in self.queue:
            if isinstance(entry, Snapshot) and entry.subband in subbands:
                entry.projected = None
                entry.y = None
        self.next_decision = edge + INIT
        self.events.append((edge, "init", tuple(subbands)))

    def projection_pass(self, edge, snapshot):
        snapshot.y = arithmetic.project(self.weights[snapshot.subband], snapshot.x_real, snapshot.x_imag)
        snapshot.sample = edge + SAMPLE
        snapshot.projected = edge + PASS
        self.next_decision = edge + PASS
        self.events.append((edge, "project", snapshot.subband))

    def update_pass(self, edge, snapshot):
        self.queue.pop(0)
        s = snapshot.subband
        beta, inv_beta, adapt, floor = self.config(self.index, snapshot.sample)
        snapshot_gain = arithmetic.gain(self.matrices[s], snapshot.y, beta, inv_beta, adapt, floor,
                                        self.revision_b)
        weights, matrix, leverage, residual = arithmetic.update_pass(
            self.weights[s], self.matrices[s], snapshot.x_real, snapshot.x_imag, snapshot.y, snapshot_gain)
        self.weights[s] = weights
        self.matrices[s] = matrix
        self.leverage = np.minimum(self.leverage + leverage, SUM_MAX)
        self.residual = np.minimum(self.residual + residual, SUM_MAX)

        energy = int(residual.sum())
        report = ((1 << 62) | (s << 59) | ((snapshot.symbol & 0x3FF) << 46)
                  | (int(snapshot_gain.update) << 45) | (snapshot_gain.exponent << 40) | energy)
        self.pushes[edge + REPORT] = (KIND_REPORT, report)
        self.credits.append(edge + CREDIT_LOAD)

        following = next((entry for entry in self.queue if isinstance(entry, Snapshot)), None)
        if following is not None and following.ready <= edge:
            following.y = arithmetic.project(self.weights[following.subband], following.x_real, following.x_imag)
            following.sample = edge + SAMPLE
            following.projected = edge + PASS
        self.next_decision = edge + PASS
        self.events.append((edge, "update", s))

    def sweep_read(self, edge, count):
        sweep = self.sweep
        if edge < sweep["start"]:
            return
        reads = sweep["reads"]
        while reads and reads[0] < edge - HEALTH_READ:
            reads.popleft()
        if count + len(reads) >= LANE_OUT_DEPTH:
            return
        j = sweep["word"]
        word = (int(self.residual[j]) << 32) | int(self.leverage[j])
        self.residual[j] = 0
        self.leverage[j] = 0
        self.pushes[edge + HEALTH_READ] = (KIND_HEALTH, word)
        reads.append(edge)
        sweep["word"] = j + 1
        if j + 1 == HEALTH_WORDS:
            self.sweep = None
            self.next_decision = edge + HEALTH_READ + 1

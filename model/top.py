from collections import deque
from bisect import bisect_right

from lane import HEALTH_WORDS, KIND_HEALTH, KIND_REPORT, SUM_MAX, Lane
from timing import (BRIDGE_STAGES, CFG, COLUMN_DEPTH, FAULT_DEPTH, INGRESS_DEPTH, LANE_IN_DEPTH,
                    PCLK_HALF, REPORT_DEPTH, RESET_STAGES, RING_SLOTS, START, clk_time, pclk_time)

LANES = 8
COLUMNS = 4
CHAINS = 64

ID_VALUE = 0x41484D01
CTRL_RESET = 0x00000010
BETA_RESET = 0x40A57EB8
LANE_CFG_RESET = 0x00000001

RESET_MAIN = 1
RESET_APB = 2


class Stimulus:
    def __init__(self):
        self.beats = []
        self.tready = []
        self.accesses = []
        self.pulses = []
        self.rst_release = 300000
        self.preset_release = 300000
        self.last_edge = 0
        self.workload = 0
        self.phases = (0, 0, 0, 0)
        self.phase_symbols = (0, 0)

    def add_snapshot(self, earliest, subband, symbol, beats, tlast=None):
        tuser = ((symbol & 0x3FF) << 6) | (subband & 0x3F)
        if tlast is None:
            tlast = [0] * 15 + [1]
        for b, word in enumerate(beats):
            self.beats.append((earliest if b == 0 else 0, tlast[b], tuser, word))

    def add_access(self, earliest, write, address, data=0):
        self.accesses.append((earliest, write, address, data))


class Pin:
    def __init__(self, release, pulses):
        self.low = [(0, release)] + sorted((fall, rise) for fall, rise in pulses)

    def low_at(self, time):
        return any(fall <= time < rise for fall, rise in self.low)

    def low_between(self, start, end):
        return any(fall < end and rise > start for fall, rise in self.low)


class Model:
    def __init__(self, stimulus, revision_b=False):
        self.stimulus = stimulus
        self.revision_b = revision_b
        self.rst_pin = Pin(stimulus.rst_release, [(f, r) for k, f, r in stimulus.pulses if k == RESET_MAIN])
        self.preset_pin = Pin(stimulus.preset_release, [(f, r) for k, f, r in stimulus.pulses if k == RESET_APB])
        self.tready_runs = []
        edge = 1
        for value, length in stimulus.tready:
            self.tready_runs.append((edge, edge + length, value))
            edge += length

        # results
        self.m_axis = []
        self.irq_changes = []
        self.apb_results = [None] * len(stimulus.accesses)
        self.beat_edges = [None] * len(stimulus.beats)
        self.access_log = [dict() for _ in stimulus.accesses]
        self.windows_log = []

        # cross-domain views
        self.clk_stage = [0] * RESET_STAGES
        self.preset_stage = [0] * RESET_STAGES
        self.last_clk_time = 0
        self.last_pclk_time = 0

        self.config_history = [[(0, BETA_RESET, LANE_CFG_RESET)] for _ in range(LANES)]
        self.lanes = [Lane(k, self.lane_config, revision_b) for k in range(LANES)]

        # bridge, clk side
        self.request_sync = [0] * BRIDGE_STAGES
        self.ack = 0
        self.read_data = 0
        self.read_error = 0

        # bridge, pclk side
        self.hold = (0, 0, 0, None)
        self.request = 0
        self.pending = 0
        self.pready = 0
        self.pslverr = 0
        self.prdata = 0
        self.ack_sync = [0] * BRIDGE_STAGES
        self.reset_view = [0] * BRIDGE_STAGES

        # bench apb driver
        self.apb_falls = sorted(fall for kind, fall, _ in stimulus.pulses if kind == RESET_APB)
        self.apb_state = "idle"
        self.apb_next = 0
        self.apb_index = None

        # bench stream driver
        self.next_beat = 0
        self.last_handshake = 0

        self.irq = 0
        self.reset_clk_domain(0)

    # configuration seen by a lane

    def lane_config(self, lane, edge):
        history = self.config_history[lane]
        keys = [entry[0] for entry in history]
        position = bisect_right(keys, edge - CFG) - 1
        _, beta, lane_cfg = history[max(position, 0)]
        return beta & 0xFFFF, beta >> 16, lane_cfg & 1, (lane_cfg >> 8) & 0x1F

    def record_config(self, edge, lane):
        self.config_history[lane].append((edge, self.beta, self.lane_cfg[lane]))

    # clk domain reset

    def reset_clk_domain(self, edge):
        self.buffer = deque()
        self.discarding = False
        self.position = 0
        self.current = None
        self.credits = [RING_SLOTS] * LANES
        self.credit_loads = {}
        self.has_last = False
        self.last_symbol = 0
        self.symbol_count = 0
        self.window_open = False

        self.lane_in = [deque() for _ in range(LANES)]
        self.column = [deque() for _ in range(COLUMNS)]
        self.column_last = [c + COLUMNS for c in range(COLUMNS)]
        self.column_lock = [None] * COLUMNS
        self.report_queue = deque()
        self.report_last = COLUMNS
        self.fault_queue = deque()

        self.merge_state = "collect"
        self.merge_leverage = [0] * CHAINS
        self.merge_residual = [0] * CHAINS
        self.merge_sweeps = 0
        self.merge_lock = None
        self.merge_words = 0
        self.merge_last = COLUMNS - 1
        self.merge_chain = 0
        self.merge_dead = 0
        self.merge_noisy = 0
        self.window_number = 0
        self.fault_counters = [0] * CHAINS
        self.fault_status = 0
        self.dead_flags = 0
        self.noisy_flags = 0

        self.ctrl = CTRL_RESET
        self.beta = BETA_RESET
        self.dead_thresh = 0
        self.noisy_thresh = 0xFFFFFFFF
        self.fault_limit = 2
        self.lane_cfg = [LANE_CFG_RESET] * LANES
        self.snapshots = 0
        self.dropped = 0

        for lane in range(LANES):
            history = self.config_history[lane]
            if history[-1][1:] != (self.beta, self.lane_cfg[lane]):
                history.append((edge, self.beta, self.lane_cfg[lane]))
            self.lanes[lane].reset(edge + 1 + START)

        self.request_sync = [0] * BRIDGE_STAGES
        self.ack = 0

    def clk_reset_released(self, time):
        return self.clk_stage[-1] == 1 and not self.rst_pin.low_between(self.last_clk_time, time)

    def pclk_reset_released(self, time):
        return self.preset_stage[-1] == 1 and not self.preset_pin.low_between(self.last_pclk_time, time)

    # main loop

    def run(self, until_idle=False):
        last = self.stimulus.last_edge
        clk_edge = 1
        pclk_edge = 1
        self.idle_edge = None
        while clk_edge <= last:
            if until_idle and clk_edge % 64 == 0 and self.idle(clk_time(clk_edge)):
                self.idle_edge = clk_edge
                break
            t_clk = clk_time(clk_edge)
            t_pclk = pclk_time(pclk_edge)
            # at one instant each domain samples what the other held before it
            clk_side = self.clk_view(t_pclk)
            pclk_side = (self.request, self.hold)
            if t_pclk <= t_clk:
                self.pclk_edge(pclk_edge, t_pclk, clk_side)
                pclk_edge += 1
            if t_clk <= t_pclk:
                self.clk_edge(clk_edge, t_clk, pclk_side)
                clk_edge += 1
        return self

    def clk_view(self, time):
        released = self.clk_stage[-1] == 1 and not self.rst_pin.low_between(self.last_clk_time, time)
        return self.ack, self.read_data, self.read_error, int(released)

    def idle(self, time):
        if self.next_beat < len(self.stimulus.beats) or self.buffer or self.discarding:
            return False
        if self.apb_next < len(self.stimulus.accesses) or self.apb_state != "idle":
            return False
        if self.request or self.pending or self.pready or self.ack:
            return False
        if any(rise > time for _, _, rise in self.stimulus.pulses):
            return False
        if self.rst_pin.low_at(time) or self.preset_pin.low_at(time):
            return False
        for lane in self.lanes:
            if lane.queue or lane.output or lane.pushes or lane.sweep or lane.inits:
                return False
        queues = self.lane_in + self.column + [self.report_queue, self.fault_queue]
        if any(queues) or self.credit_loads:
            return False
        if self.merge_state != "collect" or self.merge_sweeps or self.merge_words:
            return False
        return self.irq == int(bool((self.ctrl >> 16) & 1 and self.fault_status))

    def tready_at(self, edge):
        for start, end, value in self.tready_runs:
            if start <= edge < end:
                return value
        return 1

    # clk domain

    def clk_edge(self, n, time, pclk_side):
        released = self.clk_reset_released(time)
        if self.rst_pin.low_between(self.last_clk_time, time):
            self.clk_stage = [0] * RESET_STAGES
        if not self.rst_pin.low_at(time):
            self.clk_stage = [1] + self.clk_stage[:-1]
        self.last_clk_time = time

        if not released:
            self.reset_clk_domain(n)
            if self.irq:
                self.irq = 0
                self.irq_changes.append((n, 0))
            return
        self.clk_normal(n, pclk_side)

    def clk_normal(self, n, pclk_side):
        window_size = (self.ctrl & 0x3FF) or 1024
        irq_enable = (self.ctrl >> 16) & 1
        status_before = self.fault_status
        dead_thresh = self.dead_thresh
        noisy_thresh = self.noisy_thresh
        fault_limit = self.fault_limit
        window_open = self.window_open
        merge_state = self.merge_state
        credits_before = list(self.credits)
        credit_delta = [0] * LANES

        buffer_count = len(self.buffer)
        lane_in_count = [len(q) for q in self.lane_in]
        column_count = [len(q) for q in self.column]
        head_kind = [q[0][0] if q else None for q in self.column]
        report_count = len(self.report_queue)
        fault_count = len(self.fault_queue)

        # register access from the bridge
        self.bridge_clk(n, *pclk_side)

        # report stream
        if report_count > 0 and self.tready_at(n):
            self.m_axis.append((n, self.report_queue.popleft()))

        # report arbiter
        if report_count < REPORT_DEPTH:
            requesters = [c for c in range(COLUMNS) if head_kind[c] == KIND_REPORT]
            if fault_count > 0:
                requesters.append(COLUMNS)
            if requesters:
                winner = min(requesters, key=lambda r: (r - self.report_last - 1) % (COLUMNS + 1))
                if winner == COLUMNS:
                    self.report_queue.append(self.fault_queue.popleft())
                else:
                    self.report_queue.append(self.column[winner].popleft()[1])
                self.report_last = winner

        # merge arbiter and collection
        if merge_state == "collect":
            self.merge_take(head_kind)

        # merge check
        if merge_state == "check":
            self.merge_check(fault_count, dead_thresh, noisy_thresh, fault_limit)
        elif merge_state == "summary" and fault_count < FAULT_DEPTH:
            summary = ((3 << 62) | ((self.window_number & 0x3FF) << 52)
                       | (self.merge_dead << 45) | (self.merge_noisy << 38))
            self.fault_queue.append(summary)
            self.windows_log.append({"edge": n, "window": self.window_number,
                                     "leverage": list(self.merge_leverage),
                                     "residual": list(self.merge_residual)})
            self.merge_leverage = [0] * CHAINS
            self.merge_residual = [0] * CHAINS
            self.window_number = (self.window_number + 1) & 0x3FF
            self.merge_state = "collect"

        # column arbiters
        for c in range(COLUMNS):
            if column_count[c] >= COLUMN_DEPTH:
                continue
            lanes = [lane for lane in (c, c + COLUMNS) if lane_in_count[lane] > 0]
            lock = self.column_lock[c]
            if lock is not None:
                lanes = [lane for lane in lanes if lane == lock[0]]
            elif len(lanes) == 2:
                lanes = [lane for lane in lanes if lane != self.column_last[c]]
            if not lanes:
                continue
            lane = lanes[0]
            entry = self.lane_in[lane].popleft()
            self.column[c].append(entry)
            self.column_last[c] = lane
            if entry[0] == KIND_HEALTH:
                words = 1 if lock is None else lock[1] + 1
                self.column_lock[c] = None if words == HEALTH_WORDS else (lane, words)

        # lanes
        for k, lane in enumerate(self.lanes):
            pop = len(lane.output) > 0 and lane_in_count[k] < LANE_IN_DEPTH
            word = lane.step(n, pop)
            if word is not None:
                kind, data = word
                if kind == KIND_REPORT:
                    data |= k << 56
                self.lane_in[k].append((kind, data))
            for edge in lane.credits:
                self.credit_loads.setdefault(edge, []).append(k)
            lane.credits = []

        # ingress
        if buffer_count > 0:
            self.ingress_head(n, window_size, window_open, credits_before, credit_delta)
        self.ingress_accept(n, buffer_count)

        # credits
        for k in self.credit_loads.pop(n, []):
            credit_delta[k] += 1
        for k in range(LANES):
            self.credits[k] += credit_delta[k]
            if not 0 <= self.credits[k] <= RING_SLOTS:
                raise RuntimeError(f"credit count of lane {k} out of range at edge {n}")

        # interrupt
        value = int(irq_enable and status_before != 0)
        if value != self.irq:
            self.irq = value
            self.irq_changes.append((n, value))

    def ingress_accept(self, n, buffer_count):
        if self.next_beat >= len(self.stimulus.beats):
            return
        earliest, tlast, tuser, data = self.stimulus.beats[self.next_beat]
        if n < earliest or n <= self.last_handshake:
            return
        if buffer_count >= INGRESS_DEPTH:
            return
        self.buffer.append((tlast, tuser, data))
        self.beat_edges[self.next_beat] = n
        self.last_handshake = n
        self.next_beat += 1

    def ingress_head(self, n, window_size, window_open, credits_before, credit_delta):
        tlast, tuser, data = self.buffer[0]
        if self.discarding:
            self.buffer.popleft()
            if tlast:
                self.discarding = False
            return

        if self.position == 0:
            if tlast:
                self.buffer.popleft()
                self.dropped = (self.dropped + 1) & 0xFFFFFFFF
                return
            symbol = tuser >> 6
            subband = tuser & 0x3F
            lane = subband % LANES
            closes = self.has_last and symbol != self.last_symbol and self.symbol_count + 1 >= window_size
            if closes:
                if window_open:
                    return
                for each in self.lanes:
                    each.close(n)
                self.window_open = True
                self.symbol_count = 0
                self.last_symbol = symbol
                return
            if credits_before[lane] == 0:
                return
            self.buffer.popleft()
            credit_delta[lane] -= 1
            if not self.has_last:
                self.has_last = True
            elif symbol != self.last_symbol:
                self.symbol_count += 1
            self.last_symbol = symbol
            self.current = (lane, subband // LANES, symbol, [data])
            self.position = 1
            return

        self.buffer.popleft()
        lane = self.current[0]
        if self.position < 15:
            if not tlast:
                self.current[3].append(data)
                self.position += 1
            else:
                self.abandon(lane, credit_delta)
            return
        if tlast:
            self.current[3].append(data)
            lane, subband, symbol, beats = self.current
            self.lanes[lane].commit(n, subband, symbol, beats)
            self.snapshots = (self.snapshots + 1) & 0xFFFFFFFF
            self.position = 0
        else:
            self.abandon(lane, credit_delta)
            self.discarding = True

    def abandon(self, lane, credit_delta):
        credit_delta[lane] += 1
        self.dropped = (self.dropped + 1) & 0xFFFFFFFF
        self.position = 0
        self.current = None

    def merge_take(self, head_kind):
        requesters = [c for c in range(COLUMNS) if head_kind[c] == KIND_HEALTH]
        if self.merge_lock is not None:
            requesters = [c for c in requesters if c == self.merge_lock]
        if not requesters:
            return
        c = min(requesters, key=lambda r: (r - self.merge_last - 1) % COLUMNS)
        word = self.column[c].popleft()[1]
        self.merge_last = c
        j = self.merge_words
        self.merge_leverage[j] = min(self.merge_leverage[j] + (word & 0xFFFFFFFF), SUM_MAX)
        self.merge_residual[j] = min(self.merge_residual[j] + (word >> 32), SUM_MAX)
        self.merge_words = j + 1
        self.merge_lock = c
        if self.merge_words == HEALTH_WORDS:
            self.merge_words = 0
            self.merge_lock = None
            self.merge_sweeps += 1
            if self.merge_sweeps == LANES:
                self.merge_sweeps = 0
                self.window_open = False
                self.merge_state = "check"
                self.merge_chain = 0
                self.merge_dead = 0
                self.merge_noisy = 0

    def merge_check(self, fault_count, dead_thresh, noisy_thresh, fault_limit):
        j = self.merge_chain
        dead = self.merge_leverage[j] < dead_thresh
        noisy = self.merge_residual[j] > noisy_thresh
        bit = 1 << j
        if dead or noisy:
            if fault_count >= FAULT_DEPTH:
                return
            counter = min(self.fault_counters[j] + 1, 15)
            if fault_limit != 0 and counter >= fault_limit:
                self.fault_status |= bit
            report = ((2 << 62) | ((self.window_number & 0x3FF) << 52) | (j << 46) | (int(dead) << 45)
                      | (int(noisy) << 44) | (counter << 40) | self.merge_residual[j])
            self.fault_queue.append(report)
        else:
            counter = 0
        self.fault_counters[j] = counter
        self.dead_flags = (self.dead_flags & ~bit) | (bit if dead else 0)
        self.noisy_flags = (self.noisy_flags & ~bit) | (bit if noisy else 0)
        self.merge_dead += int(dead)
        self.merge_noisy += int(noisy)
        self.merge_chain = j + 1
        if self.merge_chain == CHAINS:
            self.merge_state = "summary"

    # registers

    def bridge_clk(self, n, request, hold):
        sync_last = self.request_sync[-1]
        if sync_last and not self.ack:
            write, address, data, index = hold
            self.read_data, self.read_error = self.register_access(n, write, address, data)
            self.ack = 1
            if index is not None:
                self.access_log[index]["clk_edge"] = n
        elif not sync_last and self.ack:
            self.ack = 0
        self.request_sync = [request] + self.request_sync[:-1]

    def register_access(self, n, write, address, data):
        offset = address & 0xFFC
        read = 0
        if offset == 0x000:
            read = ID_VALUE
        elif offset == 0x004:
            read = self.ctrl
            if write:
                self.ctrl = data & 0x103FF
        elif offset == 0x008:
            read = self.beta
            if write:
                self.beta = data & 0xFFFFFFFF
                for lane in range(LANES):
                    self.record_config(n, lane)
        elif offset == 0x00C:
            read = self.dead_thresh
            if write:
                self.dead_thresh = data & 0xFFFFFFFF
        elif offset == 0x010:
            read = self.noisy_thresh
            if write:
                self.noisy_thresh = data & 0xFFFFFFFF
        elif offset == 0x014:
            read = self.fault_limit
            if write:
                self.fault_limit = data & 0xF
        elif offset == 0x018:
            if write:
                self.init_request(n, data)
        elif offset == 0x020:
            read = self.snapshots
        elif offset == 0x024:
            read = self.dropped
        elif offset == 0x028:
            read = self.window_number
        elif 0x040 <= offset < 0x060:
            lane = (offset - 0x040) >> 2
            read = self.lane_cfg[lane]
            if write:
                self.lane_cfg[lane] = data & 0x1F01
                self.record_config(n, lane)
        elif offset in (0x080, 0x084):
            shift = 0 if offset == 0x080 else 32
            read = (self.fault_status >> shift) & 0xFFFFFFFF
            if write:
                self.fault_status &= ~((data & 0xFFFFFFFF) << shift)
        elif offset in (0x088, 0x08C):
            read = (self.dead_flags >> (0 if offset == 0x088 else 32)) & 0xFFFFFFFF
        elif offset in (0x090, 0x094):
            read = (self.noisy_flags >> (0 if offset == 0x090 else 32)) & 0xFFFFFFFF
        elif 0x0C0 <= offset < 0x0E0:
            k = (offset - 0x0C0) >> 2
            read = 0
            for m in range(8):
                read |= self.fault_counters[8 * k + m] << (4 * m)
        else:
            return 0, 1
        return (0 if write else read), 0

    def init_request(self, n, data):
        if data & (1 << 9):
            for lane in self.lanes:
                lane.request_init(n + CFG, "all")
        elif data & (1 << 8):
            subband = data & 0x3F
            self.lanes[subband % LANES].request_init(n + CFG, subband // LANES)

    # pclk domain

    def pclk_edge(self, m, time, clk_side):
        ack, read_data, read_error, clk_released = clk_side
        released = self.pclk_reset_released(time)
        if self.preset_pin.low_between(self.last_pclk_time, time):
            self.preset_stage = [0] * RESET_STAGES
        if not self.preset_pin.low_at(time):
            self.preset_stage = [1] + self.preset_stage[:-1]
        self.last_pclk_time = time

        self.apb_reset(time)
        psel = self.apb_state in ("driven", "access")
        penable = self.apb_state == "access"
        clk_ok = self.reset_view[-1]
        ack_seen = self.ack_sync[-1]
        completed = psel and penable and released and self.pready
        response = (self.pslverr, self.prdata)

        self.reset_view = [clk_released] + self.reset_view[:-1]

        if not released:
            self.request = 0
            self.pending = 0
            self.pready = 0
            self.pslverr = 0
            self.prdata = 0
            self.ack_sync = [0] * BRIDGE_STAGES
        else:
            request = self.request
            pending = self.pending
            if completed:
                self.pready = 0
                self.pslverr = 0
                self.prdata = 0
            # an access set up while the synchroniser still held presetn is taken up in its access phase
            elif psel and not (request or pending or self.pready):
                _, write, address, data = self.stimulus.accesses[self.apb_index]
                self.hold = (write, address, data, self.apb_index)
                self.access_log[self.apb_index]["setup"] = m
                if not clk_ok:
                    self.pready = 1
                    self.pslverr = 1
                    self.prdata = 0
                elif not ack_seen:
                    self.request = 1
                else:
                    self.pending = 1
            elif request or pending:
                if not clk_ok:
                    self.pready = 1
                    self.pslverr = 1
                    self.prdata = 0
                    self.request = 0
                    self.pending = 0
                elif request and ack_seen:
                    self.pready = 1
                    self.prdata = read_data
                    self.pslverr = read_error
                    self.request = 0
                elif pending and not ack_seen:
                    self.request = 1
                    self.pending = 0
            self.ack_sync = [ack] + self.ack_sync[:-1]

        self.apb_bench(m, time, completed, response)

    def apb_reset(self, time):
        # presetn drops an access from the moment its psel is driven until its completion edge
        while self.apb_falls and self.apb_falls[0] < time:
            fall = self.apb_falls.pop(0)
            if self.apb_state != "idle":
                self.apb_results[self.apb_index] = (0, 0, 0)
                self.access_log[self.apb_index]["dropped"] = fall
                self.apb_state = "idle"

    def apb_bench(self, m, time, completed, response):
        if self.apb_state == "driven":
            self.apb_state = "setup"
        elif self.apb_state == "access" and completed:
            _, write, _, _ = self.stimulus.accesses[self.apb_index]
            self.apb_results[self.apb_index] = (1, response[0], 0 if write else response[1])
            self.access_log[self.apb_index]["complete"] = m
            self.apb_state = "idle"

        negedge = time + PCLK_HALF
        self.apb_reset(negedge)
        if self.preset_pin.low_at(negedge):
            return
        if self.apb_state == "setup":
            self.apb_state = "access"
        elif self.apb_state == "idle" and self.apb_next < len(self.stimulus.accesses):
            if self.stimulus.accesses[self.apb_next][0] <= m + 1:
                self.apb_index = self.apb_next
                self.apb_next += 1
                self.apb_state = "driven"

"""Cycle-level reference model of the detector block mdet, as seen at its ports."""

from dataclasses import dataclass, field

import case_format as cf
from tracker import RUN_CYCLES, COPY_COUNT_MODULUS, limited_step, to_shadow_q, to_shadow_r, track_update

# Pipeline
LATENCY = 19
OUTPUT_LOAD = LATENCY - 1
RECORD_DELAY = 17
CODEWORD = 64
TAG_MODULUS = 4096

# Front-end multipliers. A vector is accepted only if the vector accepted before it came at
# least a slot earlier: two edges with 8 multipliers, four with 4.
NUM_CMUL = 4
SLOT_EDGES = {8: 2, 4: 4}


def slot_edges(num_cmul):
    if num_cmul not in SLOT_EDGES:
        raise ValueError(f"NUM_CMUL must be 4 or 8, not {num_cmul}")
    return SLOT_EDGES[num_cmul]


# History and verdicts
HISTORY_DEPTH = 1024
WARMUP_VECTORS = 1024
CANDIDATE_AGE_LIMIT = 1016
CANDIDATE_DELAY = 4
RUN_START_DELAY = 5

# Factor store
LOCK_EDGES = 20
SOFTWARE_SWAP_DELAY = 2

# Core reset: logic reset from four edges after rst_n is first sampled low
# until three edges after it is first sampled high
RESET_PIPELINE = 4

# A core register access is taken to reach the core this many clk edges after
# its event cycle. The handshake takes about 10 to 13 edges; cases keep every
# access whose effect matters well clear of traffic, so the value only sets
# where an access lands inside the model.
ACCESS_DELAY = 12

# Windows, in clk edges around a core reset (rst_n first sampled low at e1,
# high at e2), in which a core access started at the event cycle races the
# reset: near e1 it may complete or fail, after e2 the fabric may still see the
# reset flag. rst_n must stay low for four hclk periods, which 12 clk edges
# cover. With a pulse that long the fabric sees the flag before the core leaves
# reset, so an access that starts once the core logic is in reset, up to the
# first hclk cycle after rst_n rises, surely gets ERROR and is never performed.
# Around a shorter pulse every access in the windows races.
RACE_BEFORE_RESET = 40
RESET_FLAG_SEEN = 16
RACE_AFTER_RESET = 52
RESET_MIN_EDGES = 12
REFUSED_AFTER_E1 = 5

# A core or fabric register access started this many edges or fewer before a
# fabric reset may be cut off by it
FABRIC_RESET_REACH = 40
FABRIC_ACCESS_REACH = 8

# Fabric view of the reset flag, in clk edges after e1 and after e2
FLAG_SEEN_AFTER_E1 = 12
FLAG_CLEAR_AFTER_E2 = 8
FLAG_UNCERTAIN = 8

# rst_n of the bench's initial reset, sampled low from edge -28 and high from edge -4
INITIAL_RESET = (-28, -4)

ID_VALUE = 0x4D444554

# Register addresses
ADDR_ID = 0x000
ADDR_HSTATUS = 0x004
ADDR_CTRL = 0x010
ADDR_LOAD = 0x014
ADDR_STEP = 0x018
ADDR_ORDER = 0x01C
ADDR_STATUS = 0x020
COUNTER_ADDRESSES = {
    0x024: "applied",
    0x028: "late",
    0x02C: "early",
    0x030: "failed",
    0x034: "dropped",
    0x038: "overrun",
}
COUNTER_NAMES = tuple(COUNTER_ADDRESSES.values())
Q_BASE = 0x100
R_BASE = 0x180
R_ENTRIES = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))


def q_address(row, column):
    return Q_BASE + 4 * (4 * row + column)


def r_address(row, column):
    return R_BASE + 4 * R_ENTRIES.index((row, column))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def pack_pair(real, imag):
    # sign-extended fields in the two 16-bit halves of a register word
    return (real & 0xFFFF) | (imag & 0xFFFF) << 16


# Vector data

def unpack_streams(eq_data):
    streams = []
    for stream in range(4):
        shift = 56 - 16 * stream
        streams.append((signed(eq_data >> shift, 8), signed(eq_data >> (shift - 8), 8)))
    return streams


def pack_streams(streams):
    word = 0
    for stream, (real, imag) in enumerate(streams):
        shift = 56 - 16 * stream
        word |= (real & 0xFF) << shift | (imag & 0xFF) << (shift - 8)
    return word


# Factors

class FactorSet:
    """One generation of the shadow or active factors, with its thresholds."""

    def __init__(self, q, r, order):
        self.q = tuple(tuple(row) for row in q)
        self.r = tuple(tuple(r[k][j] if j >= k else (0, 0) for j in range(4)) for k in range(4))
        self.order = tuple(order)
        self.thresholds = tuple(tuple(2 * m * self.r[k][k][0] for m in range(-7, 8)) for k in range(4))


def identity_factors():
    q = [[(256 if i == k else 0, 0) for k in range(4)] for i in range(4)]
    r = [[(8 if j == k else 0, 0) for j in range(4)] for k in range(4)]
    return FactorSet(q, r, (0, 1, 2, 3))


IDENTITY = identity_factors()


class WorkingCopy:
    """The tracker's working factors, Q in units of 2^-14 and R in 2^-7 y-LSB."""

    def __init__(self):
        self.q = [[(256 << 6 if i == k else 0, 0) for k in range(4)] for i in range(4)]
        self.r = [[(8 << 4 if j == k else 0, 0) for j in range(4)] for k in range(4)]
        self.order = [0, 1, 2, 3]

    def shadow(self):
        q = [[(to_shadow_q(re), to_shadow_q(im)) for re, im in row] for row in self.q]
        r = [[(to_shadow_r(self.r[k][j][0]), 0 if j == k else to_shadow_r(self.r[k][j][1]))
              for j in range(4)] for k in range(4)]
        return FactorSet(q, r, self.order)

    def update(self, y, d, step):
        q, r = track_update(self.q, self.r, y, d, step)
        self.q = [list(row) for row in q]
        self.r = [list(row) for row in r]

    def read(self, address):
        if address == ADDR_ORDER:
            return sum(stream << 2 * k for k, stream in enumerate(self.order))
        if Q_BASE <= address < Q_BASE + 64:
            index = (address - Q_BASE) // 4
            re, im = self.q[index // 4][index % 4]
            return pack_pair(to_shadow_q(re), to_shadow_q(im))
        row, column = R_ENTRIES[(address - R_BASE) // 4]
        re, im = self.r[row][column]
        imag = 0 if row == column else to_shadow_r(im)
        return pack_pair(to_shadow_r(re), imag)

    def write(self, address, value):
        if address == ADDR_ORDER:
            self.order = [value >> 2 * k & 3 for k in range(4)]
        elif Q_BASE <= address < Q_BASE + 64:
            index = (address - Q_BASE) // 4
            self.q[index // 4][index % 4] = (signed(value, 10) << 6, signed(value >> 16, 10) << 6)
        else:
            row, column = R_ENTRIES[(address - R_BASE) // 4]
            imag = 0 if row == column else signed(value >> 16, 12) << 4
            self.r[row][column] = (signed(value, 12) << 4, imag)


# Front end and detect chain

def rotate(x, q):
    """y = Q^H x in units of half an x-LSB, rounded half up and saturated to 12 bits."""
    y = []
    for k in range(4):
        acc_re = 0
        acc_im = 0
        for i in range(4):
            qr, qi = q[i][k]
            xr, xi = x[i]
            acc_re += qr * xr + qi * xi
            acc_im += qr * xi - qi * xr
        y.append((saturate((acc_re + 64) >> 7, 12), saturate((acc_im + 64) >> 7, 12)))
    return y


def slice_index(value, thresholds):
    return sum(1 for threshold in thresholds if value >= threshold)


def detect(y, factors):
    """Decisions (dI, dQ) in layer order, layers 3 down to 0."""
    decisions = [None] * 4
    levels = [None] * 4
    for k in (3, 2, 1, 0):
        z_re = 8 * y[k][0]
        z_im = 8 * y[k][1]
        for j in range(k + 1, 4):
            rr, ri = factors.r[k][j]
            sr, si = levels[j]
            z_re -= rr * sr - ri * si
            z_im -= rr * si + ri * sr
        index_re = slice_index(z_re, factors.thresholds[k])
        index_im = slice_index(z_im, factors.thresholds[k])
        decisions[k] = (index_re, index_im)
        levels[k] = (2 * index_re - 15, 2 * index_im - 15)
    return decisions


def reorder(decisions, order):
    """dec_data: output stream n takes the lowest layer whose order entry names n."""
    word = 0
    for stream in range(4):
        index_re = index_im = 0
        for k in range(4):
            if order[k] == stream:
                index_re, index_im = decisions[k]
                break
        word |= (index_re << 4 | index_im) << (24 - 8 * stream)
    return word


def decide(eq_data, factors):
    x = unpack_streams(eq_data)
    y = rotate(x, factors.q)
    decisions = detect(y, factors)
    return y, decisions, reorder(decisions, factors.order)


# Core domain

@dataclass
class Slot:
    accepted: int
    arrives: int
    tag: int
    y: list
    d: list
    codeword: int


@dataclass
class Run:
    start: int
    end: int
    tag: int


@dataclass
class Trace:
    vectors: list = field(default_factory=list)   # (edge, tag, boundary, swap)
    copies: list = field(default_factory=list)    # (edge, software)
    verdicts: list = field(default_factory=list)  # (edge, tag, passed, outcome)
    runs: list = field(default_factory=list)      # (start, candidate tag)
    discards: list = field(default_factory=list)  # (edge, reason)


class Core:
    """Every core-domain register of the block; a core reset replaces the whole object."""

    def __init__(self, trace, num_cmul=NUM_CMUL):
        self.trace = trace
        self.slot_edges = slot_edges(num_cmul)

        # configuration and counters
        self.track_en = False
        self.track_index = 63
        self.cw_phase = 0
        self.step_size = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

        # front end
        self.tag_count = 0
        self.last_accept = None

        # factor store
        self.active = IDENTITY
        self.shadow = IDENTITY
        self.shadow_full = False
        self.shadow_software = False
        self.last_swap = None

        # history
        self.entries = [None] * HISTORY_DEPTH
        self.newest = 0
        self.recorded = 0
        self.guard = False
        self.load_tag = 0

        # tracker
        self.working = WorkingCopy()
        self.slot = None
        self.run = None
        self.run_input = None
        self.copy_count = 0
        self.codeword_copies = [0] * COPY_COUNT_MODULUS
        self.copy_pending = False
        self.pending_since = None
        self.pending_software = False

        # pipeline, keyed by the edge at which each item lands
        self.records = {}
        self.outputs = {}
        self.software_swaps = {}
        self.full_clears = set()

    # state queries

    def count(self, name, amount=1):
        self.counters[name] = min(0xFFFF, self.counters[name] + amount)

    def swap_lock(self, edge):
        return self.last_swap is not None and self.last_swap + 1 <= edge <= self.last_swap + LOCK_EDGES

    def copy_allowed(self, edge):
        return not self.swap_lock(edge)

    # An access is judged on the state after its own edge, so it shows the lock that a copy at
    # the next edge meets, from the swapping vector's edge on.
    def busy(self, edge):
        return (self.track_en or self.run is not None or self.slot is not None or self.copy_pending
                or self.swap_lock(edge + 1))

    def status(self, edge):
        bits = [
            self.busy(edge),
            self.run is not None,
            self.shadow_full,
            self.swap_lock(edge + 1),
            self.slot is not None,
            self.recorded < WARMUP_VECTORS,
            self.guard,
            self.copy_pending,
        ]
        return sum(int(bit) << position for position, bit in enumerate(bits))

    # verdict rules, on the state after the previous edge

    def judge(self, tag):
        cw_start = (tag - (tag - self.cw_phase) % CODEWORD) % TAG_MODULUS
        cw_last = (cw_start + CODEWORD - 1) % TAG_MODULUS
        candidate = (cw_start + self.track_index) % TAG_MODULUS
        newest = self.newest
        if (newest - cw_last) % TAG_MODULUS >= TAG_MODULUS // 2:
            return "early", candidate
        if (newest - candidate) % TAG_MODULUS >= CANDIDATE_AGE_LIMIT:
            return "late", candidate
        if self.guard and 1 <= (self.load_tag - cw_start) % TAG_MODULUS <= 2047:
            return "late", candidate
        if self.slot is not None:
            return "dropped", candidate
        return "accepted", candidate

    def verdict_outcome(self, tag, passed):
        if self.recorded < WARMUP_VECTORS:
            return "late", None
        if not passed:
            return "failed", None
        if not self.track_en:
            return "dropped", None
        return self.judge(tag)

    # one clk edge out of reset

    def step(self, edge, vector, verdict, accesses, emit):
        # decisions on the state before the edge
        allowed = self.copy_allowed(edge)
        outcome = candidate = None
        if verdict is not None:
            outcome, candidate = self.verdict_outcome(verdict.tag, verdict.passed)
        start = (self.track_en and self.run is None and not self.copy_pending
                 and self.slot is not None and self.slot.arrives < edge)
        if start:
            in_flight = (self.copy_count - self.codeword_copies[self.slot.codeword]) % COPY_COUNT_MODULUS

        # working to shadow copy
        if self.copy_pending and self.pending_since < edge and allowed:
            self.shadow = self.working.shadow()
            self.shadow_full = True
            self.shadow_software = self.pending_software
            self.copy_pending = False
            self.copy_count = (self.copy_count + 1) % COPY_COUNT_MODULUS
            self.trace.copies.append((edge, self.pending_software))
            if not self.pending_software:
                self.count("applied")

        # input vector
        if vector is not None:
            if self.last_accept is not None and edge - self.last_accept < self.slot_edges:
                self.count("overrun")
            else:
                self.accept_vector(edge, vector.data)

        # verdict
        if verdict is not None:
            self.trace.verdicts.append((edge, verdict.tag, verdict.passed, outcome))
            if outcome == "accepted":
                tag, y, d = self.entries[candidate % HISTORY_DEPTH]
                assert tag == candidate
                self.slot = Slot(edge, edge + CANDIDATE_DELAY, tag, y, d, self.codeword(candidate))
            else:
                self.count(outcome)

        # run start
        if start:
            self.run = Run(edge, edge + RUN_CYCLES, self.slot.tag)
            self.run_input = (self.slot.y, self.slot.d, limited_step(self.step_size, in_flight))
            self.slot = None
            self.trace.runs.append((edge, self.run.tag))

        # pipeline items landing at this edge
        self.land(edge, emit)

        # register accesses reaching the core
        for access in accesses:
            access.result = self.access(edge, access.event)

    def codeword(self, tag):
        return ((tag - self.cw_phase) % TAG_MODULUS // CODEWORD) % COPY_COUNT_MODULUS

    def accept_vector(self, edge, eq_data):
        tag = self.tag_count
        self.tag_count = (tag + 1) % TAG_MODULUS
        self.last_accept = edge
        boundary = (tag - self.cw_phase) % CODEWORD == 0
        swap = boundary and self.shadow_full
        if swap:
            self.active = self.shadow
            self.last_swap = edge
            self.full_clears.add(edge + 1)
            if self.shadow_software:
                self.software_swaps[edge + SOFTWARE_SWAP_DELAY] = tag
        if boundary:
            self.codeword_copies[self.codeword(tag)] = self.copy_count
        self.trace.vectors.append((edge, tag, boundary, swap))
        y, decisions, word = decide(eq_data, self.active)
        self.records[edge + RECORD_DELAY] = (tag, y, decisions)
        self.outputs[edge + OUTPUT_LOAD] = (edge, edge + LATENCY, tag, word)

    def land(self, edge, emit):
        if edge in self.full_clears:
            self.full_clears.discard(edge)
            self.shadow_full = False

        if edge in self.software_swaps:
            self.guard = True
            self.load_tag = self.software_swaps.pop(edge)
            if self.slot is not None:
                self.slot = None
                self.count("dropped")
                self.trace.discards.append((edge, "software swap"))

        if self.run is not None and self.run.end == edge:
            y, d, step = self.run_input
            self.working.update(y, d, step)
            self.run = None
            self.copy_pending = True
            self.pending_since = edge
            self.pending_software = False

        record = self.records.pop(edge, None)
        if record is not None:
            tag = record[0]
            self.entries[tag % HISTORY_DEPTH] = record
            self.newest = tag
            self.recorded = min(WARMUP_VECTORS, self.recorded + 1)
            if self.guard and tag == (self.load_tag + HISTORY_DEPTH - 1) % TAG_MODULUS:
                self.guard = False

        output = self.outputs.pop(edge, None)
        if output is not None:
            emit(output)

    # core registers

    def access(self, edge, event):
        address = event.address
        write = event.kind == cf.WRITE
        value = event.data
        if address == ADDR_CTRL:
            if write:
                enable = bool(value & 1)
                if not enable and self.slot is not None:
                    self.slot = None
                    self.count("dropped")
                    self.trace.discards.append((edge, "tracking disabled"))
                self.track_en = enable
                self.track_index = value >> 8 & 63
                self.cw_phase = value >> 16 & 63
                return False, 0
            return False, int(self.track_en) | self.track_index << 8 | self.cw_phase << 16
        if address == ADDR_STEP:
            if write:
                self.step_size = value & 0xFFFF
                return False, 0
            return False, self.step_size
        if address == ADDR_STATUS:
            return False, self.status(edge)
        if address in COUNTER_ADDRESSES:
            name = COUNTER_ADDRESSES[address]
            if write:
                self.counters[name] = 0
                return False, 0
            return False, self.counters[name]
        if address == ADDR_LOAD and not write:
            return False, 0

        # factor registers
        if not write:
            return False, self.working.read(address)
        if self.busy(edge):
            return True, 0
        if address == ADDR_LOAD:
            if value & 1:
                self.copy_pending = True
                self.pending_since = edge
                self.pending_software = True
            return False, 0
        self.working.write(address, value)
        return False, 0


# Register map decode

def core_address(address):
    if ADDR_CTRL <= address <= 0x038:
        return True
    if Q_BASE <= address < Q_BASE + 64:
        return True
    return R_BASE <= address < R_BASE + 4 * len(R_ENTRIES)


def bad_access(event):
    address = event.address
    if event.hsize != cf.HSIZE_WORD or address & 3:
        return True
    if not (address in (ADDR_ID, ADDR_HSTATUS) or core_address(address)):
        return True
    return event.kind == cf.WRITE and address in (ADDR_ID, ADDR_STATUS)


@dataclass
class Access:
    index: int
    event: cf.Event
    arrival: int
    result: tuple = None


@dataclass
class Response:
    error: bool
    data: int
    race: bool = False
    unchecked: bool = False
    arrival: int = None


@dataclass
class Result:
    outputs: list
    responses: list
    trace: Trace
    core: Core


class Mdet:
    """The block at its ports: runs a list of stim events and gives the outputs and answers."""

    def __init__(self, events, apply_racing_writes=True, num_cmul=NUM_CMUL):
        self.events = events
        self.apply_racing_writes = apply_racing_writes
        self.num_cmul = num_cmul

    def reset_windows(self):
        # A pulse of length 0 lies between two edges, so no edge samples it and it has no effect.
        return [(event.cycle, event.cycle + event.length) for event in self.events
                if event.kind == cf.CORE_RESET and event.length > 0]

    def fabric_resets(self):
        return [event.cycle for event in self.events if event.kind == cf.FABRIC_RESET]

    def classify(self, event, resets, fabric_resets):
        """How a core register access fares against the resets, by the cycle it starts at."""
        cycle = event.cycle
        for first, release in resets:
            if release - first >= RESET_MIN_EDGES and first + REFUSED_AFTER_E1 <= cycle < release:
                return "error"
            if first - RACE_BEFORE_RESET <= cycle < first + RESET_FLAG_SEEN:
                return "race before reset"
            if release <= cycle <= release + RESET_PIPELINE + RACE_AFTER_RESET:
                return "race after reset"
        for start in fabric_resets:
            if start - FABRIC_RESET_REACH <= cycle < start:
                return "race with fabric reset"
        return "normal"

    def hstatus(self, cycle, resets, clears):
        """HSTATUS as read at an event cycle, or None while a bit may be changing.

        `clears` holds the W1C writes and fabric resets ahead of the read in the file. The bench
        issues them first and AHB-Lite completes transfers in order, so the read sees them all,
        even a write at its own cycle whose data phase its address phase overlaps."""
        windows = [(first + FLAG_SEEN_AFTER_E1, release + RESET_PIPELINE + FLAG_CLEAR_AFTER_E2)
                   for first, release in [INITIAL_RESET] + resets]
        edges = [point for window in windows for point in window]
        last_clear = max((min(clear, cycle) for clear in clears), default=None)
        if any(abs(cycle - point) <= FLAG_UNCERTAIN for point in edges):
            return None
        if last_clear is not None and any(abs(last_clear - point) <= FLAG_UNCERTAIN for point in edges):
            return None
        ready = not any(seen <= cycle <= cleared for seen, cleared in windows)
        sticky = any(seen <= cycle and (last_clear is None or cleared > last_clear)
                     for seen, cleared in windows)
        return int(sticky) | int(ready) << 1

    def run(self):
        events = self.events
        end = max(event.cycle for event in events if event.kind == cf.END)
        resets = self.reset_windows()
        fabric_resets = self.fabric_resets()
        reset_edges = set()
        for first, release in resets:
            reset_edges.update(range(first + RESET_PIPELINE, release + RESET_PIPELINE))

        vectors = {}
        verdicts = {}
        arrivals = {}
        responses = [None] * len(events)
        clears = []

        for index, event in enumerate(events):
            if event.kind == cf.VECTOR:
                assert event.cycle not in vectors, f"two vectors at edge {event.cycle}"
                vectors[event.cycle] = event
            elif event.kind == cf.VERDICT:
                assert event.cycle not in verdicts, f"two verdicts at edge {event.cycle}"
                verdicts[event.cycle] = event
            elif event.kind in (cf.WRITE, cf.READ):
                responses[index] = self.plan_access(index, event, resets, fabric_resets, clears, arrivals)
            elif event.kind == cf.FABRIC_RESET:
                clears.append(event.cycle)

        trace = Trace()
        core = Core(trace, self.num_cmul)
        outputs = []
        for edge in range(0, end + 1):
            if edge in reset_edges:
                core = Core(trace, self.num_cmul)
                continue
            core.step(edge, vectors.get(edge), verdicts.get(edge), arrivals.get(edge, []), outputs.append)

        for accesses in arrivals.values():
            for access in accesses:
                response = responses[access.index]
                if access.result is None:
                    assert response.race, f"access of event {access.index} reaches the core in reset"
                    response.unchecked = True
                    continue
                error, data = access.result
                response.error = error
                response.data = data

        for output in outputs:
            assert output[1] <= end, f"output of the vector at edge {output[0]} falls after END"
        return Result(outputs, responses, trace, core)

    def plan_access(self, index, event, resets, fabric_resets, clears, arrivals):
        address = event.address
        if bad_access(event):
            return Response(True, 0)

        if address in (ADDR_ID, ADDR_HSTATUS):
            race = any(start - FABRIC_ACCESS_REACH <= event.cycle < start for start in fabric_resets)
            if address == ADDR_ID:
                return Response(False, 0 if event.kind == cf.WRITE else ID_VALUE, race=race)
            if event.kind == cf.WRITE:
                if event.data & 1:
                    clears.append(event.cycle + 3)
                return Response(False, 0, race=race)
            value = self.hstatus(event.cycle, resets, clears)
            if value is None:
                return Response(False, 0, race=race, unchecked=True)
            return Response(False, value, race=race)

        kind = self.classify(event, resets, fabric_resets)
        if kind == "error":
            return Response(True, 0)
        arrival = event.cycle + ACCESS_DELAY
        response = Response(False, 0, race=kind != "normal", arrival=arrival)
        if kind != "normal":
            # A read after a core reset can only be answered by the core out of reset, so its
            # data is checked. Other racing reads are not.
            response.unchecked = event.kind == cf.WRITE or kind != "race after reset"
            if event.kind == cf.WRITE and not self.apply_racing_writes:
                return response
        arrivals.setdefault(arrival, []).append(Access(index, event, arrival))
        return response


def run_events(events, apply_racing_writes=True, num_cmul=NUM_CMUL):
    return Mdet(events, apply_racing_writes, num_cmul).run()


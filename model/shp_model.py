# ----------------------------------------------------------------------
# shp_model.py   Reference model of the Turbot-SHP hit pairer
# ----------------------------------------------------------------------

import bisect
import os
from dataclasses import dataclass, field

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------

EPOCH_UNITS = 16384
TAG_AHEAD = 4
SORTER_CAPACITY = 1024
P_DELAY = 160
N_DELAY = 192
WINDOW_DEPTH = 8
DEFAULT_T = 8
DEFAULT_Q = 16
GROUP_CYCLES = 32
ID_VALUE = 0x53485001

SENSORS = 4
CORE, RING = 0, 5

# register addresses
PARAM = 0x000
STATUS = 0x001
SENSOR_COUNTERS = {
    0x004: "N_RETIRED",
    0x005: "PAIRS",
    0x006: "P_LATE",
    0x007: "RESERVED",
    0x008: "P_FULL",
    0x009: "N_LATE",
    0x00A: "RESERVED",
    0x00B: "N_FULL",
    0x00C: "WINDOW_OVERFLOW",
}
TOP_ID = 0x4000
TOP_CONTROL = 0x4001
TOP_STATUS = 0x4002
TOP_PAIRS_ISSUED = 0x4004
TOP_OBUF_FULL = 0x4005
TOP_CLOCK_LOSS = 0x4008

# event codes
STOP, START, READY_LOW, READY_HIGH, PIN_RESET, END, WINDOW_START, WINDOW_END = range(1, 9)

# check codes of a ring frame
CHECK_NONE, CHECK_OK, CHECK_DATA, CHECK_ERROR, CHECK_DROPS = range(5)

# Uncertainty of the timing that the model does not simulate, in ps. Each one is
# a generous bound, and a case that puts an outcome inside one of them is refused.
NS = 1000
US = 1000 * NS
EXECUTE_LATENCY = 1 * US        # ring frame end to the access done in a partition
CONTROL_LATENCY = 400 * NS      # ring frame end to a soft reset request on clk_fe
PIN_RELEASE_LATENCY = 600 * NS  # rst_n release to the data path out of reset, clock stopped
HOLD_CYCLES = 16                # core cycles of a reset request from its onset
PHASE_MARGIN = 1 * NS           # edges of two clocks closer than this may sample either way
RESTART_LATENCY = 640 * NS      # clock return to the data path out of reset (64 cycles)
LOSS_DETECT_MIN = 80 * NS       # last alive edge to the clock marked lost
LOSS_DETECT_MAX = 250 * NS
SHORTEST_LOST_STOP = 300 * NS
COMPARE_LAG = 1 * US            # pairer back-log on top of the ideal compare time
ISSUE_LAG = 2 * US              # compare to the record leaving the partition link
PULSE_LATENCY = (20 * NS, 60 * NS)
STROBE_MARGIN = 2               # fe lines kept clear of clusters around a first strobe

# Rates the design can carry. A case that asks for more than these without a stall,
# or whose sorters could come near their capacity, is refused.
PAIR_LATENCY = 8                # core cycles from the pairer to the head of the merge
WATERMARK_UNITS = 16            # a partition's bound trails its n read position by this much
OUTPUT_STORAGE = 24             # pair FIFO and link buffer, in records
BACKLOG_MARGIN = 4
CAPACITY_MARGIN = 64            # clusters kept free in a sorter where no stall is planned
GROUP_EXTRA = 3                 # cycles per group of an n cluster taken in passes
RESTART_CYCLES = 12             # the two restarts of the p stream around such a cluster

# Records that one sensor's pairer can still pass on while up_ready is low: the output
# buffer and its skid, the merge and link registers, the link, the pair FIFO and the
# pairer's own stages, with room to spare.
STALL_CONSUMPTION = 1200

# The ring's epoch limit: the sort stages, the age at which a held cluster is dropped,
# the n clusters that the pairer can hold beyond the last one compared, the output
# buffer, and the core cycles after up_ready returns, beyond one per pair left, in which
# the pairer takes the held clusters.
P_SORT_DEPTH = 56
N_SORT_DEPTH = 68
DROP_AGE = 1536
N_IN_FLIGHT = 24
OUTPUT_BUFFER = 1024
LIFT_CYCLES = 200

# The age limit of a held cluster, in units behind the n read position, and the slack of
# the hardware around it: the drops of a backlog take up to DROP_CYCLES fe cycles each,
# a sort stage decision may move by STAGE_SLACK units, and after up_ready returns the
# pairer takes n clusters again within RESUME_LATENCY, at worst at half its rate. A sort
# stage that comes within STAGE_ROOM of full behind a cluster the ring cannot take, and
# a stall that comes within AGE_MARGIN of the limit under the epoch limit's rule, are
# refused there.
N_AGE_LIMIT = 24576
P_AGE_LIMIT = 24640
AGE_MARGIN = 512
DROP_CYCLES = 2
STAGE_SLACK = 4
STAGE_ROOM = 4
RESUME_LATENCY = 1 * US
RESUME_SLOWDOWN = 2

# The p sorter's look-ahead past clusters that no later n cluster can match: it reads the
# SKIP_COUNT-th cluster waiting in the ring, which takes SKIP_CYCLES fe cycles, and passes
# over all of them when that one lies below the skip bound too. The bound is the waiting n
# cluster's time less SKIP_BELOW, and the pairer admits up to ADMIT_AHEAD units beyond T.
SKIP_COUNT = 32
SKIP_CYCLES = 3
SKIP_BELOW = 15
ADMIT_AHEAD = 4


class AmbiguityError(Exception):
    pass


class StallAmbiguity(AmbiguityError):
    """Clusters of a long stall whose pairs depend on timing; clusters holds their
    (sensor, side, arrival time in ps)"""

    def __init__(self, message, clusters):
        super().__init__(message)
        self.clusters = clusters


# ----------------------------------------------------------------------
# Words and records
# ----------------------------------------------------------------------

def cluster_word(time, centroid, charge):
    return ((time & 0x3FFF) << 18) | ((centroid & 0x7FF) << 7) | (charge & 0x7F)


def word_fields(word):
    return (word >> 18) & 0x3FFF, (word >> 7) & 0x7FF, word & 0x7F


def local_time(cycles):
    return 16 * cycles // 5


def cycles_to_reach(units):
    return -(-5 * units // 16)


def extend_time(local, time):
    """the extended time with these 14 bits in local - 16,379 .. local + 4"""
    return local + TAG_AHEAD - ((local % EPOCH_UNITS + TAG_AHEAD - time) % EPOCH_UNITS)


def pair_bits(n_time, dt, p_centroid, n_centroid, p_charge, n_charge):
    return (((n_time & 0x3FFF) << 41) | ((dt & 0x1F) << 36) | ((p_centroid & 0x7FF) << 25)
            | ((n_centroid & 0x7FF) << 14) | ((p_charge & 0x7F) << 7) | (n_charge & 0x7F))


def output_record(sensor, epoch, bits):
    return ((sensor & 3) << 62) | ((epoch & 0x7F) << 55) | (bits & ((1 << 55) - 1))


def param_value(t, q):
    return (t & 0xF) | ((q & 0x7F) << 8)


def overlap_entry(first, last, enable=True):
    return (first & 0x7FF) | ((last & 0x7FF) << 11) | (int(enable) << 22)


# ----------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------

@dataclass
class Clock:
    period: int
    phase: int

    def edge(self, k):
        return self.phase + k * self.period

    def first_edge_from(self, time):
        if time <= self.phase:
            return 0
        return -(-(time - self.phase) // self.period)


@dataclass
class Line:
    strobe: bool = False
    p_word: int = None
    n_word: int = None
    n_idle: int = 0


@dataclass
class Frame:
    start: int
    write: bool
    address: int
    data: int = 0
    check: int = CHECK_NONE
    low: int = 0
    high: int = 0


@dataclass
class Case:
    name: str
    clocks: list
    lines: list
    frames: list
    events: list
    window_depth: int = WINDOW_DEPTH


# ----------------------------------------------------------------------
# Sorter acceptance
# ----------------------------------------------------------------------

@dataclass
class Cluster:
    ext: int
    centroid: int
    charge: int
    order: int
    time: int
    local: int = 0
    certain: bool = True


def read_position(peak, delay):
    """R from the largest local time reached since the first strobe"""
    return max(0, peak - delay)


def sort_side(arrivals, delay, counters, side, late=None):
    """arrivals: (local ext time, largest local time so far, word, event time) in order

    A cluster is late when its extended time lies below R at its sampling edge. Every
    other cluster is kept here; the sorter's capacity is judged after the pairer has
    been scheduled (Model.check_sorter_capacity).
    """
    accepted = []
    for order, (local, peak, word, when) in enumerate(arrivals):
        time, centroid, charge = word_fields(word)
        ext = extend_time(local, time)
        if ext < read_position(peak, delay):
            counters.append((side + "_LATE", when))
            if late is not None:
                late.append((ext, when))
            continue
        accepted.append(Cluster(ext, centroid, charge, order, when, local))
    accepted.sort(key=lambda cluster: (cluster.ext, cluster.order))
    return accepted


# ----------------------------------------------------------------------
# Pairer
# ----------------------------------------------------------------------

@dataclass
class Pair:
    n: Cluster
    p: Cluster
    compare: int
    order: int = 0
    begin: int = 0


def run_pairer(p_stream, n_stream, settings, depth, mode="lazy"):
    """settings(n, compare) gives (T, Q, overlap entry) for an n cluster at its compare.

    Every match is a pair, so the window is modelled without a depth. An n cluster is
    taken in passes when more than depth valid entries lie within T of it, whatever
    their charge or strip. The hardware finds it either by that count or when an
    admission would push a valid, unexpired entry out of its depth + 4 compared
    positions; since it runs at most 4 entries ahead of the waiting n cluster, such a
    push also means more than depth entries within T, so the two agree.

    mode "lazy" expires and admits only at n clusters. "eager_previous" and
    "eager_next" also place a watermark at every time unit between n clusters,
    with the T of the n before or after. Watermark timing is not defined by the
    data, so a case must give the same result in all three modes.

    Returns the pairs, the (n, compare) of every n taken in passes, and the
    (n, compare, crowd) of every n retired.
    """
    window = []
    pairs = []
    overflow = []
    retired = []
    next_p = 0
    last_n = None
    previous_t = None
    for n, compare in n_stream:
        t, q, entry = settings(n, compare)
        if mode != "lazy" and last_n is not None:
            watermark_t = t if mode == "eager_next" or previous_t is None else previous_t
            for watermark in range(last_n + 1, n.ext + 1):
                for item in window:
                    if item[1] and item[0].ext + watermark_t < watermark:
                        item[1] = False
                while next_p < len(p_stream) and p_stream[next_p].ext <= watermark + watermark_t:
                    window.append([p_stream[next_p], True])
                    next_p += 1

        # admission
        while next_p < len(p_stream) and p_stream[next_p].ext <= n.ext + t:
            window.append([p_stream[next_p], True])
            next_p += 1

        # expiry, and entries that no T can bring back
        for item in window:
            if item[1] and item[0].ext + t < n.ext:
                item[1] = False
        while window and window[0][0].ext + 15 < n.ext:
            window.pop(0)

        # crowding
        in_range = [item for item in window if abs(item[0].ext - n.ext) <= t]
        crowd = sum(1 for item in in_range if item[1])
        if crowd > depth:
            if any(not item[1] for item in in_range):
                raise AmbiguityError(f"n at {n.ext} taken in passes with an entry expired "
                                     "under a smaller T in range")
            overflow.append((n, compare))

        # compare, oldest entry first
        first, last, enable = entry
        for p, valid in window:
            if not valid:
                continue
            if abs(p.ext - n.ext) > t or abs(p.charge - n.charge) > q:
                continue
            if not enable or not (first <= p.centroid <= last):
                continue
            pairs.append(Pair(n, p, compare))
        retired.append((n, compare, crowd))
        last_n = n.ext
        previous_t = t
    return pairs, overflow, retired


def compare_cycles(count, crowd, depth):
    """fe cycles that an n cluster holds the compare, and the cycle of its first pair"""
    if crowd > depth:
        groups = -(-crowd // depth)
        return max(count, groups * (depth + GROUP_EXTRA) + RESTART_CYCLES), RESTART_CYCLES // 2
    return max(1, count), 0


# ----------------------------------------------------------------------
# Release after a pin reset
# ----------------------------------------------------------------------

def pin_release_edges(core, clock, high):
    """the earliest and the latest fe edge that first samples after rst_n rises at high

    The core domain leaves reset at its second edge, and the request falls HOLD_CYCLES - 1
    edges later. sensor_rst_n and the partition's register add an edge each, shp_sync
    releases the fe side at the second fe edge after that, and the next fe edge is the
    first that samples. Two edges closer than PHASE_MARGIN may fall either way.
    """
    first = core.first_edge_from(high)
    releases = {first + 1}
    if core.edge(first) - high < PHASE_MARGIN:
        releases.add(first + 2)
    edges = set()
    for release in releases:
        registered = core.edge(release + HOLD_CYCLES + 1)
        k = clock.first_edge_from(registered + 1)
        edges.add(k + 2)
        if clock.edge(k) - registered < PHASE_MARGIN:
            edges.add(k + 3)
        if registered - clock.edge(k - 1) < PHASE_MARGIN:
            edges.add(k + 1)
    return min(edges), max(edges)


# ----------------------------------------------------------------------
# Timeline of one run
# ----------------------------------------------------------------------

@dataclass
class Span:
    kind: str
    assert_low: int
    assert_high: int
    emit_end: int
    release_low: int
    release_high: int


@dataclass
class Session:
    sensor: int
    pin_period: int
    strobes: list
    end: object
    lines: list = field(default_factory=list)
    pairs: list = field(default_factory=list)
    events: list = field(default_factory=list)
    first_group: int = 0
    p_stream: list = field(default_factory=list)
    n_stream: list = field(default_factory=list)
    schedule: list = field(default_factory=list)
    emitted: list = field(default_factory=list)
    begins: list = field(default_factory=list)
    n_exts: list = field(default_factory=list)
    late: dict = field(default_factory=dict)
    age_limited: bool = False


@dataclass
class CounterEvent:
    name: str
    low: int
    high: int
    certain: bool


@dataclass
class Result:
    records: list            # (class, 64-bit record)
    counters: dict           # address -> (low, high) at the end of the run
    frames: list             # frames with their checks filled in
    sessions: list
    pairs_by_sensor: list
    margins: dict = None


class Model:
    def __init__(self, case):
        self.case = case
        self.clocks = case.clocks
        self.end_time = None
        self.pin_resets = []
        self.stops = [[] for _ in range(SENSORS)]
        self.ready_low = []
        ready_since = None
        for time_ns, code, argument in case.events:
            time = time_ns * NS
            if code == PIN_RESET:
                self.pin_resets.append((time, time + argument * NS))
            elif code == STOP:
                self.stops[argument].append([time, None])
            elif code == START:
                self.stops[argument][-1][1] = time
            elif code == READY_LOW:
                ready_since = time
            elif code == READY_HIGH:
                self.ready_low.append((ready_since, time))
                ready_since = None
            elif code == END:
                self.end_time = time
        if not self.pin_resets or self.pin_resets[0][0] != 0:
            raise AmbiguityError("the first event must be the reset at time zero")
        if self.end_time is None:
            raise AmbiguityError("no end event")
        if ready_since is not None:
            self.ready_low.append((ready_since, self.end_time))

    # ------------------------------------------------------------------
    # Clocks and resets
    # ------------------------------------------------------------------

    def ring_edge(self, k):
        return self.clocks[RING].edge(k)

    def fe_running(self, sensor, time):
        for stop, start in self.stops[sensor]:
            if stop <= time and (start is None or time < self.restart_edge(sensor, start)):
                return False
        return True

    def restart_edge(self, sensor, start):
        clock = self.clocks[1 + sensor]
        return clock.edge(clock.first_edge_from(start))

    def pin_period(self, time):
        index = 0
        for number, (low, high) in enumerate(self.pin_resets):
            if time >= low:
                index = number
        return index

    def frame_times(self, frame):
        return self.ring_edge(frame.start), self.ring_edge(frame.start + 48)

    def frame_accepted(self, frame):
        first, end = self.frame_times(frame)
        for low, high in self.pin_resets:
            ring_release = self.ring_edge(self.clocks[RING].first_edge_from(high) + 2)
            if end >= low and first < ring_release:
                return False
        return True

    def executed_frames(self):
        executed = []
        for frame in self.case.frames:
            if not self.frame_accepted(frame):
                continue
            end = self.ring_edge(frame.start + 48)
            executed.append((end, frame))
        return executed

    def lost_intervals(self, sensor):
        intervals = []
        for stop, start in self.stops[sensor]:
            clock = self.clocks[1 + sensor]
            last_edge = clock.edge(clock.first_edge_from(stop) - 1)
            restart = self.restart_edge(sensor, start) if start is not None else None
            if restart is not None and restart - last_edge < SHORTEST_LOST_STOP:
                raise AmbiguityError(f"fe{sensor} stop shorter than the loss detection")
            lost_low = last_edge + LOSS_DETECT_MIN
            lost_high = last_edge + LOSS_DETECT_MAX
            back_low = restart if restart is not None else None
            back_high = restart + RESTART_LATENCY if restart is not None else None
            intervals.append((last_edge, lost_low, lost_high, back_low, back_high))
        return intervals

    def control_writes(self):
        writes = []
        for end, frame in self.executed_frames():
            if frame.write and frame.address == TOP_CONTROL:
                writes.append((end, frame.data & 0xF))
        return writes

    def pin_release(self, sensor, low, high):
        """the earliest and the latest time of the first sampling edge after a pin reset

        A sensor whose clock stops near the reset may be seen late by its watchdog, so it
        keeps the wide margin.
        """
        clock = self.clocks[1 + sensor]
        for stop, start in self.stops[sensor]:
            restart = self.restart_edge(sensor, start) if start is not None else None
            if stop < high + PIN_RELEASE_LATENCY and \
                    (restart is None or restart > low - LOSS_DETECT_MAX):
                return high + 15 * NS, high + PIN_RELEASE_LATENCY
        earliest, latest = pin_release_edges(self.clocks[CORE], clock, high)
        return clock.edge(earliest), clock.edge(latest) - 1

    def spans(self, sensor):
        spans = []
        for low, high in self.pin_resets:
            release_low, release_high = self.pin_release(sensor, low, high)
            spans.append(Span("pin", low, low, low, release_low, release_high))
        for last_edge, lost_low, lost_high, back_low, back_high in self.lost_intervals(sensor):
            release_low = back_low if back_low is not None else self.end_time * 2
            release_high = back_high if back_high is not None else self.end_time * 2
            spans.append(Span("loss", lost_low, lost_high, last_edge, release_low, release_high))
        active = False
        asserted = None
        for end, value in self.control_writes():
            period_start = self.pin_resets[self.pin_period(end)][0]
            if asserted is not None and asserted < period_start:
                pin_high = self.pin_resets[self.pin_period(end)][1]
                release_low, release_high = self.pin_release(sensor, period_start, pin_high)
                spans.append(Span("soft", asserted, asserted + CONTROL_LATENCY,
                                  asserted + CONTROL_LATENCY, release_low, release_high))
                active = False
                asserted = None
            bit = bool(value >> sensor & 1)
            if bit and not active:
                active = True
                asserted = end
            elif not bit and active:
                spans.append(Span("soft", asserted, asserted + CONTROL_LATENCY,
                                  asserted + CONTROL_LATENCY, end, end + CONTROL_LATENCY))
                active = False
                asserted = None
        if active:
            next_pins = [(low, high) for low, high in self.pin_resets if low > asserted]
            if next_pins:
                release_low, release_high = self.pin_release(sensor, *next_pins[0])
            else:
                release_low = release_high = self.end_time * 2
            spans.append(Span("soft", asserted, asserted + CONTROL_LATENCY,
                              asserted + CONTROL_LATENCY, release_low, release_high))
        spans.sort(key=lambda span: span.assert_low)
        return spans

    # ------------------------------------------------------------------
    # Configuration seen by the partitions
    # ------------------------------------------------------------------

    def build_configuration(self):
        self.param_changes = [[] for _ in range(SENSORS)]
        self.table_changes = [{} for _ in range(SENSORS)]
        for low, _ in self.pin_resets:
            for sensor in range(SENSORS):
                self.param_changes[sensor].append((low, low, DEFAULT_T, DEFAULT_Q))
        for end, frame in self.executed_frames():
            if not frame.write or frame.address & 0x4000:
                continue
            sensor = frame.address >> 12 & 3
            if self.sensor_lost_at(sensor, end, end + EXECUTE_LATENCY) is not False:
                continue
            register = frame.address & 0x7FF
            if register & 0x400:
                strip = register & 0x3FF
                entry = (frame.data & 0x7FF, frame.data >> 11 & 0x7FF, bool(frame.data >> 22 & 1))
                self.table_changes[sensor].setdefault(strip, []).append(
                    (end, end + EXECUTE_LATENCY, entry))
            elif register == PARAM:
                self.param_changes[sensor].append(
                    (end, end + EXECUTE_LATENCY, frame.data & 0xF, frame.data >> 8 & 0x7F))
        for sensor in range(SENSORS):
            self.param_changes[sensor].sort()

    def sensor_lost_at(self, sensor, low, high):
        """True, False, or None when the answer depends on clock phase"""
        for _, lost_low, lost_high, back_low, back_high in self.lost_intervals(sensor):
            back_low = back_low if back_low is not None else self.end_time * 2
            back_high = back_high if back_high is not None else self.end_time * 2
            if lost_high <= low and high < back_low:
                return True
            if high >= lost_low and low <= back_high:
                return None
        return False

    def settings(self, sensor):
        def lookup(n, compare, until=None):
            low, high = compare, (compare if until is None else until) + COMPARE_LAG
            t = q = None
            for change_low, change_high, change_t, change_q in self.param_changes[sensor]:
                if change_high < low:
                    t, q = change_t, change_q
                elif change_low <= high and (change_t, change_q) != (t, q):
                    raise AmbiguityError(
                        f"sensor {sensor}: PARAM changes while n at {n.ext} is compared")
            strip = n.centroid >> 1
            entry = None
            for change_low, change_high, value in self.table_changes[sensor].get(strip, []):
                if change_high < low:
                    entry = value
                elif change_low <= high and value != entry:
                    raise AmbiguityError(
                        f"sensor {sensor}: overlap entry {strip} changes while n at {n.ext} "
                        "is compared")
            if entry is None:
                raise AmbiguityError(f"sensor {sensor}: overlap entry {strip} read before written")
            return t, q, entry
        return lookup

    # ------------------------------------------------------------------
    # Sensor data path
    # ------------------------------------------------------------------

    def sessions(self, sensor):
        clock = self.clocks[1 + sensor]
        lines = self.case.lines[sensor]
        spans = self.spans(sensor)
        sessions = []
        current = None
        for k in sorted(lines):
            line = lines[k]
            time = clock.edge(k)
            if not self.fe_running(sensor, time):
                continue
            if current is not None and current.end is not None and time > current.end.assert_high:
                current = None
            if not line.strobe:
                if current is not None:
                    current.lines.append((k, time, line))
                continue
            state = "out"
            blocking = None
            for span in spans:
                if span.assert_high < time < span.release_low:
                    state = "reset"
                elif span.assert_low <= time <= span.assert_high or \
                        span.release_low <= time <= span.release_high:
                    state = "unknown"
                    blocking = span
            if state == "unknown":
                raise AmbiguityError(
                    f"sensor {sensor}: strobe at line {k} inside the {blocking.kind} reset edge")
            if state == "reset":
                continue
            if current is None:
                later = [span for span in spans if span.assert_low > time]
                current = Session(sensor, self.pin_period(time), [k], later[0] if later else None,
                                  [(k, time, line)])
                sessions.append(current)
                for near in range(k - STROBE_MARGIN, k + STROBE_MARGIN + 1):
                    other = lines.get(near)
                    if near != k and other and (other.p_word is not None or
                                                other.n_word is not None):
                        raise AmbiguityError(
                            f"sensor {sensor}: cluster at line {near} next to a first strobe")
            else:
                current.strobes.append(k)
                current.lines.append((k, time, line))
        return sessions

    def local_ext(self, session, k):
        index = bisect.bisect_right(session.strobes, k) - 1
        cycles = k - session.strobes[index]
        if cycles >= 5120 + 16:
            raise AmbiguityError(f"sensor {session.sensor}: no strobe for {cycles} cycles")
        return index * EPOCH_UNITS + local_time(cycles)

    def edge_for_local(self, session, target):
        epoch = max(0, target // EPOCH_UNITS)
        epoch = min(epoch, len(session.strobes) - 1)
        k = session.strobes[epoch] + cycles_to_reach(target - epoch * EPOCH_UNITS)
        if epoch + 1 < len(session.strobes) and k > session.strobes[epoch + 1]:
            k = session.strobes[epoch + 1]
        return self.clocks[1 + session.sensor].edge(k)

    def peak_ext(self, session, k):
        """the largest local time reached at or before line k, which a strobe never lowers"""
        index = bisect.bisect_right(session.strobes, k) - 1
        peak = self.local_ext(session, k)
        for earlier in range(index):
            peak = max(peak, self.local_ext(session, session.strobes[earlier + 1] - 1))
        return peak

    def run_session(self, session):
        p_arrivals = []
        n_arrivals = []
        events = []
        emit_end = session.end.emit_end if session.end else None
        for k, time, line in session.lines:
            if emit_end is not None and time > emit_end:
                break
            local = self.local_ext(session, k)
            peak = self.peak_ext(session, k)
            if line.p_word is not None:
                p_arrivals.append((local, peak, line.p_word, time))
            if line.n_word is not None:
                n_arrivals.append((local, peak, line.n_word, time))
        drops = []
        session.late = {"p": [], "n": []}
        p_stream = sort_side(p_arrivals, P_DELAY, drops, "P", session.late["p"])
        n_sorted = sort_side(n_arrivals, N_DELAY, drops, "N", session.late["n"])
        n_stream = [(n, self.edge_for_local(session, n.ext + N_DELAY)) for n in n_sorted]
        if emit_end is not None:
            n_stream = [(n, compare) for n, compare in n_stream if compare <= emit_end]
        settings = self.settings(session.sensor)
        if self.ready_low:
            p_stream, n_stream = self.epoch_limit(session, p_stream, n_stream, settings, events)
        outcomes = {}
        for mode in ("lazy", "eager_previous", "eager_next"):
            outcomes[mode] = run_pairer(p_stream, n_stream, settings, self.case.window_depth,
                                        mode)
        lazy_pairs, lazy_overflow, lazy_retired = outcomes["lazy"]
        for mode, (pairs, overflow, retired) in outcomes.items():
            if [(pair.n.order, pair.p.order) for pair in pairs] != \
                    [(pair.n.order, pair.p.order) for pair in lazy_pairs] or \
                    [n.order for n, _ in overflow] != [n.order for n, _ in lazy_overflow]:
                raise AmbiguityError(
                    f"sensor {session.sensor}: result depends on watermark timing ({mode})")
        for order, pair in enumerate(lazy_pairs):
            pair.order = order
        session.pairs = lazy_pairs
        session.p_stream = p_stream
        session.n_stream = n_stream
        session.crowds = {n.order: crowd for n, _, crowd in lazy_retired}
        self.schedule_pairer(session)
        full = self.check_sorter_capacity(session, p_arrivals, n_arrivals)
        begins = {n.order: begin for n, _, begin, _ in session.schedule}
        for pair in lazy_pairs:
            pair.begin = begins[pair.n.order]

        # counter events
        for name, when in drops:
            events.append((name, when, when + 100 * NS, False))
        for name, when, certain in full:
            events.append((name, when, when + 100 * NS, not certain))
        for n, compare in n_stream:
            events.append(("N_RETIRED", compare, begins[n.order] + COMPARE_LAG, not n.certain))
        p_exts = [p.ext for p in p_stream]
        limits = {n.order: t for n, _, _, t in session.schedule}
        for n, compare in lazy_overflow:
            t = limits[n.order]
            near = p_stream[bisect.bisect_left(p_exts, n.ext - t):
                            bisect.bisect_right(p_exts, n.ext + t)]
            fragile = not n.certain or not all(p.certain for p in near)
            events.append(("WINDOW_OVERFLOW", compare, begins[n.order] + COMPARE_LAG, fragile))
        for pair in lazy_pairs:
            fragile = not (pair.n.certain and pair.p.certain)
            events.append(("PAIRS", pair.compare, pair.begin + ISSUE_LAG, fragile))
        session.events = []
        for name, low, high, fragile in events:
            event = self.classify_event(session, name, low, high)
            if event is not None:
                event.certain = event.certain and not fragile
                session.events.append(event)

    def epoch_limit(self, session, p_stream, n_stream, settings, events):
        """Clusters that a sorter cannot release while the output is held.

        A ring holds clusters of less than one epoch. While up_ready is low the pairer
        stops once it has passed on at most STALL_CONSUMPTION records, and its rings keep
        what it has not taken. A cluster at least one epoch after the oldest of them waits
        in the sort stage, which refuses it as full when it holds SORT_DEPTH clusters, and
        drops it as full once R has passed it by DROP_AGE units. The oldest cluster held
        is bounded below by the first n cluster compared after up_ready falls, and above
        by the n cluster whose pairs reach STALL_CONSUMPTION, for the n ring plus the n
        clusters in flight to the pairer.

        The output buffer takes the first OUTPUT_BUFFER pairs of the stall, and after
        up_ready returns the pairs leave one per core cycle, so the held clusters have
        all been compared once the rest have left. A waiting cluster dropped before
        up_ready returns is lost, one that waits past that bound is released and pairs.
        A cluster between the two bounds on the oldest, one that could be dropped or
        released, and another sensor's traffic near the stall are refused as a case. A
        stall in which a held n cluster could come near the age limit before that bound
        is left to age_limit, which follows that stall alone, so another stall of the run
        may neither hold nor receive clusters of the same session.
        """
        if not n_stream:
            return p_stream, n_stream
        pairs, _, _ = run_pairer(p_stream, n_stream, settings, self.case.window_depth)
        counts = {}
        for pair in pairs:
            counts[pair.n.order] = counts.get(pair.n.order, 0) + 1
        core = self.clocks[CORE].period
        blocked = {"p": set(), "n": set()}
        for low, high in self.ready_low:
            first = next((index for index, (_, compare) in enumerate(n_stream)
                          if compare >= low - COMPARE_LAG), None)
            if first is None:
                continue
            lower = n_stream[first][0].ext - 15 + EPOCH_UNITS
            upper = {}
            taken = 0
            for index in range(first, len(n_stream)):
                taken += counts.get(n_stream[index][0].order, 0)
                if taken > STALL_CONSUMPTION:
                    for side, ahead in (("p", 1), ("n", N_IN_FLIGHT)):
                        if index + ahead < len(n_stream):
                            upper[side] = n_stream[index + ahead][0].ext + 15 + EPOCH_UNITS
                    break
            lift = self.stall_lift(n_stream, counts, first, high)
            if self.read_position_at(session, lift + COMPARE_LAG, N_DELAY) - \
                    n_stream[first][0].ext > N_AGE_LIMIT - AGE_MARGIN:
                for other_low, other_high in self.ready_low:
                    if (other_low, other_high) != (low, high) and self.stall_touches(
                            p_stream, n_stream, counts, other_low, other_high):
                        raise AmbiguityError(f"sensor {session.sensor}: a stall past the age "
                                             "limit among other stalls of its traffic")
                return self.age_limit(session, p_stream, n_stream, settings, events, low, high)
            reaching = [(side, cluster) for side, stream in (("p", p_stream),
                                                             ("n", [n for n, _ in n_stream]))
                        for cluster in stream
                        if low <= cluster.time <= lift and cluster.ext >= lower]
            if not reaching:
                continue
            for sensor in range(SENSORS):
                if sensor != session.sensor and any(
                        low - COMPARE_LAG <= self.clocks[1 + sensor].edge(k) <= lift and
                        (line.p_word is not None or line.n_word is not None)
                        for k, line in self.case.lines[sensor].items()):
                    raise AmbiguityError(f"sensor {sensor} sends while sensor "
                                         f"{session.sensor} meets the ring's epoch limit")
            for side, prefix, depth, delay, stream in (
                    ("p", "P", P_SORT_DEPTH, P_DELAY, p_stream),
                    ("n", "N", N_SORT_DEPTH, N_DELAY, [n for n, _ in n_stream])):
                held = []
                for cluster in sorted(stream, key=lambda item: item.order):
                    if cluster.time < low or cluster.ext < lower or cluster.time > lift:
                        continue
                    held = [item for item in held if item > cluster.time]
                    drop = self.edge_for_local(session, cluster.ext + DROP_AGE + 1 + delay)
                    if drop > lift + COMPARE_LAG and len(held) < depth:
                        held.append(lift)
                        continue
                    if cluster.time > high or side not in upper or cluster.ext < upper[side]:
                        raise AmbiguityError(
                            f"sensor {session.sensor}: {side} cluster at {cluster.ext} may "
                            "meet the ring's epoch limit")
                    if len(held) >= depth:
                        blocked[side].add(cluster.order)
                        events.append((prefix + "_FULL", cluster.time, cluster.time + 100 * NS,
                                       False))
                        continue
                    if drop + COMPARE_LAG < high:
                        blocked[side].add(cluster.order)
                        held.append(drop)
                        events.append((prefix + "_FULL", drop - 100 * NS, drop + 100 * NS,
                                       False))
                    elif drop > lift + COMPARE_LAG:
                        held.append(lift)
                    else:
                        raise AmbiguityError(
                            f"sensor {session.sensor}: {side} cluster at {cluster.ext} may be "
                            "dropped or released after the stall")
        if blocked["p"] or blocked["n"]:
            p_stream = [p for p in p_stream if p.order not in blocked["p"]]
            n_stream = [(n, compare) for n, compare in n_stream if n.order not in blocked["n"]]
        return p_stream, n_stream

    def stall_lift(self, n_stream, counts, first, high):
        """the time by which the pairer has taken again what a stall held back, from the
        n cluster first on"""
        stalled = sum(counts.get(n.order, 0) for n, compare in n_stream[first:]
                      if compare <= high)
        return high + (max(0, stalled - OUTPUT_BUFFER) + LIFT_CYCLES) * self.clocks[CORE].period

    def stall_touches(self, p_stream, n_stream, counts, low, high):
        """a cluster of the session arrives during a stall, or an n cluster of it is compared
        between the start of the stall and the pairer's return from it"""
        first = next((index for index, (_, compare) in enumerate(n_stream)
                      if compare >= low - COMPARE_LAG), None)
        if first is not None and \
                n_stream[first][1] <= self.stall_lift(n_stream, counts, first, high):
            return True
        return any(low - COMPARE_LAG <= cluster.time <= high
                   for cluster in p_stream + [n for n, _ in n_stream])

    def read_position_at(self, session, time, delay):
        """R at the first edge from time on, with the local time running on after the
        last strobe"""
        k = self.clocks[1 + session.sensor].first_edge_from(time)
        strobes = session.strobes
        index = bisect.bisect_right(strobes, k) - 1
        peak = index * EPOCH_UNITS + local_time(k - strobes[index])
        for earlier in range(index):
            before = strobes[earlier + 1] - 1 - strobes[earlier]
            peak = max(peak, earlier * EPOCH_UNITS + local_time(before))
        return read_position(peak, delay)

    def age_limit(self, session, p_stream, n_stream, settings, events, low, high):
        """Clusters that a stall past the age limit drops, and when the others are compared.

        The pairer stops once the output path is full, which needs between OUTPUT_BUFFER
        records beyond those taken before up_ready fell and STALL_CONSUMPTION beyond those
        passed on by then. The sorters and the pairer are then followed edge by edge
        (follow_stall) at both ends of every uncertainty: where the pairer stops and how
        many n clusters are in flight to it, how fast a backlog at the age limit is
        dropped and where a sort stage decides, and when and how fast the pairer takes n
        clusters again after up_ready returns. A cluster whose fate differs between these
        runs is uncertain, and is counted as a drop that may or may not happen. Such a
        cluster with a pair that may be issued is refused with StallAmbiguity, unless it
        belongs to the n clusters where the pairer stops or to their partners, whose pairs
        may be missing.
        """
        depth = self.case.window_depth
        period = self.clocks[1 + session.sensor].period
        pairs, _, retired = run_pairer(p_stream, n_stream, settings, depth)
        counts = {}
        partners = {}
        for pair in pairs:
            counts[pair.n.order] = counts.get(pair.n.order, 0) + 1
            partners.setdefault(("n", pair.n.order), []).append(("p", pair.p.order))
            partners.setdefault(("p", pair.p.order), []).append(("n", pair.n.order))
        crowds = {n.order: crowd for n, _, crowd in retired}
        limits = {settings(n, compare)[0] for n, compare in n_stream}
        if len(limits) != 1:
            raise AmbiguityError(f"sensor {session.sensor}: T changes in a run with a stall "
                                 "past the age limit")
        t = limits.pop()

        # compares without the stall
        times = []
        free = None
        for n, ideal in n_stream:
            begin = ideal if free is None else max(ideal, free)
            cycles, _ = compare_cycles(counts.get(n.order, 0), crowds.get(n.order, 0), depth)
            free = begin + cycles * period
            times.append((begin, free))

        # where the pairer stops
        taken = sum(counts.get(n.order, 0) for (n, _), (_, finish) in zip(n_stream, times)
                    if finish + ISSUE_LAG < low)
        passed = sum(counts.get(n.order, 0) for (n, _), (begin, _) in zip(n_stream, times)
                     if begin <= low)
        least, most = taken + OUTPUT_BUFFER, passed + STALL_CONSUMPTION
        stop_low = stop_high = len(n_stream)
        total = 0
        for index, (n, _) in enumerate(n_stream):
            count = counts.get(n.order, 0)
            if stop_low == len(n_stream) and total >= least:
                stop_low = index
            if total >= most and count:
                stop_high = index
                break
            total += count
        if stop_low < len(n_stream) and times[stop_low][0] < high + RESUME_LATENCY:
            if stop_high == len(n_stream) or times[stop_high][0] > high - RESUME_LATENCY:
                raise AmbiguityError(f"sensor {session.sensor}: the output path may fill as "
                                     "up_ready returns")
        else:
            stop_low = stop_high = len(n_stream)
        zone = set()
        for n, _ in n_stream[stop_low:stop_high]:
            zone.add(("n", n.order))
            zone.update(partners.get(("n", n.order), []))

        # both ends of every uncertainty
        runs = []
        for stop, ahead in ((stop_low, 0), (stop_high, N_IN_FLIGHT)):
            for lag in (1, DROP_CYCLES):
                for resume, slowdown in ((high, 1), (high + RESUME_LATENCY, RESUME_SLOWDOWN)):
                    runs.append(self.follow_stall(session, p_stream, n_stream, counts, crowds,
                                                  times, t, stop, ahead, lag, resume, slowdown))
        held = max(max(most_held.values()) for _, most_held in runs)
        self.margins["held"] = max(self.margins["held"], held)
        if held > SORTER_CAPACITY - CAPACITY_MARGIN:
            raise AmbiguityError(f"sensor {session.sensor}: a sorter may hold {held} clusters "
                                 "in the stall")

        # fates
        refused = []
        dropped = {"p": set(), "n": set()}
        compares = {}
        for side, prefix, stream in (("p", "P", p_stream), ("n", "N", [n for n, _ in n_stream])):
            for cluster in stream:
                key = (side, cluster.order)
                seen = [fates[key] for fates, _ in runs]
                # a p cluster at its age limit has no partner left, so it is not counted
                counted = ("aged", "staged") if side == "n" else ("staged",)
                drops = [when for kind, when in seen if kind in counted]
                if side == "n" and crowds.get(cluster.order, 0) > depth and drops:
                    raise AmbiguityError(f"sensor {session.sensor}: n at {cluster.ext} taken in "
                                         "passes meets the age limit")
                if drops:
                    events.append((prefix + "_FULL", min(drops) - 100 * NS, max(drops) + 100 * NS,
                                   len(drops) < len(seen)))
                if side == "n":
                    if len(drops) == len(seen):
                        dropped["n"].add(cluster.order)
                    else:
                        compares[cluster.order] = min(when for kind, when in seen
                                                      if kind == "compared")
                    uncertain = 0 < len(drops) < len(seen)
                else:
                    staged = sum(1 for kind, _ in seen if kind == "staged")
                    if staged == len(seen):
                        dropped["p"].add(cluster.order)
                    uncertain = 0 < staged < len(seen)
                if uncertain:
                    cluster.certain = False
                    compared = [other for other in partners.get(key, [])
                                if any(fates[other][0] == "compared" for fates, _ in runs)]
                    if key not in zone and (compared if side == "p" else partners.get(key)):
                        refused.append((session.sensor, side, cluster.time))

        # a p cluster never leaves before a partner that is compared
        for pair in pairs:
            for fates, _ in runs:
                kind, when = fates[("n", pair.n.order)]
                p_kind, p_when = fates[("p", pair.p.order)]
                if kind == "compared" and p_kind in ("aged", "released") and p_when < when:
                    raise AmbiguityError(f"sensor {session.sensor}: p at {pair.p.ext} leaves "
                                         f"before its partner n at {pair.n.ext} is compared")
        if refused:
            raise StallAmbiguity(f"sensor {session.sensor}: {len(refused)} clusters with a "
                                 "partner may or may not meet the age limit", refused)

        session.age_limited = True
        p_stream = [p for p in p_stream if p.order not in dropped["p"]]
        n_stream = [(n, max(compare, compares[n.order]) if compares[n.order] > begin else compare)
                    for (n, compare), (begin, _) in zip(n_stream, times)
                    if n.order not in dropped["n"]]
        return p_stream, n_stream

    def follow_stall(self, session, p_stream, n_stream, counts, crowds, times, t, stop, ahead,
                     lag, resume, slowdown):
        """The sorters and the pairer edge by edge from the first strobe until the traffic
        has drained. The pairer compares as without a stall up to the n cluster stop, then
        waits until resume, and then takes each n cluster as soon as it is free and the p
        stream has passed it. Returns the fate of every cluster, keyed by (side, order), as
        (kind, time), and the most clusters that each sorter held."""
        clock = self.clocks[1 + session.sensor]
        depth = self.case.window_depth
        slack = 0 if lag == 1 else STAGE_SLACK
        arrivals = {}
        for side, stream in (("p", p_stream), ("n", [n for n, _ in n_stream])):
            for cluster in stream:
                arrivals.setdefault(clock.first_edge_from(cluster.time), []).append((side, cluster))
        index_of = {n.order: index for index, (n, _) in enumerate(n_stream)}
        rings = {"p": [], "n": []}
        stages = {"p": [], "n": []}
        due = {"p": None, "n": None}
        blocked = {"p": False, "n": False}
        fates = {}
        most = {"p": 0, "n": 0}
        busy = 0
        peak = None
        edge = session.strobes[0]
        last = max(arrivals)
        while edge <= last or rings["n"] or stages["n"] or stages["p"]:
            now = clock.edge(edge)
            local = self.local_ext(session, edge)
            peak = local if peak is None else max(peak, local)
            reads = {"p": read_position(peak, P_DELAY), "n": read_position(peak, N_DELAY)}

            # arrivals into the sort stages, which fill only behind a cluster the ring
            # cannot take
            for side, cluster in arrivals.get(edge, []):
                stage = stages[side]
                if len(stage) >= (P_SORT_DEPTH if side == "p" else N_SORT_DEPTH) - STAGE_ROOM \
                        and blocked[side]:
                    raise AmbiguityError(f"sensor {session.sensor}: the {side} sort stage may "
                                         "fill in a stall past the age limit")
                bisect.insort(stage, (cluster.ext, cluster.order, cluster))

            # stage drops, then one release to the ring within an epoch of its oldest
            for side in ("p", "n"):
                stage, ring, read = stages[side], rings[side], reads[side]
                while stage and read - stage[0][0] > DROP_AGE + slack:
                    fates[(side, stage.pop(0)[1])] = ("staged", now)
                blocked[side] = False
                if stage and stage[0][0] <= read - slack:
                    passed = min(ahead, len(ring)) if side == "n" else 0
                    if len(ring) == passed or stage[0][0] < ring[passed].ext + EPOCH_UNITS:
                        ring.append(stage.pop(0)[2])
                    else:
                        blocked[side] = True

            # age drops, oldest first, n clusters one per cycle at most; the rate of the p
            # drops is not given, so at the early end they all go at once
            for side, limit in (("n", N_AGE_LIMIT), ("p", P_AGE_LIMIT)):
                ring = rings[side]
                while ring and reads["n"] - ring[0].ext > limit:
                    if due[side] is None:
                        due[side] = edge + lag - 1
                    if edge < due[side]:
                        break
                    fates[(side, ring.pop(0).order)] = ("aged", now)
                    due[side] = edge + lag
                    if side == "n" or lag > 1:
                        break
                    due[side] = edge
                if not ring or reads["n"] - ring[0].ext <= limit:
                    due[side] = None

            # compares
            ring = rings["n"]
            while ring:
                n = ring[0]
                index = index_of[n.order]
                if index < stop:
                    if times[index][0] > now:
                        break
                elif now < resume or busy > now:
                    break
                elif stages["p"] and stages["p"][0][0] <= n.ext + t or reads["p"] <= n.ext + t:
                    break
                else:
                    cycles, _ = compare_cycles(counts.get(n.order, 0), crowds.get(n.order, 0),
                                               depth)
                    busy = now + cycles * slowdown * clock.period
                fates[("n", ring.pop(0).order)] = ("compared", now)

            # p clusters that no later n cluster can match
            if ring:
                front = ring[0].ext
            elif stages["n"]:
                front = min(reads["n"], stages["n"][0][0])
            else:
                front = reads["n"]
            front -= slack
            while rings["p"] and rings["p"][0].ext + t < front:
                fates[("p", rings["p"].pop(0).order)] = ("released", now)

            for side in most:
                most[side] = max(most[side], len(rings[side]) + len(stages[side]))
            edge += 1

        for p in rings["p"]:
            fates[("p", p.order)] = ("held", None)
        return fates, most

    def classify_event(self, session, name, low, high):
        if session.end is None or high < session.end.assert_low:
            return CounterEvent(name, low, high, True)
        if low > session.end.assert_high and low > session.end.emit_end:
            return None
        return CounterEvent(name, low, min(high, session.end.assert_high), False)

    # ------------------------------------------------------------------
    # Epoch numbering
    # ------------------------------------------------------------------

    def number_sessions(self, sessions):
        pulses = []
        for session in sessions:
            clock = self.clocks[1 + session.sensor]
            for index, k in enumerate(session.strobes):
                pulses.append((clock.edge(k), session, index))
        pulses.sort(key=lambda pulse: pulse[0])
        window = GROUP_CYCLES * self.clocks[CORE].period
        spread = PULSE_LATENCY[1] - PULSE_LATENCY[0] + 2 * self.clocks[CORE].period
        group = -1
        opened = None
        period = None
        for time, session, index in pulses:
            if session.pin_period != period:
                period = session.pin_period
                group = -1
                opened = None
            if opened is None or time - opened > window + spread:
                group += 1
                opened = time
            elif time - opened > window - spread:
                raise AmbiguityError(
                    f"sensor {session.sensor}: strobe at the edge of an epoch group")
            if index == 0:
                session.first_group = group

    # ------------------------------------------------------------------
    # Whole run
    # ------------------------------------------------------------------

    def run(self):
        self.build_configuration()
        self.margins = {"lag": 0, "held": 0, "backlog": 0}
        all_sessions = []
        for sensor in range(SENSORS):
            for session in self.sessions(sensor):
                self.run_session(session)
                all_sessions.append(session)
        self.number_sessions(all_sessions)

        entries = []
        for session in all_sessions:
            for pair in session.pairs:
                if session.end is not None and pair.compare > session.end.emit_end:
                    continue
                certain = session.end is None or pair.begin + ISSUE_LAG < session.end.assert_low
                certain = certain and pair.n.certain and pair.p.certain
                epoch = session.first_group + pair.n.ext // EPOCH_UNITS
                n = pair.n
                p = pair.p
                bits = pair_bits(n.ext, p.ext - n.ext, p.centroid, n.centroid, p.charge, n.charge)
                record = output_record(session.sensor, epoch, bits)
                key = (session.pin_period, epoch, n.ext % EPOCH_UNITS, session.sensor, pair.order)
                entries.append((key, 0 if certain else 1, record, pair, session))
        entries.sort(key=lambda entry: entry[0])
        records = [(kind, record) for _, kind, record, _, _ in entries]
        seen = set()
        for _, record in records:
            if record in seen:
                raise AmbiguityError(f"record {record:016x} appears twice")
            seen.add(record)
        self.all_sessions = all_sessions
        last_compare = max((entry[3].begin for entry in entries), default=0)
        if last_compare + ISSUE_LAG + self.drain_time() > self.end_time:
            raise AmbiguityError("the run ends before the last pair can be issued")

        self.entries = entries
        if not self.ready_low:
            self.check_output_backlog(all_sessions, entries)
        if any(kind for _, kind, _, _, _ in entries) and self.ready_low:
            used = {}
            for _, _, _, pair, session in entries:
                for side, cluster in (("p", pair.p), ("n", pair.n)):
                    key = (id(session), side, cluster.order)
                    used[key] = used.get(key, 0) + 1
            for _, kind, _, pair, session in entries:
                if kind and (used[(id(session), "p", pair.p.order)] > 1 or
                             used[(id(session), "n", pair.n.order)] > 1):
                    raise AmbiguityError("a cluster in two pairs spoils the count by drops")
        counter_events = self.counter_events(all_sessions, entries)
        frames = self.judge_frames(counter_events)
        counters = self.final_counters(counter_events)
        pairs_by_sensor = [[entry for entry in entries if entry[4].sensor == sensor]
                           for sensor in range(SENSORS)]
        return Result(records, counters, frames, all_sessions, pairs_by_sensor, self.margins)

    # ------------------------------------------------------------------
    # Realizability
    # ------------------------------------------------------------------

    def schedule_pairer(self, session):
        """An n cluster holds the compare for one cycle per match, and for one cycle
        without a match. One taken in passes holds it for its groups and the two
        restarts of the p stream. Its compare may therefore start after its ideal time."""
        period = self.clocks[1 + session.sensor].period
        depth = self.case.window_depth
        settings = self.settings(session.sensor)
        matches = {}
        for pair in session.pairs:
            matches[pair.n.order] = matches.get(pair.n.order, 0) + 1
        session.schedule = []
        session.emitted = []
        session.finish = {}
        free = None
        for n, ideal in session.n_stream:
            begin = ideal if free is None else max(ideal, free)
            count = matches.get(n.order, 0)
            cycles, first = compare_cycles(count, session.crowds.get(n.order, 0), depth)
            session.emitted += [begin + (first + index) * period for index in range(count)]
            free = begin + cycles * period
            session.finish[n.order] = free
            t = settings(n, ideal, begin)[0]
            session.schedule.append((n, ideal, begin, t))
            self.margins["lag"] = max(self.margins["lag"], (begin - ideal) // period)
        session.begins = [begin for _, _, begin, _ in session.schedule]
        session.n_exts = [n.ext for n, _, _, _ in session.schedule]

    def check_sorter_capacity(self, session, p_arrivals, n_arrivals):
        """Full drops, as (counter, time, certain), with every accepted cluster marked
        certain or not.

        Without a stall the model bounds what each sorter holds: an n cluster until its
        compare begins and a p cluster until no later n cluster can reach it, each with
        the compare lag on top. A case that could come near the capacity is refused.

        A session whose stall meets the age limit has been bounded by age_limit. In
        another run with up_ready low the pairer's progress is not modelled. A sorter then
        certainly accepts the first 1,024 clusters that are not late, and any later one
        may be refused as full. Each ready-low interval with more than 1,024 arrivals
        plus the most that the pairer can pass on while the output is held must end in
        that many full drops on the side.
        """
        sides = (("p", "P", session.p_stream, len(p_arrivals)),
                 ("n", "N", [n for n, _ in session.n_stream], len(n_arrivals)))
        full = []
        if session.age_limited:
            return full
        if self.ready_low:
            for side, prefix, _, _ in sides:
                accepted = sorted(session.p_stream if side == "p" else
                                  [n for n, _ in session.n_stream],
                                  key=lambda cluster: cluster.order)
                uncertain = accepted[SORTER_CAPACITY:]
                for cluster in uncertain:
                    cluster.certain = False
                if uncertain:
                    first = uncertain[0].time
                    if any(when >= first for _, when in session.late[side]):
                        raise AmbiguityError(f"sensor {session.sensor}: a late {side} cluster "
                                             "while the sorter may be full")
                certain_count = {id(cluster): False for cluster in uncertain}
                for low, high in self.ready_low:
                    inside = [cluster for cluster in accepted if low <= cluster.time <= high]
                    sure = len(inside) - SORTER_CAPACITY - STALL_CONSUMPTION
                    for cluster in inside[max(0, len(inside) - sure):] if sure > 0 else []:
                        certain_count[id(cluster)] = True
                for cluster in uncertain:
                    full.append((prefix + "_FULL", cluster.time, certain_count[id(cluster)]))
                self.margins["held"] = max(self.margins["held"],
                                           min(len(accepted), SORTER_CAPACITY))
            return full

        ends = session.end.assert_high if session.end else self.end_time * 2
        starts = {n.order: begin for n, _, begin, _ in session.schedule}
        finish = [session.finish[n.order] for n, _ in session.n_stream]
        reach = []
        latest = None
        for value in finish:
            latest = value if latest is None else max(latest, value)
            reach.append(latest)
        passes = self.p_sorter_passes(session, ends)
        for side, prefix, stream, _ in sides:
            changes = []
            for position, cluster in enumerate(stream):
                if side == "n":
                    leave = starts[cluster.order] + COMPARE_LAG
                else:
                    leave = max(self.edge_for_local(session, cluster.ext + 15 + N_DELAY),
                                passes[position])
                    index = bisect.bisect_right(session.n_exts, cluster.ext + 15) - 1
                    if index >= 0:
                        leave = max(leave, reach[index])
                    leave += COMPARE_LAG
                changes.append((cluster.time, 1))
                changes.append((min(leave, ends), -1))
            held = 0
            for _, step in sorted(changes):
                held += step
                self.margins["held"] = max(self.margins["held"], held)
                if held > SORTER_CAPACITY - CAPACITY_MARGIN:
                    raise AmbiguityError(f"sensor {session.sensor}: the {side} sorter may hold "
                                         f"{held} clusters")
        return full

    def p_sorter_passes(self, session, ends):
        """The time at which the p sorter has passed each p cluster, delivered or skipped.

        The sorter delivers one cluster per cycle from the ring, up to ADMIT_AHEAD units
        beyond T of the waiting n cluster, or up to T beyond the n stream's bound with
        none waiting. While the last cluster that it delivered lies below the skip bound
        and at least SKIP_COUNT clusters wait undelivered, it reads the last of them and
        passes over all of them if that one lies below the bound too. After a failed read
        it delivers SKIP_COUNT clusters before it reads again. An n cluster taken in passes
        has the p stream to itself until it is retired, and the sorter then delivers again
        from the first p cluster within T of it. A case in which an n cluster would wait
        for the p sorter longer than the compare lag is refused.
        """
        p_stream = session.p_stream
        passes = [cluster.time for cluster in p_stream]
        if not p_stream:
            return passes
        clock = self.clocks[1 + session.sensor]
        depth = self.case.window_depth
        exts = [cluster.ext for cluster in p_stream]
        ready = [max(cluster.time, self.edge_for_local(session, cluster.ext + P_DELAY))
                 for cluster in p_stream]
        schedule = session.schedule
        position = 0
        waiting = 0
        credit = 0
        reading = None
        held_until = None
        needs = []
        edge = clock.first_edge_from(ready[0])
        while position < len(p_stream):
            now = clock.edge(edge)
            if now > ends:
                break

            # n clusters whose compare has begun, and what they need delivered by then. The
            # n clusters before one taken in passes are compared before it, so what they
            # still need is delivered ahead of its passes.
            while waiting < len(schedule) and schedule[waiting][2] <= now:
                n, _, begin, t = schedule[waiting]
                if session.crowds.get(n.order, 0) > depth:
                    for need, deadline, earlier in needs:
                        if now + max(0, need - position) * clock.period > deadline:
                            raise AmbiguityError(f"sensor {session.sensor}: n at {earlier.ext} "
                                                 "waits for the p sorter")
                    needs = []
                    held_until = session.finish[n.order]
                    position = min(position, bisect.bisect_left(exts, n.ext - t))
                    reading = None
                else:
                    needs.append((bisect.bisect_right(exts, n.ext + t), begin + COMPARE_LAG, n))
                waiting += 1
            for need, deadline, n in needs:
                if position < need and now > deadline:
                    raise AmbiguityError(f"sensor {session.sensor}: n at {n.ext} waits for the "
                                         "p sorter")
            needs = [item for item in needs if position < item[0]]
            if held_until is not None and now < held_until:
                edge += 1
                continue
            held_until = None

            # limits of the waiting n cluster, or of the n stream's bound
            if waiting < len(schedule) and schedule[waiting][1] <= now:
                n, _, _, t = schedule[waiting]
                limit, bound = n.ext + t + ADMIT_AHEAD, n.ext - SKIP_BELOW
            else:
                read = self.read_position_at(session, now, N_DELAY) - WATERMARK_UNITS
                t = schedule[min(waiting, len(schedule) - 1)][3] if schedule else DEFAULT_T
                if waiting < len(schedule):
                    read = min(read, schedule[waiting][0].ext)
                limit, bound = read + t, read - SKIP_BELOW

            # the end of a look-ahead read, a new one, or one delivery
            if reading is not None and now >= reading[1]:
                target, _, below = reading
                reading = None
                if exts[target] < below:
                    for index in range(position, target + 1):
                        passes[index] = now
                    position = target + 1
                else:
                    credit = SKIP_COUNT
            if reading is None and position < len(p_stream):
                if credit == 0 and position > 0 and exts[position - 1] < bound and \
                        position + SKIP_COUNT - 1 < len(p_stream) and \
                        ready[position + SKIP_COUNT - 1] <= now:
                    reading = (position + SKIP_COUNT - 1, now + SKIP_CYCLES * clock.period, bound)
                elif ready[position] <= now and exts[position] <= limit:
                    passes[position] = now
                    position += 1
                    credit = max(0, credit - 1)
            edge += 1
        return passes

    def bound_time(self, session, key):
        """when the merge bound of a session passes the key of another sensor's pair"""
        epoch, time = key[1], key[2]
        ext = (epoch - session.first_group) * EPOCH_UNITS + time
        if ext < 0:
            return None
        lag = 0
        index = bisect.bisect_right(session.n_exts, ext) - 1
        if index >= 0:
            _, ideal, begin, _ = session.schedule[index]
            lag = begin - ideal
        when = self.edge_for_local(session, ext + N_DELAY + WATERMARK_UNITS) + lag + \
            PAIR_LATENCY * self.clocks[CORE].period
        if session.end is not None:
            when = min(when, session.end.assert_high)
        return when

    def check_output_backlog(self, sessions, entries):
        """The merge issues in key order, one pair per cycle, once every other active
        sensor's bound has passed. A sensor whose records would fill its FIFO and link
        buffer would stall its pairer, which is refused."""
        core = self.clocks[CORE].period
        emitted = {}
        for session in sessions:
            for pair, when in zip(session.pairs, session.emitted):
                emitted[id(pair)] = when
        times = {}
        issue = None
        for key, _, _, pair, session in entries:
            ready = emitted[id(pair)] + PAIR_LATENCY * core
            for other in sessions:
                if other.sensor == session.sensor or other.pin_period != session.pin_period:
                    continue
                block = self.bound_time(other, key)
                if block is not None:
                    ready = max(ready, block)
            if session.end is not None and ready > session.end.assert_low:
                continue
            issue = ready if issue is None else max(ready, issue + core)
            times.setdefault(id(session), (session, []))[1].append((emitted[id(pair)], issue))
        for session, pairs in times.values():
            issues = [issued for _, issued in pairs]
            worst = 0
            for index, (emit, _) in enumerate(pairs):
                waiting = index + 1 - bisect.bisect_right(issues, emit, 0, index + 1)
                worst = max(worst, waiting)
                if waiting > OUTPUT_STORAGE - BACKLOG_MARGIN:
                    raise AmbiguityError(
                        f"sensor {session.sensor}: {waiting} records wait for the merge at "
                        f"{emit // NS} ns, its pairer would stall")
            self.margins["backlog"] = max(self.margins["backlog"], worst)

    def drain_time(self):
        """after up_ready returns: the output buffer, and the pairs of a full n sorter in
        each sensor"""
        if not self.ready_low:
            return 0
        held = 0
        for session in getattr(self, "all_sessions", []):
            held += min(SORTER_CAPACITY, len(session.pairs))
        return (1100 + held) * self.clocks[CORE].period

    # ------------------------------------------------------------------
    # Counters and register reads
    # ------------------------------------------------------------------

    def counter_events(self, sessions, entries):
        events = {}
        for session in sessions:
            for event in session.events:
                register = [address for address, name in SENSOR_COUNTERS.items()
                            if name == event.name][0]
                events.setdefault((session.sensor << 12) | register, []).append(event)
        for key, kind, record, pair, session in entries:
            low = pair.compare
            high = pair.compare + ISSUE_LAG + self.drain_time()
            if session.end is not None:
                high = min(high, max(session.end.assert_high, low))
            events.setdefault(TOP_PAIRS_ISSUED, []).append(
                CounterEvent("PAIRS_ISSUED", low, high, kind == 0))
        for sensor in range(SENSORS):
            for last_edge, lost_low, lost_high, _, _ in self.lost_intervals(sensor):
                events.setdefault(TOP_CLOCK_LOSS + sensor, []).append(
                    CounterEvent("CLOCK_LOSS", lost_low, lost_high, True))
            for low, high in self.pin_resets[1:]:
                stopped = not self.fe_running(sensor, high + 100 * NS)
                if stopped:
                    events.setdefault(TOP_CLOCK_LOSS + sensor, []).append(
                        CounterEvent("CLOCK_LOSS", high, high + LOSS_DETECT_MAX, False))
        for low, high in self.ready_low:
            events.setdefault(TOP_OBUF_FULL, []).append(
                CounterEvent("OBUF_FULL", low, high + self.drain_time(), False))

        return events

    def counter_range(self, events, address, low_time, high_time):
        period = self.pin_period(low_time)
        if self.pin_period(high_time) != period:
            raise AmbiguityError(f"read of {address:04x} across a pin reset")
        low = high = 0
        for event in events.get(address, []):
            if event.low < self.pin_resets[period][0]:
                continue
            if event.certain and event.high < low_time:
                low += 1
            if event.low <= high_time:
                high += 1
        if address == TOP_OBUF_FULL and high:
            high = 0xFFFFFFFF
        return low, high

    def final_counters(self, events):
        counters = {}
        time = self.end_time
        for sensor in range(SENSORS):
            for register in SENSOR_COUNTERS:
                address = (sensor << 12) | register
                counters[address] = self.counter_range(events, address, time, time)
        for address in [TOP_PAIRS_ISSUED, TOP_OBUF_FULL] + [TOP_CLOCK_LOSS + s for s in range(4)]:
            counters[address] = self.counter_range(events, address, time, time)
        counters[TOP_OBUF_FULL] = self.obuf_full_range()
        return counters

    def obuf_full_range(self):
        """The buffer and the links hold about 1,100 records, filled at most one per cycle"""
        if not self.ready_low:
            return 0, 0
        longest = max(high - low for low, high in self.ready_low)
        if longest > 1100 * self.clocks[CORE].period + 2 * US:
            return 1, 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def judge_frames(self, events):
        frames = []
        ordered = sorted(self.case.frames, key=lambda frame: frame.start)
        for index, frame in enumerate(ordered):
            judged = Frame(frame.start, frame.write, frame.address, frame.data, CHECK_NONE, 0, 0)
            frames.append(judged)
            if index == len(ordered) - 1 or not self.frame_accepted(frame):
                continue
            following = ordered[index + 1]
            _, end = self.frame_times(frame)
            next_start, _ = self.frame_times(following)
            if any(end <= low <= next_start or low <= end < high for low, high in self.pin_resets):
                continue
            if not self.frame_accepted(following):
                continue
            low_time, high_time = end, end + EXECUTE_LATENCY
            if frame.address & 0x4000:
                judged.check = CHECK_OK
                if not frame.write:
                    judged.low, judged.high = self.read_top(frame.address, events, low_time,
                                                            high_time)
                    judged.check = CHECK_DATA
                frame.check, frame.low, frame.high = judged.check, judged.low, judged.high
                continue
            sensor = frame.address >> 12 & 3
            lost = self.sensor_lost_at(sensor, low_time, high_time)
            if lost is None:
                raise AmbiguityError(f"frame at ring edge {frame.start} meets a clock loss edge")
            if lost:
                judged.check = CHECK_ERROR
            elif frame.write:
                judged.check = CHECK_OK
            else:
                judged.low, judged.high = self.read_sensor(sensor, frame.address & 0x7FF, events,
                                                           low_time, high_time)
                register = frame.address & 0x7FF
                name = SENSOR_COUNTERS.get(register, "")
                judged.check = CHECK_DROPS if ("LATE" in name or "FULL" in name) \
                    else CHECK_DATA
            frame.check, frame.low, frame.high = judged.check, judged.low, judged.high
        return frames

    def read_top(self, address, events, low_time, high_time):
        if address == TOP_ID:
            return ID_VALUE, ID_VALUE
        if address == TOP_CONTROL:
            value = 0
            period_start = self.pin_resets[self.pin_period(low_time)][0]
            for end, data in self.control_writes():
                if period_start <= end < low_time:
                    value = data
            return value, value
        if address in (TOP_PAIRS_ISSUED, TOP_OBUF_FULL) or \
                TOP_CLOCK_LOSS <= address < TOP_CLOCK_LOSS + SENSORS:
            if address == TOP_OBUF_FULL:
                return self.obuf_full_range()
            return self.counter_range(events, address, low_time, high_time)
        if address == TOP_STATUS:
            value = 0
            for sensor in range(SENSORS):
                lost = self.sensor_lost_at(sensor, low_time, high_time)
                if lost is None:
                    raise AmbiguityError("STATUS read at a clock loss edge")
                in_reset = self.data_path_state(sensor, low_time, high_time)
                numbered = self.numbered(sensor, low_time, high_time)
                value |= int(lost) << sensor
                value |= int(in_reset) << (4 + sensor)
                value |= int(numbered) << (8 + sensor)
            return value, value
        return 0, 0

    def data_path_state(self, sensor, low_time, high_time):
        for span in self.spans(sensor):
            if span.assert_high < low_time and high_time < span.release_low:
                return True
            if span.assert_low <= high_time and low_time <= span.release_high:
                raise AmbiguityError(f"sensor {sensor} reset state read at its edge")
        return False

    def numbered(self, sensor, low_time, high_time):
        for session in self.all_sessions:
            if session.sensor != sensor:
                continue
            clock = self.clocks[1 + sensor]
            start = clock.edge(session.strobes[0])
            end = session.end.assert_low if session.end else self.end_time * 2
            if start + 1 * US < low_time and high_time < end:
                return True
        return False

    def read_sensor(self, sensor, register, events, low_time, high_time):
        if register == PARAM:
            value = None
            for change_low, change_high, t, q in self.param_changes[sensor]:
                if change_high < low_time:
                    value = param_value(t, q)
                elif change_low <= high_time:
                    raise AmbiguityError(f"PARAM of sensor {sensor} read while it changes")
            return value, value
        if register == STATUS:
            in_reset = self.data_path_state(sensor, low_time, high_time)
            seen = False
            for session in self.all_sessions:
                if session.sensor != sensor:
                    continue
                start = self.clocks[1 + sensor].edge(session.strobes[0])
                end = session.end.assert_low if session.end else self.end_time * 2
                if start < low_time and high_time < end:
                    seen = True
            value = int(in_reset) | int(seen) << 1
            return value, value
        if register in SENSOR_COUNTERS:
            return self.counter_range(events, (sensor << 12) | register, low_time, high_time)
        if register & 0x400:
            value = None
            for end, frame in self.executed_frames():
                if not frame.write or frame.address != (sensor << 12 | register):
                    continue
                if end + EXECUTE_LATENCY < low_time:
                    value = frame.data
                elif end <= high_time:
                    raise AmbiguityError(f"overlap entry of sensor {sensor} read while written")
            if value is None:
                return 0, 0xFFFFFFFF
            return value, value
        return 0, 0


def run_case(case):
    return Model(case).run()


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

HEADER = "// Generated by model/gen_cases.py; do not edit.\n"


def line_value(line):
    head = (int(line.strobe) << 3) | (int(line.p_word is not None) << 2) | \
        (int(line.n_word is not None) << 1)
    n_bus = line.n_word if line.n_word is not None else line.n_idle
    return (head << 64) | ((line.p_word or 0) << 32) | n_bus


def write_hex(path, rows, digits):
    with open(path, "w") as handle:
        handle.write(HEADER)
        expected = 0
        for address, value in rows:
            if address is not None and address != expected:
                handle.write(f"@{address:x}\n")
            handle.write(f"{value:0{digits}x}\n")
            expected = (address if address is not None else expected) + 1


def write_case(case, result, directory):
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "clocks.hex"),
              [(None, (clock.period << 32) | clock.phase) for clock in case.clocks], 16)
    for sensor in range(SENSORS):
        lines = case.lines[sensor]
        rows = [(k, line_value(lines[k])) for k in sorted(lines)
                if line_value(lines[k]) != 0]
        if rows and rows[-1][0] >= 0x10000:
            raise ValueError("sensor file longer than 65,536 lines")
        write_hex(os.path.join(directory, f"fe{sensor}.hex"), rows, 17)
    rows = []
    for frame in result.frames:
        command = (int(frame.write) << 47) | ((frame.address & 0x7FFF) << 32) | frame.data
        value = (frame.start << 116) | (command << 68) | (frame.check << 64) | \
            (frame.low << 32) | frame.high
        rows.append((None, value))
    write_hex(os.path.join(directory, "ring.hex"), rows, 37)
    rows = [(None, (time << 32) | (code << 24) | argument)
            for time, code, argument in sorted(case.events, key=lambda event: event[0])]
    write_hex(os.path.join(directory, "events.hex"), rows, 16)
    write_hex(os.path.join(directory, "expect.hex"),
              [(None, (kind << 64) | record) for kind, record in result.records], 17)
    required = sum(1 for kind, _ in result.records if kind == 0)
    write_hex(os.path.join(directory, "expect_count.hex"),
              [(None, (len(result.records) << 32) | required)], 16)
    write_hex(os.path.join(directory, "counters.hex"),
              [(None, (address << 64) | (low << 32) | high)
               for address, (low, high) in sorted(result.counters.items())], 20)


def read_hex(path):
    rows = {}
    address = 0
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                address = int(text[1:], 16)
                continue
            rows[address] = int(text, 16)
            address += 1
    return rows


def read_case(directory, name=None):
    clocks = [Clock(value >> 32, value & 0xFFFFFFFF)
              for _, value in sorted(read_hex(os.path.join(directory, "clocks.hex")).items())]
    lines = []
    for sensor in range(SENSORS):
        sensor_lines = {}
        for k, value in read_hex(os.path.join(directory, f"fe{sensor}.hex")).items():
            head = value >> 64
            sensor_lines[k] = Line(bool(head & 8),
                                   (value >> 32) & 0xFFFFFFFF if head & 4 else None,
                                   value & 0xFFFFFFFF if head & 2 else None,
                                   0 if head & 2 else value & 0xFFFFFFFF)
        lines.append(sensor_lines)
    frames = []
    for _, value in sorted(read_hex(os.path.join(directory, "ring.hex")).items()):
        command = (value >> 68) & ((1 << 48) - 1)
        frames.append(Frame(value >> 116, bool(command >> 47), (command >> 32) & 0x7FFF,
                            command & 0xFFFFFFFF))
    events = [(value >> 32, (value >> 24) & 0xFF, value & 0xFFFFFF)
              for _, value in sorted(read_hex(os.path.join(directory, "events.hex")).items())]
    return Case(name or os.path.basename(directory.rstrip("/")), clocks, lines, frames, events)


def read_expected(directory):
    return [(value >> 64, value & ((1 << 64) - 1))
            for _, value in sorted(read_hex(os.path.join(directory, "expect.hex")).items())]


# ----------------------------------------------------------------------
# Bench-side judgement, used by the model's own tests
# ----------------------------------------------------------------------

def judge_output(expected, issued, drop_sum=None):
    """Returns a list of faults; empty when the issued records are acceptable"""
    faults = []
    position = 0
    missing = 0
    for record in issued:
        while position < len(expected) and expected[position][1] != record:
            if expected[position][0] == 0:
                faults.append(f"required record {expected[position][1]:016x} missing")
                return faults
            missing += 1
            position += 1
        if position == len(expected):
            faults.append(f"record {record:016x} not expected here")
            return faults
        position += 1
    for kind, record in expected[position:]:
        if kind == 0:
            faults.append(f"required record {record:016x} missing")
            return faults
        missing += 1
    if drop_sum is not None and missing > drop_sum:
        faults.append(f"{missing} records missing, drop counters account for {drop_sum}")
    return faults

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py   Testbench case generator for Turbot-SHP
# ----------------------------------------------------------------------

import argparse
import bisect
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import shp_model as shp
from shp_model import (Case, Clock, Frame, Line, cluster_word, local_time, NS,
                       STOP, START, READY_LOW, READY_HIGH, PIN_RESET, END,
                       WINDOW_START, WINDOW_END)

FRAME_SPACING = 112
INITIAL_RESET = 200
THROUGH_RESET = 1000
RING_RESET_EDGES = 2
EDGE_CLEARANCE = 300
FIRST_STROBE = 100
EPOCH_LINES = 5120
P_RANGE = (512, 1535)


# ----------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------

class Builder:
    def __init__(self, name, seed, fe_periods=(9997, 10001, 10002, 10001)):
        self.name = name
        self.random = random.Random(seed)
        self.clocks = [Clock(10000, 8000)]
        self.clocks += [Clock(period, 1300 + 1700 * sensor)
                        for sensor, period in enumerate(fe_periods)]
        self.clocks.append(Clock(40000, 20000))
        self.lines = [dict() for _ in range(shp.SENSORS)]
        self.frames = []
        self.events = [(0, PIN_RESET, INITIAL_RESET)]
        self.next_ring = self.first_ring_edge(INITIAL_RESET)
        self.tables = [dict() for _ in range(shp.SENSORS)]
        self.params = [(shp.DEFAULT_T, shp.DEFAULT_Q)] * shp.SENSORS

    # clocks
    def line_time(self, sensor, k):
        return self.clocks[1 + sensor].edge(k)

    def ring_time(self, k):
        return self.clocks[shp.RING].edge(k)

    def first_ring_edge(self, release_ns):
        """the first ring edge out of reset after a pin reset that ends at release_ns"""
        return self.clocks[shp.RING].first_edge_from(release_ns * NS) + RING_RESET_EDGES

    def line_at(self, sensor, time):
        return self.clocks[1 + sensor].first_edge_from(time)

    def sampling_edges(self, sensor, release_ns):
        """the earliest and the latest fe edge that first samples after a pin reset ends"""
        return shp.pin_release_edges(self.clocks[shp.CORE], self.clocks[1 + sensor],
                                     release_ns * NS)

    # ring frames
    def frame(self, write, address, data=0, after_ns=0, start=None):
        if start is None:
            start = max(self.next_ring, self.clocks[shp.RING].first_edge_from(after_ns * NS))
        self.frames.append(Frame(start, write, address, data))
        self.next_ring = start + FRAME_SPACING
        return start

    def frame_end_ns(self, start):
        return self.ring_time(start + 48) // NS

    # The testbench adds a read that ends at each clock stop and a read after each restart,
    # each in the first free ring slot, so a stop leaves room for them.
    def stop_clear_ns(self):
        return self.ring_time(self.next_ring + 48) // NS + 1

    def after_stop(self, stop_ns):
        edge = self.clocks[shp.RING].first_edge_from(stop_ns * NS)
        self.next_ring = max(self.next_ring, edge - 49 + 2 * FRAME_SPACING)

    def write_table(self, sensor, strip, first, last, enable=True, after_ns=0):
        self.tables[sensor][strip] = (first, last, enable)
        return self.frame(True, (sensor << 12) | 0x400 | strip,
                          shp.overlap_entry(first, last, enable), after_ns)

    def write_param(self, sensor, t, q, after_ns=0):
        self.params[sensor] = (t, q)
        return self.frame(True, sensor << 12, shp.param_value(t, q), after_ns)

    def read(self, address, after_ns=0):
        return self.frame(False, address, 0, after_ns)

    def settled_ns(self):
        """time after which every frame so far has taken effect"""
        last = max(frame.start for frame in self.frames)
        return self.frame_end_ns(last) + shp.EXECUTE_LATENCY // NS

    # events
    def event(self, time_ns, code, argument=0):
        self.events.append((time_ns, code, argument))

    def finish(self, after_ns=0):
        start = self.read(shp.TOP_ID, after_ns)
        self.event(self.frame_end_ns(start) + 1000, END)
        self.events.sort(key=lambda event: event[0])
        return Case(self.name, self.clocks, self.lines, self.frames, self.events)

    def strobe(self, sensor, k):
        self.lines[sensor].setdefault(k, Line()).strobe = True


class Stream:
    """Cluster placement for one sensor between data-path resets"""

    def __init__(self, builder, sensor, strobes):
        self.builder = builder
        self.sensor = sensor
        self.strobes = list(strobes)
        self.n_placed = []
        self.p_placed = []
        self.p_times = []
        self.n_by_time = {}
        self.p_by_time = {}
        for k in self.strobes:
            builder.strobe(sensor, k)

    @property
    def random(self):
        return self.builder.random

    def local(self, k):
        index = bisect.bisect_right(self.strobes, k) - 1
        return index * shp.EPOCH_UNITS + local_time(k - self.strobes[index])

    def line_for(self, ext):
        epoch = min(max(0, ext // shp.EPOCH_UNITS), len(self.strobes) - 1)
        k = self.strobes[epoch] + shp.cycles_to_reach(ext - epoch * shp.EPOCH_UNITS)
        if epoch + 1 < len(self.strobes):
            k = min(k, self.strobes[epoch + 1])
        return k

    def free(self, side, k):
        line = self.builder.lines[self.sensor].get(k)
        if line is None:
            return True
        return (line.p_word if side == "p" else line.n_word) is None

    def place(self, side, ext, centroid, charge, k=None, delay=0, limit=24, ahead=False):
        """ahead: the time stamp may lie more than 4 units ahead of the local time, which
        the tag rule takes as the previous epoch"""
        if k is None:
            k = self.line_for(ext + delay)
        for _ in range(limit):
            if self.free(side, k):
                break
            k += 1
        else:
            raise ValueError(f"{self.builder.name}: no free {side} line near {k}")
        if not ahead and ext > self.local(k) + shp.TAG_AHEAD:
            raise ValueError(f"{self.builder.name}: {side} at {ext} is {ext - self.local(k)} "
                             f"units ahead of line {k}")
        line = self.builder.lines[self.sensor].setdefault(k, Line())
        word = cluster_word(ext, centroid, charge)
        if side == "p":
            line.p_word = word
            self.p_placed.append((ext, centroid, charge, k))
            self.p_by_time.setdefault(ext, []).append(self.p_placed[-1])
            bisect.insort(self.p_times, ext)
        else:
            line.n_word = word
            self.n_placed.append((ext, centroid, charge, k))
            self.n_by_time.setdefault(ext, []).append(self.n_placed[-1])
        return k

    # matching as the pairer sees it, for placement only
    def params(self):
        return self.builder.params[self.sensor]

    def crowded(self, ext):
        """a p at ext would put more than WINDOW_DEPTH p clusters within 2T + 1 units"""
        span = 2 * self.params()[0]
        depth = shp.WINDOW_DEPTH
        times = self.p_times
        low = bisect.bisect_left(times, ext - span)
        high = bisect.bisect_right(times, ext + span)
        near = times[low:high]
        bisect.insort(near, ext)
        for first in range(len(near) - depth):
            if near[first + depth] - near[first] <= span:
                return True
        return False

    def would_match(self, p, n):
        t, q = self.params()
        first, last, enable = self.builder.tables[self.sensor].get(n[1] >> 1, (0, 0, False))
        return (abs(p[0] - n[0]) <= t and abs(p[2] - n[2]) <= q and enable
                and first <= p[1] <= last)

    def near(self, by_time, ext):
        for time in range(ext - 15, ext + 16):
            yield from by_time.get(time, [])

    def conflicts(self, p, partner):
        for n in self.near(self.n_by_time, p[0]):
            if n is not partner and self.would_match(p, n):
                return True
        return False

    def place_partner(self, n, dts=None, k=None, tries=40):
        """a p that matches n and no other placed n"""
        t, q = self.params()
        first, last, _ = self.builder.tables[self.sensor][n[1] >> 1]
        dts = dts if dts is not None else range(-t, t + 1)
        dts = list(dts)
        if k is not None:
            dts = [dt for dt in dts if n[0] + dt <= self.local(k) + shp.TAG_AHEAD]
        for _ in range(tries):
            dt = self.random.choice(dts)
            charge = min(127, max(0, n[2] + self.random.randint(-q, q)))
            p = (n[0] + dt, self.random.randint(first, last), charge)
            if self.conflicts(p, n) or self.crowded(p[0]):
                continue
            self.place("p", p[0], p[1], p[2], k=k)
            return p
        return None

    def n_is_safe(self, n):
        """no placed in-range p matches this n"""
        for p in self.near(self.p_by_time, n[0]):
            if self.would_match(p, n):
                return False
        return True

    def filler_p(self, ext, k=None, delay=0):
        """a p outside every enabled overlap range of this sensor, unless it crowds the window"""
        if self.crowded(ext):
            return None
        ranges = [(first, last) for first, last, enable in self.builder.tables[self.sensor].values()
                  if enable]
        for _ in range(100):
            centroid = self.random.randint(0, 2047)
            if not any(first <= centroid <= last for first, last in ranges):
                break
        else:
            raise ValueError(f"{self.builder.name}: no centroid outside the overlap ranges")
        return self.place("p", ext, centroid, self.random.randint(0, 127), k=k, delay=delay)

    def new_n(self, ext, strip, k=None, delay=0, charge=None, avoid=True):
        known = {placed[:3] for placed in self.near(self.n_by_time, ext)}
        for _ in range(40):
            value = charge if charge is not None else self.random.randint(0, 127)
            n = (ext, 2 * strip + self.random.randint(0, 1), value)
            if n not in known and (not avoid or self.n_is_safe(n)):
                break
        self.place("n", n[0], n[1], n[2], k=k, delay=delay)
        return self.n_placed[-1]


# ----------------------------------------------------------------------
# Traffic patterns
# ----------------------------------------------------------------------

def full_rate(stream, first_line, last_line, strip, share, phase=0, jitter=8, n_share=1.0):
    """One p and up to one n on every line, with share partners per line"""
    for k in range(first_line, last_line):
        local = stream.local(k)
        if stream.free("n", k) and stream.random.random() < n_share:
            stream.new_n(local - stream.random.randint(0, jitter), strip, k=k)
    by_line = {n[3]: n for n in stream.n_placed}
    placed = 0
    for k in range(first_line, last_line):
        if placed >= share * (k - first_line + phase) or not stream.free("p", k) or k not in by_line:
            continue
        if stream.place_partner(by_line[k], k=k) is not None:
            placed += 1
    for k in range(first_line, last_line):
        for _ in range(4):
            if not stream.free("p", k):
                break
            stream.filler_p(stream.local(k) - stream.random.randint(0, jitter), k=k)
    return placed


def one_match_per_n(stream, first_line, last_line, strip, shift=0):
    """T = 2: every n at its line time, its partner at dt 0 on the same line"""
    for k in range(first_line, last_line):
        n = stream.new_n(stream.local(k), strip, k=k, avoid=False)
        stream.place("p", n[0], stream.random.randint(*P_RANGE),
                     min(127, max(0, n[2] + stream.random.randint(-8, 8))), k=k)


def two_matches_per_n(stream, first_line, doubles, strip):
    """T = 2: each p sits two units after its n, so it also matches the next n

    Gives doubles n clusters with two matches between two with one, on consecutive
    lines. Each of them holds the compare for a second cycle, so the pairer falls
    behind by doubles cycles.
    """
    charge = stream.random.randint(30, 90)
    for k in range(first_line, first_line + doubles + 1):
        n = stream.new_n(stream.local(k), strip, k=k, avoid=False,
                         charge=charge + stream.random.randint(-4, 4))
        stream.place("p", n[0] + 2, stream.random.randint(*P_RANGE),
                     charge + stream.random.randint(-4, 4), k=k)
    k = first_line + doubles + 1
    stream.new_n(stream.local(k), strip, k=k, avoid=False,
                 charge=charge + stream.random.randint(-4, 4))


def sparse(stream, first_line, last_line, strip, every, partner_share, jitter=12):
    """An n on every few lines, some with partners, and an occasional filler p"""
    pending = []
    for k in range(first_line, last_line, every):
        local = stream.local(k)
        n = stream.new_n(local - stream.random.randint(0, jitter), strip, k=k)
        if stream.random.random() < partner_share:
            pending.append(n)
        elif stream.free("p", k + 1):
            stream.filler_p(local - stream.random.randint(0, jitter), k=k + 1)
    for n in pending:
        stream.place_partner(n, k=None)


def equal_time_probes(stream, first_line, blocks, strip, lag_first, lag_last, spacing=24,
                      spaced=False):
    """one p and one n on every line, lag units behind the local time, with probes of
    three n and three p clusters at times s, s and s - 1

    The lag moves from lag_first to lag_last, which sweeps the depth of both sort
    stages, and s is even and odd in turn. Each probe gives five pairs, whose order
    shows the arrival order of equal times and the place of the cluster one unit
    earlier, on both sides. A probe takes three consecutive lines. With spaced, the
    line after the first s carries no cluster, so the second s meets the first in the
    sort stage itself rather than in the stage's arrival register.
    """
    t, q = stream.params()
    step = q // 2 + 2
    first, last, _ = stream.builder.tables[stream.sensor][strip]
    last_line = first_line + blocks * spacing
    quiet = set()

    def lag(k):
        return lag_first + (lag_last - lag_first) * (k - first_line) // (last_line - first_line)

    for block in range(blocks):
        k = first_line + block * spacing
        s = stream.local(k) - lag(k)
        s -= (s - block) % 2
        c = stream.random.randint(2 * step, 127 - 2 * step)
        n_charges = (c - 2 * step, c, c + 2 * step)
        p_charges = (c - step, c, c + step)
        lines = (k, k + 1, k + 2)
        if spaced:
            lines = (k, k + 2, k + 3)
            quiet.add(k + 1)
        for index, time in enumerate((s, s, s - 1)):
            stream.place("n", time, 2 * strip + index % 2, n_charges[index], k=lines[index])
            stream.place("p", time, stream.random.randint(first, last), p_charges[index],
                         k=lines[index])
    for k in range(first_line, last_line):
        local = stream.local(k) - lag(k)
        ahead = stream.local(k) + shp.TAG_AHEAD
        if k in quiet:
            continue
        if stream.free("n", k):
            stream.new_n(min(local - stream.random.randint(0, 3), ahead), strip, k=k)
        if stream.free("p", k):
            stream.filler_p(min(local - stream.random.randint(0, 3), ahead), k=k)
    return last_line


def stale_n_words(stream, first_line, lines, strip):
    """p clusters alone, with a stale time stamp on the idle n words

    From an n cluster's line until lines after it is released, the idle n words carry
    a time stamp 3 units after it, which the sorter must ignore. A sorter that took
    them would issue pairs with the p clusters that arrive on every line.
    """
    group = stream.local(first_line) // 16 + 1
    n = stream.new_n(16 * group + 13, strip, avoid=False)
    stale = cluster_word(16 * (group + 1), 0, 0)
    last_line = stream.line_for(n[0] + shp.N_DELAY) + lines
    for k in range(n[3] + 1, last_line):
        stream.filler_p(stream.local(k) - stream.random.randint(0, 8), k=k)
        line = stream.builder.lines[stream.sensor].setdefault(k, Line())
        if line.n_word is None:
            line.n_idle = stale
    return last_line


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def strip_of(sensor):
    return 100 + 200 * sensor


def standard_tables(builder, sensors):
    for sensor in sensors:
        builder.write_table(sensor, strip_of(sensor), *P_RANGE)


def idle_strobes(builder, sensors, strobes):
    for sensor in sensors:
        for k in strobes:
            builder.strobe(sensor, k)


def case_workload():
    builder = Builder("workload", 1)
    standard_tables(builder, range(4))
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stop = start + 1800
    for sensor in range(4):
        stream = Stream(builder, sensor, [FIRST_STROBE])
        full_rate(stream, start, stop, strip_of(sensor), 0.249, phase=sensor)
    window_start = builder.line_time(0, start + 200) // NS
    window_end = builder.line_time(0, stop - 100) // NS
    builder.event(window_start, WINDOW_START)
    builder.event(window_end, WINDOW_END)
    after = builder.line_time(0, stop) // NS + 2000
    builder.read(shp.TOP_PAIRS_ISSUED, after)
    builder.read(shp.TOP_OBUF_FULL)
    return builder.finish()


def case_single():
    builder = Builder("single", 2, fe_periods=(10000, 10001, 10002, 10001))
    builder.write_table(0, strip_of(0), *P_RANGE)
    builder.write_param(0, 2, shp.DEFAULT_Q)
    idle_strobes(builder, (1, 2, 3), [FIRST_STROBE])
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stop = start + 1800
    stream = Stream(builder, 0, [FIRST_STROBE])
    one_match_per_n(stream, start, stop, strip_of(0))
    builder.event(builder.line_time(0, start + 200) // NS, WINDOW_START)
    builder.event(builder.line_time(0, stop - 100) // NS, WINDOW_END)
    last = stale_n_words(stream, stop + 100, 60, strip_of(0))
    after = builder.line_time(0, last) // NS + 2000
    builder.read(shp.TOP_PAIRS_ISSUED, after)
    builder.read(0x004)
    return builder.finish()


PROBE_BLOCKS = 50


def case_stop_fe2():
    builder = Builder("stop_fe2", 3)
    standard_tables(builder, range(4))
    builder.write_param(2, 4, 10)
    strobes = [FIRST_STROBE, FIRST_STROBE + EPOCH_LINES]
    begin = builder.line_at(0, (builder.settled_ns() + 200) * NS)

    # clk_fe2 stop of 20 us. The clock returns 65 cycles before its next strobe, so the strobe is
    # taken only if the data path left reset within 64 cycles of the first returning edge.
    restart_line = strobes[1] - 65
    restart_ns = builder.line_time(2, restart_line) // NS - 3
    stop_ns = avoid_edges(builder, restart_ns - 20000)
    builder.event(stop_ns, STOP, 2)
    builder.event(restart_ns, START, 2)
    stop_line = builder.line_at(2, stop_ns * NS)

    # equal time stamps at every depth of the sort stages, all sensors together
    end_line = strobes[1] + 2400
    streams = [Stream(builder, sensor, strobes) for sensor in range(4)]
    probe_first = begin + 200
    for sensor in range(4):
        sparse(streams[sensor], begin, probe_first - 40, strip_of(sensor), 5, 0.6)
        probe_last = equal_time_probes(streams[sensor], probe_first, PROBE_BLOCKS,
                                       strip_of(sensor), 72, -4, spaced=True)
    for sensor in (0, 1, 3):
        sparse(streams[sensor], probe_last + 40, end_line, strip_of(sensor), 5, 0.6)
    sparse(streams[2], probe_last + 40, stop_line - 10, strip_of(2), 5, 0.6)

    # sensor 2 after its restart: partners inside and just outside T = 4, Q = 10
    stream = streams[2]
    k = strobes[1] + 300
    while k < end_line:
        n = stream.new_n(stream.local(k), strip_of(2), k=k)
        dt = stream.random.choice([-6, -5, -4, -2, 0, 3, 4, 5, 6])
        dq = stream.random.choice([-14, -11, -10, -3, 0, 6, 10, 11, 14])
        p = (n[0] + dt, stream.random.randint(*P_RANGE), min(127, max(0, n[2] + dq)))
        if not stream.conflicts(p, n):
            stream.place("p", p[0], p[1], p[2])
        k += 6

    builder.read(0x2001, stop_ns + 3000)
    builder.read(0x2000, restart_ns + 2000)
    after = builder.line_time(0, end_line) // NS + 2000
    builder.read(shp.TOP_CLOCK_LOSS + 2, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


def case_resets():
    builder = Builder("resets", 4)
    standard_tables(builder, range(4))
    begin = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    streams = [Stream(builder, sensor, [FIRST_STROBE]) for sensor in range(4)]

    # shortest clock stop that is a loss, on sensor 3
    stop_ns = avoid_edges(builder, max(builder.line_time(0, begin) // NS + 1500,
                                       builder.stop_clear_ns()))
    builder.event(stop_ns, STOP, 3)
    builder.event(avoid_edges(builder, stop_ns + 400), START, 3)
    builder.after_stop(stop_ns)

    # soft reset of sensor 1 alone
    builder.frame(True, shp.TOP_CONTROL, 0x2, after_ns=stop_ns + 1500)
    builder.read(0x1001)
    builder.read(shp.TOP_CLOCK_LOSS + 3)
    last_frame = builder.frame(True, shp.TOP_CONTROL, 0x0)

    # pin reset alone, with every sensor sending up to its end
    pin_ns = avoid_edges(builder, builder.frame_end_ns(last_frame) + 1500, 100)
    release_ns = pin_ns + 100
    builder.event(pin_ns, PIN_RESET, 100)
    for sensor in range(4):
        sparse(streams[sensor], begin, builder.line_at(sensor, release_ns * NS),
               strip_of(sensor), 4, 0.5)

    # first ring cycle after the reset, first fe edge after it (ignored), a strobe on the
    # last edge before the data path samples (ignored) with pairs behind it, then the strobe
    ring_first = builder.first_ring_edge(release_ns)
    builder.frame(True, 0x0000, shp.param_value(6, 12), start=ring_first)
    builder.params[0] = (6, 12)
    streams = []
    for sensor in range(4):
        builder.strobe(sensor, builder.line_at(sensor, release_ns * NS))
        strobe = builder.line_at(sensor, (release_ns + 1500) * NS)
        refused = builder.sampling_edges(sensor, release_ns)[0] - 1
        discarded_pairs(Stream(builder, sensor, [refused]), refused + 3, strobe - 3,
                        strip_of(sensor))
        streams.append(Stream(builder, sensor, [strobe]))
    second_begin = builder.line_at(0, (builder.settled_ns() + 300) * NS)

    # the resets together: sensor 0 soft reset, clk_fe1 stopped, then the pin
    builder.frame(True, shp.TOP_CONTROL, 0x1,
                  after_ns=builder.line_time(0, second_begin + 250) // NS)
    stop_ns = avoid_edges(builder, builder.stop_clear_ns())
    pin_ns = avoid_edges(builder, stop_ns + 3000, 100)
    builder.event(stop_ns, STOP, 1)
    builder.event(pin_ns, PIN_RESET, 100)
    builder.event(avoid_edges(builder, pin_ns + 600), START, 1)
    for sensor in range(4):
        sparse(streams[sensor], second_begin,
               builder.line_at(sensor, (pin_ns + THROUGH_RESET) * NS), strip_of(sensor), 4, 0.5)
    builder.params[0] = (shp.DEFAULT_T, shp.DEFAULT_Q)
    release_ns = pin_ns + 100
    builder.frame(False, 0x0000, start=builder.first_ring_edge(release_ns))

    # a strobe on the last edge before the data path samples (ignored) with pairs behind
    # it, where the clock ran through the reset, then the strobe
    streams = []
    for sensor in range(4):
        strobe = builder.line_at(sensor, (release_ns + 1500) * NS)
        if sensor != 1:
            refused = builder.sampling_edges(sensor, release_ns)[0] - 1
            discarded_pairs(Stream(builder, sensor, [refused]), refused + 3, strobe - 3,
                            strip_of(sensor))
        streams.append(Stream(builder, sensor, [strobe]))
    third_begin = builder.line_at(0, (release_ns + 2500) * NS)
    third_end = third_begin + 900
    for sensor in range(4):
        sparse(streams[sensor], third_begin, third_end, strip_of(sensor), 3, 0.6)

    # a pin reset alone after that traffic, and every sensor's first strobe on the first
    # edge that samples
    pin_ns = avoid_edges(builder, builder.line_time(0, third_end) // NS + 4000, 100)
    release_ns = pin_ns + 100
    builder.event(pin_ns, PIN_RESET, 100)
    streams = [Stream(builder, sensor, [builder.sampling_edges(sensor, release_ns)[1]])
               for sensor in range(4)]
    fourth_begin = builder.line_at(0, (release_ns + 2500) * NS)
    third_end = fourth_begin + 300
    for sensor in range(4):
        sparse(streams[sensor], fourth_begin, third_end, strip_of(sensor), 3, 0.6)

    # sensor 3: late clusters on both sides, each drop count past one byte. The second half
    # is 400 units ahead, which the tag rule takes as the previous epoch.
    stream = streams[3]
    for k in range(third_end + 10, third_end + 10 + 2 * DROP_LINES):
        offset = -300 if k < third_end + 10 + DROP_LINES else 400
        for side in ("p", "n"):
            stream.place(side, stream.local(k) + offset, 1000 + k % 200, 40, k=k, ahead=True)
    drops_end = third_end + 10 + 2 * DROP_LINES
    builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, drops_end) // NS + 1000)
    return builder.finish()


DROP_LINES = 270


def discarded_pairs(stream, first_line, last_line, strip, every=4):
    """an n and its partner every few lines, timed against a strobe that must be ignored"""
    first, last, _ = stream.builder.tables[stream.sensor][strip]
    for k in range(first_line, last_line, every):
        local = stream.local(k)
        stream.place("n", local, 2 * strip, 60, k=k)
        stream.place("p", local, (first + last) // 2, 60, k=k)


def avoid_edges(builder, time_ns, length=0):
    """moves an event (and the end of a reset) away from every rising clock edge"""
    for _ in range(100):
        clear = True
        for clock in builder.clocks:
            for edge_time in (time_ns, time_ns + length):
                offset = (edge_time * NS - clock.phase) % clock.period
                if offset < EDGE_CLEARANCE or clock.period - offset < EDGE_CLEARANCE:
                    clear = False
        if clear:
            return time_ns
        time_ns += 1
    raise ValueError("no reset time clear of the clock edges")


ONE_MATCH_LINES = 120
DOUBLE_SPACING = 100
DOUBLE_BURST = 8


def case_epoch():
    builder = Builder("epoch", 5)
    standard_tables(builder, range(4))
    builder.write_param(1, 2, shp.DEFAULT_Q)
    strobes = [FIRST_STROBE, FIRST_STROBE + EPOCH_LINES, FIRST_STROBE + 2 * EPOCH_LINES]
    skewed = [k + 20 for k in strobes]
    streams = [Stream(builder, 0, strobes), Stream(builder, 1, strobes),
               Stream(builder, 2, strobes), Stream(builder, 3, skewed)]
    begin = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    boundary = shp.EPOCH_UNITS

    # sensor 2: a p left in the window for one epoch, then an n at its time stamp
    old = streams[2]
    old_time = old.local(400) - 5
    old.place("p", old_time, 900, 50, k=400)
    n = old.new_n(boundary + old_time, strip_of(2), charge=50, avoid=False)
    old.place("p", n[0] + 1, 1000, 52)
    sparse(old, old.line_for(boundary + old_time + 60), strobes[1] + 600, strip_of(2), 5, 0.6)

    # sensor 0: partners at +T and -T, beyond T, a four-p burst in one time unit
    stream = streams[0]
    ext = stream.local(begin + 100)
    for group in range(6):
        base = ext + 60 * group
        n = stream.new_n(base, strip_of(0), charge=40 + group, avoid=False)
        stream.place("p", base + 8, 700 + group, 42 + group)
        stream.place("p", base - 9, 800 + group, 40 + group)
        n = stream.new_n(base + 30, strip_of(0), charge=90 + group, avoid=False)
        stream.place("p", base + 22, 900 + group, 92 + group)
        stream.place("p", base + 39, 1000 + group, 91 + group)
    burst = ext + 400
    for slot in range(4):
        stream.place("p", burst, 600 + 37 * slot, 70 + slot)
    stream.new_n(burst + 5, strip_of(0), charge=72, avoid=False)
    stream.new_n(burst + 13, strip_of(0), charge=20, avoid=False)

    # sensor 0 across the epoch boundary
    crossing = [(-1, +4, 10), (2, -6, 40), (0, -8, 70), (-3, +7, 100), (3, -5, 125)]
    for number, (n_offset, dt, charge) in enumerate(crossing):
        stream.new_n(boundary + n_offset, strip_of(0), charge=charge, avoid=False)
        stream.place("p", boundary + n_offset + dt, 560 + 50 * number, charge)
    sparse(stream, stream.line_for(boundary + 150), stream.line_for(boundary + 1900),
           strip_of(0), 6, 0.6)

    # sensor 3 (strobes 20 cycles late): traffic, soft reset, rejoin at the boundary
    stream = streams[3]
    control_on = builder.frame(True, shp.TOP_CONTROL, 0x8, after_ns=40000)
    builder.read(shp.TOP_STATUS)
    builder.frame(True, shp.TOP_CONTROL, 0x0)
    sparse(stream, begin, builder.line_at(3, (builder.frame_end_ns(control_on) - 3000) * NS),
           strip_of(3), 4, 0.5)
    rejoin = stream.line_for(boundary + 300)
    sparse(stream, rejoin, rejoin + 500, strip_of(3), 4, 0.5)

    # sensor 1 (T = 2): one and two matches per n at full rate. This runs while sensor 3 is
    # held in reset, because sensor 3's bound trails by its 20 cycles of skew and a pair a
    # cycle would then fill sensor 1's FIFO and link buffer.
    stream = streams[1]
    quiet = builder.line_at(1, (builder.frame_end_ns(control_on) + 1500) * NS)
    one_match_per_n(stream, quiet, quiet + ONE_MATCH_LINES, strip_of(1))
    for burst in range(2):
        first = quiet + ONE_MATCH_LINES + (burst + 1) * DOUBLE_SPACING
        two_matches_per_n(stream, first, DOUBLE_BURST, strip_of(1))
    one_match_per_n(stream, stream.line_for(boundary - 40), stream.line_for(boundary + 40),
                    strip_of(1))

    builder.read(shp.TOP_STATUS, builder.line_time(3, skewed[1]) // NS + 1500)

    # sensor 2 at full rate across the second boundary, where the extended time's top bit
    # changes in every queue and window entry
    stream = streams[2]
    first_line = stream.line_for(2 * boundary - 400)
    full_rate(stream, first_line, first_line + 700, strip_of(2), 0.249)
    queued_partners(stream, stream.local(first_line + 760), strip_of(2))
    p_sharing_a_unit(stream, stream.local(first_line + 900), strip_of(2))

    last = max(line for sensor in range(4) for line in builder.lines[sensor])
    builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, last) // NS + 1500)
    return builder.finish()


# The debt hold: sensor 2 sends more pairs than the output path holds, the first of them in
# groups of one time unit and the rest one per cluster, so that each pair that may be lost
# is covered by one drop. up_ready stays low until its n sorter's R is DEBT_MARGIN units
# past the third epoch boundary. The clusters that its pairer cannot take reach the age
# limit, and so does the epoch marker of the first boundary behind them, which is kept as
# a count together with the next two. The margin sets the cycle on which the markers
# leave the count. At 320 or 324 units a debt epoch whose bit 1 flips in every cycle it
# is held reads right again by then, and at 322 it does not.
DEBT_LOW_NS = 44000
DEBT_GROUPS = 16
DEBT_SINGLE_LINES = 300
DEBT_MARGIN = 322
DEBT_PROBE_AHEAD = 100
DEBT_SLACK = 20


def case_backpressure():
    builder = Builder("backpressure", 6)
    strobes = [FIRST_STROBE + EPOCH_LINES * index for index in range(4)]
    idle_strobes(builder, (3,), strobes)
    streams = [Stream(builder, sensor, strobes) for sensor in range(3)]

    # sensor 0 at one pair per cycle
    builder.write_table(0, strip_of(0), *P_RANGE)
    builder.write_param(0, 2, shp.DEFAULT_Q)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stop = start + 1700
    one_match_per_n(streams[0], start, stop, strip_of(0))
    low_ns = builder.line_time(0, start + 50) // NS
    high_ns = builder.line_time(0, stop) // NS - 100
    builder.event(low_ns, READY_LOW)
    builder.event(high_ns, READY_HIGH)
    builder.read(shp.TOP_OBUF_FULL, high_ns + 2000)

    # debt hold
    builder.write_table(2, strip_of(2), *P_RANGE)
    builder.write_table(1, strip_of(1), *P_RANGE)
    fill = builder.line_at(2, DEBT_LOW_NS * NS)
    builder.event(builder.line_time(2, fill) // NS - 200, READY_LOW)
    for group in range(DEBT_GROUPS):
        one_unit_group(streams[2], fill + 10 * group, strip_of(2))
    single = fill + 10 * DEBT_GROUPS + 10
    matched_lines(streams[2], single, single + DEBT_SINGLE_LINES, strip_of(2))
    boundary = 3 * shp.EPOCH_UNITS
    debt_high_ns = builder.line_time(2, streams[2].line_for(boundary + shp.N_DELAY + DEBT_MARGIN)) // NS
    builder.event(debt_high_ns, READY_HIGH)

    # Sensor 1 has a pair held in its link through the hold and one compared after it.
    # The second lies above the last boundary in debt, so only the watermarks of sensor 2
    # let it pass before that sensor's next epoch marker.
    probe = streams[1]
    held = probe.new_n(boundary - shp.EPOCH_UNITS // 2, strip_of(1))
    probe.place_partner(held)
    later = probe.new_n(boundary + shp.N_DELAY + DEBT_MARGIN + DEBT_PROBE_AHEAD, strip_of(1))
    probe.place_partner(later)
    compare_ns = builder.line_time(1, probe.line_for(later[0] + shp.N_DELAY)) // NS
    cycles = (compare_ns - debt_high_ns) // 10 + 2 * shp.PAIR_LATENCY + DEBT_SLACK

    after = high_ns + DRAIN_NS
    for register in (0x008, 0x00B):
        builder.read(register, after)
    for register in (0x2008, 0x200B):
        builder.read(register, debt_high_ns + DRAIN_NS)
    builder.read(shp.TOP_PAIRS_ISSUED)
    case = builder.finish()
    case.spans = [(1, held[0], later[0], cycles)]
    return case


# Time for the output buffer and one full n sorter to drain after up_ready returns
DRAIN_NS = 22000


def case_skew():
    builder = Builder("skew", 7)
    standard_tables(builder, range(4))
    start = builder.line_at(0, (builder.settled_ns() + 400) * NS)
    stop = start + 1600
    for sensor in range(4):
        strobe = FIRST_STROBE + (20 if sensor == 3 else 0)
        stream = Stream(builder, sensor, [strobe])
        jitter = 64 if sensor == 1 else 8
        offset = 20 if sensor == 3 else 0
        full_rate(stream, start + offset, stop + offset, strip_of(sensor), 0.249,
                  phase=sensor, jitter=jitter, n_share=0.7 if sensor == 1 else 1.0)
    after = builder.line_time(0, stop + 20) // NS + 2000
    builder.read(0x300A, after)
    builder.read(0x1006)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


def case_overlap():
    builder = Builder("overlap", 9)
    builder.write_table(0, 10, 100, 600)
    builder.write_table(1, 20, 200, 900)
    idle_strobes(builder, (2, 3), [FIRST_STROBE])
    streams = [Stream(builder, 0, [FIRST_STROBE]), Stream(builder, 1, [FIRST_STROBE])]
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stop = start + 2000

    # table writes while sensor 0 runs at full rate on strip 10
    builder.write_table(0, 11, 700, 1500, after_ns=builder.line_time(0, start) // NS + 500)
    builder.write_table(0, 12, 0, 2047, enable=False)
    use_from = builder.line_at(0, (builder.settled_ns() + 300) * NS)
    rewrite = builder.write_table(1, 20, 1000, 1800)
    rewrite_end = builder.frame_end_ns(rewrite)

    # sensor 0: strips 11 and 12 once written, first and last of the range and beyond
    stream = streams[0]
    for k in range(use_from, stop - 10, 7):
        strip = 11 if k % 2 else 12
        n = stream.new_n(stream.local(k) - 3, strip, k=k + 1, avoid=False,
                         charge=builder.random.randint(0, 127))
        centroid = builder.random.choice([700, 1500, 699, 1501, 1100])
        stream.place("p", n[0] + builder.random.randint(-8, 8), centroid, n[2], k=k + 2)
    full_rate(stream, start, stop, 10, 0.3, n_share=0.9)

    # sensor 1: strip 20 rewritten in a gap of its traffic
    stream = streams[1]
    gap_start = builder.line_at(1, (rewrite_end - 2500) * NS)
    gap_end = builder.line_at(1, (rewrite_end + 2000) * NS)
    builder.tables[1][20] = (200, 900, True)
    for k in range(start, gap_start, 5):
        n = stream.new_n(stream.local(k) - 2, 20, k=k, avoid=False, charge=60)
        centroid = builder.random.choice([200, 900, 199, 901, 1000, 1800, 550])
        stream.place("p", n[0] + builder.random.randint(-8, 8), centroid, 60 + k % 7, k=k + 1)
    builder.tables[1][20] = (1000, 1800, True)
    for k in range(gap_end, stop, 5):
        n = stream.new_n(stream.local(k) - 2, 20, k=k, avoid=False, charge=60)
        centroid = builder.random.choice([200, 900, 999, 1000, 1800, 1801, 1400])
        stream.place("p", n[0] + builder.random.randint(-8, 8), centroid, 60 + k % 7, k=k + 1)

    # sensor 2: one late p cluster per line, and P_LATE read while it counts, in the cycle
    # in which a carry into its second byte is still on its way
    stream = Stream(builder, 2, [FIRST_STROBE])
    late_base = builder.line_at(2, (rewrite_end + 1000) * NS)
    late_first = late_base + LATE_SHIFT
    for k in range(late_first, late_first + 600):
        stream.place("p", stream.local(k) - 300, 1000, 40, k=k)
    builder.read(0x2006, builder.line_time(2, late_base + 300) // NS)

    after = builder.line_time(0, stop) // NS + 2000
    builder.read(0x0400 | 11, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


# Lines by which the late p clusters of overlap start before the reference line of the
# read. With -7 the 512th one is counted in the cycle before the partition samples P_LATE,
# as measured on the RTL. The read is judged by its range either way.
LATE_SHIFT = -7


def crowded_groups(stream, ext, strip, groups=3):
    """two, four and six p more than the window holds within T of two n, four to a time unit"""
    for group in range(groups):
        base = ext + 200 * group
        count = shp.WINDOW_DEPTH + 2 * group + 2
        for index in range(count):
            stream.place("p", base + index // 4, 600 + 20 * index, 64, delay=0)
        stream.new_n(base + 3, strip, charge=64, avoid=False)
        stream.new_n(base + 4, strip, charge=66, avoid=False)


def n_sharing_a_unit(stream, ext, strip, steps=128, step=19):
    """three to six n in one time unit, again and again, with one p that matches them all"""
    time = ext
    for number in range(steps):
        count = 3 + number % 4
        charge = 8 + number % 100
        for index in range(count):
            stream.new_n(time, strip, charge=charge + index, avoid=False)
        stream.place("p", time, 600 + 3 * number, charge)
        time += step


def p_sharing_a_unit(stream, ext, strip, count=6, spacing=40):
    """two and four p clusters in one time unit, all partners of one n"""
    for group in range(count):
        base = ext + spacing * group
        charge = 30 + 12 * group
        for index in range(2 + 2 * (group % 2)):
            stream.place("p", base, 620 + 90 * index, charge + index)
        stream.new_n(base + 1 + group % 3, strip, charge=charge, avoid=False)


def queued_partners(stream, ext, strip, count=4, spacing=100):
    """p clusters queued behind a full window extension when their n is loaded

    Each burst has an n, then eight p clusters just beyond its limit that all match
    the next n, then six more beyond that, two to a time unit, that match a third n.
    The first four wait in the window's extra entries and the rest fill the p queue, so
    the next n finds its partners in queue entries and admits them two at a time, and
    the p sorter holds its delivery while the queue is full.
    """
    t = stream.params()[0]
    for burst in range(count):
        base = ext + spacing * burst
        charge = 20 + 10 * burst
        stream.new_n(base, strip, charge=charge + 40, avoid=False)
        for index in range(8):
            stream.place("p", base + t + 1 + index, 620 + 40 * index, charge)
        stream.new_n(base + t + 3 + burst % 3, strip, charge=charge + 2, avoid=False)
        for index in range(6):
            stream.place("p", base + 2 * t + 13 + index // 2, 640 + 40 * index, charge + 60)
        stream.new_n(base + 2 * t + 14, strip, charge=charge + 62, avoid=False)


def lagging_compare(stream, ext, strip, burst=13, lead=64):
    """an n read late behind a burst of n clusters, with p clusters lead units ahead of it

    The burst shares three time units and matches nothing, so the last n reaches
    the compare about burst cycles late. By then the p sorter has delivered the p
    clusters lead units ahead, and four of them fill the window's extra entries while
    eight partners of the last n sit behind them.
    """
    for index in range(8):
        stream.place("p", ext - 2 + index // 2, 560 + 50 * index, 100)
    for index in range(burst):
        stream.new_n(ext - 3 + index // 4, strip, charge=10 + index, avoid=False)
    stream.new_n(ext, strip, charge=100, avoid=False)
    for index in range(8):
        stream.place("p", ext + lead + index // 4, 900 + 30 * index, 20)


def limit_partners(stream, ext, strip, spacing=40):
    """a partner at T above its n, arriving behind a few queued p clusters

    Each burst has an n, then two to seven p clusters beyond its limit, and the next n
    matches them all and one more p at T above it, whose time stamp has bit 1 clear.
    """
    t = stream.params()[0]
    base = ext
    for count in range(2, 8):
        for gap in (1, 3, 5):
            stream.new_n(base, strip, charge=20, avoid=False)
            second = base + t + 1 + gap
            edge = second + t
            while edge & 2:
                second += 1
                edge += 1
            for index in range(count):
                stream.place("p", base + t + 1 + index // 2, 600 + 40 * index, 90)
            stream.new_n(second, strip, charge=90, avoid=False)
            stream.place("p", edge, 1400, 92)
            base += spacing


def late_limits(stream, k, strip):
    """p and n clusters exactly at R and one unit below it

    The late p would match the n at R, and the late n has a p partner, so a sorter that
    took either would issue a pair that the model does not expect.
    """
    stream.new_n(stream.local(k) - shp.P_DELAY + 1, strip, k=k, charge=50, avoid=False)
    stream.place("p", stream.local(k) - shp.P_DELAY, 1000, 50, k=k)
    stream.place("p", stream.local(k + 1) - shp.P_DELAY - 1, 1001, 50, k=k + 1)
    n = stream.new_n(stream.local(k + 3) - shp.N_DELAY, strip, k=k + 3, charge=70, avoid=False)
    stream.place("p", n[0] + 1, 1002, 70)
    n = stream.new_n(stream.local(k + 4) - shp.N_DELAY - 1, strip, k=k + 4, charge=90,
                     avoid=False)
    stream.place("p", n[0] + 1, 1003, 90)


def tag_limits(stream, k, strip):
    """time stamps 4, 5 and 400 units ahead of the local time on both sides

    4 ahead is still the current epoch. 5 and 400 ahead are taken as the previous epoch
    and are late. Each late cluster has a would-be partner, so taking it as a future
    cluster would issue a pair.
    """
    stream.place("p", stream.local(k) + 4, 1100, 20, k=k)
    stream.new_n(stream.local(k) + 2, strip, charge=20, avoid=False)
    stream.place("p", stream.local(k + 1) + 5, 1101, 20, k=k + 1, ahead=True)
    far = stream.local(k + 2) + 400
    stream.place("p", far, 1102, 24, k=k + 2, ahead=True)
    stream.new_n(far + 1, strip, charge=24, avoid=False)
    k += 40
    n = stream.place("n", stream.local(k) + 4, 2 * strip, 30, k=k)
    stream.place("p", stream.local(k) + 3, 1103, 30)
    stream.place("n", stream.local(k + 1) + 5, 2 * strip, 32, k=k + 1, ahead=True)
    stream.place("p", stream.local(k + 1) + 6, 1104, 32)


def crowd_at_load(stream, ext, strip, repeats=6, spacing=60):
    """an n with nine p clusters within T, loaded behind an n with eight

    The p cluster at or above the later n and two beyond its limit are admitted early,
    so the window holds the nine within T from the third entry on when the later n
    loads, and only the flags of that load can take it in passes.
    """
    t = stream.params()[0]
    for repeat in range(repeats):
        n = ext + spacing * repeat
        charge = 10 + 8 * repeat
        stream.new_n(n - t - 1, strip, charge=charge + 35, avoid=False)
        for index in range(t):
            stream.place("p", n - t + index, 600 + 40 * index, charge + 70)
        stream.place("p", n + (t * (repeat % 3)) // 2, 1000, charge)
        stream.place("p", n + t + 1, 1100, charge + 55)
        stream.place("p", n + t + 2, 1200, charge + 55)
        stream.new_n(n, strip, charge=charge, avoid=False)


def spill_at_load(stream, k, strip, crowd=1):
    """8 p clusters of one unit on lines k to k + 7 with crowd n partners, whose pairs keep
    the spill slots busy while six p clusters on the next units are admitted, then an n
    cluster 9 or 10 units on with its partner at +T, time bit 1 clear, on one line"""
    base = stream.local(k) - 2
    for index in range(8):
        stream.place("p", base, P_RANGE[0] + 40 * index + k % 7, 64, k=k + index)
    for index in range(crowd):
        stream.place("n", base, 2 * strip + index % 2, 58 + index, k=k + index)
    n_time = base + 9
    while ((n_time + 8) >> 1) & 1:
        n_time += 1
    line = k + 8
    for step in range(6):
        line = max(line, stream.line_for(base + 9 + step))
        stream.place("p", base + 9 + step, P_RANGE[0] + 252, 100 + line % 20, k=line)
        line += 1
    line = max(line, stream.line_for(n_time + 8))
    stream.place("p", n_time + 8, P_RANGE[0] + 536, 30, k=line)
    stream.place("n", n_time, 2 * strip, 30, k=line)


def case_overflow():
    builder = Builder("overflow", 10)
    standard_tables(builder, range(4))
    stream = Stream(builder, 0, [FIRST_STROBE])
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)

    # clusters of the previous epoch, just after the first strobe
    for k in range(FIRST_STROBE + 4, FIRST_STROBE + 12):
        stream.place("p", -10 - k % 5, 700, 60, k=k)
        stream.place("n", -8 - k % 5, 2 * strip_of(0), 60, k=k)

    ext = stream.local(start + 50)
    crowded_groups(stream, ext, strip_of(0))

    # sensor 3: the same crowding, partners queued, late and at T, then shared time units
    third = Stream(builder, 3, [FIRST_STROBE])
    third_ext = third.local(start + 50)
    crowded_groups(third, third_ext + 100, strip_of(3))
    queued_partners(third, third_ext + 560, strip_of(3), spacing=80)
    lagging_compare(third, third_ext + 900, strip_of(3))
    limit_partners(third, third_ext + 1160, strip_of(3))
    n_sharing_a_unit(third, third_ext + 1960, strip_of(3))

    # six p in one time unit, all partners of one n
    full = ext + 800
    for slot in range(6):
        stream.place("p", full, 900 + slot, 30)
    stream.new_n(full + 1, strip_of(0), charge=30, avoid=False)

    late_limits(stream, stream.line_for(ext + 1100), strip_of(0))
    tag_limits(stream, stream.line_for(ext + 1300), strip_of(0))

    # sensors 1 and 2: crowded n clusters, the last with nothing pending before it, then
    # limits of the sorters. Their last n clusters have no p cluster after them, so only the p
    # stream's bound lets them be compared.
    streams = {0: stream, 3: third}
    for sensor in (1, 2):
        other = Stream(builder, sensor, [FIRST_STROBE])
        streams[sensor] = other
        other_ext = third_ext + 5200 + 600 * sensor
        crowd_at_load(other, other_ext - 300, strip_of(sensor), repeats=3)
        crowded_groups(other, other_ext, strip_of(sensor), groups=1)
        late_limits(other, other.line_for(other_ext + 250), strip_of(sensor))
        tag_limits(other, other.line_for(other_ext + 400), strip_of(sensor))
    late_limits(third, third.line_for(third_ext + 4500), strip_of(3))
    tag_limits(third, third.line_for(third_ext + 4650), strip_of(3))
    crowd_at_load(third, third_ext + 5300, strip_of(3))
    third.new_n(third_ext + 5800, strip_of(3), avoid=False)
    crowd_at_load(stream, third_ext + 5500, strip_of(0), repeats=3)

    # on every sensor, an n cluster loaded as its partner at +T arrives while a spill slot
    # blocks admission, at each phase of the local time against the lines
    last = max(max(lines) for lines in builder.lines if lines)
    for sensor, other in streams.items():
        for shift in range(5):
            spill_at_load(other, last + 100 + 20 * sensor + 71 * shift, strip_of(sensor))

    last = max(max(lines) for lines in builder.lines if lines)
    after = builder.line_time(0, last) // NS + 1500
    for register in (0x00C, 0x006, 0x009):
        builder.read(register, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


def matched_lines(stream, first_line, last_line, strip, step=1):
    """one p and one n on every step-th line, each n with one partner at its own time

    Charges step by 20 over six lines, so no p matches an n within T = 8 of it but its
    own, and every cluster belongs to exactly one pair.
    """
    for k in range(first_line, last_line, step):
        charge = 5 + 20 * (k % 6)
        stream.new_n(stream.local(k), strip, k=k, charge=charge, avoid=False)
        stream.place("p", stream.local(k), stream.random.randint(*P_RANGE), charge, k=k)


STALL_LEAD = 400
STALL_LINES = 2300
STALL_DRAIN_NS = 26000


def case_stall():
    builder = Builder("stall", 15)
    standard_tables(builder, range(4))
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    streams = [Stream(builder, sensor, [FIRST_STROBE]) for sensor in range(4)]

    # four sensors busy, sensor 0 at one pair per cycle, so the merge holds it back
    end_line = start + STALL_LEAD + STALL_LINES
    matched_lines(streams[0], start, end_line, strip_of(0))
    for sensor in (1, 2, 3):
        full_rate(streams[sensor], start, start + STALL_LEAD, strip_of(sensor), 0.249,
                  phase=sensor)

    # then up_ready low while sensor 0 runs on, until both its sorters are full
    low_ns = builder.line_time(0, start + STALL_LEAD) // NS
    high_ns = builder.line_time(0, end_line) // NS + 1000
    builder.event(low_ns, READY_LOW)
    builder.event(high_ns, READY_HIGH)
    for register in (0x008, 0x00B):
        builder.read(register, high_ns + STALL_DRAIN_NS)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


PILEUP = 40


# Look-ahead behind the pileup: p clusters on every line from DRAIN_FIRST lines after
# the pileup, so the p ring holds a backlog when the pairer returns, and DRAIN_PAIRS
# single pairs whose spacing alternates between DRAIN_GAPS units. A short gap leaves
# fewer than 32 p clusters below the skip bound, so its look-ahead fails.
DRAIN_FIRST = 2200
DRAIN_PAIRS = 24
DRAIN_GAPS = (70, 300)
DRAIN_SLACK = 2


def lookahead_drain(stream, k, strip):
    """single pairs behind a p backlog; returns the last line and the short-gap spans

    Each span is a pair of n clusters one short gap apart, with the most core cycles that
    may pass between their pairs: every p cluster after the first one's limit up to the
    second one's is delivered at one per cycle, and DRAIN_SLACK covers the pipeline. A
    failed look-ahead takes no delivery's read slot, so it adds nothing.
    """
    t = stream.params()[0]
    ext = stream.local(k) + 40
    placed = []
    for index in range(DRAIN_PAIRS):
        line = stream.line_for(ext)
        n = stream.new_n(ext, strip, k=line, charge=60, avoid=False)
        stream.place("p", ext, stream.random.randint(*P_RANGE), 60, k=line)
        placed.append(n)
        ext += DRAIN_GAPS[index % len(DRAIN_GAPS)]
    last = placed[-1][3]
    for line in range(k, last + 1):
        if stream.free("p", line):
            stream.filler_p(stream.local(line) - stream.random.randint(0, 2), k=line)
    spans = []
    for index in range(0, DRAIN_PAIRS - 1, len(DRAIN_GAPS)):
        first, second = placed[index], placed[index + 1]
        low = bisect.bisect_right(stream.p_times, first[0] + t)
        high = bisect.bisect_right(stream.p_times, second[0] + t)
        cycles = high - low + DRAIN_SLACK
        spans.append((stream.sensor, first[0], second[0], cycles))
    return last, spans


def case_pileup():
    builder = Builder("pileup", 16)
    builder.write_table(0, strip_of(0), *P_RANGE)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stream = Stream(builder, 0, [FIRST_STROBE])

    # 40 p and 40 n of one time unit, each n a partner of every p
    time = stream.local(start)
    for index in range(PILEUP):
        stream.place("p", time, P_RANGE[0] + 20 * index, 64, k=start + index)
        stream.place("n", time, 2 * strip_of(0) + index % 2, 56 + index // 2, k=start + index)

    # single pairs behind the p backlog that the pileup leaves
    drain = start + PILEUP + DRAIN_FIRST
    last, spans = lookahead_drain(stream, drain, strip_of(0))

    after = max(builder.line_time(0, start + PILEUP) // NS + 35000,
                builder.line_time(0, last) // NS + 3000)
    builder.read(0x00C, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    case = builder.finish()
    case.spans = spans
    return case


def crowded_n(stream, ext, strip, count, matching=None, charge=60):
    """an n with count p clusters within T, behind an n with WINDOW_DEPTH partners

    The earlier n lies 2T + 1 units before it, so the two share no p cluster, and its
    pairs keep the pairer busy until the crowded n is due. Only the first matching p
    clusters of the crowded n have its charge.
    """
    t = stream.params()[0]
    depth = shp.WINDOW_DEPTH
    matching = count if matching is None else matching
    before = ext - 2 * t - 1
    for index in range(depth):
        stream.place("p", before - t + 2 * index, 560 + 20 * index, charge + 40)
    stream.new_n(before, strip, charge=charge + 40, avoid=False)
    for index in range(count):
        time = ext - t + (2 * t * index) // max(1, count - 1)
        value = charge + index % 5 if index < matching else charge - 30
        stream.place("p", time, 900 + 20 * index, value)
    stream.new_n(ext, strip, charge=charge, avoid=False)


def deep_insertion(stream, k, strip, depth=59, back=30):
    """an n cluster placed among depth held n clusters, with no release in that cycle

    The held n clusters arrive on consecutive lines 4 units ahead of the local time, so
    the n sort stage holds all of them until the first is due. The last one lies back
    units behind the local time and moves the later part of the stage back by one
    entry. Each n has one partner at its own time. The first line is chosen so that the
    last three held n clusters have time bit 7 set.
    """
    while not all((stream.local(k + index) + shp.TAG_AHEAD) & 0x80
                  for index in range(depth - 3, depth)):
        k += 1
    first, last, _ = stream.builder.tables[stream.sensor][strip]
    for index in range(depth + 1):
        time = stream.local(k + index) + (shp.TAG_AHEAD if index < depth else -back)
        charge = 5 + 20 * (index % 6)
        stream.place("n", time, 2 * strip + index % 2, charge, k=k + index)
        stream.place("p", time, stream.random.randint(first, last), charge + 3, k=k + index)


def free_line(stream, side, k):
    while not stream.free(side, k):
        k += 1
    return k


# Cycles from the first lagging compare to the n cluster at R in window. From about 5,180
# cycles on, it waits less than its expiry, and up to about 5,760 the queued n clusters
# are still in the ring when it arrives. Both limits were measured on the RTL.
LAG_LATE_CYCLES = 5470


def epoch_behind(stream, k, strip, span=16, queued=12, late_cycles=LAG_LATE_CYCLES):
    """a pairer more than one epoch behind its n sorter, with n clusters still in the ring

    One n cluster on every line for 67 lines, their times within span units, and 51 p
    clusters of one time unit within T of all of them, none of them a match. Each n is
    taken in passes, which leaves the compare about 6,000 cycles behind. The queued n
    clusters after them, each with one partner, wait in the n ring while the last
    presented n lies more than an epoch below R. An n cluster at R then arrives with
    the sort stage empty. Because the ring stores no epoch bits, it must wait in the
    stage until a presented n lies within an epoch of R, which comes before it expires.
    """
    t = stream.params()[0]
    x = stream.local(k) + 4
    for line in range(k, stream.line_for(x + span + shp.N_DELAY) + 1):
        time = min(x + span, stream.local(line) + shp.TAG_AHEAD)
        if time >= max(x, stream.local(line) - shp.N_DELAY):
            stream.place("n", time, 2 * strip, 10, k=line)
        time = min(x + t, stream.local(line) + shp.TAG_AHEAD)
        if time >= max(x + span - t, stream.local(line) - shp.P_DELAY):
            stream.place("p", time, 100 + line % 300, 100, k=line)
    first, last, _ = stream.builder.tables[stream.sensor][strip]
    y = x + span + 2 * t + 1
    n_line = stream.line_for(x + span + shp.N_DELAY) + 1
    p_line = stream.line_for(x + t + shp.P_DELAY) + 1
    for index in range(queued):
        charge = 5 + 20 * (index % 6)
        n_line = free_line(stream, "n", n_line)
        p_line = free_line(stream, "p", p_line)
        stream.place("n", y + 3 * index, 2 * strip + index % 2, charge, k=n_line)
        stream.place("p", y + 3 * index, stream.random.randint(first, last), charge + 3, k=p_line)
    late = stream.line_for(x + shp.N_DELAY) + late_cycles
    stream.place("n", stream.local(late) - shp.N_DELAY, 2 * strip, 127, k=late)


# Sensor 1 sends its n clusters only once the compare of sensor 0 has caught up, at about
# 67 us, because until then the bound of sensor 0 holds every pair of sensor 1 in the merge.
# Its strobes start at the second epoch, after the timed n clusters of sensor 0. Its p
# clusters start 850 lines before its n clusters, which puts the first crowd behind a pair of
# sensor 1, because the testbench times a crowded n cluster from the pair before it.
WINDOW_REWIND_OFFSETS = (994, 997)
WINDOW_REWIND_START = 6700
WINDOW_REWIND_LEAD = 850


def case_window():
    builder = Builder("window", 17)
    builder.write_table(0, strip_of(0), *P_RANGE)
    strobes = [FIRST_STROBE, FIRST_STROBE + EPOCH_LINES]
    stream = Stream(builder, 0, strobes)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    depth = shp.WINDOW_DEPTH

    # depth + 8 partners, then just over the depth, then a crowd that mostly does not match,
    # then two crowded n one unit apart that share their p clusters
    ext = stream.local(start + 20)
    crowded_n(stream, ext, strip_of(0), depth + 8)
    crowded_n(stream, ext + 100, strip_of(0), depth + 1)
    crowded_n(stream, ext + 200, strip_of(0), depth + 4, matching=4)
    crowded_n(stream, ext + 300, strip_of(0), depth + 8, charge=20)
    stream.new_n(ext + 301, strip_of(0), charge=21, avoid=False)

    # a compare more than an epoch late, and while it lags, an n placed deep in a nearly
    # full n sort stage
    lag_start = max(placed[3] for placed in stream.n_placed + stream.p_placed) + 1
    epoch_behind(stream, lag_start, strip_of(0))
    deep_insertion(stream, lag_start + 400, strip_of(0))

    # depth + 8 partners across the epoch boundary
    crowded_n(stream, shp.EPOCH_UNITS + 2, strip_of(0), depth + 8)

    last = max(builder.lines[0])
    after = builder.line_time(0, last) // NS + 3000

    # Sensor 0 sends one more n cluster, without partners, once its compare has caught up,
    # because the model holds a sensor's merge bound back by the lag of its last n cluster.
    stream.place("n", stream.local(WINDOW_REWIND_START) - REWIND_BEHIND, 2 * strip_of(0),
                 DENSE_SPARSE_CHARGE, k=WINDOW_REWIND_START)

    # rewinds of sensor 1 back across its p ring's last address
    rewind_strip = strip_of(1)
    rewind = Stream(builder, 1, strobes[1:])
    builder.write_table(1, rewind_strip, 0, 2047, after_ns=builder.line_time(1, strobes[1]) // NS)
    builder.write_param(1, 11, 20)
    builder.read(0x00C, after)
    end_line = rewind_rounds(rewind, rewind_strip, WINDOW_REWIND_OFFSETS,
                             WINDOW_REWIND_START - WINDOW_REWIND_LEAD, WINDOW_REWIND_START)

    after = builder.line_time(1, end_line) // NS + 3000
    builder.read((1 << 12) | 0x008, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


STALL_GROUPS = 19
STALL_TAIL = 40
BURST_LINES = 100
LIMIT_CLEARANCE = 640
BURST_SPACING = 600
RELEASE_LINES = 800


def one_unit_group(stream, k, strip, size=8):
    """size p and size n clusters of one time unit on size lines, every n a partner of
    every p"""
    time = stream.local(k)
    for index in range(size):
        stream.place("p", time, P_RANGE[0] + 40 * index, 64, k=k + index)
        stream.place("n", time, 2 * strip + index % 2, 58 + index // 2, k=k + index)


def held_output(builder, stream, start):
    """up_ready falls, then more pairs than the output path holds, so the pairer stops
    with n clusters and their partners in both rings, and n clusters without a partner
    behind them; returns the time after the last of them"""
    builder.event(builder.line_time(0, start) // NS - 200, READY_LOW)
    for group in range(STALL_GROUPS):
        one_unit_group(stream, start + 10 * group, strip_of(0))
    tail = start + 10 * STALL_GROUPS + 10
    for k in range(tail, tail + STALL_TAIL):
        stream.place("n", stream.local(k), 2 * strip_of(0), 10, k=k)
    return stream.local(tail + STALL_TAIL)


def case_epoch_limit():
    builder = Builder("epoch_limit", 17)
    builder.write_table(0, strip_of(0), *P_RANGE)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stream = Stream(builder, 0, [FIRST_STROBE + EPOCH_LINES * index for index in range(3)])
    held = held_output(builder, stream, start)

    # more than one epoch later a p burst, then an n burst, each longer than its sort
    # stage, with the full count read while the stage holds the rest
    p_line = stream.line_for(held + shp.EPOCH_UNITS + LIMIT_CLEARANCE)
    n_line = p_line + BURST_SPACING
    for side, first in (("p", p_line), ("n", n_line)):
        for k in range(first, first + BURST_LINES):
            centroid = P_RANGE[0] + k % 500 if side == "p" else 2 * strip_of(0)
            stream.place(side, stream.local(k) - 2, centroid, k % 100, k=k)
        read_ns = builder.line_time(0, first + BURST_LINES) // NS + 500
        ring = builder.clocks[shp.RING].first_edge_from(read_ns * NS) - 48
        builder.frame(False, 0x008 if side == "p" else 0x00B, start=ring)

    # the output returns once the stages have dropped what they hold
    high_ns = builder.line_time(0, n_line + RELEASE_LINES) // NS
    builder.event(high_ns, READY_HIGH)

    # traffic once the held clusters have been taken
    after = builder.line_at(0, (high_ns + 60000) * NS)
    sparse(stream, after, after + 400, strip_of(0), 2, 0.8)
    end_ns = builder.line_time(0, after + 400) // NS + 30000
    builder.read(0x008, end_ns)
    builder.read(0x00B)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


LONG_BURST_LINES = 300
LONG_FILL_LINES = 2800
LONG_PILEUP = 40
LONG_HOLD_LINES = 5 * EPOCH_LINES
LONG_AFTER_LINES = 3 * EPOCH_LINES
LIGHT_SHARE = 0.05
SETTLE_ROUNDS = 12


def mixed_burst(stream, first_line, lines, strips):
    """p at 0.5 and n at 0.3 per line on three strips, charges 20 to 40, time stamps up
    to 150 (p) and 180 (n) units behind the local time"""
    for k in range(first_line, first_line + lines):
        local = stream.local(k)
        if stream.random.random() < 0.5:
            stream.place("p", local - stream.random.randint(0, 150),
                         stream.random.randint(0, 2047), stream.random.randint(20, 40), k=k)
        if stream.random.random() < 0.3:
            strip = stream.random.choice(strips)
            stream.place("n", local - stream.random.randint(0, 180),
                         2 * strip + stream.random.randint(0, 1), stream.random.randint(20, 40),
                         k=k)


def light_traffic(stream, first_line, last_line, strip):
    """a p and an n each at LIGHT_SHARE of the lines, 50 to 57 units behind the local
    time, charge 30, the n clusters on one strip"""
    placed = []
    for k in range(first_line, last_line):
        local = stream.local(k)
        if stream.random.random() < LIGHT_SHARE:
            stream.place("p", local - stream.random.randint(50, 57), stream.random.randint(0, 2047),
                         30, k=k)
            placed.append(k)
        if stream.random.random() < LIGHT_SHARE:
            stream.place("n", local - stream.random.randint(50, 57),
                         2 * strip + stream.random.randint(0, 1), 30, k=k)
            placed.append(k)
    return set(placed)


def settle(case, removable):
    """Runs the model and leaves out the clusters on removable lines whose pairs depend on
    timing in a stall past the age limit, until none is left"""
    for _ in range(SETTLE_ROUNDS):
        try:
            shp.run_case(case)
            return case
        except shp.StallAmbiguity as error:
            for sensor, side, time in error.clusters:
                k = case.clocks[1 + sensor].first_edge_from(time)
                if k not in removable[sensor]:
                    raise ValueError(f"{case.name}: cluster at line {k} of sensor {sensor} "
                                     "cannot be left out") from error
                line = case.lines[sensor][k]
                if side == "p":
                    line.p_word = None
                else:
                    line.n_word = None
    raise ValueError(f"{case.name}: no settled traffic after {SETTLE_ROUNDS} rounds")


def case_long_stall():
    builder = Builder("long_stall", 18)
    strips = [strip_of(0) + index for index in range(3)]
    for strip in strips:
        builder.write_table(0, strip, 0, 2047)
    builder.write_param(0, 8, 8)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    low_line = start + 2 * LONG_BURST_LINES
    high_line = low_line + LONG_HOLD_LINES
    end_line = high_line + LONG_AFTER_LINES
    epochs = (end_line + 200 - FIRST_STROBE) // EPOCH_LINES + 1
    stream = Stream(builder, 0, [FIRST_STROBE + EPOCH_LINES * index for index in range(epochs)])

    # the reported burst, drained before the output is held
    mixed_burst(stream, start, LONG_BURST_LINES, strips)
    builder.event(builder.line_time(0, low_line) // NS - 200, READY_LOW)

    # a pair every second line, beyond what the output path holds, so the pairer stops
    fill_end = low_line + LONG_FILL_LINES
    matched_lines(stream, low_line, fill_end, strips[0], step=2)

    # held n clusters of one time unit, whose drops keep the p clusters of that unit
    # past their own age limit
    time = stream.local(fill_end + 10)
    for index in range(LONG_PILEUP):
        stream.place("n", time, 2 * strips[0] + index % 2, 26 + index % 9,
                     k=fill_end + 10 + index)
    for index in range(shp.WINDOW_DEPTH):
        stream.place("p", time, 100 + 200 * index, 30, k=fill_end + 10 + index)

    # light traffic through the hold and three epochs after it
    light = light_traffic(stream, fill_end + 10 + LONG_PILEUP + 30, end_line, strips[0])
    builder.event(builder.line_time(0, high_line) // NS, READY_HIGH)

    # drop counts before the held n clusters reach the age limit, once those of one time
    # unit have been dropped, at the end of the hold and after the drain
    aged = stream.line_for(stream.local(low_line) + shp.N_AGE_LIMIT + shp.N_DELAY)
    gone = stream.line_for(time + shp.N_AGE_LIMIT + shp.N_DELAY) + 2 * LONG_PILEUP + 100
    for line in (aged, gone):
        for register in (0x008, 0x00B):
            builder.read(register, builder.line_time(0, line) // NS)
    for register in (0x008, 0x00B):
        builder.read(register, builder.line_time(0, high_line) // NS - 5000)
    after = builder.line_time(0, end_line) // NS + 30000
    for register in (0x008, 0x00B, 0x004):
        builder.read(register, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return settle(builder.finish(), [light, set(), set(), set()])


BACKLOG_BURSTS = 6
BACKLOG_BURST_LINES = 60
BACKLOG_SPARSE_LINES = 2500
BACKLOG_SPARSE_SHARE = 0.02


def case_p_backlog():
    builder = Builder("p_backlog", 19)
    strips = [strip_of(0), strip_of(0) + 1]
    for strip in strips:
        builder.write_table(0, strip, 0, 2047)
    builder.write_param(0, 11, 127)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    end_line = start + BACKLOG_BURSTS * (BACKLOG_BURST_LINES + BACKLOG_SPARSE_LINES)
    epochs = (end_line + 200 - FIRST_STROBE) // EPOCH_LINES + 1
    stream = Stream(builder, 0, [FIRST_STROBE + EPOCH_LINES * index for index in range(epochs)])
    behind = builder.random.randint(60, 119)

    # a p cluster on every line from the first strobe on, at a fixed distance behind
    for k in range(FIRST_STROBE + shp.STROBE_MARGIN + 1, end_line):
        stream.place("p", stream.local(k) - behind, builder.random.randint(0, 2047),
                     builder.random.randint(0, 127), k=k)

    # n bursts of about 450 pairs, each followed by sparse n clusters, with P_FULL read
    # after each
    k = start
    for _ in range(BACKLOG_BURSTS):
        for line in range(k, k + BACKLOG_BURST_LINES + BACKLOG_SPARSE_LINES):
            if line < k + BACKLOG_BURST_LINES or \
                    builder.random.random() < BACKLOG_SPARSE_SHARE:
                stream.place("n", stream.local(line) - behind - builder.random.randint(0, 2),
                             2 * strips[0] + builder.random.randint(0, 1),
                             builder.random.randint(0, 127), k=line)
        k += BACKLOG_BURST_LINES + BACKLOG_SPARSE_LINES
        builder.read(0x008, builder.line_time(0, k) // NS)
    builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, end_line) // NS + 3000)
    return builder.finish()


MARKER_GROUPS = 16
MARKER_SINGLES = 200
MARKER_CHARGE = 60
MARKER_WAITING = (9000, 40)
MARKER_EXPIRED = 14
MARKER_BELOW = [32368 + 30 * index for index in range(10)]
MARKER_ABOVE = [32808 + 10 * index for index in range(5)]
MARKER_RELEASE = 32828


def case_marker_order():
    builder = Builder("marker_order", 21)
    strips = [strip_of(0) + index for index in range(3)]
    for strip in strips:
        builder.write_table(0, strip, 0, 2047)
    builder.write_param(0, 8, 127)
    first = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    stream = Stream(builder, 0, [first + EPOCH_LINES * index for index in range(5)])
    builder.event(builder.line_time(0, first) // NS - 200, READY_LOW)

    # more pairs than the output path holds, so the pairer stops with n clusters held.
    # The pairs where it can stop belong to one n and one p each, 9 or 10 units apart,
    # because the model cannot judge the count of a cluster in several of them.
    for group in range(MARKER_GROUPS):
        one_unit_group(stream, first + 19 + 10 * group, strips[0])
    k = first + 19 + 10 * MARKER_GROUPS
    for _ in range(MARKER_SINGLES):
        stream.place("n", stream.local(k), 2 * strips[0], MARKER_CHARGE, k=k)
        stream.place("p", stream.local(k), stream.random.randint(*P_RANGE), MARKER_CHARGE, k=k)
        k += 3

    # n clusters that wait behind the held ones, and keep the n ring spanning more than
    # an epoch once the held ones have been dropped at the age limit
    waiting, count = MARKER_WAITING
    for index in range(count):
        stream.place("n", waiting + index, 2 * strips[0], MARKER_CHARGE,
                     k=stream.line_for(waiting + 60) + index)

    # below the boundary at 2 epochs: n clusters that expire in the sort stage just as R
    # passes it, then n clusters with a partner each behind them, then pairs above it
    boundary = 2 * shp.EPOCH_UNITS
    oldest = boundary - shp.DROP_AGE - MARKER_EXPIRED
    for index in range(MARKER_EXPIRED):
        stream.place("n", oldest + index, 2 * strips[0], MARKER_CHARGE,
                     k=stream.line_for(oldest + 80) + index)
    for time in MARKER_BELOW + MARKER_ABOVE:
        k = stream.line_for(time + 10)
        stream.place("n", time, 2 * strips[0], MARKER_CHARGE, k=k)
        stream.place("p", time, stream.random.randint(*P_RANGE), MARKER_CHARGE, k=k)

    # the output returns once the n sorter's R has passed the last pairs
    release = stream.line_for(MARKER_RELEASE + shp.N_DELAY) + 1
    builder.event(builder.line_time(0, release) // NS, READY_HIGH)
    after = builder.line_time(0, release) // NS + 60000
    for register in (0x008, 0x00B, 0x004):
        builder.read(register, after)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


DENSE_SPARSE_SHARE = 0.3
DENSE_P_CHARGE = 40
DENSE_BURST_CHARGE = 20
DENSE_SPARSE_CHARGE = 127


def case_p_backlog_dense():
    builder = Builder("p_backlog_dense", 20)
    strips = [strip_of(0), strip_of(0) + 1]
    for strip in strips:
        builder.write_table(0, strip, 0, 2047)
    builder.write_param(0, 11, 20)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    end_line = start + BACKLOG_BURSTS * (BACKLOG_BURST_LINES + BACKLOG_SPARSE_LINES)
    epochs = (end_line + 200 - FIRST_STROBE) // EPOCH_LINES + 1
    stream = Stream(builder, 0, [FIRST_STROBE + EPOCH_LINES * index for index in range(epochs)])
    behind = builder.random.randint(60, 119)

    # a p cluster on every line from the first strobe on, at a fixed distance behind
    for k in range(FIRST_STROBE + shp.STROBE_MARGIN + 1, end_line):
        stream.place("p", stream.local(k) - behind, builder.random.randint(0, 2047),
                     builder.random.randint(0, DENSE_P_CHARGE), k=k)

    # n bursts that match every p in range, then n clusters on 30% of the lines whose
    # charge keeps them without a partner, with P_FULL read after each period
    k = start
    for _ in range(BACKLOG_BURSTS):
        for line in range(k, k + BACKLOG_BURST_LINES + BACKLOG_SPARSE_LINES):
            if line < k + BACKLOG_BURST_LINES:
                charge = DENSE_BURST_CHARGE
            elif builder.random.random() < DENSE_SPARSE_SHARE:
                charge = DENSE_SPARSE_CHARGE
            else:
                continue
            stream.place("n", stream.local(line) - behind - builder.random.randint(0, 2),
                         2 * strips[0] + builder.random.randint(0, 1), charge, k=line)
        k += BACKLOG_BURST_LINES + BACKLOG_SPARSE_LINES
        builder.read(0x008, builder.line_time(0, k) // NS)
    builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, end_line) // NS + 3000)
    return builder.finish()


DRAIN_BURSTS = 3
DRAIN_SPARSE_LINES = 21372
DRAIN_N_SPACING = 12
DRAIN_P_GAP = 50


def case_p_backlog_drain():
    builder = Builder("p_backlog_drain", 22)
    strips = [strip_of(0), strip_of(0) + 1]
    for strip in strips:
        builder.write_table(0, strip, 0, 2047)
    builder.write_param(0, 11, 20)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    end_line = start + DRAIN_BURSTS * (BACKLOG_BURST_LINES + DRAIN_SPARSE_LINES)
    epochs = (end_line + 200 - FIRST_STROBE) // EPOCH_LINES + 1
    stream = Stream(builder, 0, [FIRST_STROBE + EPOCH_LINES * index for index in range(epochs)])
    behind = builder.random.randint(60, 119)

    # a p cluster on every line but each 50th from the first strobe on, at a fixed
    # distance behind
    for k in range(FIRST_STROBE + shp.STROBE_MARGIN + 1, end_line):
        if k % DRAIN_P_GAP == 0:
            continue
        stream.place("p", stream.local(k) - behind, builder.random.randint(0, 2047),
                     builder.random.randint(0, DENSE_P_CHARGE), k=k)

    # n bursts that match every p in range, then an n cluster without a partner on every
    # 12th line, 38 or 39 units apart, with P_FULL read after each period. Sparse periods
    # of 40,000 lines would take the case past the 65,536 lines of its files, so each
    # is cut to the 21,372 lines that fit behind the configuration.
    k = start
    for _ in range(DRAIN_BURSTS):
        for line in range(k, k + BACKLOG_BURST_LINES):
            stream.place("n", stream.local(line) - behind - builder.random.randint(0, 2),
                         2 * strips[0] + builder.random.randint(0, 1), DENSE_BURST_CHARGE,
                         k=line)
        k += BACKLOG_BURST_LINES
        for line in range(k, k + DRAIN_SPARSE_LINES, DRAIN_N_SPACING):
            stream.place("n", stream.local(line) - behind,
                         2 * strips[0] + builder.random.randint(0, 1), DENSE_SPARSE_CHARGE,
                         k=line)
        k += DRAIN_SPARSE_LINES
        builder.read(0x008, builder.line_time(0, k) // NS)
    builder.read(shp.TOP_PAIRS_ISSUED, builder.line_time(0, end_line) // NS + 3000)
    return builder.finish()


REWIND_OFFSETS = (994, 997, 1000, 996)
REWIND_BEHIND = 40
REWIND_P_SHARE = 0.97
REWIND_CROWD_LINES = 30
REWIND_BURST_GAP = 300
REWIND_BURST_LINES = 20
REWIND_N_SPACING = 50
REWIND_TAIL_LINES = 400
REWIND_READ_LINES = 600


def rewind_crowd(stream, k, strip, behind):
    """p clusters one unit apart from T before an n cluster to 18 units after it, on
    consecutive lines, and the n cluster on the last of them; returns its time"""
    t = stream.params()[0]
    time = stream.local(k) - behind
    for index in range(REWIND_CROWD_LINES):
        stream.place("p", time - t + index, stream.random.randint(0, 2047),
                     stream.random.randint(0, DENSE_P_CHARGE), k=k + index)
    stream.place("n", time, 2 * strip + stream.random.randint(0, 1), DENSE_BURST_CHARGE,
                 k=k + REWIND_CROWD_LINES - 1)
    return time


def rewind_rounds(stream, strip, offsets, first_line, start):
    """p clusters on most lines from first_line on, and from start on a crowd at each
    offset of the p ring, one lap apart, with an n burst and a drain after each crowd;
    returns the last line"""
    builder = stream.builder
    t = stream.params()[0]
    base = stream.sensor << 12

    def background(k):
        if builder.random.random() < REWIND_P_SHARE:
            stream.place("p", stream.local(k) - REWIND_BEHIND, builder.random.randint(0, 2047),
                         builder.random.randint(0, DENSE_P_CHARGE), k=k)

    def retain_index(k):
        return bisect.bisect_left(stream.p_times, stream.local(k) - REWIND_BEHIND - t)

    # Each crowd starts once the count of p clusters before its first one, which is that
    # cluster's ring address and the retain address of both rewinds, reaches the lap's
    # offset. The read lies 18 to 20 entries past it at the first rewind and 34 at the
    # second (measured on the RTL), so an offset from 990 to 1,003 takes the second
    # rewind alone back across the ring's last address. Two such rewinds in one crowd
    # would cancel in a read that keeps its lap bit. The p clusters start at local time 40,
    # because earlier ones would be late and take no ring address.
    k = first_line
    while stream.local(k) < REWIND_BEHIND:
        k += 1
    crowds = []
    bursts = []
    for lap, offset in enumerate(offsets):
        target = lap * shp.SORTER_CAPACITY + offset
        while k < start or retain_index(k) < target:
            background(k)
            k += 1
        if retain_index(k) != target:
            raise ValueError(f"{builder.name}: no line for ring address {offset}")
        crowds.append(rewind_crowd(stream, k, strip, REWIND_BEHIND))
        k += REWIND_CROWD_LINES
        bursts.append(k - 1 + REWIND_BURST_GAP)
    end_line = bursts[-1] + REWIND_BURST_LINES + REWIND_TAIL_LINES
    if end_line + 200 > stream.strobes[-1] + EPOCH_LINES:
        raise ValueError(f"{builder.name}: traffic runs past the last strobe's epoch")
    while k < end_line:
        background(k)
        k += 1

    # n bursts with about 7 partners each, which hold the compare and leave a p backlog
    for first in bursts:
        for line in range(first, first + REWIND_BURST_LINES):
            stream.place("n", stream.local(line) - REWIND_BEHIND - builder.random.randint(0, 2),
                         2 * strip + builder.random.randint(0, 1), DENSE_BURST_CHARGE, k=line)

    # an n cluster on every 50th line away from the crowds, behind which the look-ahead
    # drains the backlog. Every second one has partners, so p clusters lost in the drain
    # also cost pairs.
    first_line = start - start % REWIND_N_SPACING + REWIND_N_SPACING
    for line in range(first_line, end_line, REWIND_N_SPACING):
        time = stream.local(line) - REWIND_BEHIND - builder.random.randint(0, 2)
        near = any(crowd - 3 * t <= time <= crowd + REWIND_CROWD_LINES + t for crowd in crowds)
        if not stream.free("n", line) or near:
            continue
        charge = DENSE_BURST_CHARGE if (line - first_line) % (2 * REWIND_N_SPACING) else \
            DENSE_SPARSE_CHARGE
        stream.place("n", time, 2 * strip + builder.random.randint(0, 1), charge, k=line)

    # P_FULL after each drain but the last, before the next crowd
    for first in bursts[:-1]:
        read_line = first + REWIND_BURST_LINES + REWIND_READ_LINES
        builder.read(base | 0x008, builder.line_time(stream.sensor, read_line) // NS)
    return end_line


def case_p_rewind_wrap():
    builder = Builder("p_rewind_wrap", 23)
    strip = strip_of(0)
    builder.write_table(0, strip, 0, 2047)
    builder.write_param(0, 11, 20)
    start = builder.line_at(0, (builder.settled_ns() + 200) * NS)
    strobes = [FIRST_STROBE + EPOCH_LINES * index for index in range(2)]
    stream = Stream(builder, 0, strobes)
    end_line = rewind_rounds(stream, strip, REWIND_OFFSETS, FIRST_STROBE + shp.STROBE_MARGIN + 1,
                             start)

    # P_FULL at the end
    after = builder.line_time(0, end_line) // NS + 3000
    builder.read(0x008, after)
    builder.read(0x00C)
    builder.read(shp.TOP_PAIRS_ISSUED)
    return builder.finish()


CASES = {
    "workload": case_workload,
    "single": case_single,
    "stop_fe2": case_stop_fe2,
    "resets": case_resets,
    "epoch": case_epoch,
    "backpressure": case_backpressure,
    "skew": case_skew,
    "overlap": case_overlap,
    "overflow": case_overflow,
    "stall": case_stall,
    "pileup": case_pileup,
    "window": case_window,
    "epoch_limit": case_epoch_limit,
    "long_stall": case_long_stall,
    "p_backlog": case_p_backlog,
    "marker_order": case_marker_order,
    "p_backlog_dense": case_p_backlog_dense,
    "p_backlog_drain": case_p_backlog_drain,
    "p_rewind_wrap": case_p_rewind_wrap,
}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

# Runs that must see no window overflow, and those that must see some
PLAIN_WINDOW = ("workload", "single", "stop_fe2", "skew", "overlap", "stall", "epoch_limit",
                "long_stall", "p_backlog", "marker_order", "p_backlog_dense",
                "p_backlog_drain")
CROWDED_RUNS = ("overflow", "pileup", "window", "p_rewind_wrap")


def window_counts(result):
    """the most p clusters within T of one n, and the WINDOW_OVERFLOW counts"""
    crowd = 0
    for session in result.sessions:
        times = sorted(cluster.ext for cluster in session.p_stream)
        for n, _, _, t in session.schedule:
            crowd = max(crowd, bisect.bisect_right(times, n.ext + t) -
                        bisect.bisect_left(times, n.ext - t))
    counts = [result.counters[(sensor << 12) | 0x00C] for sensor in range(shp.SENSORS)]
    return crowd, counts


def check_window(name, result):
    crowd, counts = window_counts(result)
    if name in PLAIN_WINDOW and (crowd > shp.WINDOW_DEPTH or any(high for _, high in counts)):
        raise ValueError(f"{name}: {crowd} p clusters within T of one n, overflow {counts}")
    if name in CROWDED_RUNS and counts[0][0] == 0:
        raise ValueError(f"{name}: no window overflow")
    return crowd


def summary(case, result, crowd):
    end = [time for time, code, _ in case.events if code == END][0]
    required = sum(1 for kind, _ in result.records if kind == 0)
    margins = result.margins
    text = (f"{case.name:15s} {end / 1000:7.1f} us  {len(result.records):6d} records  "
            f"{required:6d} required  {len(case.frames):3d} frames  window {crowd:2d}")
    if margins:
        text += (f"  lag {margins['lag']:3d}  held {margins['held']:4d}  "
                 f"backlog {margins['backlog']:2d}")
    return text


def write_spans(case, path):
    """sensor, epoch and time of both n clusters, and the most core cycles between pairs"""
    rows = []
    for sensor, first, second, cycles in case.spans:
        value = (sensor << 62) | ((first // shp.EPOCH_UNITS) << 55) | \
            ((first % shp.EPOCH_UNITS) << 41) | ((second // shp.EPOCH_UNITS) << 34) | \
            ((second % shp.EPOCH_UNITS) << 20) | cycles
        rows.append((None, value))
    shp.write_hex(path, rows, 16)


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    for name, build in CASES.items():
        if arguments.only and name not in arguments.only:
            continue
        case = build()
        result = shp.run_case(case)
        crowd = check_window(name, result)
        shp.write_case(case, result, os.path.join(arguments.out, name))
        if getattr(case, "spans", None):
            write_spans(case, os.path.join(arguments.out, name, "spans.hex"))
        print(summary(case, result, crowd))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : writes the bench's stimulus and expected files
# -----------------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys
from dataclasses import dataclass, field, replace

import tkmu_model as tm

MUON_LANE = tm.MUON_LANE
LANE_RESET = 0xF0
LANE_END = 0xFF
EVENT_SPACING = 330
WORKLOAD_SPACING = 648

WORKLOAD_CONFIG = tm.Config(eta_win=40, phi_win=48, w_eta=3, w_phi=2, curv_w=4,
                            cone_r2=22500, z0_win=10, iso_thr=24, iso_r=10)


# -----------------------------------------------------------------------------
# Stimulus records
# -----------------------------------------------------------------------------
class Stimulus:
    def __init__(self):
        self.beats = []
        self.resets = []

    def beat(self, cycle, lane, word, last=0):
        self.beats.append(tm.Beat(cycle, lane, word, last))

    def frame(self, lane, start, words, gaps=None, close=True):
        gaps = gaps or {}
        cycle = start
        for position, word in enumerate(words):
            cycle += gaps.get(position, 0)
            self.beat(cycle, lane, word, int(close and position == len(words) - 1))
            cycle += 1
        return cycle - 1

    def config(self, start, config, addresses=(0, 1, 2)):
        words = [tm.config_word(address, config.register(address) if address < 3 else 0,
                                first=int(position == 0))
                 for position, address in enumerate(addresses)]
        return self.frame(MUON_LANE, start, words)

    def packet(self, start, pairs):
        words = [tm.config_word(address, value, first=int(position == 0))
                 for position, (address, value) in enumerate(pairs)]
        return self.frame(MUON_LANE, start, words)

    def reset(self, cycle, length=tm.MINIMUM_RESET):
        self.resets.append(tm.Reset(cycle, length))
        return cycle + length

    def records(self):
        return self.resets + self.beats


# -----------------------------------------------------------------------------
# Event contents
# -----------------------------------------------------------------------------
@dataclass
class Content:
    sectors: list
    muons: list
    config: tm.Config = None
    checks: list = field(default_factory=list)

    def track_words(self, tag):
        return [[tm.with_tag(word, tag, 0) for word in sector] for sector in self.sectors]

    def muon_words(self, tag):
        return [tm.with_tag(word, tag, 0) for word in self.muons]

    def output(self, tag, config=None):
        return tm.event_output(self.track_words(tag), self.muon_words(tag),
                               config or self.config, tag)


def frame_words(words, tag):
    if not words:
        return [tm.empty_word(tag)]
    return [tm.with_tag(word, tag, int(position == 0)) for position, word in enumerate(words)]


def send_event(stim, tag, content, track_start, muon_start=None, sector_starts=None,
               skip_sectors=(), gaps=None, muons=True):
    sector_starts = sector_starts or {}
    gaps = gaps or {}
    track_end = 0
    for sector in range(tm.SECTORS):
        if sector in skip_sectors:
            continue
        start = sector_starts.get(sector, track_start)
        words = frame_words(content.sectors[sector], tag)
        track_end = max(track_end, stim.frame(sector, start, words, gaps.get(sector)))
    if not muons:
        return track_end, None
    if muon_start is None:
        muon_start = track_start
    muon_end = stim.frame(MUON_LANE, muon_start, frame_words(content.muons, tag),
                          gaps.get(MUON_LANE))
    return track_end, muon_end


def decoys(content, count):
    tracks = {track.index: track for track in tm.decode_sectors(content.sectors)}
    best = tm.ranked(tm.evaluate(content.sectors, content.muons, content.config))
    best.sort(key=lambda result: result.matched and not result.iso_abs)
    words = []
    for result in best[:count]:
        if result.matched:
            track = tracks[result.matched_index]
            words.append(tm.track_word(pt=4000, charge=0, phi=track.phi + 1, eta=track.eta + 1,
                                       z0=track.z0, quality=3))
        else:
            muon = result.muon
            words.append(tm.track_word(pt=muon.pt, charge=muon.charge, phi=muon.phi,
                                       eta=muon.eta, z0=0, quality=3))
    return words


def replaced(content, sector, words):
    sectors = [list(words_of_sector) for words_of_sector in content.sectors]
    sectors[sector] = words
    return Content(sectors, content.muons, content.config)


def clamp(value, low, high):
    return max(low, min(high, value))


def gev(value):
    return clamp(round(4 * value), 1, 16383)


# -----------------------------------------------------------------------------
# Physics-like events
# -----------------------------------------------------------------------------
def physics_event(rng, muon_count=tm.MUONS_PER_EVENT, tracks_per_sector=tm.TRACKS_PER_SECTOR,
                  muon_pt_scale=12.0):
    vertex = clamp(round(rng.gauss(0, 60)), -400, 400)
    sectors = [[] for _ in range(tm.SECTORS)]
    muons = []

    def vertex_z0(spread=2):
        return clamp(vertex + round(rng.gauss(0, spread)), -511, 511)

    def add(pt, charge, phi, eta, z0, quality):
        phi %= tm.PHI_TURN
        sector = phi // (tm.PHI_TURN // tm.SECTORS)
        if len(sectors[sector]) >= tracks_per_sector:
            return
        sectors[sector].append(tm.track_word(pt=pt, charge=charge, phi=phi,
                                             eta=clamp(eta, -2047, 2047), z0=z0, quality=quality))

    # Muons with their tracks and neighbours
    for _ in range(muon_count):
        if rng.random() < 0.7:
            pt = gev(3 + rng.expovariate(1 / muon_pt_scale))
            charge = rng.randint(0, 1)
            phi = rng.randrange(tm.PHI_TURN)
            eta = rng.randint(-1100, 1100)
            add(pt, charge, phi, eta, vertex_z0(), rng.randint(0, 15))
            muon_charge = charge if rng.random() > 0.03 else 1 - charge
            muons.append(tm.muon_word(pt=clamp(round(pt * (1 + rng.gauss(0, 0.05))), 1, 16383),
                                      charge=muon_charge,
                                      phi=(phi + round(rng.gauss(0, 10))) % tm.PHI_TURN,
                                      eta=clamp(eta + round(rng.gauss(0, 8)), -2047, 2047),
                                      quality=rng.randint(8, 15)))
            for _ in range(rng.choice((0, 0, 1, 2, 3, 4, 6))):
                z0 = vertex_z0() if rng.random() < 0.7 else rng.randint(-450, 450)
                add(gev(0.5 + rng.expovariate(1 / 2.0)), rng.randint(0, 1),
                    phi + round(rng.gauss(0, 60)), eta + round(rng.gauss(0, 60)), z0,
                    rng.randint(0, 15))
        else:
            muons.append(tm.muon_word(pt=gev(2 + rng.expovariate(1 / 5.0)),
                                      charge=rng.randint(0, 1), phi=rng.randrange(tm.PHI_TURN),
                                      eta=rng.randint(-1200, 1200), quality=rng.randint(0, 9)))

    # Pile-up and soft tracks
    width = tm.PHI_TURN // tm.SECTORS
    for sector in range(tm.SECTORS):
        while len(sectors[sector]) < tracks_per_sector:
            z0 = vertex_z0() if rng.random() < 0.4 else rng.randint(-450, 450)
            add(gev(0.5 + rng.expovariate(1 / 1.5)), rng.randint(0, 1),
                sector * width + rng.randrange(width), rng.randint(-1200, 1200), z0,
                rng.randint(0, 15))
        rng.shuffle(sectors[sector])
    return Content(sectors, muons)


# -----------------------------------------------------------------------------
# Directed events
# -----------------------------------------------------------------------------
def slot(row, column):
    return (-1200 + 1200 * row, (744 * column) % tm.PHI_TURN)


class EventBuilder:
    def __init__(self, rng, config):
        self.rng = rng
        self.config = config
        self.places = [dict() for _ in range(tm.SECTORS)]
        self.muons = []
        self.checks = []

    def track(self, eta, phi, pt=40, charge=0, z0=0, quality=5, sector=None, position=None):
        if sector is None:
            sector = min(range(tm.SECTORS), key=lambda s: (len(self.places[s]), s))
        if position is None:
            position = 0
            while position in self.places[sector]:
                position += 1
        if position in self.places[sector] or position >= tm.TRACKS_PER_SECTOR:
            raise ValueError(f"sector {sector} position {position} is taken")
        self.places[sector][position] = tm.track_word(pt=pt, charge=charge, phi=phi % tm.PHI_TURN,
                                                      eta=eta, z0=z0, quality=quality)
        return tm.TRACKS_PER_SECTOR * sector + position

    def muon(self, eta, phi, pt, charge=0, quality=8, **expected):
        self.muons.append(tm.muon_word(pt=pt, charge=charge, phi=phi % tm.PHI_TURN, eta=eta,
                                       quality=quality))
        index = len(self.muons) - 1
        if expected:
            self.checks.append((index, expected))
        return index

    def filler(self):
        eta = self.rng.choice((-1, 1)) * self.rng.randint(1850, 2047)
        return tm.track_word(pt=gev(0.5 + self.rng.expovariate(1 / 2.0)),
                             charge=self.rng.randint(0, 1), phi=self.rng.randrange(tm.PHI_TURN),
                             eta=eta, z0=self.rng.randint(-500, 500), quality=self.rng.randint(0, 15))

    def build(self, occupancy=0):
        sectors = []
        for places in self.places:
            count = max(occupancy, max(places) + 1 if places else 0)
            sectors.append([places[position] if position in places else self.filler()
                            for position in range(count)])
        content = Content(sectors, list(self.muons), self.config, list(self.checks))
        verify(content)
        return content


def verify(content, config=None):
    results = tm.evaluate(content.sectors, content.muons, config or content.config)
    for index, expected in content.checks:
        result = results[index]
        for name, value in expected.items():
            got = getattr(result, name)
            if got != value:
                raise AssertionError(f"muon {index}: {name} is {got}, the scenario needs {value}")
    return results


def must_differ(content, tag, other_config, reason):
    if content.output(tag) == content.output(tag, other_config):
        raise AssertionError(f"tag {tag}: {reason} does not change the output")


# -----------------------------------------------------------------------------
# Case: workload
# -----------------------------------------------------------------------------
def case_workload(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    for number in range(10):
        start = 40 + WORKLOAD_SPACING * number
        content = physics_event(rng)
        if number % 3 == 2:
            muon_start = start + tm.TRACKS_PER_SECTOR + tm.MUON_FRAME_SLACK - len(content.muons)
        else:
            muon_start = start + (number % 3) * 16
        send_event(stim, number % 16, content, start, muon_start)
    return stim, list(range(10)), 0


# -----------------------------------------------------------------------------
# Case: throughput
# -----------------------------------------------------------------------------
def case_throughput(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    for number in range(14):
        start = 40 + EVENT_SPACING * number
        send_event(stim, number % 16, physics_event(rng), start, start + 16)
    return stim, list(range(14)), 0


# -----------------------------------------------------------------------------
# Case: config
# -----------------------------------------------------------------------------
def curvature_scenes(builder, columns, pt_muon, pt_track, **expected):
    for column in columns:
        eta, phi = slot(1, column)
        builder.track(eta + 4, phi - 6, pt=pt_track, z0=10)
        builder.track(eta + 30, phi + 40, pt=gev(3), z0=12)
        builder.muon(eta, phi, pt=pt_muon, quality=9, **expected)


def case_config(rng):
    stim = Stimulus()
    narrow = tm.Config(eta_win=60, phi_win=60, w_eta=2, w_phi=1, curv_w=4,
                       cone_r2=10000, z0_win=8, iso_thr=40, iso_r=16)
    wide = replace(narrow, curv_w=8)
    stim.config(8, narrow)

    # Curvature window changes between two back-to-back muon frames
    def curvature_event(config):
        builder = EventBuilder(rng, config)
        between = config.curv_w == 8
        curvature_scenes(builder, range(0, 5), pt_muon=32, pt_track=20, matched=int(between))
        curvature_scenes(builder, range(5, 8), pt_muon=80, pt_track=88, matched=1)
        return builder.build(occupancy=64)

    first = curvature_event(narrow)
    second = curvature_event(wide)
    must_differ(first, 0, wide, "curv_w 8 on the first event")
    must_differ(second, 1, narrow, "curv_w 4 on the second event")
    start = 40
    send_event(stim, 0, first, start, start)
    stim.packet(start + 84, [(0, wide.register(0))])
    send_event(stim, 1, second, start + 120, start + 90)

    # Thresholds alone
    thresholds = replace(wide, iso_thr=200, iso_r=40)
    third = physics_event(rng)
    third.config = thresholds
    must_differ(third, 2, wide, "the threshold packet")
    start = 440
    stim.packet(start - 20, [(2, thresholds.register(2))])
    send_event(stim, 2, third, start, start)

    # Cone and z0 window, then a reserved address with zeros
    cone = replace(thresholds, cone_r2=40000, z0_win=30)
    fourth = physics_event(rng)
    fourth.config = cone
    must_differ(fourth, 3, thresholds, "the cone packet")
    for zeroed in (0, 1, 2):
        must_differ(fourth, 3, cone.written(zeroed, 0), f"a zero at address {zeroed}")
    start = 440 + EVENT_SPACING
    stim.packet(start - 20, [(1, cone.register(1)), (3, 0)])
    send_event(stim, 3, fourth, start, start)

    # A packet after the muon frame applies to the next event only
    weights = replace(cone, w_eta=0, w_phi=15, eta_win=200)

    def weight_event(config):
        builder = EventBuilder(rng, config)
        for column in range(8):
            eta, phi = slot(1 + column % 2, column)
            near_in_phi = builder.track(eta + 40, phi + 2, pt=gev(40), z0=0)
            near_in_eta = builder.track(eta + 3, phi + 12, pt=gev(30), z0=0)
            builder.track(eta + 50, phi + 10, pt=gev(6), z0=4)
            builder.track(eta - 20, phi + 22, pt=gev(9), z0=-3)
            matched = near_in_phi if config.w_eta == 0 else near_in_eta
            builder.muon(eta, phi, pt=gev(35 + column), quality=10, matched_index=matched)
        return builder.build(occupancy=48)

    fifth = weight_event(cone)
    sixth = weight_event(weights)
    must_differ(fifth, 4, weights, "the weight packet on the event it follows")
    must_differ(sixth, 5, cone, "the weight packet")
    start = 440 + 2 * EVENT_SPACING
    send_event(stim, 4, fifth, start + 10, start)
    stim.packet(start + 40, [(0, weights.register(0))])
    start += EVENT_SPACING
    send_event(stim, 5, sixth, start, start)
    return stim, [0, 1, 2, 3, 4, 5], 0


# -----------------------------------------------------------------------------
# Case: reset_idle
# -----------------------------------------------------------------------------
def case_reset_idle(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, physics_event(rng), 40, 40)
    stim.beat(120, 4, tm.track_word(pt=40, charge=0, phi=100, eta=0, tag=0))

    # Idle reset, then reset values
    zero = tm.Config()
    local_zero = stim.reset(600, 20)
    builder = EventBuilder(rng, zero)
    stray = None
    for column in range(8):
        eta, phi = slot(column % 3, column)
        pt = gev(20 + 3 * column)
        if column == 0:
            stray = tm.track_word(pt=pt, charge=0, phi=phi, eta=eta, z0=5)
            builder.track(eta, phi + 1, pt=pt, z0=5, sector=2)
            builder.muon(eta, phi, pt=pt, quality=12, matched=0)
        elif column in (1, 2):
            first = builder.track(eta, phi, pt=pt, z0=-7)
            builder.track(eta, phi, pt=pt, z0=-7)
            builder.muon(eta, phi, pt=pt, quality=12, matched_index=first, iso_sum=pt, iso_abs=0)
        elif column == 3:
            builder.track(eta, phi, pt=pt, z0=3)
            builder.track(eta, phi, pt=gev(2), z0=4)
            builder.muon(eta, phi, pt=pt, quality=12, matched=1, iso_abs=1, iso_rel=0)
        elif column == 4:
            builder.track(eta, phi, pt=pt, charge=1, z0=3)
            builder.muon(eta, phi, pt=pt, quality=12, matched=0)
        else:
            builder.track(eta, phi, pt=pt + 1, z0=3)
            builder.track(eta, phi, pt=pt, z0=3)
            builder.muon(eta, phi, pt=pt, quality=12, matched=1, iso_abs=0)
    first_content = builder.build(occupancy=8)
    if replaced(first_content, 2, [stray]).output(1) == first_content.output(1):
        raise AssertionError("the stray beat in cycle 7 would not show")
    stim.beat(local_zero + 7, 2, tm.with_tag(stray, 1, 1), last=1)
    accept = local_zero + tm.RESET_ACCEPT_CYCLE
    send_event(stim, 1, first_content, accept, accept)

    # Configured again
    stim.config(accept + 100, WORKLOAD_CONFIG)
    send_event(stim, 2, physics_event(rng), accept + 120, accept + 120)
    return stim, [0, 1, 2], 0


# -----------------------------------------------------------------------------
# Case: reset_traffic
# -----------------------------------------------------------------------------
def case_reset_traffic(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, physics_event(rng), 40, 40)

    # Muons of tag 1 before the reset, its tracks after it from cycle 8
    early_muons = physics_event(rng, muon_pt_scale=200.0)
    stim.frame(MUON_LANE, 500, frame_words(early_muons.muons, 1))
    local_zero = stim.reset(550)
    accept = local_zero + tm.RESET_ACCEPT_CYCLE
    late_tracks = physics_event(rng)
    for sector in range(tm.SECTORS):
        stim.frame(sector, accept, frame_words(late_tracks.sectors[sector], 1))
    stim.config(accept, WORKLOAD_CONFIG)

    # Tag 2 with three muons, and a stray tag 2 beat in cycle 7
    second = physics_event(rng, muon_count=3)
    second.config = WORKLOAD_CONFIG
    stray = decoys(second, 1)[0]
    stim.beat(local_zero + 7, 5, tm.with_tag(stray, 2, 1), last=1)
    if replaced(second, 5, [stray]).output(2) == second.output(2):
        raise AssertionError("the stray beat in cycle 7 would not show")
    must_differ(second, 2, tm.Config(), "configuration at cycle 8")
    send_event(stim, 2, second, accept + 90, accept + 70)

    # Reset ends with every lane inside a frame of tag 3. Sectors 0 to 3
    # pause across the accept cycle and run on, the others start tag 4 at cycle 8.
    cut = physics_event(rng)
    begin = 1100
    local_zero = stim.reset(begin + 20)
    accept = local_zero + tm.RESET_ACCEPT_CYCLE
    fourth = physics_event(rng)
    remnant_end = 0
    for lane in range(tm.LANES):
        words = frame_words(cut.muons if lane == MUON_LANE else cut.sectors[lane], 3)
        if lane < 4:
            remnant_end = stim.frame(lane, begin, words, {40: accept + 2 - (begin + 40)})
        elif lane == MUON_LANE:
            stim.frame(lane, local_zero - 4 - len(words), words, close=False)
        else:
            stim.frame(lane, begin, words[:local_zero + 4 - begin], close=False)
    stim.config(accept, WORKLOAD_CONFIG)
    send_event(stim, 4, fourth, accept, accept + 3, sector_starts={lane: remnant_end + 1 for lane in range(4)})
    return stim, [0, 2, 4], 1 << tm.ERR_FRAME


# -----------------------------------------------------------------------------
# Case: reset_isolation
# -----------------------------------------------------------------------------
def case_reset_isolation(rng):
    stim = Stimulus()
    cycle = 8
    tags = []
    for tag, offset in ((0, 244), (2, 252)):
        stim.config(cycle, WORKLOAD_CONFIG)
        start = cycle + 32
        track_end, _ = send_event(stim, tag, physics_event(rng), start, start)
        local_zero = stim.reset(track_end + offset)
        cycle = local_zero + tm.RESET_ACCEPT_CYCLE
        stim.config(cycle, WORKLOAD_CONFIG)
        start = cycle + 32
        send_event(stim, tag + 1, physics_event(rng), start, start)
        tags.append(tag + 1)
        cycle = start + 500
    return stim, tags, 0


# -----------------------------------------------------------------------------
# Case: edges
# -----------------------------------------------------------------------------
EDGE_CONFIG = tm.Config(eta_win=100, phi_win=100, w_eta=1, w_phi=1, curv_w=15,
                        cone_r2=10000, z0_win=20, iso_thr=100, iso_r=8)


def edges_windows(rng):
    builder = EventBuilder(rng, EDGE_CONFIG)

    # Phi wrap in both directions, with a cone track across the wrap
    eta, _ = slot(0, 0)
    builder.track(eta, 5, pt=400)
    builder.muon(eta, 8190, pt=800, matched=1, iso_sum=0, iso_abs=1, iso_rel=1)
    eta, _ = slot(1, 0)
    builder.track(eta + 2, 8185, pt=400)
    builder.track(eta - 3, 20, pt=300)
    builder.muon(eta, 3, pt=790, matched=1, iso_sum=300, iso_abs=0, iso_rel=0)

    # Eta and phi windows at the limit and one past it
    for column, (eta_offset, phi_offset, matched) in enumerate(
            ((100, 0, 1), (-101, 0, 0), (0, -100, 1), (0, 101, 0)), start=1):
        eta, phi = slot(0, column)
        builder.track(eta + eta_offset, phi + phi_offset, pt=400)
        builder.muon(eta, phi, pt=700 - 10 * column, matched=matched)

    # Cone at the radius and one past it
    eta, phi = slot(1, 1)
    builder.track(eta, phi, pt=400)
    builder.track(eta + 60, phi + 80, pt=300)
    builder.muon(eta, phi, pt=600, matched=1, iso_sum=300, iso_abs=0)
    eta, phi = slot(1, 2)
    builder.track(eta, phi, pt=400)
    builder.track(eta - 100, phi + 1, pt=300)
    builder.muon(eta, phi, pt=590, matched=1, iso_sum=0, iso_abs=1)
    return builder.build(occupancy=24)


def edges_isolation(rng):
    builder = EventBuilder(rng, EDGE_CONFIG)

    # z0 window at the limit and one past it, negative z0 on the far side
    eta, phi = slot(0, 0)
    builder.track(eta, phi, pt=400, z0=-30)
    builder.track(eta + 10, phi + 10, pt=300, z0=-10)
    builder.muon(eta, phi, pt=900, matched=1, iso_sum=300, iso_abs=0)
    eta, phi = slot(0, 1)
    builder.track(eta, phi, pt=400, z0=15)
    builder.track(eta + 10, phi + 10, pt=300, z0=-6)
    builder.muon(eta, phi, pt=890, matched=1, iso_sum=0, iso_abs=1)

    # Equal cost: the lower index comes later in replay order (70 after 260)
    eta, phi = slot(0, 2)
    lower = builder.track(eta + 3, phi + 4, pt=40, sector=1, position=6)
    builder.track(eta - 3, phi - 4, pt=800, sector=4, position=4)
    builder.muon(eta, phi, pt=400, matched_index=lower, cost=25, iso_sum=800, iso_abs=0)

    # Equal cost: the lower index comes first (5 before 300)
    eta, phi = slot(0, 3)
    lower = builder.track(eta + 4, phi - 3, pt=40, sector=0, position=5)
    builder.track(eta - 4, phi + 3, pt=800, sector=4, position=44)
    builder.muon(eta, phi, pt=395, matched_index=lower, cost=25, iso_sum=800, iso_abs=0)

    # Equal cost inside one group (sectors 1 and 2 at position 9)
    eta, phi = slot(0, 4)
    lower = builder.track(eta, phi + 5, pt=40, sector=1, position=9)
    builder.track(eta, phi - 5, pt=800, sector=2, position=9)
    builder.muon(eta, phi, pt=390, matched_index=lower, iso_sum=800, iso_abs=0)

    # A copy of the matched track at another index counts in the sum
    eta, phi = slot(0, 5)
    builder.track(eta + 1, phi + 1, pt=120, z0=2)
    builder.track(eta + 1, phi + 1, pt=120, z0=2)
    builder.muon(eta, phi, pt=380, matched=1, iso_sum=120, iso_abs=0)

    # No candidate: unmatched, so both isolation bits stay 0
    eta, phi = slot(0, 6)
    builder.track(eta + 150, phi, pt=400)
    builder.muon(eta, phi, pt=370, matched=0, iso_abs=0, iso_rel=0)
    return builder.build(occupancy=48)


def edges_curvature(rng, pairs, relative=False):
    config = replace(EDGE_CONFIG, curv_w=4)
    builder = EventBuilder(rng, config)
    for column, (pt_muon, muon_charge, pt_track, track_charge, matched) in enumerate(pairs):
        eta, phi = slot(column % 2, column)
        builder.track(eta + 5, phi - 5, pt=pt_track, charge=track_charge)
        builder.muon(eta, phi, pt=pt_muon, charge=muon_charge, quality=15 - column,
                     matched=matched)

    # Relative bit on the muon's pT, at 64 x sum = r x pT and one below
    if relative:
        for column, (cone_pt, iso_rel) in ((8, (45, 0)), (9, (44, 1))):
            eta, phi = slot(2, column)
            builder.track(eta, phi, pt=400)
            builder.track(eta + 5, phi + 5, pt=cone_pt)
            builder.muon(eta, phi, pt=360, matched=1, iso_sum=cone_pt, iso_rel=iso_rel)
    return builder.build(occupancy=16)


CURVATURE_FIRST = (
    (160, 0, 400, 0, 1),
    (16, 0, 40, 0, 0),
    (200, 0, 240, 1, 1),
    (40, 1, 48, 0, 0),
    (64, 0, 32, 0, 1),
    (64, 1, 31, 1, 0),
    (32, 0, 64, 0, 1),
    (32, 0, 65, 0, 0),
)

CURVATURE_SECOND = (
    (128, 0, 128, 1, 1),
    (128, 1, 127, 0, 0),
    (160, 1, 400, 1, 1),
    (16, 1, 40, 1, 0),
    (25, 0, 41, 0, 1),
    (37, 0, 88, 0, 0),
)


def edges_saturation(rng, threshold):
    config = tm.Config(eta_win=511, phi_win=511, w_eta=1, w_phi=1, curv_w=15,
                       cone_r2=(1 << 19) - 1, z0_win=1023, iso_thr=threshold, iso_r=63)
    builder = EventBuilder(rng, config)

    # Five full-scale tracks around the match: 81915 saturates at 65535
    eta, phi = slot(0, 0)
    builder.track(eta, phi, pt=16000)
    for offset in range(5):
        builder.track(eta + 10 * offset - 20, phi + 30, pt=16383, sector=4 + offset % 4)
    builder.muon(eta, phi, pt=16000, quality=15, matched=1, iso_sum=65535,
                 iso_abs=int(threshold >= 65535))

    # Exactly 65535 without saturation
    eta, phi = slot(0, 2)
    builder.track(eta, phi, pt=16000)
    for pt in (16383, 16383, 16383, 16383, 3):
        builder.track(eta + 40, phi - 40, pt=pt)
    builder.muon(eta, phi, pt=15000, quality=15, matched=1, iso_sum=65535,
                 iso_abs=int(threshold >= 65535))

    # Differences of 511 count and 512 do not, even inside the cone
    eta, phi = slot(0, 4)
    builder.track(eta, phi, pt=400)
    builder.track(eta + 511, phi, pt=100)
    builder.track(eta, phi - 512, pt=1000)
    builder.muon(eta, phi, pt=1400, quality=3, matched=1, iso_sum=100)
    eta, phi = slot(0, 6)
    builder.track(eta + 512, phi, pt=400)
    builder.track(eta, phi + 512, pt=400)
    builder.muon(eta, phi, pt=1300, quality=3, matched=0)
    eta, phi = slot(0, 8)
    builder.track(eta - 511, phi + 3, pt=400)
    builder.muon(eta, phi, pt=1200, quality=3, matched=1, cost=511 ** 2 + 9)
    return builder.build(occupancy=16)


def edges_rank(rng):
    builder = EventBuilder(rng, EDGE_CONFIG)
    keys = ((100, 5), (200, 5), (200, 5), (200, 7), (300, 0), (50, 15), (201, 0), (200, 5),
            (200, 5), (199, 15), (300, 0), (200, 6))
    for column, (pt, quality) in enumerate(keys):
        eta, phi = slot(column % 3, column)
        builder.track(eta, phi + 2, pt=pt)
        builder.muon(eta, phi, pt=pt, quality=quality)
    return builder.build(occupancy=4)


TILE_CONFIG = tm.Config(eta_win=100, phi_win=100, w_eta=1, w_phi=1, curv_w=15,
                        cone_r2=40000, z0_win=20, iso_thr=100, iso_r=15)


def edges_tiles(rng, rotation, upper):
    # One scene in each tile of one half, whose muons alone leave. The match
    # sits on the lower phi window edge with its low phi bits set and ties in
    # cost with a twin on the upper edge, at an index that differs in a higher
    # bit. The rest of its group holds worse candidates far off in z0. Every
    # wrong choice changes the isolation bits from (1, 0): the twin or another
    # lane gives (1, 1), and a match that is not left out of its sum (0, 0).
    builder = EventBuilder(rng, TILE_CONFIG)
    for tile in range(tm.MUONS_PER_EVENT):
        column = tile % 8
        if (tile >= 8) != upper:
            builder.muon(1500, 1024 * column + 512, pt=100, quality=1, matched=0)
            continue
        eta, phi = slot(tile % 3, tile)
        phi = (phi | 7) + 100
        lane = (tile + rotation) % 4
        half = (tile // 4 + rotation) % 2
        bit = 1 + tile % 5
        sector = lane + 4 * half
        first = builder.track(eta, phi - 100, pt=40, sector=sector, position=(1 << bit) - 1)
        builder.track(eta, phi + 100, pt=80, sector=sector, position=1 << bit)
        for step, other in enumerate(o for o in range(4) if o != lane):
            builder.track(eta + 10 * (step + 1), phi - 100, pt=16, z0=500,
                          sector=other + 4 * half, position=(1 << bit) - 1)
        builder.muon(eta, phi, pt=256, quality=9, matched_index=first, iso_sum=80,
                     iso_abs=1, iso_rel=0)
    return builder.build()


COST_CONFIG = tm.Config(eta_win=511, phi_win=511, w_eta=15, w_phi=15, curv_w=15,
                        cone_r2=10000, z0_win=20, iso_thr=100, iso_r=15)


# Offsets whose cost and the cost one eta step further lie either side of 2**bit
def cost_pair(bit):
    target = 1 << bit
    best = None
    for eta in range(512):
        for phi in range(eta, 512):
            below = COST_CONFIG.w_eta * eta ** 2 + COST_CONFIG.w_phi * phi ** 2
            above = below + COST_CONFIG.w_eta * (2 * eta + 1)
            if below < target <= above and (best is None or above - below < best[0]):
                best = (above - below, eta, phi)
    _, eta, phi = best
    return eta, phi


def edges_costs(rng, upper):
    # Each tile of the half compares costs just below and just above its own
    # power of two, from 2**7 to 2**22, with the cheaper track in another group
    builder = EventBuilder(rng, COST_CONFIG)
    for tile in range(tm.MUONS_PER_EVENT):
        if (tile >= 8) != upper:
            builder.muon(-1900, 1024 * (tile % 8) + 512, pt=100, quality=1)
            continue
        eta, phi = slot(tile % 3, tile)
        eta_offset, phi_offset = cost_pair(7 + (tile + 3) % 16)
        cheaper = builder.track(eta + eta_offset, phi - phi_offset, pt=40,
                                sector=tile % 8, position=2 * tile)
        builder.track(eta + eta_offset + 1, phi - phi_offset, pt=80,
                      sector=(tile + 3) % 8, position=2 * tile + 1)
        builder.muon(eta, phi, pt=256, quality=9, matched_index=cheaper, iso_sum=80,
                     iso_abs=1, iso_rel=0)
    return builder.build()


CURVATURE_CONFIG = tm.Config(eta_win=100, phi_win=100, w_eta=1, w_phi=1, curv_w=4,
                             cone_r2=10000, z0_win=20, iso_thr=100, iso_r=16)

# Muon pT, the track pT on the curvature edge (4 x pT_mu = 240, 192) and one above it
CURVATURE_EDGES = ((60, 960, 961), (48, 192, 193))
CONE_PHI = (8, 11, 27, 45, 91, 13, 63, 85)


def edges_curvature_tiles(rng, rotation, light, upper):
    # In every tile of one half the match sits on the curvature edge with a
    # high pT, a cheaper track is just past the edge, and a cone track is just
    # past the cone radius. Each leaves its own mark: a lost match (matched 0),
    # the cheaper track taken (its neighbour far off in z0 counts) or the cone
    # track counted, where the right result has an empty sum.
    muon_pt, edge_pt, past_pt = CURVATURE_EDGES[light]
    builder = EventBuilder(rng, CURVATURE_CONFIG)
    for tile in range(tm.MUONS_PER_EVENT):
        if (tile >= 8) != upper:
            builder.muon(1500, 1024 * (tile % 8) + 512, pt=20, quality=1, matched=0)
            continue
        eta, phi = slot(tile % 3, tile)
        half = (tile // 4 + rotation) % 2
        lanes = [(tile + rotation + step) % 4 + 4 * half for step in range(4)]
        cone_phi = CONE_PHI[tile % 8]
        cone_eta = math.isqrt(CURVATURE_CONFIG.cone_r2 - cone_phi ** 2) + 1
        match = builder.track(eta + 3, phi + 3, pt=edge_pt, sector=lanes[0])
        builder.track(eta + 3 + cone_eta, phi + 3 + cone_phi, pt=4000, sector=lanes[1])
        builder.track(eta + 2, phi + 2, pt=past_pt, z0=500, sector=lanes[2])
        builder.track(eta + 2, phi + 5, pt=4000, z0=500, sector=lanes[3])
        builder.muon(eta, phi, pt=muon_pt, quality=9, matched_index=match, iso_sum=0,
                     iso_abs=1, iso_rel=1)
    return builder.build(occupancy=16)


LIMIT_CONFIG = tm.Config(eta_win=511, phi_win=511, w_eta=15, w_phi=15, curv_w=15,
                         cone_r2=(1 << 19) - 1, z0_win=20, iso_thr=100, iso_r=15)


def edges_limits(rng):
    # Each scene puts a track in a chosen lane where a single bit of a window,
    # range limit, square or cost decides the outcome. Scenes sit 1024 apart
    # in phi, beyond every window and range of their neighbours.
    builder = EventBuilder(rng, LIMIT_CONFIG)
    phis = [1024 * column + 256 for column in range(8)]

    # Inside the 511 windows by less than 8 in phi in lane 1, and by less
    # than 2 in eta in lane 2
    builder.track(3, phis[0] + 507, pt=256, sector=5, position=0)
    builder.muon(0, phis[0], pt=256, matched=1)
    builder.track(-510, phis[1] + 3, pt=256, sector=2, position=1)
    builder.muon(0, phis[1], pt=256, matched=1)

    # Cone track in lane 1 at an eta difference of 300 from the match
    match = builder.track(2, phis[2] + 2, pt=40, sector=0, position=2)
    builder.track(302, phis[2] + 7, pt=300, sector=5, position=2)
    builder.muon(0, phis[2], pt=256, matched_index=match, iso_sum=300, iso_abs=0)

    # Lane 2 loses on cost 60 against 30, by bit 5 of the cost and bit 2 of
    # the phi square. The loser's pT shows in the sum.
    match = builder.track(1, phis[3] + 1, pt=40, sector=4, position=3)
    builder.track(0, phis[3] + 2, pt=400, sector=2, position=3)
    builder.muon(0, phis[3], pt=256, matched_index=match, cost=30, iso_sum=400, iso_abs=0)

    # A cost above 2**22 in each lane in turn loses against 3000
    for lane in range(4):
        phi = phis[4 + lane]
        match = builder.track(10, phi + 10, pt=40, sector=4 + (lane + 1) % 4, position=4 + lane)
        builder.track(374, phi + 374, pt=400, sector=lane, position=4 + lane)
        builder.muon(0, phi, pt=256, matched_index=match, cost=3000, iso_sum=400, iso_abs=0)
    return builder.build()


def case_edges(rng):
    stim = Stimulus()
    events = [
        edges_windows(rng),
        edges_isolation(rng),
        edges_curvature(rng, CURVATURE_FIRST),
        edges_curvature(rng, CURVATURE_SECOND, relative=True),
        edges_saturation(rng, 65535),
        edges_saturation(rng, 65534),
        edges_rank(rng),
    ]
    events += [edges_tiles(rng, rotation, upper) for rotation in range(4) for upper in (False, True)]
    events += [edges_costs(rng, upper) for upper in (False, True)]
    events += [edges_curvature_tiles(rng, rotation, light, upper) for rotation in range(4)
               for light in (0, 1) for upper in (False, True)]
    events.append(edges_limits(rng))
    wrapping = replace(events[5].config, iso_thr=65534)
    if events[4].output(4, wrapping) == events[4].output(4):
        raise AssertionError("the saturation threshold would not show")

    start = 40
    tags = [number % 16 for number in range(len(events))]
    for tag, content in zip(tags, events):
        stim.config(start - 20, content.config)
        send_event(stim, tag, content, start, start)
        start += EVENT_SPACING
    return stim, tags, 0


# -----------------------------------------------------------------------------
# Case: muon_counts
# -----------------------------------------------------------------------------
def case_muon_counts(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    events = []

    # Full, three and no muons, the three-muon event with two empty sectors
    events.append(physics_event(rng, muon_pt_scale=300.0))
    three = physics_event(rng, muon_count=3, muon_pt_scale=4.0)
    three.sectors[2] = []
    three.sectors[5] = []
    events.append(three)
    events.append(physics_event(rng, muon_count=0))

    # Every sector empty, then a full muon frame again, then one track a sector
    events.append(Content([[] for _ in range(tm.SECTORS)], physics_event(rng, muon_count=5).muons))
    events.append(physics_event(rng, muon_pt_scale=300.0))
    single = physics_event(rng, muon_count=1, tracks_per_sector=1)
    events.append(single)

    for tag, content in enumerate(events):
        start = 40 + EVENT_SPACING * tag
        send_event(stim, tag, content, start, start)
    return stim, list(range(len(events))), 0


# -----------------------------------------------------------------------------
# Case: errors
# -----------------------------------------------------------------------------
def case_errors(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)

    # Overlong sector and muon frames
    overlong = physics_event(rng)
    overlong.config = WORKLOAD_CONFIG
    extra_tracks = decoys(overlong, 2)
    extra_muons = [tm.muon_word(pt=16000 - number, charge=0, phi=1000 * number, eta=0, quality=15)
                   for number in range(2)]
    if replaced(overlong, 2, overlong.sectors[2][:62] + extra_tracks).output(0) == overlong.output(0):
        raise AssertionError("the beats past 64 would not show")
    sectors = [list(sector) for sector in overlong.sectors]
    sectors[2] = sectors[2] + extra_tracks
    send_event(stim, 0, Content(sectors, overlong.muons + extra_muons), 40, 40)

    # Configuration word inside a muon frame
    inside = physics_event(rng)
    inside.config = WORKLOAD_CONFIG
    narrowed = replace(WORKLOAD_CONFIG, eta_win=0)
    must_differ(inside, 1, narrowed, "the configuration word inside the frame")
    start = 440
    for sector in range(tm.SECTORS):
        stim.frame(sector, start, frame_words(inside.sectors[sector], 1))
    muon_words = frame_words(inside.muons, 1)
    for position, word in enumerate(muon_words):
        stim.beat(start + position + int(position >= 10), MUON_LANE, word,
                  int(position == len(muon_words) - 1))
    stim.beat(start + 10, MUON_LANE, tm.config_word(0, narrowed.register(0)))

    # Late muon frame, which also still runs on the old configuration
    late = physics_event(rng)
    late.config = WORKLOAD_CONFIG
    must_differ(late, 2, narrowed, "the configuration word of the previous event")
    track_end, muon_end = send_event(stim, 2, late, 840, 900)

    # Every frame of tag 4 while bank 0 still holds tag 2
    early = physics_event(rng)
    for sector in range(tm.SECTORS):
        early.sectors[sector] = decoys(late, 8) + early.sectors[sector][8:]
    if replaced(late, 0, early.sectors[0]).output(2) == late.output(2):
        raise AssertionError("tracks of the early frames would not show")
    send_event(stim, 4, early, muon_end + 40, muon_end + 40)

    # Beats without first, then a second frame on one lane for tag 3
    errors = physics_event(rng)
    errors.config = WORKLOAD_CONFIG
    start = 1250
    stim.frame(6, start - 10, [tm.with_tag(word, 3, 0) for word in decoys(errors, 3)])
    short = replaced(errors, 1, errors.sectors[1][:10])
    if replaced(short, 1, short.sectors[1] + decoys(errors, 8)).output(3) == short.output(3):
        raise AssertionError("the second frame would not show")
    send_event(stim, 3, short, start)
    stim.frame(1, start + 12, frame_words(decoys(errors, 8), 3))

    # Tag 5 left incomplete and replaced by tag 7 in the same bank
    partial = physics_event(rng)
    send_event(stim, 5, partial, 1650, 1650, skip_sectors=(4, 5, 6, 7))
    seventh = physics_event(rng)
    send_event(stim, 7, seventh, 2000, 2000, skip_sectors=(4,))

    # Sector 4 of tag 7 has no last beat, so tag 8 abandons it and drops tag 7
    stim.frame(4, 2000, frame_words(seventh.sectors[4], 7), close=False)
    send_event(stim, 8, physics_event(rng), 2400, 2400)

    # Every sector runs past 64 beats after a pause, and the first track of
    # each sector is the only match of a muon
    builder = EventBuilder(rng, WORKLOAD_CONFIG)
    for sector in range(tm.SECTORS):
        eta, phi = slot(sector % 3, sector)
        builder.track(eta + 2, phi + 3, pt=gev(20 + sector), sector=sector, position=0)
        builder.muon(eta, phi, pt=gev(20 + sector), quality=12, matched=1)
    paused = builder.build(occupancy=tm.TRACKS_PER_SECTOR)
    sectors = [words + decoys(paused, 2) for words in paused.sectors]
    gaps = {sector: {tm.TRACKS_PER_SECTOR: 5} for sector in range(tm.SECTORS)}
    send_event(stim, 9, Content(sectors, paused.muons), 2800, 2800, gaps=gaps)

    expected = 0
    for bit in (tm.ERR_SECTOR_OVERLONG, tm.ERR_MUON_OVERLONG, tm.ERR_EVENT_DROPPED,
                tm.ERR_EARLY_FRAME, tm.ERR_LATE_MUONS, tm.ERR_CONFIG_IN_FRAME, tm.ERR_FRAME):
        expected |= 1 << bit
    return stim, [0, 1, 2, 3, 8, 9], expected


# -----------------------------------------------------------------------------
# Case: nogap
# -----------------------------------------------------------------------------
NOGAP_CONFIG = replace(WORKLOAD_CONFIG, iso_thr=150, iso_r=12)


def last_group_event(rng):
    content = physics_event(rng)
    content.config = NOGAP_CONFIG
    eta, phi = 1700, 2000

    def put(sector, position, **values):
        content.sectors[sector][position] = tm.track_word(**values)
        return tm.TRACKS_PER_SECTOR * sector + position

    # Best match is track 511, an earlier candidate in group 0 costs more
    put(0, 0, pt=gev(30), charge=0, phi=phi + 30, eta=eta + 20)
    best = put(7, 63, pt=gev(200), charge=0, phi=phi - 2, eta=eta + 1)

    # Cone tracks in the last groups only
    for sector in (1, 2, 5):
        for position in (61, 62, 63):
            put(sector, position, pt=4, charge=0, phi=phi + 10 * sector - 30,
                eta=eta + position - 50, z0=1)
    content.muons[0] = tm.muon_word(pt=gev(200), charge=0, phi=phi, eta=eta, quality=15)
    content.checks = [(0, dict(matched_index=best, iso_sum=120 + 36, iso_abs=0, iso_rel=0))]
    verify(content)
    ranked = tm.ranked(tm.evaluate(content.sectors, content.muons, content.config))
    if ranked[0].muon.index != 0:
        raise AssertionError("the last-group muon does not lead the output")

    for missing in (120, 36):
        total = 120 + 36 - missing
        if total <= NOGAP_CONFIG.iso_thr and 64 * total < NOGAP_CONFIG.iso_r * gev(200):
            continue
        raise AssertionError("a partial isolation sum would not show")
    return content


def sector_count_events(stim, rng, start):
    full = EventBuilder(rng, NOGAP_CONFIG)
    eta, phi = slot(1, 2)
    far = full.track(eta, phi + 6, pt=gev(25), sector=1, position=tm.TRACKS_PER_SECTOR - 1)
    full.muon(eta, phi, gev(25), matched=1, matched_index=far)
    first = full.build()

    short = EventBuilder(rng, NOGAP_CONFIG)
    near = short.track(-eta - 600, phi + 900, pt=gev(18), sector=1, position=2)
    short.track(eta + 600, phi - 900, pt=gev(3), sector=1, position=0)
    short.track(eta + 600, phi - 800, pt=gev(4), sector=1, position=1)
    short.muon(-eta - 600, phi + 896, gev(18), matched=1, matched_index=near)
    second = short.build()

    send_event(stim, 4, first, start, start)
    send_event(stim, 5, second, start + 100, start + 100)


def case_nogap(rng):
    stim = Stimulus()
    stim.config(8, NOGAP_CONFIG)

    # Muons of the next event straight after a full muon frame
    start = 40
    first = last_group_event(rng)
    send_event(stim, 0, first, start, start)
    send_event(stim, 1, physics_event(rng), start + 64, start + len(first.muons))

    # Next muon frame in the cycle after the last track beat
    start = 660
    track_end, _ = send_event(stim, 2, last_group_event(rng), start, start + 20)
    send_event(stim, 3, physics_event(rng), track_end + 100, track_end + 1)

    # A full sector 1 frame in bank 0 with the match last, and a short one in
    # bank 1 that ends during the first replay
    sector_count_events(stim, rng, 1400)
    return stim, [0, 1, 2, 3, 4, 5], 0


# -----------------------------------------------------------------------------
# Case: lost_frame
# -----------------------------------------------------------------------------
def case_lost_frame(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)

    # Sector 0 sends tags 0 and 1 before the other lanes send tag 0
    ahead = [physics_event(rng, muon_count=1, tracks_per_sector=1) for _ in range(2)]
    for tag, cycle in ((0, 12), (1, 14)):
        stim.frame(0, tag * 2 + 8 + 2, frame_words(ahead[tag].sectors[0], tag))
        send_event(stim, tag, ahead[tag], cycle, cycle, skip_sectors=(0,))
    tags = [0, 1]

    # Sector 3 loses the frame of event 5, which has a full muon frame, and event 6 has 10
    shift = 0
    for number in range(2, 22):
        start = 660 + EVENT_SPACING * (number - 2) + shift
        tag = number % 16
        if number == 5:
            content = physics_event(rng, muon_pt_scale=400.0)
            send_event(stim, tag, content, start, start, skip_sectors=(3,))
            continue
        if number == 6:
            content = physics_event(rng, muon_count=10, muon_pt_scale=5.0)
        else:
            content = physics_event(rng)

        # Event 9 starts while sector 7 still carries event 8
        if number == 8:
            send_event(stim, tag, content, start, start, sector_starts={7: start + 300})
        elif number == 9:
            send_event(stim, tag, content, start, start, sector_starts={7: start + 40})
        else:
            send_event(stim, tag, content, start, start)
        if number == 9:
            shift = 80
        tags.append(tag)

    # Every lane but one slow sector sends a second frame for its tag, in
    # both banks, and each second frame would change the output if taken
    start += EVENT_SPACING
    for number in range(22, 26):
        tag = number % 16
        slow = 7 if number < 24 else 0
        repeat_event(stim, rng, tag, start, slow)
        tags.append(tag)
        start += EVENT_SPACING
    return stim, tags, (1 << tm.ERR_EVENT_DROPPED) | (1 << tm.ERR_FRAME)


def repeat_event(stim, rng, tag, start, slow):
    content = physics_event(rng, tracks_per_sector=12)
    content.config = WORKLOAD_CONFIG
    extra_tracks = decoys(content, 8)
    extra_muons = [tm.muon_word(pt=16000 - number, charge=0, phi=2000 * number, eta=0, quality=15)
                   for number in range(3)]
    for lane in range(tm.LANES):
        if lane == slow:
            continue
        if lane == MUON_LANE:
            taken = Content(content.sectors, extra_muons, content.config)
        else:
            taken = replaced(content, lane, extra_tracks)
        if taken.output(tag) == content.output(tag):
            raise AssertionError(f"tag {tag}: a second frame on lane {lane} would not show")
    send_event(stim, tag, content, start, start, gaps={slow: {11: 40}})
    for lane in range(tm.LANES):
        if lane == slow:
            continue
        words = extra_muons if lane == MUON_LANE else extra_tracks
        stim.frame(lane, start + 20, frame_words(words, tag))


# -----------------------------------------------------------------------------
# Case: fifo_drops
# -----------------------------------------------------------------------------
def case_fifo_drops(rng):
    stim = Stimulus()
    full = tm.MUONS_PER_EVENT
    small = [physics_event(rng, muon_count=count, tracks_per_sector=1, muon_pt_scale=scale)
             for count, scale in ((1, 12.0), (full, 12.0), (full, 60.0), (full, 12.0))]

    # Words of a dropped event stand behind a live frame in the FIFO
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, small[0], 12, 12, skip_sectors=(0,))
    stim.frame(MUON_LANE, 14, frame_words(small[1].muons, 1))
    stim.frame(MUON_LANE, 14 + full, frame_words(small[2].muons, 2))
    stim.frame(0, 54, frame_words(small[0].sectors[0], 0))
    send_event(stim, 1, small[1], 104, muons=False)
    for sector in range(tm.SECTORS):
        stim.frame(sector, 200, frame_words(small[2].sectors[sector], 2))
    send_event(stim, 3, small[3], 490, 460)

    # A muon frame drops the owner of next while a whole frame waits. Its
    # first two words enter before the loader can pop, so the FIFO fills.
    second = [physics_event(rng, muon_count=count, tracks_per_sector=1, muon_pt_scale=scale)
              for count, scale in ((1, 12.0), (full, 12.0), (full, 60.0))]
    local_zero = stim.reset(900)
    base = local_zero
    stim.config(base + 8, WORKLOAD_CONFIG)
    stim.frame(MUON_LANE, base + 12, frame_words(second[0].muons, 0))
    stim.frame(MUON_LANE, base + 14, frame_words(second[1].muons, 1))
    stim.frame(MUON_LANE, base + 14 + full, frame_words(second[2].muons, 2))
    send_event(stim, 1, second[1], base + 104, muons=False)
    send_event(stim, 2, second[2], base + 804, muons=False)

    # A full muon frame cut short without last and sent again as three muons.
    # Its words must leave the FIFO and next, so only the resent three come out.
    cut = physics_event(rng, tracks_per_sector=1, muon_pt_scale=400.0)
    resent = physics_event(rng, muon_count=3, tracks_per_sector=1, muon_pt_scale=5.0)
    if Content(resent.sectors, cut.muons, tm.Config()).output(0) == resent.output(0, tm.Config()):
        raise AssertionError("muons of the cut frame would not show")
    local_zero = stim.reset(base + 1300)
    stim.frame(MUON_LANE, local_zero + 8, frame_words(cut.muons, 0), close=False)
    send_event(stim, 0, resent, local_zero + 30, local_zero + 30)

    # A dropped event's muons are cleared from next
    lost = physics_event(rng, tracks_per_sector=1, muon_pt_scale=400.0)
    kept = physics_event(rng, muon_count=10, tracks_per_sector=1, muon_pt_scale=5.0)
    base = local_zero + 400
    stim.config(base + 8, WORKLOAD_CONFIG)
    send_event(stim, 5, lost, base + 40, base + 12, skip_sectors=(3,))
    send_event(stim, 6, kept, base + 70, base + 64)

    # Muon frames of events 1 and 0 in that order. Tag 1 takes next first, so
    # the READY event 0 must be dropped, or neither event can ever replay.
    swapped = [physics_event(rng, muon_count=1, tracks_per_sector=1) for _ in range(3)]
    for tag in (1, 2):
        stolen = Content(swapped[tag].sectors, swapped[0].muons, tm.Config())
        if stolen.output(tag) == swapped[tag].output(tag, tm.Config()):
            raise AssertionError(f"tag {tag}: the muon of event 0 would not show")
    local_zero = stim.reset(base + 600)
    accept = local_zero + tm.RESET_ACCEPT_CYCLE
    send_event(stim, 0, swapped[0], accept, muons=False)
    stim.frame(MUON_LANE, accept, frame_words(swapped[1].muons, 1))
    stim.frame(MUON_LANE, accept + 2, frame_words(swapped[0].muons, 0))
    send_event(stim, 1, swapped[1], accept + 32, muons=False)
    send_event(stim, 2, swapped[2], accept + 92)

    # Sectors 0 and 1 alone start tags 2 and 4 of bank 0 in one cycle, so
    # tag 2 is dropped and sector 0 sends its tag 4 frame later
    builder = EventBuilder(rng, WORKLOAD_CONFIG)
    eta, phi = slot(1, 5)
    needed = builder.track(eta, phi - 4, pt=gev(30), sector=0, position=0)
    builder.track(eta + 10, phi + 3, pt=gev(2), sector=1, position=0)
    builder.muon(eta, phi, gev(30), matched=1, matched_index=needed)
    clash = builder.build()
    stray = [tm.track_word(pt=gev(9), charge=1, phi=phi + 2000, eta=-eta - 900, quality=2)
             for _ in range(3)]
    if replaced(clash, 0, stray).output(4) == clash.output(4):
        raise AssertionError("the stray sector 0 frame would not show")
    local_zero = stim.reset(local_zero + 900)
    stim.config(local_zero + 8, WORKLOAD_CONFIG)
    starts = {sector: local_zero + 41 for sector in range(2, tm.SECTORS)}
    starts.update({0: local_zero + 80, 1: local_zero + 40})
    stim.frame(0, local_zero + 40, frame_words(stray, 2))
    send_event(stim, 4, clash, local_zero + 41, local_zero + 41, sector_starts=starts)
    return stim, [1, 3, 1, 2, 0, 6, 1, 2, 4], 1 << tm.ERR_EVENT_DROPPED


# -----------------------------------------------------------------------------
# Same-cycle frame starts
# -----------------------------------------------------------------------------
def leading_muon_first(content, tag):
    muons = list(content.muons)
    best = max(range(len(muons)), key=lambda index: tm.field(muons[index], "pt"))
    muons[0], muons[best] = muons[best], muons[0]
    content.muons = muons
    must_show(content, tag, Content(content.sectors, muons[1:], content.config), "muon 0")
    return content


def workload_event(rng, **options):
    content = physics_event(rng, **options)
    content.config = WORKLOAD_CONFIG
    return content


def must_show(content, tag, other, reason):
    if other.output(tag) == content.output(tag):
        raise AssertionError(f"tag {tag}: {reason} would not show")


# -----------------------------------------------------------------------------
# Case: restart_back
# -----------------------------------------------------------------------------
def case_restart_back(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, workload_event(rng), 40, 40)
    send_event(stim, 1, workload_event(rng), 370, 370)

    # Tag 2 collects, and its first muon frame takes next after tag 1's swap
    stale = workload_event(rng, tracks_per_sector=12)
    stim.frame(MUON_LANE, 500, frame_words(stale.muons, 2))
    for sector in range(2, tm.SECTORS):
        stim.frame(sector, 500, frame_words(stale.sectors[sector], 2))

    # Sector 1 starts tag 0 and the muon lane tag 2 in one cycle. Tag 2 is
    # dropped, then tag 0, and tag 2 starts again with the new muon frame,
    # whose first word is live.
    again = leading_muon_first(workload_event(rng, tracks_per_sector=12, muon_pt_scale=40.0), 2)
    must_show(again, 2, Content(again.sectors, stale.muons, WORKLOAD_CONFIG), "the first muon frame")
    must_show(again, 2, Content(stale.sectors, again.muons, WORKLOAD_CONFIG), "the dropped track frames")
    clash = 560
    stim.frame(1, clash, frame_words(decoys(again, 3), 0))
    stim.frame(MUON_LANE, clash, frame_words(again.muons, 2))
    send_event(stim, 2, again, clash + 30, muons=False)

    # Two legal events
    send_event(stim, 3, workload_event(rng), 1100, 1100)
    send_event(stim, 4, workload_event(rng), 1430, 1440)
    return stim, [0, 1, 2, 3, 4], 1 << tm.ERR_EVENT_DROPPED


# -----------------------------------------------------------------------------
# Case: restart_overtaken
# -----------------------------------------------------------------------------
def case_restart_overtaken(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, workload_event(rng), 40, 40)

    # Tag 1 owns next and waits for sector 7. Tag 2, with sector 5 lost,
    # has its muon frame waiting in the FIFO behind tag 1's.
    first = workload_event(rng)
    second = workload_event(rng)
    send_event(stim, 1, first, 200, 200, skip_sectors=(7,))
    send_event(stim, 2, second, 440, 440, skip_sectors=(5,))

    # Sector 2 resends tag 0 in the cycle in which sector 7 completes tag 1.
    # Tag 0 restarts bank 0 and is overtaken at once, and tag 2's words die.
    clash = 600
    stim.frame(7, clash + 1 - len(first.sectors[7]), frame_words(first.sectors[7], 1))
    stim.frame(2, clash, frame_words(decoys(first, 3), 0))
    third = workload_event(rng)
    must_show(third, 3, Content(third.sectors, second.muons, WORKLOAD_CONFIG), "tag 2's muons")
    send_event(stim, 3, third, 940, 940)
    send_event(stim, 4, workload_event(rng), 1270, 1270)
    return stim, [0, 1, 3, 4], 1 << tm.ERR_EVENT_DROPPED


# -----------------------------------------------------------------------------
# Case: restart_overtaken_owner
# -----------------------------------------------------------------------------
def case_restart_overtaken_owner(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, workload_event(rng), 40, 40)
    send_event(stim, 1, workload_event(rng), 370, 370)

    # Tag 2, with sector 4 lost, owns next. Tag 3's muon frame waits behind it.
    second = workload_event(rng)
    send_event(stim, 2, second, 500, 500, skip_sectors=(4,))
    third = workload_event(rng)
    must_show(third, 3, Content(third.sectors, second.muons, WORKLOAD_CONFIG), "tag 2's muons")
    clash = 900
    send_event(stim, 3, third, 780, 790, skip_sectors=(5,))

    # Sector 3 resends tag 0 in the cycle in which sector 5 completes tag 3.
    # The drop of tag 2 must clear next, or tag 3 never loads.
    stim.frame(5, clash + 1 - len(third.sectors[5]), frame_words(third.sectors[5], 3))
    stim.frame(3, clash, frame_words(decoys(third, 3), 0))
    send_event(stim, 4, workload_event(rng), 1240, 1240)
    send_event(stim, 5, workload_event(rng), 1570, 1570)
    return stim, [0, 1, 3, 4, 5], 1 << tm.ERR_EVENT_DROPPED


# -----------------------------------------------------------------------------
# Case: lane_order
# -----------------------------------------------------------------------------
def case_lane_order(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    send_event(stim, 0, workload_event(rng), 40, 40)
    send_event(stim, 1, workload_event(rng), 370, 370)

    # Tag 2 collects with its muon frame owning next
    send_event(stim, 2, workload_event(rng, tracks_per_sector=12), 500, 500,
               skip_sectors=(1, 4, 6))

    # Sectors 1, 4 and 6 start tags 0, 14 and 4 of bank 0 in one cycle. Tag 4
    # is last in lane order and keeps sector 6's frame, and the other lanes
    # send tag 4 afterwards.
    fourth = workload_event(rng, tracks_per_sector=16)
    fourth.sectors[6] = decoys(fourth, 4) + fourth.sectors[6][4:]
    must_show(fourth, 4, replaced(fourth, 6, []), "sector 6's frame")
    clash = 600
    stim.frame(1, clash, frame_words(decoys(fourth, 3), 0))
    stim.frame(4, clash, frame_words(decoys(fourth, 3), 14))
    stim.frame(6, clash, frame_words(fourth.sectors[6], 4))
    send_event(stim, 4, fourth, clash + 40, clash + 40, skip_sectors=(6,))

    # Two legal events
    send_event(stim, 5, workload_event(rng), 800, 800)
    send_event(stim, 6, workload_event(rng), 1100, 1100)

    # Tag 7 collects. Sectors 2, 5 and 7 start tags 7, 9 and 7 in one cycle,
    # so sector 2's frame is lost with the event that took it, and only
    # sector 7's frame stays with the new tag 7.
    seventh = workload_event(rng, tracks_per_sector=16)
    seventh.sectors[7] = decoys(seventh, 4) + seventh.sectors[7][4:]
    send_event(stim, 7, workload_event(rng, tracks_per_sector=12), 1400, 1400,
               skip_sectors=(2, 5, 7))
    must_show(seventh, 7, replaced(seventh, 2, decoys(seventh, 6)), "sector 2's lost frame")
    must_show(seventh, 7, replaced(seventh, 7, []), "sector 7's frame")
    clash = 1500
    stim.frame(2, clash, frame_words(decoys(seventh, 6), 7))
    stim.frame(5, clash, frame_words(decoys(seventh, 3), 9))
    stim.frame(7, clash, frame_words(seventh.sectors[7], 7))
    send_event(stim, 7, seventh, clash + 40, clash + 40, skip_sectors=(7,))

    # Two legal events
    send_event(stim, 8, workload_event(rng), 1700, 1700)
    send_event(stim, 9, workload_event(rng), 2000, 2000)

    # Tag 10 collects with sector 3 done. Sector 1 starts tag 12 and sector 3
    # tag 10 again in one cycle, so sector 3's new frame opens a fresh tag 10
    # and is no second frame.
    tenth = workload_event(rng, tracks_per_sector=16)
    first_try = workload_event(rng, tracks_per_sector=12)
    send_event(stim, 10, first_try, 2300, 2300, skip_sectors=(1, 5))
    must_show(tenth, 10, replaced(tenth, 3, first_try.sectors[3]), "sector 3's first frame")
    clash = 2400
    stim.frame(1, clash, frame_words(decoys(tenth, 3), 12))
    stim.frame(3, clash, frame_words(tenth.sectors[3], 10))
    send_event(stim, 10, tenth, clash + 40, clash + 40, skip_sectors=(3,))

    # Two legal events
    send_event(stim, 11, workload_event(rng), 2700, 2700)
    send_event(stim, 12, workload_event(rng), 3000, 3000)
    return stim, [0, 1, 4, 5, 6, 7, 8, 9, 10, 11, 12], 1 << tm.ERR_EVENT_DROPPED


# -----------------------------------------------------------------------------
# Muon FIFO fill
# -----------------------------------------------------------------------------
def rising_muons(rng, count):
    return [tm.muon_word(pt=gev(6 + 2 * index), charge=rng.randint(0, 1),
                         phi=rng.randrange(tm.PHI_TURN), eta=rng.randint(-1100, 1100),
                         quality=rng.randint(0, 15))
            for index in range(count)]


def single_track_event(rng, muons, tracks_per_sector=1):
    content = workload_event(rng, muon_count=0, tracks_per_sector=tracks_per_sector)
    content.muons = muons
    return content


def shows_lost_word(content, tag):
    must_show(content, tag, Content(content.sectors, content.muons[1:], content.config),
              "a lost muon word")


# -----------------------------------------------------------------------------
# Case: fifo_overlong
# -----------------------------------------------------------------------------
def overlong_wait(stim, rng, tag, base, overlong, second_start, third_start, second_end,
                  third_end):
    full = tm.MUONS_PER_EVENT

    # Tag a loses sector 7 and owns next with a whole frame loaded
    first = single_track_event(rng, rising_muons(rng, full))
    send_event(stim, tag, first, base, base, skip_sectors=(7,))

    # Tag a + 1 waits whole in the FIFO, its marker word included, because
    # its sector 7 frame ends only after tag a + 2 has started
    second = single_track_event(rng, rising_muons(rng, overlong))
    second.sectors[7] = single_track_event(rng, [], tracks_per_sector=2).sectors[7]
    must_show(Content(second.sectors, second.muons[:full], WORKLOAD_CONFIG), tag + 1,
              Content(second.sectors, second.muons[-full:], WORKLOAD_CONFIG),
              "the muons past 16")
    send_event(stim, tag + 1, second, base + second_start, base + second_start,
               gaps={7: {1: second_end - second_start - 1}})

    # Tag a + 2 drops tag a on its first beats and must keep every word
    third = single_track_event(rng, rising_muons(rng, full))
    shows_lost_word(third, tag + 2)
    send_event(stim, tag + 2, third, base + third_start, base + third_start,
               sector_starts={7: base + third_end})


def case_fifo_overlong(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)

    # One event every 648 cycles on every lane
    overlong_wait(stim, rng, 0, 40, 17, 648, 1296, 1326, 1336)

    # The overlong frame straight after tag a's, tag a + 2's 70 cycles after it
    local_zero = stim.reset(2040)
    accept = local_zero + tm.RESET_ACCEPT_CYCLE
    stim.config(accept, WORKLOAD_CONFIG)
    overlong_wait(stim, rng, 6, accept + 32, 20, 16, 70, 110, 120)
    return stim, [1, 2, 7, 8], (1 << tm.ERR_MUON_OVERLONG) | (1 << tm.ERR_EVENT_DROPPED)


# -----------------------------------------------------------------------------
# Case: fifo_redrop
# -----------------------------------------------------------------------------
def redrop(stim, rng, tag, base, short):
    full = tm.MUONS_PER_EVENT

    # Tags a and a + 1 lose sector 7. Tag a owns next, tag a + 1 waits whole.
    for offset, sector_start in ((0, 0), (1, 2)):
        content = single_track_event(rng, rising_muons(rng, full))
        send_event(stim, tag + offset, content, base + sector_start, base + full * offset,
                   skip_sectors=(7,))

    # Tag a + 2 drops tag a, and tag a + 3 drops tag a + 1 while its words
    # still fill the FIFO
    third = single_track_event(rng, rising_muons(rng, short))
    fourth = single_track_event(rng, rising_muons(rng, full))
    shows_lost_word(fourth, tag + 3)
    stim.frame(MUON_LANE, base + 60, frame_words(third.muons, tag + 2))
    stim.frame(MUON_LANE, base + 60 + short, frame_words(fourth.muons, tag + 3))
    send_event(stim, tag + 2, third, base + 120, muons=False)
    send_event(stim, tag + 3, fourth, base + 130, muons=False)


def case_fifo_redrop(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)
    tags = []
    cycle = 8
    for tag, short in ((0, 2), (4, 4)):
        if tag:
            local_zero = stim.reset(cycle + 800)
            cycle = local_zero + tm.RESET_ACCEPT_CYCLE
            stim.config(cycle, WORKLOAD_CONFIG)
        redrop(stim, rng, tag, cycle + 32, short)
        tags += [tag + 2, tag + 3]

    # Muon frames of 1 to 20 muons back to back, each event without sector
    # 7, then two legal events whose first muon beats drop the last two
    local_zero = stim.reset(cycle + 800)
    cycle = local_zero + tm.RESET_ACCEPT_CYCLE
    stim.config(cycle, WORKLOAD_CONFIG)
    start = cycle + 32
    for tag in range(12):
        count = rng.randint(1, 20)
        content = single_track_event(rng, rising_muons(rng, count))
        send_event(stim, tag, content, start, start, skip_sectors=(7,))
        start += count
    for tag in (12, 13):
        content = single_track_event(rng, rising_muons(rng, tm.MUONS_PER_EVENT))
        shows_lost_word(content, tag)
        send_event(stim, tag, content, start + 40, start)
        start += tm.MUONS_PER_EVENT
        tags.append(tag)

    # Two events 324 cycles apart
    for tag in (14, 15):
        start += WORKLOAD_SPACING // 2
        send_event(stim, tag, workload_event(rng), start, start)
        tags.append(tag)
    return stim, tags, (1 << tm.ERR_MUON_OVERLONG) | (1 << tm.ERR_EVENT_DROPPED)


# -----------------------------------------------------------------------------
# Case: late_restart
# -----------------------------------------------------------------------------
def case_late_restart(rng):
    stim = Stimulus()
    stim.config(8, WORKLOAD_CONFIG)

    # Tag a waits for its muons, and a single-beat muon frame of tag a + 2
    # restarts the bank. All restarts share one run without a reset, because
    # the bench reads sts_err only at the end.
    base = 40
    for tag, delay, muon_count, sector in ((0, 30, 0, None), (4, 45, 1, None), (8, 60, 1, 5)):
        waiting = single_track_event(rng, [])
        send_event(stim, tag, waiting, base, muons=False)
        restart = base + delay
        content = workload_event(rng, muon_count=muon_count, tracks_per_sector=4)
        stim.frame(MUON_LANE, restart, frame_words(content.muons, tag + 2))
        skipped = ()
        if sector is not None:
            stim.frame(sector, restart, frame_words(content.sectors[sector], tag + 2))
            skipped = (sector,)
        send_event(stim, tag + 2, content, restart + 40, muons=False, skip_sectors=skipped)
        base += 500

    # The eight sector lanes restart the bank instead, and their one-track
    # frames of tag a + 2 all end in the restart cycle. The muon frame of
    # tag a + 2 ends 2 cycles later, so it is not late.
    waiting = single_track_event(rng, [])
    send_event(stim, 12, waiting, base, muons=False)
    restart = base + 40
    content = workload_event(rng, muon_count=1, tracks_per_sector=1)
    send_event(stim, 14, content, restart, restart + 2)
    return stim, [2, 6, 10, 14], 1 << tm.ERR_EVENT_DROPPED


# -----------------------------------------------------------------------------
# Case table
# -----------------------------------------------------------------------------
CASES = {
    "workload": (case_workload, 101,
                 "Ten full events one per 648 cycles, physics-like tracks and muons. Three "
                 "muon frames end exactly 8 cycles after the last track beat."),
    "throughput": (case_throughput, 102,
                   "Fourteen full events at the 330-cycle spacing."),
    "config": (case_config, 113,
               "Packets of one, two and three words between events. curv_w rises between "
               "two back-to-back muon frames with tracks between the two windows. A reserved "
               "address, and a packet after a muon frame that applies to the next event."),
    "reset_idle": (case_reset_idle, 104,
                   "Reset while idle clears sts_err. A beat in cycle 7 is ignored, and the "
                   "frames at cycle 8 run on the reset values of the configuration."),
    "reset_traffic": (case_reset_traffic, 105,
                      "A reset falls between the muon frame of an event and its track frames, "
                      "which start at cycle 8 with a configuration packet (R5). A second reset "
                      "ends with all nine lanes inside frames. Four of them run on past the "
                      "accept cycle after a pause, and their dropped beats set the frame-error "
                      "bit, while the other five start the next event at cycle 8."),
    "reset_isolation": (case_reset_isolation, 106,
                        "Resets 244 and 252 cycles after an event's last track beat, each "
                        "followed by a new event (R4)."),
    "edges": (case_edges, 107,
              "Phi wrap, eta, phi and cone limits and one past them, z0 limit, ties in cost "
              "and rank, saturation at 65535, the 511 difference limit, the curvature window "
              "at equal pT ratio and with opposite charges (R6). Then in every tile, with "
              "the best candidate in each lane in turn: a tie across groups on the phi window "
              "edge, the best of four lanes in one group, costs either side of a power of "
              "two from 2**7 to 2**22, and a match on the curvature edge beside tracks just "
              "past the curvature edge and the cone radius. Last, scenes in named lanes "
              "where one bit decides: bit 3 of the phi window, bit 1 of the eta window, bit 8 "
              "of the isolation range, bit 2 of the phi square, bit 5 of the cost and a cost above 2**22 "
              "against a cheaper match in another group."),
    "muon_counts": (case_muon_counts, 108,
                    f"Events with {tm.MUONS_PER_EVENT}, 3 and 0 muons in that order (R2), empty "
                    "sectors, no tracks at all, and one track per sector."),
    "errors": (case_errors, 109,
               "Overlong sector and muon frames, a configuration word inside a muon frame, "
               "a late muon frame, early frames, beats without first, a second frame for one "
               "tag, a replaced incomplete event, a frame abandoned by the next first beat, "
               "and overlong frames on every sector with a pause before the extra beats."),
    "nogap": (case_nogap, 110,
              "A muon frame in the cycle after the previous event's last track beat (R3) and "
              "straight after a full muon frame, and the best match in track 511 with cone "
              "tracks at positions 61 to 63 (R1). Then a full sector 1 frame in bank 0 whose "
              "last track is the match, and a three-track sector 1 frame in bank 1 that ends "
              "while the first event replays."),
    "fifo_drops": (case_fifo_drops, 112,
                   "Muon frames whose events are dropped while another frame waits in the "
                   "FIFO or owns next: words of a dropped event behind a live frame, a drop by "
                   "a new muon frame while a whole frame waits, which fills the "
                   f"{tm.FIFO_WORDS}-word FIFO, a full muon frame cut short without last and "
                   f"resent with three muons of the same tag, a {tm.MUONS_PER_EVENT}-muon "
                   "event dropped before a 10-muon one, and after a reset the muon frames of "
                   "events 1 and 0 in that order, which drop the complete event 0 behind the "
                   "owner of next. Each has single-track sectors. Last, sectors 0 and 1 alone "
                   "start tags 2 and 4 of bank 0 in one cycle, and sector 0 sends its tag 4 "
                   "frame later."),
    "lost_frame": (case_lost_frame, 111,
                   "Sector 0 sends two events before the other lanes send the first. Then "
                   f"sector 3 loses the frame of a {tm.MUONS_PER_EVENT}-muon event, and the next "
                   "event has 10 muons. Tags run once round, and one lane starts an event while "
                   "another finishes the previous one. Last, every lane but one sends a second "
                   "frame for the tag it has just sent, in both banks."),
    "restart_back": (case_restart_back, 114,
                     "Bank 0 collects tag 2 with its muon frame in next when sector 1 starts "
                     "tag 0 and the muon lane tag 2 in one cycle (K1). The bank restarts to tag 0 "
                     "and back to tag 2, whose new muon frame must load from its first word and "
                     "replay once the sectors have sent tag 2 again. Two legal events follow."),
    "restart_overtaken": (case_restart_overtaken, 115,
                          "Sector 2 resends tag 0 into bank 0, which collects tag 2 without "
                          "sector 5, in the cycle in which sector 7 completes tag 1 (K2). Tag 2 "
                          "is dropped by the restart and tag 0 is overtaken at once, so tag 2's "
                          "muon words, waiting behind tag 1's, must die. Two legal events "
                          "follow."),
    "restart_overtaken_owner": (case_restart_overtaken_owner, 117,
                                "As restart_overtaken, but tag 2 owns next when sector 3 resends "
                                "tag 0 in the cycle in which sector 5 completes tag 3 (K2). Next "
                                "must be cleared before tag 3 can load and replay. Two legal "
                                "events follow."),
    "lane_order": (case_lane_order, 116,
                   "Sectors 1, 4 and 6 start tags 0, 14 and 4 of bank 0 in one cycle while the "
                   "bank collects tag 2 with its muon frame in next (K3). The starts are taken "
                   "in lane order, so tag 4 keeps sector 6's frame. Then sectors 2, 5 and 7 "
                   "start tags 7, 9 and 7 of bank 1, so sector 2's frame is lost with the "
                   "dropped event and only sector 7's stays with the new tag 7. Last, sector 1 "
                   "starts tag 12 and sector 3 resends tag 10 in one cycle, after sector 3's "
                   "first tag 10 frame, so the resent frame opens a fresh tag 10 and is no "
                   "second frame. Two legal events follow each."),
    "fifo_overlong": (case_fifo_overlong, 118,
                      "Tag 0 loses a sector frame and owns next with 16 muons, and the 17-muon "
                      "frame of tag 1 waits whole in the FIFO because its sector 7 frame pauses "
                      "for 677 cycles. The first beats of tag 2 drop tag 0, and tag 2's 16 "
                      "muons must all reach next while tag 1 replays with its first 16. Events "
                      "are 648 cycles apart on every lane. After a reset, the same with a "
                      "20-muon frame straight after tag 6's and the tag 8 frame 70 cycles "
                      "after tag 6's."),
    "fifo_redrop": (case_fifo_redrop, 119,
                    "Two 16-muon frames back to back whose events lose a sector frame. A "
                    "2-muon frame of tag a + 2 drops tag a, and a 16-muon frame of tag a + 3 "
                    "straight after it drops tag a + 1 while its words fill the FIFO. Tags a + "
                    "2 and a + 3 then complete and replay with exactly their muons. After a "
                    "reset the same with a 4-muon frame. Last, twelve back-to-back frames of "
                    "1 to 20 muons whose events lose a sector frame, two legal 16-muon events "
                    "straight behind them, and two events 324 cycles apart."),
    "late_restart": (case_late_restart, 120,
                     "An event with all eight sector frames waits for its muons, and a "
                     "single-beat muon frame of tag a + 2 restarts its bank 30, 45 and 60 "
                     "cycles after the last track beat: an empty frame, a one-muon frame, and a "
                     "one-muon frame with sector 5's first beat of tag a + 2 in the same cycle. "
                     "Then the eight sector lanes restart the bank 40 cycles after the last "
                     "track beat with one-track frames of tag a + 2 in one cycle, and its "
                     "one-muon frame follows 2 cycles later. Only the drop bit is set, and "
                     "each tag a + 2 replays. No reset stands between the four, so a late bit "
                     "from any of them stays set."),
}


def build_case(name):
    builder, seed, _ = CASES[name]
    stim, tags, sts = builder(random.Random(seed))
    model = tm.PortModel().run(stim.records())
    got_tags = [event.tag for event in model.events]
    if got_tags != tags:
        raise AssertionError(f"{name}: events {got_tags}, the case needs {tags}")
    if model.sts_err != sts:
        raise AssertionError(f"{name}: sts_err 0x{model.sts_err:02x}, the case needs 0x{sts:02x}")
    return stim, model


def write_case(folder, stim, model):
    folder.mkdir(parents=True, exist_ok=True)
    end = model.end_cycle()
    lines = []
    for record in sorted(stim.records(), key=lambda r: (r.cycle, isinstance(r, tm.Beat),
                                                        getattr(r, "lane", 0))):
        if isinstance(record, tm.Reset):
            lines.append(f"{record.cycle:08x}{LANE_RESET:02x}00{record.length:016x}")
        else:
            lines.append(f"{record.cycle:08x}{record.lane:02x}{record.last:02x}{record.data:016x}")
    lines.append(f"{end:08x}{LANE_END:02x}00{0:016x}")
    (folder / "stim.hex").write_text("\n".join(lines) + "\n")
    expect = [f"{kind:02x}{aux:08x}{data:016x}" for kind, aux, data in model.expect_records()]
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")
    return end


def summary(model):
    present = matched = absolute = relative = 0
    for event in model.events:
        for word in event.words:
            if tm.output_field(word, "present"):
                present += 1
                matched += tm.output_field(word, "matched")
                absolute += tm.output_field(word, "iso_abs")
                relative += tm.output_field(word, "iso_rel")
    measured = sum(event.measured for event in model.events)
    return (f"{len(model.events)} events ({measured} measured), {present} muons out, "
            f"{matched} matched, {absolute} iso_abs, {relative} iso_rel, "
            f"sts_err 0x{model.sts_err:02x}")


README_HEAD = """\
Test cases
==========

The stimulus and expected files in this folder are generated by model/gen_cases.py
from the reference model in model/tkmu_model.py; do not edit. Regenerate them with
``make cases``. ``make cases-check`` regenerates them into build/cases and fails when
they differ from the committed files.

The cases are built for ``SLOTS`` = {slots}, so an event holds at most {muons} muons with
indices 0 to {last_index}, and the muon FIFO holds {fifo} words. ``SLOTS`` is set in
model/tkmu_model.py and must match rtl/tkmu_pkg.sv.

1. Files
--------

Each case folder holds two files in the format of ``$readmemh``, one record a line.

======================  ================================================================
File                    Record
======================  ================================================================
``stim.hex``            cycle[31:0], lane[7:0], flags[7:0], data[63:0], sorted by cycle
``expect.hex``          kind[7:0], aux[31:0], data[63:0]
======================  ================================================================

Cycle 0 is the first rising edge at which ``rst_n`` is sampled high after the bench's
initial reset. Lanes 0 to 7 are the sector lanes and lane 8 the muon lane, with flags[0]
as ``last``. Lane 0xF0 holds ``rst_n`` low for ``data`` cycles from ``cycle``, and lane
0xFF ends the run. In ``expect.hex`` kind 1 is an output beat (aux[0] is ``out_last``),
kind 2 marks the start of an event (aux is its last track beat, data[3:0] its tag and
data[8] set when its latency is measured) and kind 3 is the final value of ``sts_err``.

2. Timing margins
-----------------

The model does not know the cycle in which the block starts a replay or frees a bank.
The cases keep every frame, reset and end of run clear of the window in which the
outcome would depend on it, assuming the bounds below. The generator stops with an
error when a case comes inside one of these windows.

==================================================  ========
Bound, in cycles after an event's ninth frame ends  Cycles
==================================================  ========
bank still held (reading for the isolation pass)    256
first output beat not before                        260
bank free again at the latest                       300
first output beat at the latest                     320
==================================================  ========

Where the previous replay may still run, the later two bounds count from its latest
end instead. A reset removes an event whose first output beat cannot come within 8
cycles of the reset, and keeps one whose last beat has certainly left. Throughput
events are 330 cycles apart, so that event k + 2 starts after event k's first output
beat and each replay ends before the next event is complete. The latency of an event
is measured only when its muon frame keeps the 8-cycle rule, its muon words were
loaded as they arrived, and no replay can still be running when the event is
complete.

3. Cases
--------

The table lists each case with its length and what it covers.

"""


def write_readme(out, lengths):
    rows = [(name, str(lengths[name]), CASES[name][2]) for name in CASES]
    name_width = max(len(row[0]) for row in rows) + 4
    cycles_width = 8
    text_width = 72
    rule = f"{'=' * name_width}  {'=' * cycles_width}  {'=' * text_width}"
    lines = [rule, f"{'Case':{name_width}}  {'Cycles':{cycles_width}}  Covers", rule]
    for name, cycles, covers in rows:
        words = covers.split()
        chunks = []
        line = ""
        for word in words:
            if line and len(line) + 1 + len(word) > text_width:
                chunks.append(line)
                line = word
            else:
                line = f"{line} {word}".strip()
        chunks.append(line)
        lines.append(f"{'``' + name + '``':{name_width}}  {cycles:{cycles_width}}  {chunks[0]}")
        for chunk in chunks[1:]:
            lines.append(f"{'':{name_width}}  {'':{cycles_width}}  {chunk}")
    lines.append(rule)
    head = README_HEAD.format(slots=tm.SLOTS, muons=tm.MUONS_PER_EVENT,
                              last_index=tm.MUONS_PER_EVENT - 1, fifo=tm.FIFO_WORDS)
    (out / "README.rst").write_text(head + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    lengths = {}
    for name in CASES:
        stim, model = build_case(name)
        lengths[name] = write_case(out / name, stim, model)
        print(f"{name:16s} {lengths[name]:6d} cycles  {summary(model)}")
    write_readme(out, lengths)
    print(f"total            {sum(lengths.values()):6d} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

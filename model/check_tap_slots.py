#!/usr/bin/env python3
"""Checks a trace of tb/unit/tap_slots_tb.sv against model/datapath.py."""

import argparse
import copy
import sys

import datapath
from datapath import Datapath, Settings, pack16, pack_tx

# first cycle after the pop of the tap reads for the FIR, of the old h for
# the LMS and of the write-backs, word (d, j) = (0, 0); (d, j) follows 2d + j
# cycles later (Datapath, Schedule)
SCHEDULE = {2: (6, 47, 50), 3: (2, 31, 34)}

BEFORE = 0
BETWEEN = 1
LOST = 2


class Trace:
    def __init__(self, name):
        self.lanes = None
        self.pops = []
        self.tx = []
        self.gains = []
        self.accesses = []
        self.final = {}
        self.complete = False
        with open(name) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                kind = words[0]
                if kind == "lanes":
                    self.lanes = int(words[1])
                elif kind == "pop":
                    self.pops.append((int(words[1]), int(words[2])))
                elif kind == "tx":
                    self.tx.append((int(words[1]), int(words[2]), int(words[3], 16)))
                elif kind == "gain":
                    self.gains.append(int(words[1], 16))
                elif kind == "write":
                    self.accesses.append({"write": True, "sel": int(words[1]), "addr": int(words[2]),
                                          "data": int(words[3], 16), "request": int(words[4]),
                                          "ack": int(words[5])})
                elif kind == "read":
                    self.accesses.append({"write": False, "sel": int(words[1]), "addr": int(words[2]),
                                          "request": int(words[3]), "ack": int(words[4]),
                                          "data": int(words[5], 16)})
                elif kind == "final":
                    self.final[(int(words[1]), int(words[2]))] = int(words[5], 16)
                elif kind == "end":
                    self.complete = True
                else:
                    raise ValueError("%s line %d: %s" % (name, number, line.strip()))


def read_stimulus(name):
    events = []
    with open(name) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "end":
                break
            events.append((words[0], [int(v, 16) for v in words[1:]]))
    return events


def unpack_rx(word):
    x = []
    for a in range(4):
        re = (word >> (28 * a)) & 0x3FFF
        im = (word >> (28 * a + 14)) & 0x3FFF
        x.append((re - 0x4000 if re & 0x2000 else re, im - 0x4000 if im & 0x2000 else im))
    return x


# The register port may land an access in any cycle from its request to its
# acknowledge, so we follow every landing that the Arbitration rules allow
# and keep those that match what the testbench saw. A write lands before a
# vector's FIR read of the word, between that read and the LMS read-back (the
# vector then updates the written value), or after the write-back. A write in
# the cycle of either read, or from the read-back to the write-back, and a
# read in the cycle of a write-back are never allowed.
def places(access, pops, lanes):
    """The places an access may take among the vectors of its subband, as
    (pop index, BEFORE or BETWEEN) with len(pops) for after the last, and
    those of the forbidden cycles of its window, where a write from the LMS
    read-back to the write-back is LOST."""
    fir0, lms0, back0 = SCHEDULE[lanes]
    s, d = access["addr"] >> 2, access["addr"] & 3
    step = 2 * d + ((access["sel"] - 6) & 1)
    mine = [(m, c0) for m, (subband, c0) in enumerate(pops) if subband == s]
    found = set()
    forbidden = set()
    for cycle in range(access["request"], access["ack"] + 1):
        place = (len(pops), BEFORE)
        for m, c0 in mine:
            fir, lms, back = c0 + fir0 + step, c0 + lms0 + step, c0 + back0 + step
            if cycle > back:
                continue
            if cycle < fir:
                place = (m, BEFORE)
            elif not access["write"]:
                place = (m, BETWEEN)
                if cycle == back:
                    forbidden.add(place)
                    place = None
            elif cycle < lms:
                place = (m, BETWEEN)
                if cycle == fir:
                    forbidden.add(place)
                    place = None
            else:
                forbidden.add((m, LOST))
                place = None
            break
        if place is not None:
            found.add(place)
    return sorted(found), sorted(forbidden)


class Candidate:
    """One way the accesses may have landed so far. Accesses of one subband
    land in their order, those of other subbands commute with them."""

    def __init__(self):
        self.dp = Datapath()
        self.next = [0] * 64
        self.placed = {}
        self.misses = []

    def key(self):
        dp = self.dp
        return (tuple(self.next), repr(dp.taps), repr(dp.history), dp.residual_sum, dp.leak_sum, dp.count,
                len(dp.gains))


def apply(candidate, access, index, lost=False):
    """Lands one access on the candidate's model. A read compares, and on a
    miss takes the traced word, so that a lost write counts once."""
    dp = candidate.dp
    path = access["sel"] - 6
    s, d = access["addr"] >> 2, access["addr"] & 3
    k, j = path >> 1, path & 1
    traced = tuple(datapath.unpack16(access["data"], 2))
    if access["write"]:
        if not lost:
            dp.taps[s][k][j][d] = traced
        return
    word = pack16(dp.taps[s][k][j][d])
    if access["data"] != word:
        candidate.misses.append("access %d, read of sel %d word %d in cycles %d to %d: got %016x, expected %016x"
                                % (index, access["sel"], access["addr"], access["request"], access["ack"],
                                   access["data"], word))
        dp.taps[s][k][j][d] = traced


def splits(candidate, m, s, order, allowed):
    """Ways to land the candidate's next accesses of subband s at vector m:
    the count before it, the count between its FIR and LMS, the rest later."""
    result = []
    pending = order[s][candidate.next[s]:]
    before = 0
    while True:
        between = 0
        while True:
            k = before + between
            if k >= len(pending) or max(allowed[pending[k]])[0] > m:
                result.append((before, between))
            if k >= len(pending) or not ({(m, BETWEEN), (m, LOST)} & set(allowed[pending[k]])):
                break
            between += 1
        if before >= len(pending) or (m, BEFORE) not in allowed[pending[before]]:
            break
        before += 1
    return result


def step(candidate, m, before, between, order, allowed, accesses, vector, cfg, trace):
    """Runs vector m on the candidate with its next accesses landed around it."""
    sof, s, word, lms_on, tracker_on, tx_down = vector
    pending = order[s][candidate.next[s]:]
    for index in pending[:before]:
        apply(candidate, accesses[index], index)
        candidate.placed[index] = (m, BEFORE)

    def land(dp):
        for index in pending[before:before + between]:
            place = (m, BETWEEN) if (m, BETWEEN) in allowed[index] else (m, LOST)
            apply(candidate, accesses[index], index, place[1] == LOST)
            candidate.placed[index] = place

    gains = len(candidate.dp.gains)
    out = candidate.dp.vector(bool(sof), s, unpack_rx(word), cfg, bool(lms_on), bool(tracker_on), bool(tx_down), land)
    candidate.next[s] += before + between
    got = trace.tx[m] if m < len(trace.tx) else None
    expected = (int(out["sof"]), out["subband"], pack_tx(out["t"]))
    if got != expected:
        candidate.misses.append("tx vector %d: got %s, expected %d %d %032x"
                                % (m, "none" if got is None else "%d %d %032x" % got, *expected))
    for n in range(gains, len(candidate.dp.gains)):
        got = trace.gains[n] if n < len(trace.gains) else None
        if got != candidate.dp.gains[n]:
            candidate.misses.append("rf_gain %d: got %s, expected %02x"
                                    % (n, "none" if got is None else "%02x" % got, candidate.dp.gains[n]))


def run(events, trace, lanes):
    """Returns the checks passed, the failures and the landing that matched."""
    accesses = trace.accesses
    vectors = [fields for kind, fields in events if kind == "vector"]
    stimulus_accesses = [(kind, fields) for kind, fields in events if kind in ("write", "read")]

    if not trace.complete:
        return 0, ["the trace ends early"], None
    if [p[0] for p in trace.pops] != [v[1] for v in vectors]:
        return 0, ["%d pops traced for %d vectors, or in another order" % (len(trace.pops), len(vectors))], None
    if len(accesses) != len(stimulus_accesses):
        return 0, ["%d accesses traced of %d" % (len(accesses), len(stimulus_accesses))], None
    for access, (kind, fields) in zip(accesses, stimulus_accesses):
        if (kind == "write") != access["write"] or access["sel"] != fields[0] or access["addr"] != fields[1] \
                or (kind == "write" and access["data"] != fields[2]):
            return 0, ["traced access %s differs from the stimulus" % access], None

    # An access with no allowed place is a miss, and goes on in the place it
    # took, so that a lost write counts once.
    allowed = []
    misplaced = []
    for index, access in enumerate(accesses):
        found, forbidden = places(access, trace.pops, lanes)
        if not found:
            misplaced.append("access %d, %s of sel %d word %d in cycles %d to %d: no allowed cycle"
                             % (index, "write" if access["write"] else "read", access["sel"], access["addr"],
                                access["request"], access["ack"]))
            found = forbidden
        allowed.append(found)

    order = [[] for _ in range(64)]
    for index, access in enumerate(accesses):
        order[access["addr"] >> 2].append(index)

    cfg = Settings()
    beam = [Candidate()]
    m = 0
    for kind, fields in events:
        if kind == "cfg":
            cfg.level, cfg.delay, cfg.track_shift, cfg.lms_shift, cfg.relay_gain, cfg.gain_limit = fields
            continue
        if kind != "vector":
            continue
        s = fields[1]
        outcomes = []
        for candidate in beam:
            pending = order[s][candidate.next[s]:]
            if pending and max(allowed[pending[0]]) < (m, BEFORE):
                continue
            options = splits(candidate, m, s, order, allowed)
            for before, between in options:
                trial = copy.deepcopy(candidate) if len(options) > 1 else candidate
                misses = len(trial.misses)
                step(trial, m, before, between, order, allowed, accesses, fields, cfg, trace)
                outcomes.append((len(trial.misses) - misses, trial))
        if not outcomes:
            return 0, ["vector %d: no allowed landing of the accesses before it is left" % m], None

        # With no allowed landing matching, the closest goes on with its misses.
        best = min(count for count, _ in outcomes)
        unique = {}
        for count, trial in outcomes:
            if count == best:
                unique.setdefault(trial.key(), trial)
        beam = list(unique.values())[:1] if best else list(unique.values())
        if len(beam) > 64:
            return 0, ["vector %d: %d landings left open" % (m, len(beam))], None
        m += 1

    # accesses after the last vector
    outcomes = []
    for candidate in beam:
        misses = len(candidate.misses)
        for s in range(64):
            for index in order[s][candidate.next[s]:]:
                if (len(vectors), BEFORE) not in allowed[index]:
                    candidate.misses.append("access %d cannot land after the last vector" % index)
                    break
                apply(candidate, accesses[index], index)
                candidate.placed[index] = (len(vectors), BEFORE)
        outcomes.append((len(candidate.misses) - misses, candidate))
    chosen = min(outcomes, key=lambda outcome: outcome[0])[1]
    failures = misplaced + chosen.misses

    # then the memories at the end
    if len(trace.tx) != len(vectors):
        failures.append("%d vectors transmitted, %d expected" % (len(trace.tx), len(vectors)))
    if len(trace.gains) != len(chosen.dp.gains):
        failures.append("%d gain words traced, %d expected" % (len(trace.gains), len(chosen.dp.gains)))
    images = {6 + p: chosen.dp.tap_words(p) for p in range(4)}
    images[10] = chosen.dp.history_words()
    checks = len(vectors) + len(chosen.dp.gains) + len(accesses)
    for sel, words in images.items():
        for address, word in enumerate(words):
            checks += 1
            got = trace.final.get((sel, address))
            if got != word:
                failures.append("memory sel %d word %d at the end: got %s, expected %016x"
                                % (sel, address, "none" if got is None else "%016x" % got, word))
    return max(0, checks - len(failures)), failures, chosen


def landings(chosen, events, accesses):
    """Counts of writes landed before their vector's FIR read, between that
    and the LMS read-back, after the write-back, and lost to it. A write's
    vector is the one after it in the stimulus."""
    counts = [0, 0, 0, 0]
    vectors = 0
    index = 0
    for kind, _ in events:
        if kind == "vector":
            vectors += 1
        elif kind in ("write", "read"):
            if accesses[index]["write"]:
                place = chosen.placed[index]
                if place[1] == LOST:
                    counts[3] += 1
                else:
                    counts[0 if place == (vectors, BEFORE) else 1 if place == (vectors, BETWEEN) else 2] += 1
            index += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stimulus")
    parser.add_argument("trace")
    args = parser.parse_args()
    try:
        trace = Trace(args.trace)
    except (OSError, ValueError, IndexError) as error:
        print("unreadable trace: %s" % error)
        print("0 passed, 1 failed")
        return 1
    if trace.lanes not in SCHEDULE:
        print("no lane count in %s" % args.trace)
        print("0 passed, 1 failed")
        return 1
    events = read_stimulus(args.stimulus)
    passed, failures, chosen = run(events, trace, trace.lanes)
    for failure in failures[:20]:
        print("FAIL " + failure)
    if chosen is not None:
        writes = landings(chosen, events, trace.accesses)
        print("writes landed: %d before the FIR read, %d between the FIR read and the LMS read-back, "
              "%d after the write-back, %d lost" % tuple(writes))
    print("%d passed, %d failed" % (passed, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bit-exact model of the jijiga_fbc datapath, and writer of its unit test case."""

import argparse
import os

import numpy as np

ONE_Q14 = 1 << 14


def sat(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def bit_length(value):
    return int(value).bit_length()


def probe(frame, subband):
    v = (((frame & 0x3FF) << 6) | (subband & 0x3F)) ^ 0xACE1
    v ^= (v << 7) & 0xFFFF
    v ^= v >> 9
    v ^= (v << 8) & 0xFFFF
    return (v & 0xFF) ^ (v >> 8)


def probe_signs(bits, antenna):
    sign_i = -1 if (bits >> (2 * antenna)) & 1 else 1
    sign_q = -1 if (bits >> (2 * antenna + 1)) & 1 else 1
    return sign_i, sign_q


def pack16(values):
    word = 0
    for n, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * n)
    return word


def unpack16(word, count):
    return [wrap16(word >> (16 * n)) for n in range(count)]


class Settings:
    def __init__(self):
        self.level = 8
        self.delay = 2
        self.track_shift = 6
        self.lms_shift = 8
        self.relay_gain = 64
        self.gain_limit = 200


class Datapath:
    def __init__(self):
        self.weights = [[0] * 8 for _ in range(64)]
        for s in range(64):
            for side in (0, 4):
                self.weights[s][side + 0] = pack16([ONE_Q14, 0, 0, 0])
                self.weights[s][side + 1] = pack16([0, 0, ONE_Q14, 0])
        self.taps = [[[[(0, 0)] * 4 for _ in range(2)] for _ in range(2)] for _ in range(64)]
        self.history = [[((0, 0), (0, 0))] * 4 for _ in range(64)]
        self.pointer = [0] * 64
        self.leak = [[[(0, 0)] * 4 for _ in range(4)] for _ in range(64)]
        self.frame = 0
        self.frame_open = False
        self.residual_sum = 0
        self.leak_sum = 0
        self.leak_level = 0
        self.count = 0
        self.gains = []

    # memory images as the memories hold them
    def weight_words(self):
        return [self.weights[s][i] for s in range(64) for i in range(8)]

    def tap_words(self, path):
        k, j = path >> 1, path & 1
        return [pack16(self.taps[s][k][j][d]) for s in range(64) for d in range(4)]

    def history_words(self):
        return [pack16(self.history[s][slot][0] + self.history[s][slot][1])
                for s in range(64) for slot in range(4)]

    def leak_words(self, half):
        words = []
        for s in range(64):
            for a in range(4):
                g0 = self.leak[s][a][2 * half]
                g1 = self.leak[s][a][2 * half + 1]
                words.append(pack16([g0[0], g0[1], g1[0], g1[1]]))
        return words

    def weight(self, s, index, k):
        values = unpack16(self.weights[s][index], 4)
        return (values[2 * k], values[2 * k + 1])

    # refresh engine actions
    def write_weights(self, s, words, clear_taps):
        self.weights[s] = list(words)
        if clear_taps:
            self.taps[s] = [[[(0, 0)] * 4 for _ in range(2)] for _ in range(2)]

    def read_leak(self, s):
        return [(self.leak_words(1)[4 * s + a] << 64) | self.leak_words(0)[4 * s + a]
                for a in range(4)]

    # frame end
    def emit_gain(self, cfg):
        raw = 255 - 4 * (bit_length(self.leak_sum) + bit_length(self.residual_sum))
        self.gains.append(min(cfg.gain_limit, max(0, raw)))
        self.residual_sum = 0
        self.leak_sum = 0
        self.count = 0

    def close_frame(self, cfg):
        if self.count > 0:
            self.emit_gain(cfg)
        self.frame_open = False

    def vector(self, sof, s, x, cfg, lms_on=True, tracker_on=True, tx_down=False, between=None):
        """One vector of subband s. between, if given, is called after the FIR
        has read the taps and before the LMS reads them again, as a register
        access landing between the two would be."""
        if sof:
            self.frame = (self.frame + 1) & 0x3FF
        self.frame_open = s != 63

        # receive combine
        y = []
        for k in range(2):
            acc = [0, 0]
            for a in range(4):
                p = cmul(conj(self.weight(s, a, k)), x[a])
                acc[0] += p[0]
                acc[1] += p[1]
            y.append((sat(rnd(acc[0], 14)), sat(rnd(acc[1], 14))))

        # residual FIR over the history before this vector's push
        ptr = self.pointer[s]
        zh = [[self.history[s][(ptr - 1 - d) & 3][j] for d in range(4)] for j in range(2)]
        e = []
        for k in range(2):
            acc = [0, 0]
            for j in range(2):
                for d in range(4):
                    p = cmul(self.taps[s][k][j][d], zh[j][d])
                    acc[0] += p[0]
                    acc[1] += p[1]
            r = (sat(rnd(acc[0], 14)), sat(rnd(acc[1], 14)))
            e.append((sat(y[k][0] - r[0]), sat(y[k][1] - r[1])))

        # relay gain
        g = cfg.relay_gain
        z = [(sat(rnd(ek[0] * g, 6)), sat(rnd(ek[1] * g, 6))) for ek in e]

        # transmit spread and probe
        bits = probe(self.frame, s)
        t = []
        for a in range(4):
            acc = [0, 0]
            for k in range(2):
                p = cmul(self.weight(s, 4 + a, k), z[k])
                acc[0] += p[0]
                acc[1] += p[1]
            sign_i, sign_q = probe_signs(bits, a)
            t.append((sat(rnd(acc[0], 14) + sign_i * cfg.level),
                      sat(rnd(acc[1], 14) + sign_q * cfg.level)))

        if between is not None:
            between(self)

        # LMS
        if lms_on and not tx_down:
            shift = 14 + cfg.lms_shift
            for k in range(2):
                for j in range(2):
                    for d in range(4):
                        p = cmul(e[k], conj(zh[j][d]))
                        h = self.taps[s][k][j][d]
                        self.taps[s][k][j][d] = (sat(h[0] + rnd(p[0], shift)),
                                                 sat(h[1] + rnd(p[1], shift)))

        # history push
        self.history[s][ptr] = ((0, 0), (0, 0)) if tx_down else (z[0], z[1])
        self.pointer[s] = (ptr + 1) & 3

        # leakage tracker
        if tracker_on and not tx_down:
            delayed = probe((self.frame - cfg.delay) & 0x3FF, s)
            level = 0
            for a in range(4):
                for b in range(4):
                    sign_i, sign_q = probe_signs(delayed, b)
                    c = (x[a][0] * sign_i + x[a][1] * sign_q,
                         x[a][1] * sign_i - x[a][0] * sign_q)
                    old = self.leak[s][a][b]
                    new = (wrap16(old[0] + ((c[0] - old[0]) >> cfg.track_shift)),
                           wrap16(old[1] + ((c[1] - old[1]) >> cfg.track_shift)))
                    self.leak[s][a][b] = new
                    if a == b:
                        level += abs(new[0]) + abs(new[1])
            self.leak_level = level

        # frame gain
        if sof and self.count > 0:
            self.emit_gain(cfg)
        self.residual_sum += sum(abs(v) for ek in e for v in ek)
        self.leak_sum += self.leak_level
        self.count += 1
        if s == 63:
            self.emit_gain(cfg)

        return {"sof": sof, "subband": s, "t": t}


def pack_rx(x):
    word = 0
    for a in range(4):
        word |= (x[a][0] & 0x3FFF) << (28 * a)
        word |= (x[a][1] & 0x3FFF) << (28 * a + 14)
    return word


def pack_tx(t):
    word = 0
    for a in range(4):
        word |= (t[a][0] & 0xFFFF) << (32 * a)
        word |= (t[a][1] & 0xFFFF) << (32 * a + 16)
    return word


def random_weights(rng):
    words = []
    for _ in range(8):
        words.append(pack16([int(v) for v in rng.integers(-12000, 12000, 4)]))
    return words


def make_case(seed, vectors):
    """Build a stimulus list with its expected results.

    Events carried by a vector index act just before that vector is popped:
    register settings (applied while the pipeline is empty), weight writes and
    leakage reads by the refresh engine, and rx close-outs.
    """
    rng = np.random.default_rng(seed)
    dp = Datapath()
    cfg = Settings()
    stimulus = []
    expected_tx = []
    leak_reads = []
    events = {}

    events[0] = [("cfg", {"level": 37, "delay": 3, "track_shift": 2, "lms_shift": 3,
                          "relay_gain": 90, "gain_limit": 230})]
    events[140] = [("cfg", {"level": 200, "delay": 0, "track_shift": 0, "lms_shift": 0,
                            "relay_gain": 255, "gain_limit": 120})]
    events[230] = [("cfg", {"level": 5, "delay": 15, "track_shift": 15, "lms_shift": 15,
                            "relay_gain": 1, "gain_limit": 255})]
    events.setdefault(40, []).append(("close", None))
    events.setdefault(70, []).append(("weights", 70))
    events.setdefault(100, []).append(("leak", 100))
    events.setdefault(165, []).append(("weights", 165))
    events.setdefault(200, []).append(("leak", 200))

    subband = 0
    sof = True
    for n in range(vectors):
        for kind, arg in events.get(n, []):
            if kind == "cfg":
                for name, value in arg.items():
                    setattr(cfg, name, value)
                stimulus.append(("cfg", [cfg.level, cfg.delay, cfg.track_shift, cfg.lms_shift,
                                         cfg.relay_gain, cfg.gain_limit]))
            elif kind == "close":
                stimulus.append(("close", []))
                dp.close_frame(cfg)
                subband = 0
                sof = True
            elif kind == "weights":
                target = (subband + 32) & 63
                words = random_weights(rng)
                clear = int(rng.integers(0, 2)) if n != 70 else 1
                dp.write_weights(target, words, clear)
                stimulus.append(("weights", [target, clear] + words))
            elif kind == "leak":
                target = (subband + 32) & 63
                words = dp.read_leak(target)
                leak_reads.append(words)
                stimulus.append(("leak", [target]))

        mode = rng.random()
        if mode < 0.1:
            x = [(int(rng.choice([-8192, 8191])), int(rng.choice([-8192, 8191]))) for _ in range(4)]
        else:
            x = [(int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(4)]
        lms_on = not (60 <= n < 66)
        tracker_on = not (80 <= n < 84)
        tx_down = 110 <= n < 114
        out = dp.vector(sof, subband, x, cfg, lms_on, tracker_on, tx_down)
        expected_tx.append(out)
        stimulus.append(("vector", [int(sof), subband, pack_rx(x), int(lms_on),
                                    int(tracker_on), int(tx_down)]))
        sof = False
        subband = (subband + 1) & 63
        if subband == 0:
            sof = True
    return dp, stimulus, expected_tx, leak_reads


def write_case(directory, seed, vectors):
    dp, stimulus, expected_tx, leak_reads = make_case(seed, vectors)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.txt"), "w") as out:
        out.write("# generated by model/datapath.py\n")
        for kind, fields in stimulus:
            out.write(kind + " " + " ".join("%x" % v for v in fields) + "\n")
        out.write("end\n")
    with open(os.path.join(directory, "expected_tx.txt"), "w") as out:
        out.write("# generated by model/datapath.py\n")
        for item in expected_tx:
            out.write("%x %x %032x\n" % (int(item["sof"]), item["subband"], pack_tx(item["t"])))
    with open(os.path.join(directory, "expected_gain.txt"), "w") as out:
        out.write("# generated by model/datapath.py\n")
        for value in dp.gains:
            out.write("%x\n" % value)
    with open(os.path.join(directory, "expected_leak.txt"), "w") as out:
        out.write("# generated by model/datapath.py\n")
        for words in leak_reads:
            for word in words:
                out.write("%032x\n" % word)
    with open(os.path.join(directory, "expected_mem.txt"), "w") as out:
        out.write("# generated by model/datapath.py\n")
        images = [(1, dp.leak_words(0)), (2, dp.leak_words(1)), (5, dp.weight_words())]
        images += [(6 + p, dp.tap_words(p)) for p in range(4)]
        images.append((10, dp.history_words()))
        for sel, words in images:
            for address, word in enumerate(words):
                out.write("%x %x %016x\n" % (sel, address, word))
    return dp


def self_check():
    assert rnd(-3, 1) == -1 and rnd(3, 1) == 2 and rnd(-2, 1) == -1
    assert sat(40000) == 32767 and sat(-40000) == -32768
    dp = Datapath()
    cfg = Settings()
    out = dp.vector(True, 0, [(100, -50), (0, 0), (0, 0), (0, 0)], cfg)
    # identity weights pass antenna 0 to stream 0, then relay gain 1.0 and the probe
    bits = probe(1, 0)
    sign_i, sign_q = probe_signs(bits, 0)
    assert out["t"][0] == (100 + sign_i * 8, -50 + sign_q * 8), out["t"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/unit/case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", type=int, default=300)
    args = parser.parse_args()
    self_check()
    dp = write_case(args.out, args.seed, args.vectors)
    print("wrote %s: %d gains" % (args.out, len(dp.gains)))


if __name__ == "__main__":
    main()

# ============================================================================
# bfc_model.py  Bit-exact reference model of the beam-combining slice
# ============================================================================

import numpy as np

ANTENNAS = 64
BEAMS = 16
SUBCARRIERS = 12
PRBS = 18
PRB_BEATS = ANTENNAS * 3
SYMBOL_BEATS = PRBS * PRB_BEATS
BEAM_BEATS = ANTENNAS // 4
SET_BEATS = PRBS * BEAMS * BEAM_BEATS
RECORD_BEATS = 4
COUNTER_MAX = 255

REG_OFFSET_LO = 0
REG_OFFSET_HI = 1
REG_GAIN = 2
REG_SYMBOLS = 3
REG_SATURATED = 4
REG_DROPPED_SWAPS = 5
REG_SMP_ERRORS = 6

CMD_WRITE = 0x80
CMD_DONE = 0x40


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample_beat(pairs):
    """Four (I, Q) subcarrier pairs to one 96-bit sample beat."""
    beat = 0
    for j, (i_part, q_part) in enumerate(pairs):
        beat |= (i_part & 0xFFF) << (24 * j)
        beat |= (q_part & 0xFFF) << (24 * j + 12)
    return beat


def unpack_sample_beat(beat):
    return [(signed(beat >> (24 * j), 12), signed(beat >> (24 * j + 12), 12)) for j in range(4)]


def pack_weight_beat(pairs):
    """Four (I, Q) antenna weights to one 64-bit weight beat."""
    beat = 0
    for i, (i_part, q_part) in enumerate(pairs):
        beat |= (i_part & 0xFF) << (16 * i)
        beat |= (q_part & 0xFF) << (16 * i + 8)
    return beat


def unpack_weight_beat(beat):
    return [(signed(beat >> (16 * i), 8), signed(beat >> (16 * i + 8), 8)) for i in range(4)]


# ----------------------------------------------------------------------------
# Stream layouts
# ----------------------------------------------------------------------------

def prb_to_beats(samples_i, samples_q):
    """Arrays [antenna][subcarrier] of one PRB to its 192 beats in port order."""
    beats = []
    for antenna in range(ANTENNAS):
        for k in range(3):
            pairs = [(int(samples_i[antenna][4 * k + j]), int(samples_q[antenna][4 * k + j])) for j in range(4)]
            beats.append(pack_sample_beat(pairs))
    return beats


def beats_to_prb(beats):
    samples_i = np.zeros((ANTENNAS, SUBCARRIERS), dtype=np.int64)
    samples_q = np.zeros((ANTENNAS, SUBCARRIERS), dtype=np.int64)
    for n, beat in enumerate(beats):
        antenna, k = divmod(n, 3)
        for j, (i_part, q_part) in enumerate(unpack_sample_beat(beat)):
            samples_i[antenna][4 * k + j] = i_part
            samples_q[antenna][4 * k + j] = q_part
    return samples_i, samples_q


def set_to_beats(weights_i, weights_q):
    """Arrays [prb][beam][antenna] of one weight set to its 4,608 beats."""
    beats = []
    for prb in range(PRBS):
        for beam in range(BEAMS):
            for n in range(BEAM_BEATS):
                pairs = [(int(weights_i[prb][beam][4 * n + i]), int(weights_q[prb][beam][4 * n + i])) for i in range(4)]
                beats.append(pack_weight_beat(pairs))
    return beats


def beats_to_set(beats):
    weights_i = np.zeros((PRBS, BEAMS, ANTENNAS), dtype=np.int64)
    weights_q = np.zeros((PRBS, BEAMS, ANTENNAS), dtype=np.int64)
    for index, beat in enumerate(beats):
        prb, rest = divmod(index, BEAMS * BEAM_BEATS)
        beam, n = divmod(rest, BEAM_BEATS)
        for i, (i_part, q_part) in enumerate(unpack_weight_beat(beat)):
            weights_i[prb][beam][4 * n + i] = i_part
            weights_q[prb][beam][4 * n + i] = q_part
    return weights_i, weights_q


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def round_saturate(x, gain):
    """Round half up by the gain shift and limit to 16 bits; also return the limit flags."""
    x = np.asarray(x, dtype=np.int64)
    if gain:
        x = (x + (1 << (gain - 1))) >> gain
    limited = (x > 32767) | (x < -32768)
    return np.clip(x, -32768, 32767), limited


def combine_prb(samples_i, samples_q, weights_i, weights_q, gain):
    """Rounded results [beam][subcarrier] of one PRB and its count of saturated results."""
    real = weights_i @ samples_i + weights_q @ samples_q
    imag = weights_i @ samples_q - weights_q @ samples_i
    assert np.all(np.abs(real) < (1 << 26)) and np.all(np.abs(imag) < (1 << 26))
    real, real_limited = round_saturate(real, gain)
    imag, imag_limited = round_saturate(imag, gain)
    saturated = int(np.count_nonzero(real_limited | imag_limited))
    return real, imag, saturated


def value_exponent(v):
    for e in range(8):
        if -256 <= (v >> e) <= 255:
            return e
    raise ValueError("value beyond 16 bits")


def beam_record(real, imag, beam, prb_tag):
    """256-bit record of one beam of one PRB."""
    values = []
    for c in range(SUBCARRIERS):
        values.append(int(real[c]))
        values.append(int(imag[c]))
    exponent = max(value_exponent(v) for v in values)
    record = 0
    for m, v in enumerate(values):
        record |= ((v >> exponent) & 0x1FF) << (9 * m)
    record |= exponent << 216
    record |= beam << 224
    record |= (prb_tag & 0x1FF) << 240
    return record


def record_beats(record):
    return [((record >> (64 * j)) & ((1 << 64) - 1), int(j == 3)) for j in range(RECORD_BEATS)]


def prb_weights(set_beats, local_prb):
    """Arrays [beam][antenna] of one PRB of a weight set."""
    first = local_prb * BEAMS * BEAM_BEATS
    weights_i = np.zeros((BEAMS, ANTENNAS), dtype=np.int64)
    weights_q = np.zeros((BEAMS, ANTENNAS), dtype=np.int64)
    for index in range(BEAMS * BEAM_BEATS):
        beam, n = divmod(index, BEAM_BEATS)
        for i, (i_part, q_part) in enumerate(unpack_weight_beat(set_beats[first + index])):
            weights_i[beam][4 * n + i] = i_part
            weights_q[beam][4 * n + i] = q_part
    return weights_i, weights_q


def prb_records(prb_beats, set_beats, local_prb, gain, offset):
    """Records of one PRB (16 beams) and its saturated-result count."""
    samples_i, samples_q = beats_to_prb(prb_beats)
    weights_i, weights_q = prb_weights(set_beats, local_prb)
    real, imag, saturated = combine_prb(samples_i, samples_q, weights_i, weights_q, gain)
    tag = (offset + local_prb) % 512
    records = [beam_record(real[b], imag[b], b, tag) for b in range(BEAMS)]
    return records, saturated


# ----------------------------------------------------------------------------
# Core domain: weight sets, swap and sample framing
# ----------------------------------------------------------------------------

class Symbol:
    """One framed symbol: its PRBs, the weight sets it may use and the configurations (gain, offset, version) it may use."""

    def __init__(self, index, set_choices, configs, group):
        self.index = index
        self.set_choices = set_choices
        self.configs = configs
        self.group = group
        self.prbs = []
        self.cache = None

    def candidates(self):
        """Expected beats and saturated-result count of each allowed choice, oldest first."""
        if self.cache is not None:
            return self.cache
        result = []
        for set_beats in self.set_choices:
            for gain, offset, *_ in self.configs:
                beats = []
                saturated = 0
                for local_prb, prb_beats in self.prbs:
                    records, count = prb_records(prb_beats, set_beats, local_prb, gain, offset)
                    saturated += count
                    for record in records:
                        beats.extend(record_beats(record))
                result.append((beats, saturated))
        self.cache = result
        return result


class SliceModel:
    """Order-level model of the clk domain.

    Events are applied in the order in which they happen at the ports. Within
    one cycle the order is sample beat, swap strobe, weight beat, which gives
    the outcomes that the interface specification states for requests that meet.
    """

    def __init__(self):
        self.configs = [(0, 0, 0)]
        self.group = 0
        self.either_set_next = False
        self.symbols = []
        self.reset()

    def reset(self):
        self.sets = [None, None]
        self.active = None
        self.inactive = 0
        self.inactive_state = "empty"
        self.inactive_count = 0
        self.loading = []
        self.armed = False
        self.held_beat = None
        self.blocked = []
        self.framed = False
        self.position = 0
        self.partial = []
        self.symbol = None
        self.counters = {"symbols": 0, "saturated": 0, "dropped": 0, "errors": 0}
        self.symbols_framed = 0

    # weight port
    def weight_beat(self, beat, first):
        """A weight beat in port order. While a swap is armed the port is not ready, so the beat waits for the swap."""
        if self.armed:
            self.blocked.append((beat, first))
        else:
            self._store_weight(beat, first)

    def _store_weight(self, beat, first):
        if first:
            self.inactive_state = "loading"
            self.loading = [beat]
            self.inactive_count = 1
        elif self.inactive_state == "loading":
            self.loading.append(beat)
            self.inactive_count += 1
        else:
            return
        if self.inactive_count == SET_BEATS:
            self.inactive_state = "complete"
            self.sets[self.inactive] = list(self.loading)

    def swap_strobe(self, beat=None):
        """A strobe, with the weight beat accepted in the same cycle if any. Returns True when it arms."""
        if self.armed or self.inactive_state != "complete":
            self.counters["dropped"] += 1
            if beat is not None:
                self._store_weight(*beat)
            return False
        self.armed = True
        self.held_beat = beat
        if self.active is None:
            self.apply_swap()
        return True

    def apply_swap(self):
        """Exchange the sets. Called at the bound symbol or when the slice is idle."""
        if not self.armed:
            return
        previous = self.active
        self.active = self.inactive
        self.inactive = previous if previous is not None else 1 - self.active
        self.inactive_state = "empty"
        self.inactive_count = 0
        self.loading = []
        self.armed = False
        beat, self.held_beat = self.held_beat, None
        if beat is not None:
            self._store_weight(*beat)
        blocked, self.blocked = self.blocked, []
        for beat in blocked:
            self._store_weight(*beat)

    # sample port
    def sample_beat(self, beat, first):
        if self.active is None:
            return
        if first:
            if self.framed and self.position != 0:
                self.counters["errors"] += 1
            self._start_symbol()
        elif not self.framed:
            return
        elif self.position == 0:
            self.counters["errors"] += 1
            self.framed = False
            self.partial = []
            return
        self.partial.append(beat)
        self.position += 1
        if len(self.partial) == PRB_BEATS:
            local_prb = self.position // PRB_BEATS - 1
            self.symbol.prbs.append((local_prb, self.partial))
            self.symbol.cache = None
            if local_prb == 0:
                self.counters["symbols"] += 1
            self.partial = []
        if self.position == SYMBOL_BEATS:
            self.position = 0

    def _start_symbol(self):
        if self.armed:
            self.apply_swap()
        choices = [self.sets[self.active]]
        if self.either_set_next:
            other = self.sets[1 - self.active]
            if other is not None:
                choices.append(other)
            self.either_set_next = False
        self.symbol = Symbol(len(self.symbols), choices, list(self.configs), self.group)
        self.symbols.append(self.symbol)
        self.symbols_framed += 1
        self.framed = True
        self.position = 0
        self.partial = []

    def saturated_range(self, first_symbol=0):
        """Least and greatest saturated-result count over the symbols' choices."""
        low = high = 0
        for symbol in self.symbols[first_symbol:]:
            counts = [count for _, count in symbol.candidates()]
            low += min(counts)
            high += max(counts)
        return low, high


# ----------------------------------------------------------------------------
# Ring node
# ----------------------------------------------------------------------------

class RingNode:
    """Cycle model of the ring node, its registers and its reset synchronizer.

    step() takes the inputs sampled at one ring_clk edge, with ring_rst_n as it
    was driven before that edge, and returns the output seen up to the next
    edge. Counter reads are returned as None and checked against a range.
    """

    def __init__(self):
        self.reset_inputs = [1, 1]
        self.clear()

    def clear(self):
        self.offset = 0
        self.staged_low = 0
        self.gain = 0
        self.stage = 0
        self.hop = 0
        self.command = 0
        self.access = False

    def read(self, address):
        if address == REG_OFFSET_LO:
            return self.offset & 0xFF
        if address == REG_OFFSET_HI:
            return self.offset >> 8
        if address == REG_GAIN:
            return self.gain
        if address in (REG_SYMBOLS, REG_SATURATED, REG_DROPPED_SWAPS, REG_SMP_ERRORS):
            return None
        return 0

    def write(self, address, data):
        if address == REG_OFFSET_LO:
            self.staged_low = data
        elif address == REG_OFFSET_HI:
            self.offset = ((data & 1) << 8) | self.staged_low
        elif address == REG_GAIN:
            self.gain = data & 0xF

    def step(self, rst_n, valid, first, data):
        in_reset = not self.reset_inputs[0]
        out_enable = self.reset_inputs[1]
        self.reset_inputs = [self.reset_inputs[1], rst_n]
        if in_reset:
            self.clear()
            return (0, 0, 0, None)
        output = self._byte(valid, first, data)
        if not out_enable:
            return (0, 0, 0, None)
        return output

    def _byte(self, valid, first, data):
        if not valid:
            return (0, 0, 0, None)
        if first:
            self.stage = 1
            self.hop = data
            self.access = False
            return (1, 1, data - 1 if data else 0, None)
        if self.stage == 1:
            self.stage = 2
            self.command = data
            self.access = self.hop == 0 and not (data & CMD_DONE)
            return (1, 0, data | CMD_DONE if self.access else data, None)
        if self.stage == 2:
            self.stage = 0
            if not self.access:
                return (1, 0, data, None)
            address = self.command & 0xF
            if self.command & CMD_WRITE:
                self.write(address, data)
                return (1, 0, data, None)
            value = self.read(address)
            if value is None:
                return (1, 0, None, address)
            return (1, 0, value, None)
        return (0, 0, 0, None)


# ----------------------------------------------------------------------------
# Hand-computed checks
# ----------------------------------------------------------------------------

def self_check():
    # conj(3 + 2j) * (100 - 50j) = 200 - 350j
    samples_i = np.zeros((ANTENNAS, SUBCARRIERS), dtype=np.int64)
    samples_q = np.zeros((ANTENNAS, SUBCARRIERS), dtype=np.int64)
    samples_i[0][0], samples_q[0][0] = 100, -50
    weights_i = np.zeros((BEAMS, ANTENNAS), dtype=np.int64)
    weights_q = np.zeros((BEAMS, ANTENNAS), dtype=np.int64)
    weights_i[0][0], weights_q[0][0] = 3, 2
    real, imag, saturated = combine_prb(samples_i, samples_q, weights_i, weights_q, 0)
    assert (real[0][0], imag[0][0], saturated) == (200, -350, 0)

    # e(200) = 0 and e(-350) = 1, so E = 1 with mantissas 100 and -175
    record = beam_record(real[0], imag[0], 0, 261)
    assert record & 0x1FF == 100
    assert (record >> 9) & 0x1FF == (-175) & 0x1FF
    assert (record >> 216) & 0xF == 1
    assert (record >> 240) & 0x1FF == 261
    assert record >> 249 == 0 and (record >> 220) & 0xF == 0 and (record >> 228) & 0xFFF == 0

    # round half up and saturation
    assert list(round_saturate([5, -5, -6, 6, 7], 1)[0]) == [3, -2, -3, 3, 4]
    assert list(round_saturate([-6, -2, 2, 1], 2)[0]) == [-1, 0, 1, 0]
    values, limited = round_saturate([1 << 25, -(1 << 25), 65535, 65534, -65537, -65538], 1)
    assert list(values) == [32767, -32768, 32767, 32767, -32768, -32768]
    assert list(limited) == [True, True, True, False, False, True]

    # exponent boundaries
    assert [value_exponent(v) for v in (255, 256, -256, -257, 32767, -32768, 511, 512)] == [0, 1, 0, 1, 7, 7, 1, 2]

    # full-scale product: conj(-128 - 128j) * (-2048 - 2048j) on 64 antennas
    samples_i[:, :] = -2048
    samples_q[:, :] = -2048
    weights_i[:, :] = -128
    weights_q[:, :] = -128
    real, imag, saturated = combine_prb(samples_i, samples_q, weights_i, weights_q, 11)
    assert real[0][0] == 16384 and imag[0][0] == 0 and saturated == 0
    real, imag, saturated = combine_prb(samples_i, samples_q, weights_i, weights_q, 10)
    assert real[0][0] == 32767 and saturated == BEAMS * SUBCARRIERS

    # beat layouts
    assert unpack_sample_beat(pack_sample_beat([(1, -1), (-2048, 2047), (5, 6), (-7, 8)])) == [(1, -1), (-2048, 2047), (5, 6), (-7, 8)]
    assert pack_sample_beat([(1, 2), (0, 0), (0, 0), (0, 0)]) == 0x002001
    assert pack_weight_beat([(1, -1), (0, 0), (0, 0), (0, 0)]) == 0xFF01
    assert record_beats(1 << 255)[3] == (1 << 63, 1)

    # weight-set states and the swap rules
    model = SliceModel()
    set_a = list(range(SET_BEATS))
    assert model.swap_strobe() is False and model.counters["dropped"] == 1
    for n, beat in enumerate(set_a):
        model.weight_beat(beat, n == 0)
    assert model.inactive_state == "complete"
    assert model.swap_strobe() is True and model.active is not None
    model.weight_beat(7, False)
    assert model.inactive_state == "empty"
    for n in range(SET_BEATS - 1):
        model.weight_beat(n, n == 0)
    assert model.swap_strobe((99, False)) is False and model.inactive_state == "complete"
    assert model.swap_strobe((5, True)) is True and model.armed
    model.sample_beat(0, True)
    assert not model.armed and model.inactive_state == "loading" and model.inactive_count == 1

    # sample framing
    model = SliceModel()
    for n in range(SET_BEATS):
        model.weight_beat(0, n == 0)
    model.swap_strobe()
    model.sample_beat(0, False)
    assert model.counters["errors"] == 0 and not model.framed
    for n in range(PRB_BEATS + 10):
        model.sample_beat(n, n == 0)
    model.sample_beat(0, True)
    assert model.counters["errors"] == 1 and len(model.symbols[0].prbs) == 1
    for n in range(SYMBOL_BEATS - 1):
        model.sample_beat(n, False)
    model.sample_beat(0, False)
    model.sample_beat(0, False)
    assert model.counters["errors"] == 2 and not model.framed
    assert model.counters["symbols"] == 2

    # ring node: write, read back, hop count and done frames
    node = RingNode()
    outputs = [node.step(1, v, f, d) for v, f, d in [(1, 1, 0), (1, 0, CMD_WRITE | REG_GAIN), (1, 0, 0x1B),
                                                      (1, 1, 0), (0, 0, 0), (1, 0, REG_GAIN), (1, 0, 0x55),
                                                      (1, 1, 2), (1, 0, REG_GAIN), (1, 0, 0x66),
                                                      (1, 1, 0), (1, 0, CMD_DONE | CMD_WRITE | REG_GAIN), (1, 0, 0x77)]]
    assert outputs[1] == (1, 0, 0xC2, None) and node.gain == 0xB
    assert outputs[5] == (1, 0, 0x42, None) and outputs[6] == (1, 0, 0x0B, None)
    assert outputs[7] == (1, 1, 1, None) and outputs[9] == (1, 0, 0x66, None)
    assert outputs[12] == (1, 0, 0x77, None)


if __name__ == "__main__":
    self_check()
    print("model self-check passed")

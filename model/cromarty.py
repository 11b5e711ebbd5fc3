import numpy as np

# REGISTER MAP
ID_VALUE = 0x4D544331

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_GATE = 0x000C
REG_EXIT_Y = 0x0010
REG_BLOBS_ACCEPTED = 0x0020
REG_CRC_ERRORS = 0x0024
REG_LENGTH_ERRORS = 0x0028
REG_FRAME_GAPS = 0x002C
REG_BLOBS_DROPPED = 0x0030
REG_RECORDS = 0x0034
REG_FRAMES = 0x0038
REG_WDATA0 = 0x0100
REG_WADDR = 0x0120
REG_RQ0 = 0x0200

COUNTERS = {
    REG_BLOBS_ACCEPTED: "blobs_accepted",
    REG_CRC_ERRORS: "crc_errors",
    REG_LENGTH_ERRORS: "length_errors",
    REG_FRAME_GAPS: "frame_gaps",
    REG_BLOBS_DROPPED: "blobs_dropped",
    REG_RECORDS: "records",
    REG_FRAMES: "frames",
}

# address, reset value, mask of bits that hold a written value (0 for read-only)
REGISTERS = (
    [(REG_ID, ID_VALUE, 0), (REG_CTRL, 0, 0x71), (REG_STATUS, 0x1, 0),
     (REG_GATE, 0, 0x7FFF), (REG_EXIT_Y, 0x3FFF, 0x3FFF)]
    + [(address, 0, 0) for address in COUNTERS]
    + [(REG_WDATA0 + 4 * k, 0, 0xFFFFFFFF) for k in range(8)]
    + [(REG_WADDR, 0, 0x1FF)]
    + [(REG_RQ0 + 4 * c, 0, 0x1FFFFF) for c in range(96)]
)
REGISTER_ADDRESSES = {address for address, _, _ in REGISTERS}

OKAY = 0
ERROR = 1
EITHER = 2

# PACKETS
TYPE_BLOB = 0x1
TYPE_FRAME_END = 0x2
BLOB_BEATS = 194
FRAME_END_BEATS = 2
PATCH_BEATS = 192

# LAYERS: weight word base, input channels, output channels, requant channel base
L1 = (0, 3, 16, 0)
L2 = (27, 16, 32, 16)
L3 = (171, 32, 32, 48)
HEAD_BASE = 459
HEAD_RQ_BASE = 80
WORDS_USED = 491


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc16_beats(beats, crc=0xFFFF):
    """CRC over 128-bit beats, bit 127 of each beat first."""
    for beat in beats:
        crc = crc16_bytes(beat.to_bytes(16, "big"), crc)
    return crc


def descriptor(kind, frame, x, y, width=0, height=0, reserved=0):
    return ((kind & 0xF) << 124 | (frame & 0xFFFF) << 108 | (x & 0x3FFF) << 94
            | (y & 0x3FFF) << 80 | (width & 0xFF) << 72 | (height & 0xFF) << 64
            | (reserved & (2**64 - 1)))


def patch_beats(patch):
    """192 beats of a 32x32x3 int8 patch, first byte most significant."""
    flat = (np.asarray(patch, dtype=np.int64).reshape(-1) & 0xFF).tolist()
    beats = []
    for b in range(PATCH_BEATS):
        value = 0
        for byte in flat[16 * b:16 * b + 16]:
            value = (value << 8) | byte
        beats.append(value)
    return beats


def rescale(acc, scale, shift):
    """Product a x s shifted right by h, rounded to nearest with ties away from zero."""
    product = np.asarray(acc, dtype=np.int64) * np.asarray(scale, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    half = np.where(shift > 0, np.left_shift(np.int64(1), np.maximum(shift - 1, 0)), 0)
    magnitude = (np.abs(product) + half) >> shift
    return np.where(product >= 0, magnitude, -magnitude)


def requant(acc, scale, shift, relu):
    """Requantize int accumulators (numpy arrays or ints) per the rounding rule."""
    result = np.clip(rescale(acc, scale, shift), -128, 127)
    if relu:
        result = np.maximum(result, 0)
    return result


def sat10(value):
    return max(-512, min(511, value))


def clamp14(value):
    return max(0, min(16383, value))


RECIPROCAL = [0] + [(2**15 + n // 2) // n for n in range(1, 64)]


class Block:
    """State of one Cromarty-MTC instance, advanced packet by packet."""

    def __init__(self):
        self.weights = np.zeros((512, 32), dtype=np.int64)
        self.weight_loaded = np.zeros(512, dtype=bool)
        self.core_reset()

    # RESET
    def core_reset(self):
        self.run = 0
        self.camera = 0
        self.gate = 0
        self.exit_y = 0x3FFF
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.wdata = [0] * 8
        self.waddr = 0
        self.rq_scale = [0] * 96
        self.rq_shift = [0] * 96
        self.frame_known = False
        self.frame = 0
        self.live = [False] * 64
        self.reserved = [False] * 64
        self.claimed = [False] * 64
        self.reported = [False] * 64
        self.px = [0] * 64
        self.py = [0] * 64
        self.mx = [0] * 64
        self.my = [0] * 64
        self.vx = [0] * 64
        self.vy = [0] * 64
        self.n = [0] * 64
        self.misses = [0] * 64
        self.sums = [[0] * 32 for _ in range(64)]
        self.weight_loaded[:] = False

    # COUNTERS
    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    # AHB
    def read(self, address, size=2):
        """Return (response, data) of a read while the block is quiet."""
        if size != 2 or address & 3 or address not in REGISTER_ADDRESSES:
            return ERROR, 0
        if address == REG_ID:
            return OKAY, ID_VALUE
        if address == REG_CTRL:
            return OKAY, self.run | self.camera << 4
        if address == REG_STATUS:
            return OKAY, 1
        if address == REG_GATE:
            return OKAY, self.gate
        if address == REG_EXIT_Y:
            return OKAY, self.exit_y
        if address in COUNTERS:
            return OKAY, self.counters[COUNTERS[address]]
        if REG_WDATA0 <= address < REG_WDATA0 + 32:
            return OKAY, self.wdata[(address - REG_WDATA0) >> 2]
        if address == REG_WADDR:
            return OKAY, self.waddr
        channel = (address - REG_RQ0) >> 2
        return OKAY, (self.rq_scale[channel] & 0xFFFF) | self.rq_shift[channel] << 16

    def write(self, address, data, size=2, busy=False):
        """Return the response of a write; busy tells that a job is queued."""
        if size != 2 or address & 3 or address not in REGISTER_ADDRESSES:
            return ERROR
        if address in (REG_ID, REG_STATUS):
            return EITHER
        if address == REG_CTRL:
            self.run = data & 1
            self.camera = (data >> 4) & 7
            return OKAY
        if address == REG_GATE:
            self.gate = data & 0x7FFF
            return OKAY
        if address == REG_EXIT_Y:
            self.exit_y = data & 0x3FFF
            return OKAY
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return OKAY
        if self.run or busy:
            return ERROR
        if REG_WDATA0 <= address < REG_WDATA0 + 32:
            k = (address - REG_WDATA0) >> 2
            self.wdata[k] = data & 0xFFFFFFFF
            if k == 7:
                word = sum(value << (32 * i) for i, value in enumerate(self.wdata))
                lanes = [(word >> (8 * j)) & 0xFF for j in range(32)]
                self.weights[self.waddr] = [lane - 256 if lane > 127 else lane for lane in lanes]
                self.weight_loaded[self.waddr] = True
                self.waddr = (self.waddr + 1) & 0x1FF
            return OKAY
        if address == REG_WADDR:
            self.waddr = data & 0x1FF
            return OKAY
        channel = (address - REG_RQ0) >> 2
        scale = data & 0xFFFF
        self.rq_scale[channel] = scale - 65536 if scale & 0x8000 else scale
        self.rq_shift[channel] = (data >> 16) & 0x1F
        return OKAY

    # CONVOLUTION
    def layer_weights(self, base, taps):
        if not self.weight_loaded[base:base + taps].all():
            raise RuntimeError("weight words %d to %d not loaded" % (base, base + taps - 1))
        return self.weights[base:base + taps]

    def requant_layer(self, acc, rq_base, channels, relu=True):
        scale = np.array(self.rq_scale[rq_base:rq_base + channels])
        shift = np.array(self.rq_shift[rq_base:rq_base + channels])
        return requant(acc, scale, shift, relu)

    @staticmethod
    def conv_acc(image, words, cin, lanes):
        """3x3 stride-2 padding-1 accumulators, taps ordered (ky*3+kx)*cin+ci."""
        size = image.shape[0]
        out = size // 2
        padded = np.zeros((size + 2, size + 2, cin), dtype=np.int64)
        padded[1:-1, 1:-1] = image
        acc = np.zeros((out, out, len(lanes)), dtype=np.int64)
        for ky in range(3):
            for kx in range(3):
                window = padded[ky:ky + 2 * out:2, kx:kx + 2 * out:2, :]
                taps = words[(ky * 3 + kx) * cin:(ky * 3 + kx + 1) * cin][:, lanes]
                acc += window @ taps
        return acc

    def layers(self, patch):
        """Activations of L1, L2, L3 and the embedding of one patch."""
        image = np.asarray(patch, dtype=np.int64).reshape(32, 32, 3)
        base, cin, cout, rq_base = L1
        words = self.layer_weights(base, 9 * cin)
        even = self.conv_acc(image, words, cin, list(range(16)))
        odd = self.conv_acc(image, words, cin, list(range(16, 32)))
        acc1 = even.copy()
        acc1[:, 1::2, :] = odd[:, 1::2, :]
        act1 = self.requant_layer(acc1, rq_base, cout)
        base, cin, cout, rq_base = L2
        acc2 = self.conv_acc(act1, self.layer_weights(base, 9 * cin), cin, list(range(32)))
        act2 = self.requant_layer(acc2, rq_base, cout)
        base, cin, cout, rq_base = L3
        acc3 = self.conv_acc(act2, self.layer_weights(base, 9 * cin), cin, list(range(32)))
        act3 = self.requant_layer(acc3, rq_base, cout)
        embedding = (act3.reshape(16, 32).sum(axis=0) + 8) >> 4
        return (acc1, act1), (acc2, act2), (acc3, act3), embedding

    def embed(self, patch):
        return [int(value) for value in self.layers(patch)[3]]

    def head(self, sums, n):
        head_in = [min(127, (s * RECIPROCAL[n] + 2**14) >> 15) for s in sums]
        words = self.layer_weights(HEAD_BASE, 32)
        acc = [int(sum(int(words[j][k]) * head_in[j] for j in range(32))) for k in range(16)]
        logits = [int(rescale(acc[k], self.rq_scale[HEAD_RQ_BASE + k], self.rq_shift[HEAD_RQ_BASE + k]))
                  for k in range(16)]
        cls = logits.index(max(logits))
        score = max(-128, min(127, logits[cls]))
        return cls, score, logits, head_in

    # STREAM
    def packet(self, beats):
        """Process one packet (every beat, the trailer last); return new records."""
        kind = beats[0] >> 124
        expected = {TYPE_BLOB: BLOB_BEATS, TYPE_FRAME_END: FRAME_END_BEATS}.get(kind)
        if expected is None or len(beats) != expected:
            self.count("length_errors")
            return []
        if crc16_beats(beats[:-1]) != beats[-1] & 0xFFFF:
            self.count("crc_errors")
            return []
        frame = (beats[0] >> 108) & 0xFFFF
        records = []
        if self.frame_known and frame != self.frame:
            self.count("frame_gaps")
            records += self.frame_end(self.frame)
        if kind == TYPE_BLOB:
            self.count("blobs_accepted")
            self.frame = frame
            self.frame_known = True
            x = (beats[0] >> 94) & 0x3FFF
            y = (beats[0] >> 80) & 0x3FFF
            patch = np.array([[(beat >> (8 * (15 - i))) & 0xFF for i in range(16)]
                              for beat in beats[1:-1]], dtype=np.int64).reshape(-1)
            patch = np.where(patch > 127, patch - 256, patch)
            self.blob(x, y, patch)
        else:
            records += self.frame_end(frame)
            self.frame = (frame + 1) & 0xFFFF
            self.frame_known = True
        return records

    # ASSOCIATION
    def associate(self, bx, by):
        """Slot and kind ('claim', 'reserve' or None) that a blob gets."""
        best = None
        best_distance = None
        for t in range(64):
            if not self.live[t] or self.claimed[t]:
                continue
            distance = abs(bx - self.px[t]) + abs(by - self.py[t])
            if distance <= self.gate and (best is None or distance < best_distance):
                best = t
                best_distance = distance
        if best is not None:
            return best, "claim"
        for t in range(64):
            if not self.live[t] and not self.reserved[t]:
                return t, "reserve"
        return None, None

    def blob(self, bx, by, patch):
        slot, kind = self.associate(bx, by)
        self.last_association = (slot, kind)
        if slot is None:
            self.count("blobs_dropped")
            return
        self.mx[slot] = bx
        self.my[slot] = by
        embedding = self.embed(patch)
        if kind == "claim":
            self.claimed[slot] = True
            if self.n[slot] < 63:
                self.sums[slot] = [min(65535, s + e) for s, e in zip(self.sums[slot], embedding)]
                self.n[slot] += 1
        else:
            self.reserved[slot] = True
            self.reported[slot] = False
            self.sums[slot] = list(embedding)
            self.n[slot] = 1
            self.vx[slot] = 0
            self.vy[slot] = 0
            self.misses[slot] = 0

    # SWEEP
    def frame_end(self, frame):
        self.count("frames")
        records = []
        for t in range(64):
            was_live = self.live[t]
            previous_y = self.py[t]
            if self.live[t] and self.claimed[t]:
                self.vx[t] = sat10(self.vx[t] + ((self.mx[t] - self.px[t]) >> 2))
                self.vy[t] = sat10(self.vy[t] + ((self.my[t] - self.py[t]) >> 2))
                self.px[t] = clamp14(self.mx[t] + self.vx[t])
                self.py[t] = clamp14(self.my[t] + self.vy[t])
                self.misses[t] = 0
            elif self.live[t]:
                self.px[t] = clamp14(self.px[t] + self.vx[t])
                self.py[t] = clamp14(self.py[t] + self.vy[t])
                self.misses[t] += 1
            elif self.reserved[t]:
                self.px[t] = self.mx[t]
                self.py[t] = self.my[t]
                self.live[t] = True
            self.claimed[t] = False
            self.reserved[t] = False
            if not self.live[t]:
                continue
            crossed = previous_y < self.exit_y <= self.py[t]
            if was_live and crossed and not self.reported[t]:
                records.append(self.record(t, frame))
                self.reported[t] = True
            if self.misses[t] == 3:
                self.live[t] = False
        return records

    def record(self, t, frame):
        cls, score, _, _ = self.head(self.sums[t], self.n[t])
        self.count("records")
        return (self.camera << 61 | t << 55 | cls << 51 | (score & 0xFF) << 43
                | (self.px[t] >> 2) << 31 | (self.py[t] >> 2) << 19 | (frame & 0xFFFF) << 3)


def decode_record(record):
    score = (record >> 43) & 0xFF
    return {
        "camera": record >> 61,
        "track": (record >> 55) & 0x3F,
        "class": (record >> 51) & 0xF,
        "score": score - 256 if score > 127 else score,
        "x": (record >> 31) & 0xFFF,
        "y": (record >> 19) & 0xFFF,
        "frame": (record >> 3) & 0xFFFF,
    }


def self_test():
    assert crc16_bytes(b"123456789") == 0x29B1
    assert crc16_beats([int.from_bytes(b"0123456789abcdef", "big")]) == crc16_bytes(b"0123456789abcdef")
    assert int(requant(3, 1, 1, False)) == 2
    assert int(requant(-3, 1, 1, False)) == -2
    assert int(requant(5, 1, 2, False)) == 1
    assert int(requant(-6, 1, 2, False)) == -2
    assert int(requant(-6, 1, 2, True)) == 0
    assert int(requant(1000, 1, 0, False)) == 127
    assert int(requant(-1000, 1, 0, False)) == -128
    assert int(requant(7, -2, 0, False)) == -14
    assert int(rescale(-1000, 1000, 2)) == -250000 and int(rescale(-6, 1, 2)) == -2
    assert RECIPROCAL[1] == 32768 and RECIPROCAL[3] == 10923 and RECIPROCAL[63] == 520
    assert sat10(600) == 511 and sat10(-600) == -512
    assert clamp14(-5) == 0 and clamp14(20000) == 16383
    assert (-5) >> 2 == -2


if __name__ == "__main__":
    self_test()
    print("model self test passed")

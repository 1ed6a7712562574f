import math

STORE_SYMBOLS = 8192
BLOCK_SYMBOLS = 4096
SLOT_SYMBOLS = 512
BURST_SYMBOLS = 512
SEGMENT_SYMBOLS = 64

STATE_IDLE = 0
STATE_PENDING = 1
STATE_SENT = 2
STATE_DECODED = 3
STATE_DONE = 4


def sat(value, low, high):
    return max(low, min(high, value))


def sat6(value):
    return sat(value, -32, 31)


def sat8(value):
    return sat(value, -128, 127)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# quarter-wave tables, rounded to nearest
COS_TABLE = [round(511 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
SIN_TABLE = [round(511 * math.sin(2 * math.pi * p / 256)) for p in range(256)]


def pack_rx(sample6):
    assert -32 <= sample6 <= 31
    return sample6 * 4


def symbols_from_bits(bits):
    # bit 2j gives the in-phase sign of symbol j, bit 2j+1 the quadrature sign, and 0 is +1
    assert len(bits) == 2 * BURST_SYMBOLS
    a = [1 - 2 * bits[2 * j] for j in range(BURST_SYMBOLS)]
    b = [1 - 2 * bits[2 * j + 1] for j in range(BURST_SYMBOLS)]
    return a, b


def replica_start(block, slot, offset):
    return (BLOCK_SYMBOLS * block + SLOT_SYMBOLS * slot + 4 * offset) % STORE_SYMBOLS


def replica_range(start):
    return [(start + j) % STORE_SYMBOLS for j in range(BURST_SYMBOLS)]


class Store:
    def __init__(self):
        self.i = [0] * STORE_SYMBOLS
        self.q = [0] * STORE_SYMBOLS

    def write_rx(self, address, sample_i6, sample_q6):
        self.i[address] = pack_rx(sample_i6)
        self.q[address] = pack_rx(sample_q6)

    def sums(self, start, a, b):
        sums = []
        for segment in range(BURST_SYMBOLS // SEGMENT_SYMBOLS):
            acc_i = 0
            acc_q = 0
            for j in range(segment * SEGMENT_SYMBOLS, (segment + 1) * SEGMENT_SYMBOLS):
                n = (start + j) % STORE_SYMBOLS
                acc_i += self.i[n] * a[j] + self.q[n] * b[j]
                acc_q += self.q[n] * a[j] - self.i[n] * b[j]
            sums.append((acc_i, acc_q))
        return sums

    def estimate(self, start, a, b):
        return [((acc_i + 64) >> 7, (acc_q + 64) >> 7) for acc_i, acc_q in self.sums(start, a, b)]

    def cancel(self, start, a, b, gains=None):
        # every segment gain is taken before the first write-back
        if gains is None:
            gains = self.estimate(start, a, b)
        for j in range(BURST_SYMBOLS):
            n = (start + j) % STORE_SYMBOLS
            gain_i, gain_q = gains[j // SEGMENT_SYMBOLS]
            self.i[n] = sat8(self.i[n] - (gain_i * a[j] - gain_q * b[j]))
            self.q[n] = sat8(self.q[n] - (gain_i * b[j] + gain_q * a[j]))
        return gains

    def combine(self, replicas, scale):
        assert 0 <= scale <= 255
        llrs = []
        for j in range(BURST_SYMBOLS):
            z_i = 0
            z_q = 0
            for start, phase in replicas:
                n = (start + j) % STORE_SYMBOLS
                c = COS_TABLE[phase]
                s = SIN_TABLE[phase]
                z_i += self.i[n] * c + self.q[n] * s
                z_q += self.q[n] * c - self.i[n] * s
            llr_i = sat6((z_i * scale + 32768) >> 16)
            llr_q = sat6((z_q * scale + 32768) >> 16)
            llrs.append((llr_i, llr_q))
        return llrs


def entry_word(replicas):
    assert 1 <= len(replicas) <= 3
    word = len(replicas)
    for m, (slot, offset, phase) in enumerate(replicas):
        assert 0 <= slot < 8 and 0 <= offset < 128 and 0 <= phase < 256
        word |= (slot | offset << 3 | phase << 10) << (2 + 18 * m)
    return word


def dec_header(index, slot, epoch, decoded):
    return (index & 63) | (slot & 3) << 6 | (epoch & 15) << 8 | (1 if decoded else 0) << 12


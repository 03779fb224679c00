"""Reference model of Magnetite-RRE, bit for bit at the RTL's widths."""

NOW_MOD = 1 << 26
NST_MOD = 1 << 30

MTU_BYTES = {1: 256, 2: 512, 3: 1024, 4: 2048, 5: 4096}

RESET_REGS = {
    "SLOT_SHIFT": 3, "BURST": 64, "CREDIT0": 16, "CREDIT1": 16,
    "TIMER_PERIOD": 248, "RATE_MAX": 356174, "RATE_MIN": 64,
    "RATE_AI": 18, "RATE_HAI": 45, "ALPHA_G": 8, "STAGE_F": 5,
    "BYTE_LIMIT": 40960,
}

REG_ADDR = {
    "ID": 0x000, "STATUS": 0x004, "NOW": 0x008, "SLOT_SHIFT": 0x010,
    "BURST": 0x014, "CREDIT0": 0x018, "CREDIT1": 0x01C,
    "TIMER_PERIOD": 0x020, "RATE_MAX": 0x024, "RATE_MIN": 0x028,
    "RATE_AI": 0x02C, "RATE_HAI": 0x030, "ALPHA_G": 0x034,
    "STAGE_F": 0x038, "BYTE_LIMIT": 0x03C, "SEG_COUNT0": 0x040,
    "SEG_COUNT1": 0x044, "CTX_QP": 0x080, "CTX_CMD": 0x084,
    "CTX_DATA0": 0x090, "LINK_DATA0": 0x0A0,
}

# name, low bit, width
CTX_FIELDS = [
    ("rc", 0, 20), ("rt", 20, 20), ("alpha", 40, 12), ("t_stage", 52, 4),
    ("bc_stage", 56, 4), ("byte_count", 60, 16), ("cnp_seen", 76, 1),
    ("int_mant", 77, 14), ("int_exp", 91, 5), ("nst", 96, 30),
]

# round(2^19 / m) with halves up, m = 64 to 127
INTERVAL_TABLE = [((1 << 20) + m) // (2 * m) for m in range(64, 128)]


# Interval and time

def interval(rc):
    r = max(rc, 64)
    e = r.bit_length() - 1
    return INTERVAL_TABLE[(r >> (e - 6)) - 64], e


def delta(length, mant, exp):
    return (length * mant) >> (exp - 3)


# A time more than 2^25 units ahead is taken as old, not as far in the future.
def later(a, b):
    return a if (a - b) % NST_MOD < (1 << 25) else b


def now_time(now):
    return (now % NOW_MOD) << 4


def slot_start(time, k):
    return (time >> k) << k


# Context word

class Context:
    def __init__(self, **fields):
        for name, _, _ in CTX_FIELDS:
            setattr(self, name, fields.get(name, 0))

    @classmethod
    def after_init(cls, regs):
        ctx = cls(rc=regs["RATE_MAX"], rt=regs["RATE_MAX"], alpha=4095)
        return ctx.with_interval()

    @classmethod
    def unpack(cls, word):
        return cls(**{n: (word >> lo) & ((1 << w) - 1) for n, lo, w in CTX_FIELDS})

    def pack(self):
        word = 0
        for name, lo, width in CTX_FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << lo
        return word

    def copy(self):
        return Context(**vars(self))

    def with_interval(self):
        self.int_mant, self.int_exp = interval(self.rc)
        return self

    def __eq__(self, other):
        return vars(self) == vars(other)

    def __repr__(self):
        return "Context(%s)" % ", ".join("%s=%d" % kv for kv in vars(self).items())


# Rate update

class Rates:
    def __init__(self, regs):
        self.regs = dict(regs)

    def clamp(self, x):
        floor = max(self.regs["RATE_MIN"], 64)
        return min(max(x, floor), self.regs["RATE_MAX"])

    def g(self):
        return self.regs["ALPHA_G"] or 1

    def increase(self, ctx, t, b):
        f = self.regs["STAGE_F"]
        rt = ctx.rt
        if t > f and b > f:
            rt += self.regs["RATE_HAI"] * (min(t, b) - f)
        elif t > f or b > f:
            rt += self.regs["RATE_AI"]
        ctx.rt = min(rt, self.regs["RATE_MAX"])
        ctx.rc = self.clamp((ctx.rt + ctx.rc) >> 1)

    def cnp(self, ctx):
        ctx = ctx.copy()
        ctx.rt = ctx.rc
        ctx.rc = self.clamp(ctx.rc - ((ctx.rc * ctx.alpha) >> 13))
        ctx.alpha = ctx.alpha + ((4096 - ctx.alpha) >> self.g())
        ctx.t_stage = ctx.bc_stage = ctx.byte_count = 0
        ctx.cnp_seen = 1
        return ctx.with_interval()

    def timer(self, ctx, now):
        ctx = ctx.copy()
        if ctx.cnp_seen:
            ctx.cnp_seen = 0
        else:
            g = self.g()
            ctx.alpha -= (ctx.alpha + (1 << g) - 1) >> g
            ctx.t_stage = min(ctx.t_stage + 1, 15)
            self.increase(ctx, ctx.t_stage, ctx.bc_stage)

        # idle time pull
        if (1 << 28) <= (now_time(now) - ctx.nst) % NST_MOD < (1 << 29):
            ctx.nst = (now_time(now) - (1 << 28)) % NST_MOD
        return ctx.with_interval()

    def send(self, ctx, length, now):
        ctx = ctx.copy()
        start = later(ctx.nst, now_time(now - self.regs["BURST"]))
        ctx.nst = (start + delta(length, ctx.int_mant, ctx.int_exp)) % NST_MOD
        total = ctx.byte_count + ((length + 255) >> 8)
        if total >= self.regs["BYTE_LIMIT"]:
            ctx.byte_count = 0
            ctx.bc_stage = min(ctx.bc_stage + 1, 15)
            self.increase(ctx, ctx.t_stage, ctx.bc_stage)
        else:
            ctx.byte_count = total
        return ctx.with_interval()


def act_time(ctx, now):
    return later(ctx.nst, now_time(now)) >> 4


def recheck_time(ctx):
    return ctx.nst >> 4


# Requests and segments

TYPE_FIRST, TYPE_MIDDLE, TYPE_LAST, TYPE_ONLY = range(4)


def mtu_bytes(code):
    return MTU_BYTES.get(code, 4096)


def pack_request(qp, port, pmtu, psn, va, length, reserved=0):
    return (qp | port << 11 | pmtu << 12 | reserved << 15 | psn << 24
            | va << 48 | length << 112)


def segments(qp, pmtu, psn, va, length):
    size = mtu_bytes(pmtu)
    count = max(1, -(-length // size))
    out = []
    for i in range(count):
        if count == 1:
            kind = TYPE_ONLY
        else:
            kind = TYPE_FIRST if i == 0 else TYPE_LAST if i == count - 1 else TYPE_MIDDLE
        seg_len = size if i < count - 1 else length - size * (count - 1)
        out.append((qp, kind, (psn + i) % (1 << 24), (va + i * size) % (1 << 64), seg_len))
    return out


def pack_command(qp, kind, psn, va, length):
    return qp | kind << 11 | psn << 13 | va << 37 | length << 101


# Credit link and pacing

class CreditLink:
    def __init__(self, limit=16):
        self.limit = limit
        self.count = 0

    def cycle(self, command, credit):
        assert not command or self.count < self.limit, "command over the credit limit"
        self.count = max(0, self.count + int(command) - int(credit))


def issue_window(nst, k, latency=10):
    """First and last cycle at which a segment due at nst may leave, without contention."""
    start = slot_start(nst >> 4, k)
    return start, start + (1 << k) + latency

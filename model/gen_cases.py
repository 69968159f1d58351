#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rpe_model as rm

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# operation codes, as in the testbench package
END = 0x00
RESET_ALL = 0x01
OPEN = 0x02
CLOSE = 0x03
XLATE = 0x04
POST = 0x05
SEG = 0x06
SEG_REST = 0x07
WAIT = 0x08
SYNC = 0x09
QUIET = 0x0A
EXPECT_CPL = 0x0B
EXPECT_STATE = 0x0C
EXPECT_COUNTER = 0x0D
EXPECT_EDGE = 0x0E
MBIST = 0x0F
RESET = 0x10
CPL_MODE = 0x11
AXI_MODE = 0x12
AXI_ERROR = 0x13
MARK_WRITES = 0x14
EXPECT_WRITES = 0x15
WAIT_DONE = 0x16
STRICT = 0x17
MEASURE_START = 0x18
MEASURE_STOP = 0x19
CMD_RAW = 0x1A
EXPECT_XLATE = 0x1B
TAP_IDCODE = 0x1C
EXPECT_MBIST = 0x1D
SEG_MODE = 0x1E
WATCHDOG = 0x1F
AHB_CHECKS = 0x20
B_DELAY = 0x21
BLOCK_LOOKUP = 0x22
LOOSE = 0x23
RACE = 0x24
EXPECT_RACE = 0x25
FILL = 0x26
EXPECT_SWEEP = 0x27
FRAMING_FLOOD = 0x28
SEG_REPEAT = 0x29
FABRIC_SWEEP = 0x2A
STATUS_RESET = 0x2B
COMMAND_RESET = 0x2C
STATUS_FABRIC_RESET = 0x2D
FABRIC_PULSES = 0x2E

SEG_BAD_CSUM = 1 << 0
SEG_TLAST_EARLY = 1 << 1
SEG_TLAST_LATE = 1 << 2
SEG_ASYNC = 1 << 3
SEG_PARTIAL = 1 << 4
SEG_RAW_BEATS = 1 << 5
SEG_LATENCY = 1 << 6
SEG_MARK = 1 << 7
SEG_CSUM_GIVEN = 1 << 8
SEG_TIMED = 1 << 9

POST_ANON = 1 << 0
POST_ASYNC = 1 << 1
POST_PROMPT = 1 << 2
POST_MARK = 1 << 3

CLOSE_AT_MARK = 1 << 0
CLOSE_RELEASE_CPL = 1 << 1

BLOCK_POSTS = 1 << 0

# the bench posts refused filler buffers at IO units from here up
FILLER_UNITS = 0xF000

RESET_CORE = 1 << 0
RESET_FABRIC = 1 << 1
RESET_TAP = 1 << 2
RESET_TEST_MODE = 1 << 3
RESET_FIRST_TRANSFER = 1 << 4
RESET_CMD_IN_FLIGHT = 1 << 5
RESET_NO_WAIT = 1 << 6
RESET_CMD_CLOSE = 1 << 7

MBIST_FROM_AHB = 1 << 0
MBIST_FROM_TAP = 1 << 1
MBIST_FIGURE = 1 << 2
MBIST_RESTART_WHILE_BUSY = 1 << 3
MBIST_IN_WALK = 1 << 4
MBIST_EVERY_CYCLE = 1 << 5
MBIST_HELD_DRAIN = 1 << 6

COUNTED = [rm.SEGMENTS_PLACED, rm.CHECKSUM_ERRORS, rm.FRAMING_ERRORS, rm.DUPLICATES, rm.CLOSED_DROPS,
           rm.WINDOW_DROPS, rm.NOPAGE_DROPS, rm.REFUSED_POSTS, rm.RANGES_DROPPED, rm.ABORTED_SEGMENTS]


def host_page(io_page):
    """Distinct host page for every IO page, with the upper bits in use."""
    return (0x15 << 32) | ((io_page * 0x9E37 + 0x1357) & 0xFFFFFFFF)


class Case:
    def __init__(self, name):
        self.name = name
        self.model = rm.Model()
        self.lines = []
        self.expected_completions = 0
        self.min_bytes = 0
        self.next_unit = 0x0100            # IO space in 256-byte units
        self.mapped = set()
        self.buf_done = [0] * rm.CONNECTIONS
        self.slack = {}                    # counter index -> [low, high] offsets for races the case allows

    # WORDS

    def op(self, code, conn=0, seq=0, length=0, addr=0, arg=0, flags=0, note=""):
        word = "%02x_%02x_%08x_%04x_%04x_%08x_%04x" % (
            code, conn, seq & rm.MASK32, length & 0xFFFF, addr & 0xFFFF, arg & rm.MASK32, flags & 0xFFFF)
        self.lines.append(word + ("  // " + note if note else ""))

    def comment(self, text):
        self.lines.append("// " + text)

    def expect(self, completions):
        for c in completions:
            self.op(EXPECT_CPL, c.conn, c.seq, c.len, c.addr, 0, c.status | (c.anon << 2), repr(c))
            self.expected_completions += 1
            if not c.anon and c.status in (rm.DONE, rm.ABORTED):
                self.buf_done[c.conn] += 1
            if c.status == rm.DONE:
                self.min_bytes += c.len

    # IO SPACE

    def alloc(self, nbytes, align=256, offset=0):
        """Fresh IO bytes, never reused in one case, starting offset bytes past an align boundary."""
        unit_align = max(1, align // 256)
        unit = self.next_unit
        unit = (unit + unit_align - 1) // unit_align * unit_align + offset // 256
        self.next_unit = unit + (nbytes + 255) // 256 + 1
        if self.next_unit >= FILLER_UNITS:
            raise RuntimeError("IO space used up in " + self.name)
        return unit

    def map_range(self, unit, nbytes):
        first = unit >> 4
        last = (unit * 256 + max(nbytes, 1) - 1) >> 12
        for page in range(first, last + 1):
            self.map_page(page)

    def map_page(self, page, valid=True):
        if valid and page in self.mapped:
            return
        host = host_page(page)
        self.op(XLATE, 0, 0, 0, page, host & rm.MASK32, ((host >> 32) & 0x3F) | (0x100 if valid else 0),
                "IO page %03x -> host page %010x" % (page, host) if valid else "IO page %03x invalid" % page)
        self.model.xlate_write(page, host, valid)
        if valid:
            self.mapped.add(page)
        else:
            self.mapped.discard(page)

    # CONTROL

    def reset(self):
        self.op(RESET_ALL, note="all resets, clear walk")
        self.core_reset()

    def core_reset(self):
        self.model.reset()
        self.mapped = set()
        self.buf_done = [0] * rm.CONNECTIONS
        self.slack = {}

    def mbist(self, flags, hold=0):
        self.op(MBIST, arg=hold, flags=flags)
        self.model.mbist()
        self.mapped = set()

    def modes(self, axi=1, cpl=1, gaps=1):
        self.op(AXI_MODE, arg=axi)
        self.op(CPL_MODE, arg=cpl)
        self.op(SEG_MODE, arg=gaps)

    def open(self, conn, rcv, fail=False):
        ok = self.model.open(conn, rcv)
        assert ok != fail
        self.op(OPEN, conn, rcv, flags=1 if fail else 0, note="open conn %d at %08x" % (conn, rcv))

    def close(self, conn, at_mark=False, release=0, release_cpl=False):
        out = self.model.close(conn)
        self.expect(out)
        flags = (CLOSE_AT_MARK if at_mark else 0) | (CLOSE_RELEASE_CPL if release_cpl else 0)
        if at_mark:
            note = "close conn %d in the cycle of the marked transfer" % conn
        else:
            note = "close conn %d" % conn
        self.op(CLOSE, conn, arg=release, flags=flags, note=note)

    def post(self, conn, seq, length, unit=None, wait=True, prompt=False, map_it=True, mark=False):
        if unit is None:
            unit = self.alloc(length)
        if map_it:
            self.map_range(unit, length)
        out = self.model.post(False, conn, seq, length, unit)
        self.expect(out)
        flags = (0 if wait else POST_ASYNC) | (POST_PROMPT if prompt else 0) | (POST_MARK if mark else 0)
        self.op(POST, conn, seq, length, unit, flags=flags,
                note="post conn %d seq %08x len %d at IO %06x" % (conn, seq, length, unit << 8))
        return unit

    def page(self, wait=True, prompt=False, map_it=True, conn=0, seq=0, length=0):
        unit = self.alloc(4096, align=4096)
        if map_it:
            self.map_page(unit >> 4)
        out = self.model.post(True, conn, seq, length, unit)
        self.expect(out)
        flags = POST_ANON | (0 if wait else POST_ASYNC) | (POST_PROMPT if prompt else 0)
        self.op(POST, conn, seq, length, unit, flags=flags, note="anonymous page %03x" % (unit >> 4))
        return unit >> 4

    def seg(self, conn, seq, length, wait=False, flags=0, arg=0, intake=None, model=True, addr=0):
        """A segment; intake names the intake error that drops it, if any."""
        seq &= rm.MASK32
        if intake is not None:
            if model:
                self.model.intake_error(intake)
        elif model:
            out, _ = self.model.segment(conn, seq, length)
            self.expect(out)
        if not wait:
            flags |= SEG_ASYNC
        self.op(SEG, conn, seq, length, addr, arg, flags, "segment conn %d seq %08x len %d" % (conn, seq, length))

    def seg_repeat(self, conn, seq, length, count):
        """The same good segment count times, back to back."""
        seq &= rm.MASK32
        for _ in range(count):
            out, _ = self.model.segment(conn, seq, length)
            self.expect(out)
        self.op(SEG_REPEAT, conn, seq, length, 0, count,
                note="%d segments conn %d seq %08x len %d" % (count, conn, seq, length))

    def wait(self, cycles):
        self.op(WAIT, arg=cycles)

    def sync(self):
        self.op(SYNC)

    def quiet(self, idle=300):
        self.op(QUIET, arg=idle)

    def check_state(self, conn):
        rcv, word = self.model.read_state(conn)
        self.op(EXPECT_STATE, conn, rcv, arg=word, note="state of conn %d" % conn)

    def check_counters(self, indices=COUNTED):
        for i in indices:
            value = self.model.counters[i]
            if i in self.slack:
                low, high = value + self.slack[i][0], value + self.slack[i][1]
                self.op(EXPECT_COUNTER, 0, high, 0, i, low, flags=1, note="counter %d, %d to %d" % (i, low, high))
            else:
                self.op(EXPECT_COUNTER, 0, 0, 0, i, value & rm.MASK32, note="counter %d" % i)

    def allow(self, index, low, high):
        """Widen the expected value of a counter for a race whose order the specification leaves free."""
        entry = self.slack.setdefault(index, [0, 0])
        entry[0] += low
        entry[1] += high

    # DIRECTED ORDERING

    def b_delay(self, cycles, bursts):
        self.op(B_DELAY, 0, 0, bursts, 0, cycles, note="next %d write responses after %d cycles" % (bursts, cycles))

    def defer(self, on):
        """Edge updates wait in the model until settle(), as they do in the block while responses are held."""
        self.model.defer_updates = on

    def settle(self):
        self.expect(self.model.settle())

    def block_lookup(self, conn, dup_seq, posts=False, post_conn=0):
        """Duplicates of conn, and refused posts to post_conn, until the lookup waits for room."""
        assert not self.model.conns[post_conn].open or not posts
        self.op(BLOCK_LOOKUP, conn, dup_seq, 0, post_conn, flags=BLOCK_POSTS if posts else 0,
                note="fill the write path until the lookup waits")

    def race(self, conn, seq, length, unit, offset):
        """Post and segment with the segment's tlast offset cycles after the post; either order is legal."""
        self.op(LOOSE, conn, arg=1)
        self.op(RACE, conn, seq, length, unit, offset & rm.MASK32,
                note="post and segment conn %d, tlast %+d cycles from the post" % (conn, offset))
        # placed in both orders, into the buffer or into an anonymous page
        self.model.counters[rm.SEGMENTS_PLACED] += 1
        self.model.counters[rm.BYTES_PLACED] += length
        self.model.counters[rm.PIECES_WRITTEN] += 1

    def check_edge(self, conn, max_reports=None, some=False):
        flags = (1 if max_reports is not None else 0) | (2 if some else 0)
        self.op(EXPECT_EDGE, conn, self.model.conns[conn].rcv_nxt, max_reports or 0, flags=flags,
                note="last reported edge of conn %d" % conn)

    def wait_done(self, conn):
        self.op(WAIT_DONE, conn, arg=self.buf_done[conn], note="buffer completions of conn %d" % conn)

    def finish(self):
        self.quiet()
        self.op(END, seq=self.min_bytes // 2, arg=self.expected_completions)

    def write(self):
        path = os.path.join(OUT, self.name + ".hex")
        with open(path, "w") as f:
            f.write("// generated by model/gen_cases.py (make cases); do not edit\n")
            for line in self.lines:
                f.write(line + "\n")


def stream(case, conn, seq, total, size, wait=False, flags=0):
    """In-order segments of one size over [seq, seq + total)."""
    pos = 0
    while pos < total:
        n = min(size, total - pos)
        case.seg(conn, seq + pos, n, wait=wait, flags=flags)
        pos += n


# WORKLOAD

def sustained(c, conn, rcv, size, segment, buffers, regions, figure):
    """Buffers of one size kept eight deep, segments queued about six buffers ahead."""
    done = c.buf_done[conn]
    for b in range(8):
        c.post(conn, rcv + b * size, size, regions[b % len(regions)], map_it=False)
    for b in range(6):
        stream(c, conn, rcv + b * size, size, segment)
    for k in range(buffers):
        c.op(WAIT_DONE, conn, arg=done + k + 1, note="buffer %d done" % k)
        if k == 1:
            c.op(MEASURE_START)
        if k == buffers - 6:
            c.op(MEASURE_STOP, flags=figure)
        if k + 8 < buffers:
            c.post(conn, rcv + (k + 8) * size, size, regions[(k + 8) % len(regions)], wait=False, map_it=False)
        if k + 6 < buffers:
            stream(c, conn, rcv + (k + 6) * size, size, segment)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn, some=True)


def workload():
    c = Case("workload")
    c.op(WATCHDOG, arg=60000)
    c.reset()
    c.modes(axi=0, cpl=0, gaps=0)
    regions = [c.alloc(16384, align=4096) for _ in range(12)]
    for r in regions:
        c.map_range(r, 16384)

    c.comment("4096-byte segments into 16 KB buffers")
    c.open(1, 0x00010000)
    sustained(c, 1, 0x00010000, 16384, 4096, 12, regions, 0)

    c.comment("1460-byte segments into 14600-byte buffers, across the sequence wrap")
    c.open(2, 0xFFFE0000)
    sustained(c, 2, 0xFFFE0000, 14600, 1460, 10, regions, 1)

    c.comment("64-byte segments, a 512-byte buffer posted after every eighth segment")
    conn = 3
    rcv = 0x7FFFFF00
    size = 512
    c.open(conn, rcv)
    buffers = 40
    for b in range(8):
        c.post(conn, rcv + b * size, size, regions[b % 12] + 32, map_it=False)
    for b in range(4):
        stream(c, conn, rcv + b * size, size, 64)
    for b in range(4, buffers):
        if b == 8:
            c.op(MEASURE_START)
        if b == buffers - 4:
            c.op(MEASURE_STOP, flags=2)
        c.op(WAIT_DONE, conn, arg=b - 3)
        if b + 4 < buffers:
            c.post(conn, rcv + (b + 4) * size, size, regions[(b + 4) % 12] + 32, wait=False, map_it=False)
        stream(c, conn, rcv + b * size, size, 64)
    c.quiet()
    c.check_state(conn)
    c.check_counters()
    c.check_counters([rm.BYTES_PLACED, rm.PIECES_WRITTEN])
    c.finish()
    return c


# LATENCY

def latency():
    c = Case("latency")
    c.op(WATCHDOG, arg=30000)
    c.reset()
    c.modes(axi=0, cpl=0, gaps=0)
    c.open(9, 0x12345000)
    c.post(9, 0x12345000, 4096, c.alloc(4096, align=4096))
    c.quiet()
    c.comment("two uncontended segments, each timed from its tlast to axi_awvalid, with tlasts of opposite lookup phase")
    c.seg(9, 0x12345000, 256, wait=True, flags=SEG_LATENCY, arg=0)
    c.quiet()
    c.seg(9, 0x12345100, 256, wait=True, flags=SEG_LATENCY, arg=1)
    c.quiet()
    c.seg(9, 0x12345200, 3584, wait=True)
    c.quiet()
    c.check_state(9)
    c.check_counters([rm.SEGMENTS_PLACED, rm.BYTES_PLACED, rm.PIECES_WRITTEN])
    c.finish()
    return c


# MBIST

def mbist():
    c = Case("mbist")
    c.op(WATCHDOG, arg=220000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=0)
    c.op(TAP_IDCODE, flags=3, note="IDCODE from Test-Logic-Reset, BYPASS")
    c.comment("run from AHB, status through AHB and TAP")
    c.mbist(MBIST_FROM_AHB | MBIST_FIGURE)
    c.op(EXPECT_MBIST, arg=200, flags=3)
    c.comment("run from the TAP")
    c.mbist(MBIST_FROM_TAP)
    c.comment("trst_n alone, then rst_n alone: neither may start a run")
    c.op(RESET, arg=60, flags=RESET_TAP)
    c.op(EXPECT_MBIST, arg=3000, flags=3)
    c.op(RESET, arg=20, flags=RESET_CORE)
    c.core_reset()
    c.op(EXPECT_MBIST, arg=3000, flags=2)
    c.op(RESET, arg=60, flags=RESET_TAP)
    c.op(EXPECT_MBIST, arg=2000, flags=2)
    c.op(TAP_IDCODE, flags=0)
    c.comment("a run started from AHB in the clear walk after rst_n")
    c.op(OPEN, 4, 0x1000, note="open conn 4, to be closed by the reset")
    c.op(MBIST, flags=MBIST_FROM_AHB | MBIST_IN_WALK)
    c.core_reset()
    c.op(EXPECT_MBIST, arg=200, flags=3)
    c.comment("a run from AHB with MBIST_STATUS read in every hclk cycle and MBIST_STAT captured through the TAP meanwhile")
    c.mbist(MBIST_FROM_AHB | MBIST_EVERY_CYCLE)
    c.comment("a run whose drain is held by write responses that are not given: STATUS shows MBIST busy alone")
    c.comment("through 30,000 cycles, then the responses are given and the run finishes")
    conn = 5
    rcv = 0x00500000
    c.op(AXI_MODE, arg=4)
    c.open(conn, rcv)
    c.post(conn, rcv, 3000)
    c.post(conn, rcv + 3000, 3000)
    stream(c, conn, rcv, 6000, 3000)
    c.sync()
    c.mbist(MBIST_FROM_AHB | MBIST_HELD_DRAIN, hold=30000)
    c.op(AXI_MODE, arg=1)
    c.op(CPL_MODE, arg=1)
    c.comment("the state is cleared and traffic runs after the runs")
    for conn in (0, 255):
        c.check_state(conn)
    c.open(4, 0x00C0FFEE)
    c.post(4, 0x00C0FFEE, 3000)
    c.seg(4, 0x00C0FFEE, 1000)
    c.seg(4, 0x00C0FFEE + 1000, 2000)
    c.quiet()
    c.check_state(4)
    c.check_counters()
    c.finish()
    return c


# PIPELINE HAZARDS (R1, R2)

def pipeline():
    c = Case("pipeline")
    c.op(WATCHDOG, arg=150000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=0)
    base = {1: 0x10000000, 2: 0x20000000, 3: 0xFFFFFE00, 4: 0x40000000}
    for conn, rcv in base.items():
        c.open(conn, rcv)

    c.comment("post/post: eight posts back to back, pairs share a descriptor word")
    lengths = [40, 100, 33, 200, 64, 1, 257, 96]
    units = []
    for n in lengths:
        units.append(c.alloc(n))
        c.map_range(units[-1], n)
    pos = base[1]
    for n, unit in zip(lengths, units):
        c.post(1, pos, n, unit, wait=False, map_it=False)
        pos += n
    c.sync()
    c.wait(40)
    c.check_state(1)
    c.comment("segment/segment: one-beat segments at the lookup rate, several passing buffer ends")
    stream(c, 1, base[1], pos - base[1], 32)
    c.quiet()
    c.check_state(1)
    c.check_edge(1, some=True)

    c.comment("post/segment: posts land among the lookups of a running stream, in varied phase")
    rcv = base[2]
    for phase in range(6):
        units = []
        for b in range(4):
            units.append(c.post(2, rcv + b * 96, 96))
        c.sync()
        for b in range(4):
            stream(c, 2, rcv + b * 96, 96, 32)
        for b in range(4, 8):
            c.wait(phase + 1)
            c.post(2, rcv + b * 96, 96, wait=False)
        c.sync()
        c.wait(30)
        for b in range(4, 8):
            stream(c, 2, rcv + b * 96, 96, 32)
        rcv += 8 * 96
        c.quiet()
        c.check_state(2)

    c.comment("segments of four connections interleaved at the lookup rate, across the sequence wrap")
    for conn in (1, 2, 3, 4):
        c.post(conn, c.model.conns[conn].rcv_nxt, 2048)
    starts = {k: c.model.conns[k].rcv_nxt for k in (1, 2, 3, 4)}
    for i in range(64):
        for conn in (1, 2, 3, 4):
            c.seg(conn, starts[conn] + i * 32, 32)
    c.quiet()
    for conn in range(1, 5):
        c.check_state(conn)
    c.check_state(0)
    c.check_state(200)

    c.comment("a segment that pops its buffer next to a post for the same connection")
    rcv = c.model.conns[4].rcv_nxt
    for phase in range(8):
        c.post(4, rcv, 4096 - 128)
        stream(c, 4, rcv, 4096 - 128 - 64, 256)
        c.quiet()
        c.seg(4, rcv + 4096 - 128 - 64, 64)
        c.wait(phase)
        c.post(4, rcv + 4096 - 128, 200, wait=False)
        c.sync()
        c.wait(30)
        c.seg(4, rcv + 4096 - 128, 200)
        c.quiet()
        c.check_state(4)
        rcv += 4096 - 128 + 200

    c.comment("R3: a segment pops its own buffer while its write responses are held 50 cycles")
    c.op(AXI_MODE, arg=0)
    conn = 30
    c.open(conn, 0)
    c.post(conn, 0, 1024, c.alloc(1024, align=4096))
    c.b_delay(50, 1)
    c.seg(conn, 0, 1024)
    c.quiet()
    c.check_state(conn)
    c.post(conn, 1024, 1024, c.alloc(1024, align=4096, offset=0xE00))
    c.b_delay(50, 2)
    c.seg(conn, 1024, 1024)
    c.quiet()
    c.check_state(conn)

    c.comment("admission: one 4096-byte segment pops eight 512-byte buffers behind records whose responses are held 100 cycles")
    conn = 31
    other = 32
    base = 0x31000000
    c.open(conn, base)
    c.open(other, 0x32000000)
    c.post(other, 0x32000000, 16384)
    for fillers in (8, 24):
        for b in range(8):
            c.post(conn, base + b * 512, 512, wait=False)
        c.sync()
        c.quiet()
        c.b_delay(100, fillers)
        start = c.model.conns[other].rcv_nxt
        stream(c, other, start, fillers * 32, 32)
        c.seg(conn, base, 4096)
        c.quiet()
        c.check_state(conn)
        base += 4096

    c.comment("R2: segments 2000+1000 and 0+1000 queued while the lookup waits for room, so that they take adjacent slots")
    filler = 33
    conn = 34
    c.open(filler, 0x33000000)
    c.post(filler, 0x33000000, 4096)
    c.open(conn, 0)
    c.page()
    c.page()
    c.quiet()
    c.op(AXI_MODE, arg=3)
    c.seg(filler, 0x33000000, 32)
    c.block_lookup(filler, 0x33000000)
    c.seg(conn, 2000, 1000)
    c.seg(conn, 0, 1000)
    c.sync()
    c.wait(20)
    c.op(AXI_MODE, arg=0)
    c.quiet()
    c.check_state(conn)
    c.post(conn, 1000, 2000)
    c.quiet()
    c.check_state(conn)

    c.comment("R2: posts 0+1000 and 1000+1000 into one descriptor word in adjacent slots, then one segment over both")
    conn = 35
    c.open(conn, 0)
    units = [c.alloc(1000), c.alloc(1000)]
    for unit in units:
        c.map_range(unit, 1000)
    c.post(conn, 0, 1000, units[0], wait=False, map_it=False)
    c.post(conn, 1000, 1000, units[1], wait=False, map_it=False)
    c.sync()
    c.wait(40)
    c.check_state(conn)
    c.seg(conn, 0, 2000)
    c.quiet()
    c.check_state(conn)
    c.check_counters()
    c.check_counters([rm.BYTES_PLACED, rm.PIECES_WRITTEN])

    # Pages are used in only one of the two orders, so nothing after the sweep may depend on the page queue.
    c.comment("R2: post 0+1000 and segment 0+1000 of one connection, the segment's tlast from 16 cycles before to 8 after the post")
    first = 200
    offsets = list(range(-16, 9))
    for k, offset in enumerate(offsets):
        conn = first + k
        c.open(conn, 0)
        c.page()
        unit = c.alloc(1000)
        c.map_range(unit, 1000)
        c.quiet(60)
        c.race(conn, 0, 1000, unit, offset)
        c.quiet(100)
    c.op(EXPECT_RACE, first, 0, len(offsets), note="both orders seen, each with its outcome")
    c.check_counters([rm.SEGMENTS_PLACED, rm.REFUSED_POSTS, rm.BYTES_PLACED, rm.PIECES_WRITTEN])
    c.finish()
    return c


# OUT-OF-ORDER DATA, RETRANSMISSIONS, RANGES (R4, R7, cases 2 and 3)

def reorder():
    c = Case("reorder")
    c.op(WATCHDOG, arg=250000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=1)

    c.comment("five 1000-byte segments out of order across the sequence wrap, then duplicates and overlaps")
    conn = 3
    rcv = 0xFFFFF000
    c.open(conn, rcv)
    c.post(conn, rcv, 16384, c.alloc(16384, align=4096))
    for k in (3, 1, 4, 2):
        c.seg(conn, rcv + k * 1000, 1000)
        c.quiet()
        c.check_state(conn)
    c.seg(conn, rcv, 1000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)
    c.seg(conn, rcv + 1000, 1000)
    c.seg(conn, rcv + 4500, 1000)
    c.seg(conn, rcv + 6000, 700)
    c.seg(conn, rcv + 6300, 1000)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 5500, 500)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)
    pos = c.model.conns[conn].rcv_nxt
    stream(c, conn, pos, (rcv + 16384 - pos) & rm.MASK32, 4000)
    c.quiet()

    c.comment("R4: hole repaired while the last out-of-order segment is in flight, then idle")
    conn = 6
    rcv = 0x00200000
    c.open(conn, rcv)
    for gap in range(8):
        c.post(conn, rcv, 3000)
        c.seg(conn, rcv + 1000, 1000)
        c.quiet()
        c.seg(conn, rcv, 1000)
        if gap:
            c.wait(gap)
        c.seg(conn, rcv + 2000, 1000)
        c.quiet(600)
        c.check_state(conn)
        c.check_edge(conn)
        rcv += 3000

    c.comment("four ranges kept, a fifth dropped and counted, its retransmission completes the buffer")
    conn = 7
    rcv = 0x7FFF0000
    c.open(conn, rcv)
    c.post(conn, rcv, 12000)
    for k in (10, 2, 4, 6, 8):
        c.seg(conn, rcv + k * 1000, 1000)
        c.quiet()
    c.check_state(conn)
    for k in (0, 1, 3, 5, 7, 9):
        c.seg(conn, rcv + k * 1000, 1000)
        c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 8000, 1000)
    c.seg(conn, rcv + 11000, 1000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("out-of-order segments beyond the window are dropped")
    rcv = c.model.conns[conn].rcv_nxt
    c.post(conn, rcv, 40000)
    c.seg(conn, rcv + 32000, 1000)
    c.seg(conn, rcv + 31000, 1000)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv, 9000)
    c.seg(conn, rcv + 9000, 9000)
    c.seg(conn, rcv + 18000, 9000)
    c.seg(conn, rcv + 27000, 4000)
    c.seg(conn, rcv + 32000, 8000)
    c.quiet()
    c.check_state(conn)

    c.comment("case 3: edge reports merge while the completion port is held")
    conn = 8
    rcv = 0x00800000
    c.open(conn, rcv)
    c.post(conn, rcv, 20000)
    c.seg(conn, rcv, 500)
    c.quiet()
    c.check_edge(conn, some=True)
    c.comment("with prompt write responses every report is formed while the port is held: the held one and one merged")
    c.op(AXI_MODE, arg=0)
    c.op(CPL_MODE, arg=2)
    stream(c, conn, rcv + 500, 5000, 500)
    c.sync()
    c.wait(600)
    c.op(CPL_MODE, arg=1)
    c.quiet()
    c.op(AXI_MODE, arg=1)
    c.check_edge(conn, max_reports=2, some=True)
    stream(c, conn, rcv + 5500, 14500, 2900)
    c.quiet()
    c.check_edge(conn, some=True)

    c.comment("R7: long cpl_ready stall during out-of-order repair on four connections")
    conns = [10, 11, 12, 13]
    starts = {}
    for k, conn in enumerate(conns):
        starts[conn] = 0x01000000 * (k + 1) + 0x300
        c.open(conn, starts[conn])
        for b in range(8):
            c.post(conn, starts[conn] + b * 1024, 1024)
    c.quiet()
    c.op(CPL_MODE, arg=2)
    for conn in conns:
        for b in range(1, 8):
            c.seg(conn, starts[conn] + b * 1024, 1024)
    for conn in conns:
        c.seg(conn, starts[conn], 1024)
    c.wait(6000)
    c.op(CPL_MODE, arg=1)
    c.quiet()
    for conn in conns:
        c.check_state(conn)
        c.check_edge(conn)

    c.comment("R7 on 24 connections: holes repaired under a stall, so that edge updates meet a full queue")
    conns = list(range(100, 124))
    c.op(AXI_MODE, arg=0)
    for conn in conns:
        start = 0x10000000 + conn * 0x10000
        c.open(conn, start)
        c.post(conn, start, 32, wait=False)
        c.post(conn, start + 32, 64, wait=False)
    c.sync()
    for conn in conns:
        c.seg(conn, 0x10000000 + conn * 0x10000 + 32, 64)
    c.quiet()
    c.op(CPL_MODE, arg=2)
    for conn in conns:
        c.seg(conn, 0x10000000 + conn * 0x10000, 32)
    c.wait(2000)
    c.op(CPL_MODE, arg=0)
    c.quiet()
    c.op(AXI_MODE, arg=1)
    c.op(CPL_MODE, arg=1)
    for conn in conns[::6]:
        c.check_state(conn)
        c.check_edge(conn)

    c.comment("R7 on 24 more connections: holes repaired while every write response is slow")
    conns = list(range(130, 154))
    for conn in conns:
        start = 0x20000000 + conn * 0x10000
        c.open(conn, start)
        c.post(conn, start, 96, wait=False)
    c.sync()
    for conn in conns:
        c.seg(conn, 0x20000000 + conn * 0x10000 + 32, 32)
    c.quiet()
    c.op(AXI_MODE, arg=2)
    for conn in conns:
        c.seg(conn, 0x20000000 + conn * 0x10000, 32)
        c.seg(conn, 0x20000000 + conn * 0x10000 + 64, 32)
    c.wait(60)
    c.op(AXI_MODE, arg=3)
    c.wait(2000)
    c.op(AXI_MODE, arg=2)
    c.quiet()
    c.op(AXI_MODE, arg=1)
    for conn in conns[::6]:
        c.check_state(conn)
        c.check_edge(conn)

    c.comment("case 2: a range of a closed connection must not merge after it is opened again")
    conn = 5
    c.open(conn, 0x1000)
    c.post(conn, 0x1000, 0x3000)
    c.seg(conn, 0x2000, 0x1000)
    c.quiet()
    c.check_state(conn)
    c.close(conn)
    c.open(conn, 0x77771000)
    c.post(conn, 0x77771000, 0x3000)
    c.seg(conn, 0x77771000, 0x800)
    c.seg(conn, 0x77771800, 0x800)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)
    c.seg(conn, 0x77772000, 0x1000)
    c.seg(conn, 0x77773000, 0x1000)
    c.quiet()
    c.check_state(conn)

    c.comment("close with buffers posted and a range held, then open and use again")
    conn = 14
    c.open(conn, 0x5000)
    for b in range(3):
        c.post(conn, 0x5000 + b * 700, 700)
    c.seg(conn, 0x5000, 500)
    c.seg(conn, 0x5000 + 1000, 300)
    c.quiet()
    c.close(conn)
    c.open(conn, 0x5000 + 500)
    c.post(conn, 0x5000 + 500, 2000)
    c.seg(conn, 0x5000 + 1000, 300)
    c.seg(conn, 0x5000 + 500, 500)
    c.seg(conn, 0x5000 + 1300, 1200)
    c.quiet()
    c.check_state(conn)

    c.comment("R4: hole 0+1000 repaired with its write response held, segment 2000+1000 right behind it, then idle")
    c.op(AXI_MODE, arg=0)
    c.op(CPL_MODE, arg=0)
    c.op(SEG_MODE, arg=0)
    for k, hold in enumerate((20, 10, 40)):
        conn = 40 + k
        c.open(conn, 0)
        c.post(conn, 1000, 2000)
        c.page()
        c.seg(conn, 1000, 1000)
        c.quiet()
        c.b_delay(hold, 1)
        c.seg(conn, 0, 1000)
        c.seg(conn, 2000, 1000)
        c.quiet()
        c.check_state(conn)
        c.check_edge(conn)

    c.comment("R7: completion port held 1000 cycles while holes are repaired on conn 43 and on four other connections")
    conn = 43
    others = [44, 45, 46, 47]
    c.open(conn, 0)
    c.post(conn, 0, 2000)
    c.page()
    starts = {}
    for k, other in enumerate(others):
        starts[other] = 0x04700000 + k * 0x10000
        c.open(other, starts[other])
        for b in range(4):
            c.post(other, starts[other] + b * 1024, 1024, wait=False)
    c.sync()
    c.quiet()
    c.op(CPL_MODE, arg=2)
    c.seg(conn, 1000, 2000)
    for other in others:
        for b in (1, 2, 3):
            c.seg(other, starts[other] + b * 1024, 1024)
    c.seg(conn, 0, 1000)
    for other in others:
        c.seg(other, starts[other], 1024)
    # Whether 0+2000 meets the edge update to 3000 before or after it is free: it is a duplicate
    # or it places 1000 bytes and pops the buffer itself.
    c.seg(conn, 0, 2000)
    c.allow(rm.DUPLICATES, -1, 0)
    c.allow(rm.SEGMENTS_PLACED, 0, 1)
    c.allow(rm.BYTES_PLACED, 0, 1000)
    c.allow(rm.PIECES_WRITTEN, 0, 1)
    c.wait(1000)
    c.op(CPL_MODE, arg=1)
    c.quiet()
    for k in [conn] + others:
        c.check_state(k)
        c.check_edge(k)

    # Nine repairs of other connections and three segments of conn 48 are looked up while every write
    # response is held, and three 4096-byte segments that each pop eight buffers wait behind them. On
    # release those take the lookup's room, so the repairs' updates fill the edge-update queue before
    # 0+1000 of conn 48 wants one. Its pending flag is set, and 0+2000 then passes the range. A completion
    # that waited for room in that queue here would never get it.
    bulk = [56, 57, 58]
    for k in bulk:
        c.open(k, 0x05000000 + k * 0x100000)
    for variant in range(2):
        conn = 48 + variant
        others = list(range(60 + 10 * variant, 69 + 10 * variant))
        if variant == 0:
            c.comment("pending edge update: 0+1000 and 0+2000 of conn 48 behind repairs that fill the edge-update queue,")
            c.comment("then 3000+1000; the edge must stay at 2000 until 2000+1000 arrives")
        else:
            c.comment("pending edge update: the same on conn 49 with 3000+1000 placed before the held burst")
        starts = {}
        for k, other in enumerate(others):
            starts[other] = 0x06000000 + other * 0x10000
            c.open(other, starts[other])
            c.post(other, starts[other], 96, wait=False)
        c.sync()
        for other in others:
            c.seg(other, starts[other] + 32, 32)
        for k in bulk:
            rcv = c.model.conns[k].rcv_nxt
            for b in range(8):
                c.post(k, rcv + b * 512, 512, wait=False)
        c.sync()
        c.open(conn, 0)
        c.post(conn, 0, 4000)
        c.seg(conn, 1000, 1000)
        if variant == 1:
            c.seg(conn, 3000, 1000)
        c.quiet()
        c.op(AXI_MODE, arg=4)
        c.defer(True)
        for other in others:
            c.seg(other, starts[other], 32)
        c.seg(conn, 0, 1000)
        c.seg(conn, 0, 2000)
        if variant == 0:
            c.seg(conn, 3000, 1000)
        for k in bulk:
            c.seg(k, c.model.conns[k].rcv_nxt, 4096)
        c.wait(500)
        c.op(AXI_MODE, arg=0)
        c.settle()
        c.defer(False)
        c.quiet(600)
        c.check_edge(conn)
        c.check_state(conn)
        c.seg(conn, 2000, 1000)
        c.quiet()
        c.check_state(conn)
        c.check_edge(conn)
        for other in others[::4]:
            c.check_state(other)

    c.comment("CLOSE with three buffers and an edge report waiting on a held completion port: it finishes only after")
    c.comment("the port is released and the buffers are taken, and the report is never given")
    conn = 59
    c.open(conn, 0)
    for b in range(3):
        c.post(conn, b * 500, 500)
    c.quiet()
    c.op(CPL_MODE, arg=2)
    c.seg(conn, 0, 100)
    c.wait(200)
    c.close(conn, release=500, release_cpl=True)
    c.op(CPL_MODE, arg=1)
    c.quiet()
    c.open(conn, 0)
    c.check_state(conn)

    c.comment("CLOSE order: seven one-beat segments of conn 50 while the lookup waits for room, timed from the first, which")
    c.comment("is marked. The CMD write of the CLOSE ends among them and the last two end just before the CLOSE reaches the")
    c.comment("lookup. Those transferred before the write go first, and those looked up first are a prefix of the stream.")
    old = 50
    filler = 51
    sweep = 7
    offsets = [0, 3, 4, 5, 6, 10, 11]
    c.open(old, 0)
    c.open(filler, 0x05100000)
    c.post(filler, 0x05100000, 4096)
    c.post(old, 0, 1000)
    c.quiet()
    c.op(SEG_MODE, arg=0)
    c.op(AXI_MODE, arg=3)
    c.seg(filler, 0x05100000, 32)
    c.block_lookup(filler, 0x05100000)
    c.op(LOOSE, old, arg=1)
    for k in range(sweep):
        c.seg(old, k * 32, 32, flags=SEG_TIMED | (SEG_MARK if k == 0 else 0), arg=offsets[k], model=False)
    # How many go first is free, so the model takes none and the counters get the slack.
    c.model.close(old)
    c.op(CLOSE, old, arg=300, flags=CLOSE_AT_MARK, note="close conn %d in the cycle of the first marked transfer" % old)
    c.op(EXPECT_SWEEP, old, 0, 32, arg=sweep, note="segments before the CMD write looked up first")
    c.op(LOOSE, old, arg=0)
    c.allow(rm.SEGMENTS_PLACED, 0, sweep)
    c.allow(rm.CLOSED_DROPS, 0, sweep)
    c.allow(rm.BYTES_PLACED, 0, sweep * 32)
    c.allow(rm.PIECES_WRITTEN, 0, sweep)
    c.open(old, 0)
    c.post(old, 0, 1000)
    c.quiet()
    c.check_state(old)
    c.seg(old, 0, 1000)
    c.quiet()
    c.check_state(old)

    c.comment("CLOSE order: the same with the lookup waiting for room, so that the segment is queued when the CLOSE comes")
    old = 52
    filler = 53
    c.open(old, 0)
    c.open(filler, 0x05300000)
    c.post(filler, 0x05300000, 4096)
    c.page()
    c.quiet()
    c.op(AXI_MODE, arg=3)
    c.seg(filler, 0x05300000, 32)
    c.block_lookup(filler, 0x05300000)
    c.seg(old, 0, 1000, flags=SEG_MARK)
    c.close(old, at_mark=True, release=300)
    c.open(old, 0)
    c.post(old, 0, 1000)
    c.seg(old, 0, 1000)
    c.quiet()
    c.check_state(old)

    c.comment("CLOSE order: a post of conn 54 queued while the lookup waits for room, CLOSE in the cycle of its transfer")
    old = 54
    filler = 55
    c.open(old, 0)
    c.open(filler, 0x05500000)
    c.post(filler, 0x05500000, 4096)
    c.quiet()
    c.op(AXI_MODE, arg=3)
    c.seg(filler, 0x05500000, 32)
    c.block_lookup(filler, 0x05500000, posts=True, post_conn=254)
    c.post(old, 0x100, 500, wait=False, mark=True)
    c.close(old, at_mark=True, release=300)
    c.open(old, 0)
    c.post(old, 0, 1000)
    c.seg(old, 0, 1000)
    c.quiet()
    c.check_state(old)

    c.comment("edge reports of twelve connections while the completion port is held, then ready in 30% of cycles, then")
    c.comment("always ready, in each round: every last report is the edge, and none for a connection that did not advance")
    rng = random.Random(2)
    conns = list(range(160, 172))
    c.modes(axi=0, cpl=0, gaps=0)
    for conn in conns:
        rcv = 0x0C000000 + conn * 0x100000
        c.open(conn, rcv)
        c.post(conn, rcv, 40000)
    c.quiet()
    for _ in range(16):
        c.op(CPL_MODE, arg=2)
        for _ in range(40):
            conn = rng.choice(conns)
            c.seg(conn, c.model.conns[conn].rcv_nxt, rng.randint(1, 300))
        c.wait(rng.randint(50, 800))
        c.op(CPL_MODE, arg=3)
        c.wait(rng.randint(50, 400))
        c.op(CPL_MODE, arg=0)
        c.quiet(100)
        for conn in conns:
            c.check_edge(conn)
    for conn in conns:
        c.close(conn)

    c.check_counters()
    c.check_counters([rm.BYTES_PLACED, rm.PIECES_WRITTEN])
    c.finish()
    return c


# ANONYMOUS PAGES, POST REFUSALS, STRADDLES (R6, cases 1 and 5)

def anon():
    c = Case("anon")
    c.op(WATCHDOG, arg=150000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=1)

    c.comment("a buffer across a 4 KB sequence page edge inside an in-order segment whose seq has bit 12 clear:")
    c.comment("anonymous bytes on both sides need two pages, and exactly two are free")
    conn = 30
    rcv = 0x00A00E00
    c.open(conn, rcv)
    c.post(conn, rcv + 0x100, 0x200)
    c.page()
    c.page()
    assert len(c.model.pages) == 2
    c.quiet()
    c.seg(conn, rcv, 1000)
    assert c.model.counters[rm.NOPAGE_DROPS] == 0 and len(c.model.pages) == 0
    c.quiet()
    c.check_state(conn)
    c.check_counters([rm.SEGMENTS_PLACED, rm.NOPAGE_DROPS])

    c.comment("an out-of-order segment of 9,000 bytes from the last byte of a 16 KB window, so that it crosses three")
    c.comment("sequence page edges, over a buffer in ring slot 4 that holds the third edge and ends in the fourth window:")
    c.comment("four pages are needed and exactly four are free")
    conn = 33
    rcv = 0x00C00000
    c.open(conn, rcv)
    for k in range(4):
        c.post(conn, rcv + 10 * k, 10)
    seq = rcv + 0x4FFF
    c.post(conn, seq + 0x2001 - 100, 200)
    for _ in range(4):
        c.page()
    assert len(c.model.pages) == 4
    c.quiet()
    c.seg(conn, seq, 9000)
    assert c.model.counters[rm.NOPAGE_DROPS] == 0 and len(c.model.pages) == 0
    c.quiet()
    c.check_state(conn)
    c.check_counters([rm.SEGMENTS_PLACED, rm.NOPAGE_DROPS])
    c.close(conn)
    c.quiet()

    c.comment("ring slots 6, 7 and 0 adjacent across the wrap, head at slot 6, and an out-of-order segment over the")
    c.comment("gap before slot 6 that ends in slot 0: the anonymous mark stops at the start of slot 6")
    conn = 32
    rcv = 0x00B80000
    c.open(conn, rcv)
    for k in range(6):
        c.post(conn, rcv + 100 * k, 100)
    c.seg(conn, rcv, 600)
    c.quiet()
    for k in range(3):
        c.post(conn, rcv + 1000 + 100 * k, 100)
    c.page()
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 800, 450)
    assert c.model.conns[conn].anon_off == 400 and c.model.conns[conn].head == 6
    c.quiet()
    c.check_state(conn)
    c.close(conn)
    c.quiet()

    c.comment("a full ring whose slots 6 and 7 are adjacent, and an out-of-order segment over the gap before slot 6")
    c.comment("that ends in slot 7: the anonymous mark stops at the start of slot 6")
    conn = 31
    rcv = 0x00B00000
    c.open(conn, rcv)
    for k in range(6):
        c.post(conn, rcv + 100 * k, 100)
    c.post(conn, rcv + 1000, 100)
    c.post(conn, rcv + 1100, 100)
    c.page()
    c.page()
    c.quiet()
    c.seg(conn, rcv + 800, 350)
    assert c.model.conns[conn].anon_off == 1000
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv, 800)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 1150, 50)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("case 1: anonymous bytes above rcv_nxt raise the floor of a post")
    conn = 7
    c.open(conn, 1000)
    c.page()
    c.seg(conn, 2000, 1000)
    c.quiet()
    c.check_state(conn)
    c.post(conn, 1000, 3000)
    c.quiet()
    c.page()
    c.seg(conn, 1000, 1000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)
    c.post(conn, 3000, 1000)
    c.seg(conn, 3000, 1000)
    c.quiet()
    c.check_state(conn)

    c.comment("case 1: an in-order anonymous segment looked up just before the post that covers it")
    conn = 8
    c.open(conn, 1000)
    c.page()
    c.seg(conn, 1000, 1000)
    c.sync()
    c.wait(30)
    c.post(conn, 1000, 2000)
    c.quiet()
    c.check_state(conn)

    c.comment("R6: page queue empty, then short, for a segment that needs three pages")
    conn = 9
    rcv = 0x00A00F00
    c.open(conn, rcv)
    c.seg(conn, rcv, 6000)
    c.quiet()
    c.check_state(conn)
    c.page()
    c.page()
    c.seg(conn, rcv, 6000)
    c.quiet()
    c.check_state(conn)
    c.page()
    c.seg(conn, rcv, 6000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)
    c.comment("out-of-order segment short of pages, placed after pages are posted")
    rcv = c.model.conns[conn].rcv_nxt
    c.post(conn, rcv, 1000)
    c.seg(conn, rcv + 2000, 9000)
    c.quiet()
    c.check_state(conn)
    for _ in range(5):
        c.page()
    c.seg(conn, rcv + 2000, 9000)
    c.quiet()
    c.seg(conn, rcv, 2000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("case 5: a post to a full ring and a page to a full page queue are taken and refused")
    conn = 10
    rcv = 0x0B000000
    c.open(conn, rcv)
    for b in range(8):
        c.post(conn, rcv + b * 300, 300)
    c.post(conn, rcv + 2400, 300, prompt=True)
    c.quiet()
    c.check_state(conn)
    free = rm.PAGE_QUEUE_DEPTH - len(c.model.pages)
    for _ in range(free):
        c.page(wait=False, conn=conn)
    c.page(prompt=True, conn=conn, seq=0xA5A50001, length=0x1234)
    c.page(prompt=True, conn=conn + 1, seq=0x5A5AFFFF, length=0xFFFF)
    c.quiet()
    stream(c, conn, rcv, 2400, 300)
    c.quiet()
    c.check_state(conn)

    c.comment("posts refused below rcv_nxt, overlapping the last buffer, with length 0, or to a closed connection")
    rcv = c.model.conns[conn].rcv_nxt
    c.post(conn, rcv - 1, 100)
    c.post(conn, rcv, 1000)
    c.post(conn, rcv + 999, 100)
    c.post(conn, rcv + 1000, 0)
    c.post(77, 0, 100)
    c.quiet()

    c.comment("a segment over two buffers with a gap between them, and a buffer over an IO page edge")
    conn = 11
    rcv = 0x3FFFFFF0
    c.open(conn, rcv)
    c.post(conn, rcv, 1000, c.alloc(1000, align=4096, offset=0xF00))
    c.post(conn, rcv + 1500, 7000, c.alloc(7000, align=4096, offset=0xE00))
    c.seg(conn, rcv, 9000)
    c.quiet()
    c.check_state(conn)
    c.check_counters([rm.PIECES_WRITTEN])

    c.comment("a buffer that starts mid-beat of its segment, and anonymous pages across the sequence wrap")
    conn = 12
    rcv = 0xFFFFE123
    c.open(conn, rcv)
    c.post(conn, rcv + 45, 2000)
    c.seg(conn, rcv, 2000)
    c.seg(conn, rcv + 2000, 6000)
    c.quiet()
    c.check_state(conn)

    c.comment("a post above the last buffer but below anonymous bytes is refused")
    conn = 13
    rcv = 0x0D000000
    c.open(conn, rcv)
    c.post(conn, rcv, 1000)
    c.seg(conn, rcv + 3000, 1000)
    c.quiet()
    c.check_state(conn)
    c.post(conn, rcv + 2000, 2000)
    c.post(conn, rcv + 4000, 1000)
    c.quiet()
    c.seg(conn, rcv, 3000)
    c.seg(conn, rcv + 4000, 1000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("post floor: a post at the end of the ring but below anonymous bytes is refused, every field echoed")
    conn = 14
    c.open(conn, 0)
    c.post(conn, 0, 1000)
    c.page()
    c.seg(conn, 1000, 1000)
    c.quiet()
    c.check_state(conn)
    c.post(conn, 1000, 1000)
    c.quiet()
    c.seg(conn, 0, 1000)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("an edge update that stops below anonymous bytes. The range 500+500 in a buffer is reached by 0+500 while")
    c.comment("1500+1000 lies in an anonymous page, so the update moves the edge to 1000 and anon_off from 2000 to 1500")
    conn = 15
    rcv = 0x0E000000
    c.open(conn, rcv)
    c.post(conn, rcv, 1000)
    c.page()
    c.quiet()
    c.seg(conn, rcv + 500, 500)
    c.quiet()
    c.seg(conn, rcv + 1500, 1000)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv, 500)
    c.quiet()
    assert c.model.conns[conn].rcv_nxt == rcv + 1000 and c.model.conns[conn].anon_off == 1500
    c.check_state(conn)
    c.check_edge(conn)
    c.post(conn, rcv + 1000, 500)
    c.post(conn, rcv + 2500, 500)
    c.page()
    c.quiet()
    c.seg(conn, rcv + 1000, 500)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 2500, 500)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("anonymous bytes before a buffer that end below the anonymous mark leave it in place. 2000+500 sets")
    c.comment("anon_off to 2500, then 500+600 fills the gap before the buffer 1000+100, and a post at 1100 is refused")
    conn = 16
    rcv = 0x0F000000
    c.open(conn, rcv)
    c.post(conn, rcv + 1000, 100)
    for _ in range(4):
        c.page()
    c.quiet()
    c.seg(conn, rcv + 2000, 500)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 500, 600)
    c.quiet()
    assert c.model.conns[conn].anon_off == 2500
    c.check_state(conn)
    c.post(conn, rcv + 1100, 100)
    c.quiet()
    c.seg(conn, rcv, 500)
    c.quiet()
    c.check_state(conn)
    c.seg(conn, rcv + 1100, 900)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.check_counters()
    c.check_counters([rm.BYTES_PLACED, rm.PIECES_WRITTEN])
    c.finish()
    return c


# SEQUENCE SPACE DISTANCES

def sequence():
    c = Case("sequence")
    c.op(WATCHDOG, arg=60000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=1)

    c.comment("a 65,535-byte buffer filled in order up to its last byte, which leaves its start 65,534 below rcv_nxt, the")
    c.comment("furthest that a buffer still in the ring can lie, then the last byte and the next buffer")
    conn = 50
    rcv = 0x20008000
    c.open(conn, rcv)
    c.post(conn, rcv, 65535, c.alloc(65535, align=4096, offset=0x300))
    c.post(conn, rcv + 65535, 3000)
    stream(c, conn, rcv, 65534, 9000)
    c.quiet()
    assert c.model.conns[conn].rcv_nxt == rcv + 65534 and len(c.model.conns[conn].ring) == 2
    c.check_state(conn)
    c.seg(conn, rcv + 65534, 1)
    c.seg(conn, rcv + 65535, 1500)
    c.quiet()
    c.check_state(conn)
    c.check_edge(conn)

    c.comment("a post 96 KB below rcv_nxt is refused, so the head can never lie that far below")
    rcv = c.model.conns[conn].rcv_nxt
    c.post(conn, rcv - 0x18000, 1000)
    c.seg(conn, rcv, 1500)
    c.quiet()
    c.check_state(conn)

    # The post floor is a serial compare, so a buffer up to 2^31 - 1 above rcv_nxt is accepted. A head between 2^31 - 128 KB
    # and 2^31 - 64 KB above rcv_nxt brings the upper halves of the head compare to a difference of 0x7FFE. The in-order
    # bytes in front of it are anonymous, and a segment one page short must still be dropped.
    c.comment("heads 2^31 - 128 KB to 2^31 - 64 KB above rcv_nxt: in-order segments in front of the head, each sent first")
    c.comment("one page short and dropped, then placed on anonymous pages once the page is posted")
    for conn, rcv, gap in ((51, 0x30001234, 0x7FFE0000), (52, 0x40000000, 0x7FFEFFFF), (53, 0xFFFF1000, 0x7FFE8000)):
        c.open(conn, rcv)
        c.post(conn, (rcv + gap) & rm.MASK32, 4096)
        c.quiet()
        for seq, length in ((rcv, 1000), (rcv + 1000, 4000)):
            assert len(c.model.pages) == 0
            if length > 1000:
                c.page()
                c.quiet()
            drops = c.model.counters[rm.NOPAGE_DROPS] + 1
            c.seg(conn, seq, length)
            c.quiet()
            assert c.model.counters[rm.NOPAGE_DROPS] == drops
            c.check_state(conn)
            c.check_counters([rm.NOPAGE_DROPS])
            c.page()
            c.quiet()
            c.seg(conn, seq, length)
            c.quiet()
            assert c.model.counters[rm.NOPAGE_DROPS] == drops
            c.check_state(conn)
        assert len(c.model.conns[conn].ring) == 1
        c.check_edge(conn)
        c.close(conn)
        c.quiet()

    # The range's edge update reaches the lookup long after rcv_nxt has passed its end, so the model holds it
    # back as well.
    c.comment("a range 1000+1000 held, then a retransmission from rcv_nxt over two 36,000-byte buffers at full rate while")
    c.comment("every write response is held for 3,000 cycles: no EDGE report passes the answered bytes")
    conn = 54
    rcv = 0x21581800
    c.open(conn, rcv)
    c.post(conn, rcv, 36000)
    c.post(conn, rcv + 36000, 36000)
    c.seg(conn, rcv + 1000, 1000)
    c.quiet()
    c.op(SEG_MODE, arg=0)
    c.op(AXI_MODE, arg=4)
    c.defer(True)
    c.seg(conn, rcv, 1000)
    stream(c, conn, rcv + 1000, 71000, 9000)
    c.wait(3000)
    c.op(AXI_MODE, arg=5)
    c.settle()
    c.defer(False)
    c.quiet()
    c.modes(axi=1, cpl=1, gaps=1)
    c.check_state(conn)
    c.check_edge(conn)

    c.check_counters()
    c.check_counters([rm.BYTES_PLACED, rm.PIECES_WRITTEN])
    c.finish()
    return c


# ERRORS

def errors():
    c = Case("errors")
    c.op(WATCHDOG, arg=450000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=1)
    conn = 20
    rcv = 0x00100000
    c.open(conn, rcv)
    c.post(conn, rcv, 20000, c.alloc(20000, align=4096))

    c.comment("intake drops: bad checksum, tlast early and late, length 0 and 9001; none is written")
    c.op(MARK_WRITES)
    c.seg(conn, rcv, 1000, flags=SEG_BAD_CSUM, intake="checksum")
    c.seg(conn, rcv, 1000, flags=SEG_TLAST_EARLY, intake="framing")
    c.seg(conn, rcv, 1000, flags=SEG_TLAST_LATE, intake="framing")
    c.seg(conn, rcv, 0, flags=SEG_RAW_BEATS, arg=1, intake="framing")
    c.seg(conn, rcv, 9001, flags=SEG_RAW_BEATS, arg=282, intake="framing")
    c.seg(conn, rcv, 33, flags=SEG_TLAST_EARLY, intake="framing")
    c.quiet()
    c.op(EXPECT_WRITES, arg=0)
    c.check_state(conn)
    c.check_counters()

    c.comment("odd lengths around the beat size are placed after the errors")
    pos = rcv
    for n in (1, 31, 32, 33, 63, 64, 65, 2, 9000 - 290):
        c.seg(conn, pos, n)
        pos += n
    c.quiet()
    c.check_state(conn)

    c.comment("duplicates, a partial duplicate and a closed connection")
    c.seg(conn, rcv, 100)
    c.seg(conn, pos - 50, 100)
    c.seg(99, 0, 100)
    c.quiet()
    c.check_state(conn)
    c.check_counters()

    c.comment("checksum carries: payload of all-ones bytes, verdicts from the one's-complement rule")
    conn = 23
    rcv = 0x0A000000
    c.op(FILL, conn, arg=1, note="conn %d carries 8'hFF bytes only" % conn)
    c.open(conn, rcv)
    c.post(conn, rcv, 20000, c.alloc(20000, align=4096))
    pos = rcv
    for n, csum in ((32, 0xFFFF), (32, 0x0000), (32, 0xFFFE), (32, 0x0001), (33, 0x00FF), (33, 0x00FE),
                    (31, 0x00FF), (31, 0xFF00), (9000, 0xFFFF), (9000, 0x0001), (9000, 0x0000), (64, 0xFFFF)):
        c.seg(conn, pos, n, flags=SEG_CSUM_GIVEN, addr=csum, intake=None if rm.checksum_good(b"\xff" * n, csum) else "checksum")
        if rm.checksum_good(b"\xff" * n, csum):
            pos += n
    c.quiet()
    c.check_state(conn)
    c.check_counters([rm.CHECKSUM_ERRORS, rm.SEGMENTS_PLACED])

    c.comment("translation miss on a buffer page and on an anonymous page")
    conn = 21
    rcv = 0x02000000
    c.open(conn, rcv)
    unit = c.alloc(8192, align=4096)
    c.map_page(unit >> 4)
    c.op(EXPECT_XLATE, addr=unit >> 4, arg=host_page(unit >> 4) & rm.MASK32,
         flags=0x100 | ((host_page(unit >> 4) >> 32) & 0x3F))
    c.op(EXPECT_XLATE, addr=(unit >> 4) + 1, flags=0)
    c.post(conn, rcv, 8192, unit, map_it=False)
    c.seg(conn, rcv, 3000)
    c.seg(conn, rcv + 3000, 3000)
    c.seg(conn, rcv + 6000, 2192)
    c.page(map_it=False)
    c.seg(conn, rcv + 8192, 800)
    c.quiet()
    c.check_state(conn)
    c.check_counters([rm.XLATE_MISSES, rm.FIRST_ERROR_CONN, rm.FIRST_ERROR_SEQ])

    c.comment("IO pages 1a5 and 9a5 have one address in the two translation macros, a buffer is placed on 9a5 and da5 is unmapped")
    conn = 24
    rcv = 0x04000000
    c.open(conn, rcv)
    for page in (0x1A5, 0x9A5):
        c.map_page(page)
    for page in (0x1A5, 0x9A5):
        host = host_page(page)
        c.op(EXPECT_XLATE, addr=page, arg=host & rm.MASK32, flags=0x100 | ((host >> 32) & 0x3F))
    c.op(EXPECT_XLATE, addr=0xDA5, flags=0)
    c.post(conn, rcv, 3000, (0x9A5 << 4) | 0x3, map_it=False)
    c.seg(conn, rcv, 3000)
    c.quiet()
    c.check_state(conn)

    c.comment("error responses on a buffer page and on an anonymous page")
    conn = 22
    rcv = 0x03000000
    c.open(conn, rcv)
    unit = c.alloc(8192, align=4096)
    c.map_range(unit, 8192)
    c.op(AXI_ERROR, addr=(unit >> 4) + 1, flags=0x100 | 2, note="SLVERR on IO page %03x" % ((unit >> 4) + 1))
    c.model.error_pages.add((unit >> 4) + 1)
    c.post(conn, rcv, 8192, unit, map_it=False)
    c.seg(conn, rcv, 4096)
    c.seg(conn, rcv + 4096, 4096)
    page = c.page()
    c.op(AXI_ERROR, addr=page, flags=0x100 | 3, note="DECERR on IO page %03x" % page)
    c.model.error_pages.add(page)
    c.seg(conn, rcv + 8192, 100)
    c.quiet()
    c.op(AXI_ERROR, addr=(unit >> 4) + 1, flags=0)
    c.op(AXI_ERROR, addr=page, flags=0)
    c.check_state(conn)
    c.check_counters([rm.AXI_ERRORS, rm.XLATE_MISSES, rm.FIRST_ERROR_CONN, rm.FIRST_ERROR_SEQ])

    c.comment("a later buffer of the connection completes ABORTED too, until a CLOSE")
    rcv = c.model.conns[conn].rcv_nxt
    c.post(conn, rcv, 1000)
    c.seg(conn, rcv, 1000)
    c.quiet()
    c.close(conn)
    c.open(conn, rcv + 1000)
    c.post(conn, rcv + 1000, 1000)
    c.seg(conn, rcv + 1000, 1000)
    c.quiet()
    c.check_state(conn)

    c.comment("register map details and a CMD write while busy")
    c.op(AHB_CHECKS)
    c.comment("commands: OPEN of an open connection, unknown opcodes")
    c.open(conn, 0, fail=True)
    c.op(CMD_RAW, 0, flags=0x100 | 7)
    c.op(CMD_RAW, 0, flags=0x100 | 0)
    c.op(CMD_RAW, 0, flags=0x100 | 15)
    for index in (16, 0x80000003):
        c.op(EXPECT_COUNTER, 0, index, flags=2, note="counter index %08x fails" % index)
    c.check_counters()

    c.comment("one-beat frames of length 0 at the intake rate, with a segment of closed conn 99 after every third, carry")
    c.comment("the framing and closed-drop counters into their upper halves")
    c.op(SEG_MODE, arg=0)
    segments = 65536
    frames = 3 * segments
    c.op(FRAMING_FLOOD, 99, 0, 32, 3, frames,
         note="%d framing errors, %d segments of conn 99 len 32" % (frames, segments))
    for k in range(frames):
        c.model.intake_error("framing")
        if k % 3 == 2:
            c.model.segment(99, 0, 32)
    c.quiet()
    assert c.model.counters[rm.CLOSED_DROPS] >> 16 != 0
    c.check_counters(range(16))
    c.comment("rst_n alone clears every counter, upper halves included")
    c.op(RESET, arg=20, flags=RESET_CORE)
    c.core_reset()
    c.check_counters(range(16))
    c.finish()
    return c


# RESETS (R8, R10)

def resets():
    c = Case("resets")
    c.op(WATCHDOG, arg=250000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=1)
    conn = 1
    rcv = 0x00001000

    def traffic(conn, rcv, nbytes):
        c.post(conn, rcv, nbytes)
        pos = 0
        while pos < nbytes:
            n = min(1460, nbytes - pos)
            c.seg(conn, rcv + pos, n)
            pos += n
        return rcv + nbytes

    c.comment("hresetn alone in mid-traffic, with a command in flight and a read in its first cycle")
    c.open(conn, rcv)
    rcv = traffic(conn, rcv, 20000)
    c.wait(300)
    c.op(RESET, conn, arg=6, flags=RESET_FABRIC | RESET_FIRST_TRANSFER | RESET_CMD_IN_FLIGHT)
    c.quiet()
    c.check_state(conn)

    c.comment("hresetn alone during a CLOSE held by a stalled completion port; a second CLOSE finishes the job")
    c.open(9, 0x900000)
    for b in range(8):
        c.post(9, 0x900000 + b * 1000, 1000)
    c.op(CPL_MODE, arg=2)
    c.expect(c.model.close(9))
    c.op(RESET, 9, arg=12, flags=RESET_FABRIC | RESET_CMD_IN_FLIGHT | RESET_CMD_CLOSE)
    c.op(CPL_MODE, arg=1)
    c.op(CLOSE, 9, note="close conn 9 again")
    c.quiet()
    c.open(9, 0x900000)
    c.check_state(9)

    c.comment("hresetn alone during a CLOSE that the lookup has not taken, because it waits for room with the write")
    c.comment("path held, and a second CLOSE that finishes the job")
    filler = 10
    conn = 11
    c.open(filler, 0x0A000000)
    c.post(filler, 0x0A000000, 4096)
    c.open(conn, 0x0B000000)
    for b in range(3):
        c.post(conn, 0x0B000000 + b * 1000, 1000)
    c.quiet()
    c.op(SEG_MODE, arg=0)
    c.op(AXI_MODE, arg=3)
    c.seg(filler, 0x0A000000, 32)
    c.block_lookup(filler, 0x0A000000)
    c.expect(c.model.close(conn))
    c.op(RESET, conn, arg=12, flags=RESET_FABRIC | RESET_CMD_IN_FLIGHT | RESET_CMD_CLOSE)
    c.op(AXI_MODE, arg=1)
    c.op(SEG_MODE, arg=1)
    c.op(CLOSE, conn, note="close conn %d again" % conn)
    c.quiet()
    c.open(conn, 0x0B000000)
    c.check_state(conn)

    c.comment("hresetn alone at 0 to 13 hclk cycles into a READ_STATE or a counter read, then READ_STATE of conn 9")
    c.comment("written in the first cycle after it")
    rcv9, word9 = c.model.read_state(9)
    c.op(FABRIC_SWEEP, 9, rcv9, 28, 1, word9, note="28 resets, READ_STATE of conn 9 after each")

    c.comment("trst_n alone in mid-traffic, IDCODE shifted from the first tck after it")
    rcv = traffic(conn, rcv, 20000)
    c.wait(300)
    c.op(RESET, arg=30, flags=RESET_TAP | RESET_FIRST_TRANSFER)
    c.quiet()
    c.check_state(conn)
    c.op(EXPECT_MBIST, arg=500, flags=2)

    c.comment("write errors past 65,535 in counter 9, then rst_n must clear both of its halves: one-byte buffers in a")
    c.comment("full ring, all on an IO page that answers SLVERR, and an out-of-order segment over them sent again and again")
    c.op(AXI_MODE, arg=0)
    c.op(SEG_MODE, arg=0)
    conn = 3
    rcv = 0x00300000
    c.open(conn, rcv)
    unit = c.alloc(4096, align=4096)
    for k in range(8):
        c.post(conn, rcv + 100 + k, 1, unit + k)
    c.op(AXI_ERROR, addr=unit >> 4, flags=0x100 | 2, note="SLVERR on IO page %03x" % (unit >> 4))
    c.model.error_pages.add(unit >> 4)
    # Posts and segments alternate in the lookup, so the last posts must be looked up before the first segment
    # arrives. Otherwise it meets a ring short of a buffer and is dropped for lack of pages.
    c.quiet()
    c.check_state(conn)
    c.seg_repeat(conn, rcv + 100, 8, 8200)
    c.quiet()
    assert c.model.counters[rm.AXI_ERRORS] == 65600
    c.check_counters()
    c.check_counters([rm.PIECES_WRITTEN, rm.AXI_ERRORS, rm.XLATE_MISSES])
    c.op(AXI_ERROR, addr=unit >> 4, flags=0)
    c.model.error_pages.discard(unit >> 4)
    c.modes(axi=1, cpl=1, gaps=1)

    c.comment("rst_n alone in mid-traffic; a segment and a post are offered in the first cycle after it")
    rcv = traffic(conn, rcv, 30000)
    c.wait(500)
    c.op(STRICT, arg=0)
    unit = c.alloc(200)
    c.op(RESET, 1, rcv, 200, unit, arg=20, flags=RESET_CORE | RESET_FIRST_TRANSFER | RESET_NO_WAIT)
    c.core_reset()
    c.op(STRICT, arg=1)
    c.expect(c.model.post(False, 1, rcv, 200, unit))
    c.model.segment(1, rcv, 200)
    c.comment("a command written while the clear walk runs is carried out after it")
    c.open(2, 0x4000)
    c.quiet()
    c.check_counters()
    c.check_counters([rm.AXI_ERRORS])
    c.check_state(1)
    c.check_state(2)
    c.comment("traffic after the reset")
    c.open(1, 0x9000)
    traffic(1, 0x9000, 12000)
    traffic(2, 0x4000, 8000)
    c.quiet()
    c.check_state(1)
    c.check_state(2)
    c.check_counters()

    c.comment("rst_n alone in mid-traffic with test_mode set, so that the core reset follows the pin")
    traffic(1, 0x9000 + 12000, 9000)
    c.wait(400)
    c.op(STRICT, arg=0)
    c.op(RESET, arg=20, flags=RESET_CORE | RESET_TEST_MODE)
    c.core_reset()
    c.op(STRICT, arg=1)
    c.check_counters(range(16))
    c.check_state(1)
    c.open(1, 0x100)
    traffic(1, 0x100, 4000)
    c.quiet()
    c.check_state(1)
    c.check_counters()

    c.comment("READ_COUNTER of index 16 with rst_n alone 4 to 19 cycles after its CMD write, released 1 to 8 cycles later")
    c.op(COMMAND_RESET, seq=4, length=16, arg=16, note="16 resets, each command fails with RESULT0 = 0")
    c.core_reset()
    c.check_counters()

    c.comment("hresetn alone before an MBIST run, while its drain waits for held write responses, in the March and after")
    c.comment("the run, each pulse followed by five reads of MBIST_STATUS or STATUS from the first cycle; trst_n alone at")
    c.comment("each of these points, followed by the first capture of MBIST_STAT")
    conn = 12
    rcv = 0x0C000000
    c.op(AXI_MODE, arg=4)
    c.open(conn, rcv)
    c.post(conn, rcv, 3000)
    c.seg(conn, rcv, 3000)
    c.sync()
    c.op(STATUS_FABRIC_RESET, arg=2000, note="MBIST started, drain held for 2000 cycles")
    c.model.mbist()
    c.mapped = set()
    c.finish()
    return c


# MBIST WITH TRAFFIC (R9, case 4)

def mbist_traffic():
    c = Case("mbist_traffic")
    c.op(WATCHDOG, arg=400000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=0)

    c.comment("case 4: MBIST while a 9000-byte segment is part received; its rest is dropped after the run")
    conn = 4
    rcv = 0x44440000
    c.open(conn, rcv)
    c.post(conn, rcv, 9000)
    c.seg(conn, rcv, 9000, flags=SEG_PARTIAL, arg=100, model=False)
    c.mbist(MBIST_FROM_AHB | MBIST_RESTART_WHILE_BUSY)
    c.comment("hresetn alone for 1 to 12 hclk cycles, each pulse followed by five reads of MBIST_STATUS or STATUS, which")
    c.comment("must show done with the stuck cell's fail bit")
    c.op(FABRIC_PULSES, note="24 pulses after the run")
    c.model.intake_error("aborted")
    c.open(conn, rcv)
    c.post(conn, rcv, 9000)
    c.op(MARK_WRITES)
    c.op(SEG_REST)
    c.quiet()
    c.op(EXPECT_WRITES, arg=0)
    c.check_state(conn)
    c.check_counters()
    c.seg(conn, rcv, 9000)
    c.quiet()
    c.check_state(conn)

    # The fault lasts only through the first run, so this is the only point of the hresetn sweep that sees a fail
    # bit. At edge 3 the synchronized done has fallen while the first read after the release still shows done,
    # whether the synchronizer first samples done low at the first or at the second hclk edge after the pin falls.
    c.comment("rst_n while MBIST_STATUS, with done and the stuck cell's fail bit, is read in every hclk cycle, MBIST_STAT")
    c.comment("captured through the TAP 5 ns after the pin falls, and hresetn low at the third hclk edge after it")
    c.op(STATUS_RESET, length=3, arg=20)
    c.core_reset()

    c.comment("R9: MBIST from AHB and TAP together during traffic on three connections")
    c.op(STRICT, arg=0)
    for conn in (1, 2, 3):
        rcv = 0x01000000 * conn
        c.open(conn, rcv)
        c.post(conn, rcv, 30000)
        for k in range(20):
            c.seg(conn, rcv + k * 1500, 1500, model=False)
    c.wait(1500)
    c.mbist(MBIST_FROM_AHB | MBIST_FROM_TAP)
    c.sync()
    c.quiet()
    c.op(STRICT, arg=1)
    for conn in (0, 1, 2, 3):
        c.check_state(conn)
    c.comment("traffic after the run")
    conn = 1
    c.open(conn, 0x100)
    c.post(conn, 0x100, 5000)
    stream(c, conn, 0x100, 5000, 1000)
    c.quiet()
    c.check_state(conn)

    # The emptied page queue holds one page for each connection of the sweep, whichever order it takes.
    c.comment("R2: a post into ring slot 1 to 7 and a segment over the same bytes, the segment's tlast from 1 cycle before")
    c.comment("to 1 after the post, so that the segment reads the slot just written through the bypass")
    first = 100
    k = 0
    for slot in range(1, 8):
        for offset in (-1, 0, 1):
            conn = first + k
            k += 1
            c.open(conn, 0)
            for b in range(slot):
                c.post(conn, 32 * b, 32, wait=False)
            c.sync()
            c.seg(conn, 0, 32 * slot)
            c.page()
            unit = c.alloc(1000)
            c.map_range(unit, 1000)
            c.quiet(60)
            c.race(conn, 32 * slot, 1000, unit, offset)
            c.quiet(100)
    c.op(EXPECT_RACE, first, 0, k, flags=1, note="post-first outcomes seen")
    c.check_counters([rm.REFUSED_POSTS])

    c.comment("rst_n with hresetn low at the first hclk edge after it, while the R9 run's done still stands")
    c.op(STATUS_RESET, length=1, arg=20, note="hresetn low at hclk edge 1 after rst_n")
    c.core_reset()
    c.finish()
    return c


# STRESS (R3)

def stress(seed, conns, rounds, max_buffer, max_segment, stall):
    rng = random.Random(seed)
    c = Case("stress_%d" % seed)
    c.op(WATCHDOG, arg=400000)
    c.reset()
    c.modes(axi=1, cpl=1, gaps=1)
    rcv = {}
    for conn in conns:
        rcv[conn] = rng.choice([rng.getrandbits(32), 0xFFFFFFFF - rng.randrange(20000)])
        c.open(conn, rcv[conn])
    for r in range(rounds):
        c.comment("round %d" % r)
        plan = {}
        for conn in conns:
            nbuf = rng.randint(2, 8)
            pos = rcv[conn]
            for _ in range(nbuf):
                n = rng.randint(1, max_buffer)
                c.post(conn, pos, n, wait=False)
                pos = (pos + n) & rm.MASK32
            plan[conn] = (rcv[conn], (pos - rcv[conn]) & rm.MASK32)
        c.sync()
        c.wait(20)
        segs = []
        for conn in conns:
            start, total = plan[conn]
            off = 0
            parts = []
            while off < total:
                n = min(rng.randint(1, max_segment), total - off)
                parts.append((conn, start + off, n))
                off += n
            # shuffle inside a window that keeps ranges within four of the edge
            for i in range(len(parts)):
                j = min(len(parts) - 1, i + rng.randint(0, 3))
                parts[i], parts[j] = parts[j], parts[i]
            segs.append(parts)
        if stall and r == 1:
            c.op(CPL_MODE, arg=2)
        while any(segs):
            k = rng.randrange(len(segs))
            if segs[k]:
                conn, s, n = segs[k].pop(0)
                c.seg(conn, s, n)
        if stall and r == 1:
            c.wait(3000)
            c.op(CPL_MODE, arg=1)
        c.comment("retransmission of the round in order")
        for conn in conns:
            start, total = plan[conn]
            off = 0
            while off < total:
                n = min(max_segment, total - off)
                c.seg(conn, start + off, n)
                off += n
            rcv[conn] = (start + total) & rm.MASK32
        for conn in conns:
            c.wait_done(conn)
        c.quiet()
        for conn in conns:
            c.check_state(conn)
    c.comment("close and open again")
    for conn in conns[:2]:
        c.post(conn, rcv[conn] + 10, 1000)
        c.close(conn)
        c.open(conn, rcv[conn])
        c.post(conn, rcv[conn], 3000)
        stream(c, conn, rcv[conn], 3000, 1000)
    c.quiet()
    for conn in conns:
        c.check_state(conn)
    c.finish()
    return c


def main():
    os.makedirs(OUT, exist_ok=True)
    cases = [workload(), latency(), mbist(), pipeline(), reorder(), anon(), errors(), resets(), mbist_traffic(),
             sequence(), stress(1, [1, 2, 3, 4], 3, 9000, 9000, True),
             stress(2, list(range(16, 28)), 2, 3000, 1500, False)]
    for case in cases:
        case.write()
        print("%-14s %5d words %5d completions" % (case.name, len(case.lines), case.expected_completions))


if __name__ == "__main__":
    main()

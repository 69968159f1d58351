from collections import deque

MASK32 = 0xFFFFFFFF
CONNECTIONS = 256
RING_DEPTH = 8
PAGE_QUEUE_DEPTH = 32
RANGE_SLOTS = 4
WINDOW = 32768
MAX_SEGMENT = 9000
PAGE = 4096

DONE = 0
REFUSED = 1
EDGE = 2
ABORTED = 3

# counter indices
SEGMENTS_PLACED = 0
CHECKSUM_ERRORS = 1
FRAMING_ERRORS = 2
DUPLICATES = 3
CLOSED_DROPS = 4
WINDOW_DROPS = 5
NOPAGE_DROPS = 6
BYTES_PLACED = 7
PIECES_WRITTEN = 8
AXI_ERRORS = 9
XLATE_MISSES = 10
REFUSED_POSTS = 11
RANGES_DROPPED = 12
ABORTED_SEGMENTS = 13
FIRST_ERROR_CONN = 14
FIRST_ERROR_SEQ = 15


def serial(a, b):
    """Signed 32-bit difference a - b."""
    d = (a - b) & MASK32
    return d - (1 << 32) if d & 0x80000000 else d


def add(a, b):
    return (a + b) & MASK32


def checksum_good(payload, csum):
    """One's-complement sum of csum and the payload as big-endian 16-bit words, an odd last byte padded with zero."""
    total = csum & 0xFFFF
    for j in range(0, len(payload), 2):
        word = payload[j] << 8
        if j + 1 < len(payload):
            word |= payload[j + 1]
        total += word
        total = (total & 0xFFFF) + (total >> 16)
    return total == 0xFFFF


class Completion:
    def __init__(self, conn, seq, length, addr, anon, status):
        self.conn = conn
        self.seq = seq & MASK32
        self.len = length
        self.addr = addr & 0xFFFF
        self.anon = anon
        self.status = status

    def __repr__(self):
        names = ["DONE", "REFUSED", "EDGE", "ABORTED"]
        return "cpl(conn %d seq %08x len %d addr %04x anon %d %s)" % (
            self.conn, self.seq, self.len, self.addr, self.anon, names[self.status])


class Piece:
    def __init__(self, conn, seq, length, io_addr, anon):
        self.conn = conn
        self.seq = seq
        self.len = length
        self.io_addr = io_addr
        self.anon = anon


class Descriptor:
    def __init__(self, seq, length, addr):
        self.seq = seq
        self.len = length
        self.addr = addr

    @property
    def end(self):
        return add(self.seq, self.len)


class Connection:
    def __init__(self):
        self.clear()

    def clear(self):
        self.open = False
        self.rcv_nxt = 0
        self.head = 0
        self.ring = []
        self.anon_off = 0
        self.ranges = []                # absolute [start, end) pairs
        self.outstanding = False
        self.write_error = False        # a buffer piece of this stream failed
        self.edge_reports = []          # edges reported since the last open


class Model:
    def __init__(self):
        self.reset()

    # RESETS

    def reset(self):
        """rst_n: every clk flop, the counters, then the clear walk."""
        self.counters = [0] * 16
        self.first_error = False
        self.error_pages = set()
        self.updates = deque()
        self.defer_updates = False
        self.clear_walk()

    def clear_walk(self):
        self.conns = [Connection() for _ in range(CONNECTIONS)]
        self.pages = deque()
        self.xlate = {}

    def mbist(self):
        """A run ends in the clear walk and an empty page queue; counters stay."""
        self.clear_walk()

    # CORE COMMANDS

    def open(self, conn, rcv_nxt):
        c = self.conns[conn]
        if c.open:
            return False
        c.clear()
        c.open = True
        c.rcv_nxt = rcv_nxt & MASK32
        return True

    def close(self, conn):
        c = self.conns[conn]
        out = []
        if c.open:
            for d in c.ring:
                out.append(Completion(conn, d.seq, d.len, d.addr, 0, ABORTED))
        c.open = False
        c.ring = []
        c.ranges = []
        c.outstanding = False
        c.write_error = False
        self.updates = deque(u for u in self.updates if u[0] != conn)
        return out

    def read_state(self, conn):
        c = self.conns[conn]
        result1 = (int(c.open) << 31) | (len(c.ring) << 24) | (c.head << 20) | c.anon_off
        return c.rcv_nxt, result1

    def xlate_write(self, io_page, host_page, valid):
        if valid:
            self.xlate[io_page] = host_page
        else:
            self.xlate.pop(io_page, None)

    # POSTS

    def post(self, anon, conn, seq, length, addr):
        if anon:
            if len(self.pages) < PAGE_QUEUE_DEPTH:
                self.pages.append((addr >> 4) & 0xFFF)
                return []
            self.counters[REFUSED_POSTS] += 1
            return [Completion(conn, seq, length, addr, 1, REFUSED)]
        c = self.conns[conn]
        floor = add(c.rcv_nxt, c.anon_off)
        if c.ring and serial(c.ring[-1].end, floor) > 0:
            floor = c.ring[-1].end
        if c.open and len(c.ring) < RING_DEPTH and length >= 1 and serial(seq, floor) >= 0:
            c.ring.append(Descriptor(seq & MASK32, length, addr))
            return []
        self.counters[REFUSED_POSTS] += 1
        return [Completion(conn, seq, length, addr, 0, REFUSED)]

    # SEGMENTS

    def intake_error(self, kind):
        if kind == "checksum":
            self.counters[CHECKSUM_ERRORS] += 1
        elif kind == "framing":
            self.counters[FRAMING_ERRORS] += 1
        elif kind == "aborted":
            self.counters[ABORTED_SEGMENTS] += 1
        else:
            raise ValueError(kind)

    def cut(self, c, s, e):
        """Pieces of [s, e) in ring order: buffer pieces end at IO pages, anonymous ones at sequence pages."""
        pieces = []
        pos = s
        while serial(e, pos) > 0:
            here = None
            nearest = None
            for d in c.ring:
                if serial(pos, d.seq) >= 0 and serial(d.end, pos) > 0:
                    here = d
                    break
                if serial(d.seq, pos) > 0 and (nearest is None or serial(d.seq, nearest) < 0):
                    nearest = d.seq
            if here is not None:
                io = (here.addr << 8) + serial(pos, here.seq)
                take = min(serial(e, pos), serial(here.end, pos), PAGE - (io % PAGE))
                pieces.append((pos, take, io & 0xFFFFFF, False))
            else:
                limit = serial(e, pos)
                if nearest is not None:
                    limit = min(limit, serial(nearest, pos))
                limit = min(limit, PAGE - (pos % PAGE))
                pieces.append((pos, limit, None, True))
                take = limit
            pos = add(pos, take)
        return pieces

    def segment(self, conn, seq, length):
        """A good segment reaching the lookup. Returns the completions in order."""
        c = self.conns[conn]
        if not c.open:
            self.counters[CLOSED_DROPS] += 1
            return [], []
        e = add(seq, length)
        if serial(e, c.rcv_nxt) <= 0:
            self.counters[DUPLICATES] += 1
            return [], []
        s = seq if serial(seq, c.rcv_nxt) > 0 else c.rcv_nxt
        if serial(e, c.rcv_nxt) > WINDOW:
            self.counters[WINDOW_DROPS] += 1
            return [], []
        cuts = self.cut(c, s, e)
        needed = sum(1 for x in cuts if x[3])
        if needed > len(self.pages):
            self.counters[NOPAGE_DROPS] += 1
            return [], []

        pieces = []
        anon_end = None
        for pos, take, io, anon in cuts:
            if anon:
                page = self.pages.popleft()
                io = (page << 12) | (pos & 0xFFF)
                anon_end = add(pos, take)
            pieces.append(Piece(conn, pos, take, io, anon))

        old_rcv = c.rcv_nxt
        old_anon_end = add(old_rcv, c.anon_off)
        in_order = s == old_rcv
        if in_order:
            c.rcv_nxt = e
        offsets = [0, serial(old_anon_end, c.rcv_nxt)]
        if anon_end is not None:
            offsets.append(serial(anon_end, c.rcv_nxt))
        c.anon_off = max(offsets)
        self.counters[SEGMENTS_PLACED] += 1

        out = []
        for p in pieces:
            out += self.write_piece(p)
        pops = self.pops(conn)
        rng = None if in_order else (s, e)
        out += self.edge_record(conn, c.rcv_nxt, c.rcv_nxt != old_rcv, False, rng)
        out += pops
        if not self.defer_updates:
            out += self.settle()
        return out, pieces

    def write_piece(self, p):
        page = p.io_addr >> 12
        error = False
        if page not in self.xlate:
            self.counters[XLATE_MISSES] += 1
            error = True
        elif page in self.error_pages:
            self.counters[AXI_ERRORS] += 1
            error = True
        else:
            self.counters[PIECES_WRITTEN] += 1
            self.counters[BYTES_PLACED] += p.len
        if error and not p.anon:
            self.conns[p.conn].write_error = True
            if not self.first_error:
                self.first_error = True
                self.counters[FIRST_ERROR_CONN] = 0x80000000 | p.conn
                self.counters[FIRST_ERROR_SEQ] = p.seq
        if p.anon:
            return [Completion(p.conn, p.seq, p.len, p.io_addr >> 8, 1, ABORTED if error else DONE)]
        return []

    def pops(self, conn):
        c = self.conns[conn]
        out = []
        while c.ring and serial(c.ring[0].end, c.rcv_nxt) <= 0:
            d = c.ring.pop(0)
            c.head = (c.head + 1) % RING_DEPTH
            out.append(Completion(conn, d.seq, d.len, d.addr, 0, ABORTED if c.write_error else DONE))
        return out

    # COMPLETION RANGES AND EDGE UPDATES

    def edge_record(self, conn, edge, advanced, from_update, rng):
        c = self.conns[conn]
        if advanced:
            c.edge_reports.append(edge)
        if from_update:
            c.outstanding = False
        if rng is not None:
            start, end = rng
            kept = []
            for r in c.ranges:
                if serial(r[0], end) <= 0 and serial(start, r[1]) <= 0:
                    if serial(r[0], start) < 0:
                        start = r[0]
                    if serial(r[1], end) > 0:
                        end = r[1]
                else:
                    kept.append(r)
            if len(kept) < RANGE_SLOTS:
                kept.append((start, end))
                c.ranges = kept
            else:
                self.counters[RANGES_DROPPED] += 1
        c.ranges = [r for r in c.ranges if serial(r[1], edge) > 0]
        if not c.outstanding:
            for r in c.ranges:
                if serial(r[0], edge) <= 0:
                    c.outstanding = True
                    self.updates.append((conn, r[1]))
                    break
        return []

    def settle(self):
        out = []
        while self.updates:
            conn, edge = self.updates.popleft()
            out += self.edge_update(conn, edge)
        return out

    def edge_update(self, conn, edge):
        c = self.conns[conn]
        if not c.open:
            return []
        old_rcv = c.rcv_nxt
        if serial(edge, c.rcv_nxt) > 0:
            old_anon_end = add(c.rcv_nxt, c.anon_off)
            c.rcv_nxt = edge
            c.anon_off = max(0, serial(old_anon_end, c.rcv_nxt))
        pops = self.pops(conn)
        out = self.edge_record(conn, c.rcv_nxt, c.rcv_nxt != old_rcv, True, None)
        return out + pops

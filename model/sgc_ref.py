# =============================================================================
# sgc_ref.py : transaction-level reference model of the engine
# =============================================================================

from dataclasses import dataclass, field


# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
LINE_BYTES     = 64
LINE_W         = 40
BYTE_W         = 46
HOST_W         = 8
SEG_W          = 8
LEN_W          = 16
HAZ_ENTRIES    = 12
ORD_HELD       = 6
DRAIN_CYCLES   = 512
INFLIGHT_DESC  = 16
ID_VALUE       = 0x53474301

# -----------------------------------------------------------------------------
# Completion and lane status codes
# -----------------------------------------------------------------------------
ST_DONE        = 0
ST_SRC_FAULT   = 1
ST_DST_FAULT   = 2
ST_WRITE_ERROR = 3
ST_POISON_READ = 4
ST_POISON_DATA = 5
ST_CHAIN_ABORT = 6

SEGMENT_FAULTS = (ST_SRC_FAULT, ST_DST_FAULT)


def _field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# Element: [7:0] src_seg, [15:8] dst_seg, [55:16] src_line,
# [101:56] dst_byte, [117:102] len_m1
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Element:
    src_seg:  int
    dst_seg:  int
    src_line: int
    dst_byte: int
    len_m1:   int

    WIDTH = 118

    @property
    def length(self):
        return self.len_m1 + 1

    @property
    def src_lines(self):
        return (self.length + LINE_BYTES - 1) // LINE_BYTES

    @property
    def src_last(self):
        return self.src_line + self.src_lines - 1

    @property
    def dst_first(self):
        return self.dst_byte // LINE_BYTES

    @property
    def dst_last_byte(self):
        return self.dst_byte + self.len_m1

    @property
    def dst_last(self):
        return self.dst_last_byte // LINE_BYTES

    @property
    def src_wraps(self):
        return self.src_last >= 1 << LINE_W

    @property
    def dst_wraps(self):
        return self.dst_last_byte >= 1 << BYTE_W

    def src_covers(self, line):
        return self.src_line <= line <= self.src_last

    def dst_covers(self, line):
        return self.dst_first <= line <= self.dst_last

    def pack(self):
        return (self.src_seg
                | self.dst_seg << 8
                | self.src_line << 16
                | self.dst_byte << 56
                | self.len_m1 << 102)

    @classmethod
    def unpack(cls, value):
        return cls(src_seg=_field(value, 0, 8),
                   dst_seg=_field(value, 8, 8),
                   src_line=_field(value, 16, LINE_W),
                   dst_byte=_field(value, 56, BYTE_W),
                   len_m1=_field(value, 102, LEN_W))


# -----------------------------------------------------------------------------
# Descriptor: [7:0] host, [15:8] tag, [16] chain, [17] elem1_valid,
# [19:18] reserved, [137:20] element 0, [255:138] element 1
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Descriptor:
    host:        int
    tag:         int
    chain:       bool
    elem0:       Element
    elem1:       Element = None

    @property
    def elem1_valid(self):
        return self.elem1 is not None

    @property
    def elements(self):
        return [self.elem0] if self.elem1 is None else [self.elem0, self.elem1]

    def pack(self):
        value = self.host | self.tag << 8 | int(self.chain) << 16
        value |= int(self.elem1_valid) << 17
        value |= self.elem0.pack() << 20
        if self.elem1 is not None:
            value |= self.elem1.pack() << 138
        return value

    @classmethod
    def unpack(cls, value):
        elem1 = None
        if _field(value, 17, 1):
            elem1 = Element.unpack(_field(value, 138, Element.WIDTH))
        return cls(host=_field(value, 0, 8),
                   tag=_field(value, 8, 8),
                   chain=bool(_field(value, 16, 1)),
                   elem0=Element.unpack(_field(value, 20, Element.WIDTH)),
                   elem1=elem1)


# -----------------------------------------------------------------------------
# Completion: [7:0] host, [15:8] tag, [19:16] status, [20] chain
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Completion:
    host:   int
    tag:    int
    status: int
    chain:  bool

    def pack(self):
        return self.host | self.tag << 8 | self.status << 16 | int(self.chain) << 20

    @classmethod
    def unpack(cls, value):
        if value >> 21:
            raise ValueError("completion bits [63:21] must be zero")
        return cls(host=_field(value, 0, 8),
                   tag=_field(value, 8, 8),
                   status=_field(value, 16, 4),
                   chain=bool(_field(value, 20, 1)))


# -----------------------------------------------------------------------------
# Segment table entry: [39:0] base_line, [79:40] limit_line, [87:80] owner,
# [88] read, [89] write
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class SegEntry:
    base_line:  int
    limit_line: int
    owner:      int
    perm_read:  bool
    perm_write: bool

    def pack(self):
        return (self.base_line
                | self.limit_line << 40
                | self.owner << 80
                | int(self.perm_read) << 88
                | int(self.perm_write) << 89)

    @classmethod
    def unpack(cls, value):
        return cls(base_line=_field(value, 0, LINE_W),
                   limit_line=_field(value, 40, LINE_W),
                   owner=_field(value, 80, 8),
                   perm_read=bool(_field(value, 88, 1)),
                   perm_write=bool(_field(value, 89, 1)))


class SegmentTable:
    def __init__(self):
        self.entries = {}

    def write(self, index, entry):
        self.entries[index] = entry

    def read(self, index):
        return self.entries[index]

    def _passes(self, index, host, first, last, need_write):
        entry = self.entries.get(index)
        if entry is None:
            raise KeyError(f"segment {index} was never written")
        if entry.owner != host:
            return False
        if not (entry.perm_write if need_write else entry.perm_read):
            return False
        return entry.base_line <= first and last <= entry.limit_line

    def check_element(self, elem, host):
        if elem.src_wraps or not self._passes(elem.src_seg, host, elem.src_line,
                                              elem.src_last, False):
            return ST_SRC_FAULT
        if elem.dst_wraps or not self._passes(elem.dst_seg, host, elem.dst_first,
                                              elem.dst_last, True):
            return ST_DST_FAULT
        return ST_DONE

    def check_descriptor(self, desc):
        for elem in desc.elements:
            status = self.check_element(elem, desc.host)
            if status != ST_DONE:
                return status
        return ST_DONE


# -----------------------------------------------------------------------------
# Sparse memory image with byte enables
# -----------------------------------------------------------------------------
def default_byte(line, index):
    word = (line * 0x9E3779B1 + (index >> 2) * 0x85EBCA77) & 0xFFFFFFFF
    word ^= word >> 15
    word = (word * 0x2C1B3C6D) & 0xFFFFFFFF
    word ^= word >> 12
    return (word >> (8 * (index & 3))) & 0xFF


class Memory:
    def __init__(self):
        self.lines = {}
        self.undefined = {}

    def read_line(self, line):
        data = self.lines.get(line)
        if data is None:
            return bytes(default_byte(line, i) for i in range(LINE_BYTES))
        return bytes(data)

    def undefined_mask(self, line):
        return self.undefined.get(line, 0)

    def write_line(self, line, data, strobe):
        current = bytearray(self.read_line(line))
        for i in range(LINE_BYTES):
            if strobe >> i & 1:
                current[i] = data[i]
        self.lines[line] = current
        self.undefined[line] = self.undefined_mask(line) & ~strobe

    def mark_undefined(self, line, mask):
        self.undefined[line] = self.undefined_mask(line) | mask

    def read_bytes(self, address, count):
        out = bytearray()
        while count:
            line, offset = divmod(address, LINE_BYTES)
            take = min(count, LINE_BYTES - offset)
            out += self.read_line(line)[offset:offset + take]
            address += take
            count -= take
        return bytes(out)

    def undefined_bytes(self, address, count):
        marks = []
        for i in range(count):
            line, offset = divmod(address + i, LINE_BYTES)
            marks.append(bool(self.undefined_mask(line) >> offset & 1))
        return marks


def line_writes(elem, memory, poison_lines=()):
    # whole destination lines in ascending order, strobes on the element's bytes
    source = memory.read_bytes(elem.src_line * LINE_BYTES, elem.length)
    unknown = memory.undefined_bytes(elem.src_line * LINE_BYTES, elem.length)
    writes = []
    for line in range(elem.dst_first, elem.dst_last + 1):
        data = bytearray(LINE_BYTES)
        strobe = 0
        undefined = 0
        poison = 0
        for i in range(LINE_BYTES):
            address = line * LINE_BYTES + i
            position = address - elem.dst_byte
            if 0 <= position < elem.length:
                data[i] = source[position]
                strobe |= 1 << i
                if unknown[position]:
                    undefined |= 1 << i
                if elem.src_line + position // LINE_BYTES in poison_lines:
                    poison |= 1 << i
        writes.append((line, bytes(data), strobe, undefined, poison))
    return writes


def split_beats(data, strobe, poison=0):
    # two 256-bit beats per line, beat 0 holds bytes 0..31
    # a beat carries _poison when a byte that it enables is from a poisoned line
    enabled = poison & strobe
    return [(data[:32], strobe & 0xFFFFFFFF, False, bool(enabled & 0xFFFFFFFF)),
            (data[32:], strobe >> 32, True, bool(enabled >> 32))]


def cut_write_tail(address, tag):
    # the beat that ends a write cut by rst_n alone after its first beat
    return {"addr": address, "tag": tag, "strb": 0, "last": True, "poison": False}


def route_port(line, port_sel):
    return (line >> min(port_sel, LINE_W - 1)) & 1


# -----------------------------------------------------------------------------
# Engine at the transaction level: checks, chains, copies and completions
# -----------------------------------------------------------------------------
@dataclass
class Outcome:
    desc:   Descriptor
    status: int
    writes: list = field(default_factory=list)


class Engine:
    def __init__(self, revision="base"):
        if revision not in ("base", "eco"):
            raise ValueError(revision)
        self.revision = revision
        self.table = SegmentTable()
        self.memory = Memory()
        self.poison_lines = set()
        self.error_lines = set()
        self.aborting = {}
        self.completions = {}
        self.counters = {"fault": 0, "poison": 0, "wrerr": 0, "drop": 0}

    def _copy(self, desc):
        poisoned = any(line in self.poison_lines
                       for elem in desc.elements
                       for line in range(elem.src_line, elem.src_last + 1))
        error = any(line in self.error_lines
                    for elem in desc.elements
                    for line in range(elem.dst_first, elem.dst_last + 1))
        writes = []
        for elem in desc.elements:
            for line, data, strobe, undefined, poison in line_writes(elem, self.memory,
                                                                     self.poison_lines):
                if poisoned and self.revision == "base":
                    # lines before the poisoned one may land, the rest never do
                    self.memory.mark_undefined(line, strobe)
                    continue
                if line in self.error_lines:
                    continue
                self.memory.write_line(line, data, strobe)
                if undefined:
                    self.memory.mark_undefined(line, undefined)
                writes.append((line, data, strobe, poison))
        if poisoned:
            return (ST_POISON_READ if self.revision == "base" else ST_POISON_DATA), writes
        if error:
            return ST_WRITE_ERROR, writes
        return ST_DONE, writes

    def submit(self, desc):
        host = desc.host
        writes = []
        if self.aborting.get(host):
            status = ST_CHAIN_ABORT
            self.aborting[host] = desc.chain
        else:
            status = self.table.check_descriptor(desc)
            if status in SEGMENT_FAULTS:
                self.aborting[host] = desc.chain
            else:
                status, writes = self._copy(desc)
        if status in SEGMENT_FAULTS:
            self.counters["fault"] += 1
        elif status in (ST_POISON_READ, ST_POISON_DATA):
            self.counters["poison"] += 1
        elif status == ST_WRITE_ERROR:
            self.counters["wrerr"] += 1
        completion = Completion(host, desc.tag, status, desc.chain)
        self.completions.setdefault(host, []).append(completion)
        return Outcome(desc, status, writes)

    def reset_core(self):
        # queued work is lost; the table, registers and memory stay
        self.aborting = {}
        self.completions = {}


def completion_order_ok(expected, observed):
    # per host in order; hosts may pass each other
    queues = {host: list(items) for host, items in expected.items()}
    for completion in observed:
        queue = queues.get(completion.host)
        if not queue or queue[0] != completion:
            return False
        queue.pop(0)
    return all(not queue for queue in queues.values())


# -----------------------------------------------------------------------------
# Hazard tracker and ordering port, one call per event
# -----------------------------------------------------------------------------
@dataclass
class Entry:
    elem:     Element
    lane:     int
    src_ptr:  int
    dst_ptr:  int


@dataclass
class Request:
    line:  int
    host:  int
    mask:  set
    age:   int


def byte_ranges_meet(a_first, a_last, b_first, b_last):
    return a_first <= b_last and b_first <= a_last


class HazardTracker:
    def __init__(self, entries=HAZ_ENTRIES, held=ORD_HELD, drain=DRAIN_CYCLES):
        self.size = entries
        self.held_limit = held
        self.drain = drain
        self.entries = [None] * entries
        self.requests = []
        self.grants = []
        self.next_free = 0
        self.age = 0
        self.drain_left = 0

    # -- element check and insert ------------------------------------------
    def conflicts(self, elem, arriving=None):
        for entry in self.entries:
            if entry is None:
                continue
            other = entry.elem
            if byte_ranges_meet(elem.dst_first, elem.dst_last, other.src_line, other.src_last):
                return True
            if byte_ranges_meet(elem.dst_byte, elem.dst_last_byte,
                                other.dst_byte, other.dst_last_byte):
                return True
            if byte_ranges_meet(elem.src_line, elem.src_last, other.dst_first, other.dst_last):
                return True
        lines = [request.line for request in self.requests]
        if arriving is not None:
            lines.append(arriving)
        return any(elem.src_covers(line) or elem.dst_covers(line) for line in lines)

    def free_entries(self):
        return [index for index, entry in enumerate(self.entries) if entry is None]

    def try_insert(self, elem, lane=0, arriving=None):
        # one check per cycle; an arriving request of the same cycle counts
        if self.conflicts(elem, arriving):
            return None
        free = self.free_entries()
        if not free:
            return None
        index = free[0]
        self.entries[index] = Entry(elem, lane, elem.src_line, elem.dst_first)
        return index

    # -- lane pulses, each carrying its entry index --------------------------
    def src_pulse(self, index):
        self.entries[index].src_ptr += 1

    def dst_pulse(self, index):
        self.entries[index].dst_ptr += 1

    def end(self, index):
        self.entries[index] = None

    # -- ordering requests ---------------------------------------------------
    def holds(self, entry, line):
        elem = entry.elem
        if elem.src_covers(line) and line >= entry.src_ptr:
            return True
        return elem.dst_covers(line) and line >= entry.dst_ptr

    def request(self, line, host):
        if len(self.requests) >= self.held_limit:
            return False
        mask = {index for index, entry in enumerate(self.entries)
                if entry is not None and self.holds(entry, line)}
        self.requests.append(Request(line, host, mask, self.age))
        self.age += 1
        return True

    def grantable(self):
        if self.drain_left:
            return []
        ready = []
        for request in self.requests:
            request.mask = {index for index in request.mask
                            if self.entries[index] is not None
                            and self.holds(self.entries[index], request.line)}
            if request.mask:
                continue
            older = [other for other in self.requests
                     if other.line == request.line and other.age < request.age]
            if older:
                continue
            ready.append(request)
        return ready

    def grant(self, request):
        self.requests.remove(request)
        self.grants.append((request.line, request.host))
        return request.line, request.host

    def tick(self, cycles=1):
        self.drain_left = max(0, self.drain_left - cycles)

    def reset(self):
        # held requests are voided, never granted
        self.entries = [None] * self.size
        self.requests = []
        self.drain_left = self.drain


# -----------------------------------------------------------------------------
# Free-entry choice of the check-and-insert, cycle by cycle
# -----------------------------------------------------------------------------
class FreeEntryChooser:
    def __init__(self, entries=HAZ_ENTRIES):
        self.valid = [False] * entries
        self.offered = 0

    def cycle(self, frees=(), grant=False):
        # the next index comes from this cycle's valid flops, other than the
        # entry just written; an end taken this cycle shows free from the next
        written = None
        if grant:
            if self.offered is None:
                raise RuntimeError("grant with no free entry")
            written = self.offered
        free = [index for index, valid in enumerate(self.valid)
                if not valid and index != written]
        if written is not None:
            self.valid[written] = True
        for index in frees:
            self.valid[index] = False
        self.offered = free[0] if free else None
        return written


# -----------------------------------------------------------------------------
# Lane progress pulses in line order
# -----------------------------------------------------------------------------
def ordered_pulses(finished_lines, first, count):
    # a line pulses only after every earlier line of the element has finished
    done = set()
    pulsed = 0
    out = []
    for line in finished_lines:
        done.add(line)
        cycle = []
        while pulsed < count and first + pulsed in done:
            cycle.append(first + pulsed)
            pulsed += 1
        out.append(cycle)
    return out


def pulse_schedule(finished_lines, first, count):
    # at most one pulse a cycle, so a backlog drains one line per cycle
    backlog = 0
    pulses = []
    for cycle in ordered_pulses(finished_lines, first, count):
        backlog += len(cycle)
        if backlog:
            pulses.append(1)
            backlog -= 1
        else:
            pulses.append(0)
    while backlog:
        pulses.append(1)
        backlog -= 1
    return pulses


# -----------------------------------------------------------------------------
# STATUS.IDLE
# -----------------------------------------------------------------------------
@dataclass
class IdleView:
    accepted:     int = 0
    completed:    int = 0
    tags_out:     int = 0

    def idle(self):
        return self.accepted == self.completed and self.tags_out == 0

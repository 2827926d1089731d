# ----------------------------------------------------------------------------
# dispatcher_model.py : transaction-level reference model of the dispatcher
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and fixed values
# ----------------------------------------------------------------------------

ENGINES          = 8
CLASSES          = 4
ALGORITHMS       = 16
DESCRIPTORS      = 1024
RECORDS          = 256
HEAP_ENTRIES     = 255
HEAD_DEPTH       = 4
TIME_BITS        = 24
TIME_MASK        = (1 << TIME_BITS) - 1
BUDGET_LIMIT     = 1 << 22
CLASS_TIME_STOP  = (1 << 22) - 2
WINDOWS_PER_TICK = 8
SWEEP_WINDOWS    = 128
EVICT_RESERVE    = 3

DEFAULT_BUDGET   = 1024
DEFAULT_CAP      = 0xFF
DEFAULT_CREDITS  = 16
DEFAULT_MARGIN   = 16
DEFAULT_BATCH    = 8

# Register map
REG_BUDGET_BASE  = 0x0000
REG_CAP_BASE     = 0x0100
REG_DEFAULT_ENG  = 0x0110
REG_CREDIT_BASE  = 0x0118
REG_MARGIN_BASE  = 0x0120
REG_MAX_BATCH    = 0x0124
REG_STATUS_BASE  = 0x0200
REG_NOW          = 0x0207

STATUS_NAMES = (
    "descriptors_accepted",
    "descriptors_issued",
    "batches_closed_size",
    "batches_closed_deadline",
    "batches_closed_evicted",
    "framing_errors",
    "no_engine_batches",
)

FRAME_WRITE  = 1 << 63
FRAME_SERVED = 1 << 62

FREE, OPEN, CLOSING = "free", "open", "closing"


def signed_difference(a, b):
    difference = (a - b) & TIME_MASK
    if difference & (1 << (TIME_BITS - 1)):
        difference -= 1 << TIME_BITS
    return difference


def earlier(a, b):
    return signed_difference(a, b) < 0


# ----------------------------------------------------------------------------
# Beat encoding
# ----------------------------------------------------------------------------

def make_beat0(pasid, tenant, cls, algorithm, dictionary, payload=0):
    header = (pasid & 0xFFFFF)
    header |= (tenant & 0x3F) << 20
    header |= (cls & 0x3) << 26
    header |= (algorithm & 0xF) << 28
    header |= (dictionary & 0xFFFF) << 32
    return header | ((payload << 48) & ((1 << 256) - (1 << 48)))


def header_fields(beat0):
    return {
        "pasid": beat0 & 0xFFFFF,
        "tenant": (beat0 >> 20) & 0x3F,
        "cls": (beat0 >> 26) & 0x3,
        "algorithm": (beat0 >> 28) & 0xF,
        "dictionary": (beat0 >> 32) & 0xFFFF,
    }


# ----------------------------------------------------------------------------
# Records of the model state
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    index: int
    sequence: int
    beat0: int
    beat1: int
    cls: int
    algorithm: int
    dictionary: int
    tenant: int
    deadline: int


@dataclass
class Slot:
    state: str = FREE
    key: tuple = None
    head: int = 0
    tail: int = 0
    count: int = 0
    deadline: int = 0
    tail_deadline: int = 0
    reason: str = ""
    marked_window: int = 0
    due_deadline: int = None


@dataclass
class ClosedBatch:
    cls: int
    deadline: int
    record: int
    head: int
    count: int
    algorithm: int
    dictionary: int
    reason: str


@dataclass
class IssuedBatch:
    window: int
    cls: int
    engine: int
    deadline: int
    reason: str
    descriptors: list = field(default_factory=list)


class ClassOrder:
    """Head buffer and heap of one class, ordered by signed deadline."""

    def __init__(self):
        self.buffer = []
        self.heap = []

    def front(self):
        return self.buffer[0] if self.buffer else None

    def can_insert(self):
        return len(self.heap) < HEAP_ENTRIES

    @staticmethod
    def _place(entries, batch):
        position = len(entries)
        while position > 0 and earlier(batch.deadline, entries[position - 1].deadline):
            position -= 1
        entries.insert(position, batch)

    def insert(self, batch):
        buffer_full = len(self.buffer) >= HEAD_DEPTH
        goes_to_buffer = False
        if not buffer_full and not self.heap:
            goes_to_buffer = True
        elif self.buffer and earlier(batch.deadline, self.buffer[-1].deadline):
            goes_to_buffer = True
        if not goes_to_buffer:
            self._place(self.heap, batch)
            return
        self._place(self.buffer, batch)
        if len(self.buffer) > HEAD_DEPTH:
            self._place(self.heap, self.buffer.pop())

    def refill(self):
        if len(self.buffer) < HEAD_DEPTH and self.heap:
            self.buffer.append(self.heap.pop(0))
            return True
        return False

    def pop(self):
        return self.buffer.pop(0)

    def check_invariant(self):
        for held in self.buffer:
            for waiting in self.heap:
                assert not earlier(waiting.deadline, held.deadline)


# ----------------------------------------------------------------------------
# Dispatcher model
# ----------------------------------------------------------------------------

class Dispatcher:
    """One step is a window of two clk cycles."""

    def __init__(self, open_slots=16, evict_reserve=EVICT_RESERVE,
                 class_time_stop=True):
        if not 16 <= open_slots <= 80:
            raise ValueError("OPEN_SLOTS must lie in 16 to 80")
        self.open_slots = open_slots
        self.evict_reserve = evict_reserve
        self.class_time_stop = class_time_stop
        self.reset()

    # Resets

    def reset(self):
        self.window = 0
        self.sweep_windows = SWEEP_WINDOWS
        self.now = 0
        self.class_time = [0] * CLASSES
        self.budget = [DEFAULT_BUDGET] * 256
        self.cap_mask = [DEFAULT_CAP] * ALGORITHMS
        self.default_engine = 0
        self.credit_limit = [DEFAULT_CREDITS] * ENGINES
        self.close_margin = [DEFAULT_MARGIN] * CLASSES
        self.max_batch = DEFAULT_BATCH
        self.status = {name: 0 for name in STATUS_NAMES}

        self.free_descriptors = list(range(DESCRIPTORS))
        self.free_records = list(range(RECORDS))
        self.descriptors = {}
        self.link = {}
        self.records = {}
        self.slots = [Slot() for _ in range(self.open_slots)]
        self.last_victim = self.open_slots - 1
        self.orders = [ClassOrder() for _ in range(CLASSES)]
        self.arbiter_pointer = 0
        self.close_count = 0
        self.record_writes = 0
        self.record_reads = 0
        self.link_writes = 0

        self.pending_beat0 = None
        self.arrival = None
        self.sequence = 0
        self.waited_windows = 0

        self.outstanding = [0] * ENGINES
        self.credit_returns = [0] * ENGINES
        self.last_engine = ENGINES - 1
        self.port_busy_until = 0
        self.issued = []

        self.ring_queue = []
        self.ring_responses = []

    def ring_reset(self):
        self.ring_queue = []
        self.ring_responses = []

    # Ingress

    def ready(self):
        return (self.sweep_windows == 0 and self.arrival is None
                and bool(self.free_descriptors))

    def beat(self, data, last):
        """Offer one beat; returns True when it is accepted."""
        if not self.ready():
            return False

        # Framing at the port, in pin order
        # A dropped beat never reaches the skid buffer, so it takes no
        # descriptor index.
        if not last:
            if self.pending_beat0 is not None:
                self.status["framing_errors"] += 1
            self.pending_beat0 = data
            return True
        if self.pending_beat0 is None:
            self.status["framing_errors"] += 1
            return True
        self._accept(self.pending_beat0, data)
        self.pending_beat0 = None
        return True

    def send(self, beat0, beat1):
        """Offer a whole descriptor; returns True when it is accepted."""
        if not self.ready():
            return False
        self.beat(beat0, False)
        return self.beat(beat1, True)

    def _accept(self, beat0, beat1):
        fields = header_fields(beat0)
        index = self.free_descriptors.pop(0)
        cls = fields["cls"]

        # Stamp with the class time of cycle 0, the cycle in which beat 1 is
        # registered. A wait for a slot afterwards does not move it.
        budget = self.budget[(fields["tenant"] << 2) | cls]
        deadline = (self.class_time[cls] + budget) & TIME_MASK
        descriptor = Descriptor(index, self.sequence, beat0, beat1, cls,
                                fields["algorithm"], fields["dictionary"],
                                fields["tenant"], deadline)
        self.sequence += 1
        self.descriptors[index] = descriptor
        self.arrival = descriptor
        self.status["descriptors_accepted"] += 1

    # Credits

    def return_credit(self, engine, count=1):
        if self.sweep_windows == 0:
            self.credit_returns[engine] += count

    # Ring

    def ring_send(self, frame):
        self.ring_queue.append(frame)

    def ring_access(self, frame):
        """Serve one frame at once and return the frame that leaves ring_out."""
        address = (frame >> 32) & 0xFFFF
        data = frame & 0xFFFFFFFF
        write = bool(frame & FRAME_WRITE)
        base = frame & ~(FRAME_SERVED | 0xFFFFFFFF)
        value = self._register(address, data if write else None)
        if value is None:
            return frame & ~FRAME_SERVED
        if write:
            return base | FRAME_SERVED | data
        return base | FRAME_SERVED | value

    def _register(self, address, write_data):
        if REG_BUDGET_BASE <= address < REG_BUDGET_BASE + 256:
            offset = address - REG_BUDGET_BASE
            if write_data is not None:
                self.budget[offset] = write_data & (BUDGET_LIMIT - 1)
            return self.budget[offset]
        if REG_CAP_BASE <= address < REG_CAP_BASE + ALGORITHMS:
            offset = address - REG_CAP_BASE
            if write_data is not None:
                self.cap_mask[offset] = write_data & 0xFF
            return self.cap_mask[offset]
        if address == REG_DEFAULT_ENG:
            if write_data is not None:
                self.default_engine = write_data & 0x7
            return self.default_engine
        if REG_CREDIT_BASE <= address < REG_CREDIT_BASE + ENGINES:
            offset = address - REG_CREDIT_BASE
            if write_data is not None:
                self.credit_limit[offset] = min(max(write_data, 1), 16)
            return self.credit_limit[offset]
        if REG_MARGIN_BASE <= address < REG_MARGIN_BASE + CLASSES:
            offset = address - REG_MARGIN_BASE
            if write_data is not None:
                self.close_margin[offset] = write_data & 0xFFFF
            return self.close_margin[offset]
        if address == REG_MAX_BATCH:
            if write_data is not None:
                self.max_batch = min(max(write_data, 1), 8)
            return self.max_batch
        if REG_STATUS_BASE <= address < REG_STATUS_BASE + len(STATUS_NAMES):
            name = STATUS_NAMES[address - REG_STATUS_BASE]
            if write_data is not None:
                self.status[name] = write_data & 0xFFFFFFFF
            return self.status[name] & 0xFFFFFFFF
        if address == REG_NOW:
            if write_data is not None:
                self._load_time(write_data & TIME_MASK)
            return self.now
        return None

    def _load_time(self, time):
        self.now = time
        self.class_time = [time] * CLASSES

    def write_register(self, address, data):
        return self.ring_access(FRAME_WRITE | (address << 32) | (data & 0xFFFFFFFF))

    def read_register(self, address):
        return self.ring_access((address << 32)) & 0xFFFFFFFF

    # One window

    def step(self, windows=1):
        for _ in range(windows):
            self._step()

    def _step(self):
        if self.sweep_windows:
            self.sweep_windows -= 1
            self.credit_returns = [0] * ENGINES
        else:
            self._register_due_deadlines()
            self._match()
            self._grant()
            self._refill()
            self._issue()
            self._serve_ring()
            self._mark_due()
            self._mark_evictions()
            self._apply_credits()

        self.window += 1
        if self.window % WINDOWS_PER_TICK == 0:
            self._tick()

    def _match(self):
        if self.arrival is None:
            return
        descriptor = self.arrival
        key = (descriptor.cls, descriptor.algorithm, descriptor.dictionary)

        # The table takes an arrival only while a FREE slot is left for it,
        # whether it then joins or opens.
        free = [slot for slot in self.slots if slot.state == FREE]
        if not free:
            self.waited_windows += 1
            return

        hits = [slot for slot in self.slots if slot.state == OPEN and slot.key == key]
        assert len(hits) <= 1
        if hits:
            slot = hits[0]
            self._write_link(slot.tail, descriptor.index, slot.tail_deadline)
            slot.tail = descriptor.index
            slot.tail_deadline = descriptor.deadline
            slot.count += 1
            if earlier(descriptor.deadline, slot.deadline):
                slot.deadline = descriptor.deadline
        else:
            slot = free[0]
            slot.state = OPEN
            slot.key = key
            slot.head = slot.tail = descriptor.index
            slot.count = 1
            slot.deadline = slot.tail_deadline = descriptor.deadline
            slot.due_deadline = None
        self.arrival = None
        self._check_size(slot)

    def _check_size(self, slot):
        if slot.state == OPEN and slot.count >= self.max_batch:
            self._mark(slot, "size")

    def _mark(self, slot, reason):
        slot.state = CLOSING
        slot.reason = reason
        slot.marked_window = self.window

    def _close_ok(self, cls):
        return bool(self.free_records) and self.orders[cls].can_insert()

    def _grant(self):
        count = len(self.slots)
        for offset in range(count):
            position = (self.arbiter_pointer + offset) % count
            slot = self.slots[position]
            if slot.state != CLOSING:
                continue
            if slot.marked_window >= self.window:
                continue
            cls = slot.key[0]
            if not self._close_ok(cls):
                continue
            self._close(slot)
            self.arbiter_pointer = (position + 1) % count
            return

    def _close(self, slot):
        cls, algorithm, dictionary = slot.key
        record = self.free_records.pop(0)
        self._write_link(slot.tail, 0, slot.tail_deadline)
        self.records[record] = (slot.head, slot.count - 1, algorithm, dictionary)
        self.record_writes += 1
        batch = ClosedBatch(cls, slot.deadline, record, slot.head, slot.count,
                            algorithm, dictionary, slot.reason)
        self.close_count += 1
        self.orders[cls].insert(batch)
        self.status["batches_closed_" + {"size": "size", "deadline": "deadline",
                                         "evict": "evicted"}[slot.reason]] += 1
        slot.state = FREE
        slot.key = None
        slot.count = 0

    def _write_link(self, index, following, deadline):
        assert index not in self.link
        self.link[index] = (following, deadline)
        self.link_writes += 1

    def _refill(self):
        for order in self.orders:
            if order.refill():
                self.record_reads += 1
            order.check_invariant()

    def _candidates(self, batch):
        mask = self.cap_mask[batch.algorithm]
        if mask == 0:
            return [self.default_engine], True
        return [engine for engine in range(ENGINES) if mask >> engine & 1], False

    def _eligible(self, engine, count):
        return (self.outstanding[engine] == 0
                or self.outstanding[engine] + count <= self.credit_limit[engine])

    def _issue(self):
        if self.window < self.port_busy_until:
            return
        for cls in range(CLASSES):
            batch = self.orders[cls].front()
            if batch is None:
                continue
            candidates, no_engine = self._candidates(batch)
            eligible = [engine for engine in candidates if self._eligible(engine, batch.count)]
            if not eligible:
                continue
            engine = min(eligible, key=lambda e: (e - self.last_engine - 1) % ENGINES)
            self.orders[cls].pop()
            self._stream(batch, engine, no_engine)
            return

    def _stream(self, batch, engine, no_engine):
        if no_engine:
            self.status["no_engine_batches"] += 1
        self.last_engine = engine
        self.outstanding[engine] += batch.count
        head, count_less_one, algorithm, dictionary = self.records.pop(batch.record)
        assert head == batch.head and count_less_one == batch.count - 1
        self.free_records.append(batch.record)

        issued = IssuedBatch(self.window, batch.cls, engine, batch.deadline, batch.reason)
        index = head
        for member in range(batch.count):
            descriptor = self.descriptors.pop(index)
            assert descriptor.algorithm == algorithm and descriptor.dictionary == dictionary
            issued.descriptors.append(descriptor)
            following, deadline = self.link.pop(index)
            assert deadline == descriptor.deadline
            self.free_descriptors.append(index)
            index = following
        self.status["descriptors_issued"] += batch.count
        self.port_busy_until = self.window + batch.count
        self.issued.append(issued)

    def _serve_ring(self):
        if self.ring_queue:
            self.ring_responses.append(self.ring_access(self.ring_queue.pop(0)))

    def _tick(self):
        self.now = (self.now + 1) & TIME_MASK
        for cls in range(CLASSES):
            front = self.orders[cls].front()
            time = self.class_time[cls]
            if (self.class_time_stop and front is not None
                    and signed_difference(time, front.deadline) >= CLASS_TIME_STOP):
                continue
            behind = signed_difference(self.now, time) > 1
            self.class_time[cls] = (time + (2 if behind else 1)) & TIME_MASK

    def _register_due_deadlines(self):
        for slot in self.slots:
            if slot.state == OPEN:
                slot.due_deadline = slot.deadline

    def _mark_due(self):
        # The deadline test sees a member one window after its join, so a
        # batch made due by a join can take the next arrival too.
        for slot in self.slots:
            if slot.state == OPEN:
                self._check_size(slot)
            if slot.state != OPEN or slot.due_deadline is None:
                continue
            cls = slot.key[0]
            if signed_difference(slot.due_deadline, self.class_time[cls]) <= self.close_margin[cls]:
                self._mark(slot, "deadline")

    def _mark_evictions(self):
        free = sum(1 for slot in self.slots if slot.state == FREE)
        pending = sum(1 for slot in self.slots
                      if slot.state == CLOSING and slot.reason == "evict")
        if free >= self.evict_reserve or pending:
            return
        # The victim rotates, so a slot that was just reopened goes last.
        for step in range(1, self.open_slots + 1):
            position = (self.last_victim + step) % self.open_slots
            if self.slots[position].state == OPEN:
                self._mark(self.slots[position], "evict")
                self.last_victim = position
                return

    def _apply_credits(self):
        for engine in range(ENGINES):
            returned = min(self.credit_returns[engine], self.outstanding[engine])
            self.outstanding[engine] -= returned
            self.credit_returns[engine] = 0

    # Queries

    def idle(self):
        return (self.arrival is None and self.pending_beat0 is None
                and not self.descriptors)

    def run_until_idle(self, limit=200000, return_credits=True):
        for _ in range(limit):
            if self.idle():
                return
            if return_credits:
                for engine in range(ENGINES):
                    if self.outstanding[engine]:
                        self.return_credit(engine, 2)
            self.step()
        raise RuntimeError("model did not drain")

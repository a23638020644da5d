"""Transaction-level reference model of the tws scheduler."""

TIME_END = 0xFFFF_FFFF
WHEEL_SPAN = 256
MAX_DELAY = (1 << 22) - 1
POOL_ENTRIES = 2048
POOL_FULL_FLOOR = 1792
HEAP_ENTRIES = 255

# The block stores a wheel insert while two banks hold a free entry, and lets a heap event in while four do. We
# count free entries instead of banks, which is exact while the free entries are spread over the banks, as they
# are when the pool fills from reset with the drain idle, which then takes exactly 2,047. Once entries have been
# freed the block may already drop when 1,792 events are held, so a checker asks pool_drop_possible.
INSERT_FREE_MIN = 2
MIGRATE_FREE_MIN = 4

CTRL = 0x00
STATUS = 0x04
DROP_COUNT = 0x08
NOW = 0x0C
POOL_COUNT = 0x10
HEAP_COUNT = 0x14

HEAP_ISO = 1 << 0
HEAP_RESET = 1 << 1

STATUS_BITS = {
    "DROP_POOL": 0,
    "DROP_HEAP_FULL": 1,
    "DROP_HEAP_OFF": 2,
    "DROP_TIME_END": 3,
    "ADV_EARLY": 4,
    "ADV_BEYOND": 5,
    "ADV_BACK": 6,
}

WHEEL = "wheel"
HEAP = "heap"
MOVED = "moved"


class Scheduler:
    def __init__(self):
        self.reset()

    def reset(self):
        self.now = 0
        self.wheel = {}
        self.pool_count = 0
        self.heap = []
        self.ctrl = HEAP_ISO | HEAP_RESET
        self.status = 0
        self.drop_count = 0

    # State seen at the pins

    @property
    def heap_off(self):
        return (self.ctrl & (HEAP_ISO | HEAP_RESET)) != 0

    @property
    def done(self):
        if self.wheel.get(self.now):
            return False
        return all(due != self.now for due, _ in self.heap)

    @property
    def next_time(self):
        times = [due for due, events in self.wheel.items() if events]
        times += [due for due, _ in self.heap]
        return min(times, default=TIME_END)

    def held(self):
        events = [(event, due) for due, queue in self.wheel.items() for event in queue]
        events += [(event, due) for due, event in self.heap]
        return events

    @property
    def pool_drop_possible(self):
        """Whether the block may drop the next wheel insert for want of a second bank with a free entry. Below
        the floor more than 256 entries are free, and they cannot all sit in one bank."""
        return self.pool_count + len(self.heap) >= POOL_FULL_FLOOR

    # Insert stream

    def insert(self, event, delay):
        if not 0 <= delay <= MAX_DELAY:
            raise ValueError(f"delay {delay} does not fit in 22 bits")

        due = self.now + delay
        if due >= TIME_END:
            return self._drop("DROP_TIME_END")

        if delay >= WHEEL_SPAN:
            if self.heap_off:
                return self._drop("DROP_HEAP_OFF")
            if len(self.heap) >= HEAP_ENTRIES:
                return self._drop("DROP_HEAP_FULL")
            self.heap.append((due, event))
            return HEAP

        if POOL_ENTRIES - self.pool_count < INSERT_FREE_MIN:
            return self._drop("DROP_POOL")
        self._store_in_wheel(event, due)
        return WHEEL

    def _store_in_wheel(self, event, due):
        self.wheel.setdefault(due, []).append(event)
        self.pool_count += 1

    def _drop(self, reason):
        self.status |= 1 << STATUS_BITS[reason]
        if self.drop_count < 0xFFFF_FFFF:
            self.drop_count += 1
        return reason

    # Issue stream

    def issue(self):
        """Take every event due now. The order within a tick is free."""
        events = self.wheel.pop(self.now, [])
        self.pool_count -= len(events)

        staying = []
        for due, event in self.heap:
            if due == self.now:
                events.append(event)
            else:
                staying.append((due, event))
        self.heap = staying

        self._migrate()
        return events

    # Heap events due within the window move into the wheel, earliest first, while the pool has room. One due
    # now stays in the heap and is issued from there, so it never needs a pool entry.
    def _migrate(self):
        self.heap.sort(key=lambda item: item[0])
        staying = []
        for due, event in self.heap:
            near = 0 < due - self.now < WHEEL_SPAN
            room = POOL_ENTRIES - self.pool_count >= MIGRATE_FREE_MIN
            if near and room:
                self._store_in_wheel(event, due)
            else:
                staying.append((due, event))
        self.heap = staying

    # Tick barrier

    def advance(self, to, insert_pending=False):
        """Apply one advance pulse. insert_pending marks an insert accepted at the same edge, which tick_done
        cannot show yet."""
        if not 0 <= to <= TIME_END:
            raise ValueError(f"advance_to {to:#x} does not fit in 32 bits")

        if insert_pending or not self.done:
            self.status |= 1 << STATUS_BITS["ADV_EARLY"]
            return "ADV_EARLY"

        if to <= self.now:
            self.status |= 1 << STATUS_BITS["ADV_BACK"]
            return "ADV_BACK"

        outcome = MOVED
        limit = self.next_time
        if to > limit:
            to = limit
            self.status |= 1 << STATUS_BITS["ADV_BEYOND"]
            outcome = "ADV_BEYOND"

        self.now = to
        self._migrate()
        return outcome

    # Registers

    def read(self, address):
        word = address & 0xFC
        if word == CTRL:
            return self.ctrl
        if word == STATUS:
            return self.status
        if word == DROP_COUNT:
            return self.drop_count
        if word == NOW:
            return self.now
        if word == POOL_COUNT:
            return self.pool_count
        if word == HEAP_COUNT:
            return 0 if self.heap_off else len(self.heap)
        return 0

    def write(self, address, data):
        """Write a register. Returns what reg_rdata carries for the write, the value before it."""
        word = address & 0xFC
        before = self.read(address)
        if word == CTRL:
            self.ctrl = data & (HEAP_ISO | HEAP_RESET)
            if self.heap_off:
                self.heap = []
        elif word == STATUS:
            self.status &= ~data & 0x7F
        elif word == DROP_COUNT:
            self.drop_count = 0
        return before


def replay(trace, heap_on=True):
    """Run a trace through a fresh model, taking every due event before each advance as the barrier does.

    Trace items are ("insert", event, delay), ("advance", to), ("advance", to, insert_pending) and
    ("write", address, data). Returns the model and the list of (event, tick) issues."""
    model = Scheduler()
    if heap_on:
        model.write(CTRL, 0)

    issues = []
    for item in trace:
        kind = item[0]
        if kind == "insert":
            model.insert(item[1], item[2])
        elif kind == "advance":
            issues += [(event, model.now) for event in model.issue()]
            pending = item[2] if len(item) > 2 else False
            model.advance(item[1], pending)
        elif kind == "write":
            model.write(item[1], item[2])
        else:
            raise ValueError(f"unknown trace item {item!r}")

    issues += [(event, model.now) for event in model.issue()]
    return model, issues


def expected_issues(trace, heap_on=True):
    """The set of (event, tick) that a trace of accepted inserts and advances must issue. Events must differ,
    since a set cannot show an event issued twice."""
    inserted = [item[1] for item in trace if item[0] == "insert"]
    if len(set(inserted)) != len(inserted):
        raise ValueError("events in the trace must be distinct")

    _, issues = replay(trace, heap_on)
    return set(issues)

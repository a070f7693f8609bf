from dataclasses import dataclass

BUCKETS = 512
ROWS = 256
CONF_MAX = 240
DIFF_MAX = 4092
DEFAULT_VOXEL_SHIFT = 7
DEFAULT_DOT_MIN = 0x5A8
RING_NODE_ID = 0x53

READ_TO_WRITE = 11
BUCKET_WINDOW = 9
HOLD_ENTRIES = 4
INPUT_ENTRIES = 2
FIFO_ENTRIES = 16
ISSUE_TO_WRITEBACK = 11


# FIELD HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def reciprocal(n):
    if n == 0:
        return 0
    return min(4095, (8192 + n) // (2 * n))


RECIPROCAL = [reciprocal(n) for n in range(256)]


@dataclass(frozen=True)
class Point:
    x: int
    y: int
    z: int
    nx: int
    ny: int
    nz: int
    radius: int
    weight: int
    stamp: int

    def word(self):
        value = 0
        for offset, bits, item in ((0, 20, self.x), (20, 20, self.y), (40, 20, self.z),
                                   (60, 10, self.nx), (70, 10, self.ny), (80, 10, self.nz),
                                   (90, 10, self.radius), (100, 4, self.weight), (104, 8, self.stamp)):
            value |= (item & ((1 << bits) - 1)) << offset
        return value

    @staticmethod
    def from_word(value):
        def take(offset, bits):
            return (value >> offset) & ((1 << bits) - 1)
        return Point(signed(take(0, 20), 20), signed(take(20, 20), 20), signed(take(40, 20), 20),
                     signed(take(60, 10), 10), signed(take(70, 10), 10), signed(take(80, 10), 10),
                     take(90, 10), take(100, 4), take(104, 8))

    def position(self):
        return (self.x << 2, self.y << 2, self.z << 2)

    def normal(self):
        return (self.nx << 2, self.ny << 2, self.nz << 2)


@dataclass(frozen=True)
class Surfel:
    x: int = 0
    y: int = 0
    z: int = 0
    nx: int = 0
    ny: int = 0
    nz: int = 0
    radius: int = 0
    confidence: int = 0
    stamp: int = 0

    def word(self):
        value = 0
        for offset, bits, item in ((0, 22, self.x), (22, 22, self.y), (44, 22, self.z),
                                   (66, 12, self.nx), (78, 12, self.ny), (90, 12, self.nz),
                                   (102, 10, self.radius), (112, 8, self.confidence), (120, 8, self.stamp)):
            value |= (item & ((1 << bits) - 1)) << offset
        return value

    @staticmethod
    def from_word(value):
        def take(offset, bits):
            return (value >> offset) & ((1 << bits) - 1)
        return Surfel(signed(take(0, 22), 22), signed(take(22, 22), 22), signed(take(44, 22), 22),
                      signed(take(66, 12), 12), signed(take(78, 12), 12), signed(take(90, 12), 12),
                      take(102, 10), take(112, 8), take(120, 8))

    def free(self):
        return self.confidence == 0


FREE = Surfel()


# HASH
def fold(voxel):
    voxel &= (1 << 20) - 1
    return (voxel & 0x1FF) ^ ((voxel >> 9) & 0x1FF) ^ ((voxel >> 18) & 0x3)


def rotl9(value, amount):
    value &= 0x1FF
    return ((value << amount) | (value >> (9 - amount))) & 0x1FF


def voxel(coordinate, voxel_shift):
    return coordinate >> voxel_shift


def bucket_of(point, voxel_shift):
    vx, vy, vz = (voxel(c, voxel_shift) for c in (point.x, point.y, point.z))
    return fold(vx) ^ rotl9(fold(vy), 3) ^ rotl9(fold(vz), 6)


def bank_of(bucket):
    return bucket & 1


# CANDIDATE TEST
def distance_squared(point, surfel):
    """Squared distance in surfel units, or None when a difference exceeds the limit."""
    total = 0
    for p, s in zip(point.position(), (surfel.x, surfel.y, surfel.z)):
        d = p - s
        if abs(d) > DIFF_MAX:
            return None
        total += d * d
    return total


def matches(point, surfel, voxel_shift, dot_min):
    if surfel.free():
        return None
    for p, s in zip((point.x, point.y, point.z), (surfel.x, surfel.y, surfel.z)):
        if (s >> (voxel_shift + 2)) != (p >> voxel_shift):
            return None
    d2 = distance_squared(point, surfel)
    if d2 is None or d2 > (4 * surfel.radius) ** 2:
        return None
    dot = sum(a * b for a, b in zip(point.normal(), (surfel.nx, surfel.ny, surfel.nz)))
    if dot <= signed(dot_min, 12) << 11:
        return None
    return d2


# SELECT
def select(point, ways, voxel_shift, dot_min):
    """Returns (kind, way) with kind 'fuse', 'fill' or 'replace'."""
    best = None
    for index, surfel in enumerate(ways):
        d2 = matches(point, surfel, voxel_shift, dot_min)
        if d2 is not None and (best is None or d2 < best[0]):
            best = (d2, index)
    if best is not None:
        return 'fuse', best[1]
    for index, surfel in enumerate(ways):
        if surfel.free():
            return 'fill', index
    victim = None
    for index, surfel in enumerate(ways):
        age = (point.stamp - surfel.stamp) & 0xFF
        key = (surfel.confidence, -age, index)
        if victim is None or key < victim[0]:
            victim = (key, index)
    return 'replace', victim[1]


# FUSION
def fuse(point, surfel):
    factor = point.weight * RECIPROCAL[surfel.confidence + point.weight]

    def blend(old, new, bits):
        return saturate(old + (((new - old) * factor + 2048) >> 12), bits)

    px, py, pz = point.position()
    qx, qy, qz = point.normal()
    return Surfel(blend(surfel.x, px, 22), blend(surfel.y, py, 22), blend(surfel.z, pz, 22),
                  blend(surfel.nx, qx, 12), blend(surfel.ny, qy, 12), blend(surfel.nz, qz, 12),
                  min(surfel.radius, point.radius), min(surfel.confidence + point.weight, CONF_MAX),
                  point.stamp)


def new_surfel(point):
    px, py, pz = point.position()
    qx, qy, qz = point.normal()
    return Surfel(px, py, pz, qx, qy, qz, point.radius, max(point.weight, 1), point.stamp)


# MAP AND COUNTERS
@dataclass
class Counters:
    accepted: int = 0
    fused: int = 0
    inserted: int = 0
    evicted: int = 0
    flushes: int = 0


@dataclass
class Outcome:
    bucket: int
    kind: str
    way: int
    evicted: Surfel = None
    written: Surfel = None


class SurfelMap:
    def __init__(self, ways=4):
        self.ways = ways
        self.reset()

    def reset(self):
        self.table = [[FREE] * self.ways for _ in range(BUCKETS)]
        self.voxel_shift = DEFAULT_VOXEL_SHIFT
        self.dot_min = DEFAULT_DOT_MIN
        self.counters = Counters()

    def configure(self, voxel_shift, dot_min):
        self.voxel_shift = voxel_shift & 0xF
        self.dot_min = dot_min & 0xFFF

    def apply(self, point):
        bucket = bucket_of(point, self.voxel_shift)
        ways = self.table[bucket]
        kind, way = select(point, ways, self.voxel_shift, self.dot_min)
        self.counters.accepted += 1
        evicted = None
        if kind == 'fuse':
            written = fuse(point, ways[way])
            self.counters.fused += 1
        else:
            if kind == 'replace':
                evicted = ways[way]
                self.counters.evicted += 1
            written = new_surfel(point)
            self.counters.inserted += 1
        ways[way] = written
        return Outcome(bucket, kind, way, evicted, written)

    def flush(self):
        """Walk order: way 0 to WAYS - 1, bucket 0 to 511. Returns (bucket, way, surfel) pushed."""
        pushed = []
        for way in range(self.ways):
            for bucket in range(BUCKETS):
                surfel = self.table[bucket][way]
                if not surfel.free():
                    pushed.append((bucket, way, surfel))
                    self.counters.evicted += 1
                self.table[bucket][way] = FREE
        self.counters.flushes = (self.counters.flushes + 1) & 0xFF
        return pushed


# REGISTERS
def id_value(ways):
    return 0x53460100 | ways


def status_value(flushes, ready=True, sending=False):
    return (flushes & 0xFF) | (int(ready) << 8) | (int(sending) << 9)


REGISTER_MASK = {0x01: 0x1, 0x02: 0xF, 0x03: 0xFFF}


# ISSUE TIMING
class IssueModel:
    """Cycle model of acceptance and issue with the bank slot, bucket loop, hold queue and credit."""

    @staticmethod
    def run(buckets, evicting=(), offer=None, ev_ready=None, max_cycles=10 ** 6):
        """buckets: bucket of each point in stream order, evicting: indices that push an eviction.
        offer(cycle) -> front end offers, ev_ready(cycle) -> spill path takes.
        Returns (accept cycles, issue cycles)."""
        count = len(buckets)
        accept = [None] * count
        issue = [None] * count
        input_buffer = []
        hash_stage = None
        queue = []
        last_bank_issue = {0: [], 1: []}
        last_bucket_issue = {}
        in_flight = []
        fifo = 0
        pending_push = []
        evicts = set(evicting)
        next_point = 0
        cycle = 0
        pt_ready = True
        while (next_point < count or input_buffer or hash_stage is not None or queue) and cycle < max_cycles:
            # write-back pushes and spill
            in_flight = [c for c in in_flight if c + ISSUE_TO_WRITEBACK > cycle]
            fifo += sum(1 for c in pending_push if c == cycle)
            pending_push = [c for c in pending_push if c > cycle]
            if fifo and (ev_ready is None or ev_ready(cycle)):
                fifo -= 1

            # issue
            def may_issue(index, older_waiting):
                bucket = buckets[index]
                bank = bucket & 1
                if (cycle - READ_TO_WRITE) in last_bank_issue[bank]:
                    return False
                previous = last_bucket_issue.get(bucket)
                if previous is not None and cycle - previous <= BUCKET_WINDOW:
                    return False
                if FIFO_ENTRIES - fifo - len(pending_push) <= len(in_flight):
                    return False
                return not older_waiting

            issued = None
            seen = set()
            for index in queue:
                if may_issue(index, buckets[index] in seen):
                    issued = index
                    break
                seen.add(buckets[index])
            if issued is not None:
                queue.remove(issued)
            elif hash_stage is not None and may_issue(hash_stage, buckets[hash_stage] in seen):
                issued = hash_stage
                hash_stage = None
            if hash_stage is not None and len(queue) < HOLD_ENTRIES:
                queue.append(hash_stage)
                hash_stage = None
            if issued is not None:
                issue[issued] = cycle
                bank = buckets[issued] & 1
                last_bank_issue[bank] = [c for c in last_bank_issue[bank] if c > cycle - 20] + [cycle]
                last_bucket_issue[buckets[issued]] = cycle
                in_flight.append(cycle)
                if issued in evicts:
                    pending_push.append(cycle + ISSUE_TO_WRITEBACK)

            # hash stage load
            if hash_stage is None and input_buffer:
                hash_stage = input_buffer.pop(0)

            # acceptance
            if pt_ready and next_point < count and (offer is None or offer(cycle)):
                accept[next_point] = cycle
                input_buffer.append(next_point)
                next_point += 1
            pt_ready = len(input_buffer) < INPUT_ENTRIES
            cycle += 1
        return accept, issue


def rate_figure(accept, period_ns, skip=0):
    times = sorted(c for c in accept if c is not None)[skip:]
    span = (times[-1] - times[0]) * period_ns if times else 0.0
    return (len(times) - 1) / span * 1000.0 if span else 0.0

import collections
import dataclasses
import re
from pathlib import Path

import numpy as np

# GEOMETRY
ROWS = 36
PHI_BINS = 96
WORD_BINS = 8
ROW_WORDS = PHI_BINS // WORD_BINS
EVENT_WORDS = ROWS * ROW_WORDS
BIN_MAX = 65535
MAX_WIDTH = 6
QUEUE_DEPTH = 12
SEED_SLOTS = 2
LATENCY_BOUND = 22
WRITE_DELAY = 4    # merged word k is written at t_k + 4
HOLD_EDGES = 41    # requests are held from R_0 to R_0 + 40
MARKER_LIMIT = 255    # markers of dropped events that the store keeps
COUNTER_MAX = 0xFFFF

# COUNTER TIMING
STRAY_DELAY = 2       # stray words sampled at t reach STRAY at t + 2
DROP_DELAY = 3        # a framing drop on words sampled at t reaches DROPPED at t + 3
LOST_DELAY = 13       # maxima lost in step s reach SEEDS_LOST at R_0 + s + 13
ACCESS_DELAY = 5      # core edges from the second cfg edge that samples reg_req to the access
RESET_ACTS = 2        # a core reset sampled from edge e1 holds the core from e1 + 2
RESET_ACCESS = 45     # a request pending across a core reset is carried out at a + 45

# LANE SCHEDULE
LANE_COUNTS = (6, 8)
DEFAULT_LANES = 8

# REGISTER MAP
ADDR_WIDTH = 0x0000
ADDR_NORM = 0x0040
ADDR_THRESHOLD = 0x0080
ADDR_EVENTS = 0x0100
ADDR_DROPPED = 0x0101
ADDR_STRAY = 0x0102
ADDR_SEEDS_LOST = 0x0103
ADDR_CONFIG = 0x0104
COUNTER_NAMES = {ADDR_EVENTS: "events", ADDR_DROPPED: "dropped", ADDR_STRAY: "stray",
                 ADDR_SEEDS_LOST: "seeds_lost"}

WIDTH_RESET = 2
THRESHOLD_RESET = 256
NORM_RESET = (2048, 1024, 819, 745, 712, 697, 690)


def package_lanes(root):
    """The committed lane count: the HSU_LANES default, or a plain LANES value."""
    text = Path(root, "rtl", "hsu_pkg.sv").read_text()
    match = re.search(r"`define\s+HSU_LANES\s+(\d+)", text)
    match = match or re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("LANES not found in rtl/hsu_pkg.sv")
    return int(match.group(1))


def check_lanes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"LANES = {lanes} has no read schedule, only {LANE_COUNTS}")
    return lanes


def row_beats(lanes=DEFAULT_LANES):
    return PHI_BINS // check_lanes(lanes)


def event_beats(lanes=DEFAULT_LANES):
    return ROWS * row_beats(lanes)


def read_beat(word, lanes=DEFAULT_LANES):
    """Beat of the read of store word k after R_0."""
    if check_lanes(lanes) == 8:
        return word
    # three reads, then a beat without one
    return 4 * (word // 3) + word % 3


def read_edge(r0, word, lanes=DEFAULT_LANES):
    return r0 + read_beat(word, lanes)


def free_edge(r0, lanes=DEFAULT_LANES):
    """First edge at which the buffer of an event read from r0 is free."""
    return read_edge(r0, EVENT_WORDS - 1, lanes) + 1


# TABLES AND REGISTERS

@dataclasses.dataclass
class Tables:
    width: list
    norm: list
    threshold: list

    @classmethod
    def defaults(cls):
        return cls([WIDTH_RESET] * ROWS, list(NORM_RESET), [THRESHOLD_RESET] * ROWS)

    def copy(self):
        return Tables(list(self.width), list(self.norm), list(self.threshold))

    def key(self):
        return (tuple(self.width), tuple(self.norm), tuple(self.threshold))


@dataclasses.dataclass
class Counters:
    events: int = 0
    dropped: int = 0
    stray: int = 0
    seeds_lost: int = 0

    def add(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))

    def clear(self, name):
        setattr(self, name, 0)


def table_entry(addr):
    if ADDR_WIDTH <= addr < ADDR_WIDTH + ROWS:
        return "width", addr - ADDR_WIDTH
    if ADDR_NORM <= addr <= ADDR_NORM + MAX_WIDTH:
        return "norm", addr - ADDR_NORM
    if ADDR_THRESHOLD <= addr < ADDR_THRESHOLD + ROWS:
        return "threshold", addr - ADDR_THRESHOLD
    return None, None


def register_read(tables, counters, addr, lanes=8):
    name, index = table_entry(addr)
    if name:
        return getattr(tables, name)[index]
    return {
        ADDR_EVENTS: counters.events,
        ADDR_DROPPED: counters.dropped,
        ADDR_STRAY: counters.stray,
        ADDR_SEEDS_LOST: counters.seeds_lost,
        ADDR_CONFIG: lanes,
    }.get(addr, 0)


def register_write(tables, counters, addr, data, lanes=8):
    """Apply a write to the staging tables and return what the port reads back."""
    name, index = table_entry(addr)
    if name == "width":
        value = data & 7
        tables.width[index] = 6 if value == 7 else value
    elif name == "norm":
        tables.norm[index] = data & 0xFFF
    elif name == "threshold":
        tables.threshold[index] = data & 0xFFFF
    elif addr in COUNTER_NAMES:
        counters.clear(COUNTER_NAMES[addr])
    return register_read(tables, counters, addr, lanes)


# COUNTER CLEARS

def access_edge(edge, read_starts=(), resets=()):
    """Edge at which the core carries out a request whose access would otherwise come at edge.

    A core reset that acts before the access holds the request until a + 45, and an access
    that would fall from R_0 to R_0 + 40 is held to R_0 + 41.
    """
    for e1, a in resets:
        if e1 + RESET_ACTS <= edge < a + RESET_ACCESS:
            edge = a + RESET_ACCESS
    for r0 in read_starts:
        if r0 <= edge < r0 + HOLD_EDGES:
            edge = r0 + HOLD_EDGES
    return edge


def counter_value(counts, name, edge, clears=(), resets=()):
    """A counter after an edge, from (edge, name, amount) counts and (name, edge) clears.

    Only counts after the last clear or core reset remain, so a clear at edge A takes the place
    of A's own count. Every count is positive, so the saturating sum is the capped total.
    """
    starts = [at for cleared, at in clears if cleared == name and at <= edge]
    starts += [a + 1 for e1, a in resets if e1 + RESET_ACTS <= edge]
    start = max(starts, default=0)
    return min(COUNTER_MAX, sum(amount for at, counted, amount in counts
                                if counted == name and start < at <= edge))


def lost_counts(r0, result):
    """(edge, amount) of the maxima that one event loses at a full queue."""
    return [(r0 + step + LOST_DELAY, amount) for step, amount in sorted(result.losses.items())]


# KERNEL

def shifted(x, k):
    """x(p + k) along phi, zero outside the row."""
    out = np.zeros_like(x)
    if k >= 0:
        out[:, :PHI_BINS - k] = x[:, k:]
    else:
        out[:, -k:] = x[:, :PHI_BINS + k]
    return out


def phi_smooth(hist, tables):
    x = np.asarray(hist, dtype=np.int64)
    width = np.array(tables.width, dtype=np.int64)[:, None]
    norm = np.array([tables.norm[w] for w in tables.width], dtype=np.int64)[:, None]
    total = np.zeros_like(x)
    for k in range(-MAX_WIDTH, MAX_WIDTH + 1):
        taps = shifted(x, k) << (6 - abs(k))
        total += np.where(abs(k) <= width, taps, 0)
    return np.minimum(BIN_MAX, (total * norm + (1 << 16)) >> 17)


def rz_smooth(f):
    padded = np.zeros((ROWS + 2, PHI_BINS), dtype=np.int64)
    padded[1:-1] = f
    return (padded[:-2] + 2 * padded[1:-1] + padded[2:] + 2) >> 2


def decide_step(row, phi, lanes=DEFAULT_LANES):
    return row_beats(lanes) * min(row + 2, ROWS - 1) + phi // lanes


def dependency_word(row, phi):
    return ROW_WORDS * min(row + 2, ROWS - 1) + min(phi + 7, PHI_BINS - 1) // WORD_BINS


EARLIER = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
LATER = ((0, 1), (1, -1), (1, 0), (1, 1))


def find_maxima(g, threshold, lanes=DEFAULT_LANES):
    """Maxima as (step, row, phi, energy), in queue order."""
    padded = np.zeros((ROWS + 2, PHI_BINS + 2), dtype=np.int64)
    padded[1:-1, 1:-1] = g
    centre = padded[1:-1, 1:-1]
    keep = centre >= np.array(threshold, dtype=np.int64)[:, None]
    for dr, dp in EARLIER:
        keep &= centre > padded[1 + dr:ROWS + 1 + dr, 1 + dp:PHI_BINS + 1 + dp]
    for dr, dp in LATER:
        keep &= centre >= padded[1 + dr:ROWS + 1 + dr, 1 + dp:PHI_BINS + 1 + dp]
    found = [(decide_step(int(r), int(p), lanes), int(r), int(p), int(g[r, p])) for r, p in zip(*np.nonzero(keep))]
    return sorted(found)


def record_value(row, phi, energy):
    return (energy << 13) | (phi << 6) | row


@dataclasses.dataclass
class Beat:
    step: int
    records: list     # (row, phi, energy)
    last: bool


def queue_beats(maxima, lanes=DEFAULT_LANES):
    """Beats of one event: each step pops up to two records, then pushes its maxima."""
    beats, losses = queue_steps(maxima, lanes)
    return beats, sum(losses.values())


def queue_steps(maxima, lanes=DEFAULT_LANES):
    """Beats of one event and the maxima lost in each step."""
    steps = event_beats(lanes)
    by_step = collections.defaultdict(list)
    for step, row, phi, energy in maxima:
        by_step[step].append((row, phi, energy))
    queue = collections.deque()
    beats = []
    losses = collections.Counter()
    step = 0
    while True:
        out = [queue.popleft() for _ in range(min(SEED_SLOTS, len(queue)))]
        if step < steps:
            for record in by_step[step]:
                if len(queue) < QUEUE_DEPTH:
                    queue.append(record)
                else:
                    losses[step] += 1
        last = step >= steps - 1 and not queue
        if out or last:
            beats.append(Beat(step, out, last))
        if last:
            return beats, dict(losses)
        step += 1


@dataclasses.dataclass
class EventResult:
    f: np.ndarray
    g: np.ndarray
    maxima: list
    beats: list
    lost: int
    losses: dict = dataclasses.field(default_factory=dict)    # step -> maxima lost

    @property
    def finish_step(self):
        return self.beats[-1].step

    def signature(self):
        return tuple((b.last, tuple(b.records)) for b in self.beats)


def smooth_and_search(hist, tables, lanes=DEFAULT_LANES):
    f = phi_smooth(hist, tables)
    g = rz_smooth(f)
    maxima = find_maxima(g, tables.threshold, lanes)
    beats, losses = queue_steps(maxima, lanes)
    return EventResult(f, g, maxima, beats, sum(losses.values()), losses)


# LINK WORDS

def words_to_hist(words):
    """words: 432 x 8 array of bins, in word order."""
    return np.asarray(words, dtype=np.int64).reshape(ROWS, PHI_BINS)


def hist_to_words(hist):
    return np.asarray(hist, dtype=np.int64).reshape(EVENT_WORDS, WORD_BINS)


@dataclasses.dataclass(frozen=True)
class LinkWord:
    first: bool
    content: int     # index into the stimulus contents
    index: int       # word index inside that content


@dataclasses.dataclass
class Stimulus:
    """Per core edge (edge n at index n - 1): core_rst_n level and up to four link words."""
    contents: list = dataclasses.field(default_factory=list)    # each 4 x 432 x 8
    reset_level: list = dataclasses.field(default_factory=list)
    links: list = dataclasses.field(default_factory=list)

    def add_content(self, parts):
        self.contents.append(np.asarray(parts, dtype=np.int64))
        return len(self.contents) - 1

    def edge(self, level=1, words=(None, None, None, None)):
        self.reset_level.append(level)
        self.links.append(list(words))
        return len(self.links)

    def idle(self, count, level=1):
        for _ in range(count):
            self.edge(level)
        return len(self.links)

    @property
    def edges(self):
        return len(self.links)

    def data(self, link, word):
        return self.contents[word.content][link][word.index]

    def place(self, edge, link, word):
        """Put a word on a link at an edge, growing the stimulus as needed."""
        while self.edges < edge:
            self.edge()
        if self.links[edge - 1][link] is not None:
            raise ValueError(f"link {link} already driven at edge {edge}")
        self.links[edge - 1][link] = word


# MERGE, STORE AND READER

@dataclasses.dataclass
class Variant:
    """Internal delays that the interface leaves open; a valid case gives the same result for all."""
    link_order: tuple = (0, 1, 2, 3)
    drop_delay: int = 0


# A dropped event frees its buffer through the same pipeline as its words, so the buffer is free
# again by the next event's word 0. That release is not varied.
VARIANTS = (
    Variant(),
    Variant((3, 2, 1, 0), 8),
    Variant((1, 3, 0, 2), 4),
    Variant((2, 0, 3, 1), 2),
)


class Event:
    def __init__(self, number, edge, segment):
        self.number = number
        self.open_edge = edge
        self.segment = segment
        self.count = [0] * 4
        self.times = [[] for _ in range(4)]     # edge of each delivered word, per link
        self.words = [[] for _ in range(4)]
        self.status = "open"        # open, complete, dropped, marked, unmarked, read or lost
        self.reason = None
        self.drop_edge = None
        self.known_edge = None
        self.holds_buffer = False
        self.t0 = None
        self.w0 = None
        self.w431 = None
        self.t431 = None
        self.margin = None          # edges a buffer had been free at W_0
        self.r0 = None
        self.d = None
        self.marker_edge = None
        self.fate = None            # required, optional or lost at a reset


class Timeline:
    """Edge-by-edge account of the links, the store and the reader."""

    def __init__(self, stimulus, variant=Variant(), lanes=DEFAULT_LANES):
        self.stimulus = stimulus
        self.variant = variant
        self.lanes = check_lanes(lanes)
        self.beats = event_beats(lanes)
        self.events = []
        self.segments = []          # per reset segment: dict(start, counters)
        self.resets = []            # (assert edge e1, release edge a)
        self.strays = []            # (edge, link)
        self.reader_beats = []      # (edge, kind, event)
        self.counts = []            # (edge, counter, amount), at the edge the count reaches it
        self.run()

    # helpers
    def new_event(self, edge):
        event = Event(len(self.events), edge, len(self.segments) - 1)
        self.events.append(event)
        self.sequence.append(event)
        self.order.append(event)
        return event

    def open_event(self, link):
        """The link's event with fewer than 432 words delivered, if any."""
        opened = self.opened[link]
        if opened and self.sequence[opened - 1].count[link] < EVENT_WORDS:
            return self.sequence[opened - 1]
        return None

    def deliver(self, event, link, edge, word):
        event.count[link] += 1
        event.times[link].append(edge)
        event.words[link].append(word)
        self.delivered[link] += 1

    def open_on(self, link, edge, word):
        if self.opened[link] == len(self.sequence):
            self.new_event(edge)
        event = self.sequence[self.opened[link]]
        self.opened[link] += 1
        self.deliver(event, link, edge, word)

    def merge(self, edge):
        while self.merged < len(self.sequence) and self.sequence[self.merged].t431 is not None:
            self.merged += 1
        for event in self.sequence[self.merged:]:
            if event.t0 is None and min(event.count) >= 1:
                event.t0 = edge
                self.scheduled[edge + WRITE_DELAY].append(("alloc", event))
            if event.t431 is None and min(event.count) == EVENT_WORDS:
                event.t431 = edge
                self.scheduled[edge + WRITE_DELAY].append(("complete", event))
                # an overrun counts when its word 431 would have been written
                if event.reason == "overrun":
                    self.counts.append((edge + WRITE_DELAY + 1, "dropped", 1))

    def drop(self, event, edge, reason):
        if event.status != "open":
            raise ValueError(f"event {event.number} dropped twice")
        event.status = "dropped"
        event.reason = reason
        event.drop_edge = edge
        event.known_edge = edge + (0 if reason == "overrun" else WRITE_DELAY) + self.variant.drop_delay
        if reason != "overrun":
            self.counts.append((edge + DROP_DELAY, "dropped", 1))
        if event.holds_buffer:
            self.release_at[edge + WRITE_DELAY] += 1
            event.holds_buffer = False
        self.counters.add("dropped")

    def clear(self):
        self.sequence = []          # events opened since the last drop or core reset
        self.merged = 0             # of those, the first not merged whole
        self.opened = [0] * 4       # of those, opened on each link
        self.delivered = [0] * 4    # u of rule 4
        self.order = collections.deque()
        self.free_since = [0, 0]
        self.release_at = collections.Counter()
        self.scheduled = collections.defaultdict(list)
        self.read_end = -1
        self.previous_end = -(1 << 30)
        self.marker_edges = []
        self.counters = Counters()
        self.segments.append({"start": None, "counters": self.counters})

    # per-edge steps
    def framing(self, edge, words):
        firsts = []
        early_first = False
        for link in self.variant.link_order:
            word = words[link]
            if word is None:
                continue
            event = self.open_event(link)
            if word.first:
                firsts.append(link)
                if event is not None:
                    early_first = True                      # rule 2
                else:
                    self.open_on(link, edge, word)          # rule 1
            elif event is not None:
                self.deliver(event, link, edge, word)
            else:
                self.strays.append((edge, link))            # rule 3
                self.counters.add("stray")
                self.counts.append((edge + STRAY_DELAY, "stray", 1))
        skew = max(self.delivered) - min(self.delivered) >= 4    # rule 4
        if not (early_first or skew):
            self.merge(edge)
            return

        # drop the oldest event not merged whole, cut every later one
        victim = next(e for e in self.sequence[self.merged:] if e.t431 is None)
        if victim.open_edge == edge:
            raise ValueError(f"edge {edge}: drop of an event opened at the same edge")
        if victim.status != "open":
            raise ValueError(f"framing drop of overrun event {victim.number}")
        self.drop(victim, edge, "early first" if early_first else "skew")
        cut = self.sequence[self.sequence.index(victim) + 1:]
        if cut and self.events[-len(cut):] != cut:
            raise ValueError(f"edge {edge}: cut events are not the newest")
        for event in cut:
            if event.t0 is not None:
                raise ValueError(f"edge {edge}: cut event {event.number} has word 0 merged")
            self.events.pop()
            self.order.remove(event)

        # first words sampled at the drop edge open the next events
        for link in firsts:
            if victim.times[link][-1:] == [edge]:
                victim.count[link] -= 1
                victim.times[link].pop()
                victim.words[link].pop()
        if victim.t0 == edge:
            victim.t0 = None
        self.sequence = []
        self.merged = 0
        self.opened = [0] * 4
        self.delivered = [0] * 4
        for link in sorted(firsts, key=self.variant.link_order.index):
            self.open_on(link, edge, words[link])
        self.merge(edge)

    def store(self, edge):
        self.free_since += [edge] * self.release_at.pop(edge, 0)
        for action, event in self.scheduled.pop(edge, []):
            if event.status != "open":
                continue
            if action == "alloc":
                if not self.free_since:
                    self.drop(event, edge, "overrun")
                else:
                    since = min(self.free_since)
                    self.free_since.remove(since)
                    event.holds_buffer = True
                    event.w0 = edge
                    event.margin = edge - since
            else:
                event.status = "complete"
                event.w431 = edge

    def count_markers(self, edge):
        """Drops known at this edge join the store's count, which clears when an event completes.

        A drop that finds MARKER_LIMIT markers already waiting gets none and leaves the queue.
        """
        waiting = 0
        unmarked = []
        for event in self.order:
            if event.status == "complete":
                waiting = 0
            elif event.status == "dropped" and event.known_edge < edge:
                waiting += 1
            elif event.status == "dropped" and event.known_edge == edge:
                if waiting < MARKER_LIMIT:
                    waiting += 1
                else:
                    unmarked.append(event)
        for event in unmarked:
            event.status = "unmarked"
            self.order.remove(event)

    def reader(self, edge):
        if edge <= self.read_end:
            return
        while self.order and self.order[0].status in ("read",):
            self.order.popleft()
        if not self.order:
            return
        head = self.order[0]
        if head.status == "dropped" and head.known_edge <= edge:
            head.marker_edge = edge
            head.status = "marked"
            self.order.popleft()
            self.marker_edges.append(edge)
            self.reader_beats.append((edge, "marker", head))
        elif head.status == "complete" and head.w431 < edge:
            start = max(head.w431 + 1, self.previous_end + 1)
            head.r0 = edge
            head.d = edge - start
            if head.d != sum(1 for m in self.marker_edges if m >= start):
                raise ValueError(f"event {head.number}: read start waits for an undecided event")
            self.marker_edges = []
            head.status = "read"
            self.order.popleft()
            self.read_end = edge + self.beats - 1
            self.previous_end = self.read_end
            self.release_at[free_edge(edge, self.lanes)] += 1
            head.holds_buffer = False
            self.counters.add("events")
            self.counts.append((edge, "events", 1))
            self.reader_beats.append((edge, "read", head))

    def reset(self, edge):
        for event in self.events:
            if event.fate is not None:
                continue
            if event.status == "read":
                event.fate = "required" if event.r0 + self.beats - 1 + 40 <= edge else "optional"
            elif event.status == "marked":
                event.fate = "required" if event.marker_edge + 40 <= edge else "optional"
            elif event.status == "unmarked":
                event.fate = "required"
            else:
                event.fate = "lost"
                event.status = "lost"

    def run(self):
        self.clear()
        in_reset = False
        accept_from = None
        for edge in range(1, self.stimulus.edges + 1):
            level = self.stimulus.reset_level[edge - 1]
            if level == 0:
                if not in_reset:
                    in_reset = True
                    self.reset(edge)
                    self.resets.append([edge, None])
                continue
            if in_reset:
                in_reset = False
                self.resets[-1][1] = edge
                self.clear()
                accept_from = edge + 2
                self.segments[-1]["start"] = accept_from
            if accept_from is None or edge < accept_from:
                continue
            self.framing(edge, self.stimulus.links[edge - 1])
            self.store(edge)
            self.count_markers(edge)
            self.reader(edge)
        for event in self.events:
            if event.fate is None:
                event.fate = "required" if event.status in ("read", "marked", "unmarked") else "pending"

    # results
    def merged_words(self, event):
        parts = [np.array([self.stimulus.data(link, w) for w in event.words[link]]) for link in range(4)]
        return np.minimum(BIN_MAX, sum(parts))

    def histogram(self, event):
        return words_to_hist(self.merged_words(event))

    def processed(self):
        return [e for e in self.events if e.status == "read"]

    def stream_items(self):
        """Reader order of processed events and markers, with reset points."""
        items = []
        resets = [e1 for e1, _ in self.resets]
        beats = list(self.reader_beats)
        reset_index = 0
        for edge, kind, event in beats:
            while reset_index < len(resets) and resets[reset_index] <= edge:
                items.append(("restart", None))
                reset_index += 1
            items.append((kind, event))
        while reset_index < len(resets):
            items.append(("restart", None))
            reset_index += 1
        return items

    def summary(self):
        return (
            [(e.number, e.status, e.reason, e.r0, e.d, e.fate) for e in self.events],
            len(self.strays),
            [(edge, kind, event.number) for edge, kind, event in self.reader_beats],
            [(c["start"], dataclasses.astuple(c["counters"])) for c in self.segments],
        )


def check_variants(stimulus, lanes=DEFAULT_LANES):
    """Run every variant and insist on one answer; returns the first timeline."""
    first = Timeline(stimulus, VARIANTS[0], lanes)
    reference = first.summary()
    for variant in VARIANTS[1:]:
        other = Timeline(stimulus, variant, lanes).summary()
        if other[:2] != reference[:2] or [(k, n) for _, k, n in other[2]] != [(k, n) for _, k, n in reference[2]]:
            raise ValueError(f"stimulus depends on unspecified internal timing ({variant})")
        read_edges = [(e, n) for e, k, n in reference[2] if k == "read"]
        other_reads = [(e, n) for e, k, n in other[2] if k == "read"]
        if read_edges != other_reads:
            raise ValueError(f"read start depends on unspecified internal timing ({variant})")
        if [c for _, c in other[3]] != [c for _, c in reference[3]]:
            raise ValueError(f"counters depend on unspecified internal timing ({variant})")
    return first

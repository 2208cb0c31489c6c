import math
from collections import deque
from dataclasses import dataclass

CORES = 8
FIFO_DEPTH = 6
BANK_WORDS = 256
# beats that a link input holds behind a head that cannot be written: the three-beat buffer, filled through the
# capture register by a ready that looks only at the buffer
LINK_INPUT_DEPTH = 3
GRANT_MODULUS = 16

HALO = 0
CONFIGURATION = 1
ROW_START = 2
RESERVED = 3

BROADCAST = 31

WEST = 0
EAST = 1
READ = 2


class ModelError(Exception):
    pass


# tags and codes

def make_tag(layer, kind, row):
    return (layer & 3) << 14 | (kind & 3) << 12 | (row & 0xFFF)


def tag_layer(tag):
    return (tag >> 14) & 3


def tag_kind(tag):
    return (tag >> 12) & 3


def tag_row(tag):
    return tag & 0xFFF


def returned_row_field(side, index):
    return side << 11 | (index & 3)


def gray(value):
    return value ^ (value >> 1)


def from_gray(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


@dataclass(frozen=True)
class Beat:
    data: int
    tag: int


# configuration

@dataclass(frozen=True)
class Configuration:
    layers: int = 2
    halo_depth: int = 2
    row_length: int = 32
    ring_depth: int = 2
    west_border: bool = False
    east_border: bool = False

    def is_valid(self):
        fits = self.layers * 2 * self.ring_depth * self.row_length <= BANK_WORDS
        return fits and self.ring_depth >= self.halo_depth

    def ring_base(self, layer, side):
        return (2 * layer + side) * self.ring_depth * self.row_length


RESET_CONFIGURATION = Configuration()


def encode_packet(configuration, hop_count):
    return (
        (hop_count & 0x1F)
        | (configuration.layers - 1) << 5
        | (configuration.halo_depth - 1) << 7
        | (configuration.row_length - 1) << 9
        | (configuration.ring_depth - 1) << 14
        | int(configuration.west_border) << 17
        | int(configuration.east_border) << 18
    )


def decode_packet(data):
    configuration = Configuration(
        layers=((data >> 5) & 3) + 1,
        halo_depth=((data >> 7) & 3) + 1,
        row_length=((data >> 9) & 0x1F) + 1,
        ring_depth=((data >> 14) & 7) + 1,
        west_border=bool((data >> 17) & 1),
        east_border=bool((data >> 18) & 1),
    )
    return data & 0x1F, configuration


def with_hop_count(data, hop_count):
    return (data & ~0x1F) | (hop_count & 0x1F)


def hop_decision(hop_count):
    """Return (applied here, hop count to forward or None)."""
    if hop_count == 0:
        return True, None
    if hop_count == BROADCAST:
        return True, BROADCAST
    return False, hop_count - 1


def packet_beat(configuration, hop_count, tag_layer_field=0, tag_row_field=0):
    tag = make_tag(tag_layer_field, CONFIGURATION, tag_row_field)
    return Beat(encode_packet(configuration, hop_count), tag)


# ring bank

class Ring:
    def __init__(self):
        self.write_slot = 0
        self.read_slot = 0
        self.held = 0
        self.complete = 0


@dataclass
class PartialRow:
    layer: int
    slot: int
    beats: int = 0


@dataclass(frozen=True)
class ReadItem:
    address: int | None
    tag: int
    frees: tuple | None


class RingBank:
    def __init__(self, index, configuration, west_border=False, east_border=False):
        self.index = index
        self.configuration = configuration
        self.borders = (west_border, east_border)
        self.memory = [0] * BANK_WORDS
        self.rings = {
            (layer, side): Ring()
            for layer in range(configuration.layers)
            for side in (WEST, EAST)
        }
        self.partial = [None, None]
        self.next_layer = 0
        self.reading = deque()
        self.rows_read = 0

    def ring(self, layer, side):
        return self.rings[(layer, side)]

    def complete_rows(self, layer, side):
        return self.ring(layer, side).complete

    def has_free_slot(self, layer, side):
        return self.ring(layer, side).held < self.configuration.ring_depth

    def can_write(self, side, layer, first):
        if first:
            return self.partial[side] is None and self.has_free_slot(layer, side)
        partial = self.partial[side]
        return partial is not None and partial.layer == layer

    def write_beat(self, side, layer, data, first):
        """Write one beat of a row. Return True when the beat completes the row."""
        if not self.can_write(side, layer, first):
            raise ModelError(f"bank {self.index} side {side} cannot take this beat")
        ring = self.ring(layer, side)
        if first:
            self.partial[side] = PartialRow(layer, ring.write_slot)
        partial = self.partial[side]
        length = self.configuration.row_length
        address = self.configuration.ring_base(layer, side) + partial.slot * length + partial.beats
        self.memory[address] = data
        partial.beats += 1
        if partial.beats < length:
            return False

        ring.held += 1
        ring.complete += 1
        ring.write_slot = (ring.write_slot + 1) % self.configuration.ring_depth
        self.partial[side] = None
        return True

    def discard_partial(self, side):
        self.partial[side] = None

    def side_ready(self, layer, side):
        if self.borders[side]:
            return True
        return self.ring(layer, side).complete >= self.configuration.halo_depth

    def grant_due(self):
        if self.reading:
            return False
        return all(self.side_ready(self.next_layer, side) for side in (WEST, EAST))

    def start_set(self):
        """Grant the next halo set and queue its beats. Return the layer."""
        if not self.grant_due():
            raise ModelError(f"bank {self.index} has no set due")
        layer = self.next_layer
        depth = self.configuration.halo_depth
        length = self.configuration.row_length
        for side in (WEST, EAST):
            ring = self.ring(layer, side)
            for index in range(depth):
                tag = make_tag(layer, HALO, returned_row_field(side, index))
                if self.borders[side]:
                    self.reading.extend(ReadItem(None, tag, None) for _ in range(length))
                    continue
                slot = (ring.read_slot + index) % self.configuration.ring_depth
                start = self.configuration.ring_base(layer, side) + slot * length
                for beat in range(length):
                    last = beat == length - 1
                    self.reading.append(ReadItem(start + beat, tag, (layer, side) if last else None))
            if not self.borders[side]:
                ring.complete -= depth
        self.next_layer = (layer + 1) % self.configuration.layers
        return layer

    def read_needs_access(self):
        return bool(self.reading) and self.reading[0].address is not None

    def read_beat(self):
        item = self.reading.popleft()
        data = 0 if item.address is None else self.memory[item.address]
        if item.frees is not None:
            ring = self.ring(*item.frees)
            ring.held -= 1
            ring.read_slot = (ring.read_slot + 1) % self.configuration.ring_depth
            self.rows_read += 1
        return Beat(data, item.tag)

    def is_empty(self):
        if self.reading or any(self.partial):
            return False
        return all(ring.held == 0 for ring in self.rings.values())


# port partition

@dataclass(frozen=True)
class IngressEntry:
    data: int
    tag: int
    first: bool
    serial: int


class Partition:
    def __init__(self, index):
        self.index = index
        self.received = []
        self.errors = 0
        self.out_ready = True
        self.grant_count = 0
        self.reset_state()

    def reset_state(self):
        self.ingress = deque()
        self.read_count = [0, 0]
        self.egress = deque()
        self.row_tag = None
        self.row_beats = 0
        self.accepted = 0
        self.in_reset = False
        self.flushing = False

    def resetting(self):
        return self.in_reset or self.flushing

    def open_row_start(self):
        """Serial number of the first beat of the open row."""
        return self.accepted - self.row_beats

    def flush(self):
        start = self.open_row_start()
        while self.ingress and self.ingress[-1].serial >= start:
            self.ingress.pop()
        self.read_count = [min(count, len(self.ingress)) for count in self.read_count]
        self.retire()
        self.egress.clear()
        self.row_tag = None
        self.row_beats = 0

    def retire(self):
        while self.ingress and min(self.read_count) > 0:
            self.ingress.popleft()
            self.read_count = [count - 1 for count in self.read_count]

    def ingress_head(self, side):
        position = self.read_count[side]
        return self.ingress[position] if position < len(self.ingress) else None


@dataclass
class LinkRow:
    layer: int = 0
    row: int = 0
    beats: int = 0
    active: bool = False


# cluster

class Cluster:
    def __init__(self, configuration=None):
        self.partitions = [Partition(index) for index in range(CORES)]
        self.link_errors = [0, 0]
        self.events = []
        self.configuration_loads = 0
        self.fab_in_reset = False
        self.reset_fab_domain(configuration or RESET_CONFIGURATION)
        self.transfer_list = list(self.transfers())

    def reset_fab_domain(self, configuration):
        self.configuration = configuration
        self.west_cfg_reject = False
        for partition in self.partitions:
            partition.reset_state()
            partition.grant_count = 0
        self.link_inputs = [deque(), deque()]
        self.packet_window = False
        self.link_rows = [LinkRow(), LinkRow()]
        self.link_outputs = [None, None]
        self.link_serials = [None, None]
        self.discarding = [False] * CORES
        self.build_banks()

    def build_banks(self):
        configuration = self.configuration
        self.banks = [
            RingBank(
                index,
                configuration,
                west_border=index == 0 and configuration.west_border,
                east_border=index == CORES - 1 and configuration.east_border,
            )
            for index in range(CORES)
        ]

    # core ports

    def in_ready(self, core):
        partition = self.partitions[core]
        if self.fab_in_reset or partition.resetting():
            return False
        return len(partition.ingress) < FIFO_DEPTH

    def credit(self, core):
        if self.fab_in_reset or self.partitions[core].in_reset:
            return 0
        return gray(self.partitions[core].grant_count)

    def send_beat(self, core, data, tag):
        """One transfer at core{i}_in. Return 'accepted', 'dropped' or 'not_ready'."""
        if not self.in_ready(core):
            return "not_ready"
        partition = self.partitions[core]
        first = partition.row_beats == 0
        if tag_kind(tag) != HALO or tag_layer(tag) >= self.configuration.layers:
            partition.errors += 1
            return "dropped"
        if not first and tag != partition.row_tag:
            partition.errors += 1
            return "dropped"

        if first:
            partition.row_tag = tag
        partition.ingress.append(IngressEntry(data, tag, first, partition.accepted))
        partition.accepted += 1
        partition.row_beats += 1
        if partition.row_beats == self.configuration.row_length:
            partition.row_beats = 0
            partition.row_tag = None
        return "accepted"

    def take_beat(self, core):
        partition = self.partitions[core]
        if self.fab_in_reset or partition.in_reset or not partition.egress:
            return None
        return partition.egress.popleft()

    # cluster links

    def link_in_ready(self, side):
        if self.fab_in_reset or len(self.link_inputs[side]) >= LINK_INPUT_DEPTH:
            return False
        if side == WEST:
            if self.forward_pending():
                return False
            # only the beat at the edge after a packet gets in behind it, before any fab step
            if any(tag_kind(beat.tag) == CONFIGURATION for beat in self.link_inputs[WEST]):
                return self.packet_window
        return True

    def send_link(self, side, beat):
        if not self.link_in_ready(side):
            return False
        buffer = self.link_inputs[side]
        if side == WEST:
            self.packet_window = tag_kind(beat.tag) == CONFIGURATION and len(buffer) <= 1
        buffer.append(beat)
        return True

    def link_output(self, side):
        return None if self.fab_in_reset else self.link_outputs[side]

    def take_link_output(self, side):
        beat = self.link_output(side)
        self.link_outputs[side] = None
        self.link_serials[side] = None
        return beat

    def packet_held(self):
        buffer = self.link_inputs[WEST]
        return bool(buffer) and tag_kind(buffer[0].tag) == CONFIGURATION

    def forward_pending(self):
        beat = self.link_outputs[EAST]
        return beat is not None and tag_kind(beat.tag) == CONFIGURATION

    # resets

    def assert_core_reset(self, core):
        partition = self.partitions[core]
        start = partition.open_row_start()
        partition.flush()
        partition.in_reset = True
        partition.flushing = True
        if self.banks[core].reading:
            self.discarding[core] = True

        # withdraw an open-row beat offered on the link
        for side, end in ((WEST, 0), (EAST, CORES - 1)):
            serial = self.link_serials[side]
            if core == end and serial is not None and serial >= start:
                self.link_outputs[side] = None
                self.link_serials[side] = None

    def finish_core_flush(self, core):
        # the neighbour banks rewind only once the ingress FIFO is empty, because
        # the tail of a completed row may still be in it
        partition = self.partitions[core]
        if not partition.flushing or partition.ingress:
            return False
        if core > 0:
            self.banks[core - 1].discard_partial(EAST)
        if core < CORES - 1:
            self.banks[core + 1].discard_partial(WEST)
        partition.flushing = False
        self.events.append(("rewind", core))
        return True

    def release_core_reset(self, core):
        self.partitions[core].in_reset = False

    def assert_fab_reset(self):
        self.fab_in_reset = True
        self.reset_fab_domain(RESET_CONFIGURATION)

    def release_fab_reset(self):
        self.fab_in_reset = False

    # idle and configuration

    def is_idle(self):
        if self.fab_in_reset or self.link_outputs[EAST] is not None:
            return False
        for partition in self.partitions:
            if partition.resetting() or partition.ingress or partition.egress:
                return False
        return all(bank.is_empty() for bank in self.banks)

    def apply_packet(self):
        if not self.packet_held() or self.forward_pending() or not self.is_idle():
            return False
        beat = self.link_inputs[WEST].popleft()
        hop_count, configuration = decode_packet(beat.data)
        applied, forward_hop = hop_decision(hop_count)
        if applied:
            if configuration.is_valid():
                self.configuration = configuration
                self.west_cfg_reject = False
                self.build_banks()
                self.configuration_loads += 1
            else:
                self.west_cfg_reject = True
            self.events.append(("packet", hop_count, configuration.is_valid()))
        if forward_hop is not None and not self.configuration.east_border:
            self.link_outputs[EAST] = Beat(with_hop_count(beat.data, forward_hop), beat.tag)
            self.link_serials[EAST] = None
        return True

    # fab-side transfers

    def destination(self, core, side):
        """Bank index and bank side that a partition read side feeds, or a link."""
        if side == WEST:
            if core == 0:
                return "border" if self.configuration.west_border else "link"
            return core - 1, EAST
        if core == CORES - 1:
            return "border" if self.configuration.east_border else "link"
        return core + 1, WEST

    def deliver(self, core, side):
        partition = self.partitions[core]
        entry = partition.ingress_head(side)
        if entry is None:
            return False
        target = self.destination(core, side)
        if target == "link":
            if self.link_outputs[side] is not None:
                return False
            kind = ROW_START if entry.first else HALO
            tag = make_tag(tag_layer(entry.tag), kind, tag_row(entry.tag))
            self.link_outputs[side] = Beat(entry.data, tag)
            self.link_serials[side] = entry.serial
        elif target != "border":
            bank_index, bank_side = target
            if not self.write_bank(bank_index, bank_side, tag_layer(entry.tag), entry.data, entry.first):
                return False
        partition.read_count[side] += 1
        partition.retire()
        return True

    def write_bank(self, bank_index, bank_side, layer, data, first):
        bank = self.banks[bank_index]
        if not bank.can_write(bank_side, layer, first):
            return False
        if bank.write_beat(bank_side, layer, data, first):
            self.events.append(("row", bank_index, layer, bank_side))
        return True

    def receive_link(self, side):
        buffer = self.link_inputs[side]
        if not buffer:
            return False
        beat = buffer[0]
        kind = tag_kind(beat.tag)
        if side == WEST and kind == CONFIGURATION:
            return self.apply_packet()

        layer = tag_layer(beat.tag)
        row = tag_row(beat.tag)
        state = self.link_rows[side]
        bank_index = 0 if side == WEST else CORES - 1
        bank = self.banks[bank_index]
        border = bank.borders[side]
        if kind in (RESERVED, CONFIGURATION) or layer >= self.configuration.layers or border:
            return self.drop_link_beat(side)

        if kind == ROW_START:
            aborted = state.active
            if aborted:
                bank.discard_partial(side)
                self.link_rows[side] = LinkRow()
                self.link_errors[side] += 1
            if not bank.can_write(side, layer, True):
                return aborted
            self.write_bank(bank_index, side, layer, beat.data, True)
            self.link_rows[side] = LinkRow(layer, row, 1, True)
        else:
            if not state.active or (layer, row) != (state.layer, state.row):
                return self.drop_link_beat(side)
            if not self.write_bank(bank_index, side, layer, beat.data, False):
                raise ModelError(f"link {side} lost its partial row")
            state.beats += 1
        if self.link_rows[side].beats == self.configuration.row_length:
            self.link_rows[side] = LinkRow()
        buffer.popleft()
        return True

    def drop_link_beat(self, side):
        self.link_inputs[side].popleft()
        self.link_errors[side] += 1
        return True

    def grant(self, bank_index):
        bank = self.banks[bank_index]
        if not bank.grant_due():
            return False
        partition = self.partitions[bank_index]
        partition.grant_count = (partition.grant_count + 1) % GRANT_MODULUS
        layer = bank.start_set()
        # a set that meets a core reset is dropped whole, so the core never sees part of one
        self.discarding[bank_index] = partition.resetting()
        self.events.append(("grant", bank_index, layer, partition.grant_count))
        return True

    def read_bank(self, bank_index):
        bank = self.banks[bank_index]
        partition = self.partitions[bank_index]
        if not bank.reading:
            return False
        if partition.resetting() or self.discarding[bank_index]:
            bank.read_beat()
            return True
        if len(partition.egress) >= FIFO_DEPTH:
            return False
        partition.egress.append(bank.read_beat())
        return True

    def core_takes(self, core):
        partition = self.partitions[core]
        if not partition.out_ready:
            return False
        beat = self.take_beat(core)
        if beat is None:
            return False
        partition.received.append(beat)
        return True

    def transfers(self):
        for core in range(CORES):
            yield lambda core=core: self.deliver(core, WEST)
            yield lambda core=core: self.deliver(core, EAST)
            yield lambda core=core: self.finish_core_flush(core)
        yield lambda: self.receive_link(WEST)
        yield lambda: self.receive_link(EAST)
        for index in range(CORES):
            yield lambda index=index: self.grant(index)
            yield lambda index=index: self.read_bank(index)
            yield lambda index=index: self.core_takes(index)

    def step(self, random=None):
        """Give every fab-side transfer one chance. Return True if anything moved."""
        if self.fab_in_reset:
            return False
        self.packet_window = False
        actions = self.transfer_list
        if random is not None:
            actions = random.sample(actions, len(actions))
        progress = False
        for action in actions:
            progress |= action()
        return progress

    def settle(self, random=None, limit=100000):
        for _ in range(limit):
            if not self.step(random):
                return
        raise ModelError("cluster did not settle")


# flush after a fab reset, clock level

def edge_after(time_ns, phase_ns, period_ns, count=1):
    """The count-th edge of a clock strictly after time_ns. An edge at that instant does not see the event."""
    index = math.floor((time_ns - phase_ns) / period_ns + 1e-9) + 1
    return phase_ns + (index + count - 1) * period_ns


def fab_flush_ready_edge(release_ns, fab_phase_ns=0.0, core_phase_ns=0.0, fab_period_ns=1.0,
                         core_period_ns=0.909):
    """The clk_core edge after the release of rst_fab_n, the first counting as 1, at which in_ready rises."""
    fab_runs = edge_after(release_ns, fab_phase_ns, fab_period_ns, 2)
    core_runs = edge_after(fab_runs, core_phase_ns, core_period_ns, 2)
    request_falls = edge_after(core_runs, core_phase_ns, core_period_ns, 3)
    fab_samples = edge_after(request_falls, fab_phase_ns, fab_period_ns)
    acknowledge_falls = edge_after(fab_samples, fab_phase_ns, fab_period_ns, 2)
    core_samples = edge_after(acknowledge_falls, core_phase_ns, core_period_ns)
    ready_rises = edge_after(core_samples, core_phase_ns, core_period_ns, 3)
    first = edge_after(release_ns, core_phase_ns, core_period_ns)
    return round((ready_rises - first) / core_period_ns) + 1


# chain of clusters, east_out to west_in

class Chain:
    def __init__(self, count, configuration=None):
        self.clusters = [Cluster(configuration) for _ in range(count)]
        self.host = deque()
        self.west_sink = []
        self.east_sink = []

    def step(self, random=None):
        progress = False
        first, last = self.clusters[0], self.clusters[-1]
        if self.host and first.send_link(WEST, self.host[0]):
            self.host.popleft()
            progress = True
        for cluster in self.clusters:
            progress |= cluster.step(random)
        for west, east in zip(self.clusters, self.clusters[1:]):
            progress |= self.move(west, EAST, east, WEST)
            progress |= self.move(east, WEST, west, EAST)
        for cluster, side, sink in ((first, WEST, self.west_sink), (last, EAST, self.east_sink)):
            beat = cluster.take_link_output(side)
            if beat is not None:
                sink.append(beat)
                progress = True
        return progress

    @staticmethod
    def move(source, source_side, target, target_side):
        beat = source.link_output(source_side)
        if beat is None or not target.send_link(target_side, beat):
            return False
        source.take_link_output(source_side)
        return True

    def settle(self, random=None, limit=200000):
        for _ in range(limit):
            if not self.step(random):
                return
        raise ModelError("chain did not settle")


# bank arbiter, cycle level

class BankArbiter:
    def __init__(self, link_side=None):
        self.link_side = link_side
        self.last_served = READ
        self.link_history = [False, False]

    def choose(self, requests):
        link = self.link_side
        # the two-in-three limit binds only while another requester waits
        throttled = all(self.link_history) and bool(set(requests) - {link})
        chosen = None
        if link is not None and link in requests and not throttled:
            chosen = link
        else:
            # link wins do not move the round robin, or the read would starve behind a busy link
            for offset in range(1, 4):
                requester = (self.last_served + offset) % 3
                if requester in requests and requester != link:
                    chosen = requester
                    self.last_served = requester
                    break
        self.link_history = [self.link_history[1], link is not None and chosen == link]
        return chosen


@dataclass
class WriteBeat:
    layer: int
    data: int
    first: bool
    accepted_edge: int = 0
    head_edge: int = 0


class BankCycleModel:
    """One bank with its arbiter and regional gate, advanced one clk_fab edge per step.

    Requests are registered and the arbiter is combinational to the SRAM, so a
    beat that reaches the head of its queue at edge t is written at edge t + 1
    at the earliest, or at t + 2 when the bank gate has to open first. A link
    beat taken at edge t waits in the capture register and enters the link
    buffer at t + 1, and the link is ready in the cycle after an edge that
    leaves at most one beat in that buffer.
    """

    def __init__(self, configuration=None, link_side=None, west_border=False,
                 east_border=False, gate_open=True, gate_close_delay=8):
        self.configuration = configuration or Configuration()
        self.bank = RingBank(0, self.configuration, west_border, east_border)
        self.arbiter = BankArbiter(link_side)
        self.link_side = link_side
        self.writers = [deque(), deque()]
        self.link_offer = None
        self.capture = None
        self.ready = True
        self.gate_open = gate_open
        self.gate_close_delay = gate_close_delay
        self.idle_cycles = 0
        self.edge = 0
        self.accesses = []
        self.landed = []
        self.returned = []
        self.written_row_edges = []
        self.read_row_edges = []

    def link_ready(self):
        return self.ready

    def offer_link_beat(self, beat):
        """Drive a link beat with valid for the coming edge. Return True if that edge takes it."""
        if self.link_side is None or not self.link_ready():
            return False
        self.link_offer = beat
        return True

    def requests(self):
        active = set()
        for side in (WEST, EAST):
            queue = self.writers[side]
            if queue and self.bank.can_write(side, queue[0].layer, queue[0].first):
                active.add(side)
        if self.bank.read_needs_access():
            active.add(READ)
        return active

    def step(self):
        requests = self.requests()
        chosen = self.arbiter.choose(requests if self.gate_open else set())
        zero_fill = bool(self.bank.reading) and not self.bank.read_needs_access()
        self.edge += 1
        self.accesses.append(chosen)

        if chosen in (WEST, EAST):
            self.write(chosen)
        if chosen == READ or zero_fill:
            self.read()
        self.accept_link_beat()

        if requests or self.bank.reading:
            self.gate_open = True
            self.idle_cycles = 0
        else:
            self.idle_cycles += 1
            if self.idle_cycles >= self.gate_close_delay:
                self.gate_open = False

        if self.bank.grant_due():
            self.bank.start_set()
        return chosen

    def write(self, side):
        queue = self.writers[side]
        beat = queue.popleft()
        if self.bank.write_beat(side, beat.layer, beat.data, beat.first):
            self.written_row_edges.append(self.edge)
        self.landed.append((side, beat, self.edge))
        if queue:
            queue[0].head_edge = self.edge

    def read(self):
        rows_read = self.bank.rows_read
        self.returned.append(self.bank.read_beat())
        if self.bank.rows_read != rows_read:
            self.read_row_edges.append(self.edge)

    def accept_link_beat(self):
        if self.link_side is None:
            return
        queue = self.writers[self.link_side]
        if self.capture is not None:
            if not queue:
                self.capture.head_edge = self.edge
            queue.append(self.capture)
            self.capture = None
        if len(queue) > LINK_INPUT_DEPTH:
            raise ModelError("link input buffer overfilled")
        beat = self.link_offer
        if beat is not None:
            beat.accepted_edge = self.edge
            self.capture = beat
            self.link_offer = None
        self.ready = len(queue) <= 1


def row_stream(configuration, side):
    """Rows of one source under full load: H rows of each layer in turn, for ever."""
    number = 0
    while True:
        for layer in range(configuration.layers):
            for _ in range(configuration.halo_depth):
                for beat in range(configuration.row_length):
                    data = side << 40 | number << 8 | beat
                    yield WriteBeat(layer, data, beat == 0)
                number += 1


def full_load_cycles_per_row(configuration=None, link_side=None, warmup_sets=4, window_sets=32):
    """Clock the bank with both writers and the read always willing.

    The result is the clk_fab cycles per halo row, in and out, over a window
    from the end of one set to the end of a later set.
    """
    configuration = configuration or Configuration()
    model = BankCycleModel(configuration, link_side=link_side)
    streams = [row_stream(configuration, WEST), row_stream(configuration, EAST)]
    rows_per_set = 2 * configuration.halo_depth
    set_ends = []
    while len(set_ends) <= warmup_sets + window_sets:
        for side in (WEST, EAST):
            if side == link_side:
                if model.link_ready() and model.link_offer is None:
                    model.offer_link_beat(next(streams[side]))
            elif len(model.writers[side]) < 2:
                model.writers[side].append(next(streams[side]))
        model.step()
        if len(model.read_row_edges) >= rows_per_set * (len(set_ends) + 1):
            set_ends.append(model.edge)

    start = set_ends[warmup_sets]
    end = set_ends[warmup_sets + window_sets]
    rows_in = sum(start < edge <= end for edge in model.written_row_edges)
    rows_out = sum(start < edge <= end for edge in model.read_row_edges)
    busy = sum(access is not None for access in model.accesses[start:end])
    return {
        "cycles": end - start,
        "rows_in": rows_in,
        "rows_out": rows_out,
        "busy_cycles": busy,
        "cycles_per_row": (end - start) / ((rows_in + rows_out) / 2),
        "model": model,
    }

from collections import deque
from dataclasses import dataclass, field

BANKS = 4
ROWS = 256
SEQ_STREAMS = 256
SEQ_MOD = 1 << 16
COUNT_MOD = 1 << 28
REG_MOD = 1 << 32
HISTORY = 15

IN_ORDER = 0
AHEAD = 1
LATE = 2
OUT_OF_WINDOW = 3
TAKE_ANY = 4
NOT_INITIALIZED = 5
DUPLICATE_NEWEST = 6
DUPLICATE_HISTORY = 7

OKAY = 0
SLVERR = 2

ID_VALUE = 0x46524552

ID = 0x0000
CONFIG = 0x0004
LATENT_THRESHOLD = 0x0008
IRQ_STATUS = 0x000C
IRQ_ENABLE = 0x0010
STATUS = 0x0014
LATENT_EVENTS = 0x0018
TICK_OVERRUNS = 0x001C
REASON_COUNT = 0x0020
STREAM_CMD = 0x0040
STREAM_WORD0 = 0x0044
STREAM_WORD1 = 0x0048
STREAM_WORD2 = 0x004C
SEQ_CMD = 0x0050
SEQ_DATA = 0x0054

IRQ_LATENT = 1
IRQ_OVERRUN = 2

CMD_READ = 0
CMD_CLEARING_READ = 1
CMD_STREAM_RESET = 2


def signed_difference(seq, expected):
    difference = (seq - (expected - 1)) % SEQ_MOD
    if difference >= SEQ_MOD // 2:
        difference -= SEQ_MOD
    return difference


def descriptor(handle, seq, port=0, tag_type=0):
    return (handle << 22) | (seq << 6) | (port << 1) | tag_type


@dataclass
class Stream:
    expected: int = 0
    take_any: int = 1
    history: int = 0
    age: int = 0
    passed: int = 0
    discarded: int = 0
    latent: int = 0

    def seen(self, position):
        return (self.history >> (position - 1)) & 1

    def words(self):
        word0 = (self.expected << 16) | (self.take_any << 15) | self.history
        word1 = (self.age << 28) | self.passed
        word2 = (self.latent << 28) | self.discarded
        return word0, word1, word2


@dataclass
class Verdict:
    discard: int
    reason: int
    port: int
    tag_type: int
    handle: int
    seq: int


@dataclass
class Pending:
    lane: int
    order: int
    handle: int
    seq: int
    port: int
    tag_type: int
    verdict: Verdict = None


def shift_history(history, count):
    return (history << count) & ((1 << HISTORY) - 1)


def recover(stream, seq, timeout):
    difference = signed_difference(seq, stream.expected)

    if stream.take_any:
        stream.expected = (seq + 1) % SEQ_MOD
        stream.history = 0
        stream.take_any = 0
        reason = TAKE_ANY
    elif difference == 1:
        stream.expected = (seq + 1) % SEQ_MOD
        stream.history = shift_history(stream.history, 1) | 1
        reason = IN_ORDER
    elif 2 <= difference <= HISTORY:
        stream.expected = (seq + 1) % SEQ_MOD
        stream.history = shift_history(stream.history, difference) | (1 << (difference - 1))
        reason = AHEAD
    elif difference == 0:
        reason = DUPLICATE_NEWEST
    elif -HISTORY <= difference <= -1 and stream.seen(-difference):
        reason = DUPLICATE_HISTORY
    elif -HISTORY <= difference <= -1:
        stream.history |= 1 << (-difference - 1)
        reason = LATE
    else:
        stream.expected = (seq + 1) % SEQ_MOD
        stream.history = 0
        reason = OUT_OF_WINDOW

    discard = int(reason in (DUPLICATE_NEWEST, DUPLICATE_HISTORY))
    if discard:
        stream.discarded = (stream.discarded + 1) % COUNT_MOD
    else:
        stream.passed = (stream.passed + 1) % COUNT_MOD
        stream.age = timeout
    return discard, reason


class Frer:
    def __init__(self, lanes=12):
        self.lanes = lanes
        self.core_reset()

    # core reset and initialization

    def core_reset(self):
        self.in_reset = False
        self.streams = [Stream() for _ in range(BANKS * ROWS)]
        self.bank_ready = [False] * BANKS
        self.seq_ready = False
        self.numbers = [0] * SEQ_STREAMS
        self.queues = [deque() for _ in range(self.lanes)]
        self.outputs = [deque() for _ in range(self.lanes)]
        self.arrivals = 0
        self.sweep_next = [None] * BANKS
        self.held_commands = []
        self.timeout = 0xF
        self.latent_threshold = 0x10
        self.irq_status = 0
        self.irq_enable = 0
        self.latent_events = 0
        self.tick_overruns = 0
        self.reason_count = [0] * 8
        self.stream_words = [0, 0, 0]
        self.seq_data = 0

    def hold_reset(self):
        self.core_reset()
        self.in_reset = True

    def release_reset(self):
        self.in_reset = False

    def finish_init(self, banks=range(BANKS), sequence=True):
        for bank in banks:
            self.bank_ready[bank] = True
        if sequence:
            self.seq_ready = True
        responses = []
        if self.init_done():
            for address, data in self.held_commands:
                responses.append(self.csr_write(address, data))
            self.held_commands = []
        return responses

    def init_done(self):
        return all(self.bank_ready) and self.seq_ready

    # lanes

    def accept(self, lane, data):
        if self.in_reset or len(self.outputs[lane]) >= 32:
            return False
        entry = Pending(
            lane=lane,
            order=self.arrivals,
            handle=(data >> 22) & 0x3FF,
            seq=(data >> 6) & 0xFFFF,
            port=(data >> 1) & 0x1F,
            tag_type=data & 1,
        )
        self.arrivals += 1
        self.queues[lane].append(entry)
        self.outputs[lane].append(entry)
        return True

    def grant(self, lane, bank=None):
        for entry in self.queues[lane]:
            if bank is None or entry.handle % BANKS == bank:
                self.queues[lane].remove(entry)
                entry.verdict = self.update(entry)
                return entry.verdict
        raise ValueError(f"lane {lane} has no descriptor for bank {bank}")

    def serve(self, grants=None):
        # grants are lanes or (lane, bank) pairs, by arrival when none are given
        if grants is None:
            waiting = sorted((entry.order, entry.lane) for queue in self.queues for entry in queue)
            grants = [lane for _, lane in waiting]
        for item in grants:
            if isinstance(item, tuple):
                self.grant(*item)
            else:
                self.grant(item)

    def verdicts(self, lane):
        released = []
        while self.outputs[lane] and self.outputs[lane][0].verdict is not None:
            released.append(self.outputs[lane].popleft().verdict)
        return released

    def update(self, entry):
        bank = entry.handle % BANKS
        if self.bank_ready[bank]:
            discard, reason = recover(self.streams[entry.handle], entry.seq, self.timeout)
        else:
            discard, reason = 0, NOT_INITIALIZED
        self.reason_count[reason] = (self.reason_count[reason] + 1) % REG_MOD
        return Verdict(discard, reason, entry.port, entry.tag_type, entry.handle, entry.seq)

    # sweep

    def tick(self):
        overrun = False
        for bank in range(BANKS):
            if not self.bank_ready[bank] or self.sweep_next[bank] is not None:
                overrun = True
            else:
                self.sweep_next[bank] = 0
        if overrun:
            self.tick_overruns = (self.tick_overruns + 1) % REG_MOD
            self.irq_status |= IRQ_OVERRUN

    def visit(self, bank):
        row = self.sweep_next[bank]
        stream = self.streams[row * BANKS + bank]
        if stream.age:
            stream.age -= 1
            if stream.age == 0:
                stream.take_any = 1
                stream.history = 0
        spread = abs(stream.passed - stream.discarded)
        if not stream.latent and spread > self.latent_threshold:
            stream.latent = 1
            self.latent_events = (self.latent_events + 1) % REG_MOD
            self.irq_status |= IRQ_LATENT
        self.sweep_next[bank] = row + 1 if row + 1 < ROWS else None

    def sweep(self, banks=range(BANKS)):
        for bank in banks:
            while self.sweep_next[bank] is not None:
                self.visit(bank)

    def sweeping(self):
        return any(row is not None for row in self.sweep_next)

    # sequence generator

    def seq_request(self, stream):
        if self.in_reset or not self.seq_ready:
            return None
        number = self.numbers[stream]
        self.numbers[stream] = (number + 1) % SEQ_MOD
        return number

    # registers

    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    def csr_read(self, address):
        address &= 0xFFFC
        if self.in_reset:
            return 0, SLVERR
        if REASON_COUNT <= address < REASON_COUNT + 32:
            return self.reason_count[(address - REASON_COUNT) // 4], OKAY
        status = int(self.init_done()) | (int(self.sweeping()) << 1)
        values = {
            ID: ID_VALUE,
            CONFIG: self.timeout,
            LATENT_THRESHOLD: self.latent_threshold,
            IRQ_STATUS: self.irq_status,
            IRQ_ENABLE: self.irq_enable,
            STATUS: status,
            LATENT_EVENTS: self.latent_events,
            TICK_OVERRUNS: self.tick_overruns,
            STREAM_CMD: 0,
            STREAM_WORD0: self.stream_words[0],
            STREAM_WORD1: self.stream_words[1],
            STREAM_WORD2: self.stream_words[2],
            SEQ_CMD: 0,
            SEQ_DATA: self.seq_data,
        }
        if address not in values:
            return 0, SLVERR
        return values[address], OKAY

    def csr_write(self, address, data, strobe=0xF):
        # a command that waits for initialization returns None and is answered by finish_init
        address &= 0xFFFC
        if self.in_reset:
            return SLVERR
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)

        if address in (STREAM_CMD, SEQ_CMD):
            if strobe != 0xF:
                return SLVERR
            if address == STREAM_CMD and (data >> 12) & 3 == 3:
                return SLVERR
            if not self.init_done():
                self.held_commands.append((address, data))
                return None
            if address == STREAM_CMD:
                self.stream_command((data >> 12) & 3, data & 0x3FF)
            else:
                self.seq_command((data >> 16) & 1, data & 0xFF)
            return OKAY

        def merge(old, width):
            return ((old & ~mask) | (data & mask)) & ((1 << width) - 1)

        if address == CONFIG:
            self.timeout = merge(self.timeout, 4)
        elif address == LATENT_THRESHOLD:
            self.latent_threshold = merge(self.latent_threshold, 28)
        elif address == IRQ_STATUS:
            self.irq_status &= ~(data & mask)
        elif address == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, 2)
        elif address == SEQ_DATA:
            self.seq_data = merge(self.seq_data, 16)
        elif address in (ID, STATUS, LATENT_EVENTS, TICK_OVERRUNS, STREAM_WORD0, STREAM_WORD1, STREAM_WORD2):
            pass
        elif REASON_COUNT <= address < REASON_COUNT + 32:
            pass
        else:
            return SLVERR
        return OKAY

    def stream_command(self, command, handle):
        stream = self.streams[handle]
        if command in (CMD_READ, CMD_CLEARING_READ):
            self.stream_words = list(stream.words())
        if command == CMD_CLEARING_READ:
            stream.passed = 0
            stream.discarded = 0
            stream.latent = 0
        if command == CMD_STREAM_RESET:
            stream.take_any = 1
            stream.history = 0

    def seq_command(self, write, stream):
        if write:
            self.numbers[stream] = self.seq_data
        else:
            self.seq_data = self.numbers[stream]


def ready_unit(lanes=12):
    unit = Frer(lanes)
    unit.finish_init()
    return unit

import random
from pathlib import Path

import pytest

from frer_model import (
    AHEAD,
    CMD_CLEARING_READ,
    CMD_READ,
    CMD_STREAM_RESET,
    CONFIG,
    DUPLICATE_HISTORY,
    DUPLICATE_NEWEST,
    ID,
    ID_VALUE,
    IN_ORDER,
    IRQ_ENABLE,
    IRQ_LATENT,
    IRQ_OVERRUN,
    IRQ_STATUS,
    LATE,
    LATENT_EVENTS,
    LATENT_THRESHOLD,
    NOT_INITIALIZED,
    OKAY,
    OUT_OF_WINDOW,
    REASON_COUNT,
    SEQ_CMD,
    SEQ_DATA,
    SLVERR,
    STATUS,
    STREAM_CMD,
    STREAM_WORD0,
    STREAM_WORD1,
    STREAM_WORD2,
    TAKE_ANY,
    TICK_OVERRUNS,
    Frer,
    descriptor,
    ready_unit,
)

HANDLE = 0x155


def offer(unit, seq, handle=HANDLE, lane=0):
    assert unit.accept(lane, descriptor(handle, seq))
    verdict = unit.grant(lane)
    assert unit.verdicts(lane) == [verdict]
    return verdict


def primed(newest, seen=()):
    unit = ready_unit()
    offer(unit, newest)
    stream = unit.streams[HANDLE]
    for seq in seen:
        stream.history |= 1 << ((newest - seq) % 65536 - 1)
    return unit, stream


def stream_command(unit, command, handle=HANDLE):
    return unit.csr_write(STREAM_CMD, (command << 12) | handle)


def read_words(unit, command=CMD_READ, handle=HANDLE):
    assert stream_command(unit, command, handle) == OKAY
    return [unit.csr_read(address)[0] for address in (STREAM_WORD0, STREAM_WORD1, STREAM_WORD2)]


def age_out(unit):
    for _ in range(unit.timeout):
        unit.tick()
        unit.sweep()


# recovery table

def test_take_any_restarts_window():
    unit = ready_unit()
    stream = unit.streams[HANDLE]
    stream.history = 0x7FFF
    verdict = offer(unit, 1000)
    assert (verdict.discard, verdict.reason) == (0, TAKE_ANY)
    assert (stream.expected, stream.take_any, stream.history) == (1001, 0, 0)
    assert (stream.passed, stream.age) == (1, 15)


def test_in_order_shifts_one():
    unit, stream = primed(1000, seen=[998])
    verdict = offer(unit, 1001)
    assert (verdict.discard, verdict.reason) == (0, IN_ORDER)
    assert stream.expected == 1002
    assert stream.history == 0b101


def test_ahead_marks_newest_and_clears_skipped():
    unit, stream = primed(1000, seen=[999])
    verdict = offer(unit, 1004)
    assert (verdict.discard, verdict.reason) == (0, AHEAD)
    assert stream.expected == 1005
    assert stream.history == 0b11000


def test_duplicate_of_newest():
    unit, stream = primed(1000)
    verdict = offer(unit, 1000)
    assert (verdict.discard, verdict.reason) == (1, DUPLICATE_NEWEST)
    assert (stream.expected, stream.history) == (1001, 0)
    assert (stream.passed, stream.discarded) == (1, 1)


def test_late_then_duplicate_in_history():
    unit, stream = primed(1000)
    verdict = offer(unit, 997)
    assert (verdict.discard, verdict.reason) == (0, LATE)
    assert (stream.expected, stream.history) == (1001, 0b100)
    verdict = offer(unit, 997)
    assert (verdict.discard, verdict.reason) == (1, DUPLICATE_HISTORY)
    assert (stream.passed, stream.discarded) == (2, 1)


def test_out_of_window_restarts_with_clear_history():
    unit, stream = primed(1000, seen=[999, 990])
    verdict = offer(unit, 5000)
    assert (verdict.discard, verdict.reason) == (0, OUT_OF_WINDOW)
    assert (stream.expected, stream.history) == (5001, 0)


def test_not_initialized_changes_nothing():
    unit = Frer()
    before = vars(unit.streams[HANDLE]).copy()
    verdict = offer(unit, 7)
    assert (verdict.discard, verdict.reason) == (0, NOT_INITIALIZED)
    assert vars(unit.streams[HANDLE]) == before
    assert unit.reason_count[NOT_INITIALIZED] == 1


def test_not_initialized_only_on_unfinished_bank():
    unit = Frer()
    unit.finish_init(banks=[HANDLE % 4], sequence=False)
    assert offer(unit, 7).reason == TAKE_ANY
    assert offer(unit, 7, handle=HANDLE + 1).reason == NOT_INITIALIZED
    assert unit.csr_read(STATUS)[0] & 1 == 0


# window edges

@pytest.mark.parametrize(
    "difference, reason, discard",
    [
        (15, AHEAD, 0),
        (16, OUT_OF_WINDOW, 0),
        (-15, LATE, 0),
        (-16, OUT_OF_WINDOW, 0),
    ],
)
def test_window_edges(difference, reason, discard):
    unit, stream = primed(1000)
    verdict = offer(unit, 1000 + difference)
    assert (verdict.discard, verdict.reason) == (discard, reason)


def test_ahead_fifteen_keeps_only_newest_mark():
    unit, stream = primed(1000, seen=[999])
    offer(unit, 1015)
    assert stream.history == 1 << 14


def test_behind_fifteen_seen_is_discarded():
    unit, stream = primed(1000, seen=[985])
    verdict = offer(unit, 985)
    assert (verdict.discard, verdict.reason) == (1, DUPLICATE_HISTORY)


# sequence wrap

def test_wrap_in_order():
    unit, stream = primed(65535)
    assert offer(unit, 0).reason == IN_ORDER
    assert stream.expected == 1
    assert offer(unit, 65535).reason == DUPLICATE_HISTORY


def test_wrap_ahead_and_late():
    unit, stream = primed(65530)
    assert offer(unit, 3).reason == AHEAD
    assert offer(unit, 65534).reason == LATE
    assert offer(unit, 65530).reason == DUPLICATE_HISTORY
    assert offer(unit, 65523).reason == OUT_OF_WINDOW


# two-path traffic

class Talker:
    def __init__(self, unit, handle=HANDLE):
        self.unit = unit
        self.handle = handle
        self.frames = []

    def send(self, seq):
        self.frames.append({"seq": seq, "passed": False})
        return len(self.frames) - 1

    def deliver(self, frame, lane):
        record = self.frames[frame]
        assert self.unit.accept(lane, descriptor(self.handle, record["seq"]))
        verdict = self.unit.grant(lane)
        self.unit.verdicts(lane)
        if verdict.discard:
            assert record["passed"], f"first copy of frame {frame} (seq {record['seq']}) discarded"
        else:
            record["passed"] = True
        return verdict


def two_path_run(talker, numbers, rng, loss=0.0, skew=3):
    arrivals = []
    for position, seq in enumerate(numbers):
        frame = talker.send(seq)
        for lane in (0, 1):
            if rng.random() >= loss:
                arrivals.append((position + rng.uniform(0, skew), lane, frame))
    for _, lane, frame in sorted(arrivals):
        talker.deliver(frame, lane)


@pytest.mark.parametrize("last", [30000, 20])
def test_talker_restart_discards_no_first_copy(last):
    unit = ready_unit()
    talker = Talker(unit)
    rng = random.Random(last)
    numbers = list(range(last - 40, last + 1)) + list(range(0, 30020))
    two_path_run(talker, numbers, rng, skew=2)
    assert all(frame["passed"] for frame in talker.frames)


def test_timeout_then_reversed_restart_passes_both():
    unit = ready_unit()
    talker = Talker(unit)
    for seq in range(495, 501):
        talker.deliver(talker.send(seq), 0)
    age_out(unit)
    stream = unit.streams[HANDLE]
    assert (stream.take_any, stream.history) == (1, 0)
    first = talker.send(0)
    second = talker.send(1)
    assert talker.deliver(second, 1).reason == TAKE_ANY
    assert talker.deliver(first, 0).reason == LATE
    assert talker.deliver(first, 1).discard
    assert talker.deliver(second, 0).discard


def test_timeout_without_traffic_sets_take_any():
    unit, stream = primed(1000, seen=[999])
    unit.timeout = 2
    offer(unit, 1001)
    unit.tick()
    unit.sweep()
    assert (stream.age, stream.take_any) == (1, 0)
    unit.tick()
    unit.sweep()
    assert (stream.age, stream.take_any, stream.history, stream.expected) == (0, 1, 0, 1002)
    unit.tick()
    unit.sweep()
    assert stream.age == 0


@pytest.mark.parametrize("seed", range(20))
def test_random_lossy_reordering_discards_no_first_copy(seed):
    rng = random.Random(seed)
    unit = ready_unit()
    talker = Talker(unit)
    seq = rng.randrange(65536)
    for _ in range(30):
        count = rng.randrange(1, 200)
        numbers = [(seq + step) % 65536 for step in range(count)]
        two_path_run(talker, numbers, rng, loss=rng.choice([0.0, 0.1, 0.5]), skew=rng.choice([1, 4, 12]))
        seq = (numbers[-1] + 1) % 65536
        event = rng.random()
        if event < 0.2:
            age_out(unit)
            seq = rng.randrange(65536)
        elif event < 0.4:
            jump = rng.choice([rng.randrange(40, 65536 - 40), rng.randrange(40, 300), -rng.randrange(40, 300)])
            seq = (seq + jump) % 65536
        elif event < 0.5:
            unit.tick()
            unit.sweep()
    passes = sum(frame["passed"] for frame in talker.frames)
    assert 0 < passes < len(talker.frames)
    assert unit.reason_count[DUPLICATE_NEWEST] + unit.reason_count[DUPLICATE_HISTORY] > 0


# lanes and grants

def test_verdicts_leave_in_lane_order():
    unit = ready_unit(lanes=2)
    first = descriptor(4, 10, port=3, tag_type=1)
    second = descriptor(5, 10, port=9)
    assert unit.accept(0, first)
    assert unit.accept(0, second)
    unit.grant(0, bank=1)
    assert unit.verdicts(0) == []
    unit.grant(0, bank=0)
    released = unit.verdicts(0)
    assert [(verdict.handle, verdict.port, verdict.tag_type) for verdict in released] == [(4, 3, 1), (5, 9, 0)]


def test_paired_copies_one_passes_whichever_goes_first():
    for grants in ([0, 1], [1, 0]):
        unit, stream = primed(1000)
        unit.accept(0, descriptor(HANDLE, 1001))
        unit.accept(1, descriptor(HANDLE, 1001))
        unit.serve(grants)
        verdicts = unit.verdicts(0) + unit.verdicts(1)
        assert sorted(verdict.discard for verdict in verdicts) == [0, 1]
        assert verdicts[grants[0]].reason == IN_ORDER


def test_lane_holds_32_outstanding():
    unit = ready_unit(lanes=1)
    for seq in range(32):
        assert unit.accept(0, descriptor(HANDLE, seq))
    assert not unit.accept(0, descriptor(HANDLE, 32))
    unit.serve()
    assert len(unit.verdicts(0)) == 32
    assert unit.accept(0, descriptor(HANDLE, 32))


def test_reason_counters():
    unit, stream = primed(1000)
    for seq in (1001, 1001, 1003, 1002, 1002, 9000):
        offer(unit, seq)
    counts = [unit.csr_read(REASON_COUNT + 4 * reason)[0] for reason in range(8)]
    assert counts == [1, 1, 1, 1, 1, 0, 1, 1]


# counters and clearing read

def test_clearing_read_against_increments():
    rng = random.Random(7)
    unit = ready_unit(lanes=2)
    returned = [0, 0]
    verdicts = [0, 0]
    for _ in range(400):
        if rng.random() < 0.1:
            words = read_words(unit, CMD_CLEARING_READ)
            returned[0] += words[1] & 0xFFFFFFF
            returned[1] += words[2] & 0xFFFFFFF
            continue
        lane = rng.randrange(2)
        unit.accept(lane, descriptor(HANDLE, rng.randrange(1000, 1020)))
        verdict = unit.grant(lane)
        unit.verdicts(lane)
        verdicts[verdict.discard] += 1
    stream = unit.streams[HANDLE]
    assert returned[0] + stream.passed == verdicts[0]
    assert returned[1] + stream.discarded == verdicts[1]
    assert returned[0] > 0 and returned[1] > 0


def test_clearing_read_returns_before_and_zeroes():
    unit, stream = primed(1000)
    offer(unit, 1000)
    stream.latent = 1
    words = read_words(unit, CMD_CLEARING_READ)
    assert words == [(1001 << 16), (15 << 28) | 1, (1 << 28) | 1]
    assert (stream.passed, stream.discarded, stream.latent, stream.age) == (0, 0, 0, 15)
    assert read_words(unit) == [(1001 << 16), 15 << 28, 0]


def test_counts_wrap_at_2_28():
    unit, stream = primed(1000)
    stream.passed = (1 << 28) - 1
    offer(unit, 1001)
    assert stream.passed == 0


def test_stream_reset_keeps_counts():
    unit, stream = primed(1000, seen=[999])
    assert stream_command(unit, CMD_STREAM_RESET) == OKAY
    assert (stream.take_any, stream.history, stream.expected, stream.passed) == (1, 0, 1001, 1)
    assert unit.csr_read(STREAM_WORD0)[0] == 0
    assert offer(unit, 1000).reason == TAKE_ANY


# latent error

def test_latent_error_above_threshold_only():
    unit = ready_unit()
    assert unit.csr_write(LATENT_THRESHOLD, 4) == OKAY
    assert unit.csr_write(IRQ_ENABLE, IRQ_LATENT) == OKAY
    for seq in range(4):
        offer(unit, seq)
    unit.tick()
    unit.sweep()
    assert unit.streams[HANDLE].latent == 0
    assert unit.irq() == 0
    offer(unit, 4)
    unit.tick()
    unit.sweep()
    assert unit.streams[HANDLE].latent == 1
    assert unit.csr_read(LATENT_EVENTS)[0] == 1
    assert unit.csr_read(IRQ_STATUS)[0] == IRQ_LATENT
    assert unit.irq() == 1
    unit.tick()
    unit.sweep()
    assert unit.csr_read(LATENT_EVENTS)[0] == 1
    assert unit.csr_write(IRQ_STATUS, IRQ_LATENT) == OKAY
    assert unit.irq() == 0


def test_latent_error_counts_discards_as_larger():
    unit, stream = primed(1000)
    stream.discarded = 100
    unit.tick()
    unit.sweep()
    assert stream.latent == 1
    read_words(unit, CMD_CLEARING_READ)
    unit.tick()
    unit.sweep()
    assert unit.csr_read(LATENT_EVENTS)[0] == 1


# sweep and ticks

def test_tick_overrun_while_sweeping_and_before_init():
    unit = Frer()
    unit.tick()
    assert unit.csr_read(TICK_OVERRUNS)[0] == 1
    unit.finish_init()
    unit.tick()
    assert unit.csr_read(STATUS)[0] == 0b11
    unit.visit(0)
    unit.tick()
    assert unit.csr_read(TICK_OVERRUNS)[0] == 2
    assert unit.csr_read(IRQ_STATUS)[0] == IRQ_OVERRUN
    unit.sweep()
    assert unit.csr_read(STATUS)[0] == 0b01


def test_sweep_visit_and_descriptor_ordered_by_grant():
    unit, stream = primed(1000)
    unit.timeout = 1
    offer(unit, 1001)
    unit.tick()
    bank = HANDLE % 4
    while unit.sweep_next[bank] <= HANDLE // 4:
        unit.visit(bank)
    assert stream.take_any == 1
    assert offer(unit, 1001).reason == TAKE_ANY


# sequence generator

def test_sequence_numbers_from_zero_and_wrap():
    unit = Frer()
    assert unit.seq_request(3) is None
    unit.finish_init()
    assert [unit.seq_request(3) for _ in range(3)] == [0, 1, 2]
    assert unit.seq_request(4) == 0
    assert unit.csr_write(SEQ_DATA, 0xFFFF) == OKAY
    assert unit.csr_write(SEQ_CMD, (1 << 16) | 3) == OKAY
    assert [unit.seq_request(3) for _ in range(2)] == [0xFFFF, 0]
    assert unit.csr_write(SEQ_CMD, 3) == OKAY
    assert unit.csr_read(SEQ_DATA) == (1, OKAY)


def test_core_reset_restarts_numbers():
    unit = ready_unit()
    unit.seq_request(9)
    unit.csr_write(CONFIG, 3)
    unit.hold_reset()
    assert unit.csr_read(ID) == (0, SLVERR)
    assert unit.csr_write(CONFIG, 5) == SLVERR
    assert not unit.accept(0, descriptor(HANDLE, 1))
    unit.release_reset()
    unit.finish_init()
    assert unit.seq_request(9) == 0
    assert unit.csr_read(CONFIG) == (0xF, OKAY)


# registers

def test_register_resets_and_access():
    unit = Frer()
    assert unit.csr_read(ID) == (ID_VALUE, OKAY)
    assert unit.csr_read(CONFIG) == (0xF, OKAY)
    assert unit.csr_read(LATENT_THRESHOLD) == (0x10, OKAY)
    assert unit.csr_read(0x0058) == (0, SLVERR)
    assert unit.csr_write(0x0058, 1) == SLVERR
    assert unit.csr_write(ID, 0) == OKAY
    assert unit.csr_read(ID + 3) == (ID_VALUE, OKAY)
    assert unit.csr_read(STREAM_CMD) == (0, OKAY)


def test_write_strobes():
    unit = ready_unit()
    assert unit.csr_write(LATENT_THRESHOLD, 0x0ABBCCDD, strobe=0b0101) == OKAY
    assert unit.csr_read(LATENT_THRESHOLD)[0] == 0x00BB00DD
    assert unit.csr_write(CONFIG, 0x3, strobe=0b0010) == OKAY
    assert unit.csr_read(CONFIG)[0] == 0xF
    unit.irq_status = IRQ_LATENT | IRQ_OVERRUN
    assert unit.csr_write(IRQ_STATUS, 0xFF, strobe=0b1110) == OKAY
    assert unit.csr_read(IRQ_STATUS)[0] == 3
    assert unit.csr_write(IRQ_STATUS, IRQ_OVERRUN) == OKAY
    assert unit.csr_read(IRQ_STATUS)[0] == IRQ_LATENT


def test_command_errors_run_nothing():
    unit, stream = primed(1000)
    assert unit.csr_write(STREAM_CMD, (CMD_STREAM_RESET << 12) | HANDLE, strobe=0b0111) == SLVERR
    assert unit.csr_write(STREAM_CMD, (3 << 12) | HANDLE) == SLVERR
    assert unit.csr_write(SEQ_CMD, 1, strobe=0b1110) == SLVERR
    assert stream.take_any == 0


def test_commands_wait_for_initialization():
    unit = Frer()
    unit.finish_init(banks=range(4), sequence=False)
    offer(unit, 50)
    assert stream_command(unit, CMD_READ) is None
    assert unit.csr_read(STREAM_WORD0) == (0, OKAY)
    assert unit.finish_init(banks=[]) == [OKAY]
    assert unit.csr_read(STREAM_WORD0)[0] == 51 << 16


# model counterexamples kept as testbench cases

CASES = sorted(Path(__file__).resolve().parent.parent.glob("tests/cases/model_*.txt"))
TICK_INTERVAL = 66000


def test_model_cases_exist():
    assert len(CASES) >= 4


@pytest.mark.parametrize("path", CASES, ids=lambda path: path.name)
def test_model_case_verdicts(path):
    unit = ready_unit(lanes=2)
    last = 0
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        cycle, lane, handle, seq, expected = line.split()
        cycle, lane, handle, seq = int(cycle), int(lane), int(handle, 0), int(seq)
        assert cycle >= last
        for _ in range(cycle // TICK_INTERVAL - last // TICK_INTERVAL):
            unit.tick()
            unit.sweep()
        last = cycle
        assert unit.accept(lane, descriptor(handle, seq))
        verdict = unit.grant(lane)
        unit.verdicts(lane)
        assert ("discard" if verdict.discard else "pass") == expected, line

# Unit tests of the transaction-level scheduler model

import random
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import tws_model as m


def heap_on():
    model = m.Scheduler()
    model.write(m.CTRL, 0)
    return model


def status_bit(name):
    return 1 << m.STATUS_BITS[name]


def run_to_empty(model, issued):
    while model.held():
        issued += [(event, model.now) for event in model.issue()]
        if model.held():
            assert model.advance(model.next_time) == m.MOVED
    issued += [(event, model.now) for event in model.issue()]


# Normal operation

def test_random_traffic_issues_every_stored_event_once_at_its_due_time():
    rng = random.Random(7)
    model = heap_on()
    due_of = {}
    dropped = set()
    outcomes = Counter()
    issued = []
    serial = 0

    for _ in range(400):
        for _ in range(rng.randrange(0, 12)):
            delay = rng.choice([0, 1, rng.randrange(256), 255, 256, rng.randrange(256, 5000), m.MAX_DELAY])
            outcome = model.insert(serial, delay)
            outcomes[outcome] += 1
            if outcome in (m.WHEEL, m.HEAP):
                due_of[serial] = model.now + delay
            else:
                dropped.add(serial)
            serial += 1

        issued += [(event, model.now) for event in model.issue()]
        assert model.done
        target = rng.randrange(model.now + 1, min(model.next_time, model.now + 600) + 1)
        assert model.advance(target) == m.MOVED

    run_to_empty(model, issued)

    counts = Counter(event for event, _ in issued)
    assert set(counts) == set(due_of)
    assert all(count == 1 for count in counts.values())
    assert all(tick == due_of[event] for event, tick in issued)
    assert not dropped & set(counts)
    assert model.read(m.DROP_COUNT) == len(dropped)
    assert outcomes[m.WHEEL] > 1000
    assert outcomes[m.HEAP] > 300
    assert outcomes["DROP_HEAP_FULL"] > 0


def test_delay_zero_is_due_now_and_holds_the_barrier():
    model = m.Scheduler()
    assert model.insert("a", 0) == m.WHEEL
    assert not model.done
    assert model.next_time == 0
    assert model.issue() == ["a"]
    assert model.done
    assert model.next_time == m.TIME_END


def test_delay_255_stays_in_the_wheel_and_256_goes_to_the_heap():
    model = heap_on()
    assert model.insert("near", 255) == m.WHEEL
    assert model.insert("far", 256) == m.HEAP
    assert model.read(m.POOL_COUNT) == 1
    assert model.read(m.HEAP_COUNT) == 1

    assert model.advance(1) == m.MOVED
    assert model.read(m.POOL_COUNT) == 2
    assert model.read(m.HEAP_COUNT) == 0

    assert model.advance(255) == m.MOVED
    assert model.issue() == ["near"]
    assert model.advance(256) == m.MOVED
    assert model.issue() == ["far"]


def test_largest_delay_is_issued_at_its_tick():
    model = heap_on()
    assert model.insert("last", m.MAX_DELAY) == m.HEAP
    assert model.next_time == m.MAX_DELAY
    assert model.advance(m.MAX_DELAY) == m.MOVED
    assert model.issue() == ["last"]


def test_back_to_back_inserts_to_one_slot_all_issue_in_their_tick():
    model = m.Scheduler()
    for tag in range(40):
        assert model.insert(tag, 9) == m.WHEEL
    assert model.advance(9) == m.MOVED
    assert sorted(model.issue()) == list(range(40))


def test_expected_issues_gives_event_and_tick_of_each_issue():
    trace = [
        ("write", m.CTRL, 0),
        ("insert", "a", 3),
        ("insert", "b", 300),
        ("advance", 3),
        ("insert", "c", 0),
        ("advance", 100),
        ("advance", 300),
    ]
    assert m.expected_issues(trace) == {("a", 3), ("c", 3), ("b", 300)}

    with pytest.raises(ValueError):
        m.expected_issues([("insert", "a", 1), ("insert", "a", 2)])


def test_expected_issues_without_heap_drops_long_delays():
    trace = [("insert", "a", 3), ("insert", "b", 300), ("advance", 3), ("advance", 300)]
    assert m.expected_issues(trace, heap_on=False) == {("a", 3)}


# Drops

def test_pool_takes_2047_wheel_events_and_drops_the_next():
    model = m.Scheduler()
    for serial in range(2047):
        assert model.insert(serial, 1 + serial % 255) == m.WHEEL
    assert model.read(m.POOL_COUNT) == 2047

    assert model.insert("extra", 5) == "DROP_POOL"
    assert model.read(m.STATUS) == status_bit("DROP_POOL")
    assert model.read(m.DROP_COUNT) == 1


def test_pool_may_drop_only_from_1792_events_held():
    model = heap_on()
    for serial in range(1790):
        assert model.insert(serial, 1 + serial % 255) == m.WHEEL
    assert model.insert("far", 5000) == m.HEAP
    assert not model.pool_drop_possible

    assert model.insert("last below", 7) == m.WHEEL
    assert model.pool_drop_possible
    assert model.read(m.POOL_COUNT) == 1791
    assert model.read(m.HEAP_COUNT) == 1

    assert model.advance(255) == "ADV_BEYOND"
    assert model.now == 1
    model.issue()
    assert not model.pool_drop_possible


def test_heap_takes_255_events_and_drops_the_next():
    model = heap_on()
    for serial in range(255):
        assert model.insert(serial, 1000 + serial) == m.HEAP
    assert model.read(m.HEAP_COUNT) == 255

    assert model.insert("extra", 2000) == "DROP_HEAP_FULL"
    assert model.read(m.STATUS) == status_bit("DROP_HEAP_FULL")
    assert model.insert("wheel", 10) == m.WHEEL


def test_heap_is_off_after_reset():
    model = m.Scheduler()
    assert model.read(m.CTRL) == 0x3
    assert model.insert("far", 256) == "DROP_HEAP_OFF"
    assert model.insert("near", 255) == m.WHEEL
    assert model.read(m.STATUS) == status_bit("DROP_HEAP_OFF")
    assert model.read(m.DROP_COUNT) == 1


def test_heap_reset_alone_also_drops():
    model = m.Scheduler()
    model.write(m.CTRL, m.HEAP_RESET)
    assert model.insert("far", 400) == "DROP_HEAP_OFF"


def test_time_end_comes_before_every_other_reason():
    model = m.Scheduler()
    assert model.advance(0xFFC0_0001) == m.MOVED
    assert model.insert("off", m.MAX_DELAY) == "DROP_TIME_END"
    assert model.read(m.STATUS) == status_bit("DROP_TIME_END")


def test_end_of_time_range():
    model = heap_on()
    assert model.advance(0xFFFF_FF00) == m.MOVED

    assert model.insert("last", 254) == m.WHEEL
    assert model.insert("late", 255) == "DROP_TIME_END"
    assert model.insert("far", 256) == "DROP_TIME_END"
    assert model.read(m.STATUS) == status_bit("DROP_TIME_END")
    assert model.read(m.DROP_COUNT) == 2

    assert model.next_time == 0xFFFF_FFFE
    assert model.advance(0xFFFF_FFFF) == "ADV_BEYOND"
    assert model.now == 0xFFFF_FFFE
    assert model.issue() == ["last"]

    assert model.advance(0xFFFF_FFFF) == m.MOVED
    assert model.insert("zero", 0) == "DROP_TIME_END"


def test_heap_full_and_time_end_records_time_end():
    model = heap_on()
    assert model.advance(0xFFFF_0000) == m.MOVED
    for serial in range(255):
        assert model.insert(serial, 1000) == m.HEAP
    assert model.insert("end", 0xFFFF) == "DROP_TIME_END"
    assert model.insert("full", 1000) == "DROP_HEAP_FULL"


# Barrier

def test_advance_beyond_next_time_is_clamped():
    model = m.Scheduler()
    model.insert("a", 10)
    assert model.advance(50) == "ADV_BEYOND"
    assert model.now == 10
    assert model.read(m.STATUS) == status_bit("ADV_BEYOND")
    assert model.issue() == ["a"]


def test_advance_not_after_now_is_ignored():
    model = m.Scheduler()
    model.advance(20)
    assert model.advance(20) == "ADV_BACK"
    assert model.advance(3) == "ADV_BACK"
    assert model.now == 20
    assert model.read(m.STATUS) == status_bit("ADV_BACK")


def test_advance_with_events_due_now_is_ignored():
    model = m.Scheduler()
    model.insert("a", 0)
    assert model.advance(5) == "ADV_EARLY"
    assert model.now == 0
    assert model.issue() == ["a"]
    assert model.advance(5) == m.MOVED


def test_advance_that_overtakes_an_insert_is_ignored_and_the_event_kept():
    model = m.Scheduler()
    assert model.insert("a", 3) == m.WHEEL

    assert model.advance(5, insert_pending=True) == "ADV_EARLY"
    assert model.now == 0
    assert model.read(m.STATUS) == status_bit("ADV_EARLY")

    assert model.advance(5) == "ADV_BEYOND"
    assert model.now == 3
    assert model.issue() == ["a"]


def test_only_the_first_advance_rule_is_flagged():
    model = m.Scheduler()
    model.insert("a", 0)
    assert model.advance(0) == "ADV_EARLY"
    assert model.read(m.STATUS) == status_bit("ADV_EARLY")


def test_time_ends_at_all_ones_when_nothing_is_held():
    model = m.Scheduler()
    assert model.advance(m.TIME_END) == m.MOVED
    assert model.next_time == m.TIME_END
    assert model.insert("a", 0) == "DROP_TIME_END"


# Heap movement

def test_migration_into_a_full_pool_waits_and_is_never_dropped():
    model = heap_on()
    assert model.insert("long", 300) == m.HEAP
    for serial in range(2046):
        assert model.insert(serial, 255) == m.WHEEL

    assert model.advance(100) == m.MOVED
    assert model.read(m.HEAP_COUNT) == 1
    assert model.read(m.POOL_COUNT) == 2046
    assert model.next_time == 255

    assert model.advance(255) == m.MOVED
    assert len(model.issue()) == 2046
    assert model.read(m.HEAP_COUNT) == 0
    assert model.read(m.POOL_COUNT) == 1

    assert model.advance(300) == m.MOVED
    assert model.issue() == ["long"]
    assert model.read(m.DROP_COUNT) == 0


def test_migration_needs_four_free_entries():
    model = heap_on()
    model.insert("long", 300)
    for serial in range(2044):
        model.insert(serial, 255)
    model.advance(100)
    assert model.read(m.HEAP_COUNT) == 0
    assert model.read(m.POOL_COUNT) == 2045


def test_heap_event_due_at_the_landing_tick_is_issued_from_the_heap():
    model = heap_on()
    model.insert("a", 256)
    model.insert("b", 256)
    assert model.advance(256) == m.MOVED
    assert model.read(m.POOL_COUNT) == 0
    assert sorted(model.issue()) == ["a", "b"]


def test_heap_reaches_255_through_alternating_inserts_and_removals():
    model = heap_on()
    for serial in range(127):
        assert model.insert(("far", serial), 100_000 + serial) == m.HEAP

    for step in range(64):
        assert model.insert(("leave", step), 256) == m.HEAP
        assert model.insert(("stay", step), 50_000 + step) == m.HEAP
        assert model.advance(model.now + 1) == m.MOVED
        assert model.issue() == []

    assert model.read(m.HEAP_COUNT) == 127 + 64
    for serial in range(64):
        assert model.insert(("fill", serial), 60_000 + serial) == m.HEAP
    assert model.read(m.HEAP_COUNT) == 255
    assert model.read(m.DROP_COUNT) == 0

    assert model.insert("one too many", 70_000) == "DROP_HEAP_FULL"
    issued = []
    run_to_empty(model, issued)
    assert len(issued) == 127 + 64 * 2 + 64


# Registers and power

def test_status_bits_clear_by_writing_one():
    model = m.Scheduler()
    model.insert("far", 300)
    model.advance(0)
    assert model.read(m.STATUS) == status_bit("DROP_HEAP_OFF") | status_bit("ADV_BACK")
    model.write(m.STATUS, status_bit("ADV_BACK"))
    assert model.read(m.STATUS) == status_bit("DROP_HEAP_OFF")
    model.write(m.STATUS, 0xFFFF_FFFF)
    assert model.read(m.STATUS) == 0


def test_drop_count_saturates_and_any_write_clears_it():
    model = m.Scheduler()
    model.drop_count = 0xFFFF_FFFE
    model.insert("a", 300)
    model.insert("b", 300)
    model.insert("c", 300)
    assert model.read(m.DROP_COUNT) == 0xFFFF_FFFF
    model.write(m.DROP_COUNT, 0x1234)
    assert model.read(m.DROP_COUNT) == 0


def test_a_write_returns_the_value_before_it():
    model = m.Scheduler()
    model.insert("far", 300)
    model.advance(0)
    assert model.write(m.CTRL, 0) == 0x3
    assert model.write(m.CTRL, m.HEAP_ISO) == 0
    assert model.write(m.STATUS, status_bit("ADV_BACK")) == status_bit("DROP_HEAP_OFF") | status_bit("ADV_BACK")
    assert model.write(m.DROP_COUNT, 0) == 1
    assert model.write(m.NOW, 9) == 0
    assert model.write(0x40, 9) == 0
    assert model.read(m.STATUS) == status_bit("DROP_HEAP_OFF")
    assert model.read(m.DROP_COUNT) == 0


def test_unmapped_addresses_and_low_address_bits():
    model = m.Scheduler()
    model.advance(77)
    assert model.read(0x0F) == 77
    assert model.read(0x18) == 0
    model.write(m.NOW, 5)
    model.write(0x40, 0xFFFF_FFFF)
    assert model.read(m.NOW) == 77
    assert model.read(m.CTRL) == 0x3


def test_isolation_loses_heap_events_without_counting_them():
    model = heap_on()
    for serial in range(10):
        model.insert(("far", serial), 400 + serial)
    for serial in range(5):
        model.insert(("near", serial), 20 + serial)
    assert model.read(m.HEAP_COUNT) == 10

    model.write(m.CTRL, m.HEAP_ISO)
    assert model.read(m.HEAP_COUNT) == 0
    assert model.read(m.DROP_COUNT) == 0
    assert model.read(m.STATUS) == 0

    model.write(m.CTRL, m.HEAP_ISO | m.HEAP_RESET)
    model.write(m.CTRL, m.HEAP_ISO)
    model.write(m.CTRL, 0)
    assert model.read(m.HEAP_COUNT) == 0

    issued = []
    run_to_empty(model, issued)
    assert sorted(event for event, _ in issued) == [("near", serial) for serial in range(5)]


def test_core_reset_clears_everything():
    model = heap_on()
    model.insert("a", 5)
    model.insert("b", 500)
    model.insert("c", 0xFFFF)
    model.advance(2)
    model.reset()
    assert model.now == 0
    assert model.held() == []
    assert model.read(m.CTRL) == 0x3
    assert model.read(m.STATUS) == 0
    assert model.read(m.DROP_COUNT) == 0
    assert model.read(m.POOL_COUNT) == 0
    assert model.next_time == m.TIME_END


def test_bad_arguments_are_refused():
    model = m.Scheduler()
    with pytest.raises(ValueError):
        model.insert("a", m.MAX_DELAY + 1)
    with pytest.raises(ValueError):
        model.advance(1 << 32)

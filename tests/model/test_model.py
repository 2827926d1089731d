# ----------------------------------------------------------------------------
# test_model.py : rules and review cases on the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import dispatcher_model as dm
import make_cases


def new_model(**options):
    model = dm.Dispatcher(**options)
    model.step(dm.SWEEP_WINDOWS)
    return model


def send(model, tag, tenant, cls, algorithm, dictionary, limit=100000):
    beat0 = make_cases.beat0_of(tag, tenant, cls, algorithm, dictionary)
    for _ in range(limit):
        if model.send(beat0, make_cases.beat1_of(tag)):
            model.step()
            return
        model.step()
    raise AssertionError(f"descriptor {tag} never accepted")


def return_all(model):
    for engine in range(dm.ENGINES):
        if model.outstanding[engine]:
            model.return_credit(engine, 2)


def run(model, windows, credits=True):
    for _ in range(windows):
        if credits:
            return_all(model)
        model.step()


def issued_tags(model):
    return [make_cases.tags(batch) for batch in model.issued]


def single_engine(model, engine=0, limit=1):
    for algorithm in range(dm.ALGORITHMS):
        model.write_register(dm.REG_CAP_BASE + algorithm, 1 << engine)
    model.write_register(dm.REG_CREDIT_BASE + engine, limit)


# ----------------------------------------------------------------------------
# Stamping and time
# ----------------------------------------------------------------------------

def test_deadline_is_class_time_plus_budget():
    model = new_model()
    model.write_register(dm.REG_BUDGET_BASE + (5 << 2 | 2), 300)
    run(model, 40)
    time = model.class_time[2]
    send(model, 1, 5, 2, 0, 0)
    model.run_until_idle()
    assert model.issued[0].descriptors[0].deadline == time + 300


def test_deadline_is_stamped_in_cycle_0_and_kept_while_the_arrival_waits():
    model = new_model(open_slots=16)
    model.write_register(dm.REG_MAX_BATCH, 1)
    model.write_register(dm.REG_BUDGET_BASE + (3 << 2 | 2), 500)
    single_engine(model, limit=1)
    tag = 0
    while model.waited_windows == 0:
        beat0 = make_cases.beat0_of(tag, 3, 2, 0, tag)
        if model.send(beat0, make_cases.beat1_of(tag)):
            stamped = (model.class_time[2] + 500) & dm.TIME_MASK
            tag += 1
        model.step()
    waiting = model.arrival
    assert waiting.deadline == stamped
    run(model, 8 * 6, credits=False)
    assert model.arrival is waiting
    assert model.class_time[2] != dm.signed_difference(stamped, 500) & dm.TIME_MASK
    model.run_until_idle()
    issued = {d.sequence: d.deadline for batch in model.issued for d in batch.descriptors}
    assert issued[waiting.sequence] == stamped


def test_budget_is_held_below_two_to_the_22():
    model = new_model()
    model.write_register(dm.REG_BUDGET_BASE, 0x00400005)
    assert model.read_register(dm.REG_BUDGET_BASE) == 5


def test_class_time_advances_one_tick_per_sixteen_cycles():
    model = new_model()
    start = model.now
    run(model, 8 * 10)
    assert model.now == start + 10
    assert model.class_time == [model.now] * dm.CLASSES


def test_status_counter_write_loads_the_counter():
    model = new_model()
    run(model, 8 * 3)
    address = dm.REG_STATUS_BASE + dm.STATUS_NAMES.index("descriptors_accepted")
    frame = model.write_register(address, 0xFFFFFFFE)
    assert frame & dm.FRAME_SERVED
    assert frame & 0xFFFFFFFF == 0xFFFFFFFE
    send(model, 0, 1, 3, 0, 0)
    send(model, 1, 1, 3, 0, 0)
    model.run_until_idle()
    assert model.read_register(address) == 0x00000000


def test_now_register_loads_now_and_every_class_time():
    model = new_model()
    run(model, 8 * 3)
    frame = model.write_register(dm.REG_NOW, 0x12FFFF00)
    assert frame & dm.FRAME_SERVED
    assert frame & 0xFFFFFFFF == 0x12FFFF00
    assert model.read_register(dm.REG_NOW) == 0xFFFF00
    assert model.class_time == [0xFFFF00] * dm.CLASSES
    run(model, 8 * 0x200)
    assert model.read_register(dm.REG_NOW) == 0x000100
    assert model.class_time == [0x000100] * dm.CLASSES
    send(model, 0, 1, 3, 0, 0)
    model.run_until_idle()
    assert model.issued[0].descriptors[0].deadline == 0x000100 + dm.DEFAULT_BUDGET


def test_class_time_stops_and_catches_up():
    model = new_model()
    single_engine(model, limit=1)
    model.write_register(dm.REG_MAX_BATCH, 1)
    send(model, 0, 0, 1, 0, 0)
    send(model, 1, 0, 1, 0, 1)
    run(model, 8, credits=False)
    front = model.orders[1].front().deadline
    model.class_time[1] = (front + dm.CLASS_TIME_STOP) & dm.TIME_MASK
    run(model, 64, credits=False)
    assert model.class_time[1] == (front + dm.CLASS_TIME_STOP) & dm.TIME_MASK
    model.now = model.class_time[1]
    model.class_time[1] = (model.class_time[1] - 10) & dm.TIME_MASK
    model.run_until_idle()
    run(model, 8 * 12)
    assert model.class_time[1] == model.now


# ----------------------------------------------------------------------------
# Open-batch table
# ----------------------------------------------------------------------------

def test_same_key_joins_and_other_keys_open():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 3)
    send(model, 0, 1, 0, 2, 7)
    send(model, 1, 2, 0, 2, 7)
    send(model, 2, 3, 0, 3, 7)
    send(model, 3, 4, 1, 2, 7)
    send(model, 4, 5, 0, 2, 7)
    model.run_until_idle()
    batches = sorted(issued_tags(model))
    assert batches == [[0, 1, 4], [2], [3]]


def test_size_close_at_max_batch():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 4)
    for tag in range(12):
        send(model, tag, 0, 0, 1, tag % 3)
    run(model, 40)
    assert model.status["batches_closed_size"] == 3
    assert sorted(issued_tags(model)) == [[0, 3, 6, 9], [1, 4, 7, 10], [2, 5, 8, 11]]


def test_max_batch_writes_clamp():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 0)
    assert model.read_register(dm.REG_MAX_BATCH) == 1
    model.write_register(dm.REG_MAX_BATCH, 13)
    assert model.read_register(dm.REG_MAX_BATCH) == 8
    model.write_register(dm.REG_MAX_BATCH, 0x10)
    assert model.read_register(dm.REG_MAX_BATCH) == 8


def test_deadline_close_within_margin():
    model = new_model()
    model.write_register(dm.REG_BUDGET_BASE + (3 << 2 | 1), 40)
    model.write_register(dm.REG_MARGIN_BASE + 1, 16)
    send(model, 0, 3, 1, 5, 9)
    deadline = model.slots[0].deadline
    while model.slots[0].state == dm.OPEN:
        run(model, 1)
    assert model.slots[0].reason == "deadline"
    assert dm.signed_difference(deadline, model.class_time[1]) == 16


def test_margin_larger_than_budget_closes_at_once():
    model = new_model()
    model.write_register(dm.REG_BUDGET_BASE + (3 << 2 | 0), 4)
    send(model, 0, 3, 0, 5, 9)
    run(model, 4)
    assert model.status["batches_closed_deadline"] == 1


def test_join_made_due_can_take_the_next_arrival():
    model = new_model()
    model.write_register(dm.REG_BUDGET_BASE + (1 << 2 | 0), 4000)
    model.write_register(dm.REG_BUDGET_BASE + (2 << 2 | 0), 4)
    send(model, 0, 1, 0, 5, 9)
    run(model, 2)
    assert model.slots[0].state == dm.OPEN
    send(model, 1, 2, 0, 5, 9)
    send(model, 2, 1, 0, 5, 9)
    send(model, 3, 1, 0, 5, 9)
    model.run_until_idle()
    assert sorted(issued_tags(model)) == [[0, 1, 2], [3]]
    assert model.issued[0].reason == "deadline"


def test_arrival_waits_for_a_free_slot_even_when_it_would_join():
    model = new_model(open_slots=16)
    model.write_register(dm.REG_MAX_BATCH, 1)
    single_engine(model, limit=1)
    tag = 0
    while model.free_records or sum(slot.state == dm.CLOSING for slot in model.slots) < 2:
        send(model, tag, 0, 0, 1, tag)
        tag += 1
    model.write_register(dm.REG_MAX_BATCH, 8)
    while any(slot.state == dm.FREE for slot in model.slots):
        send(model, tag, 0, 0, 1, tag)
        tag += 1
    slot = next(slot for slot in model.slots if slot.state == dm.OPEN)
    count = slot.count
    cls, algorithm, dictionary = slot.key
    assert model.send(make_cases.beat0_of(tag, 0, cls, algorithm, dictionary), make_cases.beat1_of(tag))
    run(model, 4, credits=False)
    assert slot.state == dm.OPEN and slot.count == count
    assert model.arrival is not None and model.waited_windows > 0
    model.run_until_idle()
    issued = sorted(member for batch in issued_tags(model) for member in batch)
    assert issued == list(range(tag + 1))


def evicted_slots(model):
    return [position for position, slot in enumerate(model.slots)
            if slot.state == dm.CLOSING and slot.reason == "evict"]


def test_eviction_victim_rotates():
    model = new_model(open_slots=16)
    for tag in range(16 - dm.EVICT_RESERVE):
        send(model, tag, 0, 0, 1, tag)
    assert [slot.state for slot in model.slots].count(dm.FREE) == dm.EVICT_RESERVE
    beat0 = make_cases.beat0_of(50, 0, 0, 1, 50)
    assert model.send(beat0, make_cases.beat1_of(50))
    model.step()
    assert evicted_slots(model) == [0]
    victims = [0]
    for tag in range(51, 56):
        for _ in range(8):
            model.step()
            for position in evicted_slots(model):
                if position not in victims:
                    victims.append(position)
        beat0 = make_cases.beat0_of(tag, 0, 0, 1, tag)
        assert model.send(beat0, make_cases.beat1_of(tag))
    assert victims[:4] == [0, 1, 2, 3]


def test_all_slots_due_in_one_tick_close_one_per_window():
    model = new_model()
    keys = model.open_slots - model.evict_reserve
    for tag in range(keys):
        send(model, tag, tag % 64, 0, 1, tag)
    assert all(slot.state == dm.OPEN for slot in model.slots[:keys])
    model.write_register(dm.REG_MARGIN_BASE, 0x7FFF)
    closes = []
    for _ in range(3 * keys):
        before = model.close_count
        run(model, 1)
        closes.append(model.close_count - before)
    assert max(closes) == 1
    model.run_until_idle()
    assert sorted(tag for batch in issued_tags(model) for tag in batch) == list(range(keys))
    assert model.status["batches_closed_deadline"] == keys


def test_more_keys_than_slots_keeps_two_cycles_per_descriptor():
    model = new_model()
    start = model.window
    count = 1000
    for tag in range(count):
        send(model, tag, tag % 64, 0, 1, tag)
        return_all(model)
    assert model.window - start == count
    assert model.waited_windows == 0
    assert model.status["batches_closed_evicted"] > 0
    model.run_until_idle()
    assert sorted(tag for batch in issued_tags(model) for tag in batch) == list(range(count))


def test_eviction_without_reserve_halves_the_rate():
    model = new_model(evict_reserve=1)
    start = model.window
    for tag in range(400):
        send(model, tag, tag % 64, 0, 1, tag)
        return_all(model)
    assert (model.window - start) / 400 > 1.5


@pytest.mark.parametrize("slots", [16, 80])
def test_throughput_holds_at_any_slot_count(slots):
    model = new_model(open_slots=slots)
    start = model.window
    for tag in range(600):
        send(model, tag, tag % 64, tag % 4, 1, tag % 40)
        return_all(model)
    assert model.window - start == 600


def test_slot_count_outside_range_is_refused():
    with pytest.raises(ValueError):
        dm.Dispatcher(open_slots=12)


# ----------------------------------------------------------------------------
# Ordering, records and link RAM
# ----------------------------------------------------------------------------

def test_class_order_against_sorted_reference():
    generator = random.Random(5)
    order = dm.ClassOrder()
    reference = []
    serial = 0
    for _ in range(4000):
        if reference and (generator.random() < 0.45 or len(order.heap) >= dm.HEAP_ENTRIES):
            popped = order.pop()
            assert popped.deadline == min(reference)
            reference.remove(popped.deadline)
        else:
            deadline = generator.randrange(0, 2000)
            order.insert(dm.ClosedBatch(0, deadline, serial, 0, 1, 0, 0, "size"))
            reference.append(deadline)
            serial += 1
        order.refill()
        order.check_invariant()


def test_batches_issue_by_deadline_within_a_class():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 1)
    single_engine(model)
    for tenant, budget in enumerate((500, 100, 300, 200)):
        model.write_register(dm.REG_BUDGET_BASE + (tenant << 2 | 2), budget)
    send(model, 9, 9, 2, 0, 99)
    for tenant in range(4):
        send(model, tenant, tenant, 2, 0, tenant)
    run(model, 40, credits=False)
    model.run_until_idle()
    assert issued_tags(model) == [[9], [1], [3], [2], [0]]


def test_class_priority_and_blocked_class_does_not_block():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 1)
    model.write_register(dm.REG_CAP_BASE + 1, 0x01)
    model.write_register(dm.REG_CAP_BASE + 2, 0x02)
    model.write_register(dm.REG_CREDIT_BASE + 0, 1)
    model.write_register(dm.REG_CREDIT_BASE + 1, 1)
    send(model, 0, 0, 0, 1, 0)
    send(model, 1, 0, 0, 1, 1)
    send(model, 2, 0, 3, 2, 2)
    run(model, 20, credits=False)
    assert issued_tags(model) == [[0], [2]]


def test_one_member_batches_issue_every_window():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 1)
    model.write_register(dm.REG_MARGIN_BASE, 0)
    for tag in range(300):
        send(model, tag, 0, 0, 1, 0)
        return_all(model)
    run(model, 200)
    windows = [batch.window for batch in model.issued]
    gaps = [later - earlier for earlier, later in zip(windows, windows[1:])]
    assert gaps.count(1) >= len(gaps) - 4


def test_record_and_link_access_counts():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 1)
    model.write_register(dm.REG_BUDGET_BASE + (10 << 2), 16)
    model.write_register(dm.REG_BUDGET_BASE + (11 << 2), 4000)
    for tag in range(400):
        send(model, tag, 10 + tag % 2, 0, 1, tag % 8)
        return_all(model)
    model.run_until_idle()
    batches = len(model.issued)
    assert model.record_writes == batches
    assert model.record_reads <= batches
    assert model.link_writes == 400


def test_heap_full_or_records_out_back_pressure_and_lose_nothing():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 1)
    beats = [(make_cases.beat0_of(tag, tag % 64, 0, 1, tag % 4), make_cases.beat1_of(tag))
             for tag in range(600)]
    accepted = 0
    for _ in range(3000):
        if accepted < 600 and model.send(*beats[accepted]):
            accepted += 1
        model.step()
    assert accepted < 600
    assert not model.ready()
    assert len(model.orders[0].heap) <= dm.HEAP_ENTRIES
    while accepted < 600:
        if model.send(*beats[accepted]):
            accepted += 1
        return_all(model)
        model.step()
    model.run_until_idle()
    assert sorted(tag for batch in issued_tags(model) for tag in batch) == list(range(600))


def test_signed_order_across_the_wrap():
    model = new_model()
    model.now = 0xFFFF00
    model.class_time = [0xFFFF00] * dm.CLASSES
    model.write_register(dm.REG_MAX_BATCH, 1)
    single_engine(model)
    model.write_register(dm.REG_BUDGET_BASE + (4 << 2 | 1), 0x200)
    model.write_register(dm.REG_BUDGET_BASE + (5 << 2 | 1), 0x080)
    send(model, 0, 7, 1, 2, 0)
    send(model, 1, 4, 1, 2, 1)
    send(model, 2, 5, 1, 2, 2)
    run(model, 20, credits=False)
    model.run_until_idle()
    assert issued_tags(model) == [[0], [2], [1]]


def test_overdue_root_keeps_its_place_against_large_budget():
    model = new_model()
    single_engine(model, limit=1)
    model.write_register(dm.REG_MAX_BATCH, 1)
    model.write_register(dm.REG_BUDGET_BASE + (1 << 2 | 1), 10)
    model.write_register(dm.REG_BUDGET_BASE + (2 << 2 | 1), (1 << 22) - 1)
    send(model, 0, 0, 1, 0, 0)
    send(model, 1, 1, 1, 0, 1)
    run(model, 8, credits=False)
    overdue = model.orders[1].front().deadline
    model.class_time[1] = (overdue + dm.CLASS_TIME_STOP - 4) & dm.TIME_MASK
    model.now = (model.class_time[1] + 100) & dm.TIME_MASK
    run(model, 8 * 10, credits=False)
    assert dm.signed_difference(model.class_time[1], overdue) < (1 << 22)
    send(model, 2, 2, 1, 0, 2)
    model.run_until_idle()
    assert issued_tags(model) == [[0], [1], [2]]


# ----------------------------------------------------------------------------
# Issue and credits
# ----------------------------------------------------------------------------

def test_capable_engine_and_round_robin():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 1)
    model.write_register(dm.REG_CAP_BASE + 3, 0x24)
    for tag in range(6):
        send(model, tag, 0, 0, 3, tag)
        return_all(model)
    model.run_until_idle()
    engines = [batch.engine for batch in model.issued]
    assert set(engines) == {2, 5}
    assert all(first != second for first, second in zip(engines, engines[1:]))


def test_no_capable_engine_goes_to_default_engine():
    model = new_model()
    model.write_register(dm.REG_CAP_BASE + 15, 0)
    model.write_register(dm.REG_DEFAULT_ENG, 6)
    model.write_register(dm.REG_MAX_BATCH, 1)
    send(model, 0, 0, 2, 15, 0)
    send(model, 1, 0, 2, 4, 0)
    model.run_until_idle()
    assert {tuple(make_cases.tags(b)): b.engine for b in model.issued}[(0,)] == 6
    assert model.status["no_engine_batches"] == 1


def test_batch_larger_than_credit_limit_goes_to_empty_queue():
    model = new_model()
    single_engine(model, engine=1, limit=4)
    for tag in range(8):
        send(model, tag, 0, 0, 1, 0)
    run(model, 10, credits=False)
    assert issued_tags(model) == [list(range(8))]
    assert model.outstanding[1] == 8


def test_engine_waits_for_credits_for_the_whole_batch():
    model = new_model()
    single_engine(model, engine=0, limit=10)
    model.write_register(dm.REG_MAX_BATCH, 8)
    for tag in range(16):
        send(model, tag, 0, 0, 1, 0)
    run(model, 12, credits=False)
    assert len(model.issued) == 1
    model.return_credit(0, 5)
    model.step()
    model.step()
    assert len(model.issued) == 1
    model.return_credit(0, 1)
    model.step()
    model.step()
    assert len(model.issued) == 2


def test_return_and_decision_in_one_window_both_apply():
    model = new_model()
    single_engine(model, engine=0, limit=16)
    model.write_register(dm.REG_MAX_BATCH, 2)
    send(model, 0, 0, 0, 1, 0)
    send(model, 1, 0, 0, 1, 0)
    run(model, 3, credits=False)
    assert model.outstanding[0] == 2
    send(model, 2, 0, 0, 1, 0)
    model.return_credit(0, 1)
    send(model, 3, 0, 0, 1, 0)
    run(model, 3, credits=False)
    assert model.outstanding[0] == 3


def test_credit_limit_writes_clamp():
    model = new_model()
    model.write_register(dm.REG_CREDIT_BASE + 3, 0)
    assert model.read_register(dm.REG_CREDIT_BASE + 3) == 1
    model.write_register(dm.REG_CREDIT_BASE + 3, 20)
    assert model.read_register(dm.REG_CREDIT_BASE + 3) == 16
    model.write_register(dm.REG_CREDIT_BASE + 3, 0x21)
    assert model.read_register(dm.REG_CREDIT_BASE + 3) == 16


# ----------------------------------------------------------------------------
# Ingress framing and resets
# ----------------------------------------------------------------------------

def test_framing_rules():
    model = new_model()
    assert model.beat(make_cases.beat1_of(0), True)
    assert model.status["framing_errors"] == 1
    assert model.beat(make_cases.beat0_of(1, 0, 0, 0, 0), False)
    assert model.beat(make_cases.beat0_of(2, 0, 0, 0, 0), False)
    assert model.beat(make_cases.beat1_of(2), True)
    assert model.status["framing_errors"] == 2
    model.run_until_idle()
    assert issued_tags(model) == [[2]]
    assert model.issued[0].descriptors[0].beat1 == make_cases.beat1_of(2)


def test_framing_errors_take_no_descriptor_index():
    model = new_model()
    free = len(model.free_descriptors)
    assert model.beat(make_cases.beat1_of(0), True)
    for tag in range(5):
        assert model.beat(make_cases.beat0_of(tag, 0, 0, 0, tag), False)
    assert model.status["framing_errors"] == 5
    assert len(model.free_descriptors) == free
    assert model.beat(make_cases.beat1_of(4), True)
    assert len(model.free_descriptors) == free - 1
    model.run_until_idle()
    assert issued_tags(model) == [[4]]


def test_clk_reset_drops_everything_and_restores_defaults():
    model = new_model()
    model.write_register(dm.REG_CAP_BASE + 1, 0x0F)
    model.write_register(dm.REG_BUDGET_BASE + 7, 77)
    for tag in range(10):
        send(model, tag, 1, 3, 1, tag % 3)
    model.reset()
    assert not model.ready()
    model.return_credit(0, 4)
    model.step(dm.SWEEP_WINDOWS - 1)
    assert not model.ready()
    model.step()
    assert model.ready()
    assert model.read_register(dm.REG_CAP_BASE + 1) == 0xFF
    assert model.read_register(dm.REG_BUDGET_BASE + 7) == dm.DEFAULT_BUDGET
    assert model.outstanding == [0] * dm.ENGINES
    assert model.status["descriptors_accepted"] == 0
    send(model, 50, 1, 0, 1, 0)
    model.run_until_idle()
    assert issued_tags(model) == [[50]]


def test_ring_reset_keeps_configuration_and_traffic():
    model = new_model()
    model.write_register(dm.REG_MAX_BATCH, 2)
    send(model, 0, 0, 0, 1, 0)
    model.ring_send((dm.REG_MAX_BATCH << 32))
    model.ring_reset()
    run(model, 2)
    assert model.ring_responses == []
    send(model, 1, 0, 0, 1, 0)
    model.run_until_idle()
    assert model.read_register(dm.REG_MAX_BATCH) == 2
    assert issued_tags(model) == [[0, 1]]


# ----------------------------------------------------------------------------
# Ring registers
# ----------------------------------------------------------------------------

def test_register_reset_values():
    model = new_model()
    assert model.read_register(dm.REG_BUDGET_BASE + 0xFF) == 1024
    assert model.read_register(dm.REG_CAP_BASE + 15) == 0xFF
    assert model.read_register(dm.REG_DEFAULT_ENG) == 0
    assert model.read_register(dm.REG_CREDIT_BASE) == 16
    assert model.read_register(dm.REG_MARGIN_BASE + 2) == 16
    assert model.read_register(dm.REG_MAX_BATCH) == 8


def test_unmapped_address_returns_unchanged():
    model = new_model()
    frame = dm.FRAME_WRITE | (0x0300 << 32) | 0x1234
    assert model.ring_access(frame) == frame
    assert model.ring_access(frame | dm.FRAME_SERVED) == frame


def test_ring_write_after_classifier_read_in_one_window():
    model = new_model()
    beat0 = make_cases.beat0_of(0, 2, 1, 0, 0)
    model.send(beat0, make_cases.beat1_of(0))
    model.ring_send(dm.FRAME_WRITE | ((dm.REG_BUDGET_BASE + (2 << 2 | 1)) << 32) | 5)
    model.step()
    assert model.slots[0].deadline == model.class_time[1] + dm.DEFAULT_BUDGET
    assert model.read_register(dm.REG_BUDGET_BASE + (2 << 2 | 1)) == 5


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("build", make_cases.CASES, ids=lambda build: build.__name__)
def test_generated_case_issues_every_descriptor_once(build):
    case = build()
    lines = case.text().splitlines()
    assert lines[0].startswith("# generated by model/make_cases.py")
    issued = [tag for batch in case.model.issued[case.batch_base:] for tag in make_cases.tags(batch)]
    assert len(issued) == len(set(issued))
    assert case.model.idle() or case.name == "ring_map"


def test_committed_cases_match_the_generator():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")
    for build in make_cases.CASES:
        case = build()
        with open(os.path.join(folder, case.name + ".txt")) as handle:
            assert handle.read() == case.text(), case.name

import random

from model import engine, fit
from model.window import DescriptorStore


def test_backlog_and_refill_lanes():
    store = DescriptorStore(fit_depth=16)
    for _ in range(20):
        store.cycle((0, 100))
    store.cycle()
    assert store.window_count[0] == 16 and store.settled(0)
    store.commit(0, 10)
    assert store.window_count[0] == 6 and not store.settled(0)
    store.cycle((0, 100))
    assert store.window_count[0] == 10
    assert store.settle(0) == 1
    assert [entry.sequence for entry in store.window(0)] == list(range(10, 21))


def test_steady_state_never_waits():
    store = DescriptorStore(fit_depth=16)
    for _ in range(40):
        for slot in range(8):
            store.cycle((slot, 300))
        # the last descriptor reaches its window one cycle after its write
        store.cycle()
        for slot in range(8):
            assert store.settled(slot)
            store.commit(slot, 1)
        for _ in range(8):
            store.cycle()


def test_burst_refills_in_four_cycles():
    store = DescriptorStore(fit_depth=16)
    for _ in range(32):
        store.cycle((0, 100))
    store.settle(0)
    store.commit(0, 16)

    # descriptor writes for other slots do not hold the refill
    for cycle in range(4):
        store.cycle((1 + cycle, 100))
    assert store.settled(0) and store.window_count[0] == 16


def test_every_slot_refills_at_once():
    store = DescriptorStore(fit_depth=12)
    for slot in range(8):
        for _ in range(32):
            store.cycle((slot, 16))
    for slot in range(8):
        store.settle(slot)
        store.commit(slot, 12)
    for _ in range(3):
        store.cycle()
    assert all(store.settled(slot) for slot in range(8))


def test_window_is_queue_head():
    generator = random.Random(7)
    store = DescriptorStore(fit_depth=12)
    for _ in range(20000):
        choice = generator.random()
        slot = generator.randrange(8)
        if choice < 0.45:
            store.cycle((slot, generator.randint(1, 3000)))
        elif choice < 0.5 and store.window_count[slot]:
            store.commit(slot, generator.randint(1, store.window_count[slot]))
        else:
            store.cycle()
        for each in range(8):
            queue = store.queues[each]
            assert store.window(each) == queue[:store.window_count[each]]
            assert store.window_count[each] <= min(len(queue), 12)


def test_back_to_back_passes_overlap():
    request_a = engine.Request(150, (engine.User(0, 0, 5, 0, 1), engine.User(1, 1, 0, 0, 1)))
    request_b = engine.Request(90, (engine.User(1, 2, 0, 0, 1), engine.User(0, 3, 5, 0, 1)))

    def load():
        model = engine.Engine()
        for mpdu_length in (1000, 300, 1200, 500, 700, 40):
            model.store.write(0, mpdu_length)
        for _ in range(12):
            model.store.write(1, 60)
        return model

    model = load()
    in_order = [model.pass2(request_a, model.pass1(request_a)[0]),
                model.pass2(request_b, model.pass1(request_b)[0])]

    model = load()
    records_a, _ = model.pass1(request_a)
    assert fit.running_sums([entry.mpdu_length for entry in model.store.window(0)])[:3] == [0, 1204, 1708]
    records_b, _ = model.pass1(request_b)
    overlapped = [model.pass2(request_a, records_a), model.pass2(request_b, records_b)]

    assert overlapped == in_order
    assert (records_a[0].count, records_a[0].ampdu_length, records_a[0].next_length) == (2, 1308, 2512)


def test_error_slot_picks_nothing():
    model = engine.Engine()
    for _ in range(33):
        model.store.write(4, 200)
    assert model.store.error[4]
    model.store.write(5, 0)
    assert model.store.error[5]
    request = engine.Request(100, (engine.User(4, 0, 5, 7, 1), engine.User(6, 1, 5, 7, 1)))
    model.store.write(6, 500)
    reports, streams = model.run(request)
    assert reports[0].count == 0 and reports[0].eof_pad == reports[0].psdu_length
    assert reports[1].count == 1
    model.store.flush(4)
    model.store.write(4, 200)
    assert model.store.settle(4) == 1 and not model.store.error[4]

import pytest

from model import engine, packer


def eight_users():
    return engine.Request(20, tuple(engine.User(slot, slot, 3, 3, 1) for slot in range(8)))


def loaded():
    model = engine.Engine(fit_depth=12)
    for slot in range(8):
        for _ in range(2):
            model.store.write(slot, 100)
    return model


# The last of eight users picks at P+5 and the first at P-2, for P the edge that takes the request's fifth beat
PICKS = [-2 + index for index in range(8)]


@pytest.mark.parametrize("edge", [1, 2, 3, 4])
def test_fault_before_the_pick_flags_the_report(edge):
    model = loaded()
    model.data_fault(7, edge)
    reports, streams = model.run(eight_users(), PICKS)
    assert reports[7].error and reports[7].count == 0
    assert reports[7].eof_pad == reports[7].psdu_length
    assert packer.split_psdu(streams[7]) == ([], reports[7].psdu_length // 4)
    assert not any(report.error for report in reports[:7])


@pytest.mark.parametrize("slot, edge", [(7, 5), (7, 6), (7, 30), (0, -1), (0, 0), (0, 23)])
def test_report_is_fixed_once_the_pick_has_started(slot, edge):
    model = loaded()
    model.data_fault(slot, edge)
    reports, _ = model.run(eight_users(), PICKS)
    assert not reports[slot].error and reports[slot].count == 2
    assert model.store.error[slot]


def test_next_request_is_flagged_until_the_flush():
    model = loaded()
    model.data_fault(0, 23)
    model.run(eight_users(), PICKS)
    for slot in range(8):
        model.store.write(slot, 100)
    reports, _ = model.run(eight_users(), [edge + 100 for edge in PICKS])
    assert reports[0].error and reports[0].count == 0
    assert [report.count for report in reports[1:]] == [1] * 7

    model.flush(0)
    model.store.write(0, 100)
    reports, _ = model.run(engine.Request(20, (engine.User(0, 0, 3, 3, 1),)), [300])
    assert not reports[0].error and reports[0].count == 1


def test_queue_fault_flags_every_pick():
    model = loaded()
    model.store.write(3, 0)
    model.data_fault(3, 1000)
    assert model.flagged(3, 0) and model.flagged(3)
    reports, _ = model.run(eight_users(), PICKS)
    assert reports[3].error and reports[3].count == 0


def test_picks_without_edges_follow_every_fault():
    model = loaded()
    model.data_fault(4, 10 ** 9)
    assert model.flagged(4)
    assert not model.flagged(4, 10 ** 9)
    assert model.flagged(4, 10 ** 9 + 1)
    assert not model.flagged(5)


def test_pad_after_keeps_the_octets_sent():
    stream = packer.psdu_stream([bytes(range(100))] * 2, 215)
    for sent in (0, 8, 104, 208):
        padded = packer.pad_after(stream, sent)
        assert len(padded) == len(stream) and padded[:sent] == stream[:sent]
        for word in range(sent, len(stream) - 3, 4):
            assert padded[word:word + 4] == packer.delimiter(0, True)
        assert padded[len(stream) - len(stream) % 4:] == bytes(len(stream) % 4)
    assert packer.split_psdu(packer.pad_after(stream, 0)) == ([], 53)
    with pytest.raises(ValueError):
        packer.pad_after(stream, 6)

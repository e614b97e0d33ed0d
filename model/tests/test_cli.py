import io
import json
import sys

from model.__main__ import main


def run(ppdu, *options, monkeypatch, capsys):
    monkeypatch.setattr(sys, "stdin", io.StringIO(json.dumps(ppdu)))
    assert main(list(options)) == 0
    return capsys.readouterr().out


def test_cli_worked_example(monkeypatch, capsys):
    ppdu = {"txop_symbols": 170,
            "users": [{"slot": 2, "lane": 6, "ru": 0, "mcs": 0, "streams": 1, "queue": [100] * 20}]}
    result = json.loads(run(ppdu, "--json", monkeypatch=monkeypatch, capsys=capsys))
    assert (result["nsym_init"], result["a_init"]) == (170, 3)
    assert result["users"] == [{"slot": 2, "lane": 6, "mpdu_count": 2, "psdu_length": 252,
                                "eof_pad": 44, "txop_cut": True}]
    table = run(ppdu, monkeypatch=monkeypatch, capsys=capsys)
    assert "N_SYM,init 170  a,init 3" in table

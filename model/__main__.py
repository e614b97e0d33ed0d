"""Print k, PSDU length, EOF padding and the common point for one PPDU given as JSON."""

import argparse
import json
import sys

from .engine import Engine, Request, User

EXAMPLE = """\
{"txop_symbols": 170, "fit_depth": 16, "max_mpdus": 0, "single_eof": true,
 "users": [{"slot": 0, "lane": 0, "ru": 0, "mcs": 0, "streams": 1, "ampdu_exp": 0,
            "queue": [100, 100, 100]}]}"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Run one PPDU through the reference model.",
        epilog="Input example:\n" + EXAMPLE,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("ppdu", nargs="?", default="-", help="JSON file, or - for stdin")
    parser.add_argument("--json", action="store_true", help="print JSON instead of a table")
    arguments = parser.parse_args(argv)

    if arguments.ppdu == "-":
        ppdu = json.load(sys.stdin)
    else:
        with open(arguments.ppdu) as file:
            ppdu = json.load(file)

    engine = Engine(ppdu.get("fit_depth", 16), ppdu.get("max_mpdus", 0), ppdu.get("single_eof", True))
    users = []
    for field in ppdu["users"]:
        users.append(User(field["slot"], field["lane"], field["ru"], field["mcs"],
                          field.get("streams", 1), field.get("ampdu_exp", 0)))
        for mpdu_length in field.get("queue", []):
            engine.store.write(field["slot"], mpdu_length)
    reports, _ = engine.run(Request(ppdu["txop_symbols"], tuple(users)))

    symbols, segments = reports[0].point
    if arguments.json:
        json.dump({
            "nsym_init": symbols,
            "a_init": segments,
            "users": [
                {"slot": report.slot, "lane": report.lane, "mpdu_count": report.count,
                 "psdu_length": report.psdu_length, "eof_pad": report.eof_pad,
                 "txop_cut": report.txop_cut}
                for report in reports
            ],
        }, sys.stdout, indent=2)
        print()
        return 0

    print(f"common point  N_SYM,init {symbols}  a,init {segments}")
    print(f"{'slot':>4} {'lane':>4} {'k':>3} {'psdu_length':>11} {'eof_pad':>8}  cut")
    for report in reports:
        print(f"{report.slot:>4} {report.lane:>4} {report.count:>3} {report.psdu_length:>11} "
              f"{report.eof_pad:>8}  {'yes' if report.txop_cut else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import json
import shlex
import sys

from . import trace
from .board import Board
from .protocol import Bridge, RocError
from .registers import SPARE_LANE
from .transport import SimTransport, Ft232hTransport


def number(text):
    return int(text, 0)


def lane_list(text):
    return [int(item) for item in text.split(",") if item != ""]


def parser():
    main = argparse.ArgumentParser(prog="roc-host", description="Host program of the readout concentrator.")
    main.add_argument("--transport", choices=["ft232h", "sim"], default="ft232h")
    main.add_argument("--url", default="ftdi://ftdi:232h/1", help="pyftdi URL of the FT232H")
    main.add_argument("--port", type=int, help="TCP port of the simulated board")
    main.add_argument("--host", default="127.0.0.1")
    main.add_argument("--timeout", type=float, default=None,
                      help="seconds to wait for a reply (default 2, 60 on the simulated board)")
    main.add_argument("--wait", type=float, default=120.0, help="seconds to wait for a switch, scan or training")
    main.add_argument("--json", action="store_true", help="print JSON instead of tables")
    commands = main.add_subparsers(dest="command", required=True)

    commands.add_parser("identity", help="read and check IDENTITY")
    commands.add_parser("status", help="PLLs, resets, links, core and lanes")
    command = commands.add_parser("read", help="read one register")
    command.add_argument("register")
    command = commands.add_parser("write", help="write one register")
    command.add_argument("register")
    command.add_argument("value", type=number)
    command = commands.add_parser("burst", help="read one register COUNT times")
    command.add_argument("register")
    command.add_argument("count", type=number)
    command = commands.add_parser("reset", help="soft reset of a domain, or the host reset")
    command.add_argument("domain", choices=["link", "core", "lane", "host"])
    command = commands.add_parser("train", help="wait for the next link training and show its result")
    command.add_argument("--restart", action="store_true", help="reset the link domain to train at once")

    lane = commands.add_parser("lane", help="lane map: failover, failback, swap").add_subparsers(
        dest="action", required=True)
    command = lane.add_parser("failover", help="move a logical lane to the spare lane")
    command.add_argument("logical", type=int)
    command.add_argument("--to", type=int, default=SPARE_LANE)
    command = lane.add_parser("failback", help="move a logical lane back to its own physical lane")
    command.add_argument("logical", type=int)
    command = lane.add_parser("swap", help="exchange the physical lanes of two logical lanes")
    command.add_argument("first", type=int)
    command.add_argument("second", type=int)

    capture = commands.add_parser("trace", help="trace capture").add_subparsers(dest="action", required=True)
    command = capture.add_parser("arm")
    command.add_argument("--pre", type=number)
    command.add_argument("--post", type=number)
    command.add_argument("--match", type=number, help="TRACE_MATCH value: code, mask << 8, enable << 16")
    capture.add_parser("trigger")
    capture.add_parser("stop")
    capture.add_parser("status")
    capture.add_parser("dump")

    command = commands.add_parser("scan", help="eye scan of links")
    command.add_argument("links", help="comma-separated links, or all")
    command.add_argument("--sweep", action="store_true", help="take the eye from the next training sweep")
    command.add_argument("--taps", action="store_true", help="list every tap")

    test = commands.add_parser("lane-test", help="PRBS-7 test pattern on physical lanes").add_subparsers(
        dest="action", required=True)
    command = test.add_parser("start")
    command.add_argument("lanes", type=lane_list, help="comma-separated physical lanes")
    command = test.add_parser("error", help="insert one bit error on each named lane")
    command.add_argument("lanes", type=lane_list)
    test.add_parser("stop")
    test.add_parser("status")

    commands.add_parser("session", help="run command lines from standard input on one connection")

    command = commands.add_parser("check-registers", help="compare every register after reset with the table")
    command.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE",
                         help="roc_top parameter of the build, e.g. TRAIN_PERIOD=60000")
    return main


# TABLES
def table(rows, columns):
    widths = [max(len(str(title)), *(len(str(row.get(key, ""))) for row in rows)) for title, key in columns]
    lines = ["  ".join(str(title).ljust(width) for (title, _), width in zip(columns, widths))]
    for row in rows:
        lines.append("  ".join(str(row.get(key, "")).ljust(width) for (_, key), width in zip(columns, widths)))
    return "\n".join(line.rstrip() for line in lines)


def yes(value):
    return "yes" if value else "no"


def print_status(result):
    pll = result["pll"]
    print(f"PLL A {'locked' if pll['a_locked'] else 'UNLOCKED'}{', lost since clear' if pll['a_lost'] else ''}, "
          f"PLL B {'locked' if pll['b_locked'] else 'UNLOCKED'}{', lost since clear' if pll['b_lost'] else ''}")
    held = [domain for domain, value in result["in_reset"].items() if value]
    print(f"domains in reset: {', '.join(held) or 'none'}, soft reset bits {result['soft_reset']:#x}")
    links = result["links"]
    if "error" in links:
        print(f"links: {links['error']}")
    else:
        print(f"sequencer {links['sequencer']}, {links['trains']} trains started")
        rows = [dict(row, trained=yes(row["trained"]), locked=yes(row["locked"]), present=yes(row["present"]),
                     unconfirmed=yes(row["unconfirmed"]))
                for row in links["links"]]
        print(table(rows, [("link", "link"), ("trained", "trained"), ("locked", "locked"),
                           ("present", "present"), ("unconfirmed", "unconfirmed"), ("tap", "tap"),
                           ("word", "word_offset"), ("bit", "bit_offset"), ("errors", "start_errors"),
                           ("losses", "lock_losses"), ("realigned", "realignments")]))
    core = result["core"]
    if "error" in core:
        print(f"core: {core['error']}")
    else:
        print(f"core: train {core['train']}, {core['frames']} frames, {core['drops']} dropped, "
              f"{core['abandons']} abandoned, present {core['present']:#06x}, unconfirmed {core['unconfirmed']:#06x}, "
              f"{core['frames_per_train']} frames a train")
    lanes = result["lanes"]
    if "error" in lanes:
        print(f"lanes: {lanes['error']}")
    else:
        rows = [dict(row, switch="-" if row["switch"] is None else
                     f"frame {row['switch']['number']} on {row['switch']['physical']}") for row in lanes["lanes"]]
        print(table(rows, [("lane", "logical"), ("target", "target"), ("in use", "in_use"),
                           ("lane frames", "lane_frames"), ("last switch", "switch")]))
        print(f"REFUSED {'set' if lanes['refused'] else 'clear'}, "
              f"lanes in test: {','.join(str(lane) for lane in lanes['in_test']) or 'none'}")


def print_eye(eye, taps):
    what = "eye" if eye.get("complete", True) else "aborted, open run"
    if not eye["closed"]:
        what += " of at least"
    if eye["first_tap"] is None:
        print(f"link {eye['link']} ({eye['source']}): no error-free tap among {eye['measured']} measured")
    else:
        print(f"link {eye['link']} ({eye['source']}): {what} {eye['width_taps']} taps, {eye['width_ps']} ps, "
              f"taps {eye['first_tap']} to {eye['last_tap']}, {eye['measured']} of 128 taps measured"
              + (f", {eye['unmeasured_in_eye']} unmeasured inside" if eye["unmeasured_in_eye"] else ""))
    # one character a tap: . no error, digit or # errors, blank not measured
    line = "".join(" " if not entry["measured"] else "." if entry["errors"] == 0
                   else str(min(entry["errors"], 9)) if entry["errors"] < 10 else "#" for entry in eye["entries"])
    print(f"  |{line}|")
    if taps:
        print(table(eye["entries"], [("tap", "tap"), ("errors", "errors"), ("words", "words"),
                                     ("measured", "measured"), ("written", "written")]))


def print_trace(result):
    print(f"trace {result['state']}{', triggered' if result['triggered'] else ''}, {result['length']} entries, "
          f"trigger at {result['position']}, {result['lost']} lost")
    for index, event in enumerate(result.get("events", [])):
        print(f"{index:5d} {event['time']:10d} {event['code']:02x} {event['event']:<20} {trace.describe(event)}")


# RUN
def run(arguments, board):
    command = arguments.command
    if command == "identity":
        return board.identity()
    if command == "status":
        return board.status()
    if command == "read":
        value = board.raw_read(arguments.register)
        return {"register": arguments.register, "value": value}
    if command == "write":
        board.raw_write(arguments.register, arguments.value)
        return {"register": arguments.register, "value": arguments.value}
    if command == "burst":
        return {"register": arguments.register, "words": board.raw_burst(arguments.register, arguments.count)}
    if command == "reset":
        return board.host_reset() if arguments.domain == "host" else board.soft_reset(arguments.domain)
    if command == "train":
        return board.training(arguments.restart)
    if command == "lane":
        if arguments.action == "failover":
            return board.failover(arguments.logical, arguments.to)
        if arguments.action == "failback":
            return board.failback(arguments.logical)
        return board.swap(arguments.first, arguments.second)
    if command == "trace":
        if arguments.action == "arm":
            return board.trace_arm(arguments.pre, arguments.post, arguments.match)
        return getattr(board, f"trace_{arguments.action}")()
    if command == "scan":
        links = range(16) if arguments.links == "all" else [int(link) for link in arguments.links.split(",")]
        return {"eyes": [board.sweep_eye(link) if arguments.sweep else board.eye_scan(link) for link in links]}
    if command == "lane-test":
        if arguments.action == "start":
            return board.lane_test(arguments.lanes)
        if arguments.action == "error":
            return board.lane_test_error(arguments.lanes)
        if arguments.action == "stop":
            return board.lane_test([])
        return board.lane_test_status()
    if command == "check-registers":
        parameters = {}
        for item in arguments.parameter:
            name, _, value = item.partition("=")
            parameters[name] = int(value, 0)
        rows = board.check_registers(parameters)
        return {"registers": rows, "failed": sum(1 for row in rows if not row["ok"])}
    raise RocError(f"unknown command {command}")


def show(arguments, result):
    command = arguments.command
    if command == "status":
        print_status(result)
    elif command == "identity":
        print(f"IDENTITY {result['identity']}, version {result['version']}")
    elif command in ("read", "write"):
        print(f"{arguments.register} = {result['value']:#010x}")
    elif command == "burst":
        for index, word in enumerate(result["words"]):
            print(f"{index:5d} {word:#010x}")
    elif command == "train":
        print_status({"pll": {"a_locked": True, "b_locked": True, "a_lost": False, "b_lost": False},
                      "in_reset": {}, "soft_reset": 0, "links": result, "core": {"error": "not read"},
                      "lanes": {"error": "not read"}})
    elif command == "trace":
        print_trace(result)
    elif command == "scan":
        for eye in result["eyes"]:
            print_eye(eye, arguments.taps)
    elif command == "check-registers":
        rows = [dict(row, read="" if "read" not in row else f"{row['read']:#010x}",
                     expected="" if row.get("expected") is None else f"{row['expected']:#010x}",
                     result="ok" if row["ok"] else "; ".join(row.get("problems", ["differs"])),
                     at=f"{row['address']:#04x}") for row in result["registers"]]
        print(table(rows, [("address", "at"), ("name", "name"), ("check", "check"), ("read", "read"),
                           ("reset", "expected"), ("result", "result")]))
        print(f"{len(rows) - result['failed']} passed, {result['failed']} failed")
    elif command == "lane-test":
        print(f"lanes in test: {','.join(str(lane) for lane in result['in_test']) or 'none'} "
              f"(LANE_TEST {result['value']:#06x})")
    elif command == "lane":
        steps = result.get("steps", [result])
        for step in steps:
            record = step["record"]
            where = f"first lane frame {record['number']} on physical lane {record['physical']}" if record else "no record"
            print(f"logical lane {step['logical']} -> physical lane {step['physical']}: "
                  f"{'switched' if step['switched'] else 'already there'}, {where}")
    else:
        for key, value in result.items():
            print(f"{key}: {value}")


def execute(arguments, board):
    """Runs one parsed command and prints its result. Returns the exit code."""
    try:
        result = run(arguments, board)
    except RocError as error:
        partial = getattr(error, "result", None)
        if arguments.json:
            report = {"error": type(error).__name__, "message": str(error)}
            if partial is not None:
                report["result"] = partial
            print(json.dumps(report))
        elif partial is not None:
            show(arguments, partial)
        sys.stdout.flush()
        print(f"roc-host: {type(error).__name__}: {error}", file=sys.stderr)
        return error.exit_code
    if arguments.json:
        print(json.dumps(result, indent=None if arguments.command_line else 1))
    else:
        show(arguments, result)
    sys.stdout.flush()
    if arguments.command == "check-registers" and result["failed"]:
        return 9
    return 0


def session(arguments, board, lines):
    """One command a line, on the connection that is already open. The first failure sets the
    exit code and the session goes on."""
    status = 0
    prefix = ["--json"] if arguments.json else []
    for line in lines:
        words = shlex.split(line, comments=True)
        if not words:
            continue
        if not arguments.json:
            print(f"$ roc-host {' '.join(words)}")
        try:
            command = parser().parse_args(prefix + words)
        except SystemExit:
            status = status or 2
            continue
        if command.command == "session":
            continue
        command.command_line = True
        code = execute(command, board)
        status = status or code
    return status


def main(argv=None, lines=None):
    arguments = parser().parse_args(argv)
    arguments.command_line = False
    try:
        if arguments.transport == "sim":
            if arguments.port is None:
                raise RocError("the sim transport needs --port")
            transport = SimTransport(arguments.port, arguments.host)
            timeout = 60.0 if arguments.timeout is None else arguments.timeout
        else:
            transport = Ft232hTransport(arguments.url)
            timeout = 2.0 if arguments.timeout is None else arguments.timeout
    except RocError as error:
        print(f"roc-host: {type(error).__name__}: {error}", file=sys.stderr)
        return error.exit_code
    try:
        board = Board(Bridge(transport, timeout), wait_s=arguments.wait)
        if arguments.command == "session":
            return session(arguments, board, sys.stdin if lines is None else lines)
        return execute(arguments, board)
    finally:
        transport.close()


def entry():
    sys.exit(main())


if __name__ == "__main__":
    entry()

#!/usr/bin/env python3
# a span whose last bit was confirmed while it was open may leave after its next span began only behind
# the replay of that bit, late only for replays of other lanes served first
import argparse
import re
import sys

REPLAY_CYCLES = 400
OPEN_BOUND = 6 + 16 * 4 + 40
REQUEST_CYCLES = 4
ENGINE_GAP = 3

LINE = re.compile(r"^trace (\d+) (.*)$")


def first(events, pattern, after=-1, before=None):
    for cycle, text in events:
        if cycle > after and (before is None or cycle < before) and re.fullmatch(pattern, text):
            return cycle, re.fullmatch(pattern, text)
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--channel", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()
    channel = args.channel
    bit = args.bit

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL no log: {error}")
        return 1
    events = [(int(m.group(1)), m.group(2)) for m in map(LINE.match, lines) if m]
    if not events:
        print(f"FAIL no trace lines in {args.log}")
        return 1

    failures = []
    rows = []

    def need(name, cycle):
        if cycle is None:
            failures.append(f"no {name} in the trace")
            return False
        rows.append((cycle, name))
        return True

    ch = f"ch{channel}"
    handshake, _ = first(events, rf"tracking link {ch} bit {bit} value 1 handshake.*")
    taken, _ = first(events, rf"{ch} confirmation 1 taken", after=handshake if handshake else -1)
    last, _ = first(events, rf"{ch} lag 15 epoch \d+ last of span", after=taken if taken else -1)
    request, _ = first(events, rf"{ch} replay request bit {bit}")
    if not (need("tracking-link handshake", handshake) and need("confirmation taken by the lane", taken)
            and need("last lag sum of the bit", last) and need("replay request", request)):
        return report(rows, failures)
    port_next, _ = first(events, rf"{ch} port lag 0 epoch \d+", after=last)
    lane_next, _ = first(events, rf"{ch} lag 0 epoch \d+ next span", after=last)
    load, _ = first(events, rf"engine state 1 serving {ch}", after=request)
    live, _ = first(events, rf"engine {ch} replay live 1", after=request)
    done, _ = first(events, rf"{ch} replay done", after=request)
    release, _ = first(events, rf"{ch} release \(resolved 1.*", after=lane_next if lane_next else last)
    offered, _ = first(events, rf"obuf {ch} lag 0 epoch {bit} offered", after=last)
    for name, cycle in (("first lag sum of the next span at the port", port_next),
                        ("first lag sum of the next span in the lane", lane_next),
                        ("engine load of the replay", load), ("replay running", live), ("replay done", done),
                        ("release", release), ("first word offered", offered)):
        need(name, cycle)
    if failures:
        return report(rows, failures)

    # replays of other lanes that held the engine between the request and the load
    ahead = []
    for cycle, text in events:
        match = re.fullmatch(r"engine (ch\d+) replay live 1", text)
        if match and match.group(1) != ch and request - REPLAY_CYCLES < cycle < load:
            end, _ = first(events, rf"engine {match.group(1)} replay live 0", after=cycle)
            ahead.append((match.group(1), cycle, end))
            rows.append((cycle, f"replay of {match.group(1)} running, to {end}"))
    idle = max([end for _, _, end in ahead if end is not None], default=request)

    if not taken < last:
        failures.append("the confirmation came after the bit's last lag sum")
    if request - last > REQUEST_CYCLES:
        failures.append(f"replay request {request - last} cycles after the bit's last lag sum")
    if any(end is None or end > load for _, _, end in ahead):
        failures.append("another lane's replay still running at the load")
    if load - idle > ENGINE_GAP:
        failures.append(f"engine load {load - idle} cycles after the engine was free")
    if not live < lane_next < done:
        failures.append("no replay of the bit running when the next span began")
    if release != done + 1:
        failures.append(f"release {release - done} cycles after the replay ended")
    if offered - done > OPEN_BOUND:
        failures.append(f"first word {offered - done} cycles after the replay ended, above {OPEN_BOUND}")
    if done - last > REPLAY_CYCLES * (1 + len(ahead)):
        failures.append(f"replay ended {done - last} cycles after the bit's last lag sum, "
                        f"above {REPLAY_CYCLES} for each of {1 + len(ahead)} replays")

    print(f"{ch} bit {bit}: first word {offered - port_next} cycles after the next span's first lag sum, "
          f"{offered - done} after the replay ended, replay ended {done - last} cycles after the bit's "
          f"last lag sum behind {len(ahead)} other replays")
    return report(rows, failures)


def report(rows, failures):
    for cycle, name in sorted(rows):
        print(f"  {cycle:>8}  {name}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS the span was held only by the replay of its last bit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

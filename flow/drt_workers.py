#!/usr/bin/env python3
"""Time per detailed-routing worker, for the routing-time analysis of runs/route-04.rst.

  openroad ... (detailed_route -verbose 2) | python3 flow/drt_workers.py stamp > LOG
  python3 flow/drt_workers.py analyze LOG [ITERATION]

'stamp' puts the epoch time in front of each line of the router's log. 'analyze' pairs each
worker's start line ('start DR worker (BOX) ...') with its time line ('time (INIT/ROUTE/POST) ...')
by start time, since the threads' lines interleave, and prints the time spent per 10 um square of
the die (north row first), the share of it in the worker's set-up (INIT) and the slowest workers.
"""
import collections
import re
import sys
import time


def stamp():
    for line in sys.stdin:
        sys.stdout.write(f"{time.time():.2f} {line}")
        sys.stdout.flush()


def analyze(path, iteration):
    running, done, current = [], [], None
    for line in open(path, errors="replace"):
        head, _, body = line.partition(" ")
        try:
            now = float(head)
        except ValueError:
            sys.exit(f"drt_workers: line without a time stamp: {line.strip()[:80]}")
        m = re.search(r"Start (\d+)\w* optimization iteration", body)
        if m:
            current, running = int(m.group(1)), []
            continue
        if current != iteration:
            continue
        m = re.match(r"start DR worker \(BOX\) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        if m:
            running.append((now, tuple(float(v) for v in m.groups())))
            continue
        m = re.match(r"time \(INIT/ROUTE/POST\) (\S+) (\S+) (\S+)", body)
        if m:
            init, route, post = (float(v) for v in m.groups())
            if not running:
                sys.exit("drt_workers: a worker ended that never started")
            k = min(range(len(running)), key=lambda i: abs(now - running[i][0] - init - route - post))
            start, box = running.pop(k)
            done.append((box, init, route, now - start - init - route - post))
    if not done:
        sys.exit(f"drt_workers: no worker of iteration {iteration} in {path}")
    total = collections.Counter()
    setup = collections.Counter()
    for box, init, route, _ in done:
        key = (int((box[0] + box[2]) / 20), int((box[1] + box[3]) / 20))
        total[key] += init + route
        setup[key] += init
    nx = max(k[0] for k in total) + 1
    ny = max(k[1] for k in total) + 1
    print(f"iteration {iteration}: {len(done)} workers, {len(running)} still running; "
          f"set-up {sum(d[1] for d in done) / 3600:.2f} h, routing {sum(d[2] for d in done) / 3600:.2f} h; "
          f"worst pairing error {max(abs(d[3]) for d in done):.2f} s")
    print("worker seconds per 10 um square, north row first")
    for j in range(ny - 1, -1, -1):
        print("".join(f"{total[(i, j)]:6.0f}" for i in range(nx)))
    print("set-up share per 10 um square (%)")
    for j in range(ny - 1, -1, -1):
        print("".join(f"{100 * setup[(i, j)] / total[(i, j)] if total[(i, j)] else 0:6.0f}" for i in range(nx)))
    print("slowest workers")
    for box, init, route, _ in sorted(done, key=lambda d: -(d[1] + d[2]))[:10]:
        print(f"  ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um: set-up {init:.0f} s, routing {route:.0f} s")


if __name__ == "__main__":
    if len(sys.argv) >= 2 and sys.argv[1] == "stamp":
        stamp()
    elif len(sys.argv) >= 3 and sys.argv[1] == "analyze":
        analyze(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 0)
    else:
        sys.exit(__doc__)

import argparse
import itertools
import multiprocessing
import random
import sys
from collections import deque

import numpy as np

# one slot of dfe_clk is 625/384 cycles of clk (1.0 GHz against 614.4 MHz)
SLOT_NUMERATOR = 625
SLOT_DENOMINATOR = 384
SLOTS_PER_ROUND = 10

DECIM_LCM = 720720
CAPACITY_PER_LANE = 30
TAPS_TOTAL_LIMIT = 1024

# the shared mixer hands subband r of a sample to its packer MIX_LATENCY + r cycles after arrival
MIX_LATENCY = 4
ISSUE_LATENCY = 1
PIPE_LATENCY = 8
FIFO_DEPTH = 16
PACKER_WORDS = 2


def tap_step(lanes):
    return 8 if lanes == 4 else 24


def admitted(config, lanes=4):
    step = tap_step(lanes)
    for taps, decim in config:
        if taps % step or taps < step or taps > 512:
            return False
        if decim < 2 or decim > 16:
            return False
    if sum(taps for taps, _ in config) > TAPS_TOTAL_LIMIT:
        return False
    load = sum(taps * (DECIM_LCM // decim) for taps, decim in config)
    return load <= CAPACITY_PER_LANE * lanes * DECIM_LCM


def load_ratio(config, lanes=4):
    return sum(taps / decim for taps, decim in config) / (CAPACITY_PER_LANE * lanes)


def arrival_times(count, antenna=0, phase=0, jitter_seed=None):
    slots = SLOTS_PER_ROUND * np.arange(count, dtype=np.int64) + antenna
    times = (phase + slots * SLOT_NUMERATOR) // SLOT_DENOMINATOR
    if jitter_seed is not None:
        # synchronizer uncertainty: a sample may show up one cycle late, never out of order
        times = times + np.random.default_rng(jitter_seed).integers(0, 2, count)
    return times


def read_cycle(output, word, taps, lanes):
    # array cycle in which a job reads a ring word from RAM, or None if it never does
    # the newer half (side A) reads a word at its first use, the older half (side B) at its last
    # use, which is the order of RAM reads that the two-word operand windows allow
    half = taps // 2
    newer = []
    older = []
    for sample in range(4 * word, 4 * word + 4):
        pair = output - sample
        if 0 <= pair < half:
            newer.append(pair // lanes)
        pair = sample - (output - taps + 1)
        if 0 <= pair < half:
            older.append(pair // lanes)
    uses = []
    if newer:
        uses.append(min(newer))
    if older:
        uses.append(max(older))
    return max(uses) if uses else None


def is_due(sample, taps, decim):
    return sample % decim == decim - 1 and sample >= taps - 1


class Job:
    __slots__ = ("subband", "output", "cycles", "before", "queued", "ready")

    def __init__(self, subband, output, cycles, before, queued):
        self.subband = subband
        self.output = output
        self.cycles = cycles
        self.before = before
        self.queued = queued
        self.ready = queued + ISSUE_LATENCY


def simulate(config, lanes=4, rule="exact", samples=3000, phase=0, antenna=0, jitter_seed=None,
             stop_at=None):
    count = len(config)
    taps = [entry[0] for entry in config]
    decim = [entry[1] for entry in config]
    job_cycles = [t // (2 * lanes) for t in taps]
    arrivals = arrival_times(samples, antenna, phase, jitter_seed)
    packer_samples = samples if stop_at is None else stop_at

    # only completed words and due outputs change the schedule
    numbers = np.arange(packer_samples)
    parts = []
    for s in range(count):
        due = (numbers % decim[s] == decim[s] - 1) & (numbers >= taps[s] - 1)
        chosen = numbers[(numbers % 4 == 3) | due]
        parts.append((arrivals[chosen] + MIX_LATENCY + s, np.full(len(chosen), s), chosen))
    if parts:
        times = np.concatenate([part[0] for part in parts])
        owners = np.concatenate([part[1] for part in parts])
        which = np.concatenate([part[2] for part in parts])
        order = np.lexsort((owners, times))
        event_time = times[order].tolist()
        event_subband = owners[order].tolist()
        event_sample = which[order].tolist()
    else:
        event_time, event_subband, event_sample = [], [], []
    event_total = len(event_time)

    queue = deque()
    open_jobs = {}
    pending = [deque() for _ in range(count)]
    queued_cycles = 0
    executed = 0

    depth_max = 0
    depth_histogram = {}
    write_wait_max = 0
    latency_max = 0
    array_cycles = 0
    write_cycles = 0
    finish_by_output = []
    first_queued = None
    last_finish = 0

    def gate_cycles(s, word):
        # array cycles still to run before the write of this word may go, 0 if it may go now
        hi = 4 * word + 2
        d = decim[s]
        last = ((hi - (d - 1)) // d) * d + (d - 1)
        if last < taps[s] - 1:
            return 0
        job = open_jobs.get((s, last))
        if job is None:
            return 0
        if rule == "conservative":
            need = job.before + job.cycles - executed
            return max(need, 0)
        old = word - taps[s] // 4
        if old < 0:
            return 0
        use = read_cycle(last, old, taps[s], lanes)
        if use is None:
            return 0
        return max(job.before + use + 1 - executed, 0)

    t = 0
    index = 0
    while True:
        while index < event_total and event_time[index] <= t:
            s = event_subband[index]
            n = event_sample[index]
            at = event_time[index]
            if n % 4 == 3:
                pending[s].append((n // 4, at + 1))
                depth = len(pending[s])
                depth_histogram[depth] = depth_histogram.get(depth, 0) + 1
                depth_max = max(depth_max, depth)
            if is_due(n, taps[s], decim[s]):
                job = Job(s, n, job_cycles[s], queued_cycles, at)
                if first_queued is None:
                    first_queued = at
                queued_cycles += job.cycles
                queue.append(job)
                open_jobs[(s, n)] = job
            index += 1

        chosen = None
        limit = None
        for s in range(count):
            if not pending[s]:
                continue
            word, ready = pending[s][0]
            if ready > t:
                limit = ready - t if limit is None else min(limit, ready - t)
                continue
            need = gate_cycles(s, word)
            if need == 0:
                if chosen is None or ready < pending[chosen][0][1]:
                    chosen = s
            else:
                limit = need if limit is None else min(limit, need)

        if chosen is not None:
            word, ready = pending[chosen].popleft()
            write_wait_max = max(write_wait_max, t - ready)
            write_cycles += 1
            t += 1
            continue

        if queue and queue[0].ready <= t:
            head = queue[0]
            step = head.before + head.cycles - executed
            if index < event_total:
                step = min(step, event_time[index] + 1 - t)
            if limit is not None:
                step = min(step, limit)
            step = max(step, 1)
            executed += step
            array_cycles += step
            t += step
            if executed == head.before + head.cycles:
                last_finish = t
                latency_max = max(latency_max, t - head.queued)
                finish_by_output.append((head.output, t))
                queue.popleft()
                del open_jobs[(head.subband, head.output)]
            continue

        candidates = []
        if index < event_total:
            candidates.append(event_time[index])
        if queue:
            candidates.append(queue[0].ready)
        if limit is not None:
            candidates.append(t + limit)
        if not candidates:
            if any(pending):
                raise RuntimeError("write stuck with an empty job queue")
            break
        t = max(t + 1, min(candidates))

    end_time = t
    if first_queued is None:
        first_queued = 0

    # swap drain: the swap sample waits until every job of an earlier output has left post
    drain_max = 0
    fifo_max = 0
    drain_worst_sample = None
    first_swap = max(taps) if taps else 0
    if finish_by_output and first_swap < packer_samples:
        finish_by_output.sort()
        outputs = np.array([f[0] for f in finish_by_output])
        finished = np.maximum.accumulate(np.array([f[1] for f in finish_by_output]))
        swaps = np.arange(first_swap, packer_samples)
        before = np.searchsorted(outputs, swaps, side="left") - 1
        swaps = swaps[before >= 0]
        before = before[before >= 0]
        if len(swaps):
            done = finished[before] + PIPE_LATENCY
            drain = np.maximum(done - arrivals[swaps], 0)
            waiting = np.maximum(np.searchsorted(arrivals, done, side="right") - swaps, 1)
            worst_index = int(np.argmax(drain))
            drain_max = int(drain[worst_index])
            drain_worst_sample = int(swaps[worst_index])
            fifo_max = int(waiting.max())

    return {
        "depth_max": depth_max,
        "depth_histogram": depth_histogram,
        "drops": {p: sum(v for d, v in depth_histogram.items() if d > p) for p in (1, 2, 3)},
        "write_wait_max": write_wait_max,
        "latency_max": latency_max,
        "array_cycles": array_cycles,
        "write_cycles": write_cycles,
        "utilization": array_cycles / max(end_time - first_queued, 1),
        "drain_max": drain_max,
        "drain_sample": drain_worst_sample,
        "fifo_max": fifo_max,
        "end_time": end_time,
        "last_finish": last_finish,
    }


def simulate_cycles(config, lanes=4, rule="exact", samples=400, phase=0):
    # plain cycle by cycle version of simulate, kept to cross-check the event skipping there
    count = len(config)
    taps = [entry[0] for entry in config]
    decim = [entry[1] for entry in config]
    arrivals = arrival_times(samples, 0, phase).tolist()
    entries = {}
    for n in range(samples):
        for s in range(count):
            entries.setdefault(arrivals[n] + MIX_LATENCY + s, []).append((s, n))
    queue = deque()
    progress = {}
    pending = [deque() for _ in range(count)]
    depth_max = 0
    write_wait_max = 0
    latency_max = 0
    last_entry = max(entries)
    t = 0
    while t <= last_entry or queue or any(pending):
        for s, n in entries.get(t, []):
            if n % 4 == 3:
                pending[s].append((n // 4, t + 1))
                depth_max = max(depth_max, len(pending[s]))
            if is_due(n, taps[s], decim[s]):
                queue.append([s, n, taps[s] // (2 * lanes), t])
                progress[(s, n)] = 0

        chosen = None
        for s in range(count):
            if not pending[s] or pending[s][0][1] > t:
                continue
            word = pending[s][0][0]
            free = True
            for (owner, output), done in progress.items():
                if owner != s or output > 4 * word + 2:
                    continue
                if rule == "conservative":
                    free = False
                    break
                old = word - taps[s] // 4
                use = read_cycle(output, old, taps[s], lanes) if old >= 0 else None
                if use is not None and done <= use:
                    free = False
                    break
            if free and (chosen is None or pending[s][0][1] < pending[chosen][0][1]):
                chosen = s
        if chosen is not None:
            word, ready = pending[chosen].popleft()
            write_wait_max = max(write_wait_max, t - ready)
        elif queue and queue[0][3] + ISSUE_LATENCY <= t:
            head = queue[0]
            progress[(head[0], head[1])] += 1
            if progress[(head[0], head[1])] == head[2]:
                latency_max = max(latency_max, t + 1 - head[3])
                del progress[(head[0], head[1])]
                queue.popleft()
        t += 1
    return depth_max, write_wait_max, latency_max


def cross_check(task):
    config, lanes, rule, phase = task
    slow = simulate_cycles(config, lanes, rule, 1000, phase)
    fast = simulate(config, lanes=lanes, rule=rule, samples=1000, phase=phase)
    return config, rule, slow, (fast["depth_max"], fast["write_wait_max"], fast["latency_max"])


def swap_drain(config, lanes, rule, samples, phase, swap_sample):
    # rerun with the mixer stopped at the swap sample, so later words and jobs no longer compete
    result = simulate(config, lanes=lanes, rule=rule, samples=samples, phase=phase, stop_at=swap_sample)
    arrivals = arrival_times(samples, 0, phase)
    done = result["last_finish"] + PIPE_LATENCY
    drain = max(done - int(arrivals[swap_sample]), 0)
    waiting = max(int(np.searchsorted(arrivals, done, side="right")) - swap_sample, 1)
    return drain, waiting


def maximal_fill(decims, lanes, rng, balanced):
    step = tap_step(lanes)
    config = [[step, d] for d in decims]
    if not admitted(config, lanes):
        return None
    if balanced:
        while True:
            trial = [[taps + step, d] for taps, d in config]
            if not admitted(trial, lanes):
                break
            config = trial
    grown = True
    while grown:
        grown = False
        order = list(range(len(config)))
        rng.shuffle(order)
        for s in order:
            config[s][0] += step
            if admitted(config, lanes):
                grown = True
                break
            config[s][0] -= step
    return [tuple(entry) for entry in config]


def named_classes(lanes):
    if lanes == 4:
        return {
            "4 x 256/9, sum N 1024": [(256, 9)] * 4,
            "3 x 256/8 + 256/16": [(256, 8)] * 3 + [(256, 16)],
            "3 x 256/8 + 192/8, all due together": [(256, 8)] * 3 + [(192, 8)],
            "4 x 240/8": [(240, 8)] * 4,
            "2 x 512/9": [(512, 9)] * 2,
            "512/5 + 136/8": [(512, 5), (136, 8)],
            "2 x 512/16": [(512, 16)] * 2,
            "480/4": [(480, 4)],
            "240/2": [(240, 2)],
            "4 x 120/4": [(120, 4)] * 4,
            "4 x 56/2": [(56, 2)] * 4,
            "4 x 8/2": [(8, 2)] * 4,
            "4 x 208/7": [(208, 7)] * 4,
            "4 x 200/7": [(200, 7)] * 4,
            "2 x 256/9 + 256/11 + 256/13": [(256, 9), (256, 9), (256, 11), (256, 13)],
            "8/2 + 3 x 336/13": [(8, 2)] + [(336, 13)] * 3,
            "512/16 + 3 x 144/5": [(512, 16), (144, 5), (144, 5), (144, 5)],
        }
    return {
        "4 x 240/11": [(240, 11)] * 4,
        "2 x 504/12": [(504, 12)] * 2,
        "360/4": [(360, 4)],
        "4 x 144/7": [(144, 7)] * 4,
        "3 x 264/12 + 216/12": [(264, 12)] * 3 + [(216, 12)],
        "4 x 24/2": [(24, 2)] * 4,
        "3 x 48/2 + 24/2": [(48, 2)] * 3 + [(24, 2)],
        "168/2": [(168, 2)],
    }


def grid_configs(lanes, seed=1):
    rng = random.Random(seed)
    configs = []
    for count in range(1, 5):
        for decims in itertools.combinations_with_replacement(range(2, 17), count):
            for balanced in (True, False):
                config = maximal_fill(list(decims), lanes, rng, balanced)
                if config is not None:
                    configs.append(config)
    unique = []
    seen = set()
    for config in configs:
        key = tuple(config)
        if key not in seen:
            seen.add(key)
            unique.append(config)
    return unique


def random_configs(lanes, number, seed=2):
    rng = random.Random(seed)
    step = tap_step(lanes)
    configs = []
    while len(configs) < number:
        count = rng.randint(1, 4)
        config = [(step * rng.randint(1, 512 // step), rng.randint(2, 16)) for _ in range(count)]
        if admitted(config, lanes) and load_ratio(config, lanes) >= 0.9:
            configs.append(config)
    return configs


def classify(config):
    parts = ["%d subband%s" % (len(config), "" if len(config) == 1 else "s")]
    if any(d % 2 for _, d in config):
        parts.append("odd D")
    else:
        parts.append("even D")
    return ", ".join(parts)


def run_one(task):
    config, lanes, rule, samples, phases, options = task
    runs = [(phase, None) for phase in phases]
    if options.get("jitter"):
        runs += [(phase, 1000 + phase) for phase in phases]
    merged = None
    for phase, seed in runs:
        result = simulate(config, lanes=lanes, rule=rule, samples=samples, phase=phase, jitter_seed=seed)
        result["drain_exact"], result["fifo_exact"] = 0, 0
        if options.get("exact_drain") and result["drain_sample"] is not None and seed is None:
            result["drain_exact"], result["fifo_exact"] = swap_drain(
                config, lanes, rule, samples, phase, result["drain_sample"])
        if merged is None:
            merged = dict(result)
            merged["drops"] = dict(result["drops"])
            continue
        for key in ("depth_max", "write_wait_max", "latency_max", "drain_max", "fifo_max",
                    "drain_exact", "fifo_exact"):
            merged[key] = max(merged[key], result[key])
        for words in merged["drops"]:
            merged["drops"][words] += result["drops"][words]
        merged["utilization"] = max(merged["utilization"], result["utilization"])
    merged["config"] = config
    merged["lanes"] = lanes
    merged["rule"] = rule
    merged["load"] = load_ratio(config, lanes)
    return merged


def run_tasks(tasks, workers):
    if workers <= 1:
        return [run_one(task) for task in tasks]
    with multiprocessing.Pool(workers) as pool:
        return pool.map(run_one, tasks, chunksize=8)


def phase_set(count, seed):
    # the arrival offsets of the eight antennas within a round
    phases = sorted(set((antenna * SLOT_NUMERATOR) % SLOT_DENOMINATOR for antenna in range(8)))
    if count >= len(phases):
        return phases
    return random.Random(seed).sample(phases, count)


def parse_config(text):
    config = []
    for item in text.split(","):
        taps, decim = item.split("/")
        config.append((int(taps), int(decim)))
    return config


def summarize(results, packer):
    classes = {}
    for result in results:
        key = classify(result["config"])
        entry = classes.setdefault(key, {
            "configs": 0, "depth": 0, "wait": 0, "latency": 0, "drain": 0, "fifo": 0,
            "drops": 0, "load": 0.0, "util": 0.0})
        entry["configs"] += 1
        entry["depth"] = max(entry["depth"], result["depth_max"])
        entry["wait"] = max(entry["wait"], result["write_wait_max"])
        entry["latency"] = max(entry["latency"], result["latency_max"])
        entry["drain"] = max(entry["drain"], result["drain_max"])
        entry["fifo"] = max(entry["fifo"], result["fifo_max"])
        entry["drops"] += result["drops"][packer]
        entry["load"] = max(entry["load"], result["load"])
        entry["util"] = max(entry["util"], result["utilization"])
    return classes


def print_classes(title, classes):
    print(title)
    header = "%-22s %7s %6s %6s %8s %8s %6s %6s %6s %6s" % (
        "class", "configs", "load", "util", "depth", "wait", "lat", "drain", "fifo", "drops")
    print(header)
    for key in sorted(classes):
        entry = classes[key]
        print("%-22s %7d %6.3f %6.3f %8d %8d %6d %6d %6d %6d" % (
            key, entry["configs"], entry["load"], entry["util"], entry["depth"], entry["wait"],
            entry["latency"], entry["drain"], entry["fifo"], entry["drops"]))
    print()


def print_named(results, packer):
    print("%-38s %5s %-12s %6s %6s %6s %6s %6s %6s %6s %6s %6s" % (
        "configuration", "lanes", "rule", "load", "depth", "wait", "lat", "drain", "fifo",
        "swap", "held", "drops"))
    for name, result in results:
        print("%-38s %5d %-12s %6.3f %6d %6d %6d %6d %6d %6d %6d %6d" % (
            name, result["lanes"], result["rule"], result["load"], result["depth_max"],
            result["write_wait_max"], result["latency_max"], result["drain_max"],
            result["fifo_max"], result["drain_exact"], result["fifo_exact"],
            result["drops"][packer]))
    print()


def worst(results, key, number=3):
    return sorted(results, key=lambda r: -r[key])[:number]


def config_name(config):
    return ",".join("%d/%d" % entry for entry in config)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.schedule")
    parser.add_argument("--check", action="store_true", help="named classes, grid and random search")
    parser.add_argument("--config", help="one configuration, e.g. 256/9,256/9,256/9,256/9")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4], choices=[3, 4])
    parser.add_argument("--rule", nargs="+", default=["exact", "conservative"],
                        choices=["exact", "conservative"])
    parser.add_argument("--packer", type=int, default=PACKER_WORDS, choices=[1, 2, 3])
    parser.add_argument("--fifo", type=int, default=FIFO_DEPTH)
    parser.add_argument("--samples", type=int, default=1600)
    parser.add_argument("--random", type=int, default=600)
    parser.add_argument("--refine", type=int, default=8, help="worst grid cases rerun in detail")
    parser.add_argument("--cross", type=int, default=24, help="configurations cross-checked cycle by cycle")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--force", action="store_true", help="run a configuration that is not admitted")
    args = parser.parse_args(argv)

    failures = []
    detail = {"exact_drain": True, "jitter": True}

    def judge(result, name):
        if result["drops"][args.packer]:
            failures.append("%s, lanes %d, %s rule: %d words dropped with a packer of %d" % (
                name, result["lanes"], result["rule"], result["drops"][args.packer], args.packer))
        if result["fifo_max"] > args.fifo:
            failures.append("%s, lanes %d, %s rule: swap needs %d FIFO entries" % (
                name, result["lanes"], result["rule"], result["fifo_max"]))

    if args.config:
        config = parse_config(args.config)
        lanes = args.lanes[0]
        if not admitted(config, lanes) and not args.force:
            print("configuration is not admitted with %d lanes (use --force)" % lanes)
            return 2
        named = []
        for rule in args.rule:
            result = run_one((config, lanes, rule, max(args.samples, 6000), phase_set(8, 0), detail))
            named.append((args.config, result))
            judge(result, args.config)
        print_named(named, args.packer)
    elif args.check:
        for lanes in args.lanes:
            tasks = []
            names = []
            for name, config in named_classes(lanes).items():
                for rule in args.rule:
                    tasks.append((config, lanes, rule, 6000, phase_set(8, 0), detail))
                    names.append(name)
            named = list(zip(names, run_tasks(tasks, args.workers)))
            print("lanes %d, packer %d, named classes, every antenna phase with and without jitter" % (
                lanes, args.packer))
            print_named(named, args.packer)
            for name, result in named:
                judge(result, name)

            # event skipping against the plain cycle loop on short runs
            configs = [c for c in grid_configs(lanes) if len(c) >= 3 and max(t for t, _ in c) <= 320]
            tasks = []
            for index, config in enumerate(random.Random(3).sample(configs, args.cross)):
                for rule in args.rule:
                    tasks.append((config, lanes, rule, phase_set(1, index)[0]))
            if args.workers <= 1:
                crossed = [cross_check(task) for task in tasks]
            else:
                with multiprocessing.Pool(args.workers) as pool:
                    crossed = pool.map(cross_check, tasks)
            for config, rule, slow, fast in crossed:
                if slow != fast:
                    failures.append("%s, lanes %d, %s rule: cycle loop gives %s, model %s" % (
                        config_name(config), lanes, rule, slow, fast))
            print("cycle by cycle cross-check: %d runs, %d differ" % (
                len(crossed), sum(1 for c in crossed if c[2] != c[3])))
            print()

            configs = grid_configs(lanes) + random_configs(lanes, args.random)
            tasks = []
            for index, config in enumerate(configs):
                for rule in args.rule:
                    tasks.append((config, lanes, rule, args.samples, phase_set(1, index), {}))
            results = run_tasks(tasks, args.workers)
            for result in results:
                judge(result, config_name(result["config"]))

            # rerun the worst grid cases on every phase, with jitter and the exact swap drain
            tasks = []
            for rule in args.rule:
                chosen = [r for r in results if r["rule"] == rule]
                picked = []
                for key in ("write_wait_max", "latency_max", "depth_max"):
                    for result in worst(chosen, key, args.refine):
                        if result["config"] not in picked:
                            picked.append(result["config"])
                for config in picked:
                    tasks.append((config, lanes, rule, 6000, phase_set(8, 0), detail))
            refined = run_tasks(tasks, args.workers)
            for result in refined:
                judge(result, config_name(result["config"]))

            for rule in args.rule:
                chosen = [r for r in results if r["rule"] == rule]
                print_classes("lanes %d, %s rule, packer %d, %d configurations" % (
                    lanes, rule, args.packer, len(chosen)), summarize(chosen, args.packer))
                again = [r for r in refined if r["rule"] == rule]
                print("worst cases rerun on every phase, with jitter")
                print_named([(config_name(r["config"]), r) for r in
                             sorted(again, key=lambda r: -r["write_wait_max"])[:8]], args.packer)
                for words in (1, 2, 3):
                    dropping = len(set(config_name(r["config"]) for r in chosen + again
                                       if r["drops"][words]))
                    print("packer of %d words: %d configurations drop" % (words, dropping))
                print()
    else:
        parser.print_help()
        return 2

    if failures:
        print("FAIL: %d cases" % len(failures))
        for line in failures[:20]:
            print("  " + line)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Reference model of the Dungloe-MXU engine: exact results and port timing."""

import argparse
import os
import sys

TILES = 8
LANES = 16
COLUMNS = 16
ACTIVATIONS = TILES * LANES
STEPS_PER_PASS = 256
WORDS_PER_PASS = TILES * COLUMNS
RING_ENTRIES = 256
RESULT_SLOTS = 12
RESULT_LATENCY = 9
MAX_PASSES = 4

MODE_RANDOM = 0
MODE_ZERO = 1
MODE_ONES = 2
MODE_INVERT = 3
MODE_FULL = 4
MODE_EDGES = 5

# case file layout, in 128-bit lines
LINE_PASS = 1
LINE_WEIGHTS = 16
LINE_EXPECT = LINE_WEIGHTS + MAX_PASSES * WORDS_PER_PASS
LINE_TIMING = LINE_EXPECT + MAX_PASSES * 16
LINE_FIRES = LINE_TIMING + 8


class Random:
    """xorshift32, the same generator as the testbench's"""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def ready_pattern(cycle):
    """res_ready of the back-pressure case: low, toggling, high and scattered, 48 cycles each"""
    segment = (cycle // 48) % 4
    if segment == 0:
        return False
    if segment == 1:
        return cycle % 2 == 1
    if segment == 2:
        return True
    return bool((((cycle * 0x9E3779B1) & 0xFFFFFFFF) >> 16) & 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def step_width(activations):
    combined = 0
    for value in activations:
        combined |= value
    return max(1, combined.bit_length())


def make_steps(seed, mode, source=None):
    """The 256 steps of a pass, each a list of 128 activations."""
    if mode == MODE_INVERT:
        return [[value ^ 0xFF for value in step] for step in source]
    rng = Random(seed)
    steps = []
    for index in range(STEPS_PER_PASS):
        if mode == MODE_RANDOM or mode == MODE_EDGES:
            width = 1 + rng.next() % 8
        elif mode == MODE_FULL:
            width = 8
        else:
            width = 1
        dense = mode == MODE_EDGES and (index < 2 or index >= STEPS_PER_PASS - 2)
        if dense:
            width = 8
        mask = (1 << width) - 1
        step = []
        for lane in range(ACTIVATIONS):
            value = rng.next() & mask
            if mode == MODE_ZERO:
                value = 0
            if dense:
                value |= 1
            step.append(value)
        forced = rng.next() % ACTIVATIONS
        if mode != MODE_ZERO:
            step[forced] |= 1 << (width - 1)
        steps.append(step)
    return steps


def make_weights(seed, previous=None):
    """128 weight words as lists of 16 signed bytes; every byte differs from `previous`."""
    rng = Random(seed)
    words = []
    for index in range(WORDS_PER_PASS):
        word = []
        for lane in range(LANES):
            value = rng.next() & 0xFF
            if previous is not None:
                old = previous[index][lane] & 0xFF
                if value == old:
                    value ^= 1 + rng.next() % 255
            word.append(to_signed(value, 8))
        words.append(word)
    return words


def invert_weights(words):
    return [[to_signed(~value, 8) for value in word] for word in words]


def weight_of(words, tile, column, lane):
    return words[COLUMNS * tile + column][lane]


def step_result(activations, words):
    """Exact dot products, computed plane by plane as the tiles do."""
    width = step_width(activations)
    result = []
    for column in range(COLUMNS):
        total = 0
        for tile in range(TILES):
            accumulator = 0
            for plane in range(width - 1, -1, -1):
                column_sum = 0
                for lane in range(LANES):
                    if (activations[LANES * tile + lane] >> plane) & 1:
                        column_sum += weight_of(words, tile, column, lane)
                accumulator = 2 * accumulator + column_sum
            total += accumulator
        result.append(total)
    return result


def direct_result(activations, words):
    return [sum(activations[i] * weight_of(words, i // LANES, column, i % LANES)
                for i in range(ACTIVATIONS)) for column in range(COLUMNS)]


def result_signature(results):
    signature = 0
    for result in results:
        for value in result:
            signature = ((signature * 0x01000193) ^ (value & 0xFFFFFF)) & 0xFFFFFFFF
    return signature


def word_value(word):
    value = 0
    for lane, weight in enumerate(word):
        value |= (weight & 0xFF) << (8 * lane)
    return value


def result_value(result):
    value = 0
    for column, total in enumerate(result):
        value |= (total & 0xFFFFFF) << (24 * column)
    return value


class Engine:
    """Cycle model of the port timing, in the specification's terms.

    Each cycle takes the link inputs and returns nothing; the fields `act_ready`,
    `wgt_ready` and `res_valid` hold the outputs of the current cycle.
    """

    def __init__(self, widths_by_step):
        self.widths = widths_by_step
        self.cycle = 0

        # fill slices
        self.input_full = False
        self.assembly = 0
        self.write_full = False
        self.write_loaded = 0
        self.write_times = []
        self.written_before = 0

        # ring and issue loop
        self.issued = 0
        self.issue_times = []
        self.state = "wait"
        self.load_word = 0
        self.steps_in_pass = 0
        self.passes = 0
        self.counter = 0
        self.word_issued_last = None
        self.step_issued_last = False

        # weight link
        self.weight_input_full = False
        self.weight_input_cycle = 0
        self.fill_half = 0
        self.fill_count = 0
        self.half_full = [False, False]

        # results
        self.queue = []
        self.fires = []
        self.freed = 0

        self.starved = 0
        self.act_ready = True
        self.wgt_ready = True
        self.res_valid = False

    def tick(self, act_accept, wgt_accept, res_ready, enable=True):
        c = self.cycle
        bank_read = self.step_issued_last
        load_read = self.word_issued_last
        # a step is stored from the cycle after its bank write, and a slot is free
        # again two cycles after its result leaves
        while self.written_before < len(self.write_times) and self.write_times[self.written_before] < c:
            self.written_before += 1
        stored_now = self.written_before - self.issued
        while self.freed < len(self.fires) and self.fires[self.freed] <= c - 2:
            self.freed += 1
        slot_free = self.issued - self.freed < RESULT_SLOTS

        # issue loop
        word_issued = None
        step_issued = False
        if self.state == "load":
            word_issued = self.load_word
            self.load_word += 1
            if self.load_word == WORDS_PER_PASS:
                self.state = "run"
                self.steps_in_pass = 0
                self.passes += 1
        elif self.counter:
            self.counter -= 1
        else:
            complete = self.state == "wait" or self.steps_in_pass == STEPS_PER_PASS
            running = self.state == "run" and self.steps_in_pass < STEPS_PER_PASS
            if complete and self.half_full[self.passes % 2] and enable:
                self.state = "load"
                word_issued = 0
                self.load_word = 1
            elif running and stored_now > 0 and slot_free and enable:
                width = self.widths[self.issued]
                self.counter = width - 1
                self.issue_times.append(c)
                self.issued += 1
                self.steps_in_pass += 1
                step_issued = True
                self.queue.append((c + width + RESULT_LATENCY, self.issued - 1))
            elif running and enable and slot_free:
                self.starved += 1
        self.word_issued_last = word_issued
        self.step_issued_last = step_issued

        # fill slices and bank write
        bank_write = (self.write_full and c >= self.write_loaded + 2 and not bank_read
                      and stored_now < RING_ENTRIES)
        transfer = self.assembly == 4 and (not self.write_full or bank_write)
        move = self.input_full and (self.assembly < 4 or transfer)
        if bank_write:
            self.write_times.append(c)
            self.write_full = False
        if transfer:
            self.write_full = True
            self.write_loaded = c
            self.assembly = 0
        if move:
            self.assembly += 1
            self.input_full = False
        if act_accept:
            assert self.act_ready, "beat accepted while act_ready is low"
            self.input_full = True

        # weight link
        weight_write = (self.weight_input_full and c >= self.weight_input_cycle + 1
                        and load_read is None and not self.half_full[self.fill_half])
        if weight_write:
            self.weight_input_full = False
            self.fill_count += 1
            if self.fill_count == WORDS_PER_PASS:
                self.half_full[self.fill_half] = True
                self.fill_half ^= 1
                self.fill_count = 0
        if load_read == WORDS_PER_PASS - 1:
            self.half_full[(self.passes - 1) % 2] = False
        if wgt_accept:
            assert self.wgt_ready, "weight beat accepted while wgt_ready is low"
            self.weight_input_full = True
            self.weight_input_cycle = c

        # result port
        if self.res_valid and res_ready:
            self.queue.pop(0)
            self.fires.append(c)

        # outputs of the next cycle
        self.cycle = c + 1
        held = int(self.input_full) + self.assembly
        self.act_ready = not (self.write_full and held >= 4)
        self.wgt_ready = (not self.weight_input_full
                          or (word_issued is None and not self.half_full[self.fill_half]))
        self.res_valid = bool(self.queue) and self.queue[0][0] <= self.cycle
        assert len(self.queue) <= RESULT_SLOTS


class Case:
    def __init__(self, name, title, passes, act_start=0, pressure=False):
        self.name = name
        self.title = title
        self.passes = passes
        self.act_start = act_start
        self.pressure = pressure

    def build(self):
        self.steps = []
        self.weights = []
        for index, spec in enumerate(self.passes):
            if spec["mode"] == MODE_INVERT:
                steps = make_steps(0, MODE_INVERT, self.steps[spec["source"]])
                words = invert_weights(self.weights[spec["source"]])
            else:
                steps = make_steps(spec["seed"], spec["mode"])
                previous = self.weights[-1] if self.weights else None
                words = make_weights(spec["seed"] ^ 0x5A5A5A5A, previous)
            self.steps.append(steps)
            self.weights.append(words)
        self.results = []
        for steps, words in zip(self.steps, self.weights):
            self.results.append([direct_result(step, words) for step in steps])

    def simulate(self, limit=200000):
        """Drive the links as the testbench does and return the engine."""
        flat_steps = [step for steps in self.steps for step in steps]
        widths = [step_width(step) for step in flat_steps]
        engine = Engine(widths)
        total_steps = len(flat_steps)
        act_sent = 0
        wgt_pass = 0
        wgt_word = 0
        wgt_wait_until = self.passes[0].get("wgt_start", 0)
        while len(engine.fires) < total_steps:
            c = engine.cycle
            act_valid = c >= self.act_start and act_sent < 4 * total_steps
            act_accept = act_valid and engine.act_ready
            wgt_valid = wgt_pass < len(self.passes) and c >= wgt_wait_until
            wgt_accept = wgt_valid and engine.wgt_ready
            engine.tick(act_accept, wgt_accept, ready_pattern(c) if self.pressure else True)
            if act_accept:
                act_sent += 1
            if wgt_accept:
                wgt_word += 1
                wgt_wait_until = c + 1 + self.passes[wgt_pass].get("wgt_gap", 0)
                if wgt_word == WORDS_PER_PASS:
                    wgt_word = 0
                    wgt_pass += 1
                    if wgt_pass < len(self.passes):
                        wgt_wait_until = max(wgt_wait_until, self.passes[wgt_pass].get("wgt_start", 0))
            if engine.cycle > limit:
                raise RuntimeError("%s: no progress after %d cycles" % (self.name, limit))
        return engine

    def check_bubbles(self, engine):
        """Recount issue bubbles from the issue times, independently of the issue rule."""
        bubbles = 0
        for index in range(1, len(engine.issue_times)):
            if index % STEPS_PER_PASS == 0:
                continue
            earliest = engine.issue_times[index - 1] + engine.widths[index - 1]
            stored_from = engine.write_times[index] + 1
            bubbles += max(0, engine.issue_times[index] - max(earliest, stored_from))
        return bubbles

    def lines(self, command):
        engine = self.simulate()
        fires = engine.fires
        flat_results = [result for results in self.results for result in results]
        for steps, words in zip(self.steps, self.weights):
            for step in steps[:3]:
                assert step_result(step, words) == direct_result(step, words)
        out = {}
        out[0] = len(self.passes) | (1 << 16) | (self.act_start << 32) | (int(self.pressure) << 64)
        for index, spec in enumerate(self.passes):
            out[LINE_PASS + index] = (spec.get("seed", 0) | (spec["mode"] << 32)
                                      | (spec.get("source", 0) << 40)
                                      | (spec.get("wgt_start", 0) << 64)
                                      | (spec.get("wgt_gap", 0) << 96))
            for word_index, word in enumerate(self.weights[index]):
                out[LINE_WEIGHTS + WORDS_PER_PASS * index + word_index] = word_value(word)
            results = self.results[index]
            base = LINE_EXPECT + 16 * index
            first = fires[STEPS_PER_PASS * index]
            last = fires[STEPS_PER_PASS * index + STEPS_PER_PASS - 1]
            out[base] = result_signature(results) | (first << 32) | (last << 64)
            for slot, step in enumerate((0, 1, STEPS_PER_PASS - 2, STEPS_PER_PASS - 1)):
                value = result_value(results[step])
                for part in range(3):
                    out[base + 1 + 3 * slot + part] = (value >> (128 * part)) & ((1 << 128) - 1)
        bubbles = 0 if self.pressure else self.check_bubbles(engine)
        out[LINE_TIMING] = (fires[-1] + 1) | (engine.starved << 32) | (bubbles << 64)
        for index in range(0, len(fires), 4):
            value = 0
            for part, fire in enumerate(fires[index:index + 4]):
                value |= fire << (32 * part)
            out[LINE_FIRES + index // 4] = value
        text = ["// generated by: %s" % command,
                "// %s" % self.title,
                "// cycles %d, starved %d, issue bubbles %d" % (fires[-1] + 1, engine.starved, bubbles)]
        for address in sorted(out):
            text.append("@%x %032x" % (address, out[address]))
        summary = {"cycles": fires[-1] + 1, "starved": engine.starved, "bubbles": bubbles,
                   "results": len(flat_results)}
        return text, summary


def all_cases():
    return [
        Case("workload", "three passes of random widths; pass 2 inverts pass 0 bit by bit",
             [{"seed": 0x1234567, "mode": MODE_RANDOM},
              {"seed": 0x2468ACE, "mode": MODE_RANDOM},
              {"mode": MODE_INVERT, "source": 0}]),
        Case("zeros", "a full ring of zero steps stored ahead, then a pass of width-1 steps",
             [{"seed": 0x00C0FFEE, "mode": MODE_ZERO, "wgt_start": 1200},
              {"seed": 0x0BADF00D, "mode": MODE_ONES}]),
        Case("passes", "stored width-1 pass, late weights, changed weights in every column",
             [{"seed": 0x13579BD, "mode": MODE_ONES, "wgt_start": 1200},
              {"seed": 0x2222221, "mode": MODE_EDGES, "wgt_start": 1660, "wgt_gap": 3},
              {"seed": 0x3333331, "mode": MODE_EDGES},
              {"seed": 0x4444441, "mode": MODE_EDGES}]),
        Case("traffic", "random widths for runs with random link timing",
             [{"seed": 0x5151515, "mode": MODE_RANDOM},
              {"seed": 0x6262626, "mode": MODE_EDGES},
              {"seed": 0x7373737, "mode": MODE_FULL}]),
        Case("pressure", "stored width-1 steps and random widths under a fixed res_ready pattern",
             [{"seed": 0x1A2B3C4, "mode": MODE_ONES, "wgt_start": 1200},
              {"seed": 0x5D6E7F8, "mode": MODE_RANDOM}], pressure=True),
        Case("reset", "two passes restarted after each reset",
             [{"seed": 0x0808080, "mode": MODE_EDGES},
              {"seed": 0x0909090, "mode": MODE_ONES}]),
    ]


def write_cases(folder, names):
    os.makedirs(folder, exist_ok=True)
    command = "python3 model/mxu_model.py cases " + folder
    if names:
        command += " " + " ".join(names)
    for case in all_cases():
        if names and case.name not in names:
            continue
        case.build()
        text, summary = case.lines(command)
        path = os.path.join(folder, case.name + ".hex")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("%s: %d results, %d cycles, starved %d, issue bubbles %d"
              % (path, summary["results"], summary["cycles"], summary["starved"], summary["bubbles"]))


def main(argv):
    parser = argparse.ArgumentParser(description="Dungloe-MXU reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the testbench's case files")
    cases.add_argument("folder")
    cases.add_argument("names", nargs="*")
    report = commands.add_parser("report", help="print a case's figures without writing it")
    report.add_argument("name")
    arguments = parser.parse_args(argv)
    if arguments.command == "cases":
        write_cases(arguments.folder, arguments.names)
    else:
        for case in all_cases():
            if case.name == arguments.name:
                case.build()
                print(case.lines("report")[1])
                return 0
        print("no case named %s" % arguments.name, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

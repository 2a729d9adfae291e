#!/usr/bin/env python3
# ============================================================================
# make_trace.py  Model trace files for the top-level testbench
# ============================================================================
"""Generate the model trace files that the testbench replays.

Writes tests/cases/model_trace_in.hex and tests/cases/model_trace_out.hex
(slot traffic) and tests/cases/model_trace_ends_in.hex and
tests/cases/model_trace_ends_out.hex (both phase range ends) from
pyxis_model.py with fixed seeds. The four files are generated and must not be
edited by hand.
"""

import itertools
import math
import pathlib
import random
import sys
from collections import Counter

from pyxis_model import BLOCK_SAMPLES, SAMPLE, STREAMS, PyxisModel

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

RESET_CYCLES = 12
TRAFFIC_SEED = 5021
ENDS_SEED = 7193

# ----------------------------------------------------------------------------
# Trace recording
# ----------------------------------------------------------------------------

def pack(samples):
    word = 0
    for stream, values in enumerate(samples):
        for k, value in enumerate(values):
            word |= (value & 0xFF) << (256 * stream + 8 * k)
    return word


class Trace:

    def __init__(self):
        self.model = PyxisModel()
        self.input_lines = []
        self.output_lines = []
        self.port = Counter()

    def cycle(self, rst_n=1, valid=0, samples=None, strobe=0, frame=0):
        if samples is None:
            samples = [[0] * BLOCK_SAMPLES for _ in range(STREAMS)]
        outputs = self.model.step(rst_n, valid, samples, strobe, frame)

        word = (rst_n << 1027 | valid << 1026 | strobe << 1025 | frame << 1024
                | pack(samples))
        self.input_lines.append(f"{word:0257x}")

        check = int(outputs["defined"])
        word = 0
        if check:
            word = (1 << 1031 | outputs["valid"] << 1028 | outputs["slip"] << 1027
                    | outputs["slip_code"] << 1025 | outputs["slot_start"] << 1024
                    | pack(outputs["samples"]))
            self.port["valid"] += outputs["valid"]
            self.port["slot_start"] += outputs["slot_start"]
            if outputs["slip"]:
                self.port[f"slip_code_{outputs['slip_code']}"] += 1
        self.output_lines.append(f"{word:0258x}")
        return outputs

    def write(self, stem):
        (CASES / f"{stem}_in.hex").write_text("\n".join(self.input_lines) + "\n")
        (CASES / f"{stem}_out.hex").write_text("\n".join(self.output_lines) + "\n")

    def summary(self, stem):
        events = self.model.events
        rows = [
            ("cycles", len(self.input_lines)),
            ("strobes accepted", events["strobe_accepted"]),
            ("strobes ignored", events["strobe_ignored"]),
            ("slot starts", events["slot_start"]),
            ("loads", events["load"]),
            ("loads with F_e != 0", events["load_projected"]),
            ("continues", events["continue"]),
            ("write-backs", events["write_back"]),
            ("east_slot_start", self.port["slot_start"]),
            ("east_valid cycles", self.port["valid"]),
        ]
        rows += [(f"slips code {code}", self.port[f"slip_code_{code}"]) for code in range(4)]
        rows.append(("STROBE_ERROR", self.model.strobe_error))
        rows.append(("entry frequencies", " ".join(
            str(value) for value in self.model.entry_frequency if value)))
        print(stem)
        for name, value in rows:
            print(f"  {name:<20} {value}")


# ----------------------------------------------------------------------------
# Source waveforms
# ----------------------------------------------------------------------------

def make_source(seed):
    """Random symbols at two samples per symbol with raised-cosine transitions."""
    rng = random.Random(seed)
    amplitude = rng.choice((40, 56, 64, 64, 80, 96, 124))
    offset = rng.uniform(0.0, 2.0)
    ppm = rng.uniform(-100.0, 100.0) * 1e-6
    symbols = [[] for _ in range(STREAMS)]

    def symbol(stream, index):
        values = symbols[stream]
        while len(values) <= index:
            values.append(rng.choice((-amplitude, amplitude)))
        return values[index]

    def block(cycle):
        samples = []
        for stream in range(STREAMS):
            values = []
            for k in range(BLOCK_SAMPLES):
                position = ((BLOCK_SAMPLES * cycle + k) * (1.0 + ppm) + offset) / 2.0
                index = math.floor(position)
                weight = (1.0 - math.cos(math.pi * (position - index))) / 2.0
                first = symbol(stream, index)
                value = first + (symbol(stream, index + 1) - first) * weight
                value += rng.uniform(-3.0, 3.0)
                values.append(max(-128, min(127, round(value))))
            samples.append(values)
        return samples

    return block


def best_patterns(table):
    """Period-4 input that gives the largest error of each sign, for every phase f.

    A period-4 input gives every tile the same 8 outputs, so one tile stands
    for all 16.  The search runs over five levels per sample.
    """
    levels = (-127, -64, 0, 64, 127)
    patterns = []
    for coefficients in table:
        largest = (0, None)
        smallest = (0, None)
        for z in itertools.product(levels, repeat=4):
            outputs = []
            for m in range(7):
                total = sum(c * z[(m + k) % 4] for k, c in enumerate(coefficients))
                outputs.append(max(-128, min(127, (total + 64) >> 7)))
            error = sum((outputs[j] - outputs[j - 2]) * outputs[j - 1] for j in (2, 4, 6))
            if error > largest[0]:
                largest = (error, z)
            if error < smallest[0]:
                smallest = (error, z)
        patterns.append({"positive": largest[1], "negative": smallest[1]})
    return patterns


def pattern_block(model, patterns, negative):
    """Block whose Gardner error has one sign at the phase the block will meet.

    The block driven now is interpolated with the phase two edges ahead, which
    is predicted from the step and the next step.
    """
    step = max(-SAMPLE + 1, min(SAMPLE - 1, model.frequency + model.proportional))
    phase = model.accumulator + model.step_register + step
    phase = max(0, min(16 * SAMPLE - 1, phase))
    z = patterns[phase >> 15 & 63]["negative" if negative else "positive"]
    shift = (phase >> 21) - model.history_length
    block = [z[(k - shift) % 4] for k in range(BLOCK_SAMPLES)]
    return [block if stream % 2 == 0 else [-value for value in block]
            for stream in range(STREAMS)]


# ----------------------------------------------------------------------------
# Slot traffic
# ----------------------------------------------------------------------------

def traffic_plan(rng):
    """Strobe drive cycles with their frame bit and whether they are accepted."""
    strobes = []
    cycle = 40

    def add(frame, spacing=None, accepted=True):
        nonlocal cycle
        strobes.append((cycle, frame, accepted))
        cycle += spacing if spacing is not None else rng.randint(12, 40)

    # Before the first frame marker
    for _ in range(3):
        add(0)

    # Frames of 5, 1 and 1 slots
    add(1)
    for _ in range(4):
        add(0)
    add(1)
    add(1)

    # Frame of 3 with an early strobe and one at the minimum spacing
    add(1)
    add(0, spacing=5)
    add(1, spacing=3, accepted=False)
    add(0)

    # Frames of assorted lengths
    for length in (6, 2, 4, 7, 3, 1, 5):
        add(1)
        for _ in range(length - 1):
            add(0)
    return strobes, cycle + 40


def make_traffic():
    rng = random.Random(TRAFFIC_SEED)
    strobes, cycles = traffic_plan(rng)
    strobe_at = {cycle: (frame, accepted) for cycle, frame, accepted in strobes}

    switch_at = {}
    pointer = 0
    for cycle, frame, accepted in strobes:
        if accepted:
            pointer = 0 if frame else (pointer + 1) % 32
            switch_at[cycle + 4] = pointer
    slot_blocks = set(switch_at)

    # Single invalid blocks and one gap of three, off the slot-start blocks
    candidates = [cycle for cycle in range(RESET_CYCLES + 4, cycles - 10)
                  if not {cycle - 1, cycle, cycle + 1, cycle + 2} & slot_blocks]
    invalid = set(rng.sample(candidates, 6))
    gap = rng.choice(candidates)
    invalid |= {gap, gap + 1, gap + 2} - slot_blocks

    sources = {}
    source = 0
    trace = Trace()
    for cycle in range(cycles):
        if cycle in switch_at:
            source = switch_at[cycle]
        if source not in sources:
            sources[source] = make_source(TRAFFIC_SEED * 64 + source)
        rst_n = int(cycle >= RESET_CYCLES)
        valid = int(rst_n and cycle not in invalid)
        frame, _ = strobe_at.get(cycle, (0, True))
        strobe = int(cycle in strobe_at)
        trace.cycle(rst_n, valid, sources[source](cycle + 1), strobe, frame)
    return trace


# ----------------------------------------------------------------------------
# Range ends
# ----------------------------------------------------------------------------

def make_ends():
    """Train source 0 to F = +8191 and source 1 to -8191, then cross both ends.

    Slots of 72 cycles alternate between the two sources so that all 64
    preamble errors of each slot are used.  A long slot of each source then
    runs the phase into the top and the bottom end of the range.
    """
    trace = Trace()
    model = trace.model
    random_source = make_source(ENDS_SEED)
    patterns = best_patterns(model.table)
    cycle = 0

    def run(cycles, source=None, strobe_frame=None, until_code=None):
        nonlocal cycle
        for index in range(cycles):
            rst_n = int(cycle >= RESET_CYCLES)
            if source is None:
                samples = random_source(cycle + 1)
            else:
                samples = pattern_block(model, patterns, source == 0)
            strobe = int(index == 0 and strobe_frame is not None)
            frame = int(strobe and strobe_frame)
            outputs = trace.cycle(rst_n, rst_n, samples, strobe, frame)
            cycle += 1
            if until_code is not None and outputs["slip"] and outputs["slip_code"] == until_code:
                run(16, source)
                return True
        return False

    run(24)
    for _ in range(60):
        run(72, source=0, strobe_frame=1)
        run(72, source=1, strobe_frame=0)
        if model.entry_frequency[0] == 8191 and model.entry_frequency[1] == -8191:
            break
    else:
        raise RuntimeError("frequency words did not saturate")

    if not run(4000, source=0, strobe_frame=1, until_code=3):
        raise RuntimeError("top end not reached")
    if not run(4000, source=1, strobe_frame=0, until_code=2):
        raise RuntimeError("bottom end not reached")
    run(12, source=1)
    return trace


def main():
    traffic = make_traffic()
    traffic.write("model_trace")
    traffic.summary("model_trace")

    ends = make_ends()
    ends.write("model_trace_ends")
    ends.summary("model_trace_ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())

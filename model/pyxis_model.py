#!/usr/bin/env python3
# ============================================================================
# pyxis_model.py  Cycle-accurate port model of pyxis_tr
# ============================================================================

from collections import Counter

from coefficients import coefficient_table

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

STREAMS          = 4
BLOCK_SAMPLES    = 32
TILE_OUTPUTS     = 8
SOURCES          = 32

SAMPLE           = 1 << 21
SYMBOL           = 2 * SAMPLE
MIDDLE           = 8 * SAMPLE
RANGE_END        = 16 * SAMPLE
WORD_MASK        = (1 << 25) - 1
STEP_LIMIT       = SAMPLE - 1
FREQUENCY_LIMIT  = 8191
GUARD_CYCLES     = 7
ACCESS_HOLD      = 4

SLIP_ADVANCED    = 0
SLIP_RETARDED    = 1
SLIP_DROPPED     = 2
SLIP_REPEATED    = 3

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID       = 0x000
ADDRESS_CTRL     = 0x004
ADDRESS_LOOP     = 0x008
ADDRESS_STATUS   = 0x00C
ADDRESS_LIVE     = 0x010
ADDRESS_SCHEDULE = 0x100
ADDRESS_ENTRY    = 0x200

ID_VALUE         = 0x50595452


def saturate(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def interpolate(extended, integer, coefficients):
    outputs = []
    for n in range(BLOCK_SAMPLES):
        total = 0
        for k, coefficient in enumerate(coefficients):
            total += coefficient * extended[n + integer + k]
        outputs.append(saturate((total + 64) >> 7, -128, 127))
    return outputs


def gardner(outputs):
    total = 0
    for base in range(0, BLOCK_SAMPLES, TILE_OUTPUTS):
        for j in (2, 4, 6):
            total += (outputs[base + j] - outputs[base + j - 2]) * outputs[base + j - 1]
    return total


def idle_block():
    return {"valid": 0, "phase": MIDDLE, "slip": 0, "code": 0, "slot_start": 0,
            "preamble": 0, "tag": 0, "error": 0}


class PyxisModel:

    def __init__(self, taps=5):
        self.taps = taps
        self.history_length = taps + 14
        self.table = coefficient_table(taps)
        self.events = Counter()
        self.defined = False
        self.reset_asserted = False
        self.sync_first = 0
        self.sync_second = 0
        self.pending_write = None
        self.reset_state()

    # ------------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------------

    def reset_state(self):
        zero_block = [[0] * BLOCK_SAMPLES for _ in range(STREAMS)]

        self.lane_enable = 1
        self.kp_shift = 10
        self.ki_shift = 18
        self.preamble_length = 64
        self.strobe_error = 0

        self.schedule = list(range(SOURCES))
        self.entry_phase = [0] * SOURCES
        self.entry_frequency = [0] * SOURCES
        self.entry_stamp = [0] * SOURCES
        self.pointer = 0
        self.current_source = 0
        self.current_valid = 0
        self.software_written = 0
        self.counter = 0

        self.strobe_port = 0
        self.frame_port = 0
        self.guard = 0
        self.recall = None

        self.accumulator = MIDDLE
        self.frequency = 0
        self.proportional = 0
        self.step_register = 0
        self.tag = 0
        self.preamble_count = 0

        self.west_valid = 0
        self.west_samples = zero_block
        self.segment_samples = zero_block
        self.history = [[0] * self.history_length for _ in range(STREAMS)]

        # Blocks in flight, index 0 at the segment edge c+1 up to the error register at c+7
        self.flight = [idle_block() for _ in range(7)]
        self.tile_samples = [zero_block, zero_block, zero_block]
        self.spine_samples = zero_block
        self.east_samples = zero_block

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    def in_recall_window(self):
        accepting = self.strobe_port and not self.guard
        return bool(accepting or self.guard > GUARD_CYCLES - ACCESS_HOLD)

    def access(self, address, write=False, data=0):
        """Apply one access in the cycle that the next step() models.

        Returns None when the access must wait (compute reset or recall
        window), else the read data (0 for a write).  A write takes effect at
        the edge that ends the cycle.
        """
        if not self.sync_second or self.in_recall_window():
            return None
        if write:
            self.pending_write = (address, data & 0xFFFFFFFF)
            return 0
        return self.read(address)

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CTRL:
            return self.lane_enable
        if address == ADDRESS_LOOP:
            return self.kp_shift | self.ki_shift << 8 | self.preamble_length << 16
        if address == ADDRESS_STATUS:
            return (self.strobe_error | self.current_valid << 1 | self.current_valid << 2
                    | self.current_source << 8 | self.pointer << 16)
        if address == ADDRESS_LIVE:
            return (self.accumulator >> 15) | (self.frequency & 0x3FFF) << 16
        if ADDRESS_SCHEDULE <= address < ADDRESS_SCHEDULE + 4 * SOURCES and address % 4 == 0:
            return self.schedule[(address - ADDRESS_SCHEDULE) // 4]
        if ADDRESS_ENTRY <= address < ADDRESS_ENTRY + 8 * SOURCES and address % 4 == 0:
            index = (address - ADDRESS_ENTRY) // 8
            if address % 8:
                return self.entry_stamp[index]
            return self.entry_phase[index] | (self.entry_frequency[index] & 0x3FFF) << 16
        return 0

    def apply_write(self, address, data):
        if address == ADDRESS_CTRL:
            self.lane_enable = data & 1
        elif address == ADDRESS_LOOP:
            self.kp_shift = data & 0x1F
            self.ki_shift = data >> 8 & 0x1F
            self.preamble_length = data >> 16 & 0xFF
        elif address == ADDRESS_STATUS:
            if data & 1:
                self.strobe_error = 0
        elif ADDRESS_SCHEDULE <= address < ADDRESS_SCHEDULE + 4 * SOURCES and address % 4 == 0:
            self.schedule[(address - ADDRESS_SCHEDULE) // 4] = data & 0x1F
        elif ADDRESS_ENTRY <= address < ADDRESS_ENTRY + 8 * SOURCES and address % 8 == 0:
            index = (address - ADDRESS_ENTRY) // 8
            self.entry_phase[index] = data & 0x3FF
            self.entry_frequency[index] = signed(data >> 16, 14)
            self.entry_stamp[index] = self.counter
            if index == self.current_source:
                self.software_written = 1

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def outputs(self):
        block = self.flight[5]
        valid = block["valid"]
        return {
            "defined": self.defined,
            "valid": valid,
            "slip": block["slip"] if valid else 0,
            "slip_code": block["code"] if valid else 0,
            "slot_start": block["slot_start"] if valid else 0,
            "samples": self.east_samples,
        }

    def step(self, rst_n=1, west_valid=0, west_samples=None, slot_strobe=0, slot_frame=0):
        """Advance one cycle of clk and return the outputs seen during it.

        The inputs are those driven during the cycle and captured at its
        closing edge.  west_samples lists the XI, XQ, YI and YQ blocks.
        """
        if not rst_n:
            self.reset_asserted = True
            self.sync_first = 0
            self.sync_second = 0
        result = self.outputs()

        if self.sync_second:
            self.advance(west_valid, west_samples, slot_strobe, slot_frame)
        else:
            self.reset_state()
            self.pending_write = None
            self.defined = self.reset_asserted

        if rst_n:
            self.sync_second = self.sync_first
            self.sync_first = 1
        return result

    # ------------------------------------------------------------------------
    # One clock edge
    # ------------------------------------------------------------------------

    def advance(self, west_valid, west_samples, slot_strobe, slot_frame):

        # Strobe acceptance
        accept = self.strobe_port and not self.guard
        ignored = self.strobe_port and self.guard
        if ignored:
            self.events["strobe_ignored"] += 1
        guard_next = GUARD_CYCLES if accept else max(self.guard - 1, 0)

        # Recall pipeline
        recall = self.recall
        slot_start = None
        pointer_next = self.pointer
        if accept:
            self.events["strobe_accepted"] += 1
            pointer_next = 0 if self.frame_port else (self.pointer + 1) % SOURCES
            recall_next = {"stage": 1, "frame": self.frame_port,
                           "source": self.schedule[pointer_next]}
        elif recall is None:
            recall_next = None
        elif recall["stage"] == 1:
            source = recall["source"]
            recall_next = dict(recall, stage=2, phase=self.entry_phase[source],
                               frequency=self.entry_frequency[source],
                               stamp=self.entry_stamp[source])
        elif recall["stage"] == 2:
            elapsed = (self.counter + 3 - recall["stamp"]) & WORD_MASK
            recall_next = dict(recall, stage=3, elapsed=elapsed)
        elif recall["stage"] == 3:
            product = (recall["frequency"] * recall["elapsed"]) & WORD_MASK
            recall_next = dict(recall, stage=4, product=product)
        else:
            slot_start = recall
            recall_next = None

        # Slot start decision
        if slot_start is not None:
            framed = self.current_valid or slot_start["frame"]
            same = (self.current_valid and slot_start["source"] == self.current_source
                    and not self.software_written)
            load = framed and not same
            write_back = self.current_valid and not self.software_written
            self.events["slot_start"] += 1
            self.events["load" if load else "continue"] += 1
            if load and slot_start["frequency"]:
                self.events["load_projected"] += 1
            if write_back:
                self.events["write_back"] += 1

        # Loop filter
        step_next = saturate(self.frequency + self.proportional, -STEP_LIMIT, STEP_LIMIT)
        error_block = self.flight[6]
        if error_block["valid"] and error_block["preamble"] and error_block["tag"] == self.tag:
            error = error_block["error"]
            frequency_next = saturate(self.frequency - (error >> self.ki_shift),
                                      -FREQUENCY_LIMIT, FREQUENCY_LIMIT)
            proportional_next = -(error >> self.kp_shift)
        else:
            frequency_next = self.frequency
            proportional_next = 0

        # Phase accumulator
        total = self.accumulator + self.step_register
        slip = 0
        code = 0
        if slot_start is not None:
            if load:
                value = ((slot_start["phase"] << 15) + slot_start["product"]) & WORD_MASK
                accumulator_next = MIDDLE | (value & (SYMBOL - 1))
                frequency_next = slot_start["frequency"]
                proportional_next = 0
                step_next = slot_start["frequency"]
            else:
                accumulator_next = MIDDLE | (total & (SYMBOL - 1))
            tag_next = self.tag ^ 1
            preamble = int(self.preamble_length != 0)
            preamble_count_next = max(self.preamble_length - 1, 0)
        else:
            if total >= RANGE_END:
                accumulator_next = total - SYMBOL
                slip, code = 1, SLIP_REPEATED
            elif total < 0:
                accumulator_next = total + SYMBOL
                slip, code = 1, SLIP_DROPPED
            else:
                accumulator_next = total
                if total >> 21 > self.accumulator >> 21:
                    slip, code = 1, SLIP_ADVANCED
                elif total >> 21 < self.accumulator >> 21:
                    slip, code = 1, SLIP_RETARDED
            tag_next = self.tag
            preamble = int(self.preamble_count != 0)
            preamble_count_next = max(self.preamble_count - 1, 0)

        # Block entering the segment register
        entering = {"valid": self.west_valid, "phase": accumulator_next, "slip": slip,
                    "code": code, "slot_start": int(slot_start is not None),
                    "preamble": preamble, "tag": tag_next, "error": 0}

        # Tile window, interpolation and Gardner sum
        segment_block = self.flight[0]
        window_block = dict(segment_block)
        window_samples = self.tile_samples[0]
        if segment_block["valid"]:
            phase = segment_block["phase"]
            coefficients = self.table[phase >> 15 & 63]
            window_samples = [interpolate(self.history[s] + self.segment_samples[s],
                                          phase >> 21, coefficients)
                              for s in range(STREAMS)]
            if segment_block["preamble"]:
                window_block["error"] = sum(gardner(samples) for samples in window_samples)

        # Tile stages hold while their block is not valid
        product_samples = self.tile_samples[0] if self.flight[1]["valid"] else self.tile_samples[1]
        result_samples = self.tile_samples[1] if self.flight[2]["valid"] else self.tile_samples[2]

        # Write-back and current source
        if slot_start is not None:
            if write_back:
                source = self.current_source
                self.entry_phase[source] = self.accumulator >> 15
                self.entry_frequency[source] = self.frequency
                self.entry_stamp[source] = self.counter
            self.current_source = slot_start["source"]
            self.current_valid = int(self.current_valid or slot_start["frame"])
            self.software_written = 0

        # Register write from the fabric domain
        west_valid_next = int(bool(west_valid and self.lane_enable))
        if self.pending_write is not None:
            self.apply_write(*self.pending_write)
            self.pending_write = None
        if ignored:
            self.strobe_error = 1

        # Edge
        self.east_samples = self.spine_samples
        self.spine_samples = self.tile_samples[2]
        self.tile_samples = [window_samples, product_samples, result_samples]
        self.flight = [entering, window_block] + self.flight[1:6]

        self.history = [samples[BLOCK_SAMPLES - self.history_length:]
                        for samples in self.segment_samples]
        self.segment_samples = self.west_samples
        self.west_valid = west_valid_next
        if west_samples is None:
            self.west_samples = [[0] * BLOCK_SAMPLES for _ in range(STREAMS)]
        else:
            self.west_samples = [list(samples) for samples in west_samples]

        self.accumulator = accumulator_next
        self.frequency = frequency_next
        self.proportional = proportional_next
        self.step_register = step_next
        self.tag = tag_next
        self.preamble_count = preamble_count_next

        self.strobe_port = int(bool(slot_strobe))
        self.frame_port = int(bool(slot_frame))
        self.guard = guard_next
        self.recall = recall_next
        self.pointer = pointer_next
        self.counter = (self.counter + 1) & WORD_MASK

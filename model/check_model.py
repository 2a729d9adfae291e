#!/usr/bin/env python3
# ============================================================================
# check_model.py  Hand-computed checks of the Pyxis-TR model
# ============================================================================

import sys
import traceback
from fractions import Fraction

from pyxis_model import (ADDRESS_ENTRY, ADDRESS_LIVE, ADDRESS_LOOP, ADDRESS_SCHEDULE,
                         ADDRESS_STATUS, BLOCK_SAMPLES, SAMPLE, STREAMS, PyxisModel,
                         interpolate)

# LOOP with KP 10, KI 18 and PREAMBLE_LEN 0, so that the loop never acts
LOOP_WITHOUT_PREAMBLE = 0x0000120A


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def block_of(value_of_sample):
    return [[value_of_sample(k) for k in range(BLOCK_SAMPLES)] for _ in range(STREAMS)]


ZERO_BLOCK = block_of(lambda k: 0)


def reset_model():
    """Model after 12 cycles of rst_n low and the two synchronizer cycles."""
    model = PyxisModel()
    for _ in range(12):
        model.step(rst_n=0)
    for _ in range(2):
        model.step()
    return model


def write(model, address, data):
    assert model.access(address, write=True, data=data) is not None, "write had to wait"
    model.step(west_valid=1, west_samples=ZERO_BLOCK)


def run(model, cycles, strobe_cycle=None, frame=0):
    outputs = []
    for cycle in range(cycles):
        strobe = int(cycle == strobe_cycle)
        outputs.append(model.step(west_valid=1, west_samples=ZERO_BLOCK,
                                  slot_strobe=strobe, slot_frame=frame if strobe else 0))
    return outputs


def expect(actual, expected, what):
    assert actual == expected, f"{what}: got {actual}, expected {expected}"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_phase_zero_identity():
    # Reset phase is 8.0 samples, so output n is sample n + 9 of the extended
    # window: samples 23 to 31 of the previous block, then samples 0 to 22.
    model = reset_model()
    first = block_of(lambda k: 3 * k - 50)
    second = block_of(lambda k: 70 - 5 * k)
    outputs = [model.step(west_valid=1, west_samples=first),
               model.step(west_valid=1, west_samples=second)]
    for _ in range(7):
        outputs.append(model.step(west_valid=1, west_samples=ZERO_BLOCK))

    # Block driven in cycle n leaves during cycle n + 7
    seen = outputs[8]
    expect(seen["valid"], 1, "east_valid")
    expected = [19, 22, 25, 28, 31, 34, 37, 40, 43,
                70, 65, 60, 55, 50, 45, 40, 35, 30, 25, 20, 15, 10, 5, 0,
                -5, -10, -15, -20, -25, -30, -35, -40]
    for stream in range(STREAMS):
        expect(seen["samples"][stream], expected, f"stream {stream}")
    expect(seen["slip"], 0, "east_slip")


def check_rounding_ties_up():
    # Phase 32 is the midpoint, coefficients 3, -20, 90, 60, -5.  A sum of +64
    # is +0.5 and rounds to 1, a sum of -64 is -0.5 and rounds to 0.
    model = PyxisModel()
    coefficients = model.table[32]
    expect(coefficients, [3, -20, 90, 60, -5], "phase 32 coefficients")
    padding = [0] * 60
    expect(interpolate([3, 0, 0, 1, 1] + padding, 0, coefficients)[0], 1, "sum +64")
    expect(interpolate([-3, 0, 0, -1, -1] + padding, 0, coefficients)[0], 0, "sum -64")
    expect(interpolate([0, 0, 1, 0, 0] + padding, 0, coefficients)[0], 1, "sum +90")
    expect(interpolate([0, 1, 0, 0, 0] + padding, 0, coefficients)[0], 0, "sum -20")


def check_saturation():
    # 3*127 + 20*128 + 90*127 + 60*127 + 5*128 = 22631, (22631 + 64) >> 7 = 177 -> 127
    # -3*128 - 20*127 - 90*128 - 60*128 - 5*127 = -22759, (-22695) >> 7 = -178 -> -128
    coefficients = PyxisModel().table[32]
    padding = [0] * 60
    expect(interpolate([127, -128, 127, 127, -128] + padding, 0, coefficients)[0], 127, "high")
    expect(interpolate([-128, 127, -128, -128, 127] + padding, 0, coefficients)[0], -128, "low")


def check_projection():
    # ENTRY[3] holds phase 0x0C5 (3 + 5/64) and F = -1000, stamped in cycle w.
    # The strobe is driven in w + 994, so L - stamp = 1000 and
    #   V = (197 << 15) + (-1000000 mod 2^25) mod 2^25 = 5455296
    #   A(L) = 2^24 + (V mod 2^22) = 18038208
    # The first read after the recall window is at L, where LIVE shows
    #   PHASE = 18038208 >> 15 = 0x226 and FREQ = -1000 mod 2^14 = 0x3C18.
    model = reset_model()
    write(model, ADDRESS_LOOP, LOOP_WITHOUT_PREAMBLE)
    write(model, ADDRESS_SCHEDULE + 4 * 0, 3)
    write(model, ADDRESS_ENTRY + 8 * 3, 0x0C5 | (-1000 & 0x3FFF) << 16)
    run(model, 993)
    run(model, 5, strobe_cycle=0, frame=1)

    expect(model.access(ADDRESS_LIVE), None, "read in the last window cycle")
    model.step()
    expect(model.access(ADDRESS_LIVE), 0x3C180226, "LIVE")
    expect(model.access(ADDRESS_STATUS), 0x00000306, "STATUS")


def range_end_run(entry, first_cycles):
    model = reset_model()
    write(model, ADDRESS_LOOP, LOOP_WITHOUT_PREAMBLE)
    write(model, ADDRESS_ENTRY, entry)
    run(model, 3)
    return model, run(model, first_cycles + 20, strobe_cycle=0, frame=1)


def check_range_end_top():
    # Phase 0x3FF and F = 8191, strobe 4 cycles after the write: L - stamp = 10.
    #   V = (1023 << 15) + 81910 mod 2^25 = 49142, A(L) = 2^24 + 49142 = 16826358
    #   A(L) + k * 8191 first reaches 2^25 at k = 2043, so block L + 2042
    #   repeats a symbol (code 3) and leaves during L + 2048.  The strobe is
    #   driven in cycle 0 here and L is cycle 6, so that is cycle 2054.  The
    #   phase passes 9 to 15 on the way: 7 window advances.
    #   A(L + 2043) = 16826358 + 2043 * 8191 - 2^22 = 29366267 (14.0 samples),
    #   and 25 cycles later PHASE = (29366267 + 25 * 8191) >> 15 = 0x386.
    model, outputs = range_end_run(0x3FF | 8191 << 16, 2054)
    slips = [(cycle, out["slip_code"]) for cycle, out in enumerate(outputs) if out["slip"]]
    expect(slips[-1], (2054, 3), "top end slip")
    expect([code for _, code in slips[:-1]], [0] * 7, "window advances before the end")
    expect(model.access(ADDRESS_LIVE), 0x1FFF0386, "LIVE after the top end")


def check_range_end_bottom():
    # Phase 0 and F = -8191, L - stamp = 10.
    #   V = -81910 mod 2^25 = 33472522, A(L) = 2^24 + (V mod 2^22) = 20889610
    #   A(L) - k * 8191 first goes below 0 at k = 2551, so block L + 2550
    #   drops a symbol (code 2) and leaves during cycle 6 + 2556 = 2562.
    #   A(L + 2551) = 2560 - 8191 + 2^22 = 4188673 (1.997 samples), and 25
    #   cycles later PHASE = (4188673 - 25 * 8191) >> 15 = 0x079.
    model, outputs = range_end_run((-8191 & 0x3FFF) << 16, 2562)
    slips = [(cycle, out["slip_code"]) for cycle, out in enumerate(outputs) if out["slip"]]
    expect(slips[-1], (2562, 2), "bottom end slip")
    expect([code for _, code in slips[:-1]], [1] * 9, "window retards before the end")
    expect(model.access(ADDRESS_LIVE), 0x20010079, "LIVE after the bottom end")


def check_strobe_spacing():
    # A strobe 5 cycles after an accepted one is ignored, even with slot_frame,
    # and sets STROBE_ERROR.  One 8 cycles after is accepted.
    model = reset_model()
    run(model, 1, strobe_cycle=0, frame=1)
    run(model, 5)
    run(model, 2, strobe_cycle=0, frame=1)
    run(model, 20, strobe_cycle=0, frame=0)
    expect(model.access(ADDRESS_STATUS), 0x00010107, "STATUS after the strobes")
    write(model, ADDRESS_STATUS, 1)
    expect(model.access(ADDRESS_STATUS), 0x00010106, "STATUS after clearing")


def check_projection_error(weight_bits=SAMPLE.bit_length() - 1):
    # A frequency of 100.5 LSB is stored as 100, so a returning source is
    # projected with half an LSB of error per cycle.  The error must stay
    # within 1/16 sample over 131,072 cycles and half a sample over 2^20
    # cycles.  At the old weight of 2^-16 the first case is a whole sample off.
    true_frequency = Fraction(201, 2)
    stored_frequency = 100
    weight = Fraction(1, 2 ** weight_bits)
    for cycles, limit in ((131072, Fraction(1, 16)), (1 << 20, Fraction(1, 2))):
        error = abs(true_frequency - stored_frequency) * weight * cycles
        assert error <= limit, (f"projection error {float(error)} samples after {cycles} cycles "
                                f"at 2^-{weight_bits}, limit {float(limit)}")


CHECKS = [
    check_phase_zero_identity,
    check_rounding_ties_up,
    check_saturation,
    check_projection,
    check_range_end_top,
    check_range_end_bottom,
    check_strobe_spacing,
    check_projection_error,
]


def main():
    failures = 0
    for check in CHECKS:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {check.__name__}")
            traceback.print_exc(limit=1, file=sys.stdout)
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

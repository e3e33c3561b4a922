#!/usr/bin/env python3
import sys
import traceback

import clie_model as model

results = []


def check(label, actual, expected):
    results.append((label, actual == expected, actual, expected))


def test_product():
    check("product", model.product((1000, -2000), (300, 700)), (-2148, -2539))
    check("product tie rounds up", model.product((16, 0), (16, 0)), (1, 0))
    check("product negative tie", model.product((-16, 0), (16, 0)), (0, 0))
    check("product below tie", model.product((-257, 0), (1, 0)), (-1, 0))
    check("largest product", model.product((-32768, -32768), (-32768, -32768)), (1 << 22, 0))


def test_log2():
    check("L(0)", model.log2_fixed(0), 0)
    check("L(1)", model.log2_fixed(1), 0)
    check("L(255)", model.log2_fixed(255), 2046)
    check("L(256)", model.log2_fixed(256), 2048)
    check("L(2^31 + 2^30)", model.log2_fixed((1 << 31) + (1 << 30)), 8064)
    check("magnitude", model.magnitude(3, -10), 11)
    check("magnitude at -2^31", model.magnitude(-(1 << 31), -(1 << 31)), (1 << 31) + (1 << 30))


def test_slope():
    # the line falls 300 per PRB; the rounded reciprocals of n = 4 and 5 floor it to -301
    expected = {2: -300, 3: -300, 4: -301, 5: -301, 6: -300}
    for n, slope in expected.items():
        check(f"slope n = {n}", model.slope([5000 - 300 * r for r in range(n)], 0x100), slope)
    check("rising line clamped", model.slope([1000, 1500, 2000], 0x100), 0)
    check("n = 1 default decay", model.slope([4321], 0x1A0), -0x1A0)


def test_fit():
    bank = [(0, 0)] * model.BANK_WORDS
    bank[0] = (1 << 20, 0)
    bank[36] = (1 << 18, -(1 << 17))
    fits = model.fit(bank, 2, 0)

    # L is 5120 at 2^20 and 4672 at 1.25 x 2^18
    check("fit slope", fits[0][0], 4672 - 5120)
    check("fit reference", fits[0][1], (1 << 18, -(1 << 17)))
    check("edge with n = 0", model.fit(bank, 0, 0x100), None)


def test_interpolate():
    fits = [None, [(-300, (100000, -100000))] * len(model.PAIRS)]
    sums = model.interpolate(fits, 2)
    check("group 0, d = 3", sums[0][0], (9277, -9278))
    check("group 1, d = 1", sums[1][35], (45703, -45704))
    check("no edge in use", model.interpolate([None, None], 1)[0][0], (0, 0))
    check("flat edge passes reference", model.interpolate([[(0, (1234, -567))] * 36, None], 3)[2][7], (1234, -567))


def test_output():
    check("saturate high", model.output(45703, 0), 32767)
    check("saturate low", model.output(-45704, 0), -32768)
    check("shift 1", model.output(45703, 1), 22852)
    check("shift 2 negative", model.output(-45704, 2), -11426)
    fits = [None, [(-300, (100000, -100000))] * len(model.PAIRS)]
    words = model.table(model.interpolate(fits, 2), 0)
    check("saturated table word", words[1 * model.QUADS + 0], 0x80007FFF_80007FFF_80007FFF_80007FFF)
    check("unused group", words[2 * model.QUADS], 0)


def test_config():
    config = model.decode_config(0x0C3066E0, 0x01000100)
    check("reset configuration", config, model.SlotConfig(False, 14, (6, 6), 48, (0x100, 0x100), 12))
    check("reset slot length", config.length, 2016)
    limited = model.decode_config(0x0F3F7721, 0)
    check("limited fields", (limited.prbs, limited.groups, limited.shift), ((6, 6), 48, 15))
    check("zero groups", model.decode_config(0x00001121, 0).groups, 48)
    check("first beat of edge 1", model.beat_position(config, 72), (0, 1, 0, 0))
    check("last beat", model.beat_position(config, 2015), (13, 1, 5, 11))


def test_slot():
    cfg0, cfg1 = model.encode_config(1, (1, 0), 1, 0, (0, 0))
    beat = model.pack_beat([(64, 0)] + [(0, 0)] * 7)
    registers = [(0, 0)] * model.CARRIERS
    registers[3] = (cfg0, cfg1)
    beats = [(3, beat)] * 12 + [(5, beat)] * 4 + [(3, beat)] * 5
    tables = model.carrier_tables(beats, registers)
    check("slots per carrier", [len(slots) for slots in tables], [0, 0, 0, 1, 0, 0, 0, 0])
    words = tables[3][0]
    check("pair (0,0) of one-PRB slot", words[0], 96)
    check("rest of table", sum(1 for word in words if word), 1)


def test_align():
    site = model.encode_config(1, (1, 0), 1, 0, (0, 0))
    registers = [model.RESET_REGISTERS] * model.CARRIERS
    beats = [(2, n) for n in range(2100)]

    # a write takes effect at the next slot, so the reset configuration frames the first 2,016 beats
    stream = beats[:1] + [(model.WRITE, 2, site)] + beats[1:2040]
    slots = model.frame(stream, registers)[2]
    check("misaligned slots", [(config.active, len(data)) for config, data in slots],
          [(False, 2016), (True, 12), (True, 12)])
    check("misaligned slot data", slots[1][1], list(range(2016, 2028)))

    # the command starts the next beat as a slot's first
    stream = beats[:1] + [(model.WRITE, 2, site)] + beats[1:30] + [(model.ALIGN, 0x04)] + beats[30:42]
    slots = model.frame(stream, registers)[2]
    check("aligned slot", [data for _, data in slots], [list(range(30, 42))])

    # a slot cut by the command gives nothing, and other carriers keep their count
    registers[2] = site
    registers[5] = site
    stream = [(2, n) for n in range(17)] + [(5, n) for n in range(5)] + [(model.ALIGN, 0x04)]
    stream += [(5, n) for n in range(5, 12)] + [(2, n) for n in range(17, 29)]
    tables = model.frame(stream, registers)
    check("cut slot", [data for _, data in tables[2]], [list(range(12)), list(range(17, 29))])
    check("carrier left alone", [data for _, data in tables[5]], [list(range(12))])


def main():
    tests = [function for name, function in globals().items() if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except Exception:
            traceback.print_exc()
            results.append((test.__name__, False, "exception", None))

    failed = 0
    for label, passed, actual, expected in results:
        if not passed:
            failed += 1
            print(f"FAIL {label}: got {actual}, expected {expected}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

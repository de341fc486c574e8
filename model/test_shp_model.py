#!/usr/bin/env python3
import argparse
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import shp_model as shp
from shp_model import (
    BANDS, COARSE, EDGE, FINE, FLAT, MID, TEXTURE,
    Settings, StreamModel, RegisterFile,
    classify_line, rshift, sharpen, smooth_line, target_gain,
)

parser = argparse.ArgumentParser()
parser.add_argument("--bad", action="store_true",
                    help="perturb one expected value, so the run must fail")
arguments = parser.parse_args()

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def settings_for(width, height, registers=None):
    values = {shp.WIDTH: width, shp.HEIGHT: height}
    values.update(registers or {})
    return Settings.from_registers(values)


def test_rounding():
    check("rshift(-3, 1)", rshift(-3, 1), 0 if arguments.bad else -1)
    check("rshift(3, 1)", rshift(3, 1), 2)
    check("rshift(-2, 1)", rshift(-2, 1), -1)
    check("rshift(-1, 1)", rshift(-1, 1), 0)
    check("rshift(-5, 2)", rshift(-5, 2), -1)
    check("rshift(-6, 2)", rshift(-6, 2), -1)
    check("rshift(-7, 2)", rshift(-7, 2), -2)
    check("rshift(-224, 6)", rshift(-224, 6), -3)
    check("rshift(-32, 6) rounds half up", rshift(-32, 6), 0)
    check("rshift(-33, 6)", rshift(-33, 6), -1)
    check("rshift(v, 0)", rshift(-77, 0), -77)


def test_defaults():
    settings = Settings.from_registers(shp.default_registers())
    check("default fine sets", (settings.vertical[FINE], settings.horizontal[FINE]), ([32, 16], [32, -16]))
    check("default mid sets", (settings.vertical[MID], settings.horizontal[MID]), ([24, 16, 4], [24, 0, -12]))
    check("default coarse sets", (settings.vertical[COARSE], settings.horizontal[COARSE]),
          ([20, 15, 6, 1], [16, 8, -4, -12]))
    check("default thresholds", (settings.edge_hi, settings.edge_lo, settings.texture_hi, settings.texture_lo),
          (400, 300, 200, 150))
    check("default knots", [settings.knots[c][b][8] for c in (FLAT, TEXTURE, EDGE) for b in BANDS],
          [16] * 3 + [32] * 3 + [48] * 3)
    for rows, expected in ((5, [24, 16, 4]), (9, [14, 12, 8, 4, 1])):
        settings = Settings.from_registers(shp.default_registers(rows), rows)
        check(f"coarse vertical set, {rows} rows", settings.vertical[COARSE], expected)
        check(f"coarse vertical set sums to 64, {rows} rows",
              expected[0] + 2 * sum(expected[1:]), 64)


def test_flat_image():
    for value in (0, 517, 1023):
        settings = settings_for(9, 6)
        image = [[value] * 9 for _ in range(6)]
        check(f"flat image of {value} passes unchanged", sharpen(image, settings), image)


def test_bright_pixel():
    # 7 x 7 of 0 with 190 at the centre, default registers
    settings = settings_for(7, 7)
    image = [[0] * 7 for _ in range(7)]
    image[3][3] = 190
    trace = {}
    output = sharpen(image, settings, trace=trace)
    check("bright pixel, vertical results at the centre", [trace["V"][b][3][3] for b in BANDS], [95, 71, 59])
    check("bright pixel, bands at the centre", [trace["band"][b][3][3] for b in BANDS], [48, 27, 15])
    check("bright pixel, gradient at the centre", trace["G"][3][3], 0)
    check("bright pixel, activity at the centre", trace["T"][3][3], 211)
    check("bright pixel, classes of the centre row", trace["class"][3], [0, 1, 1, 1, 1, 1, 0])
    check("bright pixel, smoothed gains of the centre row", trace["g"][FINE][3], [16, 24, 28, 30, 31, 32, 24])
    check("bright pixel, detail at the centre", trace["detail"][3][3], 37)
    check("bright pixel, centre meets the clamp", output[3][3], 206)
    check("bright pixel, fine band left of the centre", trace["band"][FINE][3][2], -24)
    check("bright pixel, detail left of the centre", trace["detail"][3][2], -7)
    check("bright pixel, left of the centre saturates to 0", output[3][2], 0)


def test_saturation():
    settings = settings_for(7, 7, {shp.MARGIN: 1023})
    image = [[0] * 7 for _ in range(7)]
    image[3][3] = 1000
    trace = {}
    output = sharpen(image, settings, trace=trace)
    check("sum above 1023 before saturation", image[3][3] + trace["detail"][3][3] > 1023, True)
    check("output saturates to 1023", output[3][3], 1023)
    check("sum below 0 before saturation", trace["detail"][3][2] < 0, True)
    check("output saturates to 0", output[3][2], 0)

    # a coefficient set of gain 127 x 127 / 64 overdrives the band
    settings = settings_for(5, 5, {shp.FINE_V: 0x7F, shp.FINE_H: 0x7F})
    image = [[1023] * 5 for _ in range(5)]
    trace = {}
    sharpen(image, settings, trace=trace)
    check("fine band before saturation", trace["H"][FINE][2][2], 4028)
    check("fine band saturates to 2047", trace["band"][FINE][2][2], 2047)
    settings = settings_for(5, 5, {shp.FINE_V: 0x81, shp.FINE_H: 0x7F})
    trace = {}
    sharpen(image, settings, trace=trace)
    check("fine band saturates to -2047", trace["band"][FINE][2][2], -2047)


def test_hysteresis():
    settings = settings_for(1, 1)
    check("edge hysteresis on gradients",
          classify_line([350, 450, 350, 250, 350], [0] * 5, settings), [FLAT, EDGE, EDGE, FLAT, FLAT])
    check("texture hysteresis on activities",
          classify_line([0] * 5, [180, 210, 160, 140, 160], settings), [FLAT, TEXTURE, TEXTURE, FLAT, FLAT])
    check("edge wins over texture, texture low threshold only after texture",
          classify_line([450, 250, 250, 0], [160, 160, 210, 160], settings), [EDGE, FLAT, TEXTURE, TEXTURE])

    # columns chosen for gradients 0, 440, 440, 300, 300, 0, 300, 300, 0, 0 with texture off
    row = [0, 0, 110, 110, 185, 185, 185, 260, 260, 260]
    settings = settings_for(10, 3, {shp.TEXTURE_THRESHOLD: 0xFFFFFFFF})
    trace = {}
    sharpen([row] * 3, settings, trace=trace)
    check("hand-made line, gradients", trace["G"][1], [0, 440, 440, 300, 300, 0, 300, 300, 0, 0])
    check("hand-made line, classes", trace["class"][1], [0, 2, 2, 2, 2, 0, 0, 0, 0, 0])

    # the line ends on an edge and starts with a gradient between the thresholds
    row = [0, 80, 80, 80, 0, 200]
    settings = settings_for(6, 3, {shp.TEXTURE_THRESHOLD: 0xFFFFFFFF})
    trace = {}
    sharpen([row] * 3, settings, trace=trace)
    check("previous class is flat at x = 0, gradients", trace["G"][1], [320, 320, 0, 320, 480, 800])
    check("previous class is flat at x = 0, classes", trace["class"], [[0, 0, 0, 0, 2, 2]] * 3)


def test_smoother():
    targets = [0, 255, 255, 255, 255, 0]
    expected = {
        0: targets,
        1: [0, 128, 192, 224, 240, 120],
        2: [0, 64, 112, 148, 175, 131],
        3: [0, 32, 60, 84, 105, 92],
    }
    for shift, gains in expected.items():
        check(f"smoother steps, k = {shift}", smooth_line(targets, shift), gains)
    check("smoother restarts at the target", smooth_line([200, 0], 3)[0], 200)


def test_knots():
    knots = [0, 10, 30, 60, 100, 150, 200, 240, 255]
    check("spacing 0", [target_gain(m, knots, 0) for m in (0, 3, 7, 8, 2047)], [0, 60, 240, 255, 255])
    check("spacing 7", [target_gain(m, knots, 7) for m in (0, 64, 192, 1023, 1024, 2047)],
          [0, 5, 20, 255, 255, 255])
    falling = [255, 0, 0, 0, 0, 0, 0, 0, 0]
    check("spacing 7, falling knots", [target_gain(m, falling, 7) for m in (1, 64, 128)], [253, 128, 0])
    check("spacing 5, between knots", target_gain(16, [16, 48] + [0] * 7, 5), 32)


def test_register_file():
    registers = RegisterFile(latency_clocks=123)
    check("ID", registers.read(shp.ID), (0x53480107, "OKAY"))
    check("LATENCY", registers.read(shp.LATENCY), (0x0003007B, "OKAY"))
    check("ID with 9 rows", RegisterFile(9).read(shp.ID)[0], 0x53480109)
    check("write to ID is ignored", (registers.write(shp.ID, 0), registers.read(shp.ID)[0]), ("OKAY", 0x53480107))
    check("write to LATENCY is ignored", (registers.write(shp.LATENCY, 0), registers.read(shp.LATENCY)[0]),
          ("OKAY", 0x0003007B))
    check("WIDTH saturates high", (registers.write(shp.WIDTH, 2000), registers.read(shp.WIDTH)[0]), ("OKAY", 1920))
    check("WIDTH saturates low", (registers.write(shp.WIDTH, 0), registers.read(shp.WIDTH)[0]), ("OKAY", 1))
    check("HEIGHT saturates high", (registers.write(shp.HEIGHT, 0x7FF), registers.read(shp.HEIGHT)[0]),
          ("OKAY", 1200))
    check("WIDTH unused bits ignored", (registers.write(shp.WIDTH, 0xFFFF0040), registers.read(shp.WIDTH)[0]),
          ("OKAY", 64))
    check("byte strobes", (registers.write(shp.COARSE_H, 0x11223344, 0b0101), registers.read(shp.COARSE_H)[0]),
          ("OKAY", 0xF4220844))
    check("WIDTH strobe of the high byte", (registers.write(shp.WIDTH, 0x00000700, 0b0010),
                                             registers.read(shp.WIDTH)[0]), ("OKAY", 0x740))
    check("no strobes", (registers.write(shp.MARGIN, 0x3FF, 0), registers.read(shp.MARGIN)[0]), ("OKAY", 0x10))
    check("unused bits of SPACING", (registers.write(shp.SPACING, 0xFFFFFFFF), registers.read(shp.SPACING)[0]),
          ("OKAY", 0x777))
    check("unused bits of knot word 2", (registers.write(0x108, 0xFFFFFFFF), registers.read(0x108)[0]),
          ("OKAY", 0xFF))
    check("address bits [1:0] ignored", (registers.write(shp.MARGIN | 3, 0x55), registers.read(shp.MARGIN | 2)[0]),
          ("OKAY", 0x55))
    for address in (0x018, 0x034, 0x03C, 0x058, 0x0FC, 0x10C, 0x18C, 0x190, 0xFFC):
        check(f"unmapped 0x{address:03X}", (registers.write(address, 1), registers.read(address)),
              ("SLVERR", (0, "SLVERR")))
    registers9 = RegisterFile(9)
    check("COARSE_V_HIGH with 9 rows", (registers9.write(0x034, 0x1FF), registers9.read(0x034)), ("OKAY", (0xFF, "OKAY")))
    registers5 = RegisterFile(5)
    check("COARSE_V byte 3 with 5 rows", (registers5.write(shp.COARSE_V, 0xFFFFFFFF), registers5.read(shp.COARSE_V)[0]),
          ("OKAY", 0x00FFFFFF))

    registers.set_status(0xF)
    check("STATUS write 1 clears", (registers.write(shp.STATUS, 0x5), registers.read(shp.STATUS)[0]), ("OKAY", 0xA))
    check("STATUS clear needs the strobe", (registers.write(shp.STATUS, 0xF, 0b1110), registers.read(shp.STATUS)[0]),
          ("OKAY", 0xA))
    check("STATUS write 0 keeps", (registers.write(shp.STATUS, 0), registers.read(shp.STATUS)[0]), ("OKAY", 0xA))
    check("STATUS clear all", (registers.write(shp.STATUS, 0xFFFFFFFF), registers.read(shp.STATUS)[0]), ("OKAY", 0))
    check("CTRL", (registers.write(shp.CTRL, 0xFFFFFFFF), registers.read(shp.CTRL)[0]), ("OKAY", 1))


def stream(width, height, coarse_rows=7):
    model = StreamModel(coarse_rows)
    model.write(shp.WIDTH, width)
    model.write(shp.HEIGHT, height)
    return model


def send_line(model, pixels, tuser=False, tlast=True, drain=False):
    for x, pixel in enumerate(pixels):
        model.beat(pixel, tuser and x == 0, tlast and x == len(pixels) - 1, drain and x == 0)


def test_stream_framing():
    model = stream(3, 2)
    send_line(model, [0xFC05, 6, 7], tuser=True)
    send_line(model, [8, 9, 0x400 | 10])
    check("input bits [15:10] ignored", model.frames[0][0], [[5, 6, 7], [8, 9, 10]])
    check("output framing", [(tuser, tlast) for _, tuser, tlast in model.outputs],
          [(True, False), (False, False), (False, True), (False, False), (False, False), (False, True)])
    check("output bits [15:10] zero", all(tdata <= 1023 for tdata, _, _ in model.outputs), True)
    check("clean frame leaves STATUS clear", model.status, 0)

    model = stream(2, 2)
    send_line(model, [1, 2], tuser=True)
    send_line(model, [3, 4])
    send_line(model, [5, 6], tuser=True)
    send_line(model, [7, 8])
    check("TUSER after a complete frame starts the next frame", [image for image, _ in model.frames],
          [[[1, 2], [3, 4]], [[5, 6], [7, 8]]])
    check("back-to-back frames leave STATUS clear", model.status, 0)

    model = stream(1, 1)
    model.beat(9, True, True)
    check("1 x 1 frame", model.outputs, [(9, True, True)])


def test_stream_errors():
    model = stream(4, 2)
    send_line(model, [1, 2, 3], tuser=True)
    send_line(model, [4, 5, 6, 7])
    check("SHORT_LINE repeats the last pixel", model.frames[0][0], [[1, 2, 3, 3], [4, 5, 6, 7]])
    check("SHORT_LINE status", model.status, shp.SHORT_LINE)

    model = stream(4, 2)
    send_line(model, [1, 2, 3, 4, 5, 6], tuser=True)
    send_line(model, [7, 8, 9, 10])
    check("LONG_LINE drops pixels past WIDTH", model.frames[0][0], [[1, 2, 3, 4], [7, 8, 9, 10]])
    check("LONG_LINE status", model.status, shp.LONG_LINE)

    model = stream(4, 3)
    send_line(model, [1, 2, 3, 4], tuser=True, tlast=False)
    send_line(model, [5, 6, 7, 8])
    send_line(model, [9, 10, 11, 12])
    send_line(model, [13, 14, 15, 16])
    check("missing TLAST discards the next line", model.frames[0][0],
          [[1, 2, 3, 4], [9, 10, 11, 12], [13, 14, 15, 16]])
    check("missing TLAST status", model.status, shp.LONG_LINE)

    model = stream(4, 3)
    send_line(model, [1, 2, 3, 4], tuser=True)
    send_line(model, [5, 6], tlast=False)
    send_line(model, [20, 21, 22, 23], tuser=True)
    check("SHORT_FRAME completes the frame", model.frames[0][0], [[1, 2, 3, 4], [5, 6, 6, 6], [5, 6, 6, 6]])
    check("SHORT_FRAME sets only its own bit", model.status, shp.SHORT_FRAME)
    send_line(model, [30, 31, 32, 33], tuser=True)
    send_line(model, [34, 35, 36, 37])
    check("SHORT_FRAME discards until the drain", (len(model.frames), model.frame is None), (1, True))
    send_line(model, [40, 41, 42, 43], tuser=True, drain=True)
    send_line(model, [44, 45, 46, 47])
    send_line(model, [48, 49, 50, 51])
    check("first TUSER after the drain starts a frame", model.frames[1][0],
          [[40, 41, 42, 43], [44, 45, 46, 47], [48, 49, 50, 51]])
    check("output of both frames", len(model.outputs), 24)

    model = stream(2, 2)
    send_line(model, [1, 2])
    check("UNFRAMED status", (model.status, model.outputs), (shp.UNFRAMED, []))
    send_line(model, [3, 4], tuser=True)
    send_line(model, [5, 6])
    send_line(model, [7])
    check("UNFRAMED after a frame", (model.status, len(model.frames)), (shp.UNFRAMED, 1))

    model = stream(2, 3)
    send_line(model, [1, 2, 3], tuser=True, tlast=False)
    send_line(model, [4, 5], tuser=True)
    check("TUSER ends a long line with SHORT_FRAME", (model.frames[0][0], model.status),
          ([[1, 2], [1, 2], [1, 2]], shp.LONG_LINE | shp.SHORT_FRAME))

    model = stream(2, 1)
    send_line(model, [1, 2], tuser=True, tlast=False)
    send_line(model, [3, 4], tuser=True)
    check("TUSER after a last line without TLAST starts a frame", ([image for image, _ in model.frames],
                                                                  model.status), ([[[1, 2]], [[3, 4]]], 0))


def test_update_hold():
    model = stream(2, 1)
    model.write(shp.MARGIN, 5)
    send_line(model, [1, 2], tuser=True)
    model.write(shp.CTRL, shp.UPDATE_HOLD)
    model.write(shp.MARGIN, 6)
    model.write(shp.WIDTH, 3)
    send_line(model, [1, 2], tuser=True, drain=True)
    check("UPDATE_HOLD keeps the active set", (model.frames[1][1].margin, model.frames[1][1].width), (5, 2))
    check("shadow reads back the write", model.read(shp.MARGIN)[0], 6)
    model.write(shp.CORE, 0x010203)
    model.write(shp.CTRL, 0)
    send_line(model, [1, 2, 3], tuser=True, drain=True)
    check("clearing UPDATE_HOLD loads the whole group",
          (model.frames[2][1].margin, model.frames[2][1].width, model.frames[2][1].core), (6, 3, [3, 2, 1]))


def main():
    tests = [
        test_rounding, test_defaults, test_flat_image, test_bright_pixel, test_saturation,
        test_hysteresis, test_smoother, test_knots, test_register_file,
        test_stream_framing, test_stream_errors, test_update_hold,
    ]
    for test in tests:
        try:
            test()
        except Exception:
            results["failed"] += 1
            print(f"FAIL {test.__name__} raised")
            traceback.print_exc(file=sys.stdout)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

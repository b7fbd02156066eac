import sys

import drv_model as drv


def validated(pixel_class, own, confidence, edge_left=1, edge_up=1, segment=1):
    return drv.pack_validated(segment, pixel_class, own, confidence, edge_left, edge_up)


def results(words):
    return [drv.unpack_result(word) for word in words]


def test_window_offsets():
    assert drv.window_offsets(1) == (0,)
    assert drv.window_offsets(2) == (0, 1)
    assert drv.window_offsets(3) == (-1, 0, 1)
    assert drv.window_offsets(4) == (-1, 0, 1, 2)
    assert drv.window_offsets(5) == (-2, -1, 0, 1, 2)


def test_reset_tables():
    assert drv.Settings().edge_h == tuple(range(1, 16)) + (15,)


def test_size_registers():
    registers = drv.Registers()
    assert not registers.write(drv.WIDTH_ADDRESS, 0)
    assert not registers.write(drv.WIDTH_ADDRESS, 641)
    assert not registers.write(drv.HEIGHT_ADDRESS, 481)
    assert not registers.write(0x13, 0)
    assert not registers.write(0x05, 0)
    assert registers.write(0x10, 0)
    assert registers.write(drv.WIDTH_ADDRESS, 640)
    assert registers.settings().width == 640
    assert registers.settings().height == 480


def test_divider_formats():
    sums = drv.SegmentSums()
    sums.add_weight(1, 10, 4, 0)
    sums.add_weight(2, 11, 5, 0)
    sums.ngx = 3
    sums.sgx = -5
    sums.ngy = 2
    sums.sgy = 7
    plane = drv.solve([sums])[0]
    assert plane.mean == 682
    assert plane.cx == 298
    assert plane.cy == 0
    assert plane.ax == -106
    assert plane.ay == 224


def test_plane_value_rounds_down():
    plane = drv.Plane(mean=640, cx=32, cy=0, ax=-3, ay=0)
    assert plane.value(0, 0) == 641
    assert plane.value(1, 0) == 638
    assert drv.Plane(mean=10, cx=0, cy=0, ax=-960, ay=0).value(5, 0) == 0


def test_weight_group_cap():
    sums = drv.SegmentSums()
    sums.sw = 65532
    sums.add_weight(3, 100, 7, 9)
    assert (sums.sw, sums.swd, sums.swx, sums.swy) == (65535, 300, 21, 27)
    sums.add_weight(1, 100, 7, 9)
    assert (sums.sw, sums.swd, sums.swx, sums.swy) == (65535, 300, 21, 27)


def test_weight_group_saturates_in_line_34():
    settings = drv.Settings(width=640, height=35)
    word = drv.pack_input(0, 0, 0, 0, 60, 9)
    _, sums = drv.validate([word] * (640 * 35), settings)
    assert sums[9].sw == 65535
    assert sums[9].swx == 3 * (34 * 204480 + 3570)
    assert sums[9].swy == 3 * (640 * 561 + 85 * 34)
    assert sums[9].ngx == 255


def test_confidence_and_edges():
    settings = drv.Settings(width=2, height=1, edge_h=(0,) * 16)
    words = [drv.pack_input(0, 0, 0, 50, 50, 0), drv.pack_input(0, 0, 0, 10, 40, 0)]
    outputs, _ = drv.validate(words, settings)
    first = drv.unpack_validated(outputs[0])
    second = drv.unpack_validated(outputs[1])
    assert (first[3], first[4], first[5]) == (0, 15, 15)
    assert (second[3], second[4]) == (7, 0)


def test_occluded_pixel_takes_background():
    words = [
        validated(drv.VALID, 20, 15, segment=1),
        validated(drv.OCCLUDED, 40, 0, segment=1),
        validated(drv.OCCLUDED, 20, 0, segment=2),
    ]
    outputs = drv.sweep(words, drv.Settings(width=3, height=1), None, 2)
    assert results(outputs) == [(1280, 15, 0), (1280, 14, 1), (0, 0, 3)]


def test_left_wins_only_when_greater():
    settings = drv.Settings(width=2, height=1)
    tie = drv.sweep([validated(drv.VALID, 10, 15), validated(drv.VALID, 12, 14)], settings, None, 2)
    assert results(tie)[1] == (768, 14, 0)
    greater = drv.sweep([validated(drv.VALID, 10, 15), validated(drv.VALID, 12, 13)], settings, None, 2)
    assert results(greater)[1] == (640, 14, 1)


def test_above_wins_tie_with_left():
    words = [
        validated(drv.VALID, 10, 15),
        validated(drv.MISMATCHED, 0, 0, edge_left=0),
        validated(drv.VALID, 20, 15),
        validated(drv.MISMATCHED, 0, 0),
    ]
    outputs = drv.sweep(words, drv.Settings(width=2, height=2), None, 2)
    assert results(outputs) == [(640, 15, 0), (640, 15, 1), (1280, 15, 0), (640, 14, 1)]


def test_frame_sequence():
    model = drv.DrvModel()
    model.write(drv.WIDTH_ADDRESS, 2)
    model.write(drv.HEIGHT_ADDRESS, 2)
    frame = [drv.pack_input(0, 0, 0, 0, 60, 3)] * 4

    validated_words, _ = model.run(1, frame[:3])
    assert not model.planes_valid
    assert model.run(2, validated_words)[1]
    validated_words, _ = model.run(1, frame)
    assert model.planes_valid
    forward, flagged = model.run(2, validated_words)
    assert not flagged
    assert not model.run(3, forward[::-1])[1]
    assert model.run(3, forward[::-1])[1]
    assert model.planes_valid


def test_workload_origin():
    assert drv.workload_word(0, 0) == 0x1400


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"{test.__name__} failed: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)

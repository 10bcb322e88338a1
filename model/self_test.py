import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pvb_model as model


def table_with_changes(changes):
    table = model.reciprocal_table()
    for change in changes:
        count, value = change.split("=")
        count = int(count, 0)
        table[count] = (int(value, 0), table[count][1])
    return table


def valid_dims():
    for lx in range(1, 7):
        for ly in range(1, 7):
            for lz in range(1, 7):
                if lx + ly + lz <= 13:
                    yield (lx, ly, lz)


def random_point(generator, config, margin=2):
    coords = []
    for axis in range(3):
        dim = config.dims[axis]
        coords.append(generator.randint(-margin, dim - 1 + margin))
    features = [generator.randint(-128, 127) for _ in range(model.CHANNELS)]
    return model.encode_point(coords, features)


# tests

def test_reciprocal(table):
    checked, mismatches, ties = model.check_reciprocal(table)
    if ties:
        return "%d exact ties" % ties
    if mismatches:
        count, total, got, expected = mismatches[0]
        return "%d of %d pairs differ, first c %d s %d gives %d, expected %d" % (
            len(mismatches), checked, count, total, got, expected)
    return None


def test_average_examples(table):
    examples = [
        (3, 2, 384), (-3, 2, -384), (3, 3, 256), (1, 3, 85), (-1, 3, -85), (2, 3, 171),
        (127 * 255, 255, 32512), (-128 * 255, 255, -32768), (5, 0, 0), (-128, 1, -32768),
        (100, 7, 3657), (-100, 7, -3657),
    ]
    for total, count, expected in examples:
        got = model.table_average(total, count, table)
        if got != expected:
            return "s %d c %d gives %d, expected %d" % (total, count, got, expected)
    return None


def test_bank_mapping(table):
    for log2_dims in valid_dims():
        config = model.Config(log2_dims)
        seen = set()
        for voxel in model.voxel_order(config):
            key = (model.bank_of(voxel), model.bank_index(config, voxel))
            if key in seen or key[1] >= 1024:
                return "dims %s voxel %s maps to %s twice or out of range" % (log2_dims, voxel, key)
            seen.add(key)
        dim_x, dim_y, dim_z = config.dims
        for z in range(dim_z - 1):
            for y in range(dim_y - 1):
                for x in range(dim_x - 1):
                    banks = {model.bank_of((x + i, y + j, z + k))
                             for i in (0, 1) for j in (0, 1) for k in (0, 1)}
                    if len(banks) != 8:
                        return "cell %s uses %d banks" % ((x, y, z), len(banks))
    return None


def test_lane_mapping(table):
    values = list(range(100, 116))
    for lanes in range(6, 17, 2):
        beats = model.to_lanes(lanes, values)
        if len(beats) != model.beats_for(lanes) or model.from_lanes(lanes, beats) != values:
            return "LANES %d does not round-trip" % lanes
        for beat in beats:
            for lane, value in enumerate(beat):
                west = lane < lanes // 2
                if value and (value - 100 < 8) != west:
                    return "LANES %d carries channel %d in the wrong column" % (lanes, value - 100)
    return None


def test_normalization(table):
    config = model.Config((3, 2, 2), (0, 0, 0), (0x1000, 0x0800, 0x1000))
    examples = [
        (0, 5, 0x1000, 1280, 5), (1, 5, 0x0800, 640, 3), (1, -1, 0x0800, -128, 0),
        (1, -2, 0x0800, -256, -1), (0, -32768, 0xFFFF, -134215680, -524280),
        (0, 32767, 0xFFFF, 134211584, 524264),
    ]
    for axis, coordinate, scale, position, index in examples:
        got = model.normalize(coordinate, 0, scale)
        if got != position or model.nearest(got) != index:
            return "c %d scale %#x gives u %d r %d" % (coordinate, scale, got, model.nearest(got))
    if model.outside(config, [7 * 256 + 127, 0, 0]) or not model.outside(config, [7 * 256 + 128, 0, 0]):
        return "upper edge test wrong"
    if model.outside(config, [-128, 0, 0]) or not model.outside(config, [-129, 0, 0]):
        return "lower edge test wrong"
    return None


def test_saturation(table):
    unit = model.Pvb(table=table)
    unit.configure(model.Config((3, 2, 2)))
    unit.clear()
    generator = random.Random(7)
    points = []
    for _ in range(300):
        features = [generator.randint(-128, 127) for _ in range(16)]
        points.append(model.encode_point((5, 2, 3), features))
    counters = unit.scatter(points, [])
    sums, count = unit.voxel_state((5, 2, 3))
    expected = [sum(model.decode_point(beat)[1][i] for beat in points[:255]) for i in range(16)]
    if count != 255 or counters.saturated != 45 or sums != expected or unit.order_free:
        return "count %d saturated %d" % (count, counters.saturated)
    return None


def test_uniform_field(table):
    for log2_dims in [(3, 2, 2), (1, 1, 1), (6, 4, 3)]:
        config = model.Config(log2_dims, (-10, 3, 0), (0x1000, 0x1000, 0x1000))
        generator = random.Random(sum(log2_dims))
        constant = [generator.randint(-128, 127) for _ in range(16)]
        unit = model.Pvb(table=table)
        unit.configure(config)
        unit.clear()
        points = []
        for voxel in model.voxel_order(config):
            coords = [voxel[a] + config.origins[a] for a in range(3)]
            for _ in range(1 + (voxel[0] + voxel[1] + voxel[2]) % 3):
                points.append(model.encode_point(coords, constant))
        unit.scatter(points[0::2], points[1::2])
        grid = unit.grid_out()
        expected = [256 * value for value in constant]
        if any(beat != expected for beat in grid):
            return "dims %s averaged grid not uniform" % (log2_dims,)
        unit.grid_in(grid)
        queries = []
        for _ in range(200):
            coords = [generator.randint(config.origins[a] - 1, config.origins[a] + config.dims[a])
                      for a in range(3)]
            queries.append(model.encode_point(coords, [0] * 16))
        for beat, features in zip(queries, unit.devox(queries)):
            coords, _ = model.decode_point(beat)
            if model.outside(config, model.positions(config, coords)):
                if any(features):
                    return "outside point gives non-zero features"
            elif features != expected:
                return "dims %s point %s gives %s" % (log2_dims, coords, features[:4])
    return None


def exact_interpolation(unit, config, position_list, channel):
    lower = []
    fraction = []
    for position, dim in zip(position_list, config.dims):
        clamped = min(max(position, 0), (dim - 1) << 8)
        lower.append(clamped >> 8)
        fraction.append(Fraction(clamped & 255, 256))
    total = Fraction(0)
    for i in (0, 1):
        for j in (0, 1):
            for k in (0, 1):
                voxel = (lower[0] + i, lower[1] + j, lower[2] + k)
                weight = ((fraction[0] if i else 1 - fraction[0])
                          * (fraction[1] if j else 1 - fraction[1])
                          * (fraction[2] if k else 1 - fraction[2]))
                if weight and all(voxel[a] < config.dims[a] for a in range(3)):
                    total += weight * unit.voxel_state(voxel)[0][channel]
    return total


def test_interpolation(table):
    generator = random.Random(11)
    config = model.Config((3, 2, 2), (-5, 7, 0), (0x1234, 0x0C00, 0x2000))
    unit = model.Pvb(table=table)
    unit.configure(config)
    grid = [[generator.randint(-32768, 32767) for _ in range(16)] for _ in range(config.voxels)]
    unit.grid_in(grid)
    for _ in range(400):
        coords = [generator.randint(-8, 20), generator.randint(0, 14), generator.randint(-1, 3)]
        beat = model.encode_point(coords, [0] * 16)
        features = unit.devox([beat])[0]
        position_list = model.positions(config, coords)
        if model.outside(config, position_list):
            continue
        for channel in range(16):
            exact = exact_interpolation(unit, config, position_list, channel)
            if abs(features[channel] - exact) >= 1:
                return "point %s channel %d gives %d, exact %s" % (coords, channel, features[channel], exact)
    return None


def random_pass(lanes, table, seed):
    generator = random.Random(seed)
    config = model.Config((3, 2, 2), (-3, 1, 2), (0x1000, 0x0A00, 0x1800))
    unit = model.Pvb(lanes=lanes, table=table)
    unit.configure(config)
    unit.clear()
    port0 = [random_point(generator, config) for _ in range(300)]
    port1 = [random_point(generator, config) for _ in range(250)]
    scatter = unit.scatter(port0, port1).as_list()
    grid = unit.grid_out()
    returned = [[generator.randint(-32768, 32767) for _ in range(16)] for _ in grid]
    unit.grid_in(returned)
    queries = [random_point(generator, config) for _ in range(200)]
    features = unit.devox(queries)
    return scatter, grid, features, unit.counters.as_list()


def test_lanes_independent(table):
    reference = random_pass(16, table, 5)
    for lanes in range(6, 16, 2):
        if random_pass(lanes, table, 5) != reference:
            return "LANES %d differs from LANES 16" % lanes
    return None


def test_average_wrap(table):
    unit = model.Pvb(table=table)
    unit.configure(model.Config((1, 1, 1)))
    unit.clear()
    grid = [[0] * 16 for _ in range(8)]
    grid[0][0] = 300
    grid[0][1] = -300
    unit.grid_in(grid)
    unit.scatter([model.encode_point((0, 0, 0), [0] * 16)], [])
    beat = unit.grid_out()[0]
    if beat[0] != model.signed(300 * 256, 16) or beat[1] != model.signed(-300 * 256, 16):
        return "wrapped averages %d %d" % (beat[0], beat[1])
    return None


TESTS = [
    test_reciprocal,
    test_average_examples,
    test_bank_mapping,
    test_lane_mapping,
    test_normalization,
    test_saturation,
    test_uniform_field,
    test_interpolation,
    test_lanes_independent,
    test_average_wrap,
]


def main():
    parser = argparse.ArgumentParser(description="self-test of the reference model")
    parser.add_argument("--table-entry", action="append", default=[], metavar="COUNT=VALUE",
                        help="replace the reciprocal of COUNT, to see the checks fail")
    arguments = parser.parse_args()
    table = table_with_changes(arguments.table_entry)

    passed = 0
    failed = 0
    for test in TESTS:
        name = test.__name__[5:]
        try:
            problem = test(table)
        except Exception as error:
            problem = "%s: %s" % (type(error).__name__, error)
        if problem:
            failed += 1
            print("FAIL %s: %s" % (name, problem))
        else:
            passed += 1
            print("pass %s" % name)
    print("self-test: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

CHANNELS = 16
BANKS = 8
SRAM_WORDS = 256

PHASE_CLEAR = 1
PHASE_SCATTER = 2
PHASE_GRID_OUT = 3
PHASE_GRID_IN = 4
PHASE_DEVOX = 5


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def beats_for(lanes):
    if lanes % 2 or not 6 <= lanes <= 16:
        raise ValueError("LANES must be even and 6 to 16, got %d" % lanes)
    return (CHANNELS + lanes - 1) // lanes


# beat formats

def decode_point(beat):
    x = signed(beat, 16)
    y = signed(beat >> 16, 16)
    z = signed(beat >> 32, 16)
    features = [signed(beat >> (48 + 8 * i), 8) for i in range(CHANNELS)]
    return (x, y, z), features


def encode_point(coords, features, unused=0):
    beat = 0
    for axis, value in enumerate(coords):
        beat |= (value & 0xFFFF) << (16 * axis)
    for i, value in enumerate(features):
        if not -128 <= value <= 127:
            raise ValueError("feature out of INT8 range: %d" % value)
        beat |= (value & 0xFF) << (48 + 8 * i)
    beat |= (unused & ((1 << 80) - 1)) << 176
    return beat


def decode_channels(beat):
    return [signed(beat >> (16 * i), 16) for i in range(CHANNELS)]


def encode_channels(values):
    beat = 0
    for i, value in enumerate(values):
        if not -32768 <= value <= 32767:
            raise ValueError("channel out of 16-bit range: %d" % value)
        beat |= (value & 0xFFFF) << (16 * i)
    return beat


# lane mapping

def lane_channel(lanes, beat, lane):
    """Channel carried by a lane in a beat, or None for an unused lane."""
    half = lanes // 2
    if lane < half:
        channel = beat * half + lane
        return channel if channel < 8 else None
    channel = 8 + beat * half + (lane - half)
    return channel if channel < CHANNELS else None


def to_lanes(lanes, values):
    beats = []
    for beat in range(beats_for(lanes)):
        row = []
        for lane in range(lanes):
            channel = lane_channel(lanes, beat, lane)
            row.append(0 if channel is None else values[channel])
        beats.append(row)
    return beats


def from_lanes(lanes, beats):
    values = [None] * CHANNELS
    for beat, row in enumerate(beats):
        for lane, value in enumerate(row):
            channel = lane_channel(lanes, beat, lane)
            if channel is not None:
                values[channel] = value
    if None in values:
        raise AssertionError("lane mapping misses a channel")
    return values


# reciprocal table

def reciprocal_entry(count):
    """Table entry (R, m) with m = ceil(log2 count) and R = round(2^(24 + m) / count)."""
    shift_extra = (count - 1).bit_length()
    k = 24 + shift_extra
    reciprocal = ((1 << (k + 1)) + count) // (2 * count)
    return reciprocal, shift_extra


def reciprocal_table():
    table = [(0, 0)]
    for count in range(1, 256):
        table.append(reciprocal_entry(count))
    return table


def table_average(total, count, table):
    """Average as the bank forms it, before it is cut to 16 bits."""
    if count == 0:
        return 0
    reciprocal, shift_extra = table[count]
    shift = 16 + shift_extra
    return (total * reciprocal + (1 << (shift - 1))) >> shift


def exact_average(total, count):
    """round(256 total / count), floor(x + 1/2)."""
    if count == 0:
        return 0
    return (512 * total + count) // (2 * count)


def check_reciprocal(table, counts=range(1, 256)):
    """Exhaustive check of the table method against the exact average.

    Returns (pairs checked, list of mismatches (count, total, got, expected), ties seen).
    """
    checked = 0
    ties = 0
    mismatches = []
    for count in counts:
        reciprocal, shift_extra = table[count]
        shift = 16 + shift_extra
        bias = 1 << (shift - 1)
        double = 2 * count
        for total in range(-128 * count, 127 * count + 1):
            numerator = 512 * total + count
            expected = numerator // double
            if numerator % double == 0:
                ties += 1
            got = (total * reciprocal + bias) >> shift
            checked += 1
            if got != expected:
                mismatches.append((count, total, got, expected))
    return checked, mismatches, ties


# configuration and coordinates

class Config:
    def __init__(self, log2_dims=(5, 4, 4), origins=(0, 0, 0), scales=(0x1000, 0x1000, 0x1000)):
        self.log2_dims = tuple(log2_dims)
        self.origins = tuple(signed(value, 16) for value in origins)
        self.scales = tuple(value & 0xFFFF for value in scales)

    @property
    def dims(self):
        return tuple(1 << value for value in self.log2_dims)

    @property
    def voxels(self):
        x, y, z = self.dims
        return x * y * z

    def valid(self):
        return all(1 <= value <= 6 for value in self.log2_dims) and sum(self.log2_dims) <= 13

    def dim_register(self):
        lx, ly, lz = self.log2_dims
        return lx | (ly << 4) | (lz << 8)

    @classmethod
    def from_registers(cls, dim, origins, scales):
        return cls((dim & 7, (dim >> 4) & 7, (dim >> 8) & 7), origins, scales)


def normalize(coordinate, origin, scale):
    difference = coordinate - origin
    return (difference * scale) >> 4


def nearest(position):
    return (position + 128) >> 8


def positions(config, coords):
    return [normalize(coords[a], config.origins[a], config.scales[a]) for a in range(3)]


def outside(config, position_list):
    for position, dim in zip(position_list, config.dims):
        index = nearest(position)
        if index < 0 or index >= dim:
            return True
    return False


def bank_of(voxel):
    x, y, z = voxel
    return (x & 1) | ((y & 1) << 1) | ((z & 1) << 2)


def bank_index(config, voxel):
    lx, ly, _ = config.log2_dims
    x, y, z = voxel
    return (x >> 1) | ((y >> 1) << (lx - 1)) | ((z >> 1) << (lx - 1 + ly - 1))


def voxel_order(config):
    dim_x, dim_y, dim_z = config.dims
    for z in range(dim_z):
        for y in range(dim_y):
            for x in range(dim_x):
                yield (x, y, z)


def corner_requests(config, position_list):
    """Per bank: (index v or None, fractions, selects, outside flag)."""
    lower = []
    fractions = []
    for position, dim in zip(position_list, config.dims):
        clamped = min(max(position, 0), (dim - 1) << 8)
        lower.append(clamped >> 8)
        fractions.append(clamped & 255)
    requests = []
    for bank in range(BANKS):
        corner = []
        selects = []
        beyond = False
        for axis in range(3):
            parity = (bank >> axis) & 1
            if lower[axis] & 1 == parity:
                corner.append(lower[axis])
                selects.append(0)
            else:
                corner.append(lower[axis] + 1)
                selects.append(1)
            if corner[axis] >= config.dims[axis]:
                beyond = True
        index = None if beyond else bank_index(config, corner)
        requests.append((index, tuple(fractions), tuple(selects), beyond))
    return requests


# partition

class Bank:
    """One pvb_bank: eight 256x128 sum SRAMs and one 256x32 count SRAM."""

    def __init__(self, lanes, table):
        self.lanes = lanes
        self.beats = beats_for(lanes)
        self.table = table
        self.sum_memory = [[0] * SRAM_WORDS for _ in range(8)]
        self.count_memory = [0] * SRAM_WORDS

    def clear(self, address):
        for memory in self.sum_memory:
            memory[address] = 0
        self.count_memory[address] = 0

    def read(self, index):
        values = []
        for half in range(2):
            word = self.sum_memory[(index >> 8) * 2 + half][index & 255]
            values.extend(signed(word >> (16 * k), 16) for k in range(8))
        count = (self.count_memory[index >> 2] >> (8 * (index & 3))) & 0xFF
        return values, count

    def write(self, index, values, count=None):
        for half in range(2):
            word = 0
            for k in range(8):
                word |= (values[8 * half + k] & 0xFFFF) << (16 * k)
            self.sum_memory[(index >> 8) * 2 + half][index & 255] = word
        if count is not None:
            address = index >> 2
            byte = 8 * (index & 3)
            word = self.count_memory[address] & ~(0xFF << byte)
            self.count_memory[address] = word | ((count & 0xFF) << byte)

    def accumulate(self, index, features):
        """OP_ACC; returns True when the point was dropped at count 255."""
        values, count = self.read(index)
        if count == 255:
            return True
        values = [signed(value + feature, 16) for value, feature in zip(values, features)]
        self.write(index, values, count + 1)
        return False

    def average(self, index):
        """OP_AVG; returns BEATS rows of LANES 20-bit lanes."""
        values, count = self.read(index)
        lanes = []
        for value in values:
            average = signed(table_average(value, count, self.table), 16)
            lanes.append(average << 4)
        return to_lanes(self.lanes, lanes)

    def write_beats(self, index, beats):
        """OP_WRITE; BEATS rows of LANES 16-bit lanes, counts kept."""
        _, count = self.read(index)
        self.write(index, from_lanes(self.lanes, beats), count)

    def devox(self, index, fractions, selects, beyond):
        """OP_DEVOX; returns BEATS rows of LANES 20-bit weighted lanes."""
        if beyond:
            return to_lanes(self.lanes, [0] * CHANNELS)
        weight = 1
        for fraction, select in zip(fractions, selects):
            weight *= fraction if select else 256 - fraction
        values, _ = self.read(index)
        lanes = []
        for value in values:
            lane = (value * weight) >> 20
            if not -(1 << 19) <= lane < (1 << 19):
                raise AssertionError("weighted lane exceeds 20 bits")
            lanes.append(lane)
        return to_lanes(self.lanes, lanes)


# top

def reduce_lanes(lanes, bank_beats):
    """Adder tree of the eight banks, then rounding and saturation to 16 bits."""
    columns = [from_lanes(lanes, beats) for beats in bank_beats]
    features = []
    for channel in range(CHANNELS):
        total = sum(column[channel] for column in columns)
        if not -(1 << 22) <= total < (1 << 22):
            raise AssertionError("lane sum exceeds 23 bits")
        features.append(saturate((total + 8) >> 4, 16))
    return features


class Counters:
    names = ("pts0", "pts1", "outside", "saturated")

    def __init__(self):
        for name in self.names:
            setattr(self, name, 0)

    def as_list(self):
        return [getattr(self, name) & 0xFFFFFFFF for name in self.names]


class Pvb:
    def __init__(self, lanes=16, table=None):
        self.lanes = lanes
        self.table = table if table is not None else reciprocal_table()
        self.banks = [Bank(lanes, self.table) for _ in range(BANKS)]
        self.config = Config()
        self.counters = Counters()
        self.order_free = set()

    def configure(self, config):
        if not config.valid():
            raise ValueError("invalid DIM %s" % (config.log2_dims,))
        self.config = config

    def locate(self, voxel):
        return self.banks[bank_of(voxel)], bank_index(self.config, voxel)

    def clear(self):
        self.counters = Counters()
        for address in range(SRAM_WORDS):
            for bank in self.banks:
                bank.clear(address)

    def scatter_point(self, beat):
        """One point through normalization and the bank; returns 'outside', 'saturated' or voxel."""
        coords, features = decode_point(beat)
        position_list = positions(self.config, coords)
        if outside(self.config, position_list):
            self.counters.outside += 1
            return "outside"
        voxel = tuple(nearest(position) for position in position_list)
        bank, index = self.locate(voxel)
        if bank.accumulate(index, features):
            self.counters.saturated += 1
            return "saturated"
        return voxel

    def scatter(self, port0=(), port1=()):
        """SCATTER; each port in its stream order, ports interleaved one by one.

        The order between the ports is free in the unit, so a voxel that is pushed past
        255 points by both ports has no single result. Such voxels are collected in
        order_free.
        """
        self.counters = Counters()
        self.order_free = set()
        offered = {}
        for number, port in enumerate((port0, port1)):
            for beat in port:
                coords, _ = decode_point(beat)
                position_list = positions(self.config, coords)
                if not outside(self.config, position_list):
                    voxel = tuple(nearest(position) for position in position_list)
                    offered.setdefault(voxel, [0, 0])[number] += 1
        for voxel, (first, second) in offered.items():
            if first + second > 255 and first and second:
                self.order_free.add(voxel)
        longest = max(len(port0), len(port1))
        for step in range(longest):
            if step < len(port0):
                self.counters.pts0 += 1
                self.scatter_point(port0[step])
            if step < len(port1):
                self.counters.pts1 += 1
                self.scatter_point(port1[step])
        return self.counters

    def grid_out(self):
        self.counters = Counters()
        beats = []
        for voxel in voxel_order(self.config):
            bank, index = self.locate(voxel)
            bank_beats = [[[0] * self.lanes for _ in range(bank.beats)] for _ in range(BANKS)]
            bank_beats[bank_of(voxel)] = bank.average(index)
            beats.append(reduce_lanes(self.lanes, bank_beats))
        return beats

    def grid_in(self, beats):
        self.counters = Counters()
        voxels = list(voxel_order(self.config))
        if len(beats) != len(voxels):
            raise ValueError("GRID_IN takes exactly %d beats" % len(voxels))
        for voxel, values in zip(voxels, beats):
            bank, index = self.locate(voxel)
            bank.write_beats(index, to_lanes(self.lanes, values))

    def devox_point(self, beat):
        coords, _ = decode_point(beat)
        position_list = positions(self.config, coords)
        if outside(self.config, position_list):
            self.counters.outside += 1
            return [0] * CHANNELS
        bank_beats = []
        for bank, request in zip(self.banks, corner_requests(self.config, position_list)):
            bank_beats.append(bank.devox(*request))
        return reduce_lanes(self.lanes, bank_beats)

    def devox(self, points):
        self.counters = Counters()
        beats = []
        for beat in points:
            self.counters.pts0 += 1
            beats.append(self.devox_point(beat))
        return beats

    def voxel_state(self, voxel):
        bank, index = self.locate(voxel)
        return bank.read(index)

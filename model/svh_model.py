"""Kurtatsch-SVH reference model"""

from dataclasses import dataclass, field

LANES_DEFAULT = 2
NODE_ID = 1
GAIN_ONE = 16384

MASK20 = (1 << 20) - 1
MASK36 = (1 << 36) - 1

# register byte addresses
REG_ID = 0x000
REG_CONTROL = 0x004
REG_LAMBDA = 0x008
REG_FILTER = 0x00C
REG_STATUS = 0x010
REG_INJECT = 0x014
REG_PARITY = 0x018
REG_CORRECTED = 0x01C
REG_UNCORRECTED = 0x020
REG_FRAMING = 0x024
REG_REVISION = 0x028
REG_MANUAL = 0x040
REG_GAIN = 0x080
ID_VALUE = 0x4B535648
REVISION_VALUE = 0x00001500

# memory states as read in STATUS
FREE, OPEN, CLOSING, SOLVING = 0, 1, 2, 3


class RuleViolation(Exception):
    """Traffic that the specification forbids, or that would wait forever in the design."""


def parity(value):
    return bin(value).count("1") & 1


# pixel storage with parity

def store_pixel(rgb):
    rgb &= (1 << 30) - 1
    return rgb | parity(rgb & 0x7FFF) << 30 | parity(rgb >> 15) << 31


def pixel_parity_ok(stored):
    low_ok = parity(stored & 0x7FFF) == (stored >> 30) & 1
    high_ok = parity((stored >> 15) & 0x7FFF) == (stored >> 31) & 1
    return low_ok and high_ok


def channel(pixel, index):
    return (pixel >> (20 - 10 * index)) & 0x3FF


def pack_rgb(red, green, blue):
    return red << 20 | green << 10 | blue


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# SEC-DED code over 120 data bits

DATA_POSITIONS = [position for position in range(1, 128) if position & (position - 1)]
POSITION_TO_DATA = {position: index for index, position in enumerate(DATA_POSITIONS)}
assert len(DATA_POSITIONS) == 120


def secded_encode(data):
    syndrome = 0
    for index in range(120):
        if data >> index & 1:
            syndrome ^= DATA_POSITIONS[index]
    word = data | syndrome << 120
    word |= parity(word) << 127
    return word


def secded_decode(word):
    """Return (data, status) with status 'ok', 'corrected' or 'uncorrected'."""
    data = word & ((1 << 120) - 1)
    syndrome = 0
    for index in range(120):
        if data >> index & 1:
            syndrome ^= DATA_POSITIONS[index]
    for check in range(7):
        if word >> (120 + check) & 1:
            syndrome ^= 1 << check
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return data, "ok"
    if overall == 1:
        if syndrome in POSITION_TO_DATA:
            data ^= 1 << POSITION_TO_DATA[syndrome]
        return data, "corrected"
    return 0, "uncorrected"


# reciprocal and division of the gain solver

RECIPROCAL_TABLE = [(1 << 25) // (2 * (256 + index) + 1) for index in range(256)]


def divide(numerator, denominator):
    assert denominator > 0
    lead = denominator.bit_length() - 1
    assert lead <= 31
    mantissa = denominator << (31 - lead)
    index = (mantissa >> 23) & 0xFF
    estimate = RECIPROCAL_TABLE[index]
    operand = mantissa >> 15
    error = (1 << 33) - operand * estimate
    refined = (estimate * error) >> 28
    return (numerator * refined) >> (20 + lead)


def solve_channel(products, lambda_value):
    """Eight Gauss-Seidel sweeps for one channel; products is (Saa, Sbb, Sab) per seam."""
    saa, sbb, sab = products
    regularization = lambda_value << 12
    gains = [GAIN_ONE] * 4
    for _sweep in range(8):
        for camera in range(4):
            previous = (camera + 3) % 4
            following = (camera + 1) % 4
            numerator = (regularization << 14) + sab[camera] * gains[following] + sab[previous] * gains[previous]
            denominator = saa[camera] + sbb[previous] + regularization
            gains[camera] = min(65535, divide(numerator, denominator))
    return gains


def seam_products(words, channel_index):
    saa = [0] * 4
    sbb = [0] * 4
    sab = [0] * 4
    for cell, data in enumerate(words):
        seam = cell >> 6
        a = ((data >> (20 * channel_index)) & MASK20) >> 8
        b = ((data >> (60 + 20 * channel_index)) & MASK20) >> 8
        saa[seam] += a * a
        sbb[seam] += b * b
        sab[seam] += a * b
    for seam in range(4):
        assert saa[seam] < 1 << 30 and sbb[seam] < 1 << 30 and sab[seam] < 1 << 30
    return saa, sbb, sab


def filter_gain(applied, solution, fraction, max_step):
    difference = solution - applied
    step = min((abs(difference) * (fraction + 1)) >> 8, max_step)
    if difference < 0:
        return applied - step
    return applied + step


def solve_gains(words, applied, lambda_value, fraction, max_step):
    """Return the new applied gains (index 3 k + c) after one solve of 256 decoded words."""
    result = list(applied)
    for channel_index in range(3):
        solution = solve_channel(seam_products(words, channel_index), lambda_value)
        for camera in range(4):
            index = 3 * camera + channel_index
            result[index] = filter_gain(applied[index], solution[camera], fraction, max_step)
    return result


# command and fill formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Command:
    view: int
    camera_a: int
    camera_b: int = 0
    two_camera: bool = False
    cell_index: int = 0
    statistics: bool = False
    parity: int = 0
    packet_a: int = 63
    packet_b: int = 63
    weight: int = 0
    step_x: int = 0
    step_y: int = 0
    corners_a: tuple = ((0, 0), (0, 0), (0, 0), (0, 0))
    corners_b: tuple = ((0, 0), (0, 0), (0, 0), (0, 0))
    reserved: int = 0
    corner_junk: tuple = (0, 0, 0, 0, 0, 0, 0, 0)

    @property
    def lane(self):
        return self.view >> 1

    @property
    def seam(self):
        return self.cell_index >> 6


def encode_header(command):
    header = command.view & 3
    header |= (command.camera_a & 3) << 2
    header |= (command.camera_b & 3) << 4
    header |= int(command.two_camera) << 6
    header |= (command.cell_index & 0xFF) << 7
    header |= int(command.statistics) << 15
    header |= (command.parity & 1) << 16
    header |= (command.packet_a & 63) << 17
    header |= (command.packet_b & 63) << 23
    header |= (command.weight & 0x3FF) << 29
    header |= (command.step_x & 0xFFF) << 39
    header |= (command.step_y & 0xFFF) << 51
    header |= (command.reserved & ((1 << 65) - 1)) << 63
    return header


def encode_corner(corner, junk=0):
    x, y = corner
    assert 0 <= x < 1 << 19 and 0 <= y < 1 << 19
    # ignored bits 31:19 and 63:51 carry junk
    junk_low = (junk & 0x1FFF) << 19
    junk_high = ((junk >> 13) & 0x1FFF) << 51
    return x | y << 32 | junk_low | junk_high


def encode_command(command):
    """Return the five 128-bit beats of a command."""
    corners = list(command.corners_a) + list(command.corners_b)
    halves = [encode_corner(corner, command.corner_junk[index]) for index, corner in enumerate(corners)]
    beats = [encode_header(command)]
    for pair in range(4):
        beats.append(halves[2 * pair] | halves[2 * pair + 1] << 64)
    return beats


def decode_corner(half):
    return (half & 0x7FFFF, (half >> 32) & 0x7FFFF)


def decode_command(beats):
    header = beats[0]
    corners = []
    for beat in beats[1:]:
        corners.append(decode_corner(beat & ((1 << 64) - 1)))
        corners.append(decode_corner(beat >> 64))
    # beat 1 holds P00 and P10, beat 2 P01 and P11
    return Command(
        view=header & 3,
        camera_a=(header >> 2) & 3,
        camera_b=(header >> 4) & 3,
        two_camera=bool(header >> 6 & 1),
        cell_index=(header >> 7) & 0xFF,
        statistics=bool(header >> 15 & 1),
        parity=(header >> 16) & 1,
        packet_a=(header >> 17) & 63,
        packet_b=(header >> 23) & 63,
        weight=(header >> 29) & 0x3FF,
        step_x=to_signed(header >> 39, 12),
        step_y=to_signed(header >> 51, 12),
        corners_a=tuple(corners[0:4]),
        corners_b=tuple(corners[4:8]),
    )


@dataclass
class FillBeat:
    lane: int
    slot: int
    packet: int
    patch_row: int
    patch_column: int
    tail: bool
    pixels: list = field(default_factory=lambda: [0] * 8)


def encode_fill(beat):
    data = 0
    for index, pixel in enumerate(beat.pixels):
        data |= (pixel & ((1 << 30) - 1)) << (30 * index)
    data |= (beat.lane & 1) << 240
    data |= (beat.slot & 1) << 241
    data |= (beat.packet & 63) << 242
    data |= (beat.patch_row & 15) << 248
    data |= (beat.patch_column & 7) << 252
    data |= int(beat.tail) << 255
    return data


def decode_fill(data):
    return FillBeat(
        lane=data >> 240 & 1,
        slot=data >> 241 & 1,
        packet=data >> 242 & 63,
        patch_row=data >> 248 & 15,
        patch_column=data >> 252 & 7,
        tail=bool(data >> 255 & 1),
        pixels=[(data >> (30 * index)) & ((1 << 30) - 1) for index in range(8)],
    )


def patch_positions(patch_row, patch_column):
    """Window positions (x, y) of the eight pixels of a patch, in beat order."""
    return [(4 * patch_column + column, 2 * patch_row + row) for row in range(2) for column in range(4)]


def word_location(x, y):
    """Bank, word address and half of window position (x, y)."""
    x %= 32
    y %= 32
    bank = 2 * (y & 1) + ((x >> 1) & 1)
    address = 8 * (y >> 1) + (x >> 2)
    return bank, address, x & 1


def output_word(red, green, blue, error, last):
    return int(last) << 31 | int(error) << 30 | pack_rgb(red, green, blue)


# block arithmetic

def source_position(corners, u, v):
    """Position S(u, v) in units of 2^-14 pixel, for x and y."""
    p00, p10, p01, p11 = corners
    result = []
    for axis in range(2):
        left = p01[axis] - p00[axis]
        right = p11[axis] - p10[axis]
        value = 256 * p00[axis] + 16 * left * v + 16 * (p10[axis] - p00[axis]) * u + (right - left) * u * v
        assert 0 <= value < 1 << 27
        result.append(value)
    return result


def sample_point(corners, u, v):
    """Integer tap position and fraction (xi, yi, fx, fy) of pixel (u, v)."""
    position_x, position_y = source_position(corners, u, v)
    return position_x >> 14, position_y >> 14, (position_x >> 8) & 63, (position_y >> 8) & 63


def block_taps(corners):
    """Source coordinates of every tap that a block reads for one camera."""
    taps = set()
    for v in range(16):
        for u in range(16):
            xi, yi, _fx, _fy = sample_point(corners, u, v)
            taps.update({(xi, yi), (xi + 1, yi), (xi, yi + 1), (xi + 1, yi + 1)})
    return taps


def blend_weight(command, u, v):
    return min(1023, max(0, command.weight + command.step_x * u + command.step_y * v))


def bilinear(window, corners, u, v):
    """Return the 22-bit values B_c for R, G, B and the parity failure flag."""
    xi, yi, fx, fy = sample_point(corners, u, v)
    taps = []
    for dy in range(2):
        for dx in range(2):
            stored = window[(yi + dy) % 32][(xi + dx) % 32]
            if stored is None:
                raise RuleViolation(f"tap ({xi + dx}, {yi + dy}) read before it was filled")
            taps.append(stored)
    failed = not all(pixel_parity_ok(tap) for tap in taps)
    weights = [(64 - fx) * (64 - fy), fx * (64 - fy), (64 - fx) * fy, fx * fy]
    values = []
    for index in range(3):
        values.append(sum(channel(tap, index) * weight for tap, weight in zip(taps, weights)))
    return values, failed


@dataclass
class BlockResult:
    words: list
    sums: list
    errors: int
    footprints: dict


def compute_block(command, windows, gains):
    """Run one block. windows[slot] is a 32x32 list of stored pixels; gains is 12 values (3 k + c)."""
    cameras = [(command.camera_a, command.corners_a, 0)]
    if command.two_camera:
        cameras.append((command.camera_b, command.corners_b, 1))
    words = []
    sums = [0] * 6
    errors = 0
    for v in range(16):
        for u in range(16):
            weight = blend_weight(command, u, v)
            error = False
            scaled = []
            for order, (camera, corners, slot) in enumerate(cameras):
                values, failed = bilinear(windows[slot], corners, u, v)
                error |= failed
                scaled.append([values[index] * gains[3 * camera + index] for index in range(3)])
                for index in range(3):
                    sums[3 * order + index] += values[index] >> 12
            result = []
            for index in range(3):
                if command.two_camera:
                    total = scaled[0][index] * (1024 - weight) + scaled[1][index] * weight
                else:
                    total = scaled[0][index] * 1024
                assert total < 1 << 49
                result.append(min(1023, round_half_even(total, 36)))
            errors += int(error)
            words.append(output_word(*result, error, u == 15 and v == 15))
    footprints = {slot: {(x % 32, y % 32) for x, y in block_taps(corners)} for _camera, corners, slot in cameras}
    return BlockResult(words, sums, errors, footprints)


def pack_statistics(sums, swap):
    """Order the six block sums as the word's camera s then camera s+1, R, G, B each."""
    first, second = sums[0:3], sums[3:6]
    if swap:
        first, second = second, first
    data = 0
    for index, value in enumerate(first + second):
        data |= value << (20 * index)
    return data


def add_statistics(data, block_data):
    result = 0
    for index in range(6):
        total = ((data >> (20 * index)) & MASK20) + ((block_data >> (20 * index)) & MASK20)
        result |= min(MASK20, total) << (20 * index)
    return result


# whole block

class Lane:
    def __init__(self):
        self.windows = [[[None] * 32 for _ in range(32)] for _slot in range(2)]
        self.completed = [63, 63]
        self.running = [set(), set()]
        self.frame_parity = None
        self.gains = [GAIN_ONE] * 12
        self.blocks = 0


class Harmonizer:
    def __init__(self, lanes=LANES_DEFAULT):
        self.lane_count = lanes
        self.reset_core()

    def reset_core(self):
        self.lanes = [Lane() for _ in range(self.lane_count)]
        self.memories = [[0] * 256 for _ in range(2)]
        self.memory_state = [FREE, FREE]
        self.control = 0b110
        self.lambda_value = 0x1000
        self.fraction = 63
        self.max_step = 0x0800
        self.inject = 0
        self.counters = {REG_PARITY: 0, REG_CORRECTED: 0, REG_UNCORRECTED: 0, REG_FRAMING: 0}
        self.discarded = 0
        self.manual = [0x4000] * 12
        self.applied = [GAIN_ONE] * 12
        self.solves = 0
        self.command_beats = []
        self.dropping = False
        self.fill_first = True
        self.fill_tail = False

    # counters

    def count(self, address, amount=1):
        self.counters[address] = min(0xFFFF, self.counters[address] + amount)

    def discard(self):
        self.discarded += 1
        self.count(REG_FRAMING)

    # registers

    @property
    def lane_enable(self):
        return (self.control >> 1) & 3

    def lane_enabled(self, lane):
        return lane < self.lane_count and bool(self.lane_enable >> lane & 1)

    def status(self):
        value = self.memory_state[0] << 1 | self.memory_state[1] << 3 | 1 << 5
        return value | (self.solves & 0xFF) << 8

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_LAMBDA:
            return self.lambda_value
        if address == REG_FILTER:
            return self.fraction | self.max_step << 8
        if address == REG_STATUS:
            return self.status()
        if address == REG_INJECT:
            return self.inject
        if address == REG_REVISION:
            return REVISION_VALUE
        if address in self.counters:
            return self.counters[address]
        if REG_MANUAL <= address < REG_MANUAL + 48 and address % 4 == 0:
            return self.manual[(address - REG_MANUAL) // 4]
        if REG_GAIN <= address < REG_GAIN + 48 and address % 4 == 0:
            return self.applied[(address - REG_GAIN) // 4]
        return 0

    def write(self, address, data):
        if address == REG_CONTROL:
            self.control = data & 0b111
        elif address == REG_LAMBDA:
            self.lambda_value = (data & 0xFFFF) or 1
        elif address == REG_FILTER:
            self.fraction = data & 0xFF
            self.max_step = (data >> 8) & 0xFFFF
        elif address == REG_INJECT:
            self.inject = data & 0b111
        elif address in self.counters:
            self.counters[address] = 0
        elif REG_MANUAL <= address < REG_MANUAL + 48 and address % 4 == 0:
            self.manual[(address - REG_MANUAL) // 4] = data & 0xFFFF

    # fill port

    def fill_beat(self, last, data):
        beat = decode_fill(data)
        if self.fill_first:
            self.fill_tail = beat.tail
        self.fill_first = bool(last)
        if beat.lane >= self.lane_count:
            return
        lane = self.lanes[beat.lane]
        positions = patch_positions(beat.patch_row, beat.patch_column)
        if not self.fill_tail and lane.running[beat.slot] & set(positions):
            raise RuleViolation("ahead packet writes into the running block's footprint")
        stored = [store_pixel(pixel) for pixel in beat.pixels]
        if self.inject & 1:
            stored[0] ^= 1
            self.inject &= ~1
        window = lane.windows[beat.slot]
        for (x, y), value in zip(positions, stored):
            window[y][x] = value
        if last:
            lane.completed[beat.slot] = beat.packet

    # command port

    def command_beat(self, last, data):
        """Take one command beat; return the block's result when a command runs."""
        if self.dropping:
            self.dropping = not last
            return None
        self.command_beats.append(data)
        if len(self.command_beats) < 5:
            if last:
                self.command_beats = []
                self.discard()
            return None
        beats = self.command_beats
        self.command_beats = []
        if not last:
            self.dropping = True
            self.discard()
            return None
        command = decode_command(beats)
        if not self.lane_enabled(command.lane):
            self.discard()
            return None
        if command.two_camera and command.statistics:
            seam = command.seam
            if {command.camera_a, command.camera_b} != {seam, (seam + 1) % 4} or command.camera_a == command.camera_b:
                self.discard()
                return None
        return self.run_command(command)

    def run_command(self, command):
        lane = self.lanes[command.lane]
        if lane.completed[0] != command.packet_a:
            raise RuleViolation("slot 0 has not completed the named packet")
        if command.two_camera and lane.completed[1] != command.packet_b:
            raise RuleViolation("slot 1 has not completed the named packet")

        # frame start
        previous = lane.frame_parity
        if previous != command.parity:
            if self.memory_state[command.parity] not in (FREE, OPEN):
                raise RuleViolation("command waits for a memory that is closing or solving")
            self.memory_state[command.parity] = OPEN
            lane.frame_parity = command.parity
            lane.gains = list(self.manual if self.control & 1 else self.applied)

        # pixels
        result = compute_block(command, lane.windows, lane.gains)
        lane.blocks += 1
        lane.running = [result.footprints.get(0, set()), result.footprints.get(1, set())]
        self.count(REG_PARITY, result.errors)

        # statistics
        if command.two_camera and command.statistics:
            swap = command.camera_a == (command.seam + 1) % 4
            self.update_statistics(command.parity, command.cell_index, pack_statistics(result.sums, swap))

        # frame end
        if previous is not None and previous != command.parity:
            if self.memory_state[previous] == OPEN:
                self.memory_state[previous] = CLOSING
            self.try_solve(previous)
        return result

    # statistics memories

    def read_word(self, memory, cell):
        data, status = secded_decode(self.memories[memory][cell])
        if status == "corrected":
            self.count(REG_CORRECTED)
        elif status == "uncorrected":
            self.count(REG_UNCORRECTED)
        return data

    def update_statistics(self, memory, cell, block_data):
        data = add_statistics(self.read_word(memory, cell), block_data)
        word = secded_encode(data)
        if self.inject & 0b100:
            word ^= 0b11
            self.inject &= ~0b100
        elif self.inject & 0b010:
            word ^= 0b01
            self.inject &= ~0b010
        self.memories[memory][cell] = word

    def try_solve(self, memory):
        if self.memory_state[memory] != CLOSING:
            return
        for index, lane in enumerate(self.lanes):
            if self.lane_enabled(index) and lane.frame_parity == memory:
                return
        self.memory_state[memory] = SOLVING
        words = []
        for cell in range(256):
            words.append(self.read_word(memory, cell))
            self.memories[memory][cell] = 0
        self.applied = solve_gains(words, self.applied, self.lambda_value, self.fraction, self.max_step)
        self.solves += 1
        self.memory_state[memory] = FREE

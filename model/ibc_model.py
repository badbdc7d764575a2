# ----------------------------------------------------------------------------
# ibc_model.py : bit-exact reference model of ibc_rate
# ----------------------------------------------------------------------------

LANES = 4

HISTORY_SIZE = 5
MERGE_SIZE = 6
LIST_SIZE = 32
RESULT_COUNT = 8
COST_LIMIT = (1 << 24) - 1

ID_VALUE = (0x4942 << 16) | (1 << 8) | LANES

ADDRESS_ID = 0x00
ADDRESS_CTU = 0x01
ADDRESS_PIC_W = 0x02
ADDRESS_PIC_H = 0x03
ADDRESS_STATUS = 0x04
ADDRESS_FB_DROPS = 0x05
ADDRESS_BLOCKS = 0x06

KIND_HEADER = 1
KIND_WRITE = 2
KIND_READ = 3

STATUS_FB_OVERFLOW = 1 << 0
STATUS_BAD_KIND = 1 << 1
STATUS_BAD_ADDRESS = 1 << 2


# ----------------------------------------------------------------------------
# Bit fields and vectors
# ----------------------------------------------------------------------------

def field(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_vector(value):
    return (signed(value, 14), signed(value >> 14, 14))


def pack_vector(vector):
    return (vector[0] & 0x3FFF) | ((vector[1] & 0x3FFF) << 14)


def ctu_size(code):
    return (32, 64, 128, 128)[code & 3]


# CTUs left of the current one that a reference may reach, as the reference
# software of ITU-T H.266 (Versatile video coding) limits it. CTU 128 reaches
# one, which the 64 x 64 region rule narrows further.
def left_ctus(ctu):
    if ctu == 128:
        return 1
    return (128 // ctu) ** 2 - 1


# ----------------------------------------------------------------------------
# Beat and word decoding
# ----------------------------------------------------------------------------

class Header:
    def __init__(self, beat):
        self.row_start = field(beat, 4, 4)
        self.first = field(beat, 5, 5)
        self.count = field(beat, 15, 8) + 1
        self.x = field(beat, 28, 16)
        self.y = field(beat, 41, 29)
        self.width = 8 << field(beat, 43, 42)
        self.height = 8 << field(beat, 45, 44)
        self.left_avail = field(beat, 46, 46)
        self.above_avail = field(beat, 47, 47)
        self.left_vector = unpack_vector(field(beat, 75, 48))
        self.above_vector = unpack_vector(field(beat, 103, 76))
        self.lambda_ = field(beat, 119, 104)
        self.candidates = []


class Candidate:
    def __init__(self, index, slot):
        self.index = index
        self.vector = unpack_vector(field(slot, 27, 0))
        self.hash_cost = field(slot, 43, 28)
        self.valid = field(slot, 44, 44)


class Feedback:
    def __init__(self, word):
        self.x = field(word, 12, 0)
        self.y = field(word, 25, 13)
        self.width = 4 << field(word, 28, 26)
        self.height = 4 << field(word, 31, 29)
        self.vector = unpack_vector(field(word, 59, 32))
        self.ibc = field(word, 60, 60)
        self.row_start = field(word, 61, 61)
        self.release = field(word, 62, 62)


def candidate_beat_count(count):
    return (count + 3) // 4


# ----------------------------------------------------------------------------
# Coded-status map, entered regions and history
# ----------------------------------------------------------------------------

class Tile:
    def __init__(self):
        self.valid = 0
        self.full = 0
        self.tag = None
        self.word = 0


def lap(x):
    return (x >> 10) % 2


def tile_address(x, y, ctu):
    return ((y % ctu) >> 5, (x >> 5) % 32)


def unit_bit(x, y):
    return 8 * ((y >> 2) % 8) + ((x >> 2) % 8)


def region_of(x, y):
    return 2 * ((y >> 6) % 2) + ((x >> 6) % 2)


class State:
    def __init__(self):
        self.generation = 0
        self.tiles = {}
        self.region_tag = None
        self.region_bits = 0
        self.history = []

        # CTU size that tiles the feedback words
        self.ctu = 128

    def tile(self, address):
        if address not in self.tiles:
            self.tiles[address] = Tile()
        return self.tiles[address]

    def apply(self, word):
        # row start
        if word.row_start:
            self.generation = (self.generation + 1) % 4
            self.history = []

        # A picture start invalidates every tile, because a picture of another
        # size or CTU size can leave tile rows unwritten until the generation
        # wraps and their old tags match again.
        if word.row_start and word.x == 0 and word.y == 0:
            for tile in self.tiles.values():
                tile.valid = 0

        # map tiles
        tag = (self.generation, lap(word.x))
        x_end = word.x + word.width
        y_end = word.y + word.height
        for tile_y in range(word.y >> 5, ((y_end - 1) >> 5) + 1):
            for tile_x in range(word.x >> 5, ((x_end - 1) >> 5) + 1):
                left = tile_x << 5
                top = tile_y << 5
                tile = self.tile(tile_address(left, top, self.ctu))
                if word.x <= left and x_end >= left + 32 and word.y <= top and y_end >= top + 32:
                    tile.full = 1
                    tile.tag = tag
                    tile.valid = 1
                    continue
                mask = 0
                for y in range(max(word.y, top), min(y_end, top + 32), 4):
                    for x in range(max(word.x, left), min(x_end, left + 32), 4):
                        mask |= 1 << unit_bit(x, y)
                if tile.valid and tile.tag == tag:
                    tile.word |= mask
                else:
                    tile.word = mask
                    tile.full = 0
                    tile.tag = tag
                    tile.valid = 1

        # entered regions of the 128 x 128 CTU
        ctu_tag = (self.generation, word.x >> 7)
        if self.region_tag != ctu_tag:
            self.region_bits = 0
            self.region_tag = ctu_tag
        ctu_left = (word.x >> 7) << 7
        ctu_top = (word.y >> 7) << 7
        for region in range(4):
            unit_x = ctu_left + 64 * (region % 2)
            unit_y = ctu_top + 64 * (region // 2)
            if word.x <= unit_x < x_end and word.y <= unit_y < y_end:
                self.region_bits |= 1 << region

        # History table. ITU-T H.266 (Versatile video coding), section 8.6.2.1,
        # updates it only for CUs larger than 16 samples, so a 4 x 4 stays out.
        if word.ibc and word.width * word.height > 16:
            if word.vector in self.history:
                self.history.remove(word.vector)
            if len(self.history) == HISTORY_SIZE:
                self.history.pop(0)
            self.history.append(word.vector)

    def coded(self, x, y, generation, ctu):
        tile = self.tiles.get(tile_address(x, y, ctu))
        if tile is None or not tile.valid or tile.tag != (generation, lap(x)):
            return False
        return bool(tile.full or (tile.word >> unit_bit(x, y)) & 1)

    def entered(self, region, block_generation, header):
        if self.region_tag == (block_generation, header.x >> 7) and (self.region_bits >> region) & 1:
            return True
        return region_of(header.x, header.y) == region


# ----------------------------------------------------------------------------
# Validity of a candidate
# ----------------------------------------------------------------------------

# The rules reduce the reference-region constraints of ITU-T H.266 (Versatile
# video coding), section 8.6.2, to position arithmetic, one map bit and the
# 64 x 64 entered-region rule of the 128 x 128 CTU.
def failed_rules(header, vector, state, block_generation, registers):
    ctu = ctu_size(registers.ctu)
    log_ctu = ctu.bit_length() - 1
    x0, y0 = header.x, header.y
    width, height = header.width, header.height
    xr = x0 + vector[0]
    yr = y0 + vector[1]
    failed = []

    if not (xr >= 0 and yr >= 0 and xr + width <= registers.pic_w and yr + height <= registers.pic_h):
        failed.append("V1")
    if not (yr >> log_ctu == y0 >> log_ctu and (yr + height - 1) >> log_ctu == y0 >> log_ctu):
        failed.append("V2")
    if not (xr >> log_ctu >= (x0 >> log_ctu) - left_ctus(ctu)):
        failed.append("V3")
    if not ((xr + width - 1) >> log_ctu <= x0 >> log_ctu):
        failed.append("V4")
    if not state.coded(xr + width - 1, yr + height - 1, block_generation, ctu):
        failed.append("V5")

    if ctu == 128:
        corners = ((xr, yr), (xr + width - 1, yr), (xr, yr + height - 1), (xr + width - 1, yr + height - 1))
        for corner_x, corner_y in corners:
            if corner_x >> 7 != (x0 >> 7) - 1:
                continue
            if state.entered(region_of(corner_x, corner_y), block_generation, header):
                failed.append("V6")
                break
    return failed


# ----------------------------------------------------------------------------
# Predictors
# ----------------------------------------------------------------------------

# Merge list after ITU-T H.266 (Versatile video coding), section 8.6.2: the
# spatial candidates A1 and B1, then the history newest first, then zero. Only
# the newest history entry is compared with A1 and B1 (section 8.6.2.4).
def merge_list(header, history):
    merge = []
    spatial = []
    if header.left_avail:
        merge.append(header.left_vector)
        spatial.append(header.left_vector)
    if header.above_avail and not (header.left_avail and header.above_vector == header.left_vector):
        merge.append(header.above_vector)
        spatial.append(header.above_vector)
    count = len(history)
    for i in range(1, count + 1):
        if len(merge) >= MERGE_SIZE:
            break
        candidate = history[count - i]
        if i == 1 and candidate in spatial:
            continue
        merge.append(candidate)
    while len(merge) < MERGE_SIZE:
        merge.append((0, 0))
    return merge


# Rounding to the 4-pel AMVR grid, ITU-T H.266 (Versatile video coding),
# section 8.5.2.14: halves round toward zero.
def round_component(a):
    return ((a + 2 - (1 if a >= 0 else 0)) >> 2) << 2


def round_vector(vector):
    return (round_component(vector[0]), round_component(vector[1]))


# ----------------------------------------------------------------------------
# Bins and coding options
# ----------------------------------------------------------------------------

def exp_golomb_length(u):
    j = 0
    while (1 << (j + 2)) - 2 <= u:
        j += 1
    return 2 * j + 2


# Bins of one mvd_coding component, ITU-T H.266 (Versatile video coding),
# section 9.3.3: greater-than-0 flag, greater-than-1 flag, first-order
# Exp-Golomb remainder and sign.
def component_bins(d):
    if d == 0:
        return 1
    if abs(d) == 1:
        return 3
    return 3 + exp_golomb_length(abs(d) - 2)


def coding_options(vector, merge):
    p0, p1 = merge[0], merge[1]
    r0, r1 = round_vector(p0), round_vector(p1)
    options = []

    # merge
    for index in range(MERGE_SIZE):
        if vector == merge[index]:
            options.append((1 + min(index + 1, 5), index))

    # AMVP at 1-pel
    for code, predictor in ((8, p0), (9, p1)):
        dx = vector[0] - predictor[0]
        dy = vector[1] - predictor[1]
        nonzero = 1 if (dx, dy) != (0, 0) else 0
        options.append((2 + component_bins(dx) + component_bins(dy) + nonzero, code))

    # AMVP at 4-pel
    if vector[0] % 4 == 0 and vector[1] % 4 == 0:
        for code, predictor in ((10, r0), (11, r1)):
            if vector == predictor:
                continue
            dx = (vector[0] - predictor[0]) >> 2
            dy = (vector[1] - predictor[1]) >> 2
            options.append((3 + component_bins(dx) + component_bins(dy), code))
    return options


def best_option(vector, merge):
    return min(coding_options(vector, merge))


def cost_of(lambda_, bins, hash_cost):
    return min((lambda_ * bins) // 256 + hash_cost, COST_LIMIT)


# ----------------------------------------------------------------------------
# One block
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, index, vector, cost, option, bins):
        self.index = index
        self.vector = vector
        self.cost = cost
        self.option = option
        self.bins = bins


def evaluate_block(header, state, registers):
    block_generation = (state.generation + header.row_start) % 4
    history = [] if header.row_start else list(state.history)
    merge = merge_list(header, history)

    # validity and pruning
    survivors = []
    seen = set()
    for candidate in header.candidates:
        if not candidate.valid:
            continue
        if failed_rules(header, candidate.vector, state, block_generation, registers):
            continue
        if candidate.vector in seen:
            continue
        if len(seen) == LIST_SIZE:
            continue
        seen.add(candidate.vector)
        bins, option = best_option(candidate.vector, merge)
        cost = cost_of(header.lambda_, bins, candidate.hash_cost)
        survivors.append(Result(candidate.index, candidate.vector, cost, option, bins))

    # ranking
    survivors.sort(key=lambda result: (result.cost, result.index))
    return survivors


# ----------------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------------

def result_field(result):
    if result is None:
        return 0
    return pack_vector(result.vector) | (result.cost << 28) | (result.option << 52)


def result_beats(survivors, block_number):
    results = survivors[:RESULT_COUNT]
    tag = block_number % 256
    beats = []
    pairs = [results[i:i + 2] for i in range(0, len(results), 2)] or [[]]
    for number, pair in enumerate(pairs):
        first = pair[0] if len(pair) > 0 else None
        second = pair[1] if len(pair) > 1 else None
        beat = KIND_HEADER
        beat |= (1 if number == len(pairs) - 1 else 0) << 4
        beat |= (1 if first else 0) << 5
        beat |= (1 if second else 0) << 6
        beat |= tag << 8
        beat |= result_field(first) << 16
        beat |= result_field(second) << 72
        beats.append(beat)
    return beats


def response_beat(tag, address, data, error):
    beat = KIND_WRITE | (1 << 4)
    beat |= tag << 8
    beat |= address << 16
    beat |= (data & 0xFFFFFFFF) << 24
    beat |= error << 56
    return beat


# ----------------------------------------------------------------------------
# Configuration and status registers
# ----------------------------------------------------------------------------

class Registers:
    def __init__(self):
        self.ctu = 2
        self.pic_w = 1920
        self.pic_h = 1080
        self.status = 0
        self.fb_drops = 0
        self.blocks = 0

    def read(self, address):
        values = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_CTU: self.ctu,
            ADDRESS_PIC_W: self.pic_w,
            ADDRESS_PIC_H: self.pic_h,
            ADDRESS_STATUS: self.status,
            ADDRESS_FB_DROPS: self.fb_drops,
            ADDRESS_BLOCKS: self.blocks,
        }
        return values.get(address)

    def write(self, address, data):
        if address == ADDRESS_CTU:
            self.ctu = data & 0x3
        elif address == ADDRESS_PIC_W:
            self.pic_w = data & 0x1FFF
        elif address == ADDRESS_PIC_H:
            self.pic_h = data & 0x1FFF
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 0x7
        elif address == ADDRESS_FB_DROPS:
            self.fb_drops = 0

    def packet(self, beat):
        kind = field(beat, 3, 0)
        tag = field(beat, 15, 8)
        address = field(beat, 23, 16)
        data = field(beat, 63, 32)
        if self.read(address) is None:
            self.status |= STATUS_BAD_ADDRESS
            return response_beat(tag, address, 0, 1)
        if kind == KIND_WRITE:
            self.write(address, data)
        return response_beat(tag, address, self.read(address), 0)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def parse_ingress(beats):
    items = []
    position = 0
    while position < len(beats):
        beat = beats[position]
        kind = field(beat, 3, 0)
        position += 1
        if kind == KIND_HEADER:
            header = Header(beat)
            count = candidate_beat_count(header.count)
            if position + count > len(beats):
                break
            for group in range(count):
                for slot in range(4):
                    index = 4 * group + slot
                    if index < header.count:
                        header.candidates.append(Candidate(index, beats[position + group] >> (64 * slot)))
            position += count
            items.append(("block", header))
        elif kind in (KIND_WRITE, KIND_READ):
            items.append(("config", beat))
        else:
            items.append(("bad_kind", beat))
    return items


def epochs(words, offset):
    numbers = []
    releases = 0
    for word in words:
        numbers.append(releases + 1 + offset)
        releases += word.release
    return numbers


# The CTU size that tiles a word is latched by the first word of its picture
# (a row start at y = 0) and holds up to the next picture's first word, even
# where the next picture's register writes take effect first. The latch takes
# the registers of the block that sees that first word, which are the ones in
# force when it is received, because the testbench sends a picture's first word
# only after the responses to the writes ahead of that block.
def run(ingress_beats, feedback_words, dropped=()):
    dropped = set(dropped)
    words = [Feedback(word) for number, word in enumerate(feedback_words) if number not in dropped]
    items = parse_ingress(ingress_beats)
    registers = Registers()
    state = State()
    output = []

    # dropped words
    if dropped:
        registers.status |= STATUS_FB_OVERFLOW
        registers.fb_drops = min(len(dropped), 0xFFFF)

    # epoch of each word
    headers = [item[1] for item in items if item[0] == "block"]
    offset = headers[0].first if headers else 0
    word_epochs = epochs(words, offset)
    applied = 0
    block_number = 0

    for kind, item in items:
        if kind == "bad_kind":
            registers.status |= STATUS_BAD_KIND
            continue
        if kind == "config":
            output.append(registers.packet(item))
            continue

        # words that the block sees
        block_number += 1
        while applied < len(words) and word_epochs[applied] <= block_number:
            word = words[applied]
            if word.row_start and word.y == 0:
                state.ctu = ctu_size(registers.ctu)
            state.apply(word)
            applied += 1

        survivors = evaluate_block(item, state, registers)
        output.extend(result_beats(survivors, block_number - 1))
        registers.blocks = (registers.blocks + 1) & 0xFFFFFFFF
    return output

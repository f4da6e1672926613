# ============================================================================
# udcc_model.py : bit-accurate reference model of the UDCC block
# ============================================================================
"""Reference model of the UDCC block, exact to the bit.

The pixel path is modelled per pix_clk edge by Udcc.clock(), the register
port per transfer by Udcc.read() and Udcc.write(). Transfers are taken to
happen between clock edges, so the model resolves commits, stress frames and
the gain update at frame granularity. Where the block's outcome depends on
cycle timing that the specification leaves free, the model returns None or
raises ModelUndefined instead of guessing.
"""

import math

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LATENCY = 10
TILES = 1024
COLORS = 3
WINDOW_SIZE = 128
STRESS_LIMIT = (1 << 32) - 1
UNIT_GAIN = 4096
UPDATE_MAX_CYCLES = 10 * TILES
UPDATE_IDLE_CYCLES = 32

ID_VALUE = 0x55444343

ADDRESS_ID = 0x0000
ADDRESS_BRIDGE_STATUS = 0x0001
ADDRESS_CONTROL = 0x0010
ADDRESS_WINDOW_X = 0x0011
ADDRESS_WINDOW_Y = 0x0012
ADDRESS_ACTIVE_LINES = 0x0013
ADDRESS_STRESS_CONTROL = 0x0018
ADDRESS_STRESS_INTERVAL = 0x0019
ADDRESS_AGING_WEIGHT = 0x001A
ADDRESS_ACCUMULATE_SHIFT = 0x001B
ADDRESS_STRESS_SHIFT = 0x001C
ADDRESS_GAIN_STEP = 0x001D
ADDRESS_MATCH_RED = 0x001E
ADDRESS_MATCH_GREEN = 0x001F
ADDRESS_MATCH_BLUE = 0x0020
ADDRESS_COMMIT = 0x0030
ADDRESS_STATUS = 0x0031
ADDRESS_PARITY_ERRORS = 0x0032
ADDRESS_DEGAMMA = 0x0100
ADDRESS_REGAMMA = 0x0200
ADDRESS_EFFICIENCY = 0x0300
ADDRESS_MAP_SELECT = 0x0400
ADDRESS_MAP_TILE = 0x0401
ADDRESS_MAP_DATA = 0x0402

STATUS_COMMIT_PENDING = 1 << 0
STATUS_POSITION_KNOWN = 1 << 1
STATUS_STRESS_FRAME = 1 << 2
STATUS_MAPS_BUSY = 1 << 3
STATUS_UPDATE_RUNNING = 1 << 4
STATUS_UPDATE_CUT = 1 << 8
STATUS_FETCH_PARITY = 1 << 9

BRIDGE_PIXEL_IN_RESET = 1 << 0
BRIDGE_TRANSFER_CUT = 1 << 1

MAP_GAIN = 0
MAP_SELECT_RAW_PARITY = 1 << 8

# Pending registers: address, field mask, reset value, loading rank
PENDING_REGISTERS = {
    ADDRESS_CONTROL:          (0x00000001, 0,    "R1"),
    ADDRESS_WINDOW_X:         (0x000007FC, 0,    "R1"),
    ADDRESS_WINDOW_Y:         (0x00000FFF, 0,    "R1"),
    ADDRESS_ACTIVE_LINES:     (0x00000FFF, 2400, "R7"),
    ADDRESS_STRESS_CONTROL:   (0x00000001, 0,    "R7"),
    ADDRESS_STRESS_INTERVAL:  (0x0000FFFF, 1,    "R7"),
    ADDRESS_AGING_WEIGHT:     (0x00FFFFFF, 0,    "R7"),
    ADDRESS_ACCUMULATE_SHIFT: (0x0000001F, 0,    "R7"),
    ADDRESS_STRESS_SHIFT:     (0x0000001F, 0,    "R7"),
    ADDRESS_GAIN_STEP:        (0x000000FF, 0,    "R7"),
    ADDRESS_MATCH_RED:        (0x00003FFF, 4096, "R7"),
    ADDRESS_MATCH_GREEN:      (0x00003FFF, 4096, "R7"),
    ADDRESS_MATCH_BLUE:       (0x00003FFF, 4096, "R7"),
}

# Knot regions: base address, field mask
CURVES = {
    "degamma":    (ADDRESS_DEGAMMA,    0xFFFF),
    "regamma":    (ADDRESS_REGAMMA,    0x0FFF),
    "efficiency": (ADDRESS_EFFICIENCY, 0x3FFF),
}


class ModelUndefined(Exception):
    """The specification leaves this outcome free, so the model gives none."""


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return low if value < low else high if value > high else value


def segment_bits(knots):
    segments = knots - 1
    bits = segments.bit_length() - 1
    if knots not in (17, 33):
        raise ValueError("KNOTS must be 17 or 33")
    return bits


def degamma(code, knots):
    bits = segment_bits(len(knots))
    shift = 10 - bits
    index = code >> shift
    fraction = code & ((1 << shift) - 1)
    step = knots[index + 1] - knots[index]
    value = knots[index] + ((step * fraction + (1 << (shift - 1))) >> shift)
    return clamp(value, 0, 65535)


def regamma_segment(value, knot_count):
    """Segment index and 14-bit fraction of a 16-bit linear value."""
    bits = segment_bits(knot_count)
    if value < 2:
        return 0, value << 13
    leading = value.bit_length() - 1
    remainder = value & ((1 << leading) - 1)
    if bits == 4:
        if leading <= 14:
            return leading, remainder << (14 - leading)
        # Band 15 is 2^15 wide, so its fraction drops bit 0 of the value.
        return leading, remainder >> (leading - 14)
    if leading <= 7:
        return leading, remainder << (14 - leading)
    if leading <= 11:
        index = 2 * leading - 8 + ((value >> (leading - 1)) & 1)
        fraction = (value & ((1 << (leading - 1)) - 1)) << (15 - leading)
        return index, fraction
    index = 4 * leading - 32 + ((value >> (leading - 2)) & 3)
    fraction = (value & ((1 << (leading - 2)) - 1)) << (16 - leading)
    return index, fraction


def regamma(value, knots):
    """Regamma of a linear value in units of 2^-16 code."""
    index, fraction = regamma_segment(value, len(knots))
    return (knots[index] << 14) + (knots[index + 1] - knots[index]) * fraction


def regamma_positions(knot_count):
    """Linear value at each regamma knot (the last lies at 65536)."""
    if segment_bits(knot_count) == 4:
        return [0] + [1 << index for index in range(1, knot_count)]
    positions = [0]
    for band in range(1, 16):
        segments = 1 if band <= 7 else 2 if band <= 11 else 4
        width = (1 << band) // segments
        positions.extend((1 << band) + step * width for step in range(segments))
    positions.append(65536)
    return positions


def output_code(code, corrected_regamma, linear_regamma):
    total = (code << 16) + corrected_regamma - linear_regamma + (1 << 15)
    return clamp(total >> 16, 0, 1023)


def correct(linear, gain, offset):
    return clamp(((linear * gain + 2048) >> 12) + offset, 0, 65535)


def pixel_code(code, degamma_knots, regamma_knots, gain, offset):
    """Full correction of one subpixel code with a given g and off."""
    linear = degamma(code, degamma_knots)
    corrected = correct(linear, gain, offset)
    return output_code(code, regamma(corrected, regamma_knots),
                       regamma(linear, regamma_knots))


def axis_taps(tile, phase):
    """Two (tile, weight) taps along one axis, weights in eighths."""
    neighbour_weight = (3, 1, 1, 3)[phase]
    neighbour = tile - 1 if phase < 2 else tile + 1
    if neighbour < 0 or neighbour > 31:
        neighbour = tile
    return ((tile, 8 - neighbour_weight), (neighbour, neighbour_weight))


def accumulate_increment(value_sum, weight, shift):
    product = value_sum * weight
    if shift == 0:
        return product
    return (product + (1 << (shift - 1))) >> shift


def stress_add(stress, increment):
    return min(stress + increment, STRESS_LIMIT)


def efficiency(stress, stress_shift, knots):
    bits = segment_bits(len(knots))
    shift = 16 - bits
    position = min(stress >> stress_shift, 65535)
    index = position >> shift
    fraction = position & ((1 << shift) - 1)
    step = knots[index + 1] - knots[index]
    value = knots[index] + ((step * fraction + (1 << (shift - 1))) >> shift)
    return clamp(value, 0, 16383)


def update_gain(gain, efficiency_value, match, step):
    product = (gain * efficiency_value + 4096) >> 13
    if 2 * (match - product) > step:
        return min(gain + step, 16383)
    if 2 * (product - match) > step:
        return max(gain - step, 0)
    return gain


# ----------------------------------------------------------------------------
# Gain map words
# ----------------------------------------------------------------------------

def parity64(word):
    return bin(word).count("1") & 1


def pack_gain_word(fields, parity=None):
    """fields: (gain, offset) per color, red first. None = generated parity."""
    word = 0
    for color, (gain, offset) in enumerate(fields):
        if not 0 <= gain <= 16383 or not -64 <= offset <= 63:
            raise ValueError("gain or offset out of range")
        word |= ((gain << 7) | (offset & 0x7F)) << (21 * color)
    if parity is None:
        parity = parity64(word)
    return word | (parity << 63)


def unpack_gain_word(word):
    fields = []
    for color in range(COLORS):
        field = (word >> (21 * color)) & 0x1FFFFF
        offset = field & 0x7F
        if offset & 0x40:
            offset -= 0x80
        fields.append((field >> 7, offset))
    return fields


def gain_word_valid(word):
    return parity64(word) == 0


# ----------------------------------------------------------------------------
# Curves for tests and cases
# ----------------------------------------------------------------------------

def round_half_up(value):
    return int(math.floor(value + 0.5))


def gamma_degamma_knots(gamma, knot_count):
    segments = knot_count - 1
    knots = [round_half_up(65535 * (index / segments) ** gamma)
             for index in range(knot_count)]
    knots[-1] = 65535
    return knots


def gamma_regamma_knots(gamma, knot_count):
    """Inverse power law sampled at the band positions, 2 fraction bits."""
    return [min(4095, round_half_up(4096 * (position / 65535) ** (1 / gamma)))
            for position in regamma_positions(knot_count)]


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class Udcc:
    """One UDCC block: pixel pipeline, registers, curves and maps."""

    def __init__(self, knots=33):
        segment_bits(knots)
        self.knots = knots

        # SRAM contents and knots are unknown at power-up and survive resets
        self.gain_map = [None] * TILES
        self.stress_map = [[None] * TILES for _ in range(COLORS)]
        self.pending_curves = {name: [[None] * knots for _ in range(COLORS)]
                               for name in CURVES}
        self.active_curves = {name: [[None] * knots for _ in range(COLORS)]
                              for name in CURVES}

        self.ranks = [None] * LATENCY
        self.reset_sync = [False, False]
        self.pixel_in_reset = False
        self.bridge_status = 0
        self.cycle = 0
        self._reset_pixel_state()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def _reset_pixel_state(self):
        # A reset stops a running update after some tile, so every word that
        # the update changed is now either old or new
        if getattr(self, "update_start", None) is not None \
                and not self._update_done():
            for tile, word in enumerate(self.map_before_update):
                if word != self.gain_map[tile]:
                    self.gain_map[tile] = None

        self.pending = {address: spec[1]
                        for address, spec in PENDING_REGISTERS.items()}
        self.active = dict(self.pending)
        self.commit_pending = False
        self.position_known = False
        self.line = 0
        self.column = 0
        self.fetch_parity = False
        self.parity_errors = 0
        self.map_select = 0
        self.map_tile = 0
        self.map_high_half = False
        self.write_staging = None
        self.read_staging = None
        self.frame_counter = 0
        self.stress_frame = False
        self.maps_busy = False
        self.update_armed = False
        self.update_start = None
        self.last_line = -1
        self.idle_cycles = 0
        self.line_sums = {}
        self.window_seen = False
        self.map_written_in_window = False

        # The fetch reads tile (0, 0) once after every pixel reset
        self._fetch_check(0)

    def reset_register_domain(self):
        self.bridge_status = 0

    # ------------------------------------------------------------------------
    # Maps
    # ------------------------------------------------------------------------

    def _fetch_check(self, tile):
        word = self.gain_map[tile]
        if self.fetch_parity is True:
            return
        if word is None:
            self.fetch_parity = None
        elif not gain_word_valid(word):
            self.fetch_parity = True

    def _map_written(self, tile):
        if self.window_seen:
            self.map_written_in_window = True
        if tile == 0:
            self._fetch_check(0)

    def tile_fields(self, tile):
        """Gain and offset per color as the fetch uses them, or None."""
        word = self.gain_map[tile]
        if word is None:
            return None
        if not gain_word_valid(word):
            return [(UNIT_GAIN, 0)] * COLORS
        return unpack_gain_word(word)

    def load_gain_map(self, words):
        """Back-door load, for model tests only."""
        self.gain_map = list(words)
        self.fetch_parity = False
        self._map_written(0)

    def load_stress_map(self, color, words):
        """Back-door load, for model tests only."""
        self.stress_map[color] = list(words)

    def load_curve(self, name, color, knots):
        """Back-door load of both copies, for model tests only."""
        self.pending_curves[name][color] = list(knots)
        self.active_curves[name][color] = list(knots)

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def status(self):
        update_unknown = (self.update_start is not None
                          and not self._update_done())
        if update_unknown or self.fetch_parity is None:
            return None
        value = 0
        if self.commit_pending:
            value |= STATUS_COMMIT_PENDING
        if self.position_known:
            value |= STATUS_POSITION_KNOWN
        if self.stress_frame:
            value |= STATUS_STRESS_FRAME
        if self.maps_busy and not self._update_done():
            value |= STATUS_MAPS_BUSY
        if self.fetch_parity:
            value |= STATUS_FETCH_PARITY
        return value

    def _update_done(self):
        return (self.update_start is not None
                and self.cycle - self.update_start >= UPDATE_MAX_CYCLES)

    def _maps_busy_now(self):
        if self.update_start is not None and not self._update_done():
            raise ModelUndefined("map write while the update may run")
        return self.maps_busy and not self._update_done()

    def _curve_decode(self, address):
        for name, (base, mask) in CURVES.items():
            if base <= address < base + 0x40 * COLORS:
                color, index = divmod(address - base, 0x40)
                if index >= self.knots:
                    return None
                return name, color, index, mask
        return None

    def read(self, address):
        """Read transfer: (data, error). data is None where undefined."""
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_BRIDGE_STATUS:
            value = self.bridge_status
            if self.pixel_in_reset:
                value |= BRIDGE_PIXEL_IN_RESET
            return value, False
        if self.pixel_in_reset:
            return 0, True

        if address in PENDING_REGISTERS:
            return self.pending[address], False
        if address == ADDRESS_COMMIT:
            return int(self.commit_pending), False
        if address == ADDRESS_STATUS:
            return self.status(), False
        if address == ADDRESS_PARITY_ERRORS:
            return self.parity_errors, False
        if address == ADDRESS_MAP_SELECT:
            return self.map_select, False
        if address == ADDRESS_MAP_TILE:
            return self.map_tile, False
        if address == ADDRESS_MAP_DATA:
            return self._map_data_read(), False
        curve = self._curve_decode(address)
        if curve is not None:
            name, color, index, _ = curve
            return self.pending_curves[name][color][index], False
        return 0, True

    def write(self, address, data):
        """Write transfer: returns reg_error."""
        data &= 0xFFFFFFFF
        if address == ADDRESS_ID:
            return True
        if address == ADDRESS_BRIDGE_STATUS:
            self.bridge_status &= ~(data & BRIDGE_TRANSFER_CUT)
            return False
        if self.pixel_in_reset:
            return True

        curve = self._curve_decode(address)
        if address in PENDING_REGISTERS or curve is not None:
            if self.commit_pending:
                return True
            if curve is not None:
                name, color, index, mask = curve
                self.pending_curves[name][color][index] = data & mask
            else:
                self.pending[address] = data & PENDING_REGISTERS[address][0]
            return False
        if address == ADDRESS_COMMIT:
            if self.commit_pending:
                return True
            if data & 1:
                self.commit_pending = True
            return False
        if address == ADDRESS_STATUS:
            # UPDATE_CUT is never set here, because a cut raises instead
            if data & STATUS_FETCH_PARITY:
                self.fetch_parity = False
            return False
        if address == ADDRESS_MAP_SELECT:
            self.map_select = data & (MAP_SELECT_RAW_PARITY | 0x3)
            self.map_high_half = False
            return False
        if address == ADDRESS_MAP_TILE:
            self.map_tile = data & 0x3FF
            self.map_high_half = False
            return False
        if address == ADDRESS_MAP_DATA:
            return self._map_data_write(data)
        return True

    def _map_data_read(self):
        tile = self.map_tile
        selected = self.map_select & 0x3
        if selected != MAP_GAIN:
            self.map_tile = (tile + 1) % TILES
            return self.stress_map[selected - 1][tile]
        if not self.map_high_half:
            self.read_staging = self.gain_map[tile]
            self.map_high_half = True
            if self.read_staging is None:
                return None
            return self.read_staging & 0xFFFFFFFF
        self.map_high_half = False
        self.map_tile = (tile + 1) % TILES
        if self.read_staging is None:
            return None
        return self.read_staging >> 32

    def _map_data_write(self, data):
        tile = self.map_tile
        selected = self.map_select & 0x3
        if selected != MAP_GAIN:
            if self._maps_busy_now():
                return True
            self.stress_map[selected - 1][tile] = data
            self.map_tile = (tile + 1) % TILES
            return False
        if not self.map_high_half:
            self.write_staging = data
            self.map_high_half = True
            return False
        if self._maps_busy_now():
            return True
        if self.write_staging is None:
            self.gain_map[tile] = None
        else:
            word = ((data << 32) | self.write_staging) & ((1 << 63) - 1)
            if self.map_select & MAP_SELECT_RAW_PARITY:
                parity = (data >> 31) & 1
            else:
                parity = parity64(word)
            self.gain_map[tile] = word | (parity << 63)
        self._map_written(tile)
        self.map_high_half = False
        self.map_tile = (tile + 1) % TILES
        return False

    # ------------------------------------------------------------------------
    # Frame control
    # ------------------------------------------------------------------------

    def _frame_start(self):
        if self.update_start is not None and not self._update_done():
            raise ModelUndefined("frame start while the update may run")
        self.update_armed = False
        self.update_start = None
        self.maps_busy = False

        if self.commit_pending:
            self.active = dict(self.pending)
            for name in CURVES:
                self.active_curves[name] = [list(knots) for knots
                                            in self.pending_curves[name]]
            self.commit_pending = False

        # The counter stays at 0 while stress is disabled, so the first
        # enabled frame is a stress frame.
        enabled = bool(self.active[ADDRESS_STRESS_CONTROL] & 1)
        count = self.frame_counter
        interval = max(self.active[ADDRESS_STRESS_INTERVAL], 1)
        if enabled:
            self.frame_counter = 0 if count + 1 >= interval else count + 1
        else:
            count = 0
            self.frame_counter = 0
        self.stress_frame = enabled and count == 0
        self.maps_busy = self.stress_frame
        self.update_armed = self.stress_frame
        self.last_line = -1
        self.line_sums = {}
        self.window_seen = False
        self.map_written_in_window = False

    def _try_update(self):
        if not self.update_armed or self.idle_cycles < UPDATE_IDLE_CYCLES:
            return
        if self.last_line < self.active[ADDRESS_ACTIVE_LINES] - 1:
            return
        self.update_armed = False
        self.update_start = self.cycle
        self.map_before_update = list(self.gain_map)
        self.run_update()

    def run_update(self):
        """Gain update over all tiles, as one atomic step."""
        self.parity_errors = 0
        curves = self.active_curves["efficiency"]
        stress_shift = self.active[ADDRESS_STRESS_SHIFT]
        step = self.active[ADDRESS_GAIN_STEP]
        matches = [self.active[ADDRESS_MATCH_RED],
                   self.active[ADDRESS_MATCH_GREEN],
                   self.active[ADDRESS_MATCH_BLUE]]
        for tile in range(TILES):
            word = self.gain_map[tile]
            if word is None:
                self.parity_errors = None
                continue
            if not gain_word_valid(word):
                if self.parity_errors is not None:
                    self.parity_errors += 1
                continue
            fields = unpack_gain_word(word)
            updated = []
            for color, (gain, offset) in enumerate(fields):
                stress = self.stress_map[color][tile]
                if stress is None or None in curves[color]:
                    updated = None
                    break
                level = efficiency(stress, stress_shift, curves[color])
                updated.append((update_gain(gain, level, matches[color], step),
                                offset))
            self.gain_map[tile] = None if updated is None \
                else pack_gain_word(updated)
            self._map_written(tile)

    # ------------------------------------------------------------------------
    # Pixel pipeline
    # ------------------------------------------------------------------------

    def clock(self, valid=0, line_start=0, frame_start=0, codes=(0,) * 6,
              reset_n=1):
        """One pix_clk edge.

        Takes the input pins sampled at this edge and returns the output pins
        that a receiver samples at this edge, as (valid, line_start,
        frame_start, codes). codes is None while undefined after a reset.
        """
        output = self.ranks[-1]
        if output is None:
            output = (0, 0, 0, None)

        in_reset = self.reset_sync[1]
        self.reset_sync = [not reset_n, self.reset_sync[0]]
        self.pixel_in_reset = in_reset
        self.cycle += 1

        if in_reset:
            self.ranks = [None] * LATENCY
            self._reset_pixel_state()
            return output

        entry = (valid, line_start, frame_start, tuple(codes))
        if valid:
            entry = (valid, line_start, frame_start, self._take_pair(
                line_start, frame_start, tuple(codes)))
            self.idle_cycles = 0
        else:
            self.idle_cycles += 1
            self._try_update()
        self.ranks = [entry] + self.ranks[:-1]
        return output

    def stream(self, cycles):
        """clock() over a list of (valid, line_start, frame_start, codes)."""
        return [self.clock(*cycle) for cycle in cycles]

    def _take_pair(self, line_start, frame_start, codes):
        if frame_start:
            self._frame_start()
            self.position_known = True
            self.line = 0
            self.column = 0
        elif line_start:
            self.line += 1
            self.column = 0
        else:
            self.column += 1
        if not self.position_known:
            return codes
        self.last_line = self.line

        window_x = self.active[ADDRESS_WINDOW_X]
        window_y = self.active[ADDRESS_WINDOW_Y]
        across = 2 * self.column - window_x
        down = self.line - window_y
        if not (0 <= across < WINDOW_SIZE and 0 <= down < WINDOW_SIZE):
            return codes

        enabled = self.active[ADDRESS_CONTROL] & 1
        self.window_seen = True
        if self.map_written_in_window:
            raise ModelUndefined("map written while the window is displayed")

        tile_column = across >> 2
        tile_row = down >> 2
        row_taps = axis_taps(tile_row, down & 3)
        degamma_knots = self.active_curves["degamma"]
        regamma_knots = self.active_curves["regamma"]

        result = list(codes)
        values = []
        for pixel in range(2):
            column_taps = axis_taps(tile_column, (across + pixel) & 3)
            gains = self._interpolate(row_taps, column_taps, enabled)
            for color in range(COLORS):
                lane = 3 * pixel + color
                linear = degamma(codes[lane], degamma_knots[color])
                if not enabled:
                    values.append(linear)
                    continue
                if gains is None:
                    result[lane] = None
                    values.append(None)
                    continue
                gain, offset = gains[color]
                corrected = correct(linear, gain, offset)
                values.append(corrected)
                result[lane] = output_code(
                    codes[lane], regamma(corrected, regamma_knots[color]),
                    regamma(linear, regamma_knots[color]))

        if self.stress_frame:
            self._accumulate(tile_row, tile_column, across & 2, values)
        return tuple(result)

    def _interpolate(self, row_taps, column_taps, enabled):
        sums = [[0, 0] for _ in range(COLORS)]
        for row, row_weight in row_taps:
            for column, column_weight in column_taps:
                if row_weight * column_weight == 0:
                    continue
                tile = (row << 5) | column
                word = self.gain_map[tile]
                if word is not None and not gain_word_valid(word):
                    if enabled:
                        self.fetch_parity = True
                    elif self.fetch_parity is False:
                        self.fetch_parity = None
                fields = self.tile_fields(tile)
                if fields is None:
                    return None
                for color, (gain, offset) in enumerate(fields):
                    weight = row_weight * column_weight
                    sums[color][0] += weight * gain
                    sums[color][1] += weight * offset
        return [((gain_sum + 32) >> 6, offset_sum)
                for gain_sum, offset_sum in sums]

    def _accumulate(self, tile_row, tile_column, second_pair, values):
        tile = (tile_row << 5) | tile_column
        weights = self.active[ADDRESS_AGING_WEIGHT]
        shift = self.active[ADDRESS_ACCUMULATE_SHIFT]
        for color in range(COLORS):
            key = (tile, color)
            pair_values = (values[color], values[3 + color])
            partial = self.line_sums.pop(key, 0)
            if partial is None or None in pair_values:
                total = None
            else:
                total = partial + sum(pair_values)
            if not second_pair:
                self.line_sums[key] = total
                continue
            stress = self.stress_map[color][tile]
            if stress is None or total is None:
                self.stress_map[color][tile] = None
                continue
            weight = (weights >> (8 * color)) & 0xFF
            self.stress_map[color][tile] = stress_add(
                stress, accumulate_increment(total, weight, shift))

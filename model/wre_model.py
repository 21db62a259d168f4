#!/usr/bin/env python3
"""Reference model of Rustenburg-WRE at the level of its ports and registers.

The model takes a node tree, host updates and frame starts and gives the record
stream of each frame. It knows nothing of cycles. Where the outcome depends on
when an update meets the walker, the caller says which layer the walker holds.
"""

import math
import sys

SCREEN_WIDTH = 1024
SCREEN_HEIGHT = 768
STACK_DEPTH = 24
VISIT_LIMIT = 1024
QUEUE_BUSY_LEVEL = 248

KIND_PANEL = 1
KIND_GLYPH = 2
KIND_LINE = 3
KIND_BAR = 4
KIND_NEEDLE = 5
KIND_FRAME_END = 15

TYPE_GROUP = 0
TYPE_PANEL = 1
TYPE_LABEL = 2
TYPE_POLYLINE = 3
TYPE_BAR = 4
TYPE_DIAL = 5

OP_PARAM = 0
OP_STRING = 1
OP_NODE_LO_A = 2
OP_NODE_LO_B = 3
OP_NODE_HI_A = 4
OP_NODE_HI_B = 5
OP_NODE_INIT_LO = 6
OP_NODE_INIT_HI = 7

STATUS_WALK_LIMIT = 1 << 0
STATUS_STACK_FULL = 1 << 1
STATUS_UNCORRECTABLE_LOW = 1 << 2
STATUS_UNCORRECTABLE_HIGH = 1 << 3
STATUS_RMW_REFUSED = 1 << 4
STATUS_FRAME_OVERRUN = 1 << 5
STATUS_QUEUE_FULL = 1 << 6
STATUS_ALARM_TEMP = 1 << 7
STATUS_ALARM_SUPPLY = 1 << 8

REGISTER = {
    "ID": 0x00, "CONTROL": 0x01, "STATUS": 0x02, "LAYER_ENABLE": 0x03,
    "LAYER_ROOT0": 0x04, "CREDIT_INIT": 0x0C, "RESET_REQ": 0x0D, "DELAY_CTRL": 0x0E,
    "INJECT": 0x0F, "FRAME_COUNT": 0x10, "WALK_CYCLES": 0x11, "WALK_VISITS": 0x12,
    "RECORD_COUNT": 0x13, "ECC_CORRECTED": 0x14, "ECC_UNCORRECTABLE": 0x15,
    "RMW_REFUSED_COUNT": 0x16, "OVERRUN_COUNT": 0x17, "QUEUE_LEVEL": 0x18,
    "SENSOR_TEMP": 0x19, "SENSOR_SUPPLY": 0x1A, "ALARM_LIMITS": 0x1B, "SENSOR_PERIOD": 0x1C,
}

ID_VALUE = 0x57524501

def wrap12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


SINE = [round_half_away(2047 * math.sin(2 * math.pi * angle / 1024)) for angle in range(1024)]


# sec-ded (64,57)

DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]


def parity(value):
    return bin(value).count("1") & 1


def ecc_encode(data):
    assert 0 <= data < (1 << 57)
    word = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            word |= 1 << position
    for check in range(6):
        mask = 0
        for position in range(1, 64):
            if position & (1 << check):
                mask |= 1 << position
        word |= parity(word & mask) << (1 << check)
    word |= parity(word >> 1)
    return word


def ecc_decode(word):
    """Return (state, data) with state 'ok', 'single' or 'double'."""
    syndrome = 0
    for position in range(1, 64):
        if (word >> position) & 1:
            syndrome ^= position
    overall = parity(word)
    state = "ok"
    if overall:
        state = "single"
        word ^= 1 << syndrome
    elif syndrome:
        return "double", None
    data = 0
    for bit, position in enumerate(DATA_POSITIONS):
        data |= ((word >> position) & 1) << bit
    return state, data


# node fields

def pack_low(first_child=0, next_sibling=0, has_child=0, has_sibling=0, visible=1,
             node_type=0, dx=0, dy=0, reserved=0):
    return ((first_child & 0x3FF) | (next_sibling & 0x3FF) << 10 | (has_child & 1) << 20
            | (has_sibling & 1) << 21 | (visible & 1) << 22 | (node_type & 7) << 23
            | (dx & 0xFFF) << 26 | (dy & 0xFFF) << 38 | (reserved & 0x7F) << 50)


def pack_high(width=0, height=0, param_index=0, string_base=0, color=0, reserved=0):
    return ((width & 0xFFF) | (height & 0xFFF) << 12 | (param_index & 0x3FF) << 24
            | (string_base & 0x1FF) << 34 | (color & 0xFF) << 43 | (reserved & 0x3F) << 51)


def unpack_low(data):
    return {
        "first_child": data & 0x3FF, "next_sibling": (data >> 10) & 0x3FF,
        "has_child": (data >> 20) & 1, "has_sibling": (data >> 21) & 1,
        "visible": (data >> 22) & 1, "type": (data >> 23) & 7,
        "dx": signed(data >> 26, 12), "dy": signed(data >> 38, 12),
    }


def unpack_high(data):
    return {
        "width": data & 0xFFF, "height": (data >> 12) & 0xFFF,
        "param_index": (data >> 24) & 0x3FF, "string_base": (data >> 34) & 0x1FF,
        "color": (data >> 43) & 0xFF,
    }


def make_update(op, layer, index, data):
    return (op & 7) << 45 | (layer & 7) << 42 | (index & 0x3FF) << 32 | (data & 0xFFFFFFFF)


def update_fields(update):
    return (update >> 45) & 7, (update >> 42) & 7, (update >> 32) & 0x3FF, update & 0xFFFFFFFF


# records

def make_record(kind, layer=0, widget=0, color=0, attr=0, x0=0, y0=0, x1=0, y1=0, scissor=(0, 0, 0, 0)):
    sx0, sy0, sx1, sy1 = scissor
    return ((kind & 0xF) << 124 | (layer & 7) << 121 | (widget & 0x3FF) << 111 | (color & 0xFF) << 103
            | (attr & 0xFF) << 95 | (x0 & 0xFFF) << 83 | (y0 & 0xFFF) << 71 | (x1 & 0xFFF) << 59
            | (y1 & 0xFFF) << 47 | (sx0 & 0x3FF) << 37 | (sy0 & 0x3FF) << 27 | (sx1 & 0x3FF) << 17
            | (sy1 & 0x3FF) << 7)


def frame_end_record(frame_count, records, status):
    return (KIND_FRAME_END << 124 | (frame_count & 0xFFFF) << 64 | min(records, 0xFFFF) << 32
            | (status & 0x1FF))


def describe_record(record):
    kind = record >> 124
    if kind == KIND_FRAME_END:
        return "FRAME_END count=%d records=%d status=%03x" % (
            (record >> 64) & 0xFFFF, (record >> 32) & 0xFFFF, record & 0x1FF)
    fields = [(record >> 121) & 7, (record >> 111) & 0x3FF, (record >> 103) & 0xFF, (record >> 95) & 0xFF,
              signed(record >> 83, 12), signed(record >> 71, 12), signed(record >> 59, 12),
              signed(record >> 47, 12), (record >> 37) & 0x3FF, (record >> 27) & 0x3FF,
              (record >> 17) & 0x3FF, (record >> 7) & 0x3FF]
    return ("kind=%d layer=%d widget=%d color=%d attr=%d (%d,%d)-(%d,%d) scissor (%d,%d)-(%d,%d)"
            % tuple([kind] + fields))


# delay calibration

SLOPE_RANGE = range(0, 256)
OFFSET_RANGE = range(-8192, 8192)
POSITION_LIMIT = 8128
DELAY_OVERRIDE_FIELDS = 0xBF00
DELAY_OVERRIDE_ENABLE = 0x8000
REPLICA_CELLS = 240
SAMPLE_FIRST = 64
OUT_PERIOD_PS = 20000


def measured_count(cells_passed):
    """The count that a measurement reports when the edge has passed cells_passed replica cells in one
    out_clk period: the index of the first sampled tap still low, SAMPLE_FIRST when that tap is low and
    REPLICA_CELLS when the last tap is high."""
    return min(max(cells_passed, SAMPLE_FIRST), REPLICA_CELLS)


def cells_passed(cell_fs, period_ps=OUT_PERIOD_PS):
    """Replica cells whose output has risen before the sampling edge, for a cell delay in femtoseconds.
    Tap i rises (i + 1) cell delays after the launch. The bench rounds that time to the picosecond, so a
    tap within 2 ps of the sampling edge may race it and is refused."""
    passed = 0
    while passed < REPLICA_CELLS:
        arrival_ps = (passed + 1) * cell_fs / 1000
        if abs(arrival_ps - period_ps) < 2:
            raise ModelError("replica tap %d rises %.1f ps from the sampling edge at %d fs a cell"
                             % (passed, arrival_ps - period_ps, cell_fs))
        if arrival_ps > period_ps:
            break
        passed += 1
    return passed


def delay_code(count, slope, offset):
    """Coarse and fine tap for a replica count, from p = slope * count - offset in 1/256 of a coarse step,
    rounded to the nearest half step."""
    if slope not in SLOPE_RANGE or offset not in OFFSET_RANGE:
        raise ModelError("slope %d or offset %d outside the tie cells' range" % (slope, offset))
    position = slope * count - offset
    if position < 0:
        return 0, 0
    if position >= POSITION_LIMIT:
        return 31, 1
    half_steps = (position + 64) >> 7
    return half_steps >> 1, half_steps & 1


def code_bits(coarse, fine):
    """A code as DELAY_CTRL holds it, fine tap above the coarse tap."""
    return (fine & 1) << 5 | (coarse & 0x1F)


def delay_ctrl_value(count, override):
    """DELAY_CTRL as read: the count, the override fields and the overriding code.

    The calibrated code in use depends on S and B, which only the output path run is given, so it reads
    as 0 here and the other runs leave it out of their checks.
    """
    override &= DELAY_OVERRIDE_FIELDS
    code = 0
    if override & DELAY_OVERRIDE_ENABLE:
        code = override >> 8 & 0x3F
    return count << 16 | override | code


class ModelError(Exception):
    pass


class Chip:
    """State that the ports and registers can show, updated event by event."""

    def __init__(self, replica_count=0):
        # the count that every delay measurement gives, set by the clock and the delay cells
        self.replica_count = replica_count
        self.node_low = [None] * 1024
        self.node_high = [None] * 1024
        self.param = [None] * 1024
        self.string = [None] * 512
        self.power_on()

    # resets

    def power_on(self):
        self.control = 0x2
        self.layer_enable = 0
        self.layer_root = [0] * 8
        self.alarm_limits = 0x06000C00
        self.sensor_period = 0x1000
        self.delay_override = 0
        self.inject = 0
        self.core_reset()

    def core_reset(self):
        self.status = 0
        self.frame_count = 0
        self.walk_cycles = 0
        self.walk_visits = 0
        self.record_count = 0
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0
        self.rmw_refused = 0
        self.overrun_count = 0
        self.deferred = []
        self.frame_active = False
        self.walk_done = False
        self.start_pending = False
        self.walking_layer = None
        self.frame_records = None

    # registers

    def register_value(self, name):
        if name == "STATUS":
            return self.status
        if name == "QUEUE_LEVEL":
            return len(self.deferred)
        table = {
            "ID": ID_VALUE, "CONTROL": self.control, "LAYER_ENABLE": self.layer_enable,
            "FRAME_COUNT": self.frame_count, "WALK_CYCLES": self.walk_cycles,
            "WALK_VISITS": self.walk_visits, "RECORD_COUNT": self.record_count,
            "ECC_CORRECTED": min(self.ecc_corrected, 0xFFFF),
            "ECC_UNCORRECTABLE": min(self.ecc_uncorrectable, 0xFFFF),
            "RMW_REFUSED_COUNT": min(self.rmw_refused, 0xFFFF),
            "OVERRUN_COUNT": min(self.overrun_count, 0xFFFF),
            "ALARM_LIMITS": self.alarm_limits, "SENSOR_PERIOD": self.sensor_period,
            "INJECT": self.inject,
            "DELAY_CTRL": delay_ctrl_value(self.replica_count, self.delay_override),
        }
        if name.startswith("LAYER_ROOT"):
            return self.layer_root[int(name[10:])]
        return table[name]

    def register_write(self, name, value):
        if name == "CONTROL":
            self.control = value & 3
        elif name == "STATUS":
            self.status &= ~(value & 0x1FF)
        elif name == "LAYER_ENABLE":
            self.layer_enable = value & 0xFF
        elif name.startswith("LAYER_ROOT"):
            self.layer_root[int(name[10:])] = value & 0x3FF
        elif name == "INJECT":
            self.inject = value & 0x7F7F
        elif name == "ALARM_LIMITS":
            self.alarm_limits = value & 0x0FFF0FFF
        elif name == "SENSOR_PERIOD":
            self.sensor_period = value & 0xFFFF
        elif name == "DELAY_CTRL":
            self.delay_override = value & DELAY_OVERRIDE_FIELDS
        elif name in ("CREDIT_INIT", "RESET_REQ"):
            pass
        else:
            raise ModelError("write to %s not modelled" % name)

    # updates

    def _store_half(self, memory, index, data):
        word = ecc_encode(data)
        if self.inject & 0x40:
            word ^= 1 << (self.inject & 0x3F)
        if self.inject & 0x4000:
            word ^= 1 << ((self.inject >> 8) & 0x3F)
        self.inject &= ~0x4040
        memory[index] = word

    def _read_modify_write(self, memory, index, merge):
        if memory[index] is None:
            raise ModelError("read-modify-write of node %d before it was initialised" % index)
        state, data = ecc_decode(memory[index])
        if state == "double":
            self.rmw_refused += 1
            self.status |= STATUS_RMW_REFUSED
            return
        if state == "single":
            self.ecc_corrected += 1
        self._store_half(memory, index, merge(data))

    def apply(self, update):
        op, layer, index, data = update_fields(update)
        if op == OP_PARAM:
            self.param[index] = data
        elif op == OP_STRING:
            self.string[index & 0x1FF] = data
        elif op == OP_NODE_LO_A:
            self._read_modify_write(self.node_low, index, lambda old: (old & ~0xFFFFFFFF) | data)
        elif op == OP_NODE_LO_B:
            self._read_modify_write(self.node_low, index,
                                    lambda old: (old & 0xFFFFFFFF) | (data & 0x1FFFFFF) << 32)
        elif op == OP_NODE_HI_A:
            self._read_modify_write(self.node_high, index, lambda old: (old & ~0xFFFFFFFF) | data)
        elif op == OP_NODE_HI_B:
            self._read_modify_write(self.node_high, index,
                                    lambda old: (old & 0xFFFFFFFF) | (data & 0x1FFFFFF) << 32)
        elif op == OP_NODE_INIT_LO:
            self._store_half(self.node_low, index, data)
        else:
            self._store_half(self.node_high, index, data)

    def host_update(self, update):
        """An update as the core receives it, given the walker's present layer."""
        layer = update_fields(update)[1]
        layer_done = (self.frame_active and self.walking_layer is not None
                      and (self.walk_done or layer <= self.walking_layer))
        earlier = any(update_fields(entry)[1] == layer for entry in self.deferred)
        if layer_done or earlier:
            if len(self.deferred) >= 256:
                raise ModelError("deferred queue overflow")
            self.deferred.append(update)
            if len(self.deferred) >= QUEUE_BUSY_LEVEL:
                self.status |= STATUS_QUEUE_FULL
        else:
            self.apply(update)

    # frames

    def frame_sync(self):
        if not self.control & 1:
            return
        if self.frame_active:
            if self.start_pending:
                self.overrun_count += 1
                self.status |= STATUS_FRAME_OVERRUN
            else:
                self.start_pending = True
            return
        self._start_frame()

    def _start_frame(self):
        for update in self.deferred:
            self.apply(update)
        self.deferred = []
        self.frame_count += 1
        self.frame_active = True
        self.walk_done = False
        self.walking_layer = None
        self.start_pending = False

    def hold_walker(self, layer):
        """The walker is held (by a full widget queue) inside this layer."""
        if not self.frame_active:
            raise ModelError("no frame to hold")
        self.walking_layer = layer

    def hold_after_walk(self):
        """The walk has ended while widgets of the frame still wait for the link."""
        records = self._walk()
        self.frame_records = records
        self.walk_done = True
        self.walking_layer = 7

    def end_frame(self):
        """Finish the frame in progress and return its records, FRAME_END last."""
        if not self.frame_active:
            raise ModelError("no frame in progress")
        if self.frame_records is None:
            self.frame_records = self._walk()
        records = self.frame_records
        self.frame_records = None
        self.frame_active = False
        self.walking_layer = None
        if self.start_pending:
            self._start_frame()
        return records

    def frame(self):
        self.frame_sync()
        return self.end_frame()

    # walk

    def _walk(self):
        records = []
        state = {"visits": 0, "cycles": 0, "stopped": False}
        for layer in range(8):
            if state["stopped"]:
                break
            if not (self.layer_enable >> layer) & 1:
                continue
            self._walk_chain(layer, self.layer_root[layer], 0, (0, 0),
                             (0, 0, SCREEN_WIDTH - 1, SCREEN_HEIGHT - 1), state, records)
        self.walk_visits = state["visits"]
        self.walk_cycles = state["cycles"]
        records.append(frame_end_record(self.frame_count, len(records), self.status))
        self.record_count += len(records)
        return records

    def _read_half(self, memory, index):
        if memory[index] is None:
            raise ModelError("walker reads node %d, which was never written" % index)
        state, data = ecc_decode(memory[index])
        if state == "single":
            self.ecc_corrected += 1
        elif state == "double":
            self.ecc_uncorrectable += 1
        return state, data

    def _walk_chain(self, layer, index, depth, parent_origin, parent_scissor, state, records):
        """Walk a sibling chain; return False when the visit limit ended the walk."""
        while True:
            if state["visits"] >= VISIT_LIMIT:
                self.status |= STATUS_WALK_LIMIT
                state["stopped"] = True
                return False
            state["visits"] += 1
            state["cycles"] += 2
            low_state, low_data = self._read_half(self.node_low, index)
            if low_state == "double":
                self.status |= STATUS_UNCORRECTABLE_LOW
                return True
            high_state, high_data = self._read_half(self.node_high, index)
            low = unpack_low(low_data)
            origin = (wrap12(parent_origin[0] + low["dx"]), wrap12(parent_origin[1] + low["dy"]))
            culled = True
            if high_state == "double":
                self.status |= STATUS_UNCORRECTABLE_HIGH
            elif low["visible"]:
                high = unpack_high(high_data)
                width, height = high["width"], high["height"]
                scissor = (max(origin[0], parent_scissor[0]), max(origin[1], parent_scissor[1]),
                           min(origin[0] + width - 1, parent_scissor[2]),
                           min(origin[1] + height - 1, parent_scissor[3]))
                if width and height and scissor[0] <= scissor[2] and scissor[1] <= scissor[3]:
                    culled = False
                else:
                    state["cycles"] += 2
            if not culled:
                records.extend(self._primitives(layer, index, low["type"], high, origin, scissor))
                if low["has_child"]:
                    if depth >= STACK_DEPTH:
                        self.status |= STATUS_STACK_FULL
                        state["cycles"] += 2
                    elif not self._walk_chain(layer, low["first_child"], depth + 1, origin, scissor,
                                              state, records):
                        return False
            if not low["has_sibling"]:
                return True
            index = low["next_sibling"]

    def _param(self, index):
        if self.param[index] is None:
            raise ModelError("parameter %d read before it was written" % index)
        return self.param[index]

    def _string(self, index):
        index &= 0x1FF
        if self.string[index] is None:
            raise ModelError("string word %d read before it was written" % index)
        return self.string[index]

    def _primitives(self, layer, index, node_type, high, origin, scissor):
        ox, oy = origin
        width, height, color = high["width"], high["height"], high["color"]
        common = {"layer": layer, "widget": index, "color": color, "scissor": scissor}
        records = []
        if node_type == TYPE_PANEL:
            records.append(make_record(KIND_PANEL, x0=ox, y0=oy, x1=ox + width - 1, y1=oy + height - 1,
                                       **common))
        elif node_type == TYPE_LABEL:
            param = self._param(high["param_index"])
            advance, glyph_height, count = param & 0xFF, (param >> 8) & 0xFF, (param >> 16) & 0xFF
            for glyph in range(count):
                word = self._string(high["string_base"] + glyph // 4)
                code = (word >> (8 * (glyph % 4))) & 0xFF
                x0 = ox + glyph * advance
                records.append(make_record(KIND_GLYPH, attr=code, x0=x0, y0=oy, x1=x0 + advance - 1,
                                           y1=oy + glyph_height - 1, **common))
        elif node_type == TYPE_POLYLINE:
            param = self._param(high["param_index"])
            count = param & 0xFF
            points = []
            for point in range(count):
                word = self._string(high["string_base"] + point)
                points.append((signed(word, 12), signed(word >> 12, 12)))
            for point in range(count - 1):
                (xa, ya), (xb, yb) = points[point], points[point + 1]
                records.append(make_record(KIND_LINE, attr=(param >> 8) & 0xFF, x0=ox + xa, y0=oy + ya,
                                           x1=ox + xb, y1=oy + yb, **common))
        elif node_type == TYPE_BAR:
            param = self._param(high["param_index"])
            length = min(param & 0xFFF, width)
            if length:
                records.append(make_record(KIND_BAR, x0=ox, y0=oy, x1=ox + length - 1, y1=oy + height - 1,
                                           **common))
        elif node_type == TYPE_DIAL:
            param = self._param(high["param_index"])
            angle, length = param & 0x3FF, (param >> 10) & 0x7FF
            sine, cosine = SINE[angle], SINE[(angle + 256) & 0x3FF]
            cx, cy = wrap12(ox + width // 2), wrap12(oy + height // 2)
            records.append(make_record(KIND_NEEDLE, attr=(param >> 24) & 0xFF, x0=cx, y0=cy,
                                       x1=cx + ((length * cosine) >> 11), y1=cy + ((length * sine) >> 11),
                                       **common))
        return records


def main(arguments):
    """Print the frame of a tree given as update lines (hex), one frame per 'frame' line."""
    chip = Chip()
    for line in open(arguments[1]) if len(arguments) > 1 else sys.stdin:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "frame":
            for record in chip.frame():
                print("%032x  %s" % (record, describe_record(record)))
        elif words[0] == "write":
            chip.register_write(words[1], int(words[2], 0))
        else:
            chip.host_update(int(words[0], 16))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

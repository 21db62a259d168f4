#!/usr/bin/env python3
"""Write the testbench programs and expected frames into tests/cases/.

Each run gets NAME.prog (64-bit commands for the testbench) and NAME.frames
(128-bit records that EXPECT commands point into). Run from the repository root:
python3 model/make_cases.py
"""

import copy
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wre_model import (Chip, REGISTER, STACK_DEPTH, ID_VALUE, make_update, pack_low, pack_high, DATA_POSITIONS,  # noqa: E402
                       OP_PARAM, OP_STRING, OP_NODE_LO_A, OP_NODE_LO_B, OP_NODE_HI_A, OP_NODE_HI_B,
                       OP_NODE_INIT_LO, OP_NODE_INIT_HI, TYPE_GROUP, TYPE_PANEL, TYPE_LABEL, TYPE_POLYLINE,
                       TYPE_BAR, TYPE_DIAL, STATUS_QUEUE_FULL,
                       STATUS_ALARM_TEMP, STATUS_ALARM_SUPPLY, SCREEN_WIDTH, SCREEN_HEIGHT, delay_code, code_bits,
                       POSITION_LIMIT, REPLICA_CELLS, SAMPLE_FIRST, OUT_PERIOD_PS, measured_count, cells_passed)

CASE_FOLDER = "tests/cases"
COMMAND = "python3 model/make_cases.py"

# commands, bits 63:56 of a program word
END, UPDATE, SPI_WRITE, SPI_READ, FRAME_SYNC, EXPECT_FRAME, WAIT_NS, CREDIT_HOLD = range(8)
EXPECT_ALT, EXPECT_CUT, EXPECT_PREFIX, SENSOR, RESET_CHIP, FSYNC_AT, SPI_WRITE_AT, UPDATE_PAUSE = range(8, 16)
CHECK_PIN, WAIT_PIN, OUT_HIGH, CHECK_DELAY, CREDITS, MARK, CHECK_SENT, SPI_READ_RANGE = range(16, 24)
FORK, JOIN, FIGURE_RATE, WALK_FIGURE, ALT_SUMMARY, _, SPI_CUT, LOG = range(24, 32)
TEST_MODE, SWEEP_MARK, SWEEP_POINT, SWEEP_CHECK, EXPECT_EITHER, ALIGN_HOST = range(32, 38)
CELL_DELAY, CHECK_CODE, LINE_MARK, EXPECT_LINE, WINDOW_CHECK = range(38, 43)
RULE, SPI_TAIL, EXPECT_CLOSED, ALARM_WATCH = range(43, 47)

# rules whose checks report every miss and let the run go on
RULE_NONE, RULE_HOST_FRAMING, RULE_SPI_SESSION, RULE_SENSOR_CHANNEL, RULE_FRAME_CLOSED = 0, 1, 2, 4, 5

PIN_HOST_BUSY, PIN_ALARM, PIN_RASTER_VALID = range(3)

# the testbench's replica cells take 132.890 ps, so an edge passes 150 of them in the 20 ns out_clk
# period, well inside the count's range of 64 to 240
REPLICA_FS = 132890
BENCH_REPLICA_COUNT = measured_count(cells_passed(REPLICA_FS))

# DELAY_CTRL: count and code in use. Only the output path run is given S and B, so the other runs leave
# the calibrated code out of their reads and take the code at the pads from the register.
DELAY_READ_ONLY = 0x00FF003F
DELAY_WRITABLE = 0xFFFFFFFF & ~DELAY_READ_ONLY
DELAY_UNCALIBRATED = 0xFFFFFFFF & ~0x3F
TAP_IN_USE = 1 << 8
DELAY_CHECKED = 1 << 9


class Program:
    def __init__(self, name):
        self.name = name
        self.chip = Chip(BENCH_REPLICA_COUNT)
        self.words = []
        self.records = []
        self.step = 0

    def command(self, op, value=0):
        self.words.append(op << 56 | value)

    def log(self):
        self.step += 1
        self.command(LOG, self.step)

    # host and spi

    def update(self, update, chip=True):
        self.command(UPDATE, update)
        if chip:
            self.chip.host_update(update)

    def updates(self, updates):
        for update in updates:
            self.update(update)

    def spi_write(self, name, value, fast=False, chip=True):
        self.command(SPI_WRITE, int(fast) << 52 | register_address(name) << 40 | (value & 0xFFFFFFFF))
        if chip:
            self.chip.register_write(name, value)

    def spi_read(self, name, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.chip.register_value(name)
        self.command(SPI_READ, register_address(name) << 40 | (expected & mask))
        self.words.append(mask)

    def spi_read_range(self, name, low, high):
        self.command(SPI_READ_RANGE, register_address(name) << 40 | low)
        self.words.append(high)

    # frames

    def expect(self, records, op=EXPECT_FRAME, gap=False, closed=False, close_optional=False):
        """For EXPECT_PREFIX, closed says that a domain reset cut the frame, so the link closes it when it
        had sent some of its records; with close_optional rst_n may have come before the closing record."""
        self.command(op, len(records) << 32 | int(close_optional) << 26 | int(closed) << 25 | int(gap) << 24
                     | len(self.records))
        self.records.extend(records)

    def frame(self):
        self.command(FRAME_SYNC)
        self.chip.frame_sync()
        self.expect(self.chip.end_frame())

    def expect_either(self, first, second, both=False):
        """Each record of the frame is the one of first or of second; with both, each is seen."""
        assert len(first) == len(second)
        self.command(EXPECT_EITHER, len(first) << 32 | int(both) << 24 | len(self.records))
        self.records.extend(first)
        self.words.append(len(self.records))
        self.records.extend(second)

    def expect_closed(self, cut, following, none_sent=False):
        """The start of the cut frame, its FRAME_END unless none of it was sent, then the following frame."""
        self.command(EXPECT_CLOSED, len(cut) << 32 | int(none_sent) << 24 | len(self.records))
        self.records.extend(cut)
        self.words.append(len(following) << 32 | len(self.records))
        self.records.extend(following)

    def sweep_check(self, low_ns, high_ns):
        """The sweep points cover low_ns to high_ns after byte 5 with no gap of a core cycle."""
        self.command(SWEEP_CHECK, int(low_ns * 1000) & 0xFFFFFFFF)
        self.words.append(int(high_ns * 1000) & 0xFFFFFFFF)

    def alternatives(self, candidates):
        self.command(EXPECT_ALT, len(candidates))
        for records in candidates:
            self.words.append(len(records) << 32 | len(self.records))
            self.records.extend(records)

    def fork(self):
        """Commands up to fork_end() run beside the ones after it, until a JOIN."""
        self.command(FORK)
        return len(self.words)

    def fork_end(self, start):
        self.words[start - 1] |= len(self.words) - start

    def credits(self, count):
        self.command(CREDITS, count)

    def wait(self, nanoseconds):
        self.command(WAIT_NS, int(nanoseconds))

    def write_files(self):
        self.command(END)
        header = "// generated by %s, do not edit\n" % COMMAND
        with open(os.path.join(CASE_FOLDER, self.name + ".prog"), "w") as program:
            program.write(header)
            for word in self.words:
                program.write("%016x\n" % word)
        with open(os.path.join(CASE_FOLDER, self.name + ".frames"), "w") as frames:
            frames.write(header)
            for record in self.records or [0]:
                frames.write("%032x\n" % record)
        return len(self.words), len(self.records)

    # common start

    def start(self, credits=16):
        self.credits(credits)
        self.spi_read("ID")
        self.spi_read("CONTROL")


def register_address(name):
    if name.startswith("LAYER_ROOT"):
        return 0x04 + int(name[10:])
    if name.startswith("UNMAPPED"):
        return int(name[8:], 16)
    return REGISTER[name]


class Tree:
    """Nodes as field dictionaries, turned into host updates."""

    def __init__(self):
        self.low = {}
        self.high = {}
        self.layer = {}

    def node(self, index, layer, node_type=TYPE_GROUP, dx=0, dy=0, width=1024, height=768, visible=1,
             param_index=0, string_base=0, color=0, reserved_low=0, reserved_high=0):
        self.low[index] = dict(node_type=node_type, dx=dx, dy=dy, visible=visible, reserved=reserved_low,
                               first_child=0, has_child=0, next_sibling=0, has_sibling=0)
        self.high[index] = dict(width=width, height=height, param_index=param_index, string_base=string_base,
                                color=color, reserved=reserved_high)
        self.layer[index] = layer
        return index

    def chain(self, indices):
        for first, second in zip(indices, indices[1:]):
            self.low[first].update(next_sibling=second, has_sibling=1)

    def children(self, parent, indices):
        self.low[parent].update(first_child=indices[0], has_child=1)
        self.chain(indices)

    def load(self, indices=None, full=True):
        updates = []
        for index in sorted(self.low) if indices is None else indices:
            layer = self.layer[index]
            low = pack_low(**self.low[index])
            high = pack_high(**self.high[index])
            updates.append(make_update(OP_NODE_INIT_LO, layer, index, low & 0xFFFFFFFF))
            if low >> 32 or full:
                updates.append(make_update(OP_NODE_LO_B, layer, index, low >> 32))
            updates.append(make_update(OP_NODE_INIT_HI, layer, index, high & 0xFFFFFFFF))
            if high >> 32 or full:
                updates.append(make_update(OP_NODE_HI_B, layer, index, high >> 32))
        return updates

    def low_word(self, index):
        return pack_low(**self.low[index])

    def high_word(self, index):
        return pack_high(**self.high[index])


def param(layer, index, value):
    return make_update(OP_PARAM, layer, index, value)


def string(layer, index, value):
    return make_update(OP_STRING, layer, index, value)


def label_param(count, advance, glyph_height):
    return count << 16 | glyph_height << 8 | advance


def dial_param(angle, length, attr):
    return attr << 24 | length << 10 | angle


# workload

def workload_tree(rng):
    tree = Tree()
    updates = []
    tree.node(0, 0, TYPE_PANEL, width=1024, height=768, color=1)
    tree.node(1, 0, TYPE_GROUP, dx=16, dy=16, width=992, height=736)
    tree.children(0, [1])
    frame = [tree.node(2 + k, 0, TYPE_PANEL, dx=k * 120, dy=0, width=100, height=24, color=2 + k)
             for k in range(8)]
    tree.children(1, frame)

    # labels first, so the fifo fills ahead of the slower widgets
    labels = []
    string_word = 0
    for k in range(6):
        index = 20 + k
        count = 50 - k
        tree.node(index, 1, TYPE_LABEL, dx=20, dy=40 + 20 * k, width=900, height=18, param_index=20 + k,
                  string_base=string_word, color=10 + k)
        updates.append(param(1, 20 + k, label_param(count, 8 + k % 3, 12 + k)))
        for word in range((count + 3) // 4):
            updates.append(string(1, string_word + word, rng.getrandbits(32)))
        string_word += (count + 3) // 4
        labels.append(index)
    polylines = []
    for k in range(4):
        index = 30 + k
        points = 15 - k
        tree.node(index, 1, TYPE_POLYLINE, dx=100 + 200 * k, dy=200, width=180, height=180,
                  param_index=30 + k, string_base=string_word, color=20 + k)
        updates.append(param(1, 30 + k, (2 + k) << 8 | points))
        for point in range(points):
            x = rng.randint(-60, 240) & 0xFFF
            y = rng.randint(-60, 240) & 0xFFF
            updates.append(string(1, string_word + point, y << 12 | x))
        string_word += points
        polylines.append(index)
    # one point and no point draw nothing
    for k, points in enumerate([1, 0]):
        index = 34 + k
        tree.node(index, 1, TYPE_POLYLINE, dx=900, dy=300 + 40 * k, width=60, height=30, param_index=34 + k,
                  string_base=string_word, color=24 + k)
        updates.append(param(1, 34 + k, 5 << 8 | points))
        polylines.append(index)
    updates.append(string(1, string_word, 7 << 12 | 9))
    bars = []
    for k in range(12):
        index = 40 + k
        tree.node(index, 1, TYPE_BAR, dx=30 + 80 * k, dy=420, width=70, height=20 + k, param_index=40 + k,
                  color=30 + k)
        updates.append(param(1, 40 + k, rng.choice([0, 5, 35, 69, 70, 71, 300, 4095])))
        bars.append(index)
    dials = []
    angles = [0, 256, 512, 768, 1, 64, 128, 192, 255, 257, 320, 384, 448, 511, 513, 576, 640, 704, 767, 769,
              832, 896, 960, 1023, 100, 200, 300, 400, 500, 600, 700, 800, 900, 1000, 33, 77, 155, 233,
              345, 456, 567, 678, 789, 890, 951, 12, 85, 171]
    for k, angle in enumerate(angles):
        index = 60 + k
        tree.node(index, 2, TYPE_DIAL, dx=40 + 40 * (k % 24), dy=500 + 120 * (k // 24), width=33 + k % 7,
                  height=40 + k % 5, param_index=60 + k, color=40 + k)
        updates.append(param(2, 60 + k, dial_param(angle, rng.choice([0, 1, 30, 100, 1024, 2047]), k)))
        dials.append(index)
    layer1 = labels + polylines + bars
    tree.node(120, 1, TYPE_GROUP, dx=0, dy=0, width=1024, height=768)
    tree.children(120, layer1)
    # hidden, off-screen and clipped nodes
    tree.node(121, 1, TYPE_PANEL, visible=0, width=50, height=50)
    tree.node(122, 1, TYPE_PANEL, dx=-300, dy=10, width=200, height=50)
    tree.node(123, 1, TYPE_PANEL, dx=-30, dy=700, width=200, height=200, color=99)
    tree.node(124, 1, TYPE_PANEL, dx=1000, dy=100, width=0, height=20)
    tree.node(125, 1, TYPE_PANEL, dx=2000, dy=-2000, width=100, height=100)
    tree.chain([120, 121, 122, 123, 124, 125])
    tree.node(130, 2, TYPE_GROUP, dx=-8, dy=-8, width=1000, height=760)
    tree.children(130, dials)
    return tree, updates, dials, bars


def make_workload():
    rng = random.Random(661)
    program = Program("workload")
    program.start(credits=16)
    tree, updates, dials, bars = workload_tree(rng)
    background = program.fork()
    program.spi_write("LAYER_ENABLE", 0x07)
    program.spi_write("LAYER_ROOT1", 120)
    program.spi_write("LAYER_ROOT2", 130)
    program.spi_write("CONTROL", 3)
    program.spi_read("LAYER_ENABLE")
    program.fork_end(background)
    program.updates(tree.load())
    program.updates(updates)
    program.command(JOIN)
    program.frame()
    first_frame = len(program.records)
    program.command(FIGURE_RATE, 60 << 24 | 300)
    sweep = sine_sweep(angles_of(program.chip, dials))
    for k, dial in enumerate(dials):
        program.update(param(2, 60 + k, dial_param(sweep.pop(0), 900 + k, k ^ 0x55)))
    for k, bar in enumerate(bars):
        program.update(param(1, 40 + k, k * 7))
    program.frame()

    # dials alone until every sine table entry has been read
    program.spi_write("LAYER_ENABLE", 0x04)
    while sweep:
        for k, dial in enumerate(dials[:len(sweep)]):
            program.update(param(2, 60 + k, dial_param(sweep.pop(0), 2047 - 13 * k, k)))
        program.frame()
    program.spi_read("FRAME_COUNT")
    program.spi_read("RECORD_COUNT")
    program.spi_read("STATUS", 0, 0x1FF)
    assert first_frame > 400
    return program


def table_entries(angle):
    """Sine table entries that a needle at this angle reads (sine, then cosine)."""
    entries = set()
    for folded in (angle & 0x3FF, (angle + 256) & 0x3FF):
        offset = folded & 0xFF
        entries.add((256 - offset) & 0xFF if folded & 0x100 else offset)
    return entries


def angles_of(chip, dials):
    return [chip.param[60 + k] & 0x3FF for k in range(len(dials))]


def sine_sweep(angles_drawn):
    """Angles in the first half turn that read the table entries the drawn angles missed."""
    seen = set()
    for angle in angles_drawn:
        seen |= table_entries(angle)
    sweep = []
    for angle in range(129):
        if not table_entries(angle) <= seen:
            seen |= table_entries(angle)
            sweep.append(angle)
    assert len(seen) == 256
    return sweep


# walk

def make_walk():
    program = Program("walk")
    program.start()
    tree = Tree()
    roots = []
    # layers 0 to 3 walk one tree in the lower bank and layers 4 to 7 one in the upper bank, which keeps
    # the host load to a quarter of 1,024 nodes
    for layer in (0, 7):
        base = 128 * layer
        heads = []
        for group in range(8):
            head = base + 16 * group
            tree.node(head, layer)
            kids = [tree.node(head + 1 + k, layer) for k in range(15)]
            tree.children(head, kids)
            heads.append(head)
        tree.chain(heads)
        roots.append(base)
    background = program.fork()
    for layer in range(8):
        program.spi_write("LAYER_ROOT%d" % layer, roots[layer // 4])
    program.spi_write("LAYER_ENABLE", 0xFF)
    program.spi_write("CONTROL", 3)
    program.fork_end(background)
    program.updates(tree.load(full=False))
    program.command(JOIN)
    program.frame()
    program.command(WALK_FIGURE, 1024)

    # stack full: a chain two levels deeper than the stack
    deep = Tree()
    for depth in range(STACK_DEPTH + 2):
        deep.node(depth, 0, TYPE_PANEL, dx=1, dy=1, width=200 - depth, height=150 - depth, color=depth)
    for depth in range(STACK_DEPTH + 1):
        deep.children(depth, [depth + 1])
    sibling = STACK_DEPTH + 2
    deep.node(sibling, 0, TYPE_PANEL, dx=5, dy=7, width=30, height=20, color=77)
    deep.chain([STACK_DEPTH, sibling])
    program.updates(deep.load())
    program.spi_write("LAYER_ENABLE", 0x01)
    program.spi_write("LAYER_ROOT0", 0)
    program.frame()
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_write("STATUS", 0x1FF)

    # link cycle: 0 -> 100 -> 101 -> 100 ...
    loop = Tree()
    loop.node(20, 0, TYPE_PANEL, width=64, height=64, color=5)
    loop.node(100, 0)
    loop.node(101, 0)
    loop.chain([20, 100, 101])
    loop.low[101].update(next_sibling=100, has_sibling=1)
    loop.node(102, 1, TYPE_PANEL, width=64, height=64, color=6)
    program.updates(loop.load())
    program.spi_write("LAYER_ENABLE", 0x03)
    program.spi_write("LAYER_ROOT0", 20)
    program.spi_write("LAYER_ROOT1", 102)
    program.frame()
    program.spi_read("WALK_VISITS")
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_write("STATUS", 0x1FF)

    # comb in the upper node bank: every stack level returns to a sibling
    comb, comb_updates = comb_tree(3)
    program.updates(comb.load())
    program.updates(comb_updates)
    program.spi_write("LAYER_ROOT3", COMB_ROOT)
    program.spi_write("LAYER_ENABLE", 0x08)
    program.frame()
    program.spi_read("STATUS", None, 0x1FF)
    for index in sorted(comb.low)[::5]:
        comb.low[index].update(dx=comb.low[index]["dx"] + 3, dy=comb.low[index]["dy"] + 2)
        program.update(make_update(OP_NODE_LO_A, 3, index, comb.low_word(index) & 0xFFFFFFFF))
        program.update(make_update(OP_NODE_LO_B, 3, index, comb.low_word(index) >> 32))


    # single low-half updates in the upper bank, each right after a write to another node
    for index in sorted(comb.low)[2::5]:
        comb.low[index].update(dy=comb.low[index]["dy"] - 1)
        program.update(make_update(OP_NODE_LO_B, 3, index, comb.low_word(index) >> 32))
    for index in sorted(comb.low)[3::5]:
        comb.low[index].update(dx=comb.low[index]["dx"] ^ 1)
        program.update(make_update(OP_NODE_LO_A, 3, index, comb.low_word(index) & 0xFFFFFFFF))

    # visit limit reached in a later layer, one level down in a cycle, the layers behind it skipped
    offset = Tree()
    offset.node(112, 5, dx=100, dy=60, width=600, height=500)
    offset.low[112].update(first_child=100, has_child=1)
    program.updates(offset.load())
    program.spi_write("LAYER_ROOT5", 112)
    program.spi_write("LAYER_ROOT6", 102)
    program.spi_write("LAYER_ENABLE", 0x68)
    program.frame()
    program.spi_read("WALK_VISITS")
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_read("FRAME_COUNT")

    # the next walk starts its root at depth 0 again
    program.spi_write("LAYER_ENABLE", 0x40)
    program.frame()

    # clip edges and origins at the ends of the value range
    edges, root = clip_edge_tree(4, CLIP_EDGE_BASE)
    program.updates(edges.load(full=False))
    program.spi_write("LAYER_ROOT4", root)
    program.spi_write("LAYER_ENABLE", 0x10)
    program.frame()
    return program


CLIP_EDGE_BASE = 200


def subtraction_steps(minuend, subtrahend, bits=14):
    """(bit, minuend bit, subtrahend bit, carry in) of each bit of minuend + ~subtrahend + 1."""
    inverted = ~subtrahend & ((1 << bits) - 1)
    carry = 1
    steps = set()
    for bit in range(bits):
        steps.add((bit, minuend >> bit & 1, subtrahend >> bit & 1, carry))
        carry = ((minuend >> bit & 1) + (inverted >> bit & 1) + carry) >> 1
    return steps


def edge_pairs(edge_max, seed):
    """Scissor edges and clip sizes whose differences put each input and carry value on every bit."""
    rng = random.Random(seed)
    candidates = []
    while len(candidates) < 4000:
        edge = rng.randint(0, edge_max)
        size = rng.randint(1, 4095)
        # the node whose clip ends just left of the edge must have a 12-bit origin
        if edge - size >= -2048:
            candidates.append((edge, size))
    wanted = set().union(*(subtraction_steps(*pair) for pair in candidates))
    covered = set()
    chosen = []
    while covered != wanted:
        best = max(candidates, key=lambda pair: len(subtraction_steps(*pair) - covered))
        covered |= subtraction_steps(*best)
        chosen.append(best)
    return chosen


def clip_edge_tree(layer, base):
    """Groups whose scissors start at chosen edges, each with panels just outside and just inside them."""
    tree = Tree()
    rng = random.Random(12)
    x_pairs = edge_pairs(SCREEN_WIDTH - 1, 1)
    y_pairs = edge_pairs(SCREEN_HEIGHT - 1, 2)
    index = base
    groups = []
    for (left, width), (top, height) in zip(x_pairs, y_pairs):
        right = rng.randint(left, SCREEN_WIDTH - 1)
        bottom = rng.randint(top, SCREEN_HEIGHT - 1)
        group = tree.node(index, layer, dx=left, dy=top, width=right - left + 1, height=bottom - top + 1)
        groups.append(group)
        panels = []
        # ends left of or above the scissor by one pixel, then meets it in one pixel
        for dx, dy in [(-width, 1 - height), (1 - width, -height), (1 - width, 1 - height)]:
            panels.append(tree.node(index + len(panels) + 1, layer, TYPE_PANEL, dx=dx, dy=dy, width=width,
                                    height=height))
        # starts on the right or bottom edge, then one pixel beyond it
        right_offset = right - left
        bottom_offset = bottom - top
        for dx, dy in [(right_offset, bottom_offset), (right_offset + 1, bottom_offset),
                       (right_offset, bottom_offset + 1)]:
            panels.append(tree.node(index + len(panels) + 1, layer, TYPE_PANEL, dx=dx, dy=dy, width=1, height=1))
        tree.children(group, panels)
        index += len(panels) + 1

    # origins at the ends of the 12-bit range: sums that wrap and a carry through every bit
    for origin, offsets in [(-2048, [(0, 4095), (2047, 2), (-1, 2), (-2048, 5)]), (-1, [(1, 7), (-2047, 4095)])]:
        group = tree.node(index, layer, dx=origin, dy=origin, width=4095, height=4095)
        groups.append(group)
        panels = [tree.node(index + k + 1, layer, TYPE_PANEL, dx=offset, dy=offset, width=size, height=size)
                  for k, (offset, size) in enumerate(offsets)]
        tree.children(group, panels)
        index += len(panels) + 1
    tree.chain(groups)
    return tree, groups[0]


COMB_ROOT = 520


def comb_tree(layer):
    tree = Tree()
    updates = []
    rng = random.Random(24)
    spine = [COMB_ROOT + depth for depth in range(STACK_DEPTH)]
    for depth, index in enumerate(spine):
        tree.node(index, layer)
        sibling = 0x300 | ((depth * 37 + 5) & 0xFF)
        if depth % 2:
            tree.node(sibling, layer, TYPE_LABEL, dx=(40 * depth) % 900, dy=30 * depth, width=200, height=64,
                      param_index=600 + depth, string_base=400 + depth, color=depth)
            glyph_height = 32 - depth + 2 * (depth % 16)
            updates.append(param(layer, 600 + depth, label_param(3, 5 + depth % 4, glyph_height)))
            updates.append(string(layer, 400 + depth, rng.getrandbits(32)))
        else:
            tree.node(sibling, layer, TYPE_PANEL, dx=(40 * depth) % 900, dy=30 * depth, width=30, height=20,
                      color=100 + depth)
        tree.chain([index, sibling])
    for parent, child in zip(spine, spine[1:]):
        tree.children(parent, [child])
    leaf = tree.node(COMB_ROOT + STACK_DEPTH, layer, TYPE_PANEL, dx=500, dy=700, width=20, height=20, color=7)
    tree.children(spine[-1], [leaf])
    return tree, updates


# ecc

def make_ecc():
    program = Program("ecc")
    program.start()
    tree = Tree()
    panels = list(range(20, 44))
    for k, index in enumerate(panels):
        tree.node(index, 0, TYPE_PANEL, dx=40 * (k % 12), dy=30 * (k // 12) + 3, width=37, height=25,
                  color=k, reserved_low=k + 1, reserved_high=k + 2)
    tree.chain(panels)
    # layer 1: P(60){C1 61, X 62{63}, 64}, Q 65, Y 66{67}, 68
    tree.node(60, 1, TYPE_GROUP, dx=10, dy=200, width=500, height=300)
    tree.node(61, 1, TYPE_PANEL, dx=1, width=10, height=10, color=61)
    tree.node(62, 1, TYPE_PANEL, dx=20, width=10, height=10, color=62)
    tree.node(63, 1, TYPE_PANEL, dx=3, dy=3, width=4, height=4, color=63)
    tree.node(64, 1, TYPE_PANEL, dx=40, width=10, height=10, color=64)
    tree.node(65, 1, TYPE_PANEL, dx=600, dy=200, width=10, height=10, color=65)
    tree.node(66, 1, TYPE_GROUP, dx=700, dy=200, width=100, height=100)
    tree.node(67, 1, TYPE_PANEL, dx=5, dy=5, width=10, height=10, color=67)
    tree.node(68, 1, TYPE_PANEL, dx=800, dy=200, width=10, height=10, color=68)
    tree.children(60, [61, 62, 64])
    tree.children(62, [63])
    tree.children(66, [67])
    tree.chain([60, 65, 66, 68])
    background = program.fork()
    program.spi_write("LAYER_ENABLE", 0x03)
    program.spi_write("LAYER_ROOT0", 20)
    program.spi_write("LAYER_ROOT1", 60)
    program.spi_write("CONTROL", 3)
    program.fork_end(background)
    program.updates(tree.load())
    program.command(JOIN)
    program.frame()

    # single errors, one per half, over every field region and the check bits
    low_bits = [0, 9, 10, 19, 20, 21, 22, 23, 25, 26, 37, 38, 49, 50, 56]
    high_bits = [0, 11, 12, 23, 24, 33, 34, 42, 43, 50, 51, 56]
    low_positions = [DATA_POSITIONS[bit] for bit in low_bits] + [0, 1, 32]
    high_positions = [DATA_POSITIONS[bit] for bit in high_bits] + [0, 2, 4, 8, 16]
    assert len(low_positions) <= len(panels) and len(high_positions) <= len(panels)
    for k, position in enumerate(low_positions):
        index = panels[k]
        program.spi_write("INJECT", 0x40 | position)
        program.update(make_update(OP_NODE_LO_A, 0, index, tree.low_word(index) & 0xFFFFFFFF))
    program.spi_read("INJECT", low_positions[-1])
    for k, position in enumerate(high_positions):
        index = panels[-1 - k]
        program.spi_write("INJECT", 0x40 | position)
        if k % 2:
            program.update(make_update(OP_NODE_HI_A, 0, index, tree.high_word(index) & 0xFFFFFFFF))
        else:
            program.update(make_update(OP_NODE_HI_B, 0, index, tree.high_word(index) >> 32))
    program.spi_read("ECC_CORRECTED")
    program.frame()
    program.spi_read("ECC_CORRECTED")
    program.spi_read("ECC_UNCORRECTABLE")
    program.spi_read("STATUS", None, 0x1FF)

    # a read-modify-write over a single error corrects it
    program.update(make_update(OP_NODE_HI_A, 0, panels[-2], tree.high_word(panels[-2]) & 0xFFFFFFFF))
    program.update(make_update(OP_NODE_LO_B, 0, panels[1], tree.low_word(panels[1]) >> 32))
    program.spi_read("ECC_CORRECTED")

    # double errors: X low half, Y high half
    program.spi_write("INJECT", 0x4000 | 0x40 | 5 << 8 | 12)
    program.update(make_update(OP_NODE_LO_A, 1, 62, tree.low_word(62) & 0xFFFFFFFF))
    program.spi_write("INJECT", 0x4000 | 0x40 | 0 << 8 | 33)
    program.update(make_update(OP_NODE_HI_A, 1, 66, tree.high_word(66) & 0xFFFFFFFF))
    program.spi_read("INJECT", 33)
    program.frame()
    program.spi_read("ECC_UNCORRECTABLE")
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_read("WALK_VISITS")

    # read-modify-write into the broken halves is refused
    program.update(make_update(OP_NODE_LO_B, 1, 62, tree.low_word(62) >> 32))
    program.update(make_update(OP_NODE_HI_B, 1, 66, 0x1FFFFFF))
    program.spi_read("RMW_REFUSED_COUNT")
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_write("STATUS", 0x1FF)
    program.frame()

    # node init recovers them
    program.updates(tree.load([62, 66]))
    program.spi_write("STATUS", 0x1FF)
    program.frame()
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_read("ECC_CORRECTED")
    program.spi_read("ECC_UNCORRECTABLE")
    program.spi_read("RMW_REFUSED_COUNT")
    return program


# deferred

def deferred_tree():
    tree = Tree()
    tree.node(0, 0, TYPE_PANEL, width=200, height=100, color=1)
    tree.node(1, 0, TYPE_BAR, dy=120, width=300, height=10, param_index=1, color=2)
    tree.chain([0, 1])
    # two long labels fill the output fifo, so a held link stops the walker among the panels behind them
    tree.node(100, 1, TYPE_LABEL, dy=200, width=1024, height=20, param_index=100, string_base=200, color=11)
    tree.node(101, 1, TYPE_LABEL, dy=230, width=1024, height=20, param_index=102, string_base=264, color=12)
    chain = [100, 101]
    for k in range(20):
        index = 102 + k
        tree.node(index, 1, TYPE_PANEL, dx=40 * k, dy=260, width=20, height=10, color=k)
        chain.append(index)
    tree.node(122, 1, TYPE_BAR, dy=300, width=300, height=10, param_index=101, color=13)
    tree.chain(chain + [122])
    # the walker of the held frame stops for queue room right after decoding node 108; as an empty group
    # with a child it is culled while the walker waits
    tree.node(108, 1, TYPE_GROUP, dx=240, dy=260, width=0, height=10)
    tree.low[108].update(first_child=109, has_child=1, next_sibling=109, has_sibling=1)
    tree.node(2, 2, TYPE_BAR, dy=300, width=400, height=12, param_index=2, color=3)
    tree.node(3, 2, TYPE_DIAL, dx=500, dy=300, width=100, height=100, param_index=3, color=4)
    tree.chain([2, 3])
    tree.node(4, 3, TYPE_BAR, dy=500, width=400, height=12, param_index=4, color=5)
    tree.node(5, 3, TYPE_LABEL, dy=520, width=1024, height=20, param_index=5, string_base=0, color=6)
    tree.node(6, 3, TYPE_LABEL, dy=560, width=1024, height=20, param_index=6, string_base=100, color=7)
    tree.chain([4, 5, 6])
    # r7 layers: 600.. in layer 4, 610.. in layer 5
    tree.node(600, 4, TYPE_PANEL, width=30, height=30, color=8)
    tree.node(601, 4)
    tree.node(602, 4)
    tree.chain([600, 601, 602])
    tree.node(610, 5, TYPE_PANEL, dx=100, width=100, height=30, color=9)
    groups = [tree.node(611 + k, 5) for k in range(5)]
    tree.node(616, 5, TYPE_PANEL, dx=300, width=100, height=30, color=10)
    tree.chain([610] + groups + [616])
    return tree


def make_deferred():
    rng = random.Random(7)
    program = Program("deferred")
    program.credits(16)
    background = program.fork()
    program.spi_read("ID")
    program.spi_read("CONTROL")
    for layer, root in enumerate([0, 100, 2, 4]):
        program.spi_write("LAYER_ROOT%d" % layer, root)
    program.spi_write("LAYER_ENABLE", 0x07)
    program.spi_write("CONTROL", 3)
    program.fork_end(background)
    tree = deferred_tree()
    program.updates(tree.load())
    values = {1: 50, 100: label_param(255, 4, 10), 102: label_param(60, 3, 8), 101: 15, 2: 60,
              3: dial_param(100, 300, 1), 4: 70, 5: label_param(255, 3, 9), 6: label_param(60, 2, 7)}
    for index, value in values.items():
        program.update(param(0, index, value))
    for word in list(range(64)) + list(range(100, 115)) + list(range(200, 279)):
        program.update(string(3, word, rng.getrandbits(32)))
    program.command(JOIN)

    # frame 1 held in layer 1 by withheld credits
    program.log()
    program.command(CREDIT_HOLD, 1)
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    program.wait(10000)
    program.chip.hold_walker(1)
    program.spi_read("STATUS", 1 << 16, 1 << 16 | 0x1FF)
    program.update(param(0, 1, 51))
    program.update(param(1, 101, 16))
    program.update(param(0, 1, 52))
    program.update(param(2, 2, 61))
    program.update(param(2, 3, dial_param(900, 700, 2)))
    program.update(param(2, 2, 62))
    program.update(param(3, 4, 71))
    # shorter labels from the next frame on, so that frame sends few records
    program.update(param(1, 100, label_param(4, 4, 10)))
    program.update(param(1, 102, label_param(3, 3, 8)))
    program.spi_read("QUEUE_LEVEL")
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    program.wait(200)
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    program.spi_read("OVERRUN_COUNT")
    program.spi_read("STATUS", None, 0x1FF)

    # full deferred queue
    program.log()
    fill = []
    for k in range(256):
        fill.append(param(0, 1, 100 + k if k < 200 else 99))
    program.command(FORK, len(fill))
    for update in fill:
        program.update(update, chip=False)
    program.wait(31500)
    program.command(CHECK_PIN, PIN_HOST_BUSY << 8 | 1)
    program.spi_read_range("QUEUE_LEVEL", 248, 256)
    for update in fill[:245]:
        program.chip.host_update(update)
    program.spi_read("STATUS", STATUS_QUEUE_FULL, STATUS_QUEUE_FULL)
    program.command(CREDIT_HOLD, 0)
    program.expect(program.chip.end_frame())
    for update in fill[245:]:
        program.chip.host_update(update)
    program.command(JOIN)
    program.expect(program.chip.end_frame())
    program.log()
    program.spi_read("QUEUE_LEVEL", 0)
    program.spi_write("STATUS", 0x1FF)
    program.spi_read("FRAME_COUNT")

    # walk ended with widgets still waiting: the frame uses only its own data
    program.log()
    program.spi_write("LAYER_ENABLE", 0x0D)
    program.command(CREDIT_HOLD, 1)
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    program.wait(10000)
    program.chip.hold_after_walk()
    program.update(param(3, 6, label_param(50, 4, 8)))
    for word in range(100, 150):
        program.update(string(3, word, rng.getrandbits(32)))
    program.update(param(0, 1, 77))
    program.update(param(2, 2, 88))
    program.update(param(3, 5, label_param(5, 3, 9)))
    program.spi_read("QUEUE_LEVEL")
    program.spi_read("STATUS", 1 << 16, 1 << 16 | 1 << 17)
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    program.wait(2000)
    program.command(CREDIT_HOLD, 0)
    program.expect(program.chip.end_frame())
    program.expect(program.chip.end_frame())
    program.spi_read("QUEUE_LEVEL")
    program.spi_read("STATUS", None, 0x1FF)
    program.spi_read("OVERRUN_COUNT")

    # node update to layer 5 swept across the walker's change from layer 4
    program.log()
    program.spi_write("LAYER_ROOT4", 600)
    program.spi_write("LAYER_ROOT5", 610)
    program.spi_write("LAYER_ENABLE", 0x30)
    program.frame()
    for step in range(32):
        width = 100 + step % 2 * 20
        first = make_update(OP_NODE_HI_A, 5, 610, (tree.high_word(610) & ~0xFFF | width) & 0xFFFFFFFF)
        second = make_update(OP_NODE_HI_A, 5, 616, (tree.high_word(616) & ~0xFFF | width + 1) & 0xFFFFFFFF)
        candidates = []
        for applied in ([], [first], [first, second]):
            trial = copy.deepcopy(program.chip)
            trial.frame_sync()
            for update in applied:
                trial.apply(update)
            candidates.append(trial.end_frame())
        program.command(FSYNC_AT, 90000 + 9000 * step)
        program.wait(200)
        program.command(UPDATE, first)
        program.command(UPDATE, second)
        program.alternatives(candidates)
        program.chip.frame_sync()
        program.chip.end_frame()
        program.chip.apply(first)
        program.chip.apply(second)
    program.command(ALT_SUMMARY, 2)
    program.frame()
    return program


# spi

RESET_VALUES = {"ID": ID_VALUE, "CONTROL": 2, "STATUS": 0, "LAYER_ENABLE": 0, "CREDIT_INIT": 0,
                "RESET_REQ": 0, "INJECT": 0, "FRAME_COUNT": 0, "WALK_CYCLES": 0, "WALK_VISITS": 0,
                "RECORD_COUNT": 0, "ECC_CORRECTED": 0, "ECC_UNCORRECTABLE": 0, "RMW_REFUSED_COUNT": 0,
                "OVERRUN_COUNT": 0, "QUEUE_LEVEL": 0, "ALARM_LIMITS": 0x06000C00, "SENSOR_PERIOD": 0x1000}
RESET_VALUES.update({"LAYER_ROOT%d" % layer: 0 for layer in range(8)})


def read_reset_values(program):
    """Every register at its reset value; the sensor readings first, before a conversion ends."""
    program.spi_read("SENSOR_TEMP", 0)
    program.spi_read("SENSOR_SUPPLY", 0)
    for name, value in RESET_VALUES.items():
        program.spi_read(name, value)
    program.spi_read("DELAY_CTRL", 0, DELAY_WRITABLE)


def make_spi():
    program = Program("spi")
    read_reset_values(program)
    program.spi_write("SENSOR_PERIOD", 0)

    # read-write registers, every bit both ways
    writable = {"CONTROL": 0x3, "LAYER_ENABLE": 0xFF, "INJECT": 0x7F7F, "ALARM_LIMITS": 0x0FFF0FFF,
                "SENSOR_PERIOD": 0xFFFF}
    for layer in (0, 5):
        writable["LAYER_ROOT%d" % layer] = 0x3FF
    patterns = [0xA5A5A5A5, 0x5A5A5A5A]
    for name, mask in writable.items():
        for k, pattern in enumerate(patterns):
            pattern ^= register_address(name) * 0x01010101
            if name == "SENSOR_PERIOD" and pattern & 0xFFFF == 0:
                pattern |= 1
            program.spi_write(name, pattern & 0xFFFFFFFF, fast=bool(k % 2), chip=False)
            program.spi_read(name, pattern & mask)
    program.spi_write("INJECT", 0)
    program.spi_write("CONTROL", 2)
    program.spi_write("SENSOR_PERIOD", 0)
    program.spi_write("ALARM_LIMITS", 0x06000C00)
    program.spi_write("DELAY_CTRL", 0xFFFFFFFF, chip=False)
    program.spi_read("DELAY_CTRL", 0xBF00, DELAY_WRITABLE)
    program.spi_write("DELAY_CTRL", 0x0000A500, chip=False)
    program.spi_read("DELAY_CTRL", 0xA500, DELAY_WRITABLE)
    program.spi_write("DELAY_CTRL", 0, chip=False)
    program.spi_write("CREDIT_INIT", 0x1234, chip=False)
    program.spi_read("CREDIT_INIT", 0x34)
    program.spi_write("CREDIT_INIT", 0, chip=False)

    # read-only fields and unmapped addresses
    for name in ["ID", "FRAME_COUNT", "WALK_VISITS", "ECC_CORRECTED", "QUEUE_LEVEL", "SENSOR_TEMP"]:
        program.spi_write(name, 0xFFFFFFFF, chip=False)
        program.spi_read(name, {"ID": ID_VALUE, "SENSOR_TEMP": 1 << 31 | 0x400,
                                "SENSOR_SUPPLY": 1 << 31 | 0x800}.get(name, 0))
    program.spi_write("STATUS", 0xFFFFFFFF)
    program.spi_read("STATUS", 0)
    for address in [0x1D, 0x40, 0x7F]:
        program.spi_write("UNMAPPED%x" % address, 0xFFFFFFFF, chip=False)
        program.spi_read("UNMAPPED%x" % address, 0)
    program.spi_read("CONTROL", 2)

    # back to back, chip select rising half a period after the last bit
    for k in range(0, 8, 2):
        program.spi_write("LAYER_ROOT%d" % k, 0x100 + 37 * k, fast=True)
    for k in range(0, 8, 2):
        program.spi_read("LAYER_ROOT%d" % k)
    program.spi_write("LAYER_ENABLE", 0x81, fast=True)
    program.spi_write("LAYER_ENABLE", 0x42, fast=True)
    program.spi_read("LAYER_ENABLE", 0x42)

    # transactions cut short have no effect
    for edges in [1, 8, 20, 39]:
        program.command(SPI_CUT, edges << 48 | register_address("LAYER_ENABLE") << 40 | 0x3C)
        program.spi_read("LAYER_ENABLE", 0x42)
    for edges in [3, 7]:
        program.command(SPI_CUT, 1 << 55 | edges << 48 | register_address("CONTROL") << 40)
    program.spi_read("ID")
    program.spi_read("LAYER_ENABLE", 0x42)

    # bits after the 40th edge of a write are ignored
    program.command(SPI_CUT, 60 << 48 | register_address("LAYER_ENABLE") << 40 | 0x99)
    program.chip.register_write("LAYER_ENABLE", 0x99)
    program.spi_read("LAYER_ENABLE", 0x99)
    test_mode(program)
    spi_through_reset(program)
    return program


def spi_through_reset(program):
    """rst_n cuts a read of ID after its 2nd rising edge and lasts 205 ns, while the master completes the
    read's 48 edges. From edge 7 on, the first after rst_n rises, its bits read as a write of 0x2A0 to
    LAYER_ROOT5."""
    program.log()
    tail = [0] + [(register_address("LAYER_ROOT5") >> (6 - k)) & 1 for k in range(7)]
    tail += [(0x2A0 >> (31 - k)) & 1 for k in range(32)]
    edges = [1, 0, 0, 0, 0, 0] + tail + [0, 0]
    assert len(edges) == 48 and edges[6:8] == [0, 0]
    bits = 0
    for bit in edges:
        bits = bits << 1 | bit
    program.command(RULE, RULE_SPI_SESSION)
    program.command(SPI_TAIL, 205 << 32 | 10 << 16 | 2 << 8 | 48)
    program.words.append(bits)
    program.chip.power_on()
    read_reset_values(program)
    program.spi_write("LAYER_ROOT5", 0x15A)
    program.spi_read("LAYER_ROOT5", 0x15A)
    program.command(RULE, RULE_NONE)


def test_mode(program):
    """A frame and a chip reset in test mode, with the scan outputs in place of raster_data[7:0]."""
    program.log()
    program.credits(8)
    tree = Tree()
    for k in range(3):
        tree.node(900 + k, 0, TYPE_PANEL, dx=100 * k + 3, dy=50 * k + 5, width=90, height=40, color=0xA5 + k)
    tree.chain([900, 901, 902])
    program.updates(tree.load())
    program.spi_write("LAYER_ROOT0", 900)
    program.spi_write("LAYER_ENABLE", 0x01)
    program.spi_write("CONTROL", 3)

    # spi_cs_n no longer clears the spi bit counter here, so no transaction is made in test mode
    program.command(TEST_MODE, 1)
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    scan_byte = 0
    for transfer in range(8):
        scan_byte |= 0xFF << (112 - 16 * transfer)
    program.expect([record & ~scan_byte for record in program.chip.end_frame()])
    program.command(RESET_CHIP, 200)
    program.command(WAIT_PIN, 2000 << 16 | PIN_HOST_BUSY << 8 | 0)
    program.command(TEST_MODE, 0)
    program.command(RESET_CHIP, 200)
    program.chip.power_on()
    program.spi_read("LAYER_ENABLE", 0)
    program.spi_read("CONTROL", 2)


# resets

def bar_tree(layer, first_node, first_param, count, color=0):
    tree = Tree()
    nodes = []
    for k in range(count):
        index = first_node + k
        tree.node(index, layer, TYPE_BAR, dx=10 + 70 * (k % 14), dy=20 + 30 * (k // 14), width=60, height=20,
                  param_index=first_param + k, color=color + k)
        nodes.append(index)
    tree.chain(nodes)
    return tree


def traffic_tree():
    tree = Tree()
    panels = []
    for k in range(12):
        index = 300 + k
        node_type = TYPE_LABEL if k in (3, 8) else TYPE_PANEL
        tree.node(index, 0, node_type, dx=(k * 83) % 1000, dy=(k * 61) % 740, width=240, height=16, color=k,
                  param_index=300 + k, string_base=40 * (k // 8))
        panels.append(index)
    tree.chain(panels)
    bars = bar_tree(1, 500, 500, 12, color=100)
    tree.low.update(bars.low)
    tree.high.update(bars.high)
    tree.layer.update(bars.layer)
    return tree


def traffic_data():
    rng = random.Random(5)
    updates = [param(0, 303, label_param(50, 3, 9)), param(0, 308, label_param(50, 2, 11))]
    updates += [string(0, word, rng.getrandbits(32)) for word in list(range(13)) + list(range(40, 53))]
    return updates


def stream(round_number, layer=1, count=12, base=500):
    return [param(layer, base + k, (round_number * 7 + k * 3) % 61) for k in range(count)]


def reset_common(program):
    program.credits(16)
    background = program.fork()
    program.spi_read("ID")
    program.spi_read("CONTROL")
    program.spi_write("LAYER_ROOT0", 300)
    program.spi_write("LAYER_ROOT1", 500)
    program.spi_write("LAYER_ENABLE", 0x03)
    program.spi_write("CONTROL", 3)
    program.fork_end(background)
    tree = traffic_tree()
    program.updates(tree.load())
    program.updates(traffic_data())
    program.updates(stream(0))
    program.command(JOIN)
    program.frame()
    return tree


def credit_balance(program, credits=16):
    program.spi_write("LAYER_ENABLE", 0x03)
    program.command(MARK)
    program.command(CREDIT_HOLD, 1)
    program.command(FRAME_SYNC)
    program.chip.frame_sync()
    program.wait(6000)
    program.command(CHECK_SENT, credits)
    program.command(CREDIT_HOLD, 0)
    program.expect(program.chip.end_frame())


def traffic_in_flight(program, round_number):
    """A frame starts while an update stream to an idle layer runs beside it until a JOIN.

    Returns the updates, which the model has not applied, and the records of the whole frame.
    """
    updates = stream(round_number, layer=6, base=700)
    program.command(FORK, len(updates))
    for update in updates:
        program.update(update, chip=False)
    program.command(FRAME_SYNC)
    trial = copy.deepcopy(program.chip)
    trial.frame_sync()
    return updates, trial.end_frame()


def reset_done(program):
    """Wait until a core reset requested just before has ended, which host_busy falling shows."""
    program.wait(500)
    program.command(WAIT_PIN, 12000 << 16 | PIN_HOST_BUSY << 8 | 0)


def make_reset_core():
    program = Program("reset_core")
    reset_common(program)

    # mid-traffic: frame on the link and a host stream in flight
    for attempt in range(2):
        program.log()
        updates, cut = traffic_in_flight(program, attempt + 1)
        program.wait(3000 + 1700 * attempt)
        program.spi_write("RESET_REQ", 1, fast=bool(attempt))
        reset_done(program)
        program.command(JOIN)
        program.expect(cut, EXPECT_PREFIX, closed=True)
        program.chip.core_reset()
        program.spi_read("RECORD_COUNT", 0)
        if not attempt:
            program.spi_read("RESET_REQ", 0)
            program.spi_read("FRAME_COUNT", 0)
            program.spi_read("QUEUE_LEVEL", 0)
            program.spi_read("STATUS", 0, 0x300FF)
            program.spi_read("LAYER_ENABLE")
        program.updates(updates)
        program.updates(stream(attempt + 5))
        program.frame()
        program.spi_read("FRAME_COUNT")

    # core resets at an idle chip, an spi read right behind the request
    program.spi_write("LAYER_ENABLE", 0x02)
    for offset in range(2):
        program.log()
        program.spi_read("ID")
        program.spi_write("RESET_REQ", 1, fast=True)
        program.wait(60 * offset)
        program.spi_read("CONTROL")
        reset_done(program)
        program.chip.core_reset()
        program.spi_read("CONTROL")
        program.spi_read("FRAME_COUNT", 0)
        program.frame()

    program.update(param(1, 504, 33))
    program.frame()
    credit_balance(program)

    # frames cut by a core reset, after five records and before the first
    program.log()
    frame_cut(program, 1, 40)

    # host pauses in mid-update beyond the sequence's 1,024 cycles, then completes its update
    for pause_after in (3, 1):
        paused_tail(program, 1, pause_after)
    return program


def restart_chip(program):
    """rst_n, then credits and the traffic tree's two layers."""
    program.command(RESET_CHIP, CHIP_RESET_NS)
    program.chip.power_on()
    program.credits(16)
    program.spi_write("LAYER_ROOT0", 300)
    program.spi_write("LAYER_ROOT1", 500)
    program.spi_write("LAYER_ENABLE", 0x03)
    program.spi_write("CONTROL", 3)


def paused_tail(program, request, pause_after):
    """A host or core reset meets an update paused after pause_after bytes for longer than 1,024 core cycles.

    The host then sends the rest of that update and three updates of layers 0, 1 and 2. Parameter 51 is
    drawn by no widget, so the paused update may be applied or dropped. Its data bytes are chosen so
    that a receiver that takes byte 3 as byte 0 writes parameter 503, a bar of layer 1.
    """
    program.log()
    restart_chip(program)
    program.command(RULE, RULE_HOST_FRAMING)
    program.command(FORK, 2)
    program.command(UPDATE_PAUSE, pause_after << 48 | 16000)
    program.words.append(param(1, 51, 0x0005F700))
    program.wait(300)
    program.spi_write("RESET_REQ", request, chip=False)
    program.wait(2500)
    program.spi_read("RESET_REQ", request, request)
    program.command(CHECK_PIN, PIN_HOST_BUSY << 8 | 1)
    program.command(JOIN)
    if request & 1:
        program.chip.core_reset()
    program.updates([param(0, 303, label_param(7, 5, 12)), param(1, 505, 29), param(2, 507, 47)])
    program.frame()
    program.command(RULE, RULE_NONE)


def panel_chain(first, count):
    chain = Tree()
    panels = [chain.node(first + k, 0, TYPE_PANEL, dx=(37 * k) % 900, dy=(23 * k) % 700, width=60, height=30,
                         color=k) for k in range(count)]
    chain.chain(panels)
    return chain


def frame_cut(program, request, count):
    """A frame of count panels in layer 0, cut by a domain reset after five records and before the first.

    The next frame draws layer 1. Credit returns are held, so the link sends exactly the credits given.
    """
    program.updates(panel_chain(940, count).load())
    program.spi_write("LAYER_ROOT0", 940)
    program.command(RULE, RULE_FRAME_CLOSED)
    for credits in (5, 0):
        program.spi_write("LAYER_ENABLE", 0x01)
        program.credits(credits)
        program.command(CREDIT_HOLD, 1)
        program.command(MARK)
        program.command(FRAME_SYNC)
        trial = copy.deepcopy(program.chip)
        trial.frame_sync()
        cut = trial.end_frame()
        program.wait(20000)
        program.command(CHECK_SENT, credits)
        program.spi_write("RESET_REQ", request, chip=False)
        if request & 1:
            reset_done(program)
            program.chip.core_reset()
        else:
            program.wait(3000)
            program.chip = trial
        program.spi_read("RESET_REQ", 0)
        program.command(CREDIT_HOLD, 0)
        if not credits:
            program.credits(16)
        program.spi_write("LAYER_ENABLE", 0x02)
        program.command(FRAME_SYNC)
        program.chip.frame_sync()
        program.expect_closed(cut, program.chip.end_frame(), none_sent=not credits)
    program.command(RULE, RULE_NONE)
    program.credits(16)


def output_reset(program):
    reset_common(program)
    for attempt in range(2):
        program.log()
        program.command(FRAME_SYNC)
        program.chip.frame_sync()
        program.wait(2000 + 2500 * attempt)
        program.spi_write("RESET_REQ", 2, fast=bool(attempt % 2))
        program.expect(program.chip.end_frame(), EXPECT_CUT)
        program.spi_read("RESET_REQ", 0)
    credit_balance(program)

    # calibration reruns after the release; measured over a full period, the count does not
    # follow the high phase
    program.log()
    program.command(OUT_HIGH, 9600)
    program.wait(500)
    program.spi_write("RESET_REQ", 2)
    program.wait(3000)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    program.frame()
    program.command(OUT_HIGH, 14600)
    program.wait(500)
    program.spi_write("RESET_REQ", 2)
    program.wait(3000)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    program.command(OUT_HIGH, 10100)
    program.wait(500)
    program.spi_write("RESET_REQ", 2)
    program.wait(3000)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    credit_balance(program)
    calibration(program)


def make_reset_host():
    program = Program("reset_host")
    reset_common(program)
    program.spi_write("LAYER_ENABLE", 0x02)
    for attempt in range(8):
        program.log()
        updates = stream(10 + attempt) + stream(30 + attempt)
        program.command(SPI_WRITE_AT, 50 + 135 * attempt)
        program.words.append(SPI_WRITE << 56 | REGISTER["RESET_REQ"] << 40 | 4)
        program.updates(updates)
        program.wait(1500)
        program.spi_read("RESET_REQ", 0)
        program.frame()

    # host paused at each byte position while the reset is requested
    for position in range(1, 6):
        program.log()
        update = param(1, 500 + position, 40 + position)
        program.command(FORK, 2)
        program.command(UPDATE_PAUSE, position << 48 | 2500)
        program.words.append(update)
        program.wait(300)
        program.spi_write("RESET_REQ", 4)
        program.wait(500)
        program.command(CHECK_PIN, PIN_HOST_BUSY << 8 | 1)
        program.command(JOIN)
        program.chip.host_update(update)
        program.update(param(1, 500, 20 + position))
        program.frame()

    # repeated writes of one parameter just before the reset are applied once each, in order
    for count in (5, 6, 7):
        program.log()
        for k in range(count):
            program.update(param(1, 505, 8 * k + count))
        program.wait(300)
        program.spi_write("RESET_REQ", 4)
        program.wait(1500)
        program.spi_read("RESET_REQ", 0)
        program.update(param(1, 500, 30 + count))
        program.frame()
    credit_balance(program)

    # host paused beyond the sequence's 1,024 cycles, then completing its update
    for pause_after in (3, 5):
        paused_tail(program, 4, pause_after)
    return program


def make_reset_chip():
    program = Program("reset_chip")
    tree = reset_common(program)

    # parameter 0 keeps its value through rst_n, as every SRAM word does
    tree.node(320, 0, TYPE_BAR, dx=700, dy=740, width=200, height=10, param_index=0, color=50)
    tree.chain([311, 320])
    program.updates(tree.load([311, 320]))
    program.update(param(0, 0, 45))
    for attempt, domain in enumerate([0, 1, 2]):
        program.log()
        updates, cut = traffic_in_flight(program, 50 + attempt)
        program.wait(2500 + 611 * attempt)
        if domain:
            program.spi_write("RESET_REQ", domain, fast=True, chip=False)
            program.wait(100 + 150 * attempt)
        program.command(RESET_CHIP, 200)
        program.command(JOIN)
        program.expect(cut, EXPECT_PREFIX, gap=domain == 2, closed=domain != 0, close_optional=True)
        roots = program.chip.layer_root[:]
        program.chip.power_on()
        program.spi_read("CONTROL", 2)
        program.update(param(1, 500, 1))
        program.spi_read("LAYER_ENABLE", 0)
        program.spi_read("FRAME_COUNT", 0)
        program.spi_read("STATUS", 0, 0x3007F)
        program.command(CHECK_PIN, PIN_RASTER_VALID << 8 | 0)
        program.credits(16)
        background = program.fork()
        for layer in range(2):
            program.spi_write("LAYER_ROOT%d" % layer, roots[layer])
        program.spi_write("LAYER_ENABLE", 0x03)
        program.spi_write("CONTROL", 3)
        program.fork_end(background)
        program.updates(updates)
        program.command(JOIN)
        program.frame()
    credit_balance(program)
    return program


# resets in each cycle of a crossing

SWEEP_LAYER = 2
SWEEP_BASE = 640
SWEEP_POSITIONS = 16


def sweep_tree():
    return bar_tree(SWEEP_LAYER, SWEEP_BASE, SWEEP_BASE, 2 * SWEEP_POSITIONS, color=1)


def update_sweep(program, request, round_number):
    """A RESET_REQ write reaching the chip in each core cycle around the crossing of an update.

    Byte 0 of a second update waits for host_busy and must be taken at the first edge after it falls.
    Returns the model with and without the first updates, which a core reset may discard.
    """
    kept = copy.deepcopy(program.chip)
    for position in range(SWEEP_POSITIONS):
        crossing = param(SWEEP_LAYER, SWEEP_BASE + position, 3 + (position * 7 + round_number * 13) % 57)
        waiting = param(SWEEP_LAYER, SWEEP_BASE + SWEEP_POSITIONS + position, 5 + (position + round_number * 11) % 53)
        program.command(SPI_WRITE_AT, SWEEP_REQUEST_NS + SWEEP_STEP_NS * position)
        program.words.append(SPI_WRITE << 56 | 1 << 52 | REGISTER["RESET_REQ"] << 40 | request)
        program.wait(SWEEP_UPDATE_NS)
        program.update(crossing, chip=False)
        program.command(SWEEP_MARK)
        program.command(WAIT_PIN, 4000 << 16 | PIN_HOST_BUSY << 8 | 1)
        program.update(waiting, chip=False)
        program.command(SWEEP_POINT)
        kept.host_update(crossing)
        kept.host_update(waiting)
        if request & 1:
            kept.core_reset()
            program.chip.core_reset()
        program.chip.host_update(waiting)
    program.sweep_check(SWEEP_LOW_NS, SWEEP_HIGH_NS)
    return kept


SWEEP_REQUEST_NS = 150
SWEEP_STEP_NS = 7
SWEEP_UPDATE_NS = 2060
SWEEP_LOW_NS = -45
SWEEP_HIGH_NS = 58


def held_access_sweep(program, first_point, count):
    """Register accesses that reach the chip in each core cycle around an edge of a core reset's hold.

    The reset waits for a paused update, so the end of the pause places the hold. Even positions
    write LAYER_ROOT of the sweep layer, which a read checks after the reset; odd ones read it during
    the reset, which returns its value after the reset.
    """
    name = "LAYER_ROOT%d" % SWEEP_LAYER
    for position in range(count):
        point = first_point + SWEEP_STEP_NS * position
        writing = position % 2 == 0
        paused = param(SWEEP_LAYER, SWEEP_BASE + position, 21 + position)
        program.command(ALIGN_HOST)
        program.command(FORK, 2)
        program.command(UPDATE_PAUSE, 3 << 48 | HELD_PAUSE_NS + (1600 if writing else 0))
        program.words.append(paused)
        program.spi_write("RESET_REQ", 1, fast=True, chip=False)
        program.wait(point + 32)
        if writing:
            program.spi_write(name, SWEEP_BASE + position % 4, fast=True)
        else:
            program.spi_read(name)
        program.command(JOIN)
        program.command(SWEEP_MARK)
        program.command(SWEEP_POINT, 0 if writing else 2)
        program.command(WAIT_PIN, 3000 << 16 | PIN_HOST_BUSY << 8 | 0)
        program.chip.core_reset()
        program.chip.host_update(paused)
        if writing:
            program.spi_read(name)
    program.sweep_check(first_point, first_point + SWEEP_STEP_NS * (count - 1))


HELD_PAUSE_NS = 2380


RECORD_LAYER = 3
RECORD_BASE = 680


def record_tree():
    tree = Tree()
    panels = [tree.node(RECORD_BASE + k, RECORD_LAYER, TYPE_PANEL, dx=50 * k, dy=400, width=40, height=30,
                        color=200 + k) for k in range(4)]
    tree.chain(panels)
    return tree


def record_sweep(program, request, first_point, count):
    """A RESET_REQ write taken in each core cycle around the first records' crossing to the link.

    The write is taken 2,000 ns after it starts, and frame_sync rises the sweep point before that.
    """
    for position in range(count):
        program.command(FSYNC_AT, (2000 - first_point - SWEEP_STEP_NS * position) * 1000)
        program.spi_write("RESET_REQ", request, fast=True, chip=False)
        program.command(SWEEP_MARK, 1)
        program.command(SWEEP_POINT, 0)
        program.chip.frame_sync()
        records = program.chip.end_frame()
        if request & 1:
            program.expect(records, EXPECT_PREFIX, closed=True)
            program.chip.core_reset()
        else:
            program.expect(records, EXPECT_CUT)
    program.sweep_check(first_point, first_point + SWEEP_STEP_NS * (count - 1))


def combined_resets(program):
    """RESET_REQ writes of several domains in mid-traffic, then a write while a sequence runs."""
    program.spi_write("LAYER_ENABLE", 0x03)
    for request in (3, 5, 6, 7):
        program.log()
        updates, cut = traffic_in_flight(program, 40 + request)
        program.wait(2500 + 300 * request)
        program.spi_write("RESET_REQ", request, fast=True, chip=False)
        reset_done(program)
        program.command(JOIN)
        if request & 1:
            program.expect(cut, EXPECT_PREFIX, closed=True)
            program.chip.core_reset()
            program.updates(updates)
        else:
            program.expect(cut, EXPECT_CUT)
            program.chip.frame_sync()
            program.chip.end_frame()
            for update in updates:
                program.chip.host_update(update)
        program.spi_read("RESET_REQ", 0)
        program.spi_read("FRAME_COUNT")
        program.frame()

    # a host reset waits for a paused update, and an output reset requested meanwhile is ignored
    program.log()
    paused = param(1, 505, 44)
    program.command(FORK, 2)
    program.command(UPDATE_PAUSE, 3 << 48 | 8000)
    program.words.append(paused)
    program.spi_write("RESET_REQ", 4, fast=True)
    program.spi_write("RESET_REQ", 2, fast=True)
    program.spi_read("RESET_REQ", 4)
    program.command(JOIN)
    program.command(WAIT_PIN, 3000 << 16 | PIN_HOST_BUSY << 8 | 0)
    program.chip.host_update(paused)
    program.spi_read("RESET_REQ", 0)
    program.frame()


def make_reset_cycles():
    program = Program("reset_cycles")
    reset_common(program)
    program.updates(sweep_tree().load())
    program.updates(record_tree().load())
    program.spi_write("LAYER_ROOT%d" % SWEEP_LAYER, SWEEP_BASE)
    program.spi_write("LAYER_ROOT%d" % RECORD_LAYER, RECORD_BASE)
    program.spi_write("LAYER_ENABLE", 1 << SWEEP_LAYER)

    # host reset: every complete update is kept
    program.log()
    program.chip = update_sweep(program, 4, 0)
    program.frame()

    # core reset: an update still in the fifo may be discarded
    program.log()
    kept = update_sweep(program, 1, 1)
    program.command(FRAME_SYNC)
    kept.frame_sync()
    program.chip.frame_sync()
    program.expect_either(kept.end_frame(), program.chip.end_frame())

    # spi access held by the core reset
    program.log()
    held_access_sweep(program, 0, 9)
    held_access_sweep(program, 170, 9)
    program.spi_write("LAYER_ROOT%d" % SWEEP_LAYER, SWEEP_BASE)

    # output and core resets around the crossing of the first records
    program.spi_write("LAYER_ENABLE", 1 << RECORD_LAYER)
    program.log()
    record_sweep(program, 2, 50, 31)
    program.log()
    record_sweep(program, 1, 50, 31)
    combined_resets(program)
    return program


# chip reset from a random start, at its minimum length, in each cycle of a crossing

MARK_BYTE, MARK_FRAME_SYNC, MARK_WRITE, MARK_READ = range(4)
POINT_WRITE, POINT_RESET, POINT_READ = range(3)
CHIP_RESET_NS = 200


def chip_reset(program):
    program.command(RESET_CHIP, CHIP_RESET_NS)
    program.chip.power_on()


def reset_in_update(program, first_point, count):
    """rst_n falling in each half core cycle around the crossing of an update.

    The update is lost or applied whole. A second update waits for host_busy after rst_n and must be
    taken at the first edge after it falls. Returns the model with every first update applied.
    """
    applied = copy.deepcopy(program.chip)
    program.command(ALIGN_HOST)
    for position in range(count):
        crossing = param(SWEEP_LAYER, SWEEP_BASE + position, 7 + (position * 5) % 50)
        waiting = param(SWEEP_LAYER, SWEEP_BASE + count + position, 9 + (position * 3) % 45)
        # byte 5 of an update started on time is taken 117 ns after its start
        program.command(FORK, 2)
        program.wait(117 + first_point + RESET_STEP_NS * position)
        program.command(RESET_CHIP, CHIP_RESET_NS)
        program.update(crossing, chip=False)
        program.command(JOIN)
        program.update(waiting)
        applied.host_update(crossing)
        applied.host_update(waiting)
    applied.power_on()
    program.chip.power_on()
    return applied


RESET_STEP_NS = 4


def reset_in_spi(program, reading, first_point, count):
    """rst_n falling in each core cycle around a register write's 40th edge or a read's 8th edge.

    The transaction ends while rst_n is low, and the access after it reads the reset value.
    """
    name = "LAYER_ENABLE"
    for position in range(count):
        point = first_point + SPI_RESET_STEP_NS * position
        program.command(FORK, 2)
        program.wait((400 if reading else 2000) + point)
        program.command(RESET_CHIP, CHIP_RESET_NS)
        if reading:
            program.command(SPI_CUT, 1 << 55 | 11 << 48 | register_address(name) << 40)
        else:
            program.spi_write(name, 0x5A, chip=False)
        program.command(JOIN)
        program.command(SWEEP_MARK, MARK_READ if reading else MARK_WRITE)
        program.command(SWEEP_POINT, POINT_RESET)
        program.chip.power_on()
        program.spi_read(name, 0)
    program.sweep_check(first_point, first_point + SPI_RESET_STEP_NS * (count - 1))


SPI_RESET_STEP_NS = 5


def reset_in_records(program, first_point, count):
    """rst_n falling in each core cycle around the first records' crossing to the link."""
    for position in range(count):
        trial = copy.deepcopy(program.chip)
        trial.frame_sync()
        program.command(FRAME_SYNC)
        program.wait(first_point + SWEEP_STEP_NS * position - 60)
        chip_reset(program)
        program.command(SWEEP_MARK, MARK_FRAME_SYNC)
        program.command(SWEEP_POINT, POINT_RESET)
        program.expect(trial.end_frame(), EXPECT_PREFIX)
        configure_chain(program)
    program.sweep_check(first_point, first_point + SWEEP_STEP_NS * (count - 1))


def configure_chain(program):
    """Credits and a frame of layer 0, whose root is node 0 after rst_n."""
    program.credits(16)
    program.spi_write("LAYER_ENABLE", 0x01)
    program.spi_write("CONTROL", 3)


UPDATE_RESETS = 21


def make_reset_start():
    """Run from a random start of every register and memory (the run's plusargs)."""
    program = Program("reset_start")
    read_reset_values(program)
    program.command(CHECK_PIN, PIN_HOST_BUSY << 8 | 0)
    program.command(CHECK_PIN, PIN_RASTER_VALID << 8 | 0)
    program.command(CHECK_PIN, PIN_ALARM << 8 | 0)
    chain = Tree()
    panels = [chain.node(k, 0, TYPE_PANEL, dx=60 * k, dy=300, width=50, height=20, color=30 + k) for k in range(4)]
    chain.chain(panels)
    program.updates(chain.load())
    program.updates(bar_tree(SWEEP_LAYER, SWEEP_BASE, SWEEP_BASE, 2 * UPDATE_RESETS, color=1).load())
    program.updates([param(SWEEP_LAYER, SWEEP_BASE + k, 60 - k) for k in range(UPDATE_RESETS)])

    # rst_n in each half core cycle around the crossing of an update
    program.log()
    applied = reset_in_update(program, -20, UPDATE_RESETS)
    program.credits(16)
    for chip in (program.chip, applied):
        chip.register_write("LAYER_ROOT%d" % SWEEP_LAYER, SWEEP_BASE)
        chip.register_write("LAYER_ENABLE", 1 << SWEEP_LAYER)
        chip.register_write("CONTROL", 3)
        chip.frame_sync()
    program.spi_write("LAYER_ROOT%d" % SWEEP_LAYER, SWEEP_BASE, chip=False)
    program.spi_write("LAYER_ENABLE", 1 << SWEEP_LAYER, chip=False)
    program.spi_write("CONTROL", 3, chip=False)
    program.command(FRAME_SYNC)
    program.expect_either(applied.end_frame(), program.chip.end_frame(), both=True)

    # spi transactions cut by rst_n in each core cycle of a request's or a reply's crossing
    program.log()
    chip_reset(program)
    reset_in_spi(program, False, -10, 12)
    reset_in_spi(program, True, -10, 12)

    # rst_n in each core cycle around the crossing of the first records, then a whole frame
    program.log()
    configure_chain(program)
    reset_in_records(program, 180, 6)
    reset_in_records(program, 265, 6)
    program.frame()
    return program


def calibration(program):
    """The code at the pads follows DELAY_CTRL, whichever code is in use."""
    program.log()
    program.spi_write("LAYER_ENABLE", 0x02)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    program.command(CHECK_DELAY, DELAY_CHECKED | TAP_IN_USE)
    program.frame()
    program.command(CHECK_DELAY, 0)

    # periodic measurements while the clock's high phase changes
    program.command(OUT_HIGH, 9600)
    program.frame()
    program.wait(21000)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    program.command(CHECK_DELAY, DELAY_CHECKED | TAP_IN_USE)
    program.frame()
    program.command(OUT_HIGH, 10100)
    program.wait(22000)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    program.command(CHECK_DELAY, DELAY_CHECKED | TAP_IN_USE)
    program.frame()

    # override of both taps, then the override fields kept with OVERRIDE clear
    program.spi_write("DELAY_CTRL", delay_override(14, 1))
    program.wait(1000)
    program.spi_read("DELAY_CTRL")
    program.command(CHECK_DELAY, DELAY_CHECKED | code_bits(14, 1))
    program.frame()
    program.spi_write("DELAY_CTRL", delay_override(14, 1, False))
    program.wait(1000)
    program.spi_read("DELAY_CTRL", mask=DELAY_UNCALIBRATED)
    program.command(CHECK_DELAY, DELAY_CHECKED | TAP_IN_USE)
    program.frame()

    # every coarse tap, the fine tap alternating, so that every select input of every bit's line
    # carries records; the output path run sends the other fine tap of each. Taps below 10 leave the
    # window at the bench's cell delay.
    program.command(WINDOW_CHECK, 0)
    for tap in range(32):
        program.spi_write("DELAY_CTRL", delay_override(tap, tap % 2))
        program.wait(1000)
        program.command(CHECK_DELAY, DELAY_CHECKED | code_bits(tap, tap % 2))
        program.frame()
    program.command(WINDOW_CHECK, 1)
    program.spi_write("DELAY_CTRL", 0)
    program.wait(1000)
    program.command(CHECK_DELAY, DELAY_CHECKED | TAP_IN_USE)
    program.frame()


# output path with the fine stage

BUFFER_PS = 50


def release_calibration():
    """S and B of the release, as the design file's output path run passes them to the bench."""
    with open("design.json") as handle:
        bench = json.load(handle)["bench"]
    for line in bench["plusargs"]:
        words = dict(word.lstrip("+").split("=", 1) for word in line.split() if "=" in word)
        if words.get("test") == "output_path":
            return int(words["calibration_slope"]), int(words["calibration_offset"])
    raise SystemExit("make_cases: design.json has no output_path run with +calibration_slope and +calibration_offset")


def cell_delays(replica_fs, buffer_ps=BUFFER_PS):
    return buffer_ps << 32 | replica_fs


def replica_cell_fs(cells):
    """A cell delay at which an edge passes cells replica cells in one out_clk period, and not one more."""
    replica_fs = round(OUT_PERIOD_PS * 1000 / (cells + 0.5))
    if cells_passed(replica_fs) != min(cells, REPLICA_CELLS):
        raise SystemExit("make_cases: %d fs a cell does not pass %d replica cells" % (replica_fs, cells))
    return replica_fs


def calibrated(count):
    return 0x100 | count


def output_path_tree():
    tree = Tree()
    updates = []
    rng = random.Random(96)
    panels = [tree.node(1 + k, 0, TYPE_PANEL, dx=100 * k, dy=30, width=90, height=40, color=k) for k in range(6)]
    tree.node(0, 0, width=1024, height=768)
    tree.children(0, panels)

    # one label for the frame whose records wait for credits, two for the back-to-back frame
    string_word = 0
    for index, layer, count in ((10, 1, 70), (20, 2, 200), (21, 2, 200)):
        tree.node(index, layer, TYPE_LABEL, dx=10, dy=10 * index, width=1000, height=12, param_index=index,
                  string_base=string_word, color=index)
        updates.append(param(layer, index, label_param(count, 4, 10)))
        for word in range((count + 3) // 4):
            updates.append(string(layer, string_word + word, rng.getrandbits(32)))
        string_word += (count + 3) // 4
    tree.chain([20, 21])
    return tree, updates


def delay_override(coarse, fine, enable=True, other=0):
    return other | int(enable) << 15 | code_bits(coarse, fine) << 8


def expect_code(program, count, coarse=0, fine=0, enable=False):
    program.command(CHECK_CODE, int(enable) << 15 | code_bits(coarse, fine) << 8 | count)


def measure(program, cells):
    """An output reset, whose calibration then finds the edge past cells replica cells. Returns the count."""
    program.command(CELL_DELAY, cell_delays(replica_cell_fs(cells)))
    program.spi_write("RESET_REQ", 2)
    count = measured_count(cells)
    expect_code(program, count)
    return count


def line_frame(program, layers, first, second=None, change=False):
    """A frame whose records leave at the delay of code first, or of first and then second."""
    if program.chip.layer_enable != layers:
        program.spi_write("LAYER_ENABLE", layers)
    program.command(LINE_MARK)
    program.frame()
    program.command(EXPECT_LINE, int(change) << 19 | int(second is not None) << 18 | (second or 0) << 9 | first)


COUNTS = range(SAMPLE_FIRST, REPLICA_CELLS + 1)


def calibration_counts(slope, offset):
    """The first count of every code that a count reaches, the last count before each clamp of the
    position and the first count in it, and both ends of the count's range."""
    counts = {SAMPLE_FIRST, REPLICA_CELLS}
    first = {}
    for count in COUNTS:
        first.setdefault(delay_code(count, slope, offset), count)
    counts.update(first.values())
    positions = [slope * count - offset for count in COUNTS]
    for index in range(1, len(positions)):
        before = positions[index - 1] < 0, positions[index - 1] >= POSITION_LIMIT
        here = positions[index] < 0, positions[index] >= POSITION_LIMIT
        if before != here:
            counts.update((COUNTS[index - 1], COUNTS[index]))
    return sorted(counts), len(first)


def make_output_path():
    """The output reset's checks and then the fine stage's, in one run, so that the bench keeps to twelve runs."""
    slope, offset = release_calibration()
    positions = [slope * count - offset for count in COUNTS]
    lower = [count for count, position in zip(COUNTS, positions) if position < 0]
    upper = [count for count, position in zip(COUNTS, positions) if position >= POSITION_LIMIT]
    print("output_path: S = %d, B = %d, p = %d to %d over counts %d to %d; p < 0 at counts %s, p >= %d at counts %s"
          % (slope, offset, positions[0], positions[-1], COUNTS[0], COUNTS[-1],
             "%d to %d" % (lower[0], lower[-1]) if lower else "none", POSITION_LIMIT,
             "%d to %d" % (upper[0], upper[-1]) if upper else "none"))
    if not lower:
        print("output_path: the lower clamp (p < 0) is out of reach, since p = %d at count %d is the least"
              % (positions[0], COUNTS[0]))
    if not upper:
        print("output_path: the upper clamp (p >= %d) is out of reach, since p = %d at count %d is the most"
              % (POSITION_LIMIT, positions[-1], COUNTS[-1]))

    program = Program("output_path")
    output_reset(program)
    program.command(CHECK_DELAY, 0)
    program.command(CELL_DELAY, cell_delays(REPLICA_FS))
    program.start(credits=16)
    tree, updates = output_path_tree()
    background = program.fork()
    program.spi_write("LAYER_ROOT0", 0)
    program.spi_write("LAYER_ROOT1", 10)
    program.spi_write("LAYER_ROOT2", 20)
    program.spi_write("CONTROL", 3)
    program.fork_end(background)
    program.updates(tree.load())
    program.updates(updates)
    program.command(JOIN)

    # The bench's cells make any delay, so the window at the pads is not judged; each record's delay is
    # checked against its code instead.
    program.command(WINDOW_CHECK, 0)

    # calibration formula: the first count of every code, and the counts on both sides of each clamp
    # that a count can reach
    program.log()
    counts, codes = calibration_counts(slope, offset)
    print("output_path: %d counts cover %d codes: %s" % (len(counts), codes, " ".join(map(str, counts))))
    for count in counts:
        measure(program, count)

    # clamps of the count: an edge that stops short of tap 64 reads 64, one past tap 239 reads 240, and
    # the counts next to them take the first and last sampled tap apart
    for cells in (SAMPLE_FIRST - 1, SAMPLE_FIRST // 2, SAMPLE_FIRST + 1, REPLICA_CELLS - 1, REPLICA_CELLS + 1,
                  REPLICA_CELLS + 60):
        measure(program, cells)

    # fields of DELAY_CTRL; the read-only ones and bits 7:6 and 14 take no write
    program.log()
    typical = 133
    measure(program, typical)
    for other in (0xFFFFFFFF, 0):
        program.spi_write("DELAY_CTRL", delay_override(21, 1, False, other & ~0xBF00), chip=False)
        expect_code(program, typical, 21, 1)

    # line delay of overridden codes at the pads: code 0 first for the constant, then every coarse tap
    # with the fine tap that the output reset's sweep left out. DELAY_CTRL is read back for the codes
    # that set and clear every bit of both code fields.
    program.log()
    read_back = {(0, 0), (21, 0), (10, 1), (31, 0)}
    for coarse, fine in [(0, 0)] + [(tap, 1 - tap % 2) for tap in range(32)]:
        program.spi_write("DELAY_CTRL", delay_override(coarse, fine), chip=False)
        if (coarse, fine) in read_back:
            expect_code(program, typical, coarse, fine, True)
        else:
            program.wait(1000)
        line_frame(program, 0x01, code_bits(coarse, fine))
    program.spi_write("DELAY_CTRL", delay_override(21, 1, False), chip=False)
    expect_code(program, typical, 21, 1)
    line_frame(program, 0x01, calibrated(typical))
    program.spi_write("DELAY_CTRL", 0xFFFFFFFF, chip=False)
    expect_code(program, typical, 31, 1, True)
    line_frame(program, 0x01, code_bits(31, 1))
    program.spi_write("DELAY_CTRL", 0, chip=False)
    expect_code(program, typical)

    # A measurement 20.48 us after the output reset finds other cells in mid-frame. With one credit
    # every record is followed by idle transfers and the new code follows at once; back to back it
    # waits for a gap, which the bench's raster_valid check holds to.
    program.log()
    slow = 82
    if delay_code(slow, slope, offset) == delay_code(typical, slope, offset):
        raise SystemExit("make_cases: counts %d and %d give one code under S = %d, B = %d" % (slow, typical, slope, offset))
    program.credits(1)
    measure(program, typical)
    program.command(CELL_DELAY, cell_delays(replica_cell_fs(slow)))
    line_frame(program, 0x02, calibrated(typical), calibrated(slow), change=True)
    expect_code(program, slow)
    program.credits(16)
    measure(program, slow)
    program.command(CELL_DELAY, cell_delays(replica_cell_fs(typical)))
    line_frame(program, 0x04, calibrated(slow), calibrated(typical))
    expect_code(program, typical)
    line_frame(program, 0x01, calibrated(typical))

    # a saturated replica in mid-frame: the code of count 240 follows between records
    program.log()
    program.credits(1)
    measure(program, typical)
    program.command(CELL_DELAY, cell_delays(replica_cell_fs(REPLICA_CELLS + 60)))
    line_frame(program, 0x02, calibrated(typical), calibrated(REPLICA_CELLS), change=True)
    expect_code(program, REPLICA_CELLS)
    program.credits(16)

    # frames cut by an output reset, after five records and before the first
    program.log()
    frame_cut(program, 2, 30)
    return program


def make_sensor():
    program = Program("sensor")
    program.command(SENSOR, 0x800 << 16 | 0xD00)
    program.command(RESET_CHIP, 200)
    program.command(CHECK_PIN, PIN_ALARM << 8 | 0)
    program.spi_read("SENSOR_TEMP", 0)
    program.wait(20000)
    program.command(CHECK_PIN, PIN_ALARM << 8 | 0)
    program.command(WAIT_PIN, 30000 << 16 | PIN_ALARM << 8 | 1)
    program.spi_read("SENSOR_TEMP", 1 << 31 | 0xD00)
    program.spi_read("STATUS", STATUS_ALARM_TEMP, 0x1FF)
    program.spi_write("SENSOR_PERIOD", 300, chip=False)
    program.command(SENSOR, 0x800 << 16 | 0x500)
    program.command(WAIT_PIN, 8000 << 16 | PIN_ALARM << 8 | 0)
    program.spi_read("SENSOR_TEMP", 1 << 31 | 0x500)
    program.spi_read("SENSOR_SUPPLY", 1 << 31 | 0x800)
    program.spi_write("STATUS", STATUS_ALARM_TEMP, chip=False)
    program.spi_read("STATUS", 0, 0x1FF)
    program.command(SENSOR, 0x5FF << 16 | 0x500)
    program.command(WAIT_PIN, 8000 << 16 | PIN_ALARM << 8 | 1)
    program.spi_read("SENSOR_SUPPLY", 1 << 31 | 0x5FF)
    program.spi_read("STATUS", STATUS_ALARM_SUPPLY, 0x1FF)
    program.spi_write("CONTROL", 0, chip=False)
    program.command(WAIT_PIN, 1500 << 16 | PIN_ALARM << 8 | 0)
    program.wait(6000)
    program.command(CHECK_PIN, PIN_ALARM << 8 | 0)
    program.spi_write("CONTROL", 2, chip=False)
    program.command(WAIT_PIN, 6000 << 16 | PIN_ALARM << 8 | 1)
    program.command(SENSOR, 0x600 << 16 | 0x500)
    program.command(WAIT_PIN, 8000 << 16 | PIN_ALARM << 8 | 0)
    program.spi_write("STATUS", 0x1FF, chip=False)
    program.spi_write("ALARM_LIMITS", 0x06000400, chip=False)
    program.command(WAIT_PIN, 8000 << 16 | PIN_ALARM << 8 | 1)
    program.spi_read("STATUS", STATUS_ALARM_TEMP, 0x1FF)
    program.spi_write("ALARM_LIMITS", 0x03000600, chip=False)
    program.command(WAIT_PIN, 8000 << 16 | PIN_ALARM << 8 | 0)
    program.command(SENSOR, 0x2FF << 16 | 0x5FF)
    program.command(WAIT_PIN, 8000 << 16 | PIN_ALARM << 8 | 1)
    program.wait(6000)
    program.spi_read("SENSOR_TEMP", 1 << 31 | 0x5FF)
    program.spi_write("SENSOR_PERIOD", 0, chip=False)
    program.wait(3000)
    program.command(SENSOR, 0x900 << 16 | 0x123)
    program.wait(8000)
    program.spi_read("SENSOR_TEMP", 1 << 31 | 0x5FF)
    program.spi_read("SENSOR_SUPPLY", 1 << 31 | 0x2FF)
    program.command(CHECK_PIN, PIN_ALARM << 8 | 1)
    program.command(RESET_CHIP, 200)
    program.command(CHECK_PIN, PIN_ALARM << 8 | 0)
    program.spi_read("SENSOR_TEMP", 0)
    program.spi_read("ALARM_LIMITS", 0x06000C00)
    conversion_reset(program)
    return program


def conversion_reset(program):
    """Core resets swept in 60 ns steps over a pair of conversions, at SENSOR_PERIOD 4 and 3.

    Both readings are inside their limits, so alarm must stay 0 and STATUS.ALARM_* clear. A reading taken
    into the other channel's register crosses a limit.
    """
    program.log()
    program.command(SENSOR, 0x800 << 16 | 0x400)
    program.spi_write("ALARM_LIMITS", 0x06000600, chip=False)
    program.spi_write("CONTROL", 2, chip=False)
    for period in (4, 3):
        program.spi_write("SENSOR_PERIOD", period, chip=False)
        program.wait(1500)
        program.spi_read("STATUS", 0, STATUS_ALARM_TEMP | STATUS_ALARM_SUPPLY)
        program.command(RULE, RULE_SENSOR_CHANNEL)
        program.command(ALARM_WATCH, 1)
        for step in range(16):
            program.wait(60 * step)
            program.spi_write("RESET_REQ", 1, chip=False)
            reset_done(program)
            program.wait(1500)
            program.spi_read("STATUS", 0, STATUS_ALARM_TEMP | STATUS_ALARM_SUPPLY)
        program.spi_read("SENSOR_TEMP", 1 << 31 | 0x400)
        program.spi_read("SENSOR_SUPPLY", 1 << 31 | 0x800)
        program.command(ALARM_WATCH, 0)
        program.command(RULE, RULE_NONE)


def main():
    os.makedirs(CASE_FOLDER, exist_ok=True)
    makers = [make_workload, make_walk, make_ecc, make_deferred, make_spi, make_reset_core,
              make_reset_host, make_reset_chip, make_sensor, make_reset_cycles, make_reset_start,
              make_output_path]
    for maker in makers:
        program = maker()
        words, records = program.write_files()
        print("%-13s %6d commands %6d records" % (program.name, words, records))
    return 0


if __name__ == "__main__":
    sys.exit(main())

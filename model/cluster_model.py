from collections import deque, namedtuple

import vfma_model
from vfma_model import MASK32, MASK64, SRC_ACCUMULATOR, SRC_OPERAND

LANES = 8
RANKS = 9
FORWARD_DISTANCE = 2

Operation = namedtuple("Operation", "lane_en opcode a b c")


class UnknownAccumulator(Exception):
    pass


class SendRuleViolation(Exception):
    pass


class QueueOverflow(Exception):
    pass


class ForwardShapeError(Exception):
    pass


class Result:
    def __init__(self, operation, sent, slot):
        self.operation = operation
        self.sent = sent
        self.slot = slot
        self.data = 0
        self.flags = 0
        self.taken = None


def lane_slice(word, lane):
    return (word >> (64 * lane)) & MASK64


def shape_of(opcode):
    return ("dot", opcode.half) if opcode.dot else ("fma",)


def pack_lanes(values, width=64):
    word = 0
    for lane, value in enumerate(values):
        word |= value << (width * lane)
    return word


def opcode_of(operation):
    if isinstance(operation.opcode, int):
        return vfma_model.decode_opcode(operation.opcode)
    return operation.opcode


def halves_read(opcode):
    return (opcode.half,) if opcode.dot else (0, 1)


def accumulator_address(opcode):
    return (opcode.thread << 5) | opcode.index


class ClusterModel:
    def __init__(self, queue_depth=1):
        if queue_depth not in (1, 2):
            raise ValueError("queue depth must be 1 or 2")
        self.queue_depth = queue_depth
        self.lane_disable = 0
        self.cycle = 0
        self.stalled = False
        self.op_ready = True
        self.ready_history = []
        self.input_register = None
        self.waiting = deque()
        self.ranks = [None] * RANKS
        self.slot = 0
        self.accumulators = {}
        self.previous = [None] * LANES
        self.op_count = 0
        self.stall_count = 0
        self.wait_count = 0
        self.sticky_flags = 0

    def may_send(self):
        past = self.cycle - self.queue_depth
        return past >= 0 and self.ready_history[past]

    def busy(self):
        return (bool(self.waiting) or self.input_register is not None
                or any(rank is not None for rank in self.ranks))

    def step(self, res_stall, operation=None):
        ready = self.op_ready
        self.ready_history.append(ready)
        if operation is not None:
            if not self.may_send():
                raise SendRuleViolation(f"send in cycle {self.cycle} without op_ready")
            self.op_count += 1

        taken = None
        if self.ranks[-1] is not None and not self.stalled:
            taken = self.ranks[-1]
            taken.taken = self.cycle
            self.sticky_flags |= taken.flags
        if self.stalled:
            self.stall_count += 1

        # clock edge
        if not self.stalled:
            self.slot += 1
            self.ranks = [None] + self.ranks[:-1]
            if self.input_register is not None:
                if self.waits(self.input_register[0], self.slot):
                    self.wait_count += 1
                else:
                    self.ranks[0] = self.issue(*self.input_register)
                    self.input_register = None
            if self.input_register is None:
                if self.waiting:
                    self.input_register = self.waiting.popleft()
                elif operation is not None:
                    self.input_register = (operation, self.cycle)
                    operation = None

        # IR holds while stalled or waiting, so an operation sent then goes into the queue
        if operation is not None:
            self.waiting.append((operation, self.cycle))
        if len(self.waiting) > self.queue_depth:
            raise QueueOverflow(f"operand queue overflow in cycle {self.cycle}")

        self.op_ready = self.ready_next(res_stall)
        self.stalled = bool(res_stall)
        self.cycle += 1
        return ready, taken

    def ready_next(self, res_stall):
        # the queue's entries are left out, since each cycle in which IR holds lowers op_ready and the slot that the
        # sender then loses drains one entry. The next cycle is unstalled whenever op_ready can rise.
        held = self.input_register is not None and self.waits(self.input_register[0], self.slot + 1)
        return not res_stall and not held

    def sources(self, opcode, lane):
        source = vfma_model.addend_source(opcode.src)
        if source == SRC_OPERAND:
            return []
        if source == SRC_ACCUMULATOR:
            address = accumulator_address(opcode)
            return [self.accumulators.get((lane, address, half)) for half in halves_read(opcode)]
        return [self.previous[lane]]

    def waits(self, operation, slot):
        # the lane disable mask is left out, so the wait does not depend on a LANE_DISABLE write
        opcode = opcode_of(operation)
        shape = shape_of(opcode)
        for lane in range(LANES):
            if not (operation.lane_en >> lane) & 1:
                continue
            for entry in self.sources(opcode, lane):
                if entry is None:
                    continue
                written_slot, written_shape, _ = entry
                if slot - written_slot <= FORWARD_DISTANCE and written_shape != shape:
                    return True
        return False

    def newest(self, entry, shape):
        written_slot, written_shape, value = entry
        if self.slot - written_slot <= FORWARD_DISTANCE and written_shape != shape:
            raise ForwardShapeError(f"slot {self.slot} takes a {written_shape} result "
                                    f"from slot {written_slot}")
        return value

    def issue(self, operation, sent):
        opcode = opcode_of(operation)
        shape = shape_of(opcode)
        halves = halves_read(opcode)
        address = accumulator_address(opcode)
        source = vfma_model.addend_source(opcode.src)
        enables = operation.lane_en & ~self.lane_disable & 0xFF
        result = Result(operation, sent, self.slot)

        for lane in range(LANES):
            if not (enables >> lane) & 1:
                continue
            addend = 0
            if source == SRC_OPERAND:
                addend = lane_slice(operation.c, lane)
            elif source == SRC_ACCUMULATOR:
                for half, entry in zip(halves, self.sources(opcode, lane)):
                    if entry is None:
                        raise UnknownAccumulator(
                            f"slot {self.slot} lane {lane} reads accumulator {address} "
                            f"half {half} before any write")
                    addend |= self.newest(entry, shape) << (32 * half)
            elif self.previous[lane] is not None:
                addend = self.newest(self.previous[lane], shape)

            word, flags = vfma_model.lane_op(opcode, lane_slice(operation.a, lane),
                                             lane_slice(operation.b, lane), addend)
            if opcode.acc_wb:
                for half in halves:
                    value = (word >> (32 * half)) & MASK32
                    self.accumulators[(lane, address, half)] = (self.slot, shape, value)
            self.previous[lane] = (self.slot, shape, word)
            result.data |= word << (64 * lane)
            result.flags |= flags << (4 * lane)
        return result

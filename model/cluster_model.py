from collections import deque, namedtuple

import vfma_model
from vfma_model import MASK32, MASK64, SRC_ACCUMULATOR, SRC_OPERAND

LANES = 8
RANKS = 9
HISTORY = 3

Operation = namedtuple("Operation", "lane_en opcode a b c")


class UnknownAccumulator(Exception):
    pass


class SendRuleViolation(Exception):
    pass


class QueueOverflow(Exception):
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
        self.previous = [[] for _ in range(LANES)]
        self.op_count = 0
        self.stall_count = 0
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
                self.ranks[0] = self.issue(*self.input_register)
            self.input_register = None
            if self.waiting:
                self.input_register = self.waiting.popleft()
            elif operation is not None:
                self.input_register = (operation, self.cycle)
                operation = None
        # IR holds while stalled, so an operation sent then waits in the queue even if IR is empty
        if operation is not None:
            self.waiting.append((operation, self.cycle))
        if len(self.waiting) > self.queue_depth:
            raise QueueOverflow(f"operand queue overflow in cycle {self.cycle}")
        self.op_ready = not res_stall and not self.waiting
        self.stalled = bool(res_stall)
        self.cycle += 1
        return ready, taken

    def lookup(self, history, shape):
        # a result at distance 1 or 2 counts only for an operation of its own shape
        for slot, written_shape, value in reversed(history):
            if self.slot - slot <= 2 and written_shape != shape:
                continue
            return value
        return None

    def record(self, history, shape, value):
        history.append((self.slot, shape, value))
        del history[:-HISTORY]

    def issue(self, operation, sent):
        opcode = operation.opcode
        if isinstance(opcode, int):
            opcode = vfma_model.decode_opcode(opcode)
        shape = shape_of(opcode)
        halves = (opcode.half,) if opcode.dot else (0, 1)
        address = (opcode.thread << 5) | opcode.index
        source = vfma_model.addend_source(opcode.src)
        enables = operation.lane_en & ~self.lane_disable & 0xFF
        result = Result(operation, sent, self.slot)

        for lane in range(LANES):
            if not (enables >> lane) & 1:
                continue
            if source == SRC_OPERAND:
                addend = lane_slice(operation.c, lane)
            elif source == SRC_ACCUMULATOR:
                addend = 0
                for half in halves:
                    value = self.lookup(self.accumulators.get((lane, address, half), []), shape)
                    if value is None:
                        raise UnknownAccumulator(
                            f"slot {self.slot} lane {lane} reads accumulator {address} "
                            f"half {half} before any write")
                    addend |= value << (32 * half)
            else:
                addend = self.lookup(self.previous[lane], shape) or 0

            word, flags = vfma_model.lane_op(opcode, lane_slice(operation.a, lane),
                                             lane_slice(operation.b, lane), addend)
            if opcode.acc_wb:
                for half in halves:
                    history = self.accumulators.setdefault((lane, address, half), [])
                    self.record(history, shape, (word >> (32 * half)) & MASK32)
            self.record(self.previous[lane], shape, word)
            result.data |= word << (64 * lane)
            result.flags |= flags << (4 * lane)
        return result

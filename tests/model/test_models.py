import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "model"))
import gen_cases
import vfma_model
from cluster_model import (ClusterModel, Operation, QueueOverflow, SendRuleViolation, UnknownAccumulator,
                           pack_lanes)
from vfma_model import Opcode, encode_opcode

ONE = 0x3FF0000000000000


def copy_op(words, lane_en=0xFF, **fields):
    # 0 * 1 + addend returns the addend word unchanged
    return Operation(lane_en, encode_opcode(Opcode(**fields)), 0, pack_lanes([ONE] * 8), pack_lanes(words))


def dot_op(addend, half, lane_en=0xFF, **fields):
    return Operation(lane_en, encode_opcode(Opcode(dot=1, fp8=1, half=half, **fields)),
                     0, 0, pack_lanes([addend << (32 * half)] * 8))


def lanes(word):
    return [(word >> (64 * lane)) & ((1 << 64) - 1) for lane in range(8)]


def run(stream, stalls=(), queue_depth=1, model=None):
    model = model or ClusterModel(queue_depth)
    pending = list(stream)
    ready = []
    taken = []
    while pending or model.busy() or model.cycle <= max(stalls, default=-1):
        operation = None
        if pending and model.may_send():
            operation = pending.pop(0)
        was_ready, result = model.step(model.cycle in stalls, operation)
        ready.append(int(was_ready))
        if result is not None:
            taken.append(result)
    return ready, taken


class OperationModel(unittest.TestCase):
    def test_worked_case(self):
        elements = 0x0E0E0E0E0E0E0E0E
        self.assertEqual(vfma_model.dot(elements, elements, 0x47800000, fp8=1), (0x47800000, vfma_model.INEXACT))
        ep, terms, _ = vfma_model.product_list(elements, elements, fp8=1)
        self.assertEqual(ep, -12)
        self.assertEqual(terms, [49 << 23] * 8)
        # truncating the sum as one term keeps 12 units of 2^-11, not 8
        self.assertEqual(vfma_model.truncate_signed(sum(terms), 28), 12)
        self.assertEqual(sum(vfma_model.truncate_signed(term, 28) for term in terms), 8)

    def test_products_below_a_larger_addend_drop_alone(self):
        a = 0x0000000060600201
        b = 0x0000000060600102
        self.assertEqual(vfma_model.dot(a, b, 0xC5000000, fp8=1), (0, 0))

    def test_sum_with_many_leading_zeros(self):
        a = 0x000014003C003C00
        b = 0x00001400BC003C00
        self.assertEqual(vfma_model.dot(a, b, 0x34800000), (0x35A00000, 0))
        self.assertEqual(vfma_model.fma64(1, 0x7E70000000000000, 0), (0x3B50000000000000, 0))

    def test_addend_rounded_up_to_a_power_of_two(self):
        a = 0x0000000008003E00
        b = 0x0000000004003D40
        self.assertEqual(vfma_model.dot(a, b, 0x40000000, neg_prod=1), (0x3D000000, 0))
        self.assertEqual(vfma_model.dot(0x04004000, 0x90003C00, 0), (0x40000000, vfma_model.INEXACT))

    def test_addend_above_equal_below(self):
        a = 0x3C00 | (0x3C00 << 16)
        b = 0x3C00 | (0x3C01 << 16)
        self.assertEqual(vfma_model.dot(a, b, 0x4B800001), (0x4B800002, 0))
        self.assertEqual(vfma_model.dot(a, b, 0x3F800000), (0x40401000, 0))
        self.assertEqual(vfma_model.dot(a, b, 0x30000001), (0x40001000, 0))
        self.assertEqual(vfma_model.dot(a, b, 0x33800001), (0x40001000, 1))

    def test_fma_tie_and_signed_zero(self):
        tie = vfma_model.fma64(ONE, ONE, 0x3CA0000000000000, vfma_model.RNE)
        self.assertEqual(tie, (ONE, vfma_model.INEXACT))
        away = vfma_model.fma64(ONE, ONE, 0x3CA0000000000000, vfma_model.RMM)
        self.assertEqual(away, (ONE + 1, vfma_model.INEXACT))
        self.assertEqual(vfma_model.fma64(ONE, ONE, 0xBFF0000000000000, vfma_model.RDN), (1 << 63, 0))
        invalid = vfma_model.fma64(0x7FF0000000000000, 0, 0x7FF8000000000000)
        self.assertEqual(invalid, (vfma_model.QNAN64, vfma_model.INVALID))


class ClusterTiming(unittest.TestCase):
    def test_latency_is_ten_cycles(self):
        ready, taken = run([copy_op([5] * 8)])
        self.assertEqual(taken[0].sent, 1)
        self.assertEqual(taken[0].taken, 11)
        self.assertEqual(lanes(taken[0].data), [5] * 8)

    def test_stall_holds_and_queues(self):
        stream = [copy_op([k] * 8) for k in range(1, 5)]
        ready, taken = run(stream, stalls={3, 4})
        self.assertEqual(ready[:8], [1, 1, 1, 1, 0, 0, 1, 1])
        self.assertEqual([result.sent for result in taken], [1, 2, 3, 4])
        self.assertEqual([result.taken for result in taken], [13, 14, 15, 16])

    def test_stall_costs_its_length(self):
        # a sender at full rate loses exactly one slot for each stalled cycle, at either depth
        for queue_depth in (1, 2):
            for length in range(1, 9):
                stream = [copy_op([k] * 8) for k in range(1, 31)]
                stalls = set(range(10, 10 + length))
                ready, taken = run(stream, stalls=stalls, queue_depth=queue_depth)
                self.assertEqual(ready[10:30].count(0), length, f"depth {queue_depth}, stall of {length}")
                self.assertEqual(taken[-1].sent, 30 + queue_depth - 1 + length)

    def test_send_rule(self):
        model = ClusterModel()
        with self.assertRaises(SendRuleViolation):
            model.step(False, copy_op([0] * 8))

    def test_unknown_accumulator(self):
        with self.assertRaises(UnknownAccumulator):
            run([copy_op([0] * 8, src=1)])


class ClusterHazards(unittest.TestCase):
    def test_previous_result_starts_at_zero(self):
        _, taken = run([copy_op([7] * 8, src=2)])
        self.assertEqual(lanes(taken[0].data), [0] * 8)

    def test_narrower_write_mask(self):
        stream = [
            copy_op([0x4000000000000000] * 8, acc_wb=1, index=3), None, None,
            copy_op([0x4010000000000000] * 8, acc_wb=1, index=5),
            copy_op([0x4020000000000000] * 8, lane_en=0x0F, acc_wb=1, index=3),
            copy_op([0] * 8, src=1, index=3),
        ]
        _, taken = run(stream)
        self.assertEqual(lanes(taken[-1].data), [0x4020000000000000] * 4 + [0x4000000000000000] * 4)

    def test_threads_share_previous_result(self):
        stream = [copy_op([0x4000000000000000] * 8, thread=0),
                  copy_op([0x4010000000000000] * 8, thread=1),
                  copy_op([0] * 8, src=2, thread=0)]
        _, taken = run(stream)
        self.assertEqual(lanes(taken[-1].data), [0x4010000000000000] * 8)

    def test_half_write_then_whole_read(self):
        old = 0x3FC000003F800000
        for distance in range(1, 7):
            stream = [copy_op([old] * 8, acc_wb=1), None, None,
                      dot_op(0x40000000, 0, acc_wb=1)] + [None] * (distance - 1) + [copy_op([0] * 8, src=1)]
            _, taken = run(stream)
            self.assertEqual(lanes(taken[-1].data), [0x3FC0000040000000] * 8, f"distance {distance}")
            self.assertEqual(taken[-1].slot - taken[-2].slot, max(distance, 3), f"distance {distance}")

    def test_other_shape_previous_result_waits(self):
        for distance in range(1, 5):
            stream = [copy_op([ONE] * 8), dot_op(0x40000000, 0)] + [None] * (distance - 1)
            stream.append(copy_op([0] * 8, src=2))
            _, taken = run(stream)
            self.assertEqual(lanes(taken[-1].data), [0x40000000] * 8, f"distance {distance}")
            self.assertEqual(taken[-1].slot - taken[-2].slot, max(distance, 3), f"distance {distance}")

    def test_previous_result_of_the_other_half_waits(self):
        stream = [dot_op(0x40000000, 0), dot_op(0x3F800000, 1, src=2)]
        _, taken = run(stream)
        self.assertEqual(lanes(taken[-1].data), [0] * 8)
        self.assertEqual(taken[-1].slot - taken[-2].slot, 3)

    def test_same_shape_does_not_wait(self):
        stream = [dot_op(0x40000000, 1, acc_wb=1, index=5), dot_op(0, 1, src=1, acc_wb=1, index=5),
                  dot_op(0, 1, src=2), copy_op([ONE] * 8, acc_wb=1, index=6), copy_op([0] * 8, src=1, index=6)]
        ready, taken = run(stream)
        self.assertEqual([result.slot for result in taken], [3, 4, 5, 6, 7])
        self.assertEqual(lanes(taken[2].data), [0x40000000 << 32] * 8)
        self.assertEqual(lanes(taken[4].data), [ONE] * 8)
        self.assertNotIn(0, ready[:12])

    def test_wait_in_a_disabled_lane_only(self):
        stream = [copy_op([ONE] * 8, acc_wb=1, index=5), None, None,
                  dot_op(0x40000000, 1, lane_en=0x01, acc_wb=1, index=5),
                  copy_op([0] * 8, lane_en=0xFE, src=1, index=5),
                  copy_op([0] * 8, lane_en=0x01, src=1, index=5)]
        _, taken = run(stream)
        self.assertEqual(taken[-2].slot - taken[-3].slot, 1)
        self.assertEqual(taken[-1].slot - taken[-3].slot, 3)
        self.assertEqual(lanes(taken[-1].data)[0], (0x40000000 << 32) | (ONE & 0xFFFFFFFF))

    def test_power_of_two_forwarded_to_the_window(self):
        # 2 - 2^-25 rounds up to 2.0, whose exponent drops the -2^-27 product of the next operation
        writer = Operation(0xFF, encode_opcode(Opcode(dot=1)), pack_lanes([0x04004000] * 8),
                           pack_lanes([0x90003C00] * 8), 0)
        reader = Operation(0xFF, encode_opcode(Opcode(dot=1, src=2, neg_prod=1)), pack_lanes([0x08003E00] * 8),
                           pack_lanes([0x04003D40] * 8), pack_lanes([0x3F800000] * 8))
        for distance in range(1, 4):
            _, taken = run([writer] + [None] * (distance - 1) + [reader])
            self.assertEqual(lanes(taken[0].data), [0x40000000] * 8)
            self.assertEqual(lanes(taken[-1].data), [0x3D000000] * 8, f"distance {distance}")

    def test_disabled_lane(self):
        stream = [copy_op([ONE] * 8), copy_op([0x4000000000000000] * 8, lane_en=0xFE),
                  None, None, copy_op([0] * 8, src=2)]
        _, taken = run(stream)
        self.assertEqual(lanes(taken[1].data)[0], 0)
        self.assertEqual(taken[1].flags & 0xF, 0)
        self.assertEqual(lanes(taken[-1].data), [ONE] + [0x4000000000000000] * 7)

    def test_no_lane_still_returns(self):
        _, taken = run([copy_op([ONE] * 8, lane_en=0)])
        self.assertEqual((taken[0].data, taken[0].flags), (0, 0))


class OldReady(ClusterModel):
    def ready_next(self, res_stall):
        return not res_stall and not self.waiting


class IssueWait(unittest.TestCase):
    def stream(self):
        return [copy_op([0x3FC000003F800000] * 8, acc_wb=1, index=5), None, None,
                dot_op(0x40000000, 1, acc_wb=1, index=5), copy_op([0] * 8, src=1, index=5),
                copy_op([ONE] * 8), copy_op([ONE] * 8)]

    def test_op_ready_through_one_wait(self):
        # the reader is sent in cycle 5 and waits in IR in cycles 6 and 7
        ready, taken = run(self.stream())
        self.assertEqual(ready[:12], [1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1, 1])
        self.assertEqual([result.sent for result in taken], [1, 4, 5, 6, 9])
        self.assertEqual([result.taken for result in taken], [11, 14, 17, 18, 19])
        self.assertEqual(lanes(taken[2].data), [0x400000003F800000] * 8)

    def test_wait_under_a_stall(self):
        for stall in range(5, 10):
            ready, taken = run(self.stream(), stalls={stall})
            self.assertEqual(taken[2].slot - taken[1].slot, 3, f"stall in cycle {stall}")
            self.assertEqual(lanes(taken[2].data), [0x400000003F800000] * 8)

    def test_depth_two_through_one_wait(self):
        # the reader is sent in cycle 6, and both operations sent behind it are queued
        ready, taken = run(self.stream(), queue_depth=2)
        self.assertEqual(ready[:12], [1, 1, 1, 1, 1, 1, 1, 0, 0, 1, 1, 1])
        self.assertEqual([result.sent for result in taken], [2, 5, 6, 7, 8])
        self.assertEqual([result.taken for result in taken], [12, 15, 18, 19, 20])

    def test_old_ready_overflows(self):
        with self.assertRaises(QueueOverflow):
            run(self.stream(), model=OldReady(1))


class CaseStalls(unittest.TestCase):
    def test_stall_after_send(self):
        stream = gen_cases.Stream("stall after send")
        for _ in range(2):
            stream.send(0xFF, Opcode(), [0] * 8, [ONE] * 8, [ONE] * 8)
            stream.stall(2, 3)
            stream.idle(10)
        stim, expect, _, model = gen_cases.simulate(stream, 1)
        sent = [cycle for cycle, line in enumerate(stim) if int(line, 16) >> 1563 & 1]
        stalled = [cycle for cycle, line in enumerate(stim) if int(line, 16) >> 1564 & 1]
        self.assertEqual(len(sent), 2)
        self.assertEqual(stalled, [cycle + offset for cycle in sent for offset in (3, 4, 5)])
        self.assertEqual(model.stall_count, 6)
        self.assertEqual(len(expect), 2)


if __name__ == "__main__":
    unittest.main()

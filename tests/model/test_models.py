import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "model"))
import gen_cases
import vfma_model
from cluster_model import ClusterModel, Operation, SendRuleViolation, UnknownAccumulator, pack_lanes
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


def run(stream, stalls=(), queue_depth=1):
    model = ClusterModel(queue_depth)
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
        a = 0x0000000060600201
        b = 0x0000000060600102
        self.assertEqual(vfma_model.dot(a, b, 0xC5000000, fp8=1), (0x37800000, 0))
        ep, total, _ = vfma_model.product_terms(a, b, fp8=1)
        self.assertEqual(ep, 10)
        self.assertEqual(total, (2048 << 17) + 2)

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
        self.assertEqual(ready[:8], [1, 1, 1, 1, 0, 0, 0, 1])
        self.assertEqual([result.sent for result in taken], [1, 2, 3, 4])
        self.assertEqual([result.taken for result in taken], [13, 14, 15, 16])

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
        for distance, expected in ((1, old), (2, old), (3, 0x3FC0000040000000), (6, 0x3FC0000040000000)):
            stream = [copy_op([old] * 8, acc_wb=1), None, None,
                      dot_op(0x40000000, 0, acc_wb=1)] + [None] * (distance - 1) + [copy_op([0] * 8, src=1)]
            _, taken = run(stream)
            self.assertEqual(lanes(taken[-1].data), [expected] * 8, f"distance {distance}")

    def test_other_shape_previous_result_passed_over(self):
        for distance, expected in ((1, ONE), (2, ONE), (3, 0x40000000)):
            stream = [copy_op([ONE] * 8), dot_op(0x40000000, 0)] + [None] * (distance - 1)
            stream.append(copy_op([0] * 8, src=2))
            _, taken = run(stream)
            self.assertEqual(lanes(taken[-1].data), [expected] * 8, f"distance {distance}")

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

# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from jbs_model import (READ, WRITE, WEIGHTS, FADE_STEPS, Partition, Switch, config_packet,
                       data_packet, splice, timestamp, window_weight)

STREAM = 0x0001_0003


def tone(base, count):
    return [(base + n, -(base + n)) for n in range(count)]


def play(partition, flow, visits):
    return [partition.visit(flow) for _ in range(visits)]


def audible(samples):
    return [sample for sample in samples if sample != (0, 0)]


class Timestamp(unittest.TestCase):
    def test_second_boundary(self):
        self.assertEqual(timestamp(1, 0, flows=8), 14_375_000)
        self.assertEqual(timestamp(0, 14_374_999, flows=8) + 1, timestamp(1, 0, flows=8))
        self.assertEqual(timestamp(2**32 - 1, 0, flows=8), ((2**32 - 1) * 14_375_000) % 2**28)
        self.assertEqual(timestamp(1, 0, flows=6), 19_166_666)

        # the packet after the boundary lands at ring position 88
        switch = Switch(flows=8)
        switch.send(0, config_packet(1, [(WRITE, 0x014C, STREAM), (WRITE, 0x0024, 0x08)]), 0)
        switch.run(10)
        switch.send(1, data_packet(STREAM, 0, 14_374_995, tone(0x100, 5)))
        switch.send(1, data_packet(STREAM, 1, 0, tone(0x200, 6)))
        switch.run(2)
        partition = switch.partitions[1]
        self.assertEqual(partition.ring[3][88], (0x200, -0x200))
        self.assertEqual(partition.ring[3][87], (0x104, -0x104))
        self.assertEqual(partition.read(0x008 + 0x60), 2)


class Splice(unittest.TestCase):
    def test_weights(self):
        self.assertEqual([window_weight(i) for i in range(FADE_STEPS)], list(WEIGHTS))

    def test_constant_level(self):
        level = (10_000, 10_000)
        for step in range(FADE_STEPS):
            self.assertEqual(splice(level, level, step), level)

        # through a partition with a drop, then an insert
        partition = Partition()
        partition.loop = 0x008
        partition.receive(0, 100, [level] * 60)
        samples = play(partition, 0, 70)
        partition.state[0].pending = 1
        samples += play(partition, 0, 20)
        partition.state[0].pending = -1
        samples += play(partition, 0, 20)
        self.assertEqual(partition.read(0x014), 0x0101)
        self.assertEqual(audible(samples), [level] * len(audible(samples)))
        self.assertEqual(len(audible(samples)), 110 - 64)

    def test_ramp_drop(self):
        ramp = [(-50 * n, 100 * n) for n in range(128)]
        partition = Partition()
        partition.loop = 0x008
        partition.state[0].target = 20
        partition.receive(0, 20, ramp[20:100])
        play(partition, 0, 36)
        partition.state[0].pending = 1
        samples = play(partition, 0, 12)
        expected = [splice(ramp[36 + i], ramp[37 + i], i) for i in range(FADE_STEPS)]
        self.assertEqual(samples[:FADE_STEPS], expected)
        self.assertEqual(samples[FADE_STEPS:], ramp[45:49])


class Accept(unittest.TestCase):
    def setUp(self):
        self.partition = Partition()
        self.partition.loop = 0x008

    def drops(self, field):
        return (self.partition.read(0x00C) >> (8 * field)) & 0xFF

    def test_late(self):
        self.assertTrue(self.partition.receive(0, 100, tone(0x100, 8)))
        play(self.partition, 0, 70)
        self.assertFalse(self.partition.receive(0, 104, tone(0x200, 8)))
        self.assertEqual(self.drops(0), 1)
        self.assertEqual(self.partition.read(0x008), 1)

    def test_overflow_bound(self):
        self.assertTrue(self.partition.receive(0, 100, tone(0x100, 8)))
        self.assertFalse(self.partition.receive(0, 110, tone(0x200, 54)))
        self.assertTrue(self.partition.receive(0, 110, tone(0x200, 53)))
        self.assertEqual(self.drops(2), 1)

    def test_aligning_packet_fits(self):
        self.assertFalse(self.partition.receive(0, 100, tone(0x100, 64)))
        self.assertFalse(self.partition.state[0].aligned)
        self.assertEqual(self.drops(2), 1)
        self.assertTrue(self.partition.receive(0, 100, tone(0x100, 63)))
        self.assertEqual(self.partition.state[0].rp, 36)

    def test_interval_empty_at_new_rp(self):
        self.assertTrue(self.partition.receive(0, 100, tone(0x100, 8)))
        self.assertTrue(self.partition.receive(0, 80, tone(0x200, 8)))
        samples = audible(play(self.partition, 0, 80))
        self.assertEqual(samples, tone(0x200, 8) + tone(0x100, 8))

    def test_slot_taken(self):
        self.assertTrue(self.partition.receive(0, 100, tone(0x100, 8)))
        self.assertFalse(self.partition.receive(0, 102, tone(0x200, 8)))
        self.assertEqual(self.drops(1), 1)
        self.assertEqual(self.partition.read(0x018) >> 8, 0x101)

    def test_overlap(self):
        self.assertTrue(self.partition.receive(0, 100, tone(0x100, 20)))
        self.assertTrue(self.partition.receive(0, 108, tone(0x200, 20)))
        self.assertEqual(self.partition.read(0x008), 2)
        samples = audible(play(self.partition, 0, 100))
        self.assertEqual(samples, tone(0x100, 8) + tone(0x200, 20))
        self.assertEqual(self.partition.state[0].cover_end, 128)

    def test_restart(self):
        self.partition.receive(0, 100, tone(0x100, 16))
        first = play(self.partition, 0, 120)
        self.assertEqual(audible(first), tone(0x100, 16))
        self.assertEqual(self.partition.read(0x018) >> 16, 0)

        self.assertTrue(self.partition.receive(0, 400, tone(0x300, 16)))
        self.assertEqual(self.partition.read(0x018), 0x1_01_50)
        second = play(self.partition, 0, 120)
        self.assertEqual(second[64:80], tone(0x300, 16))
        self.assertEqual(audible(second), tone(0x300, 16))
        self.assertEqual(self.partition.read(0x010), 128)


class Registers(unittest.TestCase):
    def test_write_then_read(self):
        switch = Switch()
        commands = [(WRITE, 0xA000 + 0x40, 0x0800), (WRITE, 0x0100 + 0x80 + 0x14, 0x1234_5678),
                    (READ, 0xA040, 0), (READ, 0x0194, 0), (READ, 0x0000, 0)]
        switch.send(0, config_packet(0x0042, commands), 0)
        switch.run(20)
        messages = switch.config.messages()
        self.assertIn((0x1000_0042,), messages)
        responses = [message for message in messages if len(message) == 2]
        self.assertEqual(responses, [(0x2000_A040, 0x0800), (0x2000_0194, 0x1234_5678),
                                     (0x2000_0000, 0x4A42_5301)])
        self.assertEqual(switch.partitions[1].state[2].gain, 0x0800)

    def test_read_queue_full(self):
        switch = Switch()
        switch.config.stat_ready = False
        switch.send(0, config_packet(5, [(READ, 0x0004, 0)] * 9), 0)
        switch.run(20)
        self.assertEqual(switch.config.read(0x000C), 1)
        self.assertEqual(switch.config.messages(), [])

        switch.config.stat_ready = True
        switch.run(40)
        messages = switch.config.messages()
        self.assertEqual(messages.count((0x2000_0004, switch.flows)), 8)
        self.assertIn((0x1000_0005,), messages)


class ReferenceLoads(unittest.TestCase):
    # runs until the counter holds slot `at`, then loads slot at + 1 + d
    def loaded(self, flows, at, d, rotations=0):
        switch = Switch(flows=flows)
        switch.run(3 * flows)
        while switch.counter[1] != at:
            switch.run(1)
        switch.load_ref(((switch.counter[0] + rotations) << 4) | ((at + 1 + d) % flows))
        switch.run(4 * flows)
        return switch

    def voids(self, switch):
        return [slot for _, _, slot, void in switch.grants if void]

    def taken(self, switch):
        return [slot for _, _, slot, _ in switch.grants]

    def test_rotation_only(self):
        switch = self.loaded(6, 2, 0, rotations=5)
        self.assertEqual(self.voids(switch), [])
        tags = [((rotation & 0xF) << 4) | slot for _, rotation, slot, _ in switch.grants]
        jumps = [(a, b) for a, b in zip(tags, tags[1:]) if (b & 0xF) != ((a & 0xF) + 1) % 6]
        self.assertEqual(jumps, [])

    def test_skip_at_six_voids_the_rest(self):
        # slot 0 then 2: flow 0 is passed over and flows 1 to 5 follow their visits by 5 cycles
        switch = self.loaded(6, 0, 1)
        slots = self.taken(switch)
        at = next(i for i in range(1, len(slots)) if slots[i] != (slots[i - 1] + 1) % 6)
        self.assertEqual(slots[at - 1:at + 6], [5, 1, 2, 3, 4, 5, 0])
        self.assertEqual(self.voids(switch), [1, 2, 3, 4, 5])

    def test_skip_at_ten_passes_over(self):
        # slot 9 then 3: flows 5 to 7 are passed over and the next take-ups follow by 7 cycles
        switch = self.loaded(10, 9, 3)
        slots = self.taken(switch)
        at = next(i for i in range(1, len(slots)) if slots[i] != (slots[i - 1] + 1) % 10)
        self.assertEqual(slots[at - 1:at + 1], [4, 8])
        self.assertEqual(self.voids(switch), [])

    def test_repeat_is_void(self):
        switch = self.loaded(8, 3, 7)
        self.assertEqual(self.voids(switch), [0])
        tags = [((rotation & 0xF) << 4) | slot for _, rotation, slot, _ in switch.grants]
        self.assertEqual(sum(1 for a, b in zip(tags, tags[1:]) if a == b), 1)

    def test_five_void_at_ten(self):
        # slot 9 then 5: flows 0 to 4 are taken up again 5 cycles after their visits
        switch = self.loaded(10, 9, 5)
        self.assertEqual(self.voids(switch), [0, 1, 2, 3, 4])

    def test_tags_run_on(self):
        # the five take-ups in flight leave under their own tags
        switch = self.loaded(8, 4, 2, rotations=3)
        tags = [((rotation & 0xF) << 4) | slot for _, rotation, slot, _ in switch.grants]
        jumps = [i for i in range(1, len(tags)) if (tags[i] & 0xF) != ((tags[i - 1] & 0xF) + 1) % 8]
        self.assertEqual(len(jumps), 1)
        self.assertEqual(tags[jumps[0] - 1] & 0xF, (4 + 5) % 8)
        self.assertEqual(tags[jumps[0]] & 0xF, (4 + 1 + 2 + 5) % 8)


if __name__ == "__main__":
    unittest.main()

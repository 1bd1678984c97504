# =============================================================================
# test_mtu_ref.py
# Hand-worked checks of the reference model
# =============================================================================

import io
import sys
import tempfile
import unittest
from contextlib import redirect_stdout
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mtu_ref  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

HEADER = """
write 0x001 0x00007000
write 0x002 0x00001000
write 0x003 0x00000100
write 0x010 0x00000200
write 0x012 0x00000400
write 0x016 0x00000021
apply
"""


class CaseFile(unittest.TestCase):
    def setUp(self):
        self.case = CASES / "mtu_ref_basic.case"
        self.expect = CASES / "mtu_ref_basic.expect"
        self.expected = mtu_ref.read_records(self.expect.read_text())

    def test_case_matches_hand_worked_records(self):
        records = mtu_ref.run_case(self.case.read_text())
        self.assertEqual(mtu_ref.compare(self.expected, records), [])
        self.assertEqual(len(records), 5)

    def test_wrong_expectation_is_reported(self):
        records = mtu_ref.run_case(self.case.read_text())
        wrong = list(self.expected)
        wrong[1] ^= 1 << 40
        messages = mtu_ref.compare(wrong, records)
        self.assertEqual(len(messages), 1)
        self.assertIn("instruction record 1", messages[0])

    def test_command_line_fails_on_wrong_records(self):
        records = mtu_ref.run_case(self.case.read_text())
        records[0] ^= 1 << 27
        with tempfile.TemporaryDirectory() as folder:
            observed = Path(folder) / "observed.txt"
            observed.write_text("".join(f"{r:016x}\n" for r in records))
            with redirect_stdout(io.StringIO()) as output:
                status = mtu_ref.main([str(self.case), "--compare", str(observed)])
        self.assertEqual(status, 1)
        self.assertIn("1 mismatch", output.getvalue())

    def test_bus_records_may_move(self):
        records = mtu_ref.run_case(self.case.read_text())
        moved = [records[-1]] + records[:-1]
        self.assertEqual(mtu_ref.compare(self.expected, moved), [])
        self.assertEqual(len(mtu_ref.compare(self.expected, records[:-1])), 1)


class Translation(unittest.TestCase):
    def setUp(self):
        self.config = mtu_ref.ConfigSet()
        mtu_ref.ring_write(self.config, 0x010, 0x200)
        mtu_ref.ring_write(self.config, 0x012, 0x400)
        mtu_ref.ring_write(self.config, 0x014, 0x3)
        mtu_ref.ring_write(self.config, 0x016, 0x01)

    def test_shift_below_two_acts_as_two(self):
        self.assertEqual(mtu_ref.translate(self.config, 0x10008, 2), [0x60 + 2])

    def test_double_at_shift_two_is_a_pair(self):
        self.assertEqual(mtu_ref.translate(self.config, 0x10008, 3), [0x62, 0x63])

    def test_double_at_larger_shift_is_one_nibble(self):
        mtu_ref.ring_write(self.config, 0x016, 0x31)
        self.assertEqual(mtu_ref.translate(self.config, 0x10008, 3), [0x60 + 1])

    def test_limit_is_exclusive_and_lowest_region_wins(self):
        self.assertIsNone(mtu_ref.translate(self.config, 0x20000, 2))
        mtu_ref.ring_write(self.config, 0x018, 0x200)
        mtu_ref.ring_write(self.config, 0x01A, 0x800)
        mtu_ref.ring_write(self.config, 0x01E, 0x21)
        self.assertEqual(mtu_ref.translate(self.config, 0x10000, 2), [0x60])
        self.assertEqual(mtu_ref.translate(self.config, 0x20000, 2), [0x4000])


class Evaluation(unittest.TestCase):
    def test_shadow_set_is_not_live_before_apply(self):
        text = HEADER.replace("apply", "") + """
bundle
  slot kind=load class=3 addr=0x10000 id=1
end
"""
        self.assertEqual(mtu_ref.run_case(text), [])

    def test_higher_slot_store_is_not_seen_by_lower_slot(self):
        text = HEADER + """
bundle
  slot kind=alu   class=1 rd=5 id=1
  slot kind=load  class=3 addr=0x10000 id=2
  slot kind=store class=2 rs2=5 addr=0x10000 id=3
  slot kind=load  class=3 addr=0x10000 id=4
end
"""
        records = mtu_ref.run_case(text)
        self.assertEqual([r & 0xFFFFF for r in records], [4])

    def test_later_read_of_unsettled_failing_line_is_refused(self):
        text = HEADER + """
l2_error 0x0
bundle
  slot kind=alu   class=1 rd=5 id=1
  slot kind=store class=2 rs2=5 addr=0x10000 id=2
end
bundle
  slot kind=load class=3 addr=0x10000 id=3
end
"""
        with self.assertRaises(mtu_ref.CaseError):
            mtu_ref.run_case(text)

    def test_eviction_error_gives_bus_record(self):
        records = mtu_ref.run_case(HEADER + "evict_error 0x123\n")
        self.assertEqual(records, [(1 << 63) | 0x123])

    def test_unparsed_line_is_an_error(self):
        with self.assertRaises(mtu_ref.CaseError):
            mtu_ref.run_case(HEADER + "bundel\n")


if __name__ == "__main__":
    unittest.main()

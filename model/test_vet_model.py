import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vet_model
from vet_model import Response, VetModel


def request_address(dpn, line, word):
    return (dpn << 15) | (line << 9) | (word << 6)


class RequestTest(unittest.TestCase):

    def setUp(self):
        self.model = VetModel(table_base=0x100, table_group=2)
        self.model.map_page(5, 1, 0x40)

    def test_read_of_memory_word(self):
        line_data = vet_model.set_word(0, 3, 0xABCD)
        self.model.write_line(1, (0x40 << 6) | 7, line_data)
        response = self.model.read(request_address(5, 7, 3), tag=9)
        self.assertEqual(response, Response(9, 0xABCD))

    def test_read_after_write(self):
        address = request_address(5, 2, 6)
        self.model.write(address, 0x1234_5678_9ABC_DEF0)
        self.assertEqual(self.model.read(address, tag=1), Response(1, 0x1234_5678_9ABC_DEF0))

    def test_read_before_write(self):
        address = request_address(5, 2, 6)
        first = self.model.read(address, tag=1)
        self.model.write(address, 77)
        self.assertEqual(first.check, 0)
        self.assertEqual(self.model.read(address, tag=2).check, 77)

    def test_writes_to_one_line_merge(self):
        for word in range(8):
            self.model.write(request_address(5, 0, word), word + 100)
        self.model.write(request_address(5, 0, 4), 999)
        line_data = self.model.read_line(1, 0x40 << 6)
        self.assertEqual([vet_model.get_word(line_data, word) for word in range(8)], [100, 101, 102, 103, 999, 105, 106, 107])

    def test_word_layout_in_beats(self):
        self.model.write(request_address(5, 1, 5), 0x55)
        beats = vet_model.line_beats(self.model.read_line(1, (0x40 << 6) | 1))
        self.assertEqual(beats[0], 0)
        self.assertEqual(beats[1], 0x55 << 64)

    def test_unmapped_read_and_write(self):
        address = request_address(6, 0, 0)
        before = self.model.memory_image()
        self.assertIsNone(self.model.write(address, 5))
        self.assertEqual(self.model.read(address, tag=3), Response(3, 0))
        self.assertEqual(self.model.memory_image(), before)
        self.assertEqual(self.model.read_register(vet_model.REG_STATUS), (vet_model.STATUS_DONE, 2 << 16))

    def test_tag_mismatch_is_unmapped(self):
        dpn = 5 + (1 << 10)
        self.assertIsNone(self.model.check_line_location(request_address(dpn, 0, 0)))

    def test_table_line_address_wraps(self):
        model = VetModel(table_base=(1 << 38) - 1, table_group=3)
        self.assertEqual(model.table_location(8 * 3 + 2), (3, 2, 2))


class MigrationTest(unittest.TestCase):

    def setUp(self):
        self.model = VetModel(table_base=0, table_group=0)
        self.model.map_page(9, 0, 0x10)

    def test_copy_and_table_rewrite(self):
        for line in range(64):
            self.model.write(request_address(9, line, line % 8), line + 1)
        self.assertEqual(self.model.migrate(9, 3, 0x77), vet_model.STATUS_DONE)
        self.assertEqual(vet_model.decode_entry(9, self.model.table_entry(9)), (3, 0x77))
        for line in range(64):
            self.assertEqual(self.model.read(request_address(9, line, line % 8)).check, line + 1)
            self.assertEqual(self.model.read_line(3, (0x77 << 6) | line), self.model.read_line(0, (0x10 << 6) | line))
        self.assertEqual(self.model.read_register(vet_model.REG_MIGRATIONS_DONE), (vet_model.STATUS_DONE, 1))

    def test_writes_after_migration_go_to_new_page(self):
        self.model.migrate(9, 1, 0x20)
        self.model.write(request_address(9, 3, 1), 42)
        self.assertEqual(vet_model.get_word(self.model.read_line(1, (0x20 << 6) | 3), 1), 42)
        self.assertEqual(vet_model.get_word(self.model.read_line(0, (0x10 << 6) | 3), 1), 0)

    def test_unmapped_page_is_mapped_without_copy(self):
        self.model.write_line(2, (0x30 << 6) | 4, vet_model.set_word(0, 0, 8))
        self.model.migrate(11, 2, 0x30)
        self.assertEqual(self.model.read(request_address(11, 4, 0)).check, 8)
        self.assertEqual(len(self.model.memory[2]), 1)


class RegisterTest(unittest.TestCase):

    def test_read_only_and_unknown_registers(self):
        model = VetModel()
        for index in (vet_model.REG_ID, vet_model.REG_STATUS, vet_model.REG_MIGRATIONS_DONE, 0x06):
            self.assertEqual(model.write_register(index, 1), vet_model.STATUS_BAD_REGISTER)
        self.assertEqual(model.read_register(vet_model.REG_ID), (vet_model.STATUS_DONE, 0x5645_5401))
        self.assertEqual(model.read_register(0x06), (vet_model.STATUS_BAD_REGISTER, None))

    def test_register_widths(self):
        model = VetModel()
        model.write_register(vet_model.REG_TABLE_BASE, (1 << 40) | 5)
        model.write_register(vet_model.REG_TABLE_GROUP, 7)
        model.write_register(vet_model.REG_IDLE_CYCLES, 0x3F)
        self.assertEqual(model.read_register(vet_model.REG_TABLE_BASE)[1], 5)
        self.assertEqual(model.read_register(vet_model.REG_TABLE_GROUP)[1], 3)
        self.assertEqual(model.read_register(vet_model.REG_IDLE_CYCLES)[1], 0x1F)


if __name__ == "__main__":
    unittest.main()

import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from common import TREE, package_tree
from serenje import registers

NAMES = re.compile(r"localparam\s+logic\s*\[[^\]]*\]\s*((?:REG|PORT|HOST)_\w+|SDRAM_LOG_BASE|ID_VALUE)\s*=\s*"
                   r"\d+'h([0-9A-Fa-f_]+)\s*;")


def package_constants(text):
    return {name: int(value.replace("_", ""), 16) for name, value in NAMES.findall(text)}


def copy_tree(destination):
    source = package_tree()
    for folder in ("flow", "host", "rtl/pkg"):
        shutil.copytree(source / folder, destination / folder,
                        ignore=shutil.ignore_patterns("__pycache__", "*.egg-info"))


def run_check(root):
    return subprocess.run([sys.executable, "flow/host_registers.py", "--check"], cwd=root,
                          capture_output=True, text=True, timeout=120)


class RegisterMap(unittest.TestCase):
    def setUp(self):
        self.constants = package_constants((package_tree() / "rtl" / "pkg" / "serenje_pkg.sv").read_text())

    def test_every_constant_of_the_rtl_package(self):
        self.assertGreater(len(self.constants), 50)
        for name, value in self.constants.items():
            with self.subTest(name=name):
                self.assertEqual(getattr(registers, name, None), value)

    def test_against_the_specification(self):
        text = (TREE / "doc" / "specification.rst").read_text()
        rows = re.findall(r"\* - ``0x([0-9A-Fa-f_]+)``[^\n]*\n\s+- ((?:REG|PORT)_[A-Z_]+)\n", text)
        self.assertGreater(len(rows), 40)
        for address, name in rows:
            if name in self.constants:
                with self.subTest(name=name):
                    self.assertEqual(getattr(registers, name), int(address.replace("_", ""), 16))

    def test_values_from_the_manuals(self):
        self.assertEqual(registers.REG_MEM_STATUS, 0x0040)
        self.assertEqual(registers.REG_LOG_READ, 0x0038)
        self.assertEqual(registers.REG_LOG_WRITTEN, 0x0018)
        self.assertEqual(registers.ID_VALUE, 0x5345_5131)
        self.assertEqual(registers.SDRAM_LOG_BASE, 0x80_0000)
        self.assertEqual((registers.HOST_REG_READ, registers.HOST_REG_WRITE, registers.HOST_MEM_READ,
                          registers.HOST_MEM_WRITE, registers.HOST_ERROR), (0x10, 0x11, 0x20, 0x21, 0xEE))

    def test_fields_from_the_manuals(self):
        self.assertEqual(registers.PORT_STATISTICS_LOST, 0x140)
        self.assertEqual((registers.VERSION_FIELD_UPGRADE, registers.VERSION_RELEASE1), (0x0002_0401, 0x0001_0400))
        self.assertEqual((registers.REG_VERSION_MAJOR_SHIFT, registers.REG_VERSION_MINOR_SHIFT,
                          registers.REG_VERSION_HISTOGRAM_BIT), (16, 8, 0))
        self.assertEqual((registers.REG_CONTROL_CORE_RESET_BIT, registers.REG_CONTROL_MEMORY_RESET_BIT,
                          registers.REG_CONTROL_STATISTICS_CLEAR_BIT), (0, 1, 2))
        self.assertEqual((registers.REG_LOG_CONTROL_KEEP_BIT, registers.REG_LOG_CONTROL_JOINT_CLEAR_BIT), (4, 5))
        self.assertEqual(registers.REG_STATUS_LOG_FROZEN_BIT, 21)
        self.assertEqual((registers.REG_MEM_STATUS_LATENCY_SHIFT, registers.REG_MEM_STATUS_LATENCY_BITS), (8, 5))
        self.assertEqual((registers.REG_FLASH_CONTROL_COUNT_SHIFT, registers.REG_FLASH_STATUS_RECEIVE_SHIFT), (16, 16))
        self.assertEqual(registers.REG_BOOT_POINTER_UNLOCK_BIT, 1)
        self.assertEqual((registers.PORT_STATUS_TRAINING_STATE_SHIFT, registers.PORT_STATUS_STOP_REASON_SHIFT), (5, 8))
        self.assertEqual((registers.FLASH_UPDATE_BASE, registers.FLASH_SECTOR_ERASE, registers.FLASH_BLOCK_ERASE),
                         (0x50_0000, 0x20, 0xD8))

    def test_record_layout(self):
        self.assertEqual((registers.RECORD_CLASS_SHIFT, registers.RECORD_PORT_SHIFT, registers.RECORD_TAG_SHIFT,
                          registers.RECORD_OFFSET_SHIFT, registers.RECORD_TIME_STAMP_SHIFT,
                          registers.RECORD_DETAIL_B_SHIFT), (28, 26, 16, 0, 32, 96))

    def test_register_lists_hold_no_fields(self):
        for name in registers.GLOBAL_REGISTERS + registers.PORT_REGISTERS:
            with self.subTest(name=name):
                self.assertFalse(name.endswith(("_BIT", "_BITS")))
                self.assertEqual(getattr(registers, name) % 4, 0)
        self.assertNotIn("PORT_STATUS_STOP_REASON_SHIFT", registers.PORT_REGISTERS)
        self.assertIn("PORT_STATISTICS_LOST", registers.PORT_REGISTERS)
        self.assertIn("REG_BOOT", registers.GLOBAL_REGISTERS)

    def test_program_has_no_register_literals(self):
        # shifts and masks by a number belong in the package, so the modules that reach the card hold none
        pattern = re.compile(r"(>>|<<)\s*\d+\b|&\s*(0x[0-9A-Fa-f]+|[02-9]|\d\d+)\b")
        # the bitstream, the assembler and the byte transport have formats of their own, and the two lines
        # allowed below are a poll limit in bridge cycles and the busy bit of the SPI flash's own status
        skipped = {"image.py", "script.py", "transport.py", "packets.py", "registers.py"}
        allowed = {"SETTLE_LIMIT_CYCLES = 1 << 24", "if not status[1] & 1:"}
        for path in sorted((Path(registers.__file__).parent).glob("*.py")):
            if path.name in skipped:
                continue
            for number, line in enumerate(path.read_text().splitlines(), 1):
                code = line.split("#", 1)[0]
                if code.strip() in allowed:
                    continue
                with self.subTest(file=path.name, line=number):
                    self.assertIsNone(pattern.search(code), line.strip())

    def test_port_register(self):
        for port in range(4):
            for offset in (registers.PORT_CONTROL, registers.PORT_LOG_DROPPED, registers.PORT_ERROR_COUNT + 4 * 13,
                           registers.PORT_HISTOGRAM + 4 * 511):
                with self.subTest(port=port, offset=offset):
                    self.assertEqual(registers.port_register(port, offset), 0x1000 + 0x1000 * port + offset)

    def test_generated_file_says_so(self):
        first = Path(registers.__file__).read_text().splitlines()[0].lower()
        self.assertIn("generated", first)
        self.assertIn("host_registers.py", first)


class GeneratorCheck(unittest.TestCase):
    def test_committed_files_pass(self):
        result = run_check(package_tree())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_copy_passes_and_changed_address_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            copy_tree(root)
            result = run_check(root)
            self.assertEqual(result.returncode, 0, "unchanged copy: " + result.stdout + result.stderr)

            package = root / "rtl" / "pkg" / "serenje_pkg.sv"
            text = package.read_text()
            changed = re.sub(r"(REG_LOG_READ\s*=\s*16'h)0038", r"\g<1>0078", text)
            self.assertNotEqual(changed, text)
            package.write_text(changed)
            result = run_check(root)
            self.assertNotEqual(result.returncode, 0, "a changed address passed the check")

    def test_changed_bit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            copy_tree(root)
            package = root / "rtl" / "pkg" / "serenje_pkg.sv"
            text = package.read_text()
            changed = re.sub(r"(PORT_STATUS_RUNNING_BIT\s*=\s*)1;", r"\g<1>2;", text)
            self.assertNotEqual(changed, text)
            package.write_text(changed)
            self.assertNotEqual(run_check(root).returncode, 0, "a changed bit passed the check")

    def test_changed_record_field_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            copy_tree(root)
            package = root / "rtl" / "pkg" / "serenje_pkg.sv"
            text = package.read_text()
            changed = text.replace("    logic [1:0]    port;\n    logic          primary;",
                                   "    logic          primary;\n    logic [1:0]    port;")
            self.assertNotEqual(changed, text)
            package.write_text(changed)
            self.assertNotEqual(run_check(root).returncode, 0, "a moved record field passed the check")

    def test_changed_map_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            copy_tree(root)
            generated = root / "host" / "serenje" / "registers.py"
            text = generated.read_text()
            changed = re.sub(r"(PORT_TIMEOUT\s*=\s*)(0x0*10|16)\b", r"\g<1>0x14", text)
            self.assertNotEqual(changed, text, "PORT_TIMEOUT not found in the generated map")
            generated.write_text(changed)
            self.assertNotEqual(run_check(root).returncode, 0, "a changed map passed the check")


if __name__ == "__main__":
    unittest.main()

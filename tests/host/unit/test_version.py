import argparse
import unittest
from unittest import mock

from fake_card import FakeCard, REG_VERSION
from serenje import cli, registers

REG_BOOT = 0x006C


def session_for(version, boot=0):
    card = FakeCard()
    card.registers[REG_VERSION] = version
    card.registers[REG_BOOT] = boot
    arguments = argparse.Namespace(socket=None, usb=False, serial=None, usb_id=None, timeout_cycles=None)
    with mock.patch.object(cli, "open_transport", return_value=card):
        return cli.Session(arguments)


class Version(unittest.TestCase):
    def test_release1_builds_alike(self):
        # the released golden image and every later build of the release 1.0 configuration
        for version in (0x0001_0000, 0x0001_0400, 0x0001_FF00):
            with self.subTest(version=hex(version)):
                session = session_for(version)
                self.assertFalse(session.histograms)
                self.assertEqual(session.image(), "release 1.0 configuration")
                self.assertEqual(session_for(version, boot=1).image(), "golden image (release 1.0 configuration)")

    def test_field_upgrade(self):
        session = session_for(registers.VERSION_FIELD_UPGRADE)
        self.assertTrue(session.histograms)
        self.assertEqual(session.release(), (2, 4))
        self.assertEqual(session.image(), "field upgrade (release 2.4)")

    def test_package_values(self):
        self.assertEqual(session_for(registers.VERSION_RELEASE1).image(), "release 1.0 configuration")
        self.assertEqual(registers.VERSION_RELEASE1 >> registers.REG_VERSION_HISTOGRAM_BIT & 1, 0)

    def test_register_names(self):
        self.assertEqual(cli.register_address("REG_VERSION"), 0x0004)
        self.assertEqual(cli.register_address("PORT_STATISTICS_LOST:1"), 0x2140)
        with self.assertRaises(argparse.ArgumentTypeError):
            cli.register_address("REG_VERSION_HISTOGRAM_BIT")


if __name__ == "__main__":
    unittest.main()

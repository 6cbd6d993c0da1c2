# Pin plan checks

import importlib.util
import os

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPEC = importlib.util.spec_from_file_location("pins", os.path.join(ROOT, "flow", "pins.py"))
pins = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(pins)


def test_plan_passes_database_checks():
    database = pins.load_pins()
    plan = pins.assign(database)
    assert pins.check(plan, database) == []
    assert len(plan) == 179


def test_pin_in_configuration_bank_fails():
    database = pins.load_pins()
    plan = pins.assign(database)
    bank8 = next(p for p, info in database.items() if info["bank"] == 8)
    plan["led[0]"] = bank8
    errors = pins.check(plan, database)
    assert any("bank 8" in error for error in errors)


def test_clock_off_its_dedicated_pin_fails():
    database = pins.load_pins()
    plan = pins.assign(database)
    plan["cam0_pclk"], plan["cam0_href"] = plan["cam0_href"], plan["cam0_pclk"]
    errors = pins.check(plan, database)
    assert any("cam0_pclk" in error and "PCLKT7_0" in error for error in errors)


def test_unknown_pin_fails():
    database = pins.load_pins()
    plan = pins.assign(database)
    plan["spi_miso"] = "ZZ99"
    errors = pins.check(plan, database)
    assert any("ZZ99" in error for error in errors)

# -----------------------------------------------------------------------------
# test_budget_view.py : flow/budget_view.py on small views, good and broken
# -----------------------------------------------------------------------------
import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases", "budget_view")
SCRIPT = os.path.join(HERE, "budget_view.py")


def case(name):
    with open(os.path.join(CASES, name), encoding="utf-8") as file:
        return file.read()


def run(tmp_path, view=None, sdc=None, driver="DRV", corner="slow", keep=()):
    paths = {}
    for name, text in (("part_slow.lib", view), ("part.sdc", sdc)):
        path = tmp_path / name
        path.write_text(case(name) if text is None else text, encoding="utf-8")
        paths[name] = str(path)
    out = tmp_path / "budget.lib"
    result = subprocess.run(
        [sys.executable, SCRIPT, "--view", paths["part_slow.lib"], "--sdc", paths["part.sdc"],
         "--corner", corner, "--uncertainty", "100", "--hold-uncertainty", "10", "--driver", driver, "--driver-libs", os.path.join(CASES, "driver.lib"),
         "--out", str(out)] + (["--keep-hold", *keep] if keep else []),
        capture_output=True, text=True, check=False)
    return result, out


def check_values(text, pin, check="setup"):
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"timing_type : {check}_rising"):]
    block = block[:block.index("timing()") if "timing()" in block else len(block)]
    block = block[:block.index("    pin(") if "    pin(" in block else len(block)]
    return [float(value) for value in re.findall(r'values\("(-?[0-9.]+)"\)', block)]


def setup_values(text, pin):
    return check_values(text, pin, "setup")


def test_raises_setup_to_the_budget(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text(encoding="utf-8")
    # T 1250 - U 100 - I (180 + 220) / 2 - D 950 - d 32 (fall at 2.88 fF)
    assert setup_values(text, "in_data[0]") == [-32.0, 150.0]
    # T 1250 - U 100 - I 200 - D 625 - d 40 (rise at 5.76 fF)
    assert setup_values(text, "rst_n") == [285.0]
    # hold: I 200 + Dmin 50 + e 30 (rise at 2.88 fF, the smaller) - Uh 10
    assert check_values(text, "in_data[0]", "hold") == [270.0]
    # I 200 + T 1250 - Us 40 - D 600; the larger entry and the transitions stay
    arc = text.split('pin("out_valid")')[1]
    assert 'values("810.00000,900.00000")' in arc
    assert 'values("10.00000,20.00000")' in arc
    assert "2 of 2 inputs' setup raised" in result.stdout
    assert "1 of 1 inputs' hold raised" in result.stdout
    assert "1 of 1 outputs raised" in result.stdout


def test_fast_copy_raises_hold_and_lowers_outputs(tmp_path):
    result, out = run(tmp_path, corner="fast")
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text(encoding="utf-8")
    # the setup checks stay as the view gives them
    assert setup_values(text, "in_data[0]") == [-150.0, 150.0]
    assert setup_values(text, "rst_n") == [-20.0]
    assert check_values(text, "in_data[0]", "hold") == [270.0]
    # I 200 + Uhs 10 - Dmin 0; the smaller entry and the transitions stay
    arc = text.split('pin("out_valid")')[1]
    assert 'values("-150.00000,210.00000")' in arc
    assert 'values("10.00000,20.00000")' in arc
    assert "1 of 1 outputs lowered" in result.stdout
    assert "inputs' setup" not in result.stdout


def test_fails_on_a_hold_table(tmp_path):
    view = case("part_slow.lib").replace("rise_constraint(scalar) {\n          values(\"-300.00000\")",
                                         "rise_constraint(template_1) {\n          values(\"-300.00000\")")
    assert view != case("part_slow.lib")
    result, _ = run(tmp_path, view=view, corner="fast")
    assert result.returncode == 1
    assert "hold of in_data[0] is not a scalar" in result.stdout


def test_fails_without_a_hold_check(tmp_path):
    view = case("part_slow.lib").replace("timing_type : hold_rising", "timing_type : hold_falling")
    assert view != case("part_slow.lib")
    result, _ = run(tmp_path, view=view, corner="fast")
    assert result.returncode == 1
    assert "no hold check at an input" in result.stdout


def test_fails_on_an_output_without_minimum_budget(tmp_path):
    sdc = "\n".join(line for line in case("part.sdc").splitlines()
                    if not ("out_valid" in line and "-min" in line)) + "\n"
    result, _ = run(tmp_path, sdc=sdc, corner="fast")
    assert result.returncode == 1
    assert "have no -min budget" in result.stdout


def test_fails_on_an_output_without_budget(tmp_path):
    sdc = "\n".join(line for line in case("part.sdc").splitlines() if "out_valid" not in line) + "\n"
    result, _ = run(tmp_path, sdc=sdc)
    assert result.returncode == 1
    assert "BUDGET-VIEW-ERROR output out_valid has 0 budget lines" in result.stdout


def test_fails_on_an_output_table_over_lines(tmp_path):
    view = case("part_slow.lib").replace('values("-150.00000,900.00000")', 'values("-150.00000", \\\n "900.00000")')
    assert view != case("part_slow.lib")
    result, _ = run(tmp_path, view=view)
    assert result.returncode == 1
    assert "delay table of out_valid is not one line of numbers" in result.stdout


def test_fails_without_an_output_arc(tmp_path):
    view = case("part_slow.lib").replace("timing_type : rising_edge", "timing_type : falling_edge")
    result, _ = run(tmp_path, view=view)
    assert result.returncode == 1
    assert "no clock to output arc" in result.stdout


def test_fails_on_an_input_without_budget(tmp_path):
    sdc = "\n".join(line for line in case("part.sdc").splitlines() if "rst_n" not in line) + "\n"
    result, _ = run(tmp_path, sdc=sdc)
    assert result.returncode == 1
    assert "BUDGET-VIEW-ERROR input rst_n has 0 budget lines" in result.stdout


def test_fails_on_a_setup_table(tmp_path):
    view = case("part_slow.lib").replace("rise_constraint(scalar) {\n          values(\"-20.00000\")",
                                         "rise_constraint(template_1) {\n          values(\"-20.00000\")")
    assert view != case("part_slow.lib")
    result, _ = run(tmp_path, view=view)
    assert result.returncode == 1
    assert "setup of rst_n is not a scalar" in result.stdout


def test_fails_without_clock_tree_path(tmp_path):
    view = case("part_slow.lib").replace("max_clock_tree_path", "max_clock_tree")
    result, _ = run(tmp_path, view=view)
    assert result.returncode == 1
    assert "no max_clock_tree_path" in result.stdout


def test_fails_without_driver(tmp_path):
    result, _ = run(tmp_path, driver="NODRV")
    assert result.returncode == 1
    assert "no cell NODRV" in result.stdout


def test_keeps_a_named_hold_check(tmp_path):
    result, out = run(tmp_path, corner="fast", keep=["in_data[0]"])
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text(encoding="utf-8")
    assert check_values(text, "in_data[0]", "hold") == [-300.0]
    assert "hold checks kept as the view gives them: in_data[0]" in result.stdout


def test_fails_on_keeping_an_unknown_pin(tmp_path):
    result, _ = run(tmp_path, corner="fast", keep=["in_data[9]"])
    assert result.returncode == 1
    assert "--keep-hold in_data[9]: no such pin" in result.stdout

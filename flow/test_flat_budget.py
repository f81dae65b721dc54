# -----------------------------------------------------------------------------
# test_flat_budget.py : budget table verdicts on small sessions
# -----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_budget.py")

SDC = """create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 [get_ports in_data*]
set_input_delay {*}$outside -min 50 [get_ports in_data*]
set_output_delay {*}$outside -max OUTPUT_MAX [get_ports ret_data*]
set_output_delay {*}$outside -min 0 [get_ports ret_data*]
"""

ALONE = """FLAT session part func CORNER
BUDGET reference part core_clk u_reg/CLK registers 10 mean 100 late 100 early 90 entry clk late 0 early 0
BUDGET pin part in_data[0] input cells 1 others 0 arrival 720 150 required 1500 100
BUDGET pin part ret_data[0] output cells 1 others 0 arrival 250 180 required - -
BUDGET done 1 s
"""

FLAT = """FLAT session tile func CORNER
FLAT instance u_part part
BUDGET pin u_part clk input cells 1 others 0 arrival - - required - -
BUDGET reference u_part core_clk u_part/u_reg/CLK registers 10 mean 300 late 300 early 290 entry u_part/clk late 200 early 190
BUDGET pin u_part in_data[0] input cells 1 others 0 arrival 800 700 required 1500 320
BUDGET pin u_part ret_data[0] output cells 1 others 0 arrival 450 380 required 1200 250
BUDGET done 1 s
"""


def run(tmp_path, output_max):
    sdc = tmp_path / "part.sdc"
    sdc.write_text(SDC.replace("OUTPUT_MAX", str(output_max)))
    logs = []
    for corner in ("ss", "ff"):
        for name, text in (("alone", ALONE), ("flat", FLAT)):
            log = tmp_path / f"{name}_{corner}.log"
            log.write_text(text.replace("CORNER", corner))
            logs.append(str(log))
    table = tmp_path / "budget.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--sdc", f"part={sdc}", "--logs", *logs,
                             "--table", str(table)], capture_output=True, text=True)
    return result, table


def test_margins_above_zero_pass(tmp_path):
    result, table = run(tmp_path, 600)
    assert result.returncode == 0, result.stdout
    assert "BUDGET PASS" in result.stdout
    assert "0 outside and 0 inside figures below zero" in table.read_text()


def test_margin_below_zero_fails(tmp_path):
    result, table = run(tmp_path, 1200)
    assert result.returncode == 1
    assert "BUDGET-FAIL u_part ret_data*: SS inside setup" in result.stdout
    assert "BUDGET FAIL" in result.stdout
    assert table.exists()

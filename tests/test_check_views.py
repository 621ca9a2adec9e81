"""The views check passes a matching model and flat report, and fails on broken copies of them."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")

# A model as write_timing_model writes it, cut down to one clock, one input and one output
MODEL = """library (lopper_lsu_ss) {
  comment                        : "";
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("5.76000,  11.52000,  23.04000");
  }
  type ("wake_tag") {
    base_type : array;
    bit_width : 2;
  }

  cell ("lopper_lsu") {
    area : 15523.317 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 25.6098;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("499.04587");
        }
      }
    }
    pin("flush_valid") {
      direction : output;
      capacitance : 0.24;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.76000,  11.52000,  23.04000");
          values("745.0,764.0,801.0");
        }
        cell_fall(template_1) {
          index_1("5.76000,  11.52000,  23.04000");
          values("718.0,733.0,761.0");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("wake_tag") {
      bus_type : wake_tag;
      direction : input;
    pin("wake_tag[1]") {
      direction : input;
      capacitance : 10.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("225.5");
        }
        fall_constraint(scalar) {
          values("211.6");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-182.0");
        }
        fall_constraint(scalar) {
          values("-164.0");
        }
      }
    }
    pin("wake_tag[0]") {
      direction : input;
      capacitance : 10.2;
    }
    }
  }
}
"""

# flush_valid at 10 fF and its own 0.24 fF reads 759.8 ps from its rise table
FLAT = """# corner slow, lopper_lsu.sdc, lopper_lsu_ss.spef, final.odb
[ports]
clk input clock
flush_valid output
VDD power
wake_tag[1] input
wake_tag[0] input
[setup]
wake_tag[1] clk rise -170.000
[hold]
wake_tag[1] clk rise 230.500
[clock_to_output]
flush_valid clk rise 750.000 10.000
[end]
"""


def run(tmp_path, model=MODEL, flat=FLAT):
    model_path = tmp_path / "model.lib"
    flat_path = tmp_path / "flat.txt"
    model_path.write_text(model)
    flat_path.write_text(flat)
    return subprocess.run([sys.executable, CHECK, "slow/func", str(model_path), str(flat_path)],
                          capture_output=True, text=True, timeout=60)


def test_matching_views_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "setup: 1 arcs, largest difference +6.0 ps at wake_tag[1]" in result.stdout
    assert "hold: 1 arcs, largest difference -5.0 ps at wake_tag[1]" in result.stdout
    assert "clock_to_output: 1 arcs, largest difference +9.8 ps at flush_valid" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 compared, 0 failed"


def test_model_without_an_arc_fails(tmp_path):
    start = MODEL.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : hold_rising;")
    end = MODEL.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : setup_rising;")
    result = run(tmp_path, model=MODEL[:start] + MODEL[end:])
    assert result.returncode == 1
    assert "arcs missing from the model: hold wake_tag[1] clk rise" in result.stdout


def test_renamed_port_fails(tmp_path):
    result = run(tmp_path, model=MODEL.replace('pin("wake_tag[0]")', 'pin("wake_tag_0")'))
    assert result.returncode == 1
    assert "ports missing from the flat timing: wake_tag_0" in result.stdout
    assert "ports missing from the model: wake_tag[0]" in result.stdout


def test_missing_section_fails(tmp_path):
    result = run(tmp_path, flat=FLAT.replace("[hold]\nwake_tag[1] clk rise 230.500\n", ""))
    assert result.returncode == 1
    assert "section [hold] missing" in result.stdout


def test_truncated_report_fails(tmp_path):
    result = run(tmp_path, flat=FLAT[:FLAT.index("[end]")])
    assert result.returncode == 1
    assert "section [end] missing" in result.stdout


def test_unparsed_lines_fail(tmp_path):
    result = run(tmp_path, flat=FLAT.replace("-170.000", "-170.000 ps"))
    assert result.returncode == 1
    assert "cannot parse 'wake_tag[1] clk rise -170.000 ps' in [setup]" in result.stdout

    result = run(tmp_path, model=MODEL.replace('values("225.5");', 'values("225.5")'))
    assert result.returncode == 1
    assert "cannot parse 'values(\"225.5\")'" in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, "slow/func", str(tmp_path / "none.lib"), str(tmp_path / "none.txt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL slow/func:")

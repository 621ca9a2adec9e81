"""The views checks pass matching views and fail on broken copies of them; the fold raises optimistic arcs."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_views.py")
FOLD = os.path.join(ROOT, "scripts", "fold_derates.py")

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
        rise_transition(template_1) {
          index_1("5.76000,  11.52000,  23.04000");
          values("20.0,30.0,50.0");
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

# The model for min analysis: clock to output 60 ps and 40 ps earlier
EARLY_MODEL = (MODEL.replace("library (lopper_lsu_ss)", "library (lopper_lsu_ss_early)")
               .replace('values("745.0,764.0,801.0")', 'values("685.0,704.0,741.0")')
               .replace('values("718.0,733.0,761.0")', 'values("678.0,693.0,721.0")'))

# flush_valid at 10 fF and its own 0.24 fF reads 759.8 ps from its rise table and 729.7 ps from
# its fall table, and 699.8 ps and 689.7 ps from the early model's. At 20 fF it reads 792.0 ps
# and 754.2 ps, and 732.0 ps and 714.2 ps. Every late flat figure lies at or below the model's,
# and every early one at or above the early model's.
FLAT = """# corner slow, lopper_lsu.sdc, lopper_lsu_ss.spef, final.odb, derates on
[ports]
clk input clock
flush_valid output
VDD power
wake_tag[1] input
wake_tag[0] input
[setup]
wake_tag[1] clk rise rise -185.000
wake_tag[1] clk rise fall -164.500
[hold]
wake_tag[1] clk rise rise 225.000
wake_tag[1] clk rise fall 211.600
[clock_to_output]
flush_valid clk rise rise 758.800 10.000
flush_valid clk rise fall 729.000 10.000
[clock_to_output_min]
flush_valid clk rise rise 700.000 10.000
flush_valid clk rise fall 690.000 10.000
[loaded_clock_to_output]
flush_valid clk rise rise 791.000 20.000
flush_valid clk rise fall 753.500 20.000
[loaded_clock_to_output_min]
flush_valid clk rise rise 733.000 20.000
flush_valid clk rise fall 715.000 20.000
[end]
"""

# The same block timed with the derates: setup of rising data 12 ps and the rising output 10.2 ps
# above the model, and 10.0 ps at 20 fF
DERATED = (FLAT.replace("wake_tag[1] clk rise rise -185.000", "wake_tag[1] clk rise rise -170.000")
           .replace("flush_valid clk rise rise 758.800", "flush_valid clk rise rise 770.000")
           .replace("flush_valid clk rise rise 791.000", "flush_valid clk rise rise 802.000"))


def run_models(tmp_path, model=MODEL, early=EARLY_MODEL, flat=FLAT):
    model_path = tmp_path / "model.lib"
    early_path = tmp_path / "early.lib"
    flat_path = tmp_path / "flat.txt"
    model_path.write_text(model)
    flat_path.write_text(flat)
    if early is None:
        early_path = model_path
    else:
        early_path.write_text(early)
    return subprocess.run([sys.executable, CHECK, "models", "slow/func", str(model_path), str(early_path),
                           str(flat_path)], capture_output=True, text=True, timeout=60)


def test_matching_views_pass(tmp_path):
    result = run_models(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("setup (model - flat): 2 arcs, most optimistic +0.5 ps at wake_tag[1] clk rise fall, "
            "most pessimistic +3.0 ps at wake_tag[1] clk rise rise, 0 optimistic by more than 1.0 ps") in result.stdout
    assert "hold (model - flat): 2 arcs, most optimistic +0.0 ps at wake_tag[1] clk rise fall" in result.stdout
    assert "clock_to_output (model - flat): 2 arcs, most optimistic +0.7 ps at flush_valid clk rise fall" in result.stdout
    assert "most pessimistic +1.0 ps at flush_valid clk rise rise" in result.stdout
    assert ("clock_to_output_min (flat - early model): 2 arcs, most optimistic +0.2 ps at flush_valid clk rise rise, "
            "most pessimistic +0.3 ps at flush_valid clk rise fall") in result.stdout
    assert "loaded_clock_to_output (model - flat): 2 arcs, most optimistic +0.7 ps at flush_valid clk rise fall" \
        in result.stdout
    assert "loaded_clock_to_output_min (flat - early model): 2 arcs, most optimistic +0.8 ps" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 compared, 0 failed"


def test_optimistic_model_fails(tmp_path):
    result = run_models(tmp_path, flat=DERATED)
    assert result.returncode == 1
    assert "setup (model - flat): 2 arcs, most optimistic -12.0 ps at wake_tag[1] clk rise rise" in result.stdout
    assert "clock_to_output (model - flat): 2 arcs, most optimistic -10.2 ps at flush_valid clk rise rise" in result.stdout
    assert "loaded_clock_to_output (model - flat): 2 arcs, most optimistic -10.0 ps at flush_valid clk rise rise" \
        in result.stdout
    assert "FAIL slow/func: 3 arcs optimistic by more than 1.0 ps" in result.stdout


def test_late_model_alone_fails_min_analysis(tmp_path):
    result = run_models(tmp_path, early=None)
    assert result.returncode == 1
    assert "clock_to_output_min (flat - early model): 2 arcs, most optimistic -59.8 ps at flush_valid clk rise rise" \
        in result.stdout
    assert "loaded_clock_to_output_min (flat - early model): 2 arcs, most optimistic -59.0 ps" in result.stdout
    assert "FAIL slow/func: 4 arcs optimistic by more than 1.0 ps" in result.stdout


def test_late_figures_alone(tmp_path):
    (tmp_path / "model.lib").write_text(MODEL)
    (tmp_path / "flat.txt").write_text(FLAT)
    result = subprocess.run([sys.executable, CHECK, "models", "--late", "slow/func", str(tmp_path / "model.lib"),
                             str(tmp_path / "model.lib"), str(tmp_path / "flat.txt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert "clock_to_output_min (flat - early model): 2 arcs, most optimistic -59.8 ps at flush_valid clk rise rise, " \
        "most pessimistic -39.7 ps at flush_valid clk rise fall, not judged" in result.stdout


def test_early_model_with_other_checks_fails(tmp_path):
    result = run_models(tmp_path, early=EARLY_MODEL.replace('values("225.5")', 'values("215.5")'))
    assert result.returncode == 1
    assert "setup or hold differs between" in result.stdout and "wake_tag[1] clk rise rise" in result.stdout


def test_tolerance_is_one_picosecond(tmp_path):
    result = run_models(tmp_path, flat=FLAT.replace("-185.000", "-181.000"))
    assert result.returncode == 0, result.stdout
    result = run_models(tmp_path, flat=FLAT.replace("-185.000", "-180.900"))
    assert result.returncode == 1
    assert "1 arcs optimistic by more than 1.0 ps" in result.stdout


def test_model_without_an_arc_fails(tmp_path):
    start = MODEL.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : hold_rising;")
    end = MODEL.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : setup_rising;")
    result = run_models(tmp_path, model=MODEL[:start] + MODEL[end:])
    assert result.returncode == 1
    assert "arcs missing from the model: hold wake_tag[1] clk rise fall, hold wake_tag[1] clk rise rise" in result.stdout


def test_model_without_a_transition_fails(tmp_path):
    result = run_models(tmp_path, model=MODEL.replace('fall_constraint(scalar) {\n          values("-164.0");\n        }\n', ""))
    assert result.returncode == 1
    assert "arcs missing from the model: setup wake_tag[1] clk rise fall" in result.stdout


def test_renamed_port_fails(tmp_path):
    result = run_models(tmp_path, model=MODEL.replace('pin("wake_tag[0]")', 'pin("wake_tag_0")'))
    assert result.returncode == 1
    assert "ports missing from the flat timing: wake_tag_0" in result.stdout
    assert "ports missing from the model: wake_tag[0]" in result.stdout


def test_missing_section_fails(tmp_path):
    result = run_models(tmp_path, flat=FLAT.replace("[hold]\nwake_tag[1] clk rise rise 225.000\n"
                                                    "wake_tag[1] clk rise fall 211.600\n", ""))
    assert result.returncode == 1
    assert "section [hold] missing" in result.stdout

    result = run_models(tmp_path, flat=FLAT[:FLAT.index("[clock_to_output_min]")] + "[end]\n")
    assert result.returncode == 1
    assert ("sections [clock_to_output_min], [loaded_clock_to_output], [loaded_clock_to_output_min] missing"
            in result.stdout)

    result = run_models(tmp_path, flat=FLAT.replace("flush_valid clk rise fall 715.000 20.000\n", ""))
    assert result.returncode == 1
    assert "[loaded_clock_to_output_min] and [clock_to_output] differ in flush_valid clk rise fall" in result.stdout


def test_truncated_report_fails(tmp_path):
    result = run_models(tmp_path, flat=FLAT[:FLAT.index("[end]")])
    assert result.returncode == 1
    assert "section [end] missing" in result.stdout


def test_unparsed_lines_fail(tmp_path):
    result = run_models(tmp_path, flat=FLAT.replace("-185.000", "-185.000 ps"))
    assert result.returncode == 1
    assert "cannot parse 'wake_tag[1] clk rise rise -185.000 ps' in [setup]" in result.stdout

    result = run_models(tmp_path, model=MODEL.replace('values("225.5");', 'values("225.5")'))
    assert result.returncode == 1
    assert "cannot parse 'values(\"225.5\")'" in result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, "models", "slow/func", str(tmp_path / "none.lib"),
                             str(tmp_path / "none.lib"), str(tmp_path / "none.txt")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL slow/func:")


def test_unknown_command_fails():
    result = subprocess.run([sys.executable, CHECK, "slow/func", "model.lib", "flat.txt"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2


# Derate fold
def run_fold(tmp_path, flat=DERATED):
    (tmp_path / "raw.lib").write_text(MODEL)
    (tmp_path / "flat.txt").write_text(flat)
    return subprocess.run([sys.executable, FOLD, str(tmp_path / "raw.lib"), str(tmp_path / "flat.txt"),
                           str(tmp_path / "lopper_lsu_ss.lib"), str(tmp_path / "lopper_lsu_ss_early.lib")],
                          capture_output=True, text=True, timeout=60)


def test_fold_raises_optimistic_arcs(tmp_path):
    result = run_fold(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("2 and 3 of 6 arcs moved: setup by up to 12.0 ps (wake_tag[1] clk rise rise), hold by up to 0.0 ps "
            "(none), clock_to_output by up to 10.2 ps (flush_valid clk rise rise), early clock_to_output by up to "
            "59.8 ps (flush_valid clk rise rise)") in result.stdout
    late = (tmp_path / "lopper_lsu_ss.lib").read_text()
    early = (tmp_path / "lopper_lsu_ss_early.lib").read_text()
    for text in (late, early):
        assert 'values("-170.00000");' in text
        assert 'values("-164.0");' in text
        assert 'values("225.5");' in text
        assert 'values("20.0,30.0,50.0");' in text
        assert "folded into its arcs" in text
    assert "library (lopper_lsu_ss)" in late and "library (lopper_lsu_ss_early)" in early
    assert 'values("718.0,733.0,761.0");' in late

    # The late table is scaled above the flat load and shifted below it. The early one is
    # shifted below and held at the early figure above.
    rise = 745.0 + 19.0 * (10.24 - 5.76) / 5.76
    fall = 718.0 + 15.0 * (10.24 - 5.76) / 5.76
    late_rise = [745.0 + 770.0 - rise, 764.0 * 770.0 / rise, 801.0 * 770.0 / rise]
    assert "values(\"" + ",".join(f"{value:.5f}" for value in late_rise) + "\");" in late
    early_rise = [745.0 + 700.0 - rise, 700.0, 700.0]
    assert "values(\"" + ",".join(f"{value:.5f}" for value in early_rise) + "\");" in early
    early_fall = [718.0 + 690.0 - fall, 690.0, 690.0]
    assert "values(\"" + ",".join(f"{value:.5f}" for value in early_fall) + "\");" in early

    check = subprocess.run([sys.executable, CHECK, "models", "slow/func", str(tmp_path / "lopper_lsu_ss.lib"),
                            str(tmp_path / "lopper_lsu_ss_early.lib"), str(tmp_path / "flat.txt")],
                           capture_output=True, text=True, timeout=60)
    assert check.returncode == 0, check.stdout
    assert "setup (model - flat): 2 arcs, most optimistic +0.0 ps" in check.stdout
    assert "clock_to_output_min (flat - early model): 2 arcs, most optimistic " in check.stdout
    assert "0 optimistic by more than 1.0 ps" in check.stdout


def test_fold_is_judged_at_another_load(tmp_path):
    # At 20 fF the scaled rise table reads 802.7 ps, so a flat figure 2.3 ps above that fails
    result = run_fold(tmp_path, flat=DERATED.replace("rise rise 802.000 20.000", "rise rise 805.000 20.000"))
    assert result.returncode == 0, result.stdout
    check = subprocess.run([sys.executable, CHECK, "models", "slow/func", str(tmp_path / "lopper_lsu_ss.lib"),
                            str(tmp_path / "lopper_lsu_ss_early.lib"), str(tmp_path / "flat.txt")],
                           capture_output=True, text=True, timeout=60)
    assert check.returncode == 1
    assert "loaded_clock_to_output (model - flat): 2 arcs, most optimistic -2.3 ps at flush_valid clk rise rise" \
        in check.stdout


def test_fold_leaves_pessimistic_arcs(tmp_path):
    result = run_fold(tmp_path, flat=FLAT.replace("700.000 10", "760.000 10").replace("690.000 10", "730.000 10"))
    assert result.returncode == 0, result.stdout
    # Only the early tables are cut to the early figure above the flat load
    assert "0 and 2 of 6 arcs moved" in result.stdout
    assert 'values("745.00000,760.00000,760.00000");' in (tmp_path / "lopper_lsu_ss_early.lib").read_text()
    assert (tmp_path / "lopper_lsu_ss.lib").read_text().replace(
        "write_timing_model, with the derates of the block's SDC folded into its arcs from flat timing", "") == MODEL


def test_fold_needs_derated_timing(tmp_path):
    result = run_fold(tmp_path, flat=DERATED.replace("derates on", "derates off"))
    assert result.returncode == 1
    assert "was not timed with the SDC's derates" in result.stdout
    assert not (tmp_path / "lopper_lsu_ss.lib").exists()


def test_fold_needs_every_arc(tmp_path):
    result = run_fold(tmp_path, flat=DERATED.replace("wake_tag[1] clk rise fall 211.600\n", ""))
    assert result.returncode == 1
    assert "arcs missing from the flat timing: hold wake_tag[1] clk rise fall" in result.stdout


# Stand-alone SDC
SDC = """# Lopper-LSU, func mode (ps, fF), written by write_sdc
###############################################################################
# Created by write_sdc
###############################################################################
current_design lopper_lsu
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_clock_uncertainty -setup 40.0000 clk
set_input_delay 560.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {\\iq.age_q[3]$_DFF_P_/CLK}] [get_ports {disp_age[0]}]
set_output_delay 680.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {iq/r1/CLK}] [get_ports {disp_iq_free[0]}]
set_max_delay -ignore_clock_latency\\
    -from [get_ports {rst_n}] 1250.0000
set_false_path -hold\\
    -from [get_ports {rst_n}]
set_load -pin_load 10.0000 [get_ports {flush_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -cell_delay -early 0.9500
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
"""

SESSION = """Warning: liberty file line 4, unit mismatch
sdc_timing: libraries read
corner slow, lopper_lsu.sdc, lopper_lsu_ss.spef, final.v
worst slack max 2.0
worst slack min 26.2
tns max 0.0
"""

FINAL = """corner slow, lopper_lsu.sdc
worst slack max 2.0
worst slack min 26.2
tns max 0.0
"""


def run_sdc(tmp_path, sdc=SDC, session=SESSION, final=FINAL):
    for name, text in (("view.sdc", sdc), ("session.txt", session), ("final.txt", final)):
        (tmp_path / name).write_text(text)
    return subprocess.run([sys.executable, CHECK, "sdc", "slow/func", str(tmp_path / "view.sdc"),
                           str(tmp_path / "session.txt"), str(tmp_path / "final.txt")],
                          capture_output=True, text=True, timeout=60)


def test_standalone_sdc_passes(tmp_path):
    result = run_sdc(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "slow/func: " in result.stdout and "12 commands, none outside SDC" in result.stdout
    assert "  slow/func    setup      +2.0     +2.0       +0.0" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 compared, 0 failed"


def test_sdc_that_sources_a_file_fails(tmp_path):
    result = run_sdc(tmp_path, sdc="source /somewhere/sdc.tcl\n" + SDC)
    assert result.returncode == 1
    assert "'source' is not an SDC command" in result.stdout


def test_sdc_with_helpers_fails(tmp_path):
    result = run_sdc(tmp_path, sdc=SDC.replace("-reference_pin [get_pins {iq/r1/CLK}]", "[at_mean_arrival clk]"))
    assert result.returncode == 1
    assert "'at_mean_arrival' is not an SDC object query" in result.stdout

    result = run_sdc(tmp_path, sdc=SDC + "set_input_delay {*}$core_edge -max 560 [get_ports {wake_tag[0]}]\n")
    assert result.returncode == 1
    assert "a variable in" in result.stdout


def test_sdc_slack_difference_fails(tmp_path):
    result = run_sdc(tmp_path, session=SESSION.replace("worst slack min 26.2", "worst slack min 26.3"))
    assert result.returncode == 0, result.stdout
    result = run_sdc(tmp_path, session=SESSION.replace("worst slack min 26.2", "worst slack min 26.4"))
    assert result.returncode == 1
    assert "FAIL slow/func: worst hold slack +26.4 ps on the views, +26.2 ps on the final database" in result.stdout


def test_sdc_session_warning_fails(tmp_path):
    result = run_sdc(tmp_path, session=SESSION.replace("corner slow", "Warning: view.sdc line 9, pin 'iq/r1/CLK' not found.\ncorner slow"))
    assert result.returncode == 1
    assert "pin 'iq/r1/CLK' not found" in result.stdout


def test_sdc_session_that_stopped_fails(tmp_path):
    result = run_sdc(tmp_path, session=SESSION.replace("sdc_timing: libraries read\n", ""))
    assert result.returncode == 1
    assert "so the session stopped early" in result.stdout

    result = run_sdc(tmp_path, final=FINAL.replace("worst slack min 26.2\n", ""))
    assert result.returncode == 1
    assert "no worst min slack" in result.stdout


# LVS netlist
TIMING_NETLIST = """module lopper_lsu (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire \\iq.q[3] ;

 DFFHQNx1_ASAP7_75t_R \\iq.q[3]$_DFF_P_  (.CLK(clk),
    .D(a),
    .QN(\\iq.q[3] ));
 INVx1_ASAP7_75t_R inv (.A(\\iq.q[3] ),
    .Y(y));
endmodule
"""

LVS_NETLIST = """module lopper_lsu (clk,
    a,
    y,
    VSS,
    VDD);
 input clk;
 input a;
 output y;
 inout VSS;
 inout VDD;

 wire n1;
 wire \\iq.q[3] ;

 DFFHQNx1_ASAP7_75t_R \\iq.q[3]$_DFF_P_  (.CLK(clk),
    .D(a),
    .QN(\\iq.q[3] ),
    .VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R inv (.A(\\iq.q[3] ),
    .VDD(VDD),
    .VSS(VSS),
    .Y(y));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 (.VDD(VDD),
    .VSS(VSS));
 FILLERxp5_ASAP7_75t_R FILLER_0_1 (.VDD(VDD),
    .VSS(VSS));
endmodule
"""

DATABASE = """# final.odb
[supply_nets]
VDD POWER
VSS GROUND
[masters]
DFFHQNx1_ASAP7_75t_R 1 VDD:POWER VSS:GROUND
FILLERxp5_ASAP7_75t_R 1 VDD:POWER VSS:GROUND
INVx1_ASAP7_75t_R 1 VDD:POWER VSS:GROUND
TAPCELL_ASAP7_75t_R 1 VDD:POWER VSS:GROUND
[instances]
4
[end]
"""


def run_lvs(tmp_path, lvs=LVS_NETLIST, timing=TIMING_NETLIST, database=DATABASE):
    for name, text in (("lvs.v", lvs), ("timing.v", timing), ("database.txt", database)):
        (tmp_path / name).write_text(text)
    return subprocess.run([sys.executable, CHECK, "lvs", str(tmp_path / "lvs.v"), str(tmp_path / "timing.v"),
                           str(tmp_path / "database.txt")], capture_output=True, text=True, timeout=60)


def test_lvs_netlist_passes(tmp_path):
    result = run_lvs(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 instances against 4 in the database, 2 of them physical cells left out" in result.stdout
    assert result.stdout.splitlines()[-1] == "lvs: 0 problems"


def test_lvs_netlist_without_physical_cells_fails(tmp_path):
    result = run_lvs(tmp_path, lvs=LVS_NETLIST.replace(" FILLERxp5_ASAP7_75t_R FILLER_0_1 (.VDD(VDD),\n    .VSS(VSS));\n", ""))
    assert result.returncode == 1
    assert "3 instances in the netlist, 4 in the database" in result.stdout
    assert "0 instances of FILLERxp5_ASAP7_75t_R in the netlist, 1 in the database" in result.stdout


def test_lvs_netlist_with_a_loose_supply_fails(tmp_path):
    result = run_lvs(tmp_path, lvs=LVS_NETLIST.replace(" TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 (.VDD(VDD),\n    .VSS(VSS));",
                                                        " TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 (.VDD(VDD),\n    .VSS());"))
    assert result.returncode == 1
    assert "1 supply pins not on a power/ground net: PHY_EDGE_ROW_0_Left_0/VSS (TAPCELL_ASAP7_75t_R) on ''" in result.stdout

    result = run_lvs(tmp_path, lvs=LVS_NETLIST.replace("    .VDD(VDD),\n    .VSS(VSS),\n    .Y(y));", "    .VSS(VDD),\n    .Y(y));"))
    assert result.returncode == 1
    assert "2 supply pins not on a power/ground net: inv/VDD (INVx1_ASAP7_75t_R) on '', inv/VSS" in result.stdout


def test_lvs_netlist_with_other_signals_fails(tmp_path):
    result = run_lvs(tmp_path, lvs=LVS_NETLIST.replace(".D(a)", ".D(y)"))
    assert result.returncode == 1
    assert "1 instances of the timing netlist differ in the LVS netlist: iq.q[3]$_DFF_P_" in result.stdout


def test_lvs_netlist_against_a_broken_report_fails(tmp_path):
    result = run_lvs(tmp_path, database=DATABASE.replace("[instances]\n4\n", "[instances]\n5\n"))
    assert result.returncode == 1
    assert "the masters hold 4 instances, not 5" in result.stdout

    result = run_lvs(tmp_path, database=DATABASE.replace("[end]\n", ""))
    assert result.returncode == 1
    assert "not supply_nets, masters, instances and end" in result.stdout

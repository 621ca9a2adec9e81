"""The floorplan and scan check fails on a broken copy of the placed design."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
BUILD = os.environ.get("CHECK_BUILD", os.path.join(ROOT, "build", "lopper_lsu"))
INPUTS = ("global_place.odb", "scan_chains.txt")
# The check takes placed.odb when placement repair has run, else the stitched global placement
PLACED = "placed.odb" if os.path.isfile(os.path.join(BUILD, "placed.odb")) else "global_place.odb"

# Copy 0 bank 0 is mirrored to face its channel. R0 on the same footprint turns its pins away.
# Only the macro is turned, not the flops that share its copy and bank in their names.
TURN_MACRO = """
read_db $::env(GOOD_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {copy\\[?_?0\\]?.*bank\\[?_?0\\]?} [string map {\\\\ ""} [$inst getName]]]} {
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$corner
    $inst setPlacementStatus $status
    puts "turned [$inst getName]"
  }
}
write_db $::env(BAD_ODB)
"""


def run_check(build):
    return subprocess.run([sys.executable, CHECK, str(build)], cwd=ROOT,
                          capture_output=True, text=True, timeout=2400)


def failed_items(output):
    return {line[5:].split(":")[0] for line in output.splitlines() if line.startswith("FAIL ")}


def test_missing_input_fails(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert failed_items(result.stdout) == {"utilization", "placed database"}
    assert result.stdout.splitlines()[-1] == "0 passed, 2 failed"


def test_turned_macro_and_wrong_chain_file_fail(tmp_path):
    missing = [name for name in INPUTS if not os.path.isfile(os.path.join(BUILD, name))]
    if missing:
        pytest.skip(f"no placed design in {BUILD} (missing {', '.join(missing)}): run the flow through placement first")

    # One macro turned
    script = tmp_path / "turn.tcl"
    script.write_text(TURN_MACRO)
    env = dict(os.environ, GOOD_ODB=os.path.join(BUILD, PLACED), BAD_ODB=str(tmp_path / "placed.odb"))
    turned = subprocess.run(["openroad", "-no_init", "-exit", str(script)], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=600)
    assert turned.returncode == 0 and turned.stdout.count("turned ") == 1, turned.stdout[-2000:]
    os.symlink(os.path.join(BUILD, "global_place.odb"), tmp_path / "global_place.odb")

    # One flop listed with the wrong polarity
    with open(os.path.join(BUILD, "scan_chains.txt")) as handle:
        lines = handle.read().splitlines()
    first = next(i for i, line in enumerate(lines) if line and not line.startswith("#"))
    fields = lines[first].split()
    fields[3] = "no" if fields[3] == "yes" else "yes"
    lines[first] = " ".join(fields)
    (tmp_path / "scan_chains.txt").write_text("\n".join(lines) + "\n")

    good = run_check(BUILD)
    bad = run_check(tmp_path)
    for result in (good, bad):
        assert re.fullmatch(r"\d+ passed, \d+ failed", result.stdout.splitlines()[-1]), result.stdout[-2000:]
    assert bad.returncode == 1
    assert failed_items(bad.stdout) == failed_items(good.stdout) | {"macro orientation", "chain file"}
    assert not failed_items(good.stdout) & {"macro orientation", "chain file"}


def test_slvt_share_over_the_limit_fails(capsys):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_floorplan
    report = check_floorplan.Report()
    check_floorplan.check_flavours(report, {"flavours": [["600", "50", "350", "0"]]})
    check_floorplan.check_flavours(report, {"flavours": [["640", "9", "351", "0"]]})
    check_floorplan.check_flavours(report, {"flavours": [["640", "10", "300", "2"]]})
    lines = capsys.readouterr().out.splitlines()
    assert lines[0].startswith("pass SLVT share: 350 of 1000 cells")
    assert lines[1].startswith("FAIL SLVT share: SLVT 351 of 1000 cells")
    assert lines[2].startswith("FAIL SLVT share: 2 cells of no known flavour")
    assert (report.passed, report.failed) == (1, 2)

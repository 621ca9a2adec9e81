"""The scan shift and reset simulations fail on a broken copy of the netlist."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
sys.path.insert(0, SCRIPTS)

from scan_shift_sim import BUFFER, INVERTER, SCAN_FLOP, read_chain_file, read_netlist  # noqa: E402

BUILD = os.environ.get("SIMS_BUILD", os.path.join(ROOT, "build", "lopper_lsu"))
# The netlist after placement repair, or in CI the stitched global placement's
NETLIST = os.path.join(BUILD, "placed.v")
if not os.path.isfile(NETLIST):
    NETLIST = os.path.join(BUILD, "global_place.v")
CHAIN_FILE = os.path.join(BUILD, "scan_chains.txt")
BROKEN_CHAIN = 2


def run_sim(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout.splitlines()


def failed_items(lines):
    return {line[5:].split(":")[0] for line in lines if line.startswith("FAIL ")}


def passed_items(lines):
    return {line[5:].split(":")[0] for line in lines if line.startswith("pass ")}


def need_netlist():
    missing = [path for path in (NETLIST, CHAIN_FILE) if not os.path.isfile(path)]
    if missing:
        pytest.skip(f"no placed netlist ({', '.join(missing)} missing): run the flow through placement first")


def statement_span(text, name):
    """Start and end of the instance statement of one instance, by its plain name."""
    token = name if re.fullmatch(r"\w+", name) else "\\" + name
    match = re.search(rf"^\s*\w+\s+{re.escape(token)}\s+\(", text, re.M)
    assert match, f"instance {name} not found in the netlist"
    return match.start(), text.index(";", match.start())


def replace_pin(text, name, pin, net):
    """Connects one pin of one instance to another net and returns the text and the old net."""
    start, end = statement_span(text, name)
    statement = text[start:end]
    old = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", statement)
    assert old, f"{name} has no pin {pin}"
    statement = statement[:old.start()] + f".{pin}({net})" + statement[old.end():]
    return text[:start] + statement + text[end:], old.group(1)


def output_flop(instances, port):
    """The flop that drives an output port through buffers and inverters."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    net = port
    while net in drivers:
        cell, pins = instances[drivers[net]]
        if SCAN_FLOP.match(cell):
            return drivers[net]
        assert BUFFER.match(cell) or INVERTER.match(cell), f"{port} passes {cell}, not a buffer"
        net = pins["A"]
    raise AssertionError(f"no flop drives {port}")


def test_scan_sim_missing_netlist_fails(tmp_path):
    code, lines = run_sim("scan_shift_sim.py", "--netlist", str(tmp_path / "none.v"),
                          "--chains", CHAIN_FILE, "--out", str(tmp_path / "out"))
    assert code == 1
    assert lines[-1] == "0 passed, 1 failed"


def test_scan_sim_fails_on_swapped_scan_inputs(tmp_path):
    need_netlist()

    # Two flops of one chain trade their scan inputs, which shortens the chain and closes a loop
    chain = read_chain_file(CHAIN_FILE)[BROKEN_CHAIN]
    first, second = chain[100][0], chain[200][0]
    with open(NETLIST) as handle:
        text = handle.read()
    text, first_net = replace_pin(text, first, "SI", "scan_test_swap")
    text, second_net = replace_pin(text, second, "SI", first_net)
    text, _ = replace_pin(text, first, "SI", second_net)
    broken = tmp_path / "swapped.v"
    broken.write_text(text)

    code, lines = run_sim("scan_shift_sim.py", "--netlist", str(broken), "--chains", CHAIN_FILE,
                          "--out", str(tmp_path / "out"))
    print("\n".join(lines))
    assert code == 1
    assert failed_items(lines) == {f"chain {BROKEN_CHAIN}"}
    assert lines[-1] == "7 passed, 1 failed"


def test_reset_sim_missing_netlist_fails(tmp_path):
    code, lines = run_sim("reset_sim.py", "--netlist", str(tmp_path / "none.v"), "--out", str(tmp_path / "out"))
    assert code == 1
    assert lines[-1] == "0 passed, 1 failed"


def test_reset_sim_fails_when_an_output_flop_loses_its_reset(tmp_path):
    need_netlist()

    # The flop behind flush_valid takes its D from a net that nothing drives
    _, instances = read_netlist(NETLIST)
    flop = output_flop(instances, "flush_valid")
    with open(NETLIST) as handle:
        text = handle.read()
    text, _ = replace_pin(text, flop, "D", "reset_test_undriven")
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire reset_test_undriven;" + text[first_wire:]
    broken = tmp_path / "unreset.v"
    broken.write_text(text)

    code, lines = run_sim("reset_sim.py", "--netlist", str(broken), "--out", str(tmp_path / "out"))
    print("\n".join(lines))
    assert code == 1
    assert "control flush_valid" in failed_items(lines)
    assert {f"control {name}" for name in ("disp_iq_free", "disp_lq_free", "iss_ld_valid", "iss_st_valid",
                                           "reg_ack")} <= passed_items(lines)

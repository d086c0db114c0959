# ----------------------------------------------------------------------
# test_checks.py  Project checks pass on good input and fail on bad
# ----------------------------------------------------------------------
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(*arguments):
    return subprocess.run([sys.executable, *arguments], cwd=ROOT,
                          capture_output=True, text=True)


def test_documents_parse():
    result = run("scripts/check_docs.py", "doc")
    assert result.returncode == 0, result.stdout + result.stderr


def test_broken_table_fails():
    result = run("scripts/check_docs.py", str(CASES / "docs" / "bad"))
    assert result.returncode != 0
    assert "Malformed table" in result.stdout


def test_lint_warning_fails():
    result = run("scripts/check_lint.py", str(CASES / "lint" / "warning.log"))
    assert result.returncode != 0


def test_lint_clean_passes():
    result = run("scripts/check_lint.py", str(CASES / "lint" / "clean.log"))
    assert result.returncode == 0


def test_lint_missing_log_fails():
    result = run("scripts/check_lint.py", str(CASES / "lint" / "absent.log"))
    assert result.returncode != 0


def test_pnr_summary_missing_section_fails():
    result = run("scripts/pnr_summary.py", str(CASES / "pnr" / "missing_fmax"))
    assert result.returncode != 0
    assert "fmax" in result.stderr


def test_fit_check_rejects_overfull_device():
    result = run("scripts/check_fit.py", str(CASES / "pnr" / "over" / "pack.log"))
    assert result.returncode == 3
    assert "does not fit" in result.stdout and "TRELLIS_COMB above the device" in result.stdout


def test_fit_check_accepts_design_that_fits():
    result = run("scripts/check_fit.py", str(CASES / "pnr" / "fits" / "pack.log"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.strip().endswith("fits")


def test_fit_check_rejects_image_above_the_bar():
    # 62,001 LUT positions fit the device but not the bar
    result = run("scripts/check_fit.py", str(CASES / "pnr" / "over_bar" / "pack.log"))
    assert result.returncode == 3
    assert "TRELLIS_COMB above the bar" in result.stdout


@pytest.mark.parametrize("cell, value", [("TRELLIS_FF", "62001"), ("DP16KD", "  201")])
def test_fit_check_rejects_flip_flops_and_block_rams_above_the_bar(tmp_path, cell, value):
    lines = (CASES / "pnr" / "fits" / "pack.log").read_text().splitlines()
    changed = [re.sub(r"(\s)\d+/", lambda match: f"{match.group(1)}{value}/", line, count=1)
               if f"{cell}:" in line else line for line in lines]
    log = tmp_path / "pack.log"
    log.write_text("\n".join(changed) + "\n")
    result = run("scripts/check_fit.py", str(log))
    assert result.returncode == 3, result.stdout
    assert f"{cell} above the bar" in result.stdout


@pytest.mark.parametrize("damage", ["drop_ff", "garble", "twice"])
def test_fit_check_fails_on_a_broken_report(tmp_path, damage):
    text = (CASES / "pnr" / "fits" / "pack.log").read_text()
    if damage == "drop_ff":
        text = "\n".join(line for line in text.splitlines() if "TRELLIS_FF" not in line)
    elif damage == "garble":
        text = text.replace("MULT18X18D:      96/", "MULT18X18D:      96 of")
    else:
        text = text + text
    log = tmp_path / "pack.log"
    log.write_text(text)
    result = run("scripts/check_fit.py", str(log))
    assert result.returncode == 1, result.stdout + result.stderr


def test_fit_check_without_utilisation_fails():
    result = run("scripts/check_fit.py", str(CASES / "pnr" / "missing_fmax" / "nextpnr.log"))
    assert result.returncode == 1


def test_flow_settings_pass():
    result = run("scripts/check_flow.py")
    assert result.returncode == 0, result.stdout + result.stderr


def test_flow_settings_fail_on_bad_script():
    result = run("scripts/check_flow.py", str(CASES / "flow" / "bad"))
    assert result.returncode == 1
    assert "speed 6, expected 8" in result.stderr
    assert "must read constraints/corrientes.lpf" in result.stderr
    assert "--timing-allow-fail is not allowed" in result.stderr


def test_flow_guard_passes_while_unset():
    result = run("scripts/check_flow.py", str(CASES / "flow" / "guarded"), "--ci")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "only when PNR_ALLOW_FAIL is set" in result.stdout


def test_flow_guard_set_by_a_target_fails():
    result = run("scripts/check_flow.py", str(CASES / "flow" / "guarded"),
                 "--ci", str(CASES / "flow" / "sets_guard.mk"))
    assert result.returncode == 1
    assert "sets PNR_ALLOW_FAIL" in result.stderr


def test_flow_check_without_scripts_fails():
    result = run("scripts/check_flow.py", str(CASES / "flow" / "absent"))
    assert result.returncode == 1


def test_crossings_listed():
    result = run("scripts/crossings.py", "--top", "top", "--list", str(CASES / "crossings" / "complete.tsv"),
                 str(CASES / "crossings" / "netlist.json"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_crossings_unlisted_group_fails():
    result = run("scripts/crossings.py", "--top", "top", "--list", str(CASES / "crossings" / "missing.tsv"),
                 str(CASES / "crossings" / "netlist.json"))
    assert result.returncode == 1
    assert "held (clk_b from clk_a) is not in the crossing list" in result.stderr


def test_crossings_decoded_state_fails():
    result = run("scripts/crossings.py", "--top", "top", "--list", str(CASES / "crossings" / "decoded.tsv"),
                 str(CASES / "crossings" / "decoded.json"))
    assert result.returncode == 1
    assert "decoded_meta (clk_b) samples logic of several registers" in result.stderr
    assert "registered_meta" not in result.stderr


def test_crossings_stale_row_fails():
    result = run("scripts/crossings.py", "--top", "top", "--list", str(CASES / "crossings" / "stale.tsv"),
                 str(CASES / "crossings" / "netlist.json"))
    assert result.returncode == 1
    assert "listed but not in the netlist" in result.stderr


# Carry chain compare against the plain compare, and a copy with a wrong
# generate function in every bit
def test_energy_compare_proof_passes(tmp_path):
    result = subprocess.run(["sh", "scripts/prove_energy_compare.sh", "rtl/common/energy_compare.v",
                             str(tmp_path)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("proved on both models and the netlist") == 2


def test_energy_compare_proof_fails_on_wrong_init(tmp_path):
    source = (ROOT / "rtl" / "common" / "energy_compare.v").read_text()
    planted = source.replace("BIT_INIT   = 16'h9992", "BIT_INIT   = 16'h9996")
    assert planted != source
    copy = tmp_path / "energy_compare.v"
    copy.write_text(planted)
    result = subprocess.run(["sh", "scripts/prove_energy_compare.sh", str(copy), str(tmp_path / "proof")],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode != 0


# Carry chain ends moved into the chain, proved on every barrel chain shape
# and simulated on a small netlist, each also with a planted wrong INIT
def moved_chains(tmp_path):
    before = CASES / "carry" / "barrel_chains.json"
    after = tmp_path / "after.json"
    after.write_text(before.read_text())
    result = run("scripts/open_carry_ends.py", str(after))
    assert result.returncode == 0, result.stderr
    return before, after


def plant_wrong_generate(netlist):
    design = json.loads(netlist.read_text())
    planted = 0
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if cell["type"] == "CCU2C" and cell["parameters"].get("INIT0") == "0000000000001000":
                cell["parameters"]["INIT0"] = "0000000000000000"
                planted += 1
    netlist.write_text(json.dumps(design))
    return planted


def test_carry_ends_proof_passes(tmp_path):
    before, after = moved_chains(tmp_path)
    result = run("scripts/prove_carry_ends.py", str(before), str(after), "--workdir", str(tmp_path / "proof"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "68 chains changed in 68 shapes" in result.stdout
    assert "68 shapes proved on the project and the Yosys CCU2C models" in result.stdout


def test_carry_ends_proof_fails_on_wrong_init(tmp_path):
    before, after = moved_chains(tmp_path)
    assert plant_wrong_generate(after) > 0
    result = run("scripts/prove_carry_ends.py", str(before), str(after), "--workdir", str(tmp_path / "proof"))
    assert result.returncode == 1
    assert "differs on the project model" in result.stderr
    assert "differs on the yosys model" in result.stderr


def test_carry_ends_simulation_passes(tmp_path):
    result = run("scripts/simulate_carry_ends.py", str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "arith_tb: PASS" in result.stdout


def test_carry_ends_simulation_fails_on_wrong_init(tmp_path):
    result = run("scripts/simulate_carry_ends.py", str(tmp_path / "first"))
    assert result.returncode == 0, result.stdout + result.stderr
    gate = tmp_path / "planted.json"
    gate.write_text((tmp_path / "first" / "gate.json").read_text())
    assert plant_wrong_generate(gate) > 0
    result = run("scripts/simulate_carry_ends.py", str(tmp_path / "second"), "--gate", str(gate))
    assert result.returncode == 1
    assert "the netlists differ in simulation" in result.stderr


# Fit gate of CI
def gate(tmp_path, rows, *packs):
    misses = tmp_path / "fit_misses.tsv"
    misses.write_text("# image\tresource\treason\n" + "".join(f"{row}\n" for row in rows))
    return run("scripts/fit_gate.py", "--misses", str(misses), *packs)


def test_fit_gate_passes_listed_misses(tmp_path):
    result = gate(tmp_path, ["barrel\tTRELLIS_COMB\tabove the bar"],
                  f"barrel={CASES / 'pnr' / 'over_bar' / 'pack.log'}",
                  f"endcap={CASES / 'pnr' / 'fits' / 'pack.log'}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "listed miss" in result.stdout


def test_fit_gate_fails_on_an_unlisted_miss(tmp_path):
    result = gate(tmp_path, [], f"barrel={CASES / 'pnr' / 'over_bar' / 'pack.log'}")
    assert result.returncode == 1
    assert "barrel TRELLIS_COMB" in result.stderr


def test_fit_gate_fails_on_a_listed_image_that_fits(tmp_path):
    result = gate(tmp_path, ["endcap\tTRELLIS_COMB\tabove the bar"],
                  f"endcap={CASES / 'pnr' / 'fits' / 'pack.log'}")
    assert result.returncode == 1
    assert "listed as a miss" in result.stderr


@pytest.mark.parametrize("rows", [["barrel TRELLIS_COMB above"], ["barrel\tTRELLIS_RAMW\tno bar"],
                                  ["barrel\tTRELLIS_COMB\tone", "barrel\tTRELLIS_COMB\ttwo"]])
def test_fit_gate_fails_on_a_broken_list(tmp_path, rows):
    result = gate(tmp_path, rows, f"barrel={CASES / 'pnr' / 'over_bar' / 'pack.log'}")
    assert result.returncode == 1
    assert "fit_gate:" in result.stderr


def test_fit_gate_fails_without_a_pack_log(tmp_path):
    result = gate(tmp_path, ["barrel\tTRELLIS_COMB\tabove the bar"], f"barrel={tmp_path / 'none.log'}")
    assert result.returncode == 1
    result = gate(tmp_path, ["barrel\tTRELLIS_COMB\tabove the bar"],
                  f"endcap={CASES / 'pnr' / 'fits' / 'pack.log'}")
    assert result.returncode == 1

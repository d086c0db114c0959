# =============================================================================
# test_mutation_tool.py
# Draw, locate, operators and runner of scripts/mutation.py
# =============================================================================

import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

specification = importlib.util.spec_from_file_location("mutation", ROOT / "scripts" / "mutation.py")
mutation = importlib.util.module_from_spec(specification)
sys.modules["mutation"] = mutation
specification.loader.exec_module(mutation)


# =============================================================================
# Small tree
# =============================================================================

UNIT = """\
// =============================================================================
// unit.v
// Small unit for the mutation tool tests
// =============================================================================

module unit (
    input  wire       clock,
    input  wire [3:0] value,
    input  wire       enable,
    input  wire       clear,
    output reg  [3:0] count,
    output wire       full
);

    assign full = (count == 4'd15) && enable;

    always @(posedge clock) begin
        if (clear || !enable)
            count <= 4'd0;
        else if (value < 4'd9)
            count <= value[0] ? count + 4'd1 : count;
    end

`ifdef SIMULATION
    initial count = 4'd7;
`endif

endmodule
"""

PINS = """\
port,ball,complement,bank,side,pio,io_type,direction,use
ref_clk,C18,D17,2,right,A,LVDS,input,reference
cmd_in,E18,F18,2,right,C,LVDS,input,commands
"""

LPF = """\
LOCATE COMP "ref_clk"        SITE "C18";
IOBUF PORT  "ref_clk"        IO_TYPE=LVDS DIFFRESISTOR=100;
"""

FLOW = """\
#!/bin/bash
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\
    --json top.json \\
    --lpf "$root/constraints/corrientes.lpf" \\
    --log nextpnr.log
"""


@pytest.fixture
def tree(tmp_path):
    root = tmp_path / "tree"
    (root / "rtl" / "unit").mkdir(parents=True)
    (root / "constraints").mkdir()
    (root / "flow").mkdir()
    (root / "rtl" / "unit" / "unit.v").write_text(UNIT)
    (root / "constraints" / "pins.csv").write_text(PINS)
    (root / "constraints" / "corrientes.lpf").write_text(LPF)
    (root / "flow" / "pnr.sh").write_text(FLOW)
    return root


def row(file, operator, operand, line, occurrence=1, context="", status="active", identifier="M1"):
    return mutation.Row(identifier, 1, status, file, operator, operand, occurrence, line, context)


def write_table(path, rows):
    text = "\t".join(mutation.COLUMNS) + "\n"
    text += "".join(mutation.format_row(item) + "\n" for item in rows)
    path.write_text(text)


# =============================================================================
# Operators
# =============================================================================

OPERATOR_CASES = [
    ("verilog", "if (clear || !enable)", "invert-condition", "if", 1,
     "if (!(clear || !enable))"),
    ("verilog", "assign full = (count == 4'd15) && enable;", "swap-equality", "==", 1,
     "assign full = (count != 4'd15) && enable;"),
    ("verilog", "assign full = (count == 4'd15) && enable;", "constant-plus-one", "4'd15", 1,
     "assign full = (count == 4'd0) && enable;"),
    ("verilog", "x <= 8'hFE;", "constant-plus-one", "8'hFE", 1, "x <= 8'hFF;"),
    ("verilog", "x <= 3'b011;", "constant-plus-one", "3'b011", 1, "x <= 3'b100;"),
    ("verilog", "else if (value < 4'd9)", "swap-relational", "<", 1, "else if (value <= 4'd9)"),
    ("verilog", "ready <= count <= limit;", "swap-relational", "<=", 1, "ready <= count < limit;"),
    ("verilog", "count <= value[0] ? count + 4'd1 : count;", "stuck-bit-zero", "value[0]", 1,
     "count <= 1'b0 ? count + 4'd1 : count;"),
    ("verilog", "assign full = (count == 4'd15) && enable;", "drop-term", "enable", 1,
     "assign full = (count == 4'd15);"),
    ("verilog", "assign full = (count == 4'd15) && enable;", "drop-term", "(count == 4'd15)", 1,
     "assign full = enable;"),
    ("verilog", "count <= value[0] ? count + 4'd1 : count;", "swap-ternary", "value[0]", 1,
     "count <= value[0] ? count : count + 4'd1;"),
    ("csv", "ref_clk,C18,D17,2,right,A,LVDS,input,reference", "io-type", "LVDS", 1,
     "ref_clk,C18,D17,2,right,A,LVCMOS25,input,reference"),
    ("csv", "ref_clk,C18,D17,2,right,A,LVDS,input,reference", "move-pin", "C18", 1,
     "ref_clk,D18,D17,2,right,A,LVDS,input,reference"),
    ("lpf", 'LOCATE COMP "ref_clk" SITE "H18";', "move-pin", "H18", 1,
     'LOCATE COMP "ref_clk" SITE "J18";'),
    ("lpf", 'IOBUF PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100;', "drop-option", "DIFFRESISTOR", 1,
     'IOBUF PORT "ref_clk" IO_TYPE=LVDS;'),
    ("shell", "nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\", "device-option", "--speed", 1,
     "nextpnr-ecp5 --85k --package CABGA381 --speed 6 \\"),
    ("shell", "nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\", "device-option", "--85k", 1,
     "nextpnr-ecp5 --45k --package CABGA381 --speed 8 \\"),
    ("shell", '    --lpf "$root/constraints/corrientes.lpf" \\', "drop-option", "--lpf", 1, " \\"),
    ("shell", "nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\", "allow-fail", "nextpnr-ecp5", 1,
     "nextpnr-ecp5 --timing-allow-fail --85k --package CABGA381 --speed 8 \\"),
]


@pytest.mark.parametrize("kind, line, operator, operand, occurrence, expected", OPERATOR_CASES,
                         ids=[f"{case[2]}-{index}" for index, case in enumerate(OPERATOR_CASES)])
def test_operator_changes_its_line(kind, line, operator, operand, occurrence, expected):
    assert mutation.mutate(kind, line, operator, operand, occurrence) == expected


def test_operator_list_is_fixed():
    assert sorted(mutation.OPERATORS) == sorted([
        "invert-condition", "swap-equality", "constant-plus-one", "swap-relational",
        "stuck-bit-zero", "drop-term", "swap-ternary", "io-type", "move-pin",
        "device-option", "drop-option", "allow-fail"])


def test_nonblocking_assignment_is_not_a_comparison():
    assert mutation.candidates_swap_relational("count <= count + 4'd1;") == []
    assert mutation.candidates_swap_relational("if (a <= b) count <= 4'd0;")[0][1] == 6


def test_bit_ranges_and_targets_are_left_alone():
    assert mutation.candidates_constant("reg [3:0] count;") == []
    assert mutation.candidates_stuck_bit("count[0] <= value[1];")[0][0] == "value[1]"


def test_occurrence_out_of_range_fails():
    with pytest.raises(mutation.MutationError, match="finds 1 occurrences"):
        mutation.mutate("verilog", "a = (b == c);", "swap-equality", "==", 2)


def test_operator_of_another_file_kind_fails():
    with pytest.raises(mutation.MutationError, match="does not apply"):
        mutation.mutate("csv", "a,b", "swap-equality", "==", 1)


# =============================================================================
# Draw
# =============================================================================

def test_draw_is_deterministic(tree, tmp_path):
    first, second = tmp_path / "first.tsv", tmp_path / "second.tsv"
    mutation.draw(tree, first, 4, ["rtl", "constraints", "flow"])
    mutation.draw(tree, second, 4, ["rtl", "constraints", "flow"])
    assert first.read_text() == second.read_text()
    assert len(mutation.read_table(first)) == 4


def test_draw_only_appends(tree, tmp_path):
    table = tmp_path / "faults.tsv"
    mutation.draw(tree, table, 3, ["rtl"])
    before = table.read_text()
    added = mutation.draw(tree, table, 2, ["constraints", "flow"])
    after = table.read_text()
    assert after.startswith(before)
    rows = mutation.read_table(table)
    assert [item.id for item in rows] == ["M1", "M2", "M3", "M4", "M5"]
    assert [item.draw for item in added] == [2, 2]
    assert len({(item.file, mutation.key(item.line)) for item in rows}) == 5


def test_draw_leaves_out_simulation_code(tree, tmp_path):
    table = tmp_path / "faults.tsv"
    mutation.draw(tree, table, 5, ["rtl"])
    assert all("4'd7" not in item.line for item in mutation.read_table(table))


def test_draw_beyond_population_fails(tree, tmp_path):
    with pytest.raises(mutation.MutationError, match="lines left"):
        mutation.draw(tree, tmp_path / "faults.tsv", 50, ["flow"])


# =============================================================================
# Locating a row
# =============================================================================

def test_line_follows_whitespace_and_moves(tree):
    item = row("rtl/unit/unit.v", "swap-equality", "==",
               "assign full = (count==4'd15) && enable;")
    located = mutation.locate(item, tree)
    assert located.number == 15 and not located.moved

    text = (tree / "rtl" / "unit" / "unit.v").read_text()
    moved = text.replace("    assign full = (count == 4'd15) && enable;\n", "")
    (tree / "rtl" / "unit" / "unit.v").write_text(moved)
    (tree / "rtl" / "unit" / "other.v").write_text(
        "module other;\n    assign   full = (count == 4'd15)  &&  enable; // moved\nendmodule\n")
    located = mutation.locate(item, tree)
    assert located.file == "rtl/unit/other.v" and located.moved


def test_missing_line_fails_naming_the_row(tree, tmp_path, capsys):
    table = tmp_path / "faults.tsv"
    write_table(table, [row("rtl/unit/unit.v", "swap-equality", "==",
                            "assign full = (count == 4'd14) && enable;", identifier="M7")])
    status = mutation.main(["--root", str(tree), "--table", str(table), "show"])
    assert status == 1
    assert "row M7" in capsys.readouterr().err

    status = mutation.main(["--root", str(tree), "--table", str(table), "run",
                            "--work", str(tmp_path / "work")])
    assert status == 1
    assert "row M7" in capsys.readouterr().err
    assert not (tmp_path / "work" / "baseline").exists()


def test_ambiguous_line_needs_its_context(tree):
    path = tree / "rtl" / "unit" / "unit.v"
    path.write_text(path.read_text().replace("endmodule", "    assign full = (count == 4'd15) && enable;\nendmodule"))
    item = row("rtl/unit/unit.v", "swap-equality", "==", "assign full = (count == 4'd15) && enable;",
               context=");")
    assert mutation.locate(item, tree).number == 15
    item.context = "something else"
    with pytest.raises(mutation.MutationError, match="more than once"):
        mutation.locate(item, tree)


def test_fault_that_no_longer_applies_fails(tree):
    item = row("rtl/unit/unit.v", "swap-ternary", "value[0]", "if (clear || !enable)")
    with pytest.raises(mutation.MutationError, match="finds 0 occurrences"):
        mutation.apply_row(item, tree)


def test_table_header_and_status_are_checked(tmp_path):
    table = tmp_path / "faults.tsv"
    table.write_text("id\tfile\n")
    with pytest.raises(mutation.MutationError, match="header"):
        mutation.read_table(table)
    write_table(table, [row("flow/pnr.sh", "allow-fail", "nextpnr-ecp5", "x", status="skipped")])
    with pytest.raises(mutation.MutationError, match="unknown status"):
        mutation.read_table(table)


# =============================================================================
# Runner, with stand-in checks
# =============================================================================

CATCHES_ALLOW_FAIL = ["python3", "-c",
                      "import sys; sys.exit('--timing-allow-fail' in open('flow/pnr.sh').read())"]


@pytest.fixture
def stand_in_checks(monkeypatch):
    checks = {"flow-grep": (CATCHES_ALLOW_FAIL, {1}),
              "always-passes": (["python3", "-c", "pass"], {1})}
    monkeypatch.setattr(mutation, "CHECKS", checks)
    return monkeypatch


def flow_row(status="active"):
    return row("flow/pnr.sh", "allow-fail", "nextpnr-ecp5",
               "nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\", status=status)


def test_runner_passes_a_caught_fault(tree, tmp_path, stand_in_checks):
    stand_in_checks.setattr(mutation, "UNIT_CHECKS", [("flow/", ["flow-grep"])])
    table = tmp_path / "faults.tsv"
    write_table(table, [flow_row()])
    assert mutation.run(table, tree, tmp_path / "work", 60, 2) == 0
    assert "--timing-allow-fail" in (tmp_path / "work" / "M1.fault").read_text()
    assert "--timing-allow-fail" not in (tree / "flow" / "pnr.sh").read_text()


def test_runner_fails_on_a_fault_not_caught(tree, tmp_path, stand_in_checks, capsys):
    stand_in_checks.setattr(mutation, "UNIT_CHECKS", [("flow/", ["always-passes"])])
    table = tmp_path / "faults.tsv"
    write_table(table, [flow_row()])
    assert mutation.run(table, tree, tmp_path / "work", 60, 2) == 1
    assert "not caught" in capsys.readouterr().err


def test_runner_needs_checks_passing_on_the_unmodified_copy(tree, tmp_path, stand_in_checks):
    stand_in_checks.setattr(mutation, "UNIT_CHECKS", [("flow/", ["flow-grep"])])
    (tree / "flow" / "pnr.sh").write_text(FLOW + "# --timing-allow-fail\n")
    table = tmp_path / "faults.tsv"
    write_table(table, [flow_row()])
    assert mutation.run(table, tree, tmp_path / "work", 60, 2) == 1
    assert not (tmp_path / "work" / "M1").exists()


def test_runner_fails_on_a_time_out(tree, tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(mutation, "CHECKS", {
        "slow-when-faulty": (["python3", "-c", "import time; "
                              "time.sleep(30 * ('--timing-allow-fail' in open('flow/pnr.sh').read()))"],
                             {1})})
    monkeypatch.setattr(mutation, "UNIT_CHECKS", [("flow/", ["slow-when-faulty"])])
    table = tmp_path / "faults.tsv"
    write_table(table, [flow_row()])
    assert mutation.run(table, tree, tmp_path / "work", 3, 2) == 1
    assert "timeout" in capsys.readouterr().err


def test_runner_counts_a_traceback_as_a_crash(tree, tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(mutation, "CHECKS", {
        "breaks-when-faulty": (["python3", "-c", "assert '--timing-allow-fail' not in "
                                "open('flow/pnr.sh').read()"], {1})})
    monkeypatch.setattr(mutation, "UNIT_CHECKS", [("flow/", ["breaks-when-faulty"])])
    table = tmp_path / "faults.tsv"
    write_table(table, [flow_row()])
    assert mutation.run(table, tree, tmp_path / "work", 60, 2) == 1
    assert "crash" in capsys.readouterr().err


def test_runner_skips_equivalent_rows_only(tree, tmp_path, stand_in_checks, capsys):
    stand_in_checks.setattr(mutation, "UNIT_CHECKS", [("flow/", ["always-passes"])])
    table = tmp_path / "faults.tsv"
    write_table(table, [flow_row(status="equivalent")])
    with pytest.raises(mutation.MutationError, match="no active rows"):
        mutation.run(table, tree, tmp_path / "work", 60, 2)


# =============================================================================
# Committed table
# =============================================================================

def test_committed_table_rows_locate_and_apply():
    rows = mutation.read_table(mutation.TABLE)
    active = [item for item in rows if item.status == "active"]
    assert len(active) >= 3
    assert any(item.file.startswith(("constraints/", "flow/")) for item in active)
    for item in rows:
        located = mutation.locate(item, ROOT)
        mutation.mutate(mutation.kind_of(located.file), located.code, item.operator,
                        item.operand, item.occurrence)
        mutation.checks_for(located.file)
